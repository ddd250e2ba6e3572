Models of the lock protocol
===========================

The lock protocol is checked with two Murphi models before the lookup path is
written in RTL. The first model works one message at a time and asks whether
the rules of the specification (section Lock protocol) can lose a stripe, a
waiter or a grant. The second model works one ``lk_clk`` cycle at a time and
asks whether the pipeline of the specification (section Pipeline), with its
late writes, its window and its wake unit, makes the same decisions as the
first. Both are checked by rumur, and ``make model`` runs them outside CI.
Each run is generated into ``build/model/``, compiled with ``cc -O2 -mcx16``
and run on two threads, and a run that takes more than five minutes fails.

Message model
-------------

``model/lock_protocol.m`` has four requesters and five stripes on two banks.
Stripes 0, 2 and 4 share the one two-way set of bank 0, which can therefore be
full while stripes are being handed on. Stripes 1 and 3 are in bank 1. Each
request is a pair of consecutive stripes (0-1, 1-2, 2-3 or 3-4) and touches
both banks. A woken waiter can thus hold a stripe of bank 1 while it meets the
full set in bank 0.

The model keeps the tables of the specification. Each stripe has a lookup
entry (``valid``, ``has_waiters``, ``head``, ``tail``). Each requester owns
the waiter slot with its number and the link word of that slot, and the replay
list and the retry list of each bank are linked through those link words. A
retry list also keeps the last request that was woken by a freed entry. The
lock manager decides one acquire, release, replay or retry per step, in any
order. A requester sends an acquire, takes its grant and sends its release,
and it may send its next acquire while that release is still waiting to be
decided.

A request waits for room from the first time it meets a full set until it is
granted, also while it is in a chain or in flight as a woken waiter. While
the starvation guard is raised no requester can send an acquire, and the
guard is dropped only when no request waits for room. The 1024-cycle patience
is counted in full sets instead of cycles. The guard can be raised at any step
while a request waits for room, and it is raised at the latest at the second
full set met since the last step in which no request waited.

A message that the receiver does not expect stops the check. Such messages are
a grant to a requester that is not waiting, a release of a stripe that is not
locked or not held by the sender, and a replay or retry of a request that is
not in the right list.

