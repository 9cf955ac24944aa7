Gumweed-ME integration notes
============================

Gumweed-ME is the motion estimator of the 1080p standards converter. It takes
a previous and a current half-resolution luma picture and a vector field on
three 32-bit valid/ready streams, and sends one quarter-pel vector per 8 x 8
block and pass on a fourth, in three passes per picture pair at 103 MHz. The
matching datapath and its 16 SRAMs form the hardened partition ``me_core`` on
the switchable supply VDD_ME, and the registers, stream stages, sequencer and
clamps around it stay on VDD_AON.

The function is defined in the Gumweed-ME specification, the ports,
registers and power sequence in the Gumweed-ME interface specification, and
the floorplan, clocking and budgets in the Gumweed-ME implementation plan.

Instantiation
-------------

The chip instantiates the top module ``gumweed_me`` as a hard macro of
3,816.96 x 2,385.18 um. It has 256 signal pins, 116 on the north edge, 105 on
the west edge and 35 on the east edge, and none on the south edge. The
streams enter at the north end of the west edge, the vectors leave at the
north end of the east edge, and AHB-Lite, power control, test and both clocks
sit near the middle of the north edge. Signal pins are Metal4 on the north
edge and Metal3 on the west and east edges.

=================  =====  ===  ========  =====  ======
Port               Width  Dir  Clock     Edge   Layer
=================  =====  ===  ========  =====  ======
Clocks and resets
------------------------------------------------------
``clk_core``       1      in   (clock)   north  Metal4
``rst_core_n``     1      in   async     north  Metal4
``hclk``           1      in   (clock)   north  Metal4
``hresetn``        1      in   hclk      north  Metal4
AHB-Lite slave
------------------------------------------------------
``hsel``           1      in   hclk      north  Metal4
``haddr``          12     in   hclk      north  Metal4
``htrans``         2      in   hclk      north  Metal4
``hwrite``         1      in   hclk      north  Metal4
``hsize``          3      in   hclk      north  Metal4
``hwdata``         32     in   hclk      north  Metal4
``hready``         1      in   hclk      north  Metal4
``hrdata``         32     out  hclk      north  Metal4
``hreadyout``      1      out  hclk      north  Metal4
``hresp``          1      out  hclk      north  Metal4
``irq``            1      out  hclk      north  Metal4
Power control
------------------------------------------------------
``pwr_me_good``    1      in   async     north  Metal4
``pwr_me_iso``     1      in   async     north  Metal4
``pwr_me_idle``    1      out  clk_core  north  Metal4
Test
------------------------------------------------------
``test_mode``      1      in   static    north  Metal4
``scan_en``        1      in   shift     north  Metal4
``scan_in``        10     in   shift     north  Metal4
``scan_out``       10     out  shift     north  Metal4
Reference luma
------------------------------------------------------
``ref_valid``      1      in   clk_core  west   Metal3
``ref_ready``      1      out  clk_core  west   Metal3
``ref_data``       32     in   clk_core  west   Metal3
``ref_last``       1      in   clk_core  west   Metal3
Current luma
------------------------------------------------------
``cur_valid``      1      in   clk_core  west   Metal3
``cur_ready``      1      out  clk_core  west   Metal3
``cur_data``       32     in   clk_core  west   Metal3
``cur_last``       1      in   clk_core  west   Metal3
Previous vectors
------------------------------------------------------
``pvec_valid``     1      in   clk_core  west   Metal3
``pvec_ready``     1      out  clk_core  west   Metal3
``pvec_data``      32     in   clk_core  west   Metal3
``pvec_last``      1      in   clk_core  west   Metal3
Vectors out
------------------------------------------------------
``vec_valid``      1      out  clk_core  east   Metal3
``vec_ready``      1      in   clk_core  east   Metal3
``vec_data``       32     out  clk_core  east   Metal3
``vec_last``       1      out  clk_core  east   Metal3
=================  =====  ===  ========  =====  ======

In run 49 the pins lay as follows (coordinates from the block's lower left
corner). ``clk_core`` is fixed at x = 1,908.48 um, the centre of the north
edge. The AHB-Lite group with ``hclk`` and ``hresetn`` spans x = 1,803.84 to
1,888.32 um west of it, and the group of ``rst_core_n``, power control and
test spans x = 1,949.76 to 1,973.76 um east of it. On the west edge the
streams span y = 2,293.20 to 2,380.56 um (reference, then current, then
previous vectors, going north), and on the east edge the vectors span
y = 2,254.56 to 2,283.12 um. The flow fixes each group's edge, span and
order but lets the pin placer choose the exact points, so the hand-off LEF
is the reference after a rebuild.

