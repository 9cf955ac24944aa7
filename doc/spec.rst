Gumweed-ME specification
========================

Gumweed-ME is the motion estimator of a 1080p broadcast standards converter. It
matches the half-resolution luma (960 x 540) of a previous and a current
picture in 8 x 8 blocks by three-dimensional recursive search, in three
meandering passes per picture pair, and sends one quarter-pel vector per block
and pass. It is built in IHP SG13G2 at 103 MHz from 16 two-port SRAMs and about
30,000 cells. The matching datapath and all SRAMs sit in a switchable power
domain (ME). The registers, stream handshakes, sequencer and clamps stay on
(domain AON).

This page defines the function exactly, so that the reference model, the RTL
and the testbench can agree bit for bit. The ports, registers, stream rules,
resets and power sequence are in the interface specification. The floorplan,
clocking and budgets are in the implementation plan.

Picture and blocks
------------------

A picture is ``WB`` blocks wide (1 to 120) and ``HL`` lines high (1 to 544).
It has ``HB = ceil(HL / 8)`` block rows, so the block grid covers ``8 WB``
pixel columns and ``8 HB`` lines. Lines ``HL`` to ``8 HB - 1`` are never sent.
Wherever a read needs such a line, line ``HL - 1`` is read in its place.

A luma word holds four 8-bit pixels, the leftmost in bits 7:0. Word ``w`` of a
line holds pixels ``4w`` to ``4w + 3``, and a line has ``2 WB`` words. A
vector word holds ``vx`` in bits 15:0 and ``vy`` in bits 31:16, both two's
complement in quarter pixels.

Each pass the sources send, in raster order, the whole previous picture
(reference stream), the whole current picture (current stream) and one vector
field of ``WB x HB`` vectors (previous-vector stream). For pass 1 the field is
the previous picture pair's final field. For passes 2 and 3 it is the field
that the pass before produced, put back into raster order by the frame store.

Meander order
-------------

Each pass visits the blocks row by row, from block row 0 to ``HB - 1``. Even
rows run left to right (``bx`` from 0 to ``WB - 1``) and odd rows right to
left. We write ``d = +1`` for an even row and ``d = -1`` for an odd one. The
output vectors of a pass leave in this processing order, and the last vector
of a pass carries ``vec_last``.

Candidates
----------

Every block tries eight candidate vectors, always in this order. The order
matters, because a tie keeps the candidate tried first.

==  ======  =================================================  =============
#   Name    Source vector                                      Penalty class
==  ======  =================================================  =============
0   Z       zero                                               zero
1   P       input field at ``(bx, by)``                        previous
2   T1      input field at ``(bx, by + 1)``                    temporal
3   T2      input field at ``(bx, by + 2)``                    temporal
4   S2      this pass, row above, at ``(bx + d, by - 1)``      spatial
5   U2      S2 source plus update ``UPD[lfsr[3:0]]``           update
6   S1      this pass, the block decided just before           spatial
7   U1      S1 source plus update ``UPD[lfsr[7:4]]``           update
==  ======  =================================================  =============

A source whose block lies outside the field gives the zero vector, and nothing
is read for it. That covers T1 when ``by + 1 >= HB``, T2 when
``by + 2 >= HB``, S2 in block row 0 or when ``bx + d`` is outside 0 to
``WB - 1``, and S1 for the first block of a pass. For the first block of any
other row, S1 is the last block of the row above, which is the block directly
above it. U2 and U1 add their update to the source vector, zero or not.

The update table ``UPD`` holds 16 vectors ``(ux, uy)`` in quarter pixels:

=====  ========  =====  ========  =====  ========  =====  ========
Index  Update    Index  Update    Index  Update    Index  Update
=====  ========  =====  ========  =====  ========  =====  ========
0      (1, 0)    4      (2, 0)    8      (4, 0)    12     (8, 0)
1      (-1, 0)   5      (-2, 0)   9      (-4, 0)   13     (-8, 0)
2      (0, 1)    6      (0, 2)    10     (0, 4)    14     (0, 8)
3      (0, -1)   7      (0, -2)   11     (0, -4)   15     (0, -8)
=====  ========  =====  ========  =====  ========  =====  ========

Update LFSR
-----------

The LFSR is a 16-bit Galois register. At the start of pass 1 of each picture
pair it is loaded with ``SEED``, or with 1 when ``SEED`` is zero. A block uses
the value that the register holds when the block is formed, and the register
then steps once. It steps once per block and runs on through passes 2 and 3.
One step is ``lfsr = (lfsr >> 1) ^ (lfsr[0] ? 16'hB400 : 16'h0000)``.

Clamping
--------

