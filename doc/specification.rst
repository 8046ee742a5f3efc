Elkora-DMS specification
========================

Elkora-DMS is the color path of a frame grabber chip. A 25-megapixel Bayer
sensor is read out through four taps of 1,280 columns, and the block turns the
four raw streams into one AXI4-Stream of RGB pixels. Each tap is processed by
its own copy of the partition ``dms_tap``, which is hardened once and placed
four times. The top level ``dms_top`` holds the four partitions, sixteen
line-buffer SRAMs, the seam logic that joins neighbouring taps, the output
packer, the register file and the clock root.

The block is built in the ASAP7 PDK. It runs at 1.0 GHz (SS, 0.63 V, 100 C) in
high mode and at 800 MHz in low mode, and it shifts its scan chains at 100 MHz
in a third mode, all from one layout. Each tap takes two pixels per core cycle,
so the block takes 8 Gpx/s in high mode. The output is the demosaic of the
stitched raw image, bit-exact against the reference model
(``model/dms_model.py``). Ports, registers and protocols are given in the
Elkora-DMS interface document, and clock sources and budgets in the Elkora-DMS
integration notes.


Image geometry
--------------

Tap k (0 to 3) covers global columns 1272k to 1272k+1279, so neighbouring taps
share eight columns and the sensor is 5,096 columns wide. Local column c of a
tap is counted in ascending global order whatever the readout direction. Taps 0
and 2 read left to right and taps 1 and 3 right to left. The two taps of a seam
therefore reach it at the same time in every line. Seams 0/1 and 2/3 are
reached at the end of a line and seam 1/2 at its start.

Each seam is split at its middle, and every tap owns its local columns 4 to
1275.

.. list-table::
   :header-rows: 1
   :widths: 30 20 50

   * - Global columns
     - Taken from
     - Use
   * - 0 to 3
     - tap 0, local 0 to 3
     - border, read but not output
   * - 1272k+4 to 1272k+1275
     - tap k, local 4 to 1275
     - owned and output
   * - 5092 to 5095
     - tap 3, local 1276 to 1279
     - border, read but not output

The output line has 4 x 1,272 = 5,088 columns, and output column x is global
column x+4. In a frame of H lines the first two and the last two lines are
border lines, so the frame gives H-4 output lines (lines 2 to H-3). A frame
must have at least five lines, and seam matching needs the ``FRAME_LINES``
register to hold its height. While ``SEAM_EN`` is 1, ``FRAME_LINES`` must not
be one above the height, 0 or 1.

Every output pixel is computed from a 5x5 window of the stitched image. Each
pixel of the window is taken from the tap that owns its column, after that
tap's gain and offset. Near a seam a tap therefore needs two columns that its
neighbour owns, for all five lines of the window. Its local columns 2 and 3
come from the west neighbour's local 1274 and 1275, and its local columns 1276
and 1277 from the east neighbour's local 4 and 5. These columns reach it
through the seam crossbar. A tap's own copies of the shared columns feed only
seam matching and seam fallback. The outer edges need no mirroring, because the
owned columns of taps 0 and 3 use only their own local columns 2 to 1277.


Bayer sites
~~~~~~~~~~~

The four sites are coded R = 0, Gr = 1 (green in a red line), Gb = 2 (green in
a blue line) and B = 3. The ``PHASE`` field of a tap gives the site of the
first pixel in readout order of line 0, which is local column 0 for a
left-to-right tap and local column 1279 for a right-to-left tap. The site of
local column c in line L is::

    site(L, c) = PHASE xor (2 * (L mod 2) + ((c + r) mod 2))

where r is 1 for a right-to-left tap and 0 otherwise, and ``xor`` acts on the
two-bit codes. For a sensor with R at global (0, 0) the phases of taps 0 to 3
are 0, 1, 0 and 1.


Link pattern
------------

Each tap delivers 96-bit words of eight 12-bit pixels on its own link clock.
The pixels of a word are always in ascending column order, and a right-to-left
tap sends its words in descending order. A line is exactly 160 words, framed by
the marks ``sol``, ``sof`` and ``eof``. The word format and the marks are given
in the Elkora-DMS interface, section Tap link.

The link sends at most four valid words in any five consecutive clk_tap cycles.
This equals the core's rate of two pixels per cycle in both modes (2.0 px/ns at
312.5 MHz in high mode, 1.6 px/ns at 250 MHz in low mode). In normal operation
at least 12 clk_tap cycles without a valid word separate the last word of a
line from the first word of the next. A line at full rate then takes 200
cycles, and the line period is 212 cycles (678.4 ns in high mode) against
640 ns of data. Lines may also follow each other with no idle cycle. The
ingress FIFO then never drains, so no stall can be absorbed and
``m_axis_tready`` must stay high.

Word n of a line must reach the ports of two neighbouring taps within two
clk_tap cycles of each other, for every n. This bounds how long a tap waits for
its neighbour's seam columns.


Tap data path
-------------

A tap's pipeline takes one pair of columns per core cycle with no bubble
between lines. A stall can come only from the pixel output handshake or from
waiting for a neighbour's seam columns. The ingress FIFO absorbs it, because
the link has no backpressure.

.. list-table::
   :header-rows: 1
   :widths: 25 20 55

   * - Unit
     - Clock
     - Function
   * - ``dms_tap_fifo``
     - clk_tap, clk_core
     - Port registers, asynchronous FIFO of link words, line framing,
       pixel reversal, Bayer sites, high-water mark
   * - ``dms_tap_gain``
     - clk_core
     - Per-color gain and offset on two lanes
   * - ``dms_tap_linebuf``
     - clk_core
     - Packs five pixels into a line-buffer word, reads four previous lines,
       writes the current one, holds read words in the skid buffer
   * - ``dms_tap_window``
     - clk_core
     - Unpacks two five-line columns per cycle into the 5x6 window, inserts
       seam columns
   * - ``dms_tap_demosaic``
     - clk_core
     - Edge-directed demosaic on two lanes
   * - ``dms_tap_output``
     - clk_core
     - Owned columns of output lines, valid and ready handshake


Ingress FIFO
~~~~~~~~~~~~

The link words and marks are registered at the partition's ports on clk_tap and
written into an asynchronous FIFO of ``FIFO_DEPTH`` entries (14, see FIFO
depth and output backpressure). Its pointers are Gray-coded and cross through
``dms_sync`` synchronizers. The depth need not be a power of two. The write
side drops a word when the FIFO is full, and then every word up to the next
word that carries ``sol``.

The read side takes the words into the core domain and issues one aligned pair
of columns (2m, 2m+1) per core cycle, four cycles per word. On taps 1 and 3
(``cfg_reverse`` = 1) it reverses the pixels within each word, so their core
stream is strictly descending. It tags every pixel with its Bayer site. It
closes every line at exactly 160 words and numbers the lines of a frame from 0,
as described under Error handling and seam fallback. It records the highest
occupancy that it has seen, in words, as the high-water mark.


Gain and offset
~~~~~~~~~~~~~~~

Each pixel p of site c is scaled and offset as::

    g = clip(GAIN[c] + GAIN_ADJ[c], 0, 4095)
    o = clip(OFFSET[c] + OFFSET_ADJ[c], -2048, 2047)
    y = clip(((p * g + 512) >> 10) + o, 0, 4095)

``GAIN`` is unsigned with ten fractional bits (1024 is 1.0), ``OFFSET`` is a
12-bit two's complement value, and the seam-matching corrections ``GAIN_ADJ``
and ``OFFSET_ADJ`` are 8-bit two's complement values. The loaded gain, offset
and phase change only at the tap's frame start, where the tap loads the
snapshot of the last ``UPDATE`` if it is pending for that tap. The corrections are sampled at every
frame start. The loaded values and the frame parity survive a tap reset and are
cleared only by ``rst_n``, which sets the loaded gain, offset and phase to the
registers' reset values (gain 1.0, offset 0, phase 0).


