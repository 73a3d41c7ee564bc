Partition clock tree at four lanes
==================================

Runs accum-cts-3 to accum-eco-3 rebuilt the partition's tree for the
spread that the clock plan gives it: every flop and register-file clock
pin within 25 ps nominal of each other from the ``clk`` pin, the boundary
registers within 10 ps of their mean. The first pass had spread 72 ps.

Cause
-----

Three things spread the first tree. The lanes' clock gates came from
synthesis as ``ICGx1_ASAP7_75t_R``, and the tree builder delayed every
ungated branch to match the slow gates (three delay buffers at the root).
The tree builder balances gated against free branches at its own estimate,
which left 41 ps between the leaves at the placement estimate. Clock nets
were estimated with M5's resistance and routed on M2 to M6.

A first balancing pass that swapped leaf buffers and then measured them
was misled twice. A swapped cell leaves its nets without parasitics until
they are estimated again, so the timer saw no wire at all (a leaf read
223 ps after a swap and 250 ps once estimated). And legalization after the
swaps looked like it had moved the tree (13.4 ps spread before, 39.2 ps
after), while it had displaced cells by at most 0.5 um: the estimate was
simply brought up to date.

Fix
---

``flow/common/clock.tcl`` now strengthens the clock gates to
``ICGx2_ASAP7_75t_SL`` before the tree is built, balances the tree's
drivers one level above the leaves and then the leaves, choosing for each
the size and threshold voltage whose sinks come nearest a common target
with the nets of the swapped cell estimated again, inserts one small buffer
in front of a leaf that no size makes late enough, keeps every clock edge
under 45 ps, and then locks the tree's cells while repair and legalization
move the logic. The partition's clock nets route on M4 to M6. On the routed
database the ECO balances the leaves again with threshold-voltage swaps
only, against the extracted parasitics.

.. list-table::
   :header-rows: 1

   * - point
     - sinks, late arrival at SS (ps)
     - spread (ps)
   * - clock tree stage, before balancing (placement estimate)
     - 168.8 to 209.9
     - 41.1
   * - clock tree stage, after balancing and repair
     - 190.2 to 212.4
     - 22.2
   * - global route estimate
     - 196.6 to 224.8
     - 28.2
   * - routed, extracted, before the ECO
     - 175.5 to 204.1
     - 28.6
   * - routed, extracted, after the ECO's swaps
     - 175.5 to 207.0
     - 31.5

These figures count from the ``clk`` port with the SDC's driving cell.
``scripts/clock_report.tcl`` on the final netlist and SPEF, which measures
from the ``clk`` pin and takes each flop's active edge, gives:

.. code-block:: text

   FAIL partition sinks from the clk pin: nominal spread 30.4 ps (163.3 to 193.6) against 25 ps
   FAIL partition boundary registers: 15.3 ps from their mean of 180.8 ps at most, against 10 ps
   PASS skew window with OCV: 59.0 ps against 100 ps

The share is missed. Routing moved the leaves by up to 15 ps from the
global route estimate. The earliest sinks are the register files' clock
pins on the buffers of their own (``clock_macro_buffer_6`` at 176 ps, its
edge 55 ps, so the 45 ps limit on edges stops it from taking a weaker
cell), and five leaves that balancing had already made the slowest
threshold voltage, which the ECO cannot slow further without a new size.
The latest are the falling-edge write-data registers, whose active edge the
balancing does not measure (it reads the rising arrival at every pin). The
ECO's swaps made the spread 3 ps worse, because raising its target to the
latest leaf slowed others that then overtook it.

Not done: a new size or a delay cell on the routed database needs an
incremental route of the changed nets, which this ECO does not run.
Measuring the falling edge of the write-data registers, and a buffer for
each register-file clock pin, are the next changes to the balancing.

Other figures of the run: setup +11.2 ps and hold +10.6 ps on the extracted
database (ECO stage report), 1,698 hold buffers at the clock tree stage and
11 at global route (both lists match RSZ-0032), 18,820 cells before fill,
no router violations.
