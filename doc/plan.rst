Stripe lock manager specification
=================================

The lock manager serializes parity updates in the array controller. Before a
write updates parity, it acquires a lock on the one to four consecutive
stripes that it covers, and the requester gets a grant when all of them are
held. A release unlocks the stripes and hands each one to its oldest waiter,
if it has one. The block is one flat level, ``lock_manager``, closed on
sky130hd at 80 MHz with ten SRAM macros. The ports, the registers and the
outcome of each collision are given in the interface specification.

Clocks, modes and resets
------------------------

.. list-table::
   :header-rows: 1

   * - Clock
     - Port
     - Function mode
     - Shift mode
     - Uncertainty (hold, setup)
   * - ``lk_clk``
     - ``lk_clk`` (west)
     - 12.5 ns (80 MHz)
     - 40 ns
     - 50 ps, 375 ps
   * - ``hclk``
     - ``hclk`` (south)
     - 20 ns (50 MHz), asynchronous to ``lk_clk``
     - 40 ns
     - 50 ps, 600 ps

The two modes are ``func`` and ``shift``. In ``shift`` both clock ports run at
25 MHz and ``scan_en`` and ``scan_mode`` are held at 1. Each domain has a
separate active-low reset, which is asserted asynchronously and released by a
two-stage synchronizer clocked in that domain.

Lock protocol
-------------

Stripes and banks
~~~~~~~~~~~~~~~~~

A stripe ``s`` belongs to bank ``s[1:0]``, so a range of up to four
consecutive stripes touches each bank at most once. Inside a bank, the set
index is ``s[9:2] ^ s[17:10]`` and the stored tag is ``s[21:10]``. A hit on
(bank, set, tag) therefore identifies a single stripe. Each bank is a two-way
set of 256 sets, one 256x32 macro per way, and a stripe is locked while its
bank holds a valid entry for it.

.. list-table:: Lookup entry (32 bits)
   :header-rows: 1

   * - Bits
     - Field
     - Meaning
   * - 31
     - ``valid``
     - the stripe is locked
   * - 30:19
     - ``tag``
     - stripe bits 21:10
   * - 18
     - ``has_waiters``
     - the chain of waiters is not empty
   * - 17:9
     - ``head``
     - waiter slot of the oldest waiter
   * - 8:0
     - ``tail``
     - waiter slot of the newest waiter

Waiters
~~~~~~~

A request that has to wait gets a waiter slot, one of 512, and keeps it until
it is granted. The context macro holds the request (tag, first stripe, count)
at the address of the slot, and the link macro holds the next pointer of the
slot. The chain of a locked stripe runs from ``head`` to ``tail`` through the
link words, first in, first out. Because at most 256 tags are outstanding, no
more than 256 slots are in use at once and a free slot can always be found.

.. list-table:: Waiter words
   :header-rows: 1

   * - Macro
     - Bits
     - Field
   * - context
     - 31:24, 23:2, 1:0
     - requester tag, first stripe, count
   * - link
     - 11:3
     - next slot
   * - link
     - 2
     - the next slot replays from its first stripe (a retry)
   * - link
     - 1:0
     - bank of the stripe handed to the next slot (a woken waiter)

Acquire
~~~~~~~

An acquire probes its stripes in ascending order, all at once. It locks every
stripe below the first obstacle and stops there. Stripes above the obstacle
are left alone. There are two kinds of obstacle:

- A held stripe. The request joins the stripe's chain as its new tail and
  waits.
- A full set, where both ways hold other stripes. The request locks nothing,
  and waits in the retry list of that bank.

With no obstacle, all stripes are locked and the grant is sent. Because a
request only waits for a stripe above all the stripes it holds, no cycle of
waiters can form among chain waiters. A cycle through the wrap from 0x3FFFFF
to 0 would need waiters spread around all 2^22 stripes, at most three apart,
and 256 requesters cannot do that.

