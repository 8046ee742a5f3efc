# Elkora-DMS

Elkora-DMS is the color path of a frame grabber chip: a four-tap Bayer demosaic engine. It takes four 1,280-column sensor taps of 96-bit link
words (eight 12-bit pixels each), applies per-color gain and offset, matches the taps at their shared seam columns, interpolates every pixel with an
edge-directed 5x5 demosaic and sends one 288-bit AXI4-Stream of eight RGB pixels per beat, 8 Gpx/s in high mode. It is built in ASAP7 at 1.0 GHz
(SS, 0.63 V, 100 C) as one top level, `dms_top`, holding four copies of one hardened partition, `dms_tap`, and sixteen 256x64 line-buffer SRAMs,
and it runs in three modes on one layout: `high` (1.0 GHz core), `low` (800 MHz) and `shift` (scan).

![dms_top routed](runs/dms_top_routed.png)

The picture is the signed-off top of run top-p15 (flow/lib/image.tcl, as `make top-picture` draws the hand-off copy; commit 2c45a49), with the four
partitions along the south edge, the SRAM pairs over them and the cell regions in the channels and the north band; the layers above M4, among
them the M7 supply straps, are left out. The routed partition of run tap-r9 (RTL a8f9143) is runs/dms_tap_routed.png.

## Status

**The top of the current RTL is not signed off.** The last finished and signed-off layout of the top is that of release 1.0 (tag
`release-1.0`, flow of commit 2c45a49, RTL 725e9f8; runs top-p15 and top-p16), and none of the RTL repairs in the table below is in
it. The top of the current RTL (commit 69eb09b) on the partition of RTL a8f9143 has no hand-off layout. `make signoff` in a clean
checkout of commit 0000f1e, from an empty build folder, ran through the partition's stages, and, going on from the same build folder at
commit d53f285, signed off the partition (run tap-r12) and took the top (run top-p24) through its ECO stage's step `route`. The stage's
step `mend` then left one M3 spacing violation of `u_seam_match_0.left_line[7]` to `u_tap0` at its north edge after the router's last
pass, so the stage failed, no sign-off of the top ran, and `make signoff` exited with status 2. Commit 137d1e6 has step `mend` also
release every signal net whose wires come near a violation; on the failed database that cleared the violation in a trial (61 nets, 0
violations after 6 passes), and the ECO stage of that commit on run top-p24's routed layout (run top-p24m) then routed with no violation
(78 nets released, 0 violations after 6 passes) and wrote its layout and GDS; its timing has not been read.
The vt and flat stages, the hand-off, sign-off and the own checks have not run on the top of the current RTL (runs/dms_top_route.rst, sections Run top-p24, Trial of the wider step mend on the failed database and Run
top-p24m). No figure in this README comes from a layout of the current top.

The partition `dms_tap` of RTL a8f9143 is signed off: `signoff run signoff/dms_tap.toml -j 4 --record` at commit 955f7ad gave
SIGNOFF PASS with 27 checks in the modes high, low and shift on run tap-r9, built from an empty build folder with `make tap-handoff`
(79.812 x 118.80 um, 9,481.7 um2 of die, 33,236 cells, 58.4% of its core, setup +12.4 ps at SS in high mode, hold +4.8 ps at FF in
shift mode). `make check-util-tap`, `make check-scan-tap` and `make check-floorplan-tap` pass on it, and `signoff run
signoff/dms_tap.toml --release` passed on it at commit 8ba88ab (28 checks). Run tap-r11 rebuilt it from the same RTL and flow in an empty
build folder and repeated run tap-r9's figures, and `signoff run signoff/dms_tap.toml -j 4` at commit 9d63d09 gave SIGNOFF PASS on
it too (28 checks, `record` among them). `make signoff` rebuilt it as run tap-r12 from an empty build folder at commit 0000f1e and, going on from the same build folder at commit d53f285, gave SIGNOFF PASS with 28 checks on it (setup +12.4 ps, hold +4.8 ps, `record` passing; runs/dms_tap_route.rst, section Run tap-r12). Runs tap-r5 to tap-r8 are the signed-off
partition of RTL 725e9f8 (setup +10.4 ps, hold +0.7 ps).

