Partition placement
===================

``make place-accum`` runs the floorplan, macro placement, pins, power
grid, scan swap, timing-driven global placement with scan stitching, and
setup repair with detailed placement. Timing below is at the slow corner
with 5% derates, 30 ps of setup uncertainty and ideal clocks carrying the
partition's 160 ps latency budget; hold is at the fast corner.

Reset distributed along one wire
--------------------------------

The first placement with six lanes came out 1.6 ns short. The resizer had
repaired the slew of the 3,000-load reset net by stringing buffers along
one wire, twenty deep:

.. code-block:: text

    500.0  660.0 ^ input external delay
      1.2  661.2 ^ rst_n (in)
     35.5  696.7 ^ input4508/Y (BUFx2_ASAP7_75t_L)
     39.3  736.0 ^ load_slew1188/Y (BUFx16f_ASAP7_75t_R)
     ...
     68.6 1788.1 ^ fanout4974/Y (BUFx2_ASAP7_75t_L)
     ...
     61.2 2685.1 ^ _27104_/Y (AND3x1_ASAP7_75t_R)
          -1584.4   slack (VIOLATED)

``scan_en``, left unbuffered while case analysis held it, had 18 ns of
slew at its SE pins. The flow now leaves ``scan_en`` free of case analysis,
so that repair sees its net, and builds a two-level tree on every signal
net of more than 64 loads after global placement: a ``BUFx4`` leaf at the
centre of the loads of each 10 um tile, and a ``BUFx12f`` branch for the
leaves of each lane band. Setup repair then runs before detailed
placement.

The same run also failed detailed placement:

.. code-block:: text

   [WARNING DPL-0004] Placed in rows check failed (1248).
   [ERROR DPL-0033] detailed placement checks failed.

The end caps and taps beside each macro stood inside the half-density
blockage in front of its pin edge. The blockage was dropped, and the rows
now stop 2 um to each side of a macro, 1 um above and below it.

.. list-table::
   :header-rows: 1

   * - run
     - WNS (ps)
     - TNS (ps)
     - hold (ps)
     - route overflow
     - cells
   * - serial reset buffers, global placement
     - -1,584.4
     - -1,404,261
     - 10.2
     - not run
     - 25,997
   * - buffer trees and repair, no margin
     - -2.6
     - -4.1
     - 10.2
     - 0
     - 25,260
   * - buffer trees and repair, 20 ps margin
     - 16.4
     - 0.0
     - 10.2
     - 0
     - 25,259

The RTL now also registers the reset once in each lane, so the port's own
net reaches only those registers and the sequencer, tree and injection
flops.

Placed figures
--------------

The core is 54.0 by 210.6 um (six bands of 35.1 um) inside a 56.16 by
212.76 um die, at 56.6% utilization over cells, taps and macros, 54.0% at
the floorplan. Global routing of the placed design reported no overflow
at 24% usage and about 210 mm of wire. The chains hold 737, 737, 737 and
906 flops. Many paths sit within 20 ps of the margin: the lane adds from
the macro read data and from the operand select, the parity and reset
half-cycle paths into the falling-edge macro input registers, and the
square in L0.

Not checked: hold with a real clock tree, routing, and timing with
extracted parasitics.
