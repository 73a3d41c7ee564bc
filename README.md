# Frydek-PMON

Frydek-PMON is the constellation SNR and achievable-rate monitor of a coherent
optical DSP. It takes 16 decided symbol lanes per cycle at 1.0 GHz, keeps
per-point statistics of the decision error in 16 lane tables, and computes
per-point noise, nine ring SNRs and an achievable rate for each
polarization. It is built in ASAP7 as the top level `pmon` around four copies
of the hardened partition `pmon_accum` (four lanes each), with 35 SRAM macros.

![pmon after routing: four partitions in a row along the south edge, top logic and memories in the north strip](runs/pmon-route.png)

The design is not signed off. The partition `pmon_accum` gives `SIGNOFF PASS`
on its routed database (runs/accum-clock.rst). The top `pmon`, routed against
the routed partition's LEF with the four partitions as macros and its GDS
assembled with theirs, ended its whole sign-off run `SIGNOFF FAIL` only on
five rows of `signoff/pending` that no longer fail (size, slew, port-register
skew, LVS shorts and the RTL comparison), now removed, with hold at FF
open: 0.4 ps on two scan inputs that reach a partition pin with no cell
between. A run of those checks against the list as it now stands
(`--only size,rtl,lvs,clocks,electrical,slack`) passes all but that hold.
Flat across both levels, hold misses by 3.1 ps on eight symbol-bus hops
into the partitions, and the clock window with OCV is 114.2 ps against
100 ps, because the partition's own tree spreads 30.4 ps against its 25 ps
share. Every miss stands in `signoff/pending` with its figure
(runs/four-lanes.rst). The figures come from the make targets of both
levels and the checks of `scripts/signoff.sh`, run one at a time from the
committed scripts; one `make signoff` from an empty `build/` has not been
run.

RTL freeze: the RTL under `rtl/` is frozen as of commit d03b65b. A later
change to it needs a reason from a report, a review or a failing test, named
in its commit message.

## Targets and results

Timing is at SS (0.63 V, 100 C) with 5% derates and 30 ps setup uncertainty,
hold at FF, with propagated clocks and extracted parasitics unless a row
says otherwise. Run names refer to `runs/runs.csv` and the records beside it.

| target | required | measured | run |
|---|---|---|---|
| main clock, partition | 1.0 GHz, slack >= 0 | setup +11.2 ps, hold +10.6 ps (sign-off, extracted) | accum-eco-3 |
| main clock, top | 1.0 GHz, slack >= 0 | setup +5.6 ps; hold -0.4 ps at FF on 2 scan inputs (open) | top-eco-4 |
| flat timing, both levels | slack >= 0 | setup +5.6 ps at SS; hold -3.1 ps at FF on 8 endpoints, both modes (open); symbol-bus hops into L0: hold -1.4, -0.2, -0.4, -3.1 ps at FF and +44.1, +47.6, +45.7, +38.7 ps at SS for `u_accum0` to `u_accum3` | `scripts/flat_timing.py`, top-eco-4 |
| sustained throughput | 16 symbols per cycle at least | 16.000 (16 lanes) | bench, workload |
| window close to `rate_valid` | at most 1,000 cycles | 634 | bench, workload |
| symbol bus, pin to lane register | at most 4 cycles | 3 on all 417 bits (capture, hop, L0) | `scripts/check_targets.py symbol-bus` |
| partition utilization | 54% | 54.0% at the floorplan, 58.3% routed (sign-off, without fill) | accum-eco-3 |
| top outline | at most 58,000 um2, 1.3:1, channels at most 12 um | 267.46 x 205.74 um (55,028 um2), 1.300:1, channels 11.87 to 11.92 um | top-place-8, `scripts/check_floorplan.py` |
| layers | partitions M1 to M6, top to M7, M8 and M9 power | held by `scripts/check_floorplan.py` and sign-off's routing layers | top-eco-4 |
| SLVT share | at most 28% of cells | 17.3% partition, 13.3% top, 15.6% flat | `scripts/check_targets.py slvt` |
| full scan | every flop but the two synchronizers | 32 chains (14 rising-edge columns, one falling-edge and one `reg_clk` chain of the top, four in each partition) shifted end to end on the final netlists | `scripts/scan_shift.py`, runs/scan-shift.rst |
| static IR drop | 2.5% (0.5% partition, 2.0% top) | partition 0.33% (sign-off); top 1.47% (sign-off, of 0.7 V); with the partition's, 2.00% VDD and 1.67% VSS of 0.63 V | `scripts/check_targets.py ir` |
| insertion delay | at most 600 ps | 406.1 ps latest sink, flat, extracted | `scripts/clock_report.tcl` |
| skew with OCV | at most 100 ps | 114.2 ps flat (a miss); 59.0 ps over the partition alone; port registers 15.8 ps partition, 33.1 ps top (sign-off, at most 50 ps) | `scripts/clock_report.tcl`, sign-off |
| partition tree | 25 ps nominal from its pin, boundary registers within 10 ps | 30.4 ps and 15.3 ps (misses) | runs/accum-clock.rst |
| hold buffers | at most 10% of cell area, flat | 5.44% (987 of 18,137 um2), counted from the lists the hold repairs write | `scripts/check_targets.py hold` |
| size | partition 16,000 cells, top 48,000 (estimates) | partition 15,170 at synthesis, 18,820 placed; top 46,199 at synthesis, 56,058 placed; 131,338 flat | sign-off, `scripts/check_targets.py slvt` |
| line and branch coverage | 90% | pmon 99.91% lines, 99.78% branches; pmon_accum 100% | `signoff run --only coverage` |
| mutants | 26 of 30, 14 of 20 control | pmon 27 of 30, 17 of 20; pmon_accum 27 of 30, 18 of 20 | `signoff run --only mutants` |
| no unknown control output after reset | four-state simulation | RTL and synthesized netlists pass, the long run to the first `rate_valid` included; on the final netlists `rate_valid` and `reg_ack` stay known but eleven of the top's `scan_out` bits are unknown in the functional mode, because their chains end on datapath registers without a reset (open) | `scripts/xcheck.py` |

