# Frydek-PMON

Frydek-PMON is the constellation SNR and achievable-rate monitor of a coherent
optical DSP. It takes 16 decided symbol lanes per cycle at 1.0 GHz, keeps
per-point statistics of the decision error in 16 lane tables, and computes
per-point noise, nine ring SNRs and an achievable rate for each
polarization. It is built in ASAP7 as the top level `pmon` around four copies
of the hardened partition `pmon_accum` (four lanes each), with 35 SRAM macros.

![pmon after routing (run clean-2): four partitions in a row along the south edge, top logic and memories in the north strip](runs/pmon-route.png)

Release 1.0 is the design of commit 34e6745, and it is signed off: one
`make signoff` from an empty `build/` at that commit (run clean-1) gave
`SIGNOFF PASS` at both levels, flat timing passed at SS and FF in both modes,
the flat clock window with OCV was 94.8 ps against 100 ps, and `signoff run
--release` passed at both levels. Its run times in runs/signoff.rst (3 h 53
min, of which 2 h 37 min built the layout) were taken on another machine.

The design at the head of this repository, planned as release 1.1, is not
signed off. Its partition is closed against the clock that the top's trunk
brings to its pin, and each partition copy now spreads 13.6 to 13.8 ps from
its pin in the flat design against its 25 ps share (28.7 to 30.7 ps in
release 1.0), and the partition gives `SIGNOFF PASS`, with `--release` too.
Its top, rebuilt against that partition in run clean-2, brings the
partition pins about 30 ps later than release 1.0 did: the flat clock window
with OCV is 114.4 ps against 100 ps, and flat hold at FF misses by 0.7 ps
on one symbol-bus hop. Sign-off of the top fails on slew at one hold cell
of the routed ECO, and the long four-state run on the final netlists did
not finish in its hour. These four stand in `signoff/pending` with their
cause (runs/partition-pin-clock.rst, runs/signoff.rst). `make handoff` on
that build passes every check, among them the new constraints in plain SDC
and netlists with supplies (runs/handoff.rst).

| release | commit | run | state |
|---|---|---|---|
| 1.0 | 34e6745 | clean-1 | signed off |
| 1.1 | 859b7e8, top from its ECO route at 8d6dc86 | clean-2 | built to GDS at both levels, not signed off: flat clock window 114.4 ps, flat hold -0.7 ps at FF, top slew, long four-state run timed out |

RTL freeze: the RTL under `rtl/` is frozen as of commit d03b65b. A later
change to it needs a reason from a report, a review or a failing test, named
in its commit message.

## Targets and results

Timing is at SS (0.63 V, 100 C) with 5% derates and 30 ps setup uncertainty,
hold at FF, with propagated clocks and extracted parasitics unless a row
says otherwise. Run names refer to `runs/runs.csv` and the records beside it.
The figures of release 1.1 are those of run clean-2, whose design is not
signed off.

