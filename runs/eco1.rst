================================================
ECO 1: overload status on the release 1.0 layout
================================================

ECO 1 adds STATUS bits 10 and 11 (a sticky flag per lane, set by a taken
full-scale sample) and sets ID to 0x4744_0101, as section 7.5 of the
GIMPO-DET specification describes. It was made as a block owner makes a
change after hand-off. The released RTL, constraints and layout scripts
are unchanged, and make still rebuilds release 1.0's routed database (run
V1). The RTL and bench change is a patch in eco/ that ``make eco-source``
applies to a copy under build/eco, and the layout change is the script
flow/eco1.tcl on the rebuilt routed database (``make eco``).

1 The change in cells
=====================

The patched RTL synthesizes to 16,336 registers, eight more than release
1.0, and to no other new register. The script builds the logic of those
eight registers by hand from nets that the routed database already has,
found by query, and connects it in the places that the RTL names.

* The taken condition of a lane is the D input of its ``pos_valid``
  register, which loads exactly ``accept``. A NAND4 tree over the 18 bits of
  ``sample_value`` and that net gives the full-scale event, and
  ``st_overload`` holds it until the apply capture (``core_clear_start``),
  like ``st_dropped``.
* ``u_config.core_overload`` and the two stages of ``u_overload_sync``
  follow the dropped bits' scheme, on clock, reset and scan-enable nets of
  the same roots as their twins'.
* STATUS bits 10 and 11 and ID bit 0 were constant zero in release 1.0. Each
  new term is the word load (``ring_in_valid`` with a byte count of 1) and
  the address decode of the byte in flight, ORed into the load input of its
  ``data_shift`` bit by an A21O. ``byte_count`` leaves reset at 7, so its
  flops hold the complement of the register, which the script checks by the
  flops' names.

The cells added are listed below, with their places in um. Every new flop is
an ``sg13g2_sdfrbpq_1`` scan flop.

==============================  =============================  ======  ==================
Cells                           Masters                        Count   Place (x, y)
==============================  =============================  ======  ==================
lane 0 full-scale tree          nand4 x4, nand3, nor3, nor2    7       143 to 479, 321 to 533
lane 0 flag and next state      sdfrbpq, nor2b, a21o           3       550 to 876, 627 to 885
lane 1 full-scale tree          nand4 x4, nand3, nor3, nor2    7       102 to 420, 1,259 to 1,501
lane 1 flag and next state      sdfrbpq, nor2b, a21o           3       546 to 931, 915 to 1,183
core registers                  sdfrbpq x2                     2       916, 888 and 942, 990
synchronizers                   sdfrbpq x4                     4       940 to 1,200, 892 to 994
ring address decode and load    nor4 x2, nor2, and4, and2 x2,  8       1,289 to 1,480, 1,149 to 1,240
                                nor2b, and3
ring data inputs                a21o x3                        3       1,281 to 1,354, 1,040 to 1,145
**total**                                                      **37**
==============================  =============================  ======  ==================

Each new cell stands on fill that the script takes out: 75 fill cells of
release 1.0 were removed, and 40 new fill cells (``ECO1_FILL_*``) fill what
the new cells left of them. Legalization ran with every cell
of release 1.0 locked and moved nothing. The flops went into the chain link
nearest to each of them, in a chain of their own clock, ahead of a flop that
is not the first of its chain: two into each of chains 7 and 8 (1,005 flops
each) and four into chain 16 (281 flops). The changed nets were 120. On
global routes no limit was broken and no path fell below 0.1 ns of setup or
0.05 ns of hold margin, so no repair ran. The script takes 30 s at 8
threads.

2 Frozen figures and goals
==========================

``signoff/gimpo_det_eco1.toml`` keeps ports, pins, pin order, outline,
placement and the clock tree of release 1.0's routed layout, and lists the
eight new flops under ``except``, which the clock-tree check prints as added
sinks. The goals are derived from the size of the change as follows.

