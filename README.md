# Frydek-PMON

Frydek-PMON is the constellation SNR and achievable-rate monitor of a coherent
optical DSP. It takes 16 decided symbol lanes per cycle at 1.0 GHz, keeps
per-point statistics of the decision error in 32 lane tables, and computes
per-point noise, nine ring SNRs and an achievable rate for each
polarization. It is built in ASAP7 as the top level `pmon` around four copies
of the hardened partition `pmon_accum`, with 35 SRAM macros.

## Test command

    bash scripts/ci.sh

## Tools

The project needs the installed `signoff` command (the sign-off), Yosys with
`read_slang`, OpenROAD, Verilator 5, Icarus Verilog 13 and Python 3.11, and
the ASAP7 platform of OpenROAD-flow-scripts under `$FLOW_HOME`.
