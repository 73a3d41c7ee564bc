Routed ECO with new cells
=========================

The ECO of run top-eco-1 swaps cells only within one outline, so every wire
stays as routed. That left two kinds of misses on the routed top. Two load
pins stayed over the 0.32 ns slew limit at SS, because their drivers were
already the fastest cells of their outline. Seventeen symbol capture
registers and one scan input stayed short of hold at FF, which needs new
cells. The procs in ``flow/common/eco_route.tcl`` make a round that adds and
resizes cells on a routed, filled database and routes again only the nets
that changed. Run top-eco-2 applied the round to a copy of the database of
top-eco-1 (six lanes a partition) on four threads, with the flow's own
extraction of that database. No stage script calls the round yet.

Earlier attempt
---------------

The partition's first ECO was a resizer repair followed by incremental
routing, and it left the router with 495,645 violations at 70% of its first
pass (Partition clock tree, routing and ECO, section ECO). Its script and log
were not kept. The edits of the round below were therefore made once more on
the same copy with the suspected faults put back: the fillers left in, no
cell locked and no wire destroyed. That run was stopped after the router's
first pass.

.. code-block:: text

   [WARNING DPL-0037] Use remove_fillers before detailed placement.
   Total cells:                  387496
   Total Placement Failures:       1077
   [ERROR DPL-0036] Detailed placement failed.
   [WARNING DPL-0005] Overlap check failed (1081).
   eco: 85173 cells of the database moved
   eco: 227 changed nets
       Completing 70% with 743 violations.
   [INFO DRT-0199]   Number of violations = 1057.

With the fillers in, the legalizer takes all 387,496 cells as movable, the
326,722 fillers included. It moved 85,173 of them, nearly all fillers, and
stopped on the 1,077 that found no site. A script that goes on past that
error leaves 1,081 overlaps and 227 signal nets with moved pins, against the
40 nets that the edits themselves change. The detailed router leaves every
net that still has wiring as it is for its first three passes, so an old wire
that ends where a pin used to be stays in place and meets the new wires of
other nets. The first pass ended with 1,057 violations, 175 of them shorts on
M1, against 242 for the round below.

Both faults together therefore give about four times the violations of a
clean round, and still three orders of magnitude fewer than 495,645. A count
of that size means that the router worked on far more than the changed nets.
The round avoids all three causes, because the fillers come out before any
edit, only new and resized cells can move, and only the changed nets lose
their wiring. Without the earlier script, which of the three it met is not
confirmed.

Round
-----

A stage script reads the extracted parasitics at both corners and calls the
procs in this order. Run top-eco-2 called them from a script outside the flow.

.. list-table::
   :header-rows: 1

   * - proc
     - step
   * - ``eco_begin``
     - ``remove_fillers``, a record of every cell's master and place and of
       every signal net's pins, ``global_route -start_incremental``
   * - ``eco_insert_delay``
     - one delay cell before each named endpoint
       (``insert_buffer -load_pins``)
   * - ``eco_slew_violators``, ``eco_buffer_slew``
     - load pins over the slew limit from ``report_check_types``, and a
       repeater halfway along the wire to each of them
   * - ``eco_legalize``
     - every cell of unchanged width and place ``LOCKED``,
       ``detailed_placement``, then ``PLACED`` again
   * - ``eco_changed_nets``, ``eco_destroy_wires``
     - nets with a pin added, removed or moved, and ``odb::dbWire_destroy``
       on each of them
   * - ``eco_route``
     - ``global_route -end_incremental``, ``detailed_route``, the fillers of
       every threshold voltage, ``global_connect``
   * - ``eco_write_inserted``
     - the names and masters of the cells that the round added

Nets are compared by the shapes of their pins, so a threshold-voltage swap of
the kind that top-eco-1 made keeps its wires. A trial on the same database,
stopped after legalization, swapped one gate to its SLVT twin and widened one
buffer, and only the widened buffer's two nets joined the 40 of the edits.
The database is written before extraction, which runs in a session of its own
(``flow/common/extract.tcl``), because extraction drops the router's patches.

The hold endpoints are named from sign-off's hold report, because the flow's
own session misjudges them. With both corners loaded, the SDC's reference
register for the symbol inputs is another one, and the capture registers look
about 18 ps better than sign-off finds them (+14.3 ps against -3.7 ps on
``capture_point[66]``). A session with the FF views alone, as sign-off times,
gives sign-off's -3.7 ps and the same 18 endpoints, and it gives the hold
figures below. Each endpoint gets one ``HB1xp67_ASAP7_75t_R``, which adds 12
to 15 ps at FF with its wiring. The capture paths keep at least 235 ps of
setup slack at SS.

