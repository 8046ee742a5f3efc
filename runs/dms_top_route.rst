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

Constraints, second look
------------------------

Hold at FF in high mode on the globally routed top read 3,174 misses, 2,180
of them at the SI pins of the top's flops: chain neighbours on different gated
subtrees. The library states each SI check under SE high, but OpenSTA applies
no condition to checks, not even with case analysis on SE itself. Since
``scan_en`` is held low in high and low modes, constraints/dms_top_functional.sdc
makes the SI pins false paths there, with its reason. Shift mode times them.

The output registers' clock gate takes ``m_axis_tready``, whose input budget
leaves 35% of the period, and its own clock leads its registers by the subtree
below it, so its enable missed setup by 67 ps. The ECO stage puts a delay
buffer ahead of the gate, which moves the gate and its 292 registers to about
40 ps past the mean clk_core arrival, still inside the port registers' window,
and makes the gate SLVT (about 25 ps less enable setup).

Global and detailed routing
---------------------------

With gated subtrees at the default rule, global routing of run top-p6
converged after 20 passes without overflow (21.5 minutes on 4 threads)::

    Total          3978786       1160206           29.16%             0 /  0 /  0

Detailed routing ended with no violation after 45 minutes on 8 threads, with a
peak of 19.2 GB::

    [INFO DRT-0267] cpu time = 05:28:30, elapsed time = 00:45:21, memory = 2119.70 (MB), peak = 19247.79 (MB)

The flow's report on the extracted layout read -1,336 ps of setup at SS. Nets
that routing made longer than their placement estimate reached 560 ps of slew
and 90 fF, among them the scan enable and the write selects of one seam store
in the middle channel. The ECO stage therefore starts with a repair_design
round on the extracted parasitics (235 slew and 23 capacitance misses, 187
buffers), then repairs setup in high mode and hold in each mode, one mode and
one corner a session.

Sign-off before the ECO stage
-----------------------------

``signoff run signoff/dms_top.toml`` on the routed layout of run top-p6, before
the ECO stage, took 40 minutes on 6 cores::

    SIGNOFF FAIL dms_top (not signed off): 22 passed; failed: structure, crossings, ir, slack, clocks, electrical, constrained, record

A later run of ``--only structure,crossings,constrained`` on the same layout
passed all three with the entries and constraints described below. LVS, DRC,
equivalence, the power grid's structure, routing, the bench (8.000
Gpx/s), coverage (99.2% and 99.1%), mutants (96.7% and 95%), gate-level
simulation and the levels check passed.

.. list-table::
   :header-rows: 1

   * - Check
     - Figure
     - Cause, and what follows
   * - slack
     - setup -1,336 ps (high SS), hold -287 ps (shift SS)
     - slews of routed nets and the tree's skew; the ECO stage
   * - electrical
     - 1,734 pins over 320 ps of slew, 22 over the capacitance limit
     - nets lengthened by routing; the ECO stage's repair_design round
   * - clocks
     - clock slew 129.5 ps at TT (limit 60) at 58 pins; stream registers
       59.4 ps from the mean (limit 50)
     - leaves behind clock gates; not analysed yet
   * - ir
     - VSS 6.1% (limit 2%), VDD passes
     - the drop lies in the strip between the partitions and the SRAMs
       (y 120 to 140 um, up to 43 mV over tap 2) while VDD there stays within
       3 mV, so VSS is fed worse than VDD in that strip; not traced further
   * - structure
     - four constant response bits and eleven unread AXI4-Lite inputs
     - listed under [[allow]] with their reasons; passes since
   * - crossings
     - 53 unlisted crossings in high mode, 54 in low
     - listed as [[crossing]] entries; passes since
   * - constrained
     - chain hops between the mux's clk_hi and clk_lo flops had no bound
     - bounded in constraints/dms_top_functional.sdc; passes since
   * - record
     - no row in runs/signoff.csv
     - a full run is to be recorded

With the configuration and constraints of the landing, ``signoff run
signoff/dms_top.toml --record`` on the same layout took 36 minutes on 8 cores
and recorded its figures in runs/signoff.csv::

    SIGNOFF FAIL dms_top (not signed off): 25 passed; failed: record; open: ir, slack, clocks, electrical

The record item failed only because its pending row was still listed; that row
is removed, so the pending list covers every failing check.

The own checks on this layout: SLVT 6.3% of 37,116 standard cells passes, and
the scan shift simulation pushes a pattern through all 40 chains (35,499
flops) of the final netlists without a mismatch. The top's utilization check
fails on its channels: the partitions land on the placement grid, and 12.0 um
became 12.06, 11.92 and 12.06 um, so the flow now asks for 11.8 um.

The clock report on the extracted layout shows what the M5 estimate hid::

    clk_core: insertion 265.2 to 844.0 ps (600 +- 50), skew 578.8 ps (limit 100)
    clk_cfg: insertion 715.0 to 899.2 ps (715 +- 50), skew 184.1 ps (limit 100)
    clk_tap0: insertion 1022.9 to 1052.8 ps (600 +- 40), skew 29.9 ps (limit 80)
    clk_tap3: insertion 938.7 to 968.6 ps (600 +- 40), skew 29.9 ps (limit 80)

The tap clocks of the outer partitions run from the clock root at the die's
centre to the partitions' south edges and back, and once routed they arrive
about 400 ps later than at global routing. The tree's trunks need layers and
buffers of their own before the next routing.

