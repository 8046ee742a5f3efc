Partition clock tree, routing and first sign-off
================================================

Run tap-r3 took the partition from the placement of run tap-r2 (the same
netlist and the same placed database, 30,350 cells) through the clock tree,
global and detailed routing, finishing and GDS with ``make tap-final``, then
wrote its views and ran ``signoff run signoff/dms_tap.toml`` on the result.
The RTL of the partition is that of commit 418e908; commit 025e80b changed only
the top.

Clock tree
----------

The tree was built with clock wires estimated on M5 and the partition's own
register trees (flow/dms_tap/clock.tcl). The chains were then stitched again
by clock leaf, and setup and hold were repaired in flow/dms_tap/clocked.tcl::

    clock clk_core at slow: 5139 registers, insertion 265.8 ps mean (248.3 to 280.7), skew 32.4 ps
    clock clk_tap at slow: 1529 registers, insertion 217.5 ps mean (199.3 to 224.6), skew 25.3 ps
    worst slack max 2.53
    worst slack min 5.36

Routing
-------

Global routing had no overflow (M2 45.7%, M3 49.8%, M4 27.1% used) and left
+1.44 ps of setup and +6.04 ps of hold on its estimated parasitics. Detailed
routing on 6 threads, on gcells of twice the global router's size
(flow/dms_tap/route.tcl), ran to the router's own end::

    iteration          0      1      2      3    4    5    6
    violations    11,604  1,325  1,269     37    8    8    0

It took 55 minutes and 18.9 GB at its peak, which came in the last
iteration, where the router takes the remaining markers in wider workers. A
run of the previous session stopped after iteration 5 with 4 markers, all
M3 spacing to VSS at the via stacks of the grid, and rerouting only their nets
raised the count to 471. Letting the router finish is cheaper than either.

First sign-off
--------------

The finished layout (run tap-r3, 6_final of the variant base) was judged by
``signoff run signoff/dms_tap.toml`` in all three modes. Placement, grid,
structure, crossings, equivalence, parasitics, corners, routing, LVS and DRC
passed. The failures were:

.. list-table::
   :header-rows: 1

   * - Check
     - Figure
     - Cause
   * - electrical, slew in every mode and corner
     - 187 pins over 0.32 ns, worst 0.509 ns
     - scan-enable nets of up to 162 scan flops on one BUFx16f; placement
       estimated 0.26 ns, the extracted M1 to M3 wiring doubles it
   * - slack, setup high SS
     - -0.6 ps, 3 endpoints
     - ``rst_core_n`` to ``u_fifo.stat_hwm``
   * - slack, hold high and low FF
     - -4.0 ps, 2 endpoints
     - ``scan_in[6]`` to a scan input
   * - slack, hold shift SS, TT, FF
     - -29.8 ps at FF, 8 endpoints
     - the FIFO pointers' Gray registers to their synchronizers; in shift
       mode clk_scan drives both trees, so the crossing becomes a path of one
       clock, which the flow (with the two clocks asynchronous) never repaired
   * - bench, coverage, mutants, gatesim, power, ir
     - could not run
     - the bench is the top's, and its line buffers need the SRAM's macro
       entry in the partition's configuration too; added, and the bench then
       passed (5 of 5 items)

The worst shift-mode hold path, from sign-off's report::

    u_fifo.write_gray[3]$_SDFFE_PN0P_/CLK      0.1085  (clk_tap tree)
    u_fifo.u_sync_write_pointer.stage1[3]/D    0.1476  data arrival
    u_fifo.u_sync_write_pointer.stage1[3]/CLK  0.1624  (clk_core tree)
    required 0.1774, slack -0.0298 (VIOLATED)

The flow's own final report in its merged mode (``scan_en`` free) read
-63.5 ps of setup, all of it on ``scan_en`` paths to the SE pins of the
demosaic's registers, which no sign-off mode has.

ECO on the routed database
--------------------------

