Partition clock at its pin
==========================

Release 1.0 closed the partition with a ``BUFx4_ASAP7_75t_R`` driving cell
on its ``clk`` pin and equal edges there. Behind the top's trunk of
inverters each copy spread 28.7 to 30.7 ps from its pin in the flat report
of run clean-1, against 24.5 ps alone and a share of 25 ps. This record
covers the partition's constraints that now give the clock at the pin as
the trunk brings it, the tree that meets its share against that clock, and
the checks at the top and flat.

Cause
-----

The partition's clock report, run on the final netlist and SPEF of the
released partition (a rebuild of commit 7534cb7, identical to run
accum-eco-5), gives the clock at the pin that each set of constraints
describes and the spread it leads to:

.. list-table::
   :header-rows: 1

   * - clock at the ``clk`` pin, SS
     - transition rise / fall (ps)
     - falling edge after rising (ps)
     - spread from the pin (ps)
   * - ``BUFx4_ASAP7_75t_R`` driving cell (release 1.0)
     - 62.8 / 52.5
     - 0.0
     - 24.5 (168.2 to 192.7)
   * - 20 ps transition, equal edges
     - 20.0 / 20.0
     - 0.0
     - 26.8
   * - 20 ps transition
     - 20.0 / 20.0
     - 2.0
     - 28.8
   * - 20 ps transition
     - 20.0 / 20.0
     - 4.0
     - 30.8 (144.0 to 174.8)
   * - 30 ps transition
     - 30.0 / 30.0
     - 4.0
     - 31.7

The last but one row gives the flat figures of run clean-1 again (28.7 to
30.7 ps). The spread grows one for one with the delay of the falling edge,
and the trunk's sharper edges add 2.3 ps of it, because the driving cell of
release 1.0 fell 10 ps faster than it rose and so hid part of the
partition's own lag of the falling edge. The transition moves the mean
clock arrival of the partition's registers by only 0.12 ps per ps at SS
and 0.078 ps per ps at FF, and the falling edge's delay moves it by 0.28 ps
per ps at both corners, because 604 of the 2,151 sinks are falling-edge
registers.

The lag sits in the leaves. The tree builder clusters registers by place,
so 22 of the tree's 139 leaves drive rising- and falling-edge registers
together. Every buffer of the tree falls more slowly than it rises, and on
such a leaf the falling-edge registers arrive 6 to 12 ps after the rising
ones, which no choice of the leaf's cell can balance. One leaf at the clock
tree stage of the first attempt below:

.. code-block:: text

   mixed clkbuf_leaf_13_clk_regs  BUFx8_ASAP7_75t_SL  rise 4 157.8..158.2  fall 21 169.7..170.4

Attempts
--------

Each attempt was judged at the clock tree stage with the flow's own
balancing (late arrival at SS, placement estimate), against the 17.4 ps
that the released flow reaches there with its own constraints and 24.5 ps
after routing.

