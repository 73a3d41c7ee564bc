Top rebuilt on the balanced partition
=====================================

Runs top-place-9 to top-eco-7 rebuilt the top against the partition of run
accum-eco-5, with three changes to the top's flow. Each scan chain now ends
on a flop with a synchronous reset, the clock balancing reads each sink on
its active edge, and a routed ECO stage puts delay cells before the hold
endpoints that sign-off would find short.

Scan chain ends
---------------

The last flop of a chain drives ``scan_out``, and in the functional mode a
datapath register without a reset leaves that port unknown until data
reaches it. The stitching now moves the flop with a synchronous reset that
lies nearest the chain's last one to the end of the chain, found as a flop
whose D gate reads a net of the reset tree. Thirteen of the sixteen top
chains changed their last flop, by 1.2 to 50.8 um:

.. code-block:: text

   scan: chain ends on drain_count\[8\]$_SDFF_PN0_, 39.9 um from u_stats.u_point_stats.numerator_rows\[115\]$_DFF_P_
   scan: chain ends on rate_valid$_SDFF_PN0_, 13.8 um from u_stats.u_ring_weight.g_ring\[6\].ring_weight_q\[5\]$_DFF_P_
   scan: chain lengths 556 557 557 557 557 557 557 557 557 557 557 557 557 557 151 125

The reg_clk chain's last flop stays unknown until that domain's reset has
passed its synchronizer, so the four-state bench now judges that chain's
``scan_out`` after ``reg_rst_n`` and the other chains after ``rst_n``. The
long four-state run on the placed netlist of run top-place-9 passed
(``XCHECK PASS``, first ``rate_valid`` at cycle 14,387, 2,293 s), where the
final netlists of run top-eco-4 had left eleven ``scan_out`` bits unknown.

Clock tree
----------

Balanced on active edges, the top's tree showed its real spread at the
clock tree stage: 37.8 ps, against the 30.1 ps that the rising edges had
shown in run top-cts-3. The latest leaves are those of one branch of the
statistics pipeline's gated tree (``clkbuf_4_14_0_u_stats.pipe_clk``),
already of the fastest cell, which balancing cannot make earlier. The
project's clock report, with each partition's sinks taken as its pin's
arrival plus its own clock report, gave these windows with OCV:

.. list-table::
   :header-rows: 1

   * - point
     - window (ps)
     - partition clock pins apart (ps)
   * - clock tree stage, placement estimate (top-cts-4)
     - 86.3
     - 0.9
   * - global route estimate (top-route-5)
     - 99.0
     - 6.3
   * - routed, extracted (top-route-6)
     - 95.5
     - 6.2
   * - final (top-eco-7)
     - 94.6
     - 1.1

Routing left the eastern pair of partition clock pins about 6 ps before the
western pair. The ECO now gives the arm and leaf buffers of the partitions'
trunk the threshold voltage that brings the four pins closest, 6.6 to
0.7 ps on the extracted database.

The flat report, which times every partition sink through the top's trunk,
gives 110.0 ps, a miss:

.. code-block:: text

   FAIL u_accum0 sinks from its clk pin: nominal spread 38.7 ps (137.8 to 176.5) against 25 ps
   PASS partition clk pins from the clk port: nominal spread 1.1 ps (182.3 to 183.4) against 5 ps
   FAIL skew window with OCV: 110.0 ps against 100 ps (late 387.5 ps at u_accum0/g_lane[0].u_lane.u_word_a.wdata[26]$_SDFF_NP0_/CLK, early 277.5 ps at u_reg_front.xrdata[5]$_SDFFE_PN0P_/CLK)

The latest sink is a falling-edge write-data register inside a partition.
The partition's own analysis drives its ``clk`` port through the SDC's
driving cell, whose two edges arrive within 2 ps of each other (28.0 ps
rising, 26.2 ps falling). Flat, the top's trunk delivers the falling edge
much later than the rising one, because its five buffers drive long wires
and fall more slowly than they rise:

.. list-table:: Early arrival at ``u_accum0/clk``, flat, SS (ps after each edge)
   :header-rows: 1

   * - cell
     - rising
     - falling
   * - ``clock_partition_root``
     - 20.4
     - 25.3
   * - ``clock_partition_repeater``
     - 35.6
     - 44.1
   * - ``clock_partition_centre``
     - 33.0
     - 39.7
   * - ``clock_partition_west``
     - 40.3
     - 49.8
   * - ``clock_partition_leaf_0``
     - 24.3
     - 30.0
   * - at the pin
     - 162.5
     - 200.6

The partitions' falling-edge registers, balanced inside the partition
against its rising-edge registers, therefore land at the late end of the
flat window. A trunk of inverter pairs, whose two edges alternate through
the stages, or a partition view that carries the falling edge's own
arrival, would remove this. Neither was built in this run, so the window
stays in ``signoff/pending``.

Hold ECO with delay cells
-------------------------

The new stage ``eco_route`` (``flow/top/eco_route.tcl``) lists the hold
endpoints in two sessions of one corner each, in the functional and the
shift mode, with the fast corner's views alone loaded, as sign-off times
them. Paths into the partitions keep a 10 ps margin, because flat timing
had found the symbol-bus hops about 5 ps worse than the views, and other
endpoints 3 ps. A ``BUFx2_ASAP7_75t_R`` goes before an endpoint that lacks
up to 6 ps and a ``HB1xp67_ASAP7_75t_R`` before one that lacks more, then
only the changed nets are routed again:

.. code-block:: text

   eco hold: func mode, 94 endpoints short of their margin, worst hold -2.4 ps
   eco hold: shift mode, 87 endpoints short of their margin, worst hold 2.8 ps
   eco: 188 nets changed, wires of 94 destroyed
   [INFO DRT-0199]   Number of violations = 0.
   eco route: 94 cells inserted, 188 nets rerouted, 0 violations, 1302 s

The round took 22 minutes on ten threads.

.. list-table:: Flat timing, both levels' final netlists and SPEF (``scripts/flat_timing.py``)
   :header-rows: 1

   * - figure
     - top-eco-4
     - top-eco-7
   * - setup WNS at SS (ps)
     - +5.6
     - +7.9
   * - hold WNS at FF, functional mode (ps)
     - -3.1
     - +3.2
   * - hold WNS at FF, shift mode (ps)
     - -3.1
     - +4.6
   * - symbol-bus hop hold at FF, ``u_accum0`` to ``u_accum3`` (ps)
     - -1.4, -0.2, -0.4, -3.1
     - +5.3, +5.7, +4.6, +5.5
   * - symbol-bus hop setup at SS, ``u_accum0`` to ``u_accum3`` (ps)
     - 626.1, 630.8, 629.8, 631.6
     - 597.8, 618.0, 622.8, 625.7

Hold repair inserted 5,259 buffers at the clock tree stage, 1,206 at global
route and 94 delay cells in the ECO, each listed by the stage that inserted
it.