Every candidate, the zero vector included, is clamped before it is matched.
An update is added to its source vector as that vector was decided, and only
the sum is clamped for this block, so a source outside this block's range is
not clamped before the add. The sums lie within -264 to 263 for ``vx`` and
-56 to 55 for ``vy``. For block ``(bx, by)`` each component is limited to a
range ``[lo, hi]``::

    vx_lo = max(-256, -32 bx)      vx_hi = min(255, 32 (WB - 1 - bx) + 3)
    vy_lo = max(-48,  -32 by)      vy_hi = min(47,  32 (HB - 1 - by) + 3)

and ``v = min(max(v, lo), hi)``. The first bound is the stores' vector range.
The second keeps the integer 8 x 8 footprint inside the ``8 WB x 8 HB`` block
grid, so zero always lies in range. The clamped vector is the one that is
matched, compared, sent out and used as a later block's source.

Interpolation
-------------

For a clamped vector ``(vx, vy)`` we write ``ix = vx >>> 2``,
``fx = vx & 3``, and the same for ``y``. Output pixel ``(i, j)`` of the block,
``i`` the column and ``j`` the line, both 0 to 7, uses the reference pixels

    ``A = R(x, y)``, ``B = R(x + 1, y)``, ``C = R(x, y + 1)``,
    ``D = R(x + 1, y + 1)``, with ``x = 8 bx + ix + i`` and ``y = 8 by + iy + j``.

``R(x, y)`` reads column ``min(x, 8 WB - 1)`` of line ``min(y, L - 1)``,
where ``L`` is ``HL``, or fewer lines after an early ``ref_last`` (see
Framing). Clamping keeps ``x`` and ``y`` at 0 or above, so only the ninth
column or line can fall outside the block grid, and it repeats the last one.
Horizontal then vertical filtering gives::

    h0 = A (4 - fx) + B fx
    h1 = C (4 - fx) + D fx
    p  = (h0 (4 - fy) + h1 fy + 8) >> 4

which is exact bilinear interpolation with one rounding, half up. The
intermediate values ``h0`` and ``h1`` need 10 bits and the sum 12.

Matching and selection
----------------------

The current block holds pixels ``Cur(8 bx + i, min(8 by + j, Lc - 1))``, where
``Lc`` is ``HL`` or fewer lines after an early ``cur_last``. For each
candidate::

    SAD  = sum over i, j of | p(i, j) - Cur(i, j) |       (0 to 16,320, 14 bits)
    cost = SAD + PEN[class]                                (15 bits)

``PEN`` holds five 8-bit penalties (zero, previous, temporal, spatial, update).
The first candidate (Z) sets the best cost and vector. A later candidate
replaces them only if its cost is strictly lower, so equal costs keep the
candidate that was tried first. The best vector is the block's result. It is
sent on the vector stream and becomes S1 of the next block, and S2 of the
blocks below it.

Passes and picture pairs
------------------------

A picture pair runs three passes, one after the other, with the same
configuration. The configuration (``WB``, ``HL``, the penalties and ``SEED``)
is loaded once, when the pair starts, and stays fixed until the pair ends.
Each pass reads its own copy of the two pictures and its own input field, and
produces one output field.

Framing
-------

Each stream's words are counted against its ``*_last``. A luma picture has
``2 WB x HL`` words and a field ``WB x HB`` words.

- A late ``*_last``: words beyond the expected count are accepted and dropped,
  up to and including the one that carries ``*_last``.
- An early ``*_last`` on a luma stream ends the picture at that word. The rest
  of its line repeats that word, and every later line reads as that line, so
  ``L`` (or ``Lc``) above becomes the number of lines begun.
- An early ``pvec_last`` ends the field at that vector, and every missing
  vector repeats it.

Either case sets the stream's error bit in ``IRQ_STATUS``. Every pass still
sends exactly ``WB x HB`` vectors. The stream's next word belongs to the next
pass, and in the store ring the next pass's line 0 follows the last line
written. After an early ``*_last`` on a luma stream that is the last line
begun. The vector band writes every field row of the field, the missing
vectors included, so there the next pass's field row 0 always follows the
field's last row.

Stores
------

Four stores hold what the blocks read. Each is a ring of line or row slots
whose write pointer runs on from one pass to the next within a picture pair,
so the next pass's first lines fill slots outside the last rows' window and
the refill overlaps them. Every store starts at slot 0 when a pair starts.

================  ===========  =====  ==============================================
Store             Macro        Count  Map
================  ===========  =====  ==============================================
reference         2P 1024x32   10     40 line slots. Word ``w`` of slot ``s`` lies in
                                      bank ``(w + 3 s) mod 10`` at address
                                      ``24 s + w div 10``.
current           2P 1024x32   4      16 line slots. Bank ``(w + 2 s) mod 4``, address
                                      ``60 s + w div 4``.
