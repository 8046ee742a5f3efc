Testbench: partition mutants that survive
=========================================

Sign-off's mutants check of the partition (``signoff run signoff/dms_tap.toml
--only mutants``) met its bars on commit 267ef46 and again on commit 56237c3,
with 28 of 30 mutants and 17 of 20 control mutants caught, in 267 s and
256 s. It reported the same five survivors both times::

    note: survivor 5 (all): rtl/dms_tap_gain.v:141: u_gain.tag3[11] stuck at 0 (Yosys's $dff, pin Q, bit 11 of 17)
    note: survivor 13 (all): rtl/dms_sync.v:12: u_fifo.u_sync_overflow.stage2 inverted
    note: survivor 91 (control): rtl/dms_tap_linebuf.v:116: u_fifo.u_framer.rst_n stuck at 1 in 'if (!rst_n) begin', in the logic of u_linebuf.lb_rd
    note: survivor 99 (control): rtl/dms_tap_framer.v:66: u_fifo.u_framer.padding stuck at 0 in '!padding', in the logic of u_fifo.u_framer.take_word
    note: survivor 107 (control): rtl/dms_tap_gain.v:65: u_gain.frame_load stuck at 1 as the condition of 'end else if (frame_load) begin', in the logic of u_gain.gain_adjust

The top's check on commit 56237c3 (``signoff run signoff/dms_top.toml --only
mutants``, 545 s) caught 30 of 30 mutants, three more being proved equivalent
by sign-off, and 19 of 20 control mutants. Its one survivor is the ``rst_n``
term of ``dms_seam_sums``, which ``make prove-mutants`` proves.

Survivors 13 and 99 are proved to change no output by ``make prove-mutants``.
For the other three the README gives the reasons, worked out from the RTL, why
no stimulus within the specification shows them at the top's ports, or why the
bench cannot afford it. They were studied on copies of the bench that are not
committed, built with Verilator as ``make check-rate-switch`` builds the bench.
Some copies probed signals inside the design, which the committed bench may not
do, and survivor 5 was run with the mutant edited into a copy of its source
file.

Line-buffer enables and gain correction
---------------------------------------

A probe over the twelve runs counted the resets whose first cycle has a word
issued to the line buffer, the cycles in which a frame-start pair waits in gain
stage 1, and the distance from each change of a tap's gain correction to that
tap's next frame load:

.. list-table::
   :header-rows: 1

   * - Event
     - Runs
     - Count
   * - Reset starting with an issued word (survivor 91 makes an extra access)
     - ``test=resets``, ``test=reset_all`` seeds 1 and 2
     - 4, 2, 1
   * - Frame-start pair held in gain stage 1 (survivor 107 can differ)
     - all twelve
     - 0
   * - Core cycles from a correction change to the tap's next frame load
     - ``test=seam``
     - 563 at least

Sign-off's mutants check therefore applies survivor 91's extra access seven
times, and every run passes with it. Survivor 107 would need a step to land
while a frame-start pair is held, and the steps land more than 500 core cycles
before the pair arrives.

Line tag bit 11
---------------

Every line takes at least 640 core cycles, because the framer closes each line
at 160 words and serializes four pairs a word, so no frame reaches line 2,048
in less than 1.3 ms of simulated time. A copy of the bench with a still frame
of 2,049 lines passed on the RTL in 91.8 s and failed with the mutant in 69.6 s,
every tap one output line short::

    ERROR at 1386321.9 ns: tap 0 frame 0 (set still) incomplete: 2044 of 2045 lines

The twelve runs of sign-off's bench took 18.1 s together on commit 56237c3
(the limit is 40 s), so the frame cannot join them. It went into the bench as
``test=full_frame`` at the full height of 4,916 lines, and ``make
check-full-frame`` runs it on the RTL and on a copy with the mutant::

    run full_frame: 4 frames matched per tap (1 1 1 1), 3124032 beats taken, shortest clk_cfg_out phase 1.000 ns
    BENCH PASS
    ERROR at 1385664.0 ns: tap 0 frame 0 (set still) output line 2044 (frame line 2046) beat 0: tuser 1
    ERROR at 3322120.3 ns: tap 0 frame 0 (set still) incomplete: 4908 of 4912 lines
    PASS check-full-frame: the full frame passes on the RTL and fails with bit 11 of the line tag cleared

