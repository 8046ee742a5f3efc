Elkora-DMS design review
========================

The plan of Elkora-DMS was reviewed before any design work by reviewers who had
only the requirements and the plan. They worked concrete cases through it and
recomputed its budgets, and every fault that they could show is listed below
with its failing case. Rows 1 to 13 are the findings of that review. Rows 14 to
18 come from a second reading of the plan, which found five more cases that the
design must handle. Rows 19 to 23 come from the review of the plan's revisions
at RTL freeze. The plan was fixed for every row that needed a fix, and the
specification describes the fixed design.

Runs named ``test=...`` are runs of the top-level testbench. The other checks
are sign-off checks or the project's own scripts. The state of each row is that
of the records in runs/, README.md and signoff/pending at release. Unless a row
says otherwise, "the top's sign-off" is ``signoff run signoff/dms_top.toml`` on
the routed layout of run top-p15, the hand-off copy, at commit 2c45a49: SIGNOFF
PASS with 29 checks, among them the bench (21 items, the testbench runs named
below among them), gate-level simulation, crossings, slack in every mode (setup
+5.7 ps, hold +3.0 ps), clocks, electrical rules, DRC and LVS.

.. list-table::
   :header-rows: 1
   :widths: 4 24 7 24 18 23

   * - #
     - Failing case
     - Severity
     - Fix
     - Covered by
     - State
   * - 1
     - The link's peak rate (eight pixels per clk_tap cycle, 2.5 px/ns) is 25%
       above the core's 2.0 px/ns. A line sent as one burst of 160 words
       leaves 32 words in the FIFO, which overflows at 16 or 20 entries. At
       exactly the core rate the FIFO never drains, so its free space bounds
       all the stall of a run.
     - serious
     - The link pattern is stated (at most four words in five cycles, 160
       words a line, a gap of 12 cycles). The FIFO depth is derived from
       synchronizer latency, neighbour skew and a stall allowance of 32 cycles
       per line (14 words, 16 planned), and the time that ``m_axis_tready``
       may stay low is stated.
     - ``test=workload``, ``test=backpressure`` at the allowance and beyond it
     - Closed. Both runs pass in the top's sign-off.
   * - 2
     - The first throughput figure counted the words the testbench sent. A
       core that loses one cycle per line (7.99 Gpx/s) still printed 8.000 on a
       short run, because its FIFO had not yet overflowed.
     - serious
     - The figure counts link pixels over whole line periods of lines sent back
       to back, and it is printed only if the output matched the model, no
       error was flagged and no high-water mark grew after the first line.
     - ``test=workload`` and the ``bench_gpx_per_s`` goal
     - Closed. The top's sign-off read 8.000 against the goal of 8.0, and so
       did the partition's sign-off of run tap-r4.
   * - 3
     - A stall that starts in the cycle after an SRAM read loses the read word.
       Capture registers gated on the pipeline advance keep the old word, the
       idle SRAMs drive X and line n-4 is already overwritten. Two cycles in
       five are exposed.
     - serious
     - The capture registers load on the read enable delayed by one cycle,
       never on the advance, and a skid buffer at the partition input holds the
       read words across a stall.
     - ``test=stalls``, a stall starting in each of the five word phases
     - Closed. The run passes in the top's sign-off.
   * - 4
     - Reversing words that already arrive in readout order gives the column
       order 1279, 1264, and so on, on a right-to-left tap, and fills the
       line-buffer words out of order.
     - serious
     - Every link word carries its pixels in ascending column order, so the
       reversal gives a strictly descending stream on taps 1 and 3.
     - ``test=low``, a column ramp on every tap
     - Closed. The run passes in the top's sign-off.
   * - 5
     - A tap that drops words (an overflow, a short or long line, a missing
       ``sol``, a tap reset in mid-frame) never writes its seam words, and its
       neighbour waits for them forever. The wait then spreads to every tap.
     - serious
     - The FIFO closes every line at exactly 160 words. A fault or a reset of
       a tap puts its seams into fallback until both taps start a clean frame.
       Neighbours then use their own copies and seam matching skips the frame.
       Seam store entries carry their line number.
     - ``test=errors``, ``test=resets``, ``test=backpressure``, each followed
       by a frame that matches the model
     - Closed. The three runs pass in the top's sign-off.
   * - 6
     - The clock root's reset is broken. A divider held in reset stops clk_cfg,
       so the clk_cfg logic never sees its reset. A mux reset to clk_hi from low
       mode gives a 75 ps low phase, and clk_hi and clk_lo have no reset
       synchronizer.
     - serious
     - ``rst_n`` is synchronized into clk_hi and clk_lo. The reset holds the
       clk_lo enable off and the clk_hi side withdraws the grant through the
       handshake, so clk_core runs on clk_hi during the reset, and the mux
       selects the mode's clock through its handshake after it. The
       divider is cleared for one cycle and runs, and the clk_cfg reset spans
       several clk_cfg edges. The minimum length of ``rst_n`` covers the
       sequence in low mode.
     - The four-state reset simulation, ``test=resets`` and ``test=reset_all``
       at the minimum length, the phase check of ``test=rate_switch``
     - Closed. The three testbench runs pass in the top's sign-off, and
       ``make check-reset`` passes in high and low mode (the own checks on run
       top-p8, runs/dms_top_route.rst).
   * - 7
     - AXI4-Lite is timed to clk_cfg, which no port carries. A master that
       divides by two itself is in the wrong phase half the time, which leaves
       0.14 ns of a 1.14 ns budget.
     - serious
     - clk_cfg is forwarded on ``clk_cfg_out``, defined as a generated clock on
       that port, and the AXI4-Lite budgets count from it.
     - Sign-off timing in high and low mode, a register access in the first
       cycle after each reset (``test=resets``) and after a rate switch
       (``test=rate_switch``)
     - Closed. Both runs pass in the top's sign-off, whose slack check passes
       in high and low mode.
   * - 8
     - Clock gates with their test enable on ``test_mode`` pass no clock edge
       in OpenSTA in shift mode. The flow then sees most flops unclocked and
       leaves their hold unrepaired, while sign-off times them.
     - serious
     - The test enable of every clock gate is ``scan_en``. ``test_mode``
       selects the scan clocks and holds the SRAM chip enables low. The flow's
       SDC leaves ``scan_en`` free, and the glitch-free mux is built from AND
       and OR cells.
     - Shift-mode hold at FF in sign-off, the scan shift simulation through
       every chain
     - Closed. The top's sign-off passes shift-mode hold at SS and FF, and
       the scan shift simulation passes through all 43 chains of both levels
       on run top-p15 (``make check-scan-top``). The ECO and repair sessions
       read the clock gates without their ``scan_en`` condition.
   * - 9
     - In shift mode the glitch-free mux's synchronizer flops sit ahead of the
       root scan mux, so they have no clock, fail the constraint check and are
       on no chain.
     - serious
     - These flops take their clocks through scan muxes of their own and join a
       top chain.
     - The constraint check of shift mode in sign-off, the scan shift
       simulation
     - Closed. The constraint check passes in the top's sign-off, and the
       scan shift simulation of run top-p6 shifted every top chain.
   * - 10
     - At a FIFO depth of 20 the clk_tap domain has about 2,000 flops, more
       than two chains of 1,000.
     - minor
     - Chains are split between the domains by the synthesized flop counts and
       never mix domains.
     - The scan target script in CI (``make check-floorplan-tap``)
     - Closed at the built depth of 14. Run tap-r2 has six clk_core chains of
       854 to 857 flops and two clk_tap chains of 765 and 764. Depth 20 is not
       built.
   * - 11
     - Two facing SRAM pairs are 78.9 um wide on an 84 um pitch, which leaves
       5 um between groups, too little for the seam logic planned there.
     - minor
     - The seam stores, the crossbar and seam matching sit in the partition
       channels and the strip below the SRAMs, and the gaps between SRAM
       groups stay free of cells.
     - The floorplan script (``make check-floorplan-top``)
     - Closed. ``make check-floorplan-top`` runs in ``make signoff`` and
       passes on run top-p15: the gaps between SRAM groups have no rows and
       no cells. A register planted in a gap fails it
       (``make selftest-floorplan-top``).
   * - 12
     - Gain and offset take several register writes, and a tap whose frame
       starts between them runs a frame with mixed values.
     - minor
     - Writes are staged, ``UPDATE`` takes a snapshot that each tap loads at its
       next frame start, and ``UPDATE`` reads 1 until all four have loaded.
     - ``test=registers``, an update that straddles frame starts
     - Closed. The run passes in the top's sign-off.
   * - 13
     - At seams 0/1 and 2/3 the shared columns come last in each line. The
       frame's sums close after the next frame has started, the step lands a
       frame late, and a small mismatch turns into a flicker of three steps.
     - minor
     - The sums close one line before the frame's last line, and the step has
       a dead band of half a step.
     - ``test=seam``, five frames with a fixed gain mismatch
     - Closed. The run passes in the top's sign-off.
   * - 14
     - At seam 1/2 taps 1 and 2 each need the other's seam columns at line
       start. If both links idle for two legal cycles after the first word,
       each window stops before its tap has written its second seam word, the
       stall backs up into packing, and each tap waits for the other until the
       FIFOs overflow.
     - serious
     - A tap waits for seam columns only after its own two seam words of the
       line are in the neighbour's store. Packing and the SRAM write go on into
       the skid buffer while the window waits.
     - ``test=stalls``, both links of seam 1/2 idle for two cycles after the
       first word of every line
     - Closed. The run passes in the top's sign-off.
   * - 15
     - Fallback worked in one direction only. When tap 1's link stops in
       mid-line without an error, tap 0 waits for its seam columns, overflows,
       and marks only its own data invalid. That releases tap 1 but not tap 0,
       so taps 0 and 2 stall until software resets tap 1.
     - serious
     - A fault or an overflow in either tap of a seam switches both taps of the
       seam to their own copies and releases any pending wait, until both have
       started a clean frame.
     - ``test=silent``, tap 1 stops in mid-frame and taps 0 and 2 go on
     - Closed. The run passes in the top's sign-off.
   * - 16
     - The functional modes fix the mux's inner enables by case analysis, which
       removes the check between each enable flop and its AND cell. A tree
       that balances the enable flop to 600 ps while the AND cell sits at
       150 ps lets the enable change while the clock is high, which passes a
       10 ps pulse into clk_core. Every mode still signs off clean.
     - serious
     - Each enable flop is placed in the row above its AND cell and kept out
       of the tree builder's balancing (flow/dms_top/clock.tcl). A timing run
       without that case analysis checks the enable setup and hold at both
       AND cells.
     - ``make check-mux`` (scripts/mux_enable_sta.tcl), at SS and FF, on the
       routed top
     - Closed. On run top-p15 the check passes at SS and FF in high and low
       mode (``make check-mux``); on run top-p8 it read 288.9 ps of setup
       slack and 58.6 ps of hold slack.
   * - 17
     - ``rst_n`` cleared only the read side of the ingress FIFOs. With both
       pointers at 25, a pulse of ``rst_n`` alone sets the read pointer to 0,
       the FIFO appears to hold 25 words, and the reader replays stale words
       that can cost the next frame. The link also took words while the core
       behind it was in reset.
     - serious
     - ``rst_n`` also resets every tap's link side through clk_tap. Its
       minimum length counts the clk_tap cycles, so both pointers are cleared
       and have crossed before either side uses them.
     - ``test=resets``, ``rst_n`` alone with idle links, then a frame that
       matches the model
     - Closed. The run passes in the top's sign-off.
   * - 18
     - With every register of the register file at the west end of the north
       band, its 648 configuration outputs leave one corner for four
       partitions. Over the SRAMs of tap 0 only M5 and M7 run north to south,
       and global routing of run top-p3 overflowed there and east of the
       register file: 85% of the overflow in its report after 25 passes lay
       in the west 100 um of the die, north of the partitions.
     - serious
     - Each tap's staged and snapshot configuration registers are placed in a
       fence at the foot of the north band over that tap's SRAM group. The
       write bus and the read-back words are all that run along the band.
     - Global routing of the top (runs/index.rst)
     - Closed. Global routing reached no overflow after 20 passes in run
       top-p6 and in 3 minutes in run top-p7, and both were routed without a
       violation.
   * - 19
     - The load enable of the stream's port registers was budgeted at about
       280 ps from ``m_axis_tready``. A leaf clock gate samples it one gate
       delay ahead of its registers, so at SS in high mode, after the input
       delay, uncertainty, OCV, the gate's lead and its setup, about 190 ps
       remain. A tree built for 250 ps misses by about 65 ps.
     - serious
     - About 190 ps are budgeted to a leaf clock gate and about 250 ps to an
       enable mux at each port register, and the two forms are compared at
       global route. The stream pins are ordered by their registers with
       ``m_axis_tready`` in the middle, the enable runs through a planned
       buffer tree, and the port registers sit on balanced leaves within 5%
       of the period of their mean arrival.
     - Sign-off setup at SS in high mode on the stream port, port skew at the
       port registers, and the derivation in the specification
     - Closed. At global route of run top-p8 the leaf gates' enables had
       +17.8 ps and enable muxes -56.9 ps at SS in high mode (``make
       compare-enable``), so the leaf gates stay. The top's sign-off passes
       setup on the stream port and the port registers' window (clocks
       check).
   * - 20
     - A partition core sized for 58% on the routed layout is at about 52.7%
       when placed, so a placement check held to 58% +- 3 fails in CI.
     - serious
     - Utilization is judged on the routed layout. Before routing the check
       holds the placed figure to 58% divided by the measured growth after
       placement (52.6% +- 3).
     - ``make check-util-tap`` on the routed partition, and on the placed
       partition in CI
     - Closed. Run tap-r5 read 52.5% placed against 52.6% +- 3 and 58.4%
       after routing and its ECO stage (``make check-util-tap``).
   * - 21
     - The outlines missed their own goals: a 78 x 117 um core gives a
       9,552 um2 die against 9,500, and the first plan's top outline with
       10 um channels cannot hold the larger partitions. The 12.42 um strip
       between the partitions and the SRAMs was over the 12 um channel limit.
     - minor
     - The outlines are given on the site and row grid (partition die
       79.92 x 118.80 um, top about 363.7 x 207.9 um) and the first plan's
       figures are withdrawn. The strip below the SRAMs counts as a channel
       and is set to 11.88 um.
     - The die area goals in sign-off (9,500 and 76,000 um2), the channel
       check of ``make check-util-top``
     - Closed. Both dies pass their goals in sign-off (9,494.5 um2, run
       tap-r5, and 75,622.4 um2, run top-p15), and ``make check-util-top``
       passes on the routed top of runs top-p11 and top-p15: 11.808 um
       between partitions and 11.904 um from the partitions up to the SRAMs.
   * - 22
     - A 14-entry FIFO's pointers count 0 to 27, and a plain Gray code of that
       count changes three bits at the wrap.
     - serious
     - None needed. The RTL offsets the count into the middle of a reflected
       Gray code (2 to 29), so the wrap changes one bit.
     - The crossing check in sign-off, ``test=workload`` and the overflow part
       of ``test=backpressure``
     - Closed. The crossing check passes in the partition's sign-off of run
       tap-r5 (SIGNOFF PASS) and in the top's sign-off, and both runs pass
       there.
   * - 23
     - ``clk_cfg_out`` forwarded from the clock root would lead the AXI4-Lite
       registers by about 400 ps and fail input hold.
     - minor
     - None needed. The forwarded clock leaves from the clk_cfg leaf whose
       arrival is nearest the mean of the AXI4-Lite port registers
       (flow/dms_top/balance.tcl).
     - Sign-off port budgets on ``s_axil_*`` and ``irq``
     - Closed. The top's sign-off passes the port budgets and the port
       registers' window on these ports.