On RTL 725e9f8 the top passed sign-off, but that design is not signed off as a whole: the project's own clock check (clk_core skew)
and flat timing across both levels fail, each after three attempts (Open items). `signoff run signoff/dms_top.toml -j 7 --record` on
run top-p15 at commit 2c45a49 gave **SIGNOFF PASS** with 29 checks in the modes high, low and shift: setup +5.7 ps (high, SS), hold
+3.0 ps (FF), no pin over the slew limit (runs/signoff.csv). Run top-p15 is run top-p11 (flow of commit 5725b1a, the partition of run
tap-r6, 363.744 x 207.900 um) after its ECO stage (run top-p11f), the step `release` of commit 2f91099 that routed again three
north-band nets that sign-off had found open (run top-p11g), the threshold-voltage swap stage of commit d7bf3b7 (run top-p11x) and the
swaps on flat timing of commit 2c45a49. Every cell of the kit has the same outline and pins in its RVT, LVT and SLVT flavors, so the
two swap stages change no wire and time each swap on the layout's own extraction, one corner and mode a session. `make signoff` from a
clean checkout rebuilt both levels with that flow (runs tap-r7 and top-p16, section Release 1.0) and gave SIGNOFF PASS at both; run
top-p16 reads setup +5.38 ps and hold +3.00 ps. The figures below name their runs, which runs/index.rst lists (records in
runs/dms_top_route.rst and runs/dms_tap_route.rst).

RTL freeze is declared at commit 025e80b. Every later RTL change names its reason from a report, a review row or a failing test:

| Commit | Change | Reason |
| --- | --- | --- |
| d12ff13 | the register file reads each tap's high-water mark through a clk_core register beside the tap's configuration registers | the read path from the partition's `stat_hwm` pin to the read data register missed setup by 137 ps at SS in sign-off of run top-p6 |
| 725e9f8 | `scan_in` and `scan_out` widen from 40 to 43 bits, bits 42 to 32 for eleven top chains | the top's eight chains held up to 1,321 flops in run top-p7 against the specification's 1,000 (`make check-scan-top`) |
| bdc49d0, 6a002ad | the seam sums open and clear at the frame start seen in the line-buffer writes; a seam store's error counts only against a tap in the frame of its request; the match unit does not count the cycle after a frame start against the frame | runs `seam_frame_start` (`ADJ_GAIN` of tap 1 read 0x01010000 after two frames that agree at the seams) and `seam_rejoin` (tap 0 beat 158 differed from the model in the first clean frame after a frame cut short on tap 0) failed |
| bdc49d0 | the glitch-free mux's clk_hi side alone samples `rate_sel` and grants clk_lo by a four-phase handshake, so each request completes before the next is taken | run `rate_glitch` failed: a `rate_sel` pulse of 3.75 ns gave a `clk_cfg_out` low phase of 0.955 ns, that is clk_core periods under 1 ns with both clocks enabled |
| a8f9143 | the partition's FIFO raises `stat_seam_bad` again when the framer reads an overflow's marker entry, so an overflow counts against the frame whose words it dropped | run `overflow_frame` failed: after a frame whose last line lost 29 words on tap 0, `ADJ_OFFSET` of tap 1 read 0000ffff though every seam agreed |
| e20b9f5 | in reset the glitch-free mux holds the clk_lo enable off and withdraws the grant only through the handshake, so clk_core runs on clk_hi during `rst_n` | run `reset_glitch` failed: `rst_n` falling 2.5 ns before a `rate_sel` change from low mode gave a `clk_cfg_out` high phase of 0.705 ns |
| 8019bcc, 69eb09b | a seam's requests of the frame before a rejoin stay released; a new fault of either tap cancels both taps' frame starts | run `seam_wait` failed: with frames back to back and tap 1 reset in mid-frame, tap 0 beat 13 of the next frame differed from the model and tap 0 overflowed in every line |

