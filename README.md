# Stripe lock manager

The stripe lock manager serializes parity updates in a RAID-on-chip array
controller. Every write acquires a lock on the one to four consecutive stripes
it covers before its parity update, gets a grant when all of them are held,
and releases them afterwards. Contending writers wait in first-in first-out
chains per stripe. The block is closed on sky130hd at the long-life grade, at
80 MHz (`lk_clk`), with an AHB-Lite register block on a 50 MHz fabric clock
(`hclk`), eight 256x32 lookup SRAMs and two 512x32 waiter SRAMs.

![Routed block](doc/images/routed.png)

The picture shows the routed block of run r10: SRAMs in grey, the lock core
in blue, the banks' read registers in green, the waiter unit in orange, the
register block in red and clock cells in black.

## Targets and results

The block is not signed off. `make signoff` reaches GDS, and the whole
sign-off run on the last full pass (run r10: the flow of commit c0123a2,
whose finish stage reads the routed database) gives SIGNOFF OPEN, with 26
groups passed and antenna, slack and clocks open, and the figures below; every
miss is listed in `signoff/pending` with its figure, and `runs/` records the
runs. SRAM timing rests on the kit's typical-only views, so every slack that
involves a macro is an estimate.

| Target | Specification | Measured | Run |
|---|---|---|---|
| `lk_clk` setup at ss_100C_1v60, aging and OCV derated | slack at least 0 | -1.470 ns, 272 of 9385 endpoints, TNS -181 ns (a miss) | r10 sign-off |
| Setup at tt and ff, and in shift mode | slack at least 0 | met | r10 sign-off |
| Hold at every corner, both modes | slack at least 0 | met | r10 sign-off |
| Uncontended acquire to grant | 7 cycles, every one | 7 to 7 cycles | bench, r10 sign-off and CI |
| Requests accepted per cycle, collision-free | 1.0 | 1.0 | bench `workload`, r10 sign-off and CI |
| Max transition on data | 1.0 ns | met at every corner | r10 sign-off |
| Clock-pin slew at tt (sign-off) | at most 150 ps | 192.98 ps, 2622 of 4446 pins over (a miss) | r10 sign-off |
| Port registers' clock arrival (sign-off) | within 0.5 ns of the mean | met | r10 sign-off |
| Clock insertion delay, every sink | at most 3.5 ns | `lk_clk` 2.754 to 3.346 ns at ss, `hclk` at most 1.068 ns; `lk_clk` at most 1.798 ns at tt and 1.229 ns at ff | r10, `make clock-skew` |
| Clock skew, every sink | at most 0.6 ns | `lk_clk` 0.591 ns at ss, 0.284 ns at tt, 0.184 ns at ff; `hclk` 0.195 ns at ss | r10, `make clock-skew` |
| Clock trunks on met3 and met4, double width and spacing | no exception | 160 exceptions on 80 nets, met1 and met2 stretches of 5 to 95 um from pins (a miss) | r10, `make clock-nets` |
| Static IR drop | within 3% per rail | 0.33% on VDD, 0.32% on VSS | r10 sign-off |
| Routing | clean | clean | r10 sign-off |
| Antennas | clean | 43 nets (a miss) | r10 sign-off |
| DRC, LVS | clean | clean | r10 sign-off |
| Outline | rectangle 1.6:1, 46% starting utilization | 2865.80 x 1792.48 um (5.137 mm2), 1.599:1, 45.93% at the floorplan | r10 |
| Cells as placed | about 36,000 | 19,982 cells and 4,297 antenna diodes, 36,973 taps aside (see Status) | r10 |
| Scan | full scan, eight chains | 4,446 scan flops, 7 x 625 on `lk_clk` and 71 on `hclk`, shifted clean | r10, `make scan-shift` |
| Coverage | 90% of lines and branches | 100% of 817 lines, 100% of 304 branches | r10 sign-off and CI |
| Mutants | the command's bars | 26 of 30, 18 of 20 in control (6 survivors, each argued) | r10 sign-off and CI |

## Status

- RTL is frozen at commit a0589dd. From here on an RTL change needs a reason
  from a report, a review finding or a failing test, named in its commit
  message.
- The clock trees are the flow's own design (see `doc/plan.rst`, section
  Clock trees): a binary tree of inverters over branches and leaves, with
  matched leaves. They meet the insertion and skew limits at every corner
  on run r10, and the slew repair now sees the antenna diodes.
- Open: setup at ss in the decide stage, which run r10's deeper tree made
  worse; the clock-pin slew at tt, from the leaf matching's slew limit; 43
  antenna nets; the trunks' met1 and met2 stretches at pins. The ECO stage
  extracts its own parasitics but stopped in its antenna round on run r10,
  so it is not part of the chain to GDS.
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
