Lane count at first synthesis
=============================

The partition was synthesized with the project's Yosys script
(``flow/synth.tcl``, ASAP7 slow-corner Liberty, LVT, RVT and SLVT) once with
``LANES = 4`` and once with ``LANES = 6``, from the same RTL.

.. list-table::
   :header-rows: 1

   * - ``LANES``
     - cells
     - cell and macro area (um2)
     - run
   * - 4
     - 15,376
     - 3,922
     - ``make synth-accum`` at ``LANES = 4``
   * - 6
     - 22,784
     - 5,825
     - the same script on a scratch copy with ``LANES = 6``

The partition grows by about 3,700 cells a lane, so ``LANES = 5`` would give
about 19,100. The estimate is 24,000 cells a partition, and ``LANES = 6`` comes
nearest, 5% under it. ``LANES`` is therefore 6. The top carries 24 lanes, the
partitions hold 48 ``fakeregfile_64x64`` macros, and the design has 51 macros
in all instead of the 35 that the estimate assumed. The sustained rate is 24
symbols per cycle. Nothing was added or removed to reach the figure.
