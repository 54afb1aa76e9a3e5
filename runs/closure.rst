============================================
Runs C6 to C9: layout of the revised netlist
============================================

The RTL change of run T1 (unpacked arrays declared descending) left every
register and function as it was, but synthesis gave 110,979 cells in place
of 111,993, and the layout flow, unchanged, gave a different layout. This
record follows that layout from the first rebuild (C6) to the layout that
the whole sign-off run W2 reads (C9). Each run rebuilt placement, clock
trees and routing with 4 threads. Setup is at the slow corner and hold at
the fast corner, in ns.

1 Runs
======

The runs are listed below. "Flow" is the layout flow's own report, with one
extraction for both corners. "Sign-off" is ``signoff run --only`` on the
same layout.

=====  ========  ============================================  ===============  ===============  ==============================
Run    Commit    Change                                        Flow             Sign-off         Outcome
=====  ========  ============================================  ===============  ===============  ==============================
C5     30514fd   old netlist (for comparison)                  +0.326 / +0.082  +0.286 / +0.085  run W1
C6     eb841ec   revised netlist, flow unchanged               +0.008 / +0.080  -                clock check failed twice
C7     0dc38af   group buffers held; setup repair to 0.2 ns    +0.162 / +0.096  +0.152 / +0.072  electrical failed
                 after the tree and 0.3 ns on global routes
C8     e0e48b7   port nets held through repair; case-port      +0.164 / +0.094  +0.123 / +0.071  electrical 19 of 19
                 nets repaired on global routes
C9     b9ec0fd   capture registers placed at their SRAM pins   +0.326 / +0.099  +0.309 / +0.074  read by run W2
=====  ========  ============================================  ===============  ===============  ==============================

Two trials were not kept. A skew target of 0.24 ns with a fourth stage gave
+0.246 ns in the flow, but the capture skew reached 0.317 ns, over the
planned 0.3 ns, and the clock check failed. Setup repair to 0.4 ns on global
routes gave +0.146 ns, because repair then put an inverter pair on a read
data pin.

2 Causes and fixes
==================

**C6.** Setup slack fell from +0.326 to +0.008 ns, with the worst paths from
``stream_tready`` into the readout and in the engines' meter steps. Setup
repair aimed at zero slack after the tree and on global routes, so the
margin of C5 had come from the netlist, not from the flow. The clock check
failed as well:

::

  FAIL: g_lane\[0\].u_lane.u_engine.u_s0.u_macro and its capture registers
        do not share one group buffer

The tree builder had cloned the group buffers of two SRAMs
(``clone_1_sram_g0_s0_root``), so that part of each group hung below a copy
and the SRAM and its capture registers no longer shared their last buffer.
A probe that stopped the clock-tree script after the tree builder showed
the clones there, before any repair.

**C7.** The group buffers are dont_touch from before the tree, the skew
stages after it, and setup repair aims at 0.2 ns after the tree and 0.3 ns
on global routes. The clock check passed. Sign-off's electrical check then
failed:

::

  fail slew/func/slow_1p08V_125C: 4 pins over; worst _097338_/A 2.613 ns (at most 2.507)
  fail port_buffers: 1 ports meet logic with no buffer or pad between: ring_rst_n

Setup repair had taken out the input buffer of ``ring_rst_n`` while removing
buffers that it found useless. The slew was on the net of the ``test_mode``
buffer, which case analysis holds constant in both modes, so timing repair
never sees it, and only the placement-stage repair had buffered it.

**C8.** The port nets are held from the start of the clock-tree stage to the
end of timing repair and then freed, because a held net also refuses
antenna diodes (a first attempt left five antenna violations on the ring
inputs). ``repair_design -case_ports`` runs again on global routes.
Electrical passed 19 of 19. Setup was then limited to +0.123 ns by one path,
from ``g_lane[0].u_lane.u_dec.u_d1`` into ``read_d1[13]``: the placer had put
that capture register 450 um from its SRAM pin, and repair had added an
inverter pair on the pin.

**C9.** After global placement, each of the 512 capture registers is moved
in front of its read-data pin, past the halo, before the scan chains are
stitched and the cells legalized. The paths that start at those registers
had 0.6 ns to spare, so the longer wire behind them costs nothing that
binds. Setup came back to +0.309 ns in sign-off, above W1. Hold is 0.011 ns
below W1, at an SRAM address pin at the fast corner.

3 Before and after
==================

The table compares the sign-off figures of the closed layout of the old
netlist with those of C9.

=========================  ===============  ===============
Figure                     W1 (C5)          C9
=========================  ===============  ===============
setup slack, slow          +0.286 ns        +0.309 ns
hold slack, fast           +0.085 ns        +0.074 ns
synthesized cells          111,983          110,969
SRAM capture skew, slow    0.16 to 0.22 ns  0.18 to 0.20 ns
clock check                pass             pass
=========================  ===============  ===============

Not checked on C6 to C8: DRC, LVS and the function checks, which the whole
run W2 makes on C9.
