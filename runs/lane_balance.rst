======================================================
Lane clock balance: the lane skew closed (release 2.1)
======================================================

Release 2.0 met every sign-off bar at 175 MHz but missed the lane skew
target of 150 ps at the slow corner, with 156 ps in lane 0 and 186 ps in
lane 1. Release 2.1 keeps its RTL, netlist, floorplan, pins, macros, spare
cells and SRAM lead, and changes only the clock tree above the lane gates.
Every layout run below used 8 threads.

1 Measurement of C17
====================

Layout C17 (release 2.0) was rebuilt from the head at 93505b7, where make
found every stage up to date, and its final DEF has C17's SHA-256. The clock
check of 1b50403 prints each lane branch on the extracted routed wires, split into
the registers that capture SRAM read data and the rest, with the latency
that the clock-tree stage estimated for it (the tree stage's database with
placement parasitics). Its slow-corner rows in mode func are listed below,
in ns. Mode shift gives the same figures, and the fast corner the same
order at about 0.45 of the size.

======  ==========  =======  =====  =====  =====  =====  ==========  ========
Lane    Branch      Part     Sinks  Min    Mean   Max    Estimated   Routed
                                                         mean        less est.
======  ==========  =======  =====  =====  =====  =====  ==========  ========
0       decimator   capture     64  1.932  1.960  1.980  2.117       -0.157
0       decimator   other     1623  1.923  1.967  1.991  2.116       -0.149
0       scheduler   capture    192  1.834  1.880  1.922  2.010       -0.130
0       scheduler   other     5089  1.834  1.875  1.922  2.004       -0.129
0       ungated     other       31  1.937  1.945  1.961  2.023       -0.078
1       decimator   capture     64  1.941  1.981  2.010  2.124       -0.143
1       decimator   other     1623  1.936  1.992  2.021  2.128       -0.136
1       scheduler   capture    192  1.872  1.895  1.918  2.031       -0.136
1       scheduler   other     5089  1.835  1.891  1.918  2.028       -0.137
1       ungated     other       31  1.872  1.907  1.916  2.021       -0.114
======  ==========  =======  =====  =====  =====  =====  ==========  ========

The gate outputs on the routed wires are listed below, at the slow corner.

=======================  =====  =======  ========  =======
Gate                     Loads  Load     Slew      Wire
=======================  =====  =======  ========  =======
lane 0 decimator         3      31.2 fF  0.207 ns  18.2 um
lane 0 scheduler         1      18.3 fF  0.131 ns  13.6 um
lane 1 decimator         3      28.6 fF  0.191 ns  28.9 um
lane 1 scheduler         1      18.7 fF  0.133 ns  17.4 um
=======================  =====  =======  ========  =======

The table decides the redesign.

* The spread lies between the branches' means. Inside each branch the
  registers span 44 to 88 ps, but the decimator branch ends 0.09 ns (lane 0)
  and 0.10 ns (lane 1) behind the scheduler's, and lane 1's ungated
  registers sit 0.08 ns before its decimator.
* The routed wires add none of that gap. They bring every branch 0.08 to
  0.16 ns earlier than the estimate, and the gap between the gated branches
  is already in the estimate (0.11 ns in lane 0, 0.10 ns in lane 1). The
  tree builder's own report for the same tree gave 74.5 ps of skew, so its
  internal model, not the routing, hides the gap.
* The decimator gates hang one tree level deeper than the scheduler gates,
  on a leaf net that the two lanes share, and each drives its trunk buffer
  and its two SRAM lead buffers (about 30 fF, 0.2 ns of slew), while each
  scheduler gate drives one buffer.
* Routing moves the ungated registers 0.03 to 0.07 ns less than the gated
  branches, so a balance made on estimates alone would not hold once
  routed.

2 The change
============

The measurement called for moving whole branches, not for reshaping one.
Of the three structures considered, a strong buffer at each gate output
would have added a stage to the decimator branch as large as the gate
delay it saves, and cloning the decimator gate would have changed the RTL
and the gating of specification section 12.3 for a gap that lies above the
gates. The change is a latency balance step in the routed ECO stage
(``flow/clock_balance.tcl``, called from ``flow/lead_eco.tcl``), and the
RTL and netlist are those of release 2.0.

* A unit is a gate with every register below it, or a lane's ungated
  registers on one leaf net. Its midrange is half way between its earliest
  and latest register at the slow corner, SRAM capture registers included.