=============  =====  ========================================================  ========
Figure         Bound  Derivation                                                Measured
=============  =====  ========================================================  ========
cells_added    45     8 flops and 29 gates that the change needs (per lane 5     37
                      for the 19-input AND and 4 for the flag, 11 for the ring
                      read), plus one repair buffer for each new flop
cells_removed  0      the change removes no logic; fill is not counted           0
cells_resized  0      no cell of release 1.0 takes part in the change            0
cells_moved    0      placement is kept                                         0
nets_rerouted  180    the 120 nets whose pins change, and half as many again     142
                      for neighbours that the router moves aside
=============  =====  ========================================================  ========

The measured figures are those of run E1 (``--only logic,timing``); runs W3
and W4 gave the same.

3 Layers changed
================

``make eco-layers`` compares every layer of the ECO GDS with release 1.0's
by XOR. 17 of the 34 layers differ: the base layers under the new cells
(Activ, GatPoly, Cont, pSD, NWell), Metal1 with its pins, every via and
metal layer from Metal2 to TopMetal1, and TopVia1. TopMetal2 stays empty. A
change of the metal layers alone would have needed spare cells placed in
release 1.0, which it does not hold (integration notes, section 10).

4 Failures on the way
=====================

The first versions of the script failed as follows, each caught by the
script itself or by an equivalence proof.

* Registers were looked up with the suffixes of plain and reset flops only,
  and ``u_ring.byte_count`` (a set register, ``$_DFFE_PP1P_``) was not
  found. Every suffix that synthesis uses is now tried.
* The scan chains were traced through buffers and delay cells only, and
  every chain stopped at the first inverter pair that repair had put on it
  (4,891 of 16,328 flops traced). Inverters are now followed.
* New gates and their output nets had the same names, which the sign-off
  netlist reader refuses. Output nets now end in ``_out``.
* The ring load term took ``byte_count`` at its flops' outputs as the
  register value. The sign-off equiv check and the routed-netlist proof
  both found ``data_shift`` bits 0, 10 and 11 differing, and the proof
  pointed at the load gate. A set register's flop holds the complement, so
  count 1 reads as 0, 1, 1; the gate was changed to NOR2B and AND3.
* An unconditional repair added nine buffers to changed nets that broke no
  limit, and the fill left them no room (legalization 39 sites short). The
  repair now runs only where a limit or a margin is missed, with every other
  cell and net held, and its cells are placed in fill like the others.
* The feed-point check compared the comment that names the source DEF. It
  now compares the points alone.
* The sign-off bench takes at most twelve runs, so the overload test shares
  its run with the ring test (``+test=ring,overload``).

5 Before and after
==================

The table compares release 1.0 (run W2, layout C9) with release 1.1 (run
W4, ECO 1 on the same layout rebuilt). Both are whole sign-off runs with
the release bars from a clean checkout.

==============================  ========================  ========================
Figure                          W2 (8d72b49)              W4 (266e592)
==============================  ========================  ========================
verdict                         SIGNOFF PASS, 30 passed   SIGNOFF PASS, 31 passed
                                                          (frozen now judged)
setup slack, slow, func         +0.309 ns                 +0.309 ns
hold slack, fast                +0.074 ns                 +0.074 ns
synthesized cells               110,969                   111,427 (patched RTL)
registers                       16,328                    16,336
routed cells added by the ECO   -                         37
nets rerouted                   -                         142
wire length                     5.68 m                    5.69 m
power, workload, typical        203.68 mW                 203.75 mW (cells 163.02,
                                                          SRAMs 40.73)
idle power                      7.63 mW, 4.7%             7.68 mW, 4.7%
static IR drop VDD, VSS         0.070%, 0.059%            0.070%, 0.059%
clock skew, port skew (shift)   0.280, 0.193 ns           0.280, 0.193 ns
coverage, lines and branches    99.3%, 98.4%              99.3%, 98.4%
mutants, all and control        96.7%, 90%                96.7%, 90%
rtl check                       7 of 7, 1,766 points on   7 of 7, 1,765 points on
                                random runs               random runs
==============================  ========================  ========================

