Elkora-DMS interface
====================

``dms_top`` takes four sensor taps on its south edge and sends one AXI4-Stream
of RGB pixels from its north edge. It is controlled through an AXI4-Lite port on
its west edge, which runs on the forwarded clock ``clk_cfg_out``. Each
partition's scan chains enter and leave on the south edge, in the channel east
of the partition, and the top's own chains on the east edge. Inside, each tap is handled by one copy
of the partition ``dms_tap``. This document gives what is seen at the ports of
both levels and in the registers. The design behind them is described in the
Elkora-DMS specification, and clock sources and port budgets in the Elkora-DMS
integration notes.

Signals are active high unless their name ends in ``_n``. Every input that is
named with a clock below is sampled on that clock's rising edge, and every such
output is driven from a register on it.


Ports of dms_top
----------------

.. list-table::
   :header-rows: 1
   :widths: 24 7 7 14 8 40

   * - Port
     - Dir
     - Width
     - Clock
     - Edge
     - Function
   * - ``clk_hi``
     - in
     - 1
     - 
     - west
     - PLL clock, 1.0 ns, runs in both functional modes
   * - ``clk_lo``
     - in
     - 1
     - 
     - west
     - PLL clock, 1.25 ns, runs in both functional modes
   * - ``clk_scan``
     - in
     - 1
     - 
     - west
     - Scan shift clock, 10 ns, used only while ``test_mode`` is 1
   * - ``rst_n``
     - in
     - 1
     - asynchronous
     - west
     - Reset of the whole block
   * - ``rate_sel``
     - in
     - 1
     - asynchronous
     - west
     - 0 selects clk_hi (high mode), 1 selects clk_lo (low mode)
   * - ``test_mode``
     - in
     - 1
     - static
     - west
     - 1 switches every clock root to clk_scan and holds the SRAMs disabled
   * - ``scan_en``
     - in
     - 1
     - static
     - west
     - 1 shifts the scan chains and opens every clock gate
   * - ``clk_tapK``
     - in
     - 1
     - 
     - south
     - Link clock of tap K, 3.2 ns in high mode and 4.0 ns in low mode
   * - ``rst_tapK_n``
     - in
     - 1
     - asynchronous
     - south
     - Reset of tap K
   * - ``tapK_data``
     - in
     - 96
     - clk_tapK
     - south
     - Link word of tap K, eight 12-bit pixels
   * - ``tapK_valid``
     - in
     - 1
     - clk_tapK
     - south
     - The link word is valid
   * - ``tapK_sof``
     - in
     - 1
     - clk_tapK
     - south
     - First word of a frame
   * - ``tapK_sol``
     - in
     - 1
     - clk_tapK
     - south
     - First word of a line
   * - ``tapK_eof``
     - in
     - 1
     - clk_tapK
     - south
     - Last word of a frame
   * - ``m_axis_tdata``
     - out
     - 288
     - clk_core
     - north
     - Eight RGB pixels of one tap
   * - ``m_axis_tvalid``
     - out
     - 1
     - clk_core
     - north
     - A beat is offered
   * - ``m_axis_tready``
     - in
     - 1
     - clk_core
     - north
     - The receiver takes the beat
   * - ``m_axis_tlast``
     - out
     - 1
     - clk_core
     - north
     - Last beat of the tap's line
   * - ``m_axis_tuser``
     - out
     - 1
     - clk_core
     - north
     - First beat of the tap's frame
   * - ``m_axis_tid``
     - out
     - 2
     - clk_core
     - north
     - Tap of the beat
   * - ``clk_cfg_out``
     - out
     - 1
     - 
     - west
     - clk_cfg forwarded, the clock of the AXI4-Lite port and ``irq``. It
       rises with every second rising edge of clk_core, in phase with the
       clock at the AXI4-Lite port registers, and carries ``clk_scan`` in
       shift mode.
   * - ``s_axil_awaddr``
     - in
     - 12
     - clk_cfg
     - west
     - Write byte address
   * - ``s_axil_awvalid``
     - in
     - 1
     - clk_cfg
     - west
     - Write address valid
   * - ``s_axil_awready``
     - out
     - 1
     - clk_cfg
     - west
     - Write address taken
   * - ``s_axil_wdata``
     - in
     - 32
     - clk_cfg
     - west
     - Write data
   * - ``s_axil_wstrb``
     - in
     - 4
     - clk_cfg
     - west
     - Write byte strobes
   * - ``s_axil_wvalid``
     - in
     - 1
     - clk_cfg
     - west
     - Write data valid
   * - ``s_axil_wready``
     - out
     - 1
     - clk_cfg
     - west
     - Write data taken
   * - ``s_axil_bresp``
     - out
     - 2
     - clk_cfg
     - west
     - Write response, always OKAY (0)
   * - ``s_axil_bvalid``
     - out
     - 1
     - clk_cfg
     - west
     - Write response valid
   * - ``s_axil_bready``
     - in
     - 1
     - clk_cfg
     - west
     - Write response taken
   * - ``s_axil_araddr``
     - in
     - 12
     - clk_cfg
     - west
     - Read byte address
   * - ``s_axil_arvalid``
     - in
     - 1
     - clk_cfg
     - west
     - Read address valid
   * - ``s_axil_arready``
     - out
     - 1
     - clk_cfg
     - west
     - Read address taken
   * - ``s_axil_rdata``
     - out
     - 32
     - clk_cfg
     - west
     - Read data
   * - ``s_axil_rresp``
     - out
     - 2
     - clk_cfg
     - west
     - Read response, always OKAY (0)
   * - ``s_axil_rvalid``
     - out
     - 1
     - clk_cfg
     - west
     - Read data valid
   * - ``s_axil_rready``
     - in
     - 1
     - clk_cfg
     - west
     - Read data taken
   * - ``irq``
     - out
     - 1
     - clk_cfg
     - west
     - Interrupt, high while an enabled tap has an error flag
   * - ``scan_in``
     - in
     - 43
     - clk_scan
     - south, east
     - Scan inputs, bits 8k+7 to 8k for partition k (south, east of partition
       k), bits 42 to 32 for the top (east), see Scan chains
   * - ``scan_out``
     - out
     - 43
     - clk_scan
     - south, east
     - Scan outputs, grouped as ``scan_in``, low in the RTL