The RTL run took 164.6 s, the mutated one 168.0 s, and the check 8 min 4 s
with both builds.

Padding term
------------

The mutant differs only while the framer pads a line with a plain word at the
FIFO's head. About 2,900 stalls of ``m_axis_tready`` were tried, most of 90 to
300 core cycles, started at up to 24 core-cycle offsets around the end of a
normal line, of a line 24 words too long, of a frame followed by words without
marks, and of lines sent back to back. On taps 0 and 2, whose FIFOs were
probed, the write side took a start word with an overflow marker still pending
416 times, and no plain word ever reached the head while a line was
padded.

The RTL gives the reason. Any write clears a pending marker, so the marker
goes in only before the next start word, and after the marker the write side
drops plain words until a start word is written. The entry after a marker is
therefore always a start word, and the framer pads only with a start word or
nothing at the head. ``make prove-mutants`` now proves both halves (commit
0a49a7f): the FIFO's write side, with the read pointer free, writes a start
word next after every marker, and the mutated framer, fed in that order, never
pads with a plain word at the head. A cover shows a padded line after a reset
within 11 steps, and a planted change that also pops the start word of a short
line fails the read proof. The proofs take as given that the FIFO returns its
entries in the order written.

Overflow in consecutive lines
-----------------------------

The same copies showed two things that the committed runs do not reach. Once a
FIFO had overflowed near the end of a line, the later lines of that frame
overflowed as well, each about 54 ns after its ``sol``. The frame kept its
marks but lost whole lines: with stalls of 143 to 154 core cycles, 30 words
before the end of every third line of a 40-line frame, taps 0 to 3 sent 36, 27,
28 and 27 of their 36 output lines.

After that frame, seam 0 stayed in fallback through the next frame, which the
model expects to be exact, so taps 0 and 1 failed at the seam in every line::

    ERROR at 33464.0 ns: tap 0 frame 1 (set base) output line 0 (frame line 2) beat 158: crc 48a6a30f, expected 46cc4fbe
    ERROR at 33465.0 ns: tap 1 frame 1 (set base) output line 0 (frame line 2) beat 158: crc 79803b6a, expected 64d95583

Tap 1's window still requested the last line it had of the old frame, two
lines behind tap 0's newest entry in the west store of seam 0. The store flagged
tap 0 as running ahead in the cycle of tap 1's frame start and the one after,
and that error cleared the crossbar's record of tap 1's start, so the seam
never saw both starts. Stalls of 100 to 111 cycles in every second line, with
the lines back to back, left seam 1 in fallback in the same way.

.. list-table::
   :header-rows: 1

   * - Survivor
     - Sign-off's bench (commit 56237c3)
     - Outside sign-off
   * - 5, ``u_gain.tag3[11]``
     - survives
     - killed by ``make check-full-frame``
   * - 13, overflow synchronizer
     - survives
     - proved equivalent by ``make prove-mutants``
   * - 91, ``lb_rd`` and ``lb_we`` reset
     - survives, with its extra access made seven times
     - shows only on the partition's pins
   * - 99, ``padding`` in ``take_word``
     - survives
     - proved equivalent by ``make prove-mutants``, given FIFO order
   * - 107, ``gain_adjust`` enable
     - survives, its condition never met
     - not reached with ``FRAME_LINES`` at the frame height

A second clean frame after it matched the model on every tap, so the fallback
lasts one frame. Whether the specification counts that frame as started cleanly
is not settled, and no committed run covers the case.

Line-buffer access in reset
---------------------------

Survivor 91 lets a tap make one more line-buffer access in the first clk_core
cycle of its core reset, and the access writes consistent data, so no output
shows it. The specification, section Resets, now states the rule that it
breaks. A tap holds ``lb_rd`` and ``lb_we`` low while its core side is in
reset, from the clk_core edge at which the reset acts (the third after
``rst_n`` or ``rst_tapK_n`` falls), so its four SRAMs see neither a read nor a
write until the reset ends.