Port budgets
~~~~~~~~~~~~

The block was timed with the external delays below, at both corners and in
each mode that times the port. An input delay is the time after the clock
edge by which the chip's signal must have arrived at the pin. An output
delay is the part of the period that the chip keeps after the pin. The
minimum delays are all 0. Both are counted from the mean arrival of the clock at
the block's registers, not from the clock pin (see Clocks). Inputs are
driven by ``sg13g2_buf_4`` and outputs load 20 fF.

================================================  ========  ========  ========
Ports                                             Clock     In (ns)   Out (ns)
================================================  ========  ========  ========
``ref_valid``, ``ref_data``, ``ref_last``         clk_core  4.4
``cur_valid``, ``cur_data``, ``cur_last``         clk_core  3.9
``pvec_valid``, ``pvec_data``, ``pvec_last``      clk_core  3.4
``ref_ready``, ``cur_ready``, ``pvec_ready``      clk_core            4.9
``vec_valid``, ``vec_data``, ``vec_last``         clk_core            4.9
``vec_ready``                                     clk_core  4.4
``pwr_me_idle``                                   clk_core            4.9
AHB-Lite inputs with ``hresetn``                  hclk      8.0
``hrdata``, ``hreadyout``, ``hresp``, ``irq``     hclk                9.0
every timed port in shift mode                    shift     16.0      16.0
================================================  ========  ========  ========

``rst_core_n``, ``pwr_me_good`` and ``pwr_me_iso`` are asynchronous. Inside
the block their assertion is bounded to one ``clk_core`` period (9.708 ns)
from the pin to each register or synchronizer preset that it reaches.

Supplies
--------

The block's only supply pins are TopMetal1 rectangles of 12 x 10 um at the
die edge, at fixed points. VDD_ME and VSS have three each on the north edge
and three each on the south edge, in pairs near a sixth, a half and five
sixths of the width. VDD_AON has four on the north edge, on the straps
nearest an eighth, three, five and seven eighths of the width. The table
gives the centre of each pin. The north pins span y = 2,375.18 to
2,385.18 um and the south pins y = 0 to 10 um.

=========  ===============  ============================================
Net        Edges            Pin centres, x (um)
=========  ===============  ============================================
VDD_ME     north and south  616.28, 1,888.60, 3,160.92
VSS        north and south  656.04, 1,928.36, 3,200.68
VDD_AON    north            516.88, 1,471.12, 2,425.36, 3,379.60
=========  ===============  ============================================

These are the points at which the sign-off command feeds the grid
(``signoff/gumweed_me.toml``, ``[power]`` sources), and they match the
``PINS`` section of run 49's DEF. The chip's supply must reach the block
there and only there, because the IR figures below assume it and the rest of
the block's TopMetal1 is an obstruction in the LEF. VSS is common to both
domains and is joined in metal inside the block. VDD_ME and VDD_AON are
separate nets, and LVS keeps them apart (runs 48 and 49). Both rails are
1.2 V, so no level shifters are needed.

Inside the block TopMetal1 runs north to south and Metal5 east to west over
the whole die, SRAMs included. TopMetal2 belongs to the chip. The block uses
no TopMetal2 or TopVia2 (run 49's GDS has no shape on either layer, and its
routing report gives 0 um of TopMetal2), so the chip lands its grid on the
taps with TopVia2 and may route TopMetal2 across the block. The block's
signals use Metal2 to Metal5.

The IR limit is 2% static drop per rail at 1.25 times peak power. The
implementation plan (IR drop) turns it into 1.6% at the workload's power,
split as 1.2% inside ``me_core`` and 0.4% at the top level, measured from
the taps. The chip's drop up to the taps adds to these figures. Power and
drop were computed at the typical corner on the bench's three-pass
random-motion run (a 128 x 64 picture pair at 103 MHz), over its busiest
block row (row 0 of the third pass, 87,455 to 92,425 ns of the bench, the
busiest at both levels of the rows measured on release 2.1's record
build).

===================================  ==========  =======  ===
Figure                               Value       Limit    Run
===================================  ==========  =======  ===
VDD_ME drop inside ``me_core``       0.42%       1.2%     99
VSS drop inside ``me_core``          0.39%       1.2%     99
VDD_AON drop at the top              0.21%       0.4%     100
VSS drop at the top                  0.25%       0.4%     100
VDD_ME drop at the top               0.03%       0.4%     100
``me_core`` power (VDD_ME)           104.8 mW             99
whole block                          110.4 mW             100
===================================  ==========  =======  ===

