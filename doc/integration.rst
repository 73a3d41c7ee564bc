Integration notes
=================

``pmon`` is delivered as one hard block in ASAP7. Its die is 267.462 by
205.740 um (55,028 um2, 1.300:1). It contains four copies of the hardened
partition ``pmon_accum`` in a row along the south edge and 35 memories, the
32 ``fakeregfile_64x64`` of the partitions and three ``fakeram7`` memories
at the top. It takes the 16 symbol lanes of the decision stage on its west
edge, gives the two rates and the register port on its north edge, and has
its test pins on the east edge. Signals route on M1 to M7, and M8 and M9
carry only the block's power grid.

The final layout is that of run clean-1, one ``make signoff`` from an
empty build folder that builds the partition and the top. The partition
in it is identical to that of run accum-eco-5, whose figures stand for it.
The top's ECO stage turns the partitions' clock trunk below its root into
inverters. Flat timing across both levels meets setup and hold in both
modes, and the clock window with OCV across both levels is 94.8 ps against
100 ps (run clean-1).

In run clean-1 the sign-off command gives ``SIGNOFF PASS`` at the
partition and at the top, and ``signoff run --release`` passes at both
levels.

Basis of the figures
--------------------

Every figure below names the run that made it, as listed in the run table.
The layout figures (outline, pins, grid, keep-outs) are read from the final
DEF of each level, ``build/pmon/final/pmon.def`` of run clean-1 and
``build/pmon_accum/final/pmon_accum.def`` of run accum-eco-5, and are
exact. Timing, power and drop figures come from the sign-off runs on those
databases and from the project's flat timing and clock reports, with the
parasitics that the flow extracts with the kit's one set of rules for every
corner.

The memories are the kit's abstract models. Each has a single typical
Liberty view, which the SDC derates by 10% either way at both corners, and
no layout. Every figure that rests on those models is marked as an
estimate. That covers the power, the static IR drop and the worst setup
or hold slack of a level or of the flat design as a whole, because the
paths into and out of the memories are among those timed. A slack given
for a named path that touches no memory, and the clock arrival at a
memory's clock pin, do not rest on the models. The memory's own delay
behind that pin does.

Outline and placement
---------------------

.. list-table:: Placement in the final DEF (run clean-1), um
   :header-rows: 1

   * - instance
     - master
     - lower left corner
     - size
     - orientation
   * - ``u_accum0``
     - ``pmon_accum``
     - 3.024, 1.350
     - 56.430 by 142.560
     - R0
   * - ``u_accum1``
     - ``pmon_accum``
     - 71.376, 1.350
     - 56.430 by 142.560
     - R0
   * - ``u_accum2``
     - ``pmon_accum``
     - 139.680, 1.350
     - 56.430 by 142.560
     - R0
   * - ``u_accum3``
     - ``pmon_accum``
     - 207.984, 1.350
     - 56.430 by 142.560
     - R0
   * - ``u_stats.u_prior_ram.u_macro``
     - ``fakeram7_64x28``
     - 186.570, 196.560
     - 14.630 by 6.000
     - R0
   * - ``u_stats.u_result_ram.u_macro``
     - ``fakeram7_128x64``
     - 213.246, 180.912
     - 16.720 by 21.600
     - R0
   * - ``u_stats.u_rate_ram.u_macro``
     - ``fakeram7_256x32``
     - 241.974, 160.656
     - 8.360 by 42.000
     - R0

``u_accumK`` takes lanes ``4*K`` to ``4*K+3``, so ``u_accum0`` and
``u_accum1`` carry polarization X. The top's own logic, the hop registers
and the three memories sit in the north strip above the partitions, which
is 61.83 um deep. The block has 55,958 standard cells of its own and 18,826
in each partition as placed and routed, 131,262 in all, taps and fill not
counted (runs clean-1 and accum-eco-5).

Pins
----

Every signal pin is a rectangle on the die edge. The flow places them by
name from ``flow/top/floorplan.tcl``, and the final DEF of run clean-1
holds 603 signal pins and the two supply pins. No pin lies on the south
edge.

.. list-table:: Signal pins by edge and layer (run clean-1)
   :header-rows: 1

   * - edge
     - layer
     - pins
     - pin size (um)
     - span along the edge (um)
     - pitch (um)
   * - west
     - M4
     - 210
     - 0.192 by 0.024
     - y = 154.764 to 194.892, both layers together
     - 0.096 alternating with M6, 0.192 on each layer
   * - west
     - M6
     - 209
     - 0.192 by 0.032
     - as above
     - as above
   * - north
     - M5
     - 118
     - 0.024 by 0.192
     - x = 88.812 to 178.668
     - 0.768
   * - east
     - M4
     - 66
     - 0.192 by 0.024
     - y = 149.868 to 199.788
     - 0.768

