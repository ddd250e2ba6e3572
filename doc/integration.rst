Integrating the stripe lock manager
===================================

The lock manager is one flat hard block, ``lock_manager``, closed on sky130hd
at the long-life grade with ten SRAM macros inside. Its lock ports run on
``lk_clk`` at 80 MHz and face the scheduler on the west edge and the parity
engine on the east edge. Its AHB-Lite register block runs on ``hclk`` at 50
MHz and faces the fabric on the south edge. The behaviour at the ports is
given in the interface specification, and the inside of the block in the
specification.

Every figure that comes from a run of the flow is collected in the two
tables of section Figures of release 1.6, and the pin tables are generated
from the abstract of that release. Release 1.6 is signed off. Its ``make
signoff`` run gives SIGNOFF PASS, and every one of the project's own checks
passes, the clock-net report with no exception among them. The items that
remain open are listed in section Open items.

Views
-----

``make handoff`` writes the views into the ``handoff`` folder of the flow
build, ``build/flow/lock_manager/handoff/`` by default. It reads the database
and parasitics of the finish stage and does not run the flow, so
``make handoff FLOW_DIR=build/flow/saved`` also works on a copied run folder.
``make signoff`` runs it after the finish stage.

.. list-table::
   :header-rows: 1

   * - File
     - Contents
   * - ``lock_manager.gds``
     - layout, with ``lock_manager`` as its only top cell
   * - ``lock_manager.def``
     - routed layout
   * - ``lock_manager.lef``
     - abstract with the outline, pins and obstructions
   * - ``lock_manager.v``
     - netlist with the scan chains, without fill, tap and decap cells
   * - ``lock_manager_CORNER.spef``
     - extracted parasitics, maximum RC at ss, nominal at tt, minimum at ff
   * - ``lock_manager_CORNER.lib``
     - timing model of the functional mode, with the grade's derates
   * - ``lock_manager_MODE_CORNER.sdc``
     - constraints of ``func`` and ``shift``, with every port delay as a number
   * - ``clock_nets.txt``
     - the clock-net report (Verification, section Layout checks)
   * - ``readback.txt``
     - one line per view with the result of its read-back

The corners are ``ss_100C_1v60`` (setup), ``tt_025C_1v80`` (power and
clock-pin slew) and ``ff_n40C_1v95`` (hold). The model of each corner and the
constraints of each mode are written in separate OpenROAD sessions.

Before ``make handoff`` passes, it reads each view back with the tool an
integrator would use, and any warning from that tool fails the view. The
abstract is read with the technology LEF of the kit in OpenROAD. Each model is
read in OpenSTA. The netlist is linked in OpenSTA against the cell and SRAM
Liberty files of the kit, once for each mode and corner with that SDC and
SPEF. Each SDC is read once more in OpenROAD with its SPEF, on the netlist
linked to the kit's LEFs, where the register that its header names must be
the one nearest the mean clock arrival (section Constraints). The layout is
opened in KLayout and must hold ``lock_manager`` as its only top cell. The
views must also name the same signal pins, and the layout must have the
outline of the abstract. ``make handoff-selftest`` shows that the read-back
fails on an SDC that names a missing port, an SDC whose header names a
register away from the mean, a layout with a second top cell and a model
with an unclosed group.

Constraints
~~~~~~~~~~~

The SDC files of the project count each port delay from the mean clock arrival
at the registers of the block, through a reference pin that ``sdc.tcl`` of the
sign-off picks at each corner. It picks the register clock pin nearest the
mean from the clock arrivals that the session has when the SDC is read, so
every session of ours that reports timing reads its parasitics first. The
hand-off sessions read the SPEF and then the SDC, and the flow's stages read
the SDC again after the estimate or extraction of their summaries. The
repairs of the clock and route stages are the exception (section Open
items). The hand-off SDC has no such reference and can be read without the
sign-off installation. Each port delay is converted to a number that counts from the clock port, by
adding the clock arrival at the reference pin at that corner (late for
``-max``, early for ``-min``) to an input delay and taking it off an output
delay. This is why there is one SDC per mode and corner, and why the clocks
must be propagated, as the SDC sets them. For example, at ss the ``-max``
delay of 5.0 ns on the west inputs becomes 5.0 ns plus the late clock arrival
at the reference register. The header of each hand-off SDC names that
register for each clock, with its early and late arrival at the corner.

