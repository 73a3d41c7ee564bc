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

The final layout is that of run clean-2. ``make signoff`` built the
partition and the top from an empty build folder. After a change of the
top's routed hold ECO, the top was built again from that stage on in the
same folder, and ``make signoff`` ran again on the result. The partition is
closed against the clock that the top's trunk brings to its pin, and the
top's ECO stage turns that trunk below its root into inverters. In run
clean-2 flat timing across both levels meets setup in both modes, but hold
at FF misses by 0.7 ps on one path in both modes, the symbol hop from
``hop_point[18]`` into the L0 register ``g_lane[3].u_lane.point_l0[0]`` of
``u_accum0``. The clock window with OCV across both levels is 114.4 ps,
over its limit of 100 ps (section Clocks).

In run clean-2 the sign-off command gives ``SIGNOFF PASS`` at the
partition. At the top its electrical check fails on the slew limit of
320 ps at one pin at SS and at up to 11 pins at FF, the worst at the input
of the hold cell ``eco_hold_14871`` (467.5 ps at SS). The release run of
the sign-off command (``signoff run --release``) passes at the partition on
this build and was not completed at the top.

Basis of the figures
--------------------

Every figure below names the run that made it, as listed in the run table.
The layout figures (outline, pins, grid, keep-outs) are read from the final
DEF of each level, ``build/pmon/final/pmon.def`` and
``build/pmon_accum/final/pmon_accum.def`` of run clean-2, and are exact.
Timing, power and drop figures come from the sign-off runs on those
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

.. list-table:: Placement in the final DEF (run clean-2), um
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
is 61.83 um deep. The block has 56,704 standard cells of its own and 18,824
in each partition as placed and routed, 132,000 in all, taps and fill not
counted (run clean-2).

Pins
----

Every signal pin is a rectangle on the die edge. The flow places them by
name from ``flow/top/floorplan.tcl``, and the final DEF of run clean-2
holds 603 signal pins and the two supply pins. No pin lies on the south
edge.

.. list-table:: Signal pins by edge and layer (run clean-2)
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
     - partition, run clean-2
     - top, run clean-2
     - both levels, of 0.63 V
   * - ``VDD``
     - 2.32 mV
     - 10.3 mV
     - 2.00%
   * - ``VSS``
     - 2.01 mV
     - 8.57 mV
     - 1.68%

Each level's drop is the sign-off's analysis at TT, with the power of the
workload test. The top loads each partition with the 54.29 mW that the
partition's own sign-off gives. The sum is ``scripts/check_targets.py ir``
on both reports. The block draws 236.1 mW at TT in the workload test
(sign-off of run clean-2, an estimate), of which 225.6 mW is counted in the
partitions and memories.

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
both levels (run clean-2) gives the figures below at SS.
Insertion delay and skew per partition and per memory clock pin are listed
in the section Clock report.

.. list-table:: ``clk`` at SS, flat (run clean-2)
   :header-rows: 1

   * - measure
     - limit
     - measured
     - result
   * - latest late arrival
     - 600 ps
     - 391.5 ps, a falling-edge register of ``u_accum1``
       (``g_lane[0].u_lane.u_word_a.wdata[57]``)
     - met
   * - window with OCV
     - 100 ps
     - 114.4 ps, 277.1 ps early to 391.5 ps late
     - not met
   * - partition ``clk`` pins
     - 5 ps, nominal spread
     - 196.9 to 197.3 ps
     - met
   * - each partition copy from its ``clk`` pin
     - 25 ps, nominal spread
     - 13.6 to 13.8 ps
     - met
   * - top's own sinks, nominal
     - 
     - 301.8 to 347.4 ps
     - 

The window misses its limit. The partition pins lie about 30 ps later than
in release 1.0 (165.6 to 167.9 ps, run clean-1), so the partitions' sinks,
with a mean of 350.4 to 350.9 ps, stand 25 ps behind the top's own at
325.0 ps, and a falling-edge register of the partitions ends the window.

