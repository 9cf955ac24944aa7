Gumweed-ME interface specification
==================================

Gumweed-ME takes a previous and a current luma picture and a vector field on
three 32-bit valid/ready streams, and sends one quarter-pel vector per 8 x 8
block and pass on a fourth. Software configures it over AHB-Lite on the fabric
clock, and the chip's power controller switches its datapath (domain ME) on
and off. This page says what is seen at every port and register, fully enough
to verify the block from it. The function that turns pictures into vectors is
in the Gumweed-ME specification.

Ports
-----

===================  ====  =====  ========  =====================================================
Port                 Dir   Width  Clock     Use
===================  ====  =====  ========  =====================================================
``clk_core``         in    1                core clock, 103 MHz
``rst_core_n``       in    1                core reset, asserted low, asynchronous
``hclk``             in    1                fabric clock, 50 MHz, asynchronous to ``clk_core``
``hresetn``          in    1      hclk      AHB-Lite reset, asserted low, released on ``hclk``
``hsel``             in    1      hclk      AHB-Lite slave select
``haddr``            in    12     hclk      byte address
``htrans``           in    2      hclk      transfer type
``hwrite``           in    1      hclk      write
``hsize``            in    3      hclk      transfer size
``hwdata``           in    32     hclk      write data
``hready``           in    1      hclk      bus ready
``hrdata``           out   32     hclk      read data
``hreadyout``        out   1      hclk      slave ready
``hresp``            out   1      hclk      error response
``irq``              out   1      hclk      interrupt, high while an enabled event is pending
``pwr_me_good``      in    1      async     ME supply is good
``pwr_me_iso``       in    1      async     isolate ME
``pwr_me_idle``      out   1      clk_core  ME may be isolated and switched off
``test_mode``        in    1                scan test mode, static
``scan_en``          in    1      shift     scan shift enable
``scan_in``          in    10     shift     scan chain inputs
``scan_out``         out   10     shift     scan chain outputs
``ref_valid``        in    1      clk_core  reference luma word valid
``ref_ready``        out   1      clk_core  reference luma word accepted
``ref_data``         in    32     clk_core  four reference pixels, leftmost in bits 7:0
``ref_last``         in    1      clk_core  last word of a reference picture
``cur_valid``        in    1      clk_core  current luma word valid
``cur_ready``        out   1      clk_core  current luma word accepted
``cur_data``         in    32     clk_core  four current pixels, leftmost in bits 7:0
``cur_last``         in    1      clk_core  last word of a current picture
``pvec_valid``       in    1      clk_core  previous vector valid
``pvec_ready``       out   1      clk_core  previous vector accepted
``pvec_data``        in    32     clk_core  ``vy`` in bits 31:16, ``vx`` in 15:0
``pvec_last``        in    1      clk_core  last vector of a field
``vec_valid``        out   1      clk_core  vector valid
``vec_ready``        in    1      clk_core  vector accepted
``vec_data``         out   32     clk_core  ``vy`` in bits 31:16, ``vx`` in 15:0
``vec_last``         out   1      clk_core  last vector of a pass
===================  ====  =====  ========  =====================================================

Either clock may run at or below its rated frequency (103 MHz for
``clk_core``, 50 MHz for ``hclk``), at any ratio to the other. Every figure
on this page that is counted in clock cycles holds at any such ratio, except
the few that say they hold at the rated clocks.

Scan chains 0 to 7 run in ME, chain 8 on the AON ``clk_core`` registers and
chain 9 on the ``hclk`` registers. Outside ``test_mode`` the scan outputs are
not specified.

Registers
---------

All registers are 32 bits wide at word addresses. Fields not listed read as 0
and ignore writes.

=======  ==============  ======  ==============  ===============================================
Offset   Name            Access  Reset           Fields
=======  ==============  ======  ==============  ===============================================
0x000    ``ID``          RO      ``0x474D4501``  identification
0x004    ``CTRL``        RW      0               bit 0 ``START``
0x008    ``STATUS``      RO      0               bit 0 ``BUSY``, bits 2:1 ``PASS``, bit 3
                                                 ``ME_READY``, bit 4 ``ISOLATED``
