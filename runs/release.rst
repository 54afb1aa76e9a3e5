=====================================
Run W2: release 1.0 sign-off run
=====================================

Run W2 is the release run of the block. It was made from a clean checkout of
commit 8d72b49 with an empty build folder, as

::

  make signoff SIGNOFF_FLAGS="--release -j 8"

which rebuilt synthesis, floorplan, placement, clock trees, routing, GDS and
the hand-off views (layout C9, with a DEF byte-identical to the trial of the
same commit's flow), ran the whole sign-off command with the release bars in
both modes at the slow, typical and fast corners, and then the project's own
checks. It took 47 min 35 s, of which 26 min in the sign-off command. The
verdict was SIGNOFF PASS, and every own check passed.

A first attempt combined ``--release`` with ``--record``, which the command
refuses (``CI and releases compare figures with the record; write it in a
run of your own``). The record was therefore written by run R2 on the same
layout before W2, and W2 compared its figures with it.

1 Verdict
=========

The last lines of the sign-off command were:

::

  PASS  drc          3 of 3 items passed, 1162 s
  PASS  lvs          11 of 11 items passed, 1261 s
  PASS  gatesim      24 of 24 items passed, 1321 s
  PASS  mutants      2 of 2 items passed, 1490 s
  PASS  ir           2 of 2 items passed, 1517 s
  PASS  rtl          7 of 7 items passed, 1555 s
  N/A   levels       no macro is a hardened block with a gds and no netlist
  PASS  goals        3 of 3 items passed, 0 s
  N/A   faults       no [[fault]] is listed for this run
  PASS  record       22 of 22 items passed, 0 s
  SIGNOFF PASS gimpo_det: 30 passed; not applicable: frozen, rebuilt, levels, faults

The four checks that had nothing to judge are: frozen (no ECO, so nothing
is frozen), rebuilt (no view is committed), levels (the block holds no
hardened block of its own) and faults (no project fault is listed).

2 Figures
=========

The main figures of the run are listed below, against the first whole run.

============================  ===========================  ===========================
Figure                        W1 (b375ef4, layout C5)      W2 (8d72b49, layout C9)
============================  ===========================  ===========================
verdict                       FAIL (rtl, crossings,        PASS with ``--release``
                              record)
setup slack, slow, func       +0.286 ns                    +0.309 ns
hold slack, fast              +0.085 ns                    +0.074 ns
clock latency, slow           1.783 ns                     2.276 ns
clock skew                    0.282 ns                     0.280 ns
port skew                     0.211 ns                     0.193 ns (shift), 0.063 ns
                                                           (func)
clock-pin slew, typical       59.9 ps                      54.5 ps
power, workload, typical      204.98 mW (SRAMs 40.73 mW)   203.68 mW (SRAMs 40.73 mW)
IR drop                       0.084 %                      0.070 % VDD, 0.059 % VSS
cells, synthesized            111,983                      110,969
utilization                   65.9 %                       66.1 %
wire length                   5.54 m                       5.68 m, nothing on TopMetal2
DRC                           3 of 3, with the kit's       3 of 3, without the extra
                              extra rules                  rules (release of over
                                                           10,000 cells)
LVS                           11 of 11                     11 of 11
rtl                           failed; [[retimed]] units    7 of 7, no exception listed
                              afterwards                   (runs/rtl_check.rst)
lines and branches covered    99.3 % and 98.4 %            99.3 % and 98.4 %
mutants caught                90 % and 90 %                96.7 % and 90 %
============================  ===========================  ===========================

The own checks gave the figures below.

============================  ===============================================================
Check                         Outcome in W2
============================  ===============================================================
reset-xcheck                  1,000 core and 312 ring cycles, 0 unknown values
lane-rules                    12 of 12 runs pass, 0 rule messages
check-clock                   lane skew 84 ps, SRAM capture skew 0.18 to 0.20 ns (slow);
                              clock-tree slew 0.156 ns (slow) and 0.071 ns (fast) in both
                              modes, from the per-scene report of e6cc197 run on W2's
                              layout afterwards
equivalence-final             EQUIVALENT (routed netlist against the RTL)
scan-shift                    17 chains, 16,328 flops, 0 wrong bits
check-top-metal2              TopMetal2 is empty
check-idle-power              7.63 mW against 162.96 mW of standard-cell power, 4.7 %
check-views                   all views agree; 84 port checks, largest difference 29.2 ps
                              (lane_valid[1] hold, pessimistic)
============================  ===============================================================

3 What was not checked
======================

* The release bars leave out the kit's extra DRC rules for a block of over
  10,000 cells. Run X1, ``signoff run signoff/gimpo_det.toml --only drc`` on
  W2's build of the same commit, ran them after W2 and passed 3 of 3 in
  3,487 s (``PASS  drc  3 of 3 items passed``). The density rules were run by
  neither, since the block carries no fill; fill and density are left to the
  chip.
* The rtl check rests on 64 random runs of 20,000 cycles for 1,766 of its
  51,993 compare points, all arithmetic registers of the multipliers, products
  and squares, which its proof leaves undecided. Those runs found no
  difference.
* DRC and LVS take the SRAMs as black boxes, compared at their pins.
* The power figures leave out glitch power, because the activity comes from
  a run without cell delays.
* Crossings are checked for structure, not for Gray coding, pulse width or
  data stability, which the testbench covers.
