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


Clocks
------

.. list-table::
   :header-rows: 1
   :widths: 18 22 16 16 28

   * - Port
     - Source
     - high
     - low
     - Notes
   * - ``clk_hi``
     - PLL
     - 1.0 GHz
     - 1.0 GHz
     - Runs in both functional modes
   * - ``clk_lo``
     - PLL
     - 800 MHz
     - 800 MHz
     - Runs in both functional modes
   * - ``clk_tap0`` to ``clk_tap3``
     - Link layer, one per tap, asynchronous to each other and to the PLLs
     - 312.5 MHz
     - 250 MHz
     - Must run during ``rst_n``
   * - ``clk_scan``
     - Tester
     - 
     - 
     - 100 MHz in shift mode only
   * - ``clk_cfg_out``
     - Output, clk_core divided by two
     - 500 MHz
     - 400 MHz
     - Clock of the AXI4-Lite master and of ``irq``

clk_core is the glitch-free mux of ``clk_hi`` and ``clk_lo``, selected by
``rate_sel``, and clk_cfg is clk_core divided by two. Both are internal, so the
chip sees them only through ``clk_cfg_out``. The AXI4-Lite master must run on
``clk_cfg_out`` or on a copy of it that the chip balances against it, because
the control port's budgets count from that port. Every clock must be free of
glitches at the port, including the link clocks when they change with the mode.

The block's clock trees are built to the insertion delays of the Elkora-DMS
specification, section Clock tree and timing budgets, so that the chip balances
the block's ports against its neighbours with those figures.


Reset sequence
--------------

1. Start ``clk_hi``, ``clk_lo`` and every link clock, and set ``rate_sel`` for
   the mode. Hold ``test_mode`` and ``scan_en`` at 0.
2. Hold ``rst_n`` low for at least its minimum length (Elkora-DMS
   specification, section Resets) and release it. The link resets
   ``rst_tap0_n`` to ``rst_tap3_n`` may stay high.
3. Wait until the AXI4-Lite port accepts a transfer. A transfer that is
   presented earlier simply waits.
4. Write the ``PHASE``, gain and offset registers of each tap, ``FRAME_LINES``,
   ``BRIGHT_LEVEL`` and ``IRQ_ENABLE``, then write 0x3 to ``CTRL`` to start the
   update with seam matching on. For a sensor with R at global (0, 0) the
   phases of taps 0 to 3 are 0, 1, 0 and 1.
5. Start the sensor links, no earlier after the resets than the specification
   allows in section Resets. Each tap loads its values at its first frame
   start, and ``UPDATE`` then reads 0.

A single tap is reset through its ``rst_tapK_n``, for at least its minimum
length, while the block goes on. That tap's neighbours use their own copies of
the shared columns until the tap starts a clean frame, and ``ERR`` bits 4 and 5
report it. A link clock that stops must be restarted before its tap is used
again, and the tap must then be reset through ``rst_tapK_n``, because its link
side was not reset while its clock was stopped.


Mode entry
----------

High and low mode differ only in ``rate_sel`` and in the link clock rate. A rate
switch is made between frames. Stop the links after the last line of a frame,
change ``rate_sel``, change the link clocks, and start the next frame. The
switch completes within about 8 ns, in which clk_core and ``clk_cfg_out`` pause
for a few nanoseconds, and an AXI4-Lite transfer in progress then waits. No reset is needed, and the state of the block
is kept.

Shift mode is entered by setting ``test_mode`` to 1 and then ``scan_en`` to 1. The root scan muxes are plain muxes, so ``test_mode`` must
change only while the block is in reset or while its state does not matter. In
shift mode every root runs on ``clk_scan``, the SRAMs are disabled, and
``scan_in[8k+7:8k]`` and ``scan_out[8k+7:8k]`` carry the eight chains of
partition k and bits 42 to 32 the eleven chains of the top. The block must be
reset through ``rst_n`` after leaving shift mode.


Port budgets
------------

Each budget is the delay outside the block, counted from the mean arrival of the
clock at the block's port registers. Inputs are driven by a
``BUFx4_ASAP7_75t_R`` and every output carries 4 fF.

