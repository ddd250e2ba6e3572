Verification
============

The self-checking testbench (``tb/``) was written from the specification and
the interface specification, against the transaction-level reference
model in ``model/lm_reference.sv``. It runs through ``signoff`` with
Verilator, nine runs in about 70 s including the build. The Murphi models are
described in Models of the lock protocol.

Testbench runs
--------------

.. list-table::
   :header-rows: 1

   * - Run
     - What it covers
   * - ``workload``
     - sustained collision-free acquires and releases; prints
       ``requests_per_cycle`` and the grant latency. Then acquires in every
       cycle with one release every 4 to 16 cycles, where the ports must take
       one request per cycle
   * - ``ordering``
     - review findings 1 to 3 and second-reading case 1, distances 1 to 10
       on one stripe and one set, first-in first-out chains, a held stripe
       in the middle of a range, ranges across 0x3FFFFF
   * - ``resources``
     - findings 4 and 5, slots from the free list, wakes on every bank, a
       full grant queue, ``gnt_ready`` toggling
   * - ``full_sets``
     - findings 6 and 7 in every bank, hand-back, the retry guard,
       second-reading cases 2 and 4, and two 20,000-cycle runs in which
       requesters restart at once and keep sets full (seven on two sets, ten
       on one), where every request must be granted within 1300 cycles
   * - ``registers``
     - the register map, ERROR responses, ``CLEAR``, dropped releases and
       ``LAST_DROP``, ``ENABLE`` cleared while traffic runs
   * - ``lock_reset``
     - findings 8 and 9, ``lk_rst_n`` in mid-traffic and a few cycles after
       operations, short pulses, a transfer in the first cycle after reset,
       and with ``scan_mode`` high, where ``lk_rst_n`` bypasses its
       synchronizer and the ports open exactly two edges sooner
   * - ``register_reset``
     - finding 9 and second-reading case 3, with ``hready`` driven by the bus
       and not tied to ``hreadyout``, and a STATUS read held from the first
       cycle after ``hresetn``, which waits two cycles less with
       ``scan_mode`` high
   * - ``random +seed=1``
     - random contended traffic with uncontended probe acquires
   * - ``random +seed=2 +grant_stall=30``
     - random contended traffic, ``gnt_ready`` low 30% of cycles, ``ENABLE``
       toggling

