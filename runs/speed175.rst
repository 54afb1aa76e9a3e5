================================================
Speed grade: 175 MHz on a new base (release 2.0)
================================================

Release 2.0 is the function of release 1.1 at a core clock of 5.714 ns
(175 MHz), on a new netlist, placement, clock trees and routing that keep
release 1.1's outline, pins, macros and TopMetal1 straps. ECO 1 is folded
into the RTL, the testbench is release 1.1's, and the block now carries
spare cells. Every layout run below used 8 threads (``make gds
THREADS=8``), and each repeats exactly at that count.

1 The first placement at 5.714 ns
=================================

Run M1 (commit 3f12f4c) synthesized the folded RTL unchanged and placed it
on release 1.1's floorplan with the new period, with scan flops, clock
gates, 5% OCV and 0.19 ns of setup uncertainty in. Synthesis gave 112,417
cells and 16,336 registers (111,427 at 6.25 ns), and placement 65%
utilization with a worst slack of -0.463 ns and -140.17 ns in total, with
ideal clocks and placement parasitics. ``flow/path_classes.tcl`` sorted
every endpoint within 0.5 ns of failing into the classes of the timing
budget, as listed below.

==============  =========  ========  ============  ======================================================
Class           Failing    Worst     Total (ns)    Worst path
==============  =========  ========  ============  ======================================================
SRAM reads      512        -0.463    -138.70       ``u_d1`` B_DOUT to ``read_d1`` (2P, lane 1)
stream_tready   22         -0.237    -1.29         ``stream_tready`` to ``stream_tuser[5]``
decimator       1          -0.137    -0.14         ``frame`` to ``pos_coeff_a``
engine          3          -0.037    -0.04         ``avg_difference`` to ``u_avg_mult.partial``
scheduler       0          +0.101    -             ``core_cfg_zero_span`` to ``waiting``
readout         0          +0.373    -             square-root steps
SRAM inputs     0          over 0.5  -             -
gate enables    0          over 0.5  -             -
lane inputs     0          over 0.5  -             -
stream outputs  0          over 0.5  -             -
==============  =========  ========  ============  ======================================================

Run M2 then built the clock tree with release 1.1's scripts, which delay
the capture registers by 0.18 ns, and repaired timing. The reads stayed at
-0.225 ns, and the engine's charge multiplier at -0.152 ns, where 0.2 ns of
OCV on the clock's unshared tree and a chain of drive-1 rebuffers on the
multiplier's operand add up. The tready path closed by repair.

The measurement therefore called for the SRAM clock lead and for nothing in
the RTL. The decimator loop and the engine stages missed by less than what
repair recovers, and both closed without a change to the RTL or the
pipeline in every later run. No architecture change was made, so no
pipeline review was needed.

2 Changes and what each gained
==============================

* **SRAM clock lead** (fbd9b7e). After the tree, each SRAM's clock pins
  move onto a branch of their capture registers' path that lies about
  0.5 ns ahead, through a lead buffer. Placed at CTS (run M3) the reads
  went from -0.225 to +0.006 ns and the whole design to +0.006 ns.
* **Repair pricing** (b87bd40, in tools/). Repair had sized 2,106 cells
  down for area. With speed priced higher and the reachable ends closed,
  the engine went from +0.049 to +0.268 ns and the scheduler from +0.027 to
  +0.235 ns at CTS.
* **Repair order on global routes** (fbd9b7e). Design repair on global
  routes had added 743 buffers after timing repair and left -0.159 ns. It
  now runs first, and setup is repaired again behind hold repair.
* **Pins from release 1.1's footprint** (0c80c47). The pins had taken
  slots from the netlist, so 129 of 188 moved. The floorplan now places
  every pin where release 1.1 has it. Run C1 on this base was the first
  routed layout at 175 MHz: sign-off's slack, clocks, electrical,
  placement, macros and grid checks passed, with +0.060 ns setup and
  +0.098 ns hold.
* **Clock tree without group buffers** (ddefe84). C1's clock check found a
  lane skew of 0.717 ns. The group buffers of release 1.x had put each
  decimator SRAM's capture registers 0.4 ns behind the rest of the lane,
  which the old check had left out on purpose. Without them (C2) the tree
  balanced the capture registers, but a lead buffer at the decimator gate
  driving a long wire to its macro slowed the gate's whole branch (0.704
  ns). With the lead buffer at the tap's driver (C3) the skew fell to 0.226
  and 0.221 ns, and with the lead buffers on the gate before the tree is
  built (C5), to 0.176 and 0.182 ns.
* **Lead trimmed on the routed wires** (ddefe84). The placement estimate
  missed the routed lead by up to 0.08 ns and the global-route estimate by
  up to 0.13 ns, so one or two of ten SRAMs left the 0.45 to 0.60 ns window
  in every run. ``flow/lead_eco.tcl`` now measures the lead on the
  extracted routed wires and adds a stage or resizes the macro's driver,
  then routes the touched nets again. In run C17 it resized two drivers
  (0.603 to 0.530 ns, 0.611 to 0.534 ns), and every lead then lay within
  0.465 to 0.597 ns at the slow corner.

3 Before and after
==================

The figures of release 1.1 are from its release run W4 (266e592). Those of
M1 are the placed layout's own timing with ideal clocks. Those of C17 come
from sign-off run W5 where marked, and from the project's clock check
otherwise.