* After the SRAM lead trim the wires are extracted. The latest unit of each
  lane without stages sets the lane's aim, and every other unit tries nine
  stage sets ahead of its gate's clock pin or its registers (none, one
  stage of ``sg13g2_buf_1`` to ``buf_8``, or two stages) and keeps the one
  whose midrange lies nearest the aim. The wires are routed and extracted
  again, and a second round tries every size for the stage nearest each
  unit.
* Hold is then repaired on the extracted wires, because the stages move
  whole branches after the last repair on global routes. Only new cells are
  legalized, and only nets whose pins changed are routed again.

The step was reviewed against the specification before its script was
written, on concrete cases worked on C17. The review changed the first plan
in four places, each listed in doc/design_review.rst, section 5: a stage
costs about 0.1 ns at the slow corner and its sizes span only 25 ps, so a
unit takes the stage set nearest the aim rather than a 30 ps window; the
aim is fixed by the latest unit without stages, so an overshoot cannot
raise it; the balance runs after the lead trim, which moved lane 0's
decimator branch by 0.030 ns in C17; and hold is repaired after it.

3 Result
========

Layout B1 is release 2.0's flow with the balance step, built at 2627dd1. The
SRAM lead trim made the same changes as in C17, and the balance rounds made
the choices below (midrange at the slow corner, in ns, from the ECO log).

======  ================  =========  ========  =========  =================
Lane    Unit              Registers  Before    After      Stages
======  ================  =========  ========  =========  =================
0       ungated leaf      2          1.961     1.961      none, the aim
0       decimator gate    1687       1.957     1.956      none
0       scheduler gate    5281       1.878     1.975      ``sg13g2_buf_8``
0       other leaves      27         1.937 to  unchanged  none
                                     1.950
1       decimator gate    1687       1.978     1.977      none, the aim
1       scheduler gate    5281       1.877     1.978      ``sg13g2_buf_2``
1       ungated leaves    31         1.872 to  1.969 to   one each,
        (six)                        1.916     2.018      ``buf_2`` to
                                                          ``buf_16``
======  ================  =========  ========  =========  =================

The hold repair after the balance added 140 hold cells and raised the
layout tool's worst hold from 0.082 ns (a data input of lane 1's S0 SRAM)
to 0.105 ns. Where each of the 140 cells went was not tabulated. The clock
check on B1 passed with no pending row. Its slow-corner branch table in
mode func is listed below, in ns. The estimate column is the tree stage's,
which holds no balance stage, so the scheduler rows now lie close to it.

======  ==========  =======  =====  =====  =====  =====  ==========
Lane    Branch      Part     Sinks  Min    Mean   Max    Estimated
                                                         mean
======  ==========  =======  =====  =====  =====  =====  ==========
0       decimator   capture     64  1.931  1.959  1.979  2.117
0       decimator   other     1623  1.922  1.966  1.989  2.116
0       scheduler   capture    192  1.935  1.981  2.022  2.010
0       scheduler   other     5089  1.935  1.976  2.022  2.004
0       ungated     other       31  1.937  1.946  1.961  2.023
1       decimator   capture     64  1.940  1.980  2.009  2.124
1       decimator   other     1623  1.935  1.991  2.020  2.128
1       scheduler   capture    192  1.981  2.004  2.027  2.031
1       scheduler   other     5089  1.944  2.000  2.027  2.028
1       ungated     other       31  1.969  2.004  2.024  2.021
======  ==========  =======  =====  =====  =====  =====  ==========

The lane skew is now the spread inside the widest branch plus what the
stages leave between the midranges. The CI run on a clean clone of 5d264b4
rebuilt the layout with the same final DEF, byte for byte, so the step
repeats exactly at 8 threads.

4 Before and after
==================

The figures of release 2.0's layout C17 and of release 2.1's layout B1 are
listed below. Sign-off figures are from runs W5 (C17) and W7 (B1), the lane
skew and the leads from the clock check, and the clock-tree power from the
power check's instance table (``scripts/clock_power.py``; for C17 that of
run W6, whose layout is C17's byte for byte).

=================================  =======================  =======================
Figure                             C17 (release 2.0)        B1 (release 2.1)
=================================  =======================  =======================
setup, slow                        +0.083 ns, 2P read of    +0.031 ns, stream_tready
                                   lane 1's D1              into the readout
hold, fast                         +0.087 ns (shift),       +0.095 ns (both modes)
                                   +0.095 ns (func)
lane skew, slow                    156 and 186 ps           100 and 93 ps
lane skew, fast                    61 and 63 ps             53 and 36 ps
SRAM lead, slow                    0.465 to 0.597 ns        0.465 to 0.597 ns
SRAM lead, fast                    0.206 to 0.260 ns        0.206 to 0.260 ns
clock cells                        2,575 tree buffers, 16   the same and 8 balance
                                   lead cells, 5 gates      stages