Line buffer
~~~~~~~~~~~

The gained stream is packed five pixels to a 60-bit word. Word w holds local
columns 5w to 5w+4, with column 5w+i at bits 12i+11 to 12i, so a line is 256
words. A right-to-left tap fills its words from 255 down to 0. Four SRAMs per
tap hold the four previous lines. For each word the tap reads all four SRAMs at
the word's address and, in the same cycle, writes the word into the SRAM that
holds the oldest line. The SRAM returns the old contents, so line L-4 is read
before it is overwritten. Line L is written into SRAM L mod 4. Each write
carries its line number and frame parity (``lb_line``, ``lb_frame``), from
which the top fills the seam stores and the seam sums.

There are exactly four register stages from the SRAM read edge to the window
register: the capture register beside the SRAM at the top, the partition input,
the unpack stage and the window register. The capture register loads on the
read enable delayed by one cycle, never on the pipeline's advance, because the
kit's SRAM model drives X on its outputs in every cycle without chip enable. A
stall that starts just after a read therefore never loses the read word.

Read words wait in a skid buffer at the partition input. Packing and the SRAM
write stop only when this buffer is full, never because the window waits for
seam columns. At line start, at seam 1/2, the window reaches the seam columns
after one word of its own line, while the tap's second seam word is still to be
written. The buffer must then hold that word and the two words in flight from
the SRAM, so it needs at least three entries. It has eight, which also hold the
window's steady lag behind the packer at a seam. A tap therefore waits for seam
columns only after its own two seam words of the line are in the neighbour's
store, and the two taps of seam 1/2 can never wait for each other.


Window
~~~~~~

The unpack stage turns each read word and the current word into columns of five
lines (L-4 to L) and feeds two of them per cycle into the 5x6 window register.
Lane 0 is centred on window column 2 and lane 1 on column 3, in stream order.
The window takes its local columns 2 and 3 from the west seam input and its
local columns 1276 and 1277 from the east seam input. When the seam input is
invalid, the tap's own copies of these columns are used instead. Tap 0's west
input and tap 3's east input are always invalid, so their border columns are
their own.

For input line L the window requests lines L-4 to L on ``seam_*_line`` and
``seam_*_frame``. It waits only when neither hit nor invalid is asserted, and it
requests nothing for L below 4, because those windows produce no output. The
answer reaches the window three cycles after a changed request, through the
store's output register and the partition's input register, and the window
ignores the seam inputs until then.


Demosaic
~~~~~~~~

W[dy][dx] is the window pixel at line r+dy and column c+dx around the centre
X = W[0][0], with dy and dx from -2 to 2. All arithmetic is signed, ``>>`` is an
arithmetic shift (rounding towards minus infinity) and
clip(v) = min(max(v, 0), 4095). G4 is the bilinear green at a non-green site,
and every use below stays inside the 5x5 window::

    G4(y, x) = (W[y][x-1] + W[y][x+1] + W[y-1][x] + W[y+1][x] + 2) >> 2

At an R or B site the green is interpolated along the lower of the two
gradients, with a Laplacian correction::

    lh = 2X - W[0][-2] - W[0][2]
    lv = 2X - W[-2][0] - W[2][0]
    dh = |W[0][-1] - W[0][1]| + |lh|
    dv = |W[-1][0] - W[1][0]| + |lv|
    eh = 2(W[0][-1] + W[0][1]) + lh
    ev = 2(W[-1][0] + W[1][0]) + lv
    e  = 2eh if dh < dv, 2ev if dv < dh, eh + ev otherwise
    Gc = clip((e + 4) >> 3)

Red and blue are interpolated by color difference, with these sums::

    S = sum over (y, x) in {(-1,-1), (-1,1), (1,-1), (1,1)} of (W[y][x] - G4(y, x))
    Hd = (W[0][-1] - G4(0, -1)) + (W[0][1] - G4(0, 1))
    Vd = (W[-1][0] - G4(-1, 0)) + (W[1][0] - G4(1, 0))

.. list-table::
   :header-rows: 1
   :widths: 10 30 30 30

   * - Site
     - R
     - G
     - B
   * - R
     - X
     - Gc
     - clip(Gc + ((S + 2) >> 2))
   * - B
     - clip(Gc + ((S + 2) >> 2))
     - Gc
     - X
   * - Gr
     - clip(X + ((Hd + 1) >> 1))
     - X
     - clip(X + ((Vd + 1) >> 1))
   * - Gb
     - clip(X + ((Vd + 1) >> 1))
     - X
     - clip(X + ((Hd + 1) >> 1))

The result does not change under a left-right mirror of the window, so the
descending stream of taps 1 and 3 is processed in stream order. The output
pixel is 36 bits with R at bits 11 to 0, G at 23 to 12 and B at 35 to 24. The
unit's latency in advance steps is the ``LATENCY`` parameter of its file.


Pixel output
~~~~~~~~~~~~

The output unit sends the owned columns 4 to 1275 of each output line, two per
cycle, as 636 pairs. Output line r is sent while input line r+2 streams, so
lines 2 to H-3 are sent and the frame height need not be known. The first pair
of output line 2 carries ``px_sof`` and the last pair of every output line
carries ``px_eol``. Taps 1 and 3 send their pairs in descending column order.
``px_ready`` reaches only the output unit's spare register, so it drives no
clock gate and no wide multiplexer.


Top level
---------

.. list-table::
   :header-rows: 1
   :widths: 25 10 65

   * - Unit
     - Count
     - Function
   * - ``dms_line_sram``
     - 16
     - ``fakeram_256x64`` with its capture register. Four per tap, one
       previous line each, 60 of 64 bits used. Chip enable is the read enable
       and is held low while ``test_mode`` is 1.
   * - ``dms_seam_store``
     - 6
     - One per direction at each seam, filled from the producing tap's write
       words
   * - ``dms_seam_xbar``
     - 1
     - Seam inputs of each tap and the fallback state of each seam
   * - ``dms_seam_match``
     - 3
     - Per-frame sums over the shared columns and the correction step
   * - ``dms_out_packer``
     - 1
     - Beats of eight pixels, round robin over the taps, output registers
   * - ``dms_regs``
     - 1
     - AXI4-Lite register file on clk_cfg
   * - ``dms_clock_root``
     - 1
     - Glitch-free mux, divider, forwarded ``clk_cfg_out``, root scan muxes
   * - ``dms_reset_sync``
     - 4
     - Reset synchronizers of clk_hi, clk_lo, clk_core and clk_cfg


Seam stores
~~~~~~~~~~~

The store that feeds tap j's east input is filled from tap j+1's write words at
addresses 0 and 1 (its local columns 4 and 5). The store that feeds tap j+1's
west input is filled from tap j's write words at addresses 254 and 255 (its
local columns 1274 and 1275). An entry holds the two columns of one line, the
lower column at bits 11 to 0 and the higher at bits 23 to 12, with the line
number and frame parity as its tag. An entry is present once both of its
columns have been written for that tag.

Each store keeps six lines, which cover the five lines of a window and the
producer's lead of up to one line. A new frame continues the ring after the
last line of the frame before. A producer that
runs into the next frame therefore never overwrites a line that is still
requested, whatever the frame height. The store answers a request for lines L-4
to L with their five entries and with hit when all five are present with
matching tags. An entry in the slot of line L-4 that is newer than L-4 shows
that the producer ran more than one line ahead, and it puts the seam into
fallback. The ring is emptied while the producing tap is in reset, because the
lines of a frame that the reset cut short would otherwise read as a producer
running ahead and hold the seam in fallback through the next clean frame.

