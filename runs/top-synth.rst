Top synthesis
=============

``make synth-top`` synthesizes ``pmon`` with the four ``pmon_accum``
instances as black boxes, with the same script and libraries as the
partition. It exists for the early constraint check of the top level.
The first synthesis gave 48,146 cells with ``LANES = 6``. The RTL of the
statistics pipeline has changed since, and the table gives the run that
the early check below used (47,628 cells with the memories and
partitions); the latest run gave 47,358.

.. list-table::
   :header-rows: 1

   * - item
     - figure
   * - cells, partitions and memories aside
     - 47,621
   * - standard-cell area
     - 6,675 um2
   * - flops with scan twins (rising, falling)
     - 8,144, 151
   * - flops with asynchronous clear
     - 4, the two stages of each reset synchronizer
   * - clock gates
     - 12
   * - SLVT share
     - 12.0%

The top's own logic is about three times the estimate of 15,000 cells.
Of its flops, 5,199 lie in ``u_stats`` and about 1,900 in the symbol
capture, hop and drain return registers of the 24 lanes.

Black-box parameters
--------------------

``read_slang`` gave each black-box instance the partition's generate
variable as a parameter, and the netlist reader of the early check stopped
on it:

.. code-block:: text

   [ERROR STA-0171] build/pmon/synth/pmon.v line 274756, syntax error

   pmon_accum #(
     .i(32'b00000000000000000000000000000101)
   ) u_accum0 (

The script now removes every parameter from black-box instances before it
writes the netlist, since the partition has none.

Early check
-----------

On the fixed netlist, the early run of the top still fails before it
starts, because its configuration lists no ``[[macro]]`` for
``pmon_accum``. With a scratch configuration that adds it, and the models
of the four memories, the constraints passed ``constrained`` and
``exceptions``, and ``sdc`` failed only because the limits give no port
budget for the scan ports in ``func``, or for any port in ``shift``.
