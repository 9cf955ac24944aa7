Gumweed-ME implementation plan
==============================

Gumweed-ME is built as two levels. The partition ``me_core`` holds all 16
SRAMs and the matching datapath on the switchable supply ``VDD_ME``. The top
level ``gumweed_me`` holds everything that must stay on (AHB-Lite registers,
clock-domain crossings, stream stages, sequencer, clamps, the ME clock gate
and the synchronizers) on ``VDD_AON``, with ``me_core`` placed in it as a
hardened block. This page derives the main sizes and margins and describes
the floorplan, clocking, power grid and test structure. The function is in
the Gumweed-ME specification and the ports in the interface specification.

Levels and domains
------------------

============  ===============  ==============  ========================================
Level         Module           Supply          Holds
============  ===============  ==============  ========================================
partition     ``me_core``      VDD_ME, VSS     SRAMs, candidate generator, window path,
              (``u_core``)                     compare-select, block scheduler
top           ``gumweed_me``   VDD_AON, VSS    registers, crossings, stream stages,
                                               sequencer, clamps, ``u_me_cg``
============  ===============  ==============  ========================================

Both rails are 1.2 V, so no level shifters are needed. Hardening ``me_core``
as its own partition puts its cells, clock tree and grid on ``VDD_ME`` by
construction. VSS is common and is joined in metal at the top. Every
``me_core`` output is registered inside the partition and passes a clamp
(``aon_clamp``, an AND gate from the kit) before the AON register that takes
it. The UPF describes both domains and the clamps.

Sizes and margins
-----------------

Throughput
~~~~~~~~~~

A 960 x 540 picture is 120 blocks wide and 68 block rows high (540 lines
round up to 544), so a pass has 8,160 blocks. Three passes per picture pair
at 60 pairs per second leave::

    103,000,000 / (60 x 3) = 572,222 cycles per pass = 70.1 cycles per block

With 16 SAD lanes a candidate takes four issue cycles (two interpolated rows
of eight pixels per cycle) and a block's eight candidates 32 cycles. We
planned 36 cycles per block in steady state, which leaves about 278,000
cycles per pass for row turns, the pass start and stream stalls. The RTL
reaches 32, so a full-size pass takes 263,616 cycles, and release 2.0 must
keep both figures. Eight lanes would take
64 cycles per block before any overhead and could not fit three passes, so
16 lanes is the width. The bench reports the steady interval
(``block_cycles``) and the row-turn and pass-start overheads, and our script
computes the full-size pass time from them.

Each stream carries one word per cycle at most. A block row needs eight new
reference lines and eight current lines of 240 words, 1,920 words each, in
the 120 x 36 = 4,320 cycles that the row takes, so each stream needs well
under half of its bandwidth.

Stores and vector range
~~~~~~~~~~~~~~~~~~~~~~~

A full-width line is 240 words. Spread over ten reference banks that is 24
words a bank, so 40 slots use addresses 0 to 959 of each 1024-word bank.
Over four current banks it is 60 words a bank, and 16 slots again use 960
addresses. The vector band holds four rows of up to 120 vectors at a pitch of
128, which fills the 512-word macro, and the row-above store uses 120 of 256
words.

The reference window of block row ``by`` is lines ``8 by - 12`` to
``8 by + 19``. An interpolated 8 x 8 block needs nine lines, so the integer
offset ``iy`` may run from -12 to +11, and with the quarter-pel fraction
``vy`` from -48 to +47. The other 8 of the 40 slots take the next block row's
lines while a row runs, so the reference stream never waits for a row
change. Horizontally the whole line is stored, and the vector range of -256
to +255 quarter pixels (64 pixels each way) is set by the 10-bit field.

The skewed map (bank ``(w + 3 s) mod 10``) places three consecutive words of
three consecutive slots in nine different banks. For slot ``s`` the nine
banks are ``w + 3 s`` plus 0 to 8, modulo 10, and the wrap from slot 39 to
slot 0 gives offsets 7, 8, 9, 0 to 5, which are still distinct.

SRAM read path and hold
~~~~~~~~~~~~~~~~~~~~~~~

At the slow corner the macro's clock-to-data time is 7.4 to 7.7 ns. With a
9.708 ns period, 0.292 ns of setup uncertainty, a 5% late derate on the macro
(0.39 ns) and about 0.2 ns of setup at the capture flip-flop, about 1.1 ns is
left for the wire from the macro pin to its capture register. That register
therefore sits at the macro, with no logic in front of it (pipeline stage Q).
The SRAM clock pins may be tapped up to 0.3 ns ahead of the registers, which
adds that much to the read path. It also helps the macros' input hold time,
0.85 to 1.03 ns at the slow corner, because the address and data registers
then launch later relative to the macro's clock.

Partition port budgets
~~~~~~~~~~~~~~~~~~~~~~

Every signal across the ``me_core`` boundary is registered on both sides. An
input leaves an AON register in the strip directly above the partition pin
and enters a register near the pin inside. An output passes a clamp on its
way to the AON register. We give each side about 2 ns of the period outside
the partition (clock to output, the clamp, a short wire and setup), which
leaves the partition 7.7 ns for its own wire and buffering, and 40% of the
40 ns period in shift mode. The scan pins are the exception, because they
meet chip ports rather than AON registers. ``scan_in`` arrives from a port
budgeted 4.4 ns outside the block through an input buffer, and ``scan_out``
passes its clamp and an output buffer (about 0.4 ns) to a port budgeted
4.9 ns outside, so in functional mode they get 4.7 and 5.3 ns outside the
partition. Release 2.0's first top missed the port's budget by 0.266 ns on
``scan_out[0]`` with the common 2.0 ns. The figures are in the partition's
sign-off configuration.

Clock tree
~~~~~~~~~~

``clk_core`` enters at the north centre. Its root buffer drives the clock
gate ``u_me_cg`` directly and a tap buffer beside it, which takes every AON
``clk_core`` register. The gate's output enters ``me_core`` above the central
throat. Insertion delay must be at most 3.0 ns in every mode, split as 0.8 ns
from the pin to the partition's clock pin and 2.2 ns inside it. Skew must be
within 0.6 ns over every ``clk_core`` sink, SRAM pins included, across both
levels. The AON registers are therefore balanced to the partition's latency,
which the top reads from the files that the partition's views come with, and
our flat script measures skew across the boundary at both corners. Without
that balance, AON registers near the root (0.8 ns) would face ME registers
at about 3.0 ns, and about 300 AON-to-ME bits would need hold padding.

Inside ``me_core`` the stock tree builder gave twenty buffers in series and
1.4 ns of spread over a block this wide, so we lay the trunk ourselves. From
the clock pin, chains of buf_16 run to eight taps, four across channel A and
four across channel B, each at the centre of its sinks. The chains to
channel A run south through the throat. Every chain has the same number of
stages, spaced at most about 600 um on the longest one. The tree builder
grows a tree under each tap, and a balance step then puts buffers in front of
the taps that come early, against the latest tap's first figure, and in
front of any SRAM clock pin more than 0.25 ns ahead of the registers' mean.