The frame parity in the tags is assigned at the top. Each tap toggles its own
parity (``lb_frame``, ``seam_w_frame``, ``seam_e_frame``) at every frame start
that it reports on ``stat_sof``, and the parity survives a tap reset. A tap held
in reset over a frame start therefore misses one toggle and comes back in the
opposite parity to its neighbours. To avoid this, the crossbar numbers the
frames itself. A frame start that comes more than 1,024 clk_core cycles after
the first start of the current frame opens a new frame and inverts the top's
parity, and every other start within those 1,024 cycles belongs to the same
frame. The window is far longer than the skew between the taps' frame starts,
which the FIFO depth bounds to a few tens of cycles, and shorter than the
shortest frame (five lines of 640 cycles). Each tap has a flip bit that the top
applies to all three of its parity outputs before the stores. The bit is
inverted at a frame start whose frame has the same top parity as the tap's
previous frame, which happens only after a missed frame, so no word of the old
frame is still in the tap's pipeline. All flip bits and the top's parity are
cleared by ``rst_n``.

The write word is registered at the store and the entry is written one cycle
later. The hit and data are registered at the store, and the window allows for
that. What a request sees when it meets a write is given in the Elkora-DMS
interface, section Requests on one resource.


Seam matching
~~~~~~~~~~~~~

Seam matching steps the corrections of the right-hand tap of each seam towards
its left neighbour, so that the shared columns of both taps agree. Tap 0 is the
reference and its corrections are always 0. For seam j (taps j and j+1) and each
site c the unit sums the gained pixels of the eight shared columns over lines 0
to H-2 of a frame, taken from the write words of both taps::

    SL[c] = sum of tap j's pixels of site c, local columns 1272 to 1279
    SR[c] = sum of tap j+1's pixels of site c, local columns 0 to 7
    N[c]  = number of tap j's pixels of site c in those columns and lines

H is ``FRAME_LINES``. Each tap's sums are cleared at its frame start as the
write words show it, that is at the first write whose frame parity differs from
the write before it. The framer's frame start (``stat_sof``) does not clear
them, because the last line of the previous frame is still being written for a
few cycles after it. The sums close a few cycles after both taps have written
their shared columns of line H-2, one line before the frame ends, so the step is
in place before either tap starts its next frame. A frame counts if the seam was
valid from the later of its two taps' frame starts until the close, so the first
frame after a seam leaves fallback counts and a fallback after the close does
not stop its step. When the sums of such a frame close, and if ``SEAM_EN`` is 1,
each site is stepped once::

    D = SR[c] - SL[c]
    if SL[c] >= N[c] * BRIGHT_LEVEL:
        T = SR[c] >> 11
        if D > T:  GAIN_ADJ[c] of tap j+1 decreases by 1
        if D < -T: GAIN_ADJ[c] of tap j+1 increases by 1
    else:
        if 2D > N[c]:  OFFSET_ADJ[c] of tap j+1 decreases by 1
        if 2D < -N[c]: OFFSET_ADJ[c] of tap j+1 increases by 1

The corrections saturate at -128 and 127 and are cleared by ``rst_n``. The dead
band is half a step (a gain step of 1/1024 moves SR by about SR/1024, an offset
step moves it by N), so a fixed mismatch settles without flicker. A frame whose
sums have not closed when the next frame starts is skipped. The sums are 26
bits wide, enough for 8,191 lines.


Output packer and beat format
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The packer assembles four pairs of one tap into a beat of eight pixels and
queues up to two beats per tap. While a tap is in reset (``stat_busy``) the
packer drops the pairs of its unfinished beat, so the tap's next frame starts a
new beat. Complete beats already queued are still sent. It grants a complete
beat in round-robin order
over the taps in every cycle in which its two-entry skid buffer has room, and
drives the 288-bit stream from registers at the port. ``m_axis_tready`` reaches
only the clock gate of the port registers and two valid flags, so the wide
multiplexers have registered selects and the late ``m_axis_tready`` reaches no
wide logic.

Beat b (0 to 158) of tap k holds local columns 4+8b to 11+8b, which are output
columns 1272k+8b to 1272k+8b+7, in ascending order. Pixel i is at bits 36i+35
to 36i of ``m_axis_tdata``, with R at 36i+11 to 36i, G at 36i+23 to 36i+12 and B
at 36i+35 to 36i+24. A tap's line is 159 beats, in ascending b on taps 0 and 2
and descending b on taps 1 and 3. ``m_axis_tid`` is the tap, ``m_axis_tlast``
marks the last beat of a tap's line, and ``m_axis_tuser`` marks the first beat
of a tap's frame (the first beat of output line 2).


Register file
~~~~~~~~~~~~~

The register file runs on clk_cfg. Its values reach the core through
synchronous paths, because clk_cfg is clk_core divided by two, and events cross
as toggles so that each lasts one core cycle. Gain, offset and phase are
written into staged registers, and ``UPDATE`` copies them into a snapshot that
each tap loads at its next frame start, so a tap never runs a frame with a mix
of old and new values. Each tap's high-water mark and sticky error flags are
readable, and the flags drive ``irq``. The high-water mark is read through a
clk_core register beside the tap's configuration registers, because its read
path from the partition's pin to the read data register missed setup by 137 ps
at SS (run top-p6). The register map and the rules of
``UPDATE`` are given in the Elkora-DMS interface, section Register map.


Clock root
~~~~~~~~~~

The glitch-free mux is built from kit AND and OR cells. Each AND cell is
driven by a falling-edge enable flop of its own clock. Only the clk_hi side
samples ``rate_sel``, and it grants clk_lo to the other side through a
four-phase handshake, so both sides always act on the same request. Every
crossing into either side (``rate_sel``, the grant and each enable) passes two
synchronizer flops. The synchronizer flops take their clocks
through scan muxes of their own, so they shift on clk_scan. clk_core is the
mux output after its root scan mux. A flop toggling on clk_core divides it by
two, and clk_cfg is defined after the divider on the output of its own scan
mux. The divider's flop is clocked at the root of the clk_core tree, beside the
mux (section Clock tree and timing budgets). A clock buffer drives
``clk_cfg_out`` from the clk_cfg leaf whose arrival is nearest the mean of the
AXI4-Lite port registers, so that the port carries the phase of the clock at
those registers. A buffer taken from the root would lead them by about 400 ps
and fail input hold. The four tap clocks pass through root scan muxes between
their ports and their partitions. Each scan mux is a kit AO22 cell with an
inverter on the select, so that case analysis on ``test_mode`` leaves one arc.


Clocks and modes
----------------

.. list-table::
   :header-rows: 1
   :widths: 16 24 20 20 20

   * - Clock
     - Source
     - high
     - low
     - shift
   * - clk_hi
     - port, PLL
     - 1.0 ns
     - 1.0 ns, running
     - mux flops on clk_scan
   * - clk_lo
     - port, PLL
     - 1.25 ns, running
     - 1.25 ns
     - mux flops on clk_scan
   * - clk_core
     - glitch-free mux, after its scan mux
     - 1.0 ns from clk_hi
     - 1.25 ns from clk_lo
     - clk_scan
   * - clk_cfg
     - clk_core / 2, after its scan mux
     - 2.0 ns
     - 2.5 ns
     - clk_scan
   * - clk_cfg_out
     - clk_cfg on its port
     - 2.0 ns
     - 2.5 ns
     - not timed
   * - clk_tap0 to clk_tap3
     - ports, link layer
     - 3.2 ns
     - 4.0 ns
     - clk_scan
   * - clk_scan
     - port
     - not used
     - not used
     - 10 ns

The modes are named ``high``, ``low`` and ``shift`` in every SDC and
configuration. ``rate_sel`` (0 for high, 1 for low) is an asynchronous input
that the mux synchronizes into clk_hi. Both PLL clocks run in both
functional modes, so both are defined there and the mux's synchronizers are
timed. Each functional mode selects its mux path by case analysis on the mux's
inner enables.

