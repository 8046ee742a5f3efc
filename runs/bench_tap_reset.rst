Testbench: tap reset in mid-line and across a frame start
=========================================================

Two cases were added to ``test=resets`` and ``test=seam`` (commit dac7e29): a
tap reset at its minimum length in the middle of a line, in every core cycle of
a beat, and a tap held in reset across its neighbours' frame start. Both failed
on the RTL of commit 2165dd2 (``make bench``)::

    FAIL test=resets: tap 0 frame 1 output line 0 beat 0: crc 9603d329, expected c2e02081
    FAIL test=seam: tap 2 frame 8 output line 0 beat 0: crc d75fb7c4, expected 1c10098f

In the first, every beat of the tap's next frame was shifted by two pairs: the
packer kept the pair count and the partial beat of the interrupted line,
because only ``rst_core_n`` cleared them. In the second, the reset tap came back
with the opposite frame parity to its neighbours, so its seam store tags never
matched and seams 1 and 2 stayed in fallback, with no step of seam matching.

The fix (commit 418e908) clears a tap's partial beat while its ``stat_busy`` is
high, lets the crossbar assign each frame's parity to all four taps (a frame
start more than 1,024 core cycles after the first start of the current frame
opens a new frame), empties each seam store while its producer is in reset, and
makes the framer ignore a frame start that arrives during a tap reset.

.. list-table::
   :header-rows: 1

   * - Run
     - Before (2165dd2)
     - After (418e908)
   * - ``test=resets``
     - FAIL, 14 errors
     - PASS, 49 frames matched
   * - ``test=seam``
     - FAIL, seams 1 and 2 never left fallback
     - PASS, 32 frames matched, both seams back at the first clean frame

Mutants and coverage were then run on commit 418e908: 99.2% of lines and 99.0%
of branches, 27 of 30 mutants and 19 of 20 control mutants caught. The
survivor in the SRAM chip enable under ``test_mode`` led to a test-mode frame in
``test=low`` (commit 7cf70a4). Two survivors remain, both with a written reason
in the README.