At release 1.6 (commit f2efb25) all runs print BENCH PASS and
``requests_per_cycle`` is 1.0. With one release every 4 to 16 cycles among
acquires the ports take one request in each of the measured cycles. Each
uncontended acquire that the runs measure is granted 7 cycles after its
transfer. A request on a full set under the starvation cases was granted
after 1073 to 1078 cycles, and in the runs where requesters keep sets full
the longest wait was 1147 cycles (seven requesters), 1193 cycles (ten) and
1089 cycles (the message model's trace).

Mutants
-------

The mutant check passes. Of the 30 mutants drawn over all modules 26 are
caught, and of the 20 in control logic 18. The survivors below were each read
against the RTL.

.. list-table::
   :header-rows: 1

   * - Mutant
     - Why the bench does not catch it
   * - free list ``reading`` stuck at 1
     - it matters only when the free list runs dry, which 512 slots and at
       most 256 outstanding tags never allow
   * - snapshot capture with the acknowledge inverted
     - it moves the moment inside a counter read at which the count is taken,
       which the interface leaves open
   * - ``lk_up`` ignoring the control request (``lm_registers.sv``, line 70)
     - the lock side takes a control word still in flight during the table
       clear, and ``STATUS.LK_RESET`` can fall one ``hclk`` cycle sooner,
       which the interface leaves open
   * - window ``decided`` not reset
     - bubbles flush the window during the 256-cycle table clear
   * - retry list ``empty`` stuck at 0 in the head's bank field
     - the bank field is not used for retries, which start from their first
       stripe
   * - retry turn set back to bank 0 by every replay-list fetch
       (``lm_waiter.sv``, line 454)
     - it changes only which of two retries of different banks is granted
       first, which the interface leaves free

The two that reach the ports were run in scratch cases, on the mutant and
on the unmutated block.

After a reset of the lock domain, ``lk_up`` stays low until the lock side has
seen the control request of the register side fall, so that it does not answer
a request raised before the reset. The mutant lets ``lk_up`` rise while that
request is still high, and the lock side takes the word in flight before the
register side sends it again. Both arrive during the table clear, where
``acq_ready`` is low anyway. The scratch case wrote ``CTRL`` (0x0, 0x3, or 0x0
followed by 0x1), pulsed ``lk_rst_n`` for 1 to 3 cycles at 19 offsets from the
write, and then read ``STATUS`` in 30 back-to-back transfers, 171 trials in
all. The bench reported no error on either design, and ``CTRL`` and the edge
at which ``acq_ready`` rose (259, or never with ``ENABLE`` clear) matched in
all trials. In 5 trials, all with a one-cycle pulse, ``LK_RESET`` read 1 in
one transfer fewer on the mutant, and ``CTRL_BUSY`` fell one transfer sooner.
The interface specification leaves these cycles open (section Resets), and no
check of an outcome that it fixes can catch the mutant.

The replay fetcher takes woken retry lists in turn, starting after the bank
of the last retry that it fetched. The mutant also moves the turn back to
bank 0 whenever it fetches from the replay list. In the scratch case a
three-stripe retry in bank 0 and a one-stripe retry in bank 2 both needed the
same bank-2 stripe, a bank-1 retry had been fetched before, and one release
freed entries in banks 0 to 2 at once. The block granted the bank-2 retry
first. The mutant did the same when no woken waiter was fetched in between,
and granted the bank-0 retry first when one was. The interface leaves the
order between retries of different banks free (section Where requests meet,
set full), and the reference model follows a third rule, the lowest woken
bank first. A case with such retries must therefore run with the model's
prediction off and accept either grant.

These stand as known survivors. The mutant draw gave the same figures and the
same six survivors after the later RTL changes (the head register of the
release queue, the event registers, the compare stage without its gate, and
the replay buffer without its ``upper_next`` field).

Coverage
--------

Line and branch coverage is measured by ``signoff`` over the nine runs, and
is part of CI. With the RTL at freeze it is 100% of 817 lines and 100% of
304 branches, with no exclusion. The one branch that the runs missed before,
the scan-mode arm of the reset synchronizer, is now taken by the scan-mode
cases of ``lock_reset`` and ``register_reset``. Both cases fail on a copy of
the synchronizer without its bypass (``rel_ready rose 260 edges after
lk_rst_n with scan_mode high, 260 without``).

Project checks on bad inputs
----------------------------

``make test-grade`` applies the grade with one value at a time made looser
than the kit's, and the grade must stop on each. At commit d0fa1f7 it
refused all five::

    ok   data transition of 2.0 ns refused: grade: data max transition of 2 is looser than the kit's 1.5
    ok   clock transition of 1.6 ns refused: grade: clock max transition of 1.6 is looser than the kit's 1.5
    ok   negative aging derate refused: grade: derate of -0.02 is looser than the kit's 0
    ok   trunk width of half the kit's refused: grade: met3 trunk width of 0.15 is looser than the kit's 0.3
    ok   trunk spacing of 0.9 of the kit's refused: grade: met3 trunk spacing of 0.27 is looser than the kit's 0.3

Layout checks
-------------

Four scripts check the routed block against the clock and derate targets that
``signoff`` does not measure. They read the database and the extracted SPEF
files of the finish stage and do not build them, so a missing input fails the
check. ``make layout-checks`` runs all four, and ``make layout-selftest``
runs each of them on a bad input made from the same database. ``make
own-checks``, and with it ``make signoff``, runs the self-tests after the
checks.

``make clock-nets`` writes the clock-net report that goes with the hand-off.
The report lists each clock net above the leaf level, from each clock port
through buffers, inverters and clock gates to the last buffer level, with its
rule, its routed length on each layer and its narrowest width. A net is an
exception when it lacks a non-default rule of twice the technology width and
spacing on met3 and met4, when a met3 or met4 wire is narrower than twice the
layer width, or when its wiring leaves met3 and met4 other than to reach a
pin. Each stretch off those layers must touch a pin and be at most 5 um long,
enough to climb from a pin on li1 or met1 to a free track at the doubled
spacing. A stretch touches a pin when one of its shapes lies over a pin of its
net, because the router marks no pin in the wires it writes. The report also
measures the clearance of every trunk shape on met3 and met4 (wires, via
enclosures and special wiring) to the metal of every other net on the same
layer: wires, vias and special wiring, the power grid among them, port pins
and macro pins. Each clearance under twice the layer's spacing (0.60 um) is
an exception, listed once per trunk, other net and layer with the smallest
gap and its place. Gaps are taken edge to edge, and corner to corner where
the two shapes overlap in neither axis. A measurement that finds no shape or
stops fails the check.

``make clock-skew`` times each corner in a separate session, with the
functional SDC read after the tree is marked as built, so that clocks are
propagated. The sinks are all register clock pins and the ``clk0`` and
``clk1`` pins of the ten SRAMs. Clock gates are not sinks, but the registers
behind them are. The sinks seen by the timer must match the clock pins in the
netlist, and each clock net must have parasitics in the SPEF. Insertion delay
is the late rise arrival, and skew is the spread of the late and of the early
rise arrivals. The limits are 3.5 ns and 0.6 ns.

``make clock-slew`` reads the slew at every pin of every clock net, from the
clock ports through the tree cells and clock gates to the register and SRAM
clock pins, antenna diodes included, in both modes at each corner, one
session each. The limit is the clock-path limit that the SDC sets from the
grade (0.5 ns). The check is needed because the timer reports no clock pin
over that limit, and the electrical check of ``signoff`` passed a database
whose ``clk0`` pin of bank 0, way 0 saw 0.69 ns at ss. Each clock net must
have parasitics in the SPEF, and a pin without a slew fails the check. It
writes every pin's slew, worst first, to ``clock_slew.MODE.CORNER.txt``.

``make derate-check`` times the arcs of the root buffers, the clock gates and
all SRAM read ports (26 on run r07) with the derates of the SDC and again
without them. At the slow corner the late ratio must be 1.05 x 1.08 = 1.134 on
cells and 1.10 x 1.08 = 1.188 on the macros. At the fast corner it must be
1.05 and 1.10.

Each self-test passes only when its check fails on the planted fault. The
clock-net check lists the net behind the ``lk_clk`` root cell once its rule is
removed. It lists the net again, with a stretch away from any pin, once the
cell that it drives is moved 40 um, which leaves the old via stack behind.
With a wire of a new net planted 0.45 um beside a long ``lk_clk`` trunk
segment on met4, it lists that trunk with a clearance exception naming the
new net. The skew check names a register whose clock pin was disconnected. With the busiest
``lk_clk`` leaf buffer replaced by a delay cell, it reports the delayed
registers as the latest sinks. The slew check, with the busiest ``lk_clk``
leaf buffer replaced by a ``clkbuf_1``, fails and names that leaf's
registers. The derate check, given an SDC copy whose grade
leaves out aging, finds 1.05 where 1.134 is due.

Gate-level simulations
----------------------

Two short simulations run on the final netlist that the finish stage writes
(``final.v`` in the flow folder, or any netlist given as ``NETLIST=``). Both
use Icarus with the functional cell models of the kit, which give each flop a
1 ns unit delay, and the SRAM models of the kit. Icarus refuses the SRAM
models as they ship, because they use their memory array before declaring it.
``tests/sim.mk`` therefore makes run-time copies with the declaration moved up
and the per-access messages turned off.

``make scan-shift`` first traces the chains in the netlist. From each
``scan_out[i]`` it follows the net back through buffers and inverters to the
``Q`` of a scan flop, then on from the ``SCD`` of that flop, until it reaches
``scan_in[i]``. Pin directions and functions come from the typical Liberty
files of the kit. The trace fails when a chain ends anywhere else, loops or
holds no flop, when a scan flop is on no chain, and when a net has two
drivers. The testbench then holds ``scan_en`` and ``scan_mode`` at 1 with both
resets released, drives ``lk_clk`` and ``hclk`` together at 25 MHz, and shifts
a pseudo-random pattern of twice the longest chain plus 64 bits into all eight
chains at once. Each bit that leaves ``scan_out[i]`` must equal the bit that
entered ``scan_in[i]`` one chain length earlier, and an X or Z counts as a
mismatch.

``make four-state`` starts the netlist with all flops, clock-gate latches and
SRAM words unknown. The clocks run at 80 and 50 MHz. ``lk_rst_n`` is held low
for four ``lk_clk`` cycles and ``hresetn`` for four ``hclk`` cycles, and all
inputs stay idle (valids low, ``gnt_ready`` high, ``hsel`` low, ``htrans``
IDLE, ``hready`` high, ``scan_en`` and ``scan_mode`` 0). From the second
rising edge after each reset rises, the outputs are sampled at each falling
edge for 300 ``lk_clk`` cycles, which covers the 256-cycle table clear, and
for the ``hclk`` cycles in the same time. The test fails if any bit of
``acq_ready``, ``rel_ready``, ``gnt_valid``, ``gnt_tag``, ``hreadyout``,
``hresp`` or ``hrdata`` is X or Z. ``scan_out`` is not checked, because each
bit is the last flop of a chain, which needs no reset and is read only in
shift mode.

Results on the final netlist of run r07:

.. list-table::
   :header-rows: 1

   * - Check
     - Result
   * - scan shift
     - pass: chains 0 to 6 on ``lk_clk`` of 625 flops, 689 bits compared
       each, chain 7 on ``hclk`` of 71 flops, 1,243 bits compared, no
       mismatch; 4,446 scan flops, all on chains
   * - four-state
     - pass: no checked output unknown in 300 ``lk_clk`` and 185 ``hclk``
       cycles; ``acq_ready`` rose in cycle 259, after the table clear

``make scan-shift-selftest`` and ``make four-state-selftest`` pass only when
the tests fail on broken copies of the netlist. On run r07 they printed::

    chain 3: length 625, 689 bits compared, 689 mismatches
    SCAN SHIFT FAIL: 1 of 8 chains
    chains: chain 5 cannot be traced: SCD of u_core.u_waiter.g_wake_queue[2].storage[4][3]$_DFFE_PP_ comes from constant 1'b0
    four-state: acq_ready unknown (x) in lk_clk cycle 2 after release
    FOUR STATE FAIL: 300 unknown output samples

The trace also refused the netlist of the run 4 database, in which every
scan output had two drivers (run 5 found the same in sign-off).

Results of the layout checks on run r07:

.. list-table::
   :header-rows: 1

   * - Check
     - Corner
     - Result
   * - clock nets
     - none
     - fail: 43 trunk nets, 192 exceptions, all of them short met1 or met2
       stretches (up to 25.7 um) away from any pin; every trunk net has the
       trunk rule at 0.60 um
   * - ``lk_clk`` insertion and skew
     - slow
     - fail: 2.950 to 3.817 ns, skew 0.866 ns (late arrivals)
   * - ``lk_clk`` and ``hclk``
     - fast and typical
     - pass
   * - sink count
     - every corner
     - 4,466 clock pins, 4,395 on ``lk_clk`` (20 SRAM pins) and 71 on
       ``hclk``, all timed
   * - derate
     - slow and fast
     - pass: 1.134 on cells and 1.188 on macros at ss, 1.050 and 1.100 at ff

On release 1.6 (run r48) every own check passed: the scan shift and
four-state runs, the clock-net report, the clock insertion and skew check at
all corners, the clock-net slew check in both modes at all corners, the
derate check, and the layout and hand-off self-tests on the same database.
The chains held 4,922 scan flops, 693 on each ``lk_clk`` chain and
71 on chain 7, and 6,678 bits were compared without a mismatch.
``acq_ready`` was first high in ``lk_clk`` cycle 259. ``lk_clk`` arrived at
2.887 to 3.283 ns at ss (skew 0.396 ns), 1.582 to 1.775 ns at tt and 1.089
to 1.220 ns at ff. The slowest edge on any of the 6,547 clock-net pins was
0.347 ns at ss, 0.212 ns at tt and 0.158 ns at ff. The clock-net report found
no exception on the 403 trunk nets, and measured 7,227 trunk shapes against
36,334 nearby shapes of other nets with none closer than 0.60 um. Each of the
six layout self-tests failed its check on the broken copy, the clearance
self-test with a planted wire 0.45 um from a met4 trunk, and the slew
self-test with 25 clock pins over 0.5 ns behind the weakened leaf.

Hand-off read-back
------------------

``make handoff`` reads each hand-off view back before it passes, with the
tool an integrator would use (integration notes, section Views). The
summary goes to ``readback.txt`` beside the views. On release 1.6 all 19
lines passed, among them::

    lock_manager.lef with sky130_fd_sc_hd.tlef   OpenROAD 26Q2  pass  macro lock_manager 2879.60 x 1800.64 um, 182 signal pins, ...
    lock_manager_ss_100C_1v60.lib                OpenSTA 3.1.0  pass  cell lock_manager with 182 signal pins
    lock_manager.v, lock_manager_func_ss_100C_1v60.sdc, lock_manager_ss_100C_1v60.spef
                                                 OpenSTA 3.1.0  pass  182 ports, clocks hclk and lk_clk; 722 port slacks equal to those of the project SDC (largest difference 0.0001 ns); ...
    lock_manager_func_ss_100C_1v60.sdc reference registers
                                                 OpenROAD 26Q2  pass  port delays count from the register nearest the mean arrival with this SPEF: lk_clk from u_core.u_waiter.g_list[3].u_list.length[5]$_DFF_PN0_/CLK (0.0000 ns from the mean); ...
    lock_manager.gds                             KLayout        pass  top cell lock_manager alone, 2879.60 x 1800.64 um, 538 cells, KLayout 0.30.12
    pin names                                                   pass  10 views name the same 182 signal pins

The functional SDC's session at ss read a worst setup of +0.294 ns and a
worst hold of +0.052 ns, the hold of ``scan_in[4]``, which sign-off also
gives as +0.052 ns.

The reference-register check reads each hand-off SDC and its SPEF in
OpenROAD, on the delivered netlist linked to the kit's LEFs so that the
SRAM clock pins stay out of the mean as they do on the layout. For each
clock it takes the register that the SDC's header names and fails if that
register lies more than 1 ps further from the mean arrival than the one
that ``at_mean_arrival`` of ``sdc.tcl`` picks in the same session, or if
its arrivals differ from the header's by more than 1 ps. On views of
release 1.5's database written in the former order, the SDC ahead of the
SPEF, with the header added (run r46), it failed at every corner, at ss
with::

    lk_clk port delays count from u_core.u_grant_queue.storage[0][5]$_DFFE_PP_/CLK, 0.1555 ns from the mean arrival of 2.9285 ns; the rule picks u_core.u_waiter.g_list[3].u_list.length[5]$_DFF_PN0_/CLK, 0.0000 ns from it

``make handoff-selftest`` links the views into a scratch folder, replaces
one at a time with a broken copy, and passes only when the read-back fails
on each and names the fault. The copies are an SDC with an input delay on a
port the block does not have, an SDC whose header names
``u_core.u_grant_queue.storage[0][5]`` as the ``lk_clk`` register at ss, a
layout with a second top cell, and a model whose ``acq_ready`` group is
never closed. On run r48 it printed::

    lock_manager.v, lock_manager_func_ss_100C_1v60.sdc, lock_manager_ss_100C_1v60.spef: FAIL Warning 366: lock_manager_func_ss_100C_1v60.sdc line 593, port 'acq_bogus' not found. (1 warnings or errors, ...)
    lock_manager_func_ss_100C_1v60.sdc reference registers: FAIL lk_clk port delays count from u_core.u_grant_queue.storage[0][5]$_DFFE_PP_/CLK, 0.1555 ns from the mean arrival of 2.9285 ns; the rule picks u_core.u_waiter.g_list[3].u_list.length[5]$_DFF_PN0_/CLK, 0.0000 ns from it
    lock_manager.gds: FAIL 2 top cells (lock_manager, stray), not lock_manager alone
    lock_manager_ss_100C_1v60.lib: FAIL Error: 164 build/tests/handoff/bad/lock_manager_ss_100C_1v60.lib line 3900, syntax error (2 warnings or errors, ...)
    handoff-selftest: PASS the read-back failed on a port that does not exist, a reference register away from the mean, a second top cell and a group left open
