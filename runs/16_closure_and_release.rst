Closure of the open causes, and release 1.0
===========================================

Four causes were open after runs 48 and 49, and the first sign-off leaned on
a clone that had been fast-forwarded, with the top's signoff run started by
hand. This record gives each cause with the tool's own lines, its fix, and
the unassisted clean-checkout run that followed (runs 56 and 57), whose
build the release run of runs 58 and 59 then judged
(``runs/17_release_1_0.rst``). Runs 50 to 54 were trials on the databases of runs 48 and
49, and run 55 a clean build stopped after global route.

The ECO's extraction against the final stage's
-----------------------------------------------

In run 48 the ECO's last extraction read +0.122 ns of setup and the final
stage +0.336 ns on the same wires. The path lists agree cell for cell, but
every load capacitance in the ECO's report is about 1.27 times the final
stage's (``fanout12025/X`` 0.078 against 0.065 pF, ``_38781_/Y`` 0.037
against 0.031 pF). The nominal SPEF files of the two stages are identical,
so we summed every net's total capacitance in each written file
(run 48's build)::

    file              nominal pF   slow / nominal   fast / nominal
    5_3_eco_before       562.116           1.1200           0.7857
    5_3_eco_round1       562.676           1.4255           1.0000
    5_3_eco_round2       562.922           1.4255           1.0000
    6_final              562.922           1.1200           0.7857

``adjust_rc`` scales the extracted values by the ratio of its factor to the
one given last, and keeps that factor for the next extraction in the same
session. The first extraction of a session therefore wrote 1.12 and
0.88 / 1.12 = 0.7857 times nominal, since the second call was written as a
ratio, and every later one started from the stale 0.7857: 1.12 / 0.7857 =
1.4255 and 0.7857 / 1.12 x 1.4255 = 1.0. So each ECO round after the first
judged setup on 27% more capacitance than the signoff command's max RC, and
hold at the fast corner on 14% more than its min RC. Every fast copy,
including the one that the partition's fast Liberty view is written from,
had 11% less than the signoff command's min RC. Round 1's "-0.861 ns" in
runs 47 and 48 came from this, not from the reroute.

The fix (9304a24) calls ``adjust_rc`` with the absolute factors 1.12 and
0.88, sets it back to 1 after each extraction, and measures each copy
against the nominal file before it is used. A repeated extraction in one
session on run 48's final database now prints::

    extraction slow: 1.1200 times nominal
    extraction fast: 0.8800 times nominal
    extraction slow: 1.1200 times nominal
    extraction fast: 0.8800 times nominal

and a session left with the old stale factor stops with::

    Error: ... stale_slow.spef holds 1.4255 times the nominal capacitance, not 1.12

Two smaller differences remained in how a round was judged. The round's
hold figure still carried the extra 0.15 ns of hold uncertainty that the
repair puts on the SRAM clock pins, and setup and hold were read with
``scan_en`` and ``test_mode`` free, where the final stage reads the SDC as it
stands. The ECO now drops the SRAM margin after its hold repair and judges
each round on the final stage's model (the SDC as read), with hold also
judged with scan and test mode free, since the shift paths' hold does not
depend on the period and the final stage does not time them. On run 48's
final database the ECO's judgement gives the final stage's figures::

    ECO judge_test: setup 0.336 ns, hold 0.080 ns, hold with scan free 0.080 ns

With the extraction fixed and the old judging, the ECO on run 48's routed
database (run 50, full reroute, two rounds) read +0.197 ns of setup and
+0.073 ns of hold after its last round, and the final stage read +0.197 ns
and +0.086 ns on the same wires. Setup now agrees exactly. The hold gap is
the SRAM margin, which the ECO no longer carries into its judgement. Round 1
there read +0.066 ns, not -0.861 ns.

ECO rounds that route only what they touched
--------------------------------------------

Each ECO round had destroyed every signal net's wires and routed them all
again, about 25 minutes a round, because removing only the touched nets'
wires had stopped the router. Reproduced on run 48's routed database with
only the touched wires removed::

    ECO round 1: 322 cells added, 336 cells new or changed, 658 nets touched, wires of 336 nets removed
    [ERROR DRT-1010] Unsupported non-orthogonal wire begin=(44.64, 385.24) end=(45.12, 540), layer Metal2 on net net12562

107 nets failed so, none of them touched by the round, most at the SRAM pin
rows (y = 385.24, 839.29 and 1613.74 um). The router writes each segment as
a path of its own, and ``extract_parasitics`` rewrites every wire of the
session as one chained path and drops the patches. Decoded from the database
before and after the extraction::

    before net12562: PATH:Metal2 PE(44640 385240) P(44640 540000) | PATH:Metal2 P(44640 540000) P(45120 540000) | PATH:Metal2 P(45120 540000) P(45120 591360) | ...
    after  net12562: PATH:Metal1 P(45120 591360) ITERM VIA P(45120 540000) P(44640 540000) PE(44640 385240 0) ITERM

The router reads a chained path that turns as one diagonal from its first
point to its last, which skips the 0.48 um jog at the SRAM pin's access. The
same rewrite had dropped the patches in run 47. A small test with ten
resizes and three buffers and no extraction routed without DRT-1010. We did
not see DRT-0206 again, so its cause is not shown; it had followed DRT-1010
in the same runs.

Since 2a540a0 every extraction of the ECO runs in an OpenROAD session of its
own on the database just written (``flow/extract_db.tcl``), and a round
removes only the wires of new, resized and moved cells, of new nets, and of
new antenna diodes. On run 48's routed database at four threads:

=========================  ==========  ==========  ==========
Figure                     before      round 1     round 2
=========================  ==========  ==========  ==========
nets touched / rerouted                658 / 336   68 / 37
router violations                      1394 to 0   228 to 0
setup WNS (ns)             -0.496      +0.075      +0.254
hold WNS (ns)              -0.057      -0.050      +0.072
=========================  ==========  ==========  ==========

The whole ECO took 58 minutes at four threads. 28 of them went to removing
the fill cells before each route, where the router's callback disconnects
each fill cell's supply pins one at a time (92.9% of the time in
``drt::DesignCallBack::inDbITermPostDisconnect`` by ``perf``), which the
full-reroute ECO paid too. Each route still runs pin access and the first
two passes over the whole die. The top's ECO on run 49's routed database
touched 21 nets and ended after one round at +0.574 ns setup and +0.082 ns
hold.

