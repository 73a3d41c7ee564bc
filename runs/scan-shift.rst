Scan shift simulation of the placed partition
=============================================

``scripts/scan_shift.py`` traced the four chains of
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

The top's chains have not been simulated yet.

Top level
---------

The same script traced the 20 chains of the placed top (written from run
top-place-7), following chains 4 to 19 through the partitions' traced
chains: 4,120 and 4,120 rising-edge flops on chains 0 and 1, 151
falling-edge flops on chain 2, 125 ``reg_clk`` flops on chain 3, and
737, 737, 737 and 906 flops in each partition. The Icarus simulation of the
whole design, 4,184 shift cycles, did not finish within the script's
30-minute limit, so the top's chains are not shown to shift. A faster
simulator for this run, or shorter top chains, is still to be chosen.
