Release 2.0, first record run
=============================

The first ``make signoff RECORD=1`` of release 2.0 ran in a clean clone of
ab7ff02 with an empty HOME (runs 78 and 79, 238 minutes). Both levels gave
SIGNOFF PASS, and both met their power goals over pass 3 row 0, but three of
our own checks failed. The hand-off check failed as listed, the isolation
run found the partition's vectors unknown on the netlists, and the UPF check
found buffers in front of two clamps. All three causes are fixed in the
sources, and the last two need a new build. The
second record run stopped at global route (run 80). The third (runs 81 and
82) built both levels, and its own checks on the databases passed. A fourth
``make signoff RECORD=1`` in the same clone rebuilt nothing and judged that
build in full (runs 83 and 84): SIGNOFF PASS at both levels with every own
check passing, which is the record of release 2.0.

``me_core`` (run 78)
--------------------

Global route had no overflow. The ECO stage took three rounds, the first two
as in run 77::

    ECO 5_3_eco_before: setup -0.744 ns, hold -0.044 ns, hold with scan free -0.044 ns
    ECO 5_3_eco_round1: setup -0.134 ns, hold 0.085 ns, hold with scan free 0.085 ns
    ECO 5_3_eco_round2: setup -0.151 ns, hold 0.085 ns, hold with scan free 0.085 ns
    ECO round 3: 13 cells added, 20 cells new or changed, 39 nets touched, wires of 26 nets removed

The endpoint left after rounds 1 and 2 is ``h_values[138]`` in the
interpolator, launched by ``win_fx[1]`` in the aligner. Its sum is formed
near y 770 um, about 900 um south of both registers, and 15 wire buffers take
it back north (3.2 ns). In the setup check the capturing leaf came
0.33 ns before the launching one (0.12 ns before the derates). The third round's repair met it, and the final stage read
setup +0.276 ns. The signoff command then passed every check::

    SIGNOFF PASS me_core: 28 passed; not applicable: lock, frozen, rebuilt, levels, faults, record
    figures: power_mw=104.65 period_ns=9.708 setup_slack_ns=0.26866 hold_slack_ns=0.059456

Over pass 3 row 0 ``me_core`` draws 104.65 mW, 15.8% below the baseline's
124.30 mW, and the SRAM part came within 3.0% of the bench's access and idle
counts (``make check-macro-access``, 47.021 against 45.670 mW). The
breakdown by cell group (``make power-breakdown``) is within 0.05 mW of
run 75's in every group.

The top (run 79)
----------------

The top's ECO stage met setup in its first round (-0.170, then +0.233 ns,
hold +0.081 ns), and its clock leaves were cut to 300 um as planned. The
signoff command passed every check::

    SIGNOFF PASS gumweed_me: 29 passed; not applicable: lock, frozen, rebuilt, faults, record
    figures: power_mw=110.16 period_ns=9.708 setup_slack_ns=0.3137 hold_slack_ns=0.070828

The top draws 110.16 mW over pass 3 row 0, 15.9% below the baseline's
130.95 mW. Flat timing, utilization (52.35%), pass time, the meander loop,
scan flush, the four-state reset run and the footprint check passed. The
clock slew at typical passed by 0.34 ps (149.66 ps at
``u_ref_stage.head_q[21]``). Three own checks failed:

- ``make check-handoff``, as listed, since this commit's models carry no
  derates (input setup 312.2 ps from sign-off at slow).
- ``make check-upf`` with six problems: hold repair had put delay cells
  (``hold966``, ``hold973``) between ``u_core/sts_err[2]`` and
  ``sts_err[0]`` and their clamps, and sized ``u_clamp_scan.g_bit[0]`` up
  to ``sg13g2_and2_2``.
- ``make check-iso``::

    iso: clk_core: vec_last 0 vec_data xxxxxxxxxx00x0xxxxxxxxx000000000 while vec_valid is high at 10980000 ps
    iso FAIL: vector 2 (pass 1, row 0): 0xxxxxxxxx last 0, expected 0x00050007 last 0 (compile 4 s, run 15 s, 6_final)