The clock at each partition pin, its transition and the delay of its
falling edge, is held to the partition budgets (section Clock at the pin)
at SS and FF by the top's clock report, which sees the pin, and by the flat
one, in which the first load inside each copy stands for the pin. The flat
report judges the transition at SS only, against the same first load in the
partition's own report. Every pin meets the budget in run clean-2. At the
pin the rising transition is 30.0 to 31.8 ps at SS and 21.6 to 22.0 ps at
FF, and the falling edge comes 4.2 to 4.5 ps after the rising one at SS and
4.0 to 4.7 ps at FF.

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
which at SS is 718.3 ps and 318.3 ps after the edge at the ``clk`` pin in
run clean-1.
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
and on the synthesized and final netlists, in the sign-off runs of clean-2
at both levels. The removal of ``rst_n`` at the synchronizer has 959.6 ps
of recovery slack at SS in the same run.

Test
----

``test_mode`` and ``scan_en`` are static in the ``func`` mode and held low.
In the ``shift`` mode both are high. ``test_mode`` then bypasses the two
reset synchronizers, whose four flops are the only ones without scan, and
``scan_en`` opens every clock gate through its test enable. The block has
32 chains, each within one clock and one edge.

.. list-table:: Scan chains (floorplan check on the final database of run clean-2)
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
run clean-2.

Each of the top's chains ends on a flop with a synchronous reset, so every
``scan_out`` bit is known after reset in the ``func`` mode. ``scan_out[15]``,
the end of the ``reg_clk`` chain, is known once ``reg_rst_n`` has passed
its synchronizer, and the other bits once ``rst_n`` has. The four-state
simulation (``scripts/xcheck.py``) passes on the RTL in run clean-2. In
its long form of 15,020 ``clk`` cycles it passes on the final netlists of
run clean-1, in which the first ``rate_valid`` comes at cycle 14,387.

Keep-outs and channels
----------------------

.. list-table:: Keep-outs and channels (``flow/top/floorplan.tcl``, run clean-2)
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
of the top and all 17 on that of the partition (run clean-2), among them the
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
       Sign-off of run clean-2 finds no LVS short or open at either level
       and no DRC error in the partition beyond the rules that stock
       blocks break too. For the top that DRC figure is still the one of
       run clean-1.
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
the partition budgets, from run clean-2. This document gives no figure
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
325.0 ps at SS and 213.2 ps at FF (``make handoff`` of run clean-2), so a
number taken at SS would leave the hold checks of the symbol bus about
112 ps optimistic at FF.

The chip times a level on its own by reading, for each corner, the kit's
Liberty, the memories' Liberty and at the top the partition's view of that
corner (``pmon_accum_SS.lib``, ``pmon_accum_FF.lib``), then the level's
netlist, its SPEF and the SDC of the mode. Both corners may be loaded in
one session. The files set every clock propagated and serve the routed
block with its clock tree. The top's reference pins belong to the top's own
registers and resolve in the same way when the partitions are linked flat
from ``pmon.v``.

.. list-table:: Reference pins of the port delays (run clean-2)
   :header-rows: 1

   * - level and mode
     - register clock pin
     - arrival at SS
     - mean at SS
     - arrival at FF
     - mean at FF
   * - ``pmon_accum`` ``func``
     - ``g_lane[0].u_lane.sum_q_l3[9]$_SDFF_PN0_/CLK``
     - 165.6 ps
     - 165.3 ps
     - 105.8 ps
     - 106.1 ps
   * - ``pmon_accum`` ``shift``
     - ``g_lane[1].u_lane.err_q_l0[0]$_SDFF_PN0_/CLK``
     - 167.1 ps
     - 165.9 ps
     - 109.0 ps
     - 107.8 ps
   * - ``pmon`` ``func``, ``clk``
     - ``u_stats.u_point_stats.u_mean_q.remainder_in[181]$_DFF_P_/CLK``
     - 324.8 ps
     - 325.0 ps
     - 213.4 ps
     - 213.2 ps
   * - ``pmon`` ``shift``, ``clk``
     - ``drain_sum_sq[127]$_SDFF_PN0_/CLK``
     - 325.8 ps
     - 325.9 ps
     - 215.9 ps
     - 215.9 ps
   * - ``pmon``, both modes, ``reg_clk``
     - ``u_reg_front.read_capture[24]$_SDFFE_PN0P_/CLK``
     - 90.1 ps
     - 90.1 ps
     - 58.4 ps
     - 58.3 ps

