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

Active edges and a fixed target
-------------------------------

Runs accum-cts-4 to accum-eco-6 took up the two causes above. The
balancing now reads each sink on its active edge, so the falling-edge
write-data registers count from the falling edge, as the clock report
counts them. The register files' own clock buffers drive two 25 fF pins
and had a 55 ps edge, over the 45 ps that the balancing allows a leaf, so
no swap of theirs was ever tried. Leaves that drive a register file now
have a limit of 65 ps.

Run accum-cts-4 changed only the edge. Its second balancing pass after
legalization raised the target to the latest branch and resized a branch
one level above the leaves, which moved whole subtrees that no leaf could
follow without a new buffer:

.. code-block:: text

   clock: after balancing, 2151 sinks from 197.2 to 214.4 ps late at the slow corner, spread 17.3 ps
   clock: balance depth 2 round 0, 1 drivers changed, means 204.7 to 218.3 ps against 207.1
   clock: balance depth 1 round 0, 94 drivers changed, means 196.9 to 219.2 ps against 214.3
   clock: after balancing, 2151 sinks from 194.1 to 221.4 ps late at the slow corner, spread 27.3 ps

Run accum-cts-5 therefore balances the leaves alone after legalization,
towards the target that the first pass ended on, and the ECO does the same
towards the median sink. The spread held at 17.4 ps through the clock tree
stage.

Run accum-eco-6 tried to mend the leaves that routing leaves early with a
buffer in front and an incremental route of the changed nets. Two buffers
went in, the router first stopped on a scan-enable pin that the round had
not touched (``DRT-1231``), and after that net's wire was destroyed and the
router ran again it ended with 177 violations. That ECO was not kept.

.. list-table::
   :header-rows: 1

   * - run
     - clock tree stage, spread (ps)
     - routed, nominal spread from the pin (ps)
     - boundary registers from their mean (ps)
     - setup / hold, ECO stage (ps)
   * - accum-eco-3 (before)
     - 22.2
     - 30.4 (fail)
     - 15.3 (fail)
     - +11.2 / +10.6
   * - accum-eco-4 (active edge)
     - 27.3
     - 29.8 (fail)
     - 18.1 (fail)
     - +6.3 / +8.2
   * - accum-eco-5 (active edge, fixed target)
     - 17.4
     - 24.5 (pass)
     - 8.1 (pass)
     - +8.0 / +8.4

The routed figures are those of ``scripts/clock_report.tcl`` on each run's
final netlist and SPEF:

.. code-block:: text

   PASS partition sinks from the clk pin: nominal spread 24.5 ps (168.2 to 192.7) against 25 ps
   PASS partition boundary registers: 8.1 ps from their mean of 179.2 ps at most, against 10 ps
   PASS skew window with OCV: 55.5 ps against 100 ps (late 209.6 ps at g_lane[0].u_lane.u_word_a.wdata[26]$_SDFF_NP0_/CLK, early 154.1 ps at g_lane[2].u_lane.sum_sq_l3[39]$_SDFF_PN0_/CLK)

Run accum-eco-5 is the partition of record. It meets the share with
0.5 ps to spare, so a later change of the partition can miss it again.
Its clock tree stage inserted 1,707 hold buffers and its global route
stage 14, as listed by the flow.
