Gumweed-ME design review
========================

The plan was reviewed before design work, and again later, by reviewers who
had only the requirements and the plan. Each finding below comes with the
case that fails, and each is covered by a bench run, an assertion or a flow
run. Bench runs are named by their plusargs (``test=NAME``).

=====  ====================================================  ========  ==============================================  ==================================
#      Failing case                                          Severity  Fix                                             Covered by
=====  ====================================================  ========  ==============================================  ==================================
R1     The clamps closed only through the ``pwr_me_iso``     high      A high ``pwr_me_iso`` or a low ``pwr_me_good``  ``test=power`` (clock stopped,
       synchronizer, late and never with ``clk_core``                  presets the clamp synchronizer, so the clamps   ``pwr_me_good`` falling first);
       stopped, so unknown ME outputs reached AON registers            close at once. They open only through it.       ``make check-iso``
       when the clock restarted.
R2     Edge candidates read unwritten or aliased words,      high      Out-of-field sources give the zero vector and   ``test=still``, ``test=edges``
       and the 9 x 9 clamp lost the zero vector in the                 read nothing. The clamp keeps the integer
       last column and row.                                            footprint inside the picture and the aligner
                                                                       repeats the last pixel or line.
R3     A source sending reference and current lines in       high      The streams are independent by contract, and    ``test=stalls``
       step deadlocked at block (0,0).                                 the interface states each stream's window.
R4     A 540-line picture deadlocked unless padded, and an   medium    Height is given in lines, missing lines read    ``test=height60``,
       extra or missing word shifted every later pass.                 as the last line, and word counts are checked   ``test=framing``
                                                                       against ``*_last`` with an error bit and
                                                                       ``irq``.
R5     With ``hresetn`` released through a synchronizer,     medium    The ``hclk`` domain uses ``hresetn`` directly.  ``test=resets``, ``test=ahb``
       a write in the first cycle after reset was lost.
R6     With slot = line mod 40, every pass start waited      medium    Store pointers run on across passes, and        ``test=workload`` figures and
       for a 3,840-word refill and the block figure read               ``block_cycles`` is the steady interval within  ``make check-pass-time``
       at least 3,840.                                                 a row, with the overheads reported apart.
R7     Shadows loaded at every pass, so a write during       medium    Shadows load once per pair from a held copy     ``test=config``
       pass 1 changed passes 2 and 3 and could tear a                  moved by a request and acknowledge handshake.
       field.
R8     Vectors left in meander order but came back in        low       The interface states both orders and the        every bench run (frame-store model)
       raster order, so pass 2 saw odd rows mirrored.                  frame-store writer reverses odd rows.
R9     AON registers near the root faced ME registers at     high      AON sinks are balanced to the partition's       ``make check-flat-timing`` (runs 33
       about 3.0 ns, 2.2 ns of skew against 0.6.                       latency, and skew spans the boundary.           and 34: 0.328 ns at slow)
R10    ``me_core`` had no port budgets, so its sign-off      medium    The partition's configuration states them for   ``signoff run --early`` on
       would fail on every timed port.                                 ``func`` and ``shift``.                         ``me_core`` in CI
R11    Locked cell counts let 81,000 cells pass.             medium    The locks hold 36,000 and 4,000, and size is    first-synthesis count,
                                                                       bound by the 53% utilization check.             ``make check-utilization`` (open)
R12    At 8 lanes a block takes 64 cycles plus changes.      low       None to the goal. 16 lanes is the width.        first synthesis
R13    With five macros per row centred, no gap lies at      low       The clock pin sits above the widest gap         ``flow/me_core/clock_trunk.tcl``,
       the die centre for the planned trunk.                           between the second and third macros.            runs 27 and 31
R14    At the end of pass 3 the rings accept up to 24        high      Every input ``*_ready`` stays low from the      ``test=config``, ``test=power``
       lines of the next pair, stored under the old                    stream's third ``*_last`` until the next pair
       ``WB``, and lost if ME is switched off.                         starts. ``pwr_me_idle`` rises only while they
                                                                       are low.
R15    ``hresetn`` alone during the configuration copy       medium    The held copy is not reset by ``hresetn`` and   ``test=resets`` (``hresetn`` at each
       could give the core a mixture of old and cleared                changes only when no request is in flight.      cycle of the crossing)
       bits.
R16    At ``WB`` = 120, a read of word 240 aliases word 7    medium    No read is issued for a word index of ``2 WB``  ``test=wide``; SRAM collision
       of the next slot, which may be written in that                  or more. The aligner repeats the last pixel.    assertion
       cycle.
=====  ====================================================  ========  ==============================================  ==================================

End-of-pass interrupt
---------------------

The request for ``PASS_DONE`` was reviewed before it was filed, by one
reviewer who had no part in it and had the requirements, the interface
specification, the specification and the top's RTL. Four findings shaped the
request.

=====  ====================================================  ========  ==============================================  ==================================
#      Failing case                                          Severity  Fix                                             Covered by
=====  ====================================================  ========  ==============================================  ==================================
E1     A ``[frozen]`` table that keeps only ports, pins and  high      The table keeps ``placement`` too, and          ECO configuration, ``frozen``
       outline sees no change, so every ``except`` pattern             ``except`` names exactly the changes that the   and the ``cells_added`` goal
       matches nothing and fails, and no start cell's                  check prints for the patch. A goal of at least  (at least 9)
       movement is judged.                                             9 added cells fails a run that changed nothing.
