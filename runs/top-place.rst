Top placement
=============

``make place-top`` writes the partition's abstract from its placed database,
then floorplans, grids and places the top with the four partitions as
macros. Timing is at the slow corner with the functional constraints, 5%
derates and 30 ps of setup uncertainty, with ideal clocks; hold is at the
fast corner. The partition's timing views are written one corner a session
from its constraints without ``set_driving_cell``, and carry no clock
latency, so its flops stand at its clock pin as the top's own do before the
tree. Slack across the boundary is therefore an estimate until the views
come from the partition's clock tree.

.. list-table::
   :header-rows: 1

   * - item
     - figure
   * - die
     - 340.85 x 262.17 um, 1.3:1
   * - channels between the partitions
     - 12.0 um, no rows
   * - north strip
     - 48.06 um deep, with rows in the top 60 um of the margins
   * - setup WNS, TNS (slow)
     - -4.2 ps, -10.7 ps
   * - hold WNS (fast)
     - 9.9 ps
   * - standard cells
     - 50,506 cells, 7,731 um2, 43.5% of the rows with the taps
   * - global placement overflow
     - 0.194, where it stopped on divergence (``GPL-0999``)
   * - global route
     - 14.4% of the M2 to M7 tracks, no overflow
   * - static drop at TT (VDD, VSS)
     - 1.12%, 1.16% of 0.7 V, against the top's 2.0%

The worst setup path runs from the main reset pipeline's last register
through ten repair buffers on the reset net and its gates to a ring SNR
register (``ring_snr_x[8]``), 951 ps of arrival against 947 ps required, so
the reset's distribution at the top is the next thing to improve. The
partitions' ports have room: each flop on a partition's port is placed over
its pin in a 10.8 um band above the partition before global placement, and
the hop registers reach the partitions with 604 ps of setup slack and 47 ps
of hold slack, the drain return registers with 675 ps and 59 ps.

Before the partition's clock tree is built, its clock pin feeds one
unbuffered net, and ``write_timing_model`` states the net's delay as a clock
tree path of 907 ps. With ideal clocks the top subtracted it from every
clock-to-output arc, so the drain outputs arrived 679 ps before the clock
edge. The views are now written without the clock tree paths; the top's
worst slack did not change, and the drain paths went from 1,582 ps to 675 ps
of setup slack.

Global placement in routability mode estimated 13% of the tiles overflowed
and did not converge; the global route of that placement used 14.5% of the
tracks without overflow. The mode is off, and setup at placement improved
from -3.6 to -0.1 ps on the same netlist. The last rows of the table of runs
come from a new synthesis of the top.

``test_mode`` is under case analysis in the functional constraints, so
``buffer_ports`` and ``repair_design`` passed it over, and its 300 um wire
to the reset multiplexers and the partitions reached 1,168 ps of slew. The
flow now frees it for repair as it frees ``scan_en``.

.. code-block:: text

   _82796_/B                             320.00 1167.52 -847.52 (VIOLATED)

The drop analysis feeds the M9 straps, which are the level's supply pins.
Each partition draws 69.9 mW (51.9 mW of logic at an input activity of 0.1,
and 1.5 mW for each of its twelve register files), the memories the
specification's figures, and the top's cells their own power at the same
input activity: 299 mW in all. The partition's share of its own drop (0.5%) comes on top.

``scripts/check_floorplan.py`` passes at both levels (39 items at the top, 17
at the partition). A copy of the placed top with the 256x32 memory turned to
R180 (``build/pmon/check_demo/rotated.odb``) fails it with exit code 1:

.. code-block:: text

   FAIL macro orientation: wrong: u_stats.u_rate_ram.u_macro R180; 1 fakeram7_256x32
   FAIL keep-outs present: no keep-out around u_stats.u_rate_ram.u_macro
   FAIL keep-out clearance: nearest cell 0.000 um from a macro (_43486_ at u_stats.u_rate_ram.u_macro), keep-out 2.0 um
   pmon: 36 passed, 3 failed

Not run: the clock tree, routing and extraction of the top, hold with the
partitions' real clock latency, and sign-off. The memories have typical
views only, and the partitions' power rests on a flat activity, so slack
and drop are estimates.
