Partition size and FIFO depth
=============================

The ingress FIFO depth is the partition's sizing parameter. The specification
derives a minimum of 14 entries and accepts 14 to 20. Each depth was taken
through the partition's synthesis (`make tap-synth`, Yosys with the flow's
ASAP7 settings, CORNER WC) with ``VERILOG_TOP_PARAMS="FIFO_DEPTH N"`` in a work
folder of its own. Logic cells leave out buffers and tie cells, as sign-off's
size check does.

.. list-table::
   :header-rows: 1

   * - FIFO_DEPTH
     - Cells
     - Logic cells
     - Flip-flops
     - Cell area (um2)
   * - 8 (below the derived minimum)
     - 28,829
     - 26,681
     - 6,054
     - 3,937
   * - 14
     - 30,910
     - 28,599
     - 6,668
     - 4,245
   * - 16
     - 31,109
     - 28,709
     - 6,866
     - 4,315
   * - 20
     - 32,939
     - 30,402
     - 7,279
     - 4,546

Depths 8, 16 and 20 were synthesized from commit 418e908 with the parameter
overridden; depth 14 is the same RTL with its own default (work folder
dms_tap_r2). The partition is over its planned 25,000 cells at every accepted
depth. The demosaic alone is about 5,900 cells and the 5x6 window with its
read buffer and the 99-bit FIFO entries account for most of the rest. The
partition is built with 14 entries, the accepted depth nearest the plan. No
logic was added or removed to approach the estimate.

The top level synthesized to 32,003 cells of its own (30,278 logic cells) in
its first placement run,
against 16,000 planned. The output packer is about 7,800 cells, because
sustaining one 288-bit beat per cycle from four taps needs a beat queue per tap
and the output skid, and the six seam stores and three seam matchers add about
12,000. The locked ceiling (twice the estimate) holds at both levels.
