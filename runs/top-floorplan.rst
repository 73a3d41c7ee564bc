Top floorplan with six-lane partitions
======================================

The plan's die of about 260 by 200 um assumed partitions of about 55 by 140 um
with four lanes. With ``LANES = 6`` the placed partition is 56.16 by 212.76 um,
six lane bands of 35.1 um at 54% utilization. The floorplan script derives the
die from the partition's abstract: the partition row and a north strip of at
least 48 um set the height, and 1.3 times that sets the width. The row of four
partitions then needs only 260.6 um of the 340.8 um, so the channels are held at
12 um and the rest forms margins of 40.1 um west and east of the row.

.. code-block:: text

   floorplan: die 340.848 x 262.170 um, partitions 56.160 x 212.760 um,
   channels 12.000 12.000 12.000 um, west margin 40.128 um, north strip 48.060 um

The first placements kept rows through the whole height of the margins, with
exclusive fences for the hop registers. Global placement then spread the top's
logic, 8,700 um2 of cells against about 12,000 um2 of free rows in the strip,
down the margins to the die's south edge. The placement script's own check
stopped the run:

.. code-block:: text

   Error: place.tcl, 124 place: 21875 cells lie beside the partitions

Without that check the routability estimate saw half of the tiles overflow,
because nets between the two margins run across the partitions, where only M7
is free, and detailed placement failed on a repair buffer that the resizer had
put over a partition, more than 27 um from any row:

.. code-block:: text

   [INFO GPL-0042] Number of overflowed tiles: 141943 (51.80%)
   [ERROR DPL-0036] Detailed placement failed.

The margins now keep rows only beside the top 60 um of the partitions, where
they widen the strip, and no rows lower down. Three other ways to bound the
logic failed in the tools. A core cut back to the strip stops global placement
(``GPL-0119 instance u_accum0 height is larger than core``); a placement
blockage over the lower margins counts into every fence's fixed area and makes
the placer diverge (``GPL-0304``); and an exclusive fence over a core whose
lower rows are removed stops the placer with a vector range error. The hop
registers therefore have no fence. Before global placement each flop on a
partition's ports is put, fixed, in a band of 10.8 um above the partition,
over the pin it serves, and it is legalized with the rest afterwards.

.. list-table::
   :header-rows: 1

   * - run
     - rows in the margins
     - hop registers
     - result
   * - 1
     - full height
     - exclusive fences
     - 21,875 cells beside the partitions
   * - 2
     - full height
     - exclusive fences
     - 51.8% of tiles overflowed, DPL-0036
   * - 3
     - top 60 um
     - fixed over their pins
     - placed, setup -1.9 ps, global route without overflow (-4.2 ps in the last run)

Synthesis of the top gave each blackboxed partition a stray parameter
(``pmon_accum #(.i(...))``), which OpenROAD's Verilog reader rejects with
``STA-0171``. The floorplan read a copy without it until the netlist came
without the parameter.