We checked the conversion by timing. The read-back times the netlist with the
hand-off SDC and SPEF in plain OpenSTA. The worst setup and hold slack of each
port, for rising and falling data, must equal the slack that the project SDC
gives in the hand-off session within 1 ps (table Figures of release 1.6,
other).

Timing models
~~~~~~~~~~~~~

The ``write_timing_model`` command of OpenROAD leaves all derates out of the
model it writes (the same model comes out with and without the derates of the
grade). The stage therefore writes the model plain, measures the same arcs in
the same session with and without the derates, and puts the derated values in.
Each plain value must first match the value in the model within 1 ps. Setup
and hold constraints, clock-to-output delays and the clock-tree paths all
carry the derates in force at their corner, including aging at ss. A
clock-to-output table is moved by the derated delay at the load of the port,
and its load slope is scaled by the late cell derate. Each model is the
library ``lock_manager_CORNER`` with one cell, ``lock_manager``, whose supply
ports are ``pg_pin`` groups, so that a netlist without supply ports links to
it.

Three points matter when the models are used at chip level:

- The models already carry the block's derates. When the chip applies the
  grade (section Grade), the model must be taken out of it, or its delays
  are derated twice. For example at ss::

      set_timing_derate -cell_delay -early 1.0 [get_lib_cells lock_manager_ss_100C_1v60/lock_manager]
      set_timing_derate -cell_delay -late 1.0 [get_lib_cells lock_manager_ss_100C_1v60/lock_manager]

- A model has one clock-to-output delay, the late one, which OpenSTA also
  uses for hold. Hold at a receiver of the block outputs must be checked
  with the netlist and SPEF, or against the output hold slacks in table
  Figures of release 1.6 (timing).
- Time the models with propagated clocks. With ideal clocks OpenSTA takes
  the clock-tree delay inside the block out of the arcs of the model.

Placement and routing
---------------------

The block is a rectangle with its origin at the lower left corner. Its
outline is in table Figures of release 1.6 (other). The signal pins are on
met3 at the west and east edges (0.80 by 0.30 um) and on met2 at the south
edge (0.14 by 0.485 um). The clock pins are larger, 2.00 by 0.60 um for
``lk_clk`` and 0.28 by 2.00 um for ``hclk``. The north edge has no pin. The
tables below are generated from the hand-off abstract by
``doc/pin_table.py``::

    python3 doc/pin_table.py build/flow/lock_manager/handoff/lock_manager.lef --run "release 1.6" --update doc/integration.rst

.. pin tables begin