At the top the tree builder grows only the AON tree under its tap. A chain
of buf_4 in front of the tap then moves the middle of the AON registers'
arrival range onto the middle of the partition's (its clock pin's arrival
plus the earliest and latest sink inside, as the partition's view files
record them). Matching the middles rather than the means keeps the AON
tree's late tail inside the partition's range.

The always-on registers lie thinly along the 3.8 mm strip, and the tree
builder gave some leaves sinks over 1.6 mm apart, which missed the clock
slew limit at typical in run 73. After the tree is built, the top cuts any
leaf whose sinks' box is more than 300 um in half perimeter in two by
position, and the far half gets a copy of the leaf buffer on the same parent
net, so the depth of the tree is kept. Where the parent net already drives
eight loads, the leaf takes a buf_16 instead.

Both balance steps work on estimated wires, and routed trees differ. In run
31 the partition's regions spread from 1.66 to 2.20 ns on extracted wires,
and the AON tree came out 0.24 ns faster than estimated. The ECO of each
level therefore repeats its balance step on the extracted wires, at the
signoff command's slow-corner RC, before the SRAM clock pins are trimmed
again. After that the partition's sinks spread by 0.33 ns and the flat skew
was 0.33 ns at the slow corner (run 33).

The ECO's repair can size and buffer but not move a register. Where a path
still misses after a round and its capturing leaf is clocked before its
launching register, the next round puts a buf_4 in front of that leaf, and a
second one if it still misses. A step is taken only while the leaf's
registers keep 0.5 ns of setup on what they launch and their hold margin,
and while the leaf stays no later than the latest register of its clock, so
the spread does not grow. On run 78's ``me_core`` one step moved the
interpolator's ``h_values[138]`` 0.112 ns later, whose leaf came 0.33 ns
before the aligner's ``win_fx[1]`` in the setup check.

The slew at the partition's clock pin is set by the top's cell that drives
it. The kit's only clock gate, sg13g2_slgcp_1, has a drive of 1. In release
2.0 placement left ``u_me_cg`` 86 um of Metal3 and Metal4
from the pin, so the gate drove 15.4 fF of wire and the pin's 18.6 fF, and
the pin saw 145.2 ps at typical on the flow's extraction (run 82). The
signoff command's limit of 150 ps names register clock pins only, and we
hold this pin to 120 ps. The top's trunk step now puts the gate in the
strip's first row, right above the pin, beside a buf_8 that drives the pin
over about 5 um of wire. The gate then drives only the buffer's 8.7 fF and
13 um of wire. A buf_16 would load it with 17 fF, about as much as the pin.
Both nets are clock nets and are routed with the clock's layers (Metal2 to
Metal5), as the rest of the tree. The buffer makes the pin 16 ps later at
slow, and the balance steps take that up, since they read the pin's arrival
from the timer in every round. The sharper edge also speeds up the
partition's root buffer (a buf_16, about 86 ps faster at slow by the kit's
tables), which the partition's views, written with an ideal edge at the
pin, never counted, so the flat insertion delay fell by 74 ps. The top's
flow reports the pin's slew at typical after the clock tree stage
(``4_cts_partition_clock.txt``, estimated wires) and after the final stage
(``6_final_partition_clock.txt``, nominal extraction), and the final stage
stops when the slew is over 120 ps or cannot be read. We built the top from
synthesis with this flow (trial, commit e3eca04) on release 2.0's
``me_core`` views (run 81), and timed it with a partial run of the signoff
command and our flat script.

=====================================  =================  =================
Figure                                 Release 2.0        Trial (e3eca04)
=====================================  =================  =================
pin slew, typical                      145.2 ps           24.4 ps
pin slew, slow and fast                230.0 and 91.9 ps  36.9 and 16.8 ps
pin clock arrival, slow                0.458 ns           0.474 ns
gate enable setup (slow), hold (fast)  +5.834, +1.190 ns  +5.788, +1.204 ns
top setup, hold                        +0.256, +0.080 ns  +0.269, +0.080 ns
register clock slew, typical           105.4 ps           104.6 ps
flat insertion, skew, slow             2.837, 0.372 ns    2.763, 0.356 ns
flat insertion, skew, fast             1.223, 0.203 ns    1.204, 0.181 ns
=====================================  =================  =================

The release column is from the databases of runs 82 and 84. The gate's
enable is timed in ``func`` and ``shift``, and ``me_off`` holds it constant.

IR drop
~~~~~~~

The requirement allows 2% static drop per rail at 1.25 times peak power.
Sign-off computes drop at the workload's own power, so the limits hold
2% / 1.25 = 1.6%, split as 1.2% in ``me_core`` and 0.4% at the top, since the
drops add.

Peak power is the workload's power over its busiest block row. A row of the
128 x 64 pair is 16 blocks in 512 cycles, counted from the last vector of the
row before it to its own last vector. The average over the whole pair is
lower, because it includes the 7 us in which the stores fill before the
first block is matched, and because the rows differ with the picture. We
ranked the 24 rows of ``random3`` by signal toggles in an RTL run, and the
power check gave 97.4 mW on the quietest and 102.6 to 106.9 mW on the 14
busiest. Row 5 and the first row of each pass draw the most, and row 5 of
the first pass is the busiest (row 5 of the second pass is within 0.02 mW).
The testbench prints that row's ends as ``peak_row_start_ns`` and
``peak_row_end_ns`` (32,711 and 37,682 ns), and the power window of both
levels names them.

Static drop scales with current. The table scales the drops of runs 48 and
49, taken over the whole pair, to the peak row's power (1.093 times the
pair's in ``me_core`` and 1.089 times at the top) and to 1.25 times that.
The peak row's power and drop were also measured by the power and IR checks
over that row on the databases of runs 48 and 49.

=====================  ========  ============  ============  =====  ============
Figure                 Pair      Peak row,     Peak row,     Limit  1.25 x peak
                                 scaled        measured             row, scaled
=====================  ========  ============  ============  =====  ============
``me_core`` power      97.8 mW                 106.9 mW
whole block power      104.1 mW                113.3 mW
VSS in ``me_core``     0.38%     0.42%         0.41%         1.2%   0.52%
VDD_ME in ``me_core``  0.35%     0.38%         0.38%         1.2%   0.48%
VSS at the top         0.26%     0.29%         0.28%         0.4%   0.36%
VDD_AON at the top     0.25%     0.27%         0.25%         0.4%   0.34%
VDD_ME at the top      0.03%     0.03%         0.03%         0.4%   0.04%
=====================  ========  ============  ============  =====  ============