| Target (specification) | Measured | Run |
| --- | --- | --- |
| 8 Gpx/s sustained in high mode (`bench_gpx_per_s` >= 8.0) | 8.000 | sign-off bench, tap-r6 and top-p11 |
| Testbench on the RTL, 12 runs, the rate switch among them, under 40 s together | 12 of 12 pass (21 items), six of them going on to `rate_glitch`, `reset_glitch`, `overflow_frame`, `seam_wait`, `seam_rejoin` and `seam_frame_start` in the same simulations; 61 s of simulation beside the top's 14-thread route, **over the 40 s** (66.0 s at commit 69eb09b beside two layouts; 23.3 s at commit d16cd2c, before the three new runs and on an idle machine) | sign-off bench (`--only lock,design,bench -j 1`), commit a1364c8 |
| Glitch-free mux output phases at least 500 ps through a rate switch | shortest high and low phase 0.500 ns over 44,007 phases (passes); `rate_sel` pulses of 1 to 6 ns in 0.25 ns steps, `rst_n` falling within 6 ns of a `rate_sel` change and `rate_sel` pulses while `rst_n` is low: every clk_core period through `clk_cfg_out` 1.000 ns or more (runs `rate_glitch` and `reset_glitch`) | `make check-rate-switch` (commit e20b9f5) and sign-off bench, commit 69eb09b |
| Coverage, lines and branches >= 90% | top 99.28% and 99.09%, partition 98.6% and 98.6% | sign-off coverage, commit 69eb09b (top) and tap-r6 (partition) |
| Mutants caught >= 85% of 30, >= 70% of 20 in control | top 100% and 90% (survivors 92 and 104, both proved equivalent by `make prove-mutants`), partition 93.3% and 90% | sign-off mutants, commit 69eb09b (top) and commit 9fd4d5c (partition) |
| Partition about 25,000 cells | 30,593 synthesized (FIFO depth 14), 33,236 after routing and ECO (run tap-r5 on RTL 725e9f8: 30,910 and 33,991) | tap-r9 |
| Top about 16,000 cells of its own | 32,324 synthesized (30,665 logic), 42,081 after routing, 43,615 after the ECO stage | top-p11, top-p11f |
| Partition die at most 9,500 um2 | 9,481.7 um2 (79.812 x 118.80 um) | sign-off goals, tap-r9 |
| Top die at most 76,000 um2 | 75,622.4 um2 (363.744 x 207.900 um) | sign-off goals, top-p11 |
| Partition utilization 58% after routing, aspect 1:1.5 | 58.4% after routing (run tap-r5: 52.5% placed, against 52.6 +- 3); 1:1.5 | tap-r9 sign-off, `make check-util-tap` on tap-r9 |
| Top aspect about 1.75:1, channels at most 12 um | 1.750:1; 11.808 um between partitions, 11.904 um from the partitions up to the SRAMs, 11.852 to 11.906 um between SRAM groups (passes) | top-p11, `make check-util-top` |
| Setup at SS with OCV, every mode | partition +12.4 ps; top +5.7 ps on RTL 725e9f8 (high; -22.7 ps on run top-p11g before the swap stages); the current top has no finished layout | tap-r9 sign-off (commit 955f7ad), top-p15 sign-off (commit 2c45a49) |
| Hold at every corner, every mode | partition +4.8 ps; top +3.0 ps on RTL 725e9f8 (FF; +1.5 ps on run top-p11x, -11.0 ps on run top-p11g) | tap-r9 sign-off (commit 955f7ad), top-p15 sign-off (commit 2c45a49) |
| Top scan chains at most 1,000 flops, each shifted | eleven top chains of 16 to 910 flops; 43 chains of both levels (35,519 flops) shift 128 bits each | top-p11 and top-p15, `make check-scan-top` |
| SLVT at most 25% of cells per level | partition 6.3%, top 6.9% | tap-r6, top-p15, `make check-slvt` (commit 2c45a49) |
| clk_core insertion 600 ps through the mux, skew 100 ps over both levels | 557.2 to 719.2 ps over every register and SRAM clock pin of both levels in high mode at SS (skew 162.0 ps; earliest a `u_seam_store_0_w` register, latest below the long-wire buffer `max_length9260`), the divider at the root reported apart, **not met** after three attempts; the clk_core trimming of commit 14f9bf7 routed worse, 454.8 to 652.3 ps (skew 197.5 ps), and was taken out; run top-p16: 558.6 to 720.6 ps (skew 162.0 ps) | top-p15, top-p16 (commit 2c45a49) and top-p12e, `make check-clocks` |
| clk_cfg insertion 715 ps | 671.3 to 747.4 ps, skew 76.1 ps (passes) | top-p15, `make check-clocks` (commit 2c45a49) |
| Tap clock insertion 600 ps, skew 80 ps | 583.5 to 613.3 ps over the four taps, skew 29.3 ps each (passes) | top-p11, `make check-clocks` |
| Glitch-free mux enables timed without case analysis | setup 284.2 ps, hold 58.8 ps (passes) | top-p11, `make check-mux` |
| Flat timing across both levels | setup -8.4 ps (high SS, 10 endpoints, `m_axis_tready` to a stream port leaf gate enable), met in low and shift mode; hold -1.7 ps at FF at an SRAM address pin (2 endpoints, every mode), met at SS; **not met** after three attempts (run top-p11x: hold -7.7 ps, 73 endpoints inside the partitions in shift mode, now met) ; run top-p16: setup -15.7 ps (12 endpoints), hold -2.8 ps | top-p15 and top-p16, `make check-flat` (commit 2c45a49) |
| Stream port enable, leaf gates or enable muxes, whichever has more slack | leaf gates: +17.8 ps at global route against -56.9 ps for enable muxes; in sign-off the ten leaf gates' enables have +27.0 to +77.1 ps at SS in high mode | top-p8, `make compare-enable` and sign-off |
| Slew at register clock pins (sign-off, 60 ps at TT) | partition 40.8 ps; top passes on RTL 725e9f8 | tap-r9, top-p15 sign-off |
| Clock slew at every clock-tree pin at SS and FF | **not checked**: the project's own scripts check no clock slew (Open items) | none |
| Port registers within 5% of the period of the mean arrival | partition and top pass | tap-r9, top-p15 sign-off |
| Static IR drop, 1% in the partition, 2% at the top | partition 0.87%; top 0.45% (3.2 mV) with 4 mW for each SRAM on RTL 725e9f8 | tap-r9, top-p15 sign-off |
| DRC, LVS | both levels pass (the top on RTL 725e9f8) | tap-r9, top-p15 sign-off |
| Signal slew at most 320 ps | both levels pass (top on RTL 725e9f8: 29 pins over at SS and 8 at FF on run top-p11g, none after the swap stages) | tap-r9, top-p15 sign-off |

