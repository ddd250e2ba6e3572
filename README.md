# Stripe lock manager

The stripe lock manager serializes parity updates in a RAID-on-chip array
controller. Every write acquires a lock on the one to four consecutive stripes
it covers before its parity update, gets a grant when all of them are held,
and releases them afterwards. Contending writers wait in first-in first-out
chains per stripe. The block is closed on sky130hd at the long-life grade, at
80 MHz (`lk_clk`), with an AHB-Lite register block on a 50 MHz fabric clock
(`hclk`), eight 256x32 lookup SRAMs and two 512x32 waiter SRAMs. Release 1.0
is not signed off: its `make signoff` run (run r16) gives SIGNOFF FAIL,
with setup at the slow corner missing by 0.126 ns on 5 endpoints, slew over
the limit on the 5 pins of the `scan_mode` net, and six rows of
`signoff/pending` that no longer had a miss under them. The clock-net
report, one of the project's own checks, also fails.

![Routed block](doc/images/routed.png)

The picture shows the routed block of release 1.0: SRAMs in grey, the lock
core in blue, the banks' read registers in green, the waiter unit in orange,
the register block in red and clock cells in black. It is drawn by
`make picture-routed` from the final database.

## Targets and results

Release 1.0 is `make signoff`, run as the single target in a clean clone of
commit 2f6437d with an empty build folder (run r16, `runs/release_1_0.rst`).
It built every stage to GDS, the hand-off views and their read-back, the
whole sign-off run and the own checks in 143 minutes, and ended with

    SIGNOFF FAIL lock_manager (not signed off): 27 passed; failed: electrical; open: slack

The electrical group failed on six pending rows left from run r14, whose
misses this release no longer has. Its other misses (5 slew pins at ss)
were on the pending list. With `signoff/pending` brought up to date
(commit ea80653), the same outputs judged again with
`--only electrical,slack` give OPEN for both groups (SIGNOFF PARTIAL, as
for any `--only` run). Every miss is listed in
`signoff/pending` with its figure and cause, and `runs/` records the runs.
SRAM timing rests on the kit's typical-only views, so every slack that
involves a macro is an estimate.

| Target | Specification | Measured | Run |
|---|---|---|---|
| `lk_clk` setup at ss_100C_1v60, aging and OCV derated | slack at least 0 | -0.126 ns, 5 of 9385 endpoints, TNS -0.186 ns (a miss) | r16 sign-off |
| Setup at tt and ff, and in shift mode | slack at least 0 | met (worst +3.010 ns at tt) | r16 sign-off |
| Hold at every corner, both modes | slack at least 0 | met (worst +0.095 ns at ff) | r16 sign-off |
| Uncontended acquire to grant | 7 cycles, every one | 7 to 7 cycles | bench, r16 sign-off and CI |
| Requests accepted per cycle, collision-free | 1.0 | 1.0 | bench `workload`, r16 sign-off and CI |
| Max transition on data | 1.0 ns | 5 pins over at ss, worst 1.128 ns, all on the `scan_mode` net (a miss); none at tt or ff | r16 sign-off |
| Max capacitance | the cells' limits | met | r16 sign-off |
| Clock-pin slew at tt (sign-off) | at most 150 ps | met (128.8 ps) | r16 sign-off |
| Port registers' clock arrival (sign-off) | within 0.5 ns of the mean | met (0.106 ns at ss) | r16 sign-off |
| Clock insertion delay, every sink | at most 3.5 ns | met: `lk_clk` late arrival 2.911 to 3.315 ns at ss, at most 1.766 ns at tt and 1.210 ns at ff; `hclk` at most 1.241 ns at ss | r16, `make clock-skew` |
| Clock skew, every sink | at most 0.6 ns | met: `lk_clk` 0.404 ns at ss, 0.196 ns at tt, 0.156 ns at ff; `hclk` 0.056 ns at ss | r16, `make clock-skew` |
| Clock trunks on met3 and met4, double width and spacing | no exception | 327 exceptions on 263 of 350 nets, 319 of them met1 and met2 stretches of 5 to 111 um at pins (a miss) | r16, `make clock-nets` |
| Static IR drop | within 3% per rail | 0.345% on VDD, 0.341% on VSS | r16 sign-off |
| Power at tt, `workload` activity | (no target) | 122.0 mW, of which the SRAMs 83.7 mW (estimate) | r16 sign-off |
| Routing | clean | clean | r16 sign-off |
| Antennas | clean | clean | r16 sign-off |
| DRC, LVS | clean | clean | r16 sign-off |
| Outline | rectangle 1.6:1, 46% starting utilization | 2865.80 x 1792.48 um (5.137 mm2), 1.599:1, 45.93% at the floorplan | r16 |
| Cells as placed | about 36,000 | 22,031 cells and 5,114 antenna diodes, 36,973 taps aside (see Status) | r16 |
| Scan | full scan, eight chains | 4,446 scan flops, 7 x 625 on `lk_clk` and 71 on `hclk`, shifted clean | r16, `make scan-shift` |
| Coverage | 90% of lines and branches | 100% of 817 lines, 100% of 304 branches | r16 sign-off and CI |
| Mutants | the command's bars | 26 of 30, 18 of 20 in control (6 survivors, each argued) | r16 sign-off and CI |

## Release 1.0