vector band       2P 512x32    1      4 field-row slots, address ``128 s + column``.
row above         2P 256x32    1      this pass's vectors of the row above, address =
                                      block column.
================  ===========  =====  ==============================================

Port A of each macro only writes and port B only reads. Port A holds
``A_WEN`` at 1 and ``A_REN`` at 0, port B holds ``B_REN`` at 1 and
``B_WEN`` at 0, and each port's ``MEN`` alone starts an access. The macros have no
collision handling, so a word is never read in the cycle in which it is
written. The RTL asserts this at every macro.

The skewed reference map lets one cycle read three consecutive lines of three
words each from nine different banks, the wrap from slot 39 to slot 0
included. A read for a word index of ``2 WB`` or more is never issued: the
aligner repeats the line's last pixel there, and such an index would otherwise
alias word ``w - 2 WB`` of the next slot, which may be written in that cycle.

Windows
~~~~~~~

Block row ``by`` reads reference lines ``8 by - 12`` to ``8 by + 19`` (the
window), clipped to the picture, current lines ``8 by`` to ``8 by + 7``, and
field rows ``by`` to ``by + 2``. This fixes the vector range at ``vy`` from -48
to +47 quarter pixels. The row may start when its last window line (or the
picture's last line) has been written to each store. A slot may be written
once no row that is still running, or still to come in this pass, needs the
line in it. Of the 40 reference slots, 32 hold the current window and 8 take
the next block row's lines while a row runs. The current store holds the
running row and the next one, and the vector band the three field rows in use
and the next one.

The lead that this gives each stream over the blocks is in the interface
specification, under Streams.

Datapath
--------

The datapath has 16 SAD lanes (parameter ``LANES`` = 16). Each cycle it forms
two interpolated rows of eight pixels from three reference lines of three
words each, so a candidate takes four issue cycles and a block's eight
candidates 32. Issue p of a candidate needs lines 2p to 2p + 2 of its
footprint, so line 2p is also the last line of issue p - 1. Only the first
issue reads three lines. Issues 1 to 3 read the two lines below and take
line 2p from the issue before, which is always the cycle before, so a
candidate reads each of its 27 words once. Below the bottom clamp the rows of
an issue repeat the last readable line, and an issue that has no readable
line of its own reads nothing and repeats the taken one.

==========  =========================  ==============================================
Stage       Module                     Work
==========  =========================  ==============================================
C           ``me_cand_gen``            form the candidate, clamp it, pick its penalty
A           ``me_win_align``           bank and address for nine words
R           SRAM                       read
Q           capture at each macro      SRAM clock to data is 7.4 to 7.7 ns at the slow
                                       corner, so nothing else fits in this cycle
X           ``me_win_align``           ten banks to nine row words, the first
                                       line from the issue before in issues
                                       1 to 3
S           ``me_win_align``           shift twelve pixels to nine per line
H, V        ``me_interp``              horizontal, then vertical filter
D, T        ``me_sad``                 16 absolute differences, adder tree, sum over
                                       four cycles
K           ``me_cmp_sel``             penalty add, compare, best-vector update
==========  =========================  ==============================================

``me_block_seq`` runs the meander, waits for the stores, orders the candidates
and writes each result to the row-above store and the output. The current
block (16 words) is copied from the current store, one word per cycle, into a
double-buffered block register beside the SAD array.

S1 and U1 depend on the block just decided, so they are tried last. The
aligner takes at most one candidate every four cycles, and nothing after it
ever stalls, so the decision of block ``N`` is registered exactly 16 cycles
after the aligner takes its U1 (12 cycles after U1's last issue). Block
``N + 1`` cannot reach S1 sooner. Its first six candidates occupy the aligner
for the next 24 cycles, and S1 can be formed at the earliest in the cycle in
which the aligner takes U2, because the candidate register holds one
candidate. The sequencer's count of blocks in flight (``outstanding``) is back
at 1 in the cycle after the decision, so the decision is in at least 7 cycles
before S1 could use it, and ``s1_wait`` is never asserted. Stream stalls, a
late block copy and ``vec_ready`` back-pressure only delay the candidates of
block ``N + 1``, never the decision of a block whose U1 has been taken, so no
legal input makes S1 wait.

The loop from the compare-select register through stages C, A and R to the
SRAM read of the dependent candidate must take at most 9 cycles, stalls aside.
S1 normally waits for its own turn rather than for the decision, so the gap
from the decision to the read (15 cycles in a steady row) is not the loop. We
count instead, for every block, from the later of two cycles to the first
read of S1 (``rd_issue`` with index 6, one cycle after the SRAM's read edge,
as the RTL's loop monitor counts). The two are the decision of the block
before and the last cycle in which that decision could have come without
holding S1 back. The count is the time that a decision arriving just in time
takes to reach the read. The sign-off bench never reaches inside the design,
so our loop check (``checks/meander_loop.py``) builds the RTL bench with
probes bound into ``me_block_seq``, ``me_win_align`` and ``me_cmp_sel`` and
runs all twelve bench entries. Each prints its worst block as
``FIGURE meander_loop_cycles`` and fails above 9, or if S1 of block ``N + 1``
is read in or before the cycle of block ``N``'s decision. Every entry gives 8 cycles. S1 is formed in the
cycle after the decision, the aligner takes it four cycles later (two of them
for its first-issue arithmetic, one while U2's issues finish), and its first
read follows three cycles after that. Without the probes, as in sign-off and
on netlists, the bench says that the loop is not measured.

The RTL's loop monitor in ``me_core`` arms only while S1 waits, so in normal
running it is never armed. The check therefore adds one run of the workload
in which a probe delays every decision and its vector by 8 cycles
(``+meander_late_decision=8``). S1 then waits on every block, the monitor
arms, the vectors still match the model, and the loop takes 7 cycles, one
less than above because the aligner is idle when S1 arrives. That run fails
if S1 never waits.

Inside ``me_core``
~~~~~~~~~~~~~~~~~~

The core splits into a control side (``me_block_seq``, ``me_cand_gen``, the
stream write stages and ``me_vec_store``) and a window path
(``me_ref_store``, ``me_cur_store``, ``me_win_align``, ``me_interp``,
``me_sad`` and ``me_cmp_sel``). The control side owns every write address and
all flow control. The window path owns every read address. They meet at the
signals below, all synchronous to ``clk`` and registered at the sender.

=======================  ==========  ======================================================
Signal                   From        Use
=======================  ==========  ======================================================
``ref_wr_en``            control     write one reference word
``ref_wr_slot[5:0]``     control     line slot, 0 to 39
``ref_wr_word[7:0]``     control     word in the line, 0 to ``2 WB - 1``
``ref_wr_data[31:0]``    control
``cur_wr_en``            control     write one current word
``cur_wr_slot[3:0]``     control     line slot, 0 to 15
``cur_wr_word[7:0]``     control
``cur_wr_data[31:0]``    control
``blk_valid``            control     copy a current block into the spare buffer
``blk_ready``            window      the copy is accepted
``blk_bx[6:0]``          control     block column
``blk_base[3:0]``        control     current-store slot of line 0 of this pass
``blk_first[9:0]``       control     first line of the block, ``8 by``
``blk_limit[9:0]``       control     last readable current line, ``Lc - 1``
``blk_done``             window      one-cycle pulse: the copy's 16 reads are issued
``cand_valid``           control     a candidate to match
``cand_ready``           window      the candidate is accepted
``cand_idx[2:0]``        control     candidate number, 0 (Z) to 7 (U1)
``cand_bx[6:0]``         control     block column
``cand_by[6:0]``         control     block row
``cand_vx[9:0]``         control     clamped ``vx``, two's complement
``cand_vy[6:0]``         control     clamped ``vy``, two's complement
``cand_pen[7:0]``        control     the candidate's penalty
``cand_base[5:0]``       control     reference slot of line 0 of this pass
``cand_limit[9:0]``      control     last readable reference line, ``L - 1``
``cand_wb[6:0]``         control     ``WB``
``rd_issue``             window      one-cycle pulse: a candidate's first SRAM read
``rd_issue_idx[2:0]``    window      that candidate's number
``res_valid``            window      one-cycle pulse: a block's decision
``res_vx[9:0]``          window      best vector
``res_vy[6:0]``          window
``res_sad[13:0]``        window      its SAD
=======================  ==========  ======================================================

A candidate with ``cand_idx`` 0 starts a block and swaps the block buffers,
so the window path holds ``cand_ready`` low for it until the block's copy is
complete. One with ``cand_idx`` 7 ends the block. The window path accepts one
candidate every four cycles at most, and decides blocks in the order of their
candidates. The control side issues a block's copy only when its current lines
are resident, and a candidate only when its window lines are. It frees a
row's current slots after the row's last ``blk_done``, and a row's reference
slots after the row's last ``res_valid``.

The window path writes a store word to its macro at the second edge after
the edge that samples ``ref_wr_en`` or ``cur_wr_en``. It accepts a candidate
at the earliest at the end of the third cycle in which ``cand_valid`` is
high, and clocks the candidate's first read two edges after that. A block
copy's first read is clocked three edges after ``blk_valid`` and
``blk_ready`` meet. So a candidate or a copy may be offered in the same cycle
as the last write of its lines, and "resident" means that write has been
offered. ``rd_issue`` is high in the cycle after the edge that clocks the
read, and a block's ``res_valid`` follows its candidate 7's ``rd_issue`` by
13 cycles.