In shift mode ``test_mode`` and ``scan_en`` are 1. ``test_mode`` switches every
root (clk_core, clk_cfg and the four tap roots) to clk_scan and holds the SRAM
chip enables low. ``scan_en`` selects the scan inputs of the flops and opens
every clock gate, because it is the test enable of every ``dms_clock_gate``.
The flow's SDC leaves ``scan_en`` free, because OpenSTA passes no clock edge
through a gate whose test enable is held at 1. The sign-off modes hold it by
case analysis.

The partition sees clk_core and clk_tap on its ports. Its SDC names its clocks
``clk_core`` and ``clk_tap``, and ``clk_scan`` on both ports in shift mode.


Rate switch
~~~~~~~~~~~

A change of ``rate_sel`` is synchronized into clk_hi. The clk_hi side raises
the grant only when it sees the clk_lo enable off, and it clears the clk_hi
enable on its falling edge. The clk_lo side sets its enable on its falling edge
once it sees the grant and the clk_hi enable off. The grant is withdrawn only
after the clk_lo enable is seen on. The clk_lo side then clears its enable, and
the clk_hi enable is set again only after it is seen off. A request is always
completed before the next one is taken, so a ``rate_sel`` pulse of any length
switches clk_core to clk_lo and back with whole phases, or not at all. A reset
keeps the same order (section Resets). The switch completes within about
8 ns, clk_core stays low for a few nanoseconds of it, and no phase is shorter
than half a period of clk_hi (500 ps). The core keeps its state, so a rate switch needs no
reset. It must fall between frames while the links are idle, because the link
clocks change with the mode.


Resets
------

Every reset is synchronous in its domain, because the kit's scan flops have no
reset pin. Each clock domain has its own two-flop reset synchronizer, and no
port accepts a transfer while the logic behind it is in reset.

.. list-table::
   :header-rows: 1
   :widths: 18 50 32

   * - Reset
     - Clears
     - Minimum length
   * - ``rst_n``
     - Clock root, every clk_core and clk_cfg register, the register file, the
       seam logic, the packer, and the link side of every tap
     - 40 ns
   * - ``rst_tapK_n``
     - Link side and core side of tap K, except its loaded gain, offset and
       phase and its frame parity. The seam stores that tap K fills and its
       unfinished beat in the packer are cleared. The seams of tap K fall back
       and ERR bit 5 of tap K is set.
     - 20 ns

``rst_n`` is synchronized into clk_hi and clk_lo. From the first reset cycle
the clk_lo side holds its enable off, and the clk_hi side requests clk_hi and
withdraws the grant once it sees the hold, so clk_core runs on clk_hi during the
reset in both modes, whatever ``rate_sel`` does. This also clears an unknown
state after power-up. The hold ends once the reset has ended and the clk_lo side
sees the grant withdrawn, and the mux then selects the clock that ``rate_sel``
names through its normal handshake. After the synchronized reset
releases, the divider is cleared for one clk_core cycle, the clk_cfg domain
leaves reset after eight clk_core cycles and its own synchronizer, and the core
domain after sixteen. Each partition forms its link reset from ``link_rst_n``,
which the top drives as ``rst_n`` and ``rst_tapK_n``, through a synchronizer on
clk_tap, and the tap's core reset from ``rst_core_n`` and a second synchronizer
of ``link_rst_n`` on clk_core.

Both pointers of an ingress FIFO must be cleared before either side uses them,
or the read side replays stale words. A reset must therefore last until each
side's cleared pointer has crossed to the other side while both are still in
reset. The lengths below count from the falling edge of the reset in low mode,
where every chain is longest. A synchronizer crossing counts three periods of
the receiving clock (one to sample, two flops) up to the edge at which the logic
behind it acts.

.. list-table:: Longest chain of ``rst_n``, low mode
   :header-rows: 1
   :widths: 70 15 15

   * - Step
     - Adds
     - Total
   * - Reset reaches the clk_hi and clk_lo logic (three clk_lo periods)
     - 3.75 ns
     - 3.75 ns
   * - First reset cycle holds the clk_lo enable off (one clk_lo period)
     - 1.25 ns
     - 5.0 ns
   * - The hold crosses into clk_hi, the grant is withdrawn and the clk_hi
       enable rises, after a rate switch still in progress (three and a half
       clk_hi periods)
     - 3.5 ns
     - 8.5 ns
   * - clk_core runs on clk_hi, reset passes the core synchronizer and the
       core reset register, and the read pointers clear (four clk_core periods)
     - 4.0 ns
     - 12.5 ns
   * - Cleared read pointer crosses into clk_tap (three clk_tap periods)
     - 12.0 ns
     - 24.5 ns

In parallel, the link side of each tap is reset after three clk_tap periods
(12 ns), and its cleared write pointer reaches the core side four clk_core
periods later (16 ns), because the core side registers the converted pointer
once more. The longest chain takes 24.5 ns in low mode and 21.6 ns in high
mode. The minimum length of ``rst_n`` is 40 ns in both modes, which leaves
15.5 ns of margin and does not rely on the synchronizers' release latency. Every
clock, including each tap's link clock, must run during ``rst_n``.

A tap reset acts on the link side through the clk_tap synchronizer (three
clk_tap periods, 12 ns) and on the core side through the clk_core synchronizer
(three clk_core periods, 3.75 ns). The cleared write pointer then reaches the
core side after four more clk_core periods (17 ns), and the cleared read
pointer reaches the link side after three more clk_tap periods (15.75 ns). The
minimum length of ``rst_tapK_n`` is 20 ns, which leaves 3 ns of margin in low
mode (13.6 ns is needed in high mode).

A tap holds ``lb_rd`` and ``lb_we`` low while its core side is in reset, from
the clk_core edge at which the reset acts (the third after ``rst_n`` or
``rst_tapK_n`` falls), so its four SRAMs see neither a read nor a write until
the reset ends.

After a reset the link side accepts words from the fourth rising edge of
clk_tap after both ``rst_n`` and ``rst_tapK_n`` are high, and the link must send
nothing earlier. Words that arrive while the core side is still in reset wait in
the FIFO. The read side discards every word before the first word with ``sof``,
without an error. An AXI4-Lite transfer presented in the first cycle after
``rst_n`` waits for the ready outputs, and ``m_axis_tvalid`` stays low until the
first beat of a new frame.


FIFO depth and output backpressure
----------------------------------

Within a line the link delivers words exactly as fast as the core takes them
(one word in four core cycles in both modes). The FIFO can drain only in the
line gap, which lasts 38 core cycles (12 clk_tap cycles). A stall of the core
therefore stays in the FIFO until the next gap. The depth must cover the
occupancy that the write side sees in steady streaming plus the largest stall
that a line may contain. The figures below hold in both modes, because every
rate scales by the same ratio.

.. list-table::
   :header-rows: 1
   :widths: 60 10 30

   * - Contribution
     - Words
     - Reason
   * - Burst of the link pattern
     - 2
     - Four words in four clk_tap cycles against one word per four core
       cycles, rounded up
   * - Write pointer synchronizer
     - 1
     - The read side sees a word up to four core cycles late, through two
       synchronizer flops and its pointer register
   * - Read pointer synchronizer
     - 3
     - The write side sees a freed entry up to three clk_tap cycles late, in
       which the core frees 2.4 words
   * - Line skew between neighbours
     - 2
     - Two clk_tap cycles and one core cycle of sampling, at most 8 core
       cycles of seam wait
   * - Output stall allowance
     - 6
     - 24 core cycles of ``m_axis_tready`` low
   * - Minimum depth
     - 14
     -

The accepted range of ``FIFO_DEPTH`` is therefore 14 to 20. The partition is
built with 14 entries, because the synthesized partition is larger than its
planned 25,000 cells at every accepted depth and 14 comes nearest (30,910 cells
at 14 entries, 31,109 at 16 and 32,939 at 20). The stall allowed per line is 32
core cycles in total (8 of seam wait and 24 of output stall), which the 38-cycle
line gap recovers before the next line.