The top's run feeds the partition's power from its own run through the
VDD_ME taps, which reach the partition's supply pins on TopMetal1 alone, so
the top's share of that rail is small.

The SRAM wrappers decide each port's access by MEN alone and tie WEN or
REN high (``rtl/lib/me_sram_2p_*.sv``), so the power check, which evaluates
the kit's ``when`` conditions from each pin's own probability, counts each
access once. Over the same row the SRAM part of ``me_core``'s figure, 47.02
mW, is 3.0% above the bench's access and idle counts times the kit's
typical energies, and 5.5% above the accesses alone (``make
check-macro-access``, runs 97 and 98). Releases 1.0 to 1.2 had wrappers that
drove MEN and REN (or WEN) from one enable, so their power figures, 106.8
and 113.3 mW over row 5 of the first pass, counted an access of probability
d at d squared and are not comparable with these.

Clocks
------

==========  ===========  ==================  ================================================
Clock       Port         Period              Use
==========  ===========  ==================  ================================================
clk_core    clk_core     9.708 ns (103 MHz)  streams, sequencer and ``me_core``
hclk        hclk         20 ns (50 MHz)      AHB-Lite and registers, asynchronous to clk_core
shift       both ports   40 ns (25 MHz)      scan shift, ``test_mode`` high
==========  ===========  ==================  ================================================

The block was signed off with a setup uncertainty of 3% of each period
(0.292, 0.6 and 1.2 ns), 50 ps of hold uncertainty and 5% OCV derates, at
slow_1p08V_125C and fast_1p32V_m40C. Between ``clk_core`` and ``hclk`` the
block's constraints bound each path to one ``clk_core`` period and leave
hold unchecked, because all of them end on a synchronizer or on held data
that a synchronized handshake qualifies.

``clk_core`` drives the always-on registers through a tap buffer and
``me_core`` through the clock gate ``u_me_cg``, which the sequencer closes
while ME is off. The block's ``clk_core`` insertion delay, from the pin to
the latest sink with the SRAM clock pins included, is held to 3.0 ns in
every mode to match the chip's frame-store reader and interpolator (the
implementation plan, Clock tree). The port budgets above count from the
mean clock arrival at the block's registers, so they hold when the chip
registers at the other end of each stream are clocked at about that
moment. For chip clock-tree synthesis, treat ``clk_core`` as a macro clock
pin with the block's insertion. The Liberty models carry it as
``min_clock_tree_path`` and ``max_clock_tree_path`` arcs on the clock pins.

The measured figures come from our flat timing check (``make
check-flat-timing``), which links both levels' final netlists with their
extracted parasitics and takes each sink at the midpoint of its early and
late arrival.

============================================  ========  ========  ========  =======
Figure                                        Slow      Fast      Limit     Run
============================================  ========  ========  ========  =======
insertion, func and shift (latest sink)       2.837 ns  1.223 ns  3.0 ns    83, 84
insertion, me_off (always-on sinks only)      2.714 ns  1.167 ns  3.0 ns    83, 84
skew over every clk_core sink                 0.372 ns  0.203 ns  0.6 ns    83, 84
============================================  ========  ========  ========  =======

The skew is taken over 5,475 sinks in func and shift, 32 of them SRAM clock
pins. At the slow corner the block's sinks are thus clocked between 2.47 and
2.84 ns after the edge at the ``clk_core`` pin.

Resets
------

=====================  =============================  =========================  ====================================
Reset                  Clears                         Minimum length             Release
=====================  =============================  =========================  ====================================
``rst_core_n``         all ``clk_core`` registers     4 ``clk_core`` cycles      through a two-stage synchronizer
                       and ME's reset                 and 3 ``hclk`` cycles
``hresetn``            all ``hclk`` registers         4 ``hclk`` cycles          on an ``hclk`` edge, used directly
                                                      and 4 ``clk_core`` cycles
ME reset (internal)    ``me_core``                                               by the sequencer, shown by
                                                                                 ``STATUS.ME_READY``
=====================  =============================  =========================  ====================================

Both reset pins assert asynchronously. ``hresetn`` must be released on an
``hclk`` edge, as AHB-Lite requires, because the block uses it without a
synchronizer so that a transfer in the first cycle after reset is taken.
The two resets may be asserted in any order and for any overlap. ME's reset
is asserted while ``rst_core_n`` is asserted or the clamps are closed, and
is released by the sequencer once ME's clock has run in reset (see
Switching ME off and on). After ``rst_core_n`` and after each power-up,
software waits for ``ME_READY`` before it starts a pair. What each reset
clears, and how it meets a transfer between the clocks, is in the interface
specification under Resets.