The isolation run fails on the synthesized netlists and on the always-on RTL
around the synthesized partition, and passes on the power baseline's
synthesized netlists. Probes in a copy of the bench showed the first issue
of every candidate reading row 0 from three banks at an unknown address
(``B_ADDR`` X00), because bit 9 of ``cand_row_base`` for row 0 stayed
unknown from reset. Every candidate loads that register, but the
synthesized step and hold logic reads the register's own value, so an
unknown start survives each load in four-state simulation. The baseline's
logic, which also loaded the limit slot's bases, happened not to. The
unknown SAD then reached the compare-select, the next candidates and the
vectors. The bench, gatesim and the equivalence proofs are two-state, so
none of them sees it.

04e8b42 resets the aligner's first bank, row bases and slot. With it the
isolation run passes on the synthesized netlists (384 of 384 vectors, 193 s),
and the bench, coverage and mutants checks pass on ``me_core`` with the same
three survivors as before.

6eeb14d holds the nets from the partition's outputs to the clamps from the
top's floorplan on, since a buffer there would be always on with an input
that floats while ME is off, and the UPF takes ``sg13g2_and2_2`` clamps as
well. b40ab0d lifts the hold only while a boundary diode is connected. A top
built this way on run 78's ``me_core`` views in a scratch folder met setup
+0.206 ns and hold +0.080 ns, and ``make check-upf`` passed on it. 47e3e9c
sizes up a clock leaf in the top's ECO when its register pins see more than
200 ps at the slow corner. On run 79's routed top it took the leaf of
``head_q[21]`` from buf_4 to buf_8, and the worst register clock pin from
149.66 to 111 ps at typical, with setup +0.229 ns and hold +0.081 ns.

Late clock leaves in the ECO
----------------------------

Repair cannot move a register, and on this path it made the route worse in
round 2. 68af457 lets rounds 2 and 3 delay a capturing leaf that is earlier
than the launch of a path still missing, by buf_4 steps, while the leaf's
registers keep 0.5 ns of launched setup and enough hold, and the leaf stays
no later than the latest register of its clock. It was tried on run 78's
routed ``me_core`` in a scratch folder at six threads, where round 1 gave
the same -0.134 ns::

    ECO late leaf clkbuf_leaf_6_clk_tap_north_2_out_regs: miss -0.135 ns, leaf at 2.277 ns against 2.435 ns, launched setup 5.572 ns, hold 0.185 ns
    ECO late leaf clkbuf_leaf_6_clk_tap_north_2_out_regs: miss -0.026 ns, leaf at 2.397 ns against 2.435 ns, launched setup 5.452 ns, hold 0.135 ns
    ECO 5_3_eco_round2: setup -0.118 ns, hold 0.085 ns, hold with scan free 0.085 ns

The step moved the capture clock 0.112 ns later, but the round's repair and
route took 0.08 ns back on the data path, so the round ended at -0.118 ns
against -0.151 ns without the step. After round 3 the ECO's own extraction
read +0.159 ns. The step helps little here. The cause is the placement of the
interpolator's sums (the window path partly in channel B), which the ECO
cannot change.

Hand-off models
---------------

cd97144 writes the hand-off Liberty models with the derates in their input
checks. With models written this way from run 79's database, the nine
port-terms sessions came within 5.8 ps of its signoff figures at slow,
3.6 ps at typical and 2.2 ps at fast, against 312.2 ps with run 79's own
models. The ``check_handoff`` row left ``signoff/pending``.

Global route of the fixed sources
---------------------------------

The record run of 68af457 (run 80) stopped at global route::

    Metal5          1048147        109076           10.41%             1 /  0 / 1280
    Total           3285344        484859           14.76%             2 /  2 / 1303
    [ERROR GRT-0116] Global routing finished with congestion.

All 1,303 gcells lie over the macros of R2 and R3 on Metal5, where the
capacity is 0, on 20 nets between repair buffers in the 50 um gap at x 2312
to 2362 um (beside the interpolator) and the channels. The gap's vertical
tracks were full at the stock share of Metal2 (35%, for detailed routing
speed), so the router took Metal5 over the macros. A region adjustment for
the gaps alone was tried and dropped, because the router then reported
Metal2 with 15 times its real resources. With half of Metal2 kept
(5581d4e) the same clock-tree database routed with no overflow after 5
extra iterations, against 65 that gave up. Run 78 had needed 26.

Ranking
-------

The two rows that led the baseline's ranking were measured again on runs
78 and 79 (``make power-rank-rows`` with ``--rows 8 16``):

======  ==========  ===============  ============  ==============
Rank    Row         ns               ``me_core``   ``gumweed_me``
======  ==========  ===============  ============  ==============
1       pass 2, 0   47691 to 52661   104.60 mW     110.11 mW
2       pass 3, 0   87455 to 92425   104.65 mW     110.16 mW
======  ==========  ===============  ============  ==============

