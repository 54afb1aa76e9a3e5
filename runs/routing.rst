=============================================
Runs C1 to C5: clock trees and first routing
=============================================

These runs took the placed block of run P1 through clock-tree synthesis,
timing repair in both modes at the slow and fast corners, global and detailed
routing, fill and the GDS merge. Each changed one decision of the clock tree
or the hold repair, judged on the routed and extracted layout. The last one,
C5, is the layout of the committed scripts (commit 30514fd, ``make route gds
check-clock`` with 8 threads, about 2 minutes from placement to GDS).

1 Clock tree
============

The five root clock gates sit at the west end of the spine, where the rows
first open on the core_clk line. Each SRAM and its 32 or 64 capture
registers hang on one group buffer, as design review finding R10 requires.
The useful skew on the capture registers is made by buffer stages inserted
on their leaf nets after the tree.

The decisive figures are listed below, at the slow corner unless stated.

=====  ==================================  ================  ===========  ===========  ========  ========
Run    Change                              Capture skew      Lane skew    Clock slew   Setup     Hold
=====  ==================================  ================  ===========  ===========  ========  ========
C1     one buf_1 skew stage                0.33 to 0.40 ns   -            0.298 ns     +0.466    +0.063
C2     one buf_4 skew stage                0.26 to 0.30 ns   0.155 ns     0.157 ns     +0.397    +0.052
C3     tree skew bound 0.06 ns, buf_4      0.10 to 0.16 ns   0.114 ns     -            +0.251    +0.058
C4     hold margin 0.15 ns, global route   -                 0.127 ns     -            +0.331    +0.099
C5     buf_8 stages up to 0.15 ns          0.16 to 0.22 ns   0.102 ns     0.135 ns     +0.326    +0.082
=====  ==================================  ================  ===========  ===========  ========  ========

A single buf_1 stage gave too much skew and a slow clock edge, and a bound of
0.10 to 0.15 ns on the tree left a lane at 0.154 to 0.155 ns against the
target of 0.150 ns. The bound of 0.06 ns and stages added until the
estimate reaches 0.15 ns keep the capture skew inside the planned 0.1 to
0.3 ns at the slow corner (0.071 to 0.096 ns at the fast corner, where every
delay shrinks).

2 Hold
======

With a hold margin of 0.10 ns at global route, the sign-off timer found
0.027 ns of hold slack at the decimator SRAM inputs at the fast corner,
where the flow's own figure was 0.049 ns. A margin of 0.15 ns (496 more
hold buffers) raised it to 0.073 to 0.085 ns. One shift-mode hold miss
(scan_in into a capture register) went away once repair ran in the shift
scenes too.

3 Routing
=========

Global routing with the layer adjustments of 0.65 on Metal2, 0.5 on Metal3
and 0.15 above leaves no overflow (13 to 24 gcell edges over the adjusted
capacity, all with free tracks). Detailed routing ends with no marker from
the router's checker. Clock insertion delay is 1.64 to 1.74 ns at the slow
corner and 0.72 to 0.78 ns at the fast corner.

Sign-off checks run on C5 with ``--only``: slack and clocks pass (setup
+0.286 ns, hold +0.085 ns, clock skew 0.282 ns, port skew 0.211 ns). On the
first routed layout C1 of the same flow, placement, macros, grid, routing,
antenna, electrical, sdc, constrained, exceptions and LVS passed, and DRC
passed with the kit's extra rules left out and without density. Those two
deck runs are not repeated on C5 here; the whole sign-off run is recorded
separately.
