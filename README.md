# Elkora-DMS

Elkora-DMS is the color path of a frame grabber chip: a four-tap Bayer demosaic engine. It takes four 1,280-column sensor taps of 96-bit link
words (eight 12-bit pixels each), applies per-color gain and offset, matches the taps at their shared seam columns, interpolates every pixel with an
edge-directed 5x5 demosaic and sends one 288-bit AXI4-Stream of eight RGB pixels per beat, 8 Gpx/s in high mode. It is built in ASAP7 at 1.0 GHz
(SS, 0.63 V, 100 C) as one top level, `dms_top`, holding four copies of one hardened partition, `dms_tap`, and sixteen 256x64 line-buffer SRAMs,
and it runs in three modes on one layout: `high` (1.0 GHz core), `low` (800 MHz) and `shift` (scan).

![dms_top routed](runs/dms_top_routed.png)

The picture is the routed top of run top-p7 after its ECO stage (flow/lib/image.tcl, as `make top-picture` draws it), with the four
partitions along the south edge, the SRAM groups over them and the M7 supply straps. The routed partition of run tap-r4 is
runs/dms_tap_routed.png.

## Status

The partition `dms_tap` is signed off: `signoff run signoff/dms_tap.toml` gave SIGNOFF PASS in the modes high, low and shift on the routed
and ECO-repaired layout of run tap-r4. The top `dms_top` is routed, repaired by its ECO stage and has a GDS, but it is not signed off:
`signoff run signoff/dms_top.toml --record` on the layout of run top-p7 after its ECO stage gave SIGNOFF OPEN, with 26 checks passed
(LVS, DRC, static IR drop, equivalence, crossings, constraints, bench, coverage, mutants and gate-level simulation among them) and slack,
clock slew and port skew, and the slew limit open in signoff/pending with their figures. The ECO stage now routes every net on the flow's
own global route and gives only the nets that it touched new guides, moves the stream port's clock gate to the leaves of its subtree,
delays gated clock branches that came early against their module's plain registers, and repairs hold at FF and SS and setup again last;
its rounds ended at +10.4 ps of setup at SS, and the routed result misses setup by 159.4 ps on the new leaf gates' enables, whose nets the
rounds timed with the parasitics of the old short net, and hold in shift mode by 297.7 ps at SS (runs/dms_top_route.rst). A second pass on
that routed result (buffers for the leaf gates' clocks and enables, stream port registers aligned, a leaf buffer moved to its registers,
and a detailed route of only the touched nets) is written (`high_leafclock` and `patch` in flow/dms_top/eco.tcl) and is not part of
`make top-eco`: its one trial stopped in detailed routing at DRT-1231 on a net that had kept its wires. The figures below name their runs, which are listed in runs/index.rst; the text describes commit `HEAD` of this landing.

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
| Top about 16,000 cells of its own | 32,321 synthesized (30,665 logic), 37,047 placed and routed, 39,070 after the ECO stage | top-p7 |
| Setup at SS with OCV, every mode | partition +12.2 ps (high); top -159.4 ps (high, 31 endpoints, the stream port's leaf gates), -79.4 ps (low), +14.3 ps (shift), **not met** (before the ECO stage -52.8 ps in high mode) | tap-r4, top-p7 after ECO |
| Hold at every corner, every mode | partition +3.1 ps (shift FF); top -297.7 ps (shift SS, 1,067 endpoints behind clock gates that the repair sessions left untimed), -64.8 ps (high and low FF, partition outputs to SRAM address pins), -35.3 ps (high and low SS, one path), **not met** | tap-r4, top-p7 after ECO |
| Partition utilization 58%, aspect 1:1.5 | 62.7% after routing, **not met** (56.9% placed); 1:1.505 | tap-r4, `make check-util-tap` |
| Top aspect about 1.75:1, channels at most 12 um | 1.750:1; 11.92, 11.77 and 11.77 um between partitions; 12.67 um from each partition up to its SRAMs, **not met** | top-p7 after ECO, `make check-util-top` |
| SLVT at most 25% of cells per level | partition 6.3%, top 7.0% | tap-r4, top-p7 after ECO, `make check-slvt` |
| clk_core insertion 600 ps through the mux, skew 100 ps over both levels | 580.1 to 720.3 ps over every register and SRAM clock pin of both levels (skew 140.3 ps), the clk_cfg divider at the root (239.9 ps) left out, **not met** | top-p7 after ECO, `make check-clocks` |
| clk_cfg insertion 715 ps | 710.8 to 771.6 ps (skew 60.8 ps), **not met** by 6.6 ps | top-p7 after ECO, `make check-clocks` |
| Tap clock insertion 600 ps, skew 80 ps | 583.6 to 614.6 ps over the four taps, skew 29.9 ps each (passes) | top-p7 after ECO, `make check-clocks` |
| Glitch-free mux enables timed without case analysis | setup 285.6 ps, hold 59.8 ps (passes) | top-p7 after ECO, `make check-mux` |
| Clock slew within the SDC's limit (60 ps at TT) | partition 26.5 ps; top 108.7 ps at 17 of 8,847 pins (a clk_cfg leaf 100 um from its buffer), **not met** | tap-r4, top-p7 after ECO |
| Port registers within 5% of the period of the mean arrival | clk_core stream port registers 60.1 ps from their mean at SS in high mode (51 of 294), **not met**; TT, FF and the other ports pass | top-p7 after ECO |
| Static IR drop, 1% in the partition, 2% at the top | partition 0.46% (VDD); top 0.53% (VDD) and 0.47% (VSS) | tap-r4, top-p7 after ECO |
| DRC, LVS | partition and top pass both | tap-r4, top-p7 after ECO |

## Open items

- The top's timing and electrical rules, after the ECO stage of run top-p7 (runs/dms_top_route.rst). Setup misses by 159.4 ps at SS
  in high mode on `m_axis_tready` into the stream port's twelve leaf gates: their enable and test enable nets now run 220 um, and the
  rounds timed them with the extracted parasitics of the old gate's short nets, so neither repair_design nor setup repair saw them
  (slew up to 583.6 ps there, 163 pins over the limit at SS). Hold misses by 297.7 ps at SS in shift mode (1,067 endpoints, 2,318 at
  FF): shift mode holds `scan_en` at 1, the kit's clock gate arcs carry a condition on ENA and SE under which OpenSTA passes no clock
  edge, and every register behind a gate is untimed in the repair sessions, while sign-off times them; the project's own timing scripts
  already read the gate without that condition (scripts/timing_setup.tcl), and the ECO sessions need the same. Hold also misses by
  64.8 ps at FF on partition outputs to SRAM address pins and by 35.3 ps at SS on the clk_core to clk_cfg reset path, where the rounds'
  pins-only timing of their new nets came out optimistic once routed. A second ECO pass on the routed
  result (`high_leafclock`, `patch`) is written and not in `make top-eco`; its one trial stopped at DRT-1231 in detailed routing. Flat timing across both levels (`make check-flat`) on the
  same layout reads setup -167.2 ps (high SS, 32 endpoints), -87.2 ps (low SS) and -38.2 ps (high FF)
  on the leaf gates, hold -297.7 ps (shift SS, 1,071 endpoints), -72.8 ps (high and low FF, SRAM inputs) and -35.3 ps (high and low SS).
  Its sessions used to stop at times with a segmentation fault of sta, because the script read the worst path end after the next
  `find_timing_paths` had freed it, and the endpoint names that it printed then were not reliable. The script now reads the path end
  first, and all six sessions ran to their results.
- The top's clock tree, after the ECO stage of run top-p7 (`make check-clocks`). The tap clocks meet their targets (583.6 to 614.6 ps,
  skew 29.9 ps). clk_core spans 580.1 to 720.3 ps at SS in high mode over every register and SRAM clock pin of both levels (skew
  140.3 ps), from a stream port register to a register of the stream skid buffer, with the partitions' registers at 608.7 to 670.9 ps.
  The divider that makes clk_cfg is clocked at the root, at 239.9 ps, so that clk_cfg can reach its 715 ps. It is part of the clock
  structure, and the check reports it on a line of its own. clk_cfg spans 710.8 to 771.6 ps, 6.6 ps past its window. The ECO stage delayed gated branches
  that came early against their module's plain registers (66 gates) and moved the stream port's gate to its leaves; 17 clock pins
  still exceed 60 ps of slew at TT, on a clk_cfg leaf whose buffer stands 100 um from its four registers.
