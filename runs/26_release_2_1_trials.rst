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

Trial build of both levels
--------------------------

Runs 92 and 93 built both levels from RTL to GDS in a clean clone of
87edfa0, with an empty build folder and HOME (``make gds-me_core
views-me_core gds-gumweed_me``, 154 minutes at the flow's eight threads).
This is the first layout with every part of release 2.1: the region with
the block copy left out, the spare cells, channel A's clock bands and the
partition's clock pin driver. It is a trial, not a record run, and the
signoff command was not run on it.

=================================  ==============  ==============
Figure                             Release 2.0     Trial build
                                   (runs 81, 82)   (runs 92, 93)
=================================  ==============  ==============
``me_core`` spare cells            none            1,400 in 56
                                                   groups, 14,835
                                                   um2
top spare cells                    none            320 in 8 groups,
                                                   3,338 um2
window path registers outside      1,961 of 3,024  0 of 2,912 (112
channel A (final)                                  exempt)
window path cell area in           48.2%           95.0%
channel A (final)
window path gate nets across R2    182             1
and R3 (final)
global route extra iterations,     5, 0            7, 0
overflow at the end
``me_core`` repair buffers after   9,533           9,537
global route
``me_core`` routed setup before    -0.606 ns       -0.635 ns
the ECO
``me_core`` ECO rounds             1               2 (+0.122, then
                                                   +0.217 ns)
``me_core`` repair buffers, final  9,630           9,662
``me_core`` hold buffers, final    455             477
``me_core`` setup, hold (final     +0.239,         +0.217,
stage)                             +0.074 ns       +0.085 ns
``me_core`` cell area              738,323 um2     754,339 um2
top setup, hold (final stage)      +0.214,         +0.349,
                                   +0.080 ns       +0.080 ns
top repair buffers                 871             879
partition clock pin at typical     145.2 ps        24.4 ps
=================================  ==============  ==============

``make check-layout-targets`` on the trial build::

    setup before the ECO -0.635 ns, at least -0.100 ns
    repair buffers 9,662, at most 9,630
    PASS  window_registers: 0 of 2912 registers of u_win_align, u_interp, u_sad, u_cmp_sel outside channel A, 112 of the block copy exempt
    PASS  window_area: 95.0% of the window path's 411540 um2 of cells in channel A, at least 95%
    PASS  window_crossings: 1 window-path gate nets with a load across rows R2 and R3, at most 10 net16643
    layout-targets FAIL: setup before the ECO -0.635 ns, 9,662 repair buffers

The window path keeps to channel A on the final database, but its area
share sits at the 95% limit, down from 96.0% after placement. We have not
broken that difference down by cell. The setup before the ECO
misses on the same kind of paths as t5, inside the aligner::

    -0.635 u_window_path.u_win_align.issue_q[87] -> u_window_path.u_win_align.rows[22]
    -0.200 u_window_path.u_interp.m_valid -> u_window_path.u_sad.active[491]

The first runs through twelve fanout buffers, ten of them ``buf_1`` with
0.3 to 0.7 ns of slew, and the global-route estimate had passed it at
-0.034 ns. The ECO, which bars ``buf_1``, closed it in two rounds, and the
ECO's repair took the count 32 over release 2.0's. These two misses stand
in ``signoff/pending``.

Trial t7 (run 95) took the trial build's global placement and barred
``buf_1`` from placement on, as the ECO does. After global route its setup
was +0.070 ns with 9,629 repair buffers, and it routed to +0.408 ns before
the ECO, so the cause is confirmed. But the standard-cell area grew by
40,653 um2 (789,215 against 748,562 um2 after global route), which would
take the trial build's flat utilization from 52.57% to about 53.02%, over
the 53% limit, and its ECO would add to the 9,629 repair buffers. We
stopped it in its ECO. Trial t6 (run 94) also showed that a slew limit of
0.4 ns on ``me_core``'s repair is no cure in this flow: the placement
repair had not finished its first pass after 15 minutes, and we stopped it.

The ranking of the two busiest rows on the trial build (``checks/rank_rows.py
--rows 8 16``, the signoff power check over each row, 6 minutes):

======  ==========  ===============  ==========  ============  ==============
Rank    Row         ns               toggles/ns  ``me_core``   ``gumweed_me``
======  ==========  ===============  ==========  ============  ==============
1       pass 2, 0   47691 to 52661   206.4       104.50 mW     110.04 mW
2       pass 3, 0   87455 to 92425   205.5       104.54 mW     110.10 mW
======  ==========  ===============  ==========  ============  ==============

Pass 3 row 0 stays the busiest row of the two at both levels, so the power
windows stay at 87455 to 92425 ns. The trial build draws 104.54 mW in
``me_core`` and 110.10 mW at the top, within the goals of 105.5 and 111.1
mW. The RTL toggles are release 2.0's, since the RTL did not change, and
only these two rows were measured. While the ranking ran, a ``make -B`` of
the placement picture began to rebuild the trial clone and was stopped. It
deleted the top's synthesized netlist and rewrote ``me_core``'s, but the
power runs read only the final databases, views and GDS, whose dates are
from before it. The trial clone is not reused.

Own checks on the trial build:

=====================================  ==========================================================
Check                                  Result
=====================================  ==========================================================
spare cells (``make check-spares``,    PASS on both levels' placed and final databases, farthest
both levels, placed and final)         row site 286.5 um in ``me_core`` and 280.1 um at the top
four-state reset                       PASS, control outputs known at 233 samples, 714 always-on
(``make check-xcheck``, placed top)    registers known (16 spare flip-flops left out)
isolation (``make check-iso``, placed  PASS, 384 of 384 vectors over three passes
top)
``make check-utilization``             PASS, 52.57% flat (release 2.0: 52.36%)
``make check-layout-targets``          FAIL on setup before the ECO and repair buffers (above)
=====================================  ==========================================================

The signoff command then ran on the trial build's ``me_core`` (``signoff
run signoff/me_core.toml``, 30 minutes)::

    FAIL  record       20 of 22 items passed, 0 s
            fail cell_area_um2: 7.5434e+05, recorded as 7.3832e+05 (within 1.48e+04)
            fail wire_length_um: 3.6334e+06, recorded as 3.4996e+06 (within 7e+04)
    SIGNOFF FAIL me_core (not signed off): 28 passed; failed: record; not applicable: lock, frozen, rebuilt, levels, faults

