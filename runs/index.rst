Runs
====

Every run of the physical flow that reached a saved database. Slacks are at SS
(setup) and FF (hold) with 5% derates and the specification's uncertainty, in
the flow's merged mode; before the clock tree they use ideal clocks and
placement parasitics. Area is standard-cell area, and for the top it also
counts the partitions and SRAMs. Overflow and DRC counts exist only from
global and detailed routing on.

.. list-table::
   :header-rows: 1

   * - Run
     - RTL commit
     - Level
     - Stage reached
     - WNS
     - TNS
     - Hold
     - Overflow
     - DRC
     - Area (um2)
     - Cells
   * - tap-p3
     - b3947f3
     - dms_tap
     - placed
     - -4.4 ps
     - -20 ps
     - -2.3 ps (ideal)
     - n/a
     - n/a
     - 4,717
     - 30,023
   * - top-p1
     - c57d4e5
     - dms_top
     - placed
     - +8.4 ps
     - 0
     - +11.3 ps (ideal)
     - n/a
     - n/a
     - 51,716
     - 33,811
   * - top-p2
     - 418e908
     - dms_top
     - placed
     - -14.4 ps
     - -48 ps
     - +10.3 ps (ideal)
     - n/a
     - n/a
     - 51,764
     - 35,258
   * - tap-r2
     - 418e908
     - dms_tap
     - placed
     - -2.6 ps
     - -38 ps
     - -2.3 ps (ideal)
     - n/a
     - n/a
     - 4,767
     - 30,350
   * - tap-r3
     - 418e908
     - dms_tap
     - clock tree
     - +2.5 ps
     - 0
     - +5.4 ps
     - n/a
     - n/a
     - n/a
     - n/a
   * - tap-r3
     - 418e908
     - dms_tap
     - global route
     - +1.4 ps
     - 0
     - +6.0 ps
     - 0
     - n/a
     - n/a
     - 33,323
   * - tap-r3
     - 418e908
     - dms_tap
     - routed, GDS, sign-off (all modes)
     - -0.6 ps (high SS)
     - -1.2 ps
     - -29.8 ps (shift FF)
     - 0
     - 0
     - n/a
     - n/a
   * - tap-r4
     - 418e908
     - dms_tap
     - ECO on tap-r3, GDS, SIGNOFF PASS (all modes)
     - +12.2 ps (high SS)
     - 0
     - +3.1 ps (shift FF)
     - 0
     - 0
     - 5,256
     - 33,493
   * - top-p3
     - 025e80b
     - dms_top
     - placed
     - -37.6 ps
     - -153 ps
     - +5.0 ps (ideal)
     - n/a
     - n/a
     - 52,220
     - 36,022
   * - top-p3
     - 025e80b
     - dms_top
     - global route (stopped in overflow removal)
     - -251.8 ps
     - -25,742 ps
     - -334.5 ps
     - not reached
     - n/a
     - 53,942
     - 48,066
   * - top-p3, no repair after the tree
     - 025e80b
     - dms_top
     - global route (stopped in overflow removal after 75 minutes)
     - n/a
     - n/a
     - n/a
     - not reached
     - n/a
     - n/a
     - n/a
   * - top-p4
     - 025e80b
     - dms_top
     - placed
     - -21.4 ps
     - -65 ps
     - +11.2 ps (ideal)
     - n/a
     - n/a
     - 52,089
     - 35,502
   * - top-p4
     - 025e80b
     - dms_top
     - global route (stopped in its second round of overflow removal)
     - -183.3 ps
     - -930 ps
     - -461.4 ps
     - 1,264 after 25 passes
     - n/a
     - n/a
     - n/a
   * - top-p5
     - 025e80b
     - dms_top
     - placed; global route stopped after five passes
     - -4.2 ps
     - -6 ps
     - +6.9 ps (ideal)
     - 5,979 after 5 passes
     - n/a
     - 52,188
     - 35,756
   * - top-p6
     - 025e80b
     - dms_top
     - placed
     - +1.0 ps
     - 0
     - +8.5 ps (ideal)
     - n/a
     - n/a
     - 52,155
     - 35,553
   * - top-p6
     - 025e80b
     - dms_top
     - global route
     - -159.1 ps
     - -601 ps
     - -399.5 ps
     - 0
     - n/a
     - 52,848
     - 37,516
   * - top-p6
     - 025e80b
     - dms_top
     - routed, GDS, sign-off (all modes, recorded), before ECO: open on slack, clocks, electrical, IR
     - -1,336 ps (high SS)
     - -197,800 ps
     - -287.4 ps (shift SS)
     - 0
     - 0
     - n/a
     - 37,496
   * - top-p7
     - d12ff13
     - dms_top
     - placed
     - +0.2 ps
     - 0
     - n/a
     - n/a
     - n/a
     - 52,006
     - 34,849
   * - top-p7
     - d12ff13
     - dms_top
     - global route (two corners in one session; -89 ps at SS alone before the trial route)
     - -321.2 ps
     - -4,488 ps
     - -395.3 ps
     - 0
     - n/a
     - 52,742
     - 37,047
   * - top-p7
     - d12ff13
     - dms_top
     - routed, GDS, sign-off (all modes, recorded), before ECO: open on slack, clocks, electrical
     - -52.8 ps (high SS)
     - -665 ps
     - -298.8 ps (shift SS)
     - 0
     - 0
     - n/a
     - 37,047
   * - top-p7
     - d12ff13
     - dms_top
     - ECO stage routed (no violations), GDS; not signed off: its new global route detoured high-fanout nets
     - -2,169.6 ps (high SS, flow extraction)
     - -216,378 ps
     - n/a
     - 0
     - 0
     - n/a
     - 39,093
   * - top-p7
     - d12ff13
     - dms_top
     - ECO stage, second form (flow of commit 39d2f93): routed (no violations), GDS, sign-off (all modes, recorded): open on slack, clocks, electrical
     - -159.4 ps (high SS)
     - -1,607 ps
     - -297.7 ps (shift SS)
     - n/a (no new global route)
     - 0
     - n/a
     - 39,070
   * - top-p7
     - d12ff13
     - dms_top
     - second ECO pass on the routed ECO result (steps of commit 39d2f93, run by hand): rounds done, detailed routing of the touched nets stopped at DRT-1231 in its third pass; no result
     - -0.7 ps (high SS, the rounds' own timing)
     - n/a
     - n/a
     - n/a
     - 488 after the second pass
     - n/a
     - n/a
   * - tap-r5
     - 418e908 (flow of commit 74e745d)
     - dms_tap
     - routed, ECO stage, GDS, views, sign-off (all modes, recorded): SIGNOFF PASS
     - +10.4 ps
     - 0
     - +0.7 ps
     - 0
     - 0
     - 5,295.4
     - 33,991
   * - top-p8
     - 725e9f8 (flow of commit 156dcad)
     - dms_top
     - global route (three earlier trials stopped in overflow removal, causes in dms_top_route.rst); detailed routing not run
     - -123.7 ps
     - -2,039 ps
     - -434.3 ps (before hold repair)
     - 0
     - n/a
     - n/a
     - n/a
   * - top-p8
     - 725e9f8 (flow of commit 156dcad)
     - dms_top
     - routed (0 violations, 63.5 min on 8 threads), GDS, sign-off before the ECO stage: open on slack, clocks, electrical; crossings passes with the entry of commit 7b53e8c
     - -29.4 ps (high SS, sign-off)
     - -279 ps
     - -346.6 ps (shift SS, sign-off)
     - 0
     - 0
     - 55,574
     - 37,291
   * - top-p8
     - 725e9f8 (flow of commit 156dcad)
     - dms_top
     - ECO rounds (7,350 hold buffers); ECO detailed route stopped in its fourth pass, and a second try's global route of the touched nets stopped in overflow removal
     - +3.5 ps (high SS, the rounds' own timing)
     - n/a
     - -9.8 ps (the rounds' own timing)
     - n/a
     - 22,668 (stopped)
     - 56,327
     - 44,682
   * - top-p9
     - 725e9f8 (flow of commit ed14976)
     - dms_top
     - global-route repair steps (7,872 cells added); the global route of the whole design after them did not converge (2,171 overflowed cells after 20 passes in the seam store channels) and was stopped; not routed
     - -0.6 ps (high SS, placement parasitics, after the last repair step)
     - 0
     - +15.0 ps (high SS), +10.0 ps (shift, FF and SS), the steps' own timing
     - 2,171 (stopped)
     - n/a
     - 56,481
     - 45,256

   * - top-p9b
     - 725e9f8 (flow of commit ed14976 with a seam store leaf padding, not kept)
     - dms_top
     - the same placement; tree and flow's global route again, repair steps (7,849 cells added); the global route after them read 1,719 overflowed cells after 20 passes and 19,551 after 25 and was stopped; not routed
     - -0.8 ps (high SS, placement parasitics, after the last repair step)
     - 0
     - +15.0 ps (high SS), +10.0 ps (shift, FF and SS), the steps' own timing
     - 19,551 (stopped)
     - n/a
     - n/a
     - n/a
   * - top-p9c
     - 725e9f8 (flow of commit 21bce50 at TOP_GRT_HOLD_MARGIN=0, on the flow's global route of top-p9b)
     - dms_top
     - repair steps at no hold margin, the design step left out (5,280 cells added); the global route after them held about 130 overflowed cells, all in one band of the channel between taps 1 and 2, and was stopped after 30 passes; not routed
     - +8.6 ps (high SS, placement parasitics, after the last repair step)
     - 0
     - +9.4 ps (high SS), 0.0 ps (shift, FF and SS), the steps' own timing
     - 138 (stopped)
     - n/a
     - n/a
     - n/a
   * - top-p9d
     - 725e9f8 (trial: top-p9c's steps, last route at 0.2 on M4 and 0.1 above)
     - dms_top
     - global route with no overflow after 10 passes; routed (41.4 min on 8 threads, 0 violations); ECO rounds ran dry at 8 ps and their route stopped by hand
     - -36.0 ps (shift SS, routed, one mode and corner a session)
     - n/a
     - -30.6 ps (shift FF, 465 endpoints)
     - 0
     - 0
     - n/a
     - n/a
   * - top-p10
     - 725e9f8 (flow of commit 25c344a)
     - dms_top
     - the placement of top-p9; tree, flow's global route and repair steps at no margin (5,345 cells); last route with the clock spacing rules released, ended congested; routed (51.6 min on 8 threads); not kept
     - -4,531.5 ps (high SS, routed, detoured nets)
     - -43,040 ps
     - -220.8 ps (shift FF, 899 endpoints)
     - 188
     - 8
     - n/a
     - 42,729
   * - top-p10b
     - 725e9f8 (flow of commit 87cf78f)
     - dms_top
     - top-p10's repair steps, last route with no reserve above M4: no overflow after 30 passes; detailed route at 10 violations after 42 passes (1 h 55 min on 8 threads), stopped when the session ended
     - -39.1 ps (high SS, global-route parasitics)
     - n/a
     - -112.9 ps (high SS, global-route parasitics)
     - 0
     - 10 (stopped)
     - n/a
     - 42,729
   * - tap-r6
     - 418e908 (flow of commit 5725b1a, the partition's flow as in run tap-r5)
     - dms_tap
     - run tap-r5 rebuilt from a clean build folder on a new machine: routed, ECO stage, GDS, views, sign-off (all modes): SIGNOFF PASS, every recorded figure equal to run tap-r5's
     - +10.4 ps
     - 0
     - +0.7 ps
     - 0
     - 0
     - 5,295.4
     - 33,991
   * - top-p11a
     - 725e9f8 (flow of commit 5725b1a)
     - dms_top
     - trial on the partition's clock-tree views: seam fences spread, tree, flow's global route (no overflow), repair steps at no hold margin (5,121 cells), last route with no overflow; detailed route at 78 violations after five passes, stopped to free memory
     - -56.8 ps (high SS, global-route parasitics)
     - -167 ps
     - -14.4 ps (high SS, global-route parasitics)
     - 0
     - 78 (stopped)
     - n/a
     - n/a
   * - top-p11b
     - 725e9f8 (flow of commit 5725b1a)
     - dms_top
     - as trial top-p11a with the repair steps at a hold margin of 10 ps (7,715 cells); last route with no overflow; not routed
     - -26.2 ps (high SS, global-route parasitics)
     - -51 ps
     - +6.7 ps (high SS, global-route parasitics)
     - 0
     - n/a
     - n/a
     - n/a
   * - top-p11
     - 725e9f8 (flow of commit 5725b1a)
     - dms_top
     - seam fences spread, tree, flow's global route, repair steps at no hold margin (4,774 cells), last route with no overflow, detailed route with no violation after 8 passes (54.6 min on 8 threads), GDS, sign-off (OPEN: slack, clocks, electrical)
     - -36.5 ps (high SS, sign-off)
     - n/a
     - -35.6 ps (shift FF, sign-off, 694 endpoints)
     - 0
     - 0
     - 56,174.0
     - 42,081
   * - top-p11e
     - 725e9f8 (flow of commit 93b02b8)
     - dms_top
     - ECO stage on run top-p11 with the steps leaves and slew (43,333 cells); route at 297 violations after two passes, stopped at a DRT-1231 restart to free memory
     - +11.5 ps (high SS, the rounds' own timing)
     - n/a
     - +2.0 ps (the rounds' own timing)
     - n/a
     - 297 (stopped)
     - 56,300.6
     - 43,333
   * - top-p11f
     - 725e9f8 (flow of commit 4fe77de)
     - dms_top
     - as top-p11e with the partition's earliest output arrivals in the hold rounds; route restarted on DRT-1231 and DRT-0206, then 0 violations, mend, GDS, sign-off (FAIL: 2 open nets; slack and electrical open)
     - -22.6 ps (high SS, sign-off, 6 endpoints)
     - n/a
     - -11.2 ps (FF, sign-off, 2 endpoints)
     - 0
     - 0 (2 nets open in sign-off)
     - 56,329.4
     - 43,615
   * - top-p11g
     - 725e9f8 (flow of commit 2f91099)
     - dms_top
     - step release on top-p11f's mend database for its three open or partial nets, route (0 violations), mend, GDS; sign-off OPEN (27 pass; slack and electrical open); hand-off copy
     - -22.7 ps (high SS, sign-off, 6 endpoints)
     - n/a
     - -11.0 ps (FF, sign-off, 2 endpoints)
     - 0
     - 0
     - 56,329.4
     - 43,615
   * - top-p12t
     - 725e9f8 (flow of commit 14f9bf7)
     - dms_top
     - trial: the tree stage's clock steps up to its clock summary on run top-p11's tree database, in a session of their own; clk_core's top sinks 539.8 to 625.1 ps at SS on placement parasitics (542.4 to 700.6 before the trimming)
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
   * - top-p12
     - 725e9f8 (flow of commit 14f9bf7)
     - dms_top
     - run top-p11's placement, tree with the trimming of trial top-p12t, flow's global route, repair steps at no hold margin (4,440 cells), last route with no overflow; detailed route in run top-p12e
     - +9.1 ps (high SS, global-route parasitics)
     - 0 ps
     - +14.7 ps (high SS, global-route parasitics)
     - 0
     - n/a
     - n/a
     - n/a
   * - top-p12e
     - 725e9f8 (flow of commit 4b27b0d)
     - dms_top
     - detailed route of top-p12 (no violation), ECO stage's default steps (1,423 hold buffers, setup repair from -148.0 ps), route restarted twice, GDS; sign-off FAIL (slack and electrical open; routing, LVS and parasitics on 2 open nets; mutants on the bench model's header); clk_core 454.8 to 652.3 ps
     - -90.7 ps (high SS, sign-off, 19 endpoints)
     - -760.1 ps
     - -14.0 ps (FF shift, sign-off, 3 endpoints)
     - 0
     - 0
     - 56,295.8
     - 43,277
   * - top-p12f
     - 725e9f8 (recipe not committed)
     - dms_top
     - trial: second ECO pass on top-p12e's routed layout and extraction (SRAM input nets split first, 55 hold buffers, 455 nets routed again, no violation), GDS; sign-off stopped after timing, routing and LVS (18 open nets); dropped
     - -134.1 ps (high SS, sign-off, 55 endpoints)
     - -2,472 ps
     - -0.7 ps (SS shift, sign-off)
     - 0
     - 0
     - n/a
     - n/a
   * - top-p13t
     - 725e9f8 (script not committed)
     - dms_top
     - trial: top-p11's global-route stage from its first step, with the 131 SRAM input nets that also feed logic split first; hold steps 2,028 and 2,725 cells; last route with no overflow; not taken
     - -26.9 ps (high SS, global-route parasitics)
     - -27.7 ps
     - +13.3 ps (high SS, global-route parasitics)
     - 0
     - n/a
     - n/a
     - n/a
   * - top-p13e
     - 725e9f8 (script not committed)
     - dms_top
     - trial: top-p11's global-route stage from its first step, with the partition's earliest output arrivals in the hold steps; hold steps 2,234 and 2,725 cells; last route with no overflow; not taken before a routed run
     - -3.8 ps (high SS, global-route parasitics)
     - -8.7 ps
     - +0.8 ps (high SS, global-route parasitics)
     - 0
     - n/a
     - n/a
     - n/a
   * - top-p11v
     - 725e9f8 (flow of commit 14bab6a)
     - dms_top
     - threshold-voltage swap stage (make top-vt) on top-p11g's finished layout, 303 swaps, no wire changed, finishing and GDS; sign-off FAIL (27 pass; slack open; electrical passes, failed on its stale pending row)
     - -8.7 ps (high SS, sign-off, 5 endpoints at m_axis_tready)
     - n/a
     - -0.4 ps (FF shift, sign-off, 1 endpoint)
     - 0
     - 0
     - 56,329.4
     - 43,615
   * - top-p11w
     - 725e9f8 (flow of commit a12e9fc)
     - dms_top
     - swap stage with the parasitics read before the SDC, registers kept, 57 swaps; sign-off --only parasitics,slack,electrical (electrical passes, hold open)
     - +5.7 ps (high SS, sign-off)
     - 0 ps
     - -6.6 ps (FF shift, sign-off, 1 endpoint)
     - 0
     - 0
     - 56,329.4
     - 43,615
   * - top-p11x
     - 725e9f8 (flow of commit d7bf3b7)
     - dms_top
     - swap stage whose hold pass may make a launching register slower, 302 swaps; hand-off copy; sign-off PASS (29 pass)
     - +5.7 ps (high SS, sign-off)
     - 0 ps
     - +1.5 ps (FF, sign-off)
     - 0
     - 0
     - 56,329.4
     - 43,615
   * - tap-r7
     - 725e9f8 (commit a5c46af)
     - dms_tap
     - clean checkout in an empty build folder, make tap-handoff (1 h 59 min); Liberty views equal to tap-r6's, netlist equal but for names that carry the checkout's path
     - as tap-r6
     - as tap-r6
     - as tap-r6
     - 0
     - 0
     - as tap-r6
     - as tap-r6
   * - top-p14
     - 725e9f8 (commit a5c46af)
     - dms_top
     - clean checkout, make top-final on tap-r7's views (1 h 25 min after tap-r7); final DEF and netlist equal to top-p11's; ECO and swap stages not run
     - as top-p11
     - as top-p11
     - as top-p11
     - 0
     - 0
     - as top-p11
     - as top-p11
   * - top-p15
     - 725e9f8 (flow of commit 2c45a49)
     - dms_top
     - make top-flat on top-p11x's layout: 12 clock buffers swapped on flat timing (shift-mode clk_tap chains, two SRAM clock buffers); hand-off copy; sign-off PASS (29 pass); flat hold -1.7 ps (against -7.7), flat setup -8.4 ps
     - +5.7 ps (high SS, sign-off)
     - 0 ps
     - +3.0 ps (FF, sign-off)
     - 0
     - 0
     - 56,329.4
     - 43,615
   * - top-p16
     - 725e9f8 (flow of commit 2c45a49)
     - dms_top
     - clean checkout (top-p14 onwards): make signoff through the ECO, vt and flat stages; ECO route restarted three times by step mend; sign-off PASS (29 pass), partition tap-r7 sign-off PASS (27 pass)
     - +5.38 ps (high SS, sign-off)
     - 0 ps
     - +3.00 ps (FF, sign-off)
     - 0
     - 0
     - not counted
     - not counted
   * - tap-r8
     - 725e9f8 (commit 6a002ad)
     - dms_tap
     - empty build folder on a new machine, make tap-handoff (2 h 0 min); sign-off PASS (28 pass, lock included), its record check finding every figure equal to tap-r6's
     - +10.4 ps (high SS, sign-off)
     - 0 ps
     - +0.7 ps (FF, sign-off)
     - 0
     - 0
     - as tap-r6
     - as tap-r6
   * - top-p17
     - 6a002ad
     - dms_top
     - make top-handoff on tap-r8's views: placed, tree built; the flow's global route stopped at GRT-0116 (99 overflowed gcells, 51 minutes); again from the tree with commit 598f96b: first global route congested as allowed (99 gcells), setup -1,973.7 ps on its parasitics; stopped by the session's end in the flow's steps after it
     - +0.4 ps (placement estimate)
     - 0 ps
     - not timed
     - 99
     - not routed
     - not counted
     - 32,814 synthesized
   * - top-p18
     - 6a002ad
     - dms_top
     - top-p17 again from its tree with commits 7df7473 and 8a141b0: global route and repair steps with no overflow (678,708 um), detailed route at 16 to 21 violations after 25 iterations when the session ended
     - -36.6 ps (last global route)
     - not read
     - +7.7 ps (last global route)
     - 0
     - not finished
     - not counted
     - 32,814 synthesized
   * - tap-r9
     - a8f9143
     - dms_tap
     - empty build folder on a new machine, make tap-handoff beside the top; ECO route again after DRT-1231 (commit 955f7ad); sign-off PASS (27 checks), release bars PASS (28 checks, commit 8ba88ab)
     - +12.4 ps
     - 0
     - +4.8 ps
     - 0
     - 0
     - 5,245
     - 33,236
   * - top-p19
     - 8019bcc
     - dms_top
     - placed, tree and routes on views of tap-r9's tree (commit ddb90aa): last global route with no overflow (652,073 um); detailed route stopped in its second iteration (20,584 violations after the first) when the RTL changed again
     - -95.0 ps (last global route)
     - -532 ps
     - -0.7 ps (last global route)
     - 0
     - not finished
     - not counted
     - 32,110 synthesized
   * - top-p20
     - 69eb09b
     - dms_top
     - as top-p19 on the new RTL: last global route with no overflow (668,486 um); detailed route resumed from the stamps on the same build folder, 4 violations in iteration 53 of 64 and still running at the landing (20,757 after the first)
     - -22.4 ps (last global route)
     - -200 ps
     - +0.9 ps (last global route)
     - 0
     - not finished
     - not counted
     - 32,214 synthesized
   * - top-p21
     - 69eb09b
     - dms_top
     - top-p20's build folder and stamps (commits 1afd59d to fc65f7e): detailed route again on 14 threads, stopped after 30 passes with 7 violations at the partitions' edges, the same counts as top-p20; ECO rounds (setup +10.2 ps, hold +0.9 ps on their own parasitics), step route with 4 violations left on 2 nets; step mend stopped with the work and the build folder was lost, so no routed layout
     - +10.2 ps (ECO rounds)
     - not read
     - +0.9 ps (ECO rounds)
     - not read
     - 4 router violations after the ECO step route
     - not counted
     - 32,214 synthesized
   * - tap-r10
     - a8f9143
     - dms_tap
     - tap-r9 again in an empty build folder on a new machine beside the top (make tap-cts, make tap-handoff): the same placement, routes, DRT-1231 in the ECO route and cell count; check-util-tap (57.9%), check-scan-tap and check-floorplan-tap pass
     - +12.4 ps (ECO stage's final report)
     - 0
     - +5.0 ps (ECO stage's final report)
     - 0
     - 0
     - 5,245
     - 33,236
   * - top-p22
     - 69eb09b
     - dms_top
     - empty build folder on a new machine beside tap-r10: placement, tree and repair steps as top-p20; last global route with no room on M2 and M5 to M7 at the partitions' east and west edges (commit 16c5377), no overflow (668,806 um); detailed route stopped after iterations 0 to 12 (commit c3b1e36, 2 h 19 min) with 17 violations, none of them the M6 shorts of top-p20 and top-p21; its final stage was stopped with its machine, and no later stage ran
     - -35.0 ps (last global route)
     - -508 ps
     - +0.9 ps (last global route)
     - 0
     - 17 router violations after the detailed route
     - not counted
     - 32,214 synthesized
   * - tap-r11
     - a8f9143
     - dms_tap
     - tap-r9 again in an empty build folder on a new machine beside top-p23 (make tap-place, make tap-cts, make tap-handoff), stages timed: the same routes, DRT-1231 in the ECO route and cell count; signoff run at commit 9d63d09: SIGNOFF PASS, 28 checks
     - +12.4 ps (sign-off)
     - 0
     - +4.8 ps (sign-off)
     - 0
     - 0
     - 5,245
     - 33,236
   * - top-p23
     - 69eb09b
     - dms_top
     - empty build folder on a new machine of 15 cores beside tap-r11, stages timed: placement, tree, repair steps and detailed route as top-p22 (17 violations after iteration 12, 2 h 04 min on 14 threads); final stage; ECO rounds (176 and 557 hold buffers at FF in high and shift mode, setup +10.0 ps in their own timing, 45,511 cells); ECO step route stopped at DRT-1231 on _10713_, started again and ended after 12 passes with 2 violations and one net without wires; step mend stopped at the landing in its first iteration, no finished layout
     - -35.0 ps (last global route)
     - -508 ps
     - +0.9 ps (last global route)
     - 0
     - 17 router violations after the detailed route
     - not counted
     - 32,214 synthesized
   * - tap-r12
     - a8f9143
     - dms_tap
     - make signoff in a clean checkout of commit 0000f1e (the flow's make with -j1) from an empty build folder, beside top-p24: tap-r11's routes, DRT-1231 in the ECO route and figures; the ECO stage's fill, copy, finishing and GDS ran in order; its first sign-off (2 cores) was stopped in mutants by the working period's end; make signoff at commit d53f285 on the same build folder ran it again: SIGNOFF PASS, 28 checks
     - +12.4 ps (sign-off)
     - 0
     - +4.8 ps (sign-off)
     - 0
     - 0
     - 5,245
     - 33,236
   * - top-p24
     - 69eb09b
     - dms_top
     - make signoff as tap-r12: placement, tree, repair steps, detailed route (17 violations after iteration 12, 2 h 16 min on 14 threads) and ECO rounds as top-p23 (45,511 cells); ECO step route stopped at DRT-1231 on _10713_ as in top-p23; make signoff at commit d53f285 on the same build folder: ECO step route 2 violations and one net without wires after 12 passes, step mend 1 violation (M3 spacing of u_seam_match_0.left_line[7] to u_tap0 at its north edge) after its last pass, so the ECO stage failed and no top sign-off ran; make signoff exit status 2
     - -35.0 ps (last global route)
     - -508 ps
     - +0.9 ps (last global route)
     - 0
     - 17 router violations after the detailed route
     - not counted
     - 32,214 synthesized
   * - top-p24m
     - 69eb09b
     - dms_top
     - ECO stage of commit 137d1e6 (step mend releases the nets near each violation) on top-p24's routed layout, make top-eco in the same build folder: rounds, keep and route as top-p24; step mend's first round released 78 nets within 1 um of the violations and the net without wires, 0 violations after 6 passes; fill, finishing and GDS written; timing not read, vt and flat stages, hand-off and sign-off not run
     - -35.0 ps (last global route)
     - -508 ps
     - +0.9 ps (last global route)
     - 0
     - 0 router violations after step mend
     - not counted
     - 32,214 synthesized

Records: the partition's size against its FIFO depth (synthesis_counts.rst),
the placement of the partition (dms_tap_placement.rst) and of the top
(dms_top_placement.rst), the partition's clock tree, routing and first sign-off
(dms_tap_route.rst), the top's clock tree and global routing
(dms_top_clock.rst), the top's floorplan, tree and routing fixes of runs
top-p4 to top-p9 (dms_top_route.rst), the stream port's leaf gates against
enable muxes on run top-p8 (dms_top_enable_compare.rst), the testbench
runs that found the tap-reset faults (bench_tap_reset.rst), and those on the
partition's surviving mutants and on overflow in consecutive lines
(bench_mutants.rst).
