Elkora-DMS integration notes
============================

Elkora-DMS is delivered as one hardened top level, ``dms_top``, which contains
four placed copies of the hardened partition ``dms_tap`` and sixteen
``fakeram_256x64`` SRAMs. It is the chip's only color path. It takes the four
sensor taps from the link layer on its south edge, sends the RGB stream to the
frame-buffer writer from its north edge, and is controlled from the chip's
control bus on its west edge. One layout serves the high, low and shift modes.
The ports and registers are given in the Elkora-DMS interface document, and the
design in the Elkora-DMS specification.

The top's outline is 363.744 x 207.900 um (75,622 um2) and the partition's
79.92 x 118.80 um. The partition is signed off (runs tap-r5 and tap-r6). The
routed top of run top-p16, which ``make signoff`` rebuilt from a clean
checkout and which release 1.0 hands off, has that outline, holds the
partition of run tap-r7 (whose timing views equal those of run tap-r6) and
passes sign-off in all three modes, as does run top-p15, the same flow on an
earlier ECO route; the project's own clock-skew and flat timing checks still
fail on both (section What is not signed off).


Clocks
------

.. list-table::
   :header-rows: 1
   :widths: 16 20 12 12 20 20

   * - Port
     - Source
     - high
     - low
     - Insertion to the registers
     - Notes
   * - ``clk_hi``
     - PLL
     - 1.0 GHz
     - 1.0 GHz
     - clk_core 600 +- 50 ps in high mode, clk_cfg 715 +- 50 ps
     - Runs in both functional modes
   * - ``clk_lo``
     - PLL
     - 800 MHz
     - 800 MHz
     - clk_core 600 +- 50 ps in low mode, clk_cfg 715 +- 50 ps
     - Runs in both functional modes
   * - ``clk_tap0`` to ``clk_tap3``
     - Link layer, one per tap, asynchronous to each other and to the PLLs
     - 312.5 MHz
     - 250 MHz
     - 600 +- 40 ps
     - Must run during ``rst_n``
   * - ``clk_scan``
     - Tester
     -
     -
     - not balanced
     - 100 MHz in shift mode only
   * - ``clk_cfg_out``
     - Output, clk_core divided by two
     - 500 MHz
     - 400 MHz
     - in phase with the AXI4-Lite port registers
     - Clock of the AXI4-Lite master and of ``irq``

clk_core is the glitch-free mux of ``clk_hi`` and ``clk_lo``, selected by
``rate_sel``, and clk_cfg is clk_core divided by two. Both are internal, so the
chip sees them only through ``clk_cfg_out``. Every clock must be free of
glitches at the port, including the link clocks when they change with the mode.
The insertion delays count from the clock's port to the clock pins of its
registers and SRAMs at SS, the partitions' registers included. The chip balances
the block's ports against its neighbours with these figures.

``clk_cfg_out`` rises with every second rising edge of clk_core and has a 50%
duty cycle. The divider restarts in the first clk_core cycle after the
synchronized ``rst_n`` releases, so the clk_core edges that ``clk_cfg_out``
rises with are chosen anew by every ``rst_n``. The port is driven from the
clk_cfg leaf whose arrival is nearest the mean of the AXI4-Lite port registers,
so its edge carries the phase of the clock at those registers. The AXI4-Lite
master must run on ``clk_cfg_out`` or on a copy that the chip balances against
it, because the control port's budgets count from that port. In shift mode
``clk_cfg_out`` carries ``clk_scan``.

The routed top of run top-p16 meets clk_cfg's target (671.4 to 747.5 ps, skew
76.1 ps) but not clk_core's (558.6 to 720.6 ps over both levels, skew 162.0 ps),
at SS in high mode (``make check-clocks``; run top-p15: 557.2 to 719.2 ps); the
tap clocks met theirs on run top-p11f (583.5 to 613.3 ps, skew 29.3 ps each),
whose tree both keep.
The insertion of ``clk_cfg_out`` at its own port is not reported by any run.

