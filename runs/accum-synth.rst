Partition synthesis
===================

The partition is synthesized by ``make synth-accum`` with Yosys and
``read_slang``, mapped against the ASAP7 slow-corner Liberty of all three
threshold voltages (LVT first, so the flops and ties are LVT), with no
full-adder map and without the ABC pass inside ``synth``. Flops are mapped
to ``DFFHQNx*`` and ``DFFLQNx*`` only, because ``DFFHQx4`` and ``DFFLQx4``
have no scan twin. The table memories and the ``ICGx1`` cells of the clock
gate wrapper stay as instances.

First synthesis
---------------

With ``LANES = 4`` the partition came to 15,376 cells (2,091 um2 of
standard cells, eight ``fakeregfile_64x64``, five clock gates, 1,512
rising-edge and 542 falling-edge flops).

Registers merged across lanes
-----------------------------

The flat netlist held a single copy of registers that the RTL writes once
in each lane, because ``opt_merge`` joins flops with equal inputs. One
``memory_rst_n`` flop in lane 0 then drove the macro input registers of
every lane, which in placement gave this path:

.. code-block:: text

   Startpoint: g_lane[0].u_lane.memory_rst_n$_DFF_P_
   Endpoint: g_lane[2].u_lane.u_word_b.wdata[63]$_SDFF_NP0_
                             -580.0   slack (VIOLATED)

The same merge joined the lane valid and drain pipelines and the read
address registers of the two macros of a lane, which sit 37 um apart.
The script now removes constant and unused registers first and then marks
every remaining register ``keep``, so each lane and each macro keeps its
own copy.

.. list-table::
   :header-rows: 1

   * - ``LANES = 6``
     - cells
     - rising flops
     - falling flops
   * - registers merged
     - 22,784
     - not recorded
     - not recorded
   * - registers kept
     - 22,557
     - 2,211
     - 906

Lane count
----------

The partition was synthesized with the same script and RTL at each
allowed lane count, from a scratch copy of the package under ``build/``.

.. list-table::
   :header-rows: 1

   * - ``LANES``
     - cells
     - cell and macro area (um2)
   * - 3
     - 11,624
     - 2,964
   * - 4
     - 15,178
     - 3,920
   * - 5
     - 19,168
     - 4,922
   * - 6
     - 22,557
     - 5,855

A lane costs about 3,650 cells. Six lanes come nearest the estimate of
24,000 cells a partition (6% under it), which agrees with the value the
package now holds. Five lanes would leave the partition 20% under it.

The SLVT share was 15.4% of cells after synthesis and 13.7% after placement
and repair, under the 28% limit.

Not checked here: equivalence of the netlist with the RTL, and the count
at any other RTL revision.
