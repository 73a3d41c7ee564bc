Scan shift simulation
=====================

``scripts/scan_shift.py`` traces every scan chain of a netlist from its
``scan_in`` bit to its ``scan_out`` bit and shifts a random pattern through
each chain end to end. At the top, a chain that enters a partition goes on
through that partition's chain, which is traced in the partition's own
netlist. The cell models are made from the slow-corner Liberty functions,
because the Verilog models of the platform cover only the RVT cells.

Partition
---------

The script traced the four chains of
``build/pmon_accum/3_place.v`` (737, 737 and 737 rising-edge flops, 906
falling-edge flops) and shifted a random pattern through them in Icarus,
with cell models made from the slow-corner Liberty.

The first runs failed. The placed netlist did not compile, because the
fanout buffers took the names of the nets they drove:

.. code-block:: text

   3_place.v:111364: error: 'net4514_leaf4823' has already been declared in this scope.

With the buffers renamed in a scratch copy, every chain output read
unknown wherever a one was expected:

.. code-block:: text

   chain 0 cycle 736: out x
   checked 767 bits, 377 errors
   SCAN FAIL

The stitch had moved each ``scan_out`` port to its chain but left the old
driver, a tie cell behind two buffers, on a net that kept the port's name,
so the written netlist had two drivers on each scan output. The stitch now
removes the dead buffers, the tie and their nets, and the fanout buffers
get names of their own (``*_leaf_buffer``, ``*_branch_buffer``).

After both fixes, on the database that ``make ci-flow`` builds:

.. code-block:: text

   chain 3: 906 flops, fall edge, not inverting
   checked 767 bits, 0 errors
   scan_shift: PASS

The script as changed for the top (below) was run on the previous six-lane
final netlist of the partition with Icarus, as ``scripts/signoff.sh`` calls
it. It passed in 74 s, with 234, 234, 234 and 65 bits compared on the four
chains and no error.

Top level
---------

The script traced the 20 chains of the placed top (written from run
top-place-7), following chains 4 to 19 through the partitions' traced
chains: 4,120 and 4,120 rising-edge flops on chains 0 and 1, 151
falling-edge flops on chain 2, 125 ``reg_clk`` flops on chain 3, and
737, 737, 737 and 906 flops in each partition. The Icarus simulation of the
whole design, 4,184 shift cycles, did not finish within the script's
30-minute limit, so the top's chains were not shown to shift.

Icarus evaluates every gate event. In shift mode the functional logic
behind every scan flop still switches with the shifted data, so each cycle
moves events through the whole flat design of about 173,000 cells (60,754
of the top and 28,136 in each partition, in the previous six-lane netlists).
The partition alone, 970 cycles, takes about a minute.

The top is now simulated with Verilator (``--simulator verilator``), and
the partition stays on Icarus, which is four-state and fast enough there.
Because Verilator is two-state, the script no longer relies on the
simulation to reveal an open or shorted net. Before any simulation, every
net with a load must have exactly one driver in each netlist, every scan
flop of a level and every partition chain must lie on exactly one chain,
and each chain's flops must trace through buffers, inverters and clock
gates to one clock port and one edge. Every register, memory word and undriven value of the Verilator model
starts random (``--x-initial unique``, ``--x-assign unique``), and the bench
runs twice from two random states, so a chain that reads a value that
Icarus would show as unknown differs from its pattern in one run or both.
The bench clocks ``clk`` and ``reg_clk`` at 100 MHz with their edges apart,
because the two clocks are asynchronous. Every chain's count of compared
bits is checked, and an unparsed netlist statement, a compile failure, a
crash, an unexpected line from the simulator or the time limit (1,800 s
for the whole check by default) fails the check.

The first Verilator build of the previous six-lane final netlists took
436 s, of which 233 s was Verilator's conversion and 182 s the C++ build.
In a run with Verilator's statistics, its dataflow optimizer took 156 s of
the 241 s of conversion. The script now turns that optimizer off
(``-fno-dfg``), compiles the C++ without optimization and leaves the pinless
fill and tap instances (464,381 in the two netlists) out of the simulated
copies. The model then runs both shifts in about 4 s.

.. code-block:: text

   python3 scripts/scan_shift.py --netlist pmon.v --top pmon --chains 20 \
     --block pmon_accum=pmon_accum.v:4 \
     --models tb/macros/fakeram7_128x64.sv tb/macros/fakeram7_256x32.sv \
       tb/macros/fakeram7_64x28.sv tb/macros/fakeregfile_64x64.sv \
     --simulator verilator --jobs 2 --build scratch/top

