Lane count
==========

``LANES`` sets the lanes of each partition and with them the top's symbol
bus (``4*LANES`` lanes), the macro count (``8*LANES+3``) and the sustained
rate (``4*LANES`` symbols a cycle). At first synthesis it was set to 6,
the value whose partition came nearest the estimate of 24,000 cells. After
the first full pass it is 4.

Reason
------

The decision stage hands over 16 lanes every cycle and is never stalled,
so the block must take 16 symbols a cycle, and ``4*LANES`` may not be less
than 16. ``LANES = 4`` gives exactly 16 lanes with 35 macros, the count
that the requirements state. ``LANES = 6`` builds 24 lanes and 51 macros,
and the eight lanes above the 16 that the decision stage drives never
carry a symbol. ``LANES = 3`` would come nearer the cell estimate (11,624
cells a partition at synthesis, Partition synthesis record, and 94,124 with
the top) but takes only 12 symbols a cycle.

The cell count therefore does not decide the value. It is stated against
the estimate below, as placed.

Totals at synthesis
-------------------

The partition figures come from the project's Yosys script
(``flow/synth.tcl``, ASAP7 slow-corner Liberty, LVT, RVT and SLVT) with the
two values of ``LANES``. The top's own logic was synthesized only with
``LANES = 6``, with the partitions as black boxes, and that figure is used
for both rows. It is slightly high for four lanes, which have eight lanes
fewer of capture and hop registers.

.. list-table::
   :header-rows: 1

   * - ``LANES``
     - lanes
     - macros
     - partition cells
     - four partitions
     - top's own cells
     - total cells
   * - 4
     - 16
     - 35
     - 15,376 (accum-synth-1)
     - 61,504
     - 47,628 (top-synth-1)
     - 109,132
   * - 6
     - 24
     - 51
     - 22,557 (accum-synth-2)
     - 90,228
     - 47,628 (top-synth-1)
     - 137,856

Run accum-synth-1 predates the script's change that keeps each lane's
registers apart (Partition synthesis record). With that change the same
script gave 15,178 cells at ``LANES = 4``, 198 fewer.

From synthesis to routing
-------------------------

The first full pass, with ``LANES = 6``, gives the growth from synthesis to
the routed database with clock trees, hold repair and taps:

.. list-table::
   :header-rows: 1

   * - level
     - synthesis
     - routed
     - growth
     - runs
   * - ``pmon_accum``, each
     - 22,557
     - 28,136
     - 24.7%
     - accum-synth-2, accum-route-2
   * - ``pmon``, own cells
     - 47,628
     - 60,754
     - 27.6%
     - top-synth-1, top-route-1
   * - total
     - 137,856
     - 173,298
     - 25.7%
     -

About half of that growth was hold buffers: 2,433 in each partition (run
accum-eco-2, Target checks record) and 8,675 at the top (7,038 at the clock
tree stage and 1,637 after global route, run top-route-1), 18,407 of the
35,442 cells added. The trees of that pass were far from balanced (a flat
window of 191.6 ps), and trees built to the clock plan of the
specification should need fewer.

With the same growth of about 25%, ``LANES = 4`` lands near 137,000 cells,
and with half the hold buffers near 130,000. The four-lane design is
therefore expected at about 130,000 to 137,000 cells as placed, 17% to 23%
over the 111,000 that the requirements state, which is an estimate. The
six-lane design was routed at 173,298 cells.

Nothing was added or removed to reach a figure.

Measured at four lanes
----------------------

The four-lane build of runs accum-eco-3 and top-eco-4 gives 15,170 cells a
partition and 46,199 of the top's own at synthesis (106,879 in all, with 35
macros), and 18,820 a partition and 56,058 of the top's own as routed,
131,338 in all without taps and fill. That is 23% more than at synthesis,
and 18% above the stated estimate of 111,000.
