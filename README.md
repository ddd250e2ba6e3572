# Stripe lock manager

The stripe lock manager serializes parity updates in a RAID-on-chip array
controller. Every write acquires a lock on the one to four consecutive stripes
it covers before its parity update, gets a grant when all of them are held,
and releases them afterwards. Contending writers wait in first-in first-out
chains per stripe. The block is closed on sky130hd at the long-life grade, at
80 MHz (`lk_clk`), with an AHB-Lite register block on a 50 MHz fabric clock
(`hclk`), eight 256x32 lookup SRAMs and two 512x32 waiter SRAMs. Release 1.6
is signed off: its `make signoff` run (run r48) gives SIGNOFF PASS, and every
one of the project's own checks passes, the clock-net report with no
exception and the clock-net slew check with no pin over 0.5 ns among them.

![Routed block](doc/images/routed.png)

The picture shows the routed block of release 1.6: SRAMs in grey, the lock
core in blue, the banks' read registers in green, the waiter unit in orange,
the register block in red and clock cells in black. It is drawn by
`make picture-routed` from the final database.

## Targets and results

Release 1.6 is `make signoff`, run as the single target in a clean clone of
commit f2efb25 with an empty build folder (run r48, `runs/release_1_6.rst`).
It built every stage to GDS, the hand-off views and their read-back, the
whole sign-off run and the own checks in 88 minutes, and ended with

    SIGNOFF PASS lock_manager: 29 passed; not applicable: frozen, rebuilt, levels, faults, record
    own checks passed: scan-shift four-state clock-nets clock-skew clock-slew derate-check layout-selftest handoff-selftest

`signoff/pending` holds one row of the project's own, the cell count. SRAM
timing rests on the kit's typical-only views, so every slack that involves a
macro is an estimate.

| Target | Specification | Measured | Run |
|---|---|---|---|
| `lk_clk` setup at ss_100C_1v60, aging and OCV derated | slack at least 0 | met (+0.289 ns) | r48 sign-off |
| Setup at tt and ff, and in shift mode | slack at least 0 | met (worst +3.512 ns at tt) | r48 sign-off |
| Hold at every corner, both modes | slack at least 0 | met (worst +0.052 ns at ss) | r48 sign-off |
| Uncontended acquire to grant | 7 cycles, every one | 7 to 7 cycles | bench, r48 sign-off and CI |
| Requests accepted per cycle, collision-free | 1.0 | 1.0, also with a lone release every 4 to 16 cycles | bench `workload`, r48 sign-off and CI |
| Max transition on data | 1.0 ns | met (worst 0.212 ns at ss) | r48 sign-off |
| Max transition on clock nets | 0.5 ns | met (worst 0.347 ns at ss, every pin of every clock net, both modes) | r48, `make clock-slew` |
| Max capacitance | the cells' limits | met | r48 sign-off |
| Clock-pin slew at tt (sign-off) | at most 150 ps | met (128.7 ps) | r48 sign-off |
| Port registers' clock arrival (sign-off) | within 0.5 ns of the mean | met (0.228 ns at ss) | r48 sign-off |
| Clock insertion delay, every sink | at most 3.5 ns | met: `lk_clk` late arrival 2.887 to 3.283 ns at ss, at most 1.775 ns at tt and 1.220 ns at ff; `hclk` at most 1.218 ns at ss | r48, `make clock-skew` |
| Clock skew, every sink | at most 0.6 ns | met: `lk_clk` 0.396 ns at ss, 0.193 ns at tt, 0.132 ns at ff; `hclk` 0.042 ns at most | r48, `make clock-skew` |
| Clock trunks on met3 and met4, double width and spacing | no exception | met: no exception on 403 nets, no other net's metal closer than 0.60 um to any of 7,227 trunk shapes | r48, `make clock-nets` |
| Static IR drop | within 3% per rail | 0.348% on VDD, 0.342% on VSS | r48 sign-off |
| Power at tt, `workload` activity | (no target) | 124.7 mW (estimate, SRAMs from their typical view) | r48 sign-off |
| Routing | clean | clean | r48 sign-off |
| Antennas | clean | clean | r48 sign-off |
| DRC, LVS | clean | clean | r48 sign-off |
| Outline | rectangle 1.6:1, 46% starting utilization | 2879.60 x 1800.64 um (5.185 mm2), 1.599:1, 45.95% at the floorplan | r48, and CI's floorplan check |
| Cells as placed | about 36,000 | 24,207 cells and 5,503 antenna diodes, 38,083 taps aside (see Status) | r48 |
| Scan | full scan, eight chains | 4,922 scan flops, 7 chains of 693 on `lk_clk` and 71 on `hclk`, shifted clean | r48, `make scan-shift` |
| Coverage | 90% of lines and branches | 100% of 828 lines, 100% of 309 branches | r48 sign-off and CI |
| Mutants | the command's bars | 26 of 30, 18 of 20 in control (6 survivors, each argued) | r48 sign-off and CI |

