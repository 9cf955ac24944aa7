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
82) built both levels, and its own checks on the databases passed.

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

The power rows are over pass 3 row 0, the busiest row of each build. The
top's row of the before-and-after table, flat insertion and skew wait for
the top's full signoff run.

Not run or not finished
-----------------------

- The top's signoff run, flat timing, the UPF step, the hand-off views and
  their checks of runs 81 and 82 had not run when this record was written,
  and the stop ends them. Their stages are saved, so the next
  ``make signoff RECORD=1`` in the same clone rebuilds nothing.
- The release run, the full ranking and the before-and-after table follow.
