# Elkora-DMS

Elkora-DMS is the color path of a frame grabber chip: a four-tap Bayer demosaic engine that takes four 1,280-column sensor taps and sends one
288-bit AXI4-Stream of RGB pixels. It is built in ASAP7 at 1.0 GHz (SS, 0.63 V, 100 C) as one top level, `dms_top`, holding four copies of one
hardened partition, `dms_tap`, and sixteen 256x64 line-buffer SRAMs. It runs in three modes on one layout: `high` (1.0 GHz core), `low` (800 MHz)
and `shift` (scan).

## Status

Work in progress. Nothing is signed off yet.

## Tools

The flow needs OpenROAD with OpenROAD-flow-scripts (`$FLOW_HOME`), the ASAP7 platform shipped with it, Yosys, Verilator, Icarus Verilog, KLayout
and Python 3 with numpy. Sign-off is the installed `signoff` command; only its SIGNOFF PASS counts as signed off.

## Test

    make test

runs what CI runs.
