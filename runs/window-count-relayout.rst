Layout of the window count mend (runs clean-8 and clean-9)
==========================================================

Commit b09b922 changes the RTL of the window count so that its reset is the
last gate before its registers (runs/own-checks.rst, section Unknown window
count in the mended netlists). The top's netlist changes with it, so the top
is laid out again. The partition's RTL did not change.

Before the layout, the four-state runs on the synthesized netlists of that
commit passed, the short one and the long one that loads the tables and
runs until the first ``rate_valid``:

.. code-block:: text

   PASS netlist control outputs known after reset: rate_valid and scan_out checked in 16150 clk cycles,
     1 rate_valid pulses; reg_ack checked in 1613 reg_clk cycles, 228 with reg_ack high, 114 accesses; 1468 s

The test command passed on a clean checkout of b09b922 (644 s with four
threads).

Run clean-8
-----------

Run clean-8 is ``make signoff THREADS=10`` from an empty build folder at
commit b09b922. The partition's netlist and DEF came out identical to those
of run clean-7. The top's placement met setup by 0.6 ps. Its clock tree
stage ended with the top's sinks spread over 65.7 ps, twice the 32.3 ps of
run clean-7, and 25 ps later on the whole:

.. code-block:: text

   clock: 3 balance buffers, top sinks 340.4 ps, partition sinks 332.4 ps
   clock: after balancing, 7953 sinks from 327.2 to 384.7 ps late at the slow corner, spread 57.4 ps
   clock: 3 delay buffers of the tree builder taken out against 332.3 ps and 6.0 ps margin
   clock: balance buffer clock_balance_7 before the partitions, top sinks 347.2 ps, partition sinks 357.3 ps
   clock: after balancing, 7953 sinks from 336.4 to 402.1 ps late at the slow corner, spread 65.7 ps
   clock: u_accum0/clk late arrival 208.0 ps

The stage balances the top against the partitions three times at the port.
After the leaves were balanced and the tree builder's late delay buffers
were taken out, the top side was 15 ps late, and the third balance put a
buffer in front of the partitions. That moved the target of the last leaf
pass 25 ps later, and that pass may not add buffers, so the early leaves
could not follow. The top side still had three balance buffers of its own
at the port. Two outliers came from the tree builder's clusters: the leaf
``clkbuf_leaf_19_clk_regs`` in the middle of the strip also clocked
``capture_point[5]`` at the west edge, 104.5 um away, through a repeater of
its own, at 402.1 ps, and ``rate_valid`` on the same repeater at 382.2 ps.

The flat window of run clean-7 was 95.9 ps, from the latest partition sink
to the earliest top sink. With 25 ps more insertion delay and 10 ps more
spread at the top the window was estimated to pass 100 ps, so the run was
stopped in the top's detailed route. Its flat window was not measured.

Fix and run clean-9
-------------------

Commit b8c984b changes the top's clock tree stage in two ways. A side that
is late at the port first gives back a balance buffer of its own, nearest
the port, before the other side gets one. Register clock pins more than
40 um from their leaf buffer move to the nearest leaf of the same tree
right after the tree is built, as the ECO route already did after routing.

Run clean-9 is ``make signoff THREADS=10`` in a copy of run clean-8's build
folder at commit b8c984b, where the partition and the top up to its
placement were current by their content keys. The top was rebuilt from its
clock tree stage:

.. code-block:: text

   clock: capture_point\[5\]$_SDFF_PN0_/CLK moves from clkbuf_leaf_19_clk_regs (104.5 um) to clkbuf_leaf_18_clk_regs (14.4 um)
   clock: u_reg_main.read_select\[10\]$_SDFF_PN0_/CLK moves from clkbuf_leaf_69_clk_regs (79.4 um) to clkbuf_leaf_39_clk_regs (9.6 um)
   clock: 5 clock sinks moved to a nearer leaf
   clock: clock_balance_2 taken out before the top, top sinks 324.5 ps, partition sinks 331.4 ps
   clock: after balancing, 7953 sinks from 314.5 to 350.5 ps late at the slow corner, spread 36.0 ps
   clock: 2 balance buffers, top sinks 332.3 ps, partition sinks 331.4 ps
   clock: u_accum0/clk late arrival 182.0 ps

