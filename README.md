# Frydek-PMON

Frydek-PMON is the constellation SNR and achievable-rate monitor of a coherent
optical DSP. It takes 16 decided symbol lanes per cycle at 1.0 GHz, keeps
per-point statistics of the decision error in 16 lane tables, and computes
per-point noise, nine ring SNRs and an achievable rate for each
polarization. It is built in ASAP7 as the top level `pmon` around four copies
of the hardened partition `pmon_accum` (four lanes each), with 35 SRAM macros.

![pmon after routing (run clean-12, the RTL of this checkout, not signed off): four partitions in a row along the south edge, top logic and memories in the north strip](runs/pmon-route.png)

Release 1.0 (commit 34e6745, run clean-1) is signed off: `SIGNOFF PASS` at
both levels, flat timing met at SS and FF in both modes, a flat clock window
with OCV of 94.8 ps, and `signoff run --release` passed at both levels.
Release 1.1 (layout of commit 6d553ab, run clean-3) closes the partition
against the clock that the top's trunk brings to its pin, hands over plain
SDC and netlists with supplies, and is not signed off: flat at FF the
falling edge at the first load inside two partition copies trails the
rising one by 1.5 ps, under its bound of 4.0 +-2.5 ps (runs/signoff.rst).

Both releases carry two faults that the RTL of this checkout mends (commit
cb85793, runs/bridge-hold-mends.rst). A main reset close to the capture of
a register read can return a damaged word with a normal acknowledge, and a
`CTRL` write of `hold` between the X and Y passes of a pair holds only the
Y pass. The RTL of this checkout also writes the window count's reset as
the last gate before its registers (commit b09b922), so that a four-state
simulation of the netlists reads `WINDOW_COUNT` known after reset.

Run clean-12 lays out the RTL of this checkout with the flow of commit
e171801, and it is not signed off. It gives `SIGNOFF PASS` at both levels,
the flat clock window with OCV is 89.2 ps against 100 ps, and every other
own check of `make signoff` passes but one: flat hold at FF misses by 2.2 ps
on 13 symbol-bus hops into the partitions' L0 registers, in both modes
(runs/trunk-arrival-relayout.rst). The miss stands in `signoff/pending`.
Run clean-12 is not one build from an empty `build/`: run clean-11, `make
signoff` from an empty `build/` at commit 18d2799, built both levels, and
`make signoff` at e171801 then ran in a copy of its build folder, where the
partition and the top up to its detailed route were current by their
content keys and the top was rebuilt from its ECO stage. The checkout's
flow is that of e171801; `make signoff` from an empty `build/` runs every
stage of it from the committed files, which was not done in one piece for
run clean-12.

| release | commit | run | state |
|---|---|---|---|
| 1.0 | 34e6745 | clean-1 | signed off |
| 1.1 | 6d553ab (layout); a1f656d up to the top's detailed route | clean-3 | `SIGNOFF PASS` at both levels, also with `--release`; flat timing met, window 82.4 ps; not signed off: flat pin-clock offset at FF at two partition copies |
| (1.1 with both mends and the window count reset) | e171801 (top from its ECO stage); 18d2799 up to the top's detailed route | clean-12 | `SIGNOFF PASS` at both levels; window 89.2 ps; not signed off: flat hold -2.2 ps at FF |
| (1.1 with both mends and the window count reset) | 18d2799 | clean-11 | from an empty folder; `SIGNOFF PASS` at the partition, the top failed only on two stale `signoff/pending` rows; not signed off: flat hold -1.9 ps at FF, window 103.0 ps |
| (1.1 with both mends and the window count reset) | 141d1ae (top from its clock tree); b09b922 up to the top's placement | clean-10 | not signed off: top hold -1.7 ps at FF and one slew pin at sign-off, flat hold -7.5 ps at FF, window 104.9 ps, one partition pin's clock transition |

Every run, with the stage it reached and its figures, is in `runs/runs.csv`,
and each run that decided something has a record beside it.

RTL freeze: the RTL under `rtl/` is frozen as of commit d03b65b. A later
change to it needs a reason from a report, a review or a failing test, named
in its commit message. Commit cb85793 changed it for the two faults above:
the register side of the bridge acknowledges a read on `xrdy` as sampled one
`reg_clk` edge after the read capture, so that a main reset that damaged the
captured word is retried, and both passes of a pair follow one sample of
`hold`. Commit b09b922 changed it for a failing own check: synthesis had
folded the window count's reset into the increment in a form that a
four-state netlist run never clears (runs/own-checks.rst).

## Targets and results

