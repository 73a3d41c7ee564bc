Integration notes
=================

``pmon`` is delivered as one hard block in ASAP7. In release 1.1 its die is 267.462 by
205.740 um (55,028 um2, 1.300:1). It contains four copies of the hardened
partition ``pmon_accum`` in a row along the south edge and 35 memories, the
32 ``fakeregfile_64x64`` of the partitions and three ``fakeram7`` memories
at the top. It takes the 16 symbol lanes of the decision stage on its west
edge, gives the two rates and the register port on its north edge, and has
its test pins on the east edge. Signals route on M1 to M7, and M8 and M9
carry only the block's power grid.

The RTL of this checkout carries three changes to release 1.1. The
register bridge acknowledges a read on ``xrdy`` as sampled one ``reg_clk``
edge after the capture, both passes of a pair follow one sample of
``hold``, and the window count's reset is the last gate before its
registers, so that a four-state netlist simulation reads ``WINDOW_COUNT``
known after reset. Its latest layout, run clean-12, is not signed off
(README, section Open). Its die is 267.46 by 205.74 um (55,028 um2,
1.300:1). The sign-off command passes at both levels, and the clock window
with OCV across both levels is 89.2 ps. Flat hold at FF misses by 2.2 ps on
13 symbol-bus hops into the partitions. The top's ECO stage of that layout
slows the two buffers between the ``clk`` port and the top's first fork,
so the top's registers are clocked about 9 ps later than in run clean-11's
flow. The rest of these notes gives release 1.1, whose figures were not
measured again.

The final layout of release 1.1 is that of run clean-3. ``make signoff`` built the
partition and the top from an empty build folder up to the top's routed
hold ECO; after a change of the top's two ECO stages it ran again in the
same folder, where every earlier stage was current, and rebuilt the top
from its ECO stage. The partition is the same as in run clean-2, and so
are the top's floorplan, placement and clock tree up to its global route;
tables below that name run clean-2 for these hold for run clean-3 too. It is
closed against the clock that the top's trunk brings to its pin; the top's
ECO stage turns that trunk below its root into inverters, and the trunk's
nets are routed on planned guides on M6 and M5. In run clean-3 flat timing
across both levels is met at SS and FF in both modes: setup +0.6 ps at SS,
hold +4.4 ps at FF in the ``func`` mode and +8.4 ps in the ``shift`` mode.
The clock window with OCV across both levels is 82.4 ps against its limit
of 100 ps (section Clocks).

In run clean-3 the sign-off command gives ``SIGNOFF PASS`` at both levels.
The release run of the sign-off command (``signoff run --release``) passes
at both levels on this build.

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
     - partition, run clean-3
     - top, run clean-3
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
on both reports. The block draws 236.4 mW at TT in the workload test
(sign-off of run clean-3, an estimate), of which 225.6 mW is counted in the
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
both levels (run clean-3) gives the figures below at SS.
Insertion delay and skew per partition and per memory clock pin are listed
in the section Clock report.

.. list-table:: ``clk`` at SS, flat (run clean-3)
   :header-rows: 1

   * - measure
     - limit
     - measured
     - result
   * - latest late arrival
     - 600 ps
     - 357.3 ps, a top capture register (``capture_err_q[152]``)
     - met
   * - window with OCV
     - 100 ps
     - 82.4 ps, 274.9 ps early to 357.3 ps late
     - met
   * - partition ``clk`` pins
     - 5 ps, nominal spread
     - 164.5 to 164.7 ps
     - met
   * - each partition copy from its ``clk`` pin
     - 25 ps, nominal spread
     - 13.4 ps
     - met
   * - top's own sinks, nominal
     - 
     - 298.2 to 330.8 ps
     - 

In run clean-2 the window was 114.4 ps, because the global router had
sent the trunk's root net round on M4 and the partition pins came at
196.9 to 197.3 ps; the trunk is now routed on planned guides (run records,
"Routing of the partitions' clock trunk").

The clock at each partition pin, its transition and the delay of its
falling edge, is held to the partition budgets (section Clock at the pin)
at SS and FF by the top's clock report, which sees the pin, and by the flat
one, in which the first load inside each copy stands for the pin. The flat
report judges the transition at SS only, against the same first load in the
partition's own report. At the pins (run clean-3) the rising transition is
29.6 to 33.4 ps at SS and 21.0 to 22.1 ps at FF, and the falling edge comes
1.9 to 2.2 ps after the rising one at SS and 1.7 to 2.5 ps at FF, inside
the budget. Flat at FF the first loads of ``u_accum0`` and ``u_accum1`` see
the falling edge 1.5 ps late, under the lower bound that the flat report
takes from the pin's budget, and this stands open in the list of pending
misses. The falling-edge registers of a partition clock that much earlier
than the budget assumed; flat timing at FF, which times them as they are,
is met.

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
and on the synthesized and final netlists, in the sign-off runs of clean-3
at both levels. The removal of ``rst_n`` at the synchronizer has 959.6 ps
of recovery slack at SS in run clean-2 (not read again in run clean-3).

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
run clean-3.