The two slew pins end long wires. ``_57263_/B`` lies 156 um east of its
driver ``wire1236``, and ``place8170/A`` lies 156 um east of ``wire1281``.
Each net got a ``BUFx12f_ASAP7_75t_SL`` halfway along.

Results
-------

Setup is at SS and hold at FF, with 5% OCV and the flow's extraction of each
database. The flow session has both corners loaded. The single-corner session
reads one corner's views, as sign-off does.

.. list-table::
   :header-rows: 1

   * - figure
     - top-eco-1
     - top-eco-2
   * - setup WNS, flow session (ps)
     - +0.6
     - +0.8
   * - setup TNS, flow session (ps)
     - 0
     - 0
   * - hold WNS, flow session (ps)
     - -0.2
     - +0.3
   * - hold WNS, single-corner session (ps)
     - -3.7
     - +0.3
   * - hold endpoints below zero, single-corner session
     - 18
     - 0
   * - worst hold of the 18 named endpoints (ps)
     - -3.7
     - +10.4
   * - slew at ``_57263_/B`` and ``place8170/A`` at SS (ps)
     - 360.6, 349.2
     - 52.0, 62.3
   * - pins over the slew limit at SS
     - 2
     - 0
   * - cells added
     - 0
     - 20 (18 delay cells, 2 repeaters)
   * - cells of the database moved
     - 0
     - 0
   * - detailed router violations
     - 0
     - 0
   * - run time of the round (min)
     -
     - 52.6, of which 44.6 detailed routing and 5.9 pin access

After top-eco-2 the worst hold endpoint at FF is
``u_stats.u_point_stats.exponent_offset_q[0][63]$_DFF_P_/SI`` at +0.3 ps,
which was +0.6 ps before and is not one of the named endpoints. Every signal
net of two or more pins has wiring, and 326,672 fillers stand where 326,722
stood before. The router's own lines:

.. code-block:: text

   eco: 0 cells of the database moved
   eco: 40 nets changed, wires of 20 destroyed
   [INFO DRT-0267] cpu time = 00:23:30, elapsed time = 00:05:53, memory = 3959.00 (MB), peak = 3977.80 (MB)
   [INFO DRT-0195] Start 0th optimization iteration.
       Completing 70% with 200 violations.
   [INFO DRT-0199]   Number of violations = 242.
   [INFO DRT-0199]   Number of violations = 145.
   [INFO DRT-0199]   Number of violations = 144.
   [INFO DRT-0199]   Number of violations = 1.
   [INFO DRT-0195] Start 4th guides tiles iteration.
   [INFO DRT-0199]   Number of violations = 0.
   [INFO DRT-0267] cpu time = 02:37:34, elapsed time = 00:44:38, memory = 17434.64 (MB), peak = 18982.74 (MB)
   [INFO DPL-0001] Placed 326672 filler instances.
   eco: round took 3156 s, 0 violations

Most of the time goes to the router's first two passes (18 minutes each),
which visit the whole die even though they route only the 40 unwired nets.
The round needs about 19 GB of memory. Two earlier runs of the same edits,
with other jobs sharing the machine, took 63 and 66 minutes and gave the same
figures.

Not run
-------

Sign-off was not run on the database of top-eco-2, so its DRC deck, LVS,
antenna and clock checks are not judged. The DRC figure above is the detailed
router's own. Hold in the shift mode was not measured here. In a plain
session with the shift SDC the reference register of the symbol inputs
differs from the one that sign-off chose (-30.8 ps against its -3.7 ps on the
same database), so that figure cannot stand in for sign-off's. Flat timing
across the partitions and the clock report were not run again. The round was
run on the top only, and no stage script or make target calls it yet.

In the flow
-----------

The round now runs as the top's stage ``eco_route``, between the ECO of
threshold-voltage swaps and the final stage, with the hold endpoints listed
in sessions of one corner each as above. In run top-eco-7 it put 94 cells
before the endpoints short of their margin and routed 188 nets again in
22 minutes on ten threads, with no router violation, and the top's
sign-off then passed hold at FF (runs/top-closure.rst). The router's stop on
a pin without an access point (``DRT-1231``) is handled by destroying that
net's wire as well and routing again. On the partition, a round that put
two clock buffers in front of early leaves met that stop, and after the
retry ended with 177 violations (runs/accum-clock.rst), so the partition's
ECO keeps to threshold-voltage swaps.
