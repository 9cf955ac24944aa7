Power baseline
==============

Release 2.0 must draw at least 10% less than the baseline at each level.
The baseline is release 1.2's function folded into the sources (0ebb7db)
with the SRAM wrappers that count every access once (af85fd6), built by
release 1.2's flow and floorplan from a clean clone of af85fd6 with an empty
HOME: one ``make signoff RECORD=1``, runs 72 (``me_core``) and 73 (the top).
It is not release 1.2's layout, whose top is an ECO on release 1.1's routed
top (implementation plan, Power recovery).

The wrappers
------------

The kit's SRAM Liberty gives the energy of a read under ``B_MEN & !B_WEN &
B_REN`` and of a write under ``A_MEN & A_WEN & !A_REN``, and the power check
evaluates the condition from each pin's own probability. Release 1.2 drove
``MEN`` and ``REN`` (or ``WEN``) from one enable, so a port that was active
in a fraction d of the cycles was counted at d squared. On release 1.2's
``me_core`` over its window (run 68), ``make check-macro-access`` gave::

    macro_access FAIL: macro power 41.060 mW against 53.290 mW from the access counts (-23.0%, 5% at most)

The reference banks came out at 0.83 to 0.87 of their access energy, the
current banks at 0.18 and the vector banks below 0.1. The wrappers now hold
``REN`` and ``WEN`` at 1 on their own ports and give each access to
``MEN`` alone. The kit's model reads an access as ``(WEN | REN) & MEN``, so
the macros see the same accesses, and the bench passed 16 of 16.

Ranking the rows
----------------

``make power-rank-rows`` ranked the 24 block rows of ``random3`` by signal
toggles on the RTL and measured the six busiest and the quietest with the
signoff command's power check on the baseline's final databases (a
configuration copy a row, ``--only power``). A row runs from the last vector
of the row before it to its own last vector, and pass 1 row 0 ends at its
last vector with the length of row 1.

======  ==========  ===============  ==========  ============  ==============
Rank    Row         ns               toggles/ns  ``me_core``   ``gumweed_me``
======  ==========  ===============  ==========  ============  ==============
1       pass 2, 0   47691 to 52661   199.3       124.22 mW     130.86 mW
2       pass 3, 0   87455 to 92425   198.7       124.30 mW     130.95 mW
3       pass 1, 5   32779 to 37750   193.0       121.79 mW     128.30 mW
4       pass 2, 4   67573 to 72543   192.6       120.65 mW     127.20 mW
5       pass 2, 5   72543 to 77514   191.9       121.74 mW     128.24 mW
6       pass 1, 4   27809 to 32779   191.1       120.27 mW     126.82 mW
24      pass 2, 2   57632 to 62602   142.8       111.96 mW     118.49 mW
======  ==========  ===============  ==========  ============  ==============

With every access counted, pass 3 row 0 is the busiest at both levels, 0.08 mW above pass 2 row 0, and 2.5 mW
above the bench's printed window (pass 1 row 5), which release 1.1's
ranking had chosen. Both levels' ``[power]`` windows are now 87455 to
92425 ns, in numbers, since the locked bench prints only its own row.

The baseline's power
--------------------

Over pass 3 row 0 (4,970 ns), from the signoff command's power check:

============================  ============  ==============
Figure                        ``me_core``   ``gumweed_me``
============================  ============  ==============
``power_mw``                  124.30        130.95
``macro_power_mw``            57.72         124.30 (me_core)
``clock_power_mw``            23.63         3.44
``sequential_power_mw``       26.85         3.03
``combinational_power_mw``    16.10         0.19
``internal_power_mw``         103.23        4.95
``switching_power_mw``        21.05         1.70
``leakage_power_mw``          0.02          0.00
============================  ============  ==============

``make power-breakdown`` summed the instances of each run to its figure
within 0.001%. By cell group in ``me_core``:

======================  =======  ==========  =====
Group                   Cells    Power (mW)  Share
======================  =======  ==========  =====
SRAM macros             16       57.72       46.4%
clock buffers           1,174    23.63       19.0%
flip-flops              4,918    26.85       21.6%
repair buffers          9,463    10.48       8.4%
hold buffers            498      0.27        0.2%
other logic             23,642   5.34        4.3%
tie, fill, diodes       1.03 M   0.00        0.0%
======================  =======  ==========  =====