Release and hand-over
~~~~~~~~~~~~~~~~~~~~~

A release walks its stripes. A stripe with no waiters is freed (its entry is
cleared). A stripe with waiters passes to its oldest waiter, which is woken.
The entry stays valid, and no newcomer can take the stripe in between. When
the woken waiter was the only one, ``has_waiters`` is cleared at once.
Otherwise ``head`` still names the woken waiter until a head update, described
under Pipeline, sets it to the next waiter. A released stripe that is not
locked is dropped and counted.

A woken waiter becomes a replay. It holds all stripes of its range up to and
including the handed-over one, and probes the rest as an acquire does. A
waiter woken on its last stripe is granted without probing.

Full sets
~~~~~~~~~

A request that meets a full set holds nothing while it waits for room. A fresh
acquire locks none of its stripes. A replay gives back all the stripes it
holds and hands each one on as a release would. Without this rule, a request
that holds stripes while it waits for a set can close a cycle of waiters
(design review, finding 7).

Each bank has a retry list. The lists are kept in the waiter macros, which
have room for all outstanding requests. When an entry of a bank is freed, the
retries that were in the list of that bank at that moment are woken, oldest
first, and start again from their first stripe. A retry that meets a full set
again goes back to the end of the list.

A retry can lose the freed way to a newer acquire again and again. To bound
this, a request counts as waiting for room from the decide in which it first
meets a full set until the decide in which it is granted. It keeps counting
while it is a woken retry in flight, while it waits in a chain and while it is
a woken waiter in flight, because a request that joins a chain below a full
set can meet that set again when it is woken. The waiter unit marks the
request's waiter slot, which the request keeps for that whole time. A counter
measures how long the number of counted requests has stayed above zero. After
1024 cycles ``acq_ready`` is held low until that number is zero again, that is
until every counted request has been granted. Holders keep releasing, chains
drain without newcomers, entries are freed, and every counted request is
granted. Its wait after it first meets a full set is therefore at most the
1024 cycles and the drain of the chains.

Pipeline
--------

One operation issues per cycle. There are four kinds: an acquire, a release, a
replay and a head update. The latency of an uncontended acquire is fixed at 7
cycles, from the cycle of its transfer (cycle 0) to the first cycle with
``gnt_valid`` high.

.. list-table::
   :header-rows: 1

   * - Cycle
     - Stage
     - Work
   * - 0
     - accept
     - port transfer, the word is registered at the centre
   * - 1
     - issue
     - arbitration, resource checks, per-bank stripe, set and tag
   * - 2
     - read
     - set index to the read port of both ways of every bank it touches
   * - 3
     - access
     - read data arrives after the falling edge and is registered beside the
       macro
   * - 4
     - compare
     - the newest older update of each set is chosen, window or macro data,
       and its tags are compared
   * - 5
     - decide
     - tag compare, obstacles, outcome, new entry words, waiter and list
       updates, grant
   * - 6
     - write
     - entry, context and link writes presented to the write ports; grant word
       written into the grant queue at the east edge
   * - 7
     - grant
     - ``gnt_valid`` high from the grant queue's output register

The pipeline does not stall after issue. An operation that cannot issue waits
in its queue, and the stages behind it carry a bubble.

The release queue keeps its head word in a separate register, and the issue
stage reads the oldest release straight from flops. Only the late pop chooses
the next head, between the word behind it and the word arriving at the port.
Reading the head through the read multiplexer of the queue cost the issue
stage about 3 ns at the slow corner (run r06).

Events for the counters pass two registers, one beside the decide logic and
one on the way to the register block. A counter therefore moves three cycles
after the point at which the interface specification takes the count. The
delay is not visible at the ports, because a counter read takes its snapshot
through a handshake that lasts many cycles.

Issue arbitration
~~~~~~~~~~~~~~~~~

