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
release 1.0 were removed, and the 40 gaps that the new cells left beside
them were filled again (``ECO1_FILL_*``). Legalization ran with every cell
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

The measured figures are those of run E1 (``--only logic,timing``); run W3
gives the same.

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

The table compares release 1.0 (run W2) with release 1.1 (run W3).

6 Not checked
=============

The repair branch of the script did not run, since nothing needed repair.
The density rules were not run, as for release 1.0.