0x00C    ``IRQ_STATUS``  W1C     0               bit 0 ``DONE``, bit 1 ``REF_ERR``, bit 2
                                                 ``CUR_ERR``, bit 3 ``PVEC_ERR``, bit 4
                                                 ``PASS_DONE``
0x010    ``IRQ_ENABLE``  RW      0               same bits as ``IRQ_STATUS``
0x014    ``SIZE``        RW      ``0x021C0078``  bits 6:0 ``WB``, bits 25:16 ``HL``
0x018    ``PEN0``        RW      ``0x00080410``  bits 7:0 zero, 15:8 previous, 23:16 temporal,
                                                 31:24 spatial
0x01C    ``PEN1``        RW      ``0x00000020``  bits 7:0 update
0x020    ``SEED``        RW      ``0x0000ACE1``  bits 15:0 LFSR seed
0x024    ``PAIRS``       RO      0               bits 15:0 picture pairs completed, wrapping
=======  ==============  ======  ==============  ===============================================

``CTRL.START``
    Writing 1 requests a picture pair and copies ``SIZE``, ``PEN0``, ``PEN1``
    and ``SEED`` into a held copy. It reads 1 from that write until the
    request's handshake with the core clock has completed. A write while it
    reads 1 has no effect, so a request always carries the register values of
    the cycle in which it was written. Writing 0 has no effect.

``STATUS``
    ``BUSY`` is 1 while a pair runs. ``PASS`` is the pass in progress (1 to 3),
    and 0 when no pair runs. ``ME_READY`` is 1 when ME is powered, its clamps
    are open and its reset has ended. ``ISOLATED`` is 1 while the clamps are
    closed. These fields are synchronized from ``clk_core``. ``BUSY`` and
    ``PASS`` lag the core by up to three ``clk_core`` cycles and three
    ``hclk`` cycles, and ``ME_READY`` and ``ISOLATED`` by up to three
    ``hclk`` cycles. The third ``clk_core`` cycle is needed only when a pair
    starts two ``clk_core`` edges after the previous pair ends.

``IRQ_STATUS``
    ``DONE`` is set when a pair ends (see Picture pairs): its last vector
    has left on ``vec_*`` and every input stream has taken its third
    ``*_last``. An error bit is set when its stream's ``*_last`` came early
    or late (see Framing), at the latest 4 ``hclk`` cycles after the end of
    the pass that the stream feeds, or after its late ``*_last`` if that
    comes later. The bit is set when the word that shows the error is written
    to its store, so it may come long after an early ``*_last`` is accepted.
    ``PASS_DONE`` is set when a pass of a running pair ends, so that software
    can hand on a finished field without polling ``STATUS.PASS`` (see Pass
    ends). Writing 1 to a bit clears it. A set and a clear in the same cycle
    leave the bit set.

``SIZE``
    ``WB`` is the width in blocks and ``HL`` the height in lines. A write
    stores ``WB`` limited to 1 to 120 and ``HL`` limited to 1 to 544, so a
    read returns the values that a pair will use.

``irq`` is high while ``IRQ_STATUS & IRQ_ENABLE`` is not zero. It is
registered on ``hclk``, so it rises and falls in the same cycle as the
``IRQ_STATUS`` read value that causes it.

Pass ends
---------

A pass ends at the ``clk_core`` edge at which the vector that carries
``vec_last`` is accepted on ``vec_*`` (``vec_valid``, ``vec_ready`` and
``vec_last`` high) while its pair runs. That is three times for a pair that
completes, once for each pass. The pass counts as ended even if the pair is
later abandoned or, in pass 3, still waits for a late ``*_last``.

