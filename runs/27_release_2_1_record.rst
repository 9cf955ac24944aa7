Release 2.1, record run
=======================

``make signoff RECORD=1`` of 3d7059f ran once, in a clean clone
(``/var/cache/gumweed-me/rec21``) with an empty build folder and an empty
HOME, and reused no stage from another folder (runs 97 and 98, 22:23 to
03:13 UTC, 290 minutes). It built both levels from RTL to GDS, ran the
signoff command on each level and every own check, built the hand-off views
and wrote runs/signoff.csv. The commit is release 2.0's function and
constraints with release 2.1's layout flow: the window path held in channel
A during global placement, the spare cells, channel A's clock bands, the
partition's clock pin driver and, new since the trial build, repair's
heavy ``buf_1`` cells sized up (trial t8, ``runs/26_release_2_1_trials.rst``).

``me_core`` (run 97)
--------------------

The build took 139 minutes at the flow's eight threads. Global route ended
with no overflow after seven extra iterations, and detailed route with no
violation. Setup before the ECO met its target for the first time in a full
build, and the ECO took two rounds::

    ECO 5_3_eco_before: setup -0.024 ns, hold -0.006 ns, hold with scan free -0.006 ns
    ECO round 1: 297 cells added, 305 cells new or changed, 588 nets touched, wires of 291 nets removed
    ECO 5_3_eco_round1: setup 0.039 ns, hold 0.068 ns, hold with scan free 0.068 ns
    ECO round 2: 41 cells added, 43 cells new or changed, 85 nets touched, wires of 44 nets removed
    ECO 5_3_eco_round2: setup 0.213 ns, hold 0.081 ns, hold with scan free 0.081 ns

The figures up to the first round are trial t8's (run 96) to the digit, as
the flow repeats exactly at its thread count. The path left after the first
round is the candidate generator's ``cand_valid`` to ``vx_hi[5]``, whose
shared gates sit in channel A beside the window path. The signoff command
passed every check (50 minutes)::

    SIGNOFF PASS me_core: 28 passed; not applicable: lock, frozen, rebuilt, levels, faults, record
    figures: ... cell_area_um2=7.6078e+05 wire_length_um=3.6393e+06 power_mw=104.83 period_ns=9.708 setup_slack_ns=0.21253 hold_slack_ns=0.080858 ...

``me_core`` draws 104.83 mW over pass 3 row 0, within the goal of 105.5 mW
(release 2.0: 104.42 mW). IR drop is 0.42% on VDD_ME and 0.39% on VSS
(limit 1.2%), and the clock slew at typical is 89.9 ps (limit 150 ps).

``make check-layout-targets`` on the record build::

    setup before the ECO -0.024 ns, at least -0.100 ns
    repair buffers 9,660, at most 9,630
    PASS  window_registers: 0 of 2912 registers of u_win_align, u_interp, u_sad, u_cmp_sel outside channel A, 112 of the block copy exempt
    PASS  window_area: 95.1% of the window path's 415287 um2 of cells in channel A, at least 95%
    PASS  window_crossings: 1 window-path gate nets with a load across rows R2 and R3, at most 10 net16642
    layout-targets FAIL: 9,660 repair buffers

The repair-buffer count misses by 30, and stays in ``signoff/pending``.
Global route left 9,547 (release 2.0: 9,533). The ECO's first round added
96, as release 2.0's single round added 97 (here 53 long-wire buffers of
``repair_design``, 22 SRAM output and 19 input buffers and 2 weak-driver
buffers), and the second round, which release 2.0 did not need, 17
long-wire buffers.

The top (run 98)
----------------

The top's build took 6 minutes. Its ECO met setup in one round (+0.122
ns before it, +0.266 ns after, hold +0.081 ns), and the partition's clock
pin reads 24.4 ps at typical on the final extraction (limit 120 ps). The
signoff command passed every check (96 minutes, most of it the kit's extra
DRC rules)::

    SIGNOFF PASS gumweed_me: 29 passed; not applicable: lock, frozen, rebuilt, faults, record
    figures: ... cell_area_um2=87383 wire_length_um=3.6494e+05 power_mw=110.4 period_ns=9.708 setup_slack_ns=0.28402 hold_slack_ns=0.053903 ...

