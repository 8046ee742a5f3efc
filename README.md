# Elkora-DMS

Elkora-DMS is the color path of a frame grabber chip: a four-tap Bayer demosaic engine. It takes four 1,280-column sensor taps of 96-bit link
words (eight 12-bit pixels each), applies per-color gain and offset, matches the taps at their shared seam columns, interpolates every pixel with an
edge-directed 5x5 demosaic and sends one 288-bit AXI4-Stream of eight RGB pixels per beat, 8 Gpx/s in high mode. It is built in ASAP7 at 1.0 GHz
(SS, 0.63 V, 100 C) as one top level, `dms_top`, holding four copies of one hardened partition, `dms_tap`, and sixteen 256x64 line-buffer SRAMs,
and it runs in three modes on one layout: `high` (1.0 GHz core), `low` (800 MHz) and `shift` (scan).

![dms_top routed](runs/dms_top_routed.png)

The picture is the routed top of run top-p7 before its ECO stage (flow/lib/image.tcl, as `make top-picture` draws it), with the four
partitions along the south edge, the SRAM groups over them and the M7 supply straps. The routed partition of run tap-r4 is
runs/dms_tap_routed.png.

## Status

The partition `dms_tap` is signed off: `signoff run signoff/dms_tap.toml` gave SIGNOFF PASS in the modes high, low and shift on the routed
and ECO-repaired layout of run tap-r4. The top `dms_top` is routed and has a GDS, but it is not signed off. Run top-p7 moved the tap clocks'
scan muxes under their partitions, put each partition's scan ports in the channel east of it, fixed the VSS vias of the first row over the
partitions and repairs on a trial global route; it routed with no overflow and no router violation. `signoff run signoff/dms_top.toml
--record` on that layout, before the ECO stage, passed 23 checks, among them LVS, DRC, IR drop, equivalence, constraints, bench, coverage,
mutants and gate-level simulation. Slack (setup -52.8 ps in high mode, hold misses in every mode before hold repair), clock slew and the slew
limit are open in signoff/pending with their figures. Three checks failed for reasons fixed after the run: crossings (the scan entry still
named the top chain's end of run top-p6; corrected in 7374699), IR (its pending row was stale; removed) and levels (the partition's sign-off
report predates the register file change of d12ff13, which changes a file of the shared RTL list; the partition's sign-off is run again on
the same layout). The ECO stage that repairs slew, setup and hold on the routed top ran its rounds on run top-p7 (setup -44.6 ps left at the
stream port gate, 1,795 and 202 hold cells in high and shift mode) and routed them to no violation and a GDS, but its new global route
detoured high-fanout nets that nothing repaired before detailed routing, and the result reads -2,169.6 ps of setup and 1,179 slew misses
on the flow's extraction (runs/dms_top_route.rst). It is not signed off, `make top-eco` does not yet give a better layout than its input,
and no figure below comes from it. The figures below name their runs, which are listed in runs/index.rst; the
text describes commit `HEAD` of this landing.

RTL freeze is declared at commit 025e80b. Every later RTL change names its reason from a report, a review row or a failing test:

| Commit | Change | Reason |
| --- | --- | --- |
| d12ff13 | the register file reads each tap's high-water mark through a clk_core register beside the tap's configuration registers | the read path from the partition's `stat_hwm` pin to the read data register missed setup by 137 ps at SS in sign-off of run top-p6 |