Each level holds its limit at peak power, and still does at 1.25 times it.
Added over the two levels at 1.25 times peak power, the drop is 0.88% on
VSS, 0.52% on VDD_ME and 0.34% on VDD_AON, against the 2% of the
requirement. The measured drops are at or below the scaled ones because the
worst points sit at clock buffers, whose current does not rise with
activity.

Floorplan
---------

The die is a rectangle near 1.6:1 sized for 53% utilization, cells and
macros over the core, flat. The SRAMs take 3.945 mm2 and the cells about
0.6 mm2, which first gave about 3,740 x 2,340 um. At RTL freeze the cells
measured 0.84 mm2 after routing, and the die became 3,816.96 x 2,385.18 um
(7,952 sites by 631 rows), 52.5% flat with room for the buffers that a
larger die brings. The specification's die-area goal, added at RTL freeze,
allows 8,948,000 to 9,119,000 um2, which is 53% flat of the frozen design's
4,787,415 um2 of cells and SRAM to the nearest half point. The die's
9,104,137 um2 lies inside it, and the signoff command's ``goals`` check of
the top holds it there (run 57).

From north to south:

1. An AON strip about 90 um tall across the die. The stream input stages sit
   at its west end, the registers, crossings, sequencer, ME clock gate and
   synchronizers in the middle, and the vector output stage at its east end.
   The clamps line its south edge at the partition pins.
2. ``me_core``, with all its pins on its north edge and its clock pin above
   the central throat. Inside, from north to south:

   - channel B: write-side control, candidate generator, block scheduler
     and output, with the row-above SRAM at its north edge facing south;
   - row R3: CUR0 to CUR3 and the vector band, facing north into channel B;
   - row R2: REF5 to REF9, back to back with R3 and facing south;
   - channel A: capture registers, aligner, interpolator, SAD array, block
     register and compare-select;
   - row R1: REF0 to REF4 along the south edge, facing north.

The SRAM pins are all on one edge of each macro, so "facing" names the edge
that carries the pins. All ten reference banks face channel A, and the read
traffic (nine words a cycle) never leaves it. Channels A and B are joined by
the gaps between the R2 and R3 macros, which line up, and by the ends. The
central throat, between the second and third macros of R2 and R3, is wider
than the other gaps. About 250 signals cross it, all registered on both
sides.

Up to release 2.0 the placer did not keep to this plan. It put the SAD
array, the compare-select and the interpolator's vertical stage north of R3,
in channel B, so about 170 interpolator sums crossed the gaps from channel A
through drive-1 gates. From release 2.1 a region holds the window path in
channel A during global placement (see the base-layer respin below).

Pins
~~~~

The streams enter on the west edge and the vectors leave on the east edge.
AHB-Lite, power control, test and both clocks are on the north edge.
Signals are routed on Metal2 to Metal5 and reach the cells' pins on
Metal1 through Via1, the grid uses Metal1 rails, Metal5 and TopMetal1, and
TopMetal2 is left to the chip.

Power grid
----------

TopMetal1 runs north to south and Metal5 east to west over the whole die,
SRAMs included, and Metal5 straps cross the SRAMs' Metal4 supply pins. The
supply taps are TopMetal1 pins at fixed points. VDD_ME and VSS have three
each on the north and three each on the south edge, in pairs near a sixth, a
half and five sixths of the width. VDD_AON has four along the north edge. The
block has no other supply pins, so sign-off feeds the grid only there. The
partition's supply pins are TopMetal1 shapes only where the top's taps land,
so its own run covers the drop along its straps.

Most of the drop from six edge taps is spreading in the straps near each
tap, so ``me_core``'s TopMetal1 straps are as wide as the layer's 70% density
limit allows, two 26 um straps in each 79.52 um pitch (65%). No signal uses
TopMetal1, so the width costs no routing. The Metal5 straps are 4 um wide,
one pair every 37.8 um (ten rows), since Metal5 also carries signals. Each
Metal5 strap is centred on a Metal1 rail of its own net, because the rails'
via stacks up to TopMetal1 pass through Metal5, and a stack inside the other
net's strap shorts the two. The flow stops if any stack does.

The second acceptance item has two parts. IR drop is judged by the signoff
command's ``ir`` check on every supply net of both levels: VDD_ME and VSS in
``me_core``'s run, and VDD_AON, VDD_ME and VSS in the top's, where the
partition's power from its own run is fed through the top's VDD_ME taps to
its supply pins. The separation of the rails is judged by the ``lvs`` check.
Its ``shorts`` item traces every wire of the layout and reports any two
nets that touch (it found a short of VDD_ME, VSS and a signal in run 28),
and its ``top/gumweed_me`` item compares the layout with the netlist over
259 ports, the 256 signal pins with VDD_AON, VDD_ME and VSS, so both rails
are separate pins of the top. Both items pass at both levels in runs 56 to
61.

Test
----

Scan chains never cross the power-domain boundary or a clock. Eight chains
run in ``me_core`` (``scan_in[7:0]``), one on the AON ``clk_core`` flops and
one on the ``hclk`` flops. Chains are stitched by location after placement
and flushed by a short simulation of our own. No chain ends on a
synchronizer's first stage. In ``test_mode`` clock gates are forced on,
internal resets follow their pins and the clamps stay open.

Modes
-----

=========  ===================================================  ====================
Mode       Case analysis                                        What is timed
=========  ===================================================  ====================
func       ``test_mode`` 0, ``scan_en`` 0, clamps open          everything
me_off     clamps closed, ME clock gated                        AON logic only
shift      ``test_mode`` 1, ``scan_en`` 1, clamps open          scan chains, 25 MHz
=========  ===================================================  ====================

Timing is signed off at slow_1p08V_125C and fast_1p32V_m40C, with 5% OCV
derates, setup uncertainty of 3% of each period and 50 ps of hold
uncertainty.

RTL freeze
----------

The RTL is frozen at the commit that registers the picture size in the
stream write stages (the last failing placed paths, run 19). From there on
an RTL change needs a reason from a report, a review finding or a failing
test, and its commit gives that reason. Two changes have been made since,
both for the signoff command's gate-level runs of the top from random
starts:

- The assertions of the SAD array and the compare-select are held off while
  ``rst_n`` is low. They fired on ME's first clock edge, before its reset
  had cleared their state. The logic is unchanged, though synthesis of the
  partition moved by 53 of 28,590 cells.
- The clamps open two ``clk_core`` edges after ME's clock starts, where
  they used to open with it, and the ME reset still ends 16 edges after the
  clock starts. ME's reset is low from the start of such a run, and its
  registers took it only on their first clock edge, so for one edge their
  start values reached the always-on logic (a spurious ``vec_valid``).
  Silicon resets on the level, but the order also keeps any ME state that
  is cleared by a clock behind the clamps.

The frozen design measures, after routing:

=================================  ==================================================
Item                               Value
=================================  ==================================================
standard-cell area, both levels    837,162 um2 (fill aside, run 32)
SRAM area                          3,945,259 um2
flat utilization                   54.65% over the first 3,740.16 x 2,339.82 um die
outline for 53% at 1.6:1           3,799.68 x 2,377.62 um (whole sites and rows)
outline taken                      3,816.96 x 2,385.18 um, 1.60:1
flat utilization on it             52.59%, 842,156 um2 of cells (run 48)
=================================  ==================================================

We took a die slightly larger than the 53% outline, since a die that only
just met the target would have left 0.6% for the buffers that longer wires
need. The TopMetal1 pitch became a 48th of the die width (79.52 um), so
that a supply pair still lands on each tap.

Spare cells
-----------

Release 2.1 is a new base-layer layout of release 2.0 with spare cells, so
that the next change to the design can be made as a metal-only ECO. Both
levels get groups of unused gates, scan flip-flops, buffers and antenna
diodes, spread on a regular grid over their standard-cell rows and fixed
there before global placement. A later change is then built from the
spares by wiring alone.

Mix and count
~~~~~~~~~~~~~

We size the spares for a change as large as release 1.2's end-of-pass
interrupt, the only functional change so far. Its gate kinds come from a
rebuild of that ECO's cone extraction at 5c7e620: both tops synthesized
(release 1.1's RTL and the patched copy), then ``eco/eco_cones.py`` of that
commit, with the base netlist's net names standing in for those of the
routed database, which we did not rebuild. It found the same 9 new
flip-flops, 2 changed registers and 101 cone gates as the ECO's record, and
70 gate inputs fed from nets outside the change. The release 1.2 record
adds 5 buffers, three clock leaves and two on ``haddr``. The table gives the
change by kind and the mix of a group at each level, derived below.

======================  ======  ==============  ==============
Kind                    Change  ``me_core``     ``gumweed_me``
                                group           group
======================  ======  ==============  ==============
``nand2_1``             26      2               4
``nor2_1``              21      1               3
``inv_1``               21      1               3
``a21oi_1``             8       1               1
``o21ai_1``             7       1               1
``nor2b_1``             5       1               1
``nand3_1``             3       1               1
``nand3b_1``            3       1               1
``nand2b_1``            2       1               1
``nor2_2``              2       1               1
``nor3_1``              1       1               1
``nor3_2``              1       1               1
``inv_2``               1       1               1
``sdfrbpq_1``           9       1               2
``buf_4``               5       1               1
``antennanp``           70      4               9
``tielo``                       5               8
======================  ======  ==============  ==============

Each gate kind gets spares of its own cell. The flip-flops are
``sdfrbpq_1``, the scan flip-flop that scan replacement uses, so that an ECO
can put them on a chain, and the buffers ``buf_4``, the clock tree's leaf
cell. The diodes count one for each gate input that the change fed from
outside (Antenna diodes, below).

A metal-only ECO can neither resize nor add a cell, so the drive-2 kinds
keep their own spares. Each region of a level must hold the whole change:
the always-on strip at the top, and each channel of ``me_core``, since a
change there may land in either channel and the two meet only through the
gaps between the macros. Every group of a level has the same mix, with
ceil(n / G) of each kind, where n is the change's count and G the number of
groups in the level's smallest region.

================  ======================  ==========  ======  ===========
Level             Regions                 Groups      Cells   Area (um2)
================  ======================  ==========  ======  ===========
``me_core``       channels A and B        22 and 34   1,400   14,835
``gumweed_me``    always-on strip         8           320     3,338
================  ======================  ==========  ======  ===========

Each group ties every input through ``tielo`` cells of its own, at most
eight loads each, the kit's fanout limit. A flip-flop's clock is tied low,
off the tree, and its reset is held active, so its output is 0 in every
four-state run. Outputs and diodes are left open. The flip-flops are the
only spares left free of ``dont_touch``, since the tree builder stops on a
held flip-flop (ODB-0370).

Grid and distance
~~~~~~~~~~~~~~~~~

Every row site outside a blockage lies within 300 um, measured in x plus y,
of the centre of a complete group. For a region of height h with n rows of
groups, the column pitch is 2 (300 - 10 - h / 2n), with 10 um for the
group's snap to rows and sites, and we take the n that gives the fewest
groups. The farthest sites below are from the spare-cell check on the placed
databases of the trial build. The regions are found from the macros: channel
A between the tops of R1 and the bottoms of R2, channel B from the top of R3
to the top of the core, and the rows over the vector band, which is shorter
than the current banks and whose rows lie more than 300 um from channel B's
groups. At the top the strip is the rows north of ``u_core``.

========================  ====================  ======  ==========================
Region                    Size (um)             Groups  Farthest row site
========================  ====================  ======  ==========================
channel A                 3,786.24 x 453.79     2 x 11  286.5 um over ``me_core``,
channel B                 3,786.24 x 673.03     2 x 16  at the east end of
over the vector band      685.49 x 165.60       1 x 2   channel B
always-on strip           3,816.96 x 90.72      1 x 8   280.1 um
========================  ====================  ======  ==========================

A group takes two rows of about 35 um in ``me_core`` and three at the top.
No group sits on a blockage, nor on the first row outside a macro's
keep-out, where ``flow/global_place.tcl`` fixes the capture registers under
the SRAM pins and the top puts the clamps at the partition's pins. All 446
capture registers still land there (every SRAM output that drives one
register alone, as the placement log counts them).

Antenna diodes
~~~~~~~~~~~~~~

A drive-1 input takes only about 240 um of Metal2 before the kit's antenna
ratio is broken, and a spare may be wired to logic 300 um away, further when
its own group is used up. The flow's ECO adds a diode wherever
``check_antennas`` finds a violation, but a metal-only ECO cannot place one,
and the kit allows no antenna waiver. Each group therefore holds diodes, one
for each input that release 1.2 fed from outside the change: 4 a group in
``me_core`` (88 and 136 in the channels) and 9 at the top (72). The ECO
joins a diode to each long net at the spare's input.

Area and utilization
~~~~~~~~~~~~~~~~~~~~

The spares take 18,173 um2, 0.20% of the die. A trial build of commit
1634789 from release 2.0's synthesized netlists, with the top read against
release 2.0's views of ``me_core``, measured 51.87% flat when placed and
52.55% final, against 51.67% and 52.36% for release 2.0 (runs 81 and 82),
within the 53% limit. The spares are not in the synthesized netlists, which the locked cell
ceilings count, and even counted they would leave ``me_core`` at about
30,200 logic cells against 54,000.

Where the spares are left out
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The spare cells are named ``spare_GROUP_CELL_N``, with groups ``a00`` to
``a21`` and ``b00`` to ``b33`` in ``me_core`` and ``aon00`` to ``aon07`` at
the top, and their tie nets ``spare_GROUP_low_N``. Each check that would
take a spare for part of the design leaves the prefix out, with its reason
beside it:

===============================  ================================================
Script                           Leaves out
===============================  ================================================
``flow/scan_chains.tcl``         spare flip-flops, whose tied clock has no chain
``scripts/check_placed.tcl``     their clock pins in the unclocked-register report
``scripts/check_floorplan.tcl``  spare flip-flops in the chain count
``checks/checks.mk``             spare flip-flops in the register lists of
                                 ``check-xcheck`` and ``check-iso``, on layout
                                 netlists only
===============================  ================================================

The signoff command's own ``constrained`` check passed ``me_core``'s early
run with the spares in (``clock/func``: 0 register clock pins have no
clock). ``check-xcheck`` and ``check-iso`` run on the top's placed netlist
before any record run. On the trial build ``check-xcheck`` also passed with
the 16 spare flip-flops left in the list, since their reset holds them at
0.

Repair, the ECO and fill
~~~~~~~~~~~~~~~~~~~~~~~~

The spares are FIRM, so global and detailed placement and the flow's
mirroring leave them where they are, and odb refuses to move them. Every
spare but the flip-flops is ``dont_touch``, so repair neither resizes nor
removes it, and odb refuses to delete it. The flip-flops lie on no timed
path, so repair has nothing to change there. ``remove_buffers`` runs only
in the floorplan stage, before the spares exist. The ECO's rounds lock and
unlock only cells that are PLACED, so they leave FIRM cells alone. Fill
goes only into empty sites, and ``remove_fillers`` takes out only the
fill cells. The spare-cell check (``checks/spare_cells.tcl``) holds every
spare to its planned cell, place, orientation and status, each input to its
own group's tie cell and each output open, and counts each group and each
region. It runs on ``me_core``'s placed database in CI, and in ``make
signoff`` on the top's placed database and on both levels' final ones.
In the trial build every spare of both levels was still in place and tied
as planned on the final databases. ``make handoff`` writes each level's list
of spares into ``build/handoff/spares/``.

The metal-only ECO
~~~~~~~~~~~~~~~~~~

The base layers stay as they are: NWell, Activ, pSD, GatPoly, Cont and
Metal1, which hold the cells, their pins and the rails, and the fill cells
with them. The flow routes signals on Metal2 to Metal5 and reaches the
cells' pins through Via1, so an ECO changes only Via1, Metal2, Via2, Metal3,
Via3, Metal4, Via4 and Metal5, and keeps every supply shape on them. The
grid's TopVia1 and TopMetal1 stay, and TopVia2 and TopMetal2 belong to the
chip. The ECO's sign-off configuration keeps ``base_layers`` in its
``[frozen]`` table, with Metal1, TopVia1 and TopMetal1 among its layers.

The ECO is a script on the final database of the level, as ``signoff help
closing`` describes: an incremental global route opened,
the spares rewired, the wires of every touched net removed, the incremental
route closed, detailed route, an antenna check, then the final stage. A
spare gate's input leaves its tie cell's net and joins the logic's net,
which only removes wire from the tie net. A spare flip-flop is connected as
follows:

1. Clock. Its ``CLK`` leaves the tie net and joins the nearest leaf net of
   its clock that has fewer than eight sinks. Where every leaf near it has
   eight, a spare ``buf_4`` of the group becomes a new leaf under the same
   parent, as release 1.2 added three leaves, and the flat timing check
   then confirms insertion and skew.
2. Reset. ``RESET_B`` leaves the tie net and joins the reset net of the
   nearest register of its domain.
3. Scan. The chain of its clock is broken between two neighbouring
   flip-flops near the spare: the spare's ``SCD`` takes the first one's
   ``Q`` and the second one's ``SCD`` takes the spare's ``Q``, and ``SCE``
   joins ``scan_en``. A spare that serves as a synchronizer stage keeps
   ``SCD`` and ``SCE`` tied and stays off the chains, as the synchronizers
   do. ``make check-scan-flush`` and the chain count then run on the result.

Where a new net runs longer than the antenna allowance, one of the group's
diodes joins it next to the spare's input. Where the group has no diode
left, for example on the nets between groups of a change spread over the
whole strip, the ECO breaks the net with a jumper to a higher metal next to
the input (``repair_antennas -jumper_only``), which changes metal only.

The spares are held with ``dont_touch`` and placed FIRM, so the ECO first
lifts ``dont_touch`` on exactly the spares that it uses and leaves the
others held. It also renames each spare that it uses, dropping the
``spare_`` prefix. Every check that leaves the prefix out then takes a used
spare as the design's own cell (a used spare flip-flop joins the register
lists of ``check-iso`` and ``check-xcheck`` and the unclocked-register
report), and the spare-cell check, run with the ECO's list of used spares,
judges only those that are left.