K is 0 to 3, and each tap has its own set of link ports. After ``rst_n`` the
outputs ``m_axis_tvalid``, ``s_axil_awready``, ``s_axil_wready``,
``s_axil_bvalid``, ``s_axil_arready``, ``s_axil_rvalid`` and ``irq`` are 0.
``m_axis_tdata``, ``m_axis_tlast``, ``m_axis_tuser`` and ``m_axis_tid`` are
defined only while ``m_axis_tvalid`` is 1, and ``s_axil_rdata`` only while
``s_axil_rvalid`` is 1. ``clk_cfg_out`` runs during the reset.


Tap link
--------

A word is transferred on every rising edge of ``clk_tapK`` at which
``tapK_valid`` is 1. The marks ``tapK_sof``, ``tapK_sol`` and ``tapK_eof`` count
only with ``tapK_valid``. There is no backpressure.

.. list-table::
   :header-rows: 1
   :widths: 30 70

   * - Rule
     - Value
   * - Pixel i of a word
     - bits 12i+11 to 12i, pixels in ascending column order
   * - Word n of a line, taps 0 and 2
     - local columns 8n to 8n+7
   * - Word n of a line, taps 1 and 3
     - local columns 1272-8n to 1279-8n
   * - Words per line
     - exactly 160
   * - ``sol``
     - on word 0 of every line
   * - ``sof``
     - on word 0 of line 0 of a frame, together with ``sol``
   * - ``eof``
     - on word 159 of the frame's last line

The rate, the line gap and the skew between taps are given in the Elkora-DMS
specification, section Link pattern, and the first word allowed after a reset in
section Resets. Words that break these rules are handled as section Error
handling and seam fallback describes.


Output stream
-------------