An accepted acquire always issues in the next cycle. ``acq_ready`` is a flop,
set only when the next cycle's slot and the resources that the acquire may
need (a waiter slot, a place in the grant queue) are certain. Among the other
operations, a head update goes first, and releases and replays take turns.
When an acquire issues while another operation waits, ``acq_ready`` falls for
one cycle, so that the slot two cycles later is free for the waiting one. It
falls only if the next slot is not already free. That slot is free when no
acquire transfers in the current cycle, and it then serves the waiting
operation, so ``acq_ready`` stays high unless two operations wait (a head
update, a release and a replay count as one each, and a release queue holding
two releases counts as two). When both ports are busy, acquires and releases
therefore take turns in pairs, and a lone release among acquires takes a slot
that an acquire leaves free, without costing one.

Resources are reserved at issue and returned one cycle after decide if
unused:

.. list-table::
   :header-rows: 1

   * - Operation
     - Reserves at issue
   * - acquire
     - one grant-queue place, and a claim on the ready-slot buffer
   * - release
     - one wake-queue place in the bank of each of its stripes
   * - replay
     - one grant-queue place, one wake-queue place in the bank of each stripe
       it holds
   * - head update
     - nothing

Hazard window
~~~~~~~~~~~~~

Entry writes reach a macro at the end of cycle 6. A read issued up to four
cycles later is captured on or before that edge and misses the write (a read
on the same edge as a write is undefined). The window keeps the new entry
words of each operation for both ways of each set that it touched. Each bank
takes the words of the newest older operation on the same set in place of the
macro data. Collisions on a stripe or a set are thus resolved by forwarding,
and nothing stalls on a pending update. Read data captured on the edge of a
write is not used, because forwarding covers that distance.

The choice is split over two stages to keep decide short. In the compare
stage, the operations that decided two to four cycles earlier are searched,
the newest match (or the macro data) is chosen, and its tags are compared. The
operation one cycle ahead is still deciding then, so only a set match with it
is noted, and its words and tag compare are taken in the decide stage itself.
An operation is therefore needed from issue (cycle 2) until cycle 8, when the
last younger operation whose read missed its write has compared. With one
operation per cycle the window holds ``WINDOW_DEPTH`` = 7 operations, the
smallest depth that sustains one operation per cycle. The architecture plan
counted 8 because it forwarded everything at decide, one stage later. A depth
from 7 to 12 is allowed, and a depth below 7 stops elaboration.

For example, take an acquire A of stripe 0x100 issued in cycle 1 and an
acquire B of the same stripe issued in cycle 3. B reads the macro at the end
of cycle 4, before A's write at the end of cycle 6, so B's macro data shows
the stripe free. In B's compare stage (cycle 6) A has decided and sits in the
window, so B takes A's words, sees the stripe held and queues behind A.

Wake queue and head update
~~~~~~~~~~~~~~~~~~~~~~~~~~

A release, or a replay handing back stripes, puts one wake per woken stripe
into the wake queue of the bank of that stripe (6 places per bank, flops). The
wake unit drains one wake at a time, taking the banks in turn. If the woken
waiter was not the last in its chain, the unit reads its link word to find the
next waiter, and issues a head update through the pipeline. The head update
reads the entry again, writes the new head with the newest tail from the
window, and appends the woken slot to the replay list. If the woken waiter was
the last, the head update only appends it to the replay list.

The next pointer is safe to read because the woken waiter is not the tail, and
no later append writes its link word. Because the head update issues before
the replay of the woken waiter can issue, no later release of the stripe can
see a stale head.

Replay and retry lists
~~~~~~~~~~~~~~~~~~~~~~

Woken waiters wait in the replay list, and requests that met a full set wait
in the retry list of that bank. Both are linked through the link macro, with
head and tail registers, and hold the slot numbers of their requests. The
replay fetcher takes the head of the replay list, or of a woken retry list
when the replay list is empty, reads its context and link words, and puts the
request into the replay buffer (2 entries), from which it issues. A list is
not popped in the cycle of an append to it, because the link write of the
append reaches the macro on the same edge as the read of the pop. The retries
woken by a freed entry are those in the list when the freeing operation
reaches the write stage. A retry appended on that same edge waits for the next
free, which only delays it.