.. list-table:: Pin groups
   :header-rows: 1

   * - edge
     - pins
     - count
     - order
   * - west
     - ``sym_point``, ``sym_err_i``, ``sym_err_q``
     - 416
     - Lane by lane from north to south, lane 0 at y = 192.464 to
       194.892 um and lane 15 at y = 154.764 to 157.136 um. Within a lane
       the point, the I error and the Q error, each from its top bit down.
   * - west
     - ``sym_valid``, ``clk``, ``rst_n``
     - 3
     - Between lanes 7 and 8, at y = 174.924, 174.800 (M6) and 174.732 um.
   * - north
     - ``rate_valid``, ``rate_x``, ``rate_y``
     - 33
     - From x = 88.812 um eastward, each bus from its top bit down.
   * - north
     - ``reg_clk``, ``reg_rst_n``, ``reg_req``, ``reg_we``, ``reg_ack``,
       ``reg_addr``, ``reg_wdata``, ``reg_rdata``
     - 85
     - ``reg_clk`` at x = 114.156 um, then in the order given, each bus
       from its top bit down, ``reg_rdata[0]`` last at x = 178.668 um.
   * - east
     - ``test_mode``, ``scan_en``, ``scan_in``, ``scan_out``
     - 66
     - ``test_mode`` at the north end (y = 199.788 um), ``scan_en``, then
       ``scan_in[n]`` and ``scan_out[n]`` in pairs from chain 0 down to
       chain 31.

The partition's own pins, all 280 on M5 along its north edge, are given in
the partition budgets.

Supplies and power grid
-----------------------

``VDD`` and ``VSS`` are the block's only supplies. Their pins are the M9
straps of the grid, 1.6 um wide and running the full height of the die.
Each net has twelve of them, every 21.6 um, the first ``VSS`` strap
centred at x = 7.024 um and the first ``VDD`` strap 3.6 um east of it.
Three shorter M9 straps over the two western channels, 157.6 um long from
y = 1.071 um, belong to the same pins (``VDD`` at x = 63.636 and
132.836 um, ``VSS`` at x = 67.236 um). The chip grid connects to the block
on M9.

.. list-table:: Top grid, ``flow/top/pdn.tcl``
   :header-rows: 1

   * - layer
     - direction
     - width (um)
     - pitch (um)
     - where
   * - M1, M2
     - horizontal
     - 0.018
     - 0.54
     - rails along the rows of the north strip
   * - M5
     - vertical
     - 0.12
     - 5.4
     - straps over the core outside the partitions
   * - M6
     - horizontal
     - 0.288
     - 5.4
     - straps over the core outside the partitions
   * - M7
     - vertical
     - 0.544
     - 5.4
     - straps over the core and over each partition
   * - M8
     - horizontal
     - 1.6
     - 10.8
     - straps over the core and over each partition
   * - M9
     - vertical
     - 1.6
     - 21.6
     - straps over the whole die, the supply pins
   * - M5, M6
     - vertical, horizontal
     - 0.12, 0.288
     - 1.08, 2.16
     - dense straps over each memory's M4 rails

Over each partition, with a 2.0 um halo, the top's M7 straps land on the
partition's M6 supply pins and its M8 straps carry the current up to M9.

.. list-table:: Partition grid, ``flow/accum/pdn.tcl``
   :header-rows: 1

   * - layer
     - direction
     - width (um)
     - pitch (um)
     - where
   * - M1, M2
     - horizontal
     - 0.018
     - 0.54
     - rails along the rows
   * - M5
     - vertical
     - 0.12
     - 1.35
     - straps over the rows and the register files' M4 rails
   * - M6
     - horizontal
     - 0.288
     - 5.4
     - 26 straps a net, 54.27 um long, the partition's supply pins

The limit on static IR drop is 2.5% of 0.63 V per rail, shared as 0.5%
inside a partition and 2.0% at the top, because the drops of the two
levels add. The drop of the chip grid up to the block's M9 pins comes on
top of these figures.

.. list-table:: Static IR drop (estimates)
   :header-rows: 1

   * - rail
     - partition, run accum-eco-5
     - top, run clean-1
     - both levels, of 0.63 V
   * - ``VDD``
     - 2.32 mV
     - 10.3 mV
     - 2.00%
   * - ``VSS``
     - 2.01 mV
     - 8.55 mV
     - 1.68%

Each level's drop is the sign-off's analysis at TT, with the power of the
workload test. The top loads each partition with 56.72 mW from its typical
view. The sum is ``scripts/check_targets.py ir`` on both reports. The
block draws 235.6 mW at TT in the workload test (sign-off of run clean-1,
an estimate), of which 225.2 mW is counted in the partitions and memories.

Clocks
------

.. list-table::
   :header-rows: 1

   * - clock
     - pin
     - ``func``
     - ``shift``
   * - ``clk``
     - west edge, M6, y = 174.800 um
     - 1.0 GHz
     - 100 MHz
   * - ``reg_clk``
     - north edge, M5, x = 114.156 um
     - 100 MHz, asynchronous to ``clk``
     - 100 MHz

