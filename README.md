# Frydek-PMON

Frydek-PMON is the constellation SNR and achievable-rate monitor of a coherent
optical DSP. It takes 16 decided symbol lanes per cycle at 1.0 GHz, keeps
per-point statistics of the decision error in 16 lane tables, and computes
per-point noise, nine ring SNRs and an achievable rate for each
polarization. It is built in ASAP7 as the top level `pmon` around four copies
of the hardened partition `pmon_accum` (four lanes each), with 35 SRAM macros.

![pmon after routing: four partitions in a row along the south edge, top logic and memories in the north strip](runs/pmon-route.png)

Release 1.0 is the design of commit 34e6745, and it is signed off. One
`make signoff` from an empty `build/` at that commit (run clean-1, 3 h 53
min, of which 2 h 37 min build the layout of both levels) gives
`SIGNOFF PASS` at `pmon_accum` and at `pmon`, flat timing passes at SS and
FF in both modes, the flat clock window with OCV is 94.8 ps against 100 ps,
and all 16 steps of `scripts/signoff.sh` pass. `signoff run --release`
passes at both levels on that build, and `make handoff` there builds every
view and passes its read-back check (runs/signoff.rst, runs/handoff.rst).
Later commits change only documents, run records and `signoff/pending`,
which is empty.

RTL freeze: the RTL under `rtl/` is frozen as of commit d03b65b. A later
change to it needs a reason from a report, a review or a failing test, named
in its commit message.

## Targets and results

Timing is at SS (0.63 V, 100 C) with 5% derates and 30 ps setup uncertainty,
hold at FF, with propagated clocks and extracted parasitics unless a row
says otherwise. Run names refer to `runs/runs.csv` and the records beside it.

| target | required | measured | run |
|---|---|---|---|
| main clock, partition | 1.0 GHz, slack >= 0 | setup +8.0 ps, hold +8.4 ps (sign-off) | clean-1 (as accum-eco-5) |
| main clock, top | 1.0 GHz, slack >= 0 | setup +7.6 ps, hold +3.2 ps (sign-off, partitions by their views) | clean-1 |
| flat timing, both levels | slack >= 0 | setup +7.6 ps at SS; hold +3.2 ps (functional) and +3.2 ps (shift) at FF; symbol-bus hops into L0: hold +4.2, +4.5, +3.2, +5.2 ps at FF for `u_accum0` to `u_accum3` | `scripts/flat_timing.py`, clean-1 |
| sustained throughput | 16 symbols per cycle at least | 16.000 (16 lanes) | bench, workload |
| window close to `rate_valid` | at most 1,000 cycles | 634 | bench, workload |
| symbol bus, pin to lane register | at most 4 cycles | 3 on all 417 bits (capture, hop, L0) | `scripts/check_targets.py symbol-bus` |
| partition utilization | 54% | 54.0% at the floorplan, 58.4% routed (without fill) | accum-eco-5 |
| top outline | at most 58,000 um2, 1.3:1, channels at most 12 um | 267.46 x 205.74 um (55,028 um2), 1.300:1, channels 11.87 to 11.92 um | top-place-9, `scripts/check_floorplan.py` |
| layers | partitions M1 to M6, top to M7, M8 and M9 power | held by `scripts/check_floorplan.py` and sign-off's routing layers | clean-1 |
| SLVT share | at most 28% of cells | 17.5% partition, 13.5% top, 15.8% flat | `scripts/check_targets.py slvt`, clean-1 |
| full scan | every flop but the two synchronizers | 32 chains (14 rising-edge columns, one falling-edge and one `reg_clk` chain of the top, four in each partition) shifted end to end on the final netlists | `scripts/scan_shift.py` |
| static IR drop | 2.5% (0.5% partition, 2.0% top) | partition 0.37% VDD, top 1.64% VDD, 2.00% VDD and 1.68% VSS together, of 0.63 V (the memories' power is the specification's estimate) | `scripts/check_targets.py ir`, clean-1 |
| insertion delay | at most 600 ps | 370.4 ps latest sink, flat | `scripts/clock_report.tcl`, clean-1 |
| skew with OCV | at most 100 ps | 94.8 ps flat; 95.5 ps at the top with each partition taken from its own report; 55.5 ps over the partition alone; port registers 10.0 ps partition, 15.2 ps top (sign-off, at most 50 ps) | `scripts/clock_report.tcl`, sign-off, clean-1 |
| partition tree | 25 ps nominal from its pin, boundary registers within 10 ps | 24.5 ps and 8.1 ps alone; through the top's trunk 28.7 to 30.7 ps (reported, not judged) | runs/accum-clock.rst, runs/clock-trunk.rst |
| hold buffers | at most 10% of cell area, flat | 5.42% (983.6 of 18,146.6 um2), counted from the lists that the hold repairs and the hold ECO write | `scripts/check_targets.py hold`, clean-1 |
| size | partition 16,000 cells, top 48,000 (estimates) | partition 15,170 at synthesis, 18,826 placed; top 46,199 at synthesis, 55,958 placed; 131,262 flat | sign-off, clean-1 |
| line and branch coverage | 90% | pmon 99.91% lines, 99.78% branches; pmon_accum 100% | sign-off |
| mutants | 85% caught, 70% of control | pmon 27 of 30, 17 of 20; pmon_accum 27 of 30, 18 of 20 | sign-off |
| reset runs on netlists | every bench run | the eleven runs, the reset runs among them, pass on the synthesized and the final netlists with three random starting states each | `scripts/netlist_bench.py` |
| no unknown control output after reset | four-state simulation | RTL and final netlists pass, the long run to the first `rate_valid` included (2,763 s) | `scripts/xcheck.py` |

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
and the four-state reset check of the RTL. It took 979 s on a clean
checkout of commit 34e6745 with four threads, beside other jobs.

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
| `make handoff` | the hand-off views of both levels in `build/handoff/`, each read back once (`scripts/check_handoff.py`) |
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

Nothing stands in `signoff/pending`. The flat clock window closed on the
fourth attempt: the top's ECO stage turns the partitions' clock trunk below
its root into inverters, because the buffers brought the falling edge to
the partition pins 13.7 ps after the rising one and the partitions'
falling-edge registers then ended the window (runs/clock-trunk.rst). The
window's margin is 5.2 ps, and its late end is now the top's gated
statistics branch, about 20 ps behind the rest of the top's sinks.

The memories have only typical timing views and no layout, so paths,
power and drop that rest on them are estimates. Behind the trunk each
partition copy spreads 28.7 to 30.7 ps from its pin, against the 25 ps
share that the partition meets alone (24.5 ps). The window covers it, and
the flat clock report gives it as a figure.