.. list-table:: Signal pins, from the abstract of release 1.6
   :header-rows: 1

   * - Side
     - Pins
     - Direction
     - Layer
     - Position of the pin centres (um)
   * - west
     - ``rel_stripe[21:0]``
     - in
     - met3
     - y 877.54 to 919.70
   * - west
     - ``rel_count[1:0]``
     - in
     - met3
     - y 878.90 to 896.58
   * - west
     - ``rel_tag[7:0]``
     - in
     - met3
     - y 882.98 to 922.42
   * - west
     - ``rel_ready``
     - out
     - met3
     - y 899.30
   * - west
     - ``rel_valid``
     - in
     - met3
     - y 918.34
   * - west
     - ``lk_rst_n``
     - in
     - met3
     - y 923.78
   * - west
     - ``lk_clk``
     - in
     - met3
     - y 930.58
   * - west
     - ``acq_count[1:0]``
     - in
     - met3
     - y 931.94 to 976.82
   * - west
     - ``acq_ready``
     - out
     - met3
     - y 933.30
   * - west
     - ``acq_stripe[21:0]``
     - in
     - met3
     - y 934.66 to 963.22
   * - west
     - ``acq_tag[7:0]``
     - in
     - met3
     - y 964.58 to 974.10
   * - west
     - ``acq_valid``
     - in
     - met3
     - y 975.46
   * - east
     - ``gnt_ready``
     - in
     - met3
     - y 893.86
   * - east
     - ``gnt_tag[7:0]``
     - out
     - met3
     - y 895.22 to 906.10
   * - east
     - ``gnt_valid``
     - out
     - met3
     - y 903.38
   * - south
     - ``htrans[1:0]``
     - in
     - met2
     - x 960.25 to 1421.17
   * - south
     - ``hwdata[31:0]``
     - in
     - met2
     - x 961.17 to 1454.29
   * - south
     - ``scan_in[7:0]``
     - in
     - met2
     - x 988.77 to 995.21
   * - south
     - ``scan_out[7:0]``
     - out
     - met2
     - x 1411.97 to 1461.65
   * - south
     - ``scan_mode``
     - in
     - met2
     - x 1414.73
   * - south
     - ``hresetn``
     - in
     - met2
     - x 1416.57
   * - south
     - ``hready``
     - in
     - met2
     - x 1417.49
   * - south
     - ``hsel``
     - in
     - met2
     - x 1418.41
   * - south
     - ``hrdata[31:0]``
     - out
     - met2
     - x 1419.33 to 1467.17
   * - south
     - ``hsize[2:0]``
     - in
     - met2
     - x 1435.89 to 1464.41
   * - south
     - ``haddr[7:0]``
     - in
     - met2
     - x 1436.81 to 1468.09
   * - south
     - ``hreadyout``
     - out
     - met2
     - x 1438.65
   * - south
     - ``hclk``
     - in
     - met2
     - x 1440.03
   * - south
     - ``hresp``
     - out
     - met2
     - x 1449.69
   * - south
     - ``hwrite``
     - in
     - met2
     - x 1451.53
   * - south
     - ``scan_en``
     - in
     - met2
     - x 1460.73

.. list-table:: Supply pins, from the abstract of release 1.6
   :header-rows: 1

   * - Net
     - Side
     - Layer
     - Shapes (um)
   * - VDD
     - west
     - met5
     - 65 shapes of 10.0 by 1.60, y 37.28 to 1778.08 every 27.2
   * - VDD
     - east
     - met5
     - 65 shapes of 10.0 by 1.60, y 37.28 to 1778.08 every 27.2
   * - VSS
     - west
     - met5
     - 65 shapes of 10.0 by 1.60, y 23.68 to 1764.48 every 27.2
   * - VSS
     - east
     - met5
     - 65 shapes of 10.0 by 1.60, y 23.68 to 1764.48 every 27.2

.. pin tables end

``htrans[0]`` and ``hwdata[31:2]`` are not read by the block. The scan ports
sit between the AHB-Lite pins on the south edge.

Supply and grid
~~~~~~~~~~~~~~~

The block has one supply pair, ``VDD`` at 1.8 V and ``VSS``. The grid has met1
rails along the rows, 1.6 um met4 straps every 27.6 um running north and
south, and 1.6 um met5 straps every 27.2 um running east and west, which
cross the SRAMs and join their ``vccd1`` and ``vssd1`` pins. The supply pins
are the ends of the met5 straps, 10 um long, at the west and east edges
(table Supply pins above). The chip's met5 straps or rings must meet them at
both edges.

Routing over the block
~~~~~~~~~~~~~~~~~~~~~~

Nothing may be routed over the shapes of the block. The abstract obstructs li1
to met5 over the whole width, from the south edge up to the top of the block
shapes, which leaves only a strip about 10 um high (the core margin) free
along the north edge. Because met5 is taken by the straps of the block and is
the top layer of the kit, no layer is left above the block.

