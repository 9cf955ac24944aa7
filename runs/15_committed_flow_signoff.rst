The committed flow from a clean checkout
========================================

The clock stage's fanout split and the multi-round ECO were built end to end
for the first time, from a fresh clone with an empty home folder, with
``make signoff RECORD=1``.

First build at 7286c8d (run 47)
-------------------------------

The partition built in 103 minutes (the clock tree after 9, the first
detailed route with its antenna rounds after 47) and the top in 5. The
clock stage added four split buffers. The ECO's figures, from its own
extraction with the signoff command's max and min RC::

    5_3_eco_before  setup_wns_ns -0.496  hold_wns_ns -0.057
    round 1: 322 cells added (18 weak-driver buffers), every signal net routed again
    5_3_eco_round1  setup_wns_ns -0.861  hold_wns_ns -0.132
    round 2: 36 cells added (76 resized, 26 hold buffers), every signal net routed again
    5_3_eco_round2  setup_wns_ns  0.122  hold_wns_ns  0.085

Round 2 met both thresholds, so no third round ran. Every own check that
reads only the databases passed (xcheck, iso, pass time, scan flush, and
utilization). The signoff command's run of the partition then gave::

    FAIL  electrical   19 of 20 items passed
          fail pending/fanout/*: nothing fails under the pending row me_core:electrical:fanout/*: remove the row
    FAIL  slack        42 of 44 items passed
          fail pending/setup/func/slow_1p08V_125C: nothing fails under the pending row ...: remove the row
          fail pending/hold/*/slow_1p08V_125C: nothing fails under the pending row ...: remove the row
    FAIL  routing      5 of 10 items passed
          fail rules/Min_Area/Metal2: 16286 in build/signoff/me_core/routing/violations.txt
          fail rules/Min_Area/Metal3: 2445 ...
          fail rules/Min_Area/Metal4: 800 ...
          fail rules/Metal_Spacing/Metal2: 4 ...
          fail rules/NS_Metal/Metal2: 2 ...
          note: no wire has a patch: extract_parasitics drops them, so write the database and the DEF before it
    FAIL  drc          3 of 5 items passed
          fail rule/M2.a: 4 of '5.17. M2.a: Min. Metal2 width: 0.2 μm.'
          fail rule/M2.b: 2 of '5.17. M2.b: Min. Metal2 space or notch: 0.21 μm.'

Setup was +0.336 ns at the slow corner and hold +0.098 ns at the fast one
in the signoff command's timing, and its clock fanout items passed, so the
three partition rows were removed from ``signoff/pending`` (a51a13c). LVS
(12 of 12), IR drop, gate-level runs and the other checks passed.

The routing and DRC faults have one cause. The ECO judged each round on an
extraction and wrote its database after the last one, and the extraction
drops every wire's patches from the session. The ECO's last detailed route
had ended with no violations. The ECO now writes its database as soon as a
round is routed, before the extraction that judges it (6286449); a further
round routes every signal net again, so its wires get new patches. The top
had met both thresholds after its first round, so its database had the
same fault. Its signoff run was stopped, since it could not pass while the
partition failed.

Rebuild from the ECO at 6286449 (runs 48 and 49)
------------------------------------------------

``make signoff RECORD=1`` ran again in the same clone, fast-forwarded to
6286449. Stages are redone when their inputs' content changes, so both
levels were rebuilt from the ECO stage on; synthesis, floorplan, placement,
clock tree and first route were those of run 47, whose inputs had not
changed. The partition's ECO took 58 minutes and gave the same figures as
in run 47, round for round (322 and 36 cells added, +0.122 ns and +0.085 ns
after round 2). The final stage's report, on the written database, read
setup +0.336 ns and hold +0.080 ns.

The partition's signoff run (run 48) gave::

    SIGNOFF PASS me_core: 28 passed; not applicable: frozen, rebuilt, levels, goals, faults, record