The first review recomputed these budgets and found that they hold: the
outlines of the first plan at 57% utilization and 1.75:1 (withdrawn at RTL
freeze, row 21), the pin counts of every edge and layer, the SRAM read path at
240 ps with its 10% derate, the 320 ps left for the output stream's
clock-to-output and wire, the four stages from the line buffer to the window
with the seam columns, the insertion and skew targets against sign-off's
port-register window, and the SRAM power of about 3.3 mW against the 4 mW
allowed.

The review at RTL freeze covered the new sizes and outlines, the top's scan
chains, the divider at the root of the clk_core tree and the stream port's load
enable. The top's chain count was changed in the plan at the same time to as
many chains as its flops need at 1,000 flops a chain, and the review found
eleven chains enough for the 8,847 scan flops of run top-p7. Run top-p7 still
had eight chains of up to 1,321 flops, and run top-p8 has eleven of at most 910.
The review also reported that shift-mode sign-off leaves the registers behind
clock gates unclocked when ``scan_en`` is held at 1. Sign-off does time them,
and the flow's repair sessions now do too, which row 8 records. It found these budgets to
hold: the partition die of 9,494 um2 at 58.0% and the top die of about
75,600 um2, both under their goals, clk_cfg's 715 ps with the divider at the
root, setup and hold between clk_core and clk_cfg, 265 ps for the stream
outputs' clock-to-output and wire, and the two-entry skid buffer at one beat a
cycle.