Configuration and streams
-------------------------

Software reaches the block over the AHB-Lite slave on ``hclk``. The slave
decodes ``haddr[11:0]``, so the chip's decoder gives it a 4 KB region and
drives ``hsel``. It has no wait states and answers an unmapped address or a
transfer narrower than a word with an ERROR response. The registers, their
reset values and fields are listed in the interface specification under
Registers and AHB-Lite. In short:

=======  ==============  ======  ==============  ==========================================
Offset   Name            Access  Reset           Fields
=======  ==============  ======  ==============  ==========================================
0x000    ``ID``          RO      ``0x474D4501``  identification
0x004    ``CTRL``        RW      0               ``START``
0x008    ``STATUS``      RO      0               ``BUSY``, ``PASS``, ``ME_READY``,
                                                 ``ISOLATED``
0x00C    ``IRQ_STATUS``  W1C     0               ``DONE``, ``REF_ERR``, ``CUR_ERR``,
                                                 ``PVEC_ERR``, ``PASS_DONE`` (bit 4)
0x010    ``IRQ_ENABLE``  RW      0               the same five bits
0x014    ``SIZE``        RW      ``0x021C0078``  ``WB``, ``HL``
0x018    ``PEN0``        RW      ``0x00080410``  four penalties
0x01C    ``PEN1``        RW      ``0x00000020``  update penalty
0x020    ``SEED``        RW      ``0x0000ACE1``  LFSR seed
0x024    ``PAIRS``       RO      0               pairs completed
=======  ==============  ======  ==============  ==========================================

``PASS_DONE`` is new in release 1.2 and is set at the end of each pass, so
that firmware can hand a finished vector field on without polling
``STATUS.PASS``. Release 1.1's ``IRQ_STATUS`` and ``IRQ_ENABLE`` have bits
3:0 only.

A picture pair is started by writing ``SIZE``, ``PEN0``, ``PEN1`` and
``SEED`` and then ``CTRL.START``. The core takes the request when no pair
runs and ``ME_READY`` is set, and ``IRQ_STATUS.DONE`` (and ``irq``, if
enabled) reports the end of the pair. For the full 960 x 540 picture
``SIZE`` keeps its reset value ``0x021C0078`` (``WB`` 120 blocks, ``HL`` 540
lines). The interface specification describes the sequence under Picture
pairs.

Each pass, the sources send the whole previous picture on ``ref_*``, the
whole current picture on ``cur_*`` and one vector field on ``pvec_*``, each
in raster order and each ending with its ``*_last``. A luma word holds four
pixels, the leftmost in bits 7:0, so a full-width line is 240 words. A
vector word holds ``vx`` in bits 15:0 and ``vy`` in bits 31:16, both two's
complement in quarter pixels.

Vectors leave in processing order, which meanders. Even block rows run left
to right and odd block rows right to left, and ``vec_last`` marks the last
vector of each pass. The next pass reads its field on ``pvec_*`` in raster
order, so the frame-store writer must reverse the addresses of odd block
rows. With ``WB`` = 120, the k-th vector of block row ``by`` (k from 0)
belongs to column ``bx = k`` when ``by`` is even and ``bx = 119 - k`` when
it is odd, and is stored at field address ``120 by + bx``.

The three input streams are independent, and a source must never hold one
stream back until another is accepted. Each store takes only the lines that
fit in its window, and the window of each stream is given in the interface
specification under Streams. For example, while block row 5 runs, the
block accepts reference lines up to line 67, current lines up to line 55
and field rows up to row 8, and up to six words beyond each. A source that
sends reference and current lines in step therefore stops at the first
block. Before row 0 starts the current store takes lines 0 to 15 only, and
up to six words beyond them, while row 0 waits for reference line 19. All
``*_ready`` outputs are low while no pair runs and after each stream's third
``*_last`` of a pair.

Switching ME off and on
-----------------------

VDD_ME is fed by a load switch on the board, which the chip's power
controller opens in pass-through. The block holds no power switch of its
own. The power controller tells the block the state of the supply on two
inputs, ``pwr_me_good`` (VDD_ME is good) and ``pwr_me_iso`` (isolate ME),
and the block answers on ``pwr_me_idle``. Every ``me_core`` output that the
always-on logic uses passes a clamp, which drives 0 while it is closed.

Power-up starts with VDD_ME switched on and ``pwr_me_good`` raised while
``pwr_me_iso`` is still high. The power controller then lowers
``pwr_me_iso``, and the sequencer takes over on ``clk_core``, which must be
running. Counting edge n as the n-th rising ``clk_core`` edge after both
inputs are in the on state:

====  =========================================================================
Edge  Event
====  =========================================================================
2     The isolation synchronizer releases and the clock gate ``u_me_cg`` is
      enabled.
3     ME gets its first clock edge, with its reset asserted.
4     The clamps open (``STATUS.ISOLATED`` falls).
18    ME's reset ends and ``ME_READY`` is set. ME has seen 16 clock edges in
      reset (edges 3 to 18).
====  =========================================================================

Power-up thus takes 18 ``clk_core`` cycles, about 175 ns. The inputs are
asynchronous, so each event may come one edge later than the table shows,
and the status bits reach the ``hclk`` side up to three ``hclk`` cycles
after that.

Power-down goes the other way:

1. The power controller waits for ``pwr_me_idle``, which is high while no
   pair runs, each input stream's ``*_ready`` is low and no accepted word
   is held in the block. It is registered on ``clk_core``, so a controller
   on another clock synchronizes it.
2. It raises ``pwr_me_iso``. The clamps close at once, without a clock
   edge, ME's reset is asserted and ME's clock stops within two edges.
3. It switches VDD_ME off at the load switch and lowers ``pwr_me_good``.

A low ``pwr_me_good`` closes the clamps in the same way, so steps 2 and 3
may come in either order, and ``clk_core`` may be stopped during
power-down. These edges are those of the sequencer (``me_power_seq``) and of
the interface specification under Power sequence, which also says what
happens to a pair that is running when the clamps close.

Both inputs act without a clock, so they must be free of glitches. A pulse
on either one closes the clamps at once and abandons a running pair, after
which the sources must start again with pass 1 of a new pair. In
``test_mode`` the clamps stay open and ME's clock runs whatever the two
inputs say, so VDD_ME must be on whenever ``test_mode`` is high.

Scan
----

``test_mode`` is a static input, high for the whole of a test and low in
operation. ``scan_en`` selects shift. Both clock pins shift at 25 MHz. In
``test_mode`` the ME clock gate is forced on, the internal resets follow
their pins and the clamps stay open. There are ten chains, each stitched from
the flip-flops of one clock in one level, so no chain crosses the domain
boundary or a clock. Chains 0 to 7 leave ``me_core`` through the clamps.

=======  ================================  ==================================  ====================
Chains   Flip-flops                        Clock                               Length
=======  ================================  ==================================  ====================
0 to 7   ``me_core``                       ``clk_core`` through ``u_me_cg``    612, 612, 612, 612,
                                                                                612, 612, 612, 611
8        always-on ``clk_core`` registers  ``clk_core``                        528
9        ``hclk`` registers                ``hclk``                            221
=======  ================================  ==================================  ====================

Chain ``i`` runs from ``scan_in[i]`` to ``scan_out[i]``. The lengths, 5,644
flip-flops in all, are those of release 2.1 (runs 99 and 100) and of
release 2.0. The flow stitches the chains at global placement, so each
build gives its own lengths, and the hand-off DEF and netlist are the
reference. Release 1.2 had 5,667 (615 or 614 on chains 0 to 7), since its
``me_core`` had 23 more flip-flops. Chains 8 and 9 keep release 1.2's 528
and 221, which include the five ordinary flip-flops of the end-of-pass
interrupt. Its four synchronizer stages stay off the chains like every
other synchronizer stage. The 72 spare scan flip-flops (56 in ``me_core``
and 16 at the top) are on no chain until an ECO puts them on one. ``make
check-scan-flush`` shifted a pattern through all ten chains of release
2.1's final netlists and found each chain intact after exactly its length
(runs 99 and 100). Outside ``test_mode`` the scan outputs are not
specified.

Power intent
------------

``gumweed_me.upf`` (IEEE 1801-2013, version 2.1) describes two domains.
PD_ME holds the instance ``u_core`` and PD_AON the rest. The supply ports and
nets are VDD_AON, VDD_ME and VSS, with VSS shared by both domains. There is
no power switch in the file, because the switch is on the board, so VDD_ME
is a supply port that can be off. Its states are ``ON`` at 1.2 V and
``OFF``, and the power-state table has two states, ``me_on`` and ``me_off``,
with VDD_AON always on. The chip's UPF connects VDD_ME to the supply from
the load switch and maps its own states onto these.