Drive-1 gates across the throat and the window path in channel B
----------------------------------------------------------------

We counted the partition's cells by module and channel on run 48's databases
(channel A between R1 and R2 at y 385 to 839 um, channel B north of R3 at
y 1614 um and above). The netlist is flat, so each gate was given the module
of the registers its output cone feeds:

=====================  ======================  ======================
Module                 3_1_gpl, A / B          6_final, A / B
=====================  ======================  ======================
``u_sad``              0 / 6,220               5 / 7,258
``u_interp``           5,062 / 1,066           5,638 / 1,282
``u_win_align``        6,986 / 1,139           9,406 / 1,611
``u_cmp_sel``          0 / 818                 0 / 968
=====================  ======================  ======================

The split is there after global placement, before any repair buffer, with
timing-driven placement off and the chains not yet stitched. The initial
placement puts most cells at the core centre, which lies inside REF7 in row
R2, and density pushes the tightly joined SAD and vertical-filter cluster out
of the macro row in one piece into the larger channel B. The SAD array and
the compare-select then sit north of R3, and the interpolator is cut between
its horizontal stage (in A) and its ``h_values`` and ``pred_pixels``
registers (in B).

That cut makes the throat crossings. On 3_place, 172 drivers in channel A
have loads in channel B, 170 of them drive-1 gates at synthesis (68
``xor2_1``, 43 ``o21ai_1``), nearly all interpolator sums going to
``pred_pixels`` and ``h_values``. Repair leaves them for three reasons. No
limit flags them (the kit allows 0.3 pF and 2.5 ns on ``o21ai_1``, and the
SDC sets no slew limit). ``repair_design`` places its long-wire buffers on
the straight path over the SRAMs, and legalization then moved 751 of them,
112 um on average and up to 352 um. And ``repair_timing`` judged the
positions before legalization: it printed ``[INFO RSZ-0098] No setup
violations found`` at +0.076 ns, while after legalization the same
``_38465_`` (``o21ai_1``) went from 0.955 to 1.583 ns of slew and setup to
-0.359 ns with scan free. Once legal, the placement estimate matches
extraction closely (extracted over estimated slew, median 1.03 on the 171
crossers of 6_final), so the estimate itself is not the error.

Two fixes were judged at placement and global route on run 48's databases:

==========================  ===================  ==============  ==================================
Trial                       3_place WNS / TNS    cell area um2   result
==========================  ===================  ==============  ==================================
run 48 (flow as is)         -0.328 / -0.884      679,515         SAD 7,222 and interp 1,214 in B
region for the window path  -0.211 / -1.038      690,733         SAD 9, interp 4 in B; 258 of 274
in channel A                                                     crossings registered; global route
                                                                 fails, 2,291 overflow (2,007 on
                                                                 Metal5), wirelength +12%
no buf_1 in repair, second  +0.416 / 0.000       725,352         timing met; 170 drive-1 crossers
repair after legalization                                        remain; +45.8k um2 (6.7%)
==========================  ===================  ==============  ==================================

The region spreads the window path along the whole channel, the SAD at the
west end and the compare-select at the east, which loads the east-west
Metal5. A region without the compare-select failed at the SAD to
compare-select path (-1.333 ns). The second repair adds area that the 53%
utilization cannot take on this die (about 37k um2 were left in run 48).
Neither was adopted: each needs a full build that passes, and neither got
past global route here with its costs. Not tried: a shorter region near the
throat, and a second repair with ``buf_1`` allowed.

Builds that differ between runs
-------------------------------

We compared the partition's stage outputs byte for byte (``cmp``) between
run 48's build, a clean build stopped after global route (run 55) and the
clean run below (run 56), all at the same stage inputs. Synthesis,
floorplan, global and detailed placement were identical in all three. The
clock stage's database differed between run 48 and run 55 and was identical
between run 48 and run 56, so the difference comes and goes from run to run
and is not tied to the folder. The two clock-stage logs differ in one line
only, the last step's result::

    [INFO DPL-0020] Mirrored 20485 instances
    [INFO DPL-0021] HPWL before          3243582.7 u
    [INFO DPL-0022] HPWL after           3202789.1 u      (run 48, 3202784.8 u in run 55)

``optimize_mirroring`` keeps its nets in a map keyed by pointer, sorts them
by HPWL alone with an unstable sort, and flips cells greedily in that order
(``src/dpl/src/OptMirror.cpp`` of The-OpenROAD-Project/OpenROAD, which an
upstream change later fixed by breaking ties on net id). So nets of equal
HPWL are taken in an order set by the heap layout. Repeated from one saved
database just before the step, a fresh session gave one result in 20 of 20
trials alone and 20 of 20 beside another run, but a different result each
time the environment's size changed (one extra variable of 100 or 5,000
characters), and different results inside the stage, where the
multithreaded steps before it change the layout. ``MALLOC_ARENA_MAX=1``,
one thread for the step and an emptied environment did not make it repeat.
The databases differ in the orientation of two to four cells, trunk buffers
in the throat and one aligner flip-flop, and the stage's timing by 1 ps
(+0.012 against +0.011 ns).

A replacement written in Tcl follows the same algorithm with ties taken in
net id order. With it the clock stage gave a byte-identical database in 4 of
4 runs (two folders of different path lengths, an extra variable,
``MALLOC_ARENA_MAX=1`` and an emptied environment), with the same figures
as run 48 (+0.012 ns setup, +0.043 ns hold, 3202784.3 u), and global route
from it repeated in 2 of 2. Removing the step instead also repeats, but
costs 1.3% of wirelength and takes the clock stage to -0.020 ns. The
replacement changes the clock stage's output and everything after it, so it
needs a full build and sign-off, which did not fit in this session. It is
not in release 1.0 and stays open.

Given the same routed database, the ECO repeated: the clean run's ECO and a
second one run from its ``5_2_route.odb`` in another folder
(``eco_replica_in_another_folder``, another path length, outside make) gave
a byte-identical ``5_3_eco.odb``, and the same round figures line for line (+0.074 ns after round 1, +0.254 ns after round 2). Run 56's global route was also byte-identical to run 48's.

The top's share of the VDD_ME drop
----------------------------------

In the first routed pass (run 32) the top's run had reported no power on
VDD_ME. In run 49 the signoff command took the partition's power from the partition's
own run (``each me_core counts with the 97.76 mW of its own run``, in the
``power`` notes) and fed it through the top's VDD_ME taps. Its IR log for
VDD_ME::

    Net              : VDD_ME
    Total power      : 9.78e-02 W
    Worstcase IR drop: 3.52e-04 V
    Percentage drop  : 0.03 %
    Maximum current    : 2.49e-02 A

