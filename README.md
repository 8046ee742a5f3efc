# Elkora-DMS

Elkora-DMS is the color path of a frame grabber chip: a four-tap Bayer demosaic engine. It takes four 1,280-column sensor taps of 96-bit link
words (eight 12-bit pixels each), applies per-color gain and offset, matches the taps at their shared seam columns, interpolates every pixel with an
edge-directed 5x5 demosaic and sends one 288-bit AXI4-Stream of eight RGB pixels per beat, 8 Gpx/s in high mode. It is built in ASAP7 at 1.0 GHz
(SS, 0.63 V, 100 C) as one top level, `dms_top`, holding four copies of one hardened partition, `dms_tap`, and sixteen 256x64 line-buffer SRAMs,
and it runs in three modes on one layout: `high` (1.0 GHz core), `low` (800 MHz) and `shift` (scan).

![dms_top routed](runs/dms_top_routed.png)

The picture is the routed top of run top-p6 before its ECO stage (flow/lib/image.tcl, as `make top-picture` draws it), with the four
partitions along the south edge, the SRAM groups over them and the M7 supply straps. The routed partition of run tap-r4 is
runs/dms_tap_routed.png.

## Status

The partition `dms_tap` is signed off: `signoff run signoff/dms_tap.toml` gave SIGNOFF PASS in the modes high, low and shift on the routed
and ECO-repaired layout of run tap-r4. The top `dms_top` is routed and has a GDS, but it is not signed off. Run top-p6 routed it without
overflow or router violations. `signoff run signoff/dms_top.toml --record` on that layout, before the ECO stage, passed 25 checks, among
them LVS, DRC, equivalence, crossings, constraints, bench, coverage, mutants, gate-level simulation and levels, and failed slack, clocks,
electrical rules and IR drop, which signoff/pending lists with their figures. Its verdict was FAIL only through the record item, whose pending row was
stale once the run recorded itself; that row is removed. The ECO stage that repairs slew, setup and hold on the
routed top (`make top-eco`) ran its repair rounds, but its detailed routing of the 9,372 touched nets stopped after 17 minutes at a pin
without an access point (DRT-1231), so `make top-eco` and `make signoff` fail there and no figure below comes from the ECO stage. The design as a whole is not signed off. The figures below name their runs, which are listed in
runs/index.rst; the text describes commit `HEAD` of this landing.

RTL freeze is declared at commit 025e80b. Every later RTL change names its reason from a report, a review row or a failing test:

| Commit | Change | Reason |
| --- | --- | --- |
| d12ff13 | the register file reads each tap's high-water mark through a clk_core register beside the tap's configuration registers | the read path from the partition's `stat_hwm` pin to the read data register missed setup by 137 ps at SS in sign-off of run top-p6 |

