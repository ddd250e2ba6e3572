Interface of the stripe lock manager
====================================

The lock manager grants exclusive locks on ranges of one to four consecutive
stripes. A requester sends an acquire, receives a grant with its tag when all
stripes of the range are locked, does its parity update and then sends a
release of the same range. The testbench checks the behaviour given here at
the ports and registers.

Ports
-----

All lock ports are synchronous to ``lk_clk`` (80 MHz) and all AHB-Lite ports
to ``hclk`` (50 MHz). The two clocks are asynchronous to each other.

.. list-table::
   :header-rows: 1

   * - Port
     - Direction
     - Width
     - Description
   * - ``lk_clk``
     - in
     - 1
     - lock clock
   * - ``lk_rst_n``
     - in
     - 1
     - lock domain reset, active low, asynchronous assertion
   * - ``acq_valid``, ``acq_ready``
     - in, out
     - 1, 1
     - acquire handshake
   * - ``acq_stripe``
     - in
     - 22
     - first stripe of the range
   * - ``acq_count``
     - in
     - 2
     - number of stripes minus one
   * - ``acq_tag``
     - in
     - 8
     - requester tag, returned with the grant
   * - ``rel_valid``, ``rel_ready``
     - in, out
     - 1, 1
     - release handshake
   * - ``rel_stripe``, ``rel_count``, ``rel_tag``
     - in
     - 22, 2, 8
     - range to release, and the releasing requester's tag
   * - ``gnt_valid``, ``gnt_ready``
     - out, in
     - 1, 1
     - grant handshake
   * - ``gnt_tag``
     - out
     - 8
     - tag of the granted acquire
   * - ``hclk``
     - in
     - 1
     - register clock
   * - ``hresetn``
     - in
     - 1
     - register domain reset, active low, asynchronous assertion
   * - ``hsel``, ``haddr``, ``htrans``, ``hwrite``, ``hsize``, ``hwdata``, ``hready``
     - in
     - 1, 8, 2, 1, 3, 32, 1
     - AHB-Lite slave inputs
   * - ``hrdata``, ``hreadyout``, ``hresp``
     - out
     - 32, 1, 1
     - AHB-Lite slave outputs
   * - ``scan_en``, ``scan_mode``
     - in
     - 1, 1
     - scan shift enable and test mode, both 0 in functional operation
   * - ``scan_in``, ``scan_out``
     - in, out
     - 8, 8
     - scan chain ends

A transfer happens on a rising edge of ``lk_clk`` where valid and ready are
both high. A valid source keeps its word stable until the transfer. All ready
and valid outputs of the block come straight from flip-flops.

A range starting at stripe ``s`` with count ``c`` covers ``s``, ``s+1``, up to
``s+c``, modulo 2^22, so a range may wrap from 0x3FFFFF to 0.

Acquire, grant and release
--------------------------

An acquire locks its range. The block sends exactly one grant for each
accepted acquire, with the tag of the acquire, once all stripes of the range
are locked for it. The requester then owns the range until it releases it. A
release of a range unlocks each of its stripes. A stripe that other requesters
wait for passes straight to the one that has waited longest, and no newcomer
can take it in between.

These rules are the requester's side of the contract, and the block does not
check them:

- A tag has at most one acquire outstanding, from the transfer of the
  acquire to the transfer of the release of its range, that cycle included.
  The next acquire of the tag transfers one cycle after the release at the
  earliest.
- Only the requester that was granted a range releases it, and it releases
  the same range that it acquired, after the grant.
- The scheduler is reset together with ``lk_rst_n``, because a reset of the
  lock domain forgets all locks. A release of a lock granted before the reset
  would unlock a stripe that another requester may hold by then.

Latency and throughput
~~~~~~~~~~~~~~~~~~~~~~

An uncontended acquire is granted 7 ``lk_clk`` cycles after its transfer. If
the acquire transfers in cycle 0, ``gnt_valid`` is high with its tag in cycle
7. An acquire is uncontended when none of its stripes is held or waited for,
no set that it needs is full, the grant queue is empty and ``gnt_ready`` is
high. Each accepted acquire enters the pipeline in the next cycle, and the
latency is therefore the same for all uncontended acquires, whatever else was
accepted in the same cycle.

The block accepts one acquire or release per cycle while no stripe collides.
Acquires and releases share one issue slot. When both ports are busy, they
take turns in pairs. After an acquire has issued while a release, a replay or
an internal operation waited, ``acq_ready`` falls for one cycle, and the freed
slot goes to the waiting operation. It does not fall when no acquire
transfers in that cycle, because the next slot is then already free, unless
two operations wait. A lone release among acquires therefore costs no cycle.