| target | required | measured, release 1.1 (run clean-2) | release 1.0 (run clean-1), where different |
|---|---|---|---|
| main clock, partition | 1.0 GHz, slack >= 0 | setup +8.4 ps, hold +10.1 ps (sign-off) | +8.0 ps, +8.4 ps |
| main clock, top | 1.0 GHz, slack >= 0 | setup +6.6 ps, hold +3.1 ps (sign-off, partitions by their views) | +7.6 ps, +3.2 ps |
| flat timing, both levels | slack >= 0 | **not met**: setup +6.6 ps at SS; hold -0.7 ps at FF in both modes; symbol-bus hops into L0: hold -0.7, +2.8, +5.0, +5.3 ps at FF for `u_accum0` to `u_accum3` (`scripts/flat_timing.py`) | +7.6 ps; +3.2 ps; hops +4.2, +4.5, +3.2, +5.2 ps |
| sustained throughput | 16 symbols per cycle at least | 16.000 (16 lanes) (bench, workload) | |
| window close to `rate_valid` | at most 1,000 cycles | 634 (bench, workload) | |
| symbol bus, pin to lane register | at most 4 cycles | 3 on all 417 bits (capture, hop, L0) (`scripts/check_targets.py symbol-bus`) | |
| partition utilization | 54% | 54.0% at the floorplan, 58.3% routed (without fill) | 58.4% routed |
| top outline | at most 58,000 um2, 1.3:1, channels at most 12 um | 267.46 x 205.74 um (55,028 um2), 1.300:1, channels 11.87 to 11.92 um (`scripts/check_floorplan.py`) | |
| layers | partitions M1 to M6, top to M7, M8 and M9 power | held by `scripts/check_floorplan.py` and sign-off's routing layers | |
| SLVT share | at most 28% of cells | 17.6% partition, 13.0% top, 15.6% flat (`scripts/check_targets.py slvt`) | 17.5%, 13.5%, 15.8% |
| full scan | every flop but the two synchronizers | 32 chains (14 rising-edge columns, one falling-edge and one `reg_clk` chain of the top, four in each partition) shifted end to end on the final netlists (`scripts/scan_shift.py`) | |
| static IR drop | 2.5% (0.5% partition, 2.0% top) | partition 0.37% VDD, top 1.64% VDD; 2.00% VDD and 1.68% VSS together, of 0.63 V (`scripts/check_targets.py ir`; the memories' power is the specification's estimate) | 2.00% VDD, 1.68% VSS |
| insertion delay | at most 600 ps | 391.5 ps latest sink, flat (`scripts/clock_report.tcl`) | 370.4 ps |
| skew with OCV | at most 100 ps | **not met**: 114.4 ps flat; 106.3 ps at the top with each partition from its own report; 39.5 ps over the partition alone; port registers 7.8 ps partition, 22.8 ps top (sign-off, at most 50 ps) | 94.8 ps, 95.5 ps, 55.5 ps; 10.0 ps, 15.2 ps |
| partition tree | 25 ps nominal from its pin, boundary registers within 10 ps | 13.4 ps and 5.9 ps alone, against the trunk's clock at the pin; 13.6 to 13.8 ps behind the trunk, flat | 24.5 ps and 8.1 ps alone with a BUFx4 on the pin; 28.7 to 30.7 ps behind the trunk |
| partition pin clock | transition 27 / 25 ps at SS, 20 / 19 ps at FF, +-10 ps; falling edge 4.0 +-2.5 ps late | at SS 30.0 to 31.8 ps rising, 27.2 to 29.1 ps falling, falling edge 4.2 to 4.5 ps late; at FF 21.6 to 22.0 and 20.2 to 20.5 ps, 4.0 to 4.7 ps late (`scripts/clock_report.tcl`, top level) | not judged |
| hold buffers | at most 10% of cell area, flat | 5.60% (1,018.8 of 18,191.0 um2) (`scripts/check_targets.py hold`, from the lists that every hold repair writes and logs) | 5.42% |
| size | partition 16,000 cells, top 48,000 (estimates) | partition 15,170 at synthesis, 18,824 placed; top 46,199 at synthesis, 56,704 placed; 132,000 flat (sign-off) | 18,826 and 55,958 placed; 131,262 flat |
| line and branch coverage | 90% | pmon 99.91% lines, 99.78% branches; pmon_accum 100% (sign-off) | |
| mutants | 85% caught, 70% of control | pmon 28 of 30, 17 of 20; pmon_accum 27 of 30, 18 of 20 (sign-off) | pmon 27 of 30 |
| reset runs on netlists | every bench run | the bench runs, the reset runs among them, pass on the synthesized and the final netlists with three random starting states each (`scripts/netlist_bench.py`) | |
| no unknown control output after reset | four-state simulation | **not met**: the RTL passes; the long run on the final netlists did not finish in its 3,600 s on a loaded machine, which counts as a failure (`scripts/xcheck.py`) | |

`LANES` is 4: the decision stage hands over 16 lanes, and four lanes a
partition give exactly 16 symbols a cycle with the 35 macros that the
requirements state. The design has 15,170 cells a partition and 46,199 of
the top's own at synthesis, 106,879 in all, and 131,262 standard cells as
placed and routed with the clock trees and hold buffers (taps and fill not
counted, run clean-1), above the stated estimate of 111,000 (runs/lanes.rst).

## Test command

    bash scripts/ci.sh

It runs the design check, the bench, coverage and the mutants of both
levels with `signoff`, the partition flow through detailed placement with
its landing checks (`make ci-flow`), the early sign-off of both levels, the
floorplan and scan target check, the scan shift simulation of the partition
and the four-state reset check of the RTL. It took 945 s on a clean
checkout of commit 859b7e8 and 1,653 s on one of commit c866443, with four
threads, beside the sign-off runs.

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

The flat clock window of run clean-2 is 114.4 ps against 100 ps, and
106.3 ps at the top level with each partition from its own report. Flat it
runs from 277.1 ps early at a top register to 391.5 ps late at a
falling-edge register of `u_accum1`. The partition pins arrive at 196.9 to
197.3 ps from the port, against 165.6 to 167.9 ps in run clean-1 with the
same trunk cells and places: on the routed top of run clean-2 the
repeater and centre inverters of the trunk take 13 to 15 ps longer, with
45 ps of slew on the repeater's output against 33 ps. The top's leaves then
could not all be slowed to the later partitions with threshold voltage
swaps alone. It stands in `signoff/pending`. The next step is to route the
partitions' trunk on fixed wires before the signal nets and to balance the
top against the partition pins' routed arrival.

Flat hold at FF is -0.7 ps on the symbol-bus hop into `u_accum0`, because
the later partition pins put the partitions' boundary registers 23 ps
after the top's port registers. The top's routed hold ECO, which now also
times SS, left one hold cell's input at 467.5 ps of slew against 320 ps.
The long four-state run on the final netlists timed out on a machine loaded
with the sign-off runs; it had passed in 2,763 s in run clean-1.

The memories have only typical timing views and no layout, so paths,
power and drop that rest on them are estimates.