Clocks
------

.. list-table::
   :header-rows: 1

   * - Clock
     - Pin
     - Period, ``func``
     - Period, ``shift``
     - Uncertainty, hold and setup
   * - ``lk_clk``
     - west, met3
     - 12.5 ns
     - 40 ns
     - 50 ps and 375 ps (1.2 ns in ``shift``)
   * - ``hclk``
     - south, met2
     - 20 ns, asynchronous to ``lk_clk``
     - 40 ns
     - 50 ps and 600 ps (1.2 ns in ``shift``)

Each clock has a separate tree inside the block, which the flow builds and
balances itself (specification, section Clock trees). The insertion delay from
each clock pin to the registers and SRAM clock pins, at each corner, is in
table Figures of release 1.6 (timing). The clock tree of the chip should bring
each clock to the block pin early by the insertion delay of the block, so that
the registers of the block are clocked together with those of its neighbours.

The port budgets count from the mean clock arrival at the registers of the
block, taken midway between the early and the late arrival of each register
and then averaged over the registers of the clock. Sign-off holds each
register on a port path within 0.5 ns of that mean for ``lk_clk`` and 0.6 ns
for ``hclk``. A neighbour whose registers see the clock at the mean arrival of
the block therefore sees the budgets below unchanged.

Port budgets
------------

Each input is driven by a ``sky130_fd_sc_hd__buf_4``, and each output drives
10 fF (20 fF on the grant ports). Each valid and ready output comes straight
from a flop, and so do ``gnt_tag``, ``hrdata``, ``hreadyout`` and ``hresp``.
The table gives the functional mode. An input delay is the time after the mean
clock arrival at which the data of the neighbour is valid at the pin, and an
output delay is what the neighbour needs before the next edge. Each ``-min``
delay is 0. The neighbour keeps its data to the block stable up to the mean
clock arrival of the block, and may need the outputs of the block stable up to
that time but no later.

.. list-table::
   :header-rows: 1

   * - Interface
     - Ports
     - Clock
     - Input and output delay, ``-max``
     - What it assumes of the neighbour
   * - acquire and release, west
     - ``acq_*``, ``rel_*``
     - ``lk_clk``
     - 5.0 ns
     - The scheduler sits against the west edge. It launches on the same
       clock and has 5.0 ns for its clock-to-output and the wire to the
       pin, and 5.0 ns before its own registers for ``acq_ready`` and
       ``rel_ready``. The block keeps 7.5 ns to reach its registers at the
       centre, about 1.4 mm in.
   * - grant, east
     - ``gnt_*``
     - ``lk_clk``
     - 6.25 ns
     - The parity engine is across a routing channel. Half the period is
       given to each side, and the neighbour's half includes the channel
       wire (20 fF at the pin). The grant queue's output register sits at
       the east edge.
   * - AHB-Lite, south
     - ``h*`` except ``hclk`` and ``hresetn``
     - ``hclk``
     - 9.0 ns
     - The fabric has 9.0 ns of the 20 ns period for its address and write
       data, and 9.0 ns for the read data and response after they leave the
       block's flops.
   * - scan, south
     - ``scan_in``, ``scan_out``
     - ``lk_clk`` (chains 0 to 6), ``hclk`` (chain 7)
     - 5.0 ns (9.0 ns on chain 7)
     - The chain ends are timed with the lock ports' budget, and chain 7
       with the register block's.

In ``shift`` mode the interfaces keep these budgets and the scan ports get
16 ns of the 40 ns period. The resets ``lk_rst_n`` and ``hresetn`` have a
bound of 12.5 ns to every register, without clock latency, and no hold
check, because each is released through a synchronizer (section Resets).
The crossings between ``lk_clk`` and ``hclk`` are inside the block and need
nothing from the chip.

Resets
------

