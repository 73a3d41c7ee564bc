Routing of the mended top (runs clean-4 to clean-6)
===================================================

Run clean-4 is ``make signoff`` from an empty build folder at commit
66e437a, the first build of the RTL with the register bridge and ``hold``
mends (runs/bridge-hold-mends.rst). It did not reach a routed top.

Partition and RTL checks
------------------------

The partition's RTL did not change, and its build gave the figures of run
clean-3 to the digit (setup +8.4 ps, hold +10.1 ps, 0 router violations).
The steps that need no top layout ran and passed:

.. code-block:: text

   SIGNOFF PASS pmon_accum: 27 passed; not applicable: lock, frozen, antenna, rebuilt, levels, goals, faults
   PASS skew window with OCV: 39.5 ps against 100 ps (late 184.8 ps at g_lane[0].u_lane.u_word_a.wdata[57]$_SDFF_NP0_/CLK, ...)
   bench-synth: every bench run, three seeds, on the synthesized netlists of both levels (447 s)
   scan-pmon_accum, floorplan-pmon_accum, xcheck (RTL), bench-reg_front: pass

The top's sign-off in the same run failed for want of a layout, but its
checks of the RTL passed: bench 16 of 16 items, coverage 99.91% of lines
and 99.78% of branches, mutants 28 of 30 caught and 17 of 20 of control.

Global route
------------

The top's clock tree stage ended with setup -20.6 ps at SS on one symbol
capture register (``capture_point[52]``) and hold +9.7 ps. Its global
route then stopped:

.. code-block:: text

   M4              629956        187049           29.69%             1 /  0 /  1
   M6              404402        104075           25.74%             2 /  0 / 26
   Total          3475587        747015           21.49%             3 /  0 / 27
   [WARNING GRT-0704] Try reduce the layer adjustment from 25% to 22%
   [ERROR GRT-0116] Global routing finished with congestion.

Every overflow lies in the north-west corner, around (8.6, 204.1) um, on
the nets of the symbol bus's input buffers and of the hold buffers on their
paths (``input7057`` to ``input7375``, ``hold8522`` to ``hold14173``). The
capture registers there are clocked about 300 ps after the ``clk`` port,
while the bus's minimum input delay is zero, so every one of the 417 input
bits carries a chain of hold buffers, and the corner holds them beside the
input buffers. Release 1.1 (run clean-3) had the same structure and routed
without overflow, so the corner was close to its capacity before.

Three ways were tried on the clock tree database of this run:

.. list-table::
   :header-rows: 1

   * - change
     - global route
     - outcome
   * - a 15% reserve over the corner only (``set_global_routing_region_adjustment``), on a copy
     - 2,365 overflows; the region setting reduces the layer's capacity further instead of restoring it
     - not used
   * - a 22% reserve on M2 to M7, as the router suggested (commit f136308)
     - no overflow; stage setup +5.4 ps, hold +12.0 ps, 1,332 hold buffers, 14 minutes
     - detailed routing did not converge: 20,897 violations after the first pass, 1,990 after the fifth, 454 after the twelfth, then 247, 232, 213, 710 and 279, about five minutes a pass on ten threads; stopped after 17 passes (clean-3: 57 after the fourth)
   * - the 25% reserve, with the global route allowed to end congested (commit 69bef40)
     - 27 overflows; setup repair to +4.0 ps
     - hold repair stalls: every hold buffer makes the parasitics estimate route its nets again through the congested router, and its first pass over 1,381 endpoints had not ended after 33 minutes in a copy, or after 23 minutes in the run itself, when each was stopped

The stalled hold repair, as gdb showed it:

.. code-block:: text

   #1  grt::Graph2D::updateCongestionHistory(int, int, bool, int&) ()
   #2  grt::FastRouteCore::run() ()
   #4  grt::GlobalRouter::updateDirtyRoutes(bool) ()
   #5  est::EstimateParasitics::updateParasitics() ()
   #6  rsz::RepairHold::makeHoldDelay(...)

Cell density per 10 um tile of the clock tree database shows the cause,
the corner's hold buffers rather than the reserve:

.. list-table::
   :header-rows: 1

   * - tile (x, y in um)
     - cells
     - of them hold buffers
     - cell area
   * - 0-10, 180-190
     - 567
     - 300
     - 64%
   * - 10-20, 170-180
     - 731
     - 310
     - 83%
   * - 10-20, 180-190
     - 876
     - 460
     - 90%
   * - 10-20, 190-200
     - 714
     - 267
     - 76%
   * - 20-30, 180-190
     - 388
     - 15
     - 54%

Corner padding
--------------

The hold buffers within 20 um of the west edge above y = 160 um now take
one site of padding on each side when the clock tree and global route
stages legalize them (commit 7aacccc). Run corner-pad-1 took a copy of
this run's placed database through those two stages:

.. code-block:: text

   place: 2387 hold buffers in the north-west corner padded
   cts.rpt:           setup_wns_ps -43.3  setup_tns_ps -213.7  hold_wns_ps 9.7
   capture_err_q[42]$_SDFF_PN0_/D (SDFHx1_ASAP7_75t_L) 1793.08 1836.37  -43.28 (VIOLATED)
   M4              629956        184301           29.26%             0 /  0 /  0
   M6              404402        106667           26.38%             0 /  0 /  0
   Total          3475587        752469           21.65%             0 /  0 /  0
   hold: global_route inserted 1374 hold cells, listed in b/pmon/reports/global_route_hold_cells.txt
   global_route.rpt:  setup_wns_ps 5.0  setup_tns_ps 0.0  hold_wns_ps 11.3  cells 57935