Where requests meet
~~~~~~~~~~~~~~~~~~~

Operations take effect in the order in which they enter the pipeline (issue
order). The table gives the outcome wherever two requests meet on one stripe,
set, slot or port.

.. list-table::
   :header-rows: 1

   * - Case
     - Outcome
   * - Acquire and release of one stripe accepted in the same cycle
     - The acquire issues first, finds the stripe held and waits. The release
       then hands the stripe to it. The acquire is granted after the release.
   * - Release accepted while an acquire of the same stripe is in the pipeline
     - The order between the two ports is free. Either the acquire waits and
       the release hands the stripe over, or the release frees it first and
       the acquire locks it. In both cases the acquire is granted after the
       release, and only once.
   * - Several acquires wait for one stripe
     - They are granted the stripe in the order in which they issued (first
       in, first out). Each release of the stripe wakes one waiter.
   * - An acquire meets a held stripe in the middle of its range
     - It locks the stripes below the held one, waits for the held one, and
       probes the stripes above it only when it is woken. Stripes above are
       not reserved while it waits.
   * - An acquire meets a set whose two ways hold other stripes (set full)
     - It locks nothing and waits in the retry list of that bank. A waiter
       woken from a chain that meets a full set gives back every stripe that
       it holds, as a release would, and waits in the same way. A retry
       starts again from the first stripe of its range when an entry of its
       bank is freed. Retries of one bank start again in the order in which
       they last met a full set. The order between a retry and a new
       acquire that needs the same way is free, and so is the order between
       retries of different banks. When two retries of different banks need
       the same stripe or way, either of them may take it first.
   * - Requests have waited for room in a set for 1024 cycles, without their
       number falling to zero in between
     - A request waits for room from the first time it meets a full set until
       it is granted, also while it is woken, in flight or waiting in a
       chain. ``acq_ready`` stays low until every such request is granted.
       Chains then drain, entries are freed and every such request is
       granted, at most 1024 cycles and the drain after it first met a full
       set.
   * - Release of a stripe that is not locked
     - That stripe is dropped. It changes nothing, ``DROPPED`` counts it, and
       ``LAST_DROP`` records its stripe and the tag of the release. The other
       stripes of the same release are released as usual.
   * - ``gnt_ready`` low
     - Grants wait in the grant queue in the order in which they were
       decided. Acquires are taken until the acquires in flight and the
       queued grants fill the 8 places of the queue, which is 8 acquires from
       an empty queue. ``acq_ready`` then stays low, and a replay waits until
       a grant leaves.
   * - ``ENABLE`` cleared while traffic runs
     - ``acq_ready`` falls within 8 ``lk_clk`` cycles of the ``hclk`` edge
       that ends the data phase of the write when ``STATUS.CTRL_BUSY`` reads
       0 before the write, and within 20 cycles when an earlier control word
       is still crossing. Acquires already accepted complete, and releases,
       wake-ups and grants go on until the block drains. Setting ``ENABLE``
       again reopens the acquire port.
   * - More than 512 waits since reset
     - Waiter slots are reused through the free list. Nothing is seen at the
       ports.

Resets
~~~~~~

Each domain has a separate reset, which is asserted asynchronously and
released through a two-stage synchronizer. The lock logic leaves reset on the
second rising ``lk_clk`` edge after ``lk_rst_n`` rises. The register logic
runs from the fourth rising ``hclk`` edge after ``hresetn`` rises, because the
slave waits for a second synchronizer stage so that every synchronizer of the
domain holds a sampled value. With ``scan_mode`` high both reset synchronizers
are bypassed, so the lock logic leaves reset as ``lk_rst_n`` rises and the
register logic runs from the second ``hclk`` edge. No port accepts a transfer
while the logic behind it is in reset or still clearing its tables.