By unit, with the cells that synthesis and the flow named given to the unit
of the cells they drive: the reference store 60.36 mW (48.6%, its ten SRAMs
and the capture registers), the aligner 16.65, the SAD array 12.47, the
interpolator 11.00, the current store 9.39, the three stream inputs 8.12,
the block sequencer 1.87, the compare-select 1.72, the vector store 1.37, the
candidate generator 0.69 and the vector output 0.66 mW. At the top,
``me_core`` is 124.30 of 130.95 mW, and the always-on logic draws 6.65 mW, of
which 3.44 mW is its clock tree and 3.03 mW its flip-flops.

The SRAM part against the bench's access counts over the same row::

    instance                                              reads writes  expected mW  signoff mW   ratio
    u_window_path.u_ref_store.g_bank[0].u_sram.u_macro      437     51        4.849       5.011   1.033
    u_window_path.u_cur_store.g_bank[0].u_sram.u_macro       65     64        1.390       1.532   1.102
    u_vec_store.u_band.u_macro                               48     16        0.484       0.569   1.177
    total                                                  4754    798       55.371      57.719   1.042
    macro_access PASS: macro power 57.719 mW against 55.371 mW from the access counts (+4.2%, 5% at most)

The 4.2% is what the counts leave out: the energy of idle cycles (0.53 pJ
on a write port, 0.36 pJ on a read port), the address and data pins' own
energy in an access, and leakage. It weighs most on the rarely used vector
banks.

The goals
---------

Each level's configuration now holds release 2.0's goals over its busiest
row: ``power_mw`` at most 111.87 mW in ``me_core`` and 117.85 mW at the top
(90% of 124.30 and 130.95 mW), and ``bench_block_cycles`` at most 32. The
full-size pass must stay within 263,616 cycles (``make check-pass-time``).

The record run
--------------

The clean clone's ``make signoff RECORD=1`` took 230 minutes, 117 of them
building ``me_core``. Its summary::

    PASS build_me_core (7009 s)
    PASS build_gumweed_me (324 s)
    PASS check_xcheck (19 s)
    FAIL check_iso (15 s), see build/make_signoff/check_iso.log
    PASS check_pass-time (35 s)
    PASS check_meander-loop (54 s)
    PASS check_scan-flush (54 s)
    PASS check_utilization (19 s)
    PASS signoff_me_core (2426 s)
    FAIL signoff_gumweed_me (4211 s), see build/make_signoff/signoff_gumweed_me.log
    PASS check_upf (2 s)
    PASS check_flat-timing (107 s)
    PASS handoff (23 s)
    PASS check_handoff (22 s)
    me_core: SIGNOFF PASS me_core: 27 passed
    gumweed_me: SIGNOFF FAIL gumweed_me (not signed off): 28 passed; failed: clocks

``me_core`` (run 72) passed every check with setup +0.053 ns and hold
+0.082 ns, 0.42% IR drop, mutants 96.7% and 90%, and coverage 99.5% of
lines and branches. The top (run 73) failed one item of the clock check::

    fail slew/func/typ_1p20V_25C: 150.39 ps (at most 150), u_vec_stage.buffer_q[51]$_DFFE_PN0N_/CLK; 1 of 791 pins over

Its other figures were setup +0.278 ns, hold +0.052 ns, 0.28% IR drop, no
DRC marker with the extra rules, mutants 93.3% and 95%, and coverage 99.6%
and 99.2%. Flat timing passed in every mode at both corners (setup
+0.053 ns, hold +0.052 ns, insertion 2.772 ns, skew 0.397 ns), and the
flat utilization was 52.62%.

``make check-iso`` failed from reset on::

    iso: off since reset: an output is unknown: ... scan_out x000000000 ... at 533000 ps

The hclk chain (``scan_out[9]``) ended on ``u_cfg.held_q[30]``, which has
no reset by design, so the port showed its unknown value in functional mode.
Release 1.1's and 1.2's chains had ended on a reset flip-flop by chance.
The stitching at the top now moves the last flip-flop with a reset to the
end of each chain (cbf29e7), and on the baseline's floorplan the hclk chain
then ends on ``u_regs.irq_status_q[1]``. Neither miss bears on the power
figures. Both are for release 2.0's layout to clear, and the committed
record (``runs/signoff.csv``) now holds this run's figures.