The output stream carries at most one beat per core cycle, and the four taps
produce 636 beats per line period of 678 core cycles, so the stream has only 42
spare cycles per line. Every cycle with ``m_axis_tready`` low delays all four
taps together. ``m_axis_tready`` may therefore be low for at most 24 clk_core
cycles in any 680 consecutive clk_core cycles, while the links keep their
12-cycle line gap. With lines back to back it must stay high. The packer's beat
queues are not counted in this allowance. Beyond it the ingress FIFOs can
overflow, which is flagged and handled as below.


Error handling and seam fallback
--------------------------------

The read side of the FIFO frames every line at exactly 160 words, whatever the
link delivers, so a faulty link can never shift the line buffer or starve a
neighbour of a whole line. Each link fault raises a one-cycle pulse on the
partition's ``stat_`` outputs, which sets the tap's sticky ``ERR`` flag.

.. list-table::
   :header-rows: 1
   :widths: 22 43 35

   * - Fault (ERR bit)
     - Detected when
     - Action
   * - Overflow (0)
     - A valid word arrives while the FIFO is full, as the write side sees it
     - The word and every later word up to the next ``sol`` are dropped.
       The line read so far is padded to 160 words and may also be flagged
       short.
   * - Short line (1)
     - A word with ``sol`` or ``sof`` arrives before the line has 160 words
     - The line is padded with zero pixels to 160 words, then the word starts
       the next line. Padding takes four core cycles a word, as a received
       word does, so a line more than about six words short can also
       overflow the FIFO.
   * - Long line (2)
     - A word without ``sol`` arrives after the 160th word of a line
     - Words are dropped up to the next ``sol``. A missing ``sol`` shows as a
       long line.
   * - Sync error (3)
     - A ``sof`` without ``sol``, a ``sof`` before the previous frame's
       ``eof``, ``eof`` on a word other than the last of a line, or a line
       start without ``sof`` after ``eof``
     - A ``sof`` starts a new frame. After ``eof`` words are dropped up to the
       next ``sof``.
   * - Seam fallback (4)
     - A seam of the tap enters fallback
     - Both taps of the seam use their own copies of the shared columns
   * - Tap reset (5)
     - ``rst_tapK_n`` has reset the tap
     - Both seams of the tap fall back

A tap's ``stat_seam_bad`` is 1 while the tap is in reset and from any fault
until the tap's next frame start. An overflow also raises it again where the
read side reaches the dropped words, so it counts against the frame that lost
them even when the write side saw it before that frame's start. A sync error
flagged at a frame's first word belongs to the frame that ended and does not
raise ``stat_seam_bad``. No seam falls back for it, and ``ERR`` bit 4 is not
set. Seam j enters fallback when either of its taps
reports a fault, is in reset, or its store finds that the producer ran more than
one line ahead. It leaves fallback when both taps have started a frame with no
fault since the fault. A store error counts against a tap only if the request
that raised it belongs to the tap's current frame, so a neighbour that is still
reading the last lines of the previous frame neither cancels a start of the new
one nor keeps the seam in fallback once both taps have started it. While a seam is in fallback both of its taps use their
own copies of the shared columns, any pending wait for seam columns is
released, and seam matching skips the frame. When the seam leaves fallback, a
tap's requests that still belong to the frame before stay released, because
that is the frame whose seam columns the neighbour may have lost. After ``rst_n`` every seam starts
in fallback until both of its taps have started a frame.

Fallback covers both directions of a seam, so no tap waits on a neighbour that
has lost data. A tap whose link stops in mid-line reports nothing itself, but
its neighbours then wait for its seam columns until their own FIFOs overflow.
The overflow puts both seams into fallback, releases the waits and costs each
neighbour the rest of one line. The neighbours then go on with their own copies
until the silent tap starts a clean frame.

The output of a frame in which a fault or fallback occurred keeps its beat count
and marks (every line is 159 beats per tap), but its pixel values are not
defined. The next frame that both taps of every seam start cleanly is bit-exact
again. A partial beat of a tap that is reset is never sent. Beats of the
interrupted frame that are already in the packer may be sent or dropped.


Throughput
----------

Each tap takes two pixels per core cycle, so the four taps take 8.0 Gpx/s in
high mode and 6.4 Gpx/s in low mode. With the 12-cycle line gap the line period
is 678.4 ns in high mode, and a frame of 4,916 lines (5,096 x 4,916 pixels)
takes 3.335 ms, which is 300 frames/s. Low mode gives 240 frames/s.

The throughput figure ``gpx_per_s`` counts the link pixels that the four taps
take in per nanosecond over whole line periods of at least twelve lines sent
back to back at four valid words in five clk_tap cycles. It is printed only when
the output matched the model, no tap flagged an error, and no FIFO's high-water
mark grew after the first line of the measured window. A core that loses even
one cycle per line therefore cannot print it. The target is at least 8.0 in
high mode, and the sign-off bench of run top-p8 printed 8.000.


Floorplan
---------

The data runs from the south edge to the north edge at both levels. Routing uses
M1 to M6 in the partition and M1 to M7 at the top. SLVT cells are at most 25% of
the cells of each level (6.3% in run tap-r5 and 7.4% in run top-p8). The outlines
below were set at RTL freeze from the first routed layouts. Run tap-r5 built the
partition's, and run top-p8 the top's.


Partition
~~~~~~~~~

The partition's core is sized for 58% utilization of its routed cell area, with
an aspect of 1:1.5 (W:H). The routed area is not known when the core is made, so
the flow scales the synthesized area by the growth measured from synthesis to
the routed layout of run tap-r4, whose RTL is the partition's RTL at freeze.

.. list-table:: Cell area of the partition
   :header-rows: 1
   :widths: 55 20 25

   * - Stage
     - Cell area (um2)
     - Growth
   * - Synthesized, without buffers, plus the scan flop swap (run tap-r4)
     - 4,559.3
     -
   * - Placed, with repair buffers and taps (run tap-r2)
     - 4,767
     - 1.046
   * - Routed, with the clock tree, hold repair and ECO (run tap-r4)
     - 5,255.9
     - 1.102 after placement
   * - Synthesis to routed layout
     -
     - 1.153

For a synthesized area A, taken without buffers because timing-driven placement
removes them, the core is::

    W = sqrt(1.153 * A / (0.58 * 1.5))
    H = 1.5 * W

rounded up to an even number of sites (0.054 um) and rows (0.27 um). For the
synthesized area of run tap-r4 the routed estimate is 5,256.9 um2, and
W = 77.73 um and H = 116.60 um give a core of 1,440 sites by 432 rows,
77.76 x 116.64 um (9,069.9 um2). With a margin of 1.08 um on every side the die
is 79.92 x 118.80 um, 9,494 um2 against the goal of 9,500 um2. The routed cells
of run tap-r4 would fill this core to 57.9%. A partition whose routed cells grow
further keeps the outline and runs slightly above 58%.

Utilization is judged on the routed layout, at 58% +- 3. Before routing the
placed figure is held to 58% / 1.102 = 52.6% +- 3, so that the check in CI
passes a placement that will grow to 58%. Run tap-r4 was sized for 6% of growth
after placement, and its die of 76.8 x 114.5 um runs at 62.7% after routing.

The FIFO and the clk_tap logic sit at the south edge by the link pins. Gain,
line-buffer control, window and demosaic follow northward. The window sits near
the middle of the upper half, between the seam pins.