Run tap-r4 is the ECO of ``make tap-eco`` (flow/dms_tap/eco.tcl) on the routed
database of run tap-r3, in rounds of one mode each, every round followed by
legalization in a session of its own and a guide over the pins of each net
that lost its wires. The resizer times on its own estimates, which put the
worst scan-enable net at 0.26 ns, so the first round reads the extracted
parasitics and splits by hand the nets whose slew at a load is over 0.28 ns.

.. list-table::
   :header-rows: 1

   * - Round
     - Change
     - Nets routed again
   * - flow mode, slew
     - 5 nets (up to 162 loads, 0.51 ns) split into 24 groups, a BUFx4 each
     - 74
   * - shift mode, hold
     - 68 hold buffers, margin 8 ps
     - 915
   * - high mode, setup and hold
     - 3 cells resized, 78 hold buffers
     - 637
   * - detailed routing
     - iterations 0 to 3: 1,824, 435, 415 and 0 violations, 26 minutes
     -

A first attempt split every net above 32 loads with the resizer's fanout
repair (411 buffers in 235 nets). It cleared the slew but put buffers on the
fan-out of the registered ``cfg_reverse`` and other data nets, and high-mode
setup fell to -84 ps on 225 endpoints. The attempt was discarded for the
targeted split above.

Sign-off of run tap-r4 against run tap-r3:

.. list-table::
   :header-rows: 1

   * - Item
     - tap-r3
     - tap-r4
   * - Setup, worst mode and corner (high SS)
     - -0.6 ps
     - +12.0 ps
   * - Hold, worst (shift FF)
     - -29.8 ps
     - +4.0 ps
   * - Slew over 0.32 ns
     - 187 pins, 0.509 ns
     - none
   * - Open nets
     - 0
     - 2, then 0 after step ``reroute``
   * - Placed cells, utilization
     - 33,323, 62.5%
     - 33,493, 63.1%

The two open nets both end at pins A and B of cell ``_32080_``, on M1, and
the router reported no violation for them. The ECO's last rounds route that
cell's nets again (step ``reroute``, then the router's iterations 0 to 3 with
232, 195, 195 and 0 violations), after which sign-off's routing, parasitics and
LVS checks passed.

Sign-off of the partition also failed its mutants (70% and 65% caught),
because the partition's configuration ran only the workload test of the
top's bench. With all twelve runs, the same draw was caught at 93.3% and 85%.
The final run of ``signoff run signoff/dms_tap.toml`` on run tap-r4 gave::

    PASS  slack        45 of 45 items passed
    PASS  lvs          7 of 7 items passed
    PASS  mutants      2 of 2 items passed
    SIGNOFF PASS

with setup +12.2 ps (high, SS), hold +3.1 ps (shift, FF) and +7.5 ps (high,
FF), IR drop 0.46%, clock slew 26.5 ps at TT and 12.99 mW on the workload at
TT. The project's clock check (scripts/clock_report.tcl) read clk_core at 220.6
to 261.3 ps and clk_tap at 178.6 to 208.5 ps from the partition's ports at SS
in high mode, and passed at SS and FF in every mode.

The flow's final report in its merged mode reads -11.2 ps of setup after the
ECO, all of it on ``scan_en`` paths to SE pins that now pass one more buffer,
which no sign-off mode has. Utilization is 63.1% against the specification's
58%: the core was sized for 6% of growth after placement, and the clock tree,
hold repair and ECO added 10%. The next partition run sizes the core for that
growth, which moves its outline and therefore the top's floorplan.

Run tap-r5: the core sized for the routed cell area
---------------------------------------------------

Run tap-r4 ended at 5,255.9 um2 of cells in a 74.63 x 112.32 um core, 62.7%
against 58%. Its cells grew 1.046 times from the synthesized area (4,073.2 um2
without buffers, plus 486.1 um2 of scan swap) to the end of placement, and
another 1.102 times through the clock tree, hold repair and the ECO stage:

.. list-table::
   :header-rows: 1

   * - Cells of run tap-r4 after routing
     - Count
     - um2
   * - logic from synthesis, resized
     - 28,845
     - 4,635.8
   * - clock tree buffers
     - 642
     - 280.8
   * - the tree builder's dummy loads
     - 461
     - 57.6
   * - hold buffers
     - 1,987
     - 144.9
   * - port, placement and repair buffers, clones
     - 1,558
     - 137.4

The tree, dummy loads and hold buffers were kept as the flow builds them: no
group of them was found that the design does not need, and they were not
examined cell by cell.
The floorplan now sizes the core from the synthesized area times the measured
growth of 1.153 (flow/dms_tap/setup.tcl), which gives 77.76 x 116.64 um on the
site and row grid and a die of 79.92 x 118.80 um (9,494.5 um2). The check at
placement holds the placed figure to 58% divided by 1.102.

Run tap-r5 went through the same flow on that outline:

.. list-table::
   :header-rows: 1

   * - Stage
     - Result
   * - placement
     - 4,764.9 um2 of cells, 52.5% (check at placement: 52.6 +- 3, passes)
   * - clock tree and repair
     - setup +0.6 ps, hold +6.0 ps
   * - detailed routing, 6 threads
     - 75.6 minutes, peak 8.8 GB; 10,513 violations in the first pass, 0
       after the seventh
   * - ECO stage
     - repair rounds to +10.6 ps of setup and +8.0 ps of hold in their own
       timing; 0 violations after the two routes
   * - routed
     - 33,991 cells, 5,295.4 um2, 58.4% (``make check-util-tap`` passes)

``signoff run signoff/dms_tap.toml --record`` on that layout gave::

    PASS  slack        45 of 45 items passed
    PASS  goals        1 of 1 items passed
    SIGNOFF PASS dms_tap: 27 passed; not applicable: frozen, macros, antenna, rebuilt, levels, faults, record
    figures: ... die_area_um2=9494.5 core_area_um2=9069.9 cell_area_um2=5295.4 ... setup_slack_ns=0.010439 hold_slack_ns=0.000682

Setup is +10.4 ps and hold +0.7 ps at their worst corners and modes, and the
die is under its 9,500 um2 goal. The partition's timing model at SS now gives
clk_core 205.0 to 267.3 ps and clk_tap 164.4 to 198.5 ps inside the partition.

``signoff run signoff/dms_tap.toml --release`` on the same layout (commit
d0c6c66) passed the release bars too, with every check judged::

    SIGNOFF PASS dms_tap: 28 passed; not applicable: frozen, macros, antenna, rebuilt, levels, faults

The partition's hand-off views (``make views``) were written from this layout:
GDS, LEF, netlist, SPEF at SS, TT and FF, the SDC of each mode and a Liberty
model for each mode and corner, each in a session of its own.

Run tap-r9: the partition with the overflow marker repair
---------------------------------------------------------

Run tap-r9 lays out the partition of commit a8f9143, whose FIFO raises
``stat_seam_bad`` again when the framer reads an overflow's marker entry, in
an empty build folder on a new machine (``make tap-handoff``), beside the
top's placement and routes. Synthesis gave 30,593 cells (30,910 before the
change, the difference being the mapper's), and the detailed route ended
with 0 violations after its seventh iteration.

The ECO stage's first route stopped at::

    [ERROR DRT-1231] Pin u_fifo.port_data\[87\]$_DFF_P_/SE does not have access point

after the repair rounds had placed cells beside that scan flop. The route
step now releases every signal net of a cell that the router names, gives
each a guide over its pins and starts the router again, up to five times
(commit 955f7ad). The second attempt routed the flop's five nets again,
among them a leaf net of the clk_tap tree, and ended with 0 violations. The
same commit takes the step ``reroute``, which names a cell of run tap-r4's
layout, out of the chain. The whole hand-off took 2 h 22 min for the first
attempt and 1 h 7 min for the ECO stage again, on a machine that also ran the
top.