Pass 3 row 0 stays the busiest at both levels, by 0.05 mW, so the windows
are unchanged. The release build must be ranked again.

The third record run (runs 81 and 82)
-------------------------------------

``make signoff RECORD=1`` of 5581d4e ran in the clean clone of run 80, whose
synthesis was reused, since its inputs had not changed. Before the top was
built, the clone was fast-forwarded to 47e3e9c, which changes no input of
``me_core``'s stages (the top's flow, the UPF, tests and documents). Global
route needed 5 extra iterations and had no overflow. ``me_core``'s ECO met
its margin in one round::

    ECO 5_3_eco_before: setup -0.606 ns, hold -0.031 ns, hold with scan free -0.031 ns
    ECO 5_3_eco_round1: setup 0.239 ns, hold 0.074 ns, hold with scan free 0.074 ns

The final stage read setup +0.239 ns and hold +0.074 ns, and ``me_core``
took 68 minutes from floorplan to its views. The top's ECO met setup in one
round too (-0.075, then +0.214 ns, hold +0.080 ns), and no clock leaf needed
sizing up. Its worst register clock pin is 105 ps at typical on the flow's
extraction. Every own check on the databases passed::

    iso PASS: 714 always-on registers and every output known at 278 register checks in four isolations; random3: 384 of 384 vectors match over three passes in 12979 clk_core cycles (compile 4 s, run 340 s, 6_final)
    utilization PASS: 52.36% flat: 53040 cells of 821597 um2 and macros of 3945259 um2 over a core of 3817 x 2385 um, limit 53.0%
    pass_time PASS: 960 x 540 pass 263616 cycles against 572222 (46.1%), pair 795648 against 1716666

``make check-upf``, run by hand on the top's final netlist, passed with all
49 clamps. The two leading rows measured with the signoff command's power
check (``make power-rank-rows`` with ``--rows 8 16``):

======  ==========  ===============  ============  ==============
Rank    Row         ns               ``me_core``   ``gumweed_me``
======  ==========  ===============  ============  ==============
1       pass 2, 0   47691 to 52661   104.39 mW     109.96 mW
2       pass 3, 0   87455 to 92425   104.42 mW     110.00 mW
======  ==========  ===============  ============  ==============

The signoff command passed every check on ``me_core`` (run 81)::

    SIGNOFF PASS me_core: 28 passed; not applicable: lock, frozen, rebuilt, levels, faults, record