Waiter slots
~~~~~~~~~~~~

Free slots wait in the ready-slot buffer (8 entries, flops). An acquire takes
the head slot of the buffer at decide, only if it waits, and the slot leaves
the buffer in the write stage. An acquire always finds a slot, because
``acq_ready`` counts each acquire in flight as if it would wait. The buffer is
refilled from a counter until all 512 slots have been used once, then from
slots returned by granted waiters, and otherwise from the free list, a
first-in first-out list through the link macro that is read while the link
read port is idle. A slot is returned when its request is granted.

All updates of the lists, the slot buffer, the counters and the waiter macros
are made in the write stage (cycle 6) from registered decide results. The
decide stage thus ends at the entry words, and the list pointers move one
operation per cycle.

Grant queue
~~~~~~~~~~~

Grants leave in decide order through an 8-entry queue at the east edge, and
the output register of the queue drives ``gnt_valid`` and ``gnt_tag``. An
acquire holds its place from issue (cycle 1) until its grant transfers (cycle
7). Six acquires in flight and the one issuing need seven places, and while
``gnt_ready`` is high the eighth is a spare for a replay.

Memories
--------

.. list-table::
   :header-rows: 1

   * - Instance
     - Macro
     - Contents
   * - ``u_core.u_bank0`` to ``u_bank3``, ways ``u_way0`` and ``u_way1``
     - sky130_sram_1kbyte_1rw1r_32x256_8
     - lookup entries
   * - ``u_core.u_waiter.u_context``
     - sky130_sram_2kbyte_1rw1r_32x512_8
     - waiter context
   * - ``u_core.u_waiter.u_links``
     - sky130_sram_2kbyte_1rw1r_32x512_8
     - next pointers of chains, lists and the free list

In all macros port 1 reads and port 0 writes. After ``lk_rst_n`` is released
the lookup macros are cleared, one set per cycle in each bank (256 cycles),
and the ready outputs stay low until the clear is done. The waiter macros need
no clear. The SRAM models are typical-only and give read data after the
falling edge. Any figure that rests on them is an estimate.

Sizes and margins
-----------------

The queue depths follow from the pipeline. A reservation is taken in the issue
cycle and given back when the operation decides four cycles later. At one
operation per cycle, four reservations are always in flight.

.. list-table::
   :header-rows: 1

   * - Structure
     - Size
     - Reason
   * - hazard window (``WINDOW_DEPTH``)
     - 7
     - an operation stays from cycle 2 to cycle 8, and a new one enters every
       cycle
   * - wake queue
     - 6 per bank
     - a place is held from issue until one cycle after decide, so five
       releases of one bank are in flight plus the one issuing
   * - grant queue
     - 8
     - six acquires between issue and grant transfer plus the one issuing,
       and one spare
   * - ready-slot buffer
     - 8
     - up to five acquires in flight, the one issuing and the one accepted
       may all need a slot, and one more keeps the port open
   * - release queue
     - 4
     - releases wait while acquires issue in pairs
   * - replay buffer
     - 2
     - the fetcher reads one list head per cycle, with one cycle of read
       latency
   * - retry patience
     - 1024 cycles
     - long against the few hundred cycles that a busy chain needs to drain,
       short against a requester's time-out

A deeper window would only add entries whose writes the macros already hold.
``WINDOW_DEPTH`` therefore stays at 7 and is not raised to reach a cell count.