``signoff run signoff/dms_tap.toml -j 4 --record`` at commit 955f7ad gave::

    SIGNOFF PASS dms_tap: 27 passed; not applicable: frozen, macros, antenna, rebuilt, levels, faults, record
    figures: ... synth_cells=30593 die_area_um2=9481.7 core_area_um2=9057.3 cell_area_um2=5245.1 ...
             setup_slack_ns=0.012365 hold_slack_ns=0.004849

.. list-table::
   :header-rows: 1

   * - Figure
     - Runs tap-r6 to tap-r8
     - Run tap-r9
   * - Die
     - 79.92 x 118.80 um, 9,494.5 um2
     - 79.812 x 118.80 um, 9,481.7 um2
   * - Cells after the ECO stage
     - 33,991
     - 33,236 (58.4% of the core)
   * - Setup, hold
     - +10.4 ps, +0.7 ps
     - +12.4 ps (high, SS), +4.8 ps (shift, FF)
   * - Mutants, all and control
     - 93.3%, 90%
     - 93.3%, 90%
   * - Static IR drop
     - 0.83%
     - 0.87%

``make check-util-tap``, ``make check-scan-tap`` (8 chains, 6,668 flops,
128 bits through each) and ``make check-floorplan-tap`` pass on the
hand-off copy. ``signoff run signoff/dms_tap.toml --release -j 4`` on the
same hand-off copy at commit 8ba88ab (the partition's RTL, SDC and flow
unchanged since commit 955f7ad) took 46 minutes beside the top's detailed
route and gave::

    SIGNOFF PASS dms_tap: 28 passed; not applicable: frozen, macros, antenna, rebuilt, levels, faults

Run tap-r10: run tap-r9 again in an empty build folder
------------------------------------------------------

Run tap-r10 rebuilds the partition of commit a8f9143 with the flow of run
tap-r9 in an empty build folder on a new machine (``make tap-cts``, then
``make tap-handoff`` beside the top's run top-p22). It repeated run tap-r9:
the detailed route went 11,198, 1,309, 1,140, 23, 3, 3 and 0 violations
(1 h 37 min on 6 threads beside the top), the ECO stage's route stopped at
the same DRT-1231 at ``u_fifo.port_data[87]$_DFF_P_/SE`` and routed that
flop's nets again, and the result has 33,236 cells, setup +12.36 ps and
hold +4.95 ps in the ECO stage's final report. ``make check-util-tap``
(57.9% of the core after routing, against 58.0 +- 3), ``make
check-scan-tap`` (8 chains, 6,668 flops, 128 bits through each) and ``make
check-floorplan-tap`` pass on its hand-off copy.

``signoff run signoff/dms_tap.toml -j 1`` was started on run tap-r10's
hand-off copy beside the top's detailed route. Its checks lock, size,
structure, design, equiv, placement, lvs, grid, crossings, routing and
power had passed when the work stopped; the rest had not finished, so run
tap-r10 has no sign-off result of its own, and the partition's sign-off
stands on run tap-r9.

Run tap-r11: run tap-r9 again in an empty build folder, signed off
------------------------------------------------------------------

Run tap-r11 rebuilds the partition of commit a8f9143 with the flow of
commit 9d63d09 in an empty build folder on a new machine of 15 cores,
beside the top's run top-p23 (``make tap-place``, ``make tap-cts``, then
``make tap-handoff``). It repeated run tap-r9: the ECO stage's route
stopped at the same DRT-1231 at ``u_fifo.port_data[87]$_DFF_P_/SE`` and
routed that flop's five nets again, and the ECO stage's final report reads
setup +12.36 ps and hold +4.95 ps. The stages' times:

.. list-table::
   :header-rows: 1

   * - Stage
     - Time
   * - synthesis to placement
     - 9 min (22:22 to 22:31)
   * - tree
     - 2 min
   * - global route
     - 16 min
   * - detailed route, 6 threads, beside the top's global route, repair
       steps and detailed route (14 threads)
     - 1 h 41 min (22:49 to 00:30)
   * - final stage
     - 5 min
   * - ECO rounds
     - 5.5 min (00:35 to 00:41)
   * - ECO route, both attempts
     - 1 h 12 min (00:41 to 01:53)
   * - ECO stage's finishing and GDS, views of each corner
     - 8 min (to 02:01)

