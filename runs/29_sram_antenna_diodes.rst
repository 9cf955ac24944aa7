SRAM antenna diodes
===================

The kit's antenna deck, made stricter so that a diffusion protects a gate
only from the metal layer that joins it, marked SRAM address inputs in
``me_core``'s GDS of release 2.1's layout (237 and 258 against 200 on
Metal3). OpenROAD's checker stops at the SRAM pin and sees none of the
macro's own metal behind it. ``me_core``'s flow now puts an antenna diode
beside each SRAM input and beside each gate that an SRAM output drives
(implementation plan, Antenna diodes at the SRAMs). This record holds the
build with them (runs 101 and 102) and what the strict deck found on it.

The build
---------

``make signoff`` of 810433d (not ``RECORD=1``: ``runs/signoff.csv`` stays
release 2.1's), 06:34 to 08:47 UTC, in the working copy, not a clean
clone. Its build folder was empty when synthesis began, and the run reused
the stages built since.
Synthesis to the clock tree had been built at 95efc14, whose inputs to those
stages are the same byte for byte, and the stages from global route on at
fd231d6, whose flow files are 810433d's. The figures up to the clock tree
are release 2.1's record run to the digit (weak buffers sized up 1,770 and
98 at placement, 640 and 67 at the clock tree).

A first build at 9497adc was stopped during detailed route. Its script
counted a pin's diode only within 25 um, and legalization had put 825 of
the 1,974 diodes 25 to 51 um from their pins, where the rows beside the
SRAM pins are full, so the step after repair made 865 more. From fd231d6 on
each diode names its pin or gate.

``me_core`` (run 101)
---------------------

The flow put 1,974 diodes in before the first global route (1,492 at SRAM
inputs and 482 beside the gates that SRAM outputs drive), 112 after global
route's repair, 63 in the ECO's first round and 8 in its second, 2,157 in
all. The other 3,552 SRAM inputs have a tie cell within 25 um. The last
report of the ECO stage::

    SRAM diodes: 5526 pins and gates, 3 without their diode, 887 with no diode or tie cell within 25.0 um, nearest at most 56.23 um

The 3 are data inputs of the vector store's two SRAMs (``A_DIN[14]`` of
``u_above`` and ``A_DIN[14]`` and ``A_DIN[26]`` of ``u_band``), each on a net
that joins five pins of its SRAM and holds four diodes, none made for that
pin and none within 25 um of it.

Global route ended with no overflow after seven extra iterations, and
detailed route with no violation, after two rounds of antenna repair that
left 1 net that OpenROAD's checker marks. Setup was -0.122 ns after global
route (release 2.1's record: -0.090 ns), and +0.010 ns before the ECO
(-0.024 ns), which took two rounds::

    ECO 5_3_eco_before: setup 0.010 ns, hold -0.030 ns, hold with scan free -0.030 ns
    ECO round 1: 377 cells added, 383 cells new or changed, 622 nets touched, wires of 308 nets removed
    ECO 5_3_eco_round1: setup 0.117 ns, hold 0.078 ns, hold with scan free 0.078 ns
    ECO round 2: 42 cells added, 44 cells new or changed, 72 nets touched, wires of 38 nets removed
    ECO 5_3_eco_round2: setup 0.208 ns, hold 0.082 ns, hold with scan free 0.082 ns

The signoff command passed every check (49 minutes)::

    SIGNOFF PASS me_core: 30 passed; not applicable: frozen, rebuilt, levels, faults
    figures: ... cell_area_um2=7.7373e+05 wire_length_um=3.661e+06 power_mw=104.92 period_ns=9.708 setup_slack_ns=0.20844 hold_slack_ns=0.085479 ...

``me_core`` draws 104.92 mW over pass 3 row 0, within the goal of 105.5 mW
(release 2.1: 104.83 mW). IR drop is 0.42% on VDD_ME and 0.39% on VSS
(limit 1.2%), and the clock slew at typical is 87.4 ps (limit 150 ps). The
record check passed 22 of 22 items against release 2.1's record.

The top (run 102)
-----------------

The top's build took 5 minutes. Its 237 diodes at the partition boundary
are as before, and it has no SRAM of its own. Its ECO met setup in one
round (-0.018 ns before it, +0.396 ns after, hold +0.081 ns), and the
partition's clock pin reads 24.4 ps at typical on the final extraction
(limit 120 ps). The signoff command passed every check (81 minutes)::

    SIGNOFF PASS gumweed_me: 31 passed; not applicable: frozen, rebuilt, faults
    figures: ... cell_area_um2=87382 wire_length_um=3.65e+05 power_mw=110.49 period_ns=9.708 setup_slack_ns=0.40853 hold_slack_ns=0.041017 ...

The top draws 110.49 mW over pass 3 row 0, within the goal of 111.1 mW
(release 2.1: 110.40 mW). Its least hold-type slack is the removal of
``rst_core_n`` at ``u_core_rst_sync`` in shift mode at the fast corner,
+0.041 ns (release 2.1: +0.054 ns); hold proper is +0.081 ns. IR drop is
at most 0.25% (VSS; limit 0.4%), and the clock slew at typical is
116.5 ps (limit 150 ps). Its ``levels`` check read ``me_core``'s run as
PASS, and its record check passed against release 2.1's record.

Own checks
----------

``scripts/make_signoff.sh`` printed::

    PASS build_me_core (5 s)
    PASS build_gumweed_me (273 s)
    PASS check_spares_placed (4 s)
    FAIL check_antenna-strict-me_core (2014 s), see build/make_signoff/check_antenna-strict-me_core.log
    PASS check_xcheck (23 s)
    PASS check_iso (477 s)
    PASS check_pass-time (25 s)
    PASS check_meander-loop (58 s)
    PASS check_scan-flush (56 s)
    PASS signoff_me_core (2934 s)
    PASS check_utilization (29 s)
    FAIL check_layout-targets (136 s), see build/make_signoff/check_layout-targets.log
    PASS check_spares (24 s)
    FAIL check_antenna-strict (2387 s), see build/make_signoff/check_antenna-strict.log
    PASS signoff_gumweed_me (4845 s)
    PASS check_upf (5 s)
    PASS check_flat-timing (125 s)
    PASS handoff (94 s)
    PASS check_handoff (30 s)
    PASS check_footprint (3 s)
    PASS handoff_verdicts (6 s)
    me_core: SIGNOFF PASS me_core: 30 passed; not applicable: frozen, rebuilt, levels, faults
    gumweed_me: SIGNOFF PASS gumweed_me: 31 passed; not applicable: frozen, rebuilt, faults

Both levels give SIGNOFF PASS. The three own checks that fail are listed in
``signoff/pending``.

Their lines:

- ``check-iso``: 384 of 384 vectors over three passes, 714 always-on
  registers known.
- ``check-flat-timing``: func slow, setup +0.208 ns and hold +0.269 ns,
  insertion 2.758 ns and skew 0.359 ns over 5,475 sinks; func fast, hold
  +0.081 ns, insertion 1.209 ns and skew 0.173 ns.
- ``check-spares``: both levels' final databases; the top's farthest row
  site is 280.1 um from a complete group (limit 300 um).
- ``check-handoff``: 16 of 16 sessions within 10 ps; ``check-footprint``:
  the baseline's outline, 256 signal pins and 16 TopMetal1 taps.
- ``check-utilization``: 52.79% flat (57,031 cells of 861,111 um2 and
  macros of 3,945,259 um2), limit 53% (release 2.1: 52.65%).
- ``check-layout-targets``: setup before the ECO +0.010 ns (at least
  -0.100 ns); 9,746 repair buffers against at most 9,630 (release 2.1:
  9,660); every register of the window path in channel A, 95.0% of its
  area (at least 95%; release 2.1: 95.1%) and 1 crossing net. Global route
  leaves 9,624 (release 2.1: 9,547), and the ECO adds 122 (113).

Strict antenna ratios
---------------------

``make check-antenna-strict-me_core`` on ``me_core``'s final GDS (one core,
34 minutes) marks one gate::

    ( 3495.565,   703.880) um in me_core, gate shape of me_core: 202.12 at Metal2 against 200 (Ant.b), 6 categories
    antenna_strict FAIL: 2 gate shapes in me_core over a limit, 12 markers in 6 categories (...), worst 202.12 at Metal2 against 200