Every check passed but ``record``, which holds a build to release 2.0's
figures in ``runs/signoff.csv``: the cells are 2.2% more (the spare cells
and the new placement) and the wire 3.8% longer. Release 2.1's record run
will write its own figures there. Setup and hold were +0.217 and +0.085 ns
and the power 104.54 mW.

Not run on the trial build: the signoff command at the top, flat timing,
the scan flush, the UPF check and the hand-off views.

Trial t8: repair's own buffers sized up on heavy nets
-----------------------------------------------------

Before trial t8 we measured how far the estimates are from the extracted
wires, on the trial build's routed ``me_core`` (``5_2_route.odb`` with the
``5_3_eco_before`` extraction at the slow corner, which is the nominal
extraction times 1.12). Over the 47,831 nets that have a wire in both, the
slow-corner extracted wire capacitance is 1.096 times the placement
estimate in total, but 0.73 to 1.47 times it from the 10th to the 90th
percentile net. The aligner path ``issue_q[87]`` to ``rows[22]`` had
-0.006 ns of setup on the placement estimate and -0.557 ns on the
extracted wires of the same database. A ``buf_1`` that drives 0.1 pF runs
at 0.5 to 0.7 ns of slew, where its delay follows its load steeply, so a
chain of ten of them turns the spread of the estimate into half a
nanosecond. Trial t7 had removed them by barring ``buf_1`` everywhere and
paid 40,653 um2 for it.

Of the 4,051 ``buf_1`` cells in the trial build's database after global
route, 2,694 drive 40 fF or more and 814 drive 60 fF or more on the
placement estimate. Sizing only those up costs 1.81 um2 each for
``buf_2``. Commit 3d7059f adds ``size_up_weak_buffers`` to
``flow/platform.tcl``, run after every ``repair_design`` of the placement,
clock-tree and global-route stages. It sizes a ``buf_1`` that repair
itself inserted (by its instance name) to ``buf_2`` from 40 fF of load at
the slow corner on the stage's own estimate, and to ``buf_4`` from 80 fF.
Hold buffers and dont_touch cells (the spare cells) are left alone.

Trial t8 (run 96) ran the placement, clock-tree, global-route, detailed
route and ECO stages of commit 3d7059f from the trial build's global
placement, in a scratch folder. The stages printed::

    weak buffers sized up: 1770 to buf_2, 98 to buf_4      (placement)
    weak buffers sized up: 640 to buf_2, 67 to buf_4       (clock tree)
    weak buffers sized up: 415 to buf_2, 31 to buf_4       (global route)
    ECO 5_3_eco_before: setup -0.024 ns, hold -0.006 ns, hold with scan free -0.006 ns
    ECO 5_3_eco_round1: setup 0.039 ns, hold 0.068 ns, hold with scan free 0.068 ns

=================================  ============  ============  ============
Figure (``me_core``)               Release 2.0   Trial build   t8
                                   (run 81)      (run 92)      (run 96)
=================================  ============  ============  ============
setup after the clock tree         +0.053 ns     +0.019 ns     +0.052 ns
setup after global route           -0.016 ns     -0.034 ns     -0.090 ns
repair buffers after global route  9,533         9,537         9,547
standard-cell area after global    (not read)    748,562 um2   755,226 um2
route
global route extra iterations      5             7             7
detailed route violations          0             0             0
routed setup before the ECO        -0.606 ns     -0.635 ns     -0.024 ns
=================================  ============  ============  ============

Setup before the ECO now meets its target of -0.100 ns. The aligner's
fanout trees are off the worst paths, and the worst path is
``u_cand_gen.cand_valid`` to ``u_cand_gen.vx_hi[5]``, which the
global-route estimate also showed (-0.090 ns there). That path runs
between channel A and channel B three times: ``cand_valid`` sits at x
3,051 um in the column gap beside R2, the gates that it feeds first sit in
channel A at y 798 um beside the window path that they also feed, and the
path then goes to channel B at y 1,850 um and back, through 20 wire
buffers. Those gates feed both the candidate generator and the window
path, so they are shared control and stay out of the region (trial t2).

The ECO's first round added 297 cells: 53 buffers of ``repair_design``
for long wires, 22 and 19 SRAM output and input buffers, 2 weak-driver
buffers, 183 hold buffers and the clock edits. It left +0.039 ns on the
``cand_gen`` path, short of the 0.15 ns that a round must leave, so a
second round follows. We stopped t8 there, since the record run of the
same commit had reached the same figures (below).
