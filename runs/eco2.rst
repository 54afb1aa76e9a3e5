==========================================================
Release 2.2: clearable core status bits in metal alone
==========================================================

Release 2.2 adds the status clear of version 1.2 (GIMPO-DET specification,
section 7.6, and GIMPO-DET interface, section 6.3) to release 2.1's routed
layout B1 in the metal and via layers alone, from the spare cells that
release 2.0 placed. rtl/ and tb/ stay release 2.1's. The change is a patch
in eco/ that ``make eco-source`` applies to a copy under build/eco2, and the
layout change is the stage flow/eco2.tcl on the database that make rebuilds
byte for byte as B1 (``make eco``). ``make signoff`` signs off release 2.2,
and ``make signoff-2.1`` release 2.1 from the same checkout. Every layout
run below used 8 threads.

1 The change in cells
=====================

The patched RTL synthesizes to 16,348 registers, twelve more than release
2.1, and to no other new register. The proof of the resynthesized netlist
against the patched RTL (``make eco-equivalence``) ended EQUIVALENT. The
stage builds the same logic from spare cells found by query, each function
taking the free spare nearest the logic that it joins, and writes
build/eco2/flow/spares_used.csv, which ``make spare-used-map`` copies to
doc/spare_cells_used.csv. The parts are listed below.

================================  =====  =====  ===================================================
Part                              Flops  Gates  Cells and connections
================================  =====  =====  ===================================================
STATUS write decode               0      6      NOR4 and NOR2 over address, NAND4, an inverter of
                                                commit_armed and a NOR4 with ring_in_valid; one
                                                buffer takes a scan load off address[1], whose net
                                                had eight sinks
clear request and mask            9      10     request flop; eight mask flops, each with a MUX2
                                                that holds it; two buffers share the write among
                                                the MUX2s
ID 0x4744_0102                    0      7      NOR4 pair over ring_in_data, NAND4 and NOR2 with
                                                byte_count, A21O into data_shift[1], NAND2 and
                                                A21O into data_shift[0]
request synchronizer and edge     3      1      two stages and the edge flop, the pulse from a MUX2
pulse to the lanes                0      2      one buffer near each lane's status flops
lane status, per bit              0      16     a NAND2 of pulse and mask bit, and an AND (A21O or
                                                MUX2) of the status output with it
total                             12     42     54 cells in 18 of the 332 groups
================================  =====  =====  ===================================================

Each masked status output enters its own next state through the AND, so
the equation of the specification holds and an event still wins. Lane 0's
st_dropped output reaches TopMetal1, and a net that reaches TopMetal1 must
not be routed again, so its mask goes onto the other input of the AND term
that the output enters (A2 of an A22OI), which gives the same next state.
The stage finds such nets from their TopVia1 vias (222 in release 2.1) and
never reroutes one.

2 Clock, reset and scan connections
===================================

Each used flop's clock joins the nearest leaf with room for a ninth sink.
The ring flops take ring_clk leaves of the ring node, the core flops
ungated core_clk leaves of config_sync. The mask flops' reset pins move
from their group's low tie to its high tie, the request takes a ring reset
net and the core flops a core reset net. The clock check lists the leaves
and the latency of each new sink against the leaf's other registers.

=======================  ============================  =====  ==========  ==========
Spare flop               Leaf                          Sinks  Slow, ns    Fast, ns
=======================  ============================  =====  ==========  ==========
request (g12_10)         clknet_leaf_36_ring_clk       8      1.231       0.533
mask 0 (g11_10)          clknet_leaf_26_ring_clk       7      1.249       0.532
mask 1 (g12_09)          clknet_leaf_1_ring_clk        8      1.247       0.532
mask 2 (g10_10)          clknet_leaf_18_ring_clk       8      1.251       0.533
mask 3 (g13_10)          clknet_leaf_38_ring_clk       3      1.256       0.543
mask 4 (g09_10)          clknet_leaf_14_ring_clk       8      1.250       0.534
mask 5 (g11_09)          clknet_leaf_25_ring_clk       7      1.252       0.534
mask 6 (g10_09)          clknet_leaf_6_ring_clk        8      1.253       0.535
mask 7 (g12_11)          clknet_leaf_35_ring_clk       8      1.230       0.533
first stage (g12_08)     clknet_leaf_27_core_clk       7      1.893       0.821
second stage (g11_08)    clknet_leaf_28_core_clk       6      1.894       0.821
edge flop (g10_08)       clknet_leaf_22_core_clk       8      1.886       0.818
=======================  ============================  =====  ==========  ==========