## Release 1.6

Closed at 1.6, against release 1.5 (run r45, `runs/release_1_5.rst`):

- Every hand-off SDC now counts its port delays from the register nearest
  the mean clock arrival with the SPEF of its own corner, as sign-off does.
  The hand-off sessions had read the constraints ahead of the SPEF, so at ss
  every `lk_clk` budget counted from a register 0.155 ns from the mean, and
  the hold of `scan_in[4]` read -0.090 ns where sign-off gives +0.052 ns
  (run r46, `runs/r46_port_reference.rst`). In release 1.6 the hand-off
  hold at ss is +0.052 ns. The header of each SDC names its registers, and
  the read-back fails when one is not the register that the SDC's rule picks
  with that view's SPEF (`make handoff-selftest`, now one of the own checks).
- The trunks stage blocks met1 and met2 round a trunk's stretch away from
  any pin for its later rounds. In run r47 (`runs/r47_stage_reference.rst`)
  one trunk took the same 1.5 um of met2 in all four rounds. Release 1.6's
  trunks need no such blockage, and its final database is byte for byte that
  of release 1.5.

Closed at 1.5, against release 1.4 (run r43, `runs/release_1_4.rst`):

- Every pin of every clock net now meets the SDC's 0.5 ns clock-path
  transition limit at every corner, in both modes (`make clock-slew`, one of
  the own checks). In release 1.4, 19 clock-net pins were over it at ss:
  the `clk0` pin of bank 0, way 0 at 0.694 ns, and the eleven clock gates,
  two inverters, driver and four diodes of one level-2 trunk at 0.558 to
  0.572 ns (run r44, `runs/r44_clock_slew.rst`). The leaf of an SRAM clock
  pin now sits beside the pin, and the clock gates hang from inverters of
  their own beside the level's driver (`doc/plan.rst`, section Clock trees).

Closed at 1.3 and 1.4, against release 1.2 (run r27, `runs/release_1_2.rst`).
Release 1.3 (run r37, `runs/release_1_3.rst`) carried the first four items
below, but its clock-net report failed, so it was not signed off.

- A request that meets a full set now counts as waiting for room until it is
  granted, also while it waits in a chain, and the retry guard holds the
  acquire port until every such request is granted. Seven requesters that
  restart at once on two full sets had left one of them without a grant for
  ever. In the bench's full-set runs every request is now granted within
  1300 cycles, the longest after 1193.
- `acq_ready` falls after an acquire that issued while another operation
  waited only when the next slot is not already free. A lone release among
  acquires no longer costs a slot: the ports take one request per cycle with
  a release every 4 to 16 cycles, where they took 0.75 to 0.94.
- A window depth below 7 stops elaboration (`make depth-guard`, in CI).
- The clock-net report measures the clearance of every trunk shape on met3
  and met4 to the metal of any other net. Release 1.2's layout has 356
  signal wires and vias closer than 0.6 um to 79 trunks (run r28). The detail
  stage holds each trunk shape with a blockage one spacing wider, and no
  other net of release 1.4 comes closer than 0.6 um to a trunk.
