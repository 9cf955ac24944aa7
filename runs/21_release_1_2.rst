Release 1.2
===========

Release 1.2 is release 1.1's top with the end-of-pass interrupt, built as an
ECO (``doc/eco_pass_done.rst``), and release 1.1's ``me_core`` layout. The
first record run (runs 66 and 67, ``runs/20_release_1_2_record.rst``) left
two misses on the ECO's top. This record holds the fixes, a second record
run (runs 68 and 69) and the release run (runs 70 and 71).

The fixes
---------

``gatesim`` on the synthesized netlist (design review, E14). The
candidate-order assertion in ``me_win_align`` fired at the first ME clock
edge from signoff's second random start, before the simulator had applied
the reset. The RTL patch now gates it by ``rst_n``, as 7f794e4 did for the SAD
array's and the compare-select's assertions before release 1.0 (project
history, RTL freeze); this one was missed then. While ``rst_n`` is low,
``cand_ready`` is cleared and nothing is accepted, so the gate drops no
case that the logic can reach. We rebuilt run 67's bench for the
synthesized ECO top with the gated assertion and ran all twelve of its
tests by hand from 40 random starts each: 480 of 480 passed. Run 67's own
bench failed all twelve tests at start 31 with the assertion.

Synthesis drops the assertion, so ``me_core``'s logic, database, GDS and
views stay release 1.1's. ``make eco-src`` proves it: each module of a
``me_core`` file that the patches change is elaborated from both sources
with Yosys, its assertion cells deleted, and ``equiv_make``,
``equiv_simple`` and ``equiv_induct`` must prove every register and output
equal (``eco/core_unchanged.py``). The proof failed, as it must, on four
spoiled copies (``tests/cases/eco_core``: a reset value, the accept
condition, a renamed module and a missing file), and passes on the patch.
CI runs all five. ``make signoff`` now judges release 1.1's ``me_core``
layout against the patched copy (``-D design_json=build/eco/me_core.json``),
which is what the top simulates.

``drc``, 2 ``NW.b`` markers (design review, E15). The ECO stage fills every
empty site in the rows that it touched and fails on a gap left (37 fill
cells in the holes of swept gates, as in the rebuild after run 67).

The record run
--------------

One ``make signoff RECORD=1`` of commit b781e5c, in the clean clone and
build folder of runs 66 and 67, with an empty HOME. The base stages were up
to date. The ECO's stages ran again (the patched copy changed), and the
whole run took 96 minutes. The summary that ``scripts/make_signoff.sh``
printed::

    PASS eco_source (9 s)
    PASS build_me_core (3 s)
    PASS build_gumweed_me (2 s)
    PASS build_eco (193 s)
    PASS check_xcheck (12 s)
    PASS check_iso (294 s)
    PASS check_pass-time (19 s)
    PASS check_meander-loop (42 s)
    PASS check_scan-flush (40 s)
    PASS check_utilization (18 s)
    PASS signoff_me_core (2323 s)
    PASS signoff_gumweed_me_eco (3292 s)
    PASS check_upf (2 s)
    PASS check_flat-timing (95 s)
    PASS handoff (19 s)
    PASS check_handoff (16 s)
    PASS handoff_verdicts (3 s)
    me_core: SIGNOFF PASS me_core: 28 passed; not applicable: frozen, rebuilt, levels, goals, faults, record
    gumweed_me_eco: SIGNOFF PASS gumweed_me_eco: 31 passed; not applicable: rebuilt, faults, record

Both levels give SIGNOFF PASS. The ECO's top passed ``gatesim`` with 24 of
24 items and ``drc`` with no marker (3,288 s into its run), and ``levels``
found ``me_core``'s run a PASS. The ECO's figures equal run 67's:

==============================  ===================  =====================  ======
Figure                          release 1.1          release 1.2 (run 69)   Goal
==============================  ===================  =====================  ======
cells added                     -                    115                    9-250
cells removed                   -                    18                     120
cells resized                   -                    0                      0
cells moved                     -                    0                      0
nets rerouted                   -                    301                    400
logic cells (top)               3,184                3,228
cell area, top                  85,500 um2           86,786 um2
top setup, slow                 +0.557 ns            +0.552 ns
top hold, fast                  +0.055 ns            +0.052 ns
flat setup / hold               +0.191 / +0.055 ns   +0.191 / +0.052 ns
flat insertion / skew, slow     2.845 / 0.337 ns     2.847 / 0.331 ns
power, peak row                 113.3 mW             113.4 mW
IR drop, top                    0.28%                0.28%
scan flip-flops, chains 8 / 9   526 / 218            528 / 221
utilization, flat               52.57%               52.59%
mutants, all / control          93.3 / 95%           93.3 / 95%
coverage, lines / branches      99.6 / 99.2%         99.6 / 99.2%
DRC markers                     0                    0
==============================  ===================  =====================  ======

``me_core``'s layout figures are release 1.1's (setup +0.191 ns, hold
+0.082 ns, 106.8 mW). Its bench figures are now those of the patched bench,
which starts the pair 60 ns later (``bench_pair_start_ns`` 1,160 against
1,100), so the run rewrote those five rows of ``runs/signoff.csv``. A
release run of release 1.1 therefore belongs on its own commit, 3c342f6,
whose record holds release 1.1's rows.

``runs/gumweed_me_eco.png`` (``make picture-eco``) shows the 743 x 114 um of
the AON strip around the change: the 115 added cells in magenta among the
kept cells in orange, and the 18 swept gates as outlines.

The release run
---------------

One ``make signoff RELEASE=1`` of commit 5c7e620 (the record's
``runs/signoff.csv``, the picture rule and the documents on top of b781e5c),
in the same clone and build folder, with an empty HOME. No stage input had
changed, so every stage was up to date, and the run judged the build of the
record run. It took 103 minutes::

    PASS eco_source (0 s)
    PASS build_me_core (4 s)
    PASS build_gumweed_me (2 s)
    PASS build_eco (3 s)
    PASS check_xcheck (8 s)
    PASS check_iso (259 s)
    PASS check_pass-time (2 s)
    PASS check_meander-loop (25 s)
    PASS check_scan-flush (42 s)
    PASS check_utilization (17 s)
    PASS signoff_me_core (2508 s)
    PASS signoff_gumweed_me_eco (3568 s)
    PASS check_upf (2 s)
    PASS check_flat-timing (88 s)
    PASS handoff (18 s)
    PASS check_handoff (16 s)
    PASS handoff_verdicts (2 s)
    me_core: SIGNOFF PASS me_core: 29 passed; not applicable: frozen, rebuilt, levels, goals, faults
    gumweed_me_eco: SIGNOFF PASS gumweed_me_eco: 32 passed; not applicable: rebuilt, faults

Both levels give SIGNOFF PASS under the release bars, with the ``record``
check (22 of 22 figures of ``me_core`` and 23 of 23 of the ECO's top within
2% of ``runs/signoff.csv``). The ECO's top ran 862 KLayout rules in its DRC
and found no marker; the signoff command notes that density was not
checked, as it did for release 1.1. Its figures equal the record run's
(setup +0.552 ns, hold +0.052 ns, 113.4 mW, 115 cells added, 18 removed,
301 nets rerouted), and ``me_core``'s are release 1.1's (setup +0.191 ns,
hold +0.082 ns, 106.8 mW). The own checks gave the same results as in the
record run: iso 384 of 384 vectors, pass time 263,616 cycles (46.1%), 5,667
flip-flops flushed, utilization 52.59%, and the hand-off views read back.
Release 1.2 is therefore commit 5c7e620.

Not done
--------

- Both runs reused a build made from release 1.1's commit in the same
  folder. Its base stages equal release 1.1's, byte for byte (runs 60 to
  63), but neither run rebuilt them.
- The gated assertion was run by hand on the synthesized ECO top only. The
  final netlists and ``me_core``'s own bench runs went through the signoff
  command's three random starts and all ones.