The 300 um distance holds for every row site outside a blockage. The rows
in the gaps between the R2 and R3 macros and at their ends lie under soft
blockages that keep logic out, and hold only repair and clock buffers.
They are not covered by the stated distance. ``scripts/spare_gap_distance.tcl``
reports theirs (a point every 4 um, Manhattan to a group's centre; it
judges nothing and stops on a database without spare cells). On trial t8's
placed ``me_core`` (run 96, whose spare cells are those of every release
2.1 build, since they are placed before global placement) the farthest
point of each gap's rows is:

=====================================  ==============================
Rows under a soft blockage (x)         Farthest from a spare group
=====================================  ==============================
west end, 0 to 15 um                   671.9 um
gap 700.4 to 750.2 um                  660.1 um
throat, 1,435.7 to 1,626.2 um          629.0 um
gap 2,311.7 to 2,361.6 um              639.2 um
gap 3,047.1 to 3,097.0 um              573.9 um
east end, 3,782.4 to 3,797.8 um        248.9 um
=====================================  ==============================

The worst points lie midway between R2 and R3, where a group in channel A
and one in channel B are both far. A change there takes its spares from
either channel at up to 672 um, more than twice the stated distance, and
needs repeaters or metal jumpers on the longer nets. This is a known
limit of the grid, and it is listed in README.

Power recovery (release 2.0)
----------------------------

Release 2.0 must draw at least 10% less than the baseline at each level,
over that level's busiest block row, with the same function, ports, clocks,
targets and footprint. The block must still decide a block every 32 cycles
and finish a full-size pass in at most 263,616 cycles, so no saving may
come from running slower.

Counting the SRAMs
~~~~~~~~~~~~~~~~~~

The kit's Liberty gives an access's energy under a ``when`` condition on the
port's pins (``B_MEN & !B_WEN & B_REN`` for a read, ``A_MEN & A_WEN &
!A_REN`` for a write), and the power check evaluates such a condition from
each pin's own probability. Release 1.2's wrappers drove ``MEN`` and ``REN``
(or ``WEN``) from one enable, so a bank that reads in a fraction d of the
cycles was counted at d squared. The wrappers now hold ``REN`` and ``WEN``
high and give the access to ``MEN`` alone, which the macro sees as the same
access, so every read and write is counted once. The baseline is the folded
release 1.2 design with these wrappers, built by the flow and floorplan of
release 1.2. Each release's run record compares the macro part of the power
figure with the bench's access counts times the kit's typical energies
(48.27 pJ a read and 58.92 pJ a write for the 1024 x 32 macro) within 5%.

