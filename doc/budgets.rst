Partition budgets
=================

``pmon_accum`` is hardened once and placed four times along the south edge
of ``pmon``, each copy below its hop registers in the north strip. Its
budget is the share of each top-level target that the partition may spend,
so that it closes on its own and the flat design still meets the targets.
Every figure is at SS, 0.63 V, 100 C, with 5% OCV, a setup uncertainty of
30 ps and a hold uncertainty of 10 ps.

.. list-table::
   :header-rows: 1

   * - item
     - budget of the partition
     - left to the top
   * - clock latency, ``clk`` pin to every flop and macro clock pin
     - 160 ps ±20 ps
     - 140 ps ±5 ps from the ``clk`` port to each partition pin
   * - clock latency, ``clk`` pin to the boundary registers
     - 160 ps ±10 ps
     - hop registers at 300 ps ±10 ps from the ``clk`` port
   * - input delay, from the hop registers
     - at most 500 ps, at least 50 ps
     - the rest of the cycle
   * - output delay, to the top's registers
     - at most 500 ps, at least 50 ps
     - the rest of the cycle
   * - static IR drop per rail
     - 0.5% from the partition's supply pins
     - 2.0% from the block's supply pins
   * - symbol-bus registers
     - one (L0)
     - two (capture and hop), with one spare against the limit of four

Clock latency
-------------

The clock plan places every main-domain sink 300 ps after the ``clk`` port.
The partition spends 160 ps of it from its own ``clk`` pin, and the top's
trunk the other 140 ps. The tolerances add in the same way. ±5 ps on the
trunk and ±20 ps in the partition give ``300 ± 25`` ps, the same window as
the top's own flops and macros, so every sink lies in 275 to 325 ps. With
5% OCV late on the latest sink and early on the earliest, that becomes
``325 * 1.05 = 341.25`` ps against ``275 * 0.95 = 261.25`` ps, a window of
80 ps within the 100 ps skew limit.

The partition's ±20 ps covers the ``wclk`` and ``rclk`` pins of its twelve
macros, whose clock delay inside the macro differs from a flop's. Its
boundary registers (L0 and the ``drain_*`` output registers) get ±10 ps,
which puts them at 285 to 315 ps from the ``clk`` port against the hop
registers at 290 to 310 ps. The top must then deliver the clock to each
partition pin at 140 ps ±5 ps, and the four pins must be balanced to each
other within that tolerance. Clock latency and skew are not yet measured.

Port timing
-----------

The port delays count from the mean clock arrival at the partition's
registers, that is 160 ps after the edge at its ``clk`` pin. Both sides are
measured from that mean, and each carries the offsets of its own registers
from it. With OCV the offsets are as follows.

.. list-table::
   :header-rows: 1

   * - registers
     - earliest
     - latest
     - offset from the partition's mean
   * - partition boundary registers, from the partition pin
     - ``150 * 0.95 = 142.5`` ps
     - ``170 * 1.05 = 178.5`` ps
     - -17.5 to +18.5 ps
   * - partition mean, from the ``clk`` port
     - ``135 * 0.95 + 160 = 288.25`` ps
     - ``145 * 1.05 + 160 = 312.25`` ps
     -
   * - hop and drain registers of the top, from the ``clk`` port
     - ``290 * 0.95 = 275.5`` ps
     - ``310 * 1.05 = 325.5`` ps
     - -36.75 to +37.25 ps

The OCV of the partition's own tree is the partition's, and that of the
trunk is the top's. The top's offsets are measured against the partition
mean at its extremes (``325.5 - 288.25`` and ``275.5 - 312.25``).

Setup
~~~~~

Both sides share the 1,000 ps cycle less the 30 ps uncertainty, split at
500 ps.

.. list-table::
   :header-rows: 1

   * - path
     - partition side
     - top side
   * - input (hop register to L0)
     - pin to L0, with setup, ``1000 - 30 - 500 - 17.5 = 452.5`` ps
     - hop clock to pin ``500 - 37.25 = 462.75`` ps
   * - output (drain register to the top)
     - clock to pin ``1000 - 30 - 500 - 18.5 = 451.5`` ps
     - pin to the top's register, with setup, ``500 - 36.75 = 463.25`` ps

The sums, 915.25 and 914.75 ps, equal what the flat path has once both
clock offsets are taken (``1000 - 30 - (325.5 - 270.75)`` and
``1000 - 30 - (330.75 - 275.5)``), so the split gives nothing away. The
boundary registers sit at the pins with no logic before or after them, so
about 450 ps on each side is far more than either path needs. The margin
absorbs the offsets of both trees at the point where they meet.

Hold
~~~~

The minimum delays of 50 ps say that data at the partition's pins never
changes earlier than 50 ps after the partition's mean clock, counting the
top's side.

Inside the partition, an input meets hold if its path from the pin to L0 is
at least ``18.5 + 10 - 50 = -21.5`` ps plus the flop's hold time. The
partition therefore needs no delay cells on its inputs and has 21.5 ps to
spare. Its outputs meet hold whenever their clock-to-pin delay is at
least ``10 - 50 + 17.5 = -22.5`` ps, which every path is.

The top carries the rest of the hold window. A hop register may clock
36.75 ps before the partition's mean, so its path from clock pin to the
partition pin must take at least ``50 + 36.75 = 86.75`` ps. A top register
that takes a ``drain_*`` output may clock 37.25 ps after the mean, so its
path from the partition pin must take at least ``50 + 37.25 = 87.25`` ps
plus its hold time. At the fast corner the tree and these offsets shrink
together. Those paths are the 320 signal pins of each partition with
``LANES = 6`` (157 symbol and 11 control inputs, 152 drain outputs), 1,280
in all. Whether they need delay cells, and their share of the 10%
hold-buffer limit, is not yet measured.

IR drop
-------

The limit is 2.5% of 0.63 V, 15.75 mV, per rail. The partition's grid is
checked from its own supply pins on M6, and the top's from the block's
pins on M9 to the partitions' pins and the top's own cells. The two drops
add, so the budgets must add to the limit.

.. list-table::
   :header-rows: 1

   * - level
     - share
     - drop at 0.63 V
   * - ``pmon_accum``, from its M6 supply pins
     - 0.5%
     - 3.15 mV
   * - ``pmon``, from its M9 supply pins
     - 2.0%
     - 12.6 mV
   * - sum
     - 2.5%
     - 15.75 mV

The partition's current flows only across its own 56.16 by 212.76 um, from
supply pins spread over its area. The top's grid carries the current of
all four partitions and of its own logic across the die, so it takes the
larger share. The estimated macro power is 18 mW per partition (twelve
``fakeregfile_64x64`` at 1.5 mW), about 29 mA at 0.63 V.

The placed partition's drop is estimated at 0.53% on VDD and 0.50% on VSS,
at the slow corner with vectorless activity and M5 straps at a 1.35 um
pitch (Partition power grid record). That is 0.03% over the share on VDD,
and it rests on the abstract ``fakeregfile`` model. The standard-cell power
of the workload, and with it the sign-off drop of either level, is not yet
measured.

Symbol-bus latency
------------------

A symbol passes three registers between the block's pins and its lane:
the capture register at the west edge (cycle ``t``), the hop register
above the partition (``t+1``) and L0 inside it (``t+2``). The limit is
four. The partition spends one register, L0, which takes the symbol
straight from its pins. The top spends two and keeps the fourth in
reserve. ``ctl_close`` and ``ctl_inject_*`` pass the same hop registers in
step with the symbols, so the partition sees the close in the same cycle as
the window's last symbol.
