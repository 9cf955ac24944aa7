First routed pass of both levels
================================

me_core was taken from the clock tree of run 27 through global and detailed
routing, antenna repair, fill and GDS, and put through the whole signoff run
(run 28). The top was then placed and routed against views of that
partition (runs 29 and 30). What these runs showed decided the changes
listed at the end, and runs 31 and 32 rebuilt both levels with them.

Run 28, me_core
---------------

Global routing left no overflow (Metal2 27%, Metal3 28%, Metal4 7%, Metal5
10%), and setup read -0.022 ns on its parasitics. Detailed routing ended
with no violations, and one round of diodes cleared the 19 antenna faults
that the wires left. On the nominal extraction the final stage read setup
+0.167 ns and hold -0.054 ns. The signoff run then reported::

    FAIL  structure    unread_input: test_mode
    FAIL  electrical   capacitance: u_vec_store.u_above.u_macro/B_DOUT[4] 91.37 fF (at most 64)
                       port_buffers: 97 ports meet logic with no buffer or pad between
    FAIL  slack        setup/func/slow_1p08V_125C: -0.34426 ns, 5 of 10723 endpoints
                       hold/func/fast_1p32V_m40C: -0.021827 ns, 13 of 10723 endpoints
    FAIL  lvs          shorts: VDD_ME with VSS with cfg_pen_zero[3]
    PASS  power, grid, ir (VDD_ME 0.36%, VSS 0.39% at 97.0 mW), antenna, clocks, sdc

The short came from the top row. Its upper Metal1 rail lay on the north
edge, and the rail's via stack under each TopMetal1 strap put a 26 um bar
on Metal2 to Metal5 across the signal pins there. The router does not see
the pins' own overlap with the grid. The setup miss is the aligner's
``ref_rd_addr`` path, where one o21ai_1 drove 71 fF at a 1.09 ns slew on
the signoff command's max RC. The router's view of that wire was lighter.

The drop is well inside the 1.2% share. The first estimate of 4.9% (run 16)
assumed an activity of 0.2 on every input and 0.49 W. The workload draws
97 mW, and the TopMetal1 straps are now 26 um wide.

Runs 29 and 30, the top against run 28's views
-----------------------------------------------

The tree builder, given the partition's clock tree path from its Liberty,
spread 17 delay buffers over the AON tree, and the AON registers' arrival
ran from 0.66 to 3.20 ns at the slow corner. Told to ignore it, it hung the
ME clock gate at a leaf, 1.32 ns from the pin. The top now has a root buffer
at the pin that drives the gate directly and a tap that takes the AON
registers, and a chain of buf_4 in front of the tap balances them to the
partition (``flow/gumweed_me/clock_trunk.tcl`` and ``clock_balance.tcl``).
The partition's clock pin then sees 0.46 ns.

Detailed routing of the top stopped at pin access::

    [ERROR DRT-0073] No access point for u_core/scan_out[0] (me_core).

``write_abstract_lef -bloat_occupied_layers`` in this release writes one
obstruction the size of the block on each layer, 0.63 um past its edge,
covering the pins. With ``-bloat_factor 1`` the obstructions of the pins' own
wires and vias covered them instead. ``flow/abstract_pins.py`` now clips the
whole-block obstruction to the outline and cuts each pin out of it, grown by
one track pitch. With that LEF the top routed with no violations in a
scratch run.

An ECO stage that removed only the wires of touched nets could not route
them again: the router failed on its own pin access jogs at the ports
(DRT-1010) and then on a diode's net (DRT-0206). The ECO stage now removes
every signal wire, keeps the guides and routes again. In the scratch run of
the top that took a few minutes and ended clean.

Changes for runs 31 and 32
--------------------------

- Both levels leave out the row on their north edge.
- Every switching port gets a buffer (``buffer_ports`` at placement).
- ``test_mode`` is listed as an unread input of the partition, with its
  reason, in ``signoff/me_core.toml``.
- The ECO stage (``flow/eco.tcl``) extracts the routed wires, trims the SRAM
  clock pins again, repairs capacitance and slew with 15% margin, setup with
  0.15 ns and hold with 0.08 ns, and routes again.
