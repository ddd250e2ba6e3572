# Stripe lock manager

The stripe lock manager serializes parity updates in a RAID-on-chip array
controller. Every write acquires a lock on the one to four consecutive stripes
it covers before its parity update, gets a grant when all of them are held,
and releases them afterwards. Contending writers wait in first-in first-out
chains per stripe. The block is closed on sky130hd at the long-life grade, at
80 MHz (`lk_clk`), with an AHB-Lite register block on a 50 MHz fabric clock
(`hclk`), eight 256x32 lookup SRAMs and two 512x32 waiter SRAMs. Release 1.2
is signed off: its `make signoff` run (run r27) gives SIGNOFF PASS, and every
one of the project's own checks passes, the clock-net report among them.

![Routed block](doc/images/routed.png)

The picture shows the routed block of release 1.2: SRAMs in grey, the lock
core in blue, the banks' read registers in green, the waiter unit in orange,
the register block in red and clock cells in black. It is drawn by
`make picture-routed` from the final database.

## Targets and results

Release 1.2 is `make signoff`, run as the single target in a clean clone of
commit d277037 with an empty build folder (run r27, `runs/release_1_2.rst`).
It built every stage to GDS, the hand-off views and their read-back, the
whole sign-off run and the own checks in 50 minutes, and ended with

    SIGNOFF PASS lock_manager: 29 passed; not applicable: frozen, rebuilt, levels, faults, record
    own checks passed: scan-shift four-state clock-nets clock-skew derate-check

`signoff/pending` holds one row of the project's own, the cell count, so no
sign-off miss is excused. SRAM timing rests on the
kit's typical-only views, so every slack that involves a macro is an
estimate.

| Target | Specification | Measured | Run |
|---|---|---|---|
| `lk_clk` setup at ss_100C_1v60, aging and OCV derated | slack at least 0 | met (+0.143 ns) | r27 sign-off |
| Setup at tt and ff, and in shift mode | slack at least 0 | met (worst +3.149 ns at tt) | r27 sign-off |
| Hold at every corner, both modes | slack at least 0 | met (worst +0.080 ns at ff) | r27 sign-off |
| Uncontended acquire to grant | 7 cycles, every one | 7 to 7 cycles | bench, r27 sign-off and CI |
| Requests accepted per cycle, collision-free | 1.0 | 1.0 | bench `workload`, r27 sign-off and CI |
| Max transition on data | 1.0 ns | met (worst 0.595 ns at ss) | r27 sign-off |
| Max capacitance | the cells' limits | met | r27 sign-off |
| Clock-pin slew at tt (sign-off) | at most 150 ps | met (135.1 ps) | r27 sign-off |
| Port registers' clock arrival (sign-off) | within 0.5 ns of the mean | met (0.319 ns at ss) | r27 sign-off |
| Clock insertion delay, every sink | at most 3.5 ns | met: `lk_clk` late arrival 2.848 to 3.316 ns at ss, at most 1.776 ns at tt and 1.216 ns at ff; `hclk` at most 1.226 ns at ss | r27, `make clock-skew` |
| Clock skew, every sink | at most 0.6 ns | met: `lk_clk` 0.468 ns at ss, 0.235 ns at tt, 0.157 ns at ff; `hclk` 0.034 ns at ss | r27, `make clock-skew` |
| Clock trunks on met3 and met4, double width and spacing | no exception | no exception on 403 nets; trunk metal on met1 and met2 only in via stacks and pin access, 245 um and 240 um in all | r27, `make clock-nets` |
| Static IR drop | within 3% per rail | 0.343% on VDD, 0.326% on VSS | r27 sign-off |
| Power at tt, `workload` activity | (no target) | 121.3 mW, of which the SRAMs 83.7 mW (estimate) | r27 sign-off |
| Routing | clean | clean | r27 sign-off |
| Antennas | clean | clean | r27 sign-off |
| DRC, LVS | clean | clean | r27 sign-off |
| Outline | rectangle 1.6:1, 46% starting utilization | 2864.88 x 1789.76 um (5.127 mm2), 1.601:1, 45.98% at the floorplan | r27 and CI |
| Cells as placed | about 36,000 | 21,576 cells and 5,015 antenna diodes, 36,870 taps aside (see Status) | r27 |
| Scan | full scan, eight chains | 4,406 scan flops, 7 chains of 619 or 620 on `lk_clk` and 71 on `hclk`, shifted clean | r27, `make scan-shift` |
| Coverage | 90% of lines and branches | 100% of 816 lines, 100% of 304 branches | r27 sign-off and CI |
| Mutants | the command's bars | 26 of 30, 18 of 20 in control (6 survivors, each argued) | r27 sign-off and CI |

## Release 1.2

Closed at 1.2, against release 1.1 (run r21, `runs/release_1_1.rst`):

- The clock-net report, from 154 exceptions on 91 of 403 nets to none. The
  router had run trunks on met1 and met2 wherever that was the shortest way
  to a pin (run r22). The trunks are now routed on their own before any
  signal net, with met1 and met2 blocked except in a small window round each
  trunk pin. Trunks that break the antenna ratio get a diode and are routed
  again alone. Every trunk is then held as special wiring while the signal
  nets and their antenna rounds are routed, so the router never rips one up
  (runs r23 to r25).
- Nothing that release 1.1 closed was given back: setup at ss is +0.143 ns
  (+0.131 ns at 1.1), hold at ff +0.080 ns (+0.079 ns), and routing,
  antennas, DRC and LVS are clean.

Open at 1.2, in `signoff/pending` with its figure and cause:

- The cell count, below the plan's 36,000 because the function needs no
  more (see `doc/plan.rst`, section Sizes and margins).

## Status

- RTL is frozen at commit a0589dd. From here on an RTL change needs a reason
  from a report, a review finding or a failing test, named in its commit
  message.
- The clock trees are the flow's own design (see `doc/plan.rst`, section
  Clock trees): a binary tree of inverters over branches and leaves, with a
  delay cell in front of each early leaf. The leaves are matched on global
  routes, each delay cell is placed against its leaf, and every tree cell
  is fixed in place after the clock stage. The trunks are routed before the
  signal nets, in the route and trunks stages, and held as special wiring
  while the detail stage routes the rest.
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
  The file is not part of the project, and `.gitignore` keeps it out.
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