Each pass end crosses to ``hclk`` on a flag with a request and acknowledge
handshake and sets ``PASS_DONE``. With the handshake idle, ``PASS_DONE`` and
``irq`` rise within 4 ``hclk`` cycles after the ``clk_core`` edge that follows
the pass end. The handshake is idle again at most 6 ``hclk`` and 8
``clk_core`` cycles after the pass end. A pass end that comes while it is busy
waits and is sent when it is idle again, and every pass end that waits behind
the same handshake is sent as one. Such pass ends are merged into one setting
of ``PASS_DONE``, and none is lost. At the rated clocks this happens only when
``vec_ready`` holds the output back: in a one-block picture (``WB = 1``,
``HL`` at most 8) with ``vec_ready`` held low until all three vectors are
queued, the three passes end within about 10 ``clk_core`` cycles once
``vec_ready`` rises, since the output stage takes the next vector from ME only
when it is empty. They set ``PASS_DONE`` twice, once for pass 1 and once for
passes 2 and 3. Because at most one vector leaves per cycle, two pass ends are
at least as many ``clk_core`` cycles apart as a pass has blocks. Every pass
therefore sets ``PASS_DONE`` on its own when a pass has more blocks than there
are ``clk_core`` cycles in the handshake's 6 ``hclk`` and 8 ``clk_core``
cycles, which at the rated clocks holds in a picture of 21 blocks or more.

``DONE`` and ``PASS_DONE`` cross on handshakes of their own, so at the end of
a pair either may be seen first. When pass 3's end is merged with pass 2's
(above), ``PASS_DONE`` may come up to 10 ``hclk`` cycles after ``DONE`` at the
rated clocks. Software that needs the number of finished passes reads
``STATUS.PASS`` and ``DONE`` with it.

A pair that the clamps or ``rst_core_n`` abandon ends no more passes. The
close reaches the sequencer through a two-stage synchronizer, so a pass end at
the first ``clk_core`` edge after the clamps close still counts, one at the
third edge or later does not, and one at the second edge may go either way. If
a pass end that counts is pass 3's and every stream has taken its third
``*_last``, the pair ends as well: ``DONE`` is set and ``PAIRS`` counts. The
last vector of an abandoned pair that is still held in the output stage leaves
later, before the next pair can start, but it ends no pass and does not set
``PASS_DONE``.

AHB-Lite
--------

The slave has no wait states. It gives an OKAY response to a read or write of
a register with ``hsize`` = word and ``haddr[1:0]`` = 0, and a two-cycle ERROR
response to any other transfer (an unmapped address, a byte or halfword size,
or a misaligned address). A transfer that gets ERROR has no effect. A write
to a read-only register is ignored with an OKAY response. ``IDLE`` and
``BUSY`` transfers get a zero-wait OKAY. Read data is that of the register
in the address phase's cycle.

Streams
-------

Each stream transfers a word on a rising ``clk_core`` edge at which its
``*_valid`` and ``*_ready`` are both high. A source must hold ``*_data`` and
``*_last`` steady while ``*_valid`` is high and ``*_ready`` low, and must not
drop ``*_valid`` before the transfer. Gumweed-ME does the same on
``vec_*``, and its ``*_ready`` outputs never wait for ``*_valid``. After a
pair is abandoned a source may drop ``*_valid`` without a transfer. It offers
the new pair's first word no sooner than 8 ``clk_core`` cycles after the
clamps close, since a word taken until then is dropped with the abandoned
pair (Power sequence).

For every pass the sources send the whole previous picture on ``ref_*``, the
whole current picture on ``cur_*`` and a whole field on ``pvec_*``, each in
raster order, each ending with ``*_last``. The three streams are independent.
A source must never hold one stream back until another is accepted, because
each store only takes what fits in its window:

==========  =========================================================================
Stream      Words accepted while block row ``by`` of a pass runs
==========  =========================================================================
``ref_*``   up to the end of line ``max(8 by - 12, 0) + 39``, counted across passes
            of the pair; before row 0 of pass 1, lines 0 to 39
``cur_*``   up to the end of line ``8 by + 15``; before row 0 of pass 1, lines 0 to 15
``pvec_*``  up to the end of field row ``by + 3``; before row 0 of pass 1, rows 0 to 3
==========  =========================================================================

Counted across passes means that the next pass's lines follow the last line
of this pass in the same ring, so the next pass's first lines are taken while
this pass's last rows run. The windows above are upper bounds on what the
stores hold. Each stream can also take up to six words beyond its window,
which wait in the pipeline into its store: two in the input stage and four
in ME's input queue. A stream may also be held back for a few cycles by the
pipeline into the stores.