The SDC gives both clocks 30 ps of setup and 10 ps of hold uncertainty and
5% OCV on every cell and net. ``clk`` drives every flop and memory clock
pin of the main domain on its rising edge and the memories' input
registers on its falling edge. ``reg_clk`` drives only the register side of
the bridge beside the north pins. The two clocks meet only through the
bridge's two-flop synchronizers. Below its root the trunk that feeds the
four partition pins is made of inverters, so both edges of ``clk`` reach
those pins nearly together (specification, section Clocking).

The requirements limit the insertion delay of ``clk`` to 600 ps from the
pin to every flop and memory clock pin, and its skew to 100 ps, judged as
the window from the earliest early arrival to the latest late arrival with
OCV. ``scripts/clock_report.tcl`` on the final netlists and parasitics of
both levels (run clean-1) gives the figures below at SS.
Insertion delay and skew per partition and per memory clock pin are listed
in the section Clock report.

.. list-table:: ``clk`` at SS, flat (run clean-1)
   :header-rows: 1

   * - measure
     - limit
     - measured
     - result
   * - latest late arrival
     - 600 ps
     - 370.4 ps, a register of the statistics pipeline
       (``u_point_stats.u_mean_q``)
     - met
   * - window with OCV
     - 100 ps
     - 94.8 ps, 275.6 ps early to 370.4 ps late
     - met
   * - partition ``clk`` pins
     - 5 ps, nominal spread
     - 165.6 to 167.9 ps
     - met
   * - top's own sinks, nominal
     - 
     - 300.3 to 341.7 ps
     - 

The port budgets count from the mean clock arrival at the block's
registers on the port paths. Sign-off of run clean-1 puts that mean at
the figures below, and the port registers of ``clk`` within 15.2 ps of it
at SS, against 50 ps.

.. list-table:: Mean clock arrival at the port registers (run clean-1)
   :header-rows: 1

   * - clock
     - SS
     - TT
     - FF
   * - ``clk``
     - 318.3 ps
     - 249.3 ps
     - 214.2 ps
   * - ``reg_clk``
     - 88.8 ps
     - 67.6 ps
     - 57.6 ps

The port delays themselves are given in the interface description,
section Timing at the ports. The symbol bus, for example, is timed with its
data arriving at most 400 ps and at least 0 ps after that mean arrival,
which at SS is 718.3 ps and 318.3 ps after the edge at the ``clk`` pin.
The Liberty views give the block's own requirements at its pins, counted
from the edge at the ``clk`` pin.

Resets
------

``rst_n`` and ``reg_rst_n`` are active low. Each is asserted
asynchronously, alone or with the other in any order, and removed through
a two-flop synchronizer and two further flops of its own domain, so the
chip needs no synchronizer of its own. Each must stay asserted for its
minimum length with its clock running.

.. list-table:: Minimum reset lengths (interface description, section Resets)
   :header-rows: 1

   * - reset
     - minimum length
     - clock that must run
   * - ``rst_n``
     - 8 cycles
     - ``clk``
   * - ``reg_rst_n``
     - 4 cycles
     - ``reg_clk``

The bench tests ``reset_main``, ``reset_reg`` and ``reset_both`` (both
resets at their minimum lengths from a random start state) pass on the RTL
and on the synthesized and final netlists, in the sign-off runs of
clean-1 and accum-eco-5. The removal of ``rst_n`` at the synchronizer
has 961.3 ps of recovery slack at SS in the same run.

Test
----

``test_mode`` and ``scan_en`` are static in the ``func`` mode and held low.
In the ``shift`` mode both are high. ``test_mode`` then bypasses the two
reset synchronizers, whose four flops are the only ones without scan, and
``scan_en`` opens every clock gate through its test enable. The block has
32 chains, each within one clock and one edge.

.. list-table:: Scan chains (floorplan check on the final database of run clean-1)
   :header-rows: 1

   * - chains
     - flops each
     - clock and edge
   * - 0
     - 556
     - ``clk`` rising
   * - 1 to 13
     - 557
     - ``clk`` rising
   * - 14
     - 151
     - ``clk`` falling
   * - 15
     - 125
     - ``reg_clk`` rising
   * - ``16+4*K``, ``17+4*K`` of ``u_accumK``
     - 510
     - ``clk`` rising
   * - ``18+4*K``
     - 511
     - ``clk`` rising
   * - ``19+4*K``
     - 604
     - ``clk`` falling

Chains 0 to 15 are the top's own, and chains ``16+4*K`` to ``19+4*K``
pass straight from the pins into the chains of ``u_accumK``. Every chain
shifted end to end in the scan shift simulation of the final netlists of
run clean-1.

