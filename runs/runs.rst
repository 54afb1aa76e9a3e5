===========
Run table
===========

Each run of the layout that decided something is listed below, with the
commit it ran on and its record. Slacks are at the slow corner for setup and
at the fast corner for hold, in ns. Area is the placed standard-cell area.

=====  ========  ==============  ==========  ========  ======  ========  ========  =====  ==========  ===============
Run    Commit    Stage reached   Cells       WNS       TNS     Hold      Overflow  DRC    Area (mm2)  Record
=====  ========  ==============  ==========  ========  ======  ========  ========  =====  ==========  ===============
S1     a474046   synthesis       111,993     -         -       -         -         -      1.69        synthesis.rst
P1     a474046   placement       111,993     +0.088    0       -         4 edges   -      2.00        placement.rst
C1     a474046   routed          111,993     +0.466    0       +0.063    0         0      2.05        routing.rst
C5     30514fd   routed, GDS     111,993     +0.326    0       +0.082    0         0      2.07        routing.rst
W1     b375ef4   sign-off        111,983     +0.286    0       +0.085    0         0      2.07        signoff_first.rst
R1     a31db4a   record          111,983     +0.286    0       +0.085    0         0      2.07        this page
=====  ========  ==============  ==========  ========  ======  ========  ========  =====  ==========  ===============

Overflow in P1 is the placement-time estimate of global routing (edges over
capacity by one track), not a global route.

runs/signoff.csv holds the main figures that the sign-off command's record
check compares. It is written by the command itself (``signoff run ...
--record``), last by run R1, an ``--only`` run on layout C5 of the design,
bench, size, placement, routing, slack, clocks, power, ir, exceptions and
constrained checks, all of which passed (IR drop 0.086% at the feed points).