The isolation strategy ``iso_me_outputs`` applies to all outputs of PD_ME.
It clamps to 0 while ``clamp_n`` is low, at the parent (on VDD_AON), and
``use_interface_cell`` names ``sg13g2_and2_1`` and ``sg13g2_and2_2`` as its
cells, since timing repair may size a clamp up for the load that it drives.
The flow holds the nets from the partition's outputs to the clamps, so that
no buffer is put in front of a clamp, where it would be always on with an
input that floats while ME is off. The clamps are
written in the RTL as kit AND gates behind the wrapper ``aon_clamp``, 49 of
them, one for each ``me_core`` output that the always-on logic uses, all
enabled by ``clamp_n``. The strategy names each of them with the output it
isolates in its ``-instance`` list, the standard's form for isolation cells
that are already in the design, for example
``{u_clamp_vec.g_bit[32].u_and u_core/vec_valid}``. The names are those of
the flat final netlist. The outputs ``sts_pass`` and ``sts_done`` are left
open at the top and have no clamp.

The kit's Liberty does not mark either AND gate as an isolation cell (it
has no ``is_isolation_cell`` attribute and no ``pg_pin`` groups), so a
static checker that looks for cells marked as isolation cells has to take
the strategy's instance list instead.

``make check-upf`` reads the UPF on a release's final netlist. OpenROAD's
``read_upf`` takes the domain and isolation commands, though not the
``-instance`` option, and our script reads the rest of the file itself. It
fails when a ``me_core`` output reaches anything on the always-on side but
its named clamp, when a named clamp is missing or is not an AND gate
enabled by ``clamp_n``, or when a command or option is not understood
(``checks/README.rst``, UPF). It does not check the supplies in the
netlist, the power states beyond their names, or when ``clamp_n`` switches.
No power-aware simulator has read the file. The isolation itself is
verified by our Icarus run on the final netlists (``make check-iso``),
which forces all ``u_core`` outputs unknown while ME is off and finds no
always-on output or register unknown.

Hand-off views
--------------

``make handoff`` writes the views into ``build/handoff/``.

============================================  ==========================================================
View                                          Contents and use
============================================  ==========================================================
``gumweed_me.gds``                            full layout with ``me_core`` and the SRAMs, for the chip's
                                              GDS merge, DRC and LVS
``gumweed_me.lef``                            abstract with the signal pins, the TopMetal1 supply pins
                                              at the taps and obstructions through TopMetal1, for chip
                                              floorplanning, placement and routing
``gumweed_me.v``                              routed netlist, for STA, gate-level simulation and
                                              equivalence
``gumweed_me_pg.v``                           routed netlist with VDD_AON, VDD_ME and VSS on every
                                              instance, for LVS and power-aware simulation and checks
``gumweed_me_slow.lib``, ``_typ.lib``,        timing models, for chip STA with the block as a macro
``_fast.lib``                                 and for clock-tree synthesis
``spef/me_core_{slow,typ,fast}.spef``,        parasitics of each level, for flat STA with the netlist
``spef/gumweed_me_{slow,typ,fast}.spef``
``sdc/gumweed_me_{func,me_off,shift}.sdc``    the block's constraints by mode, for block-level STA and
                                              as the reference for the chip's budgets
``sdc/gumweed_me_MODE_CORNER_ports.sdc``      each mode's constraints at each corner in port terms,
                                              for timing the block from its Liberty model
``gumweed_me.upf``                            power intent, loaded for the instance by the chip's UPF
``spares/me_core_spares.csv``,                each level's spare cells (name, cell, origin in um,
``spares/gumweed_me_spares.csv``              orientation, supply), for a later metal-only ECO
``reports/``                                  each level's sign-off ``report.json`` and the verdicts of
                                              our own checks
============================================  ==========================================================

The timing models declare VDD_AON, VDD_ME and VSS as ``pg_pin`` groups.
From release 1.1 on they also relate every pin to VDD_AON and VSS, because
an always-on cell receives or drives every port. No pin is related to
VDD_ME, so a power-aware tool needs no level shifter or isolation at the
block's boundary.

The netlists instantiate kit cells and SRAMs, so simulation and STA take
their models from the PDK. The slow SPEF files are extracted at the maximum RC and go with the slow
libraries, the fast ones at the minimum RC with the fast libraries, and the
typical ones at nominal RC. Timing was signed off only at the slow and fast
corners, so the typical views are given for power estimates and similar
uses.

For flat STA, the netlist is read with the two SPEF files of one corner.
``me_core``'s nets lie under ``u_core``. OpenSTA does not join two SPEF
files at a hierarchical pin, so the 237 nets that cross the partition pins
each keep only one level's wire if the files are read one after the other.
Our flat check joins each corner's two files into one first
(``checks/stitch_spef.py``), and a chip team using OpenSTA needs the same
step.

Port-terms constraints
~~~~~~~~~~~~~~~~~~~~~~