`LANES` is 4: the decision stage hands over 16 lanes, and four lanes a
partition give exactly 16 symbols a cycle with the 35 macros that the
requirements state. The design has 15,170 cells a partition and 46,199 of
the top's own at synthesis, 106,879 in all, and 131,338 standard cells as
placed and routed with the clock trees and hold buffers (taps and fill not
counted), above the stated estimate of 111,000 (runs/lanes.rst).

## Test command

    bash scripts/ci.sh

It runs the design check, the bench, coverage and the mutants of both
levels with `signoff`, the partition flow through detailed placement with
its landing checks (`make ci-flow`), the early sign-off of both levels, the
floorplan and scan target check, the scan shift simulation of the partition
and the four-state reset check of the RTL. It took 672 s on a clean
checkout with four threads.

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
| `make signoff` | both levels from this checkout to GDS, `signoff run` on each, and the project's own checks (`scripts/signoff.sh`); hours, outside CI |

`build/` is a scratch folder; every result is rebuilt from the committed
files. A stage runs again when the content of its inputs changes.

## Tools

The project's sign-off is the installed `signoff` command, configured in
`signoff/` (only `SIGNOFF PASS` is signed off). The project also needs Yosys
with `read_slang`, OpenROAD, Verilator 5, Icarus Verilog 13, Python 3.11 and
the ASAP7 platform of OpenROAD-flow-scripts under `$FLOW_HOME`.

## Documents

`doc/spec.rst` is the specification, `doc/interface.rst` the ports,
registers and their behaviour, `doc/budgets.rst` the partition budgets,
`doc/design_review.rst` the review findings and their coverage, and
`doc/integration.rst` the notes for chip integration.

## Open

Each item below stands in `signoff/pending` with its figure.

- The partition's tree spreads 30.4 ps from its pin against its 25 ps share,
  and its boundary registers lie up to 15.3 ps from their mean against
  10 ps. The register files' own clock buffers come out early after routing
  and the falling-edge write-data registers late. In the flat design the
  partitions' sinks spread 45.8 ps behind the trunk, and the window with OCV
  is 114.2 ps against 100 ps. The balancing does not yet read the falling
  edge of those registers, and a new size after routing needs an ECO round
  with incremental routing, which the flow does not run (runs/accum-clock.rst).
- The netlists' four-state long run: eleven of the top's `scan_out` bits are
  unknown in the functional mode, because the top's column chains end on
  statistics datapath registers without a reset. The stitching should end
  each chain on a register with a reset.
- Hold at FF: -0.4 ps at the top on two scan inputs that reach a partition
  pin with no cell between, and -3.1 ps flat on eight symbol-bus hops into
  the partitions' L0 registers. The partitions' timing views carry no
  derate, so the top's repair saw more slack on the hops than flat timing
  finds.