Each of the top's chains ends on a flop with a synchronous reset, so every
``scan_out`` bit is known after reset in the ``func`` mode. ``scan_out[15]``,
the end of the ``reg_clk`` chain, is known once ``reg_rst_n`` has passed
its synchronizer, and the other bits once ``rst_n`` has. The four-state
simulation (``scripts/xcheck.py``) passes on the RTL in run clean-3. In
its long form of 15,020 ``clk`` cycles it passes on the final netlists of
run clean-3 (3,252 s) as of run clean-1, in which the first ``rate_valid``
comes at cycle 14,387.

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
of the top and all 17 on that of the partition (run clean-3), among them the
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
       Sign-off of run clean-3 finds no LVS short or open at either level
       and passes its DRC check at both levels (in the partition, beyond
       the rules that stock blocks break too).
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
310.0 ps at SS and 207.6 ps at FF (``make handoff`` of run clean-3), so a
number taken at SS would leave the hold checks of the symbol bus about
102 ps optimistic at FF.

The chip times a level on its own by reading, for each corner, the kit's
Liberty, the memories' Liberty and at the top the partition's view of that
corner (``pmon_accum_SS.lib``, ``pmon_accum_FF.lib``), then the level's
netlist, its SPEF and the SDC of the mode. Both corners may be loaded in
one session. The files set every clock propagated and serve the routed
block with its clock tree. The top's reference pins belong to the top's own
registers and resolve in the same way when the partitions are linked flat
from ``pmon.v``.

.. list-table:: Reference pins of the port delays (run clean-3)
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
     - ``ring_snr_x[146]$_SDFFE_PN0P_/CLK``
     - 310.0 ps
     - 310.0 ps
     - 207.7 ps
     - 207.6 ps
   * - ``pmon`` ``shift``, ``clk``
     - ``drain_sum_i[69]$_SDFF_PN0_/CLK``
     - 312.3 ps
     - 312.9 ps
     - 211.8 ps
     - 211.2 ps
   * - ``pmon``, both modes, ``reg_clk``
     - ``u_reg_front.read_capture[24]$_SDFFE_PN0P_/CLK``
     - 90.1 ps
     - 90.1 ps
     - 58.5 ps
     - 58.3 ps

The helper picks a different register with SS alone, with FF alone and with
both corners loaded, because no register lies exactly at the mean at both
corners. The files take the pin chosen with both corners, as the flow's own
sessions load them. The sign-off command times one corner a session and
counts from the register nearest the mean of that corner. Its port figures
can therefore differ from those of the hand-off files by the written pin's
distance from the mean, at most 1.2 ps in run clean-3.

``make handoff`` checks the written files with
``scripts/check_handoff_sdc.py``. It reads only the hand-off views and the
kit's Liberty, with SS and FF loaded together and the partitions as their
views at the top, and times each level and mode twice in OpenSTA, with the
flow's constraints through the helper and with the written ones. Every port,
every port group and the level as a whole must give the same worst setup
and hold slack at both corners, to 0.1 ps. The check fails on a difference,
on a port of a group without a ``-min`` and a ``-max`` delay, on a delay
without a reference pin, on a line that is not plain SDC and on a missing
view. In ``make handoff`` on the final databases of run clean-3 both sets
of constraints give the figures below, identical in every row and at every
one of the 280 and 603 ports. The rows ``every endpoint`` give the level as
a whole, with the partitions as their views at the top.

.. csv-table:: Worst slack of the partition's port groups in ps, flow and hand-off constraints alike (run clean-3)
   :header: "mode", "group", "setup at SS", "hold at SS", "setup at FF", "hold at FF"

   ``func``, hop inputs, 229.3, 41.0, 332.3, 30.9
   ``func``, drain outputs, 298.8, 146.4, 384.3, 96.8
   ``func``, scan, 303.6, 20.3, 382.0, 19.6
   ``func``, every endpoint, 8.4, 20.3, 221.9, 10.1
   ``shift``, hop inputs, 9230.1, 44.9, 9329.8, 34.7
   ``shift``, drain outputs, 9303.4, 147.4, 9388.4, 96.1
   ``shift``, scan, 9313.4, 24.1, 9384.6, 23.4
   ``shift``, every endpoint, 4512.6, 24.1, 4721.9, 10.1

