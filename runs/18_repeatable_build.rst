Repeatable build
================

Two clean builds of release 1.0's flow do not give the same layout. The
clock stage's ``optimize_mirroring`` takes nets of equal HPWL in an order set
by a hash map keyed by the nets' addresses, so the greedy pass keeps a few
different flips from run to run, and every stage after it differs
(``runs/16_closure_and_release.rst``). A rebuild of 572a051 would therefore
not reproduce runs 56 and 57, and its figures could fall outside the
record's 2% (the figures below moved by more than that from the flow
change alone).

Fix
---

3a33b1e replaces ``optimize_mirroring`` in the placement and clock stages
with ``mirror_cells`` (``flow/platform.tcl``). It is the same pass: the
candidates are cells with a pin on the edge of a net's bounding box, longest
nets first, and a flip is kept unless it lengthens the cell's nets. Nets of
equal HPWL are taken in net id order, and the cells in the order they were
found, so the result depends only on the database. It flips about as many
cells as the old step (the partition's clock stage)::

    optimize_mirroring   [INFO DPL-0020] Mirrored 20485 instances   (run 56)
    mirror_cells         mirrored cells: 20484                      (run 60)

Runs
----

Two fresh clones of a branch that carried the flow change of 3a33b1e
before it was put on main (its flow files equal 3a33b1e's) were built at the same time in folders whose
paths differ in length, each with an empty HOME. The first ran ``make
signoff RECORD=1`` (runs 60 and 61, 148 minutes) and wrote
``runs/signoff.csv``. The second ran only the stages of both levels (runs 62
and 63, 66 minutes). Every database of both levels is byte-identical
between the two, from synthesis to the final stage::

    me_core 1_synth.v identical       gumweed_me 1_synth.v identical
    me_core 4_cts.odb identical       gumweed_me 4_cts.odb identical
    me_core 5_2_route.odb identical   gumweed_me 5_2_route.odb identical
    me_core 5_3_eco.odb identical     gumweed_me 5_3_eco.odb identical
    me_core 6_final.odb identical     gumweed_me 6_final.odb identical
    me_core 6_final.v identical       gumweed_me 6_final.v identical

and so are the floorplan, placement, global route and DEF files. The SPEF
files differ only in their ``*DATE`` line, and the GDS files only in the
dates of the library and structure records (compared record by record with
those dates left out, 11,918,716 and 12,916,908 records).

Both levels gave SIGNOFF PASS, and every own check passed::

    me_core: SIGNOFF PASS me_core: 28 passed; not applicable: frozen, rebuilt, levels, goals, faults, record
    gumweed_me: SIGNOFF PASS gumweed_me: 30 passed; not applicable: frozen, rebuilt, faults, record

==============================  ===================  ===================
Figure                          runs 56 and 57       runs 60 and 61
==============================  ===================  ===================
``me_core`` setup, slow         +0.254 ns            +0.191 ns
``me_core`` hold, fast          +0.095 ns            +0.082 ns
top setup, slow                 +0.529 ns            +0.557 ns
top hold, fast                  +0.061 ns            +0.055 ns
flat setup / hold               +0.254 / +0.061 ns   +0.191 / +0.055 ns
flat insertion / skew, slow     2.796 / 0.427 ns     2.845 / 0.337 ns
``me_core`` power (peak row)    106.8 mW             106.8 mW
top power (peak row)            113.3 mW             113.3 mW
IR ``me_core`` / top            0.41 / 0.28%         0.41 / 0.28%
flat utilization                52.58%               52.57%
ECO rounds, ``me_core``         2                    1
==============================  ===================  ===================

The partition's ECO began at -0.244 ns and stopped after one round at
+0.191 ns, above its 0.15 ns threshold::

    ECO 5_3_eco_before: setup -0.244 ns, hold -0.044 ns, hold with scan free -0.044 ns
    ECO round 1: 322 cells added, 337 cells new or changed, 658 nets touched, wires of 336 nets removed
    ECO 5_3_eco_round1: setup 0.191 ns, hold 0.081 ns, hold with scan free 0.081 ns

The same runs built the hand-off Liberty with every pin related to VDD_AON
and VSS (a6997ba), and ``make check-handoff`` passed on it::

    handoff timing: func slow setup slack 0.5512 ns against the signoff command's 0.5570 (setup_slack_func_slow_1p08V_125C_ns), difference 5.7 ps (limit 10)
    handoff PASS: 7 of 7 sessions, views of build/handoff match the netlist and the signoff figures within 10 ps

What was not done or not checked
--------------------------------

- The signoff command was not run on the second build. Its databases and
  netlists are identical to the first's, so it was left out.
- Repeatability was shown at eight threads, the flow's fixed count, on this
  machine. Another thread count or another OpenROAD build was not tried.
- The partition's setup margin is 63 ps lower than release 1.0's. Both
  pass, and the ECO stops once setup is over 0.15 ns.
