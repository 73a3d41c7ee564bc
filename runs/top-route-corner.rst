Routing of the mended top (runs clean-4 to clean-7)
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

The insertion delay is about 370 ps longer than release 1.1's (357.3 ps);
its cause was found afterwards (section "Root balance of the clock tree"). The top's ECO stage also printed
a worst setup slack of -3,231.2 ps after its swaps, while a new timer
session on the same database and parasitics read +5.2 ps; that report was
not explained either. The mended design is not signed off.

The flow's global route stage is the one of release 1.1 (commit e134ab4),
with the padding, and stops with GRT-0116 on any overflow. The tries stay
in the history at commits f136308 (22% reserve) and 69bef40 (congested
global route).

Root balance of the clock tree
------------------------------

The top's clock tree stage puts buffers at the ``clk`` port, in front of
the top's registers or in front of the partitions' trunk, until the mean
late arrival of the two sides meets within 8 ps. Once a buffer stood in
front of the trunk's root, every later buffer meant for the top's side
went in front of all other loads of the port, and that buffer was one of
them: both sides grew by the same delay, and the loop ran to its 20
buffers a call. The clock tree stage of run clean-6 shows it:

.. code-block:: text

   clock: top sinks 328.5 ps, partition sinks 376.7 ps (149.8 inside)
   clock: 22 balance buffers, top sinks 646.2 ps, partition sinks 654.7 ps
   clock: u_accum0/clk late arrival 505.6 ps

(run clean-4: 40 buffers and 971.8 ps). The chain of about 22 buffers
between the port and both trees gave the flat insertion delay of 731.5 ps,
and its rise and fall delays, added up, brought the falling edge to the
partitions' pins 42 ps after the rising one at SS. Since commit 81edf16 the
partitions' side is found by walking back from its root, the early side is
chosen once, and the loop stops when the sides meet within 8 ps or cross,
taking out again a last buffer that left them further apart.

Run clean-7 is ``make signoff THREADS=10`` in a copy of run clean-6's build
folder, started at that commit. The partition and the top up to its
placement were current by their content keys; the top was rebuilt from its
clock tree stage:

.. code-block:: text

   clock: top sinks 328.5 ps, partition sinks 376.7 ps (149.8 inside)
   clock: balance buffer clock_balance_0 before the top, top sinks 306.1 ps, partition sinks 330.6 ps
   clock: balance buffer clock_balance_1 before the top, top sinks 324.4 ps, partition sinks 331.6 ps
   clock: balance buffer clock_balance_2 before the top, top sinks 341.2 ps, partition sinks 332.5 ps
   clock: clock_balance_2 taken out again, it overshot; top sinks 323.2 ps, partition sinks 331.6 ps
   clock: tree held, 7953 sinks from 316.0 to 348.3 ps late at the slow corner, spread 32.3 ps
   clock: u_accum0/clk late arrival 182.1 ps

(The stage's count of "balance buffers" also counts the leaf balancing's
buffers; two stand at the root.)

.. list-table::
   :header-rows: 1

   * - figure
     - clean-6
     - clean-7
   * - partition clock pin, late arrival after the tree
     - 505.6 ps
     - 182.1 ps
   * - top sinks after leaf balancing, SS, late
     - 620.1 to 699.9 ps, spread 79.8 ps
     - 316.0 to 348.3 ps, spread 32.3 ps
   * - hold cells, clock tree and global route stages
     - 5,910 and 2,784
     - 5,053 and 2,385
   * - global route
     - no overflow, 20.28% used; setup +5.1 ps, hold +12.0 ps
     - no overflow, 20.08% used; setup +5.0 ps, hold +12.0 ps
   * - detailed route, markers after each pass
     - 17,543 ... 0 after eight passes
     - 15,610, 1,843, 1,208, 28, 4, 4, 0
   * - ECO stage (swaps), setup and hold
     - setup printed as -3,231.2 ps (+5.2 ps in a new session)
     - setup +8.7 ps, hold +1.8 ps; no hold pass needed

ECO route attempts
------------------

