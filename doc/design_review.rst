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
       movement is judged.                                             9 added cells fails a run that changed
                                                                       nothing.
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

Power recovery
--------------

The request for release 2.0 was reviewed before it was given to us (findings
P1 to P5). The power plan (implementation plan, Power recovery) and the new
read schedule in the specification were then given, with the requirements
and nothing else, to a reviewer who had no part in them, before the RTL was
written (findings PR1 to PR14).

=====  ====================================================  ========  ==============================================  ==================================
#      Failing case                                          Severity  Fix                                             Covered by
=====  ====================================================  ========  ==============================================  ==================================
P1     The wrappers drove MEN and REN (or WEN) from one      high      Each port's access is MEN alone, with WEN or    The access-count comparison (make
       enable, and the power check takes each pin's own                REN held at its constant value (af85fd6). The   check-macro-access) in the
       probability, so a bank reading in a fraction d of               macro part of the power figure is compared      baseline's and release 2.0's run
       the cycles was counted at d squared, and a cut in               with the bench's access counts at the kit's     records.
       reads was credited about 1.6 times its saving.                  energies within 5%.
P2     The locked tb/pending row * accepts any row, and the  medium    The twelve runs and random3 stay as release     signoff lock and --only
       twelve bench runs, the power workload and the goals             1.2's. A bench, gatesim, mutant, coverage or    lock,design,bench in CI; the
       are not locked, so a run could be dropped or the                equivalence miss is fixed first and listed in   release run allows nothing open.
       window moved with CI green.                                     signoff/pending until then. The goals are in
                                                                       the project's configurations.
P3     A port-terms SDC with the specification's budgets,    high      make handoff writes a port-terms SDC per mode   make check-handoff compares the
       timed from the Liberty model, differs from sign-off             and corner with virtual clocks whose latency    port slacks with the signoff
       by the mean register clock arrival (about 2.7 ns                is that corner's measured mean arrival.         figures within 10 ps.
       slow and 1.2 ns fast), so fast hold falls near -1
       ns.
P4     Row 5 of pass 1 was chosen on release 1.1's ranking,  medium    The rows are ranked again on the baseline and   The ranking tables in the run
       where two rows came within 0.6 mW, so a change that             on release 2.0, and each level's [power]        records (make power-rank-rows); signoff
       saves less elsewhere leaves the real peak                       window is its busiest row, in numbers.          power and ir.
       unmeasured, and the IR check runs below peak.
P5     The folded build is not release 1.2's layout, which   medium    The baseline is the folded design with the P1   The baseline run record and the
       is an ECO on release 1.1's routed top, so before                wrappers on the current flow (af85fd6, clean    before-and-after table.
       figures taken from release 1.2 describe a layout                checkout), named as such, and the goals are
       never built from these sources.                                 90% of its own figures.
=====  ====================================================  ========  ==============================================  ==================================

=====  ====================================================  ========  ==============================================  ==================================
#      Failing case                                          Severity  Fix                                             Covered by
=====  ====================================================  ========  ==============================================  ==================================
PR1    The bottom clamp in issues 1 to 3 (a taken row that   high      The locked cases height41 and height60 (HL not  Issue counts of the probe build in
       is itself a repeat, an issue with no readable line              a multiple of 8) and the framing runs reach     the run record; signoff coverage
       of its own) is reached only when the last readable              the clamp. The aligner's issue probe counts     and mutants on me_win_align.
       line lies inside a candidate's footprint above line             each kind of issue in every bench run, and the
       7, as at HL = 540 on every bottom-row block, so the             counts go in the run record.
       locked 128 x 64 cases may never reach it.
PR2    An assertion that checks only the candidate and       medium    A simulation-only tag of each row's slot (as    The aligner's assertion on all
       issue of the taken row passes when X takes row 1, or            the old schedule would have read it) runs with  twelve bench runs, seen to fire on
       a bank word at the clamp.                                       the issue to X, and the taken row's tag must    a hand mutant that takes row 1.
                                                                       equal the previous issue's row 2.
PR3    The specification did not say where the vertical      medium    The vertical repeat selects banks before the    test=framing and height41 on RTL
       repeat and a partial last line are applied; applied             row-word register, and a partial last line is   and netlists.
       after the row-word register, issue p would take a               padded in the store when written
       stale bank word.                                                (specification, Framing), so the register
                                                                       holds every row as used.
PR4    If issues 1 to 3 still enable the banks of line 2p,   medium    The access-count comparison prints reference    make check-macro-access in release
       the function is unchanged and every test passes, and            reads per accepted candidate, which must be at  2.0's run record.
       only the power table shows the loss.                            most 27.