## Open items

- The top of the current RTL has no finished layout and no sign-off (Status), so the top's items below and the pending rows for
  clk_core skew and flat timing describe the layouts of RTL 725e9f8.
  From an empty build folder on 15 cores, `make signoff` (run top-p24) reached the top's routed layout 3 h 50 min after its start;
  its final stage waited for the partition's hand-off views, which came at 4 h 08 min, and its ECO stage began at 4 h 16 min (stage
  times in runs/dms_top_route.rst, section Run top-p24; run top-p23, in stages by hand, took 3 h 29 min, 3 h 39 min and 3 h 49 min). The ECO, vt and flat stages, the hand-off and sign-off follow that. On a machine that keeps the build folder,
  `make top-handoff TOP_VIEWS=$PWD/build/dms_tap TOP_TREE_VIEWS=$PWD/build/flow/dms_top/views_tree` goes on from the stamps of the
  finished stages. The stages up to placement are the flow's own and judged by date, so a new checkout's files must be dated before
  the build folder's. The ECO stage's script changed at commits 137d1e6 and 45d360b, so a run on a build folder of an earlier commit
  starts that stage again from its first round (2 h 40 min and 2 h 29 min to the end of step `mend` in runs top-p24 and top-p24m).
- `make signoff` builds the top's tree and routes on views of the partition's clock tree beside the partition's routing (commit
  ddb90aa), and leaves the difference between those views and the routed partition's views to the top's ECO stage. That order ran
  (runs tap-r12 and top-p24, commits 0000f1e and d53f285 on one build folder) through the partition's sign-off, which passed, and as far
  as the top's ECO step `mend`, which failed with one violation: `make signoff` has not yet ended with a sign-off of the top, and exits
  with status 2 while the top's layout or sign-off fails.
