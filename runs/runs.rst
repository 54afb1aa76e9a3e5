===========
Run table
===========

Each run of the layout that decided something is listed below, with the
commit it ran on and its record. Slacks are at the slow corner for setup and
at the fast corner for hold, in ns. Area is the placed standard-cell area.
The commit, release run and targets of each release are collected in the
release record, releases.rst.

=====  ========  ==============  ==========  ========  ======  ========  ========  =====  ==========  ===============
Run    Commit    Stage reached   Cells       WNS       TNS     Hold      Overflow  DRC    Area (mm2)  Record
=====  ========  ==============  ==========  ========  ======  ========  ========  =====  ==========  ===============
S1     a474046   synthesis       111,993     -         -       -         -         -      1.69        synthesis.rst
P1     a474046   placement       111,993     +0.088    0       -         4 edges   -      2.00        placement.rst
C1     a474046   routed          111,993     +0.466    0       +0.063    0         0      2.05        routing.rst
C5     30514fd   routed, GDS     111,993     +0.326    0       +0.082    0         0      2.07        routing.rst
W1     b375ef4   sign-off        111,983     +0.286    0       +0.085    0         0      2.07        signoff_first.rst
R1     a31db4a   record          111,983     +0.286    0       +0.085    0         0      2.07        this page
T1     eb841ec   rtl check       110,979     -         -       -         -         -      -           rtl_check.rst
C6     eb841ec   routed          110,979     +0.008    0       +0.080    0         0      -           closure.rst
C7     0dc38af   routed          110,969     +0.152    0       +0.072    0         0      2.08        closure.rst
C8     e0e48b7   routed          110,969     +0.123    0       +0.071    0         0      2.08        closure.rst
C9     b9ec0fd   routed, GDS     110,969     +0.309    0       +0.074    0         0      2.08        closure.rst
R2     b9ec0fd   record          110,969     +0.309    0       +0.074    0         0      2.08        this page
W2     8d72b49   release         110,969     +0.309    0       +0.074    0         0      2.08        release.rst
X1     8d72b49   DRC, extra      -           -         -       -         -         0      -           release.rst
E1     b94866d   ECO 1 layout    111,427     +0.309    0       +0.074    -         0      2.08        eco1.rst
R3     42e05e3   record, ECO 1   111,427     +0.309    0       +0.074    -         0      2.08        this page
V1     03c79d6   sign-off 1.0    110,969     +0.309    0       +0.074    0         0      2.08        eco1.rst
W3     5130f80   release 1.1     111,427     +0.309    0       +0.074    0         0      2.08        eco1.rst
X2     5130f80   DRC, extra      -           -         -       -         -         0      -           eco1.rst
W4     266e592   release 1.1     111,427     +0.309    0       +0.074    0         0      2.08        eco1.rst
Q1     6dab5c6   ECO proof       -           -         -       -         -         -      -           eco1.rst
M1     3f12f4c   placement       112,417     -0.463    -140.2  -         -         -      2.01        speed175.rst
M2     3f12f4c   clock tree      112,417     -0.225    -73.9   +0.100    -         -      -           speed175.rst
C1     0c80c47   routed          112,417     +0.060    0       +0.098    0         0      2.14        speed175.rst
C17    ddefe84   routed, GDS     112,417     +0.057    0       +0.082    0         0      2.14        speed175.rst
W5     d1f93cb   sign-off        112,407     +0.083    0       +0.087    0         0      2.14        speed175.rst
W6     36d7642   release 2.0     112,407     +0.083    0       +0.087    0         0      2.14        speed175.rst
B1     2627dd1   routed, GDS     112,417     +0.057    0       +0.105    0         0      2.14        lane_balance.rst
W7     5d264b4   sign-off        112,407     +0.031    0       +0.095    0         0      2.14        lane_balance.rst
W8     5606a43   release 2.1     112,407     +0.031    0       +0.095    0         0      2.14        lane_balance.rst
F1     ebc1787   metal ECO, GDS  112,417     +0.057    0       +0.105    -         0      2.14        eco2.rst
W9     ebc1787   sign-off 2.2    112,456     -         -       -         -         -      2.14        eco2.rst
F2     148f03f   metal ECO, GDS  112,417     +0.057    0       +0.105    -         0      2.14        eco2.rst
W10    148f03f   sign-off 2.2    115,000     +0.031    0       +0.095    -         0      2.14        eco2.rst
R4     4e8b728   record, 2.2     112,456     +0.031    0       +0.095    -         0      2.14        this page
W11    1003231   release 2.2     112,456     +0.031    0       +0.095    -         0      2.14        eco2.rst
S7     51a1d62   synthesis       128,055     -         -       -         -         -      1.84        power.rst
L6     2615118   routed, GDS     128,055     +0.056    0       +0.118    0         0      -           power.rst
S8     5d05750   synthesis       128,055     -         -       -         -         -      1.84        power.rst
L11    ee4bca3   routed, GDS     128,055     +0.039    0       +0.108    0         0      -           power.rst
R5     ee4bca3   record, 2.3     128,045     +0.063    0       +0.088    0         0      2.33        this page
W12    42f7d6d   release 2.3     128,045     +0.063    0       +0.088    0         0      2.33        power.rst
S9     2023eca   synthesis       115,269     -         -       -         -         -      1.72        area.rst
A4     2b5a2e6   routed          115,269     +0.019    0       +0.111    0         0      2.12        area.rst
A7     b6158a1   routed          115,269     +0.052    0       +0.111    0         0      2.12        area.rst
A8     15da76a   routed, GDS     115,269     +0.051    0       +0.110    0         0      2.13        area.rst
R6     15da76a   record, 2.4     115,259     +0.078    0       +0.093    0         0      2.13        this page
W13    4b63101   release 2.4     115,259     +0.078    0       +0.093    0         0      2.13        area.rst
S10    4bf0be6   synthesis       112,581     -         -       -         -         -      1.70        handshake.rst
H1     2ad4536   routed          112,581     -0.002    -0.002  +0.109    0         0      -           handshake.rst
H2     28a408b   routed, GDS     112,581     +0.049    0       +0.109    0         0      2.12        handshake.rst
R7     28a408b   record, 2.5     112,571     +0.064    0       +0.080    0         0      2.12        this page
=====  ========  ==============  ==========  ========  ======  ========  ========  =====  ==========  ===============