Each domain has a separate active-low reset, asserted asynchronously and
released through a two-stage synchronizer in that domain. The lock logic
leaves reset on the second rising ``lk_clk`` edge after ``lk_rst_n`` rises,
and the register logic runs from the fourth rising ``hclk`` edge after
``hresetn`` rises, so each clock must run at the release. The two resets may
be applied in any order, together or alone, and a reset of one domain does not
need the other. The chip must follow two rules. The scheduler must be reset
together with ``lk_rst_n``, because a lock reset forgets all locks (interface
specification, section Acquire, grant and release). ``hclk`` must run for at
least two cycles while ``hresetn`` is low.

.. list-table::
   :header-rows: 1

   * - Ports
     - While their own domain is in reset
     - After their own domain's reset
     - During and after a reset of the other domain
   * - ``acq_ready``, ``rel_ready``
     - low
     - low during the table clear, then high
     - unchanged, but ``ENABLE`` is 1 again after ``hresetn``, so
       ``acq_ready`` rises even if software had cleared it
   * - ``gnt_valid``, ``gnt_tag``
     - ``gnt_valid`` low, queued grants lost
     - ``gnt_valid`` low until an acquire is granted
     - unchanged
   * - ``hrdata``, ``hreadyout``, ``hresp``
     - ``hrdata`` 0 and ``hresp`` low, and ``hreadyout`` high from the first
       ``hclk`` edge after ``hresetn`` falls, with the bus idle
     - a transfer whose address phase ends on or before the fourth ``hclk``
       edge is held with ``hreadyout`` low, and a ``CTRL`` or ``STATUS``
       access then completes on the sixth edge
     - the bus keeps running, with ``STATUS.LK_RESET`` at 1 and the
       counters at 0 while ``lk_rst_n`` is low
   * - ``scan_out``
     - no reset (last flop of each chain)
     - not defined until shifted
     - not defined until shifted

After ``lk_rst_n`` is released the lookup tables are cleared, one set per
cycle in every bank, for 256 ``lk_clk`` cycles. ``acq_ready`` and
``rel_ready`` stay low until the clear is done. With the two synchronizer
stages and the ready flops, both are first high in ``lk_clk`` cycle 259 after
the reset pin rises (``acq_ready`` only with ``ENABLE`` set). The gate-level
four-state simulation of each run measures this cycle for ``acq_ready`` (table
Figures of release 1.6, other). With ``hresetn`` high, a ``CTRL`` value
written while the lock domain is in reset is in force when the clear ends. In
scan mode both synchronizers are bypassed, and the tester drives the resets
directly. The register logic then runs from the second ``hclk`` edge after
``hresetn`` rises.

Test
----

Every flop is a scan flop, and the clock gates are ``sdlclkp`` cells whose
test enable is ``scan_en``. There are eight chains, stitched by location
after placement, each from ``scan_in[i]`` to ``scan_out[i]``.

.. list-table::
   :header-rows: 1

   * - Pin
     - Functional value
     - Test
   * - ``scan_en``
     - 0
     - 1 shifts every chain and opens every clock gate
   * - ``scan_mode``
     - 0
     - 1 bypasses both reset synchronizers, so the tester drives
       ``lk_rst_n`` and ``hresetn`` directly

.. list-table::
   :header-rows: 1

   * - Chains
     - Clock
     - Length
   * - 0 to 6
     - ``lk_clk``
     - 693 flops each
   * - 7
     - ``hclk``
     - 71 flops

In shift the tester drives both clock pins at 25 MHz (40 ns). The shift
SDC holds ``scan_en`` and ``scan_mode`` at 1 and gives the scan pins 16 ns.
The chains shift clean in a gate-level simulation of each run's netlist
(Verification, section Gate-level simulations). The RTL has no scan chains
and ties ``scan_out`` low, so only the netlist shifts. No constraint covers
capture with ``scan_en`` low and ``scan_mode`` high.

Power
-----

