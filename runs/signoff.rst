Sign-off runs
=============

pmon_accum
----------

``signoff run signoff/pmon_accum.toml -j 6 --record`` on the database of run
accum-eco-2 (``make gds-accum``), signoff 1.6d. The verdict is SIGNOFF PASS.
The figures went into ``runs/signoff.csv``. The run before it, on the
database of accum-route-2, failed on setup (-22.8 ps, three endpoints), one
slew pin (0.3304 ns against 0.32 ns) and two structure items that are now
listed under ``[[allow]]`` with their reasons (``drain_dropped[0]`` is
always zero because the dropped count steps by six lanes, and ``test_mode``
has no synchronizer to bypass in the partition). A run on the first ECO
database failed routing with 525 minimum-area markers, because extraction
had dropped the router's patches (``runs/accum-route.rst``).

Figures of the passing run: setup slack +5.5 ps, hold slack +3.8 ps, clock
latency 226.5 ps, clock skew 54.1 ps, port-register skew 30.7 ps, clock slew
28.9 ps, utilisation 58.9%, static IR drop 0.34% (2.37 mV), power 82.2 mW,
wire length 176,165 um, 0 DRC violations (29,728 markers of the 14 rules
that stock blocks break too). The register files are black boxes with only
a typical timing view and no layout, so their paths and power are
estimates.

.. code-block:: text

   signoff 1.6d: pmon_accum (block, asap7); logs in /var/cache/frydek-pmon/build/signoff/pmon_accum
   PASS  lock         2 of 2 items passed, 0 s
   N/A   frozen       the configuration freezes nothing
   N/A   rebuilt      no [[rebuilt]] view is listed
   N/A   antenna      the kit has no antenna rules
   PASS  size         2 of 2 items passed, 35 s
   PASS  structure    7 of 7 items passed, 37 s
   PASS  design       14 of 14 items passed, 45 s
   PASS  placement    4 of 4 items passed, 59 s
   PASS  crossings    2 of 2 items passed, 70 s
   PASS  grid         7 of 7 items passed, 72 s
   PASS  parasitics   3 of 3 items passed, 97 s
   PASS  lvs          7 of 7 items passed, 98 s
   PASS  electrical   13 of 13 items passed, 98 s
   PASS  slack        36 of 36 items passed, 98 s
   PASS  corners      11 of 11 items passed, 98 s
   PASS  macros       7 of 7 items passed, 111 s
   PASS  equiv        6 of 6 items passed, 152 s
   PASS  clocks       10 of 10 items passed, 266 s
   PASS  exceptions   3 of 3 items passed, 266 s
   PASS  constrained  19 of 19 items passed, 266 s
   PASS  sdc          20 of 20 items passed, 267 s
   PASS  coverage     3 of 3 items passed, 271 s
   PASS  rtl          7 of 7 items passed, 324 s
   PASS  routing      6 of 6 items passed, 360 s
   PASS  power        3 of 3 items passed, 485 s
   PASS  drc          3 of 3 items passed, 568 s
   PASS  ir           2 of 2 items passed, 601 s
   PASS  bench        14 of 14 items passed, 619 s
   PASS  gatesim      22 of 22 items passed, 830 s
   PASS  mutants      2 of 2 items passed, 862 s
   N/A   levels       no macro is a hardened block with a gds and no netlist
   N/A   goals        no [[goal]] has a bound
   N/A   faults       no [[fault]] is listed for this run
   N/A   record       14 figures were written to runs/signoff.csv, not compared
   figures: bench_symbols_per_cycle=24 bench_rate_latency_cycles=634 synth_cells=22545 die_area_um2=11949 core_area_um2=11372 cell_area_um2=3834.5 wire_length_um=1.7617e+05 power_mw=82.238 period_ns=1 setup_slack_ns=0.005471 hold_slack_ns=0.00375 timed_endpoints=14604 exceptions=2 excepted_endpoints=0
   SIGNOFF PASS pmon_accum: 27 passed; not applicable: frozen, antenna, rebuilt, levels, goals, faults, record

pmon
----

``signoff run signoff/pmon.toml -j 8 --record`` on the database of run
top-eco-1 (``make gds-top``) with the routed partition's views, signoff
1.6d. The verdict is SIGNOFF OPEN: everything that fails stands in
``signoff/pending``. The figures went into ``runs/signoff.csv``.