| Target (specification) | Measured | Run |
| --- | --- | --- |
| 8 Gpx/s sustained in high mode (`bench_gpx_per_s` >= 8.0) | 8.000 | sign-off bench, top-p7 |
| Testbench on the RTL, 12 runs, the rate switch among them | 12 of 12 pass | sign-off bench, top-p7 |
| Coverage, lines and branches >= 90% | top 99.3% and 99.1%, partition 98.6% and 98.6% | sign-off coverage, commit d12ff13 (top-p7) and tap-r4 |
| Mutants caught >= 85% of 30, >= 70% of 20 in control | top 96.7% and 95%, partition 93.3% and 85% | sign-off mutants, top-p7 and tap-r4 |
| Partition about 25,000 cells | 30,910 synthesized (FIFO depth 14), 33,493 placed after routing and ECO | tap-r4 |
| Top about 16,000 cells of its own | 32,321 synthesized (30,665 logic), 37,047 placed and routed | top-p7 |
| Setup at SS with OCV, every mode | partition +12.2 ps (high); top -52.8 ps (high, 29 endpoints), +35.3 ps (low), +41.1 ps (shift), **not met** | tap-r4, top-p7 before ECO |
| Hold at every corner, every mode | partition +3.1 ps (shift FF); top -298.8 ps (shift SS), -124.1 ps (high and low SS), **not met** before hold repair | tap-r4, top-p7 before ECO |
| Partition utilization 58%, aspect 1:1.5 | 62.7% after routing, **not met** (56.9% placed); 1:1.505 | tap-r4, `make check-util-tap` |
| Top aspect about 1.75:1, channels at most 12 um | 1.750:1; 11.92, 11.77 and 11.77 um between partitions | top-p7, `make check-util-top` |
| SLVT at most 25% of cells per level | partition 6.3%, top 7.2% (routed, before ECO) | tap-r4, top-p7, `make check-slvt` |
| clk_core insertion 600 ps through the mux, skew 100 ps over both levels | 239.3 to 713.0 ps over both levels once routed (skew 473.6 ps): the divider at 239.3 ps, the top's other registers 538.7 to 713.0 ps, the partitions' 608.0 to 672.8 ps, **not met** | top-p7 before ECO, `make check-clocks` |
| clk_cfg insertion 715 ps | 684.8 to 767.2 ps once routed (skew 82.4 ps), **not met** by 2.2 ps | top-p7 before ECO, `make check-clocks` |
| Tap clock insertion 600 ps, skew 80 ps | 583.6 to 614.6 ps over the four taps once routed, skew 29.9 ps each (passes) | top-p7 before ECO, `make check-clocks` |
| Glitch-free mux enables timed without case analysis | setup 285.9 ps, hold 60.0 ps (passes) | top-p7 before ECO, `make check-mux` |
| Clock slew within the SDC's limit (60 ps at TT) | partition 26.5 ps; top 111.1 ps at 41 of 8,847 pins (clk_cfg leaves over 100 um), **not met** | tap-r4, top-p7 before ECO |
| Port registers within 5% of the period of the mean arrival | within the window at every corner (passes) | top-p7 before ECO |
| Static IR drop, 1% in the partition, 2% at the top | partition 0.46% (VDD); top 0.60% (VDD) and 0.57% (VSS) | tap-r4, top-p7 before ECO |
| DRC, LVS | partition and top pass both | tap-r4, top-p7 before ECO |

## Open items

- The top's timing and electrical rules. Before the ECO stage run top-p7 misses setup by 52.8 ps at SS in high mode (29 endpoints in
  the seam matching), hold in every mode (up to 298.8 ps on scan chains in shift mode, 124.1 ps on a clk_core to clk_cfg reset path in
  the functional modes) and the slew limit at 225 pins at SS. The ECO stage's rounds on the extracted layout (`make top-eco`) repaired
  slew, setup to -44.6 ps at the stream port gate's enable (the tready budget leaves the gate's subtree too little), and hold with 1,795
  delay cells in high mode and 202 in shift mode, but it routes the repaired database from a new global route with every wire removed,
  and that route detoured high-fanout select nets in the channels (714,765 um against 619,651 um in the flow's own stage), so the routed
  result reads -2,169.6 ps and 1,179 slew misses (runs/dms_top_route.rst). Its global route needs the flow's repair of slew and
  capacitance on its own routes before detailed routing. Flat timing across both levels (`make check-flat`) on the layout before the ECO stage reads -69.9 ps of
  setup at SS in high mode and hold misses in every mode (-298.8 ps at SS in shift mode) before hold repair; it now carries the
  partitions' own bounds on their FIFO crossings, which it had timed as synchronous paths (-572.8 ps inside tap 1).
- The top's clock tree. The tap clocks now meet their targets. clk_core spans 538.7 to 713.0 ps over the top's registers and 608.0 to
  672.8 ps over the partitions' (skew 174 ps against 100), and the divider that makes clk_cfg is clocked at the root, at 239.3 ps, so
  that clk_cfg can reach its 715 ps; both targets cannot hold with the divider counted among the clk_core registers. clk_cfg ends 2.2
  ps past its window. 41 clock pins exceed 60 ps of slew at TT, on clk_cfg leaves that the tree builder spread over 100 um and that the
  leaf splitting passed over because of their names; the split now takes them (commit 7374699), for the next tree.
- The partition's utilization after routing is 62.7% against 58%: the core was sized for 6% growth after placement, and the clock tree, hold
  repair and ECO added 10%. Sizing the core for that growth moves the partition's outline and the top's floorplan.
- The top's scan chains hold up to 1,321 flops against the plan's 1,000, because the top has 8,847 scan flops and eight chains (run top-p7).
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
