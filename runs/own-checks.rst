Target checks of both levels
============================

Four targets of the specification are not measured by the sign-off command:
the SLVT share at each level, the flat hold-buffer area, the register count
of the symbol bus and the split of the static IR drop between the levels.
``scripts/check_targets.py`` measures them on the databases of both levels,
one subcommand each (``slvt``, ``hold``, ``symbol-bus``, ``ir``, ``all``),
and ``scripts/xcheck.py`` runs the four-state simulation in which no control
output of ``pmon`` may be unknown after reset. Both print one PASS or FAIL
line per item and exit non-zero on any FAIL.

The checks were run on the placed databases ``build/pmon_accum/3_place.odb``
and ``build/pmon/3_place.odb``, with ``--stage place``, the default. Later
the partition's final database and sign-off report appeared, and the checks
were run again with them and the placed top. ``--stage final`` reads both
final databases and every stage log of each level. It fails as long as the
top's final database is missing.

Results
-------

.. list-table::
   :header-rows: 1

   * - check
     - figure on the placed databases
     - limit
     - result
   * - SLVT share, ``pmon_accum``
     - 13.7% of 25,251 cells
     - 28%
     - pass
   * - SLVT share, ``pmon`` own cells
     - 9.4% of 50,506 cells
     - 28%
     - pass
   * - hold-buffer area, flat
     - 0.00% (no hold repair has run before placement)
     - 10%
     - pass
   * - symbol-bus registers, pin to lane register
     - 3 on every one of 625 bits
     - 4
     - pass
   * - static IR drop, partition, top and sum per rail
     - no sign-off report of either level
     - 0.5%, 2.0%, 2.5%
     - fail
   * - control outputs known after reset, RTL
     - 0 unknown samples
     - 0
     - pass
   * - control outputs known after reset, synthesized netlists, 1,060 cycles
     - 0 unknown samples
     - 0
     - pass
   * - control outputs known after reset, synthesized netlists, to the first
       ``rate_valid``
     - ``rate_valid`` unknown from cycle 14,328 on
     - 0
     - fail

.. code-block:: text

   $ python3 scripts/check_targets.py all
   PASS slvt pmon_accum: 13.7% of 25251 standard cells SLVT (3470), at most 28%
   PASS slvt pmon: 9.4% of 50506 standard cells SLVT (4745), at most 28%
   PASS slvt flat: 12.3% of 151510 standard cells, the top's own and four partitions
   PASS hold buffers identified pmon_accum: 0 buffers named hold<n>, stage logs report 0 inserted (floorplan.log, macros.log, pins.log, pdn.log, scan_swap.log, global_place.log, detail_place.log)
   PASS hold buffers identified pmon: 0 buffers named hold<n>, stage logs report 0 inserted (floorplan.log, pdn.log, place.log)
   PASS hold buffer area flat: 0.00% (0.0 of 21988.5 um2; top 0 buffers 0.0 um2, partition 0 buffers 0.0 um2 each), at most 10%
   PASS symbol-bus ports: 625 port bits, 625 for 6 lanes per partition
   PASS symbol-bus bits traced: every one of 625 bits reaches a partition register
   PASS symbol-bus lanes: each lane reaches its own partition's pin, sym_valid all four
   PASS symbol-bus stages: 3 to 3 registers from pin to lane register, L0 included, over 625 bits; at most 4
     157 partition pins lead to 157 registers
   FAIL ir pmon_accum: no figure: build/signoff/pmon_accum/report.json is missing
   FAIL ir pmon: no figure: build/signoff/pmon/report.json is missing
   FAIL ir sum: needs the figures of both levels
   targets: 10 passed, 3 failed

The three IR items fail as expected, because sign-off had not yet run on
routed databases of either level.

Final partition
---------------

