Clean-checkout sign-off runs
============================

``make signoff RECORD=1`` was run twice from a fresh clone of the
repository, with an empty home folder and the build folder inside the
clone, at eight threads. Each clone held only committed files.

First run (runs 35 and 36)
--------------------------

The clone was made at ``93bd951``. During its build it was fast-forwarded to
``7f794e4``, before any signoff step began. The commits in between change the
pending list, the flat-timing check and two assertions of the SAD array and
the compare-select, and no build stage reads any of them, so both layouts
come from the RTL and flow of ``93bd951``. Synthesis of the newer RTL differs
by 53 cells (the assertions' enable logic is swept differently), so this is
not the build that a clone of ``7f794e4`` would give.

The partition built in 55 minutes and the top in 7. The partition's signoff
run took 34 minutes at three jobs, its DRC decks 20 of them without the
kit's extra rules. Everything passed except DRC::

    PASS  lvs          12 of 12 items passed
    PASS  slack        42 of 42 items passed
    PASS  electrical   19 of 19 items passed
    PASS  gatesim      22 of 22 items passed
    FAIL  drc          3 of 5 items passed
          fail rule/TV1.a: 5829 of '5.21. TV1.a : Min. and max. TopVia1 width: 0.42 µm'
          fail rule/TV1.b: 1108 of '5.21. TV1.b : Min. TopVia1 space: 0.42 µm'
    figures: power_mw=97.478 setup_slack_ns=0.19856 hold_slack_ns=0.06095
    SIGNOFF FAIL me_core (not signed off): 27 passed; failed: drc

The markers were cuts of 0.42 by 1.26 um, on every Metal5 strap under every
TopMetal1 strap. The rails' via stacks and the Metal5 straps lie in separate
pdngen grids, and since record 11 each strap is centred on a rail of its own
net. So each rail's stack put a two-cut TopVia1 array inside the strap's own
4 x 30 array, with its cuts off the strap array's grid, and the cuts merged.
The final stage now removes every TopVia1 array that lies inside a larger
one of the same net (``flow/grid_vias.tcl``). That took out 2,946 arrays in
the partition and 240 at the top. The rail still reaches the strap on
Metal5. On the first run's database with those arrays removed, the kit's
TopVia1 rules found nothing (a 26-minute run of its deck on that table
alone).

Our own checks ran beside the signoff runs. Four-state reset, isolation,
pass time and the scan flush passed, and utilization failed at 54.66% as
before. Flat timing failed at once, because it reads both signoff runs'
parasitics and ran before they existed. ``make signoff`` now runs it last.

The top's signoff run passed slack, electrical, crossings and routing, and
its LVS stopped on the partition's failed DRC (``nothing shows that this
macro is clean``). It was stopped 25 minutes in, during the kit's extra DRC
rules, which run on the top since it has fewer than 10,000 cells. Three of
them at a time held 30 GB, and the second clean run needed the memory.

Random starts at the top
------------------------

The top's gate-level runs, which the first clean run had not reached, were
run on the working build. Every run failed from two of the three random
starts, first on the SAD array's assertion and, once the assertions were
held off during reset, with ``vec_valid while no pair runs``. A traced rerun
of the signoff command's own build showed the cause::

    0         pwr_me_good 0, pwr_me_iso 1, u_core rst_n 0, u_core vec_valid 1
    879259    pwr_me_good 1
    971194    pwr_me_iso 0
    995070    u_core vec_valid 0
    1014486   top vec_valid 1

ME's reset was low from time zero, so its registers, which take an
asynchronous reset only on an edge in simulation, kept their random start
values until ME's first clock edge. That edge came with the opening of the
clamps, so the vector stage took one random ``vec_valid``. The clamps now
open two edges after ME's clock starts, through a second preset
synchronizer, and the ME reset still ends 16 edges after the clock starts.
On the rebuilt top all 24 gate-level items passed, and crossings passed
with the status crossing renamed to the new synchronizer.

Second run (runs 39 and 40)
---------------------------

The clone was made at ``7f51e0d`` and fast-forwarded during its build to
``2787082``, whose only change is the crossing's name in
``signoff/gumweed_me.toml``.

The partition built in 66 minutes and the top in 5, with a DRC run of the working build's top
run beside them. The partition's signoff run took 31 minutes and passed::

    PASS  drc          3 of 3 items passed
    PASS  lvs          12 of 12 items passed
    PASS  gatesim      24 of 24 items passed
    PASS  mutants      2 of 2 items passed
    figures: power_mw=97.307 setup_slack_ns=0.20369 hold_slack_ns=0.06043
    SIGNOFF PASS me_core: 28 passed; not applicable: frozen, rebuilt, levels, goals, faults, record

``record`` was not applicable because the run wrote ``runs/signoff.csv``,
which is committed from it. The top's run took 57 minutes, most of it in
the kit's extra DRC rules, and passed::

    PASS  lvs          10 of 10 items passed
    PASS  gatesim      24 of 24 items passed
    PASS  drc          3 of 3 items passed
    PASS  levels       1 of 1 items passed
    figures: power_mw=103.59 setup_slack_ns=0.49044 hold_slack_ns=0.080317
    SIGNOFF PASS gumweed_me: 30 passed; not applicable: frozen, rebuilt, faults, record

Flat timing, the script's last step, then read both signoff runs' netlists
and parasitics::

    flat_timing PASS: func slow: setup WNS 0.204 TNS 0.000, hold WNS 0.138 TNS 0.000 ns;
      clk_core insertion 2.695 ns (limit 3.0), skew 0.344 ns (limit 0.6) over 5494 sinks
    flat_timing PASS: func fast: setup WNS 2.971 TNS 0.000, hold WNS 0.060 TNS 0.000 ns;
      clk_core insertion 1.183 ns (limit 3.0), skew 0.176 ns (limit 0.6) over 5494 sinks

and passed in ``me_off`` and ``shift`` too. Four-state reset, isolation,
pass time and the scan flush passed, and utilization failed at 54.66%. The
whole ``make signoff`` took 161 minutes, and its only failing step was
utilization.

The partition's build in this clone was not the same as the working build
of the same flow and RTL at the same thread count (setup +0.204 against
+0.091 ns in the flow's report), so runs do not repeat exactly here.

=====================================  ===============  ===============
Figure                                 Run 35           Run 39
=====================================  ===============  ===============
``me_core`` verdict                    FAIL (drc)       PASS
TV1.a / TV1.b markers                  5,829 / 1,108    0 / 0
``me_core`` setup / hold (ns)          +0.199 / +0.061  +0.204 / +0.060
Top gatesim (random starts)            not reached      24 of 24
Flat skew, slow (ns)                   not run          0.344
Flat utilization                       54.66%           54.66%
=====================================  ===============  ===============