.. list-table::
   :header-rows: 1
   :widths: 18 52 10 20

   * - Edge
     - Ports
     - Pins
     - Layer
   * - South
     - ``link_`` data and marks
     - 100
     - M3
   * - South, middle
     - ``link_rst_n``, ``clk_tap``
     - 2
     - M5
   * - North
     - ``lb_``, under the SRAM capture registers
     - 327
     - M3
   * - North
     - ``cfg_``, ``stat_``, ``clk_core``, ``rst_core_n``, ``scan_en``,
       ``px_``
     - 258
     - M5
   * - West, upper half
     - ``seam_w_``
     - 136
     - M4
   * - East, upper half
     - ``seam_e_``
     - 136
     - M4
   * - East, lower half
     - ``scan_in``, ``scan_out``
     - 16
     - M4

The 327 line-buffer pins take about 75 um of the north edge on M3, a pitch of
about 0.23 um or six tracks. The 258 pins on M5 are placed between the supply
straps, at least two tracks apart. The seam pins take 136 in about 53 um, a
pitch of 0.39 um.


Top
~~~

The four partitions stand in a row along the south edge, each over its own tap
pins, so the row sets the core's width. The aspect of 1.75:1 then sets the
height. The gap from each partition's top edge up
to the SRAMs above it is a channel too, so it is held to 12 um like the
channels between partitions.

.. list-table:: Width
   :header-rows: 1
   :widths: 70 30

   * - Item
     - um
   * - Four partitions
     - 4 x 79.92 = 319.68
   * - Three partition channels
     - 3 x 11.8 = 35.4
   * - Space between the core's sides and the outer partitions
     - 2 x 3.24 = 6.48
   * - Core width, on the site grid
     - 361.58
   * - Die width, with a margin of 1.08 um on each side
     - 363.74

.. list-table:: Height
   :header-rows: 1
   :widths: 70 30

   * - Band
     - um
   * - South margin and the rows of the tap port buffers
     - 1.08 + 3.24 = 4.32
   * - Partitions
     - 118.80
   * - Strip between partitions and SRAMs (seam matching)
     - 11.88
   * - SRAMs
     - 42.00
   * - Output band (configuration registers, packer, output registers,
       register file)
     - 29.82
   * - North margin
     - 1.08
   * - Die height, 363.74 / 1.75 rounded up to whole rows
     - 207.90

The die is 363.74 x 207.90 um, 75,622 um2 against the goal of 76,000 um2. The
bands need only 195.92 um of core height with the output band at its minimum of
20 um, so the aspect sets the height and the output band takes the rest.

Every channel is at most 12 um: the three between the partitions and the strip
between the partitions and the SRAMs. The flow asks for 11.8 um between
partitions, because the partitions land on the placement grid. Run top-p6 asked
for 12.0 um and got 12.06, 11.92 and 12.06 um, and run top-p7 asked for 11.8 um
and got 11.92, 11.77 and 11.77 um. The strip is set to 11.88 um (44 rows) and
holds seam matching. The partitions stand 3.51 um above the core's south edge,
so that their north edge does not fall on a global routing cell boundary, and
the SRAMs are placed on the row at or below 11.88 um above them (11.904 um on a
trial floorplan). Run top-p8 rounded that row up and has 12.144 um, over the
limit.

Above each partition its four SRAMs (16.72 x 42 um, pins on the west edge on
M4) form two facing pairs. The west SRAM of each pair is mirrored so that both
pin edges face a 6 um channel that holds the pair's capture registers. A group
is 4 x 16.72 + 2 x 6 = 78.88 um wide and is centred over its partition on the
partition pitch of about 91.7 um, which leaves about 12.9 um between groups.
These gaps, and the strips between the outer groups and the core's edges, have
no rows, so that no cell is placed where only M5 and M7 can leave it to the
north or south.

The seam stores and the crossbar of each seam sit in the partition channel
below it, about 390 um2 of cells (28% to 31% of the channel at the floorplan of
run top-p6). Seam matching is placed in the strip between the partitions and the
SRAMs. The output packer and the 288 output registers lie in the north band,
with the register file at its west end by the AXI4-Lite pins. Each tap's staged
and snapshot configuration registers are placed at the foot of the north band
(8.1 um) over that tap's SRAM group, so that the 162 configuration wires of a
partition cross only its own group. The register file's and the packer's fences
stop 2.7 um short of the west and north edges, so that the port buffers stand
beside their pins. The clock root cluster is at the die's centre, in the top
6 um of the middle channel. Each tap clock's scan mux stands under its
partition, between the clock port and the partition's clock pin, and the scan
clock reaches the four muxes down the middle channel and along the strip under
the partitions. The pixel buses pass over the SRAMs on M5 to M7, since the SRAMs
block only M1 to M4.

The stream pins are ordered by their port registers, with ``m_axis_tready`` in
the middle of the north edge, so that the load enable reaches every register
over the shortest tree (section Stream port load enable), as in run top-p8.

.. list-table::
   :header-rows: 1
   :widths: 15 45 20 20

   * - Edge
     - Ports
     - Pins
     - Layer
   * - South
     - Tap links, each group under its partition
     - 408
     - M3, and M5 for ``clk_tapK`` and ``rst_tapK_n``
   * - South
     - Each partition's scan ports, in the channel east of it
     - 64
     - M3
   * - North
     - Output stream
     - 295
     - M5
   * - West
     - AXI4-Lite, ``irq`` and ``clk_cfg_out`` at the north end
     - 108
     - M4
   * - West
     - Clocks, ``rst_n`` and mode inputs, at the height of the clock root
     - 7
     - M4
   * - East
     - The top's own scan ports
     - 22
     - M4

A partition's scan pins are on its east edge, so its scan ports stand on the
south edge of the channel east of it. Over the partitions only M7 is free, so a
wire that crosses the south half from east to west must take the strips above
or below the partitions, as the scan paths of tap 0 did when its ports were on
the east edge (run top-p6).


Power plan
----------

The static IR-drop limit of 3% per rail is shared between the levels, because
their drops add. The partition gets 1% (6.3 mV at 0.63 V) from its supply pins
to any cell, and the top gets 2% (12.6 mV) from its own supply pins to the
partitions' pins, the SRAMs' pins and its own cells. Each SRAM is counted at
4 mW, 64 mW for the sixteen. At 0.63 V an SRAM then draws 6.3 mA, so each group
of four draws about 25 mA through the straps over it.

The partition's standard-cell rails on M1 and M2 are strapped on M5 (pitch
5.4 um) and M6 (pitch 10.8 um), and its supply pins are its M6 straps. The top
has rails and M5 and M6 straps over its own cells, with M5 pairs every 2.16 um
so that each 6 um capture channel holds a whole pair, and M7 straps over the
whole die (pitch 10.8 um, 0.544 um wide), which are its supply pins. The
partitions' M6 pins join the M7 straps above them, and the SRAMs' M4 supply
stripes join the M5 straps that cross them. The grid keeps 1 um clear of a
partition's sides but only 0.5 um above and below it, because the first row over
a partition starts 1.056 um above it, and with a 1 um halo that row's VSS rail
had no vias to M5 over any partition (6.1% static drop on VSS, run top-p6).

The drops that sign-off measured at each level, and what they rest on, are
listed in the Elkora-DMS integration notes, section Supply and IR drop.


Clock tree and timing budgets
-----------------------------

Timing is closed at SS with OCV (5% derate early and late, 10% on the SRAMs,
whose view is typical only), and hold also at FF. Setup uncertainty is 3% of
each period and hold uncertainty 10 ps.

.. list-table::
   :header-rows: 1
   :widths: 25 25 25 25

   * - Clock
     - Insertion from the port
     - Window
     - Skew
   * - clk_core
     - 600 ps, through the mux
     - +/- 50 ps
     - 100 ps over both levels
   * - clk_cfg
     - 715 ps
     - +/- 50 ps
     - 100 ps, as clk_core
   * - clk_tap0 to clk_tap3
     - 600 ps
     - +/- 40 ps
     - 80 ps each