.. list-table::
   :header-rows: 1

   * - clock tree stage
     - run clean-7
     - run clean-8
     - run clean-9
   * - root balance buffers
     - 2
     - 3 before the top, 1 before the partitions
     - 2
   * - top sinks, late at SS
     - 316.0 to 348.3 ps
     - 336.4 to 402.1 ps
     - 314.5 to 350.5 ps
   * - spread
     - 32.3 ps
     - 65.7 ps
     - 36.0 ps
   * - partition pins
     - 182.1 ps
     - 208.0 ps
     - 182.0 ps
   * - setup, hold after the stage
     - +10.0 ps, +9.7 ps
     - +10.2 ps, +9.6 ps
     - +9.2 ps, +9.7 ps

The spread is 3.7 ps wider than in run clean-7, at the early end. The last
leaf pass still adds no buffers, so a leaf that no size of its own makes
late enough stays early.

Run clean-9 after the clock tree
--------------------------------

The global route had no overflow, the detailed route ended with 0
violations and the ECO route routed in its first attempt. The ECO route's
hold repair found the symbol-bus hops into the partitions short, which it
had not in run clean-7:

.. code-block:: text

   eco hold: func mode at FF, 350 endpoints short of their margin, worst hold -19.0 ps
   eco route: 356 cells inserted, 721 nets rerouted, 0 violations, 1101 s

One delay cell in front of each endpoint did not give the worst of them
the 28 to 29 ps that they lacked, and the finish stage reported hold
-5.7 ps at FF. The checks of ``make signoff`` gave:

.. code-block:: text

   SIGNOFF PASS pmon_accum: 27 passed; not applicable: lock, frozen, antenna, rebuilt, levels, goals, faults
   fail hold/func/FF: -0.005705 ns (at least 0), u_hop3.partition_rst_n$_DFF_P_/QN to u_accum3/rst_n; 60 of 16786 endpoints miss, by 0.1302 ns in all
   fail slew/func/SS: 1 pins over; worst eco_hold_14610/A 0.4738 ns (at most 0.32)
   SIGNOFF FAIL pmon (not signed off): 27 passed; failed: slack, electrical; not applicable: lock, frozen, antenna, rebuilt, faults
   FAIL skew window with OCV: 108.0 ps against 100 ps (late 376.6 ps at u_accum2/g_lane[0].u_lane.u_word_a.wdata[57]$_SDFF_NP0_/CLK, early 268.6 ps at u_reg_main.read_data[27]$_SDFF_PN0_/CLK)
   func   FF             221.9           0.0                0        -10.9       -707.1             160                  791.1                 -10.9                 0        spef
   flat timing: FAIL, negative slack in func FF, shift FF

The worst flat hold path runs from the hop's ``partition_rst_n`` register,
clocked at 183.1 ps at FF, to the lane's reset register inside
``u_accum3``, clocked at 264.1 ps. The symbol-bus hops start at 181.8 ps.
In run clean-7 the hops held by +22.2 to +25.7 ps flat. The third root
balance of the clock tree stage gave a buffer back in front of the top,
which moved the top 7 ps earlier than the partitions, and the last leaf
pass, which adds no buffers, could not slow the leaves that were already
early, the hops and captures among them. The partitions' pins also came
out later than in run clean-7 (178.5 ps nominal flat at SS, against
171.7 ps), and the window's late end is a partition sink 9.9 ps later than
in run clean-7. The trunk's arrivals on the routed databases of both runs
(late, SS) show where:

.. list-table::
   :header-rows: 1

   * - trunk point
     - run clean-7
     - run clean-9
   * - ``clock_partition_repeater/A``
     - 60.5 ps, slew 80.5 ps
     - 63.9 ps, slew 90.8 ps
   * - arms (``INVx13`` west, east)
     - ``INVx13``, ``INVx11``
     - ``INVx13``, ``INVx13``
   * - leaves
     - ``INVx8``
     - ``INVx13``
   * - ``u_accum0/clk``, ``u_accum3/clk``
     - 188.3 ps, 187.2 ps
     - 196.2 ps, 195.8 ps

The ECO stage sizes the trunk's inverters for the least spread between the
four pins, not for their delay, and in run clean-9 it chose larger leaves,
which load the arms more. The wire from the root to the repeater has the
same planned guides in both runs but a slower edge in run clean-9; why was
not traced.

The rest passed: the partition's clock, the top's clock at the partition
pins, the floorplans, the targets (IR drop 2.003% VDD and 1.676% VSS
together), both scan shifts, the four-state run of the RTL and the bench on
the synthesized and final netlists. The long four-state run on the final
netlists, which failed on run clean-7's, passed:

.. code-block:: text

   PASS netlist control outputs known after reset: rate_valid and scan_out checked in 16150 clk cycles, 1 rate_valid pulses;
     reg_ack checked in 1613 reg_clk cycles, 228 with reg_ack high, 114 accesses; 1846 s