The output stream follows the AMBA 4 AXI4-Stream Protocol Specification. A beat
is transferred on every rising edge of clk_core at which ``m_axis_tvalid`` and
``m_axis_tready`` are both 1. Once ``m_axis_tvalid`` is 1 it stays 1, and
``m_axis_tdata``, ``m_axis_tlast``, ``m_axis_tuser`` and ``m_axis_tid`` stay
unchanged, until the beat is transferred. ``m_axis_tvalid`` never waits for
``m_axis_tready``. There is no ``tkeep``, ``tstrb`` or ``tdest``, and every
byte of a beat is valid.

A beat carries eight pixels of the tap named by ``m_axis_tid``. The pixel
layout, the columns of each beat and the order of a tap's beats are given in
the Elkora-DMS specification, section Output packer and beat format. Each output
line of a tap is 159 beats, with ``m_axis_tlast`` on the last. A frame of H
lines gives H-4 output lines per tap, and ``m_axis_tuser`` marks the tap's first
beat of the frame. The beats of one tap keep their order. The order between taps
is free, because the taps are served in round-robin order as their beats become
complete. A beat that a tap reset leaves incomplete is never sent, and the tap's
output resumes with the first beat of its next frame. Complete beats that were
queued before the reset may still be sent.

How long ``m_axis_tready`` may stay low is derived in the Elkora-DMS
specification, section FIFO depth and output backpressure.


Control port
------------

The control port is an AXI4-Lite slave (AMBA AXI and ACE Protocol
Specification, part B) with 12-bit byte addresses and 32-bit data, timed on
clk_cfg as it leaves on ``clk_cfg_out``. Address bits 1 and 0 are ignored. The
write address and write data are taken independently, in any order, and the
write is carried out once both are held and the previous response has been
taken. The slave takes one write and one read at a time. A read returns its
data one cycle after its address is taken. Every response is OKAY. Reads of
unmapped addresses return 0, and writes to them are ignored. Bytes whose
``s_axil_wstrb`` bit is 0 are left unchanged. While the clk_cfg domain is in
reset the ready outputs are 0, so a transfer waits until the domain is ready.


Register map
------------

.. list-table:: Access types
   :header-rows: 1
   :widths: 20 80

   * - Type
     - Meaning
   * - RO
     - Read only, writes are ignored
   * - RW
     - Read and write
   * - RW staged
     - Read and write. The value reaches the tap at its first frame start
       after the next ``UPDATE``, and a read returns the staged value.
   * - W1C
     - Set by the hardware, cleared by writing 1
   * - RO, write clears
     - Read only, and a write of any value clears it, whatever its strobes

.. list-table:: Global registers
   :header-rows: 1
   :widths: 10 18 14 14 44

   * - Offset
     - Name
     - Type
     - Reset
     - Fields
   * - 0x000
     - ``ID``
     - RO
     - 0x444D5301
     - Block identifier
   * - 0x004
     - ``CTRL``
     - RW
     - 0x00000002
     - Bit 0 ``UPDATE``. Writing 1 takes a snapshot of the staged phase, gain
       and offset of all taps and makes it pending. Reads 1 until all four
       taps have loaded it, which a tap whose link has stopped delays until
       ``rst_n``. Bit 1 ``SEAM_EN`` enables seam matching.
   * - 0x008
     - ``IRQ_STATUS``
     - RO
     - 0x00000000
     - Bit k is the OR of tap k's ``ERR`` flags
   * - 0x00C
     - ``IRQ_ENABLE``
     - RW
     - 0x00000000
     - Bits 3 to 0, ``irq`` = OR of (``IRQ_STATUS`` AND ``IRQ_ENABLE``)
   * - 0x010
     - ``FRAME_LINES``
     - RW
     - 0x00001334
     - Bits 12 to 0, the frame height H (4,916)
   * - 0x014
     - ``BRIGHT_LEVEL``
     - RW
     - 0x00000200
     - Bits 11 to 0, the mean level (512) above which seam matching steps the
       gain rather than the offset

Tap k has a block of registers at 0x100 + 0x40k.

