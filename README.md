# Stripe lock manager

The stripe lock manager serializes parity updates in a RAID-on-chip array
controller. Every write acquires a lock on the one to four consecutive stripes
it covers before its parity update, gets a grant when all of them are held,
and releases them afterwards. Contending writers wait in first-in first-out
chains per stripe. The block is closed on sky130hd at the long-life grade, at
80 MHz (`lk_clk`), with an AHB-Lite register block on a 50 MHz fabric clock
(`hclk`), eight 256x32 lookup SRAMs and two 512x32 waiter SRAMs. The block
is not signed off: the last whole run (run r14) gives SIGNOFF OPEN, with
setup at the slow corner and slew on 33 pins open, and two of the
project's own checks fail (the clock skew at the slow corner and the
clock-net report).

![Routed block](doc/images/routed.png)

The picture shows the routed block of run r14: SRAMs in grey, the lock core
in blue, the banks' read registers in green, the waiter unit in orange, the
register block in red and clock cells in black.

## Targets and results

`make signoff` in a clean clone with an empty build folder reaches GDS, the
hand-off views and the whole sign-off run. On run r14 (commit 4723614, whose
flow up to the routed database is that of b414a32; see `runs/r14_make_signoff.rst`)
it gives

    SIGNOFF OPEN lock_manager (not signed off): 27 passed; open: slack, electrical

and the own checks fail on the clock-net report and the clock skew at ss.
Every miss is listed in `signoff/pending` with its figure and cause, and
`runs/` records the runs. SRAM timing rests on the kit's typical-only views,
so every slack that involves a macro is an estimate.

| Target | Specification | Measured | Run |
|---|---|---|---|
| `lk_clk` setup at ss_100C_1v60, aging and OCV derated | slack at least 0 | -0.545 ns, 19 of 9385 endpoints, TNS -2.09 ns (a miss) | r14 sign-off |
| Setup at tt and ff, and in shift mode | slack at least 0 | met | r14 sign-off |
| Hold at every corner, both modes | slack at least 0 | met (worst +0.092 ns) | r14 sign-off |
| Uncontended acquire to grant | 7 cycles, every one | 7 to 7 cycles | bench, r14 sign-off and CI |
| Requests accepted per cycle, collision-free | 1.0 | 1.0 | bench `workload`, r14 sign-off and CI |
| Max transition on data | 1.0 ns | 33 pins over at ss, worst 2.531 ns; 10 at tt, 1 at ff (a miss) | r14 sign-off |
| Max capacitance | the cells' limits | 1 pin over at ss, 116.1 fF against 115.4 fF (a miss) | r14 sign-off |
| Clock-pin slew at tt (sign-off) | at most 150 ps | met | r14 sign-off |
| Port registers' clock arrival (sign-off) | within 0.5 ns of the mean | met | r14 sign-off |
| Clock insertion delay, every sink | at most 3.5 ns | `lk_clk` late arrival 3.155 to 4.057 ns at ss (a miss), at most 2.204 ns at tt and 1.506 ns at ff; `hclk` at most 0.652 ns at tt | r14, `make clock-skew` |
| Clock skew, every sink | at most 0.6 ns | `lk_clk` 0.902 ns at ss (a miss), 0.504 ns at tt, 0.337 ns at ff; `hclk` 0.043 ns at tt | r14, `make clock-skew` |
| Clock trunks on met3 and met4, double width and spacing | no exception | 390 exceptions on 322 of 424 nets, mostly met1 and met2 stretches just over 5 um at pins (a miss) | r14, `make clock-nets` |
| Static IR drop | within 3% per rail | 0.35% on VDD, 0.34% on VSS | r14 sign-off |
| Routing | clean | clean | r14 sign-off |
| Antennas | clean | clean | r14 sign-off |
| DRC, LVS | clean | clean | r14 sign-off |
| Outline | rectangle 1.6:1, 46% starting utilization | 2865.80 x 1792.48 um (5.137 mm2), 1.599:1, 45.93% at the floorplan | r14 |
| Cells as placed | about 36,000 | 22,148 cells and 4,350 antenna diodes, 36,973 taps aside (see Status) | r14 |
| Scan | full scan, eight chains | 4,446 scan flops, 7 x 625 on `lk_clk` and 71 on `hclk`, shifted clean | r14, `make scan-shift` |
| Coverage | 90% of lines and branches | 100% of 817 lines, 100% of 304 branches | r14 sign-off and CI |
| Mutants | the command's bars | 26 of 30, 18 of 20 in control (6 survivors, each argued) | r14 sign-off and CI |

## Status

- RTL is frozen at commit a0589dd. From here on an RTL change needs a reason
  from a report, a review finding or a failing test, named in its commit
  message.
- The clock trees are the flow's own design (see `doc/plan.rst`, section
  Clock trees): a binary tree of inverters over branches and leaves, with a
  delay cell in front of each early leaf. They meet the clock-pin slew at
  tt and the insertion and skew limits at tt and ff on run r14, but not at
  ss, where the routed tree came out up to 0.48 ns later than its placement
  estimate.
- Open: setup at ss in the decide stage (-0.545 ns, from -1.470 in run
  r10); slew on long nets that the router ran on met1; the clock insertion
  and skew at ss; the trunks' met1 and met2 stretches at pins. The ECO stage
  extracts its own parasitics, but on run 13 its repair and full reroute
  left setup at -0.980 ns, so it is not part of the chain to GDS.
- The hand-off views (`make handoff`) are built and read back on run r14.
  `doc/integration.rst` still gives run r10's figures.
- Sign-off's SDC cannot hold the SRAM inputs to 0.5 ns: OpenSTA's
  `set_max_transition` takes no pins (STA-0100). The flow holds them to
  0.5 ns through its run-time copy of the SRAM view, and sign-off to the
  SDC's 1.0 ns.
- The cell count is below the plan's 36,000, because the function needs no
  more (see `doc/plan.rst`, section Sizes and margins). It is listed in
  `signoff/pending`.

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