A partial run of the signoff command on the top (``--only`` slack, clocks,
power, electrical, IR, corners and parasitics, in a folder of its own,
before ``me_core``'s own run had ended) passed all seven: setup +0.256 ns,
hold +0.080 ns, worst clock slew 105.43 ps at typical, IR drop 0.25%. Its
power figure leaves ``me_core`` out while the partition's run is missing, so
the top's power above comes from the ranking runs.

``me_core`` against the baseline
--------------------------------

======================  =====================  =====================
Figure                  Baseline (run 72)      Release 2.0 (run 81)
======================  =====================  =====================
``power_mw``            124.30 mW              104.42 mW (-16.0%)
SRAM macros             57.72 mW               47.02 mW
clock buffers           23.63 mW (1,174)       14.12 mW (1,115)
flip-flops              26.85 mW (4,918)       26.57 mW (4,895)
repair buffers          10.48 mW (9,463)       10.96 mW (9,630)
hold buffers            0.27 mW (498)          0.31 mW (455)
other logic             5.34 mW (23,642)       5.44 mW (23,944)
SRAM against accesses   +2.3%                  +3.0%
setup, hold             +0.053, +0.082 ns      +0.239, +0.074 ns
clock arrival, skew     2.25, 0.20 ns          2.20, 0.33 ns
clock slew at typical   88 ps                  84 ps
logic cells             28,560                 28,839
cell area               758,907 um2            738,323 um2
utilization, flat       52.62%                 52.36%
======================  =====================  =====================

The power rows are over pass 3 row 0, the busiest row of each build.

The record run (runs 83 and 84)
-------------------------------

The stop ended the third record run during the top's signoff run. In the
next session the clone was fast-forwarded to ed9271b, whose commits after
47e3e9c change only README, ``runs/``, ``doc/plan.rst`` and
``signoff/pending``. Before the run, every stage stamp of both levels was
computed again from the committed inputs and compared with the saved one:
all nineteen matched, and only the hand-off views' stamp differed, since
they had not been built. ``make signoff RECORD=1`` in the same clone with
an empty HOME then rebuilt no stage and took 119 minutes::

    PASS build_me_core (2 s)
    PASS build_gumweed_me (3 s)
    PASS check_xcheck (11 s)
    PASS check_iso (426 s)
    PASS check_pass-time (2 s)
    PASS check_meander-loop (26 s)
    PASS check_scan-flush (43 s)
    PASS check_utilization (16 s)
    PASS signoff_me_core (2393 s)
    PASS signoff_gumweed_me (4463 s)
    PASS check_upf (3 s)
    PASS check_flat-timing (135 s)
    PASS handoff (79 s)
    PASS check_handoff (33 s)
    PASS check_footprint (1 s)
    PASS handoff_verdicts (3 s)
    me_core: SIGNOFF PASS me_core: 28 passed; not applicable: lock, frozen, rebuilt, levels, faults, record
    gumweed_me: SIGNOFF PASS gumweed_me: 29 passed; not applicable: lock, frozen, rebuilt, faults, record

``me_core`` (run 83) gave run 81's figures: 104.42 mW, setup +0.239 ns,
hold +0.074 ns, clock slew 84.2 ps at typical, IR drop 0.38% (VDD_ME) and
0.39% (VSS), mutants 96.7% and 90%. The top (run 84) gave 110.00 mW, setup
+0.256 ns, hold +0.080 ns, a worst register clock slew of 105.43 ps at
typical (``u_cur_stage.head_q[18]``), IR drop 0.23% (VDD_AON), 0.26% (VSS)
and 0.03% (VDD_ME), and mutants 93.3% and 95%. The mutant survivors are the
six listed in the project history, with the same changes. The own checks::

    flat_timing PASS: func slow: setup WNS 0.239 TNS 0.000, hold WNS 0.271 TNS 0.000 ns; clk_core insertion 2.837 ns (limit 3.0), skew 0.372 ns (limit 0.6) over 5475 sinks, 32 of them SRAM pins; 689 drivers without loads set aside
    flat_timing PASS: func fast: setup WNS 2.894 TNS 0.000, hold WNS 0.074 TNS 0.000 ns; clk_core insertion 1.223 ns (limit 3.0), skew 0.203 ns (limit 0.6) over 5475 sinks, 32 of them SRAM pins; 689 drivers without loads set aside
    upf PASS: gumweed_me.upf (UPF 2.1, 23 commands, 4 also by read_upf) on 6_final.v: 49 named clamps (sg13g2_and2_1/sg13g2_and2_2 on clamp_n, 0 while low) take all 49 loaded outputs of u_core; open: u_core/sts_done, u_core/sts_pass[0], u_core/sts_pass[1]; 49 antenna diodes set aside; supplies of 50 instances as the domains give in 6_final.odb
    handoff PASS: 16 of 16 sessions, views of build/handoff match the netlist, and the netlist and the Liberty model give the signoff figures within 10 ps
    footprint PASS: gumweed_me in build/handoff/gumweed_me.lef has the footprint of tests/cases/footprint/baseline_gumweed_me.lef (SIZE 3816.96 BY 2385.18, 256 signal pins with 256 shapes, 3 supply pins (VDD_AON, VDD_ME, VSS) with 16 TopMetal1 taps)
    iso PASS: 714 always-on registers and every output known at 278 register checks in four isolations; random3: 384 of 384 vectors match over three passes in 12979 clk_core cycles (compile 5 s, run 420 s, 6_final)
    scan_flush PASS: 10 chains of gumweed_me flushed, 5644 flip-flops (compile 5 s, run 36 s, netlist)
    meander_loop PASS: worst 8 cycles over 13 runs, 9 at most

The port-terms sessions of ``make check-handoff`` came within 6.3 ps of the
signoff figures at slow, 3.7 ps at typical and 2.7 ps at fast, with the
models that carry the derates (cd97144), so this is the first
``make signoff`` in which the check passed end to end on a release 2.0
build. The record's figures went into ``runs/signoff.csv`` (6173780).

Ranking of release 2.0
----------------------

``make power-rank-rows`` ranked the 24 block rows on the release build as on
the baseline: toggles on the RTL, then the six busiest and the quietest
measured with the signoff command's power check (a configuration copy a row,
``--only power``, two runs at once with two threads each):