The helper picks a different register with SS alone, with FF alone and with
both corners loaded, because no register lies exactly at the mean at both
corners. The files take the pin chosen with both corners, as the flow's own
sessions load them. The sign-off command times one corner a session and
counts from the register nearest the mean of that corner. Its port figures
can therefore differ from those of the hand-off files by the written pin's
distance from the mean, at most 1.2 ps in run clean-2.

``make handoff`` checks the written files with
``scripts/check_handoff_sdc.py``. It reads only the hand-off views and the
kit's Liberty, with SS and FF loaded together and the partitions as their
views at the top, and times each level and mode twice in OpenSTA, with the
flow's constraints through the helper and with the written ones. Every port,
every port group and the level as a whole must give the same worst setup
and hold slack at both corners, to 0.1 ps. The check fails on a difference,
on a port of a group without a ``-min`` and a ``-max`` delay, on a delay
without a reference pin, on a line that is not plain SDC and on a missing
view. In ``make handoff`` on the final databases of run clean-2 both sets
of constraints give the figures below, identical in every row and at every
one of the 280 and 603 ports. The rows ``every endpoint`` give the level as
a whole, with the partitions as their views at the top.

.. csv-table:: Worst slack of the partition's port groups in ps, flow and hand-off constraints alike (run clean-2)
   :header: "mode", "group", "setup at SS", "hold at SS", "setup at FF", "hold at FF"

   ``func``, hop inputs, 229.3, 41.0, 332.3, 30.9
   ``func``, drain outputs, 298.8, 146.4, 384.3, 96.8
   ``func``, scan, 303.6, 20.3, 382.0, 19.6
   ``func``, every endpoint, 8.4, 20.3, 221.9, 10.1
   ``shift``, hop inputs, 9230.1, 44.9, 9329.8, 34.7
   ``shift``, drain outputs, 9303.4, 147.4, 9388.4, 96.1
   ``shift``, scan, 9313.4, 24.1, 9384.6, 23.4
   ``shift``, every endpoint, 4512.6, 24.1, 4721.9, 10.1

.. csv-table:: Worst slack of the top's port groups in ps, flow and hand-off constraints alike (run clean-2)
   :header: "mode", "group", "setup at SS", "hold at SS", "setup at FF", "hold at FF"

   ``func``, symbol bus, 191.9, 45.5, 355.3, 7.2
   ``func``, rates, 147.7, 143.0, 287.7, 70.6
   ``func``, register port, 5004.0, 45.5, 5229.8, 12.4
   ``func``, scan, 49.8, 7.0, 233.9, 5.1
   ``func``, every endpoint, 6.6, 7.0, 215.5, 3.1
   ``shift``, symbol bus, 9193.1, 48.6, 9353.7, 10.6
   ``shift``, rates, 9187.5, 181.2, 9310.3, 83.9
   ``shift``, register port, 5004.0, 45.5, 5229.8, 12.4
   ``shift``, scan, 9054.6, 24.1, 9234.2, 8.5
   ``shift``, every endpoint, 735.3, 15.2, 877.7, 4.9

Note that the top with the partitions as their views meets hold at FF by
3.1 ps. Flat, with the parasitics of both levels, one hop path into
``u_accum0`` misses it by 0.7 ps.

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

.. list-table:: Instances on both supplies, and port bits with ``VDD`` and ``VSS`` (run clean-2)
   :header-rows: 1

   * - module
     - standard cells
     - taps
     - fillers
     - memories
     - partitions
     - port bits
   * - ``pmon_accum``
     - 18,824
     - 1,346
     - 90,197
     - 8
     - 0
     - 282
   * - ``pmon``
     - 56,704
     - 1,999
     - 211,361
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

The flat clock window of run clean-2 is 114.4 ps, over its limit of
100 ps (section Clocks). The top's own clock report, with the partitions as
their views, gives 106.3 ps. Both reports fail on it, and the partitions'
sinks end the window.