.. list-table::
   :header-rows: 1
   :widths: 30 16 27 27

   * - Ports
     - Clock
     - Input delay
     - Output delay
   * - ``tapK_data``, ``tapK_valid``, ``tapK_sof``, ``tapK_sol``,
       ``tapK_eof``
     - ``clk_tapK``
     - 45% of the period (1.44 ns in high mode, 1.80 ns in low mode), at least
       0.15 ns
     -
   * - ``m_axis_tready``
     - clk_core
     - 65% of the period (650 ps in high mode)
     -
   * - ``m_axis_tdata``, ``m_axis_tvalid``, ``m_axis_tlast``,
       ``m_axis_tuser``, ``m_axis_tid``
     - clk_core
     -
     - 65% of the period (650 ps in high mode)
   * - ``s_axil_`` inputs
     - ``clk_cfg_out``
     - 40% of the period (800 ps in high mode)
     -
   * - ``s_axil_`` outputs, ``irq``
     - ``clk_cfg_out``
     -
     - 40% of the period (800 ps in high mode)
   * - ``scan_in``, ``scan_en``, ``test_mode``
     - ``clk_scan``
     - 4 ns in shift mode
     -
   * - ``scan_out``
     - ``clk_scan``
     -
     - 4 ns in shift mode

The minimum input and output delays are 0 where the table gives none. The
frame-buffer writer decides ``m_axis_tready`` late, so the stream's budget
leaves the block 320 ps of the high-mode cycle for clock-to-output and wire.
``rst_n``, ``rst_tap0_n`` to ``rst_tap3_n`` and ``rate_sel`` are asynchronous
and enter through synchronizers. Each is bounded to 1 ns from its port to the
first synchronizer flop and has no hold requirement.


Hand-off views
--------------

Make builds every view below from a clean checkout, and none is committed.
``make tap-handoff`` writes the partition's netlist, database, GDS, LEF and one
Liberty view for each corner into build/dms_tap, from its routed and
ECO-repaired layout. The Liberty views are written in the flow's merged mode
(high-mode periods with ``scan_en`` free), each in a session with one corner
loaded and from constraints without a driving cell on the clock ports. Views
for each mode are not written yet. ``make top-handoff`` copies the top's
synthesized and final netlists, database, GDS and SPEF into build/dms_top; the
top's constraints are constraints/dms_top.sdc with
constraints/dms_top_functional.sdc in high and low modes. The top reads the
partition through these views from its clock tree on, and through abstract
views of the partition's placed database before that.

.. list-table::
   :header-rows: 1
   :widths: 22 78

   * - View
     - Content, for ``dms_tap`` and ``dms_top`` each
   * - GDS
     - The routed layout. The top's GDS holds the partition's.
   * - LEF
     - The abstract, with pins on their planned edges and layers and the
       supply pins on M6 (partition) or M7 (top)
   * - Liberty
     - Timing models for the high, low and shift modes at the slow, typical and
       fast corners, each written in a session with one corner loaded and from
       constraints without a driving cell on the clock ports
   * - Netlist
     - The final Verilog netlist with scan chains and clock trees
   * - SPEF
     - Parasitics of the routed layout at each corner
   * - SDC
     - The constraints of each mode, written out for each level

The SRAMs are the kit's ``fakeram_256x64`` and are not part of the views.


What is not signed off
----------------------

The partition is signed off in all three modes (run tap-r4). The top is routed
and has a GDS, and its sign-off run before the ECO stage failed on slack, clock
slew and port skew, electrical rules and IR drop (run top-p6), so the design
as a whole is not signed off. Sign-off covers the function on RTL and netlists, equivalence, clock-domain
crossings, setup and hold in every mode at SS and FF with extracted parasitics
and 5% OCV, port budgets, electrical rules, the power grid with static IR drop,
DRC and LVS. The following are not covered and remain with the chip team:

- Scan capture with ``test_mode`` at 1 and ``scan_en`` at 0 is not a timed mode,
  and no test patterns or fault coverage are produced.
- The SRAM timing rests on the kit's typical-only view with a 10% derate, so
  every figure that depends on it is an estimate.
- Dynamic IR drop, electromigration and crosstalk are not analysed.
- The sign-off of the top times the partitions by their Liberty models. The
  timing across both levels is checked by the project's own flat timing run.
- The PLLs, the link layer, the frame-buffer writer and the chip's clock
  balancing are outside the block.
- The block has one supply and no power domains.