Each of the top's chains ends on a flop with a synchronous reset, so every
``scan_out`` bit is known after reset in the ``func`` mode. ``scan_out[15]``,
the end of the ``reg_clk`` chain, is known once ``reg_rst_n`` has passed
its synchronizer, and the other bits once ``rst_n`` has. The four-state
simulation (``scripts/xcheck.py``) passes on the RTL and, in its long form
of 15,020 ``clk`` cycles, on the final netlists of run clean-1, in which
the first ``rate_valid`` comes at cycle 14,387.

Keep-outs and channels
----------------------

.. list-table:: Keep-outs and channels (``flow/top/floorplan.tcl``, run clean-1)
   :header-rows: 1

   * - item
     - size
   * - channels between the partitions
     - 11.922, 11.874 and 11.874 um, no rows and no cells
   * - ends of the row of partitions
     - 3.024 um on the west and 3.048 um on the east, no rows
   * - below the partitions
     - 1.35 um to the die edge
   * - halo around each partition
     - 5.988 um east and west, 2.0 um north and south
   * - first row of the north strip
     - y = 146.070 um, 2.16 um above the partitions' top edge at
       143.910 um
   * - halo around each top memory
     - 2.0 um on every side, rows cut
   * - space between the top memories
     - 12.046 and 12.008 um edge to edge, halos included
   * - east of ``fakeram7_256x32``
     - 14.05 um to the core's east edge, halo included, rows for the test
       pins' buffers
   * - core margin of the block
     - 1.08 um at the north and south edges
   * - halo around each register file inside a partition
     - 2.0 um east and west and 1.0 um north and south, rows cut

The partition's abstract obstructs M1 to M6 over its whole core, so top
signals cross a partition only on M7. The floorplan check
(``scripts/check_floorplan.py``) passes all 52 items on the final database
of run clean-1 and all 17 on that of run accum-eco-5, among them the
channel widths, the pin sides, the macro orientations and the keep-out
clearance.

Hand-off views
--------------

``make handoff`` copies or writes the views of both levels from their final
databases into ``build/handoff/pmon/`` and ``build/handoff/pmon_accum/``,
and reads each one back with a tool that rejects a bad view. None of them
is kept in the repository.

.. list-table::
   :header-rows: 1

   * - view
     - ``pmon``
     - ``pmon_accum``
     - what it rests on
   * - GDS
     - ``pmon.gds``, assembled, with the partition's layout under each
       copy
     - ``pmon_accum.gds``
     - The final DEF and the kit's cell layouts. The memories have no
       layout in the kit and are empty cells, which the chip must fill.
       Sign-off of runs clean-1 and accum-eco-5 finds no DRC error beyond
       the rules that stock blocks break too, and no LVS short or open.
   * - LEF
     - ``pmon.lef``, written from the final database
     - ``pmon_accum.lef``, the abstract that the top was built with
     - Outline, pins and obstructions of the final layout.
   * - Liberty
     - ``pmon_SS.lib``, ``pmon_FF.lib``, flat over both levels
     - ``pmon_accum_SS.lib``, ``pmon_accum_FF.lib``
     - The ``func`` constraints without their driving cells, the extracted
       parasitics and the clock trees in place, kept as clock tree paths.
       They carry no derate, because the tool that writes them sets it
       aside. Arcs count from the edge at the ``clk`` pin.
   * - netlist
     - ``pmon.v``, the partition's module followed by the top's
     - ``pmon_accum.v``
     - The final netlists. The memories are instances of their abstract
       models.
   * - SPEF
     - ``pmon.spef`` and ``pmon_accum.spef``, one for each level
     - ``pmon_accum.spef``
     - One extraction with the kit's rules, used for every corner.
   * - SDC
     - ``pmon.func.sdc``, ``pmon.shift.sdc``
     - ``pmon_accum.func.sdc``, ``pmon_accum.shift.sdc``
     - The flow's constraints written out in plain SDC, each port delay
       counted from a named register clock pin (section Hand-off
       constraints).

The partition's clock tree paths, port figures and drop share are given in
the partition budgets, from run accum-eco-5. This document gives no figure
read from the top's own LEF or Liberty views.

Hand-off constraints
--------------------

The hand-off folder holds one constraints file for each level and mode
(``pmon.func.sdc``, ``pmon.shift.sdc``, ``pmon_accum.func.sdc`` and
``pmon_accum.shift.sdc``) in plain SDC, without variables, loops,
procedures or ``source``. ``flow/handoff/sdc.tcl`` writes them with
OpenSTA's ``write_sdc`` from the flow's own constraints, read on the
level's final netlist and SPEF with SS and FF loaded together. They contain
the same clocks, uncertainties, derates, case analysis, exceptions, driving
cells and loads, and their first lines name the script and the source file.