In shift mode ``clk_scan`` reaches each partition at both its ``clk_core`` and
its ``clk_tap`` pin, and the paths inside the partition between registers of
the two (the FIFO's entries into the framer, the pointer synchronizers) are
timed like any other. Their hold holds only while the two pins' arrivals stay
within a window of each other, and the partition's Liberty models carry no path
between two clock pins, so only flat timing sees it. The top sets that relation
in shift mode through the buffers between the ``clk_scan`` tree and each tap's
clock mux, which clock nothing else: on run top-p16 the worst hold inside the
four partitions at FF in shift mode is +4.0, +3.4, +3.1 and +1.1 ps (flat
sessions of ``make top-flat``; the same within 0.1 ps on run top-p15), where run top-p11x read -7.7 ps in ``u_tap1``
and -6.3 ps in ``u_tap3``. A chip that places the partition elsewhere must
keep the same relation between its two clock pins in shift mode.


Resets
------

.. list-table::
   :header-rows: 1
   :widths: 16 46 14 24

   * - Reset
     - Clears
     - Minimum length
     - After release
   * - ``rst_n``
     - The whole block: clock root, every clk_core and clk_cfg register, the
       register file, the seam logic, the packer and the link side of every
       tap
     - 40 ns
     - Links from the fourth rising edge of ``clk_tapK`` after both
       ``rst_n`` and ``rst_tapK_n`` are high. An AXI4-Lite transfer waits for
       the ready outputs.
   * - ``rst_tapK_n``
     - Link and core side of tap K, its seam stores and its unfinished beat,
       but not its loaded gain, offset and phase or its frame parity
     - 20 ns
     - Link K from the fourth rising edge of ``clk_tapK`` after both resets
       are high

Both resets are asynchronous at the port and act through synchronizers, so
every clock, the link clocks included, must run during ``rst_n``, and the link
clock of tap K during ``rst_tapK_n``. The lengths are derived in the Elkora-DMS
specification, section Resets. ``clk_cfg_out`` runs during ``rst_n``, at
500 MHz in both modes because clk_core runs on ``clk_hi`` while the reset is
held. In low mode it moves to 400 MHz through a rate switch after the reset.

1. Start ``clk_hi``, ``clk_lo`` and every link clock, and set ``rate_sel`` for
   the mode. Hold ``test_mode`` and ``scan_en`` at 0.
2. Hold ``rst_n`` low for at least 40 ns and release it. The link resets
   ``rst_tap0_n`` to ``rst_tap3_n`` may stay high.
3. Wait until the AXI4-Lite port accepts a transfer. A transfer that is
   presented earlier simply waits.
4. Write the ``PHASE``, gain and offset registers of each tap, ``FRAME_LINES``,
   ``BRIGHT_LEVEL`` and ``IRQ_ENABLE``, then write 0x3 to ``CTRL`` to start the
   update with seam matching on. For a sensor with R at global (0, 0) the
   phases of taps 0 to 3 are 0, 1, 0 and 1.
5. Start the sensor links. Each tap loads its values at its first frame start,
   and ``UPDATE`` then reads 0.

A single tap is reset through its ``rst_tapK_n`` while the block goes on. That
tap's neighbours use their own copies of the shared columns until the tap
starts a clean frame, and ``ERR`` bits 4 and 5 report it. A link clock that
stops must be restarted before its tap is used again, and the tap must then be
reset through ``rst_tapK_n``, because its link side was not reset while its
clock was stopped.


Mode entry
----------

High and low mode differ only in ``rate_sel`` and in the link clock rate. A rate
switch is made between frames. Stop the links after the last line of a frame,
change ``rate_sel``, change the link clocks, and start the next frame. The
switch completes within about 8 ns, in which clk_core and ``clk_cfg_out`` pause
for a few nanoseconds, and an AXI4-Lite transfer in progress then waits. No
reset is needed, and the state of the block is kept.

Shift mode is entered by setting ``test_mode`` to 1 and then ``scan_en`` to 1.
The root scan muxes are plain muxes, so ``test_mode`` must change only while the
block is in reset or while its state does not matter. In shift mode every root
runs on ``clk_scan`` and the SRAMs are disabled. The block must be reset through
``rst_n`` after leaving shift mode.


Scan interface
--------------

``scan_in`` and ``scan_out`` are 43 bits wide and are timed on ``clk_scan`` in
shift mode. Bits 8k+7 to 8k carry the eight chains of partition k, clk_core on
the lower six and clk_tap on the upper two. Bits 42 to 32 carry the eleven
chains of the top: the glitch-free mux's synchronizers on bit 32, clk_cfg on
bit 33 and clk_core on the rest. Each chain holds at most 1,000 flops of one
clock domain, so 1,000 shift cycles empty every chain. The chains, their
lengths and their inversion are given in the Elkora-DMS interface, section Scan
chains.


Pins and keep-outs
------------------

.. list-table::
   :header-rows: 1
   :widths: 15 50 15

   * - Edge
     - Ports and position
     - Layer
   * - South
     - ``tapK_`` data and marks, spread under partition K
     - M3
   * - South
     - ``clk_tapK`` and ``rst_tapK_n``, at the middle of partition K
     - M5
   * - South
     - ``scan_in`` and ``scan_out`` bits 8k+7 to 8k, in the channel east of
       partition k
     - M3
   * - North
     - ``m_axis_*``, between the M5 supply straps
     - M5
   * - West
     - ``s_axil_*``, ``irq`` and ``clk_cfg_out``, from the foot of the output
       band to the north corner
     - M4
   * - West
     - ``clk_hi``, ``clk_lo``, ``clk_scan``, ``rst_n``, ``rate_sel``,
       ``test_mode``, ``scan_en``, at the height of the clock root
     - M4
   * - East
     - ``scan_in`` and ``scan_out`` bits 42 to 32
     - M4

The block uses M1 to M7 for its routing and supply grid, so chip wiring may
cross it only above M7. Each port has its buffer inside the block beside the
pin, and the chip drives an input as a ``BUFx4_ASAP7_75t_R`` would and loads an
output with no more than 4 fF.


Supply and IR drop
------------------

The block has one supply, VDD and VSS, and no power domains. Its supply pins are
the M7 straps over the whole die (0.544 um wide on a 10.8 um pitch), which the
chip's grid feeds from above. Inside, the M7 straps feed the partitions' M6
pins, the SRAMs' M4 stripes through the M5 straps, and the top's own rails.

The static IR-drop limit of 3% per rail is taken entirely inside the block from
its M7 pins: 1% (6.3 mV at 0.63 V) in each partition and 2% (12.6 mV) at the
top. The chip's own drop to the M7 pins is outside this budget. Each SRAM is
counted at 4 mW, so the sixteen take 64 mW.

.. list-table::
   :header-rows: 1
   :widths: 20 35 20 25

   * - Level
     - Static drop (limit)
     - Power on the workload at TT
     - Run
   * - ``dms_tap``
     - 0.83% (1%)
     - 12.89 mW
     - tap-r5
   * - ``dms_top``
     - 0.45%, 3.2 mV at worst (2%)
     - 178.1 mW, of which 64 mW in the SRAMs
     - top-p15, top-p16

The top's figures count 4 mW for each SRAM and each partition with the power of
its own run. They are estimates, because the SRAMs' Liberty view is typical
only and carries no power of its own.


Port budgets
------------

Each budget is the delay outside the block, counted from the mean arrival of the
clock at the block's port registers. The link budgets count from the
partition's ``clk_tap`` pin, because the link registers sit in the partition
and its view counts its own tree from that pin, and the control budgets count
from ``clk_cfg_out`` at its port. Inputs are driven by a ``BUFx4_ASAP7_75t_R``
and every output carries 4 fF.

.. list-table::
   :header-rows: 1
   :widths: 28 14 16 16 26

   * - Ports
     - Clock
     - high
     - low
     - shift (against ``clk_scan``)
   * - ``tapK_data``, ``tapK_valid``, ``tapK_sof``, ``tapK_sol``,
       ``tapK_eof`` (input)
     - ``clk_tapK``
     - 1.44 ns, 45% of the period, at least 0.15 ns
     - 1.80 ns, at least 0.15 ns
     - 4.5 ns, at least 0.15 ns
   * - ``m_axis_tready`` (input)
     - clk_core
     - 650 ps, 65% of the period
     - 812.5 ps
     - 6.5 ns
   * - ``m_axis_tdata``, ``m_axis_tvalid``, ``m_axis_tlast``,
       ``m_axis_tuser``, ``m_axis_tid`` (output)
     - clk_core
     - 650 ps, 65% of the period
     - 812.5 ps
     - 6.5 ns
   * - ``s_axil_`` inputs
     - ``clk_cfg_out``
     - 800 ps, 40% of the period
     - 1,000 ps
     - 4 ns
   * - ``s_axil_`` outputs, ``irq``
     - ``clk_cfg_out``
     - 800 ps, 40% of the period
     - 1,000 ps
     - 4 ns
   * - ``scan_in`` (input)
     - ``clk_scan``
     - 1 ns from the port, no hold
     - 1 ns from the port, no hold
     - 4 ns, 40% of the period
   * - ``scan_out`` (output)
     - ``clk_scan``
     - not timed
     - not timed
     - 4 ns, 40% of the period

``scan_en`` and ``test_mode`` are static in every mode and change only between
modes. In high and low mode ``scan_in`` feeds no flop that samples it, so it is
only bounded to 1 ns from its port, and ``scan_out`` carries nothing that the
chip may sample.

The minimum input and output delays are 0 where the table gives none. The
frame-buffer writer decides ``m_axis_tready`` late, so the stream's budget
leaves the block 320 ps of the high-mode cycle for clock-to-output and wire.
``rst_n``, ``rst_tap0_n`` to ``rst_tap3_n`` and ``rate_sel`` are asynchronous
and enter through synchronizers. Each is bounded to 1 ns from its port to the
first synchronizer flop and has no hold requirement.


Hand-off views
--------------

``make views`` writes the views of both levels into build/views/dms_tap and
build/views/dms_top. It reads the hand-off copies of each level's routed and
ECO-repaired layout (final.odb, final.gds and final.v in build/dms_tap and
build/dms_top), which ``make tap-handoff`` and ``make top-handoff`` write, and
it runs the flow only for a copy that is missing. A view is written again only
when the content of its copy, its script or the constraints changes, and at
the top also when the partition's models change. The views are build products
and are not committed.

.. list-table::
   :header-rows: 1
   :widths: 30 12 18 14 26

   * - File
     - Level
     - Mode
     - Corner
     - Producer
   * - ``LEVEL.gds``
     - both
     - all
     -
     - copy of final.gds, flow/views.mk
   * - ``LEVEL.v``
     - both
     - all
     -
     - copy of final.v, flow/views.mk
   * - ``LEVEL.lef``
     - both
     - all
     -
     - flow/lib/extract.tcl
   * - ``LEVEL_SS.spef``, ``LEVEL_TT.spef``, ``LEVEL_FF.spef``
     - both
     - all
     - SS, TT, FF
     - flow/lib/extract.tcl
   * - ``LEVEL_MODE.sdc``
     - both
     - high, low, shift
     - SS
     - flow/lib/views.tcl
   * - ``LEVEL_MODE_CORNER.lib``
     - both
     - high, low, shift
     - SS, TT, FF
     - flow/lib/views.tcl

LEVEL is ``dms_tap`` or ``dms_top``. Each Liberty library is named
``LEVEL_MODE_CORNER`` and holds the one cell ``LEVEL``. Every LEF, SDC and
Liberty file begins with a comment that names ``make views`` and its script.
The SRAMs are the kit's ``fakeram_256x64`` and are not part of the views. The
partition's views for the flow's merged mode, which the top's flow and its
sign-off read, are written by ``make tap-handoff`` into build/dms_tap.

The parasitics are extracted by OpenRCX with the platform's rule file and the
platform's resistance per cut. ASAP7 ships one rule set and no process corners,
so the three SPEF files of a level are copies of one extraction and are
identical. The corners differ only in the cell libraries.

Each timing model is written by ``write_timing_model`` in a session of its own
with only its corner's kit libraries loaded, because with several corners
loaded every model takes the slow corner's clock-to-output. The session reads
the level's layout and SPEF, the partition's model of the same mode and corner
at the top, and the mode's constraints with ``TIMING_VIEW`` set, which leaves
out the driving cell that would otherwise enter every arc from a clock port.
The kit's clock-gate cells are read without the condition on their clock arcs
in every mode, as sign-off reads them, because with ``scan_en`` held at 1 in
shift mode OpenSTA would otherwise pass no clock edge through a gate.

``TIMING_VIEW`` also changes two clock definitions, because
``write_timing_model`` relates each arc to the ports on which its clock is
defined. The top's high and low models time the clk_core registers from
``clk_hi`` or ``clk_lo`` through the glitch-free mux, since arcs of the
generated clk_core would have no port. The partition's shift models define
clk_scan on ``clk_core`` and a copy of it on ``clk_tap``, since one clock on both
ports relates every arc to both.

Each SDC file is written by ``write_sdc`` from the mode's full constraints, as
sign-off reads them, with the driving cell and, for the top's high and low
modes, constraints/dms_top_functional.sdc. Times are in ps and capacitances in
fF, as the ``set_units`` line after the comment states. Each port budget refers
to the register nearest the mean clock arrival at SS.

The clock tree figures of the partition's models (``min_clock_tree_path`` and
``max_clock_tree_path``, rising edge at the port, from ``make views`` on the
layout of run tap-r5) are the same in all three modes:

.. list-table::
   :header-rows: 1

   * - Corner
     - ``clk_core``
     - ``clk_tap``
   * - SS
     - 205.0 to 267.3 ps
     - 164.4 to 198.5 ps
   * - TT
     - 155.4 to 212.8 ps
     - 125.8 to 149.1 ps
   * - FF
     - 127.6 to 183.0 ps
     - 104.6 to 126.6 ps

The top's models have the following limits:

- In high and low modes the AXI4-Lite ports and ``irq`` carry no arcs, because
  they are timed on clk_cfg, which is generated inside the block.
  ``clk_cfg_out`` carries only arcs related to itself, which OpenSTA skips when
  it reads the model (STA-1212). These ports must be timed from the top's SDC
  with its netlist and SPEF. In shift mode they are related to ``clk_scan``.
- The clock tree figures of the tap clocks end at the partitions' clock pins,
  so the partitions' own trees (above) come on top of them.
- In shift mode the minimum fall figure of ``clk_scan`` is negative (-4,811 ps
  at SS), which is not a latency of the layout. The arcs carry their own clock
  latency and do not depend on it.

``check_setup`` in the SDC sessions lists as unconstrained only the first
stages of the synchronizers behind ``link_rst_n`` (partition) and behind
``rst_n`` and ``rate_sel`` (top), the partitions' ``link_rst_n`` pins and
``clk_cfg_out``. The asynchronous inputs are bounded by ``set_max_delay`` alone.


