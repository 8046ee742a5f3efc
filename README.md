# Elkora-DMS

Elkora-DMS is the color path of a frame grabber chip: a four-tap Bayer demosaic engine. It takes four 1,280-column sensor taps of 96-bit link
words (eight 12-bit pixels each), applies per-color gain and offset, matches the taps at their shared seam columns, interpolates every pixel with an
edge-directed 5x5 demosaic and sends one 288-bit AXI4-Stream of eight RGB pixels per beat, 8 Gpx/s in high mode. It is built in ASAP7 at 1.0 GHz
(SS, 0.63 V, 100 C) as one top level, `dms_top`, holding four copies of one hardened partition, `dms_tap`, and sixteen 256x64 line-buffer SRAMs,
and it runs in three modes on one layout: `high` (1.0 GHz core), `low` (800 MHz) and `shift` (scan).

![dms_tap routed](runs/dms_tap_routed.png)

The picture is the routed partition of run tap-r4 (`make tap-picture`), with its horizontal M6 supply straps. The top is placed but not
routed; its placed picture of run top-p2 is runs/dms_top_placed.png.

## Status

The partition `dms_tap` is signed off: `signoff run signoff/dms_tap.toml` gave SIGNOFF PASS in the modes high, low and shift on the routed
and ECO-repaired layout of run tap-r4. The top `dms_top` is not signed off. It is placed and has a clock tree, but its global routing has not
converged, so the top has no routed layout, no GDS and no sign-off run, and the design as a whole is not signed off. The figures below name
their runs, which are listed with their commits in runs/index.rst; the text describes commit `HEAD` of this landing.

RTL freeze is declared at commit 025e80b. Every later RTL change names its reason from a report, a review row or a failing test.

| Target (specification) | Measured | Run |
| --- | --- | --- |
| 8 Gpx/s sustained in high mode (`bench_gpx_per_s` >= 8.0) | 8.000 | `make bench`, commit 025e80b |
| Testbench on the RTL, 12 runs, the rate switch among them | 12 of 12 pass | `make bench`, commit 025e80b |
| Coverage, lines and branches >= 90% | top 99.2% and 99.1%, partition 98.6% and 98.6% | sign-off coverage, commit 025e80b and tap-r4 |
| Mutants caught >= 85% of 30, >= 70% of 20 in control | top 93.3% and 95%, partition 93.3% and 85% | sign-off mutants, commit 025e80b and tap-r4 |
| Partition about 25,000 cells | 30,910 synthesized (FIFO depth 14), 33,493 placed after routing and ECO | tap-r4 |
| Top about 16,000 cells of its own | 31,647 synthesized, 36,022 placed with partitions and SRAMs | top-p3 |
| Setup at SS with OCV, every mode | partition +12.2 ps (high); top not routed (-37.6 ps placed) | tap-r4, top-p3 |
| Hold at FF, every mode | partition +7.5 ps (high and low), +3.1 ps (shift); top not routed | tap-r4 |
| Partition utilization 58%, aspect 1:1.5 | 62.7% after routing, **not met** (56.9% placed); 1:1.505 | tap-r4, `make check-util-tap` |
| Top aspect about 1.75:1, channels at most 12 um | 1.749:1, 9.9 to 10.0 um between partitions | top-p2 |
| SLVT at most 25% of cells per level | partition 6.3%, top 5.2% (placed) | tap-r4, top-p3 |
| clk_core insertion 600 ps through the mux, skew 100 ps over both levels | partition registers 601.9 to 622.4 ps, top registers 553.9 to 709.5 ps, **not met** | top-p3 clock tree |
| clk_cfg insertion 715 ps | 845.2 ps mean, **not met** | top-p3 clock tree |
| Tap clock insertion 600 ps, skew 80 ps | 588.3 to 636.0 ps at the partitions, **not met** for taps 0 and 3 | top-p3 clock tree |
| Clock slew within the SDC's limit | partition 26.5 ps at TT (limit 60) | tap-r4 sign-off |
| Static IR drop, 1% in the partition, 2% at the top | partition 0.46% (VDD), 0.43% (VSS); top not run | tap-r4 sign-off |
| DRC, LVS | partition passes both; top not run | tap-r4 sign-off |

## Open items

- The top's clock tree misses its skew and clk_cfg targets, and global routing after 7,300 hold buffers did not converge
  (runs/dms_top_clock.rst). A baseline without timing repair after the tree was stopped after 75 minutes of overflow removal at the
  seam-matching strip. The top therefore has no routing, GDS or sign-off run, and `make signoff` fails at the top.
- The partition's utilization after routing is 62.7% against 58%: the core was sized for 6% growth after placement, and the clock tree, hold
  repair and ECO added 10%. Sizing the core for that growth moves the partition's outline and the top's floorplan.
- The top's scan chains hold up to 1,317 flops against the plan's 1,000, because the top has 8,827 scan flops and eight chains.
- The glitch-free mux's enable flops are placed beside their AND cells by flow/dms_top/clock.tcl, but their timing without case analysis
  (`make check-mux`) has not run on a top with a clock tree.
- The partition's views are written in the flow's merged mode (high-mode periods, `scan_en` free) for each corner; views for each mode are not
  written yet.
- Mutants that survive: in the top's draw, seam 0's `right_started` stuck at 1 in `dms_seam_xbar`, `dms_seam_sums` not cleared by `rst_n`, and
  bit 0 of `remaining` inverted in the column select of `dms_tap_window`; in the partition's draw, bit 11 of `u_gain.tag3` stuck at 0, the second
  stage of the overflow synchronizer inverted, and the framer's reset stuck inactive in the line-buffer read enable. None has a better test yet.
- signoff/pending lists each miss with its figure.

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

## Sign-off

    make signoff

rebuilds both levels from this checkout to GDS, runs `signoff run` on `dms_tap` and then on `dms_top` (each in the modes high, low and
shift), and then the project's own checks (`make checks`: four-state reset, scan shift of the final netlists, utilization and aspect, SLVT
share, clock insertion, skew and slew, flat timing across the hierarchy, the mux-enable timing) and their self-tests, which must each fail on a
planted fault. It takes hours and fails wherever one part fails. Misses that are known stand in signoff/pending with their figures.

## Test

    make test

runs what CI runs: the model's self-test; sign-off's lock, design, bench, coverage and mutants checks on the RTL; the partition's flow through placement
with its utilization, scan-shift and floorplan-target checks (one of them also on a deliberately bad setting); `signoff run --early` on the placed partition
and on the top's synthesized netlist.