Run 3 synthesized 15,112 cells with 4,354 flops, and placement with scan and
repair gave 17,697 cells (taps aside), about half of the 36,000 cells targeted
for the block. The difference is in the window. The window of the architecture
plan compared each entry with each incoming request, whereas here each bank
keeps the newest update of its set in the compare stage, and the window holds
only 3 decided entries of 293 bits. We keep the design at the size that its
function needs rather than grow the window. The retry guard's mark for each
of the 512 waiter slots brought release 1.4 to 17,222 cells synthesized and
24,227 as placed. Releases 1.5 and 1.6 have 24,207 as placed, with 5,503
antenna diodes and the taps aside.

With acquires and releases offered together, the issue slots go to two
acquires and then two releases. Since one operation issues in each cycle, the
block accepts one request per cycle, as the ``workload`` run of the testbench
measures.

Floorplan
---------

The die is a rectangle of 1.6 to 1. Its core holds the synthesized cells and
the ten macros at 46% starting utilization, counting the taps over the rows
outside the macros. With the synthesis of run 3 (170,830 um2 of cells, and
2,094,777 um2 of macros) and a tap of 0.46 um every 28 um of row (1.6%), the
core needs

    (170,830 + 2,094,777 x 0.984) / (0.46 - 0.016) = 5.03 mm2,

which gives a core of 2844.2 by 1768.0 um and a die of 2864.4 by 1789.8 um
with a 10 um margin. The floorplan script recomputes this from each
synthesis.

::

    north edge
    +-------------------------------------------------------------------+
    | outer strip: write-port drivers                                    |
    | [b0 w0] [b1 w0]    [ waiter context ]    [b2 w0] [b3 w0]     (MX)  |
    |                                                                    |
    | acq/rel ==> ingress, issue, window, decide, waiter unit ==> gnt    |
    |  ports      bank compare logic under each column          (east)   |
    |                                                                    |
    | [b0 w1] [b1 w1]    [ waiter links   ]    [b2 w1] [b3 w1]     (R0)  |
    | outer strip: write-port drivers, register block near the AHB pins  |
    +-------------------------------------------------------------------+
    south edge: AHB-Lite, hclk, hresetn, scan

The two macro rows turn their read ports (port 1, on the north edge in the
LEF) toward the centre spine. The north row is therefore mirrored (MX), and
the south row is upright (R0). The end columns are flush with the west and
east core edges to avoid short rows without taps beside a macro. The macros
are 60 um apart, with a 10 um halo. Ports are placed by side: acquire,
release, ``lk_clk`` and ``lk_rst_n`` on the west edge, grant on the east edge,
and AHB-Lite, ``hclk``, ``hresetn`` and scan on the south edge. The floorplan
script finds each object by instance, master or port name.

The write-port logic itself is placed in the spine, and most SRAM inputs are
therefore driven from the far side of their macro. Each SRAM input whose
driver lies more than 50 um away gets a ``buf_6`` beside the pin at the global
stage, and those on the outer edges are the write-port drivers of the outer
strips. Without these buffers, the wire around the macro (up to 650 um of
met4) ended on the 0.06 um2 gate of the SRAM pin, and on the longest wires no
number of diodes met the antenna rule.

Signals route on met1 to met4. The grid has met1 rails, met4 vertical
straps and met5 horizontal straps. The met5 straps cross the macros and join
their ``vccd1`` and ``vssd1`` pins, and the block's supply pins are met5 at
the west and east edges. The met4 straps stop 6 um short of the macros' top
and bottom edges, so that a signal pin under a strap keeps room to leave on
met4.

Clocks and timing budgets
-------------------------

The ``lk_clk`` budget at ss_100C_1v60 is 12.5 ns less 375 ps of uncertainty,
with all cell delays derated 13.4% late (5% OCV and 8% aging) and the SRAMs,
which have only a typical view, derated 10% more. The tightest stage is
decide, which runs from the one-cycle-old window entry through the tag
compare, the first obstacle and the new entry words into the window. The issue
stage chooses among sources whose per-bank stripes were prepared at accept,
except for a replay, whose next stripe is incremented from the replay buffer
in the issue cycle (that path has over 6 ns of slack at ss).

