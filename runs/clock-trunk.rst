Partition clock trunk of inverters
==================================

The flat clock window of run top-eco-7 was 110.0 ps against 100 ps. Its
late end was a falling-edge write-data register in ``u_accum0``, 387.5 ps
late, and its early end a register of the bridge, 277.5 ps early. This
record covers the fourth attempt at the window: the partitions' trunk
below its root turned into inverters in the top's ECO stage.

Cause
-----

The partitions' trunk is five ``BUFx16f_ASAP7_75t_SL`` (root, repeater,
centre, arm, leaf) on long wires. A session of OpenSTA on the flat netlists
and SPEF of top-eco-7 and accum-eco-5, functional constraints at SS, gave
the late arrival of each edge at each stage output (ps after that edge at
the port):

.. list-table::
   :header-rows: 1

   * - output
     - rising
     - falling
   * - ``clock_partition_root/Y``
     - 35.7
     - 36.9
   * - ``clock_partition_repeater/Y``
     - 76.1
     - 81.0
   * - ``clock_partition_centre/Y``
     - 113.4
     - 120.8
   * - ``clock_partition_west/Y``
     - 159.3
     - 170.5
   * - ``clock_partition_leaf_0/Y``
     - 186.9
     - 200.6

Every stage falls 2 to 5 ps more slowly than it rises, and the falling edge
reaches the partition pin 13.7 ps after the rising one. The table in the
top-eco-7 record set the early rising arrival (162.5 ps) beside the late
falling one (200.6 ps) under one heading and so gave about 38 ps; like
against like, the difference is 13.7 ps. The partition is balanced with
both edges alike at its ``clk`` port, so its falling-edge macro input
registers move to the late end of the window.

In the same session the eight trunk cells below the root were replaced by
``INVx13_ASAP7_75t_SL`` on the same wires (``replace_cell``), which gives
each edge two rising and two falling stages:

.. list-table::
   :header-rows: 1

   * - trunk below the root
     - ``leaf_0/Y`` rising
     - ``leaf_0/Y`` falling
     - ``leaf_3/Y`` rising
     - ``leaf_3/Y`` falling
   * - buffers (top-eco-7)
     - 186.9
     - 200.6
     - 187.5
     - 199.8
   * - ``INVx13`` inverters
     - 176.2
     - 180.4
     - 168.4
     - 171.7

The falling edge then trails by about 4 ps, and both edges come earlier.

Change
------

The top's ECO stage (``flow/top/eco.tcl``), which works on the routed and
extracted database, swaps the eight cells for ``INVx13_ASAP7_75t_SL``. The
inverters are narrower than the buffers and keep their origins, so no cell
moves, and ``eco_route`` routes the trunk's nets again with its own
insertions. The arm and leaf inverters then take, one at a time, the size
(``INVx8``, ``INVx11``, ``INVx13``) and threshold voltage that bring the four
partition pins closest on either edge.

First run (top-eco-8)
---------------------

The first run kept the threshold-voltage-only choice of the earlier ECO
for the arm and leaf cells and balanced the top's leaves towards the
partitions' estimated centre, as before. It was built from the routed
database of top-eco-7 on six threads.

.. code-block:: text

   clock: u_accum0/clk rise 180.3 ps, fall 184.5 ps after the inverters
   clock: u_accum3/clk rise 172.1 ps, fall 175.5 ps after the inverters
   clock: partition pins spread 9.0 ps
   clock: partition pins spread 4.1 ps after the swaps
   clock: balance depth 1 round 0, 86 drivers changed, means 322.1 to 369.1 ps against 330.2
   clock: after balancing, 7953 sinks from 318.9 to 370.5 ps late at the slow corner, spread 51.5 ps
   eco route: 229 hold endpoints
   [ERROR DRT-1231] Pin u_stats.u_point_stats.square_i_carry_q\[8\]$_DFF_P_/SI does not have access point
   [ERROR DRT-1231] Pin u_stats.u_point_stats.square_q_sum_q\[8\]$_DFF_P_/SI does not have access point
   eco route: 229 cells inserted, 467 nets rerouted, 265 violations, 5211 s

The flat clock report on its final layout:

.. code-block:: text

   PASS partition clk pins from the clk port: nominal spread 1.1 ps (167.6 to 168.7) against 5 ps
   PASS skew window with OCV: 96.8 ps against 100 ps (late 370.0 ps at u_accum0/g_lane[0].u_lane.u_word_a.wdata[26]$_SDFF_NP0_/CLK, early 273.2 ps at mem_rdata[41]$_SDFFCE_PN0P_/CLK)