The flow counts every port budget from the mean clock arrival at the
level's registers, and the sign-off command's helper turns that mean into
the register clock pin nearest to it. In the hand-off files every input
and output delay keeps that pin as ``-reference_pin``, written out by name.
A timer that reads them counts each budget from the arrival that it
computes at that pin itself, at each of its corners. A fixed number would
be right at one corner only. At the top the mean arrival of ``clk`` is
318.3 ps at SS and 214.2 ps at FF (sign-off of run clean-1), so a number
taken at SS would leave the hold checks of the symbol bus about 104 ps
optimistic at FF.

The chip times a level on its own by reading, for each corner, the kit's
Liberty, the memories' Liberty and at the top the partition's view of that
corner (``pmon_accum_SS.lib``, ``pmon_accum_FF.lib``), then the level's
netlist, its SPEF and the SDC of the mode. Both corners may be loaded in
one session. The files set every clock propagated and serve the routed
block with its clock tree. The top's reference pins belong to the top's own
registers and resolve in the same way when the partitions are linked flat
from ``pmon.v``.

.. list-table:: Reference pins of the port delays (build of commit 7534cb7)
   :header-rows: 1

   * - level and mode
     - register clock pin
     - arrival at SS
     - mean at SS
     - arrival at FF
     - mean at FF
   * - ``pmon_accum`` ``func``
     - ``g_lane[2].u_lane.u_word_b.wdata[25]$_SDFF_NP0_/CLK``
     - 181.3 ps
     - 181.1 ps
     - 111.3 ps
     - 111.6 ps
   * - ``pmon_accum`` ``shift``
     - ``g_lane[3].u_lane.u_word_a.wdata[14]$_SDFF_NP0_/CLK``
     - 182.4 ps
     - 182.2 ps
     - 115.0 ps
     - 115.0 ps
   * - ``pmon`` ``func``, ``clk``
     - ``main_rst_n$_DFF_P_/CLK``
     - 318.2 ps
     - 318.2 ps
     - 214.2 ps
     - 214.2 ps
   * - ``pmon`` ``shift``, ``clk``
     - ``drain_count[58]$_SDFF_PN0_/CLK``
     - 316.8 ps
     - 316.9 ps
     - 212.7 ps
     - 212.6 ps
   * - ``pmon``, both modes, ``reg_clk``
     - ``reg_rdata[12]$_SDFFE_PN0P_/CLK``
     - 88.7 ps
     - 88.8 ps
     - 57.7 ps
     - 57.6 ps

The helper picks a different register with SS alone, with FF alone and with
both corners loaded, because no register lies exactly at the mean at both
corners. The files take the pin chosen with both corners, as the flow's own
sessions load them. The sign-off command times one corner a session and
counts from the register nearest the mean of that corner. Its port figures
can therefore differ from those of the hand-off files by the written pin's
distance from the mean, at most 0.31 ps on this build.

``make handoff`` checks the written files with
``scripts/check_handoff_sdc.py``. It reads only the hand-off views and the
kit's Liberty, with SS and FF loaded together and the partitions as their
views at the top, and times each level and mode twice in OpenSTA, with the
flow's constraints through the helper and with the written ones. Every port,
every port group and the level as a whole must give the same worst setup
and hold slack at both corners, to 0.1 ps. The check fails on a difference,
on a port of a group without a ``-min`` and a ``-max`` delay, on a delay
without a reference pin, on a line that is not plain SDC and on a missing
view. On the final databases of both levels from the build of commit
7534cb7 (``/var/cache/frydek-pmon/base-build``) both sets of constraints
give the figures below, identical in every row and at every port. The
rows ``every endpoint`` give the level as a whole.

.. csv-table:: Worst slack of the partition's port groups in ps, flow and hand-off constraints alike
   :header: "mode", "group", "setup at SS", "hold at SS", "setup at FF", "hold at FF"

   ``func``, hop inputs, 217.5, 38.7, 324.7, 27.9
   ``func``, drain outputs, 296.9, 145.4, 384.7, 93.5
   ``func``, scan, 289.9, 30.9, 373.0, 22.4
   ``func``, every endpoint, 8.0, 29.4, 206.8, 8.4
   ``shift``, hop inputs, 9215.8, 39.2, 9320.3, 30.9
   ``shift``, drain outputs, 9305.5, 153.9, 9389.1, 99.4
   ``shift``, scan, 9289.6, 31.5, 9377.7, 25.5
   ``shift``, every endpoint, 4508.2, 31.1, 4706.8, 8.4