with setup +0.336 ns at the slow corner and hold +0.098 ns at the fast one
(func; shift +0.098 ns), no router violation and no DRC marker, LVS 12 of
12, IR drop 0.38% at 97.8 mW, clock skew 0.291 ns, 99.5% of lines and
branches covered, and mutants 96.7% and 90%. The own checks on these
databases::

    utilization PASS: 52.59% flat: 52487 cells of 842156 um2 and macros of 3945259 um2 over a core of 3817 x 2385 um, limit 53.0%
    iso PASS: 705 always-on registers and every output known at 278 register checks in four isolations; random3: 384 of 384 vectors match over three passes in 12979 clk_core cycles (compile 4 s, run 272 s, 6_final)
    xcheck PASS: control outputs known at 233 samples from reset on, 705 always-on registers known at 3 checks (compile 10 s, run 5 s, 6_final)
    pass_time PASS: 960 x 540 pass 263616 cycles against 572222 (46.1%), pair 795648 against 1716666
    scan_flush PASS: 10 chains of gumweed_me flushed, 5662 flip-flops (compile 5 s, run 25 s, netlist)

The top's ECO met both thresholds after one round (13 cells added, setup
+0.209 ns and hold +0.082 ns on its extraction), and its final report read
+0.569 ns and +0.076 ns. The top's signoff run inside ``make signoff`` was
stopped once the partition had passed, since ``signoff/pending`` still held
the ``levels`` row, under which nothing would then fail. The row was
removed (5a8285d), and the top's signoff run and flat timing were then run
by hand in the clone with the commands that ``scripts/make_signoff.sh``
uses (run 49).

The top's signoff run (run 49) took 65 minutes and gave::

    SIGNOFF PASS gumweed_me: 30 passed; not applicable: frozen, rebuilt, faults, record

with setup +0.545 ns, hold +0.060 ns, no DRC marker with the kit's extra
rules (the deck took 3,918 s), IR drop 0.26% at 104.1 mW and clock skew
0.227 ns. It passed lock, size, design, structure, equiv,
placement, antenna, rtl, routing, crossings, parasitics, electrical, slack
(63 of 63), corners, coverage, grid, bench, lvs (10 of 10), macros, power,
clocks, constrained, sdc, exceptions, ir, gatesim (24 of 24), mutants, drc, levels and goals.
Flat timing, run by hand in the clone while the top's DRC decks ran (it
reads only the two signoff runs' netlists and parasitics), gave::

    flat_timing PASS: func slow: setup WNS 0.336 TNS 0.000, hold WNS 0.195 TNS 0.000 ns; clk_core insertion 2.791 ns (limit 3.0), skew 0.419 ns (limit 0.6) over 5494 sinks, 32 of them SRAM pins; 677 drivers without loads set aside
    flat_timing PASS: me_off slow: setup WNS 0.761 TNS 0.000, hold WNS 0.195 TNS 0.000 ns; clk_core insertion 2.599 ns (limit 3.0), skew 0.227 ns (limit 0.6) over 544 sinks, 0 of them SRAM pins; 677 drivers without loads set aside
    flat_timing PASS: shift slow: setup WNS 8.534 TNS 0.000, hold WNS 0.195 TNS 0.000 ns; clk_core insertion 2.791 ns (limit 3.0), skew 0.419 ns (limit 0.6) over 5494 sinks, 32 of them SRAM pins; 677 drivers without loads set aside
    flat_timing PASS: func fast: setup WNS 3.042 TNS 0.000, hold WNS 0.081 TNS 0.000 ns; clk_core insertion 1.242 ns (limit 3.0), skew 0.227 ns (limit 0.6) over 5494 sinks, 32 of them SRAM pins; 677 drivers without loads set aside
    flat_timing PASS: me_off fast: setup WNS 3.446 TNS 0.000, hold WNS 0.060 TNS 0.000 ns; clk_core insertion 1.145 ns (limit 3.0), skew 0.130 ns (limit 0.6) over 544 sinks, 0 of them SRAM pins; 677 drivers without loads set aside
    flat_timing PASS: shift fast: setup WNS 9.258 TNS 0.000, hold WNS 0.081 TNS 0.000 ns; clk_core insertion 1.242 ns (limit 3.0), skew 0.227 ns (limit 0.6) over 5494 sinks, 32 of them SRAM pins; 677 drivers without loads set aside

so the ``flat_timing`` row was removed and ``signoff/pending`` is empty.