The copy printed its count under the word "place"; the committed stages
print it under "hold".

The global route keeps the 25% reserve without overflow. The clock tree
stage's setup on the input capture registers is 22.7 ps worse, because the
spread buffers lengthen those paths, and the global route stage's repair
recovers it.

The detailed route of run corner-pad-1 (five threads) did not clear the
corner. After each pass:

.. code-block:: text

   22115, 6474, 5455, 2397, 1986, 1708, 1488, 1313, 1049

After the third pass 2,378 of the 2,397 markers, and after the eighth all
1,049, lay within 22 um of the west edge above y = 150 um. It was stopped
there. Run clean-5, ``make signoff`` from an empty build folder at commit
fe146b5, had built the same partition and the same top to its detailed
route, and was stopped too.

West end of the strip kept free
-------------------------------

The corner's cells after the global route of run corner-pad-1 show what
was left there besides the hold buffers. In the three 5 by 10 um tiles
from x = 5 to 20 um at y = 170 to 200 um, about 1,000 of the cells other
than hold and input buffers were logic of the statistics pipeline (the
fan-in of ``u_stats.u_point_stats.numerator_rows`` and
``square_i_carry_q``), beside 156 symbol capture registers, and the tiles
were filled to 75 to 85%.
Global placement had put that logic into the corner before any hold
buffer existed.

The top's placement now keeps the strip's west 12 um, from the hop
registers' band to the core's top edge, free during global placement, by
a placement blockage that is removed before the port buffers are placed
(commit dfa4b64). Run west-reserve-1 took a copy of run clean-5's
floorplan through placement, clock tree and global route, and run clean-6
(``make signoff`` from an empty build folder at dfa4b64) gave the same
figures to the digit at each of those stages:

.. code-block:: text

   place: west end kept free from 156.870 to 204.930 um during global placement
   hold: cts inserted 5910 hold cells, listed in build/pmon/reports/cts_hold_cells.txt
   hold: 1541 buffers in the north-west corner padded
   hold: global_route inserted 2784 hold cells, listed in build/pmon/reports/global_route_hold_cells.txt
   Total          3475799        704990           20.28%             0 /  0 /  0
   route: 0 violations

.. list-table::
   :header-rows: 1

   * - figure
     - clean-4 / corner-pad-1 (padding only)
     - clean-6 (reserve and padding)
   * - fullest 5 by 10 um tile within 20 um of the west edge above y = 160 um, after global route
     - 85% (corner-pad-1)
     - 43% inside the reserve, 76% just east of its edge
   * - clock tree stage setup, hold
     - -20.6 / -43.3 ps, +9.7 ps
     - +10.1 ps, +9.7 ps
   * - hold cells, clock tree and global route
     - 6,790 and 1,374 (corner-pad-1)
     - 5,910 and 2,784
   * - global route
     - 27 overflows / none, 21.65% used
     - none, 20.28% used
   * - global route stage setup, hold
     - +5.0 ps, +11.3 ps (corner-pad-1)
     - +5.1 ps, +12.0 ps
   * - detailed route, markers after each pass
     - 22,115 ... 1,049 after eight passes, stopped
     - 17,543, 1,909, 1,292, 44, 3, 2, 2, 0 (37 min on ten threads)

The stage report after detailed routing reads hold -8.7 ps on the
placement estimate of the wires; the top's ECO stage repairs hold on the
extracted parasitics.

The rest of run clean-6 did not close. The top's ECO route ended with 330
violations after 4,371 s (293 of them metal spacing, 306 on M1 and M2,
the most frequent pairs being the supply rails against the ``clknet_0``
nets of ``u_stats.u_ring_weight``'s ring clocks), and the project's checks of that
run failed on the clock and on flat timing:

.. code-block:: text

   eco route: 27 cells inserted, 63 nets rerouted, 330 violations, 4371 s
   FAIL skew window with OCV: 169.3 ps against 100 ps (late 705.9 ps at close_y$_SDFF_PN0_/CLK, early 536.6 ps at mem_wdata[27]$_SDFFE_PN0P_/CLK)
   FAIL insertion delay: 16557 sinks over 600 ps, latest 731.5 ps late at u_accum2/g_lane[0].u_lane.u_word_a.wdata[57]$_SDFF_NP0_/CLK
   FAIL u_accum3 clk pin falling edge at FF: 7.5 ps after the rising one against 4.0 +-2.5 ps
   flat timing: FAIL, negative slack in func SS, func FF
   signoff: 12 passed, 7 failed

The insertion delay is about 370 ps longer than release 1.1's (357.3 ps),
and its cause was not found in this run. The top's ECO stage also printed
a worst setup slack of -3,231.2 ps after its swaps, while a new timer
session on the same database and parasitics read +5.2 ps; that report was
not explained either. The mended design is not signed off.

The flow's global route stage is the one of release 1.1 (commit e134ab4),
with the padding, and stops with GRT-0116 on any overflow. The tries stay
in the history at commits f136308 (22% reserve) and 69bef40 (congested
global route).