.. csv-table:: Worst slack of the top's port groups in ps, flow and hand-off constraints alike
   :header: "mode", "group", "setup at SS", "hold at SS", "setup at FF", "hold at FF"

   ``func``, symbol bus, 182.9, 50.8, 334.4, 12.2
   ``func``, rates, 163.4, 140.4, 292.1, 70.2
   ``func``, register port, 5008.8, 46.2, 5233.4, 12.4
   ``func``, scan, 95.1, 15.3, 267.1, 9.3
   ``func``, every endpoint, 7.6, 15.3, 213.1, 3.2
   ``shift``, symbol bus, 9184.1, 49.1, 9336.0, 10.7
   ``shift``, rates, 9185.4, 183.0, 9309.1, 85.0
   ``shift``, register port, 5008.8, 46.2, 5233.4, 12.4
   ``shift``, scan, 9092.8, 22.9, 9265.5, 14.5
   ``shift``, every endpoint, 695.4, 16.3, 864.5, 5.5

Netlists with supplies
----------------------

``make handoff`` also writes a netlist of each level with its supplies,
``pmon_accum.pg.v`` and ``pmon.pg.v``, beside the plain netlists. They are
meant for chip LVS against the GDS. OpenROAD writes each one from the
level's final database with ``write_verilog -include_pwr_gnd``
(``flow/handoff/supply_netlist.tcl``). ``VDD`` and ``VSS`` are inout ports
of every module and are connected to every instance: the standard cells,
the taps and fillers, the memories and the four partition copies. Apart
from the supplies, the instances and their connections are those of the
plain netlist. Like ``pmon.v``, ``pmon.pg.v`` contains the partition's
module ahead of the top's.

``scripts/check_supply_netlist.py`` runs in ``make handoff`` and reads both
levels. It fails unless every supply pin that the LEF gives an instance's
master is on ``VDD`` or ``VSS``, the instances and signal connections are
the same as in the plain netlist, and the ports of each level match the
pins of its LEF (``pmon_accum.lef`` for the partition, ``pmon.lef`` for the
top) in name and direction. A statement that it cannot parse also fails
it.

.. list-table:: Instances on both supplies, and port bits with ``VDD`` and ``VSS`` (build of commit 7534cb7)
   :header-rows: 1

   * - module
     - standard cells
     - taps
     - fillers
     - memories
     - partitions
     - port bits
   * - ``pmon_accum``
     - 18,826
     - 1,346
     - 90,157
     - 8
     - 0
     - 282
   * - ``pmon``
     - 55,958
     - 1,999
     - 213,085
     - 3
     - 4
     - 605

The row of ``pmon`` counts the top's own instances, with the four
partition copies among them.

Power-aware simulation is not supported. The simulation models of the kit's
cells and of the memories have no supply ports, and no power intent file is
handed over, so a simulator cannot give the supplies a meaning. Gate-level
simulation and timing use the plain netlists.

Open items
----------

The partition meets its 25 ps share of the clock spread on its own
database (24.5 ps, run accum-eco-5), where the specification judges it.
Behind the top's trunk its copies spread 28.7 to 30.7 ps from their pins
(run clean-1). The flat clock report gives that figure against the share
as a budget line only, and the flat window, which it judges, passes.

The memories have only typical models and no layout, so the figures that
rest on them stay estimates until the chip's own memories replace them.

Clock report
------------

The tables give the insertion delay and skew of ``clk`` for each partition
copy and each memory clock pin, from ``scripts/clock_report.tcl`` at the
flat level (``make clock-report``, and the step ``clock-flat`` of
``make signoff``) on the final layout of run clean-1. Both levels are
linked flat, each with its own SPEF, and timed at SS with 5% OCV. Delays
are in ps from the clock edge at the ``clk`` pin. The earliest figure is an
early arrival, the latest a late arrival and the mean is nominal. Skew is
the latest late arrival less the earliest early arrival, taken over the
row's own sinks and over the row against every sink of ``clk``. Its value
on the row of every sink is the window that is judged against 100 ps.

.. csv-table::
   :header: "sinks", "count", "earliest", "mean", "latest", "skew within", "skew against all"

   ``u_accum0``, "2,151", 275.6, 318.9, 367.3, 91.8, 94.8
   ``u_accum1``, "2,151", 276.7, 320.0, 368.4, 91.7, 93.7
   ``u_accum2``, "2,151", 276.9, 320.5, 368.0, 91.1, 93.5
   ``u_accum3``, "2,151", 276.5, 320.2, 367.6, 91.1, 93.9
   "top's own sinks", "7,953", 277.6, 318.3, 370.4, 92.8, 94.8
   "every sink", "16,557", 275.6, 319.1, 370.4, 94.8, 94.8

Each partition memory has a read and a write clock pin (``rclk``,
``wclk``), and each top memory one clock pin.