Commit 141d1ae adds one more leaf pass that may add delay buffers after the
last root balance, legalized before the last pass. Run clean-10 is
``make signoff THREADS=12`` in a copy of run clean-8's build folder at that
commit, rebuilding the top from its clock tree stage.

Run clean-10's clock tree stage:

.. code-block:: text

   clock: after balancing, 7953 sinks from 327.3 to 358.3 ps late at the slow corner, spread 31.0 ps
   clock: tree held, 7953 sinks from 327.2 to 358.4 ps late at the slow corner, spread 31.1 ps
   clock: 2 balance buffers, top sinks 334.3 ps, partition sinks 331.4 ps
   clock: u_accum0/clk late arrival 182.0 ps

The global route had no overflow and the detailed route ended with 0
violations. At the ECO stage the trunk's inverters were again sized for the
least spread between the pins, which moved them to the latest of the four:

.. code-block:: text

   clock: u_accum0/clk rise 193.3 ps, fall 198.3 ps after the inverters
   clock: u_accum3/clk rise 185.1 ps, fall 190.1 ps after the inverters
   clock: partition pins spread 8.2 ps
   clock: partition pins spread 1.3 ps after the swaps

The ECO route's hold repair found 283 endpoints short at FF, most of them
hops into the partitions, needing at most 17.6 ps; it routed in its third
attempt (287 cells, 0 violations, 2,269 s), and the finish stage reported
setup +6.8 ps and hold -1.7 ps at FF. The checks of ``make signoff``:

.. code-block:: text

   SIGNOFF PASS pmon_accum: 27 passed; not applicable: lock, frozen, antenna, rebuilt, levels, goals, faults
   FAIL u_accum3 clk pin transition at SS: rise 46.3 ps, fall 44.1 ps at u_accum3/delaybuf_0_clk/A against 36.3 and 34.8 +-10 ps, the partition's own first load
   FAIL skew window with OCV: 104.9 ps against 100 ps (late 380.1 ps at u_accum2/g_lane[0].u_lane.u_word_a.wdata[57]$_SDFF_NP0_/CLK, early 275.2 ps at mem_rdata[56]$_SDFFCE_PN0P_/CLK)
   func   FF             221.8           0.0                0         -7.5       -100.2              48                  787.5                  -7.5                 0        spef
   flat timing: FAIL, negative slack in func FF, shift FF
   fail hold/func/FF: -0.001656 ns (at least 0), hop_point[70]$_SDFF_PN0_/QN to u_accum2/sym_point[22]; 3 of 16786 endpoints miss, by 0.003567 ns in all
   fail slew/func/SS: 1 pins over; worst eco_hold_15118/A 0.372 ns (at most 0.32)
   PASS  record       17 of 17 items passed, 0 s
   SIGNOFF FAIL pmon (not signed off): 27 passed; failed: slack, electrical; not applicable: lock, frozen, antenna, rebuilt, faults
   PASS netlist control outputs known after reset: ... 114 accesses; 2046 s

The rest of the project's checks passed, among them the targets (SLVT
13.6% flat, hold buffers 5.52%, IR drop 2.003% VDD together), both scan
shifts and the bench on the synthesized and final netlists.

.. list-table::
   :header-rows: 1

   * - final figure
     - run clean-7
     - run clean-9
     - run clean-10
   * - top sinks after the clock tree stage
     - 316.0 to 348.3 ps
     - 314.5 to 350.5 ps
     - 327.2 to 358.4 ps
   * - flat window with OCV
     - 95.9 ps
     - 108.0 ps
     - 104.9 ps
   * - window's late end (a partition register)
     - 366.7 ps
     - 376.6 ps
     - 380.1 ps
   * - window's early end (a top register)
     - 270.9 ps
     - 268.6 ps
     - 275.2 ps
   * - flat hold at FF
     - +3.3 ps
     - -10.9 ps
     - -7.5 ps
   * - flat setup at SS
     - +8.6 ps
     - +9.1 ps
     - +6.8 ps

The extra leaf pass brought the top's early leaves in, and the window's
early end moved 6.6 ps later. The partitions' registers moved later still,
because the ECO stage equalizes the four pins at the latest one and its
inverters came out slower than in run clean-7, so the window and the hops'
hold at FF still fail. The top's clock tree is balanced to the partitions'
arrival as estimated at that stage (182 ps at the pins in all three runs),
and the routed trunk in runs clean-9 and clean-10 arrives 8 to 11 ps later.
A fix would size the trunk's inverters for the pins' arrival as well as for
their spread, or balance the top against the routed trunk; neither was
tried.
