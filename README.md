# Frydek-PMON

Frydek-PMON is the constellation SNR and achievable-rate monitor of a coherent
optical DSP. It takes 16 decided symbol lanes per cycle at 1.0 GHz, keeps
per-point statistics of the decision error in 16 lane tables, and computes
per-point noise, nine ring SNRs and an achievable rate for each
polarization. It is built in ASAP7 as the top level `pmon` around four copies
of the hardened partition `pmon_accum` (four lanes each), with 35 SRAM macros.

![pmon after routing (run clean-10, the RTL of this checkout, not signed off): four partitions in a row along the south edge, top logic and memories in the north strip](runs/pmon-route.png)

Release 1.0 is the design of commit 34e6745, and it is signed off: one
`make signoff` from an empty `build/` at that commit (run clean-1) gave
`SIGNOFF PASS` at both levels, flat timing passed at SS and FF in both modes,
the flat clock window with OCV was 94.8 ps against 100 ps, and `signoff run
--release` passed at both levels. Its run times in runs/signoff.rst (3 h 53
min, of which 2 h 37 min built the layout) were taken on another machine.

Release 1.1 closes the partition against the clock that the top's trunk
brings to its pin, hands over constraints in plain SDC and netlists with
supplies, and routes the partitions' clock trunk on planned guides. Its
run, clean-3, gives `SIGNOFF PASS` at both levels, with `--release` too
(28 and 30 checks passed), flat timing
passes at SS and FF in both modes (setup +0.6 ps, hold +4.4 ps), and the
flat clock window with OCV is 82.4 ps; `make handoff` on that build passes
its three checks (runs/handoff.rst). Each partition copy spreads 13.4 ps
from its pin in the flat design against its 25 ps share (28.7 to 30.7 ps
in release 1.0). One own check fails: flat at FF, the falling edge at the
first load inside `u_accum0` and `u_accum1` trails the rising one by
1.5 ps, under the lower bound that the flat report applies there (4.0
+-2.5 ps, the budget of the pin itself, where the top's report measures
1.7 to 2.5 ps). It stands in `signoff/pending`, so release 1.1 is not
signed off. Run clean-3 is not one build from an empty folder:
`make signoff` started from an empty `build/` at commit a1f656d and was
stopped in the top's routed hold ECO, when a copy of the same stages (run
trunk-1) had shown a setup and a hold miss; after the ECO change (commit
6d553ab) `make signoff` ran again in the same folder, where every stage
before the top's ECO was current by its content key
(runs/trunk-route.rst, runs/signoff.rst).

The RTL of this checkout differs from release 1.1 by three changes
(see RTL freeze below): the register bridge and `hold` mends of commit
cb85793, and the window count's reset of commit b09b922, which removes an
unknown that the four-state run on run clean-7's final netlists read in
`WINDOW_COUNT` (runs/own-checks.rst). Run clean-7 laid out the RTL of
cb85793 and is described in runs/signoff.rst: `SIGNOFF PASS` at both
levels once the top's record was renewed, flat timing met, window 95.9 ps,
and the four-state run on its final netlists failed. The figures in the
table of targets below are those of run clean-7, so they describe the RTL
before b09b922.

The RTL of this checkout is laid out in runs clean-9 and clean-10, neither
of which is signed off (runs/window-count-relayout.rst). `make signoff` from
an empty `build/` at b09b922 (run clean-8) built the partition, identical
to run clean-7's, and was stopped after the top's clock tree stage spread
the top's sinks over 65.7 ps. Runs clean-9 (commit b8c984b) and clean-10
(commit 141d1ae) rebuilt the top from its clock tree stage in copies of
that folder. Both route with 0 violations, the partition gives
`SIGNOFF PASS`, and the long four-state run passes on run clean-9's final
netlists. In both the routed trunk brings the partitions' clock 8 to 11 ps
later than the top's tree was balanced for, so the symbol-bus hops into the
partitions miss hold at FF and the flat window is too wide. Run clean-11,
`make signoff` from an empty `build/` at commit 18d2799, is the last
finished layout (runs/trunk-arrival-relayout.rst): the top's sign-off
passes its slack and slew, the partition pin clock passes, and flat hold at
FF (-1.9 ps, 15 endpoints) and the flat clock window with OCV (103.0 ps)
fail. The top's ECO stage of this checkout (commit e171801) differs from
run clean-11's, and no layout of it has finished.