A row runs, in the sense of the table, before its vectors leave. The row
that runs begins at most five blocks, in processing order, after the vector
offered on ``vec_*``, or after the next one to be offered while none is. Up
to two vectors wait in the output stage, the offered one among them, up to
two more blocks are in ME or its output queue, and ME may already have
copied the next block from the current store. The current store frees a
row's lines once the row's last block has been copied, before that block is
matched, so the next row's window opens then. With ``vec_ready`` held low, a
source can therefore still fill the windows of rows that begin up to five
blocks after the vector offered.

All three ``*_ready`` are low while no pair runs. Within a pair, a stream's
``*_ready`` goes low after the word that carries its third ``*_last`` (the
end of pass 3) and stays low until the next pair starts. So no word of the
next pair is accepted under the old configuration, and none is held when ME
is switched off.

Vectors leave in processing order: even block rows left to right, odd block
rows right to left. ``vec_last`` marks the last vector of each pass. The frame
store that feeds ``pvec_*`` in the next pass must reverse the addresses of odd
block rows, since ``pvec_*`` is in raster order.

Framing
~~~~~~~

Each stream's words are counted against its ``*_last``. A luma picture has
``2 WB x HL`` words and a field ``WB x HB`` words, with ``HB = ceil(HL / 8)``.
Extra words are accepted and dropped up to the one that carries ``*_last``.
An early ``*_last`` completes the picture as the Gumweed-ME specification
says under Framing. Either case sets the stream's error bit, and every pass
still sends its full count of vectors.

Picture pairs
-------------

Software writes ``SIZE``, ``PEN0``, ``PEN1`` and ``SEED``, then sets
``CTRL.START``. The request crosses to ``clk_core`` with a request and
acknowledge handshake. The core takes it when no pair runs and ``ME_READY`` is
set, loads its configuration shadows from the held copy, and starts pass 1.
Register writes made after the ``START`` write, during any pass, change only
later pairs. When the third pass's last vector has left and every input stream
has taken its third ``*_last``, the pair ends, ``DONE`` is set and ``PAIRS``
counts up. A late ``*_last`` in pass 3 therefore holds the pair open until it
arrives. The pair end is the ``clk_core`` edge of the last of these transfers.
``DONE``'s flag rises at the second ``clk_core`` edge after the pair end, one
edge later than a pass end's flag, and ``DONE`` is set, and ``PAIRS`` counts,
within 4 ``hclk`` cycles after that second edge.

Power sequence
--------------

ME's supply is switched on the board. The clamps on every ME output drive 0
while they are closed.

Power-up:

1. The power controller switches ME on and raises ``pwr_me_good``, with
   ``pwr_me_iso`` high.
2. It lowers ``pwr_me_iso``. Two ``clk_core`` edges after both inputs are in
   the on state, ME's clock starts, and the clamps open two edges later.
   ME is thus clocked in reset before its outputs are let through.
3. ME's reset ends 16 ``clk_core`` cycles after its clock starts, so ME sees
   16 clock edges in reset, and ``ME_READY`` is set.

Power-down:

1. The power controller waits for ``pwr_me_idle``. It is high while no pair
   runs, every input stream's ``*_ready`` is low, and no accepted word is held
   in the block.
2. It raises ``pwr_me_iso``. The clamps close at once, without a clock edge,
   ME's clock stops within two edges and ME's reset is asserted.
3. It switches ME off and lowers ``pwr_me_good``.

A low ``pwr_me_good`` also closes the clamps at once, so the order of steps 2
and 3 is free, and the clamps close whether or not ``clk_core`` runs. Closing
the clamps during a pair abandons it: ``BUSY`` falls, and the sources must
start again with pass 1 of a new pair. The stream ``*_ready`` outputs fall
within 8 ``clk_core`` cycles after the clamps close, and words accepted
meanwhile are dropped with the pair. Vectors already in the output stage are
still offered on ``vec_*``, and no new pair starts until they have left.
``pwr_me_idle`` does not wait for them, so it may rise while vectors of the
abandoned pair are still offered. For the same reason it may be high for a
cycle while a word taken just after the clamps closed is still held, since
that word is dropped too. Nor does it wait for a ``START`` request on its way
to ``clk_core``, and Where requests meet gives how such a request meets the
close. In ``test_mode`` the clamps stay open and
ME's clock runs.

