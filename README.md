# Elkora-DMS

Elkora-DMS is the color path of a frame grabber chip: a four-tap Bayer demosaic engine. It takes four 1,280-column sensor taps of 96-bit link
words (eight 12-bit pixels each), applies per-color gain and offset, matches the taps at their shared seam columns, interpolates every pixel with an
edge-directed 5x5 demosaic and sends one 288-bit AXI4-Stream of eight RGB pixels per beat, 8 Gpx/s in high mode. It is built in ASAP7 at 1.0 GHz
(SS, 0.63 V, 100 C) as one top level, `dms_top`, holding four copies of one hardened partition, `dms_tap`, and sixteen 256x64 line-buffer SRAMs,
and it runs in three modes on one layout: `high` (1.0 GHz core), `low` (800 MHz) and `shift` (scan).

![dms_top routed](runs/dms_top_routed.png)

The picture is the routed top of run top-p7 after its ECO stage (flow/lib/image.tcl, as `make top-picture` draws it), with the four
partitions along the south edge, the SRAM groups over them and the M7 supply straps. The routed partition of run tap-r5 is
runs/dms_tap_routed.png.

## Status

The partition `dms_tap` is signed off on its RTL-freeze outline: `signoff run signoff/dms_tap.toml --record` gave SIGNOFF PASS in the
modes high, low and shift on the routed and ECO-repaired layout of run tap-r5 (79.92 x 118.80 um, 9,494.5 um2 of die, 58.4% of its core
after routing, setup +10.4 ps, hold +0.7 ps).

