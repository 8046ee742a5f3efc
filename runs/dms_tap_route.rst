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