Each new sink arrives within 1 ps of its leaf's other registers at both
corners (``make check-clock`` on layout F2). The table counts the sinks with
the new flop, so every leaf stays within the fanout limit of eight.

The three core flops enter chain 9 ahead of u_config.cfg_capture_dwell[2]
as one segment in the synchronizer's order, so that the first stage drives
only the second. The nine ring flops enter chain 16 ahead of
u_ring.data_shift[0], in a path of nearest neighbours from the request.
Chain 9 now holds 1,007 flops and chain 16 holds 290, and every chain
passed the scan shift on the changed netlist (``make scan-shift`` with the
used list, 16,348 flops).

3 Routing and goals
===================

The stage lifts the dont_touch flag from the spare cells and tie nets that
it uses, destroys the wires of the 153 nets whose pins changed and routes
them again, with no capacity for TopMetal1 in global routing. It then
checks that no cell was added, removed, resized or moved and that no
rerouted net reaches TopMetal1, and sets the flags again. The nets fall
into these groups.

=============================================  =====
Nets                                           Count
=============================================  =====
outputs of the used cells                      54
tie nets of the 18 groups                      31
inputs of the decode, ID and mask logic        31
status outputs and the one AND term input      8
clock leaves                                   12
reset nets                                     3
scan-enable nets                               12
chain links                                    2
total                                          153
=============================================  =====

The inputs of the logic are the eight address bits, commit_armed, a copy
of ring_in_valid, eight copies of ring_in_data, the three byte_count
flops, data_shift[4] to data_shift[11] and the two old next states of
data_shift[0] and data_shift[1].

The goals of the sign-off configuration are zero cells added, removed,
resized and moved, and at most 167 nets rerouted. The bound follows from
the change's size: one output net for each of the 54 cells, two tie nets
for each of the 18 groups (36), the 31 inputs of the logic, the eight
status terms, a clock, reset and scan-enable net for each of the twelve
flops (36) and the two chain links.