With the partition's final database, its sign-off report and the placed
top (``--stage final --top-odb build/pmon/3_place.odb --top-logs`` with the
top's floorplan, power grid and placement logs), every item passes except
the top's IR drop and the sum:

.. code-block:: text

   PASS slvt pmon_accum: 15.9% of 28136 standard cells SLVT (4487), at most 28%
   PASS slvt flat: 13.9% of 163050 standard cells, the top's own and four partitions
   PASS hold buffers identified pmon_accum: 2433 buffers named hold<n>, stage logs report 2433 inserted (..., cts.log 2316, ..., global_route.log 117, ...)
   PASS hold buffer area flat: 3.08% (709.5 of 23069.3 um2; top 0 buffers 0.0 um2, partition 2433 buffers 177.4 um2 each), at most 10%
   PASS symbol-bus stages: 3 to 3 registers from pin to lane register, L0 included, over 625 bits; at most 4
   PASS ir pmon_accum VDD: 0.376% (2.37 mV of 630 mV; the report gives 0.339%), at most 0.5% (build/signoff/pmon_accum/report.json)
   PASS ir pmon_accum VSS: 0.352% (2.22 mV of 630 mV; the report gives 0.318%), at most 0.5% (build/signoff/pmon_accum/report.json)
   FAIL ir pmon: no figure: build/signoff/pmon/report.json is missing
   FAIL ir sum: needs the figures of both levels
   targets: 12 passed, 2 failed

The flat hold figure still has no top-level hold repair in it.

SLVT share
----------

A cell counts as SLVT when its master ends in ``_SL``. Taps, fill and decap
cells are left out, and so are the partitions in the top's count. The
figures equal the ``slvt_pct`` lines of the flow's own stage reports. The
flat share (the top's cells plus four partitions) is printed as well. The
share can grow in clock tree synthesis and routing, where repair swaps
threshold voltages, so the check must be repeated on the final databases.
On the partition's clock-tree database, read while that stage was being
built, it was 15.3% of 28,003 cells.

Hold buffers
------------

``repair_timing -hold`` names each buffer it inserts ``hold`` followed by a
number (``makeUniqueInstName("hold")`` in the resizer's hold repair), and
reports the count as ``RSZ-0032``. This was confirmed with the
installed OpenROAD (26Q2) on a three-flop circuit with 80 ps of hold
uncertainty, built under ``build/targets/holdprobe``:

.. code-block:: text

   [INFO RSZ-0032] Inserted 8 hold buffers.
   inst hold1 HB4xp67_ASAP7_75t_R
   ...
   inst hold8 HB4xp67_ASAP7_75t_R

The check therefore counts cells whose name ends in ``hold<n>`` and requires
each of them to be a buffer. It sums the ``RSZ-0032`` counts of the stage
logs that built the database and fails when the database holds more such
cells than the logs report, or none while the logs report some. Later
repair may remove hold buffers but never adds one under that name. The area
is the master's width times height, against every standard cell except taps,
fill and decap, and the partition counts four times.

On the partition's clock-tree database the rule found every buffer that the
stage reported:

.. code-block:: text

   PASS hold buffers identified pmon_accum: 2316 buffers named hold<n>, stage logs report 2316 inserted (floorplan.log, macros.log, pins.log, pdn.log, scan_swap.log, global_place.log, detail_place.log, cts.log 2316)
   PASS hold buffer area flat: 2.93% (675.3 of 23023.8 um2; top 0 buffers 0.0 um2, partition 2316 buffers 168.8 um2 each), at most 10%

That figure has no top-level hold repair in it yet.

Symbol-bus registers
--------------------

Each of the 625 symbol-bus bits is followed from its top port through
buffers, inverters and other combinational cells. A flop counts when the
path enters its ``D`` pin, and the walk goes on from its output. Scan
inputs, clock gates and the top's memories end a path. At a pin of a
``pmon_accum`` instance the walk continues inside the partition's database
to the first flops. Both levels are traced on their databases, from which
the flow writes its netlists. Every bit passes three registers, for example:

.. code-block:: text

   sym_point[79]: capture_point[79] -> hop_point[79] -> u_accum2/sym_point[7] -> g_lane[1].u_lane.point_l0[1]
   sym_valid:     capture_valid -> u_hop0..3.out_valid -> u_accum0..3/sym_valid -> u_sequencer.valid_l0

The check also requires lane ``n`` to reach partition ``n / LANES`` at the
matching pin, and ``sym_valid`` all four partitions.

IR drop split
-------------

The sign-off command writes one item per supply net (``drop/VDD``,
``drop/VSS``) in the ``ir`` check of each level's ``report.json``, with the
drop as a share and in millivolts, and the worst share as the figure
``ir_drop_pct``. The check reads the items and requires their worst share
to equal the figure. The command takes the share of its own corner's
supply, 0.7 V in the partition's report (2.37 mV is 0.339%), while the
limits are shares of 0.63 V. The check therefore judges the larger of the
reported share and the drop over 0.63 V, and holds the partition to 0.5%,
the top to 2.0% and the sum of the two levels on each rail to 2.5%.

Four-state simulation
---------------------

``tb/pmon_xcheck_tb.sv`` starts with every input unknown for three ``clk``
cycles (``test_mode`` and ``scan_en`` low). Both resets are then asserted
together, ``rst_n`` for its minimum of 8 ``clk`` cycles and ``reg_rst_n`` for
its minimum of 4 ``reg_clk`` cycles. From the release of each reset the bench
checks, in every cycle of its clock, that ``rate_valid``, ``scan_out`` and
``reg_ack`` are 0 or 1, that ``rate_x`` and ``rate_y`` are known while
``rate_valid`` is high and that ``reg_rdata`` is known while ``reg_ack`` is
high. Random symbols run at the pins throughout. ``rate_valid`` and
``reg_ack`` are the only control outputs of ``pmon``. The bench reads only
registers and memory words that have been written, because the interface
leaves the three memories undefined until then. ``--full`` also loads the prior table and segment 0 of
the rate table, sets ``enable`` and runs to the first ``rate_valid``. The
RTL contains no initial values, and the cell models, built from the
slow-corner Liberty as in the scan shift simulation, contain none either.

.. list-table::
   :header-rows: 1

   * - command
     - view
     - checked
     - result
   * - ``python3 scripts/xcheck.py``
     - RTL
     - 1,060 ``clk`` and 104 ``reg_clk`` cycles, 20 with ``reg_ack`` high
     - pass, 2 s
   * - ``python3 scripts/xcheck.py --full``
     - RTL
     - 15,000 ``clk`` and 1,498 ``reg_clk`` cycles, 228 with ``reg_ack`` high,
       one ``rate_valid``
     - pass, 16 s
   * - ``python3 scripts/xcheck.py --netlist``
     - ``build/pmon/synth/pmon.v`` with ``build/pmon_accum/synth/pmon_accum.v``
     - 1,060 ``clk`` and 104 ``reg_clk`` cycles, 20 with ``reg_ack`` high
     - pass, 248 s
   * - ``python3 scripts/xcheck.py --netlist --full``
     - the same netlists
     - 27,430 ``clk`` cycles, ``rate_valid`` unknown from cycle 14,328 on
     - fail, 4,938 s
   * - ``python3 scripts/xcheck.py --netlist --partition-rtl --full``
     - ``build/pmon/synth/pmon.v`` with the partitions from RTL
     - the same failure at the same cycle
     - fail, 200 s
   * - ``python3 scripts/xcheck.py --netlist --partition-rtl --full --random-power-up``
     - the same, every cell register starting from ``$random``
     - 15,000 ``clk`` cycles, ``rate_valid`` at cycle 14,360 as in the RTL
     - pass, 114 s

.. code-block:: text

   $ python3 scripts/xcheck.py --netlist
     XCHECK resets removed at clk cycle 40, rst_n for 8 clk and reg_rst_n for 4 reg_clk cycles
     XCHECK rate_valid and scan_out checked in 1060 clk cycles, 0 rate_valid pulses
     XCHECK reg_ack checked in 104 reg_clk cycles, 20 with reg_ack high, 10 accesses
     XCHECK PASS
   PASS netlist control outputs known after reset: ...; 248 s, log build/targets/xcheck/netlist.log

The synthesized netlists simulate under Icarus with the kit's cell models.
They hold no scan chains yet, so ``scan_out`` is constant there. The placed
netlists with chains were not simulated.

Unknown rate valid in the netlist
---------------------------------

With ``--full`` the netlists fail where the RTL passes. When the ring SNR
engine of the first pass tests its weight total for zero, its state
register and the rate step counter become unknown, and with them the enable
of the statistics clock gate. ``rate_valid`` then stays unknown to the end
of the run:

.. code-block:: text

   XCHECK FAIL rate_valid is x (clk cycle 14328)
   XCHECK rate_valid and scan_out checked in 27430 clk cycles, 0 rate_valid pulses
   XCHECK FAIL 13922 errors

The weight total of ``pmon_ring_snr`` has no reset of its own. It is
cleared in every cycle in which the engine is idle, and the engine's state
is reset, so in the RTL it is zero from the second reset edge on. In the
netlist the clear is merged with the adder and the enable into gates whose
other inputs come from data registers without reset (the ring weight and
the scale rows). Four-state simulation cannot resolve that reconvergence,
so bits of the weight total stay unknown from power-up until the pass
reads them. With the top's netlist and the partitions from RTL the failure
is the same, and with every cell register starting from a random value the
netlist gives ``rate_valid`` in the same cycle as the RTL. The unknown is
therefore pessimism of the gate-level simulation, not a register that the
reset misses, and it was shown with one random start only. A reset from
``rst_n`` on the weight total and the weighted sum would not depend on the
engine's state, but synthesis may merge it into the same gates, so only a
new netlist can show whether it removes the unknown. Until then the netlist
run to the first ``rate_valid`` fails.

Unknown window count in the mended netlists
-------------------------------------------

The netlists of the RTL with the register bridge and ``hold`` mends (commit
cb85793) fail the four-state run where those of release 1.1 passed. The
first read of ``WINDOW_COUNT``, the last access of the register traffic,
returns bit 0 unknown with ``reg_ack`` high. It fails the same way on the
synthesized netlists of run clean-6 in a short run and on the final
netlists of runs clean-6 and clean-7 in the long one:

.. code-block:: text

   $ python3 scripts/xcheck.py --netlist --cycles 1200 --top-netlist <clean-6>/pmon/synth/pmon.v ...
     XCHECK FAIL reg_rdata 0000000X with reg_ack (clk cycle 1130)
     XCHECK FAIL reg_rdata 0000000X with reg_ack (clk cycle 1140)
   FAIL netlist control outputs known after reset: ...; 177 s

Bit 0 of ``window_count`` is the register that synthesis named
``u_reg_main.read_word[800]``. Probes of that run, sampled every 100
``clk`` cycles, show it unknown from cycle 100 to the read, while the main
reset register, ``rate_hold``, ``rate_pol``, the three bits of the rate
interpolator's step counter, ``hold_x``, ``hold_y``, ``open_x``, ``open_y``
and ``ctrl_hold`` are all known. Its next state is
``OA21(QN, A2, NAND(QN, B))`` of its own output ``QN``: while the main reset
is applied, ``A2`` is 0 and ``B`` is 1, so the next state is
``QN AND NOT QN``. That is 0 from either start in two-state logic and
unknown from an unknown start in four-state logic, so the bit stays unknown
through the reset. With every cell register starting from ``$random``
(``--random-power-up``) the same synthesized netlists pass the short run
(136 s, one random start). The counter's RTL is that of release 1.1; the
mend changed the logic that synthesis merged around it. The unknown is
pessimism of the gate-level simulation, shown by reading the gates and by
one random start, not a register that the reset misses. It made the long
run on the final netlists of run clean-7 fail, so it stood in
``signoff/pending``.

Commit b09b922 changes the RTL for this failing check. The count's next
value, reset aside, is a kept net (``window_count_free``), and the register
takes it ANDed with ``rst_n``, so the reset drives the last gate before
each bit. Synthesis maps that gate for bit 0 as an ``AND2x2`` of the buffered
``rst_n`` and ``window_count_free[0]``, which gives 0 under the reset from any
start. The short run on the synthesized netlists of that commit passes:

.. code-block:: text

   $ python3 scripts/xcheck.py --netlist --cycles 1200 --top-netlist <b09b922>/pmon/synth/pmon.v ...
     XCHECK reg_ack checked in 118 reg_clk cycles, 20 with reg_ack high, 10 accesses
     XCHECK PASS
   PASS netlist control outputs known after reset: ...; 93 s

The long run passes on the final netlists of runs clean-9 (1,846 s),
clean-10 (2,046 s), clean-11 (2,976 s) and clean-12 (2,277 s), 16,150
``clk`` cycles and 114 register accesses each (runs/window-count-relayout.rst,
runs/trunk-arrival-relayout.rst).

Forced failures
---------------

Each check was run once on a bad input. The databases are spoiled in memory
by ``--demo-bad`` and never written.

.. list-table::
   :header-rows: 1

   * - check
     - bad input
     - command
   * - ``slvt``
     - 35% of the partition's cells swapped to their SLVT masters
     - ``check_targets.py slvt --demo-bad``
   * - ``hold``
     - 2,717 ``BUFx12f`` cells named ``hold<n>`` before partition flops
     - ``check_targets.py hold --demo-bad``
   * - ``hold``
     - the three-flop circuit, 8 hold buffers, as both levels
     - ``check_targets.py hold --top-odb P/probe_hold.odb --partition-odb P/probe_hold.odb --top-logs P/probe.log --partition-logs P/probe.log``
   * - ``hold``
     - the partition's placed database against a log that reports 8 hold buffers
     - ``check_targets.py hold --partition-logs P/probe.log``
   * - ``symbol-bus``
     - ``u_accum2/sym_point[7]`` disconnected, two extra flops before ``u_accum0/sym_valid``
     - ``check_targets.py symbol-bus --demo-bad``
   * - ``ir``
     - hand-made reports in the command's layout, shares of 0.7 V, top VDD at 2.12%
     - ``check_targets.py ir --demo-bad``
   * - four-state
     - ``rate_valid``, ``reg_ack`` or ``reg_rdata[7]`` forced unknown once
     - ``xcheck.py --force-x rate_valid`` (and ``reg_ack``, ``reg_rdata``)

``P`` stands for ``build/targets/holdprobe``. The lines that failed:

.. code-block:: text

   demo-bad: 8837 partition cells swapped to their SLVT masters in memory
   FAIL slvt pmon_accum: 48.7% of 25251 standard cells SLVT (12307), at most 28%
   FAIL slvt flat: 35.6% of 151510 standard cells, the top's own and four partitions

   demo-bad: 2717 buffers named hold<n> put before partition flops in memory
   FAIL hold buffers identified pmon_accum: 2717 buffers named hold<n>, stage logs report 0 inserted (...)
   FAIL hold buffer area flat: 11.48% (2852.2 of 24840.7 um2; top 0 buffers 0.0 um2, partition 2717 buffers 713.0 um2 each), at most 10%

   PASS hold buffers identified pmon_accum: 8 buffers named hold<n>, stage logs report 8 inserted (probe.log 8)
   FAIL hold buffer area flat: 46.28% (4.1 of 8.8 um2; top 8 buffers 0.8 um2, partition 8 buffers 0.8 um2 each), at most 10%

   FAIL hold buffers identified pmon_accum: 0 buffers named hold<n>, stage logs report 8 inserted (probe.log 8)

   demo-bad: u_accum2/sym_point[7] disconnected from hop_point\[79\] in memory
   demo-bad: two extra registers put before u_accum0/sym_valid in memory
   FAIL symbol-bus bits traced: 1 bits reach no partition register: sym_point[79]
   FAIL symbol-bus stages: 3 to 5 registers from pin to lane register, L0 included, over 624 bits; at most 4; over it: sym_valid

   FAIL ir pmon_accum VDD: 0.511% (3.22 mV of 630 mV; the report gives 0.460%), at most 0.5% (build/targets/ir-demo/pmon_accum.json)
   FAIL ir pmon VDD: 2.349% (14.8 mV of 630 mV; the report gives 2.120%), at most 2.0% (build/targets/ir-demo/pmon.json)
   FAIL ir sum VDD: 0.511% + 2.349% = 2.860%, at most 2.5%

   XCHECK forcing rate_valid unknown at clk cycle 339
   XCHECK FAIL rate_valid is x (clk cycle 340)
   FAIL rtl control outputs known after reset: ...
   XCHECK FAIL reg_ack is x (clk cycle 340)
   XCHECK FAIL reg_rdata 000000X0 with reg_ack (clk cycle 400)

Not run and not checked
-----------------------

The IR split has not passed, because the top has no sign-off report. Its
reading of ``report.json`` rests on the command's item names, and was shown
on the partition's real report and on hand-made files. The drops come from
the command's power at its default corner, not at SS. The top's figures
come from its placed database. Hold repair at the top, its clock tree and
routing still change the hold area and the SLVT share, so the checks must
be run again with ``--stage final``. The four-state simulation ran on the RTL and the
synthesized netlists, not on the placed or final netlists, and it starts
both resets together only, never one alone. Its run to the first
``rate_valid`` fails on the netlists, as described above. The three-flop
circuit of the hold-buffer test is made by a script under
``build/targets/holdprobe`` that is not part of the repository.

Checks added at four lanes
--------------------------

Each new check was seen to fail once on a bad input:

.. code-block:: text

   $ python3 scripts/check_floorplan.py --level pmon --odb <the six-lane top of run top-eco-1>
   FAIL die area: 89360 um2, at most 58000 um2
   FAIL chain count: 20 scan inputs, 32 chains planned

   $ python3 scripts/check_targets.py hold --stage final --demo-bad
   PASS hold buffers identified pmon: 6705 of 6705 listed hold cells in the database (cts_hold_cells.txt 5395, global_route_hold_cells.txt 1310); stage logs report 6592 inserted
   FAIL hold buffer area flat: 14.94% (3013.2 of 20163.3 um2; ...), at most 10%

The partition's spread and boundary shares of ``scripts/clock_report.tcl``
fail on the real partition (30.4 ps against 25 ps, 15.3 ps against 10 ps,
runs/accum-clock.rst), and its partition-pin share passes at the top
(1.4 ps against 5 ps).

The hold lists hold every cell that a hold repair created. At global route
that was 1,310 cells against the 1,197 hold buffers that RSZ-0032 logged.
The difference was taken for buffers that the repair adds for slew. That
run's cells were not examined, but the same kind of gap in release 1.0,
built again (1,206 listed, 1,119 logged), holds hold buffers only, because
RSZ-0032 counts from zero again after each hold buffer that the resizer
undoes, as the record on hold cell counts shows. On the final databases the
hold cells are 5.44% of the flat cell area (987.1 of 18,137.2 um2).