| Target (specification) | Measured | Run |
| --- | --- | --- |
| 8 Gpx/s sustained in high mode (`bench_gpx_per_s` >= 8.0) | 8.000 | sign-off bench, top-p6 |
| Testbench on the RTL, 12 runs, the rate switch among them | 12 of 12 pass | sign-off bench, top-p6 |
| Coverage, lines and branches >= 90% | top 99.2% and 99.1%, partition 98.6% and 98.6% | sign-off coverage, commit 025e80b and tap-r4 |
| Mutants caught >= 85% of 30, >= 70% of 20 in control | top 96.7% and 95%, partition 93.3% and 85% | sign-off mutants, top-p6 and tap-r4 |
| Partition about 25,000 cells | 30,910 synthesized (FIFO depth 14), 33,493 placed after routing and ECO | tap-r4 |
| Top about 16,000 cells of its own | 32,344 synthesized (30,672 logic), 37,496 placed and routed | top-p6 |
| Setup at SS with OCV, every mode | partition +12.2 ps (high); top -1,336 ps (high), -1,094 ps (low), +85 ps (shift), **not met** | tap-r4, top-p6 before ECO |
| Hold at every corner, every mode | partition +3.1 ps (shift FF); top -287 ps (shift SS), -223 ps (high SS), **not met** | tap-r4, top-p6 before ECO |
| Partition utilization 58%, aspect 1:1.5 | 62.7% after routing, **not met** (56.9% placed); 1:1.505 | tap-r4, `make check-util-tap` |
| Top aspect about 1.75:1, channels at most 12 um | 1.748:1; 12.06, 11.92 and 12.06 um between partitions, **not met** (the flow now asks 11.8) | top-p6, `make check-util-top` |
| SLVT at most 25% of cells per level | partition 6.3%, top 6.3% (routed, before ECO) | tap-r4, top-p6, `make check-slvt` |
| clk_core insertion 600 ps through the mux, skew 100 ps over both levels | 265.2 to 844.0 ps over both levels once routed (skew 578.8 ps; 532.3 to 681.2 ps at the top's registers at global routing), **not met** | top-p6 before ECO, `make check-clocks` |
| clk_cfg insertion 715 ps | 715.0 to 899.2 ps once routed (skew 184.1 ps), **not met** | top-p6 before ECO, `make check-clocks` |
| Tap clock insertion 600 ps, skew 80 ps | 1,022.9, 619.4, 602.9 and 938.7 ps at the earliest register of taps 0 to 3 once routed, skew 29.9 ps each, **not met** for taps 0, 1 and 3 | top-p6 before ECO, `make check-clocks` |
| Glitch-free mux enables timed without case analysis | setup 279.6 ps at SS, hold 62.0 ps at FF (passes) | top-p6 before ECO, `make check-mux` |
| Clock slew within the SDC's limit (60 ps at TT) | partition 26.5 ps; top 129.5 ps at 58 of 8,827 pins, **not met** | tap-r4, top-p6 before ECO |
| Port registers within 5% of the period of the mean arrival | top stream registers up to 59.4 ps from the mean at SS (limit 50), **not met** | top-p6 before ECO |
| Static IR drop, 1% in the partition, 2% at the top | partition 0.46% (VDD); top VSS 6.1%, **not met** | tap-r4, top-p6 before ECO |
| DRC, LVS | partition and top pass both | tap-r4, top-p6 before ECO |

## Open items

- The top's timing and electrical rules. Before the ECO stage the top misses setup by up to 1,336 ps (a seam store's scan enable and
  write selects in the middle channel reached 2.5 ns of slew once routed), hold by up to 287 ps, and the slew limit at 1,734 pins. The
  ECO stage's repair rounds on the extracted layout brought setup in high mode to -168 ps and hold to its margin in each mode with about
  9,800 buffers, but its detailed routing of the touched nets, guided only by each net's pin box, stopped at DRT-1231 (runs/dms_top_route.rst).
  Flat timing across both levels (`make check-flat`) reads -1,348 ps of setup and -446 ps of hold at SS in high mode on that layout.
- The top's clock tree. At global routing, with clock wires estimated as M5, clk_core spread over 149 ps and the tap clocks came within
  43 ps of their target. Extracted after detailed routing, clk_core spans 265.2 to 844.0 ps over both levels, clk_cfg 715.0 to 899.2 ps,
  and the tap clocks of taps 0 and 3, which run from the clock root at the die's centre to the south edge, reach their registers at 1,023
  and 939 ps. 58 register clock pins exceed 60 ps of slew at TT, and the stream registers spread 9 ps past the port window. The tree's
  long trunks need their own layers and buffering before the next routing.
- Static IR drop on the top's VSS is 6.1% against 2%. The drop lies along the strip between the partitions and the SRAMs (up to 43 mV
  over tap 2), where VDD stays within 3 mV, so the VSS straps of that strip are fed worse than VDD's; the cause is not traced yet.
- The partition's utilization after routing is 62.7% against 58%: the core was sized for 6% growth after placement, and the clock tree, hold
  repair and ECO added 10%. Sizing the core for that growth moves the partition's outline and the top's floorplan.
- The top's scan chains hold up to 1,317 flops against the plan's 1,000, because the top has 8,827 scan flops and eight chains.
- The partition's views are written in the flow's merged mode (high-mode periods, `scan_en` free) for each corner; views for each mode are not
  written yet.
- Mutants that survive: two in the top's draw look equivalent on reading the RTL: bit 0 of `remaining` in the window's
  column select only differs for five-column loads, which never have fewer than two columns left, and the sums of `dms_seam_sums` are
  cleared at every frame start, so their `rst_n` term changes nothing. Five survive in the partition's draw: the framer's `padding` term in `take_word`
  and the framer's reset in the line-buffer read enable cannot change an output that the specification defines, the inverted second stage
  of the overflow synchronizer only differs before the first reset, `gain_adjust` loaded every cycle differs only when the front pipeline
  stalls between loading and applying a frame's values while the correction changes, and bit 11 of `u_gain.tag3` needs a frame of more than
  2,048 lines, beyond the bench's time budget. These readings are not proved; none of the seven has a test that kills it.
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