.. list-table:: Registers of tap k
   :header-rows: 1
   :widths: 10 18 14 14 44

   * - Offset
     - Name
     - Type
     - Reset
     - Fields
   * - +0x00
     - ``PHASE``
     - RW staged
     - 0x00000000
     - Bits 1 to 0, site of the tap's first pixel in readout order of line 0
       (0 R, 1 Gr, 2 Gb, 3 B)
   * - +0x04
     - ``GAIN_R_GR``
     - RW staged
     - 0x04000400
     - Bits 11 to 0 gain of R, bits 27 to 16 gain of Gr, unsigned with ten
       fractional bits
   * - +0x08
     - ``GAIN_GB_B``
     - RW staged
     - 0x04000400
     - Bits 11 to 0 gain of Gb, bits 27 to 16 gain of B
   * - +0x0C
     - ``OFFSET_R_GR``
     - RW staged
     - 0x00000000
     - Bits 11 to 0 offset of R, bits 27 to 16 offset of Gr, two's complement
   * - +0x10
     - ``OFFSET_GB_B``
     - RW staged
     - 0x00000000
     - Bits 11 to 0 offset of Gb, bits 27 to 16 offset of B
   * - +0x14
     - ``HWM``
     - RO, write clears
     - 0x00000000
     - Bits 4 to 0, the highest FIFO occupancy in words seen by the read side
       since reset or the last clear
   * - +0x18
     - ``ERR``
     - W1C
     - 0x00000000
     - Bit 0 overflow, bit 1 short line, bit 2 long line, bit 3 sync error,
       bit 4 seam fallback, bit 5 tap reset
   * - +0x1C
     - ``ADJ_GAIN``
     - RO
     - 0x00000000
     - Seam-matching gain correction of site c at bits 8c+7 to 8c, two's
       complement, always 0 on tap 0
   * - +0x20
     - ``ADJ_OFFSET``
     - RO
     - 0x00000000
     - Seam-matching offset correction of site c at bits 8c+7 to 8c, two's
       complement, always 0 on tap 0

``ERR`` bits 0 to 3 are set by the faults of the tap's link, bit 4 each time a
seam of the tap enters fallback after reset, and bit 5 each time ``rst_tapK_n``
resets the tap. A fault while the seam is already in fallback does not set bit 4
again. Bits outside the fields read 0 and ignore writes. Every register is
cleared by ``rst_n``. A tap reset changes no
register except the tap's ``HWM``, which restarts, and the ``ERR`` bits 4 and 5
that it sets.


Requests on one resource
------------------------

.. list-table::
   :header-rows: 1
   :widths: 40 60

   * - Requests
     - Outcome
   * - An AXI4-Lite read and write to the same register, taken in the same
       cycle
     - Both are carried out, and the read returns the value from before the
       write. A read taken after ``s_axil_bvalid`` has risen returns the new
       value. In between the order is free.
   * - A write of 1 to ``UPDATE`` while it reads 1
     - The ``UPDATE`` bit of the write is ignored and the pending snapshot
       does not change. ``SEAM_EN`` in the same write is written.
   * - A write to a staged register while ``UPDATE`` reads 1
     - The staged register takes the value, and it reaches the tap only with
       the next ``UPDATE``.
   * - A write of 1 to ``UPDATE`` and a tap's frame start within a few cycles
     - The tap loads at that frame start or at its next one, and the order is
       free. ``UPDATE`` reads 1 until it has loaded.
   * - A write of 1 to an ``ERR`` bit in the cycle in which the hardware sets
       it
     - The bit stays set.
   * - A write to ``HWM`` in the cycle in which the occupancy reaches a new
       high
     - The mark is cleared and restarts from the next cycle's occupancy.
   * - A seam-matching step and the right-hand tap's frame start in the same
       cycle
     - The tap samples either the old or the new correction at that frame
       start, and the order is free. In normal operation the step lands one
       line before the frame ends.
   * - A read of ``ADJ_GAIN`` or ``ADJ_OFFSET`` during a step
     - The read returns either the old or the new value, and the order is
       free.
   * - The producing tap's write and the consuming tap's request at one seam
       store
     - The request sees the entry from before the write and sees the new entry
       from the next cycle. A half-written entry never counts as present.
   * - Four taps with complete beats at the output packer
     - One beat is sent per cycle, in round-robin order over the taps. The
       order between taps is free, and the order within a tap is kept.
   * - ``m_axis_tready`` falls while a beat is offered and the next one is
       already taken from a tap
     - The offered beat stays on the port and the next one waits in the
       two-entry skid buffer. No beat is lost or sent twice, and
       ``m_axis_tvalid`` does not fall before its beat is transferred.