.. csv-table:: Worst slack of the top's port groups in ps, flow and hand-off constraints alike (run clean-3)
   :header: "mode", "group", "setup at SS", "hold at SS", "setup at FF", "hold at FF"

   ``func``, symbol bus, 197.6, 49.5, 357.2, 7.4
   ``func``, rates, 142.9, 145.8, 286.0, 71.1
   ``func``, register port, 5001.5, 45.7, 5228.4, 12.4
   ``func``, scan, 77.8, 11.9, 273.1, 3.0
   ``func``, every endpoint, 0.6, 11.9, 225.5, 3.0
   ``shift``, symbol bus, 9196.7, 53.3, 9353.7, 12.1
   ``shift``, rates, 9187.9, 181.1, 9311.0, 83.0
   ``shift``, register port, 5001.5, 45.7, 5228.4, 12.4
   ``shift``, scan, 9084.5, 27.4, 9275.8, 11.5
   ``shift``, every endpoint, 737.4, 24.9, 878.1, 8.4

The top with the partitions as their views meets hold at FF by 3.0 ps
here (2.9 ps in sign-off, which times one corner a session). Flat, with
the parasitics of both levels, hold at FF is met by 4.4 ps.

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

.. list-table:: Instances on both supplies, and port bits with ``VDD`` and ``VSS`` (run clean-3)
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
     - 56,390
     - 1,999
     - 212,014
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

Flat at FF the first loads inside ``u_accum0`` and ``u_accum1`` see the
falling edge of ``clk`` 1.5 ps after the rising one, under the lower bound
of the pin budget as the flat clock report applies it there (section
Clocks). At the pins themselves the top's report gives 1.7 to 2.5 ps at
FF, inside the budget, and flat timing at FF is met.

The top meets setup by 0.6 ps at SS, on one path inside the statistics
block whose cells are all of the super-low threshold voltage.

The memories have only typical models and no layout, so the figures that
rest on them stay estimates until the chip's own memories replace them.

Clock report
------------

The tables give the insertion delay and skew of ``clk`` for each partition
copy and each memory clock pin, from ``scripts/clock_report.tcl`` at the
flat level (``make clock-report``, and the step ``clock-flat`` of
``make signoff``) on the final layout of run clean-3. Both levels are
linked flat, each with its own SPEF, and timed at SS with 5% OCV. Delays
are in ps from the clock edge at the ``clk`` pin. The earliest figure is an
early arrival, the latest a late arrival and the mean is nominal. Skew is
the latest late arrival less the earliest early arrival, taken over the
row's own sinks and over the row against every sink of ``clk``. Its value
on the row of every sink is the window that is judged against 100 ps.

.. csv-table::
   :header: "sinks", "count", "earliest", "mean", "latest", "skew within", "skew against all"

   ``u_accum0``, "2,151", 282.2, 317.3, 352.8, 70.6, 77.9
   ``u_accum1``, "2,151", 282.3, 317.4, 352.9, 70.6, 77.9
   ``u_accum2``, "2,151", 282.8, 317.5, 352.4, 69.7, 77.5
   ``u_accum3``, "2,151", 283.3, 318.0, 352.9, 69.6, 77.9
   "top's own sinks", "7,953", 274.9, 310.1, 357.3, 82.4, 82.4
   "every sink", "16,557", 274.9, 313.9, 357.3, 82.4, 82.4

Each partition memory has a read and a write clock pin (``rclk``,
``wclk``), and each top memory one clock pin.

