# Elkora-DMS

Elkora-DMS is the color path of a frame grabber chip: a four-tap Bayer demosaic engine. It takes four 1,280-column sensor taps of 96-bit link
words (eight 12-bit pixels each), applies per-color gain and offset, matches the taps at their shared seam columns, interpolates every pixel with an
edge-directed 5x5 demosaic and sends one 288-bit AXI4-Stream of eight RGB pixels per beat, 8 Gpx/s in high mode. It is built in ASAP7 at 1.0 GHz
(SS, 0.63 V, 100 C) as one top level, `dms_top`, holding four copies of one hardened partition, `dms_tap`, and sixteen 256x64 line-buffer SRAMs,
and it runs in three modes on one layout: `high` (1.0 GHz core), `low` (800 MHz) and `shift` (scan).

![dms_top placed](runs/dms_top_placed.png)

The picture is the placed top level of run top-p2: the four partitions along the south edge, each under its four SRAMs in two facing pairs, and
the output band along the north edge.

## Status

Nothing is signed off. Both levels are synthesized, placed and timing-repaired at 1.0 GHz; the partition's clock tree, routing and GDS, the top's
routing and every sign-off run on a layout are still open (see Open items). Figures below come from the runs named in the table, at the commits
named in runs/index.rst; the README's own text describes commit `HEAD` of this landing.

| Target (specification) | Measured | Run |
| --- | --- | --- |
| 8 Gpx/s sustained in high mode (`bench_gpx_per_s` >= 8.0) | 8.000 | `make bench`, RTL, commit 418e908 |
| Testbench on the RTL, 12 runs | 12 of 12 pass | `make bench`, commit 418e908 |
| Coverage, lines and branches >= 90% | 99.2% lines, 99.0% branches | sign-off coverage, commit 418e908 |
| Mutants caught >= 85% of 30, >= 70% of 20 in control | 96.7% (29 of 30), 95% (19 of 20) | sign-off mutants, commit 7cf70a4 |
| Partition about 25,000 cells | 30,910 synthesized (FIFO depth 14), 30,350 placed | tap-r2 |
| Top about 16,000 cells of its own | 31,647 synthesized, 35,258 placed | top-p2 |
| Setup at SS, placed, within 5% of the period | partition -2.6 ps (clk_core paths +9.2 ps), top -14.4 ps | tap-r2, top-p2 |
| Partition utilization 58%, aspect 1:1.5 | 56.9%, 1:1.50 | tap-r2 |
| Top aspect about 1.75:1, channels at most 12 um | 1.749:1, 9.9 to 10.0 um between partitions, 7.8 um between SRAM groups | top-p2 |
| SLVT at most 25% of cells per level | partition 6.4%, top 4.1% | tap-r2, top-p2 |
| Clock insertion, skew, clock slew, IR drop, DRC, LVS, hold at FF | not measured yet (no clock tree or routing) | open |

## Open items

- Clock trees, routing, GDS and hand-off views of both levels, and `signoff run` on either level from a routed layout.
- The project's own layout checks (flat timing, insertion and skew, clock slew, scan shift of the final netlists) have run only on placed databases.
- The glitch-free mux's enable flops are not yet placed beside their AND cells; `scripts/mux_enable_sta.tcl` checks their timing without the case analysis
  and passes on the placed top, but not yet on a routed one.
- Both levels are larger than their cell estimates (runs/synthesis_counts.rst). The FIFO depth is the accepted value nearest the estimate.
- RTL freeze is not declared.
- Two mutants survive the testbench after one round of better tests (runs/bench_tap_reset.rst): seam 0's `right_started` stuck at 1 in
  `dms_seam_xbar` (no legal input sequence found that shows it at the ports, because the seam stores raise a fault again before the seam is used)
  and `dms_seam_sums` not cleared by `rst_n` (the same clear fires at every frame start, so it is equivalent, but the proof did not finish).
- A mutant in `dms_tap_window` (slot 5, column 3 of the column select) was set aside by sign-off as unreachable.

## Layout

| Path | Contents |
| --- | --- |
| rtl/ | Verilog, one module per file |
| tb/, tests/cases/ | self-checking testbench and its generated cases |
| model/ | bit-exact reference model, its self-test and the case generator |
| constraints/ | SDC of each level, one file for the modes `high`, `low` and `shift` |
| flow/ | the flow's Tcl library and per-level setup, floorplan, power grid, clock and repair scripts, driven by make |
| scripts/ | the project's own checks |
| signoff/ | sign-off configuration and the specification's locked limits |
| doc/ | specification, interface, design review and integration notes |
| runs/ | table of runs and their records |

## Tools

The flow needs OpenROAD with OpenROAD-flow-scripts (`$FLOW_HOME`) and the ASAP7 platform shipped with it, Yosys, Verilator, Icarus Verilog,
KLayout and Python 3 with numpy. The installed `signoff` command is the project's sign-off, and only its SIGNOFF PASS counts as signed off.

## Test

    make test

runs what CI runs: the model's self-test; sign-off's lock, design, bench, coverage and mutants checks on the RTL; the partition's flow through placement
with its utilization, scan-shift and floorplan-target checks (one of them also on a deliberately bad setting); `signoff run --early` on the placed partition
and on the top's synthesized netlist.