The ECO route of run clean-6 stopped three times on a pin without an
access point (DRT-1231). The logs of the attempts show that each stopped
attempt left its partial wiring in the session's database: attempt 1
started from 61 violations, attempt 2 from 196 and attempt 3 from 330, and
attempt 3 ended on those 330 after 64 passes. Since commit dadcaa6 each
attempt is an openroad of its own on the edited, unrouted database, and
after a stop the stage destroys the named nets' wires in its own session,
which never routes, and writes the database again. Run eco-retry-1 took
run clean-6's ECO database through the changed stage on five threads: the
second attempt started from 0 violations (where clean-6's had started from
61) and was down to 138 after two passes when it stopped on a second pin
(``u_stats.frozen_noise[136]$_DFF_P_/D``, as in clean-6's second attempt);
it was ended there, since run clean-7 needed the memory.

Run clean-7's make was stopped when it reached the ECO route, the checkout
was brought to dadcaa6 and ``make signoff`` started again in the same
folder, where every stage before the ECO route was current:

.. code-block:: text

   eco route: 2 hold endpoints
   eco: net7408 loses its wire, since drain_sum_q\[29\]$_SDFF_PN0_/SE had no access point
   eco: routed in attempt 1, log build/pmon/reports/eco_route_drc_1.log
   eco route: 5 cells inserted, 19 nets rerouted, 0 violations, 1755 s

The project's clock and flat-timing checks of that layout passed (flat
window with OCV 92.9 ps, latest sink 363.8 ps, the partitions' pins'
falling edge 3.7 to 4.9 ps after the rising one at SS and FF; flat setup
+8.7 ps, hold +3.1 ps), but sign-off of the top failed on two counts:

.. code-block:: text

   fail slew/func/SS: 1 pins over; worst _46203_/A1 0.3286 ns (at most 0.32)
   fail slew/func/TT: 83.159 ps (at most 60), u_reg_main.read_select[8]$_SDFF_PN0_/CLK; 2 of 8077 pins over

The second is the same pin as in run clean-6. The leaf
``clknet_leaf_13_clk_regs``, whose buffer stands at x = 33 um among the
symbol capture registers, also clocks ``u_reg_main.read_select[8]`` and
``[29]`` at x = 130 um, about 100 um away; they stand so already in the
clock tree stage's database, and how they came to that leaf was not
traced. The first is a load at the end of a 135 um net from a ``BUFx5``,
which read under the limit on the detailed route's parasitics, from which
the ECO route picks its slew loads, and 328.6 ps on the final extraction,
in the flow's timer as in sign-off's. Since commit 32ad1d4 the ECO route
moves a register clock pin more than 40 um from its leaf buffer to the
nearest leaf buffer of the same tree (here ``clkbuf_leaf_20_clk_regs``,
3.2 and 5.0 um away), and gives a repeater to every load over 300 ps in
place of 320 ps. ``make signoff`` ran again in the same folder from the
ECO route:

.. code-block:: text

   eco: u_reg_main.read_select\[8\]$_SDFF_PN0_/CLK moves from clkbuf_leaf_13_clk_regs (100.5 um) to clkbuf_leaf_20_clk_regs (3.2 um)
   eco: u_reg_main.read_select\[29\]$_SDFF_PN0_/CLK moves from clkbuf_leaf_13_clk_regs (99.8 um) to clkbuf_leaf_20_clk_regs (5.0 um)
   eco route: 25 cells inserted, 61 nets rerouted, 0 violations, 1503 s

Five of the 23 repeaters stood before scan inputs of the partitions
(``u_accum0/scan_in[0]`` and ``[2]``, ``u_accum1/scan_in[0]``, ``[1]`` and
``[3]``, up to 708.9 ps of slew there, where the partitions' views set no
limit), and the finish stage read hold -8.9 ps at ``u_accum1/scan_in[1]``
(+3.1 ps at the first ECO route): the slow edge had given that path its
hold. The run was stopped after the finish stage, commit 7511d44 leaves
loads on a partition out of the slew margin, and ``make signoff`` ran again
in the same folder from the ECO route (runs/signoff.rst, run clean-7).