Beside each mode's SDC on the netlist, ``make handoff`` writes one SDC for
each mode and corner in port terms, ``sdc/gumweed_me_MODE_CORNER_ports.sdc``,
for timing the block from ``gumweed_me_CORNER.lib``. It names ports and
clocks only. The port budgets count from the mean clock arrival at the
block's registers, so ``clk_core`` and ``hclk`` each get two virtual clocks,
``clk_core_inputs`` for the input budgets and ``clk_core_outputs`` for the
output budgets (``hclk_inputs`` and ``hclk_outputs`` likewise), whose latency
is that corner's mean arrival. As in sign-off, a setup budget counts from the
late arrival and a hold budget from the early one. OpenSTA takes a capturing
clock's minimum latency for setup, so the output clocks carry the late
figure as ``-min``. The files keep the mode's derates, drivers, loads and
exceptions with their reasons, and leave the clock pins undriven, as the
Liberty models do. In me_off they cut ``scan_out[7:0]``, which the closed
clamps hold at 0.

The arrivals below were measured on release 2.1's final database (the top of
runs 99 and 100, as ``make handoff`` wrote them into the files) with propagated clocks and each corner's hand-off parasitics, over
the registers that the sign-off command's clock check takes (548 on
``clk_core``, 243 on ``hclk``), and are the same in all three modes. They
count from an ideal edge at the clock pin, where the Liberty models' arcs
start. The sign-off figures count from the ``sg13g2_buf_4`` that the block's
SDC puts on every input, clock pins included, and are 20 to 89 ps later. A
chip that times the models behind its own clock tree adds its insertion
delay up to the pin. Each build writes its own figures into the files.

======  ======================  ======================  ======================
Corner  ``clk_core`` (ns),      ``hclk`` (ns),          Sign-off figure (ns),
        mean (early, late)      mean (early, late)      ``clk_core``, ``hclk``
======  ======================  ======================  ======================
slow    2.431 (2.309, 2.552)    0.491 (0.467, 0.516)    2.487, 0.580
typ     1.512 (1.436, 1.588)    0.314 (0.298, 0.330)    1.546, 0.365
fast    1.017 (0.966, 1.068)    0.216 (0.205, 0.227)    1.037, 0.245
======  ======================  ======================  ======================

Use the netlist SDCs for STA of ``gumweed_me.v`` with its SPEF. Their port
delays name the clock pin of the register nearest the mean arrival
(``-reference_pin``), so they go with the netlist only. Use the port-terms
SDCs with the Liberty model of the same corner, on their own or as the
budgets of the chip around the block.

The Liberty models' input checks carry the modes' 5% derates. OpenSTA
writes its timing models without the SDC's derates, and no timer derates a
setup or hold arc, so ``flow/handoff_lib.tcl`` measures each input's check
margins again with the derates and writes them into the model. They count
from the pin, without the delay of the SDC's driving cell, which the chip's
STA adds with its own driver. A chip must therefore not derate the models'
check arcs again (``set_timing_derate -cell_check``). The clock-to-output
arcs are written without the derates and take them from the chip's SDC, as
from the port-terms SDCs. ``rst_core_n`` also has a removal arc, which shift
times and func and me_off cut. Timed with these files, release 2.1's models
give the sign-off figures within 6.1 ps at slow, 3.9 ps at typical and
2.3 ps at fast, inputs and outputs alike (``make check-handoff``, runs 99
and 100). Release 1.2's models were written before the derates were added,
and their worst input setup came out 308 ps (slow), 187 ps (typical) and
120 ps (fast) better than sign-off, and their worst input hold at fast 69 ps
better.

Some ports are still best checked with the netlist SDCs. Each output has one
clock-to-output arc, from its latest path, so the hold of ``scan_out[7:0]``,
which the clamp synchronizer reaches by a shorter path, is up to 1.5 ns
optimistic. The budgets of ``pwr_me_good`` and ``pwr_me_iso`` are
``set_max_delay -ignore_clock_latency``, which leaves out the clock latency
that the models' checks subtract, so on the power baseline's views they came
out up to 2.3 ns optimistic at slow.

Verification status
-------------------