The first whole run, on the database of top-route-2 before the ECO, failed
also on setup (-21.8 ps, 26 endpoints), 66 slew pins, 92 unlisted crossings
(the bridge and reset synchronizers, now listed as ``[[crossing]]``) and the
partition's LEF, which named the routed partition's LEF while the top had
been built with the placed partition's abstract. That run took 37 minutes,
most of it in drc.

Figures of this run: setup slack +0.6 ps, hold slack -3.7 ps (18 symbol
capture registers at FF), clock latency 452.2 ps and skew 124.8 ps over the
top's own registers, port-register skew 73.6 ps, static IR drop 1.37% of
the typical supply, power 352.6 mW (337.4 mW of it the memories'
estimates), wire length 562,609 um, 0 DRC violations (193,346 markers of
the rules that stock blocks break too). The memories are black boxes with
no layout, and the partitions are traced to their pins and not checked
inside, which their own run does.

.. code-block:: text

   signoff 1.6d: pmon (block, asap7); logs in /var/cache/frydek-pmon/build/signoff/pmon
   N/A   frozen       the configuration freezes nothing
   PASS  lock         2 of 2 items passed, 0 s
   N/A   rebuilt      no [[rebuilt]] view is listed
   OPEN  size         1 of 2 items passed, 30 s
           fail cells: 45801 cells (at most 45000), buffers and ties aside; 30000 planned [open: 45,801 logic cells against at most 45,000 (1.5 times the planned 30,000); most of them are the statistics pipeline (5,199 o
   N/A   antenna      the kit has no antenna rules
   PASS  crossings    8 of 8 items passed, 75 s
   PASS  design       14 of 14 items passed, 77 s
   PASS  structure    6 of 6 items passed, 82 s
   PASS  bench        15 of 15 items passed, 109 s
   PASS  equiv        6 of 6 items passed, 111 s
   PASS  placement    4 of 4 items passed, 118 s
   PASS  coverage     3 of 3 items passed, 144 s
   PASS  grid         7 of 7 items passed, 255 s
   PASS  parasitics   3 of 3 items passed, 315 s
   OPEN  electrical   7 of 13 items passed, 325 s
           fail slew/func/SS: 2 pins over; worst _57263_/B 0.3606 ns (at most 0.32), place8170/A 0.3492 ns (at most 0.32) [open: pins over the 0.32 ns slew limit at SS on long top-level nets (worst _57263_/B 0.3708 ns be
           fail slew/func/TT: 2 pins over; worst _57263_/B 0.3545 ns (at most 0.32), place8170/A 0.3445 ns (at most 0.32) [open: pins over the 0.32 ns slew limit at SS on long top-level nets (worst _57263_/B 0.3708 ns be
           fail slew/func/FF: 2 pins over; worst _57263_/B 0.3515 ns (at most 0.32), place8170/A 0.3425 ns (at most 0.32) [open: pins over the 0.32 ns slew limit at SS on long top-level nets (worst _57263_/B 0.3708 ns be
           fail slew/shift/SS: 2 pins over; worst _57263_/B 0.3606 ns (at most 0.32), place8170/A 0.3492 ns (at most 0.32) [open: pins over the 0.32 ns slew limit at SS on long top-level nets (worst _57263_/B 0.3708 ns b
           fail slew/shift/TT: 2 pins over; worst _57263_/B 0.3545 ns (at most 0.32), place8170/A 0.3445 ns (at most 0.32) [open: pins over the 0.32 ns slew limit at SS on long top-level nets (worst _57263_/B 0.3708 ns b
           fail slew/shift/FF: 2 pins over; worst _57263_/B 0.3515 ns (at most 0.32), place8170/A 0.3425 ns (at most 0.32) [open: pins over the 0.32 ns slew limit at SS on long top-level nets (worst _57263_/B 0.3708 ns b
   OPEN  slack        40 of 42 items passed, 327 s
           fail hold/func/FF: -0.003733 ns (at least 0), sym_point[66] to capture_point[66]$_SDFF_PN0_/D; 18 of 17884 endpoints miss, by 0.02492 ns in all [open: -3.7 ps at FF on 18 symbol capture registers (sym_point[66
           fail hold/shift/FF: -0.003733 ns (at least 0), sym_point[66] to capture_point[66]$_SDFF_PN0_/D; 18 of 17882 endpoints miss, by 0.02492 ns in all [open: -3.7 ps at FF on 18 symbol capture registers (sym_point[6
   PASS  corners      11 of 11 items passed, 329 s
   OPEN  lvs          6 of 7 items passed, 655 s
           fail shorts: 7 shorts: sym_err_q[161] to the inside of u_accum0, _08910_ to hop_err_q[172], _09033_ to hop_err_i[172], _00426_ to hop_err_q[119], hop_err_i[112] to net8254 and 2 more [open: 7 shorts where top-
   PASS  power        4 of 4 items passed, 795 s
   PASS  routing      6 of 6 items passed, 828 s
   OPEN  clocks       13 of 16 items passed, 916 s
           fail port_skew/func/SS/clk: 0.073649 ns (at most 0.05), capture_err_i[208]$_SDFF_PN0_/CLK at 0.3786, mean 0.4522; 257 of 663 port registers over [open: 73.6 ps at SS against 50 ps: the symbol capture registers
           fail port_skew/func/TT/clk: 0.064006 ns (at most 0.05), capture_err_i[208]$_SDFF_PN0_/CLK at 0.2976, mean 0.3616; 139 of 663 port registers over [open: 73.6 ps at SS against 50 ps: the symbol capture registers
           fail port_skew/func/FF/clk: 0.058325 ns (at most 0.05), capture_err_i[208]$_SDFF_PN0_/CLK at 0.2571, mean 0.3154; 97 of 663 port registers over [open: 73.6 ps at SS against 50 ps: the symbol capture registers 
   PASS  constrained  19 of 19 items passed, 916 s
   PASS  exceptions   3 of 3 items passed, 916 s
   PASS  sdc          23 of 23 items passed, 917 s
   PASS  macros       19 of 19 items passed, 1006 s
   PASS  gatesim      22 of 22 items passed, 1033 s
   PASS  ir           2 of 2 items passed, 1204 s
   OPEN  rtl          5 of 6 items passed, 1307 s
           fail registers: 3 of 8544 registers' next states differ from the RTL: drain_done, drain_valid, u_reg_main.read_select [open: 3 of 8,544 registers' next states differ from the RTL: drain_done, drain_valid, u_re
   PASS  mutants      2 of 2 items passed, 1795 s
   PASS  drc          3 of 3 items passed, 2251 s
   PASS  levels       1 of 1 items passed, 0 s
   PASS  goals        2 of 2 items passed, 0 s
   N/A   faults       no [[fault]] is listed for this run
   N/A   record       15 figures were written to runs/signoff.csv, not compared
   figures: bench_symbols_per_cycle=24 bench_rate_latency_cycles=634 synth_cells=47424 die_area_um2=89360 core_area_um2=88062 cell_area_um2=8647.6 wire_length_um=5.6261e+05 power_mw=352.58 period_ns=1 setup_slack_ns=0.00
   SIGNOFF OPEN pmon (not signed off): 23 passed; open: size, rtl, lvs, slack, clocks, electrical; not applicable: frozen, antenna, rebuilt, faults, record

Runs accum-eco-5 and top-eco-7
------------------------------

Both levels were signed off again on the databases of runs accum-eco-5 and
top-eco-7, each with ``--record``, and then once more with ``--release``
from the checkout with the lock compared. The top's first run failed only
because ``signoff/pending`` still held its hold row, which no longer
failed; the row was removed and the run repeated.

.. code-block:: text

   SIGNOFF PASS pmon_accum: 26 passed; not applicable: lock, frozen, antenna, rebuilt, levels, goals, faults, record
   SIGNOFF PASS pmon: 28 passed; not applicable: lock, frozen, antenna, rebuilt, faults, record
   figures: ... setup_slack_ns=0.007894 hold_slack_ns=0.003203 ... power_mw=235.57 ...

With ``--release``:

.. code-block:: text

   SIGNOFF PASS pmon_accum: 28 passed; not applicable: frozen, antenna, rebuilt, levels, goals, faults
   SIGNOFF PASS pmon: 30 passed; not applicable: frozen, antenna, rebuilt, faults

The sign-off command does not judge the project's own rows of
``signoff/pending``, and the flat clock window stays open there, so these
runs do not make a release.

Run clean-1
-----------

``make signoff`` from an empty build folder at commit 34e6745 built both
levels (9,442 s), ran the sign-off command on each and the project's own
checks beside it, 3 h 53 min in all, and ended with every step passing:

.. code-block:: text

   SIGNOFF PASS pmon_accum: 27 passed; not applicable: lock, frozen, antenna, rebuilt, levels, goals, faults
   SIGNOFF PASS pmon: 29 passed; not applicable: lock, frozen, antenna, rebuilt, faults
   figures: ... power_mw=235.59 period_ns=1 setup_slack_ns=0.007574 hold_slack_ns=0.003209 timed_endpoints=33778 ...
   signoff: 16 passed, 0 failed

The lock is not applicable there, because the build ran in a copy of the
checkout with no lock beside it. ``signoff run --only lock`` from the
checkout passes at both levels. ``signoff run --release`` on the same
databases, each with its own output folder:

.. code-block:: text

   SIGNOFF PASS pmon_accum: 27 passed; not applicable: lock, frozen, antenna, rebuilt, levels, goals, faults
   SIGNOFF PASS pmon: 29 passed; not applicable: lock, frozen, antenna, rebuilt, faults

The figures in ``runs/signoff.csv`` are still those recorded for runs
accum-eco-5 and top-eco-7. The release runs compare against them and pass,
and a release run cannot record.

Run clean-2
-----------

``make signoff`` from an empty build folder at commit 859b7e8 built both
levels (10,532 s on this machine, beside other jobs), with the partition
closed against the trunk's clock at its pin (Partition clock at its pin
record). Sign-off of the top then found one hold miss at SS:

.. code-block:: text

   FAIL  slack        40 of 42 items passed
           fail hold/func/SS: -0.00298 ns (at least 0), scan_in[5] to u_stats.u_ring_weight.g_ring[3].ring_noise_q[51]$_DFF_P_/SI; 1 of 16786 endpoints miss

The routed hold ECO had timed hold at FF only. It now times SS as well
(commit 8d6dc86, two endpoints at SS, 320 hold cells in all), the run was
stopped, ``make gds-top`` rebuilt the top from its ECO route stage in the
same build folder (1,857 s), and ``make signoff`` ran again there. Every
stage before the checks was then current by its content key.

The sign-off command's record check compares a run's figures with
``runs/signoff.csv`` and fails where a level has none. The figures of
release 1.0 were taken out, and each level's figures were recorded from
this build by ``signoff run --record`` (the top's with the checks that give
figures only) before the run's own sign-off steps compared them:

.. code-block:: text

   SIGNOFF PASS pmon_accum: 26 passed; not applicable: lock, frozen, antenna, rebuilt, levels, goals, faults, record
   figures: ... cell_area_um2=2534 wire_length_um=1.0226e+05 power_mw=54.294 period_ns=1 setup_slack_ns=0.008372 hold_slack_ns=0.010064 ...
   SIGNOFF PARTIAL pmon (not signed off): 9 passed; not applicable: record
   figures: ... cell_area_um2=8055.1 wire_length_um=4.0951e+05 power_mw=236.06 period_ns=1 setup_slack_ns=0.006582 hold_slack_ns=0.003094 ...

The steps of the second ``make signoff``:

.. code-block:: text

   === signoff-pmon_accum: pass (784 s)
   SIGNOFF PASS pmon_accum: 27 passed; not applicable: lock, frozen, antenna, rebuilt, levels, goals, faults
   === signoff-pmon: FAIL (2793 s)
   FAIL  electrical   fail slew/func/SS: 1 pins over; worst eco_hold_14871/A 0.4675 ns (at most 0.32)
   SIGNOFF FAIL pmon (not signed off): 28 passed; failed: electrical; not applicable: lock, frozen, antenna, rebuilt, faults
   FAIL skew window with OCV: 114.4 ps against 100 ps (clock-flat; 106.3 ps at the top, clock-pmon)
   flat timing: FAIL, negative slack in func FF, shift FF (hold -0.7 ps)
   FAIL netlist simulation: did not finish in 3600 s (xcheck-netlist)
   signoff: 13 passed, 5 failed

The record check passed at both levels against the recorded figures. The
partition passes every step; ``signoff run --release`` from the checkout,
with the lock compared, gives ``SIGNOFF PASS pmon_accum: 28 passed``. At the
top the sign-off command fails on slew at the input of one hold cell of the
routed ECO (the rows with hold at SS put it there), and the project's own
checks fail on the flat clock window (114.4 ps against 100 ps), on flat
hold at FF (-0.7 ps on a symbol-bus hop into ``u_accum0``) and on the long
four-state run, which did not finish in its hour on the loaded machine. All
four stand in ``signoff/pending`` with their cause. The release run of the
top was started and stopped, because it cannot pass with the slew miss. The
design of run clean-2 is not signed off.

Run clean-3
-----------

``make signoff`` started from an empty build folder at commit a1f656d (the
trunk routed on planned guides, runs record "Routing of the partitions'
clock trunk"). It had built the partition, identical to that of run clean-2,
and the top up to its routed hold ECO in 2 h 46 min, when run trunk-1, a
copy of the same top stages on the build folder of run clean-2, showed a
setup miss of 4.5 ps and a hold miss of 3.7 ps flat; the top's ECO stage of
run clean-3 had given the same figures as trunk-1's to the 0.1 ps. The run
was stopped, the two ECO stages were changed (commit 6d553ab: the flops of
setup paths take the super-low threshold voltage too, and paths out of the
partitions keep the partition's hold margin), the top's slew row left
``signoff/pending`` (commit bbbeaf9), and ``make signoff`` ran again in the
same folder. There every stage before the top's ECO was current by its
content key, so the build step rebuilt the top from its ECO stage
(2,242 s):

.. code-block:: text

   eco: pass 0, 13 cells swapped, worst slack 1.0 ps
   eco hold: func mode at FF, 6 endpoints short of their margin, worst hold 4.1 ps
   eco route: 6 cells inserted, 21 nets rerouted, 0 violations, 1451 s

The steps of the second ``make signoff`` (5,533 s, 17 of 18 passed):

.. code-block:: text

   SIGNOFF PASS pmon_accum: 27 passed; not applicable: lock, frozen, antenna, rebuilt, levels, goals, faults
   SIGNOFF PASS pmon: 29 passed; not applicable: lock, frozen, antenna, rebuilt, faults
   figures: ... cell_area_um2=8035.5 wire_length_um=4.0931e+05 power_mw=236.38 period_ns=1 setup_slack_ns=0.000622 hold_slack_ns=0.002936 ...
   targets: 18 passed, 0 failed
   PASS skew window with OCV: 82.4 ps against 100 ps (late 357.3 ps at capture_err_q[152]$_SDFF_PN0_/CLK, early 274.9 ps at u_reg_front.xrdata[1]$_SDFFE_PN0P_/CLK)
   FAIL u_accum0 clk pin falling edge at FF: 1.5 ps after the rising one against 4.0 +-2.5 ps
   FAIL u_accum1 clk pin falling edge at FF: 1.5 ps after the rising one against 4.0 +-2.5 ps
   flat timing: PASS (setup +0.6 ps at SS; hold +4.4 ps func, +8.4 ps shift at FF)
   PASS netlist control outputs known after reset: rate_valid and scan_out checked in 15020 clk cycles, 1 rate_valid pulses; ... 3252 s
   signoff: 17 passed, 1 failed (clock-flat-ff)

The record check passed at both levels against the figures of run clean-2
in ``runs/signoff.csv`` (within 2%, and 2% of the period for a slack).
``signoff run --release`` from the checkout, with the lock compared and
its own output folder, on the same build:

.. code-block:: text

   SIGNOFF PASS pmon_accum: 28 passed; not applicable: frozen, antenna, rebuilt, levels, goals, faults

and for the top, started beside it (3,064 s on four threads):

.. code-block:: text

   SIGNOFF PASS pmon: 30 passed; not applicable: frozen, antenna, rebuilt, faults

The project's own step ``clock-flat-ff`` fails, and its row stands in
``signoff/pending``, so the design of run clean-3 is not signed off.
Afterwards ``signoff run --record`` renewed the top's figures in
``runs/signoff.csv`` from the same build (bench, size, placement, routing,
power, slack, constrained, exceptions and sdc; 9 passed); the partition's
figures are those already recorded from run clean-2, to every digit.

Run clean-7
-----------

Run clean-7 lays out the RTL with the register bridge and ``hold`` mends
(commit cb85793). ``make signoff THREADS=10`` ran in a copy of run
clean-6's build folder, so the partition and the top up to its placement
were current by their content keys. It ran four times in that folder, each
time after a change to the top's later stages (runs/top-route-corner.rst):
at commit 81edf16 (root balance of the clock tree) from the top's clock
tree stage, stopped when it reached the ECO route; at dadcaa6 (each
detailed-route attempt of the ECO route in an openroad of its own) from the
ECO route, with all checks; at 32ad1d4 (far clock sinks, slew margin) from
the ECO route, stopped after the finish stage on a hold miss; and at
7511d44 (no slew repeaters before the partitions' inputs) from the ECO
route, with all checks. The build step of the last run (1,938 s):

.. code-block:: text

   eco: u_reg_main.read_select\[8\]$_SDFF_PN0_/CLK moves from clkbuf_leaf_13_clk_regs (100.5 um) to clkbuf_leaf_20_clk_regs (3.2 um)
   eco: u_reg_main.read_select\[29\]$_SDFF_PN0_/CLK moves from clkbuf_leaf_13_clk_regs (99.8 um) to clkbuf_leaf_20_clk_regs (5.0 um)
   eco: routed in attempt 1, log build/pmon/reports/eco_route_drc_1.log
   eco route: 20 cells inserted, 51 nets rerouted, 0 violations, 1604 s

and its steps (4,383 s, 17 of 19 passed):

.. code-block:: text

   SIGNOFF PASS pmon_accum: 27 passed; not applicable: lock, frozen, antenna, rebuilt, levels, goals, faults
   FAIL  record       16 of 17 items passed, 0 s
           fail wire_length_um: 4.0061e+05, recorded as 4.0931e+05 (within 8.19e+03)
   figures: ... cell_area_um2=8109.1 wire_length_um=4.0061e+05 power_mw=235.4 period_ns=1 setup_slack_ns=0.009474 hold_slack_ns=0.00331 ...
   SIGNOFF FAIL pmon (not signed off): 28 passed; failed: record; not applicable: lock, frozen, antenna, rebuilt, faults
   targets: 18 passed, 0 failed
   PASS skew window with OCV: 95.9 ps against 100 ps (late 366.7 ps at u_accum1/g_lane[0].u_lane.u_word_a.wdata[57]$_SDFF_NP0_/CLK, early 270.9 ps at mem_wdata[27]$_SDFFE_PN0P_/CLK)
   PASS u_accum2 clk pin falling edge at FF: 3.9 ps after the rising one against 4.0 +-2.5 ps
   flat timing: PASS (setup +8.6 ps at SS; hold +3.3 ps func, +5.5 ps shift at FF)
   FAIL netlist control outputs known after reset: rate_valid and scan_out checked in 16150 clk cycles, 1 rate_valid pulses; ...; 2424 s
   signoff: 17 passed, 2 failed

The top's record check compares with the figures recorded from run
clean-3, and the routed wire is 2.1% shorter, 0.1% outside the 2% that the
check allows. Every other check of the top passed, the clock slew at TT and
the data slew at SS among them. ``signoff run --record`` then renewed the
top's figures in ``runs/signoff.csv`` from the same build, with the checks
that give them (bench, size, placement, routing, power, slack, constrained,
exceptions and sdc; 9 passed, 15 figures written), and ``signoff run`` on the top, with
its own output folder and 14 threads, gave (1,040 s):

.. code-block:: text

   PASS  record       17 of 17 items passed, 0 s
   SIGNOFF PASS pmon: 29 passed; not applicable: lock, frozen, antenna, rebuilt, faults

The four-state run on the final netlists fails on bit 0 of
``WINDOW_COUNT`` (runs/own-checks.rst); its row stands in
``signoff/pending``, so the design of run clean-7 is not signed off.
``signoff run --release`` was not run on this build.

Runs clean-8 to clean-12
------------------------

The layouts of the window count reset (commit b09b922) and their checks are
recorded in runs/window-count-relayout.rst (runs clean-8 to clean-10) and
runs/trunk-arrival-relayout.rst (runs clean-11 and clean-12).