======  ==========  ===============  ==========  ============  ==============
Rank    Row         ns               toggles/ns  ``me_core``   ``gumweed_me``
======  ==========  ===============  ==========  ============  ==============
1       pass 2, 0   47691 to 52661   206.4       104.39 mW     109.96 mW
2       pass 3, 0   87455 to 92425   205.5       104.42 mW     110.00 mW
3       pass 1, 5   32779 to 37750   199.6       101.69 mW     107.13 mW
4       pass 2, 4   67573 to 72543   199.3       100.72 mW     106.20 mW
5       pass 2, 5   72543 to 77514   199.2       101.63 mW     107.05 mW
6       pass 1, 4   27809 to 32779   197.8       100.38 mW     105.85 mW
24      pass 2, 2   57632 to 62602   149.1       92.10 mW      97.55 mW
======  ==========  ===============  ==========  ============  ==============

Pass 3 row 0 is release 2.0's busiest row at both levels, as it was the
baseline's, so both levels' ``[power]`` windows stay at 87455 to 92425 ns,
and the goals hold over each level's own busiest row: 104.42 mW against
111.87 mW in ``me_core`` and 110.00 mW against 117.85 mW at the top. The
row with the most toggles (pass 2 row 0) draws 0.03 mW less at both levels.

The SRAM part over that row, from the ranking's ``me_core`` run
(``make check-macro-access``)::

    total                                                  3641    798       45.670      47.021   1.030
    macro_access: of the expected 45.670 mW, 44.562 mW are the accesses and 1.108 mW the idle cycles; the signoff figure also holds the address and data pins' energies and leakage, which the expected one leaves out
    macro_access PASS: macro power 47.021 mW against 45.670 mW from the access and idle counts (+3.0%, 5% at most; +5.5% against the accesses alone)

Against the read and write energies alone the SRAM part is 5.5% above the
counts (the baseline's 4.2%), so the 5% holds only with the kit's idle-cycle
energies included. With 27 reads a candidate in place of 36 the banks are
idle more often, which weighs more in release 2.0.

The design review (PR4) asked the comparison to give the reference reads
per accepted candidate, at most 27, which it did not. 015d17d adds a
counter of the aligner's accepted candidates to the probes, and the check
now fails above 27. Run again on the same ranking database::

    macro_access: 3336 reads of 10 reference banks for 128 candidates accepted in the window, 26.06 a candidate (27 at most)
    macro_access PASS: macro power 47.021 mW against 45.670 mW from the access and idle counts (+3.0%, 5% at most; +5.5% against the accesses alone)

On the baseline's ``me_core`` run and RTL it fails, as it must::

    macro_access: 4539 reads of 10 reference banks for 128 candidates accepted in the window, 35.46 a candidate (27 at most)
    macro_access FAIL: reference reads 35.46 a candidate, 27 at most

The top against the baseline
----------------------------

==========================  =====================  =====================
Figure                      Baseline (run 73)      Release 2.0 (run 84)
==========================  =====================  =====================
``power_mw``                130.95 mW              110.00 mW (-16.0%)
``me_core`` in it           124.30 mW              104.42 mW
always-on clock tree        3.44 mW                2.39 mW
always-on flip-flops        3.03 mW (791)          3.00 mW (791)
other always-on logic       0.19 mW                0.20 mW
top setup, hold             +0.278, +0.052 ns      +0.256, +0.080 ns
flat setup, hold            +0.053, +0.052 ns      +0.239, +0.074 ns
flat insertion, skew        2.772, 0.397 ns        2.837, 0.372 ns
clock slew at typical       150.39 ps (miss)       105.43 ps
IR drop, VSS at the top     0.28%                  0.26%
logic cells, top            3,228                  3,228
cell area, top              86,024 um2             83,274 um2
utilization, flat           52.62%                 52.36%
==========================  =====================  =====================

The power rows are over pass 3 row 0 from each build's ranking run, split
by ``make power-breakdown``. The flat rows are ``make check-flat-timing``
at slow for setup, insertion and skew and at fast for hold. The baseline's
top failed the signoff command on its clock slew and ``make check-iso`` on
``scan_out[9]``.

Not run
-------

- The record judged the build of runs 81 and 82 and did not rebuild it.
  No second clean build was made to compare its databases byte for byte.
- The release run follows in ``runs/25_release_2_0.rst``.