The window closed, from 110.0 to 96.8 ps, and the latest sink is 17.5 ps
earlier. Each partition copy spreads 28.4 to 30.7 ps from its pin through
the trunk, against 37.4 to 38.7 ps before and 24.5 ps alone.

The run is not usable as it stands. The partitions now come about 10 ps
earlier, so the estimated centre that the top's leaves were balanced
towards fell from 341.8 to 330.2 ps. Speeding the top's leaves lowered its
earliest sinks by 3 ps, which became the early end of the window, while its
latest, already of the fastest cells, stayed. The faster top launch left 229
endpoints short of hold, most of them symbol-bus inputs of the partitions,
against 94 in top-eco-7. The router stopped twice on a scan input without
an access point beside a new cell, and after the second retry it ended with
265 violations (243 metal spacing, 6 shorts, mostly clock nets against the
M1 and M2 rails). Sign-off and flat timing were not run on it.

Fixes that followed:

- The top's leaves are balanced towards the partitions' centre but never
  towards a target below their own mean, which keeps the earliest top sinks
  where the clock tree stage left them and the hold endpoints near the
  earlier count.
- The arm and leaf inverters choose among three sizes as well as three
  threshold voltages, in two rounds: 9.0 to 1.8 ps on the same database.
- ECO routing allows up to eight router runs after ``DRT-1231``, not three.
- The flat clock report gives each partition copy's spread through the
  trunk as a budget line. The specification holds the 25 ps share on the
  partition's own database, where it is 24.5 ps, and judges the flat design
  by its window, its cap and the partition pins.

Run clean-1
-----------

The fixes went into the flow, and one ``make signoff`` from an empty build
folder (run clean-1) built both levels with them. The partition is
identical to that of run accum-eco-5, and the top is identical to
top-eco-7 up to its detailed route, because every stage before the ECO has
the same inputs and thread count. The ECO stage:

.. code-block:: text

   clock: partition pins spread 9.0 ps
   clock: partition pins spread 1.8 ps after the swaps
   clock: balance depth 1 round 0, 97 drivers changed, means 322.0 to 369.0 ps against 341.1
   clock: after balancing, 7953 sinks from 322.0 to 370.4 ps late at the slow corner, spread 48.4 ps
   eco: hold pass 0, 323 cells slowed, worst hold -4.1 ps, worst setup 8.0 ps
   eco route: 147 hold endpoints
   eco route: 147 cells inserted, 303 nets rerouted, 0 violations, 1440 s

The flat clock report on the final layout:

.. code-block:: text

   PASS partition clk pins from the clk port: nominal spread 2.3 ps (165.6 to 167.9) against 5 ps
   budget u_accum0 sinks from its clk pin: nominal spread 30.7 ps (138.6 to 169.3) against 25 ps, outside
   PASS skew window with OCV: 94.8 ps against 100 ps (late 370.4 ps at u_stats.u_point_stats.u_mean_q.remainder_in[98]$_DFF_P_/CLK, early 275.6 ps at u_accum0/g_lane[2].u_lane.sum_sq_l3[39]$_SDFF_PN0_/CLK)

.. list-table::
   :header-rows: 1

   * - figure
     - top-eco-7 (buffers)
     - clean-1 (inverters)
   * - flat window with OCV (ps)
     - 110.0
     - 94.8
   * - latest sink, late (ps)
     - 387.5, partition falling-edge register
     - 370.4, top flop
   * - earliest sink, early (ps)
     - 277.5, top flop
     - 275.6, partition flop
   * - partition pins from the port, nominal (ps)
     - 182.3 to 183.4
     - 165.6 to 167.9
   * - partition copies from their pins, nominal spread (ps)
     - 37.4 to 38.7
     - 28.7 to 30.7
   * - top level, partitions from their own report (ps)
     - 94.6
     - 95.5
   * - flat setup at SS (ps)
     - +7.9
     - +7.6
   * - flat hold at FF, functional and shift (ps)
     - +3.2, +4.6
     - +3.2, +3.2
   * - hold cells of the routed ECO
     - 94
     - 147

The late end of the window is now the top's gated statistics branch,
about 20 ps behind the rest of the top's sinks and already of the fastest
cells, and the early end a partition flop. The partition copies
still spread 4 to 6 ps more through the trunk than alone, of which the
falling edge's lag of about 4 ps at the pin is the larger part. More hold cells went in than in top-eco-7, mostly before
symbol-bus inputs of the partitions, which the routed ECO holds to a 10 ps
margin. The partition pins' arrival at FF was not compared between the two
trunks. Flat hold of those hops at
FF is +4.2, +4.5, +3.2 and +5.2 ps for ``u_accum0`` to ``u_accum3``.
