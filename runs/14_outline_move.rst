Outline for 53% and the first build on it
=========================================

The frozen design measured 838,013 um2 of standard cells and 3,945,259 um2
of SRAM after routing (run 39), 54.66% of the 3,740.16 x 2,339.82 um die. We
moved the outline to 3,816.96 x 2,385.18 um (7,952 sites by 631 rows,
1.60:1), which holds the same area at 52.54%. The 2.5% of spare area
covers the buffers that a larger die brings. A die of 3,799.68 x 2,377.62 um
would have left 0.6%.

The rows of ``me_core`` keep their parity with the top's (605 rows, odd, as
before), so its Metal1 rails and Metal5 straps keep their nets at the
partition's north edge. The TopMetal1 pitch is now a 48th of the die width
(79.52 um), so that a VDD_ME and VSS pair still lands on each of the six
taps. The tap positions and the signoff configurations' power sources were
recomputed from ``flow/outline.tcl``. The partition grew by 76.8 um in
width, all of which went to the central throat (now about 190 um), and by
45.36 um in height, which went to channel B.

Clean-checkout make signoff at 9d71908 (runs 41 and 42)
-------------------------------------------------------

``make signoff RECORD=1`` ran from a fresh clone with an empty home folder
in 147 minutes. The partition built in 60 minutes and the top in 4.

Our own checks::

    utilization PASS: 52.54% flat: 52281 cells of 838391 um2 and macros of 3945259 um2 over a core of 3817 x 2385 um, limit 53.0%
    flat_timing FAIL: func slow: setup WNS -0.096 TNS -0.096, hold WNS -0.040 TNS -0.050 ns; clk_core insertion 2.851 ns (limit 3.0), skew 0.342 ns (limit 0.6)

Four-state reset, isolation with the 128 x 64 pair, pass time and the scan
flush passed. The top passed every check of the signoff command except
``levels``, which fails because the partition's own run failed. Its DRC
with the kit's extra rules, LVS, IR drop and the 24 gate-level runs passed.
The partition failed two checks::

    FAIL  electrical   13 of 19 items passed
          fail fanout/func/slow_1p08V_125C: 1 pins over; worst clkbuf_0_clk_tap_north_3_out_regs/X 32 (at most 8)
    FAIL  slack        39 of 42 items passed
          fail setup/func/slow_1p08V_125C: -0.095682 ns (at least 0), u_window_path.u_win_align.win_fx[0]$_DFF_P_/Q to u_window_path.u_interp.h_values[98]$_DFF_P_/D; 1 of 10723 endpoints miss
          fail hold/func/slow_1p08V_125C: -0.039138 ns (at least 0), u_block_seq.result_vy[4]$_DFFE_PN0P_/Q to u_vec_store.u_above.u_macro/A_DIN[20]; 2 of 10723 endpoints miss

Its DRC, LVS (12 of 12), IR drop and the other 24 checks passed.

Causes
------

The fanout miss comes from the tree builder. Region north_3 of the
partition's clock (187 registers in a strip about 270 by 650 um) got an
H-tree with no buffers inside it, so the region's root buf_16 drove all 32
cluster buffers. The old outline happened to give that region another
shape. The clock stage now splits any clock net with more than eight loads
along its longer side into groups of at most eight, each behind a buf_16 at
the group's centre, before the region balance. On run 41's placement this
took four buffers, cleared the fanout miss and lowered the slowest register
arrival at the slow corner from 2.434 to 2.350 ns (CTS report, run 43).

The setup miss is an o21ai_1 in channel A that drives 81 fF up the throat
to the interpolator's registers in channel B (1.02 ns, slew 1.23 ns). The
ECO's repair reached +0.037 ns on that endpoint with its new nets
unextracted, could not rebuffer the driver (RSZ-0075), and the second
detailed route lost another 0.133 ns. The hold miss is an SRAM data input
whose macro's clock pin the ECO had moved; the SRAM needs 0.936 ns of hold
at the slow corner, and the repair had judged the new clock net by a wire
load model.

Fixes tried
-----------

Three changes were made to the ECO, each tried on run 41's routed database
in the flow's own session (nominal extraction with signoff's max and min RC
copies), not in the signoff command:

- Drive-1 gates whose output slew exceeds 0.6 ns on a path with less than
  0.3 ns of setup slack get a buf_4 at the output (28 on run 41's route).
- After its route, the ECO extracts again and runs another repair round,
  up to two more, while setup is under +0.05 ns or hold under +0.03 ns at
  either corner.
- During each repair the SRAM clock pins carry 0.1 ns more hold
  uncertainty than the constraints give.

With the first two (run 44), round 1's repair reported +0.155 ns on the
interpolator path, but after its route the aligner's address paths read
-0.824 ns (TNS -28.2 ns). The worst was another o21ai_1 driving 107 fF at
1.61 ns of slew, which had had 0.35 ns of slack and so got no buffer. Round
2 resized 55 cells and brought setup to +0.339 ns, but hold at the slow
corner fell to -0.071 ns at a current bank's A_ADDR[0], where round 2 had
put a hold buffer. A third round on that database with the SRAM margin
(run 45) added 167 hold buffers and gave::

    setup_wns_ns 0.351
    hold_wns_ns 0.085
    clk_core slow register    sinks  4918  min 2.003  mean 2.198  max 2.302  spread 0.299 ns

=============  ==========  ==========  ==========
Run            Setup (ns)  Hold (ns)   Cell area
=============  ==========  ==========  ==========
41 (signoff)   -0.096      -0.039      752,891
44 (flow)      +0.339      -0.071      753,727
45 (flow)      +0.351      +0.085      756,679
=============  ==========  ==========  ==========

The signoff command's slack and electrical checks were then run on run 45's
database alone (run 46, ``signoff run --only slack,electrical``). Every
slack item passed, with setup +0.351 ns and hold +0.089 ns, and the
command reported that nothing fails under the setup and hold rows of
``signoff/pending`` any more. The clock fanout miss remained, since that
database keeps run 41's tree.

Routing every signal net again in each round moves long single-driver
wires by up to several hundred picoseconds, and the repair judges the nets
it creates without parasitics. That is why the rounds repeat until the
extracted figures meet their thresholds.

What was not run
----------------

The committed ECO applies the SRAM margin from round 1 onwards, so runs 44
and 45 together are not exactly the flow as committed, and the clock
fanout split comes before them. Neither the whole flow nor a full signoff
run has been run on the committed files, so the misses above stay in
``signoff/pending`` with run 41's figures, the setup and hold rows noting
run 46, until a clean-checkout build shows them gone.