The top draws 110.40 mW over pass 3 row 0, within the goal of 111.1 mW
(release 2.0: 110.00 mW). IR drop is at most 0.25% (VSS; limit 0.4%), and
the clock slew at typical is 113.9 ps (limit 150 ps).

Own checks
----------

``scripts/make_signoff.sh`` printed::

    PASS build_me_core (8321 s)
    PASS build_gumweed_me (330 s)
    PASS check_spares_placed (1 s)
    PASS check_xcheck (20 s)
    PASS check_iso (467 s)
    PASS check_pass-time (32 s)
    PASS check_meander-loop (58 s)
    PASS check_scan-flush (54 s)
    PASS check_utilization (26 s)
    FAIL check_layout-targets (122 s), see build/make_signoff/check_layout-targets.log
    PASS check_spares (15 s)
    PASS signoff_me_core (2990 s)
    PASS signoff_gumweed_me (5746 s)
    PASS check_upf (2 s)
    PASS check_flat-timing (156 s)
    PASS handoff (131 s)
    PASS check_handoff (32 s)
    PASS check_footprint (1 s)
    PASS handoff_verdicts (3 s)
    me_core: SIGNOFF PASS me_core: 28 passed; not applicable: lock, frozen, rebuilt, levels, faults, record
    gumweed_me: SIGNOFF PASS gumweed_me: 29 passed; not applicable: lock, frozen, rebuilt, faults, record

Their lines:

- ``check-iso``: 714 always-on registers and every output known at 278
  register checks in four isolations; random3: 384 of 384 vectors over
  three passes.
- ``check-xcheck``: control outputs known at 233 samples from reset on,
  714 always-on registers known.
- ``check-utilization``: 52.65% flat (54,804 cells of 848,163 um2 and
  macros of 3,945,259 um2), limit 53%.
- ``check-spares``: both levels' final databases; the top's farthest row
  site is 280.1 um from a complete group (limit 300 um). The top's placed
  database passed before the signoff runs.
- ``check-flat-timing``: func slow, setup +0.213 ns and hold +0.275 ns,
  insertion 2.729 ns and skew 0.358 ns over 5,475 sinks; func fast, hold
  +0.081 ns, insertion 1.207 ns and skew 0.226 ns.
- ``check-upf``: 49 named clamps take all 49 loaded outputs of ``u_core``.
- ``check-handoff``: 16 of 16 sessions, the port-terms views within 6.1 ps
  of the signoff figures.
- ``check-footprint``: the hand-off LEF has the baseline's outline, 256
  signal pins and 16 TopMetal1 taps.
- ``check-layout-targets``: the miss above, the one row of
  ``signoff/pending``.

``make check-macro-access`` ran afterwards on ``me_core``'s signoff report
(it is not part of ``make signoff``): macro power 47.022 mW against 45.670
mW from the access and idle counts, +3.0% (+5.5% against the accesses
alone), and 3,336 reads of the ten reference banks for 128 accepted
candidates, 26.06 a candidate. Both are release 2.0's figures, since the
RTL and the bench are unchanged.

Release 2.0 against release 2.1
-------------------------------

Release 2.0's column is its record build (runs 81 and 82, judged by runs
83 to 86), release 2.1's the record build above. Both columns were printed
by ``scripts/layout_figures.py`` on the builds, read only, with each
level's signoff report; the window-path figures are
``check_floorplan.tcl``'s on the final databases, and the spare cells are
counted in each level's ``2_spares.csv``.