The setup and hold margins did not move, because the worst paths of the
block are far from the change. The new paths have at least 1.18 ns of setup
slack at the slow corner on global routes (the flags' next-state inputs),
and the crossing from ``core_overload`` to the synchronizers has 5.5 ns
against its bound. The mutant draw leaves the three survivors of release 1.0
(tests/README.rst, section 8), and none of its mutants lay in the overload
logic, which the faults of tests/README.rst, section 12, cover instead.

6 Release runs
==============

Run W3 (``make signoff SIGNOFF_FLAGS="--release -j 6"`` on a clean checkout
of 5130f80) ended in SIGNOFF PASS for gimpo_det_eco1, 31 passed, in 86 min
30 s. Every own check passed but the project's direct proof of the ECO
netlist against the patched RTL, which ran out of its 1800 s budget at 6
threads:

::

  Verdict: INCONCLUSIVE (exit 2): budget-exhausted 204 compare points are
  not decided: _8330_[13]@1, _8330_[14]@1, ...

The same proof on a byte-identical netlist had ended EQUIVALENT in 1 min
40 s at 8 threads and in about 3 min in the CI trial at 4 threads. Taking
the thread count for the cause, every proof was set to 4 threads (266e592),
and run W4 repeated the whole release run from a clean checkout of that
commit. The sign-off command passed again:

::

  PASS  goals        8 of 8 items passed, 0 s
  PASS  record       22 of 22 items passed, 0 s
  SIGNOFF PASS gimpo_det_eco1: 31 passed; not applicable: rebuilt, levels, faults

W4's own checks passed (four-state reset and lane rules on the patched
sources, clock check, scan shift of 17 chains and 16,336 flops, TopMetal2,
feed points, idle power at 4.7%, and the views with 84 port checks and a
largest difference of 29.3 ps), but the direct proof ran out of its budget
again at 4 threads, with 239 points undecided. Four further attempts on the
same netlist (8 and 4 threads with a 3600 s budget, with release 1.0's
synthesis stages as further hints, and in the folder of the first passing
run) were stopped undecided after 8 to 26 minutes. The thread count was not
the cause. W4 took 88 min 9 s, 30 of them in the undecided proof. Its ECO
DEF is byte-identical to W3's, and the ECO layout is the same when the
script runs at 4 or 6 threads.

The undecided points are multiplier partial products of the golden
(``_8330_``, ``_8339_``), which the ECO netlist holds in the form that
release 1.0's synthesis gave them, while the hints come from the synthesis
of the patched RTL. The proof is therefore now made in two steps (eco/eco1.mk,
6dab5c6): the ECO netlist against the resynthesized patched netlist, which
has the same multipliers, and that netlist against the patched RTL. Run Q1
made both on W4's build, at 6dab5c6's proof (``make eco-equivalence-final
eco-equivalence-fails``), in 1 min 53 s:

::

  Verdict: EQUIVALENT (exit 0): ... mode replace, with registers free
  Verdict: EQUIVALENT (exit 0): ... assuming inputs held at constants:
  scan_en=0, test_mode=0
  the ECO proof caught release 1.0's netlist

The second line is the ECO netlist against the resynthesized netlist (6 s
of search), and the last is the failure case, release 1.0's routed netlist
against the same reference, which ends NOT-EQUIVALENT. The release run
itself did not include the two-step proof; Q1 ran it on the netlist that W4
signed off.

Run V1 (``make signoff-1.0`` on a clean checkout of 03c79d6, not a release
run) rebuilt release 1.0 with the unchanged flow and signed it off with its
own configuration: SIGNOFF PASS gimpo_det, 30 passed (frozen, rebuilt,
levels and faults not applicable), with the kit's extra DRC rules, which a
non-release run includes, 3 of 3; every own check passed, in 97 min 37 s.
Run X2 (``signoff run --only drc`` on W3's ECO GDS, which differs from
W4's only in the dates of its record headers) ran the extra rules on
release 1.1: 3 of 3 in 61 min.

7 Not checked
=============

The repair branch of the script did not run, since nothing needed repair.
The density rules were not run, as for release 1.0.