Closed at 1.0: the clock trees meet insertion and skew at every corner and
the clock-pin slew at tt, antennas, routing, DRC, LVS, IR drop, hold at
every corner, capacitance, and slew at tt and ff. The hand-off views are
built by `make handoff` and read back (13 of 13 checks), and
`doc/integration.rst` gives their figures.

Open at 1.0, each in `signoff/pending` with its figure and cause:

- Setup at ss on 5 endpoints. Two run from the `acq_stripe[5]` port through
  a 1.22 ns hold buffer that the route stage put on the port, and three
  from the waiter's context SRAM (at most 4 ps, an estimate). The decide
  stage passes here with little margin: in run r17 one added buffer at the
  south edge moved the placement enough to put it back at -0.517 ns.
- Slew at ss on the `scan_mode` net, which runs 1.34 mm from its south pin
  across the SRAM row to the lock domain's reset bypass. The functional mode
  holds `scan_mode` by case analysis, so neither the port buffering nor the
  repair treats the net. A port buffer alone did not help (run r17, since
  reverted): the repairs did not treat the net even with a cell driving
  it, apparently because it is held at a constant, so the net needs
  buffers placed by the flow along its length.
- The clock-net report: pin-access stretches on met1 and met2 longer than
  the 5 um that the specification allows at a pin, most of them on the
  nets from the matching's delay cells to their leaves.
- The cell count, below the plan's 36,000 because the function needs no
  more (see `doc/plan.rst`, section Sizes and margins).

## Status

- RTL is frozen at commit a0589dd. From here on an RTL change needs a reason
  from a report, a review finding or a failing test, named in its commit
  message.
- The clock trees are the flow's own design (see `doc/plan.rst`, section
  Clock trees): a binary tree of inverters over branches and leaves, with a
  delay cell in front of each early leaf. The leaves are matched on global
  routes.
- The ECO stage (`make flow-eco`) extracts its own parasitics, but its
  rounds lost slack on runs r13 and r15 (full and incremental reroute), so
  it is not part of the chain to GDS.
- Sign-off's SDC cannot hold the SRAM inputs to 0.5 ns: OpenSTA's
  `set_max_transition` takes no pins (STA-0100). The flow holds them to
  0.5 ns through its run-time copy of the SRAM view, and sign-off to the
  SDC's 1.0 ns.
- The global router writes a congestion report into the working folder,
  under a file name made of `repair_design`'s option names, when an
  incremental route during the clock or route stage ends with overflow.
  The file is not part of the project.
- Test inputs: the project keeps no input files for its tests. The
  testbench builds its stimulus in SystemVerilog (`tb/`), and each
  self-test writes its broken inputs under `build/` when it runs, so there
  is no `tests/cases/` or `tests/fixtures/` folder.

## Building

Tools needed: the `signoff` command (the project's sign-off), Yosys with
`read_slang`, OpenROAD, Verilator, Icarus Verilog, KLayout, Magic, Netgen,
Python 3, rumur (Debian package, for `make model` only), and the sky130A PDK
with sky130_fd_sc_hd and sky130_sram_macros in `$PDK_ROOT`, with
OpenROAD-flow-scripts' sky130hd platform in `$FLOW_HOME`.

| Command | What it does |
|---|---|
| `make ci` | the test command: bench, coverage and mutants through `signoff`, the flow through global placement with its gates, the floorplan check, and `signoff --early` |
| `make signoff` | every stage to GDS and the hand-off views, the whole `signoff run` in both modes, then the own checks; hours |
| `make own-checks` | scan shift and four-state simulations of the final netlist, the clock-net report, clock insertion and skew, the slow-corner derate |
| `make bench` | the testbench runs through `signoff run --only lock,design,bench` |
| `make model` | both Murphi models (not in CI) |
| `make flow-place`, `flow-route`, `flow-finish` | the flow up to that stage |
| `make handoff` (also `flow-handoff`) | the hand-off views from the final database, the clock-net report beside them, and the read-back of every view |
| `make flow-eco` | the ECO round on the routed database (not part of `flow-finish`) |
| `make layout-selftest`, `scan-shift-selftest`, `four-state-selftest`, `handoff-selftest`, `test-grade` | each own check on a bad input, where it must fail |

`build/` holds every generated file. Each flow stage saves a database and
reruns only when the content of its inputs changes. `make handoff` writes
the hand-off views to `build/flow/lock_manager/handoff/` (or the `handoff`
folder of any `FLOW_DIR=` holding a finished run): GDS, DEF, abstract LEF,
the netlist with scan, SPEF and a Liberty timing model per corner, an SDC
per mode and corner, and the clock-net report. It then reads each view back
with OpenROAD, OpenSTA or KLayout and writes the result of each to
`readback.txt` in the same folder. `doc/integration.rst` describes the views
for a chip integrator.

## Documents

- `doc/plan.rst`: the specification, with the floorplan, clocking and sizes
- `doc/interface.rst`: ports, registers and the outcome of every collision
- `doc/integration.rst`: placing, routing, timing and testing the block in a chip
- `doc/design_review.rst`: review findings and what covers them
- `doc/models.rst`: the Murphi models
- `doc/verification.rst`: testbench, coverage, mutants and the own checks
- `runs/`: the table of runs and a record of each run that decided something