The top `dms_top` is not signed off. Its last routed layout, run top-p7 after its ECO stage, was built on the earlier partition of run
tap-r4 (76.79 x 114.48 um) with eight top chains, and sign-off gave SIGNOFF OPEN on it (26 checks passed; slack, clocks and electrical
rules open, signoff/pending). This checkout builds the top on the partition of run tap-r5, in a 363.744 x 207.900 um die, with eleven top
chains of at most 1,000 flops, the stream port's leaf gates and the other leaf work in the tree stage ahead of global routing, and ECO
sessions that read the clock gates without their `scan_en` condition. That build, run top-p8, reached global routing with no overflow (setup -123.7 ps and hold -434.3 ps at the flow's own report, before the hold repair of the ECO stage), and neither its detailed routing nor its ECO stage has run (runs/dms_top_route.rst).
The figures below name their runs, which are listed in runs/index.rst; the text describes commit `HEAD` of this landing.

RTL freeze is declared at commit 025e80b. Every later RTL change names its reason from a report, a review row or a failing test:

| Commit | Change | Reason |
| --- | --- | --- |
| d12ff13 | the register file reads each tap's high-water mark through a clk_core register beside the tap's configuration registers | the read path from the partition's `stat_hwm` pin to the read data register missed setup by 137 ps at SS in sign-off of run top-p6 |
| 725e9f8 | `scan_in` and `scan_out` widen from 40 to 43 bits, bits 42 to 32 for eleven top chains | the top's eight chains held up to 1,321 flops in run top-p7 against the specification's 1,000 (`make check-scan-top`) |

| Target (specification) | Measured | Run |
| --- | --- | --- |
| 8 Gpx/s sustained in high mode (`bench_gpx_per_s` >= 8.0) | 8.000 | sign-off bench, tap-r5 and top-p7 |
| Testbench on the RTL, 12 runs, the rate switch among them, under 40 s together | 12 of 12 pass in 30.9 s | sign-off bench, commit 0d9d279 |
| Glitch-free mux output phases at least 500 ps through a rate switch | shortest high and low phase 0.500 ns over 44,007 phases (passes) | `make check-rate-switch`, commit 79a8571 |
| Coverage, lines and branches >= 90% | top 99.3% and 99.1%, partition 98.6% and 98.6% | sign-off coverage, top-p7 and tap-r5 |
| Mutants caught >= 85% of 30, >= 70% of 20 in control | top 96.7% and 95%, partition 93.3% and 85% | sign-off mutants, top-p7 and tap-r5 |
| Partition about 25,000 cells | 30,910 synthesized (FIFO depth 14), 33,991 after routing and ECO | tap-r5 |
| Top about 16,000 cells of its own | 32,321 synthesized (30,665 logic), 39,070 after the ECO stage | top-p7 |
| Partition die at most 9,500 um2 | 9,494.5 um2 (79.92 x 118.80 um) | sign-off goals, tap-r5 |
| Top die at most 76,000 um2 | 75,622 um2 (363.744 x 207.900 um) in this checkout's floorplan; top-p7 had 71,367.8 um2 on the earlier partition | top-p8 floorplan |
| Partition utilization 58% after routing, aspect 1:1.5 | 58.4% (52.5% placed, against 52.6 +- 3); 1:1.500 | tap-r5, `make check-util-tap` |
| Top aspect about 1.75:1, channels at most 12 um | 1.750:1; 11.8 um between partitions, 11.88 um between partitions and SRAM groups and between SRAM groups, as floorplanned | top-p8 floorplan |
| Setup at SS with OCV, every mode | partition +10.4 ps; top -159.4 ps (high, 31 endpoints, the stream port's leaf gates), -79.4 ps (low), +14.3 ps (shift), **not met** | tap-r5, top-p7 after ECO |
| Hold at every corner, every mode | partition +0.7 ps; top -297.7 ps (shift SS, 1,067 endpoints behind clock gates that the repair sessions left untimed), -64.8 ps (high and low FF, partition outputs to SRAM address pins), -35.3 ps (high and low SS), **not met** | tap-r5, top-p7 after ECO |
| Top scan chains at most 1,000 flops | eleven chains of 16, 910 and 873 to 881 flops after placement | top-p8 placement |
| SLVT at most 25% of cells per level | partition 6.3%, top 7.0% | tap-r5, top-p7 after ECO, `make check-slvt` |
| clk_core insertion 600 ps through the mux, skew 100 ps over both levels | 580.1 to 720.3 ps over every register and SRAM clock pin of both levels (skew 140.3 ps), the clk_cfg divider at the root (239.9 ps) reported apart, **not met** | top-p7 after ECO, `make check-clocks` |
| clk_cfg insertion 715 ps | 710.8 to 771.6 ps (skew 60.8 ps), **not met** by 6.6 ps | top-p7 after ECO, `make check-clocks` |
| Tap clock insertion 600 ps, skew 80 ps | 583.6 to 614.6 ps over the four taps, skew 29.9 ps each (passes) | top-p7 after ECO, `make check-clocks` |
| Glitch-free mux enables timed without case analysis | setup 285.6 ps, hold 59.8 ps (passes) | top-p7 after ECO, `make check-mux` |
| Clock slew within the SDC's limit (60 ps at TT) | partition 31.2 ps; top 108.7 ps at 17 of 8,847 pins (a clk_cfg leaf 100 um from its buffer), **not met** | tap-r5, top-p7 after ECO |
| Port registers within 5% of the period of the mean arrival | partition passes; top stream port registers 60.1 ps from their mean at SS in high mode (51 of 294), **not met** | tap-r5, top-p7 after ECO |
| Static IR drop, 1% in the partition, 2% at the top | partition 0.83%; top 0.53% (VDD) and 0.47% (VSS) without the 4 mW for each SRAM, which sign-off now adds | tap-r5, top-p7 after ECO |
| DRC, LVS | partition and top pass both | tap-r5, top-p7 after ECO |

## Open items

- The top is not signed off. Run top-p8, the first top on the partition of run tap-r5, stopped after global routing (no overflow, setup -123.7 ps in the flow's merged mode at SS) to land this work; detailed routing, the ECO stage and sign-off of it are still to run. On that global route the twelve stream leaf gates' enables read +39.6 to +93.4 ps in a timing session of the merged mode on global-route parasitics, against -159.4 ps in sign-off of run top-p7. Each class of miss that sign-off
  found on run top-p7 has a change in this checkout that its next routed layout has to show: shift-mode hold (-297.7 ps at SS, the ECO
  sessions now read the clock gates as sign-off does), the stream port's enable (-159.4 ps, the leaf gates and their enable nets now come
  before the trial global route, where repair_design and setup repair see them; `m_axis_tready` stands in the middle of the stream pins),
  SRAM input and reset path hold (-64.8 ps at FF and -35.3 ps at SS, the SRAM clock buffers and the gated branches' delay buffers now
  come before routing, so the ECO rounds time them on extracted parasitics), clock slew at a far clk_cfg leaf (the far leaf buffers move
  to their registers in the tree stage) and the stream port registers' skew. None of these is measured yet. Leaf clock gates were not
  compared against an enable mux at each port register at global route.
- In run top-p8's tree stage on placement parasitics, an AXI4-Lite read (`s_axil_araddr[5]` to `u_regs.s_axil_rdata[4]`) missed setup by
  126.7 ps after repair, through the read multiplexer that gathers every tap's configuration registers along the north band.
- Clocks (`make check-clocks` on run top-p7): clk_core 580.1 to 720.3 ps over both levels without the divider, clk_cfg 710.8 to 771.6 ps.
- Flat timing (`make check-flat` on run top-p7): the same classes as sign-off's slack. The crash of its high-mode SS session came from the
  script reading a path end after the next `find_timing_paths` had freed it; the script now reads it first and all six sessions complete.
- The top's ECO stage routes every net again on the flow's own guides; the second pass on a routed ECO result (`high_leafclock`, `patch`)
  is removed, its leaf work moved into the tree stage. No ECO detailed route of this checkout keeps wires, so the DRT-1231 case that
  stopped that pass cannot arise here, and no retry for it is written.
- `make views` writes timing models of both levels for each mode at SS, TT and FF (integration notes, section Hand-off views). In the top's
  high and low models the AXI4-Lite ports and `irq` have no arcs, because `write_timing_model` relates arcs only to clocks defined on
  ports and those ports run on clk_cfg, which is generated inside the block. The views of this checkout were built from the layouts of
  runs tap-r4 and top-p7 only; the top's flow and sign-off read the partition's views of the flow's merged mode.
- Mutants: three are proved to change no output by `make prove-mutants` (the top's `remaining[0]` in the window's column select, the
  top's `rst_n` term of `dms_seam_sums`, and the partition's inverted second stage of the overflow synchronizer), each seen to fail on a
  planted change. Four partition mutants survive and are not killed: `u_gain.tag3[11]` (bit 11 of the line number, which changes the
  line-buffer line and seam tags only from line 2,048 on; a frame that long needs over 1.3 ms of simulation, beyond the bench's 40 s),
  the framer's reset of the line-buffer read and write enables (one extra SRAM access in the first cycle of a reset, which lines 0 to 3
  of the next frame overwrite before any window reads them, so no port of the top shows it), the framer's `padding` term (an
  instrumented copy padded for 3,400 cycles over the bench's runs and never held a plain word at the FIFO's head, the only case where the
  mutant differs; not proved) and `gain_adjust` loaded on every cycle (it differs only if the frame-start pair is held between loading
  and applying its values while an UPDATE lands, which no run produces and which was neither found nor ruled out).
- A probe with the frame length register one line above the lines sent let a gain step land 14 cycles after a frame start and still
  apply to that frame, and the step engine read colours after the new frame had cleared its sums. The specification does not say when a
  correction is sampled for a frame whose length register disagrees with its lines; no run covers it.
- The partitions' scan ports stand on the top's south edge, in the channel east of each partition, where the plan puts every scan port
  on the east edge: from the east edge, tap 0's chains crossed the die through the strips above and below the partitions (run top-p6).
  `make check-floorplan-top` holds the ports to that arrangement and the top's own chains to the east edge.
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
KLayout, SymbiYosys with z3 (for `make prove-mutants`) and Python 3 with numpy. The installed `signoff` command is the project's sign-off, and only its SIGNOFF PASS counts as signed off.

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