PR5    Nothing fails when a level misses the 10% saving.     medium    Each level's configuration has power_mw goals   signoff goals at both levels.
                                                                       at 90% of the baseline's figure over its
                                                                       busiest row.
PR6    Insertion is 2.85 ns flat against 3.0 ns, and a       high      M2 is judged at the clock-tree stage against    make check-flat-timing at both
       buf_4 leaf is slower than a buf_16 at the same load;            the baseline's tree (mean and spread in         corners; signoff clocks at both
       routed trees differ from estimates by up to 0.24 ns.            4_cts_clock.txt) and then only on extracted     levels.
                                                                       wires after both levels' ECO balance steps.
PR7    A buf_4 driving a sparse cluster beside macros        medium    The leaf count and cluster diameter stay as     signoff clocks (clock_slew_ps) and
       (about 100 fF) gives 175 ps of slew at slow, over               before (8 sinks, 100 um), and the repair of     electrical at both levels; run 75
       the clock slew limit.                                           clock nets still runs. At the top, where the    gave 88 ps in ``me_core``.
                                                                       baseline had a leaf over 1.6 mm, a leaf over
                                                                       300 um is cut in two at the same depth.
PR8    Smaller leaves spread the leaf delays, so hold        medium    The top's balance chain is rebuilt from the     signoff slack (hold) in func and
       repair may add buffers on scan and functional paths,            new partition views by make, and both ECO       shift; make check-scan-flush; make
       and the partition's latency moves under the top's               balance steps run again on extracted wires.     check-flat-timing.
       balance chain.                                                  The hold buffers' count and power go in the
                                                                       before-and-after table.
PR9    Fewer and smaller cells lower the flat utilization    medium    The specification's utilization target is a     make check-utilization; signoff
       on the fixed die.                                               ceiling (53%), and the die and its area goal    goals (die area).
                                                                       stay release 1.2's, so a lower figure meets
                                                                       both.
PR10   M3 as written adds a gate delay to the gated          medium    M3 stays in reserve, and if used the gate       Not used in the first layout.
       registers' clock, past the insertion cap, and the               takes the place of a leaf buffer and insertion
       kit's gates are drive 1.                                        is shown on extracted wires first.
PR11   The 2:1 select that M1 adds to the X stage may not    low       The select is driven by a registered sideband   signoff slack on the new layout;
       fit the cycle.                                                  bit, after the ten-bank select.                 --early in CI on the synthesized
                                                                                                                       netlist.
PR12   Holding both WEN and REN high on a read port would    medium    The read port holds REN at 1 and WEN at 0, the  The bench on RTL and netlists;
       read and write at once.                                         write port WEN at 1 and REN at 0, and the       make check-macro-access.
                                                                       collision assertion is keyed to the enables
                                                                       that drive MEN. The comparison counts each
                                                                       port's idle cycles at the kit's idle energy
                                                                       (0.53 and 0.36 pJ).
PR13   The plan's throughput section still planned 36        low       The plan now gives the 32 cycles that the RTL   bench_block_cycles goal; make
       cycles per block.                                               reaches and the 263,616-cycle pass that         check-pass-time.
                                                                       follows.
PR14   M1 and M2 may change which row is the busiest.        low       As P4.                                          As P4.
=====  ====================================================  ========  ==============================================  ==================================

Release 2.1
-----------

The request for release 2.1 (the window path in channel A, spare cells and
the partition's clock pin) was reviewed before it was given to us (findings
S1 to S5). The plan's changes for it (implementation plan, Spare cells, the
paragraph on the partition's clock pin under Clock tree, and Base-layer
respin) were then given, with the requirements and the specification and
nothing else, to a reviewer who had no part in them (findings R1 to R9).
That review came after the placement trials t1 to t3, which were made to
find why run 53's region failed, and before the first trial build of the
release layout.

=====  ====================================================  ========  ==============================================  ==================================
#      Failing case                                          Severity  Fix                                             Covered by
=====  ====================================================  ========  ==============================================  ==================================
S1     Spare flip-flops with clock and reset inactive stay   high      Spare flip-flops hold their reset active. The   make check-iso and make
       unknown in Icarus, and the isolation and four-state             register lists of check-iso and check-xcheck    check-xcheck on the top's placed
       checks take every flip-flop of the top as an                    leave the spare prefix out on layout            netlist before the record run, and
       always-on register.                                             netlists.                                       on the final netlists in make
                                                                                                                       signoff.
S2     Spare scan flip-flops with a tied clock stop the      high      The stitcher, check_placed and the floorplan    CI's flow through global placement
       scan stitcher, the floorplan check's chain count                check's chain count leave the prefix out.       (make ci-flow) and the floorplan
       and check_placed.                                                                                               check on the placed database.