A reset of the lock domain alone (``lk_rst_n`` low) forgets all locks, waiters
and queued requests, and zeroes the event counters. ``acq_ready``,
``rel_ready`` and ``gnt_valid`` are low during the reset and while the lookup
tables are cleared afterwards (256 cycles). ``acq_ready`` and ``rel_ready``
are then both first high in ``lk_clk`` cycle 259 after ``lk_rst_n`` rises,
the cycle that follows the 259th rising edge (``acq_ready`` only with
``ENABLE`` set). Grants that were queued are lost. The register block keeps
running. ``STATUS.LK_RESET`` reads 1 and counter registers read 0 until the
lock domain is out of reset, and the control word is sent to the lock domain
again when its reset ends. While ``hresetn`` is high, the lock side takes that
word during the table clear. A ``CTRL`` value written before the lock domain
leaves reset is thus in force when the clear ends. The cycle in which the lock
side takes the word, and the ``hclk`` cycles in which ``STATUS.LK_RESET`` and
``STATUS.CTRL_BUSY`` fall afterwards, depend on the synchronizers and are not
fixed.

A reset of the register domain alone (``hresetn`` low) returns ``CTRL`` to its
reset value, and the control word is sent to the lock domain again when the
reset ends. ``ENABLE`` is then 1 on both sides. Lock traffic is not
interrupted and the event counters keep their values. ``hclk`` must run for at
least two cycles while ``hresetn`` is low. An AHB transfer whose address phase
ends on or before the edge from which the register logic runs is held with
``hreadyout`` low and is performed once the logic runs. A ``CTRL`` or
``STATUS`` access held in this way completes two edges after that edge (the
sixth edge in functional mode) with the right data. For example, a ``STATUS``
read whose address phase ends on edge 1, 2, 3 or 4 after ``hresetn`` rises
gets 4, 3, 2 or 1 wait states, and one whose address phase ends on edge 5 or
later gets none.

AHB-Lite registers
------------------

The register block is an AHB-Lite slave with 32-bit registers. A write of any
size other than a word (``hsize`` not 2), and an access to an address that is
not listed, gets the two-cycle ERROR response and changes nothing. Addresses
are decoded in full, and an unaligned address such as 0x01 is not listed. A
write to a read-only register is ignored with an OKAY response. Once the
register logic runs (section Resets), ``CTRL`` and ``STATUS`` answer with no
wait state. A read of a counter takes a snapshot from the lock domain, which
holds ``hreadyout`` low for a few cycles of both clocks.

.. list-table::
   :header-rows: 1

   * - Address
     - Name
     - Access
     - Reset
     - Fields
   * - 0x00
     - ``CTRL``
     - read, write
     - 0x00000001
     - bit 0 ``ENABLE`` (accept acquires); bit 1 ``CLEAR`` (write 1 to zero
       the event counters, reads 0)
   * - 0x04
     - ``STATUS``
     - read
     - 0x00000002 while the lock domain is in reset
     - bit 0 ``READY`` (lookup tables cleared, whatever ``ENABLE``); bit 1
       ``LK_RESET`` (lock domain in reset); bit 2 ``CTRL_BUSY`` (a control word
       is on its way to the lock domain)
   * - 0x10
     - ``ACQUIRES``
     - read
     - 0
     - accepted acquires
   * - 0x14
     - ``RELEASES``
     - read
     - 0
     - accepted releases
   * - 0x18
     - ``GRANTS``
     - read
     - 0
     - grants transferred
   * - 0x1C
     - ``WAITS``
     - read
     - 0
     - operations that joined a stripe's chain of waiters
   * - 0x20
     - ``REPLAYS``
     - read
     - 0
     - woken waiters and retries that re-entered the pipeline
   * - 0x24
     - ``RETRIES``
     - read
     - 0
     - operations that met a full set
   * - 0x28
     - ``DROPPED``
     - read
     - 0
     - released stripes that were not locked
   * - 0x2C
     - ``PEAK_WAITERS``
     - read
     - 0
     - highest number of waiter slots in use at once
   * - 0x30
     - ``LAST_DROP``
     - read
     - 0
     - bits 29:8 the last dropped stripe, bits 7:0 the tag of its release.
       When one release drops several stripes, the first of them in range
       order is recorded.
   * - 0x34
     - ``WAITERS``
     - read
     - 0
     - waiter slots in use now (0 to 512)

Event counters are 32 bits wide and wrap. ``CLEAR`` zeroes all counters,
``PEAK_WAITERS`` and ``LAST_DROP`` at once, and does not change ``WAITERS``.
After a clear, ``PEAK_WAITERS`` counts from the waiter slots in use at that
moment. A counter read sees the clear once ``STATUS.CTRL_BUSY`` reads 0, and
an earlier read may return the count from before the clear. Counts are taken
at these points: ``ACQUIRES`` and ``RELEASES`` at the port transfer,
``GRANTS`` at the grant transfer, and the others when the operation is decided
in the pipeline.