F1 and F2 are release 2.2's metal change on layout B1. F1 ran the stage as
it stood before 148f03f, which still rerouted nets that reach TopMetal1,
and W9, the whole sign-off command on F1, was stopped once its frozen check
had failed on TopMetal1 and TopVia1. W10 is the whole command on F2, whose
comparison with the resynthesized netlist (115,000 cells) left 460
registers undecided. R4 is an ``--only`` run with ``--record`` of the
figure checks on F2 with the patched synthesized netlist as reference
(112,456 cells), and it wrote the gimpo_det_175_eco2 rows of
runs/signoff.csv. W11 is the release run of 2.2, which rebuilt B1 and F2
byte for byte and passed the sign-off command with the release bars (31
checks, record 22 of 22 against R4) and every own check. The WNS and hold
of F1 and F2 are the layout stage's own figures on the extracted wires.

Overflow in P1 is the placement-time estimate of global routing (edges over
capacity by one track), not a global route.

runs/signoff.csv holds the main figures that the sign-off command's record
check compares. It is written by the command itself (``signoff run ...
--record``), last by run R2, an ``--only`` run on layout C9 (rebuilt from a
clean checkout at b9ec0fd) of the design, bench, size, placement, routing,
slack, clocks, power, ir, exceptions and constrained checks, all 11 of which
passed. Run W2 compared its figures with that file and passed 22 of 22.
The figures of the ECO configuration, gimpo_det_eco1, were written by run
R3, an ``--only`` run of the same checks and frozen on the ECO layout, and
runs W3 and W4 compared their figures with them and passed 22 of 22. W3's
own proof of the ECO netlist ran out of its budget, and so did W4's, so the
proof is now made in two steps, which Q1 ran on W4's build (runs/eco1.rst,
section 6). W4 is the release run of 1.1.