.. csv-table::
   :header: "memory clock pin", "earliest", "nominal", "latest", "skew against all"

   ``u_accum0/g_lane[0].u_lane.u_word_a.u_macro/rclk``, 292.7, 322.2, 351.6, 77.6
   ``u_accum0/g_lane[0].u_lane.u_word_a.u_macro/wclk``, 292.8, 322.3, 351.7, 77.6
   ``u_accum0/g_lane[0].u_lane.u_word_b.u_macro/rclk``, 286.6, 315.7, 344.7, 83.8
   ``u_accum0/g_lane[0].u_lane.u_word_b.u_macro/wclk``, 286.7, 315.7, 344.8, 83.7
   ``u_accum0/g_lane[1].u_lane.u_word_a.u_macro/rclk``, 294.0, 322.9, 351.7, 76.3
   ``u_accum0/g_lane[1].u_lane.u_word_a.u_macro/wclk``, 294.9, 323.8, 352.7, 77.1
   ``u_accum0/g_lane[1].u_lane.u_word_b.u_macro/rclk``, 285.8, 314.0, 342.3, 84.6
   ``u_accum0/g_lane[1].u_lane.u_word_b.u_macro/wclk``, 286.6, 314.9, 343.2, 83.8
   ``u_accum0/g_lane[2].u_lane.u_word_a.u_macro/rclk``, 290.6, 319.4, 348.1, 79.8
   ``u_accum0/g_lane[2].u_lane.u_word_a.u_macro/wclk``, 291.4, 320.2, 349.0, 79.0
   ``u_accum0/g_lane[2].u_lane.u_word_b.u_macro/rclk``, 291.5, 320.2, 348.9, 78.9
   ``u_accum0/g_lane[2].u_lane.u_word_b.u_macro/wclk``, 290.6, 319.3, 347.9, 79.8
   ``u_accum0/g_lane[3].u_lane.u_word_a.u_macro/rclk``, 286.5, 315.4, 344.2, 83.9
   ``u_accum0/g_lane[3].u_lane.u_word_a.u_macro/wclk``, 285.7, 314.5, 343.3, 84.7
   ``u_accum0/g_lane[3].u_lane.u_word_b.u_macro/rclk``, 293.9, 323.0, 352.2, 76.7
   ``u_accum0/g_lane[3].u_lane.u_word_b.u_macro/wclk``, 294.7, 323.9, 353.2, 77.6
   ``u_accum1/g_lane[0].u_lane.u_word_a.u_macro/rclk``, 294.0, 323.3, 352.6, 77.1
   ``u_accum1/g_lane[0].u_lane.u_word_a.u_macro/wclk``, 294.0, 323.4, 352.7, 77.2
   ``u_accum1/g_lane[0].u_lane.u_word_b.u_macro/rclk``, 287.8, 316.8, 345.7, 82.6
   ``u_accum1/g_lane[0].u_lane.u_word_b.u_macro/wclk``, 287.9, 316.8, 345.8, 82.5
   ``u_accum1/g_lane[1].u_lane.u_word_a.u_macro/rclk``, 295.3, 324.0, 352.7, 77.2
   ``u_accum1/g_lane[1].u_lane.u_word_a.u_macro/wclk``, 296.1, 324.9, 353.7, 78.1
   ``u_accum1/g_lane[1].u_lane.u_word_b.u_macro/rclk``, 287.0, 315.1, 343.3, 83.4
   ``u_accum1/g_lane[1].u_lane.u_word_b.u_macro/wclk``, 287.8, 316.0, 344.2, 82.5
   ``u_accum1/g_lane[2].u_lane.u_word_a.u_macro/rclk``, 291.8, 320.5, 349.1, 78.6
   ``u_accum1/g_lane[2].u_lane.u_word_a.u_macro/wclk``, 292.6, 321.3, 350.0, 77.8
   ``u_accum1/g_lane[2].u_lane.u_word_b.u_macro/rclk``, 292.7, 321.3, 349.9, 77.7
   ``u_accum1/g_lane[2].u_lane.u_word_b.u_macro/wclk``, 291.8, 320.4, 348.9, 78.6
   ``u_accum1/g_lane[3].u_lane.u_word_a.u_macro/rclk``, 287.7, 316.5, 345.2, 82.6
   ``u_accum1/g_lane[3].u_lane.u_word_a.u_macro/wclk``, 286.9, 315.6, 344.3, 83.5
   ``u_accum1/g_lane[3].u_lane.u_word_b.u_macro/rclk``, 295.1, 324.2, 353.2, 77.7
   ``u_accum1/g_lane[3].u_lane.u_word_b.u_macro/wclk``, 295.9, 325.1, 354.2, 78.6
   ``u_accum2/g_lane[0].u_lane.u_word_a.u_macro/rclk``, 294.0, 324.3, 354.6, 79.0
   ``u_accum2/g_lane[0].u_lane.u_word_a.u_macro/wclk``, 294.1, 324.4, 354.7, 79.1
   ``u_accum2/g_lane[0].u_lane.u_word_b.u_macro/rclk``, 287.9, 317.8, 347.7, 82.5
   ``u_accum2/g_lane[0].u_lane.u_word_b.u_macro/wclk``, 287.9, 317.8, 347.7, 82.5
   ``u_accum2/g_lane[1].u_lane.u_word_a.u_macro/rclk``, 295.3, 325.0, 354.7, 79.1
   ``u_accum2/g_lane[1].u_lane.u_word_a.u_macro/wclk``, 296.1, 325.9, 355.6, 80.1
   ``u_accum2/g_lane[1].u_lane.u_word_b.u_macro/rclk``, 287.0, 316.1, 345.3, 83.4
   ``u_accum2/g_lane[1].u_lane.u_word_b.u_macro/wclk``, 287.9, 317.0, 346.2, 82.5
   ``u_accum2/g_lane[2].u_lane.u_word_a.u_macro/rclk``, 291.8, 321.5, 351.1, 78.6
   ``u_accum2/g_lane[2].u_lane.u_word_a.u_macro/wclk``, 292.7, 322.3, 352.0, 77.7
   ``u_accum2/g_lane[2].u_lane.u_word_b.u_macro/rclk``, 292.7, 322.3, 351.9, 77.7
   ``u_accum2/g_lane[2].u_lane.u_word_b.u_macro/wclk``, 291.9, 321.4, 350.9, 78.5
   ``u_accum2/g_lane[3].u_lane.u_word_a.u_macro/rclk``, 287.8, 317.5, 347.2, 82.6
   ``u_accum2/g_lane[3].u_lane.u_word_a.u_macro/wclk``, 286.9, 316.6, 346.2, 83.5
   ``u_accum2/g_lane[3].u_lane.u_word_b.u_macro/rclk``, 295.1, 325.2, 355.2, 79.7
   ``u_accum2/g_lane[3].u_lane.u_word_b.u_macro/wclk``, 296.0, 326.1, 356.2, 80.6
   ``u_accum3/g_lane[0].u_lane.u_word_a.u_macro/rclk``, 293.6, 323.9, 354.2, 78.6
   ``u_accum3/g_lane[0].u_lane.u_word_a.u_macro/wclk``, 293.7, 324.0, 354.3, 78.7
   ``u_accum3/g_lane[0].u_lane.u_word_b.u_macro/rclk``, 287.5, 317.4, 347.3, 82.9
   ``u_accum3/g_lane[0].u_lane.u_word_b.u_macro/wclk``, 287.6, 317.4, 347.3, 82.8
   ``u_accum3/g_lane[1].u_lane.u_word_a.u_macro/rclk``, 294.9, 324.6, 354.3, 78.7
   ``u_accum3/g_lane[1].u_lane.u_word_a.u_macro/wclk``, 295.8, 325.5, 355.2, 79.7
   ``u_accum3/g_lane[1].u_lane.u_word_b.u_macro/rclk``, 286.7, 315.8, 344.9, 83.7
   ``u_accum3/g_lane[1].u_lane.u_word_b.u_macro/wclk``, 287.5, 316.7, 345.8, 82.9
   ``u_accum3/g_lane[2].u_lane.u_word_a.u_macro/rclk``, 291.5, 321.1, 350.7, 78.9
   ``u_accum3/g_lane[2].u_lane.u_word_a.u_macro/wclk``, 292.3, 322.0, 351.6, 78.1
   ``u_accum3/g_lane[2].u_lane.u_word_b.u_macro/rclk``, 292.4, 321.9, 351.4, 78.0
   ``u_accum3/g_lane[2].u_lane.u_word_b.u_macro/wclk``, 291.5, 321.0, 350.5, 78.9
   ``u_accum3/g_lane[3].u_lane.u_word_a.u_macro/rclk``, 287.4, 317.1, 346.8, 83.0
   ``u_accum3/g_lane[3].u_lane.u_word_a.u_macro/wclk``, 286.6, 316.2, 345.8, 83.8
   ``u_accum3/g_lane[3].u_lane.u_word_b.u_macro/rclk``, 294.7, 324.8, 354.8, 79.2
   ``u_accum3/g_lane[3].u_lane.u_word_b.u_macro/wclk``, 295.6, 325.7, 355.7, 80.2
   ``u_stats.u_prior_ram.u_macro/clk``, 289.3, 313.3, 337.4, 81.1
   ``u_stats.u_rate_ram.u_macro/clk``, 290.3, 314.9, 339.4, 80.1
   ``u_stats.u_result_ram.u_macro/clk``, 278.1, 300.3, 322.5, 92.3

The latest sink is 370.4 ps late, within 600 ps, and the window is
94.8 ps, within 100 ps. The latest sink is a register of the statistics
pipeline (``u_stats.u_point_stats.u_mean_q.remainder_in[98]``) and the
earliest an L3 register of lane 2 in ``u_accum0``
(``sum_sq_l3[39]``). Each partition spans 91.1 to 91.8 ps on its own.
Against every sink the memory clock pins see 76.3 to 92.3 ps, the most at
``u_stats.u_result_ram``. The memories have a typical model only, so the
figures at their pins are estimates.