The top's VDD_ME runs only on TopMetal1 from each tap to the partition's
supply pin below it, 30 resistors in all, so its drop is small against
0.4%. The command does this by default for a hardened block (``macro_mw``,
default "its own run's"), so no setting was added and no own check stands
in. Run 57 repeats it at the peak row's power (``each me_core counts with
the 106.8 mW of its own run``, VDD_ME 0.032%).

Peak power
----------

The power window had been the whole 128 x 64 pair, 1,100 to 127,151 ns,
which includes about 7 us in which the stores fill before the first block is
matched. We ranked the 24 block rows of ``random3`` by signal toggles in an
RTL run, and measured the 14 busiest and the quietest with the signoff
command's power check over each row, on run 48's and run 49's databases
(``--only power``, one configuration copy a row, numbers for the window):

===============  ===============  ==============  ===========
Row              ns               toggles/ns      me_core mW
===============  ===============  ==============  ===========
pass 1, row 5    32711 to 37682   287.6           106.87
pass 2, row 5    72475 to 77446   287.1           106.85
pass 3, row 0    87387 to 92357   282.5           106.31
pass 2, row 0    47623 to 52593   283.4           106.14
pass 1, row 0    7858 to 12829    278.1           106.02
(nine more)                                       102.6 to 105.5
pass 2, row 2    57564 to 62534   208.2           97.37
whole pair       1100 to 127151   249.8           97.76
===============  ===============  ==============  ===========

The busiest row draws 1.093 times the pair's power in ``me_core`` and 1.089
times at the top (113.32 against 104.08 mW). The testbench now prints that
row's ends as ``peak_row_start_ns`` and ``peak_row_end_ns``, and both levels'
``[power]`` windows name them (b3cb5bb). The IR check over that row on the
same databases gave 0.409% on VSS and 0.379% on VDD_ME in ``me_core``, and
0.279%, 0.251% and 0.032% on VSS, VDD_AON and VDD_ME at the top. The
implementation plan's IR section scales these to 1.25 times the peak power.
The nine least active rows were not measured.

The meander loop
----------------

The RTL's loop monitor arms only when S1 waits for the previous decision,
and no bench run made it wait. ``check-meander-loop`` (470bc54) binds probes
to the RTL bench, runs all twelve bench entries, and measures for every block
the cycles from the later of block N's decision and the last cycle that
decision could have come without holding S1 back, to block N + 1's first S1
read. It also fails a run in which S1 is read in or before the decision's
cycle. The raw gap from decision to read is 15 cycles in a steady row, since
S1 waits for its own turn, and is not the loop's latency. Every run gives
8 cycles against 9. A thirteenth run delays every decision by 8 cycles, so
that S1 waits on all 381 blocks and the monitor is evaluated; it gives 7.
With the aligner held for 4 cycles at each waiting S1 (a plusarg of the
probe file, in no test list) the check fails::

    meander loop: S1 of block 1 read in cycle 796, decision in 779, S1 ready in 787: 10 cycles
    FIGURE meander_loop_cycles 10
    meander_loop FAIL: worst 10 cycles over 13 runs, 9 at most

The specification now shows why no legal input makes S1 wait: the aligner
takes at most one candidate every four cycles and nothing after it stalls,
so block N's decision is registered 16 cycles after the aligner takes its
U1, while block N + 1 can form S1 no sooner than 24 cycles after that. The
signoff command rejects a bench that reaches inside the design, so its own
bench runs print ``meander loop not measured`` and no figure. The "read
before the decision" assertion has not been seen to fail, since no input we
found can make the read come first.

The clean run (runs 56 and 57)
------------------------------

``make signoff RECORD=1 RELEASE=1`` started at 01:38 from a fresh clone of
2a540a0 in a new folder, with an empty home folder. The partition built in
5,787 s (route 36 minutes, the ECO 48 minutes in two rounds) and the top in
267 s::

    ECO 5_3_eco_before: setup -0.496 ns, hold -0.048 ns, hold with scan free -0.048 ns
    ECO round 1: 310 cells added, 324 cells new or changed, 634 nets touched, wires of 324 nets removed
    ECO 5_3_eco_round1: setup 0.074 ns, hold 0.084 ns, hold with scan free 0.084 ns
    ECO round 2: 34 cells added, 37 cells new or changed, 74 nets touched, wires of 40 nets removed
    ECO 5_3_eco_round2: setup 0.254 ns, hold 0.084 ns, hold with scan free 0.084 ns