Here ``pmon.v`` and ``pmon_accum.v`` are the previous six-lane final
netlists, and the build folder lay outside the checkout. The run took
243 s on two threads, 238 s of it the Verilator build, with 3.2 GB of
memory at most. Two earlier runs on the same netlists with the same
settings took 200 s and 217 s.

.. code-block:: text

   chain 0: 4120 flops, clk rise, not inverting
   chain 3: 125 flops, reg_clk rise, inverting
   chain 19: 906 flops, clk fall, not inverting, through u_accum3 chain 3
   traced in 8 s, 4184 shift cycles
   compiled in 238 s
   verilator seed 4: chain 19 checked 3279 bits, 0 errors
   finished in 242 s
   scan_shift: PASS

.. list-table::
   :header-rows: 1

   * - chains
     - flops each
     - clock and edge
     - bits compared each, per run
     - errors, seeds 3 and 4
   * - 0 and 1, the top's own
     - 4,120
     - ``clk`` rising
     - 65
     - 0
   * - 2, the top's own
     - 151
     - ``clk`` falling
     - 4,034
     - 0
   * - 3, the top's own
     - 125
     - ``reg_clk`` rising
     - 4,060
     - 0
   * - 4 to 6, 8 to 10, 12 to 14 and 16 to 18, partition chains 0 to 2 of
       ``u_accum0`` to ``u_accum3``
     - 737
     - ``clk`` rising
     - 3,448
     - 0
   * - 7, 11, 15 and 19, partition chain 3
     - 906
     - ``clk`` falling
     - 3,279
     - 0

.. list-table::
   :header-rows: 1

   * - run
     - simulator
     - time
     - result
   * - placed top, run top-place-7
     - Icarus
     - over 1,800 s
     - not finished, chains not shown to shift
   * - previous six-lane final netlists, first build
     - Verilator, default optimization
     - 446 s
     - pass
   * - previous six-lane final netlists
     - Verilator, ``-fno-dfg``, C++ at ``-O0``
     - 200 s to 243 s
     - pass

Failing inputs
--------------

The check was run on copies of the previous six-lane final netlists with
one fault each. Every run failed, with these lines.

.. list-table::
   :header-rows: 1

   * - fault
     - result
   * - top, ``SI`` of ``u_hop1.in_inject_valid`` moved from its chain net
       ``_07447_`` to the flop's ``D`` net
     - ``scan_shift: FAIL: chain 0: net _07447_ reaches neither a scan input
       nor scan_out[0]``, after 9 s
   * - top, ``SE`` of the same flop on a declared net without a driver
     - ``scan_shift: FAIL: 1 nets of pmon have loads and no driver,
       net_open``, after 9 s
   * - partition, ``SE`` of ``g_lane[0].u_lane.armed`` tied to ``1'b0``,
       partition alone with Icarus
     - chain 0 fails on all 234 compared bits (``out x``), ``scan_shift:
       FAIL: a chain did not shift its pattern``, after 67 s
   * - the same partition under the unchanged top, with Verilator
     - chains 4, 8, 12 and 16 have 1,687, 1,691, 1,695 and 1,689 errors of
       3,448 bits under both seeds, the other 16 chains none,
       ``scan_shift: FAIL``, after 215 s
   * - unchanged netlists with ``--timeout 60``
     - ``scan_shift: FAIL: verilator did not finish within the time limit``,
       after 61 s, and no Verilator process was left running

.. code-block:: text

   python3 scripts/scan_shift.py --netlist pmon_broken_link.v --top pmon \
     --block pmon_accum=pmon_accum.v --models ... --simulator verilator \
     --jobs 2 --build scratch/bad_link
   python3 scripts/scan_shift.py --netlist pmon_accum_scan_enable_low.v \
     --top pmon_accum --chains 4 --models tb/macros/fakeregfile_64x64.sv \
     --build scratch/bad_accum
   python3 scripts/scan_shift.py --netlist pmon.v --top pmon \
     --block pmon_accum=pmon_accum_scan_enable_low.v --models ... \
     --simulator verilator --jobs 2 --build scratch/bad_top

The two Verilator seeds gave the same counts on every chain, as expected,
because the compared bits follow only the shifted pattern once each chain
has been flushed.

Not run
-------

The current design's final netlists (``LANES = 4``, 32 top chains) did not
exist at the time of these runs, so the check has not been run on them.
Their chain count is read from the width of ``scan_in``, so no setting of
the script depends on it. Icarus was not run again on the whole top.

Four-lane final netlists
------------------------

On the final netlists of runs accum-eco-3 and top-eco-2 (the top's 16 chains
and the partitions' 16, 32 in all), the command of ``scripts/signoff.sh``
(Verilator, two random start states) passed in 129 s: every chain of both
levels shifted end to end with no error.
