Design review
=============

Before design work started, the architecture plan was reviewed by working
concrete cases through it, with only the statement of work and the plan to go
on. A second reading of the plan found four more cases. The tables give each
failing case with its severity, the fix or the reason for none, and the
testbench run or flow run that covers it. Testbench runs are named by their
``+test=`` argument.

Findings on the plan
--------------------

.. list-table::
   :header-rows: 1
   :widths: 30 8 37 25

   * - Failing case
     - Severity
     - Fix, or reason for none
     - Covered by
   * - 1. An acquire and a release accepted in the same cycle. The arbiter
       issued the release first, so the acquire issued a cycle late and its
       grant came in cycle 8. A waiting replay did the same.
     - serious
     - An accepted acquire always issues in the next cycle. ``acq_ready`` is a
       flop that is raised only when that slot and the resources of the acquire
       are certain, and it falls for one cycle after an acquire issued while
       something else waited.
     - ``ordering`` (acquire and release together, acquires beside pending
       replays), with ``grant_latency_max`` of 7
   * - 2. Acquire A locks a stripe and writes at the end of cycle 6. Acquire B
       of the same stripe, issued two to four cycles later, reads the old
       entry and decides after A has left a short window, so the stripe is
       granted twice. The same happens on one set.
     - serious
     - Every decided update stays in the window until the last younger read
       that missed its write has compared, and is forwarded in place of the
       macro data (specification, section Hazard window).
     - ``ordering`` (distances 1 to 5 on one stripe and on one set);
       pipeline model
   * - 3. A release passes a stripe to waiter w1 and must set the head to
       w1's next link, known two cycles later. An acquire that appends
       meanwhile is lost when a late whole-word write restores the old tail.
     - serious
     - The head update is a separate operation through the pipeline. It
       reads the entry again and forwards the newest tail from the window.
       Every entry write goes through the write stage.
     - ``ordering`` (a release waking w1 with acquires of the stripe one, two
       and three cycles behind); pipeline model
   * - 4. After 512 slots have been used, slots come from the linked free list,
       one link read each, and a burst of waiting acquires finds no slot.
     - serious
     - An 8-entry ready-slot buffer, refilled while the link read port is
       idle. ``acq_ready`` counts every acquire in flight as if it would wait.
     - ``resources`` (more than 512 waits, then a burst on one held stripe)
   * - 5. A release of four stripes with a waiter on each needs four context
       reads after one decide, and a second waking release needs the same
       port. Wakes were lost.
     - serious
     - A wake queue in flops, per bank, reserved at issue, drained one wake at
       a time by the wake unit.
     - ``resources`` (a four-stripe release with four waiters, then another
       waking release at once)
   * - 6. Five acquires meet one full set and retry through the replay queue.
       Replays always won the arbiter, so the release that would free a way
       never issued.
     - serious
     - A request that meets a full set waits in the retry list of its bank and is
       woken only when an entry of that bank is freed. Releases and replays
       take turns.
     - ``full_sets`` (five acquires against one full set, then a release)
   * - 7. Stripes 0x1FFFD, 0x5FFFD, 0x20001 and 0x60001 share bank 1, set
       0x80. Requests that hold a stripe while waiting for that set close a
       cycle with requests that wait for their stripes.
     - serious
     - A request that meets a full set holds nothing while it waits. A replay
       hands back every stripe it holds, as a release would.
     - message model; ``full_sets`` with those stripes
   * - 8. The lock domain is reset alone while tag T1 holds stripe 0x100.
       After the clear T2 is granted 0x100, and the stale release of T1 passes it
       on while T2 holds it. A release under a wrong tag does the same.
     - serious
     - No hardware check, because the entry word has no holder field. The
       interface specification makes it an integration rule that only the
       holder releases and that the scheduler is reset with ``lk_rst_n``. A
       release of an unlocked stripe is dropped and counted.
     - ``lock_reset`` (reset in mid-traffic, dropped release checked against
       ``DROPPED`` and ``LAST_DROP``)
   * - 9. Software writes ``ENABLE``, then one domain is reset alone, and the
       two sides disagree.
     - serious
     - The control word is sent again whenever either reset ends. Both halves
       of each handshake are cleared while either domain is in reset.
     - ``lock_reset`` and ``register_reset`` (each reset alone after a
       control write and in the middle of a counter read)
   * - 10. With the queues at the west edge the stall loop ran 1.1 mm each
       way, 12.7 ns against 12.1 ns at ss.
     - serious
     - The ingress queues, the arbiter and the window sit at the centre, and
       only the port registers run to the west edge.
     - placed timing at ss, run r03 in runs/ (+0.047 ns)
   * - 11. The SRAM address and mask pins carry a 0.04 ns transition limit
       that no cell meets at ss, which stops the grade and the repair.
     - serious
     - The grade names this one exception. The pins are held to the SDC's
       limit, listed for sign-off, and the flow reads a run-time copy of the
       view without the 0.04 ns value.
     - ``make test-grade`` (the grade refusing looser values); electrical
       results of the first full run, still open
   * - 12. Most read-address pins of the 256x32 macro are on its side and
       write-port edges, so about 70 nets must leave the spine.
     - minor
     - The floorplan places the last driver of each read-address bit near its
       pin.
     - floorplan check in CI; congestion at global route

Second reading
--------------

.. list-table::
   :header-rows: 1
   :widths: 30 8 37 25

   * - Failing case
     - Severity
     - Fix, or reason for none
     - Covered by
   * - 1. Stripe S has one waiter in slot 7. A release of S decides, and
       acquires X and Y of S append behind slot 7 while the wake reads its
       link, so the head update carries a stale next pointer. Slot 7 is also
       reused before the head update decides.
     - serious
     - The case does not arise in this design. When the woken waiter is the
       only one, the release clears ``has_waiters`` at decide, so X starts a
       new chain and nothing links behind slot 7. When it is not the only one,
       nobody appends behind it, so its link word is stable. A woken waiter
       keeps its slot until it is granted.
     - ``ordering`` (X and Y one, two and three cycles behind the release);
       pipeline model
   * - 2. The retry buffer fills, acquires and replays stall at issue, and the
       releases that would empty it cannot issue.
     - serious
     - Retry lists are linked through the waiter macros, which have a slot for
       each outstanding request. A retry therefore never waits for room, and
       an accepted acquire never stalls.
     - ``full_sets`` (20 tags on one full set with releases going on)
   * - 3. An AHB address phase in the first cycles after ``hresetn`` rises, or
       during a reset of ``hclk`` alone, is acknowledged and lost.
     - serious
     - The address phase is captured in flops that the synchronized reset
       does not hold, ``hreadyout`` stays low for it, and it is performed once
       the register logic is out of reset.
     - ``register_reset`` (a ``CTRL`` write in the first cycle after
       ``hresetn`` rises, with ``hready`` held high by the bus)
   * - 4. Holders of the two stripes of a full set keep re-acquiring, so the
       set never frees a way and a retry waits forever.
     - serious
     - After 1024 cycles of requests waiting for room, ``acq_ready`` is held
       low until every request that met a full set since is granted, so the
       chains drain and free the ways. A request keeps counting while it
       waits in a chain, because it can meet the full set again when woken.
     - ``full_sets`` (tags 1 to 4 contend for two stripes of a set, tag 5
       waits for a third; seven requesters on two full sets restarting two
       cycles after each release; four requesters on a third stripe of a set
       kept full by six); message model
