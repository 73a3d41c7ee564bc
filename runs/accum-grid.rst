Partition power grid
====================

The partition's grid has M1 and M2 rails, M5 straps across the rows and
over the macros, and M6 straps, which are its supply pins. The drop was
estimated on the placed partition with ``make ir-accum``: slow corner at
0.63 V, vectorless activity of 0.2 on the inputs with the reset and test
pins still, 1.5 mW for each register file, fed at the M6 straps.

.. list-table::
   :header-rows: 1

   * - M5 strap pitch
     - VDD drop
     - VSS drop
     - worst place
   * - 2.7 um
     - 1.20%
     - 0.85%
     - flops beside the east macros
   * - 1.35 um
     - 0.53%
     - 0.50%
     - the east macros' power point

With ``scan_en`` and the reset left toggling, the first estimate was 2.29%,
because their buffer trees switched at 200 MHz. The M5 pitch is now
1.35 um. The global-route usage and the placement were unchanged by it.

The estimate rests on the abstract ``fakeregfile`` model and vectorless
activity, and it is still 0.03% over the partition's 0.5% share on VDD.
The sign-off figure, from the workload at the typical corner, is not yet
measured.
