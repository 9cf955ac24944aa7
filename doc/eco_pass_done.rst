End-of-pass interrupt (release 1.2)
===================================

Release 1.2 adds an interrupt at the end of each pass, so that the
converter's firmware can hand a finished vector field to the next stage
without polling ``STATUS.PASS``. Release 1.1 had already been handed to the
chip, so the change was made as an ECO on release 1.1's routed top. Release
1.1's RTL, testbench and flow scripts stayed as they were, ``make`` still
rebuilt its databases, and ``me_core``'s database, GDS and views were release
1.1's. The patch changed one assertion in ``me_core``'s RTL (below), and no
logic there. What software sees is in the interface specification
(Registers, Pass ends, Resets and Where requests meet). This page is the
plan of the change, kept as the record of how release 1.2 was built.

Release 1.2's function is now part of main's sources. The patches were
applied to ``rtl/``, ``tb/`` and ``model/``, so ``make`` synthesizes, places
and routes the interrupt with the rest of the top, and ``make signoff`` runs
the signoff command on both levels with ``signoff/me_core.toml`` and
``signoff/gumweed_me.toml``. The ECO's make rules, patches and sign-off
configuration are in release 1.2's commit, 5c7e620, and the commands and
build folders below are those of that commit. What a later functional ECO on
a routed top would reuse stays in ``flow/functional_eco/``: ``cones.py``,
``eco_top.tcl``, ``logic_unchanged.py`` with its test cases in
``tests/cases/logic_unchanged``, and ``eco_picture.py`` (see the table under
How it is built). No make rule runs them on the folded design. The
``[frozen]`` table and goals of the ECO's configuration (Sign-off, below)
are the pattern for such an ECO's own sign-off configuration.

The change
----------

``IRQ_STATUS`` bit 4 (``PASS_DONE``, W1C) is set when a pass of a running
pair ends, and ``IRQ_ENABLE`` bit 4 (reset value 0) enables it into ``irq``.
Ports, the other registers and their reset values, ``DONE`` and the power
sequence do not change.

Three modules on ``VDD_AON`` change:

==================  =================================================================
Module              Change
==================  =================================================================
``me_power_seq``    new output ``pass_done``, high in the cycle after a vector with
                    ``vec_last`` was accepted (the output stage's existing
                    ``last_sent_q``), while the pair runs (``run_q``) and the
                    synchronized close is low. In pass 3, ``run_q`` falls only at
                    the edge after that cycle, so pass 3 counts too.
``me_event_cdc``    one more event flag, ``pass_pending_q``, with its own handshake
                    (``u_pass_done_sync`` into ``hclk``, ``u_pass_done_seen_sync``
                    back) and a waiting flag ``pass_waiting_q`` that holds a pass end
                    while the handshake is busy
``me_ahb_regs``     ``irq_status_q`` and ``irq_enable_q`` grow to 5 bits, and bit 4 of
                    the read data gets the new bits
==================  =================================================================

We qualify the pass end with the sequencer's own ``run_q`` and its
synchronized close, the same terms that already decide whether a pair ends
with ``DONE``. A last vector of an abandoned pair leaves after ``run_q`` has
fallen, and the next pair cannot start before that vector has left (the
sequencer accepts a request only with an empty output stage), so it never
sets ``PASS_DONE``. We also looked at reusing the existing ``DONE`` flag
structure for bit 4. It drops an event that meets the tail of the previous
handshake (the flag rises for one ``clk_core`` cycle and is cleared by the
returning acknowledge before ``hclk`` can sample it), which is harmless for
``DONE`` with pairs milliseconds apart but not for passes. The waiting flag
closes that gap, so pass ends can merge but are never lost while both
resets are high.

The patch adds 9 flip-flops: ``pass_waiting_q``, ``pass_pending_q``, the
four synchronizer stages and ``pass_previous_q`` in ``u_events``, and
``irq_status_q[4]`` and ``irq_enable_q[4]`` in ``u_regs``. Two existing
registers get a new next-state function, ``irq_q`` and ``hrdata_q[4]``.
Synthesized with the release flow, the fan-in cones of these 11 registers
hold 144 gates, and the old cones of ``irq_q`` and ``hrdata_q[4]`` 114 gates,
some of which also serve other registers.