- The gap from each partition's top edge up to its SRAMs is 12.67 um on the layout of run top-p7 against the 12 um channel limit
  (`make check-util-top`). The top's outline for the 79.92 x 118.80 um partitions sets that gap to 11.88 um.
- The partition's utilization after routing is 62.7% against 58%: the core was sized for 6% growth after placement, and the clock tree, hold
  repair and ECO added 10%. Sizing the core for that growth moves the partition's outline and the top's floorplan.
- The top's scan chains hold up to 1,321 flops against the plan's 1,000, because the top has 8,847 scan flops and eight chains (run top-p7).
- `make views` writes timing models of both levels for each mode at SS, TT and FF (integration notes, section Hand-off views). In the top's high
  and low models the AXI4-Lite ports and `irq` have no arcs, because `write_timing_model` relates arcs only to clocks defined on ports and
  those ports run on clk_cfg, which is generated inside the block; they are timed from the top's SDC with its netlist and SPEF. The top's
  flow and sign-off read the partition's views of the flow's merged mode (high-mode periods, `scan_en` free).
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

## Hand-off

    make views

writes the GDS, LEF, final netlist, SPEF at SS, TT and FF, the SDC of each mode and a Liberty model for each mode and corner of both levels
into build/views, from the hand-off copies of the routed layouts in build/dms_tap and build/dms_top. It runs the flow only where a copy is
missing. On the layouts of runs tap-r4 and top-p7 it took 7 min 51 s in four single-thread openroad sessions.

## Test

    make test

runs what CI runs: the model's self-test; sign-off's lock, design, bench, coverage and mutants checks on the RTL; the partition's flow through placement
with its utilization, scan-shift and floorplan-target checks (one of them also on a deliberately bad setting); `signoff run --early` on the placed partition
and on the top's synthesized netlist.