- The sign-off bench's simulations take 61 s together (commit a1364c8, beside the top's detailed route on 14 threads), over the 40 s at
  which sign-off warns that gate-level simulation and mutants slow down.
- Limits of the three new runs: the bench sees clk_core only through `clk_cfg_out`, so `reset_glitch` checks periods of at least 1 ns
  there, and the 500 ps phases of clk_core itself under the reset sweep were seen only with the rate-switch monitor bound inside the
  clock root in a local build, not in any committed check (`make check-rate-switch` binds it for `test=rate_switch` alone).
  `overflow_frame` uses frames of six lines with `FRAME_LINES` 6 and three cut lengths (29, 12 and 40 words), not a sweep, because the
  only expected set whose seams agree at gain 1.0 has six lines. `seam_wait` runs with seam matching off. Within the link rules the tap
  that was reset always restarts before its neighbour, so the order in which the healthy tap starts first is not reached.
- The partition's ECO route of run tap-r9 routed again every net of the scan flop that DRT-1231 named, a leaf net of the clk_tap tree
  among them; sign-off passed on the result.
- `make signoff` from a clean checkout gave SIGNOFF PASS at both levels of release 1.0 (runs tap-r7 and top-p16) in two invocations,
  not as one command: the first went on from the stamps through the ECO and vt stages, and the second ran the flat stage, the hand-off,
  both sign-offs and the own checks. Its ECO route stopped three times at DRT-1231 and DRT-0206, and each of those nets was routed again
  (1 h 50 min). `TOP_RELEASE_NETS` names nets from one sign-off report; a rebuild that routes differently may leave other nets open,
  which only sign-off's routing and LVS checks find (run top-p16 had none).
- The ECO rounds time the nets that they add on their pins alone (run top-p12e: setup repair +10.8 ps, sign-off -90.7 ps), and they read
  the SDC before the parasitics, so the port budgets that the SDC derives from the registers' mean clock arrival lack the wires there
  (19.8 ps at `m_axis_tready`, run top-p11v). The swap stage reads them in sign-off's order; `flow/dms_top/eco.tcl` is left as it is,
  since changing it changes the layout that the committed chain rebuilds.
- The swap stage's hold pass reads the partition's earliest output arrivals and still leaves -14.5 ps at `u_sram_2_0` `addr_in[1]` with
  every cell of that path at RVT; flat timing reads -1.7 ps there after the flat stage made the SRAM's own clock buffer SLVT. The rest
  needs a delay cell, that is a new cell and a new net, or a later clock at `u_tap2`, which cost 10 ps of setup at SS on the tap's other
  outputs in a flat probe.
- Clocks (`make check-clocks` on run top-p15, RTL 725e9f8): clk_core 557.2 to 719.2 ps in high mode at SS (skew 162.0 ps against 100;
  553.3 to 715.3 ps in low mode). The latest registers hang below `max_length9260`, a long-wire buffer that the tree builder's repair
  added after it had balanced the tree, and the earliest are five `u_seam_store_0` leaves. Three attempts have not closed it: the tree
  as built (run top-p11f), the clk_core trimming of commit 14f9bf7 (run top-p12e: 454.8 to 652.3 ps, skew 197.5 ps; taken out again at
  commit 43b47e6) and the leaf swaps of the threshold-voltage stage (run top-p11x) (runs/dms_top_route.rst, sections on clk_core skew
  and Run top-p12). The miss stands in signoff/pending with its figures. clk_cfg and the tap clocks pass.