The final stage then read +0.254 ns and +0.087 ns on the same wires. The
top's ECO touched 25 nets and ended at +0.548 ns after one round. Both
signoff runs then stopped at once::

    FAIL signoff_me_core (1 s), see build/make_signoff/signoff_me_core.log
        SIGNOFF ERROR: CI and releases compare figures with the record; write it in a run of your own

The signoff command will not write the record in a release run, since a
release compares its figures with the committed record. ``make signoff`` now
refuses ``RECORD=1`` with ``RELEASE=1`` before it builds (c302d5c). That
change touches no stage input, so the clone was fast-forwarded to c302d5c
in its folder and ``make signoff RECORD=1`` ran again from 03:21. Every
stage was up to date (``PASS build_me_core (1 s)``), and the signoff runs
and own checks ran as the script runs them, with nothing started by hand.

The second ``make signoff RECORD=1`` gave::

    PASS signoff_me_core (2132 s)
    PASS signoff_gumweed_me (3455 s)
    PASS check_flat-timing (93 s)
    PASS handoff (19 s)
    PASS check_handoff (16 s)
    me_core: SIGNOFF PASS me_core: 28 passed; not applicable: frozen, rebuilt, levels, goals, faults, record
    gumweed_me: SIGNOFF PASS gumweed_me: 30 passed; not applicable: frozen, rebuilt, faults, record

with every own check passing (xcheck, iso, pass time, meander loop, scan
flush, utilization, flat timing and the hand-off read-back). The record
check is not applicable in a recording run; the run wrote
``runs/signoff.csv``, which is committed with this record. The top's goals::

    goals die_area_um2/min 9.1041e+06 (at least 8.948e+06)
    goals die_area_um2/max 9.1041e+06 (at most 9.119e+06)

==============================  ===================  ===================
Figure                          runs 48 and 49       runs 56 and 57
==============================  ===================  ===================
``me_core`` setup, slow         +0.336 ns            +0.254 ns
``me_core`` hold, fast          +0.098 ns            +0.095 ns
top setup, slow                 +0.545 ns            +0.529 ns
top hold, fast                  +0.060 ns            +0.061 ns
flat setup / hold               +0.336 / +0.060 ns   +0.254 / +0.061 ns
flat insertion / skew, slow     2.791 / 0.419 ns     2.796 / 0.427 ns
``me_core`` power               97.8 mW (pair)       106.8 mW (peak row)
top power                       104.1 mW (pair)      113.3 mW (peak row)
IR ``me_core`` VSS / VDD_ME     0.38 / 0.35%         0.41 / 0.38%
IR top VSS / VDD_AON / VDD_ME   0.26 / 0.25 / 0.03%  0.28 / 0.25 / 0.03%
flat utilization                52.59%               52.58%
ECO time, ``me_core``           58 min               48 min
==============================  ===================  ===================

The partition's setup margin is lower than in run 48, whose second round had
repaired on 1.4255 times the nominal capacitance, so it over-repaired. The
ECO now goes on while setup is under 0.15 ns, and stopped at +0.254 ns.
The hand-off read-back::

    handoff timing: func slow setup slack 0.5367 ns against the signoff command's 0.5290 (setup_slack_func_slow_1p08V_125C_ns), difference 7.7 ps (limit 10)
    handoff timing: func fast hold slack 0.0593 ns against the signoff command's 0.0610 (hold_slack_func_fast_1p32V_m40C_ns), difference 1.7 ps (limit 10)
    handoff PASS: 7 of 7 sessions, views of build/handoff match the netlist and the signoff figures within 10 ps

What was not done or not checked
--------------------------------

- Release 1.0 was not made in this run. The release run under
  ``--release`` must follow the committed record, and it was run afterwards
  as runs 58 and 59.
- The clone of the clean run was fast-forwarded once, to c302d5c, which
  changed only ``scripts/make_signoff.sh``, and ``make signoff`` was run
  again in the same folder. A copy of the build to a fresh clone would have
  been rebuilt from synthesis, since the stage stamps hold absolute paths.
- The deterministic mirroring step and both placement fixes are not in the
  flow. DRT-0206 was not reproduced.
- ``drt::check_drc`` was not run on the trials' ECO databases; the clean
  run's routing and DRC checks passed.
- The peak-row power of the nine least active rows was not measured.