Timing is at SS (0.63 V, 100 C) with 5% derates and 30 ps setup uncertainty,
hold at FF, with propagated clocks and extracted parasitics unless a row
says otherwise. The figures are those of run clean-12, from the steps of
`make signoff` (`scripts/signoff.sh`) named in each row.

| target | required | measured, run clean-12 |
|---|---|---|
| main clock, partition | 1.0 GHz, slack >= 0 | setup +8.4 ps, hold +10.1 ps (sign-off) |
| main clock, top | 1.0 GHz, slack >= 0 | setup +8.1 ps, hold +3.7 ps (sign-off, partitions by their views) |
| flat timing, both levels | slack >= 0 | setup +8.1 ps at SS; hold **-2.2 ps** at FF in `func` and `shift` (13 endpoints, symbol-bus hops into L0) (`scripts/flat_timing.py`) |
| sustained throughput | 16 symbols per cycle at least | 16.000 (16 lanes) (bench, workload) |
| window close to `rate_valid` | at most 1,000 cycles | 660 from the X close with every ring valid, from the pipeline depths of the RTL (specification, section Rate latency); 634 in the bench's workload |
| symbol bus, pin to lane register | at most 4 cycles | 3 on all 417 bits (capture, hop, L0) (`scripts/check_targets.py symbol-bus`) |
| partition utilization | 54% | 54.0% at the floorplan, 58.3% routed (without fill) |
| top outline | at most 58,000 um2, 1.3:1, channels at most 12 um | 267.46 x 205.74 um (55,028 um2), 1.300:1, channels 11.874 to 11.922 um (`scripts/check_floorplan.py`) |
| layers | partitions M1 to M6, top to M7, M8 and M9 power | held by `scripts/check_floorplan.py` and sign-off's routing layers |
| SLVT share | at most 28% of cells | 17.6% partition, 8.6% top, 13.7% flat (`scripts/check_targets.py slvt`) |
| full scan | every flop but the two synchronizers | 32 chains (14 rising-edge columns, one falling-edge and one `reg_clk` chain of the top, four in each partition) shifted end to end on the final netlists (`scripts/scan_shift.py`) |
| static IR drop | 2.5% (0.5% partition, 2.0% top) | partition 0.37% VDD, top 1.64% VDD; 2.00% VDD and 1.68% VSS together, of 0.63 V (`scripts/check_targets.py ir`; the memories' power is the specification's estimate) |
| insertion delay | at most 600 ps | 377.8 ps latest sink, flat (`scripts/clock_report.tcl`) |
| skew with OCV | at most 100 ps | 89.2 ps flat (late 377.8 ps at a partition register, early 288.6 ps at a top register); 39.5 ps over the partition alone; port registers 16.3 ps at the top (sign-off, at most 50 ps) |
| partition tree | 25 ps nominal from its pin, boundary registers within 10 ps | 13.4 ps and 5.9 ps alone; 13.9 to 14.1 ps and 5.8 ps behind the trunk, flat |
| partition pin clock | transition 27 / 25 ps at SS, 20 / 19 ps at FF, +-10 ps; falling edge 4.0 +-2.5 ps late | at the pins (top level): at SS 30.3 to 31.4 ps rising, 27.9 to 28.4 ps falling, falling edge 4.6 to 4.7 ps late; at FF 21.4 to 22.1 and 20.1 to 20.9 ps, 3.3 to 4.0 ps late; flat at the first loads at SS 42.8 to 43.8 ps rising against the partition's own 36.3 +-10 ps, falling edge 4.4 to 4.5 ps late, and 3.1 to 3.8 ps late at FF |
| hold buffers | at most 10% of cell area, flat | 5.46% (993.8 of 18,185.9 um2) (`scripts/check_targets.py hold`, from the lists that every hold repair writes and logs) |
| size | partition 16,000 cells, top 48,000 (estimates) | partition 15,170 at synthesis, 18,824 placed; top 46,408 at synthesis, 56,659 placed; 131,955 flat (`scripts/check_targets.py slvt`) |
| line and branch coverage | 90% | pmon 99.91% lines, 99.78% branches; pmon_accum 100% (sign-off) |
| mutants | 85% caught, 70% of control | pmon 28 of 30, 17 of 20; pmon_accum 27 of 30, 18 of 20 (sign-off) |
| reset runs on netlists | every bench run | the bench runs, the reset runs among them, pass on the synthesized and the final netlists with three random starting states each (`scripts/netlist_bench.py`) |
| no unknown control output after reset | four-state simulation | met on the final netlists, 16,150 `clk` cycles and 114 register accesses (2,277 s) (`scripts/xcheck.py`) |