Each insertion delay lies within half its skew budget, so that the chip can
match the neighbouring blocks. clk_core's insertion counts from the ``clk_hi``
or ``clk_lo`` port through the glitch-free mux to every clk_core register and
SRAM clock pin of both levels. The partition's own share comes from its timing
model (clk_core 205.0 to 267.3 ps and clk_tap 164.4 to 198.5 ps from its ports
at SS, run tap-r5), and the top's tree is balanced against it with delay chains
ahead of each partition's clock pin (flow/dms_top/balance.tcl). Inside the
routed partition check-clocks reads 229.5 to 280.7 ps (run tap-r6), 18.9 ps
later on the mean than the model, so the pins are aimed with that figure. A
flat timing run of both levels checks the result.

The tree builder balances its register tree against its tree of clock gates
with delay buffers on its own estimate, and repairs long wires afterwards: on
run top-p11 the top's registers reached 542.4 to 700.6 ps at SS on placement
parasitics, and 557.1 to 725.9 ps once routed. The tree stage therefore trims
clk_core towards the tree's centre within +- 42 ps, which leaves about 8 ps on
each side of the window once routing adds its 15 to 17 ps: a late branch takes
its clock from the nearest earlier net of the same clock, never past a clock
gate or an inverter, and is padded back with delay cells, and an early branch
is padded. On run top-p11's tree that gave 539.8 to 625.1 ps (trial top-p12t);
no routed layout has it yet.

The divider that makes clk_cfg is clocked at the root of the clk_core tree,
beside the glitch-free mux, so that clk_cfg starts early enough to reach its
715 ps through a tree of its own. The divider is part of the clock structure
and not a clk_core sink, so it counts in neither the insertion nor the skew of
clk_core. Its own loop, from the flop through its inverter back to the flop, is
timed like any other register-to-register path. The flop and the inverter are
x4 cells, because at x1 they took 296 ps at SS and clk_cfg reached its registers
at 934 ps (run top-p6). Paths between clk_cfg and clk_core registers see the
115 ps between their insertion targets as skew, which is timed.

.. list-table:: Clock trees at SS in high mode, routed run top-p16 (release 1.0), with run top-p11f before the ECO and swap stages
   :header-rows: 1
   :widths: 30 45 25

   * - Clock
     - Result
     - Target
   * - clk_core
     - 558.6 to 720.6 ps over every register and SRAM clock pin of both
       levels, skew 162.0 ps (run top-p11f: 557.1 to 725.9 ps, skew 168.8 ps)
     - not met
   * - clk_cfg
     - 671.4 to 747.5 ps, skew 76.1 ps (run top-p11f: 671.2 to 746.9 ps)
     - met
   * - clk_tap0 to clk_tap3
     - 583.5 to 613.3 ps, skew 29.3 ps each
     - met
   * - Slew at register clock pins, TT
     - within 60 ps (sign-off of runs top-p11f, top-p11g, top-p11x, top-p15 and top-p16; 31.2 ps in the
       partition of run tap-r6)
     - met

``make check-clocks`` reports the divider (register ``divider`` in
``u_clock_root``) on a line of its own and leaves it out of clk_core's window
and skew; on run top-p11f it reads 234.2 ps, and 234.3 ps on run top-p16. The latest clk_core registers
there hang below the tree builder's long-wire buffer ``max_length9260`` in
the north band, and the earliest are leaves of ``u_seam_store_0_w``. clk_cfg
reaches its registers at 667.8 to 766.0 ps in the tree stage's estimate and
at 671.2 to 746.9 ps once routed.

Neither level's SDC sets a clock-path slew limit
(``set_max_transition -clock_path``), and the project's own scripts check no
clock slew. The only clock slew limit that is checked is sign-off's 60 ps at
the register clock pins at TT. The other pins of the trees (the root scan
muxes, the glitch-free mux's AND and OR cells, the divider's output, the clock
gates and the long-wire buffers) are held only to the 320 ps signal slew limit.

The glitch-free mux needs its enable flops beside their AND cells. Each enable
flop is placed next to its AND cell and is excluded from balancing, so that the
enable changes while the AND cell's clock is low. The functional modes fix the
enables by case analysis, which hides this check. A separate timing run of the
top without that case analysis therefore checks the enable setup and hold at
both AND cells at SS and FF. On run top-p8 ``make check-mux`` reads 288.9 ps of
setup slack and 58.6 ps of hold slack.


Stream port load enable
~~~~~~~~~~~~~~~~~~~~~~~

``m_axis_tready`` loads the 294 port registers of the stream and is the
tightest path of the block, because its input delay leaves only 35% of the
period. Its budget counts from the mean clock arrival at the port registers.
The enable can reach the registers in two forms: through an enable mux at each
register's D input, or through leaf clock gates, whose clock pin leads their
registers by the gate's own delay, so that the gate must see the enable
earlier.

.. list-table:: Budget of the load enable at SS in high mode
   :header-rows: 1
   :widths: 70 30

   * - Item
     - ps
   * - Period
     - 1,000
   * - Input delay, 65% of the period
     - -650
   * - Setup uncertainty, 3% of the period
     - -30
   * - OCV, the capture clock 5% early on about 600 ps of insertion
     - -30
   * - Left at the port registers' mean clock arrival
     - 290
   * - Enable mux and the register's setup (SLVT cells)
     - about -40
   * - Budget to an enable mux
     - about 250
   * - Leaf gate's lead, its clock-to-output delay into the leaf (ICGx5 SLVT)
     - about -50
   * - Leaf gate's enable setup
     - about -50
   * - Budget to a leaf clock gate
     - about 190

The cell figures are those of the kit's SS library at clock and enable slews of
40 to 80 ps, so a slower enable edge costs more setup. The budgets are arrival
times with the 5% late derate included, so the enable tree's own delay must be
about 5% less (about 180 ps to a leaf gate). The two forms are compared at
global route, on the routed length of the enable tree. The enable reaches the
gates or muxes through a planned buffer tree from the ``m_axis_tready`` pin in
the middle of the north edge, and the port registers sit on balanced leaves of
their own, within 5% of the period (50 ps) of their mean arrival.

Leaf clock gates are used. On the global route of run top-p8, at SS in high mode,
the ten leaf gates' enables had +17.8 ps and an enable mux at each of the 292
gated port registers, built in place of the gates on an enable tree of 19
clusters, had -56.9 ps, because the mux needs two more buffer levels to reach
its 584 select pins along the north band (``make compare-enable``, record
"Stream port enable: leaf gates against enable muxes" in runs/). The flow builds
the leaf gates in its tree stage, gives each its own clock buffer and buffers
their enable ahead of the trial global route. In sign-off of run top-p8 the
enables have +27.0 to +77.1 ps at SS in high mode.


Port budgets
~~~~~~~~~~~~

The top's port budgets, by interface and mode, are given in the Elkora-DMS
integration notes, section Port budgets. The output stream's budget leaves the
block 320 ps of the high-mode cycle (period, less 650 ps of output delay and
30 ps of uncertainty) for clock-to-output and wire, before OCV.

The SRAM read reaches its capture register in 240 ps at SS with its 10% derate.
The partition's port budgets follow from the top's registers. Link inputs have
45% of the clk_tap period (at least 0.15 ns), because the partition stands
directly over its link pins. Inputs from top registers (``lb_rdata``, the seam
inputs, ``px_ready``, ``cfg_``) have 35% of the clk_core period. Outputs to top
registers or SRAM pins (``lb_``, ``px_``, ``stat_``, seam requests) have 40%.
The crossings between clk_tap and clk_core are bounded to one clk_core period.
The top's constraints carry the same bounds for each partition wherever its
netlist is read, as in flat timing, and leave them out where it is read as a
Liberty macro, which has no path between its clock pins.