.. csv-table::
   :header: "memory clock pin", "earliest", "nominal", "latest", "skew against all"

   ``u_accum0/g_lane[0].u_lane.u_word_a.u_macro/rclk``, 292.5, 320.4, 348.4, 73.4
   ``u_accum0/g_lane[0].u_lane.u_word_a.u_macro/wclk``, 292.5, 320.5, 348.4, 73.5
   ``u_accum0/g_lane[0].u_lane.u_word_b.u_macro/rclk``, 295.0, 323.6, 352.1, 77.2
   ``u_accum0/g_lane[0].u_lane.u_word_b.u_macro/wclk``, 295.6, 324.2, 352.8, 77.9
   ``u_accum0/g_lane[1].u_lane.u_word_a.u_macro/rclk``, 292.5, 319.9, 347.3, 72.3
   ``u_accum0/g_lane[1].u_lane.u_word_a.u_macro/wclk``, 292.4, 319.8, 347.2, 72.3
   ``u_accum0/g_lane[1].u_lane.u_word_b.u_macro/rclk``, 289.1, 316.8, 344.4, 69.5
   ``u_accum0/g_lane[1].u_lane.u_word_b.u_macro/wclk``, 290.0, 317.7, 345.3, 70.4
   ``u_accum0/g_lane[2].u_lane.u_word_a.u_macro/rclk``, 287.1, 314.5, 341.8, 70.2
   ``u_accum0/g_lane[2].u_lane.u_word_a.u_macro/wclk``, 288.0, 315.4, 342.8, 69.3
   ``u_accum0/g_lane[2].u_lane.u_word_b.u_macro/rclk``, 287.1, 315.0, 343.0, 70.3
   ``u_accum0/g_lane[2].u_lane.u_word_b.u_macro/wclk``, 286.2, 314.1, 342.1, 71.1
   ``u_accum0/g_lane[3].u_lane.u_word_a.u_macro/rclk``, 292.2, 320.1, 348.1, 73.1
   ``u_accum0/g_lane[3].u_lane.u_word_a.u_macro/wclk``, 293.0, 321.0, 349.0, 74.0
   ``u_accum0/g_lane[3].u_lane.u_word_b.u_macro/rclk``, 288.3, 316.7, 345.1, 70.2
   ``u_accum0/g_lane[3].u_lane.u_word_b.u_macro/wclk``, 289.2, 317.6, 346.1, 71.2
   ``u_accum1/g_lane[0].u_lane.u_word_a.u_macro/rclk``, 292.6, 320.5, 348.4, 73.5
   ``u_accum1/g_lane[0].u_lane.u_word_a.u_macro/wclk``, 292.6, 320.6, 348.5, 73.6
   ``u_accum1/g_lane[0].u_lane.u_word_b.u_macro/rclk``, 295.1, 323.6, 352.2, 77.3
   ``u_accum1/g_lane[0].u_lane.u_word_b.u_macro/wclk``, 295.6, 324.3, 352.9, 77.9
   ``u_accum1/g_lane[1].u_lane.u_word_a.u_macro/rclk``, 292.6, 320.0, 347.3, 72.4
   ``u_accum1/g_lane[1].u_lane.u_word_a.u_macro/wclk``, 292.5, 319.9, 347.3, 72.3
   ``u_accum1/g_lane[1].u_lane.u_word_b.u_macro/rclk``, 289.2, 316.8, 344.5, 69.5
   ``u_accum1/g_lane[1].u_lane.u_word_b.u_macro/wclk``, 290.1, 317.8, 345.4, 70.5
   ``u_accum1/g_lane[2].u_lane.u_word_a.u_macro/rclk``, 287.2, 314.6, 341.9, 70.1
   ``u_accum1/g_lane[2].u_lane.u_word_a.u_macro/wclk``, 288.1, 315.5, 342.9, 69.2
   ``u_accum1/g_lane[2].u_lane.u_word_b.u_macro/rclk``, 287.1, 315.1, 343.1, 70.2
   ``u_accum1/g_lane[2].u_lane.u_word_b.u_macro/wclk``, 286.3, 314.2, 342.1, 71.0
   ``u_accum1/g_lane[3].u_lane.u_word_a.u_macro/rclk``, 292.3, 320.2, 348.1, 73.2
   ``u_accum1/g_lane[3].u_lane.u_word_a.u_macro/wclk``, 293.1, 321.1, 349.0, 74.1
   ``u_accum1/g_lane[3].u_lane.u_word_b.u_macro/rclk``, 288.4, 316.8, 345.2, 70.3
   ``u_accum1/g_lane[3].u_lane.u_word_b.u_macro/wclk``, 289.3, 317.7, 346.2, 71.2
   ``u_accum2/g_lane[0].u_lane.u_word_a.u_macro/rclk``, 293.1, 320.5, 348.0, 73.1
   ``u_accum2/g_lane[0].u_lane.u_word_a.u_macro/wclk``, 293.2, 320.6, 348.1, 73.2
   ``u_accum2/g_lane[0].u_lane.u_word_b.u_macro/rclk``, 295.6, 323.7, 351.8, 76.9
   ``u_accum2/g_lane[0].u_lane.u_word_b.u_macro/wclk``, 296.2, 324.3, 352.4, 77.5
   ``u_accum2/g_lane[1].u_lane.u_word_a.u_macro/rclk``, 293.1, 320.0, 346.9, 72.0
   ``u_accum2/g_lane[1].u_lane.u_word_a.u_macro/wclk``, 293.0, 319.9, 346.8, 71.9
   ``u_accum2/g_lane[1].u_lane.u_word_b.u_macro/rclk``, 289.8, 316.9, 344.0, 69.1
   ``u_accum2/g_lane[1].u_lane.u_word_b.u_macro/wclk``, 290.6, 317.8, 345.0, 70.1
   ``u_accum2/g_lane[2].u_lane.u_word_a.u_macro/rclk``, 287.8, 314.6, 341.5, 69.6
   ``u_accum2/g_lane[2].u_lane.u_word_a.u_macro/wclk``, 288.6, 315.5, 342.4, 68.7
   ``u_accum2/g_lane[2].u_lane.u_word_b.u_macro/rclk``, 287.7, 315.2, 342.7, 69.6
   ``u_accum2/g_lane[2].u_lane.u_word_b.u_macro/wclk``, 286.8, 314.3, 341.7, 70.5
   ``u_accum2/g_lane[3].u_lane.u_word_a.u_macro/rclk``, 292.8, 320.2, 347.7, 72.8
   ``u_accum2/g_lane[3].u_lane.u_word_a.u_macro/wclk``, 293.6, 321.1, 348.6, 73.7
   ``u_accum2/g_lane[3].u_lane.u_word_b.u_macro/rclk``, 289.0, 316.9, 344.8, 69.9
   ``u_accum2/g_lane[3].u_lane.u_word_b.u_macro/wclk``, 289.8, 317.8, 345.7, 70.8
   ``u_accum3/g_lane[0].u_lane.u_word_a.u_macro/rclk``, 293.6, 321.0, 348.4, 73.5
   ``u_accum3/g_lane[0].u_lane.u_word_a.u_macro/wclk``, 293.7, 321.1, 348.5, 73.6
   ``u_accum3/g_lane[0].u_lane.u_word_b.u_macro/rclk``, 296.1, 324.2, 352.2, 77.3
   ``u_accum3/g_lane[0].u_lane.u_word_b.u_macro/wclk``, 296.7, 324.8, 352.9, 77.9
   ``u_accum3/g_lane[1].u_lane.u_word_a.u_macro/rclk``, 293.6, 320.5, 347.3, 72.4
   ``u_accum3/g_lane[1].u_lane.u_word_a.u_macro/wclk``, 293.6, 320.4, 347.2, 72.3
   ``u_accum3/g_lane[1].u_lane.u_word_b.u_macro/rclk``, 290.3, 317.4, 344.4, 69.5
   ``u_accum3/g_lane[1].u_lane.u_word_b.u_macro/wclk``, 291.2, 318.3, 345.4, 70.5
   ``u_accum3/g_lane[2].u_lane.u_word_a.u_macro/rclk``, 288.3, 315.1, 341.9, 69.0
   ``u_accum3/g_lane[2].u_lane.u_word_a.u_macro/wclk``, 289.2, 316.0, 342.9, 68.1
   ``u_accum3/g_lane[2].u_lane.u_word_b.u_macro/rclk``, 288.2, 315.7, 343.1, 69.1
   ``u_accum3/g_lane[2].u_lane.u_word_b.u_macro/wclk``, 287.4, 314.7, 342.1, 69.9
   ``u_accum3/g_lane[3].u_lane.u_word_a.u_macro/rclk``, 293.4, 320.7, 348.1, 73.2
   ``u_accum3/g_lane[3].u_lane.u_word_a.u_macro/wclk``, 294.2, 321.6, 349.0, 74.1
   ``u_accum3/g_lane[3].u_lane.u_word_b.u_macro/rclk``, 289.5, 317.4, 345.2, 70.3
   ``u_accum3/g_lane[3].u_lane.u_word_b.u_macro/wclk``, 290.4, 318.3, 346.2, 71.2
   ``u_stats.u_prior_ram.u_macro/clk``, 287.3, 311.1, 335.0, 70.1
   ``u_stats.u_rate_ram.u_macro/clk``, 284.0, 307.5, 331.0, 73.3
   ``u_stats.u_result_ram.u_macro/clk``, 285.7, 308.9, 332.2, 71.6

The latest sink is 391.5 ps late, within 600 ps, but the window is
114.4 ps, over its limit of 100 ps. The latest sink is a falling-edge
write-data register of lane 0's word A in ``u_accum1`` (``wdata[57]``) and
the earliest a register of the statistics pipeline
(``u_stats.point_word[37]``). Each partition spans 80.5 to 80.7 ps on its
own. Against every sink the partitions' memory clock pins see 101.2 to
112.6 ps, the most at ``u_accum1/g_lane[0].u_lane.u_word_b.u_macro/wclk``,
and the top's memory clock pins 87.6 to 96.5 ps. The memories have a
typical model only, so the figures at their pins are estimates.