| release | commit | run | state |
|---|---|---|---|
| (1.1 with both mends and the window count reset) | 141d1ae (top from its clock tree); b09b922 up to the top's placement | clean-10 | `SIGNOFF PASS` at the partition; not signed off: top hold -1.7 ps at FF and one slew pin at sign-off, flat hold -7.5 ps at FF, window 104.9 ps, one partition pin's clock transition |
| (1.1 with both mends and the window count reset) | b8c984b (top from its clock tree); b09b922 up to the top's placement | clean-9 | `SIGNOFF PASS` at the partition; not signed off: top hold -5.7 ps at FF and one slew pin at sign-off, flat hold -10.9 ps at FF, window 108.0 ps |
| (1.1 with both mends and the window count reset) | b09b922 | clean-8 | from an empty folder; partition as run clean-7; stopped after the top's clock tree (spread 65.7 ps) |
| (1.1 with the bridge and `hold` mends) | 7511d44 (top from its ECO route); 81edf16 (top from its clock tree); dfa4b64 up to the top's placement | clean-7 | `SIGNOFF PASS` at the partition; the top failed only its record until the record was renewed (then `SIGNOFF PASS` at the top too); flat timing met, window 95.9 ps; not signed off: four-state run on the final netlists, and not built in one run from an empty folder |
| (1.1 with the bridge and `hold` mends) | dfa4b64 | clean-6 | routed, not signed off: 330 violations after the top's ECO route, flat insertion delay 731.5 ps, window 194.9 ps, flat timing fails; partition as release 1.1 |
| (1.1 with the bridge and `hold` mends) | cb85793 (RTL); 66e437a, f136308, 69bef40 (flow) | clean-4 | not laid out: the top's global route overflowed in the north-west corner (padding of its hold buffers since 7aacccc, tried to global route only); partition `SIGNOFF PASS`; bench, coverage and mutants of the mended RTL pass |
| 1.0 | 34e6745 | clean-1 | signed off |
| 1.1 | 6d553ab (layout); a1f656d up to the top's detailed route | clean-3 | `SIGNOFF PASS` at both levels, also with `--release`; flat timing met, window 82.4 ps; not signed off: flat pin-clock offset at FF under its bound at two partition copies, and not built in one run from an empty folder |
| (1.1, first build) | 859b7e8, top from its ECO route at 8d6dc86 | clean-2 | not signed off: flat clock window 114.4 ps, flat hold -0.7 ps at FF, top slew, long four-state run timed out |

RTL freeze: the RTL under `rtl/` is frozen as of commit d03b65b. A later
change to it needs a reason from a report, a review or a failing test, named
in its commit message. Commit cb85793 changed it for two reported faults:
the register side of the bridge now acknowledges a read on `xrdy` as
sampled one `reg_clk` edge after the read capture, so that a main reset
that damaged the captured word is retried, and both passes of a pair follow
one sample of `hold` (runs/bridge-hold-mends.rst). Commit b09b922 changed
it for a failing own check: the window count's reset is the last gate
before its registers, since synthesis had folded it into the increment in a
form that a four-state netlist run never clears (runs/own-checks.rst).

## Targets and results

Timing is at SS (0.63 V, 100 C) with 5% derates and 30 ps setup uncertainty,
hold at FF, with propagated clocks and extracted parasitics unless a row
says otherwise. Run names refer to `runs/runs.csv` and the records beside it.
The figures are those of run clean-7 (the RTL of cb85793, before the
window count reset), whose design is not signed off (one own check fails,
see above); release 1.1 (run clean-3) is given where it differs.

Run clean-10 lays out the RTL of this checkout and is not signed off. Where
its figures differ from run clean-7's:

| target | required | run clean-10 |
|---|---|---|
| main clock, top | 1.0 GHz, slack >= 0 | setup +6.8 ps at SS, hold **-1.7 ps** at FF (finish stage; sign-off fails on hold, 3 endpoints) |
| flat timing, both levels | slack >= 0 | setup +6.8 ps at SS; hold **-7.5 ps** at FF in both modes (48 endpoints, symbol-bus hops into L0) |
| skew with OCV | at most 100 ps | **104.9 ps** flat, latest sink 380.1 ps; port registers of the top 14.6 ps (sign-off) |
| partition pin clock | transition 36.3 +-10 ps at the first load at SS | **over** at `u_accum3` (46.3 ps as printed) |
| top outline | at most 58,000 um2, 1.3:1, channels at most 12 um | 267.46 x 205.74 um (55,028 um2), 1.300:1, channels 11.874 to 11.922 um |
| SLVT share | at most 28% of cells | 17.6% partition, 8.2% top, 13.6% flat |
| hold buffers | at most 10% of cell area, flat | 5.52% |
| static IR drop | 2.5% | 2.003% VDD and 1.676% VSS together |
| no unknown control output after reset | four-state simulation | met on the final netlists, 16,150 `clk` cycles and 114 register accesses (2,046 s) |

| target | required | measured, run clean-7 | release 1.1 (run clean-3), where different |
|---|---|---|---|
| main clock, partition | 1.0 GHz, slack >= 0 | setup +8.4 ps, hold +10.1 ps (sign-off) | |
| main clock, top | 1.0 GHz, slack >= 0 | setup +9.5 ps, hold +3.3 ps (sign-off, partitions by their views) | +0.6 ps, +2.9 ps |
| flat timing, both levels | slack >= 0 | setup +8.6 ps at SS; hold +3.3 ps (`func`) and +5.5 ps (`shift`) at FF; symbol-bus hops into L0: hold +25.7, +24.6, +24.6, +22.2 ps at FF for `u_accum0` to `u_accum3` (`scripts/flat_timing.py`) | +0.6 ps; +4.4 ps, +8.4 ps; hops +25.8, +27.1, +27.9, +27.5 ps |
| sustained throughput | 16 symbols per cycle at least | 16.000 (16 lanes) (bench, workload) | |
| window close to `rate_valid` | at most 1,000 cycles | 660 from the X close with every ring valid, from the pipeline depths of the RTL (specification, section Rate latency); 634 in the bench's workload | |
| symbol bus, pin to lane register | at most 4 cycles | 3 on all 417 bits (capture, hop, L0) (`scripts/check_targets.py symbol-bus`) | |
| partition utilization | 54% | 54.0% at the floorplan, 58.3% routed (without fill) | |
| top outline | at most 58,000 um2, 1.3:1, channels at most 12 um | 267.84 x 206.01 um (55,178 um2), 1.300:1, channels 11.874 um (`scripts/check_floorplan.py`) | 267.46 x 205.74 um (55,028 um2), channels 11.87 to 11.92 um |
| layers | partitions M1 to M6, top to M7, M8 and M9 power | held by `scripts/check_floorplan.py` and sign-off's routing layers | |
| SLVT share | at most 28% of cells | 17.6% partition, 8.8% top, 13.8% flat (`scripts/check_targets.py slvt`) | 17.6%, 13.5%, 15.8% |
| full scan | every flop but the two synchronizers | 32 chains (14 rising-edge columns, one falling-edge and one `reg_clk` chain of the top, four in each partition) shifted end to end on the final netlists (`scripts/scan_shift.py`) | |
| static IR drop | 2.5% (0.5% partition, 2.0% top) | partition 0.37% VDD, top 1.64% VDD; 2.00% VDD and 1.67% VSS together, of 0.63 V (`scripts/check_targets.py ir`; the memories' power is the specification's estimate) | 2.00% VDD, 1.68% VSS |
| insertion delay | at most 600 ps | 366.7 ps latest sink, flat (`scripts/clock_report.tcl`) | 357.3 ps |
| skew with OCV | at most 100 ps | 95.9 ps flat, 88.9 ps at the top with each partition from its own report; 39.5 ps over the partition alone; port registers 7.8 ps partition, 15.0 ps top (sign-off, at most 50 ps) | 82.4 ps, 82.4 ps; port registers of the top 25.2 ps |
| partition tree | 25 ps nominal from its pin, boundary registers within 10 ps | 13.4 ps and 5.9 ps alone, against the trunk's clock at the pin; 13.4 ps behind the trunk, flat | |
| partition pin clock | transition 27 / 25 ps at SS, 20 / 19 ps at FF, +-10 ps; falling edge 4.0 +-2.5 ps late | at the pins (top level): at SS 28.6 to 33.3 ps rising, 25.7 to 29.4 ps falling, falling edge 3.8 to 3.9 ps late; at FF 20.7 to 22.0 and 19.4 to 20.9 ps, 4.2 to 4.6 ps late; flat at the first loads 3.5 to 3.7 ps late at SS and 3.9 to 4.4 ps at FF (`scripts/clock_report.tcl`) | falling edge 1.9 to 2.2 ps late at SS and 1.7 to 2.5 ps at FF at the pins; 1.5 ps flat at FF at two first loads, under the bound |
| hold buffers | at most 10% of cell area, flat | 5.64% (1,029.1 of 18,245.0 um2) (`scripts/check_targets.py hold`, from the lists that every hold repair writes and logs) | 5.50% |
| size | partition 16,000 cells, top 48,000 (estimates) | partition 15,170 at synthesis, 18,824 placed; top 46,440 at synthesis, 57,159 placed; 132,455 flat (`scripts/check_targets.py slvt`) | top 46,199 and 56,390; 131,686 flat |
| line and branch coverage | 90% | pmon 99.91% lines, 99.78% branches; pmon_accum 100% (sign-off) | |
| mutants | 85% caught, 70% of control | pmon 28 of 30, 17 of 20; pmon_accum 27 of 30, 18 of 20 (sign-off) | |
| reset runs on netlists | every bench run | the bench runs, the reset runs among them, pass on the synthesized and the final netlists with three random starting states each (`scripts/netlist_bench.py`) | |
| no unknown control output after reset | four-state simulation | the RTL passes; **not met** on the final netlists: bit 0 of `WINDOW_COUNT` is unknown at its first read (clk cycle 1,130), gate-level pessimism (runs/own-checks.rst) (`scripts/xcheck.py`); met on the final netlists of run clean-9 (RTL of b09b922), 16,150 `clk` cycles, 1,846 s | passed, 15,020 `clk` cycles |