``signoff run signoff/dms_tap.toml -j 4 --out build/signoff/dms_tap`` at
commit 9d63d09 on its hand-off copy, beside the top's ECO stage, took 46
minutes and gave::

    SIGNOFF PASS dms_tap: 28 passed; not applicable: frozen, macros, antenna, rebuilt, levels, faults
    figures: ... synth_cells=30593 die_area_um2=9481.7 core_area_um2=9057.3 cell_area_um2=5245.1 ...
             setup_slack_ns=0.012365 hold_slack_ns=0.004849

The check ``record`` found every figure within its bound of runs/signoff.csv
(run tap-r9), so the record was not renewed.

Run tap-r12: ``make signoff`` from a clean checkout
---------------------------------------------------

Run tap-r12 is the partition as ``make signoff`` builds it in a clean
checkout of commit 0000f1e with an empty build folder on 15 cores, beside
the top's run top-p24. Commit 0000f1e passes ``-j1`` to the flow's own
make in both levels: under ``make signoff``'s ``-j 2`` that make had run
``do-5_3_fillcell`` and ``do-5_route`` of one call side by side, and the
copy of the ECO stage's ``5_3_fillcell.odb`` failed before the fill step
had written it. In run tap-r12 the ECO stage's fill step wrote
``5_3_fillcell.odb`` and the copy to ``5_route.odb`` followed it, and the
finishing, GDS, views and hand-off ran in order.

The partition's stages repeated run tap-r11: the ECO stage's route stopped
at DRT-1231 at ``u_fifo.port_data[87]$_DFF_P_/SE`` and routed that flop's
nets again, and the ECO stage's final report reads setup +12.36 ps and hold
+4.95 ps. The stages' times, from the files' times:

.. list-table::
   :header-rows: 1

   * - Stage
     - Time
   * - synthesis to placement
     - 12 min (10:44 to 10:56)
   * - tree
     - 2.5 min
   * - global route, after the top's placement
     - to 11:29
   * - detailed route, 6 threads, beside the top's global route, repair
       steps and detailed route (14 threads)
     - 1 h 54 min (11:29 to 13:23)
   * - final stage
     - 6 min
   * - ECO rounds
     - 7 min (13:29 to 13:36)
   * - ECO route, both attempts
     - 1 h 10 min (13:36 to 14:46)
   * - ECO stage's fill, finishing and GDS, views of each corner, hand-off
     - 6 min (to 14:52)

``signoff run signoff/dms_tap.toml -j 2 --out build/signoff/dms_tap``,
started by ``make signoff`` at 14:52 beside the top's final and ECO
stages, passed the 25 groups that had ended by 16:30 (drc ended after
5,540 s) and was in its mutants check at that working period's end, which
stopped it.

``make signoff`` in the same checkout, brought to commit d53f285 (records
and README only after commit 0000f1e), with the same build folder and the
checkout's files dated before it, went on from the stamps at 17:13: the
partition's stages were all up to date, and its sign-off ran again from the
start on 2 cores beside the top's ECO stage, from 17:13 to 19:01 (mutants
ended after 6,495 s)::

    SIGNOFF PASS dms_tap: 28 passed; not applicable: frozen, macros, antenna, rebuilt, levels, faults
    figures: ... setup_slack_ns=0.012365 hold_slack_ns=0.004849 timed_endpoints=40767 ...

so run tap-r12, as ``make signoff`` builds it, is signed off, with its
``record`` check passing against the recorded figures. The own checks of
the partition in the same command passed (``four_state_reset``, scan shift
of 8 chains and 6,668 flops, utilization, SLVT share 6.4% of 33,236 cells,
clock reports in high and low mode at SS).