The power figure is taken at tt from the switching activity of the
``workload`` run of the testbench (sustained acquires and releases without
collisions at one request per cycle), with ``lk_clk`` at 12.5 ns and ``hclk``
at 20 ns. The activity comes from a simulation without cell delays, and glitch
power is therefore left out. The power of the SRAMs comes from their typical
Liberty view and is an estimate.

The IR drop is static, with each rail fed from its 130 met5 pin shapes as
ideal sources. The limit of 3% of 1.8 V (54 mV) per rail holds for the sum of
the drop in the chip up to the pins of the block and the drop inside the
block. The chip grid may therefore drop at most 54 mV less the figure of the
block at its pins (table Figures of release 1.6, other).

Grade
-----

``flow/grade.tcl`` holds the long-life grade and applies it from the
installed kit at build time. ``grade::timing``, called from the SDC, applies
the following.

.. list-table::
   :header-rows: 1

   * - What
     - Value
   * - OCV derate, every corner
     - 5% early and late, on cell and net delays
   * - aging derate, ss only
     - 8% more on late cell delays (late 1.05 x 1.08 = 1.134)
   * - SRAMs, typical view only
     - 10% more each way on their cell delays (early 0.90, late 1.10, and
       1.188 at ss)
   * - data transition
     - at most 1.0 ns
   * - clock-path transition
     - at most 0.5 ns

``grade::trunk_rule`` makes the non-default rule ``grade_clock_trunk`` for the
clock trunks, twice the technology width and spacing on met3 and met4, from
the root to the last buffer level. Each value is checked against the kit as it
is read. A transition limit above the lowest ``default_max_transition`` of the
kit (1.5 ns), a negative derate, and a trunk width or spacing under that of
the technology stop the flow with ``grade: ... is looser than the kit's ...``.
``make test-grade`` sets each of five values looser in turn and passes only
when each is refused (Verification, section Project checks on bad inputs).

At chip level the grade applies in the same way. The chip SDC sources
``flow/grade.tcl`` (``$PDK_ROOT`` must point at the kit) after its Liberty
files are read and its clocks are created, sets ``grade::macro_pins`` to the
SRAMs that the chip itself instantiates (an empty list if none, because each
name must match a cell), and calls ``grade::timing``. It then takes the block
models out of the derates (section Timing models). In OpenROAD,
``grade::trunk_rule`` returns the rule for the clock trunks of the chip, which
``assign_ndr`` puts on each trunk net.

SRAM models
-----------

The SRAMs of the kit (``sky130_sram_1kbyte_1rw1r_32x256_8`` and
``sky130_sram_2kbyte_1rw1r_32x512_8``) come with a Liberty view at
tt_025C_1v80 only, which serves all corners. The grade adds 10% each way on
them, but any slack on a path that starts or ends at an SRAM is an estimate,
and so are the arcs of the models through such paths and the power. The view
of the kit also sets 0.04 ns as the transition limit on the address and mask
inputs, the last index of its table, which no cell meets. The flow reads a
copy of the view without that limit, so those pins fall back to the view's
default limit of 0.5 ns during placement and routing. Sign-off holds them to
the 1.0 ns data limit (``[[timing.macro_pin]]`` in
``signoff/lock_manager.toml``), because OpenSTA's ``set_max_transition``
takes no pins (STA-0100). An integrator who reads the view of the kit
unchanged will see those pins reported over their limit.

Figures of release 1.6
----------------------

Release 1.6 is run r48, ``make signoff`` in a clean clone of commit
f2efb25, which built every stage from synthesis on. All figures below come
from that run, namely its hand-off views and their read-back, its whole
sign-off run and its own checks. Corners are ss, tt and ff in that order.