It was traced in the GDS with a KLayout script (not committed), which
follows a gate's net through the layers up to a given metal inside a
window. It is the input ``A`` of the hold buffer ``hold18384``
(``dlygate4sd3_1``, 0.109 um2 of gate) on
``u_window_path.u_ref_store.g_bank[0].u_sram.wr_addr[9]``, which joins its
driver, the register ``wr_addr[9]``, over 108 um of Metal2 and has no
diode. Metal2 alone gives 198.2, under the limit of 200 for one layer that
OpenROAD's checker applies, and the deck's cumulative rule adds Metal1 and
reaches 202.12. The net is not one of the SRAMs'.

Neither SRAM input that the strict deck marked on release 2.1's layout
(``B_ADDR[6]`` of reference bank 7 and ``A_ADDR[0]`` of current bank 0)
is marked, nor any other SRAM pin.

The same deck on a GDS streamed by hand from the routed database before the
ECO (``5_2_route.odb``, 37 minutes) had marked two gates that the ECO's
reroute then cleared:

- 346.29 at Metal2: the scan input of ``u_pvec_in.err``, on
  ``u_cand_gen.lfsr[15]``, 388 um of Metal2 from its driver. Repair had put
  two diodes beside the gate, but the router joined them to that wire
  through Metal3.
- 225.64 at Metal3: ``A_ADDR[8]`` of reference bank 2, whose pin ran
  through 2 um of Metal2 and 380 um of Metal3 to a far load, while the
  router joined its driver and its new diode, both beside the pin, only
  through Metal4. A diode beside a pin protects it only where the router
  joins the two on the lower metals.

``make check-antenna-strict`` on the top's GDS (40 minutes) marks the same
gate, at 3505.165, 711.440 in the top, and nothing else::

    antenna_strict FAIL: 2 gate shapes in gumweed_me over a limit, 12 markers in 6 categories (...), worst 202.12 at Metal2 against 200

Not done
--------

- The remaining gate was found after the build and not repaired. A repair
  would need the ECO stage to judge the kit's cumulative ratio, or a margin
  on the per-layer one, and would rebuild ``me_core`` from the ECO.
- No check of our own tells whether the router joined each SRAM diode to
  its pin below the layer of the pin's longest wire. The strict deck on the
  GDS is the only measure of it.
- The build was not a clean clone, and ``RECORD=1`` was not set.
- ``make check-macro-access`` and the row ranking were not run on this
  build.