What is not signed off
----------------------

The partition is signed off in all three modes (runs tap-r5 and tap-r6), and
so is the top (run top-p16, rebuilt by ``make signoff`` from a clean checkout:
its ECO stage, the step that routed three open nets again, and the
threshold-voltage swaps of its two last stages, the last one timed flat; setup
+5.4 ps, hold +3.0 ps). The project's own checks still fail on clk_core's skew
across both levels (162.0 ps against 100) and on flat timing across both levels
(setup -15.7 ps from ``m_axis_tready`` to a stream port leaf gate enable,
because flat timing counts the partitions' registers in the mean clock arrival
from which the SDC sets that port's budget; hold -2.8 ps at FF at one SRAM
address pin; run top-p15 reads -8.4 and -1.7 ps), which sign-off, timing the partitions by
their Liberty models, reads as met; the figures stand in signoff/pending. The design as a whole is therefore not closed. Sign-off covers the function on RTL and netlists, equivalence,
clock-domain crossings, setup and hold in every mode at SS and FF with extracted
parasitics and 5% OCV, port budgets, electrical rules, the power grid with
static IR drop, DRC and LVS. The following are not covered and remain with the
chip team:

- Scan capture with ``test_mode`` at 1 and ``scan_en`` at 0 is not a timed mode,
  and no test patterns or fault coverage are produced.