- Flat timing (`make check-flat` on run top-p15, RTL 725e9f8): setup -8.4 ps in high mode at SS from `m_axis_tready` to the stream
  port's leaf gate `u_icg_leaf5`/ENA (10 endpoints), which sign-off through the views reads as met, and hold -1.7 ps at FF at
  `u_sram_2_0` `addr_in[1]` (2 endpoints, every mode); run top-p16 reads setup -15.7 ps and hold -2.8 ps at the same pins. The setup
  path is SLVT throughout; the SDC counts the port's budget from the mean clock arrival at the registers, and flat timing counts the
  partitions' registers too (628.5 ps against 609.0 through the views), so it asks 19.5 ps more of the path than sign-off does. Three
  attempts have not closed it: the ECO stage's rounds (run top-p11f), the vt stage (run top-p11x) and the flat stage (run top-p15),
  which closed the shift-mode hold misses inside the partitions by setting the flavor of the buffers that clock each partition's
  clk_tap pin in shift mode alone (runs/dms_top_route.rst, section Run top-p15). The ECO stage's hold rounds and the swap stages read
  the partition's earliest output arrivals beside the views, while sign-off and the flow's hold steps before routing read the views
  alone.
- The channels meet the 12 um limit on a routed layout: `make check-util-top` passes on run top-p11 (11.808 um between partitions,
  11.904 um up to the SRAMs).
- `make views` writes timing models of both levels for each mode at SS, TT and FF (integration notes, section Hand-off views). In the
  top's high and low models the AXI4-Lite ports and `irq` have no arcs, because `write_timing_model` relates arcs only to clocks defined
  on ports and those ports run on clk_cfg, which is generated inside the block. The views of release 1.0 were written from runs tap-r6
  and top-p15. The top's flow and sign-off read the partition's views of the flow's merged mode. The extraction gives the same SPEF at
  all three corners, since the kit has one set of extraction rules.
- The ECO stage's default steps end in `keep`, `route` and `mend`: untouched nets keep their wires and touched nets get a global route
  of their own. Where the router stops at DRT-1231 on a pin without access or at DRT-0206 on a net that its wires do not connect, that
  net loses its wires and guides, is routed globally again and the router restarts (up to five times); the nets named so far are kept
  beside the step's result for a rerun of the step. The step `route` stops after `TOP_ROUTE_PASSES` (12) passes. Step `mend` then
  releases the nets that a violation names and the signal nets that the router left without wires, each with a global route of its
  own, and routes again for up to 64 passes; violations or open nets after it fail the stage.
  Its time on the current top has not been measured.