Where the power goes
~~~~~~~~~~~~~~~~~~~~

The breakdown below is release 1.2's ``me_core`` over row 5 of pass 1 (run
68, 4,971 ns), with the old wrappers. The last column corrects the SRAM
part for the counting above, from the access rates of a steady row of the
128 x 64 pair (16 blocks in 512 cycles): nine of the ten reference banks
read in every cycle, and each row writes 256 words to each of the reference
and current stores and reads 256 words of the current store. The baseline's
own figures replace these when its run is in.

=======================================  ==========  ===================
Group                                    Run 68      Counted once (est.)
=======================================  ==========  ===================
reference SRAM reads                     40.0 mW     44.7 mW
reference and current SRAM writes        small       5.9 mW
current SRAM reads, vector SRAMs         1.1 mW      2.6 mW
clock tree (962 buf_16 and trunk)        23.0 mW     23.0 mW
flip-flops                               27.3 mW     27.3 mW
other logic and repair buffers           15.4 mW     15.4 mW
total                                    106.8 mW    about 119 mW
=======================================  ==========  ===================

The goal at ``me_core`` is therefore about 12 mW, and at the top, whose
always-on logic draws about 6.6 mW, about 12.5 mW.

Measures
~~~~~~~~

We take two measures for the first layout and keep two in reserve.

**M1, one read per reference word.** Each candidate is read in four issues,
and issue p reads reference lines 2p to 2p + 2 of its footprint, three words
each. Line 2p is the last line of issue p - 1, so a candidate reads 36 words
for 27 distinct ones. From release 2.0 only the first issue reads three
lines. Issues 1 to 3 read lines 2p + 1 and 2p + 2 and take line 2p from the
row-word register of the issue before, which holds exactly that line in the
cycle in which it is needed, because a candidate's four issues always follow
one another in consecutive cycles. At the bottom clamp the rows of an issue
repeat the last readable line. The previous issue's last row is then that
line too, so a row past the clamp repeats the taken row when no row of the
issue is readable, and an issue may then read nothing. Three of the nine
bank enables stay low in issues 1 to 3, and more at the clamp. This saves a quarter of the reference reads, about 11.2 mW,
and adds a 2:1 select on 96 bits in the X stage. No read is added, so the
rule that a word is never read in the cycle in which it is written still
holds, and the window reaches the interpolator in the same cycle as before.

**M2, smaller clock leaf buffers.** The tree builder drives each cluster of
at most eight sinks with a buf_16, and 581 such leaves draw 8.7 mW of
internal power and the level above them, 192 more buf_16, 2.9 mW. A leaf
that drives eight flip-flops and about 100 um of wire needs no more than a
buf_4. We give the builder buf_4 for the sink clusters and buf_8 for the
level above, keep buf_16 on the trunk, and expect 5 to 7 mW less. The
smaller leaves also load the level above less. Both levels' trees are built
by the same script, so the always-on tree at the top gets the same leaves.
Insertion delay (2.85 ns flat at slow, limit 3.0 ns), skew (0.33 ns, limit
0.6 ns) and the clock slew at the registers (limit 150 ps at typical) are
judged at the clock-tree stage and again on extracted wires after both
levels' ECO balance steps.

A trial on the baseline's placed ``me_core`` (clock-tree stage only, power
estimated with placement parasitics and a uniform 10% input activity) gave:

===========================  ==============  ==============  ==============
Leaves, level above          Clock power     Mean arrival    Spread, slow
===========================  ==============  ==============  ==============
buf_16, buf_16 (baseline)    23.8 mW         2.292 ns        0.329 ns
buf_4, buf_8                 15.1 mW         2.289 ns        0.382 ns
buf_2, buf_8                 13.9 mW         2.285 ns        0.370 ns
===========================  ==============  ==============  ==============

The arrival does not rise, because the smaller leaves load the level above
less. We take buf_4, which leaves room for the routed clusters' slew.

**M3 (reserve), clock gates for registers that load rarely.** The load half
of the SAD block register (512 flip-flops) takes one 32-bit word in 32
cycles, and each entry of the three stream FIFOs (495 flip-flops) takes a
word only when that stream delivers one. These registers clock in every
cycle and draw about 4.3 mW with their leaves. Integrated clock gates
(``sg13g2_slgcp_1``, forced on by ``test_mode`` so that scan shift sees
every flip-flop) in front of groups of eight would save about 3 mW. The
gates add about 0.2 ns to the clock path of the gated registers, which the
skew budget must take, so we use it only if M1 and M2 fall short.

**M4 (reserve), the window path in channel A.** About 170 interpolator sums
cross the gaps between the R2 macros through drive-1 gates. Giving channel A
room for the aligner, interpolator, SAD array and compare-select would
shorten those wires and their repair buffers. Run 53's region for the
window path overflowed global route by 2,291, so this needs a change to the
channel's height, the macro rows or the throat within the fixed outline.
The wires' share of the switching power is about 1 to 2 mW, so it comes
last.

We do not count on removing the 322 cells that the timing ECO adds, which
draw well under 1 mW. The enables of the other macro ports already follow
their accesses (the tenth reference bank and a clipped third word are never
read, and the current, vector band and row-above stores read and write only
when they move a word).

Expected result: M1 and M2 save about 20 mW at ``me_core`` (11.2 and 8.7 mW),
against the goal of about 12 mW, with the same cycle counts.

Checks
~~~~~~

The locked testbench and its twelve runs are unchanged, and the model
still writes exactly the locked cases. The loop from a decision to the next
candidate's read is unchanged, because M1 changes only which banks the
issues after the first read. An assertion in the aligner checks that every
row taken from the previous issue comes from the same candidate and the
issue just before. The window's ranking, the access-count comparison, the
power breakdown by unit and cell group, and the before-and-after table go
into each layout's run record.

Result
~~~~~~

Release 2.0 (runs 83 to 86, ``runs/24_release_2_0_record.rst``) draws
104.42 mW in ``me_core`` and 110.00 mW at the top over pass 3 row 0, its
busiest row at both levels, 16.0% below the baseline's 124.30 and
130.95 mW. In ``me_core`` M1 took the SRAM part from 57.72 to 47.02 mW
(-10.70 mW, against 11.2 expected) and M2 the clock buffers from 23.63 to
14.12 mW (-9.51 mW, against 8.7), while the flip-flops, repair and hold
buffers and other logic changed by +0.34 mW together. At the top the
always-on clock tree went from 3.44 to 2.39 mW. M3 and M4 were not taken.
The block still takes 32 cycles a block and 263,616 cycles a full-size
pass.

Base-layer respin (release 2.1)
-------------------------------