Flat hold at FF misses by 0.7 ps in both modes on one path, from the hop
register ``hop_point[18]`` into ``u_accum0/g_lane[3].u_lane.point_l0[0]``
(``scripts/flat_timing.py``, run clean-2). The next hop paths into L0 have
1.9 ps and more.

Sign-off of the top fails on slew in run clean-2. The input of the hold
cell ``eco_hold_14871`` sees 467.5 ps at SS against 320 ps, and at FF ten
further pins lie over the limit, the worst of them at 336 ps.

The memories have only typical models and no layout, so the figures that
rest on them stay estimates until the chip's own memories replace them.

Clock report
------------

The tables give the insertion delay and skew of ``clk`` for each partition
copy and each memory clock pin, from ``scripts/clock_report.tcl`` at the
flat level (``make clock-report``, and the step ``clock-flat`` of
``make signoff``) on the final layout of run clean-2. Both levels are
linked flat, each with its own SPEF, and timed at SS with 5% OCV. Delays
are in ps from the clock edge at the ``clk`` pin. The earliest figure is an
early arrival, the latest a late arrival and the mean is nominal. Skew is
the latest late arrival less the earliest early arrival, taken over the
row's own sinks and over the row against every sink of ``clk``. Its value
on the row of every sink is the window that is judged against 100 ps.

.. csv-table::
   :header: "sinks", "count", "earliest", "mean", "latest", "skew within", "skew against all"

   ``u_accum0``, "2,151", 310.5, 350.4, 391.1, 80.6, 114.0
   ``u_accum1``, "2,151", 311.0, 350.9, 391.5, 80.5, 114.4
   ``u_accum2``, "2,151", 310.7, 350.6, 391.2, 80.5, 114.1
   ``u_accum3``, "2,151", 310.5, 350.5, 391.1, 80.7, 114.1
   "top's own sinks", "7,953", 277.1, 325.0, 374.2, 97.2, 114.4
   "every sink", "16,557", 277.1, 338.3, 391.5, 114.4, 114.4

Each partition memory has a read and a write clock pin (``rclk``,
``wclk``), and each top memory one clock pin.