.. list-table:: Figures of release 1.6, timing
   :header-rows: 1

   * - Figure
     - ss_100C_1v60
     - tt_025C_1v80
     - ff_n40C_1v95
     - Source
   * - ``lk_clk`` insertion, late (min, mean, max)
     - 2.887, 3.176, 3.283 ns
     - 1.582, 1.713, 1.775 ns
     - 1.089, 1.177, 1.220 ns
     - ``make clock-skew``
   * - ``lk_clk`` insertion, early (min, mean, max)
     - 2.440, 2.680, 2.770 ns
     - 1.432, 1.550, 1.606 ns
     - 0.985, 1.065, 1.104 ns
     - ``make clock-skew``
   * - ``hclk`` insertion, late (min, mean, max)
     - 1.190, 1.204, 1.218 ns
     - 0.613, 0.635, 0.655 ns
     - 0.408, 0.430, 0.448 ns
     - ``make clock-skew``
   * - ``hclk`` insertion, early (min, mean, max)
     - 1.010, 1.022, 1.034 ns
     - 0.555, 0.575, 0.592 ns
     - 0.370, 0.389, 0.405 ns
     - ``make clock-skew``
   * - skew, late arrivals (``lk_clk``, ``hclk``)
     - 0.396, 0.028 ns
     - 0.193, 0.042 ns
     - 0.132, 0.040 ns
     - ``make clock-skew``
   * - mean clock arrival, the budgets' origin (``lk_clk``, ``hclk``)
     - 2.934, 1.114 ns
     - 1.637, 0.605 ns
     - 1.126, 0.409 ns
     - sign-off
   * - port registers' largest distance from the mean (``lk_clk``, ``hclk``)
     - 0.228, 0.013 ns
     - 0.118, 0.021 ns
     - 0.078, 0.020 ns
     - sign-off
   * - setup, ``func`` (worst, endpoints missing)
     - +0.289 ns, none
     - +3.512 ns
     - +4.199 ns
     - sign-off
   * - hold and removal, ``func``
     - +0.052 ns
     - +0.135 ns
     - +0.073 ns
     - sign-off
   * - setup and hold, ``shift``
     - +5.056, +0.052 ns
     - +8.889, +0.135 ns
     - +10.209, +0.073 ns
     - sign-off
   * - data transition over 1.0 ns, both modes (pins, worst)
     - none, worst 0.212 ns
     - none, worst 0.127 ns
     - none, worst 0.090 ns
     - sign-off
   * - clock-net transition over 0.5 ns, both modes (pins, worst)
     - none, worst 0.347 ns
     - none, worst 0.212 ns
     - none, worst 0.158 ns
     - ``make clock-slew``
   * - capacitance over the cells' limits, both modes
     - none
     - none
     - none
     - sign-off
   * - port slacks, setup and hold: ``acq_*``, ``rel_*`` inputs
     - +0.910, +0.200 ns
     - +4.159, +0.163 ns
     - +5.223, +0.072 ns
     - hand-off
   * - ``acq_ready``, ``rel_ready``
     - +3.879, +1.783 ns
     - +5.536, +0.898 ns
     - +6.143, +0.545 ns
     - hand-off
   * - ``gnt_ready``
     - +0.867, +0.599 ns
     - +3.531, +0.389 ns
     - +4.370, +0.233 ns
     - hand-off
   * - ``gnt_valid``, ``gnt_tag``
     - +3.710, +1.632 ns
     - +4.836, +0.813 ns
     - +5.223, +0.495 ns
     - hand-off
   * - AHB-Lite inputs
     - +4.254, +0.368 ns
     - +7.486, +0.177 ns
     - +8.606, +0.089 ns
     - hand-off
   * - AHB-Lite outputs
     - +9.001, +0.846 ns
     - +9.793, +0.369 ns
     - +10.018, +0.205 ns
     - hand-off
   * - ``scan_in``, ``scan_out`` (``func``)
     - +4.079, +0.052 ns
     - +5.649, +0.137 ns
     - +6.154, +0.081 ns
     - hand-off