Release 2.1 is a new layout of both levels with release 2.0's function,
clocks, targets and footprint. It keeps to the floorplan above by holding
the window path in channel A, it carries spare cells for a later metal-only
ECO, and it drives the partition's clock pin harder. Nothing that the ports
show changes, and neither do the RTL, the testbench or the power workload.

Release 2.0 as it stands
~~~~~~~~~~~~~~~~~~~~~~~~

The figures below are release 2.0's own, from its clean build (runs 81 and
82) and its record run (runs 83 and 84), printed by
``scripts/layout_figures.py``. The window path is counted as the
floorplan check counts it (below), on the placed and the final ``me_core``.

=========================================  ==========================  ====================
Figure (release 2.0)                       ``me_core``                 ``gumweed_me``
=========================================  ==========================  ====================
window path registers in channel A         1,063 of 3,024              
window path cell area in channel A         48.7% of 408,432 um2
                                           (48.2% final)
window path gate nets across R2 and R3     182 (placed and final)
routed setup before the ECO                -0.606 ns (TNS -2.610)      -0.075 ns
ECO cells added, resized                   290, 18                     18, 1
repair buffers                             9,630, 124,637 um2          871, 6,982 um2
hold buffers, clock-tree buffers           455, 1,115                  52, 186
wire length, Metal2 to Metal5 (um)         1.02M, 1.49M, 0.32M, 0.66M  0.06M, 0.19M,
                                                                       0.01M, 0.10M
global route overflow by iteration         58, 42, 17, 2, 0            2, 0
power over pass 3 row 0                    104.42 mW                   110.00 mW
repair buffers' power                      10.96 mW                    0.05 mW
flat utilization                           52.36%
=========================================  ==========================  ====================

The worst gcells of release 2.0's global route are not in the throat. They
are in the 50 um gap between the third and fourth columns of R2 and R3 (x
2,312 to 2,362 um), beside the interpolator, where Metal2 is 90% and Metal4
94% used over the full height of both rows. The throat's Metal2 is 39% used
overall but 81% in its east 36 um, and channel A is busiest from x 1,300 to
2,700 um. These are the interpolator's sums on their way north to the SAD
array.

Why the window path left channel A
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

Global placement starts every cell at the core's centre, which lies inside
REF7 in R2. Density then pushes the tightly joined SAD array and vertical
filter out of the macro row in one piece, into channel B, which is the
larger channel (run 48). Run 53's region over the whole of channel A kept
the window path there but failed global route with 2,291 gcells of overflow.
We repeated a region trial on release 2.0's floorplan (trial t1, a region
over the second to fourth macro columns) and found two causes:

- The placer counts the core's unusable sites (417,209 um2 here, from the
  macros' keep-outs) as fixed area inside any region, whatever its size. A
  region then looks full, the placer adds no filler cells to it, and the
  members spread evenly over the whole region. In run 53, over all of
  channel A, that strung the window path along 3.8 mm, the SAD array at the
  west end and the compare-select at the east, which loaded the east-west
  Metal5.
- Only the registers and gates of the four units joined the region. Their
  698 tie cells and the read and write logic in front of the banks stayed
  outside and were pushed to the region's edge, up to 2 mm from their
  loads. Half-perimeter wire length rose from 3.85 to 6.97 m.

Both are fixed below. The first one also means that a region's size sets
its density, so we size the region for the density that we want.

The change
~~~~~~~~~~

The outline, the pins, the macro rows and the throat stay as they are.
Channel A has 445.8 um of rows between the keep-outs of R1 and R2, 1.69 mm2
over its length, and the window path needs about 0.41 mm2 of cells, so
channel A needs no more height. The region covers channel A from the west
edge of the second macro column to the east edge of the fourth (x 750.3 to
3,047.2 um), 1.007 mm2 of rows, centred on the banks. It holds:

- every register of ``u_win_align``, ``u_interp``, ``u_sad`` and
  ``u_cmp_sel`` apart from the capture registers, which are already fixed
  under their SRAM pins, and the aligner's block copy (below);
- every gate of the window path, counted as below;
- the read and write logic in front of the six reference banks whose pins
  face the region (REF1 to REF3 and REF6 to REF8);
- the tie cells whose loads are all members.

In trial t3 (commit 8b43013 on release 2.0's floorplan) that was 26,061
cells and 541,371 um2 of placement area with the placer's padding, 54% of
the region against the placer's target of 60% elsewhere. The region lasts
for global placement only. It is removed before repair and legalization,
so repair and clock buffers go where their nets need them, and legalization
moves the members by a few sites at most.

The flat utilization may rise from 52.36% to 53%, which leaves 58,000 um2
for the longer wires' buffers and the spare cells together.

The SRAM pins of the ten reference banks lie on Metal2 along their edges
that face channel A, 383 pins over 685 um. Each bank's 32 capture registers
are fixed on the first row under their pins, outside the 4 um keep-out, as
before. The region starts at the same keep-out, so the pin edges see the
same capture rows, and the read and write logic in front of each bank now
sits behind them. The gaps between R2 and R3 carry only registered signals
north and south (the candidate, the current block's words from R3's
capture registers and the control), so the hot gap of release 2.0 carries
repeaters of registered signals only.

With the window path in channel A, the clock trunk's four bands across
channel A no longer fit equal quarters of the block: the path's east end
fell under the tap with the longest trunk, and that region's arrival rose
from 2.24 to 2.45 ns at the slow corner (trial t2). Channel A's bands are
now cut at the region's outer edges and in its middle, and channel B keeps
equal quarters.

Counting the window path
~~~~~~~~~~~~~~~~~~~~~~~~

Synthesis is flat, so only registers keep their unit's name. A gate belongs
to the window path when its output cone, followed through gates only,
feeds registers of the four units and nothing else. Within the path it
belongs to the unit furthest down the data flow (aligner, interpolator, SAD
array, compare-select). A gate whose cone also reaches another register, an
SRAM pin or a port is shared control and stays with the rest of
``me_core``. There were 47 such gates (633 um2) in release 2.0. Holding
them in channel A as well made a block-sequencer path run from channel B
to channel A and back, 0.39 ns short after placement (trial t2). Repair
buffers are gates and are counted the same way. A crossing is a net driven
by a window-path gate whose load lies on the other side of the line between
R2 and R3. A buffer or inverter that repeats a register's output carries a
registered signal and is not counted. ``flow/window_path.tcl`` holds these
rules, and both the flow and ``scripts/check_floorplan.tcl`` use it.

Targets and checks
~~~~~~~~~~~~~~~~~~

=================================================  =================  ===============================
Target                                             Release 2.0        Checked by
=================================================  =================  ===============================
registers of the four units in channel A           1,063 of 3,024     ``check_floorplan.tcl``, CI
                                                                      (placed) and ``make signoff``
                                                                      (final)
window path cell area in channel A, at least 95%   48.7%              the same
window path nets across R2 and R3, at most 10      182                the same
routed setup before the ECO, at least -0.100 ns    -0.606 ns          ``make check-layout-targets``
repair buffers in the final database, at most      9,630              the same
9,630
global route overflow and detailed route           0 and 0            the flow's logs, signoff
violations
power over the busiest row, at most 105.5 mW in    104.42 and         signoff ``[[goal]]`` entries
``me_core`` and 111.1 mW at the top                110.00 mW
=================================================  =================  ===============================

One group of registers is exempt from channel A. The aligner's block copy
reads the current store one word a cycle and writes ``copy_word`` into the
load half of the SAD array's block register. The current banks face channel
B, so the copy's 112 registers (``copy_*``, the ``fetch``, ``read``,
``return`` and ``capture`` stages, ``cur_rd_en``, ``cur_rd_addr`` and
``blk_done``) stay in channel B beside the current store's capture
registers. Only ``copy_word``'s 32 registered bits then cross to channel
A, where the four banks' 128 bits and the read address crossed with the
copy in channel A (trial t3: 786 repeaters between the current store's
capture registers and the aligner, against 227 in release 2.0).
``make check-layout-targets`` runs in ``make signoff`` and fails on release
2.0's build. The power goals are release 2.0's figures plus 1%, for the
spare cells and the new placement. The rows are ranked again on a full
trial build of the final layout, and the power window of both levels moves
to the busiest row before the record run.