From E1 on, the cells are those synthesized from the patched RTL, which the
ECO netlist is proved equal to; the routed layout is release 1.0's with 37
cells added. V1 rebuilt release 1.0 from 03c79d6 and signed it off again
with its own configuration.

Setup slack of C6 is the layout flow's report, since no sign-off timing ran
on it; C7 to W2 give sign-off's. C6 to C8 are records of closure runs that
were not kept (runs/closure.rst).

From M1 on, the runs are those of the 175 MHz speed grade (release 2.0),
with the cells synthesized from the RTL with ECO 1 folded in. M1's area is
the placement report's design area less the macros, the later ones the
sign-off cell area. The setup slack of M1 to C17 is the layout flow's
own figure, and W5's the sign-off command's; W5's synthesized cells are its
size check's count, which leaves buffers and ties aside. runs/signoff.csv
holds the figures of gimpo_det_175 that W5 recorded (``--record`` on the
whole run), and the release run W6 compared its own with them and passed
22 of 22.

From B1 on, the runs are those of release 2.1, whose layout balances each
lane's clock branches on the routed wires. B1's slacks are the layout
flow's own figures after the balance and its hold repair, and W7's the
sign-off command's. runs/signoff.csv now holds the figures of gimpo_det_175
that W7 recorded (``--record`` on the whole run), in place of W5's, and
the release run W8 compared its own with them and passed 22 of 22.

From S7 on, the runs are those of release 2.3, fine clock gating on a new
layout in release 2.2's footprint (runs/power.rst). S7 and S8 are the
synthesis of the gated RTL before and after its stage arrays were packed,
with the same cells, and the synthesized area is that of the standard
cells. L1 to L11 are the layout runs of runs/power.rst, section 3, of which
L6 and L11 are listed here. Their slacks are the layout flow's own figures
after the routed balance, setup repair and hold repair, and R5's the
sign-off command's, whose cells are its size check's count. R5 is the whole
run with ``--record`` on L11 in the development build, and it wrote the
gimpo_det_175_lp rows of runs/signoff.csv. W12 is the release run of 2.3,
which rebuilt L11 byte for byte from a clean clone of 42f7d6d, compared its
figures with R5's and passed 22 of 22.

From S9 on, the runs are those of release 2.4, the area recovery on a new
layout in the same footprint (runs/area.rst). S9 is the synthesis of the
RTL without the engine elements' load enables, with the area of its
standard cells. A1 to A8 are the layout runs of runs/area.rst, section 3,
of which A4, A7 and A8 are listed here, with the layout flow's own slacks
and the final standard-cell area. A4 to A7 failed the sign-off command's
slack check (-0.244 to -0.017 ns), and A8 passed it. A4 and A7 ran with
layout scripts that were not committed, which differ from those of 15da76a
in the recovery after routing of runs/area.rst, section 3, and A8's
layout is that of 15da76a. R6 is the whole run with
``--record`` on A8 in the development build, and it wrote the
gimpo_det_175_area rows of runs/signoff.csv. W13 is the release run of
2.4, which rebuilt A8 byte for byte from a clean clone of 4b63101,
compared its figures with R6's and passed 22 of 22.

From S10 on, the runs are those of release 2.5, the apply handshake at
resets (runs/handshake.rst). S10 is the synthesis of the mended RTL. H1 is
the whole flow on it, whose finish stage stopped at -0.002 ns on
stream_tready, and H2 ran the routed stage's balance and repair and the
finish stage again from H1's routed database with the guard of 28a408b. R7
is the whole run with ``--record`` on H2 in the development build, and it
wrote the gimpo_det_175_area rows of runs/signoff.csv. No release run was
made on release 2.5.