The insertion delays are measured from the clock pin with the SDC's
``buf_4`` driver and the grade's derates. The port slacks are those of the
hand-off sessions, on the finish stage's parasitics, in the functional mode.
The AHB-Lite inputs leave out ``htrans[0]`` and ``hwdata[31:2]``, which the
block does not read. The sign-off figures come from its own extraction, so
they differ slightly from the hand-off's. For example, the hand-off
session at ss gives the worst setup slack of the block as +0.294 ns, while
sign-off gives +0.289 ns, and both give +0.052 ns for the hold of
``scan_in[4]``.

.. list-table:: Figures of release 1.6, other
   :header-rows: 1

   * - Figure
     - Value
     - Source
   * - outline
     - 2879.60 by 1800.64 um (5.185 mm2)
     - abstract
   * - power at tt, ``workload`` activity
     - 124.7 mW, with the SRAMs from their typical view
     - sign-off
   * - static IR drop
     - ``VDD`` 0.348% (6.27 mV) at the waiter link SRAM, ``VSS`` 0.342% (6.16 mV) at the waiter context SRAM
     - sign-off
   * - drop left to the chip at the block's pins
     - ``VDD`` 47.7 mV, ``VSS`` 47.8 mV
     - 54 mV less the above
   * - clock-pin slew at tt
     - 128.65 ps, no pin of 4922 over 150 ps
     - sign-off
   * - antenna
     - no net over the ratio
     - sign-off
   * - clock trunks off met3 and met4
     - no exception on 403 nets; met1 205.7 um and met2 367.2 um in all, within 5 um of pin access; 7,227 trunk shapes on met3 and met4, none closer than 0.60 um to another net
     - ``clock_nets.txt``
   * - scan shift
     - 8 chains, 1,450 shifts, 6,678 bits compared, no mismatch
     - ``make scan-shift``
   * - first ``acq_ready`` after ``lk_rst_n``
     - ``lk_clk`` cycle 259
     - ``make four-state``
   * - hand-off read-back
     - 19 of 19 pass, 722 port slacks per mode and corner equal to the
       project SDC's within 0.1 ps, every SDC's registers the nearest to the
       mean arrival with its SPEF
     - ``readback.txt``

Open items
----------

The sign-off run of release 1.6 passed, and so did every one of the
project's own checks. The run and the own checks ended with these lines::

    SIGNOFF PASS lock_manager: 29 passed; not applicable: frozen, rebuilt, levels, faults, record
    clock_nets: PASS 403 clock nets above the leaf level, clearance measured, no exception
    clock_slew func slow: PASS 6547 pins on 740 clock nets within 0.500 ns, worst 0.3469 ns at clock_lk_clk_464/A
    own checks passed: scan-shift four-state clock-nets clock-skew clock-slew derate-check layout-selftest handoff-selftest

Setup and hold are met at every corner in both modes, with +0.289 ns of
setup at ss and +0.052 ns of hold at ss as the smallest margins. The open
items are these:

- Every figure that involves an SRAM is an estimate (section SRAM models).
- The power misses glitch power, and the SRAM power is an estimate.
- Capture in scan mode is not constrained (section Test).
- The repairs of the clock and route stages count the port budgets from the
  register that the SDC picks when the stage first reads it, ahead of the
  wire estimate that the repairs use, so these repairs see the port paths
  shifted by that register's distance from the mean, which was not
  measured in the stages. A pick made the same way on the final database
  lay 0.155 ns from the mean at ss (run r46). With the pick moved after the estimates (run r47), the route
  stage's repairs took another course and left the path from
  ``u_waiter.wake_state[0]`` to an address pin of the waiter link SRAM
  0.189 ns short of setup at ss in sign-off. The summaries of the stages,
  the finish stage, the hand-off views and sign-off all count from the
  register nearest the mean on their own parasitics.
- The flow's own sessions load ss and ff together, and the SDC then picks
  one register for both corners, the one whose worse offset is least. The
  flow's view at ff can therefore differ a little from sign-off's, which
  times one corner a session.
