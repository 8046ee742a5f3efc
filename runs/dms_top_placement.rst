Top placement at 1.0 GHz
========================

The top level was placed with the flow of flow/dms_top (``make top-place``) on
4 threads: synthesis with the partition as a macro, floorplan derived from the
partition's outline, SRAM pairs and keep-outs, power grid, global placement
with fences for the seam channels, clock root, register file and output band,
scan stitching, timing repair and detailed placement. The partition's views
came from its placed database of run tap-p3 (no clock tree), written by
flow/dms_top/abstract.tcl one corner per session, so the top's slack at the
partition's pins is an estimate.

Run top-p2 (RTL of commit 418e908) meets the placed target with -14.4 ps at SS.
Its nine failing endpoints are all in seam matching, where the per-colour sum
is compared with its threshold in one cycle::

    Startpoint: u_seam_match_0.color[1]   Endpoint: u_seam_match_0.low_result[13]
    clock clk_hi (the merged flow mode times clk_core as clk_hi before the tree)
      required 929.2   arrival 943.6   slack -14.4

The step is computed once a frame and has 132 cycles to finish, so a pipeline
stage in that compare costs nothing. It is left for the next RTL change.

.. list-table::
   :header-rows: 1

   * - Item
     - Run top-p1
     - Run top-p2
   * - WNS at SS (ideal clocks)
     - +8.4 ps
     - -14.4 ps
   * - TNS
     - 0
     - -48 ps
   * - Hold at FF (ideal clocks)
     - +11.3 ps
     - +10.3 ps
   * - Placed cells of the top
     - 33,811
     - 35,258
   * - Area with partitions and SRAMs (um2)
     - 51,716
     - 51,764
   * - SLVT share
     - 4.2%
     - 4.1%

The die is 347.5 x 198.7 um (1.75:1), derived from the partition's outline, a
little larger than the plan's 338 x 193 um. The gaps between SRAM groups are
7.8 um and have no rows, because placement blockages there counted against
every fence in global placement (GPL-0301). Seam matching did not fit the 10 um
partition channels (about 860 um2 a seam against 400 planned) and sits in a
12.4 um strip between the partitions and the SRAMs; the channels keep the seam
stores and crossbar state at 34 to 39% fill. The top's 8,665 scan flops do not
fit eight chains of 1,000 flops, so its chains hold up to 1,290.