Scan chains
-----------

In shift mode (``test_mode`` and ``scan_en`` at 1) every flop of both levels
shifts on the rising edge of ``clk_scan``. Bit i of ``scan_in`` feeds chain i
and bit i of ``scan_out`` is driven by its last flop. Each chain holds the flops
of one clock domain only, at most 1,000 of them. The kit's scan flops have only
an inverted output, and each flop takes the inverted output of the one before
it, so a chain of an odd number of flops returns the data inverted.

.. list-table::
   :header-rows: 1
   :widths: 18 20 36 26

   * - ``scan_in``, ``scan_out`` bits
     - Level
     - Domain
     - Flops a chain
   * - 8k+5 to 8k
     - partition k
     - clk_core
     - 854 to 857 (run tap-r2)
   * - 8k+7 and 8k+6
     - partition k
     - clk_tap
     - 765 and 764 (run tap-r2)
   * - 32
     - top
     - the glitch-free mux's synchronizers and the clk_hi and clk_lo reset
       synchronizers, each synchronizer's two stages next to each other
     - 16
   * - 33
     - top
     - clk_cfg
     - at most 1,000
   * - 42 to 34
     - top
     - clk_core
     - at most 1,000, 873 to 881 each after the placement of run top-p8

The partition's chains are those of the signed-off partition of run tap-r5.
The top's chains follow from the flow's stitching rule (Elkora-DMS
specification, section Scan). Run top-p8 is the first top with eleven chains,
and its placement stitched them with 16, 910 and nine of 873 to 881 flops. The
scan shift simulation shifts 128 bits through each of the 43 chains of its
routed netlists. The order of the flops in each top chain is that of the
stitch report of the delivered layout. The RTL ties every ``scan_out`` bit low, and the chains exist only in
the netlists from placement on.


Ports of dms_tap
----------------

The partition's ports are grouped by prefix and placed by group on its edges, as
the Elkora-DMS specification gives in section Floorplan. The top ties
``cfg_reverse`` to 1 on taps 1 and 3 and to 0 on taps 0 and 2, and it ties the
west seam inputs of tap 0 and the east seam inputs of tap 3 to hit 0, data 0
and invalid 1.