- Mutants: sign-off's draw leaves four partition mutants that its bench does not catch (`signoff run signoff/dms_tap.toml --only
  mutants` at commit 9fd4d5c: 28 of 30 and 18 of 20 in control, against bars of 85% and 70%). The reset term of `lb_rd` and `lb_we` in
  `dms_tap_linebuf` stuck at 1 (sign-off names the net `u_fifo.u_framer.rst_n`), which survived at commit 56237c3, is now caught by
  `test=reset_all,seed=2`: the bench checks on the pins of its own SRAM model, which both sign-off configurations give as the macro's
  model, that a tap's line buffers see no access while its core side is in reset (specification, section Resets; runs/bench_mutants.rst,
  section Line-buffer access in reset). Five mutants are proved to change
  no output by `make prove-mutants`, each seen to fail on a planted change: the top's `remaining[0]` in the window's column select, the
  top's `rst_n` term of `dms_seam_sums`, the top's reset value of the seam crossbar's `west_rejoin_frame` (read only while a flag that
  only a rejoin sets is up, and the rejoin loads it), the partition's inverted second stage of the overflow synchronizer, and the partition's
  `padding` stuck at 0 in the framer's `take_word`. That mutant differs only while a line is padded with a plain word at the FIFO's
  head. One proof shows that the FIFO writes a start word next after every overflow marker, and the other that the mutated framer,
  fed in that order, never pads with a plain word at the head. Both take as given that the FIFO returns its entries in the order
  written. A sweep of about 2,900 stalls of `m_axis_tready` on a copy of the bench never reached that case either
  (runs/bench_mutants.rst). The other two are not proved equivalent. Sign-off's bench kills neither of
  them, and only the first is killed at all, by the `test=full_frame` run outside sign-off:
  - `u_gain.tag3[11]` stuck at 0 clears bit 11 of the line tag, which is 0 below line 2,048. The framer closes every line at 160 words
    of four pairs whatever the link sends, so each line takes at least 640 core cycles and the shortest frame that shows the mutant
    (2,049 lines) takes about 1.3 ms of simulated time. That is about 90 s in Verilator, against 40 s for all twelve sign-off runs
    (18.1 s at commit 56237c3). The bench's `test=full_frame` run sends one still frame of the full 4,916 lines, and `make
    check-full-frame` runs it outside sign-off: it passes on the RTL in 165 s and fails on a copy with the mutant (tuser in mid-frame
    at output line 2,044, four lines short), in 8 minutes for both builds and runs.
  - `frame_load` stuck at 1 in the enable of `gain_adjust` applies the gain correction of the cycle before the frame-start pair leaves
    gain stage 1 instead of the one it found on entering. The two differ only if a seam-matching step lands while that pair is held
    there. A step starts when the sums close after line H-2 of both taps and is complete about 140 core cycles later, while the
    right-hand tap reaches its next frame start only after line H-1 (640 core cycles), because the seam columns keep its window within
    a few words of its neighbour's writes. With `FRAME_LINES` at the frame's height, which seam matching requires, no stimulus reaches
    this mutant. With a larger value the step can land near a frame start (next item). On a copy of the bench, the corrections of
    `test=seam` changed 563 core cycles or more before the right-hand tap's next frame load, and no run held a frame-start pair in
    gain stage 1 for even one cycle.
- An overflow that left seam 0 in fallback through the next, cleanly started frame (a 40-line frame with `m_axis_tready` low for 143
  to 154 core cycles near the end of every third line, on a copy of the bench) has the cause that run `seam_rejoin` shows: a store
  error of the old frame cleared the crossbar's record of a tap's start. Commits bdc49d0 and 6a002ad tag each store error with the
  frame of its request, so it no longer counts against a tap that has started a newer frame. No run covers the overflow case itself:
  the stalls were tried again on a copy of the bench with the RTL before those commits and did not reach it.
- The ingress FIFO drops its overflow marker when the first cycle with room on the write side carries the next line's `sol` word. The
  framer then closes the cut line as a short line, so `stat_short` and `ERR` bit 1 are set as well as the overflow. A probe of the FIFO
  and framer alone found it when the core resumed 153 to 156 ns after the stall began, in 1 ns steps from 100 to 200 ns. The
  specification's error table allows it (the cut line may also be flagged short).
- The floorplan check's scan trace followed only the last buffer or inverter on a flop's output, so on routed layouts, where a hold
  buffer towards the next SI and a functional inverter share that output, it lost the chain after a few flops and still passed (6 to
  174 flops a chain on run tap-r5). It now follows every branch and reads the routed partition of run tap-r5 as five chains of 857
  flops, one of 854 and two of 765 and 764. CI runs it on the placed partition, where the old trace was right.
- The partitions' scan ports stand on the top's south edge, in the channel east of each partition, where the plan puts every scan port
  on the east edge: from the east edge, tap 0's chains crossed the die through the strips above and below the partitions (run top-p6).
  `make check-floorplan-top` holds the ports to that arrangement and the top's own chains to the east edge.
- The project's own scripts check no clock slew, and neither SDC sets a clock-path slew limit. Sign-off's 60 ps at register clock
  pins at TT is the only clock slew limit checked. The root scan muxes, the glitch-free mux's AND and OR cells, the divider output,
  the clock gates and the long-wire buffers are held only to the 320 ps signal limit, and signoff/pending lists this as
  `check-clock-slew`. `make check-clocks` measures insertion and skew at SS in high and low mode.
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

rebuilds both levels from this checkout to GDS and runs `signoff run` on each in the modes high, low and shift: on `dms_tap` (2 cores) as
soon as the partition's hand-off is written, beside the top's final and ECO stages, and on `dms_top` (8 cores) after the top's hand-off.
Then it runs the project's own checks (`make checks`: four-state reset, scan shift of the final netlists, utilization and aspect, SLVT
share, clock insertion and skew, flat timing across the hierarchy, the mux-enable timing, the glitch-free mux's phases, the
full-height frame and the mutant proofs), the top's floorplan targets, and their self-tests, which must each fail on a planted fault. It takes hours;
every part whose inputs were built runs (a failure in the top's stages leaves the partition's sign-off and the own checks to run), and
the target fails wherever one part fails. Misses that are known stand in signoff/pending with their figures.

## Hand-off

    make views

writes the GDS, LEF, final netlist, SPEF at SS, TT and FF, the SDC of each mode and a Liberty model for each mode and corner of both levels
into build/views, from the hand-off copies of the routed layouts in build/dms_tap and build/dms_top. It runs the flow only where a copy is
missing. `make top-picture` draws the top's hand-off copy into runs/dms_top_routed.png. The integration notes list every view and what
it rests on.

The top's SDC bounds each partition's FIFO crossings between clk_tapK and clk_core to one clk_core period, with no hold
requirement, wherever the partition's netlist is read, hierarchically or flat. It leaves them out where `dms_tap` is a Liberty
macro, as in the flow and sign-off. The flat check and the top's flat swap stage read these bounds from constraints/dms_top.sdc.
A chip-level flat run reads that SDC, since the SDC views written by `make views` come from a session with the partition as a macro.

## Release 1.0

Release 1.0 is the commit that carries the tag `release-1.0`, the last commit of the landing that made it; its flow is that of commit
2c45a49. `make signoff` from a clean checkout rebuilds and signs off its hand-off, and did so in two invocations (Open items; runs tap-r7
and top-p16; runs/dms_top_route.rst, section Run top-p16): the partition's timing views equal those of run tap-r6, and

- `signoff run signoff/dms_tap.toml` on run tap-r7 gave SIGNOFF PASS (27 checks; setup +10.4 ps, hold +0.7 ps), and so did
  `signoff run signoff/dms_top.toml` on run top-p16 (29 checks; setup +5.38 ps, hold +3.00 ps); the lock check does not apply in a
  clone that lacks the lock's source;
- `signoff run --release` passed on the top of run top-p16 (29 checks) and on the partition of run tap-r7 (27 checks);
- `make views` in that checkout wrote every view of both levels from those hand-off copies;
- the project's own checks there: four-state reset, scan shift of both levels (43 chains), utilization, SLVT, the tap clocks and
  clk_cfg, the mux enables, the glitch-free mux's phases, the full-height frame, the four mutant proofs and the floorplan targets
  pass; clk_core (558.6 to 720.6 ps, skew 162.0 ps) and flat timing (setup -15.7 ps, hold -2.8 ps at the SRAM address) fail.
  Every check's self-test failed on its planted fault, as it must, and `make signoff` ended with an error for the two failing checks.

**The design is not signed off as a whole:** the project's own clock-skew check and flat timing across both levels fail, each after three attempts,
and stand in signoff/pending. Run top-p15, the same flow with the ECO stage of run top-p11g, also passes sign-off and `--release` (30
checks, at commit 70e8c3c) and reads flat setup -8.4 ps and hold -1.7 ps; its ECO route cannot be rebuilt by the committed chain.

The hand-off targets are `make tap-handoff`, `make top-handoff` (the flat stage's result by default; `TOP_HANDOFF_SOURCE=vt`, `eco` or
`final` take the earlier stages' results), `make views` and `make top-picture`; `make signoff` rebuilds and judges both levels.

Commit b597125 was an earlier hand-off, named release 1.0 at the time: the partition of run tap-r5, signed off, and the top's routed
layout of run top-p8, whose sign-off was OPEN. Its tag `v1.0` is not in this repository; the release is the tag `release-1.0`.

## Test

    make test

runs what CI runs: the model's self-test; sign-off's lock, design, bench, coverage and mutants checks on the RTL; the partition's flow through placement
with its utilization, scan-shift and floorplan-target checks (one of them also on a deliberately bad setting); `signoff run --early` on the placed partition
and on the top's synthesized netlist.

`.ci/run` installs what the test needs and runs `make test`. From a clean clone with an empty HOME it passed at commit 45d360b
in about 36 minutes, beside the top's ECO route of run top-p24m; later commits change README and runs records only.
