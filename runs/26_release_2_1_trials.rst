Release 2.1 placement trials
============================

Release 2.1 holds the window path (aligner, interpolator, SAD array,
compare-select) in channel A, as the floorplan has always planned
(implementation plan, Base-layer respin). These trials found why run 53's
region failed, settled what the region holds, and routed two of them. Each
ran ``me_core``'s stages from release 2.0's floorplan database (runs 81 and
82, whose floorplan inputs are unchanged), with the flow of the commit
named, four threads a stage, in a scratch folder of its own.

Why run 53's region failed
--------------------------

Trial t1 (run 87) put the four units' registers and gates in one region
over the second to fourth macro columns of channel A. Global placement
printed, for a region of 1,023,913 um2::

    [INFO GPL-0015] Region area:                1023912.762 um^2
    [INFO GPL-0017] Fixed instances area:       417208.579 um^2
    [INFO GPL-0018] Movable instances area:     492781.565 um^2
    [WARNING GPL-0302] Target density 0.6000 is too low for the available free area.
    Automatically adjusting to uniform density 0.8200.

The region holds no fixed cell. A second region of 200 x 446 um reported
the same 417,209 um2, so the figure is the core's unusable sites (the
macros' keep-outs), counted into every region whatever its size. The placer
then sees a full region, adds no filler cells to it, and spreads the
members evenly over all of it. Run 53's region was the whole channel, so
the window path was strung along 3.8 mm. Sub-regions, one for each unit
(trial t4, run 90), each had less area than that phantom, and global
placement stopped::

    [ERROR GPL-0305] RePlAce diverged during gradient descent calculation, resulting in an invalid step length (Inf or NaN).

The second cause was the region's members. Only the units' registers and
gates had joined it, and their 698 tie cells and the logic in front of the
banks were pushed to the region's edge, up to 2 mm from their loads (for
example ``u_interp.h_values[40]``'s ``tiehi`` at 2,059 um). Half-perimeter
wire length after global placement rose from release 2.0's 3.85 m to
6.97 m, and global route was still in its extra iterations after 10
minutes, when we stopped it.

Trial t2 (run 88) added the tie cells and the logic in front of the six
banks that face the region. Wire length came back to 4.05 m and global
route ended with no overflow, but placement left a block-sequencer path
0.393 ns short (``u_block_seq.start`` to ``blk_base[3]``). It ran from
channel B through 47 gates that feed both the window path and the
sequencer, which the region had pulled into channel A, and back. From trial
t3 those shared gates stay out of the region.

The clock trunk's four equal bands across channel A put the window path's
east end under the tap with the longest trunk, and that region's arrival
rose to 2.45 ns at the slow corner (t2). Channel A's bands are now cut at
the region's edges and middle, which gave 2.41 ns on t2's placement (t2b).

The routed trials
-----------------

Trial t3 (run 89, commit 8b43013) is the region as planned. Every register
of the four units and 98.0% of their cell area lay in channel A after
placement, and 2 window-path gate nets crossed rows R2 and R3. It routed
with no violation and gave +0.004 ns of setup before the ECO, where release
2.0 gave -0.606 ns::

    setup_wns_ns 0.004
    setup_tns_ns 0.000
    hold_wns_ns -0.054
    ECO 5_3_eco_before: setup 0.004 ns, hold -0.054 ns, hold with scan free -0.054 ns

But it needed 10,370 repair buffers after global route, 837 more than
release 2.0. Most of the increase was repeaters between the current
store's capture registers in channel B and the aligner in channel A (786,
against 227). The aligner's block copy reads the four current banks, one
word a cycle, and with its registers in channel A all four banks' 128 bits
and the read address crossed the rows. Trial t4 (run 90) tried to move the
aligner next to the throat by seeding the units' start positions along the
region. The placer returned to t3's order (SAD array, interpolator,
aligner, compare-select from west to east), so we stopped it after global
placement.

Trial t5 (run 91, commit 7b94ea9) leaves the block copy's 112 registers
out of the region. They settled in channel B beside the current store, and
only ``copy_word``'s 32 registered bits cross. Repeaters between the
current store and the aligner fell to 194, and the repair buffers after
global route to 9,550.

=================================  ============  =========  =========  =========
Figure (``me_core``)               Release 2.0   t2         t3         t5
                                   (run 81)      (run 88)   (run 89)   (run 91)
=================================  ============  =========  =========  =========
wire length after global           3.85 m        4.05 m     4.03 m     3.94 m
placement (half perimeter)
setup after placement              +0.014 ns     -0.393 ns  -0.258 ns  -0.207 ns
setup after the clock tree         +0.053 ns     -0.089 ns  -0.013 ns  -0.026 ns
latest register clock, slow        2.341 ns      2.567 ns   2.412 ns   2.346 ns
(clock tree stage)
global route extra iterations      5             8          8          6
global route overflow at the end   0             0          0          0
setup after global route           -0.016 ns     -0.021 ns  -0.059 ns  +0.033 ns
repair buffers after global route  9,533         10,366     10,370     9,550
global route wire length           4.27 m        4.56 m     4.55 m     4.42 m
routed setup before the ECO        -0.606 ns                +0.004 ns  -0.572 ns
=================================  ============  =========  =========  =========

Window path after placement, as ``scripts/check_floorplan.tcl`` counts it:

=================================  ==============  =============  =============
Item                               Release 2.0     t3             t5
=================================  ==============  =============  =============
registers outside channel A        1,961 of 3,024  0 of 3,024     0 of 2,912
                                                                  (112 exempt)
cell area in channel A             48.7%           98.0%          96.0%
gate nets across R2 and R3         182             2              1
=================================  ==============  =============  =============

The floorplan check fails all three items on release 2.0's placed and final
databases, and ``make check-layout-targets`` fails on release 2.0's build
at -0.606 ns before the ECO and on the same three items.

Trial t5 routed with no violation but gave -0.572 ns before the ECO, where
t3 had +0.004 ns. The misses are inside the aligner, from
``cand_first_bank`` to the reference read addresses (``ref_rd_addr``) and
from ``issue_q`` to the row words, through the bank-rotation decode and
chains of ``buf_1`` fanout buffers (nine on the worst path), which the
placement estimate had passed. Neither path crosses the rows, and the same
paths met timing in t3, so the figure moves with the placement of the
aligner's decode from one trial to the next.

Not done in these trials: the top level, spare cells, signoff, and the
final stage of t3 and t5.