- The trunks leave met3 and met4 only at their pins. A pin window on met1
  and met2 covers at most the middle 2 um of a long pin, and every two trunk
  pins get separate windows. While a trunk has a new diode, a router marker
  or a stretch off met3 and met4, the trunks stage routes every trunk again,
  in up to four rounds. Release 1.3 (run r37) had 5 exceptions on 5 trunks,
  met1 and met2 stretches and a 0.32 um gap between two trunks. In release
  1.4 the rounds settled in the second, and the report has none.

Open at 1.6, in `signoff/pending` with its figure and cause: the cell count,
below the plan's 36,000 because the function needs no more (see
`doc/plan.rst`, section Sizes and margins). The integration notes (section
Open items) list the points that no target covers: SRAM figures are
estimates, the power leaves out glitch power, and scan capture is not
constrained. The repairs of the clock and route stages still count the port
budgets from the register that the SDC picks ahead of their wire estimates.
With the pick moved after the estimates (run r47), the route stage's
repairs left one SRAM address path 0.189 ns short of setup at ss in
sign-off, so that part of the mend was taken back.

## Status

- RTL was frozen at commit a0589dd. Each change since has a reason from a
  report, a review finding or a failing test, named in its commit message.
  Release 1.3 changed the retry guard, the issue turns, the window's depth
  check, the `acq_ready` cone and the slot lists' flags (commits 0dc2762 to
  5b26c6e), and releases 1.4 to 1.6 changed none.
- The clock trees are the flow's own design (see `doc/plan.rst`, section
  Clock trees): a binary tree of inverters over branches and leaves, with a
  delay cell in front of each early leaf. The leaves are matched on global
  routes, each delay cell is placed against its leaf, and every tree cell
  is fixed in place after the clock stage. The trunks are routed before the
  signal nets, in the trunk pass and trunks stages, and held as special wiring
  while the detail stage routes the rest, with a blockage round each trunk
  shape on met3 and met4 that keeps other nets at twice the spacing.
- The ECO stage (`make flow-eco`) extracts its own parasitics, but its
  rounds lost slack on runs r13 and r15 (full and incremental reroute), so
  it is not part of the chain to GDS.
- Neither the timer (`report_check_types -max_slew`) nor the electrical
  check of `signoff` reports a clock pin over the SDC's clock-path limit
  (`set_max_transition -clock_path`, 0.5 ns). `make clock-slew` therefore
  reads the slew at every pin of the clock trees on the extracted database,
  and its self-test, with the busiest leaf buffer swapped for `clkbuf_1`,
  must see it fail naming that leaf's registers.
- Sign-off's SDC cannot hold the SRAM inputs to 0.5 ns: OpenSTA's
  `set_max_transition` takes no pins (STA-0100). The flow holds them to
  0.5 ns through its run-time copy of the SRAM view, and sign-off to the
  SDC's 1.0 ns.
- The global router's incremental reroute after the route stage's diodes
  stops now and then with GRT-0183 (heap underflow during 3D maze routing)
  on a net that crosses an SRAM row. The stage then routes the block again in
  full and takes the repair up again, three attempts at most (runs r34 to
  r36, and once in run r43).
- The global router writes a congestion report into the working folder,
  under a file name made of `repair_design`'s option names, when an
  incremental route during the clock or route stage ends with overflow.
  The file is not part of the project, and `.gitignore` keeps it out.
- `runs/tools` holds the scripts of the trunk-stretch study of run r22.
  They run on the databases of commit da4cffb (release 1.1) and are not
  part of the build or CI.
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
| `make ci` | the test command: bench, coverage and mutants through `signoff`, the window-depth check, the flow through global placement with its gates, the floorplan check, and `signoff --early` |
| `make signoff` | every stage to GDS and the hand-off views, the whole `signoff run` in both modes, then the own checks; 88 minutes in run r48, 130 in run r37 on a slower machine |
| `make own-checks` | scan shift and four-state simulations of the final netlist, the clock-net report, clock insertion and skew, clock-net slew, the slow-corner derate, then the layout and hand-off self-tests on the same database |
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
with OpenROAD, OpenSTA or KLayout, checks the register that each SDC's port
delays count from, and writes the result of each to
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