ECO stage
---------

``make top-eco`` ran its rounds on the extracted layout, one mode and one
corner a session:

.. list-table::
   :header-rows: 1

   * - Round
     - Result
   * - SRAM clock pins
     - 16 buffers beside the pins
   * - repair_design, high, SS
     - 235 slew and 23 capacitance misses, 187 buffers in 226 nets
   * - setup, high, SS
     - the port gate 33.8 ps later; 648 endpoints, left at -167.9 ps on 25
       (one seam store's write selects)
   * - hold, high, FF
     - 1,462 endpoints, 5,564 buffers, repaired to the 8 ps margin
   * - hold, low, FF
     - none left after the high round
   * - hold, shift, FF
     - 514 endpoints (the partitions' scan inputs among them), 4,054 buffers

Legalization then unrouted 9,372 touched nets. The detailed router reached
70% of its first pass with 61,108 violations and stopped after 17 minutes::

    [ERROR DRT-1231] Pin u_out_packer.g_tap\[3\].g_entry\[0\].g_pair\[1\].pixels\[48\]$_DFF_P_/D does not have access point

so the ECO stage has no routed result. Guides made of each net's pin box suit
a few hundred nets, not nine thousand, and the pins that lose their access
points need their nets' wires removed too; the next attempt needs guides from
global routing.

Run top-p7
----------

Run top-p7 placed the top with the RTL of commit d12ff13, whose register file
reads each tap's high-water mark through a clk_core register, and the views
of run tap-r4. It carries the fixes that the extracted layout of run top-p6
called for.

The tap clocks of run top-p6 went from their ports on the south edge up the
channels to the scan muxes at the clock root and back down to the partitions'
clock pins on their south edges. The trace of tap 0 at SS::

    clk_tap0_port/A                  5.2 ps   at (42.4, 1.1)
    u_clock_root.u_mux_tap0/A1     195.2 ps   at (172.3, 113.9)
    u_tap0_clk_tap_half/A          746.4 ps   at (91.6, 59.7)
    u_tap0/clk_tap                 844.2 ps   at (5.5, 5.4)

Each tap's scan mux now moves under its partition before the tree, as the
plan has it, the tap clock's delay stands ahead of the mux's functional input,
and the scan clock reaches the four muxes through buffers down the middle
channel and along the strip under the partitions. Over the partitions only M7
is free to the top, so every wire that crosses the south half from east to
west must use the strips above or below them. The scan ports of tap 0 sat on
the east edge, 300 um from its scan pins, and their paths missed the
functional 1 ns bound by up to 356 ps; each partition's scan ports now stand on
the south edge of the channel east of it.

Two faults outside the layout were fixed with them. The VSS rail of the first
row over each partition had no via to M5, because the partitions' grid halo
of 1 um reached past the row's lower edge, 1.056 um above the partitions; a
halo of 0.5 um above and below restores the 144 via stacks, and the grid of run
top-p6 rebuilt this way reads 0.37% of static drop on VSS against 6.11%. The
functional bound on ``scan_in`` counted its input delay against the mean
register arrival, 1.06 ns, into its 1 ns, so every such path failed; the bound
now counts from the port.

Slew, capacitance and setup are repaired again on a trial global route before
the flow's own pin access and global route, because the global routes detour
around the partitions far beyond placement's estimate. The detailed router
then crashed three times in run top-p7. Twice it stopped while reading the
access points that pin access had stored (signal 11 in ``setAccessPoints``),
once with the repairs after the flow's pin access and once with them ahead of
it. With those points cleared before routing, it routed for 40 minutes and
crashed while writing its own points back::

    [INFO DRT-0267] cpu time = 04:45:08, elapsed time = 00:39:53, memory = 2173.81 (MB), peak = 18717.71 (MB)
    Signal 11 received
     2# odb::dbTable<odb::_dbAccessPoint, 128u>::create() in /usr/local/bin/openroad.bin
     3# odb::dbAccessPoint::create(odb::dbBPin*) in /usr/local/bin/openroad.bin

The same reading of stored points crashed in the ECO's sessions only with
jemalloc preloaded and the libraries loaded, and read cleanly on the default
allocator, so the routing stage no longer preloads jemalloc and keeps the
stored points.

.. list-table::
   :header-rows: 1

   * - Figure
     - top-p6
     - top-p7
   * - Die
     - 354.0 x 202.5 um
     - 353.4 x 202.0 um
   * - Channels between partitions
     - 12.06, 11.92, 12.06 um
     - 11.92, 11.77, 11.77 um
   * - Global wirelength
     - 759,390 um
     - 619,651 um
   * - Global routing, to no overflow
     - 21.5 min
     - 3 min
   * - Tap clock registers at placement, taps 0 to 3
     - 640, 591, 594, 643 ps
     - 591, 591, 592, 592 ps

Detailed routing of run top-p7 on 8 threads took 45 minutes, with a peak of
21.8 GB on the default allocator, and ended clean::

    violations by pass: 17,261  2,882  1,900  64  10  9  9  0
    Total wire length = 543439 um.
    Total number of vias = 447862.

Run top-p6 needed 21,438 and 4,008 violations in its first two passes and
665,733 um of wire.

``signoff run signoff/dms_top.toml --record`` on the layout of run top-p7,
before its ECO stage, took 43 minutes on 6 cores::

    SIGNOFF FAIL dms_top (not signed off): 23 passed; failed: crossings, ir, levels; open: slack, clocks, electrical

.. list-table::
   :header-rows: 1

   * - Check
     - top-p6 before ECO
     - top-p7 before ECO
   * - Setup, high SS
     - -1,336 ps, 695 endpoints
     - -52.8 ps, 29 endpoints
   * - Setup, low SS
     - -1,094 ps
     - +35.3 ps
   * - Hold, worst (shift SS)
     - -287.4 ps
     - -298.8 ps
   * - Slew over 320 ps at SS
     - 1,734 pins, worst 2.46 ns
     - 225 pins, worst 440 ps
   * - Clock slew over 60 ps at TT
     - 58 pins, 129.5 ps
     - 41 pins, 111.1 ps
   * - Stream port registers in the window
     - 37 outside, up to 59.4 ps
     - all inside
   * - Static IR drop, VSS
     - 6.11%
     - 0.57%
   * - Tap clock registers, taps 0 to 3
     - 1,023, 619, 603, 939 ps
     - 584 to 615 ps

The three failed checks have causes outside the layout. The crossing entry
for the scan ports named the enable flop that ended a top chain in run top-p6,
and in run top-p7 that chain ends on the clk_hi reset synchronizer, which low
mode times into clk_lo at ``scan_out[32]``; the entry now names it. The IR
row of signoff/pending no longer had a miss under it and is removed. The
partition's sign-off report predates commit d12ff13, whose register file
change is in the RTL list that both levels read, so the partition's sign-off
was run again on the layout of run tap-r4.

ECO stage of run top-p7
~~~~~~~~~~~~~~~~~~~~~~~

.. list-table::
   :header-rows: 1

   * - Round
     - Result
   * - SRAM clock pins
     - 16 buffers beside the pins
   * - repair_design, high, SS
     - 36 slew misses, 33 buffers; setup -70.5 ps on the extracted layout
   * - stream port registers, high, SS
     - mean 623.4 ps, none more than 35 ps early
   * - setup, high, SS
     - -44.6 ps left on one endpoint, the stream port gate's enable
   * - hold, high, FF
     - 1,009 endpoints, 1,795 cells, to the 8 ps margin
   * - hold, low, FF
     - none left
   * - hold, shift, FF
     - 189 endpoints, 202 cells

Global routing of the repaired database with every wire removed ended its 30
passes with 54 gcells of overflow, in the channel between taps 2 and 3 and in
the middle channel. With 100 passes allowed it reached no overflow after 43,
with 714,765 um of wire. The port gate keeps its miss because the tready
budget counts from the port registers' own mean arrival, so a delay ahead of
the gate moves the budget with it; the enable's slack is set by the depth of
the gate's subtree across the north band.

Detailed routing of the repaired database took 51 minutes on 8 threads and
ended with no violation and no open net (``route: 0 violations, 0 nets
without wires``), and the flow wrote its GDS. Its timing is far worse than the
layout it started from. On the flow's extraction, in one session at SS in
high mode::

    worst slack max -2169.59
    tns max -216378.45
    max slew: 1,179 pins over 320 ps, worst 2,802 ps

The worst path runs through nets that the new global route took on long
detours: 260 drivers feed the slew misses, nearly all of them placement-stage
buffers on high-fanout select nets in the channels (65 loads over the limit
behind ``place5928``), and only 12 of the 1,997 hold delay cells drive more
than 320 ps. The global route of the ECO stage, made from scratch with every
wire removed, used 714,765 um against 619,651 um in the flow's own stage,
whose repairs on a trial route had sized those nets for their routes. The ECO
stage's global route needs the same repair of slew and capacitance on its own
routes before detailed routing; that is not built yet, so sign-off on this
database was stopped after its first checks, and the layout signed off stays
the one before the ECO stage.

ECO stage of run top-p7, second form
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

Reading the first form's result gave two causes. Its global route of the whole
repaired design had 724 congested gcells after five passes, 251 of them
vertical in the channels, on the seam data nets and the hold cells beside
them; the passes that cleared them detoured nets out of the channels. The hold
cell ``hold11772`` drove one load 15 um away, in the channel between taps 2
and 3, over 79.8 fF of wire. Second, most of the 1,795 hold cells of high mode
sat on paths inside the seam stores, from registers behind a clock gate to
plain registers: at FF the gated registers of ``u_seam_store_0_w`` were
clocked at 318.4 ps and the plain ones at 370.4 ps, because the tree builder
gave the gated branches none of the delay buffers that balance its plain
register tree. At SS the registers behind the clk_core gates arrived from 540
ps on, against a median of 646 ps over the plain registers.

The stream port gate's miss has a third cause. Its clock pin sat above a
subtree of three buffer levels along the north edge and came 229 ps before its
registers at SS, while the tready budget counts from the registers' mean
arrival; its enable setup of the ICGx4 RVT cell was 75.7 ps::

    m_axis_tready input delay (623 + 650 ps)     1273.0
    u_out_packer.u_port_gate.u_icg/ENA            1366.9 arrival
    clock at u_icg/CLK                            1394.2
    data required time                            1322.2
    slack (VIOLATED)                               -44.7

The ECO stage changed in four ways:

* Guides. Every signal wire is still removed, but each net keeps its guides:
  an untouched net those of the flow's own global route, a touched net one
  box over its pins. A first trial on the first form's rounds (7,813 touched
  nets) ran the router through 45,922, 9,065 and 6,758 violations in its
  first three passes and was stopped in its fourth, after an hour, to make
  room for the next run. On the second form's rounds the router passed 41,176, 6,683,
  3,199 and reached 95 violations after 23 passes, all shorts with the
  blockage of tap 2 on eleven touched nets whose pins lie on both sides of
  the partition: no path stays inside a box over such pins, since the
  partitions block M1 to M6. Its 24th pass alone took over ten minutes, and
  it was stopped there. Touched nets whose pins
  reach more than 2 um into a partition or an SRAM now get a global route of
  their own, which leaves every other net's guides as they are (211 nets,
  15,782 um); a last step routes again any net that the router leaves a
  violation on.
