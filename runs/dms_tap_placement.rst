Partition placement at 1.0 GHz
===============================

The partition was placed with the flow of flow/dms_tap (``make tap-place``:
synthesis at SS, scan flop swap, floorplan at 58% utilization and 1:1.5, power
grid, global placement, eight scan chains stitched by location, timing repair,
detailed placement) on 4 threads. Timing is read at SS with 5% derates, 3%
setup uncertainty, scan flops and clock gates in, ideal clocks and placement
parasitics.

Run tap-p3 (FIFO depth 14, RTL of commit b3947f3)
missed by 4.4 ps. Every one of the 663 endpoints within 40 ps of failing started
at the static strap ``cfg_reverse``, which the window, read buffer, line buffer
and output unit all read and which had only the 350 ps of its input budget
left for a fan-out of several hundred loads::

    Startpoint: cfg_reverse (input port clocked by clk_core)
    Endpoint: u_window.columns[286]$_DFF_P_
      350.0  input external delay
      504.5  _28077_/Y (CKINVDCx8)        after 5 buffers
      787.9  place3279/Y (BUFx2_L)        fanout 32, slew 160 ps
      951.1  u_window.columns[286]/D      required 946.7   slack -4.4

The strap was given a register of its own inside ``dms_tap`` (commit 2165dd2),
so its fan-out tree has the whole cycle. Run tap-r2 (commit 418e908, which also
holds the packer and seam fixes) then met every clk_core path. Its worst path
in the flow's own mode is ``scan_en`` to the SE pins of the link port registers
(-2.6 ps), a path that exists only in the flow's merged mode, because every
sign-off mode holds ``scan_en`` constant.

.. list-table::
   :header-rows: 1

   * - Run
     - Worst clk_core slack
     - WNS (flow mode)
     - TNS
     - Cells
     - Cell area (um2)
     - Utilization
   * - tap-p3
     - -4.4 ps
     - -4.4 ps
     - -20 ps
     - 30,023
     - 4,717
     - 56.6%
   * - tap-r2
     - +9.2 ps
     - -2.6 ps
     - -38 ps
     - 30,350
     - 4,767
     - 56.9%

Cells of run tap-r2 by threshold voltage: LVT 28.0%, RVT 65.7%, SLVT 6.4%. The
chains hold 857, 857, 857, 857, 857 and 854 clk_core flops and 765 and 764
clk_tap flops (``make check-floorplan-tap``). Hold before the clock tree reads
-2.3 ps and is not meaningful with ideal clocks.

The picture runs/dms_tap_placed.png is the placed partition of run tap-p3.