Resets
------

``hresetn`` (at least 4 ``hclk`` cycles and 4 ``clk_core`` cycles)
    Resets every ``hclk`` register to the values above, clears ``IRQ_STATUS``
    and lowers ``irq``. During it ``hreadyout`` is high and ``hresp`` OKAY. A
    transfer in the first cycle after it ends is taken. ``STATUS`` reads 0 in
    the first two ``hclk`` cycles after it, since its synchronizers start
    again from 0. The held copy is not reset. A request that was already
    raised is either taken by the core with the complete configuration that it
    carried or not taken at all, and a running pair is not disturbed. The
    ``clk_core`` cycles let the core's side of the request handshake follow
    the reset, so that ``START`` reads 0 after it and a request written then
    is taken. An event that occurs during ``hresetn``, or in the first
    ``hclk`` cycle after it, is lost, and one near the first ``hclk`` edge
    after the reset may go either way. This counts from the ``clk_core`` edge
    at which the event's flag rises, which is the edge after a pass end and
    the second edge after a pair end. A framing error's flag rises within one
    ``clk_core`` cycle of the write of the word that shows the error. A pass
    end whose flag was already up when the reset came is lost too, whether or
    not it had set ``PASS_DONE``, and is not sent again. A pass end waiting
    behind a busy handshake is raised when the handshake is over. That happens
    after the reset, and the pass end is sent, if the earlier flag was still
    up when the reset came. If the earlier flag had already been taken, the
    reset ends the handshake, the waiting pass end is raised during the reset
    or just after it, and it is lost by the rule above.

``rst_core_n`` (at least 4 ``clk_core`` cycles and 3 ``hclk`` cycles)
    Asserted, it resets every ``clk_core`` register at once and asserts ME's
    reset. All ``*_ready`` outputs and ``vec_valid`` go low at once, and
    ``pwr_me_idle`` low. It is released through a two-stage synchronizer. A
    running pair is abandoned, and the sources must start again with pass 1 of
    a new pair. It leaves the clamps as the power inputs set them, so
    ``ISOLATED`` keeps its value. A request whose acknowledge has not yet
    reached the ``hclk`` domain is taken again after the reset. One whose
    acknowledge has arrived counts as taken, and its pair is abandoned like
    any other. The ``hclk`` cycles let such an acknowledge clear the request
    before the core leaves reset. ME's reset ends 16 ``clk_core`` edges after
    ``rst_core_n`` is released (two synchronizer stages and 14 cycles), if ME
    is powered and not isolated. The ``hclk`` registers keep their values.
    ``STATUS`` may show one mixed sample of ``PASS`` in the ``hclk`` cycle in
    which the reset is asserted. A pass end that is waiting behind a busy
    handshake is lost. One whose flag is already raised sets ``PASS_DONE`` if
    the ``hclk`` synchronizer has taken the flag before the reset clears it,
    and is lost otherwise, so a pass end within one ``clk_core`` cycle and two
    ``hclk`` cycles before the reset may go either way.

Both resets may be asserted in any order and for any overlap. In
``test_mode`` every internal reset follows its reset pin.

Where requests meet
-------------------

