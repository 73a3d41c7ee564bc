Layout with the trunk sized for the pins' arrival (runs clean-11 and clean-12)
==============================================================================

Runs clean-9 and clean-10 laid out the RTL of commit b09b922 and missed
hold at FF on the symbol-bus hops into the partitions and the flat clock
window (runs/window-count-relayout.rst). Commit 1d1542a changed the top's
two ECO stages: the trunk's inverters are sized for the arrival at the four
partition pins as well as for their spread, an endpoint that lacks more
hold delay gets a larger hold buffer where its setup slack allows, and the
inputs of new hold cells are checked for slew on placement estimates.

Run clean-11
------------

Run clean-11 is ``make signoff THREADS=12`` from an empty build folder at
commit 18d2799, whose flow is that of 1d1542a with comments changed
(11411e6). The partition was built first with ``make THREADS=10 gds-accum
views-accum`` in the same folder, and ``make signoff`` found it current by
its content keys. The partition and the top up to its detailed route came
out as in run clean-10: the same clock tree stage (7,953 sinks from 327.2 to
358.4 ps late at SS), and 0 violations after the detailed route. The build
step took 6,684 s.

The ECO stage's trunk sizing:

.. code-block:: text

   clock: partition pins spread 8.2 ps, cost 12.9 ps against a target of 181.4 ps before the sizing
   clock: trunk sizing round 0, 3 inverters changed, cost 10.4 ps
   clock: trunk sizing round 1, 1 inverters changed, cost 10.4 ps
   clock: clock_partition_repeater is INVx8_ASAP7_75t_SL
   clock: clock_partition_east is INVx8_ASAP7_75t_SL
   clock: u_accum0/clk rise 191.3 ps, fall 195.8 ps, transition 31.2 and 28.2 ps after the sizing
   clock: u_accum3/clk rise 189.2 ps, fall 193.4 ps, transition 30.2 and 27.7 ps after the sizing
   clock: partition pins spread 2.4 ps, cost 10.4 ps against a target of 181.4 ps after the sizing

The sizing, one inverter at a time, brought no pin nearer than 10 ps to
the target and left the pins 2 ps earlier than in run clean-10. Sizes of
several inverters changed together were not searched.
The ECO route found 189 hold endpoints (119 got a ``BUFx2``, 63 an
``HB1xp67`` and 7 an ``HB2xp67``), put repeaters before two hold cells'
inputs that the placement estimate found over the slew limit, and routed in
its second attempt (195 cells, 397 nets, 0 violations, 1,609 s). The finish
stage reported setup +7.0 ps at SS and hold +2.6 ps at FF.

The checks of ``make signoff``:

.. code-block:: text

   SIGNOFF PASS pmon_accum: 28 passed; not applicable: frozen, antenna, rebuilt, levels, goals, faults
   FAIL  electrical   13 of 14 items passed, 154 s
           fail pending/*: nothing fails under the pending row pmon:electrical: remove the row
   FAIL  slack        42 of 43 items passed, 156 s
           fail pending/*: nothing fails under the pending row pmon:slack: remove the row
   PASS  record       17 of 17 items passed, 0 s
   SIGNOFF FAIL pmon (not signed off): 28 passed; failed: slack, electrical; not applicable: frozen, antenna, rebuilt, faults
   FAIL skew window with OCV: 103.0 ps against 100 ps (late 378.2 ps at u_accum2/g_lane[0].u_lane.u_word_a.wdata[57]$_SDFF_NP0_/CLK, early 275.3 ps at mem_rdata[56]$_SDFFCE_PN0P_/CLK)
   PASS u_accum3 clk pin transition at SS: rise 42.8 ps, fall 41.2 ps at u_accum3/delaybuf_0_clk/A against 36.3 and 34.8 +-10 ps, the partition's own first load
   func   FF             220.8           0.0                0         -1.9        -12.8              15                  785.7                  -1.9                 0        spef
   flat timing: FAIL, negative slack in func FF, shift FF

The top's setup, hold and slew now pass in sign-off, which failed only on
its two ``signoff/pending`` rows that no longer had anything to cover. The
partition pin clock passes at every copy. Flat hold at FF and the flat
window still fail. The targets, both scan shifts, the bridge bench and the
bench on the synthesized netlists passed.

Cause
-----

The partition inputs of four of the five worst flat hold endpoints were
not among the ECO route's 189. In the top's own timing with the
partitions' FF view they had 10.0 to 10.8 ps of hold at the ECO stage
(``5_3_eco.odb`` with the detailed route's parasitics) and 3.4 to 4.8 ps on
the final database. The trunk's nets are routed again in the ECO route,
since its inverters replace the buffers that the detailed route saw, and
the routed trunk is slower than the ECO stage timed it:

.. list-table::
   :header-rows: 1

   * - hold to ``u_accum3/sym_err_q[16]`` at FF, top with views
     - ECO stage
     - final
   * - ``clock_partition_repeater`` output
     - 51.6 ps
     - 54.8 ps
   * - ``u_accum3/clk``
     - 137.2 ps
     - 143.9 ps
   * - slack
     - +10.0 ps
     - +3.4 ps

Flat timing finds these hops a further 5 ps short, because the partition's
views carry no derate. The flat clock report gives the same picture on the
whole: the top's registers have a nominal mean of 314.3 ps and the
partitions' registers 339.8 ps, 25 ps apart, while the ECO stage had
balanced the top towards 340.5 ps late, the pins' late arrival plus the
view's insertion without a derate, on the old trunk parasitics. The late
derate alone puts 7.7 ps on the 153.4 ps inside the partition.

Fix and run clean-12
--------------------

Commit e171801 puts the late derate on the partitions' insertion in the
ECO stage and slows the buffers between the clock port and the top's first
fork (``clock_balance_1`` and ``clock_balance_0``) by threshold voltage, of
the same outline, until the top's mean late arrival reaches the
partitions' registers. On run clean-11's final database these two buffers
move every top sink by up to 22.7 ps late at SS, and the top's latest sinks
(358.5 ps late, flat) stay below the partitions' latest (378.2 ps) for a
shift of up to 18 ps. The setup paths that lose the shift have room for it
on run clean-11's final database: 75.8 ps to the outputs and 266.5 ps to
the partitions' inputs at SS.

Run clean-12 is ``make signoff THREADS=12`` at commit e171801 in a copy of
run clean-11's build folder, where the partition and the top up to its
detailed route were current by their content keys, so the top was rebuilt
from its ECO stage:

.. code-block:: text

   clock: top sinks 331.3 ps, partition registers 348.0 ps with the late derate inside, 2 buffers before the top's fork
   clock: clock_balance_1 is BUFx16f_ASAP7_75t_L, top sinks 335.4 ps
   clock: clock_balance_1 is BUFx16f_ASAP7_75t_R, top sinks 342.9 ps
   clock: clock_balance_0 is BUFx16f_ASAP7_75t_L, top sinks 346.8 ps
   clock: clock_balance_0 as BUFx16f_ASAP7_75t_R overshoots, top sinks would be 353.9 ps
   clock: after balancing, 7953 sinks from 339.0 to 369.7 ps late at the slow corner, spread 30.6 ps

The two buffers moved the top's mean 15.5 ps later at SS. The ECO route
found 124 hold endpoints (94 got a ``BUFx2``, 30 an ``HB1xp67``) and
routed in its second attempt (130 cells, 267 nets, 0 violations, 1,833 s).
The build step took 2,619 s. The finish stage reported setup +8.1 ps at SS
and hold -2.8 ps at FF at ``u_accum3/scan_in[2]``, with both corners in
one session; timed at FF alone, as sign-off and the ECO route time it, that
endpoint holds by +3.7 ps.

.. list-table::
   :header-rows: 1

   * - final figure
     - run clean-10
     - run clean-11
     - run clean-12
   * - top registers, flat nominal mean at SS
     -
     - 314.3 ps
     - 323.1 ps
   * - flat window with OCV
     - 104.9 ps
     - 103.0 ps
     - 89.2 ps
   * - window's late end (a partition register)
     - 380.1 ps
     - 378.2 ps
     - 377.8 ps
   * - window's early end (a top register)
     - 275.2 ps
     - 275.3 ps
     - 288.6 ps
   * - flat hold at FF
     - -7.5 ps (48 endpoints)
     - -1.9 ps (15 endpoints)
     - -2.2 ps (13 endpoints)
   * - flat setup at SS
     - +6.8 ps
     - +7.0 ps
     - +8.1 ps
   * - top's sign-off, slack and slew
     - fail
     - pass
     - pass
   * - ECO route hold endpoints
     - 283
     - 189
     - 124

The window passes with 10.8 ps to spare. Flat hold at FF still fails on
the symbol-bus hops into L0, by about as much as in run clean-11: the ECO
route gives each endpoint the delay that brings it to 10 ps of hold in the
top's own timing with the partitions' views, and times the trunk on the
parasitics from before its inverters were routed, which leaves the
partitions' clock 6.7 ps earlier at FF than it ends. Once the trunk is
routed these hops keep about 3 ps of hold in the top's timing, and flat
timing finds them about 5 ps worse than that, as in run clean-11. A later
top clock gave the hops more hold before the ECO route, and the ECO route
then put in fewer cells for the same margin. The next fix is for the ECO
route to time the trunk as routed (route its nets before the hold
endpoints are collected, or collect them again after the route); it was
not tried.

The checks of ``make signoff`` in run clean-12:

.. code-block:: text

   SIGNOFF PASS pmon_accum: 28 passed; not applicable: frozen, antenna, rebuilt, levels, goals, faults
   PASS  slack        42 of 42 items passed, 145 s
   PASS  electrical   13 of 13 items passed, 142 s
   PASS  record       17 of 17 items passed, 0 s
   SIGNOFF PASS pmon: 30 passed; not applicable: frozen, antenna, rebuilt, faults
   PASS skew window with OCV: 89.2 ps against 100 ps (late 377.8 ps at u_accum2/g_lane[0].u_lane.u_word_a.wdata[57]$_SDFF_NP0_/CLK, early 288.6 ps at mem_rdata[56]$_SDFFCE_PN0P_/CLK)
   func   FF             220.8           0.0                0         -2.2        -14.8              13                  780.4                  -2.2                 0        spef
   flat timing: FAIL, negative slack in func FF, shift FF
   PASS netlist control outputs known after reset: rate_valid and scan_out checked in 16150 clk cycles, 1 rate_valid pulses; reg_ack checked in 1613 reg_clk cycles, 228 with reg_ack high, 114 accesses; 2277 s
   signoff: 18 passed, 1 failed

The long four-state run passed on the final netlists of run clean-11 as
well (2,976 s). ``signoff run signoff/pmon.toml --record`` with the checks
that give figures (bench, size, placement, routing, power, slack,
constrained, exceptions and sdc; 9 passed) then renewed the top's figures
in ``runs/signoff.csv`` from run clean-12's build, in an output folder of
its own. The partition's figures are those already recorded, which its
record check in run clean-12 matched (16 of 16).

Not run on these layouts: ``make handoff`` and ``signoff run --release``.
The design of run clean-12 is not signed off while flat hold at FF fails.
