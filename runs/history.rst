Project history
===============

This page keeps what the README used to say about the way to sign-off. The
run records beside it give each step with the tool's own lines, and
``runs.csv`` lists every run.

RTL freeze
----------

The RTL was frozen at ``1e6e103``, which registered the picture size in the
stream write stages. An RTL change since then needs a reason from a report, a
review finding or a failing test, given in its commit. Two have been made,
both for the signoff command's gate-level runs of the top from random
starts. At ``7f794e4`` the assertions of the SAD array and the compare-select
are held off while ``rst_n`` is low. At ``120ae9a`` the clamps open two
``clk_core`` edges after ME's clock starts, so that ME is clocked in reset
before its outputs are let through (the implementation plan, RTL freeze).

The frozen design measured 837,866 um2 of standard cells (fill aside) and
3,945,259 um2 of SRAM at both levels after routing, a flat utilization of
54.66% over the first 3,740.16 x 2,339.82 um die (run 35, ``make
check-utilization``). The outline was then moved to 3,816.96 x 2,385.18 um
(7,952 sites by 631 rows, 1.60:1), which holds that area at 52.5% and leaves
room for the buffers of a larger die (``14_outline_move.rst``). The
specification's die-area goal, added later, allows 8,948,000 to 9,119,000
um2, which is 53% of the frozen design's cells and SRAM to the nearest half
point. The die's 9,104,137 um2 lies inside it.

First sign-off (runs 47 to 49)
------------------------------

Both levels first gave SIGNOFF PASS in runs 48 and 49
(``15_committed_flow_signoff.rst``): ``me_core`` with 28 checks (setup
+0.336 ns, hold +0.098 ns) and ``gumweed_me`` with 30 (setup +0.545 ns, hold
+0.060 ns), with every own check passing. That run leaned on a clone that was
fast-forwarded twice in its folder, to 6286449, which changed the ECO, and to
5a8285d, which changed only ``signoff/pending``. The top's signoff run and
flat timing were then started by hand with the commands of
``scripts/make_signoff.sh``. Synthesis to the first route of both levels
came from 7286c8d. Four causes were left open then and are taken up in
``16_closure_and_release.rst``: the ECO's extraction reading less slack
than the final stage's, the ECO rerouting every signal net, builds that
differed between folders (runs 37 and 39), and the top's share of the
VDD_ME drop.

Mutant survivors
----------------

The signoff command draws its mutants from the RTL as Yosys reads it,
without assertions. These survivors were argued equivalent, and the
arguments were not proved by a tool.

- At the top: bit 3 of the aligner's bank entry on its wrap branch, and the
  read-data register loading while ``hready`` is low. On release 2.0's RTL
  the entry mutant is bank 9's (``me_win_align``, Bank addresses of one
  issue): the mutated netlists of runs 79 and 84 select it by
  ``9 >= cand_first_bank``. ``cand_first_bank`` is reset to 0, loaded from
  ``slot_bank`` with a word remainder of ``2 * (column mod 5) + vx[4]``, at
  most 9, so at most 9 itself, and stepped by -4 from 4 to 9 or +6 from 0
  to 3, so it never leaves 0 to 9 and bank 9 never takes the wrap branch.
  The signoff command's bounded proof found no difference in 8 frames
  without deciding it.
- At the top: a removed reset of the reference input's write-word register
  (``me_luma_in`` ``wr_word``). The register is loaded from the word count on
  every clock out of reset, and the reference store reads it only with
  ``wr_en``, which is reset low and rises only on the clock after such a
  load.
- In the partition's own set, three in the block sequencer: letting
  ``start`` leave ``cur_release_en`` alone (a pair starts only after the
  previous pair's last copy has ended), keeping ``next_valid`` high after
  pass 3 (no fourth reference picture ever arrives), and reading the vector
  band at every candidate (the extra reads are replaced before use). The
  last can meet a band write at the same word, which the SRAM wrapper's
  assertion reports in RTL simulation, but the mutant check runs without
  assertions.