SRAM read data arrives after the falling edge and is registered at the next
rising edge beside the macro. That path has half a period (6.25 ns) for the
output delay of the macro and a short wire. For this reason the replay
buffer keeps the waiter context as read, and the 20-bit increment of its
first stripe follows the buffer. Placed in the half period, the increment
missed setup at ss by up to 0.1 ns after routing. The write stage and the read
address each have a full cycle to cross from the centre to the macros.

The port budgets leave 7.5 ns for the acquire and release inputs to reach
their registers at the centre, about 1.4 mm from the west edge. All ready and
valid outputs come straight from flops. The output register of the grant queue
is placed by the east edge, with 6.25 ns for the grant port.

The clock trunks, from the root to the last buffer level, run on met3 and met4
at double width and double spacing. The tree must keep skew within 0.6 ns and
insertion delay at most 3.5 ns over all sinks, including the clock pins of the
macros.

Clock trees
-----------

The ``lk_clk`` pin is on the west edge at the height of the spine, and its
registers fill the spine between the macro rows, 2.86 mm wide and about 0.7 mm
tall. The registers at the east end of the spine are 2.6 mm of wire from the
pin at best, and a balanced tree gives all registers the delay of the path to
the farthest one. Each stage of that path carries the 13.4% late derate at the
slow corner, which is where the 3.5 ns limit binds.

The tree is built in four parts.

* Leaves. Registers and macro clock pins are grouped by location, halving
  the wider side of each group until it holds at most 24 within 100 um.
  Each group gets a ``clkbuf_16`` at its centre. The leaf size keeps the
  clock-pin slew within 150 ps at the typical corner.
* Branches. Leaves are grouped again, at most 8 within 500 um, and each
  group gets a ``clkinv_16``.
* Levels. A binary tree of ``clkinv_16`` joins the branches from the top
  down. Each split halves a group by count across its wider side, and each
  inverter sits at the centre of the branches below it. A branch that
  sits a level higher than the rest gets an extra inverter for the level
  that it skips, which keeps the number of stages equal on all branches.
* Root. A cell beside the pin drives the top inverter at the centre of the
  spine, 1.4 mm away. It is an inverter or a buffer, whichever makes the
  count of inverters on each path even.

A clock gate drives a separate set of leaves, grouped within 200 um, and sits
at their centre. A gate with one leaf hangs from the inverter level two above
the branches, where the gate (``sdlclkp_4``) takes the place of one inverter
and one branch. A gate with several leaves drives them through a ``clkbuf_16``
beside it and hangs from the level four above the branches, because the gate
and its buffer take about as long as four inverter stages. Both positions have
an even number of inverters above them.

Each gate is given to the nearest inverter of its level, but it does not hang
on that inverter's own net. The gates of one inverter are clustered (gates
within 200 um of each other share a cluster), and each cluster gets a
``clkinv_16`` of its own beside that inverter, fed from the inverter's input,
so the gates keep the same inverters above them. The 13 gates of ``lk_clk``
sit in the spine, by the register block and in the south strip, and 11 of them
take the same level-2 inverter. Hung on its own net, they would make one trunk
from the spine down to the south strip, whose loads see a 0.56 to 0.57 ns edge
at ss, over the 0.5 ns clock-net limit.

We use inverters because a ``clkinv_16`` takes about 0.15 ns less than a
``clkbuf_16`` at the same load at ss_100C_1v60, and the tree has ten stages
from the pin to a register.

A tree cell whose centre falls on an SRAM or its halo is moved to the edge of
the halo that faces the spine, so that only the last wire into the south strip
(the register block and the reset synchronizer) crosses the SRAM row. Run r14
moved such cells to the nearest edge instead. A node above spine registers then
landed in the south strip, and the clock of the register block crossed the
SRAM row three times, through the 60 um channels.