Run W10 counted 157 nets rerouted against the bound of 167, four more
than the stage routed. A compare of the two DEF files names them: net11486,
net11489, u_config.cfg_capture_k_discharge[1] and u_ring.cfg_k_qp_meter[0],
neighbours whose wires the detailed router moved to make room near the used
groups g12_10 and g11_10. Setting every other net dont_touch before the
router did not stop that (a trial on F2's inputs gave the same four). Its frozen check passed 10 of 10 items
(ports, pins, pin order, outline, placement, base layers, clock tree with
the twelve sinks excepted, and the TopMetal1 and TopVia1 layers), and its
goals 8 of 8.

4 Before and after
==================

The table below sets release 2.1 (layout B1, runs W7 and W8, and its clock
check) beside release 2.2 (layout F2, run W10, and ``make check-clock``,
``make check-idle-power`` and ``make eco-layers`` on F2). Setup is at the
slow corner and hold at the fast corner.

==============================  ==========================  ==========================
Figure                          Release 2.1                 Release 2.2
==============================  ==========================  ==========================
setup, worst                    +0.031 ns, stream_tready    +0.031 ns, stream_tready
                                into stream_tdata[10]       into stream_tdata[10]
hold, worst                     +0.095 ns                   +0.095 ns
lane skew, slow                 100 and 93 ps               100 and 92 ps
lane skew, fast                 53 and 36 ps                53 and 37 ps
SRAM lead, slow                 0.465 to 0.597 ns           0.466 to 0.597 ns
SRAM lead, fast                 0.206 to 0.260 ns           0.206 to 0.260 ns
ring_clk registers              281                         290
ring_clk skew, slow and fast    34 and 8 ps                 43 and 19 ps
ring_clk mean latency, slow     1.242 ns                    1.246 ns
full-load power                 224.81 mW                   224.87 mW
clock tree power                54.71 mW                    54.73 mW
idle standard-cell power        8.22 mW (4.6%)              8.28 mW (4.6%)
IR drop, VDD and VSS            0.069% and 0.070%           0.069% and 0.0705%
masks changed                   none                        Metal2 to Metal5, Via1 to
                                                            Via4
==============================  ==========================  ==========================

The ten worst endpoints of each check, in the stage's own timing on the
extracted wires before and after the change, are the same endpoints in
the core_clk groups, within 1 ps (setup at the slow corner: the read_d1
registers of lane 1's decimator from +0.057 ns; hold at the fast corner:
the A_DIN pins of lane 1's first state SRAM from +0.105 ns). In the
ring_clk setup group the worst slack fell from 5.800 to 4.469 ns on
data_shift[21], because the ID decode loads the buffered copies of
ring_in_data, and it stays far from the 20 ns period. The new flops' scan
inputs have at least 0.178 ns of hold slack at the fast corner in mode
shift, and their data inputs at least 4.5 ns of setup slack.

5 Failed on the way
===================

* The database refused to disconnect a pin of a spare cell or to connect
  one to a tie net, because both are dont_touch. The stage now
  lifts the flag on what it uses and sets it again after routing.
* address[1] already had eight sinks and no buffered copy. The stage gives
  such a net a spare buffer beside its driver, which takes over the scan
  load and the new one.
* Layout F1, the first whole run (sign-off run W9), failed the frozen
  check on TopMetal1 and TopVia1: lane 0's st_dropped net lost the TopVia1
  that its old route had, and a rerouted input copy of ring_in_valid gained
  one. The stage now leaves every net that reaches TopMetal1 alone and
  gives global routing no TopMetal1 capacity (layout F2).
* With the detailed router's top layer set to Metal5, the 222 nets that end
  on TopVia1 read as 1,401 shorts on Metal5, so the router keeps the flow's
  top layer.
* Run W10 ended with ERROR in the sign-off command's comparison of the
  layout with the resynthesized netlist: 460 of 16,352 registers, all in
  the multipliers' partial products, were undecided. The reference became
  the patched synthesized netlist (section 1).
* The bench's clear test first read STATUS at cycle 3 after a clear, which
  the interface allows to return either value, and failed the lane-rule run
  at the bench's default 6.25 ns. The test now reads at the first cycle
  that the interface guarantees, for any core period.
* The layer compare took 5 min 30 s on the whole die, and its failure case
  now runs on a 100 um window around the moved cell (27 s).

6 Release run W11
=================

Run W11 was ``make signoff SIGNOFF_FLAGS="--release -j 6"`` on a clean
clone of 1003231 under /work with an empty build folder, in 71 min 47 s
while a CI run shared the machine. It rebuilt layout B1 (final DEF SHA-256
ef923e62...) and layout F2 (6d65a445...), both byte for byte as the
development build. The sign-off command ended as below, and every own check
passed after it: the four-state reset check, the lane rules (12 of 12 runs,
0 rule messages), the clock check, the two-step routed-netlist proof
(EQUIVALENT twice), the scan shift (17 chains, 16,348 flops), TopMetal2,
the feed points, idle power (8.28 mW, 4.6%), the views (84 port checks,
largest difference 39.2 ps), the spare cells (54 used), the drop-in check,
the layer compare (8 of 34 layers differ, all routing), the name check
(12 spare registers) and the proof of the patched synthesized netlist
(EQUIVALENT). make signoff exited 0.

::

    PASS  frozen       10 of 10 items passed, 476 s
    PASS  equiv        6 of 6 items passed, 471 s
    PASS  rtl          7 of 7 items passed, 2031 s
    PASS  goals        8 of 8 items passed, 0 s
    PASS  record       22 of 22 items passed, 0 s
    SIGNOFF PASS gimpo_det_175_eco2: 31 passed; not applicable: rebuilt, levels, faults

7 Gaps
======

* Four nets whose pins did not change were rerouted by the detailed router
  (section 3), so the change routed 157 nets, not only the 153 whose pins
  changed. Their pins, cells and layers are unchanged, and every check
  passed on the result.
* The LEF abstract of release 2.2 equals release 2.1's in its outline,
  pins, antenna values and supply pins, but its obstructions on Metal2 to
  Metal5 follow the rerouted wires. A chip route that used gaps in release
  2.1's obstructions must be checked against release 2.2's.
* The read-after-clear cycle and the clear's outcome at a capture were
  simulated at core periods of 5.714 and 6.25 ns, and the interface's rule
  for other periods is derived from the logic, not simulated at each.
* The mask comparison's failure case runs on a window around the moved
  cell, not on the whole die.
* The clear is simulated on the RTL and, in the sign-off command's
  gate-level runs, on the routed netlist of release 2.2 (the run
  ``ring,overload,clear`` with three start states). The scan shift and the
  four-state reset check do not exercise a clear.