How it is built
---------------

The change was kept as patches, and everything else was generated from
them. The files below are those of 5c7e620. Those marked "5c7e620 only"
left main when the function was folded into the sources, and the others
moved to ``flow/functional_eco/``.

=====================================  ==================================================  ==========================================
File at 5c7e620                        Holds                                               On main
=====================================  ==================================================  ==========================================
``eco/rtl.patch``                      the RTL change above, and ``me_win_align``'s        5c7e620 only, applied to ``rtl/``
                                       assertion gated by ``rst_n``
``eco/tb.patch``                       the bench's new checks, inside its existing twelve  5c7e620 only, applied to ``tb/``
                                       runs
``eco/model.patch``                    the reference model's ``IRQ_STATUS`` bit 4          5c7e620 only, applied to ``model/``
``eco/design_json.py``                 the design JSON of the patched copy                 5c7e620 only
``eco/eco.mk``                         make rules of the ECO, included by the Makefile     5c7e620 only
``signoff/gumweed_me_eco.toml``        the ECO's sign-off configuration                    5c7e620 only
``eco/eco_cones.py``                   the registers whose fan-in differs between two      ``flow/functional_eco/cones.py``
                                       synthesized netlists, with their cones as a Tcl
                                       patch
``flow/gumweed_me/eco_pass_done.tcl``  the ECO stage on the routed top                     ``flow/functional_eco/eco_top.tcl``
``eco/core_unchanged.py``              the proof that ``me_core``'s logic is unchanged     ``flow/functional_eco/logic_unchanged.py``
``flow/eco_picture.py``                the picture of the cells added and removed          ``flow/functional_eco/eco_picture.py``
=====================================  ==================================================  ==========================================

``make`` applied the patches to a copy of ``rtl/``, ``tb/`` and ``model/``
under ``build/eco/src`` and wrote ``build/eco/design.json`` for it. The
ECO's top was then built in ``build/eco/gumweed_me`` in these stages:

1. Synthesis of the patched top with the release flow's script, ``me_core``
   a black box (``1_synth.v``, the ECO's ``files.synth``).
2. The ECO stage reads release 1.1's ``6_final.odb`` of the top. It finds
   the registers whose name is new or whose next-state function differs,
   by comparing the two synthesized netlists (release 1.1's and the
   patched one) and not the routed database, whose scan flip-flops, hold
   buffers and sizes the patched netlist does not have. It copies
   their cones from the patched netlist into the database (registers match
   by name, gates and nets are new), and sweeps the gates that then drive
   nothing. ``cones.py`` does the comparison with a Yosys proof of
   each register input, with both netlists cut at registers, ports and
   macro pins, and stops if a port, a macro input, a clock or a reset
   changed. The new flip-flops become scan flip-flops and join the chain of
   their clock next to their nearest chain neighbour.
3. The new cells are placed beside their loads with every start cell
   locked, fill is taken out only where they land, and only the touched
   nets are routed again (incremental global route, then detailed route).
4. Fill, the flow's extraction, the Liberty, LEF and SDC views and the GDS,
   as in the release flow.

``me_core`` kept release 1.1's database, GDS and views. The top's
floorplan, pins, grid and clock tree were not rebuilt.

The one change in ``me_core``'s RTL came from the ECO's record run (design
review, E14): ``me_win_align``'s assertion on the candidate order is checked
only while ``rst_n`` is high. Started from random values with ``me_rst_n``
low, the simulator applies the aligner's clear only at the first ME clock
edge, and the ungated assertion read the values from before it. In the
logic, ``cand_ready`` is cleared while ``rst_n`` is low, so nothing is
accepted then and the gate removes no reachable case. ``make eco-src``
proved each module of a changed ``me_core`` file equal to the repository's,
assertions aside (``logic_unchanged.py``: Yosys ``equiv_make``,
``equiv_simple`` and ``equiv_induct`` on both elaborations, registers paired
by name), and stopped otherwise. The signoff command then judged release
1.1's ``me_core`` layout against the patched copy, which is what the top
simulated. On main the gated assertion is simply part of ``me_core``'s RTL.

Scan
----

Five of the new flip-flops are ordinary registers and join the chain of
their clock as scan flip-flops: ``pass_waiting_q`` and ``pass_pending_q``
the AON ``clk_core`` chain, and ``pass_previous_q``, ``irq_status_q[4]`` and
``irq_enable_q[4]`` the ``hclk`` chain. Each goes in next to its nearest
chain neighbour, so the ``clk_core`` chain breaks at up to two links and
the ``hclk`` chain at up to three. The
four synchronizer stages are kit flip-flops in ``aon_sync`` and stay off the
chains, as every synchronizer of release 1.1 does. ``make check-scan-flush``
ran on the ECO's netlist, and the integration notes (Scan) give the chain
lengths.

Sign-off
--------

The ECO's configuration includes the same locked limits as the top's and
adds a ``[frozen]`` table. Its ``start`` is release 1.1's final database of
the top. It keeps ``ports``, ``placement``, ``pins`` and ``outline``, so no
start cell may move and the die, the pins and the port list stay as they
were. Under ``except`` it names exactly the start cells that the patch
removes, as the check prints them, with the reason.

Its targets are goals on the frozen figures, set from the patch's size
before the first ECO run:

======================  ======  ==========================================================
Figure                  Bound   From
======================  ======  ==========================================================
``cells_added``         9-250   at least the 9 new flip-flops, so a database that equals its
                                start fails, and at most 144 cone gates and 9 flip-flops
                                with room for buffers that the new nets need for slew and hold
``cells_removed``       120     at most the 114 gates of the two old cones
``cells_resized``       0       the ECO sizes no start cell
``cells_moved``         0       start cells are locked
``nets_rerouted``       400     about 150 new gate outputs, about 40 cone inputs, up to 20
                                clock, reset and ``scan_en`` nets that gain a flip-flop,
                                10 scan links and up to 114 nets of the old cones, about
                                330 in all
======================  ======  ==========================================================

The new flip-flops join the leaf nets of the nearest registers on the same
clock. Where a leaf net is at the kit's fanout limit of 8, a new leaf buffer
under the same parent takes the new load, so the trees are extended but not
rebuilt. The bounds count logic cells. If the check counts the fill
cells that a new cell displaces, those are listed under ``except`` by the
fill cells' names and said so in the run record.

The constraints stay as they are. Every path between ``clk_core`` and
``hclk`` is bounded by clock in the top's SDC, so the two new crossings are
constrained like the existing ones, and signoff's ``crossings`` check takes
the new flag and its returned copy from the ECO configuration.

At 5c7e620, ``make signoff`` builds both levels of release 1.1, then the
ECO, runs the signoff command on ``me_core`` and on the ECO's top, and runs
every own check of release 1.1 on the ECO's top.

Verification
------------

The bench's new checks sit inside its existing runs, because the signoff
command takes twelve runs at most and the bench already has twelve:

=====================  ===========================================================
Run                    New checks
=====================  ===========================================================
every run              ``PASS_DONE`` and ``irq`` against the model at each pass end
``test=stalls``        a one-block picture with ``vec_ready`` held low, passes merged
``test=ahb``           ``IRQ_STATUS`` bit 4 cleared in the cycle it is set, and one
                       cycle later; ``IRQ_ENABLE`` bit 4 read back and its reset value
``test=power``         an abandoned pair whose held last vector leaves while the next
                       request waits, and a pass 3 end before a late ``*_last``
``test=resets``        ``hresetn`` and ``rst_core_n`` in each cycle of a pass end's
                       crossing
=====================  ===========================================================

``PASS_DONE`` stays set once it is set, so wherever the bench counts
settings it clears bit 4 after each one before the next can come. At
5c7e620 the base bench still passed on the base design, the patched bench
also ran on the ECO's final netlist with coverage and mutants, and CI ran
the ECO configuration's functional checks and ``signoff run --early`` on
the ECO's synthesized top beside the base ones. On main the bench has these
checks in its own sources.