hold cells added after routing     none                     140
cell area                          2,140,880 um2            2,142,090 um2
clock-tree power, full load        54.57 mW                 54.71 mW
clock-tree power, idle             3.60 mW                  3.74 mW
power, full load                   224.66 mW                224.81 mW
power, idle                        8.09 mW (4.5%)           8.22 mW (4.6%)
=================================  =======================  =======================

The balance cost 0.15 mW and 52 ps of setup. The worst setup path moved from
the SRAM reads, which the stages leave alone, to the stream_tready input,
because the port delays count from the mean arrival over all registers and
the scheduler branches, two thirds of the lane registers, now arrive about
0.1 ns later, while the readout's registers behind tready do not move.

5 What failed or went unchecked
===============================

* The first plan balanced each branch's midrange into a 30 ps window at the
  tree stage, by adding stages only. The review of section 2 showed that a
  stage is too coarse for that window and that the aim could ratchet, and a
  probe on C17's tree database, routed globally again, showed the
  global-route estimate misplacing lane 0's ungated registers against its
  decimator branch by 0.115 ns. The step was therefore written for the
  extracted routed wires. The probe's script is not part of the flow.
* Nothing failed in B1. Each round's choices stand in the ECO log, and the
  layout rebuilds byte for byte.
* The stages move whole branches after the last repair on global routes.
  Hold is repaired after them, but setup is not, so stream_tready's
  +0.031 ns is the margin that the layout has.
* The balance is judged at the slow corner only. The fast corner follows
  (53 and 36 ps) and the clock check judges both, but nothing aims at it.
* The clock check does not report the typical corner, and where the 140
  hold cells stand was not tabulated.

6 Sign-off
==========

Run W7 was the whole sign-off command with ``--record`` on layout B1,
through ``make signoff SIGNOFF_FLAGS="--record -j 6"`` at 5d264b4, in
95 min 5 s with the own checks. It ended SIGNOFF PASS gimpo_det_175 with
29 checks passed, the kit's extra DRC rules included (frozen, rebuilt,
levels, faults and record not applicable), and wrote 20 figures to
runs/signoff.csv. Its main lines are below.

::

    PASS  slack        39 of 39 items passed
          setup/func/slow_1p08V_125C  0.031137 ns, stream_tready to u_readout.stream_tdata[10]
          hold/func/fast_1p32V_m40C   0.095205 ns, u_config.core_cfg_k_rms[24] to g_lane[0]...k_rms[24]
    PASS  clocks       16 of 16 items passed, port skew 0.118 ns slow (at most 0.5)
    PASS  power        224.8 mW on the run test=workload, mode func, corner typ_1p20V_25C
    PASS  ir           drop/VDD 0.069333 %, drop/VSS 0.070417 %
    PASS  gatesim      24 of 24 items passed
    PASS  mutants      96.667 % (29 of 30), control 90 % (18 of 20)
    PASS  drc          3 of 3 items passed, 862 KLayout rules
    PASS  lvs          11 of 11 items passed
    SIGNOFF PASS gimpo_det_175: 29 passed

Every own check passed in the same run, with no pending row: the clock check
(100 and 93 ps slow, every lead in its window), four-state reset, lane
rules, the two-step proof of the routed netlist (EQUIVALENT), scan shift (17
chains, 16,336 flops), TopMetal2, feed points (612 and 595, release 1.1's),
idle power (4.6%), views (84 port checks, largest difference 39.2 ps),
spare cells (3,984 in 332 groups unchanged) and drop-in (188 pins, 10
macros, 69 straps).

Run W8 was the release run: ``make signoff SIGNOFF_FLAGS="--release -j 6"``
from a clean clone of 5606a43 with an empty build folder, in 87 min 43 s
while a CI run shared the machine. It rebuilt the layout at the pinned 8
threads, and its final DEF has the same SHA-256 as B1's (ef923e62...). The
sign-off command ended SIGNOFF PASS gimpo_det_175 with the release bars: 30
checks passed, record 22 of 22 against W7's figures, the kit's extra DRC
rules left out as the release bars allow for a block of over 10,000 cells
(W7 ran them, 3 of 3). Its slacks equal W7's. Every own check passed with
no pending row, the clock check at 100 and 93 ps slow and 53 and 36 ps
fast, and ``make signoff`` exited 0. Release 2.1 is signed off.
