Release 2.0, first layout
=========================

The first build of release 2.0's measures (implementation plan, Power
recovery): the aligner reads each reference word once a candidate (M1,
d149c0a) and the clock trees take buf_4 leaves and buf_8 above them (M2,
e39003e). It was made in a clean clone with an empty HOME, from
``make gds-me_core views-me_core`` on, and measured with the signoff
command's ``power``, ``slack`` and ``clocks`` checks alone (run 75). It is a
trial, not a record run.

Judged at the clock-tree stage
------------------------------

Before any RTL change, M2 was tried on the baseline's placed ``me_core`` in
a scratch folder: the clock-tree stage alone, with the power estimated on
placement parasitics and a uniform input activity of 10%. The clock group
fell from 23.8 to 15.1 mW with buf_4 leaves (13.9 mW with buf_2), the mean
register arrival at slow stayed at 2.29 ns, and the spread rose from 0.33 to
0.38 ns. The table is in the plan. We took buf_4, since a routed cluster
loads its leaf more than the estimate does.

Global route overflow
---------------------

With M1 and M2 the first build of d149c0a stopped at global route (run 74)::

    Metal2          435467        108095           24.82%             0 /  1 /  3
    Metal4         1065629         73643            6.91%             0 /  1 /  1
    Total          3285344        479096           14.58%             0 /  2 /  4
    [ERROR GRT-0116] Global routing finished with congestion.

The congestion report puts all four gcells at x 2318 to 2354 um, y 835 and
1087 um, vertical, on the interpolator's nets (``h_values``,
``win_pixels``) up the throat. The baseline had also needed 29 extra
iterations to clear the same area, and M2 alone (the clock-stage trial, taken
on to global route) had routed with none. M1's select adds 288 two-input
multiplexers to the aligner's row register, which sits beside the
interpolator. We made global placement routability driven (3fcd7fc), so that
the placer spreads the cells under congested gcells, and the next build
routed with no overflow.

``me_core``
-----------

The build of 3fcd7fc reached the final stage. The ECO stage needed two
rounds (setup -0.762, then -0.053 and +0.162 ns, hold +0.081 ns on its own
extraction). After that the clone took d11b041, which adds the top's scan
rule (cbf29e7) and the goals. The scan rule changes ``flow/scan_chains.tcl``,
which ``me_core``'s placement stamp hashes, but it applies to the top only,
so ``me_core``'s stages were marked up to date rather than built again. A
clean build of a later commit will show whether it gives the same database.

The signoff command's checks on ``me_core`` over pass 3 row 0::

    PASS  slack        42 of 42 items passed, 295 s
    PASS  power        3 of 3 items passed, 339 s
    PASS  clocks       10 of 10 items passed, 445 s
    figures: power_mw=104.61 period_ns=9.708 setup_slack_ns=0.16215 hold_slack_ns=0.059983

=============================  ============  ============  ========
Figure                         Baseline      Release 2.0   Change
=============================  ============  ============  ========
``power_mw``                   124.30        104.61        -19.69
SRAM macros                    57.72         47.02         -10.70
clock buffers                  23.63         14.37         -9.26
flip-flops                     26.85         26.53         -0.32
repair buffers                 10.48         10.79         +0.31
hold buffers                   0.27          0.33          +0.06
other logic                    5.34          5.56          +0.22
setup slack                    +0.053 ns     +0.162 ns
hold slack                     +0.082 ns     +0.060 ns
clock arrival at slow          2.25 ns       2.19 ns
clock skew                     0.20 ns       0.33 ns
clock slew at typical          88 ps         88 ps
=============================  ============  ============  ========

The baseline column is its ranking run over the same row, and the first
three timing rows are its record run (run 72). ``me_core`` draws 15.8% less
than the baseline, against the goal of 10% (111.87 mW). The reference banks
read 3,641 times in the row against 4,754, and the SRAM part came within
3.0% of the bench's access and idle counts (+5.5% against the accesses
alone)::

    total                                                  3641    798       45.670      47.021   1.030
    macro_access PASS: macro power 47.021 mW against 45.670 mW from the access and idle counts (+3.0%, 5% at most; +5.5% against the accesses alone)

The rows of release 2.0 were not ranked again, so pass 3 row 0 is the
baseline's busiest row, not yet release 2.0's own.

The top
-------

The top was built from ``me_core``'s new views with the scan rule, and its
ECO stage failed (run 76)::

    ECO 5_3_eco_before: setup -0.407 ns, hold 0.059 ns
    ECO 5_3_eco_round1: setup -0.266 ns, hold 0.080 ns
    ECO 5_3_eco_round2: setup -0.266 ns, hold 0.080 ns
    [ERROR RSZ-0074] Failed to build tree from global routes for pin 'fanout368/X' and net 'net294'

The worst path is func mode's ``scan_out[0]``: ``me_core``'s Liberty view
gives it 6.13 ns from the partition's clock pin (5.57 ns in the baseline),
because the placer left the end of scan chain 0 farther from its pin, and the
clamp and output buffer then miss the port's budget by 0.266 ns. The ECO's
rounds cannot move a cell inside the partition. The third round's
``repair_design`` then failed to rebuild a net's tree from the global routes.
Neither the top's power nor its own checks were measured.

The cause lies in the partition's budgets. ``me_core``'s SDC gives every
output 2.0 ns outside the partition, which the plan derives for an output
that a clamp passes to an always-on register. ``scan_out[0:7]`` instead pass
the clamp and an output buffer (about 0.4 ns) to chip ports whose budget is
4.9 ns outside the block, so these eight outputs need about 5.3 ns outside
``me_core``, and ``scan_in[0:7]`` (4.4 ns at the top, plus the input buffer)
about 4.7 ns. The baseline met the top's budget by 0.3 ns only because its
chain ends lay nearer their pins. The fix is a budget of their own for the
scan pins in ``me_core``'s functional SDC and configuration, which needs a
new build of ``me_core``.

Not run
-------

The full signoff command on either level, our own checks, the ranking of
release 2.0's rows, the hand-off views and the footprint comparison.

With the scan pins' budgets
---------------------------

A build of ``me_core`` from de9d34e in the same clone (run 77) took the new
budgets. Global route had no overflow, and the partition's own timing now
sees the scan path: before the ECO stage ``scan_out[0]`` missed its 5.3 ns
budget by 0.124 ns (setup -0.744 ns overall, on the usual window-path
paths), and after the first round one endpoint was left at -0.134 ns,
``win_fx[1]`` in the aligner to ``h_values[138]`` in the interpolator::

    ECO 5_3_eco_before: setup -0.744 ns, hold -0.044 ns, hold with scan free -0.044 ns
    ECO 5_3_eco_round1: setup -0.134 ns, hold 0.085 ns, hold with scan free 0.085 ns

The run was stopped in the second round, so neither its final ``me_core``
nor the top with the cut clock leaves (fd2ee75) was built or measured.