- Dynamic IR drop, electromigration and crosstalk are not analysed.
- The sign-off of the top times the partitions by their Liberty models. The
  timing across both levels is checked by the project's own flat timing run.
  constraints/dms_top.sdc bounds each partition's FIFO crossings between
  ``clk_tapK`` and clk_core to one clk_core period, with no hold requirement,
  wherever the partition's netlist is read in place of its model. The SDC views
  are written with the partition as a macro and do not carry these bounds, so a
  flat timing run of the chip must read constraints/dms_top.sdc (with
  constraints/dms_top_functional.sdc in high and low mode).
- Neither level's SDC sets a clock-path slew limit, and the project's own
  scripts check no clock slew. Sign-off's 60 ps at the register clock pins at
  TT is the only clock slew limit that is checked. The root scan muxes, the
  glitch-free mux's AND and OR cells, the divider's output, the clock gates and
  the long-wire buffers are held only to the 320 ps signal slew limit.
- The PLLs, the link layer, the frame-buffer writer and the chip's clock
  balancing are outside the block.

The SRAM's view is typical only and carries a 10% derate at every corner. These
figures rest on it and are estimates:

- the SRAM read path to its capture register (240 ps at SS) and every setup and
  hold check at an SRAM pin, among them the hold misses on the partitions'
  outputs to the SRAM address pins
- the SRAM clock pins' share of clk_core's insertion and skew
- the top's power and static IR drop, and the SRAM power of about 3.3 mW
  against the 4 mW allowed