`LANES` is 4: the decision stage hands over 16 lanes, and four lanes a
partition give exactly 16 symbols a cycle with the 35 macros that the
requirements state. The design has 15,170 cells a partition and 46,440 of
the top's own at synthesis, 107,120 in all, and 132,455 standard cells as
placed and routed with the clock trees and hold buffers (taps and fill not
counted, run clean-7; 131,686 in run clean-3), above the stated estimate of
111,000 (runs/lanes.rst).

## Test command

    bash scripts/ci.sh

It runs the design check, the bench, coverage and the mutants of both
levels with `signoff`, the partition flow through detailed placement with
its landing checks (`make ci-flow`), the early sign-off of both levels, the
floorplan and scan target check, the scan shift simulation of the partition,
the bench of the bridge's register side (`scripts/reg_front_bench.py`) and
the four-state reset check of the RTL. It took 904 s on a clean
checkout of commit 9863e85 with three threads, beside a detailed route of
the top.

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

The RTL of this checkout is not signed off. Its last finished layout, run
clean-11, fails flat hold at FF and the flat clock window
(runs/trunk-arrival-relayout.rst). Each miss stands in `signoff/pending`.

The top's clock tree is balanced against the partitions' pins as
estimated at the clock tree stage (182 ps late at SS in runs clean-7,
clean-9 and clean-10). After routing, the ECO stage of this checkout sizes
the trunk's inverters to bring both edges at the four pins to the arrival
that puts the partitions' registers at the mean of the top's sinks, within
the pin clock budget, and gives a hold endpoint a larger hold buffer where
the delay it lacks and its setup slack call for one. No layout of this
ECO stage has finished. In run clean-9 larger leaf inverters and a slower
edge on the root's wire moved the pins later than in run clean-7; why the
wire is slower on the same guides was not traced.

The top's clock tree and ECO route move a register clock pin that stands
more than 40 um from its leaf buffer to the nearest leaf of the same tree.
How the tree builder's clusters reach that far (five sinks in runs
clean-9 and clean-10, up to 104.5 um) was not traced.

The memories have only typical timing views and no layout, so paths,
power and drop that rest on them are estimates.