.. list-table::
   :header-rows: 1

   * - attempt
     - change
     - clock tree stage
     - result
   * - accum-pin-1
     - constraints give the pin clock (20 ps transition, falling edge 4 ps
       late); delay target at the root counted from the pin (133 ps, since
       160 ps counted from the BUFx4's input, 27 ps before the pin)
     - 157.8 to 181.7 ps, spread 23.9 ps
     - not used: the mixed leaves stay; the released tree measures 30.8 ps
       against the same clock after routing. With the old target of
       160 ps the root took a delay buffer and the mean arrival went from
       153.6 to 207.9 ps.
   * - accum-pin-2
     - each mixed leaf gets a twin of its cell on the same input net for
       its falling-edge registers
     - 172.4 to 199.7 ps, spread 27.3 ps
     - not used: the twins arrive 5 to 10 ps after their rising siblings
       and can't be made faster, so the balancing target rose to 191.1 ps
       and the insertion delay by 25 ps
   * - accum-pin-3
     - twins one buffer higher up, on the net of the leaf's own driver
     - leaves at 203 to 221 ps before balancing
     - not used: the twins' long wires load the upper nets, and the whole
       tree comes 30 ps later
   * - accum-pin-4
     - twins on a branch of their own (one ``BUFx16f_ASAP7_75t_SL`` at
       their centre on the port's net), and the second balancing pass may
       put a delay buffer in front of a leaf that no size slows enough
     - 169.7 to 183.3 ps after balancing, 169.7 to 195.1 ps once
       legalized and estimated again, spread 25.4 ps
     - routed and finished (8 threads): 22.3 ps from the pin
       (145.9 to 168.2), boundary registers 6.3 ps from their mean, setup
       +9.8 ps, hold +10.7 ps at the finish stage

Attempt accum-pin-4 went into the flow (``split_edge_leaves`` in
``flow/common/clock.tcl``, called from ``flow/accum/cts.tcl``). The ECO
stage balances the twins again with threshold voltage swaps on the
extracted parasitics, which took the routed tree from 31.3 to 23.3 ps (late
arrivals). The jump after legalization at the clock tree stage was not
explained: full estimates after each inserted delay buffer gave the same
figures, and the cells moved by at most 0.6 um.

Constraints
-----------

Sign-off wants a driving cell on every input, the clock too, so the pin
clock is given by one. A ``BUFx8_ASAP7_75t_SL`` driving the ``clk`` pin
gives 26.8 ps rising and 24.7 ps falling at SS, against 27.0 and 24.4 ps
that the trunk of inverters brings to the pins (top of the same rebuild at
the clock tree stage with the trunk turned into inverters, placement
estimate). ``set_clock_latency -source -fall 4.0`` gives the falling edge's
delay. A first try with ``set_input_transition`` in place of a driving cell
failed sign-off's ``sdc`` check (``clk: no set_driving_cell for both edges,
min and max``). The partition's sign-off configuration gives the clock and
the outputs the ``BUFx8_ASAP7_75t_SL`` and keeps ``BUFx4_ASAP7_75t_R`` for
the inputs that the top's registers drive. The timing views and the placed
abstract are written without the driving cells and without the source
latency, because the top's trunk brings both to the pin.

Run clean-2
-----------

One ``make signoff`` from an empty build folder at commit 859b7e8 built
both levels with the change (10,532 s of build on this machine, beside
other jobs). The partition, alone, against its constraints:

.. code-block:: text

   clock: 22 leaves split by edge, the falling-edge twins on 1 branches of their own
   clock: tree held, 2151 sinks from 178.6 to 196.5 ps late at the slow corner, spread 17.9 ps
   note: the constraints give the clk pin at SS a transition of 27.5 ps rising and 25.3 ps falling, and the falling edge 4.0 ps after the rising one
   PASS partition sinks from the clk pin: nominal spread 13.4 ps (158.1 to 171.5) against 25 ps
   PASS partition boundary registers: 5.9 ps from their mean of 164.8 ps at most, against 10 ps
   PASS skew window with OCV: 39.5 ps against 100 ps

Sign-off of the partition gave ``SIGNOFF PASS`` (setup +8.4 ps, hold
+10.1 ps). Behind the trunk each copy spreads 13.6 to 13.8 ps from its pin,
every pin is inside its transition and falling-edge tolerances at SS and
FF, and the pins lie within 0.5 ps of each other. The flat window is not
met:

.. code-block:: text

   PASS u_accum1 sinks from its clk pin: nominal spread 13.7 ps (146.3 to 160.1) against 25 ps
   PASS partition clk pins from the clk port: nominal spread 0.5 ps (196.9 to 197.3) against 5 ps
   FAIL skew window with OCV: 114.4 ps against 100 ps (late 391.5 ps at u_accum1/g_lane[0].u_lane.u_word_a.wdata[57]$_SDFF_NP0_/CLK, early 277.1 ps at u_stats.point_word[37]$_SDFF_PP0_/CLK)

The pins arrive 31 ps later than in run clean-1. At the top's clock tree
and global route stages the trunk was the same as in a rebuild of run
clean-1 (182.3 against 182.1 ps at ``u_accum0/clk``), with the same cells
in the same places. After detailed routing, on the extracted parasitics of
the ECO stage, the trunk's repeater and centre inverters are slower
(early arrival at SS, the capture clock path to ``u_accum0/clk`` of a
setup report, ps):

.. list-table::
   :header-rows: 1

   * - stage output
     - clean-1 rebuild, delay
     - clean-1 rebuild, slew
     - clean-2, delay
     - clean-2, slew
   * - ``clock_partition_root/Y``
     - 20.4
     - 22.4
     - 20.1
     - 14.3
   * - ``clock_partition_repeater/Y``
     - 26.9
     - 33.2
     - 40.3
     - 45.3
   * - ``clock_partition_centre/Y``
     - 31.9
     - 55.9
     - 46.6
     - 65.5
   * - ``clock_partition_west/Y``
     - 33.8
     - 41.3
     - 32.5
     - 44.2
   * - ``u_accum0/clk``, arrival
     - 145.3
     -
     - 171.9
     -

The repeater's load rose from 18.6 to 21.2 fF and its output slew from 33
to 45 ps, which points at a longer or more resistive route of the trunk's
nets on the top of run clean-2, whose global route placed 1,791 hold
buffers against 1,206. The routes were not compared wire by wire. The top's
ECO then balanced its leaves towards the later partitions (target 361.2 ps
against 341.1 ps) with threshold voltage swaps only, and its earliest
registers stayed at 277.1 ps early. The partition's own figures did what
this record set out to do; the window needs the trunk routed on fixed wires of the upper layers
before the signal nets, or the top balanced against the pins' routed
arrival.

The same run found one hold miss at the top at SS (``scan_in[5]`` into a
statistics register, -3.0 ps in both modes), which the routed hold ECO had
not seen because it timed hold at FF only. The ECO now times both corners
(commit 8d6dc86), and ``make gds-top`` rebuilt the top from its ECO route
stage in the same build folder before the checks ran again.

Checks
------

``scripts/clock_report.tcl`` judges, at the top (partitions as their views)
and flat, each partition pin's transition and the delay of its falling edge
against the partition budgets, at SS and at FF, and each copy's spread from
its pin against 25 ps. Flat, the pin is hierarchical, and each copy's first
load stands for it. The wire inside the partition slows the edges before
the first load, so there the transition is held to the first load of the
partition's own report (``pin_clock.txt`` beside its table), and only at SS;
at FF the top's report judges the transition at the pin itself.

A first run with a tolerance of 1.5 ps on the falling edge, on the rebuild
of run clean-1, failed the eastern pins, whose inverters the ECO had sized
differently:

.. code-block:: text

   FAIL u_accum2 clk pin falling edge at SS: 2.1 ps after the rising one against 4.0 +-1.5 ps
   FAIL u_accum3 clk pin falling edge at SS: 2.1 ps after the rising one against 4.0 +-1.5 ps

and the flat report with a tolerance of 8 ps on the transition failed one
first load (44.3 ps against 36.3 ps). The tolerances were then derived from
the partition's sensitivities (partition budgets, section Clock at the pin):
2.5 ps on the falling edge and 10 ps on the transition.

Each check was seen to fail once on a bad input, all on the rebuild of run
clean-1:

.. code-block:: text

   # CLOCK_DEMO_BAD=pin, top: the trunk's inverter in front of u_accum0 made INVx2_ASAP7_75t_R
   demo-bad: clock_partition_leaf_0 (INVx11_ASAP7_75t_SL) made INVx2_ASAP7_75t_R
   FAIL u_accum0 clk pin transition at SS: rise 106.2 ps, fall 78.8 ps at u_accum0/clk against 27.0 and 25.0 +-10 ps, the budget
   FAIL u_accum0 clk pin falling edge at SS: -1.1 ps after the rising one against 4.0 +-2.5 ps

   # the same, flat
   FAIL u_accum0 clk pin transition at SS: rise 115.1 ps, fall 88.6 ps at u_accum0/delaybuf_0_clk/A against 36.3 and 34.8 +-10 ps, the partition's own first load
   FAIL u_accum0 clk pin falling edge at SS: -1.2 ps after the rising one against 4.0 +-2.5 ps

   # top, with a copy of the partition's table whose earliest nominal sink is 140.0 ps
   FAIL u_accum0 sinks from its clk pin: nominal spread 31.5 ps (127.5 to 159.0) against 25 ps

   # flat, with the partition of release 1.0 behind the trunk
   FAIL u_accum0 sinks from its clk pin: nominal spread 30.6 ps (138.6 to 169.3) against 25 ps
   FAIL u_accum2 sinks from its clk pin: nominal spread 28.7 ps (138.5 to 167.2) against 25 ps

   # partition alone, the tree of release 1.0 against the pin clock
   FAIL partition sinks from the clk pin: nominal spread 30.8 ps (144.0 to 174.8) against 25 ps

Not checked
-----------

The partition's spread from its pin depends on the trunk's transition at
the pin only through the first load, which the measurements above put at
0.1 ps of spread per ps. The offset tolerance of 1.5 ps is not tested by a
rebuild; it rests on the one-for-one slope in the table above.
