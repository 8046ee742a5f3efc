Top routing
===========

Runs top-p4 to top-p6 placed the top with the RTL of commit 025e80b and the
routed partition of run tap-r4, and worked global routing down to a state fit
for detailed routing. Each run changed the floorplan or the clock tree for a
cause read from the previous run's congestion report or timing paths. Trial
global routes of a placed database stopped after five overflow passes, which
is enough to compare floorplans.

Register file
-------------

In run top-p3, 85% of the overflow after 25 passes lay in the west 100 um of
the die, north of the partitions. The register file sat there with the
staged and snapshot registers of all four taps, so 648 configuration wires
left one corner, and over the SRAMs of tap 0 only M5 and M7 run north to
south. Run top-p4 puts each tap's configuration registers in a fence at the
foot of the north band over its own SRAM group (review row 18).

The first placement failed its region check::

    [WARNING DPL-0008] Region placement check failed (25).
    [ERROR DPL-0033] detailed placement checks failed.

The fences' east edges lay between sites, and the legalizer put 25 cells
across them. Region boxes now shrink to whole sites and rows.

Constraints
-----------

Timing of the top-p4 tree at FF showed two faults in the top's constraints.

A tap clock reaches no register of the top's own, so the mean clock arrival
that the port budgets count from has no register to average and falls back to
the ideal edge. The link inputs then read -300 ps of hold against partitions
whose clock comes 450 ps after the port. The link registers sit in the
partition, and its view counts its own tree from its clock pin, so the link
budgets now count from ``u_tapK/clk_tap``. The worst link hold became
-4.4 ps.

In high and low modes ``scan_en`` is held low, but the partition views keep
their scan pins' checks whatever ``scan_en`` holds. Scan inputs were timed into
clk_tap and clk_hi registers against a clk_core budget (-830 ps of setup).
constraints/dms_top_functional.sdc makes the scan ports false paths in the
functional modes, with its reason.

Floorplan
---------

Global routing of run top-p4 removed overflow for 25 passes and then started
over with the trees' double spacing released. Three places kept it:

- the top of the middle channel, where the clock root's fence took 10 um and
  the seam stores' inputs came down from the strip above;
- the strip between the core's west edge and tap 0's SRAMs, and the capture
  channel beside it, where the register file's logic and the AXI4-Lite port
  buffers had been pushed by the fences and could leave only on M5 and M7;
- one row of the north band where the output packer's gated trunks crossed.

Run top-p6 widened the channels to 12 um, removed the rows beside the outer
SRAM groups, stopped the register file's and the packer's fences 2.7 um short
of their pins and gave the clock root the top 6 um of the middle channel.
Run top-p5 had the same changes without the free port rows.

.. list-table:: Trial global route of the placed top, five passes
   :header-rows: 1

   * - Run
     - Overflow
     - Vertical
     - Placed WNS
     - Utilization
   * - top-p4
     - 7,244
     - 2,550
     - -21.4 ps
     - 76.4%
   * - top-p5
     - 3,258
     - 652
     - -4.2 ps
     - 74.0%
   * - top-p6
     - 3,550
     - 122
     - +1.0 ps
     - 74.0%

The overflow that remains after five passes lies over the partitions, where
single scan and clock nets that join the channels are first routed straight
across; later passes take them round through the strip and the south margin.

Clock tree
----------

On the tree of run top-p6 the worst setup path ran from a clk_cfg register
into seam matching and missed by 217 ps. clk_cfg reached its registers at
934 ps against the 715 ps target, because the divider's x1 flop and x1
inverter took 296 ps at SS, with slews of 159 and 223 ps::

    u_clock_root.divider$_SDFF_PP0_/QN (SDFHx1_ASAP7_75t_L)   143.5
    _44862_/Y (INVx1_ASAP7_75t_R)                              152.7

With SDFHx4 and INVx4 the register's clock came 194 ps earlier and the path
read -23.6 ps. The tree stage now upsizes both, moves registers that the tree
builder hung on branch nets to the nearest leaf, and splits leaves that span
over 60 um: one leaf of the output registers spanned 216 um with 24 loads and
a clock slew of 271 ps at SS.

.. list-table:: Clock tree of run top-p6 at SS, before global routing
   :header-rows: 1

   * - Clock
     - Target
     - Result
   * - clk_core, top registers (7,916)
     - 600 ps +- 50, skew 100 ps
     - mean 607.8 ps, 532.3 to 681.2 ps
   * - clk_core, partition registers
     - 600 ps +- 50
     - 589.0 to 610.3 ps
   * - clk_cfg (910 registers)
     - 715 ps +- 50
     - mean 742.4 ps, 697.7 to 817.4 ps
   * - clk_tap0 to clk_tap3
     - 600 ps +- 40
     - 640.1, 590.9, 594.2, 642.9 ps

The first global route of this tree kept 10,101 overflows after five passes,
most of them in one row of the north band (214 tracks asked of 24). The
output packer's 32 clock gates each clock one pair of an output lane for one
tap, so sixteen gated subtrees overlap on each half of the band, and their nets
carried the tree's double spacing. Nets below clock gates now route at the
default rule (424 nets).
