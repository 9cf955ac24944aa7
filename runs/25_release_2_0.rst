Release 2.0
===========

Release 2.0 is release 1.2's function, clocks, targets and footprint in a
new layout of both levels that draws 16% less power than the baseline
(implementation plan, Power recovery). Its record run (runs 83 and 84) is in
``runs/24_release_2_0_record.rst``, with the fixes that led to it, the
ranking of its rows and the before-and-after tables of both levels. This
record holds the release run (runs 85 and 86).

The release run
---------------

One ``make signoff RELEASE=1`` of commit 6173780 (the record's
``runs/signoff.csv`` on top of ed9271b), in the clean clone and build folder
of runs 81 to 84, with an empty HOME. No stage input had changed, so every
stage was up to date, and the run judged the build of the record run. It
took 111 minutes::

    PASS build_me_core (2 s)
    PASS build_gumweed_me (3 s)
    PASS check_xcheck (10 s)
    PASS check_iso (323 s)
    PASS check_pass-time (2 s)
    PASS check_meander-loop (27 s)
    PASS check_scan-flush (36 s)
    PASS check_utilization (20 s)
    PASS signoff_me_core (2352 s)
    PASS signoff_gumweed_me (4182 s)
    PASS check_upf (2 s)
    PASS check_flat-timing (114 s)
    PASS handoff (3 s)
    PASS check_handoff (25 s)
    PASS check_footprint (0 s)
    PASS handoff_verdicts (3 s)
    me_core: SIGNOFF PASS me_core: 29 passed; not applicable: lock, frozen, rebuilt, levels, faults
    gumweed_me: SIGNOFF PASS gumweed_me: 30 passed; not applicable: lock, frozen, rebuilt, faults

Both levels give SIGNOFF PASS under the release bars, with the ``record``
check (22 of 22 figures of ``me_core`` and 23 of 23 of the top within 2% of
``runs/signoff.csv``) and the ``goals`` check (``me_core``: ``power_mw``
104.42 mW, at most 111.87, and 32 cycles a block; the top: 110.00 mW, at
most 117.85, 32 cycles a block and the die area). The figures equal the
record run's: ``me_core`` setup +0.239 ns, hold +0.074 ns, clock slew 84.2 ps
at typical, IR drop 0.39%; the top setup +0.256 ns, hold +0.080 ns, clock
slew 105.43 ps, IR drop 0.26%. ``me_core``'s DRC ran 590 KLayout rules and
the top's 862 with no marker; the signoff command notes that the kit's
extra rules were not run on ``me_core`` (over 10,000 cells) and that
density was not checked at either level. The own checks gave the record
run's results: flat insertion 2.837 ns and skew 0.372 ns at slow, flat hold
+0.074 ns at fast, iso 384 of 384 vectors, pass time 263,616 cycles, meander
loop 8 cycles, 5,644 flip-flops flushed, utilization 52.36%, all 49 clamps
in the UPF, the port-terms models within 10 ps in 16 of 16 sessions, and the
footprint of the baseline's hand-off LEF. Release 2.0 is therefore commit
6173780.

The signoff command's ``lock`` check found no locked copy beside the clone
and was not applicable. ``signoff lock`` in the project's own checkout, at a
commit whose locked files equal 6173780's, passed with 0 of 58 locked files
missing or changed.

Not done
--------

- Both runs reused the build of runs 81 and 82 in the same folder and did
  not rebuild it. No second clean build of release 2.0 was compared with it
  byte for byte.
- The reference reads per candidate (26.06, at most 27) were counted after
  the release commit, by the check that 015d17d extends, on the ranking
  database of the same build (``runs/24_release_2_0_record.rst``).