.. csv-table::
   :header: "memory clock pin", "earliest", "nominal", "latest", "skew against all"

   ``u_accum0/g_lane[0].u_lane.u_word_a.u_macro/rclk``, 320.9, 352.8, 384.8, 107.7
   ``u_accum0/g_lane[0].u_lane.u_word_a.u_macro/wclk``, 320.9, 352.9, 384.9, 107.8
   ``u_accum0/g_lane[0].u_lane.u_word_b.u_macro/rclk``, 323.4, 356.0, 388.6, 111.5
   ``u_accum0/g_lane[0].u_lane.u_word_b.u_macro/wclk``, 323.9, 356.6, 389.2, 112.1
   ``u_accum0/g_lane[1].u_lane.u_word_a.u_macro/rclk``, 320.9, 352.3, 383.7, 106.6
   ``u_accum0/g_lane[1].u_lane.u_word_a.u_macro/wclk``, 320.8, 352.2, 383.6, 106.5
   ``u_accum0/g_lane[1].u_lane.u_word_b.u_macro/rclk``, 317.5, 349.2, 380.8, 103.7
   ``u_accum0/g_lane[1].u_lane.u_word_b.u_macro/wclk``, 318.4, 350.1, 381.8, 104.7
   ``u_accum0/g_lane[2].u_lane.u_word_a.u_macro/rclk``, 315.5, 346.9, 378.3, 101.2
   ``u_accum0/g_lane[2].u_lane.u_word_a.u_macro/wclk``, 316.4, 347.8, 379.2, 102.2
   ``u_accum0/g_lane[2].u_lane.u_word_b.u_macro/rclk``, 315.4, 347.4, 379.5, 102.4
   ``u_accum0/g_lane[2].u_lane.u_word_b.u_macro/wclk``, 314.6, 346.5, 378.5, 101.4
   ``u_accum0/g_lane[3].u_lane.u_word_a.u_macro/rclk``, 320.6, 352.5, 384.5, 107.4
   ``u_accum0/g_lane[3].u_lane.u_word_a.u_macro/wclk``, 321.4, 353.4, 385.4, 108.3
   ``u_accum0/g_lane[3].u_lane.u_word_b.u_macro/rclk``, 316.7, 349.2, 381.6, 104.5
   ``u_accum0/g_lane[3].u_lane.u_word_b.u_macro/wclk``, 317.6, 350.1, 382.5, 105.4
   ``u_accum1/g_lane[0].u_lane.u_word_a.u_macro/rclk``, 321.3, 353.3, 385.2, 108.1
   ``u_accum1/g_lane[0].u_lane.u_word_a.u_macro/wclk``, 321.4, 353.4, 385.3, 108.2
   ``u_accum1/g_lane[0].u_lane.u_word_b.u_macro/rclk``, 323.8, 356.4, 389.0, 111.9
   ``u_accum1/g_lane[0].u_lane.u_word_b.u_macro/wclk``, 324.4, 357.0, 389.7, 112.6
   ``u_accum1/g_lane[1].u_lane.u_word_a.u_macro/rclk``, 321.3, 352.7, 384.1, 107.0
   ``u_accum1/g_lane[1].u_lane.u_word_a.u_macro/wclk``, 321.3, 352.7, 384.0, 107.0
   ``u_accum1/g_lane[1].u_lane.u_word_b.u_macro/rclk``, 318.0, 349.6, 381.2, 104.2
   ``u_accum1/g_lane[1].u_lane.u_word_b.u_macro/wclk``, 318.9, 350.5, 382.2, 105.1
   ``u_accum1/g_lane[2].u_lane.u_word_a.u_macro/rclk``, 316.0, 347.4, 378.7, 101.6
   ``u_accum1/g_lane[2].u_lane.u_word_a.u_macro/wclk``, 316.9, 348.3, 379.7, 102.6
   ``u_accum1/g_lane[2].u_lane.u_word_b.u_macro/rclk``, 315.9, 347.9, 379.9, 102.8
   ``u_accum1/g_lane[2].u_lane.u_word_b.u_macro/wclk``, 315.1, 347.0, 378.9, 101.8
   ``u_accum1/g_lane[3].u_lane.u_word_a.u_macro/rclk``, 321.0, 353.0, 384.9, 107.8
   ``u_accum1/g_lane[3].u_lane.u_word_a.u_macro/wclk``, 321.9, 353.8, 385.8, 108.7
   ``u_accum1/g_lane[3].u_lane.u_word_b.u_macro/rclk``, 317.2, 349.6, 382.0, 104.9
   ``u_accum1/g_lane[3].u_lane.u_word_b.u_macro/wclk``, 318.1, 350.5, 383.0, 105.9
   ``u_accum2/g_lane[0].u_lane.u_word_a.u_macro/rclk``, 321.0, 353.1, 385.1, 108.0
   ``u_accum2/g_lane[0].u_lane.u_word_a.u_macro/wclk``, 321.1, 353.2, 385.2, 108.1
   ``u_accum2/g_lane[0].u_lane.u_word_b.u_macro/rclk``, 323.5, 356.2, 388.9, 111.8
   ``u_accum2/g_lane[0].u_lane.u_word_b.u_macro/wclk``, 324.1, 356.8, 389.6, 112.5
   ``u_accum2/g_lane[1].u_lane.u_word_a.u_macro/rclk``, 321.0, 352.5, 384.0, 107.0
   ``u_accum2/g_lane[1].u_lane.u_word_a.u_macro/wclk``, 320.9, 352.4, 384.0, 106.9
   ``u_accum2/g_lane[1].u_lane.u_word_b.u_macro/rclk``, 317.7, 349.4, 381.2, 104.1
   ``u_accum2/g_lane[1].u_lane.u_word_b.u_macro/wclk``, 318.5, 350.3, 382.1, 105.0
   ``u_accum2/g_lane[2].u_lane.u_word_a.u_macro/rclk``, 315.7, 347.2, 378.6, 101.5
   ``u_accum2/g_lane[2].u_lane.u_word_a.u_macro/wclk``, 316.5, 348.1, 379.6, 102.5
   ``u_accum2/g_lane[2].u_lane.u_word_b.u_macro/rclk``, 315.6, 347.7, 379.8, 102.7
   ``u_accum2/g_lane[2].u_lane.u_word_b.u_macro/wclk``, 314.7, 346.8, 378.8, 101.8
   ``u_accum2/g_lane[3].u_lane.u_word_a.u_macro/rclk``, 320.7, 352.8, 384.8, 107.7
   ``u_accum2/g_lane[3].u_lane.u_word_a.u_macro/wclk``, 321.5, 353.6, 385.7, 108.7
   ``u_accum2/g_lane[3].u_lane.u_word_b.u_macro/rclk``, 316.9, 349.4, 381.9, 104.8
   ``u_accum2/g_lane[3].u_lane.u_word_b.u_macro/wclk``, 317.7, 350.3, 382.9, 105.8
   ``u_accum3/g_lane[0].u_lane.u_word_a.u_macro/rclk``, 320.8, 352.9, 385.0, 107.9
   ``u_accum3/g_lane[0].u_lane.u_word_a.u_macro/wclk``, 320.8, 353.0, 385.1, 108.0
   ``u_accum3/g_lane[0].u_lane.u_word_b.u_macro/rclk``, 323.3, 356.0, 388.8, 111.7
   ``u_accum3/g_lane[0].u_lane.u_word_b.u_macro/wclk``, 323.9, 356.7, 389.5, 112.4
   ``u_accum3/g_lane[1].u_lane.u_word_a.u_macro/rclk``, 320.8, 352.4, 383.9, 106.8
   ``u_accum3/g_lane[1].u_lane.u_word_a.u_macro/wclk``, 320.7, 352.3, 383.8, 106.8
   ``u_accum3/g_lane[1].u_lane.u_word_b.u_macro/rclk``, 317.4, 349.2, 381.0, 104.0
   ``u_accum3/g_lane[1].u_lane.u_word_b.u_macro/wclk``, 318.3, 350.2, 382.0, 104.9
   ``u_accum3/g_lane[2].u_lane.u_word_a.u_macro/rclk``, 315.4, 347.0, 378.5, 101.4
   ``u_accum3/g_lane[2].u_lane.u_word_a.u_macro/wclk``, 316.3, 347.9, 379.5, 102.4
   ``u_accum3/g_lane[2].u_lane.u_word_b.u_macro/rclk``, 315.4, 347.5, 379.7, 102.6
   ``u_accum3/g_lane[2].u_lane.u_word_b.u_macro/wclk``, 314.5, 346.6, 378.7, 101.6
   ``u_accum3/g_lane[3].u_lane.u_word_a.u_macro/rclk``, 320.5, 352.6, 384.7, 107.6
   ``u_accum3/g_lane[3].u_lane.u_word_a.u_macro/wclk``, 321.3, 353.5, 385.6, 108.5
   ``u_accum3/g_lane[3].u_lane.u_word_b.u_macro/rclk``, 316.7, 349.2, 381.8, 104.7
   ``u_accum3/g_lane[3].u_lane.u_word_b.u_macro/wclk``, 317.5, 350.1, 382.8, 105.7
   ``u_stats.u_prior_ram.u_macro/clk``, 296.0, 321.2, 346.4, 95.5
   ``u_stats.u_rate_ram.u_macro/clk``, 303.9, 329.8, 355.8, 87.6
   ``u_stats.u_result_ram.u_macro/clk``, 295.0, 319.5, 344.0, 96.5

The latest sink is 391.5 ps late, within 600 ps, but the window is
114.4 ps, over its limit of 100 ps. The latest sink is a falling-edge
write-data register of lane 0's word A in ``u_accum1`` (``wdata[57]``) and
the earliest a register of the statistics pipeline
(``u_stats.point_word[37]``). Each partition spans 80.5 to 80.7 ps on its
own. Against every sink the partitions' memory clock pins see 101.2 to
112.6 ps, the most at ``u_accum1/g_lane[0].u_lane.u_word_b.u_macro/wclk``,
and the top's memory clock pins 87.6 to 96.5 ps. The memories have a
typical model only, so the figures at their pins are estimates.