`LANES` is 4: the decision stage hands over 16 lanes, and four lanes a
partition give exactly 16 symbols a cycle with the 35 macros that the
requirements state. The design has 15,170 cells a partition and 46,408 of
the top's own at synthesis, 107,088 in all, and 131,955 standard cells as
placed and routed with the clock trees and hold buffers (taps and fill not
counted, run clean-12), above the stated estimate of 111,000
(runs/lanes.rst).

## Test command

    bash scripts/ci.sh

It runs the design check, the bench, coverage and the mutants of both
levels with `signoff`, the partition flow through detailed placement with
its landing checks (`make ci-flow`), the early sign-off of both levels, the
floorplan and scan target check, the scan shift simulation of the partition,
the bench of the bridge's register side (`scripts/reg_front_bench.py`) and
the four-state reset check of the RTL. It took about 660 s on a clean
checkout of commit 0401d0a with four threads and an empty `HOME`, beside
the last checks of run clean-12.

## Building

| command | result |
|---|---|
| `make synth-accum`, `make synth-top` | netlists in `build/pmon_accum/synth/`, `build/pmon/synth/` |
| `make place-accum` | placed partition, `build/pmon_accum/3_place.odb` |
| `make ci-flow` | the partition flow with its landing checks |
| `make place-top` | top floorplan and placement against the routed partition's LEF and views, `build/pmon/3_place.odb` |
| `make abstract-accum` | the placed partition's abstract, for an early look at the top only |
| `make ir-accum` | the partition's static IR drop estimate |
| `make gds-accum`, `make views-accum` | routed partition, its GDS, SPEF and netlist in `build/pmon_accum/final/`, its LEF and timing views in `build/pmon_accum/views/` |
| `make gds-top` | routed top and the assembled GDS, `build/pmon/final/pmon.gds` |
| `make handoff` | the hand-off views of both levels in `build/handoff/`, each read back once (`scripts/check_handoff.py`), the constraints in plain SDC checked against the flow's (`scripts/check_handoff_sdc.py`) and the netlists with supplies checked (`scripts/check_supply_netlist.py`) |
| `make clock-report` | insertion delay and skew of every partition copy and memory clock pin, flat on the final layout, in `build/handoff/clock/` |
| `make bench-netlists` | every bench run on the synthesized and the final netlists |
| `make signoff` | both levels from this checkout to GDS, `signoff run` on each, and the project's own checks (`scripts/signoff.sh`); hours, outside CI |

`build/` is a scratch folder; every result is rebuilt from the committed
files. A stage runs again when the content of its inputs changes.

## Tools

The project's sign-off is the installed `signoff` command, configured in
`signoff/` (only `SIGNOFF PASS` is signed off). The project also needs Yosys
with `read_slang`, OpenROAD with OpenSTA, KLayout, Verilator 5, Icarus Verilog 13, Python 3.11 and
the ASAP7 platform of OpenROAD-flow-scripts under `$FLOW_HOME`.

## Documents

`doc/spec.rst` is the specification, `doc/interface.rst` the ports,
registers and their behaviour, `doc/budgets.rst` the partition budgets,
`doc/design_review.rst` the review findings and their coverage, and
`doc/integration.rst` the notes for chip integration.

## Open

The RTL of this checkout is not signed off. In run clean-12 flat hold at FF
misses by 2.2 ps on 13 symbol-bus hops into the partitions' L0 registers
(runs/trunk-arrival-relayout.rst). The top's ECO route gives every hold
endpoint into a partition 10 ps of margin in the top's own timing with the
partitions' views, but it times the partitions' clock trunk on parasitics
from before its inverters are routed, and the routed trunk brings the
partitions' clock 6.7 ps later at FF. Those hops then keep about 3 ps in
the top's timing, and flat timing, whose partitions carry the 5% derate,
finds them 5 ps worse. Timing the routed trunk before the hold endpoints are
collected was not tried.

The ECO stage's sizing of the trunk's inverters, one at a time, leaves the
partition pins later than the arrival that would put the partitions'
registers at the mean of the top's sinks (189.2 to 191.3 ps late at SS
against 181.4 ps in runs clean-11 and clean-12), and the stage then moves
the top's sinks later to meet them. Sizes of several inverters changed
together were not searched. Why the
root's wire is slower on the same guides than in run clean-7 was not
traced.

The top's clock tree and ECO route move a register clock pin that stands
more than 40 um from its leaf buffer to the nearest leaf of the same tree.
How the tree builder's clusters reach that far (five sinks in runs clean-9
to clean-12, up to 104.5 um) was not traced.

The memories have only typical timing views and no layout, so paths,
power and drop that rest on them are estimates.