The bench checks the rule on the pins of its own SRAM model
(``tb/models/fakeram_256x64.v``), which both sign-off configurations now give as
the macro's model, so sign-off simulates it in place of the kit's. The model
spoils its whole array on an unknown write enable or address while it is
enabled, as the kit's model does, and also spoils the addressed word on an
unknown enable, so it is never more lenient with unknown inputs. Every instance
counts its clock edges and notes the edge of its latest access, a chip enable
or write enable that is not low. When a tap's reset input (``rst_n`` and
``rst_tapK_n`` together) falls, the bench notes the edge count of each of the
tap's four SRAMs, and when it rises, an access after the third edge fails the
run. The bench finds a tap's SRAMs by the instance names that the model reports
(``u_sram_K_J``, also part of the names in the top's netlists), and fails if it
does not find exactly four. It reads no signal inside the design, so the
partition's ``stat_busy``, which the top uses as its copy of the same reset, is
not needed.

.. list-table::
   :header-rows: 1

   * - Run
     - Result
   * - ``signoff run signoff/dms_tap.toml --only design,bench``
     - PASS, 14 of 14 and 16 of 16 items (the bench reaches nothing inside
       the design), 42 s for the bench check with its build
   * - ``signoff run signoff/dms_top.toml --only design,bench``
     - PASS, 14 of 14 and 21 of 21 items, 43 s for the bench check with its build
   * - ``signoff run signoff/dms_tap.toml --only design,bench,mutants``
     - PASS, 28 of 30 and 18 of 20 in control, 472 s
   * - ``signoff run signoff/dms_top.toml --only design,bench,mutants``
     - PASS, the same two survivors as on commit 56237c3 (both proved by
       ``make prove-mutants``), 878 s
   * - ``make check-rate-switch``
     - PASS, every clk_core phase at least 0.500 ns over 44,007 phases
   * - Twelve runs on a copy of the RTL with survivor 91 edited in
     - ``test=resets`` and ``test=reset_all`` seeds 1 and 2 fail, in 4, 2
       and 1 resets
   * - ``test=resets`` with the check one edge early, on the RTL, the
       partition's synthesized netlist and the top's routed netlist
     - fails in the same six resets at all three, on the legal access at
       the third edge
   * - ``test=resets`` and ``test=reset_all`` at gate level, both netlists,
       from all ones and from a random start
     - pass

The model reaches its package by name rather than through an import in its
header, because sign-off's mutants check of the top reads that header into
Yosys as the SRAM's black box, and an import there stopped it with a syntax
error. The checks ran on a machine loaded by routing runs. On a first version of the
change, which named the model in the bench file lists instead, the twelve runs
took 22.7 s and 29.2 s of simulation in the partition's bench check and 27.0 s
and 28.1 s in the top's, against 18.1 s on commit 56237c3 and a limit of 40 s.
Twelve runs of the bench before and after the change took 27.0 to 28.2 s and
20.8 to 27.6 s of CPU time side by side, so the check costs no measurable time. The mutants check names the first failing run::

    91,control,caught,"test=reset_all,seed=2","rtl/dms_tap_linebuf.v:116: u_fifo.u_framer.rst_n stuck at 1 in 'if (!rst_n) begin', in the logic of u_linebuf.lb_rd"
    ERROR at 1295.5 ns: tap 1: dms_tb.dut.u_sram_1_0.u_ram accessed at clk_core edge 4 of a core reset, which acts at edge 3

.. list-table::
   :header-rows: 1

   * - Survivor
     - Before the check (commit 56237c3)
     - With the check
   * - 5, ``u_gain.tag3[11]``
     - survives
     - survives
   * - 13, overflow synchronizer
     - survives
     - survives
   * - 91, ``lb_rd`` and ``lb_we`` reset
     - survives
     - caught by ``test=reset_all,seed=2``
   * - 99, ``padding`` in ``take_word``
     - survives
     - survives
   * - 107, ``gain_adjust`` enable
     - survives
     - survives

Survivors 5 and 107 have no such check. Bit 11 of the line tag needs a frame
of 2,049 lines, about 90 s of simulation, and the gain step of survivor 107
lands more than 500 core cycles before the frame-start pair that it could
change, unless ``FRAME_LINES`` differs from the lines sent, where the
specification does not say which correction applies.

The gate-level runs above were built as sign-off builds them, from the
flattened netlists of its last gate-level runs, and sign-off's own gatesim
check was not run here; the top's full sign-off runs it. ``make
check-full-frame`` and the scan shift simulation, which compile the same model,
were not run again.
The four-state reset simulation compiles the model with its new package in
Icarus and passes in both modes.