E2     With ``PASS_DONE`` set on any accepted ``vec_last``,  high      ``PASS_DONE`` is set only when the sequencer    ``test=power``
       the held last vector of a pair that the clamps                  ends a pass of a running pair, qualified by
       abandoned sets it just before the next pair starts,             ``run_q`` and the synchronized close.
       after software's clear.
E3     A bench run for each case breaks the signoff          medium    The cases go inside the existing runs           ``signoff run --only design,bench``
       command's limit of twelve bench runs, which the                 (``test=resets``, ``test=power``,               on the ECO configuration, in CI
       bench already uses.                                             ``test=ahb``, ``test=stalls``).
E4     The ECO's own checks left out the full-size pass      medium    ``make signoff`` runs every own check of        ``make check-pass-time`` on the
       time, so the throughput target went unmeasured in               release 1.1 on the ECO's top and source.        ECO's source in ``make signoff``
       release 1.2.
=====  ====================================================  ========  ==============================================  ==================================

The change's plan and the interface text were then given, with the
requirements and the specification only, to a reviewer who had no part in
the change. Its findings and their fixes:

=====  ====================================================  ========  ==============================================  ==================================
#      Failing case                                          Severity  Fix                                             Covered by
=====  ====================================================  ========  ==============================================  ==================================
E5     A pass end waiting behind a busy handshake when       medium    The interface gives the outcome for each state  ``test=resets``
       ``hresetn`` comes can be sent after the reset,                  of the crossing: a raised flag is lost, a
       while the text said it was lost. The text also                  waiting pass end is sent or lost depending on
       drew an exact line at the first ``hclk`` cycle                  how far the handshake had got, and near the
       after the reset, which no logic behind a                        first ``hclk`` edge after the reset it may go
       synchronizer can keep.                                          either way.
E6     The clamps close 50 ps before an edge and the         low       The second edge after the close may go either   ``test=power``
       sequencer's synchronizer resolves late, so a pass               way; the first counts and the third does not.
       end at the second edge still counts, against the
       text.
E7     In a one-block picture the merged ``PASS_DONE`` of    low       The order of ``DONE`` and pass 3's              ``test=stalls``
       passes 2 and 3 comes after ``DONE``, and the text               ``PASS_DONE`` is free, and the interface gives
       gave no order.                                                  the worst lag.
E8     Once set, ``PASS_DONE`` reads 1 and ``irq`` stays     medium    The bench clears bit 4 after each setting       ``test=stalls``, every run's pass
       high, so a bench that does not clear it cannot                  before the next can come, and counts            end check
       tell one setting from two.                                      settings.
E9     Neither reset was planned against a waiting pass      low       ``test=resets`` puts ``hresetn`` at 17 offsets  ``test=resets``; both resets
       end, nor both resets together.                                  and ``rst_core_n`` at 22 around a pass end,     together only as in release 1.1
                                                                       and each reset on a waiting pass end. Both      (open, README)
                                                                       resets together run during pairs, not aimed
                                                                       at a pass end's crossing.
E10    Cones compared by structure on the routed database    medium    Changed registers are found by comparing the    ECO stage log; ``equiv`` on the
       flag nearly every register (scan flip-flops, hold               two synthesized netlists, and ``equiv``         ECO configuration
       buffers), so the patch would grow past its bound.               confirms that no other register changed.
E11    The new flip-flops' clock, reset and ``scan_en``      low       The plan derives 400 from its parts, and says   ECO configuration, ``goals``
       nets were missing from the ``nets_rerouted``                    how displaced fill is listed.
       derivation, and fill was not accounted for.
E12    The ``hclk`` chain can break at three links, not      low       Corrected in the plan.                          ``make check-scan-flush`` on the
       two.                                                                                                            ECO's netlist
E13    No constraint was named for the new crossings, and    low       The SDC bounds every path between the clocks    ``crossings`` on the ECO
       CI ran no early check of the ECO's top.                         by clock, and CI runs ``signoff run --early``   configuration; CI
                                                                       on the ECO's synthesized top.
=====  ====================================================  ========  ==============================================  ==================================

Two more faults were found by the signoff command in the ECO's record run
(runs 66 and 67), after the reviews:

=====  ====================================================  ========  ==============================================  ==================================
#      Failing case                                          Severity  Fix                                             Covered by
=====  ====================================================  ========  ==============================================  ==================================
E14    From a random start, ``me_win_align``'s assertion on  medium    The patch gates the assertion by ``rst_n``.     ``gatesim`` on the ECO
       the candidate order fires at the first ME clock                 While ``rst_n`` is low, ``cand_ready`` is       configuration (runs 69, 71); the
       edge. ``me_rst_n`` can start low, so that the                   cleared and nothing is accepted, so the         logic proof, now
       simulator sees no falling edge and applies the                  assertion loses no case that the logic can      ``flow/functional_eco``, in CI
       clear only at that edge, while the assertion reads              reach. Synthesis drops the assertion, and
       the random values from before it. Signoff's second              Yosys proves each module of the changed file
       random start on the synthesized ECO top hit it;                 equal to release 1.1's, assertions aside, so
       release 1.1's synthesized top hits it at 1 of 40                ``me_core``'s database, GDS and views stay
       starts tried by hand.                                           release 1.1's. ``make signoff`` judges them
                                                                       against the patched copy. Release 1.1 keeps
                                                                       the ungated assertion.
E15    Swept gates leave two-site gaps in their rows, and    low       The ECO stage fills every empty site of the     ``drc`` on the ECO configuration;
       the Nwell between the cells on either side breaks               rows that it touched and fails on a gap left.   the ECO stage's gap count
       ``NW.b`` (2 markers).
=====  ====================================================  ========  ==============================================  ==================================