.. list-table::
   :header-rows: 1
   :widths: 22 6 7 12 53

   * - Port
     - Dir
     - Width
     - Clock
     - Function
   * - ``clk_core``
     - in
     - 1
     - 
     - Core clock from the top's clock root
   * - ``clk_tap``
     - in
     - 1
     - 
     - Link clock of this tap, from its root scan mux
   * - ``rst_core_n``
     - in
     - 1
     - clk_core
     - Synchronized core reset from the top
   * - ``link_rst_n``
     - in
     - 1
     - asynchronous
     - ``rst_n`` AND ``rst_tapK_n``, synchronized inside into clk_tap and
       clk_core
   * - ``scan_en``
     - in
     - 1
     - 
     - Scan shift enable and clock gate test enable
   * - ``scan_in``
     - in
     - 8
     - 
     - Scan chain inputs, bits 5 to 0 for clk_core and 7 and 6 for clk_tap
   * - ``scan_out``
     - out
     - 8
     - 
     - Scan chain outputs, low in the RTL
   * - ``link_data``
     - in
     - 96
     - clk_tap
     - Link word
   * - ``link_valid``
     - in
     - 1
     - clk_tap
     - Link word valid
   * - ``link_sof``, ``link_sol``, ``link_eof``
     - in
     - 1 each
     - clk_tap
     - Frame and line marks
   * - ``lb_addr``
     - out
     - 8
     - clk_core
     - Line-buffer word address
   * - ``lb_rd``
     - out
     - 1
     - clk_core
     - Read of all four SRAMs of this tap at ``lb_addr`` (their chip enable)
   * - ``lb_we``
     - out
     - 4
     - clk_core
     - One-hot, the SRAM whose line is overwritten, only with ``lb_rd``
   * - ``lb_wdata``
     - out
     - 60
     - clk_core
     - Word written, five pixels
   * - ``lb_line``
     - out
     - 13
     - clk_core
     - Frame line number of the word written
   * - ``lb_frame``
     - out
     - 1
     - clk_core
     - Frame parity of that line
   * - ``lb_rdata``
     - in
     - 240
     - clk_core
     - Captured read word of SRAM i at bits 60i+59 to 60i, valid two cycles
       after ``lb_rd``
   * - ``px_data``
     - out
     - 72
     - clk_core
     - Pixel pair, lower column at bits 35 to 0 and higher column at 71 to 36,
       each R at bits 11 to 0, G at 23 to 12, B at 35 to 24
   * - ``px_valid``
     - out
     - 1
     - clk_core
     - The pair is valid
   * - ``px_ready``
     - in
     - 1
     - clk_core
     - The packer takes the pair
   * - ``px_sof``
     - out
     - 1
     - clk_core
     - First pair of an output frame
   * - ``px_eol``
     - out
     - 1
     - clk_core
     - Last pair of an output line
   * - ``seam_w_line``, ``seam_e_line``
     - out
     - 13
     - clk_core
     - Newest line L that the window needs, lines L-4 to L are requested
   * - ``seam_w_frame``, ``seam_e_frame``
     - out
     - 1
     - clk_core
     - Frame parity of that line
   * - ``seam_w_data``, ``seam_e_data``
     - in
     - 120
     - clk_core
     - Entry i at bits 24i+23 to 24i is line L-4+i, with the lower column at
       bits 11 to 0 and the higher at 23 to 12
   * - ``seam_w_hit``, ``seam_e_hit``
     - in
     - 1
     - clk_core
     - All five lines are present with matching tags
   * - ``seam_w_invalid``, ``seam_e_invalid``
     - in
     - 1
     - clk_core
     - The seam is in fallback, use the tap's own columns
   * - ``cfg_gain``
     - in
     - 48
     - clk_core
     - Snapshot gains, site c at bits 12c+11 to 12c
   * - ``cfg_offset``
     - in
     - 48
     - clk_core
     - Snapshot offsets, site c at bits 12c+11 to 12c
   * - ``cfg_phase``
     - in
     - 2
     - clk_core
     - Snapshot phase
   * - ``cfg_load``
     - in
     - 1
     - clk_core
     - An update is pending, load the snapshot at the next frame start
   * - ``cfg_gain_adj``, ``cfg_offset_adj``
     - in
     - 32
     - clk_core
     - Seam-matching corrections, site c at bits 8c+7 to 8c, sampled at every
       frame start
   * - ``cfg_hwm_clear``
     - in
     - 1
     - clk_core
     - One-cycle pulse, clear the high-water mark
   * - ``cfg_reverse``
     - in
     - 1
     - static
     - 1 on a right-to-left tap
   * - ``stat_loaded``
     - out
     - 1
     - clk_core
     - One-cycle pulse, the snapshot was loaded at a frame start
   * - ``stat_sof``
     - out
     - 1
     - clk_core
     - One-cycle pulse, a frame start entered the core side
   * - ``stat_hwm``
     - out
     - 5
     - clk_core
     - FIFO high-water mark in words
   * - ``stat_overflow``, ``stat_short``, ``stat_long``, ``stat_sync``
     - out
     - 1 each
     - clk_core
     - One-cycle fault pulses
   * - ``stat_seam_bad``
     - out
     - 1
     - clk_core
     - The tap is in reset, or has had a fault since its frame start other
       than a sync error flagged at that start
   * - ``stat_busy``
     - out
     - 1
     - clk_core
     - The tap's core side is in reset

The seam inputs are registered at the top and answer the request of the
previous cycle. Each ``cfg_`` input holds its value from the register file for
many cycles, but it is timed as an ordinary clk_core path.
