Release 2.1
===========

Release 2.1 is release 2.0's function, clocks, targets and footprint in a
new base-layer layout of both levels, with the window path in channel A
and spare cells for a later metal-only ECO (implementation plan,
Base-layer respin). Its record run (runs 97 and 98) is in
``runs/27_release_2_1_record.rst``, with the before-and-after table of
release 2.0 against 2.1. This record holds the release run (runs 99 and
100), the ranking of the rows on the record build and a stricter antenna
check of both releases' GDS.

The release run
---------------

One ``make signoff RELEASE=1`` of commit 2a86bc0 (the record's
``runs/signoff.csv`` and documents on top of 3d7059f, with no flow, RTL or
constraint file changed), in the clean clone and build folder of runs 97
and 98, with an empty HOME (04:00 to 06:26 UTC). No stage input had
changed, so every stage was up to date, and the run judged the build of the
record run. This time the clone had the locked copy beside it, so the
signoff command's ``lock`` check ran. It took 147 minutes::

    PASS build_me_core (3 s)
    PASS build_gumweed_me (3 s)
    PASS check_spares_placed (1 s)
    PASS check_xcheck (13 s)
    PASS check_iso (504 s)
    PASS check_pass-time (2 s)
    PASS check_meander-loop (31 s)
    PASS check_scan-flush (54 s)
    PASS check_utilization (25 s)
    FAIL check_layout-targets (118 s), see build/make_signoff/check_layout-targets.log
    PASS check_spares (17 s)
    PASS signoff_me_core (3101 s)
    PASS signoff_gumweed_me (5502 s)
    PASS check_upf (3 s)
    PASS check_flat-timing (165 s)
    PASS handoff (7 s)
    PASS check_handoff (32 s)
    PASS check_footprint (1 s)
    PASS handoff_verdicts (3 s)
    me_core: SIGNOFF PASS me_core: 30 passed; not applicable: frozen, rebuilt, levels, faults
    gumweed_me: SIGNOFF PASS gumweed_me: 31 passed; not applicable: frozen, rebuilt, faults

Both levels give SIGNOFF PASS under the release bars. The ``record`` check
found 22 of 22 figures of ``me_core`` and 23 of 23 of the top equal to
``runs/signoff.csv``, and ``lock`` found 0 of 58 locked files missing or
changed. The ``goals`` check passed at both levels: ``me_core`` draws
104.83 mW (at most 105.5) with 32 cycles a block, and the top 110.40 mW (at
most 111.1) with 32 cycles a block and a die area of 9.1041 mm2.

==================================  ==================  ==================
Figure                              ``me_core`` (99)    Top (100)
==================================  ==================  ==================
setup, func, slow                   +0.213 ns           +0.284 ns
hold, fast                          +0.081 ns           +0.054 ns
                                                        (removal, shift)
static IR drop, worst rail          0.42% (VDD_ME)      0.25% (VSS)
clock slew at typical               89.9 ps             113.9 ps
DRC                                 590 rules, no       862 rules, no
                                    marker              marker
LVS                                 12 of 12            10 of 10
==================================  ==================  ==================

The signoff command notes that the kit's extra DRC rules were not run on
``me_core``, a release of over 10,000 cells, and that density was not
checked at either level. At the top its antenna check notes that the
inputs of ``me_core`` were not checked, since the abstract has no antenna
values.

The own checks gave the record run's results. Flat timing has insertion
2.729 ns and skew 0.358 ns at slow, setup +0.213 ns at slow and hold
+0.081 ns at fast. The isolation run matched 384 of 384 vectors, the pass
takes 263,616 cycles, the meander loop 8 cycles, and all ten chains (5,644
flip-flops) flushed. Flat utilization is 52.65%. The UPF names all 49
clamps, the port-terms models came within 6.1 ps of the signoff figures in
16 of 16 sessions, and the hand-off LEF has the baseline's footprint. The
spare cells passed on both levels' final databases, the top's farthest row
site being 280.1 um from a complete group.

``check-layout-targets`` failed as in the record run, on 9,660 repair
buffers against at most 9,630, while its other items passed (setup before
the ECO -0.024 ns, no window-path register outside channel A, 95.1% of
the area in it and 1 crossing net). The respin's rule for a target missed
after three well-founded attempts lets the release go on from the best
routed database, so the miss stays in ``signoff/pending``.

Release 2.1 is therefore commit 2a86bc0. Its ``runs/signoff.csv`` is the
record run's.

Rows on the record build
------------------------

``checks/rank_rows.py --measure 6`` ranked the workload's 24 block rows by
RTL toggles and measured the six busiest and the quietest with the signoff
power check on the record build (2 runs at a time at 2 threads each, 29
minutes, beside the release run):

======  ==========  ===============  ==========  ============  ==============
Rank    Row         ns               toggles/ns  ``me_core``   ``gumweed_me``
======  ==========  ===============  ==========  ============  ==============
1       pass 2, 0   47691 to 52661   206.4       104.80 mW     110.35 mW
2       pass 3, 0   87455 to 92425   205.5       104.83 mW     110.40 mW
3       pass 1, 5   32779 to 37750   199.6       101.98 mW     107.41 mW
4       pass 2, 4   67573 to 72543   199.3       101.07 mW     106.54 mW
5       pass 2, 5   72543 to 77514   199.2       101.94 mW     107.34 mW
6       pass 1, 4   27809 to 32779   197.8       100.76 mW     106.22 mW
24      pass 2, 2   57632 to 62602   149.1       92.72 mW      98.16 mW
======  ==========  ===============  ==========  ============  ==============

Pass 3 row 0 draws the most of the measured rows at both levels, so the
power windows (87,455 to 92,425 ns) are right for the record build.

Strict antenna check
--------------------

After the release run we ran the kit's antenna deck, made stricter so that
a diffusion protects a gate only from the layer that joins it, on the top's
GDS by hand (one core, 41 minutes, 4.7 GB), and later wrote it as ``make
check-antenna-strict`` (``checks/README.rst``, Strict antenna ratios). It
marks 8 gates inside ``me_core`` in release 2.1's top GDS at cumulative
ratios of 201.01 to 257.27 against the kit's 200, and 7 gates at 203.48 to
227.97 in release 2.0's (runs 83 and 84). The kit's SRAM GDS alone has no
marker. Five of release 2.1's gates probably lie on SRAM data inputs and on
a scan input, each fed by a long-wire buffer over 141 to 347 um of one
metal. The signoff command's antenna check passes these nets. The miss is
listed in ``signoff/pending``. It was found after the release run, which did
not run this check, and it is not fixed in release 2.1.

Not done
--------

- Both runs reused the build of runs 97 and 98 in the same folder and did
  not rebuild it. No second clean build of release 2.1 was compared with it
  byte for byte.
- The nets under the strict antenna markers were not traced through the
  GDS.