* Clock round. The leaf clean-up of the tree script runs again with leaves
  below a root of their own counted (one clk_cfg leaf of 4 loads over 193 um
  split in two); the stream port gate moves to the leaves of its subtree
  (twelve ICGx5 SLVT gates on the same enable and test enable, the subtree
  now ungated); each gate whose registers arrive more than 25 ps before the
  median of its module's plain registers gets delay buffers ahead of its
  clock pin (62 clk_core gates with 81 buffers, 4 clk_cfg gates with 4).
* Hold at SS. Sign-off of run top-p7 before its ECO stage missed hold at SS
  on clk_core to clk_cfg paths, which the FF rounds do not see; rounds at SS
  follow the FF rounds.
* Setup last. Hold rounds see one corner each, and the FF rounds' delay cells
  cost setup at SS: -65.8 ps after them. Setup is repaired again at the end.

.. list-table::
   :header-rows: 1

   * - Round (run top-p7, second form)
     - Result
   * - clock, high, SS
     - 16 SRAM clock buffers, one leaf split, 12 leaf gates, 85 delay buffers
       on 66 gates
   * - repair_design, high, SS
     - 36 slew misses, 33 buffers in 35 nets
   * - stream port registers, high, SS
     - 294 registers, mean 562.4 ps, none more than 35 ps early
   * - setup, high, SS
     - 139 endpoints, -52.8 ps to +10.1 ps (64 cells resized, one cloned)
   * - hold, high, FF
     - 1,004 endpoints from -23.1 ps (-70.5 ps in the first form), 1,308 cells
   * - hold, low, FF
     - none left
   * - hold, shift, FF
     - 190 endpoints from -93.7 ps, 203 cells
   * - hold, high, SS
     - 396 endpoints from -57.3 ps, 396 cells
   * - hold, low and shift, SS
     - none in low; one endpoint in shift (-4.3 ps), one cell
   * - setup, high, SS
     - 25 endpoints, -65.8 ps to +10.4 ps (44 cells resized)
   * - setup, low, SS
     - +118.6 ps, nothing to repair

