# Baikal-RPB

Baikal-RPB is the zero-copy transmit buffer and replay engine of one PCIe switch station, in ASAP7. TLPs arrive from the switch crossbar on a 512-bit write channel in `core_clk` (1.0625 GHz), are stored once as linked 64-byte cells in three banks of SRAM, and leave on four x4 ports, each in its own asynchronous 1.0 GHz `pclkN`. A TLP stays in place until its port acknowledges it, so a replay is a second read, not a copy.

## Status

Work in progress: the repository is being built up. Nothing is signed off.

## Tools

The project needs the installed `signoff` command (the sign-off), OpenROAD with OpenROAD-flow-scripts in `$FLOW_HOME`, the ASAP7 kit, Yosys with `read_slang`, Verilator and, for `make model`, rumur.

## Test command

    make ci

This is what `.ci/run` calls.
