Grid shorts and the final pass
==============================

Runs 31 and 32 were to be the final pass of me_core and the top with the
changes of record 10. Their first build (kept as run 31a in the table) went
through the signoff command, and both levels failed in the same way::

    me_core     FAIL routing  shorts: VDD_ME to VSS on Metal5 at 3.920 90.720 um
    gumweed_me  FAIL routing  shorts: VDD_AON to VSS on Metal5 at 19.480 2290.680 um
                FAIL lvs      shorts: VDD_AON with VSS

At the top's point the database holds a VSS via stack from the Metal1 rail
at y 2290.46 um up to the TopMetal1 strap, and a VDD_AON Metal5 strap from
y 2288 to 2292 um across the whole die. The rails connect to TopMetal1 in
one pdngen grid and the Metal5 straps lie in another, so pdngen laid the
stacks without seeing the other net's Metal5. A 4 um strap on a 40 um pitch
covers some rail of the other net every few straps, and each such rail got
a short at every TopMetal1 strap of its net. The router does not check
special nets against each other, so it reported no violation.

Removing the crossing stacks was tried and dropped: since a rail and a
Metal5 strap run in the same direction, every stack on that rail crosses the
same strap, and 12,006 shapes went with whole rails left floating. The
Metal5 straps are now centred on rails of their own net, one pair every
37.8 um (ten rows), so a strap never covers a rail of the other net, and
``check_rail_vias`` in ``flow/platform.tcl`` stops the flow if a stack still
crosses a strap::

    rail vias crossing another net's Metal5 strap: 0

Both levels were then built again from the floorplan (runs 31 and 32).

Runs 31 and 32
--------------

The ECO of run 31 trimmed 13 SRAM clock pins again and repaired with 0.35 ns
of setup margin, where 0.15 ns had left the aligner's ``active`` to
``phase`` path 0.29 ns short in run 31a. The signoff command then read, for
``me_core``::

    FAIL  slack       setup/func/slow_1p08V_125C: -0.056811 ns, 1 of 10723 endpoints
    FAIL  electrical  slew: u_cur_store bank 1 A_ADDR[4] 0.7481 ns (at most 0.5952)
                      capacitance: u_above B_DOUT[7] 83.48 fF, B_DOUT[1] 65.96 fF (at most 64)

with hold met at every corner (+0.015 ns at fast) and the drop at 0.36% on
VDD_ME and 0.38% on VSS (97.4 mW). The top met slack, electrical, routing,
grid and clocks in every mode. Our flat script on both levels' final
netlists and the signoff command's parasitics read::

    func slow: setup WNS -0.057, hold WNS 0.076 ns; clk_core insertion 2.643 ns, skew 0.661 ns over 5492 sinks
    func fast: setup WNS 3.136, hold WNS 0.015 ns; clk_core insertion 1.157 ns, skew 0.302 ns

so insertion is met and skew misses by 61 ps at the slow corner. The
partition's spread grew from 0.41 ns on estimated wires to 0.58 ns on
extracted ones, and the top's balance matches the middles of the two
ranges. The flat check also fails on 237 boundary nets that the two SPEF
files annotate only in part.

=============================  ==============  ==============
Figure                         Run 28          Runs 31 and 32
=============================  ==============  ==============
me_core setup, slow            -0.344 ns       -0.057 ns
me_core hold, fast             -0.022 ns       +0.015 ns
ports without a buffer         97              0
LVS and routing shorts         1 and 1         see the signoff rows
flat skew, slow                not run         0.661 ns
=============================  ==============  ==============

The first full ``me_core`` run at six jobs was killed by the kernel when
the DRC decks (10 to 15 GB each) and the top's run together filled the
48 GB. The items that it had not reached were run again with ``--only`` and
passed: routing (no short), lvs (12 of 12, VDD_ME and VSS apart), ir,
mutants, macros and rtl. The DRC decks of both levels had not finished
after more than two hours and were stopped, and so was the top's run before
its lvs, drc, gatesim, mutants and levels items. The drc column of the table
holds the router's count.
