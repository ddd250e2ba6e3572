# Stripe lock manager

The stripe lock manager serializes parity updates in a RAID-on-chip array
controller. Every write acquires a lock on the one to four consecutive stripes
it covers before its parity update, gets a grant when all of them are held,
and releases them afterwards. Contending writers wait in first-in first-out
chains per stripe. The block is closed on sky130hd at the long-life grade, at
80 MHz (`lk_clk`), with an AHB-Lite register block on a 50 MHz fabric clock
(`hclk`), eight 256x32 lookup SRAMs and two 512x32 waiter SRAMs.

![Routed block](doc/images/routed.png)

The picture shows the routed block of run r09: SRAMs in grey, the lock core
in blue, the banks' read registers in green, the waiter unit in orange, the
register block in red and clock cells in black.

## Targets and results

The block is not signed off. `make signoff` reaches GDS, and the whole
sign-off run on the last full pass (run r09, commit a7409f6, the flow as it
stands) gives the figures below; every miss is listed in `signoff/pending`
with its figure, and `runs/` records the runs. SRAM timing rests on the
kit's typical-only views, so every slack that involves a macro is an
estimate.

| Target | Specification | Measured | Run |
|---|---|---|---|
| `lk_clk` setup at ss_100C_1v60, aging and OCV derated | slack at least 0 | -0.828 ns, 249 of 9386 endpoints, TNS -61.72 ns (a miss) | r09 sign-off |
| Setup at tt and ff, and in shift mode | slack at least 0 | +3.149 ns (tt), +4.196 ns (ff); shift +5.325 ns or more | r09 sign-off |
| Hold at every corner, both modes | slack at least 0 | +0.065 ns worst | r09 sign-off |
| Uncontended acquire to grant | 7 cycles, every one | 7 to 7 cycles | bench, commit a0589dd and CI |
| Requests accepted per cycle, collision-free | 1.0 | 1.0 | bench `workload`, commit a0589dd and CI |
| Max transition on data | 1.0 ns | 289 pins over at ss, worst 1.637 ns at an SRAM address pin (a miss) | r09 sign-off |
| Clock-pin slew at tt (sign-off) | at most 150 ps | within | r09 sign-off |
| Port registers' clock arrival at ss (sign-off) | within 0.5 ns of the mean | 0.720 ns, 3 of 413 (a miss) | r09 sign-off |
| Clock insertion delay, every sink | at most 3.5 ns | 3.144 to 4.451 ns at ss (a miss); at most 2.267 ns at tt, 1.467 ns at ff | r09, `make clock-skew` |
| Clock skew, every sink | at most 0.6 ns | 1.307 ns at ss, 0.628 ns at tt (misses); 0.384 ns at ff | r09, `make clock-skew` |
| Clock trunks on met3 and met4, double width and spacing | no exception | 485 exceptions on 53 nets, short met1 and met2 stretches (a miss) | r09, `make clock-nets` |
| Static IR drop | within 3% per rail | 0.33% on VDD and on VSS | r09 sign-off |
| Routing, antennas | clean | 2 router markers at one bank-3 SRAM pin, 30 antenna nets (misses) | r09 sign-off |
| DRC, LVS | clean | DRC: 1 marker (m4.2) at the same SRAM pin (a miss); LVS clean | r09 sign-off |
| Outline | rectangle 1.6:1, 46% starting utilization | 2865.80 x 1792.48 um (5.137 mm2), 1.599:1, 45.93% at the floorplan | r09 |
| Cells as placed | about 36,000 | 19,900 cells and 3,799 antenna diodes, 36,973 taps aside (see Status) | r09 |
| Scan | full scan, eight chains | 4,446 scan flops, 7 x 625 on `lk_clk` and 71 on `hclk`, shifted clean | r09, `make scan-shift` |
| Coverage | 90% of lines and branches | 100% of 817 lines, 100% of 304 branches | CI |
| Mutants | the command's bars | 26 of 30, 18 of 20 in control (6 survivors, listed) | CI |

## Status

- RTL is frozen at commit a0589dd. From here on an RTL change needs a reason
  from a report, a review finding or a failing test, named in its commit
  message.
- The first full pass is done (runs r07 and r09): `make signoff` runs every
  stage to GDS, the hand-off views, the whole sign-off in both modes and the
  project's own checks. Its misses are the next work: setup at ss in the
  decide stage, the clock tree (insertion and skew at ss, the gated bank
  branches), antenna diodes that the slew repair does not see, the clock
  trunks' short met1 and met2 stretches, and the router's one error at a
  bank-3 SRAM pin.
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
| `make flow-place`, `flow-route`, `flow-finish`, `flow-handoff` | the flow up to that stage |
| `make layout-selftest`, `scan-shift-selftest`, `four-state-selftest`, `test-grade` | each own check on a bad input, where it must fail |

`build/` holds every generated file. Each flow stage saves a database and
reruns only when the content of its inputs changes. The hand-off views (GDS,
DEF, abstract LEF, netlist, SDC, SPEF per corner and a Liberty timing model
per corner) are written to `build/flow/lock_manager/handoff/`, and the
clock-net report to `build/tests/layout/clock_nets.txt`.

## Documents

- `doc/plan.rst`: the specification, with the floorplan, clocking and sizes
- `doc/interface.rst`: ports, registers and the outcome of every collision
- `doc/design_review.rst`: review findings and what covers them
- `doc/models.rst`: the Murphi models
- `doc/verification.rst`: testbench, coverage, mutants and the own checks
- `runs/`: the table of runs and a record of each run that decided something