=====================================  ============================  ============================
Figure                                 Release 2.0 (6173780)         Release 2.1 (3d7059f)
=====================================  ============================  ============================
window path registers outside          1,961 of 3,024                0 of 2,912 (112 exempt)
channel A, ``me_core`` final
window path cell area in channel A     48.2%                         95.1% of 415,287 um2
window path gate nets across R2 and    182                           1
R3
``me_core`` setup before the ECO       -0.606 ns, TNS -2.610 ns      -0.024 ns, TNS -0.024 ns
(slow, signoff derates)
``me_core`` ECO rounds                 1                             2 (+0.039, then +0.213 ns)
``me_core`` ECO cells added            290 (168 hold, 97 repair,     345 (207 hold, 113 repair,
                                       18 clock, 7 diodes)           18 clock, 7 diodes)
top ECO cells added                    18                            11
``me_core`` repair buffers             9,630, 124,637 um2,           9,660, 131,148 um2,
                                       10.96 mW                      10.47 mW
``me_core`` hold buffers               455, 7,486 um2                487, 7,943 um2
``me_core`` clock-tree buffers         1,115, 24,464 um2             1,104, 25,091 um2
top repair, hold, clock buffers        871, 52, 186                  873, 53, 185
``me_core`` wire, Metal2 to Metal5     1,024, 1,494, 323, 660 mm      998, 1,457, 346, 838 mm
``me_core`` wire, total                3,499,600 um                  3,639,274 um
top wire, total                        362,987 um                    364,936 um
``me_core`` global route extra         5, then 0                     7, then 0
iterations, overflow at the end
``me_core`` setup, hold (signoff)      +0.239 ns, +0.074 ns          +0.213 ns, +0.081 ns
top setup, hold (signoff)              +0.256 ns, +0.080 ns          +0.284 ns, +0.054 ns
flat insertion, skew (func slow)       2.837 ns, 0.372 ns            2.729 ns, 0.358 ns
flat insertion, skew (func fast)       1.223 ns, 0.203 ns            1.207 ns, 0.226 ns
partition clock pin at typical         145.2 ps                      24.4 ps
``me_core`` power                      104.42 mW                     104.83 mW
``me_core`` SRAM macros                47.02 mW                      47.02 mW
``me_core`` clock buffers              14.12 mW                      14.56 mW
``me_core`` flip-flops                 26.57 mW                      26.68 mW
``me_core`` repair, hold buffers       10.96, 0.31 mW                10.47, 0.30 mW
``me_core`` other logic                5.44 mW                       5.79 mW
top power                              110.00 mW                     110.40 mW
spare cells, ``me_core``               none                          1,400 in 56 groups
spare cells, top                       none                          320 in 8 groups
standard cells, ``me_core``            48,389, 738,323 um2           49,832, 760,780 um2
standard cells, top                    4,651, 83,274 um2             4,972, 87,383 um2
flat utilization                       52.36%                        52.65%
=====================================  ============================  ============================

Release 2.1 uses less Metal2 and Metal3 wire and more Metal5. The spare cells by kind are, in
each of ``me_core``'s 56 groups: 1 each of ``a21oi_1``, ``buf_4``,
``inv_1``, ``inv_2``, ``nand2b_1``, ``nand3_1``, ``nand3b_1``, ``nor2_1``,
``nor2_2``, ``nor2b_1``, ``nor3_1``, ``nor3_2``, ``o21ai_1`` and
``sdfrbpq_1``, 2 of ``nand2_1``, 4 ``antennanp`` and 5 ``tielo``. The top's
8 groups hold 24 ``inv_1``, 32 ``nand2_1``, 24 ``nor2_1``, 16
``sdfrbpq_1``, 72 ``antennanp``, 64 ``tielo`` and 8 of each other kind.
The power groups above count the spare cells with the other cells of
their kind (the 56 spare flip-flops among the flip-flops).

The power rose by 0.41 mW in ``me_core``: the clock tree 0.44 mW, other
logic 0.35 mW and the flip-flops 0.11 mW more, the repair buffers 0.49 mW
less. The rows were not ranked again on this build; the trial build
(runs 92 and 93) ranked pass 3 row 0 the busiest of the two leading rows.

Not run
-------

The release run (``make signoff RELEASE=1``) of this record has not been
made. No second clean build was compared with this one.
