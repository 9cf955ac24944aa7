Repair on signoff's RC and the clock balance on extracted wires
===============================================================

Runs 31 and 32 left three misses in ``me_core`` and one in the flat check.
They had a common cause. The ECO repaired and balanced on the nominal
extraction, while the signoff command times the slow corner at 1.12 times
the nominal capacitance and the fast corner at 0.88 times.

Setup
-----

The failing path (``cand_first_bank[3]`` to ``ref_rd_addr[4]``) has 37
stages. OpenROAD read it at +0.381 ns on the nominal SPEF and signoff at
-0.057 ns. Every stage was 3 to 5% slower in signoff, and the ``o21ai_1``
that drives the long wire to the address register was slowest::

    OpenROAD, nominal   1   0.067   1.030   0.906    9.044 ^ _49871_/Y (sg13g2_o21ai_1)
    signoff, max RC     1  74.4126  1.1343  0.9878   9.4329 ^ _49871_/Y (sg13g2_o21ai_1)

The ECO now extracts at nominal RC, scales the capacitance with
``adjust_rc`` into a slow and a fast copy (``flow/extract.tcl``), and reads
each copy for its own corner. On run 31's routed database the ECO then read
-0.387 ns before repair and +0.217 ns after it. The setup margin went down
from 0.35 to 0.2 ns. The final stage writes the same two copies, and the
partition's slow and fast views are now written from them.

Clock regions
-------------

On extracted wires the regions of the partition's tree had drifted apart.
The far east taps came earliest:

=============  ===========  ==========
Tap            Run 31 mean  After ECO
=============  ===========  ==========
north_0        1.983        2.248
north_1        2.204        2.229
north_2        2.061        2.210
north_3        1.922        2.191
south_0        1.836        2.235
south_1        2.069        2.220
south_2        1.929        2.215
south_3        1.655        2.187
=============  ===========  ==========

The tree's balance step had worked on estimated wires. The ECO
(``flow/me_core/eco.tcl``) now runs it again on the extracted copy, with
the same rule: buf_4 steps go in front of every tap whose mean lies more
than 60 ps before the latest region's first figure. That took 15 buffers
in four rounds, and the SRAM clock pins were then trimmed against the new
register mean. At the top, the AON tree had come out 0.24 ns faster than
its estimate. The top's ECO (``flow/gumweed_me/eco.tcl``) now runs the AON
balance again on extracted wires, and it added two buffers.

SRAM pins
---------

``u_above`` B_DOUT[7] had a single load 400 um away (83.5 fF against
64 fF), and repair never buffers a macro's output. Every SRAM output with
a load more than 100 um away, or with several loads, now gets a buf_4 at
the pin (21 pins). SRAM inputs with a slew over 0.35 ns get a buf_4 of
their own (9 to 12 pins). The first trial still left cur_store bank 1
A_ADDR[4] at 0.88 ns. Repair had put a buf_1 on that net as a long-wire
buffer, sized without parasitics for the new net, so buf_1 is now kept out
of the ECO.

Results
-------

Run 33 is that ECO on run 31's routed database, built at six threads, and
run 34 the top on its views. Signoff was run on both with ``--only``
(parasitics, slack, electrical, clocks and antenna), and flat timing on both
levels::

    PASS  antenna      1 of 1 items passed
    PASS  parasitics   3 of 3 items passed
    PASS  clocks       10 of 10 items passed
    figures: period_ns=9.708 setup_slack_ns=0.15605 hold_slack_ns=0.052169

    flat_timing PASS: func slow: setup WNS 0.156 TNS 0.000, hold WNS 0.098 TNS 0.000 ns;
      clk_core insertion 2.785 ns (limit 3.0), skew 0.328 ns (limit 0.6) over 5492 sinks
    flat_timing PASS: func fast: setup WNS 3.027 TNS 0.000, hold WNS 0.052 TNS 0.000 ns;
      clk_core insertion 1.225 ns (limit 3.0), skew 0.168 ns (limit 0.6) over 5492 sinks

Slack and electrical failed only on the pending rows for the old misses,
which were then removed. The flat check now stitches the two levels' SPEF
files into one (``checks/stitch_spef.py``), so the 237 boundary nets are
fully annotated. The clock gate's net into the partition, which the old
reading had dropped, adds about 84 ps of insertion.

=====================================  ==============  ==============
Figure                                 Runs 31 and 32  Runs 33 and 34
=====================================  ==============  ==============
``me_core`` setup, func slow (ns)      -0.057          +0.156
``me_core`` hold, fast (ns)            +0.015          +0.052
SRAM pin slew over limit               1 (0.748 ns)    0
SRAM pin capacitance over limit        2 (83.5 fF)     0
Partition spread, slow (ns)            0.58            0.33
Flat insertion, slow (ns)              2.643           2.785
Flat skew, slow / fast (ns)            0.661 / 0.302   0.328 / 0.168
Boundary nets partly annotated         237             0
``me_core`` cell area (um2)            752,134         752,582
=====================================  ==============  ==============

Not run on runs 33 and 34: DRC, LVS, gatesim, mutants and the rest of
either level's checks, which the clean-checkout run below covers. The
insertion margin is now 0.215 ns at the slow corner.