===============================================  ============================================
Case                                             Outcome
===============================================  ============================================
A word read and written in one cycle at one      Never happens. Windows keep reads and writes
SRAM address                                     apart, and the RTL asserts it at each macro.
A read past the right edge of a line (word       Not issued. The last pixel is repeated.
index ``2 WB`` or more)
Two candidates with equal cost                   The one tried first (lower number) is kept.
A register write during a pair                   Takes effect at a later pair's ``START``.
``START`` written while it reads 1               No effect.
``IRQ_STATUS`` set and cleared in one cycle      The bit stays set.
``PASS_DONE`` cleared in the cycle after it was  The bit clears. A pass end that was merged
set                                              into that setting does not set it again.
Two pass ends closer than the handshake          Merged into one setting of ``PASS_DONE``;
(one-block picture, ``vec_ready`` held low)      neither is lost (Pass ends).
Last vector of an abandoned pair leaves while    No ``PASS_DONE``. The next pair starts once
the next request waits                           it has left.
Pass 3 ends, then the clamps close before a      ``PASS_DONE`` set, ``DONE`` not set.
late ``*_last``
``hresetn`` while a pass end crosses             Lost, and ``PASS_DONE`` cleared. A pass end
                                                 waiting behind it is sent or lost (Resets).
``DONE`` and pass 3's ``PASS_DONE``              Order free.
``rst_core_n`` while a pass end crosses          Set if ``hclk`` has taken the flag, else lost.
``*_last`` early or late                         Framing above; the error bit is set.
A stream word offered after its third            Not accepted until the next pair starts.
``*_last`` in a pair
``hresetn`` while a request crosses              The core gets the whole request or none.
``rst_core_n`` while a request crosses           Taken after the reset unless its
                                                 acknowledge had reached ``hclk``.
Clamps closed during a pair                      The pair is abandoned; ``BUSY`` falls.
``START`` and the clamps closing, no pair        A request that reaches ``clk_core`` through
running and ``ME_READY`` set                     its synchronizer at the first ``clk_core``
                                                 edge after the close, or earlier, is taken
                                                 and its pair abandoned at once (``START``
                                                 reads 0, no ``DONE``). One that reaches it
                                                 at the second edge may go either way. A
                                                 later one waits for the next power-up.
===============================================  ============================================

Partition boundary
------------------

``me_core`` is hardened as a partition on ``VDD_ME``. Every output of it is
registered inside it and passes a clamp (``aon_clamp``) in ``gumweed_me``, and
every AON stage that receives one registers it.

=====================  ====  =====  =================================================
Port                   Dir   Width  Use
=====================  ====  =====  =================================================
``clk``                in    1      gated ``clk_core`` from ``u_me_cg``
``rst_n``              in    1      ME reset from the sequencer
``test_mode``          in    1      scan test mode
``scan_en``            in    1      scan shift enable
``scan_in``            in    8      chains 0 to 7
``scan_out``           out   8      chains 0 to 7
``cfg_wb``             in    7      ``WB``, static during a pair
``cfg_hl``             in    10     ``HL``, static during a pair
``cfg_pen_zero``       in    8      penalties, static during a pair
``cfg_pen_prev``       in    8
``cfg_pen_temp``       in    8
``cfg_pen_spat``       in    8
``cfg_pen_upd``        in    8
``cfg_seed``           in    16     LFSR seed, static during a pair
``ctl_start``          in    1      one-cycle pulse: start pass 1 of a pair
``sts_busy``           out   1      a pair runs
``sts_pass``           out   2      pass in progress, 0 when idle
``sts_done``           out   1      one-cycle pulse: the pair's last vector has left
``sts_err``            out   3      one-cycle pulses: framing error on ref, cur, pvec
``ref_valid``          in    1      word from the AON input stage
``ref_ready``          out   1      space for words
``ref_data``           in    32
``ref_last``           in    1
``cur_*``, ``pvec_*``                as ``ref_*``
``vec_valid``          out   1      vector to the AON output stage
``vec_ready``          in    1      space in the AON output stage
``vec_data``           out   32
``vec_last``           out   1
=====================  ====  =====  =================================================

Because both sides register the handshake, the ready signals across the
boundary give permission to send rather than same-cycle acknowledges. A word
crosses in every cycle in which ``*_valid`` is high, whatever ``*_ready`` is
then. The sender raises ``*_valid`` only while its registered copy of the
receiver's ``*_ready`` is high, and may register ``*_valid`` once more, so
the receiver must still take up to three words after it lowers ``*_ready``.
The ``me_core`` stream inputs, and the AON output stage for ``vec_*``, keep
that room, and lower ``*_ready`` during reset.