==============================  ====================  ================  ========================
Figure                          Release 1.1 (W4)      M1 (3f12f4c)      C17 (ddefe84)
==============================  ====================  ================  ========================
core_clk period                 6.25 ns               5.714 ns          5.714 ns
synthesized cells               111,427               112,417           112,417
spare cells                     none                  none              3,984 in 332 groups
utilization                     66%                   65%               67%
worst setup slack, slow         +0.309 ns             -0.463 ns         +0.083 ns (W5)
worst hold slack                +0.074 ns             -                 +0.087 ns (W5)
failing endpoints               0                     538               0
SRAM read timing, slow          capture skew 0.18 to  no lead           lead 0.465 to 0.597 ns
                                0.20 ns
lane skew, slow                 84 ps (capture        -                 156 and 186 ps
                                registers left out)
power, full load                203.75 mW             -                 224.66 mW (W5)
==============================  ====================  ================  ========================

4 What failed on the way
========================

* Lead buffers placed at the macro hung a long wire on the decimator gate,
  whose drive-1 output then ran its whole branch 0.5 ns late (C2).
* With lead buffers on the gates before the tree, the tree builder used
  inverters (C4), whose nets carry the clock inverted and cannot feed an
  SRAM, and it built trees behind the lead buffers. The tree now takes
  buffers only, and the lead step takes those trees out.
* A lead trimmed by estimate: a running average of the stage delay
  oscillated (C6, C7), and the global-route estimate read 0.13 ns low
  against the extraction (C9).
* The first post-route trim read the parasitics in the session without a
  SPEF file and saw leads 0.2 ns low (C10). It now writes and reads a SPEF
  as the final step does.
* A faster stage driving the macro loaded the stage before it and lowered
  the lead it should have raised (C16).

5 Lane skew
===========

The plan's target of 150 ps within a lane is missed: 156 ps in lane 0 and
186 ps in lane 1 at the slow corner in C17 (61 and 63 ps at the fast
corner). In both lanes the decimator's gated branch ends about 0.1 ns
behind the scheduler's, and the tree builder's own estimate had them within
62 to 75 ps. The attempts are listed below.

==========  ==================================================  =============
Run         Change                                              Lane skew
==========  ==================================================  =============
C3          group buffers removed, lead buffer at the tap       226, 221 ps
C5          lead buffers on the gate before the tree            176, 182 ps
C6          tree built to 30 ps instead of 60 ps                187, 183 ps
C7, C16     smaller lead buffers on the gates                   103, 183 ps
                                                                (leads out of
                                                                the window);
                                                                181, 185 ps
C14         decimator gate fed one tree level higher            243, 192 ps
C15         routed tree evened out by the layout tool           no change: it
                                                                counts the
                                                                leads as skew
                                                                and undid its
                                                                round
C13, C17    C5 with the lead trimmed on the routed wires        156, 186 ps
==========  ==================================================  =============

The skew is met at the fast corner and costs no slack: setup and hold pass
in both modes at both corners. What limits it is the decimator gate
(``sg13g2_slgcp_1``, the kit's only gate cell) driving its branch and the
two decimator SRAMs' lead buffers, and the routed wires of that branch,
which the tree builder's estimate does not see.

6 Sign-off
==========

Run W5 was the whole sign-off command with ``--record`` on layout C17,
built at d1f93cb, whose layout scripts and constraints are those of the
later commits: SIGNOFF PASS gimpo_det_175, 29 checks passed, with the kit's
extra DRC rules (frozen, rebuilt, levels, faults and record not applicable),
in 74 min 40 s. Its main lines are below.

::

    PASS  slack        39 of 39 items passed
          setup/func/slow_1p08V_125C  0.083473 ns, u_d1 B_DOUT[23] to read_d1[23] (lane 1)
          hold/func/fast_1p32V_m40C   0.095109 ns, s0_write_data[1] to u_s0 A_DIN[1] (lane 1)
    PASS  power        224.7 mW on the run test=workload, mode func, corner typ_1p20V_25C
    PASS  ir           drop/VDD 0.069333 %, drop/VSS 0.070417 %
    PASS  rtl          1766 of 52017 compare points rest on 20000 random cycles
    PASS  gatesim      24 of 24 items passed
    PASS  mutants      96.667 % (29 of 30), control 90 % (18 of 20)
    PASS  drc          3 of 3 items passed, 862 KLayout rules
    PASS  lvs          11 of 11 items passed
    SIGNOFF PASS gimpo_det_175: 29 passed

The worst setup path is still a 2P read, now at +0.083 ns with the lead,
and the worst hold path is an engine SRAM's data input at the fast corner,
where the lead of about 0.2 ns helps. The three mutant survivors are
release 1.0's (tests/README.rst, section 8); the locked testbench could not
gain a test for them in this job.

The project's own checks on the same layout all passed but the clock
check's lane skew, which stands pending (section 5): four-state reset, lane
rules with their failure cases, scan shift (17 chains, 16,336 flops), the
two-step proof of the routed netlist and its failure case, TopMetal2, feed
points (release 1.1's 612 and 595), spare cells, views (84 port checks,
largest difference 39.2 ps), drop-in, and the SRAM lead in both modes at
both corners. The direct proof of the routed netlist against the RTL ended
INCONCLUSIVE when its 1,800 s budget ran out (tests/README.rst, section 14).

Run W6 was the release run: ``make signoff SIGNOFF_FLAGS="--release -j 6"``
from a clean clone of 36d7642 with an empty build folder, in 57 min 39 s.
It rebuilt the layout at the pinned 8 threads, and its final DEF has the
same SHA-256 as C17's (06d5161e...). The sign-off command ended SIGNOFF PASS
gimpo_det_175 with the release bars: 30 checks passed, record 22 of 22, the
kit's extra DRC rules left out as the release bars allow for a block of over
10,000 cells (W5 ran them, 3 of 3). Every own check passed, the clock check
ending open on the lane skew of tests/pending alone, and ``make signoff``
exited 0. Release 2.0 is not signed off, because the lane skew target stays
missed.