Trials so far
~~~~~~~~~~~~~

The placement trials t1 to t5 (runs 87 to 91) and a trial build of both
levels (runs 92 and 93) meet the window path's three placement targets:
every register of the four units in channel A, 96% of their cell area there
and one crossing net, where release 2.0 has 182. Global route ends with no
overflow, and with the block copy in channel B the repair buffers after
global route are release 2.0's (9,537 in the trial build against 9,533).
Routed setup before the ECO met its target in t3 (+0.004 ns) but not in t5
or the trial build (-0.572 and -0.635 ns). Those misses lie inside the
window path, on high-fanout selects whose ``buf_1`` fanout trees run at 0.5
to 0.7 ns of slew and read worse on extracted wires than on the global-route
estimate, so the figure moves with the placement from one trial to the
next. The cure is in the repair of those trees rather than in the channel.

Repair now sizes its own ``buf_1`` cells up where they drive 40 fF or more
on the stage's estimate (``buf_2``, and ``buf_4`` from 80 fF), after each
``repair_design`` before routing. On the trial build's routed ``me_core``
the slow-corner extracted wire capacitance of a net was 0.73 to 1.47 times
its placement estimate (10th to 90th percentile), and a ``buf_1`` at 0.1 pF
turns that spread into large delay errors. Barring ``buf_1`` altogether
(trial t7) met the target but cost 40,653 um2 of cells; the sizing costs
6,665 um2 after global route (trial t8, run 96), and setup before the ECO
is -0.024 ns there. The worst path is then a candidate-generator path
(``cand_valid`` to ``vx_hi``) whose shared gates sit beside the window path
in channel A, and the ECO needs a second round for it. The figures of the
release are in its record run.

Result
~~~~~~

Release 2.1 is commit 2a86bc0, whose record run (runs 97 and 98) and
release run (runs 99 and 100) give SIGNOFF PASS at both levels, the
release run under the release bars. The window path lies in channel A on
the final ``me_core`` (no register outside, 95.1% of the area, 1 crossing
net), setup before the ECO is -0.024 ns, the partition's clock pin reads
24.4 ps at typical, both levels carry their spare cells, and the power is
104.83 and 110.40 mW within the goals. Two items stay open. The repair
buffers, 9,660 against 9,630, missed after four attempts (t3, t5, t7, t8),
and the release went on from the best routed database, as this respin
allows. A stricter reading of the kit's antenna rule, written after the
release run as ``make check-antenna-strict``, marks 8 gates inside
``me_core``, most probably on SRAM data inputs fed by long-wire buffers
over one metal for 140 to 350 um. Release 2.0 shows 7 such gates, so they
come from the flow and not from this respin. The layout after release 2.1
puts diodes at the SRAMs (Antenna diodes at the SRAMs, below).

Antenna diodes at the SRAMs
---------------------------

The SRAMs' LEF gives each input pin its gate area (0.2 um2) but nothing of
the macro's own metal behind the pin, which takes up to 41% of the kit's
limit of 200. OpenROAD's antenna checker and ``repair_antennas`` see a net
only up to the pin, so they passed SRAM inputs whose cumulative ratio in
the GDS broke the rule, and a larger ``-ratio_margin`` does not reach them
all. The kit's rule counts a diffusion only from the metal layer that joins
it, so the diode has to sit beside the gate that it protects, where the
router joins it on the lowest layers.

``me_core``'s global-route stage therefore puts an ``sg13g2_antennanp``
beside each SRAM input on a signal or clock net, just outside the macro's
4 um keep-out across the edge nearest the pin, and one beside each gate
that an SRAM output drives, then legalizes them before the first global
route (``flow/sram_diodes.tcl``). An input whose tie cell lies within 25 um
of the pin has that cell's diffusion beside it already (0.30 um2 or more,
over the 0.16 um2 from which the kit's deck counts a diffusion), and gets
none. Each diode names its pin or gate, and the same step runs again after
global route's repair and in each ECO round, so that a net which a repair
buffer split or made gets its own diode, and a diode that legalization put
further away is not made again. The top already puts a diode beside each
partition input and each gate that a partition output drives
(``flow/gumweed_me/route.tcl``).

On the clock-tree database the rows beside the SRAM pins are full of the
capture registers, tie cells and buffers, and legalization puts many diodes
25 to 56 um from their pins (887 of 5,526 pins and gates have no diode or
tie cell within 25 um on the final database of run 101).

The build of runs 101 and 102 (``runs/29_sram_antenna_diodes.rst``) holds
2,157 such diodes, 5.44 um2 each, and its strict antenna check marks no
SRAM pin. It cost 86 repair buffers against release 2.1 (9,746 against
9,660, most of them at global route) and 0.14 points of flat utilization
(52.79%), and setup before the ECO rose to +0.010 ns.

A diode beside a pin protects it only where the router joins the two on
the lower metals. On the routed database before the ECO, the deck marked
an SRAM address input at 225.64 whose pin ran 380 um on Metal3 to a far
load while its driver and diode, both beside the pin, were joined only
through Metal4, and a scan input at 346.29 whose two repair diodes were
joined through Metal3 above 388 um of Metal2. The ECO's reroute cleared
both. The one gate left on the final GDS, at 202.12, is a hold buffer's
input on 108 um of Metal2 with no diode, which OpenROAD's checker passes
at 198.2 for Metal2 alone. A layout that must meet the stricter reading
would check, after each route, which layer joins each gate's nearest
diffusion, and repair with a jumper beside the gate where it is too high.