A leaf that drives an SRAM clock pin is the exception and goes to the nearest
edge of the halo. Every ``clk0`` pin lies on the outer edge of its macro (on
the side edge for the 512x32 macros), so its leaf sits in the outer strip or
the channel beside the pin, and the branch above it takes the way round the
macro on the trunk layers. A leaf on the spine side reaches its ``clk0`` pin
round the macro, about 410 um away, and for bank 0, way 0 the pin then sees a
0.69 ns edge at ss.

After placement the script routes the block globally and matches delays at the
leaves on those routes. Leaves with few registers, or with a short path from
the pin, arrive early. Each early leaf
keeps its ``clkbuf_16`` and gets a delay cell in front of it. The cell is
chosen from ``clkbuf_1``, ``clkbuf_2`` and the clock delay buffers
(``clkdlybuf4s*``) as the one whose added delay comes nearest to the lead of
the leaf on the latest register, exceeding it by at most 20 ps. The added
delay of each cell is measured once, on the earliest leaf. A delay cell drives
only the buffer input beside it. Its delay hardly depends on its position, and
the registers keep the edge of the leaf buffer. Once the delays are matched,
each delay cell is placed against the input side of its leaf, in the nearest
free span of the leaf's row or the row above or below, so that the two pins
meet within 2 um, inside the 5 um of pin access that the trunk rule below
allows. The delay cell's output must face the leaf, so ``clkbuf_1``, whose
input lies on its right, is mirrored. Unmirrored, its input (one trunk) lay
half a micron from the leaf's input (the next trunk). Legalized from the leaf's centre, the pairs of run r16 ended 10.6 um
apart (median). At the end of the clock stage every tree cell is fixed in
place, because later legalization moved tree cells by a few microns and the
incremental global route then took their trunks onto met1 and met2 (run r20). Run r10 instead replaced the
leaf buffer itself with a slower cell, and the clock pins of those registers
then rose in up to 193 ps at the typical corner, against the 150 ps limit. Run
r14 matched on placement estimates, and its routed tree came out 0.42 ns
earlier to 0.48 ns later than estimated, where wires went round the SRAMs.

The table gives the budget per stage at ss_100C_1v60 with the late derate. The
figures are placement estimates from run r10, with the wires taken at the
resistance and capacitance of met3, which were closer to the extracted trees
of run r09 than a met4 estimate.

.. list-table::
   :header-rows: 1

   * - Stage
     - Drives
     - Delay (ns)
   * - port and root
     - 1.4 mm of trunk to the centre
     - 0.57
   * - top inverter
     - two halves, 0.6 to 0.7 mm each
     - 0.53
   * - five inverter levels
     - two children each, 0.1 to 0.6 mm
     - 1.6
   * - branch inverter, or the gate for a gated register
     - up to 8 leaves
     - 0.3 (gate 0.55)
   * - leaf
     - up to 24 registers
     - 0.45
   * - delay cell, where matched
     - one leaf buffer
     - up to the leaf's lead
   * - total
     -
     - 3.5 at most

Trunks, from the root to the branches, take the non-default rule of twice the
width and spacing on met3 and met4. A trunk leaves those layers only at a pin
of a tree cell, where the via stack down to the pin and a step aside to a free
track at the doubled spacing may take up to 5 um of met1 or met2. Any other
met1 or met2 on a trunk is an exception in the clock-net report.

The detailed router has no layer range for a single net, and a net's guides
only make it cheaper to stay inside them. Left to itself it ran trunks on met1
and met2 wherever that was the shortest way to a pin or to the next pin, on 91
of 403 nets in release 1.1 (run r22). The trunks are therefore routed on their
own, before any signal net, with met1 and met2 blocked over the whole core
except a window around each trunk pin. The window is the pin's box grown by
0.8 um, room for the via stack, so a trunk can leave met3 and met4 only at a
pin. A pin longer than 2 um on an axis opens its window only over the middle
2 um: the input of a ``clkinv_16`` is 8.6 um long and its output 9.9 um, and
over the whole pin a trunk ran 6 um of met1 along its own output (run r37).
Where two trunk pins are close, of two trunks or of one, their windows stop
short of the midline between them, with a blocked strip of 0.2 um, but keep at
least 0.2 um round each pin for the contact's met1 pad. Joined windows of one
trunk let it run 5.6 um of met1 and met2 from one pin to the next (run r37).

