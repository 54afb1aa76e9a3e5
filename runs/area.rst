==============================
Area recovery at 175 MHz
==============================

Release 2.4 has release 2.3's function, speed grade, footprint and fine
clock gates, and must hold its standard-cell area (the sign-off figure
``cell_area_um2``) to release 2.2's 2,142,090 um2 with the full-load power
at most 146 mW. Release 2.3 (layout L11, release run W12) stands at
2,331,136 um2, so 189,046 um2 had to go. The engine elements lost their load
enables in the RTL (GIMPO-DET specification, section 12.3), and the layout
flow took out the rest. Layout A8 ends at 2,133,225 um2.

1 Where release 2.3's area went
===============================

``make area-split`` classes every cell of a build by its name and by its
master against the synthesized netlist (``scripts/area_split.py``), and
fails on a cell that no class takes. Its totals equal the sign-off figure to
0.00 um2 for W11 (layout F2) and W12 (L11), with the fill cells left out.
The 2.2 column is read from W11's build, whose final DEF is release 2.1's
layout B1, which F2 changed in metal alone. The final layouts are listed
below by class, in um2, from ``make area-split AREA_BUILDS="2.2=... 2.3=...
2.4=..."`` on the three builds.

=========================================  ==========  ==========  ==========  ==========
Class                                      2.2 (F2)    2.3 (L11)   2.4 (A8)    2.4 - 2.3
=========================================  ==========  ==========  ==========  ==========
synthesized cells, at synthesized size      1,691,861   1,842,260   1,723,339    -118,921
synthesized cells taken out by repair         -67,960    -187,925     -95,263      92,662
scan swap                                     237,120     237,294     237,294           0
resized by repair                              -1,934       1,034      -2,845      -3,879
spare cells                                    56,624      56,624      33,770     -22,854
clock gates and tree buffers                   61,474      67,242      54,802     -12,440
balance stages and SRAM lead cells                504       2,787       4,460       1,673
port buffers                                    1,410       1,484       1,410         -74
tie cells added at placement                   16,344      16,344       2,772     -13,572
repair buffers                                108,519     148,008     113,594     -34,414
logic rebuilt by repair                        24,333     124,344      45,739     -78,605
hold cells                                     13,771      21,600      14,120      -7,481
antenna diodes                                     27          38          33          -5
total                                       2,142,093   2,331,136   2,133,225    -197,911
=========================================  ==========  ==========  ==========  ==========

Synthesis grew by 151,140 um2 from release 2.2 to 2.3, and 142,071 um2 of
it lay in the two engines, whose registers with a load enable went from 236
to 7,684. Synthesis built each hold path from AND-OR gates and buffered
enable nets, about two cells and 19 um2 a register, not from one
multiplexer. Repair then rebuilt 100,012 um2 more logic in release 2.3 than
in 2.2, most of it in the engines (100,135 um2 in L11 against 7,885 um2 in
F2), and the tree below the fine gates (35,381 um2) took the place of tree
buffers below the unit gates (-30,486 um2). The 15,589 synthesized cells
that release 2.3 added are thus the enables themselves, which design review
finding Y1 asked the split to show.

2 Measures
==========

The measures were chosen from the split of section 1 and from the first
layout of the new netlist (run A1). Each is listed below with its estimate
and the recovery that A8 shows against L11, in um2.

====================================  ==========  ==========  ================================================
Measure                               Estimate    Recovered   How it was measured
====================================  ==========  ==========  ================================================
engine elements without load enable   109,925 to  118,921     synthesized cells
                                      154,420
repair at the router's default area   -           24,236      net of the repair rows: 78,605 less logic
price, on the shorter paths                                   rebuilt, 34,414 less in buffers and 3,879 in
                                                              sizes, against 92,662 um2 of synthesized
                                                              cells that repair no longer takes out
spare grid of 198 groups              23,878      22,854      2,376 cells in place of 3,984
SRAM constant inputs share ties       -           13,572      378 tie cells in place of 2,252
tree below the gates, drive-2 and 4   17,146      12,440      every clock gate and tree buffer
leaves
hold repair 0.05 ns except at SRAMs   -           7,481       hold cells
recovery after the tree's repair      1,305       8,845       the stage's own count, 3,252 cells downsized,
                                                              within the repair rows above
====================================  ==========  ==========  ================================================

The measures together took 197,911 um2 out of L11, 8,865 um2 (0.4%) more
than the goal needed. The balance stages grew by 1,673 um2, because the
smaller leaves end the fine-gated branches further apart before the routed
balance. A shared tie cell drives up to eight SRAM inputs within 40 um of
one another. The spare density and its reach against release 2.2's metal
change are in the specification, section 17.1.

3 Runs
======

The layout runs of release 2.4 are listed below. Each ran the whole flow on
the development build with 8 threads. The sign-off slack is that of
``signoff run --only slack,electrical`` on the run's final DEF.

