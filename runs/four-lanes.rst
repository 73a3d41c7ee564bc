Top at four lanes: outline, clock tree, routing and sign-off
============================================================

Runs top-place-8 to top-eco-4 took the four-lane top from synthesis to GDS
against the routed partition of run accum-eco-3 (its LEF and its timing
views, one corner a session), with ``make gds-top``.

Outline
-------

``flow/top/floorplan.tcl`` sizes the north strip from the top's synthesized
cell area at scan size (7,072 um2), 18% of growth to routing, 54%
utilization and the memories with their halos, and solves the 1.3:1 die
from that area and the partitions' height:

.. code-block:: text

   floorplan: top cells 7072.2 um2 at scan size, memories 800.1 um2, strip area needed 16494.2 um2
   floorplan: die 267.462 x 205.740 um, partitions 56.430 x 142.560 um, channels 11.922 11.874 11.874 um, west margin 3.024 um, north strip 61.830 um

The core's west and east edges are the row's. A first try left rows and a
1.2 um strip beside the outer partitions, and the power grid stopped on it
(``PDN-0179 Unable to repair all channels``); rows now stand only in the
strip. Every stage of the top reads the routed partition's LEF, and the
sign-off's LVS of the top found none of the seven shorts of the first pass,
which came from routing against the placed partition's narrower
obstruction.

Clock tree
----------

The tree builder again put chains of delay buffers in front of branches
that its own estimate found early (up to six in front of the configuration
gate), and those branches came out 30 to 40 ps late. The stage now takes
those delay buffers out where the sinks below them are late on average,
adds delay at the early root until the top's mean meets the partitions'
registers (the pin's arrival plus the middle of the clock tree paths in the
partition's slow view), and balances the drivers above the leaves and the
leaves as in the partition.

.. list-table::
   :header-rows: 1

   * - point
     - top sinks, late at SS (ps)
     - spread (ps)
   * - clock tree stage, before balancing (placement estimate)
     - 321.7 to 378.4
     - 56.7
   * - clock tree stage, held through repair
     - 348.3 to 378.4
     - 30.1
   * - global route estimate
     - 353.9 to 401.6
     - 47.7
   * - routed, extracted, before the ECO
     - 338.2 to 378.4
     - 40.2

The partition pins lie within 1.4 ps of each other (196.1 to 197.4 ps flat).
Hold repair inserted 5,395 buffers at the clock tree stage and 1,310 cells
at global route (7,038 and 1,637 in the first pass).

The clock report on the global route estimate gave a window of 112.0 ps,
over the 100 ps limit, and detailed routing went ahead because there was no
time left for another tree. The flat report on the final netlists and SPEF
of both levels:

.. code-block:: text

   FAIL u_accum0 sinks from its clk pin: nominal spread 45.8 ps (134.1 to 179.8) against 25 ps
   PASS partition clk pins from the clk port: nominal spread 1.4 ps (196.1 to 197.4) against 5 ps
   PASS insertion delay: 0 sinks over 600 ps, latest 406.1 ps late at u_accum2/g_lane[0].u_lane.u_word_a.waddr[5]$_SDFF_NN0_/CLK
   FAIL skew window with OCV: 114.2 ps against 100 ps (late 406.1 ps at u_accum2/g_lane[0].u_lane.u_word_a.waddr[5]$_SDFF_NN0_/CLK, early 291.9 ps at u_reg_front.xrdata[5]$_SDFFE_PN0P_/CLK)

The window fell from 191.6 ps to 114.2 ps. It is now set by the partition:
its falling-edge write-address registers are its latest sinks, 45.8 ps
after its earliest behind the trunk's leaf buffer (30.4 ps with the SDC's
driving cell, runs/accum-clock.rst).

Routing and ECO
---------------

Global route had no overflow (setup +2.5 ps, hold +12.0 ps on the
estimate), and detailed routing ended with no violation. On the extracted
database the ECO balanced the top's leaves again by threshold voltage,
counting the falling-edge registers on their own edge, swapped five cells
for setup (-2.2 ps to +5.6 ps) and one driver for slew, and slowed 256
cells of the same outline on short paths and on paths into the partitions
to a slower threshold voltage. A first try at that last step swapped cells
while it walked the timer's paths and crashed (signal 11 in
``PathExpanded::expand``); it now collects the pins first.

Sign-off and flat timing
------------------------

The whole sign-off run of the top (``signoff run signoff/pmon.toml``):

.. code-block:: text

   OPEN  slack        40 of 42 items passed
           fail hold/func/FF: -0.000423 ns (at least 0), scan_in[24] to u_accum2/scan_in[0]; 2 of 16786 endpoints miss

Size, slew, port-register skew, LVS and the RTL comparison, each pending
after the first pass, now pass. The two hold misses are scan inputs that
reach a partition pin through the port buffer alone.

``scripts/flat_timing.py`` on the final netlists and SPEF of both levels:

.. list-table::
   :header-rows: 1

   * - mode, corner
     - setup (ps)
     - hold (ps)
     - hold violators
   * - func SS
     - +5.6
     - +12.3
     - 0
   * - func FF
     - +222.4
     - -3.1
     - 8
   * - shift SS
     - +768.0
     - +20.9
     - 0
   * - shift FF
     - +883.8
     - -3.1
     - 8

The misses are the symbol-bus hops into the partitions' L0 registers,
where the two trees meet. Their hold slack at FF is -1.4, -0.2, -0.4 and
-3.1 ps into ``u_accum0`` to ``u_accum3`` (+44.1, +47.6, +45.7 and +38.7 ps
at SS). After the first ECO round they were +1.0, +1.9, +1.4 and -1.6 ps;
the round that slowed 256 cells left them lower, which has not been
explained. The partitions' views carry no derate, so the top's own timing
sees more slack on these paths than flat timing finds.

Other checks on the final databases: scan shift through all 32 chains of
both levels (Verilator, 129 s, no error), the floorplan checks of both
levels, hold buffers 5.44% of the flat cell area counted from the lists
the repairs write, SLVT 15.6% flat, symbol bus 3 registers on all 417 bits.

Not done: an ECO round with delay cells and incremental routing for the
last hold misses, and a second top tree once the partition's tree meets
its share.
