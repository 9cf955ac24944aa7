Release 1.2 record run
======================

Release 1.2 is release 1.1's top with the end-of-pass interrupt, built as an
ECO (``doc/eco_pass_done.rst``), and release 1.1's ``me_core``. Its record
run is one ``make signoff RECORD=1`` of commit cf9b82f (runs 66 and 67). It
gives SIGNOFF PASS for ``me_core`` and SIGNOFF FAIL for the ECO's top, with
two misses: ``gatesim`` on the synthesized netlist from one random start,
and two Nwell notch markers in the DRC. Every own check passes. Release 1.2
is therefore not signed off, and no release run followed.

How it was run
--------------

A clean clone of main (98825a7, release 1.1's flow) was built in its own
folder with an empty HOME, both levels from RTL to GDS, in 75 minutes. The
clone was then moved to cf9b82f, whose changes to release 1.1's stage inputs
are none (the RTL, flow scripts and constraints are frozen, and the ECO's
rules are new), and ``make signoff RECORD=1`` ran there. Every base stage
was up to date (3 s each). The ECO's stages took 238 s, and the whole run
131 minutes, with the partition's signoff run beside the ECO's build.

The summary that ``scripts/make_signoff.sh`` printed::

    PASS build_me_core (3 s)
    PASS build_gumweed_me (3 s)
    PASS build_eco (238 s)
    PASS check_xcheck (19 s)
    PASS check_iso (449 s)
    PASS check_pass-time (32 s)
    PASS check_meander-loop (56 s)
    PASS check_scan-flush (47 s)
    PASS check_utilization (23 s)
    PASS signoff_me_core (2871 s)
    FAIL signoff_gumweed_me_eco (4799 s), see build/make_signoff/signoff_gumweed_me_eco.log
    PASS check_upf (3 s)
    PASS check_flat-timing (120 s)
    PASS handoff (26 s)
    PASS check_handoff (21 s)
    PASS handoff_verdicts (3 s)
    me_core: SIGNOFF PASS me_core: 28 passed; not applicable: frozen, rebuilt, levels, goals, faults, record
    gumweed_me_eco: SIGNOFF FAIL gumweed_me_eco (not signed off): 29 passed; failed: gatesim, drc; not applicable: rebuilt, faults, record

The ECO
-------

The ECO stage found the changed registers by a Yosys proof of each
register input of the two synthesized netlists: the 9 new flip-flops, and
``u_regs.irq_q`` and ``u_regs.hrdata_q[4]``, whose D inputs changed. It
copied 101 cone gates, reused 4 nets proven equal, and swept 18 gates of
the old cones. Against release 1.1's top (runs 60, 61 and 65), as the
``frozen`` check and the signoff figures give them:

==============================  ===================  =====================  ======
Figure                          release 1.1          release 1.2 (run 67)   Goal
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
==============================  ===================  =====================  ======

The 115 added cells are the 101 gates, the 9 flip-flops (5 of them scan
flip-flops on chains 8 and 9), 3 clock leaf buffers where a leaf net was at
its fanout limit of 8, and 2 buffers on ``haddr[2]`` and ``haddr[4]``,
which may not drive new gates straight from the port. The 18 swept gates
are the ``except`` list of the ``[frozen]`` table, exactly as the check
printed them. 423 fill cells under new cells were replaced by one-site fill.
``me_core``'s figures are those of release 1.1 (setup +0.191 ns, hold
+0.082 ns, 106.8 mW).

The misses
----------

``gatesim``, 12 of 24 items: every run on the synthesized netlist failed
from signoff's second random start with::

    %Error: me_win_align.sv:305: Assertion failed in gumweed_me_tb.dut.u_u_core.u_window_path.u_win_align: me_win_align: candidate 7 follows 3

at 995 ns, while the runs on the final netlists passed. The assertion, in
``me_core``'s RTL, checks the candidate order at each accept and is not
gated by the reset. From a random start the first ME clock edge comes
while ME's reset is low, and an asynchronous reset in the simulator acts
only at that edge, so the assertion reads the random start values. The
interface specification's power-up sequence clocks ME in reset on purpose.
The patched top's netlist changes the simulator's random draws. We ran the
built benches by hand with 40 random seeds each: the ECO's synthesized top
failed at seeds 2 and 31, and release 1.1's at seed 4, with the same
assertion. So the weakness is release 1.1's, and the ECO only brought it
into signoff's three starts. The fix is the assertion qualified by
``rst_n``, which changes no logic, but ``me_core``'s RTL is frozen for this
ECO. It stays open in ``signoff/pending``.

``drc``, ``NW.b`` (Nwell space or notch, 0.62 um), 2 markers at (1890.72,
2348.59) and (2079.39, 2356.15) in the AON strip. Both lie in the middle of
a two-site gap that a swept gate left in its row, between two cells whose
Nwells then form a notch. The ECO put fill back under its new cells but did
not fill the holes of swept gates. A scan of the rows found 17 such gaps in
the ECO's database and none in release 1.1's. After the run, the ECO stage
fills every empty site with one- and two-site fill and fails if a gap is
left. The rebuilt database had 37 new fill cells and no gap, and signoff's
``frozen``, ``placement``, ``routing``, ``structure``, ``equiv``,
``antenna``, ``grid``, ``slack``, ``electrical``, ``clocks`` and
``parasitics`` passed on it with the same figures. We also ran the kit's
deck with only its Nwell tables (``tables=nwell nbulay``, as the signoff
command's ``wells`` pass runs it) with KLayout on both GDS files, 16
minutes each: run 67's GDS gives the two ``NW.b`` markers and the rebuilt
one none. The signoff command's DRC has not run on the rebuilt top, so the
row stays in ``signoff/pending`` until a run shows it clean.

Not done
--------

- No ``make signoff RELEASE=1`` ran, since the record run did not pass.
- The record run reused a build made from release 1.1's commit in the same
  folder. Its base stages equal release 1.1's, byte for byte (runs 60 to
  63), but the run did not rebuild them.