.. list-table:: Properties of the message model
   :header-rows: 1

   * - Property
     - Check
   * - Ownership
     - Each locked stripe is claimed by exactly one requester, counting the
       stripes below the position of each waiter, granted ranges and releases
       on their way. A grant is sent only when every stripe of the range is
       locked for that requester.
   * - Data
     - A set never holds more than two entries. Each waiting request is
       found exactly once, in the chain of the stripe it waits for or in the
       replay list or in one retry list, and every chain and list reaches its
       tail.
   * - Order
     - When a stripe is handed on, no waiter that joined its chain earlier is
       still waiting for it.
   * - Deadlock
     - No state has a waiting request while no rule of the lock manager and
       no release can fire. From every state there is a way to a state in
       which no request is waiting (rumur's ``liveness``).
   * - Starvation
     - With the guard, a request is turned away by a full set fewer than
       eight times before its grant. The design reaches five (a run with the
       limit at five fails and one at six passes).

Pipeline model
--------------

``model/lock_pipeline.m`` is the smallest size at which each request meets
another one. There is one bank with one set of two ways, three stripes that
all map to it, and three requesters that each lock one stripe at a time. Each
requester uses the waiter slot with its number. One step is one cycle, and in
each cycle one operation may issue or a bubble enters.

.. list-table:: Pipeline model, per cycle
   :header-rows: 1

   * - Stage
     - In the model
   * - issue (1)
     - an acquire, a release, a replay from the replay buffer, a head update
       from the wake unit, or a bubble
   * - read (2)
     - captures both ways of the set at the end of the cycle, or marks the
       read as undefined when a write lands on the same edge
   * - decide (5)
     - takes the words of the newest older operation in stages 6 to 9, else
       the read data, and decides. Using an undefined read is an error
   * - write (6)
     - lookup word, link word and list appends land at the end of the cycle
   * - window (7 to 9)
     - keeps only the words for forwarding

The wake unit takes one wake at a time from a three-entry queue, reads the
link word of the woken waiter at the end of that cycle (undefined when a link
write lands on the same edge), and holds the head update until it issues.
When the woken waiter was the only one, the release has cleared
``has_waiters`` and the head update only appends the waiter to the replay
list. The replay fetcher moves the head of the replay list, or of the woken
part of the retry list, into the two-entry replay buffer in every cycle that
has room.

A reference copy of the set and of the link words takes the effect of each
operation at its decide, as the message model does. At each decide the
forwarded words must equal the reference before and after the update, and the
outcome (grant, chain, full set, free, hand-over) must be the same. Once no
operation is before its write, the macro must equal the reference. Owners are
checked as in the message model. Each waiting request must be found exactly
once (in a chain of the reference, a list, the replay buffer, the wake queue,
the head update or an operation in flight), and from each state there must be
a way to a state with no waiting request.

Results
-------

The figures are from runs of ``make model`` on two threads. The pipeline rows
come from an earlier run, because ``lock_pipeline.m`` has not changed since. A
variant changes constants of the model with ``sed`` and must fail with the
message given, which shows that the rule it removes is needed. For a failing
run the states are those explored until the error, which varies a little with
the threads. The time includes the liveness proof, which takes about two
thirds of the ``pipeline`` run.

.. list-table::
   :header-rows: 1

   * - Run
     - Change
     - Expected
     - States
     - Rules fired
     - Time (s)
   * - ``protocol``
     - none
     - no error
     - 110,945
     - 472,375
     - 16
   * - ``protocol_guard``
     - bounces counted, guard on
     - no error
     - 283,483
     - 1,023,916
     - 40
   * - ``pipeline``
     - none
     - no error
     - 1,557,756
     - 3,904,112
     - 207
   * - ``protocol_no_hand_back``
     - a replay that meets a full set keeps its stripes
     - deadlock
     - 12,202
     - 43,976
     - 1
   * - ``protocol_no_guard``
     - bounces counted, no guard
     - a retry turned away eight times
     - 1,854,647
     - 5,829,584
     - 117
   * - ``protocol_guard_ends_at_chain``
     - two requesters, guard on, a request stops waiting for room when it
       joins a chain
     - a retry turned away eight times
     - 6,495
     - 17,369
     - 0
   * - ``pipeline_stale_next``
     - ``has_waiters`` never cleared at the release, head update decides
       between clearing and the next link
     - words differ from the reference
     - 7,638
     - 13,227
     - 0
   * - ``pipeline_window_8``
     - window entries dropped after cycle 8
     - decide uses an undefined read
     - 152
     - 189
     - 0

Neither model finds a fault in the design.

Counterexamples and testbench cases
-----------------------------------

Each failing variant gives a case for the testbench. Issue distances below
count from the issue cycle of the first operation. With no other traffic an
acquire or a release issues in the cycle after its transfer, and the testbench
therefore sets the distance by the transfer cycles. The stripes are chosen so
that 0x1FFFD, 0x5FFFD and 0x20001 share bank 1, set 0x80.

Head update with a stale next pointer
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

In ``pipeline_stale_next`` tag A holds stripe S and tag B is its only waiter.
The release of S issues at distance 0 and hands S to B. The wake unit reads
B's link word in cycle 5, before anything is appended, and the head update
issues in cycle 6. An acquire of S by tag C issues in cycle 5, decides in
cycle 9 and appends itself behind B, so its link write lands in cycle 10.
The head update decides in cycle 10, sees C as the newest tail and sets
``head`` to the link word that it read, which does not name C. C is lost.
With ``has_waiters`` cleared at the release, C finds no waiters and becomes
the head itself.

Testbench case: A acquires stripe 0x100 and is granted, then B acquires
0x100 and waits. A releases 0x100, and C and D acquire 0x100 at distances d
and d + 1, for d from 1 to 10. B, C and D must be granted in that order,
each after the previous one releases.

Window shorter than cycle 9
~~~~~~~~~~~~~~~~~~~~~~~~~~~

In ``pipeline_window_8`` tag A acquires stripe S at distance 0 and tag B
acquires S at distance 4. The read of B is captured on the edge on which the
entry write of A lands, and A has left the window when B decides. B then has
nothing defined to decide from. In RTL this read returns old or mixed data,
and S is granted twice.

Testbench case: acquire one stripe from two tags at distances 1 to 5, and
again with two different stripes of one set (0x1FFFD and 0x5FFFD) followed
by a third (0x20001) at the same distances. The second tag must wait on a
stripe, and the third request must meet a full set.

Replay that keeps its stripes at a full set
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

In ``protocol_no_hand_back`` four requesters close a cycle (the design review,
finding 7). Requester 0 is woken on stripe 3 of range 3-4 and meets the set
of bank 0 full with stripes 0 and 2. Requester 1 (range 2-3) holds 2 and waits
for 3, requester 3 (range 1-2) holds 1 and waits for 2, and requester 2
(range 0-1) holds 0 and waits for 1. Nobody can move. With the hand-back,
requester 0 gives back 3, so requester 1 is granted.

Testbench case: tags 1 and 2 lock 0x1FFFD and 0x5FFFD, and tag 3 locks
0x20000. Tag 4 acquires 0x20000 to 0x20001 and tag 5 acquires 0x20000, and
both wait on 0x20000. Tag 3 releases. Tag 4 is woken, meets the full set at
0x20001 and must give 0x20000 to tag 5, which is granted while tags 1 and 2
still hold their stripes. When tag 1 releases 0x1FFFD, tag 4 starts again and
is granted after tag 5 releases.

Retry overtaken without end
~~~~~~~~~~~~~~~~~~~~~~~~~~~

In ``protocol_no_guard`` a requester with range 2-3 meets a full set and waits
for room. Whenever the holder of stripe 0 or 4 releases, the retry is woken,
but a new acquire of range 0-1 or 3-4 issues before the retry and takes the
freed way. The trace repeats this until the retry has been turned away eight
times. With the guard, the acquire port closes and the retry gets the next
freed way once the accepted acquires have drained.

Testbench case: tags 1 and 2 lock 0x1FFFD and 0x5FFFD, and tag 3 acquires
0x20001 and meets the full set. Tags 1 and 4 then release and acquire 0x1FFFD
in turn with no gap, so that each freed way is taken again at once. Within
1024 cycles plus the drain, ``acq_ready`` must fall and stay low, tag 3 must
be granted, and the port must open again.

Guard that ends when a retry joins a chain
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

``protocol_guard_ends_at_chain`` restores the earlier end condition, under
which a request stopped waiting for room when it joined a chain. Two
requesters are enough to break it. Requester A (range 3-4) is retried while B
holds stripe 3, joins the chain of 3 and stops waiting for room. B's release
hands 3 to A, and B's next request (range 2-3) locks stripe 2 and waits
behind A. A's replay then finds the set full with stripes 0 and 2, gives 3 to
B and goes back to the retry list. B's release of range 0-1 wakes A, but B
acquires 0-1 again before A's retry, which finds 3 held and joins the chain
once more. Each round turns A away once in 11 steps, and the patience starts
again at every chain join, so the guard does not hold B off. The trace has 87
steps and ends at the eighth turn. With the design rule, A still waits for
room while it is in the chain, the guard is raised at the latest at its second
full set and stays on, and B cannot acquire until A has been granted.

Testbench case (``full_sets``): tags 0x62 and 0x63 lock 0x1FFFD to 0x20000
and 0x5FFFD, and tag 0x61 acquires 0x20000 to 0x20001 and meets the full set
at 0x20001. Tags 0x62 to 0x65 then release as soon as they are granted and
acquire those ranges again at once, so that tag 0x61 moves between the retry
list and the chain of 0x20000. Tag 0x61 must be granted within 1300 cycles of
its acquire. At the block's timing this case does not loop, and tag 0x61 is
granted after 1089 cycles with the earlier rule too. The two cases of the
same run with seven and ten requesters on full sets do loop under the earlier
rule, and they are the ones that show the fault on the RTL.

What the models leave out
-------------------------

The message model decides each operation in one step. It checks the rules of
the protocol but not their timing. It has no wrap from 0x3FFFFF to 0, no range
of three or four stripes and no single stripe. A single-stripe range adds no
case that a pair cannot show, and it multiplied the states by more than ten,
which took the run past five minutes. The grant is taken and the release sent
in one step of the requester, because the lock manager sees no difference
between a held range and a grant on its way. Ingress queues, the grant queue,
the ready-slot buffer and the free list are not modelled, and the guard counts
its patience in full sets as described above.

The pipeline model has one bank and therefore no hand-back (a woken waiter
holds its only stripe and is granted without probing) and no guard. Releases
issue as soon as the grant is decided, which is earlier than the ports allow,
and a requester acquires again only after its release has decided. The
arbitration is free. It covers the order that the specification fixes, and
also orders that the specification does not use. The replay and retry lists
are queues in registers that take their appends when the link write lands, as
the specification states. Their link words are not modelled, and neither are
the context macro, the ready-slot buffer, the grant queue, resource
reservations at issue, the turn-taking of the acquire port or resets.

Decisions
---------

Writing the models forced some choices that the specification leaves open.
They are the behaviour that the RTL must have.

- Waiter slots are checked with one slot for each requester. Reuse of a slot
  is reuse by the same requester.
- The retries woken by a freed entry are those in the list when the freeing
  operation decides. A retry whose list append lands on the same edge is not
  woken by that free and waits for the next one. The pipeline model shows
  that this delays the retry but does not strand it, because each holder
  releases in the end and its release frees or hands on.
- A head update compares the newest tail with the woken slot only in the
  variant that failed. In the design, a release that wakes the only waiter
  clears ``has_waiters`` at once, and the head update then leaves the entry
  alone.
- A read captured on the edge of a write is an error if the decide uses it.
  Forwarding from stages 6 to 9 always covers it, and the RTL can leave that
  read data undefined. The model forwards everything at decide. The RTL makes
  the same choice in two steps, the older updates in the compare stage and
  the one-cycle-old update at decide, which is why its window ends at stage 8
  (specification, section Hazard window). The outcome is the same update.
- The wake unit reads the link word of a woken waiter no earlier than the
  cycle after the release decides. The successor was appended by an older
  operation, whose write has landed by then.