=====  ===============================================  ==========  ==========  ========  ========
Run    Change                                           Tree step   Final       Flow      Sign-off
                                                        (um2)       (um2)       setup     setup
=====  ===============================================  ==========  ==========  ========  ========
A1     new netlist, release 2.3's flow, stop at 66%     2,167,246   -           +0.001    -
A2     default price, drive-2 and 4 leaves, recovery    2,151,661   -           +0.050    -
       after the tree
A3     shared SRAM ties                                 2,127,986   -           +0.033    -
A4     198 spare groups, hold margin 0.05 ns but at     2,107,567   2,123,033   +0.019    -0.244
       the SRAMs, recovery after routing (floors
       0.07 ns)
A5     slew ceiling 0.5 ns, one step after routing      2,108,024   2,121,701   +0.016    -0.174
A6     setup floor 0.25 ns after routing                2,108,024   2,124,216   +0.052    -0.077
A7     recovery before the last repair, which aims      2,108,024   2,124,338   +0.052    -0.017
       at 0.2 ns
A8     no recovery after routing                        2,108,024   2,133,225   +0.051    +0.078
=====  ===============================================  ==========  ==========  ========  ========

A3 routed to 2,169,253 um2 before its balance, because hold repair on
global routes added 2,654 cells to meet the 0.15 ns that only the SRAM
inputs need, and 2,390 of its 3,364 hold cells then drove scan inputs. A4
kept 0.15 ns at the SRAM inputs alone, by raising their clock pins' hold
uncertainty during the repair, and added 758.

The recovery after routing failed the sign-off slack check four times in a
row (A4 to A7), always on logic paths from the configuration registers into
the lanes, while the flow's own timing kept at least +0.016 ns. On the
worst path of A4 a NOR2 taken from drive 2 to drive 1 drove 151 fF with a
1.9 ns slew. On A5's worst path the sign-off extraction read 6 to 11% more
wire capacitance than the flow's, and the path came out 0.19 ns later, and
A6 and A7 still failed after routing the resized cells' nets again. A8
leaves the stage out, and the goal holds without it. The specification
records the floors and the attempts (section 16.4).

A CI trial on 4b63101 stopped at two failure cases that still named
release 2.3's netlist. The unclocked-register case looked for an engine
register by its old name, and the routed-netlist proof ended INCONCLUSIVE,
not NOT-EQUIVALENT, on the NAND2 made a NOR2. The cases now name the new
register and tie one SRAM data input low (d981416), and both are caught
on A8.

``make power-placed`` estimated A4's clock-tree layout at 137.19 mW from
eight windows of 500 cycles of the workload run on its netlist, with
placement parasitics, before any detailed routing. The same estimate gave
145.90 mW on L11, whose sign-off figure is 143.20 mW.

4 Before and after
==================

The three releases are compared below. Release 2.2's and 2.3's figures are
those of their release runs W11 and W12, and release 2.4's those of
release run W13 on layout A8, equal to those of run R6 on the same layout.

===================================  ============  ============  ============
Figure                               2.2 (F2)      2.3 (L11)     2.4 (A8)
===================================  ============  ============  ============
synthesized cells (size check)       112,456       128,045       115,259
synthesized standard cells (um2)     1,692,015     1,843,155     1,724,233
placed cell area (um2)               2,062,704     2,204,734     2,046,215
final cell area (um2)                2,142,093     2,331,136     2,133,225
starting utilization                 62.8%         66.1%         63.5%
full-load power                      224.87 mW     143.20 mW     137.45 mW
idle standard-cell power             8.28 mW       8.515 mW      8.365 mW
lane skew, slow corner               100, 92 ps    148, 136 ps   137, 113 ps
lane skew, fast corner               53, 37 ps     53, 69 ps     68, 44 ps
worst setup, slow corner             +0.031 ns     +0.063 ns     +0.078 ns
worst hold, fast corner              +0.095 ns     +0.088 ns     +0.093 ns
wire length                          5.66 m        6.58 m        5.85 m
===================================  ============  ============  ============

5 Release run
=============

Release run W13 was ``make signoff SIGNOFF_FLAGS="--release -j 6"`` on a
clean clone of 4b63101 with an empty build folder, beside a CI trial. It
rebuilt layout A8 byte for byte (final DEF SHA-256 9c3ed93f...) and ended
SIGNOFF PASS gimpo_det_175_area with the release bars in 67 min 40 s: 29
checks, record 22 of 22 against R6 and goals 5 of 5. The idle power, views
and drop-in checks then stopped when the machine's disk filled up, and
passed when run again on the same build. Every other own check passed at
once.

Run R6, the whole sign-off command with ``--record`` on A8 in the
development build, wrote the gimpo_det_175_area rows of runs/signoff.csv
and took 89 min 50 s with the own checks. Its DRC alone took 65 min.
