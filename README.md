# Frydek-PMON

Frydek-PMON is the constellation SNR and achievable-rate monitor of a coherent
optical DSP. It takes 24 decided symbol lanes per cycle at 1.0 GHz, keeps
per-point statistics of the decision error in 24 lane tables, and computes
per-point noise, nine ring SNRs and an achievable rate for each
polarization. It is built in ASAP7 as the top level `pmon` around four copies
of the hardened partition `pmon_accum` (six lanes each), with 51 SRAM macros.

![pmon after placement: four partitions in a row along the south edge, top logic and memories in the north strip](runs/pmon-place.png)

The design is not signed off. Both levels are placed; clock trees, routing,
GDS and the whole sign-off run have not been run yet.

## Targets and results

Timing is at SS (0.63 V, 100 C) with 5% derates and 30 ps setup uncertainty,
with ideal clocks carrying the budgeted latency. Run names refer to
`runs/runs.csv` and the records beside it.

| target | required | measured | run |
|---|---|---|---|
| main clock, partition | 1.0 GHz, slack >= 0 | WNS +16.4 ps, TNS 0 (repair margin 20 ps) | accum-place-4 |
| main clock, top | 1.0 GHz, slack >= 0 | WNS -4.2 ps, TNS -10.7 ps | top-place-7 |
| hold at FF | slack >= 0 | +10.2 ps partition, +9.9 ps top, ideal clocks only | accum-place-4, top-place-7 |
| sustained throughput | 16 symbols per cycle at least | 24.000 (24 lanes) | bench, workload |
| window close to `rate_valid` | at most 1,000 cycles | 634 | bench, workload |
| symbol bus, pin to lane register | at most 4 cycles | 3 (capture, hop, L0) | bench and RTL |
| partition utilization | 54% | 54.0% at the floorplan, 56.6% placed | accum-place-4 |
| top outline | 1.3:1, channels at most 12 um | 340.8 x 262.2 um, channels 12 um | top-place-7 |
| layers | partitions M1 to M6, top to M7, M8 and M9 power | as set in the flow, held by `scripts/check_floorplan.py` | ci |
| SLVT share | at most 28% of cells | 13.7% partition, 9.4% top | accum-place-4, top-place-7 |
| full scan | every flop but the two synchronizers | partition: 3,117 flops in four chains, shifted end to end; top: 20 chains traced by the floorplan check, not yet simulated | runs/scan-shift.rst, top-place-7 |
| static IR drop | 2.5% (0.5% partition, 2.0% top) | estimates: partition 0.53% on VDD, top 1.12% VDD and 1.16% VSS at TT with 0.1 activity | runs/accum-grid.rst, top-place-7 |
| insertion delay and skew | 600 ps, 100 ps | not measured: no clock tree yet | |
| hold buffers | at most 10% of cell area | not measured | |
| size | partition 24,000 cells, top 15,000 (estimates) | partition 22,557, top 47,628 at synthesis | runs/lanes.rst, top-synth-1 |
| line and branch coverage | 90% | 99.9% lines, 99.8% branches (before the last change to the ring SNR registers) | `signoff run --only coverage` |
| mutants | 26 of 30, 14 of 20 control | 26 of 30 (86.7%), 17 of 20 (85%) | `signoff run --only mutants`, default draw |

`LANES` is 6, the value within 3 to 6 that comes nearest 24,000 cells a
partition at first synthesis (runs/lanes.rst). The top's own logic is about
three times its estimate, and is over the size bar of its locked limits,
which stands in `signoff/pending`.

## Test command

    bash scripts/ci.sh

It runs the design check, the bench and the mutants of both levels with
`signoff`, the partition flow through detailed placement with its
landing checks (`make ci-flow`), the early sign-off of both levels, the
floorplan and scan target check, and the scan shift simulation of the
partition.

## Building

| command | result |
|---|---|
| `make synth-accum`, `make synth-top` | netlists in `build/pmon_accum/synth/`, `build/pmon/synth/` |
| `make place-accum` | placed partition, `build/pmon_accum/3_place.odb` |
| `make ci-flow` | the partition flow with its landing checks |
| `make place-top` | partition abstract, top floorplan and placement, `build/pmon/3_place.odb` |
| `make ir-accum` | the partition's static IR drop estimate |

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

- Clock trees, routing, GDS and the whole `signoff run` of both levels.
- Flat timing across both levels, the clock report, hold-buffer area, and
  IR drop with workload activity.
- The top's size against its bar (`signoff/pending`).
- The partition's IR drop estimate is 0.03 points over its 0.5% share.
- The top's scan chains have not been simulated.
- The top misses setup by 4.2 ps after placement, on the reset fanout.