The figures in this section belong to release 2.1 (commit 2a86bc0). Its
record run (runs 97 and 98, ``runs/27_release_2_1_record.rst``) and its
release run (runs 99 and 100, ``runs/28_release_2_1.rst``) judged the same
build, made from a clean clone with an empty HOME. Both levels gave SIGNOFF
PASS in both runs, the release run under the signoff command's release
bars, and all of our own checks passed, the read-back of these views
included, but one. That check counts ``me_core``'s repair buffers, 9,660
against the 9,630 of release 2.0, a target of the layout's respin and not
of the block's function or timing. Release 2.1 has release 2.0's function,
clocks, targets and footprint in a new base-layer layout that holds the
window path in channel A and carries spare cells for a metal-only ECO.
Release 2.0 (commit 6173780, runs 83 to 86) drew 16% less power than the
baseline build of the same function (af85fd6, runs 72 and 73,
``runs/22_power_baseline.rst``). Release 1.2 (commit 5c7e620, runs 70 and
71) added the end-of-pass interrupt to release 1.1's routed top as an ECO,
and release 1.1 (commit 3c342f6, runs 64 and 65) and release 1.0 (commit
572a051, runs 58 and 59) were judged the same way at their commits
(``runs/25_release_2_0.rst``, ``runs/21_release_1_2.rst``,
``runs/19_release_1_1.rst``, ``runs/17_release_1_0.rst``).

=====================================  =====================================  =======
Item                                   Result                                 Run
=====================================  =====================================  =======
setup, ``me_core``, slow               +0.213 ns                              99
hold, ``me_core``, fast                +0.081 ns                              99
setup, top, slow                       +0.284 ns (estimate)                   100
hold, top, fast                        +0.081 ns, removal +0.054 ns           100
                                       (estimate)
flat setup, func, slow                 +0.213 ns                              99, 100
flat hold, func and shift, fast        +0.081 ns                              99, 100
flat hold, me_off, fast                +0.081 ns                              99, 100
LVS                                    12 of 12, 10 of 10                     99, 100
DRC                                    no marker, 590 and 862 KLayout rules   99, 100
peak power (busiest block row)         104.8 mW ``me_core``, 110.4 mW block   99, 100
isolation and 128 x 64 pair            384 of 384 vectors match               99, 100
=====================================  =====================================  =======

The top's timing run reads ``me_core`` through its abstract and timing
model, so its slacks are estimates. The flat figures, on both levels' real
netlists and parasitics, are the ones that count.

The following was not checked, or was checked only in part:

- The Liberty models are timing models written by OpenROAD from the routed
  block, not characterized, and they carry no power data.
- The SRAM views are the kit's, used as delivered. The kit characterizes
  the SRAMs' fast corner at -55 C, while the cells' fast corner is at
  -40 C.
- No chip-level DRC or LVS was run. The block passes both on its own, with
  nothing around it.
- The UPF was read by OpenROAD and our own check, not by a power-aware
  simulator (see Power intent).
- Some rules of the interface specification are stated from the RTL, and
  the bench does not check them: the six words that each stream takes
  beyond its window, rows running up to five blocks ahead of the vector
  offered, clock ratios other than the rated one, the latency of ``DONE``,
  ``PAIRS`` and the error bits, ``STATUS`` just after ``hresetn``,
  ``ISOLATED`` during ``rst_core_n``, sources after an abandon, and
  ``START`` against the clamps closing.
- The testbench is a locked file, which this project cannot change. Read
  as lengths, it holds ``rst_core_n`` for 4 rising ``clk_core`` edges in
  all but one trial (about 29 to 47 ns, against a minimum of 60 ns at the
  rated clocks), and ``hresetn`` for 4 rising ``hclk`` edges and 1 ns in
  almost every trial (61 to 81 ns, against 80 ns). Neither reset is
  therefore tested at its minimum length. Its model of a pass end just
  before ``rst_core_n`` allows 2 ``hclk`` cycles, not the one ``clk_core``
  cycle and 2 ``hclk`` cycles of the interface specification.
- Scan was checked by shifting only. No test patterns were generated and
  no fault coverage was measured.
- The release run judged the build of the record run in the same folder
  and did not rebuild it. No second clean build of release 2.1 was compared
  with it byte for byte, as was done for release 1.1.
- The kit's extra DRC rules were run on the top, not on ``me_core``, whose
  design is over 10,000 cells, and density was not checked at either level.
- The signoff command's antenna check passes both levels, but a stricter
  copy of the kit's antenna deck, in which a diffusion protects a gate only
  from the layer that joins it, marks 8 gates inside ``me_core`` in release
  2.1's GDS at cumulative ratios of 201.01 to 257.27 against 200, most of
  them SRAM inputs fed over long single-layer wires. This is an open item
  of the release, not fixed in it. The layout after release 2.1 puts a
  diode beside each SRAM input and each gate that an SRAM output drives,
  and the check then marks one gate in ``me_core``'s GDS, a hold buffer's
  input at 202.12, and no SRAM pin (runs 101 and 102; ``checks/README.rst``,
  Strict antenna ratios).