With one median for all gates of a clock, as first written, the high-mode FF
round started from -33.5 ps and needed 1,411 cells.

The guide step gave 211 touched nets a global route of their own (15,782 um).
Detailed routing on 8 threads then took 53.5 minutes (peak 20.0 GB) and
ended clean, and the last step found nothing to mend::

    violations by pass: 29,606  4,597  2,883  203  121  83  38  38  0
    Total wire length = 550689 um.
    Total number of vias = 474076.
    route: 0 violations on 0 signal nets, 0 nets without wires

``signoff run signoff/dms_top.toml --record`` on this layout (the ECO stage
of commit 39d2f93) took 25 minutes::

    SIGNOFF OPEN dms_top (not signed off): 26 passed; open: slack, clocks, electrical

LVS, DRC, IR drop (static), equivalence (with the stream port's twelve leaf
gates proved as enables), crossings, gate-level simulation, bench, coverage
and mutants pass. What stays open:

.. list-table::
   :header-rows: 1

   * - Item
     - Before the ECO stage
     - After the ECO stage, second form
   * - setup, high, SS
     - -52.8 ps, 29 endpoints (seam matching)
     - -159.4 ps, 31 endpoints: tready to the stream port's leaf gates
   * - hold, high and low, SS
     - -124.1 ps (clk_core to clk_cfg reset path)
     - -35.3 ps, the same single path
   * - hold, high and low, FF
     - -70.5 ps, 1,009 endpoints in the first hold round's own timing
     - -64.8 ps, 162 endpoints: partition outputs to SRAM address pins
   * - hold, shift, SS
     - -298.8 ps
     - -297.7 ps, 1,067 endpoints (the divider's scan output to a seam
       store register first among them)
   * - slew, SS
     - 225 pins, worst 440 ps
     - 163 pins, worst 583.6 ps (the leaf gates' enable and test enable)
   * - clock slew, TT
     - 111.1 ps at 41 pins (clk_cfg leaves)
     - 108.7 ps at 17 pins (a clk_cfg leaf 100 um from its buffer)
   * - port skew, high, SS
     - passes
     - 60.1 ps against 50 ps at 51 of 294 stream port registers

The worst setup path of that sign-off, high mode at SS (times in ns; the
input delay counts from the stream port registers' mean arrival)::

    m_axis_tready, after input delay            1.2959
    hold11482/Y (BUFx4, from hold repair)       1.3239
    rebuffer9797/Y (BUFx12f, 13 loads, 53.9 fF) 1.4084
    u_out_packer.u_port_gate.u_icg_leaf6/ENA    1.5489  slew 0.4219
    clock at u_icg_leaf6/CLK                    1.4817
    library setup time                         -0.0960
    slack (VIOLATED)                           -0.1594

Three causes are read from these figures. The leaf gates share the old
gate's enable and test enable nets, which kept their extracted parasitics of
a short net in the rounds, so repair_design never saw the 220 um over which
those nets now run. The hold rounds at FF put delay on partition-to-SRAM
paths and at SS ended at +16.8 ps on the reset path, but the routed nets of
the new cells came out longer than the pins-only timing of the rounds
assumed. Hold in shift mode is -297.7 ps at SS in sign-off (1,067 endpoints; 2,318 at
FF), while the rounds' own sessions in shift mode saw one endpoint at SS. In
those sessions the register that the divider's scan output feeds,
``u_seam_store_2_e.in_tag[5]``, has no clock at all: shift mode holds
``scan_en`` at 1, that holds every clock gate's SE pin at 1, and OpenSTA then
passes no clock edge through the gate, so every register behind a clock gate
is untimed there, while sign-off times them. The kit's clock gate arcs carry
the condition ``(ENA) + (!ENA * SE)``; the project's own timing scripts read
the gates without it (scripts/timing_setup.tcl), and flat timing on this
layout finds the same 1,071 endpoints. The ECO sessions still read the kit's
views as they are; that is the next fix.

A second pass on the routed result was tried with the extraction of that
layout: a clock buffer beside each leaf gate, the far clk_cfg leaf buffer
moved 106 um to its four registers, repair_design (18 slew misses, 13
buffers, now on the leaf gates' routed nets), setup at SS (+10.3 ps), hold at
FF (290 endpoints from -64.8 ps, 139 cells) and in shift mode (16 cells), and
setup again (-101.6 ps after the hold cells, -0.7 ps after repair). Its patch
step gave the 2,118 nets that legalization had unrouted a global route of
their own and left every other net's wires in place; the router passed 7,533
and 488 violations and then stopped in its third pass::

    [ERROR DRT-1231] Pin u_sram_1_2.read_data\[42\]$_DFF_P_/SI does not have access point

on a net that kept its wires. That pass has no routed result and nothing of
it is signed off. The stream port registers' round found none more than 35
ps early in its own timing (mean 606.5 ps), while sign-off counted 51 of 294
more than 50 ps early; the round's window and pins-only timing of the new
leaf clock nets need to be checked against sign-off's.

Run top-p8: the top on the partition of run tap-r5
--------------------------------------------------

Run top-p8 takes the top's RTL with eleven chains of its own (commit 725e9f8),
the partition of run tap-r5 (79.92 x 118.80 um) and a floorplan of 363.744 x
207.900 um (75,622 um2 of die). Its tree stage now does the leaf work that run
top-p7 left to its ECO stage (the stream port's gate at its leaves, each leaf
gate and SRAM behind a clock buffer of its own, far leaf buffers moved to their
registers, gated branches delayed to their module's plain registers, early
stream port registers behind a delay buffer), ahead of the trial global route
whose repairs now see those nets. The ECO sessions read the clock gates
without their ``scan_en`` condition. Placement gave +2.0 ps of setup at SS in
the flow's merged mode, and the eleven chains hold 16, 910 and nine of 873 to
881 flops.

Three trial global routes in the tree's balancing step did not converge, and
each was stopped. A global route of its own on the same database, with a
congestion report, showed where:

.. list-table::
   :header-rows: 1

   * - Trial
     - Overflow
     - Cause
   * - chains restitched by clock leaf after the tree
     - 728 (700 on M2, five nets)
     - scan links between seam stores in different channels, at partition
       height, where the partitions block every horizontal layer
   * - chains in the placement's order
     - 771 (700 on M2, five nets)
     - the same links: the placement's stitching orders flops in bands that
       run across the die, so the bands cross the partitions
   * - chains by channel, each from bottom to top
     - 0 at placement and after the tree; the balancing step's trial did not
       converge in 83 passes
     - every partition's north edge (123.120 um) fell on a global routing
       cell boundary, and the cell row under it had no horizontal track
       (``capacity:0 usage:201 overflow:201`` beside u_tap3's clk_core pin)

The five links of the first two trials ran, for example, from
``u_seam_store_1_w`` at x = 184 um to ``u_seam_store_2_e`` at x = 270 um at
y = 68 um. The stitching at the top now orders the flops in the channels
channel by channel, each from bottom to top, and those above the partitions
in bands (flow/dms_top/stitch.tcl); a single chain through all 8,847 flops in
that order has two links between channels below the partitions' north edge.
The partitions now stand 3.51 um above the core's south edge, which puts the
north edge 0.27 um into a cell row. The die stays 363.744 x 207.900 um, since
the aspect ratio and not the stack sets its height.

In the balancing step on the placement's parasitics the worst setup path was
an AXI4-Lite read, ``s_axil_araddr[5]`` to ``u_regs.s_axil_rdata[4]``, at
-126.7 ps after repair, through the read multiplexer that gathers every
tap's configuration registers along the north band.

With the partitions lifted, the balancing step's trial global route converged
in 13 passes and the flow's own global route in 27, with no overflow (flow of
commit 156dcad):

.. list-table::
   :header-rows: 1

   * - Run top-p8, flow's merged mode at SS
     - Result
   * - balancing step on placement parasitics
     - clk_core top registers 574.8 to 724.0 ps (mean 638.5), clk_cfg 802.5
       to 922.2 ps; 87 clk_core and 54 clk_cfg gates delayed by 100 and 60
       buffers; no stream port register more than 35 ps early
   * - after the trial global route and its repairs
     - setup -135.0 ps (``u_regs.s_axil_rdata``), hold -434.9 ps
   * - global route
     - overflow 0; setup -123.7 ps, TNS -2,039 ps, hold -434.3 ps
   * - clock trees at global route
     - clk_cfg 679.8 to 770.9 ps (mean 701.6); clk_core registers up to
       649.2 ps (mean 574.7, the divider at 175.3 ps among them)

A timing session of the merged mode on the global route's parasitics
(without the flow's repair settings) read the stream leaf gates' enables at
+39.6 to +93.4 ps, against -159.4 ps in sign-off of run top-p7, and its worst
path at -51.3 ps from ``u_seam_match_2.state[2]`` to
``u_seam_match_2.step_down``. The run was stopped there: its detailed routing
(about an hour on 8 threads), ECO stage and sign-off did not run in this
session, so none of the top's misses in signoff/pending is closed.

Detailed route and sign-off of run top-p8
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

Detailed routing of run top-p8 on 8 threads took 63.5 minutes with a peak of
21.6 GB and ended with no violation::

    violations by pass: 11,726  2,490  1,491  68  16  2  2  0

The flow's final report in its merged mode at SS read setup -107.6 ps on the
AXI4-Lite read data registers (``u_regs.s_axil_rdata``) and -82.2 ps from the
frame height register to ``u_seam_match_2.low_result``, and hold -407.3 ps.
Sign-off of the routed layout before the ECO stage (``signoff run
signoff/dms_top.toml``, flow of commit 156dcad, partition of run tap-r5) gave
25 checks passed, among them DRC, LVS, IR drop (0.40% VDD, 0.36% VSS with 4 mW
for each SRAM), gate-level simulation, equivalence and the bench, and these
results, which the ECO stage is meant to repair:

.. list-table::
   :header-rows: 1

   * - Check
     - Run top-p7 after its ECO stage
     - Run top-p8 before its ECO stage
   * - Setup, high SS
     - -159.4 ps (``m_axis_tready`` into the leaf gates)
     - -29.4 ps (19 endpoints, ``u_seam_match_1.product`` to ``step_down``);
       the stream enable passes (+27.0 ps at the leaf gates), and so does the
       AXI4-Lite read (+147.2 ps)
   * - Setup, low SS and shift SS
     - -79.4 ps and +14.3 ps
     - +107.0 ps and -31.6 ps (``scan_in[32]``, one endpoint)
   * - Hold, high and low
     - -35.3 ps SS, -64.8 ps FF
     - -244.4 ps SS (421 endpoints, ``cfg_release_n`` into the clk_cfg reset
       synchronizer), -148.3 ps FF (1,210)
   * - Hold, shift
     - -297.7 ps SS (1,067 endpoints)
     - -346.6 ps SS (1,510), -235.7 ps FF (4,223), from the divider's scan
       output; ``scan_out[32]`` output hold -99.6 ps
   * - Signal slew
     - 163 pins over 320 ps at SS
     - 210 pins over at SS (worst 401.2 ps), ``scan_en`` at the seam stores
   * - Clock slew at TT
     - 108.7 ps at 17 pins
     - 141.5 ps at 83 pins (``u_out_packer.skid_data`` leaf)
   * - Stream port registers from their mean, SS
     - 60.1 ps (51 of 294)
     - 62.4 ps (65 of 294)

The crossing check failed once more on that run, because the top chain of
the clock root's own flops now ends on the clk_lo reset synchronizer, which
high mode times against clk_hi at ``scan_out[32]``; its entry in
signoff/dms_top.toml named the clk_hi synchronizer, which ended that chain in
run top-p7. With the entry naming the new end, ``signoff run --only
crossings`` passes on the same layout.

ECO stage of run top-p8
~~~~~~~~~~~~~~~~~~~~~~~

The repair rounds (``TOP_ECO_STEPS``) read the routed layout's parasitics and
ended with setup +3.5 ps in high mode and hold -9.8 ps in their own timing.
The hold rounds added 7,350 buffers: 1,836 at FF in high mode, 5,232 in shift
mode and 283 in the later SS rounds. Their detailed route, with every signal
wire removed, the flow's guides on untouched nets and one box over the pins of
each of the 22,727 touched nets, did not converge and was stopped in its
fourth pass, after 105 minutes on 8 threads::

    violations by pass: 98,078  33,743  26,732  (22,668 at 70% of the fourth)

Run top-p7's ECO route had started at 29,606, with few hold buffers, since its
rounds left every register behind a clock gate untimed in shift mode. A
second try on the same repaired database kept the untouched nets' wires and
guides and gave the 22,727 touched nets a global route of their own. That
route was still removing overflow after 28 extra passes (17 minutes on 4
threads) and was stopped, and its script was not kept. Neither route reached
a routed layout, so sign-off judges the routed layout before the ECO stage,
whose figures stand in signoff/pending.

Most of the buffers repair shift-mode hold on links between flops whose
clk_scan arrivals differ. In sign-off's tables of the routed layout at SS, the
1,511 shift-mode hold misses have a median of -12.2 ps, and 138 are worse than
-50 ps. The worst is one link from the clock root, the divider's scan output
into ``u_reset_control.released`` (-346.6 ps). By module they lie in the
output packer (587), the seam stores (631), seam matching (152) and the
register file (103, among them ``s_axil_wdata`` into its write data
registers, about -100 ps). The top's chains follow the channels from bottom to
top and pass between leaves, gated branches and the clock root's flops, with
1,510 hold misses at SS and 4,223 at FF before repair. Fewer crossings
between tree depths, or a lockup latch at each, would need fewer buffers, and
a global route of the repaired database in the ECO stage, with its overflow
passes allowed to end, would give the router real guides.

The own checks on the routed layout before the ECO stage (``make checks
check-floorplan-top`` with sign-off's parasitics of that run): four-state
reset, scan shift of both levels (43 chains, 35,519 flops), SLVT (7.4% at the
top), the partition's clocks and utilization, the mux enables (setup 288.9 ps,
hold 58.6 ps), the glitch-free mux's phases (at least 0.500 ns), the three
mutant proofs and the top's floorplan targets pass. ``make check-flat`` fails
with the classes of sign-off's slack: setup -29.4 ps (high SS) and -14.9 ps
(shift SS), hold -244.3 ps (SS), -148.3 ps (FF, 1,295 endpoints) and
-346.6 ps (shift SS, 1,517 endpoints). ``make check-clocks`` fails at the top: clk_core
580.7 to 733.8 ps (skew 153.1 ps, the latest the ``skid_data`` registers'
leaf, which also gives the clock slew miss) and clk_cfg 786.5 to 873.3 ps,
about 100 ps later than at global route. The latest clk_core register and the clock slew miss share one leaf: the
split leaf ``clknet_leaf_9_u_out_packer.skid_clk_part1`` reaches six
``skid_data`` registers spread over 143 um of the north band (x = 173.6 to
316.2 um) through a wire repeater that repair put on it (``wire9814``,
BUFx16f), and both buffers stand at the west end of that span. The leaf
split's groups have no limit on their span, and repair treats the split net
as a signal. ``make check-util-top`` fails at 12.144 um from the partitions to
the SRAMs, because the lift of the
partitions left their top edge 0.264 um above a row boundary and the SRAMs
were rounded up to the next row. Rounding them down gives 11.904 um on a trial
run of the floorplan stage alone.

Run top-p9: hold repair ahead of detailed routing
--------------------------------------------------

Run top-p9 rebuilds the top from its floorplan with the RTL of commit 725e9f8
and the partition of run tap-r5: the SRAM rows rounded down onto the row grid
(commit dcd6517), leaves clustered by location (commit 9a0b16c) and hold
repaired on the globally routed design before detailed routing (commit
ed14976), all on 4 threads but the detailed route.

Placement gave 35,061 cells at 73.8% of the core (partitions and SRAMs
counted). The tree stage split 52 leaves, each cluster's box at most 40 um in
half perimeter, among them the skid registers' leaves of 44 to 68 um and a
clk_cfg leaf over 147 x 77 um. The root delay buffer of clk_cfg added 123.2 ps
for 62.7 asked and became the drive cell (72.8 ps). On placement parasitics at
SS the balancing step then read:

.. list-table::
   :header-rows: 1

   * - Balancing step
     - Run top-p8
     - Run top-p9
   * - clk_core top registers
     - 574.8 to 724.0 ps (mean 638.5)
     - 590.5 to 719.6 ps (mean 664.2)
   * - clk_cfg registers
     - 802.5 to 922.2 ps (mean 825.8)
     - 747.0 to 849.4 ps (mean 765.4)
   * - worst clock pin slew at global route (SS)
     - 164.4 ps (``u_out_packer.skid_data[282]``)
     - 91.5 ps (the divider)

The flow's global route (37.9 minutes) ended with no overflow. The repair
steps of flow/dms_top/grt_repair.tcl followed, each a session of its own:

.. list-table::
   :header-rows: 1

   * - Step
     - Before
     - After
   * - design, SS, global-route parasitics
     - setup -33.5 ps, hold -182.7 ps
     - 5 buffers
   * - hold in high mode, FF and SS, placement parasitics
     - hold -372.3 ps, 2,216 endpoints
     - 2,750 cells; stopped at -242.6 ps on clk_core to clk_cfg paths
       (RSZ-0064)
   * - hold in shift mode, FF and SS
     - hold -362.6 ps, 4,778 endpoints
     - 5,118 cells, hold +10.0 ps
   * - setup in high mode, SS
     - setup -283.9 ps
     - +12.4 ps (13 resized, 6 buffers removed, 2 added)
   * - hold in high mode, SS alone
     - hold +6.6 ps (the -242.6 ps of the two-corner session was the slow
       corner's divider latency read at FF), setup -0.6 ps
     - 2 cells, hold +15.0 ps, setup -0.6 ps

That took the top to 45,256 cells (75.9% of the core). Three trials on the
global route of run top-p8 chose this order:

- Hold repair on global-route parasitics in a session of FF alone added 2,562
  cells and reached +15.0 ps; a global route of the whole design then read
  setup -113.4 ps at SS, so hold is repaired with both corners loaded.
- In a second session on global-route parasitics, repair found the previous
  step's nets without routes at every trial (GRT-0304, EST-0026) and inserted
  242 buffers in 800 iterations against 6,909 hold misses, so the steps after
  the first read placement parasitics.
- Global routing in incremental mode stopped inside repair_timing with
  GRT-0183 (heap underflow in maze routing) on ``u_seam_match_2.right_data[9]``.

The global route of the whole design after the steps did not converge. With
the flow's layer adjustment of 0.25 it read 4,238, 2,731, 3,563 and 2,211
overflowed cells after 5, 10, 15 and 20 passes and more than the report's
20,000 after 25, then after 30 passes released one clock net's spacing rule
(GRT-0273) and started over, and was stopped. The overflow lies at x = 160
to 200 um and y = 50 to 80 um, in the channel between taps 1 and 2 and the
partitions' edge cells beside it, and in the channel between taps 2 and 3:
the channel between taps 1 and 2 holds 426 seam store registers, and 741 of
the new delay cells (HB4xp67) stand among them, 369 from high mode and 372
from shift mode. A timing session at FF on the flow's global route showed
why: the seam store's gated branches reach their registers at 421 to 434 ps
and its plain leaves at 427 to 453 ps, so short paths from a gated branch to a
plain leaf miss hold. Two more tries of the last step did not
help, and neither is kept. A region adjustment of 0 over the three channels
multiplied each layer's resources forty times in the router's own table and
left the overflow at 4,599 and 2,916 cells after 5 and 10 passes. Releasing
the clock nets' spacing rules (34 nets) ahead of a route allowed to end in
congestion gave 2,171 overflowed cells after 20 passes, and then::

    Total          4156231       1493321           35.93%            33 / 30 / 64614
    [INFO GRT-0018] Total wirelength: 991853 um
    [WARNING GRT-0115] Global routing finished with congestion.
    [ERROR EST-0005] Run global_route before estimating parasitics for global routing.

so no global route of the repaired design exists, and run top-p9 was not
routed. The cause to remove is the seam stores' skew between their own
leaves.

A trial on the same placement (run top-p9b) added one more step to the
balancing: each leaf whose seam store registers came more than 20 ps before
the module's upper decile on placement parasitics at SS got delay buffers in
front of them. It padded 36 of about 200 leaves (against 202 on the tree
stage's database before the gated branches were delayed), and changed
nothing that mattered at global route:

.. list-table::
   :header-rows: 1

   * - Seam store between taps 1 and 2, FF, flow's global route
     - Run top-p9
     - Trial top-p9b
   * - gated branches (shift, low, tag, in)
     - 421 to 434 ps
     - 414 to 428 ps
   * - plain and padded leaves
     - 427 to 453 ps
     - 429 to 447 ps
   * - hold repair, high mode (FF and SS)
     - 2,750 cells
     - 2,712 cells
   * - hold repair, shift mode (FF and SS)
     - 5,118 cells
     - 5,127 cells

Its global route of the repaired design read 3,833, 2,364, 3,131, 1,719 and
19,551 overflowed cells after 5, 10, 15, 20 and 25 passes and was stopped.
The balancing step reads the seam stores as balanced within 20 ps at SS on
placement parasitics, while the global route's parasitics put the gated
branches 20 to 30 ps ahead of the plain leaves at FF, so its estimate of the
gated subtrees' wires is the part to replace: the step would have to balance
on a global route. The leaf padding is not kept.

Two more trials, each a single shift-mode hold step (FF and SS, placement
parasitics) on the flow's global route of top-p9b, weigh the remaining
levers:

.. list-table::
   :header-rows: 1

   * - Shift-mode hold step on the flow's global route of top-p9b
     - Endpoints under the margin
     - Cells added
   * - margin 10 ps, chains as stitched
     - 6,508
     - 6,069
   * - margin 10 ps, each run of seam store flops on a chain (236 runs,
       1,304 flops) ordered by clock arrival on global-route parasitics,
       latest first
     - 6,259
     - 5,857
   * - margin 0, chains as stitched
     - 4,171
     - 3,896

A direct scan link at FF has so little clock-to-output delay that with the
constraints' 10 ps of hold uncertainty and the step's 10 ps of margin it misses hold
whatever the order of its flops, so ordering the seam stores' runs saves 3.5%
of the cells, while the margin alone costs a third of them. The ordering is
not kept.

A last trial (top-p9c) ran the repair steps at no hold margin on the same
global route (high-mode hold, shift-mode hold, setup and SS hold, without the
design step, on 8 threads): 2,050 cells
in high mode, 3,226 in shift mode and 4 more, 5,280 in all against 7,849 at
10 ps, with setup +8.6 ps and hold +9.4 ps at SS in the last step's session.
Its global route of the whole design held 132, 132, 139, 129 and 138
overflowed cells after 5 to 25 passes, every one of them in the channel
between taps 1 and 2 at y = 60 to 70 um, where 320 of the delay cells stand
beside 164 seam store registers in a band 14 um tall; after 30 passes it
released a clock net's spacing rule (GRT-0273) and was stopped. Those 320 cells
drive seam store registers of that band: 172 scan inputs
(``seam_data``, ``g_position``, ``newest_high``, ``newest_low``) and 57
``seam_data`` registers' data inputs, the short paths between the seam
stores' gated and plain leaves. The overflow is down from some 2,000 cells
to some 130 in one place, so the next run can take the margin to 0 on the
global route and spread or avoid the delay cells of that band.
