me_core clock tree
==================

The partition's tree must stay within 2.2 ns of insertion (the plan's share
of 3.0 ns) and leave room in the 0.6 ns skew budget for the top's AON
registers. All runs below start from the same placement (run 20, the RTL
with the picture size registered in the stream write stages) and are judged
at the clock tree stage, slow corner, with placement parasitics, over all
4,950 clk_core sinks (4,918 registers and 32 SRAM clock pins).

Stock tree
----------

The tree builder alone, with clusters of 8 (the kit's fanout limit), a
60 um cluster diameter and a buffer every 100 um, gave::

    [INFO CTS-0102]  Path depth 19 - 20
    [INFO CTS-0101]  Average sink wire length 2951.65 um
    clk_core slow all   sinks 4950  min 2.617  mean 3.267  max 3.990  spread 1.373 ns

Twenty buf_16 in series on every path, because each level of the H-tree
over the whole block is cut into 100 um pieces. With a buffer every 400 um
and a 100 um cluster diameter (run 22) the depth fell to 8 or 9 and the
mean to 2.34 ns, but the spread stayed at 1.20 ns. The far ends of channel A
came 0.4 to 0.5 ns late, and the SRAM clock pins up to 0.65 ns early.

Own trunk
---------

``flow/me_core/clock_trunk.tcl`` now lays a trunk of buf_16 from the clock
pin above the central throat to taps in channels A and B, and the tree
builder grows one tree under each tap. ``flow/me_core/clock_balance.tcl``
then evens out the taps' mean arrival with buffers in front of the early
ones, and puts a buffer in front of any SRAM clock pin that is more than
0.25 ns ahead of the registers' mean.

=====  ==========================================  =========  =========  =========
Run    Tree                                        Mean (ns)  Max (ns)   Spread
=====  ==========================================  =========  =========  =========
21     stock, 100 um buffer distance               3.267      3.990      1.373
22     stock, 400 um                               2.344      2.912      1.197
23     stock, 250 um                               2.576      3.231      1.203
24     two taps (channel A, channel B)             2.214      2.757      1.271
25     four taps, balanced                         2.413      2.832      0.667
26     eight taps, balance target following        2.623      2.758      0.378
       the latest tap
27     eight taps, fixed balance target            2.226      2.383      0.407
=====  ==========================================  =========  =========  =========

With four taps the late sinks were the capture registers at the two ends of
the R1 row, 1,300 um from their tap. Eight taps, four across each channel,
put every sink within about 500 um of its tap. In run 26 the balance target
was the latest tap at each round, so an overshoot of one tap raised all the
others and the mean climbed by 0.4 ns. Run 27 keeps the first round's latest
tap as the target. Its fast corner spread is 0.421 ns, setup is +0.048 ns
and hold +0.048 ns after repair, and 43 balance buffers were added.

After routing (run 28) the nominal extraction shows the SRAM clock pins
0.54 ns ahead of the registers' mean at the slow corner, where placement
estimates had them within 0.25 ns. The balance works on estimated wires, so
this is left for an ECO on the routed database.