The router keeps its copy of the blockages until its session ends, so each
later routing step runs in a session of its own. A trunk that breaks the
antenna ratio gets a diode beside its gate. If any trunk has a new diode, a
router marker of the trunk pass other than one against a blockage, or a
stretch off met3 and met4 that is longer than 5 um or touches none of its
pins, every trunk is routed again as in the trunk pass, the diodes' pins with
windows of their own. Those trunks alone, routed again beside the others held
as fixed wiring, kept only the layer's spacing from them (a gap of 0.32 um in
release 1.3, run r37), and with blockages round the held ones they were left
with nine router markers (run r38). Routed again, a trunk can break the ratio
where the pass's wire did not, since a stretch of met3 that reaches the driver
only through met4 counts against the gate alone (run r40). The trunks stage
therefore works in rounds, each a session of its own, up to four, and a round
whose wires need no diode, have no marker and no long stretch ends them. The
signal nets follow.
While they are routed, and through the antenna rounds after them, every trunk
stands as special wiring, a copy of its own wire, so that the router routes
round the trunks and never rips one up. A trunk read back as an ordinary net
was routed again on met1 and met2 when it had guides, and left with markers on
its own jogs when it had none (run r23).

The router keeps other nets only the layer's own spacing (0.3 um) from special
wiring, because it adds a net's rule spacing only to shapes that are not
fixed. Each trunk shape on met3 and met4, via enclosures included, is
therefore held together with a blockage on its layer that reaches one spacing
beyond it. The router keeps the layer's spacing from the blockage too, so
other nets stay at least 0.6 um from the trunk. The blockages go when the
trunks are released. Without them, a rebuild of release 1.2 had 356 signal
wires and vias closer than 0.6 um to 79 trunks (run r28).

On this placement the clock-tree builder of the flow tools stacked its own
levels and reached the last register only after 4.7 ns at the slow corner. The
flow therefore builds the trees with a script.

Power
-----

Static IR drop must stay within 3% of 1.80 V (54 mV) on each rail, with each
macro counted at 5 mW. Because the block is one flat level, the whole 3% is
available to it. The ten macros take 50 mW, and the logic of about 22,000
cells at 80 MHz adds an estimated 20 to 40 mW, fed from met5 pins on two
edges. Sign-off of release 1.6 measured 124.7 mW at tt with the workload's
activity (an estimate, with the SRAMs from their typical view) and a drop of
0.348% on ``VDD``.

Test
----

Every flop is a scan flop, and the clock gates are ``sdlclkp`` cells whose
test enable is ``scan_en``. They gate the read-data registers of each bank,
each event counter, the last-drop register, the counter snapshot and the AHB
read data. The compare-stage registers are not gated. They load in almost
every busy cycle, and a single gate for their 268 registers across the four
banks made the longest branch of the clock tree.

There are eight chains, seven on ``lk_clk`` and one on ``hclk``, balanced
within each domain and stitched by location after global placement. No chain
ends on the first stage of a synchronizer. In ``shift`` mode ``scan_mode``
bypasses both reset synchronizers so that the tester controls the resets.

RTL freeze
----------

The RTL is frozen at commit a0589dd. The last changes before it came from
the first routed runs: the compare-stage registers lost their clock gate,
the events gained a register beside decide, and the release queue holds its
head word in a register. After the freeze an RTL change needs a reason from
a report, a review finding or a failing test, named in its commit message.