S3     Counting by area lets the compare-select or the       medium    The plan gives how gates and repair buffers     scripts/check_floorplan.tcl in CI
       interpolator's output registers stay in channel B,              are given to units. Every register of the four  on the placed database and in make
       and pre-ECO setup can be met by more repair.                    units lies in channel A, at most 10             check-layout-targets on the final
                                                                       unregistered window-path nets cross R2 and R3,  one; both fail on release 2.0's
                                                                       and the repair buffers stay at most 9,630.      databases. The before-and-after
                                                                                                                       table.
S4     Power goals equal to release 2.0's figures leave no   medium    Goals at release 2.0's figures plus 1% (105.5   The signoff goals check; the
       margin, and the busiest row may change.                         and 111.1 mW), and the rows ranked on a full    ranking table of the trial build.
                                                                       trial build before the record run.
S5     A spare gate wired from about 300 um breaks the       medium    Each spare group holds antenna diodes.          The spare-cell check counts them;
       antenna ratio, and a metal-only ECO cannot place a                                                              the signoff antenna check on a
       diode.                                                                                                          later metal-only ECO.
R1     The region's density was derived without the          high      The placer fills a region evenly whatever its   Trial t3 (run 89): placed, global
       unusable sites that the placer counts inside it, and            reported fixed area, so the region's size is    route with no overflow and routed
       no trial gave the region's placed, overflow or setup            its density (54% with padding). Trial t3 of     setup before the ECO; the window
       figures. An evenly spread region may put the SAD                the region was routed and its figures are in    path's wire length in the
       array 2 mm from the compare-select.                             the run record, with the window path's wire     before-and-after table.
                                                                       length.
R2     Routed setup before the ECO and the repair-buffer     medium    make check-layout-targets fails below -0.100    make check-layout-targets in make
       count had no check that can fail.                               ns before the ECO, above 9,630 repair buffers   signoff; it fails on release 2.0's
                                                                       or on a window-path item of the final           build (-0.606 ns and the window
                                                                       database, and a miss stands in                  path).
                                                                       signoff/pending.
R3     The power goals of 105.5 and 111.1 mW and the         medium    The plan's targets give both goals, set as      The signoff goals check; the
       busiest row were missing from the plan.                         [[goal]] entries, and the rows are ranked on    ranking table.
                                                                       the trial build before the power window is
                                                                       set.
R4     The metal-only ECO must rewire spares that are held   medium    The ECO lifts dont_touch on exactly the spares  The plan's metal-only ECO; the
       with dont_touch, and the plan gave no step that                 that it uses and leaves the rest held.          spare-cell check on the ECO's
       lifts it.                                                                                                       database, with its list of used
                                                                                                                       spares.
R5     Spares are left out of checks by name, and a used     medium    The ECO renames each spare that it uses,        The same; make check-iso and make
       spare keeps its name, so a used spare flip-flop                 dropping the prefix, so a used spare is         check-xcheck on the ECO's netlist.
       stays out of the register lists, and the spare-cell             checked as the design's own cell, and the
       check would fail every used spare.                              spare-cell check reads the list of used
                                                                       spares.
R6     The top's 9 diodes a group do not cover a change      medium    The ECO uses the group's diodes first and       The signoff antenna check on the
       spread over seven or eight groups 477 um apart,                 otherwise breaks a long net with a jumper to a  ECO's database.
       whose nets between groups also need them.                       higher metal (repair_antennas -jumper_only),
                                                                       which changes metal only.
R7     The 300 um distance does not hold in the gaps         low       The distance is stated for rows outside         Open: scripts/spare_gap_distance.tcl
       between the macros, which have rows.                            blockages. The gap rows lie under soft          gives 574 to 672 um on trial t8's
                                                                       blockages that keep logic out and hold only     placed me_core (run 96); README
                                                                       repair and clock buffers.                       lists it.
R8     The plan let signals use Metal1, which a metal-only   low       Signals are routed on Metal2 to Metal5, as the  check_floorplan.tcl's
       ECO keeps.                                                      flow always set, and the plan now says so.      routing_layers item now fails
                                                                       The floorplan check fails a lower signal or     unless both start at Metal2; the
                                                                       clock layer than Metal2.                        wire length by layer (Metal1 0 um
                                                                                                                       in release 2.0).
R9     446 capture registers against 14 banks of 32 bits.    low       The plan says how the 446 are counted: every    The placement log's count.
                                                                       SRAM output that drives one register alone.
=====  ====================================================  ========  ==============================================  ==================================