In high and low modes the top's constraints make the scan ports and the scan
inputs (SI) of the top's flops false paths. The mode holds ``scan_en`` low by
case analysis, and every SE pin is driven from ``scan_en`` through buffers only,
so no flop samples SI and no scan port reaches a register that uses it. The
library states each SI check under the condition that SE is high, but the timer
applies no condition to checks, and the partitions' views keep their scan pins'
checks whatever ``scan_en`` holds. Shift mode times every scan path.


Scan
----

Every flop is a scan flop, and every chain holds at most 1,000 flops of one
clock domain. The chains are stitched after placement. Each domain gets chains
in proportion to its flop count, and at least as many as 1,000 flops a chain
need. Within a domain the falling-edge flops come first and the rest follow in a
serpentine over bands of eight rows, with a synchronizer's two stages kept
together. After the clock tree the partition's chains are stitched again by
clock leaf, so that most links join flops of one leaf and need no hold buffer.
The kit's scan flops have only an inverted output, so a chain of an odd number
of flops inverts.

Each partition has eight chains, clk_core first and clk_tap second, in the order
of their clock ports. At the built FIFO depth of 14 that gives six clk_core
chains on ``scan_in[5:0]`` and two clk_tap chains on ``scan_in[7:6]``. At a
depth of 20 the clk_tap domain would need three chains.

The top has as many chains of its own as its flops need at 1,000 flops a chain.
Its domains are taken in the order of their clock roots: the glitch-free mux's
synchronizers with the clk_hi and clk_lo reset synchronizers, then clk_cfg,
then clk_core. Run top-p7 has 8,847 scan flops, 7,901 of them on clk_core,
which gives eleven chains: one for the mux's synchronizers, one for clk_cfg and
nine for clk_core. Top ports ``scan_in[8k+7:8k]`` and ``scan_out[8k+7:8k]``
serve partition k, and bits 42 to 32 serve the top. The chains and their
lengths are listed in the Elkora-DMS interface, section Scan chains.

In shift mode every flop runs on clk_scan, but through trees of different
depth: the clock root's own flops sit at the root, and gated branches and the
partitions sit lower. The flow adds no lockup latches. Every link between flops
of different depth is repaired for hold in shift mode, which sign-off times like
every other mode. The ECO stage of run top-p8 repaired 4,631 such endpoints
with 5,232 buffers, but that repair did not route, and its routed layout before
the ECO stage misses shift-mode hold by 346.6 ps at SS (1,510 endpoints). Run
top-p9 repaired them on the globally routed design with 5,118 cells, and the
global route of the repaired design did not converge in the channels between
the partitions, where the seam stores' chains pass between leaves that arrive
20 to 30 ps apart at FF. At no hold margin run top-p10 took 3,241 cells for
shift mode, and the band of the channel between taps 1 and 2 where they stand
still did not route at the flow's layer reserve.


Verification
------------

The reference model is written before the RTL and is bit-exact at frame level.
The self-checking top-level testbench compares every output beat, per tap,
against the model. The order between taps is free.

.. list-table::
   :header-rows: 1
   :widths: 25 75

   * - Run
     - Content
   * - ``test=workload``
     - High mode, twelve lines back to back on all four taps, prints
       ``gpx_per_s``
   * - ``test=low``
     - A frame in low mode, then a frame in test mode on clk_scan, whose
       first four lines never reach the output because the SRAM chip
       enables are held low
   * - ``test=rate_switch``
     - Rate switch between two 16-line frames with both PLL clocks running,
       every clk_core phase at least 500 ps
   * - ``test=backpressure``
     - ``m_axis_tready`` low at the allowance in every line, then far beyond
       it with every FIFO overflowing
   * - ``test=stalls``
     - Stalls starting in each of the five line-buffer word phases, and both
       links of seam 1/2 idle for two cycles after each line's first word
   * - ``test=resets``
     - Each reset alone in mid-frame at its minimum length, with an access in
       the first cycle after it, a tap reset in each core cycle of a beat,
       and ``rst_n`` alone with words still queued
   * - ``test=reset_all``
     - All resets together from a random point of a frame (two seeds)
   * - ``test=errors``
     - Short line, long line and missing ``sol``, each followed by a clean
       frame
   * - ``test=silent``
     - Tap 1's link stops in mid-frame, taps 0 and 2 go on; tap 1 sends
       nothing in the first frame after ``rst_n``
   * - ``test=registers``
     - Reset values, unmapped space, a read and a write in one cycle, a write
       while ``UPDATE`` reads 1, an update straddling frame starts, and
       ``UPDATE`` writes within a few cycles of a frame start
   * - ``test=seam``
     - Seam matching over five frames with a fixed gain mismatch, then tap 2
       held in reset across its neighbours' frame start
   * - ``test=seam_frame_start``
     - Two frames of six lines, the second's ``sof`` in the clk_tap cycle
       after the first's ``eof``, taps 1 and 3 3.0 ns behind taps 0 and 2,
       and every seam disagreeing only in the first frame's last line. The
       corrections must stay 0 and the next frame must match the model.
   * - ``test=seam_rejoin``
     - Frames of nine lines in which ``eof`` cuts one frame short after line
       4 on tap 0, and later after line 5 on taps 0 and 2. The right-hand tap
       of each seam reads its shared columns 64 higher, so a seam in fallback
       shows. The next frame must match the model, and the corrections must
       follow it after every frame.
   * - ``test=rate_glitch``
     - With the links idle, ``rate_sel`` pulses of 1 to 6 ns in steps of
       0.25 ns from each mode. No ``clk_cfg_out`` phase may be shorter than
       1 ns (a high and a low clk_core phase), the core must run on the
       selected clock 50 ns after each pulse, and a frame afterwards must
       match the model.
   * - ``test=reset_glitch``
     - ``rst_n`` falling from 6 ns before to 6 ns after a ``rate_sel`` change,
       in steps of 0.25 ns, from each mode, then ``rate_sel`` pulses of 1 to
       6 ns while ``rst_n`` is low. No ``clk_cfg_out`` phase may be shorter
       than 1 ns, the selected mode's period must show after each reset, and
       a low-mode frame afterwards must match the model.
   * - ``test=seam_wait``
     - Frames of eight lines back to back, with ``rst_tap1_n`` low for 20 ns
       in line 5 of one frame and ``rst_tap3_n`` in a later one. The next
       frame must match the model on every tap, and no FIFO may overflow.
   * - ``test=overflow_frame``
     - Frames of six lines in which tap 0 loses the last 29, 12 and 40 words
       of a frame's last line, ``eof`` included, so that padding overflows
       the FIFO into the next frame. The corrections must stay 0 after every
       frame, and the last frame must match the model.

Sign-off takes twelve simulations at most, so its bench runs the last six in
the simulations of ``test=rate_switch``, ``test=backpressure``,
``test=stalls``, ``test=errors`` and ``test=seam`` (plusarg ``+then=``, a
comma-separated list), each from its own power-up.

A thirteenth run, ``test=full_frame``, sends one still frame of the full 4,916
lines, so that the line numbers reach bits 11 and 12, which no other run sets.
It takes about 3.3 ms of simulated time, far beyond the bench's 40 s, so
``make check-full-frame`` runs it outside sign-off, on the RTL and on a copy
whose gain stage clears bit 11 of the line tag, which must fail.

The project's own scripts run the scan shift simulation through every chain, a
four-state reset simulation in Icarus in which no control output is unknown
after reset, flat timing across both levels, insertion and skew, utilization,
SLVT share and the enable check of the glitch-free mux. They check no clock
slew, which sign-off checks at the register clock pins only. Sign-off
runs every mode at SS and FF from one routed layout. The twelve testbench runs
pass on the RTL and in gate-level simulation in the sign-off of run top-p8. The state of every other check is kept in the design review and
in signoff/pending.
