==================================
Run P1: first placement at 160 MHz
==================================

The first placement ran the whole flow up to detailed placement on the
designed floorplan (commit a474046, ``.ci/run`` in a clean checkout, 3 min 12 s
with 4 threads): synthesis, floorplan with the ten SRAMs placed by query,
scan swap of every flop, power grid, timing-driven global placement, scan
stitching by location, repair and detailed placement. Clocks are ideal, with
5% OCV and the setup uncertainty of 0.19 ns.

1 Result
========

The figures are listed below.

========================  =======================================
Figure                    Value
========================  =======================================
Setup WNS, slow corner    +0.088 ns
Setup TNS                 0
Utilization, floorplan    62.9 %
Utilization, placed       64.3 %
Scan chains               16 core_clk (1,003 to 1,004 flops), 1 ring_clk
Congestion estimate       4 gcell edges over capacity by one track
========================  =======================================

The target for this stage is a WNS no worse than -0.31 ns (5% of the
period), so placement meets it with margin.

2 Worst paths
=============

The worst path runs from a decimator SRAM's read port into its capture
register, as the plan foresaw (design review R10).

::

  Startpoint: g_lane[0].u_lane.u_dec.u_d1.u_macro
  Endpoint:   g_lane[0].u_lane.u_dec.read_d1[8]
     5.651   data arrival time
    -0.321   library setup time
     0.088   slack (MET)

The macro's clock-to-output (5.35 ns at the slow corner before derating)
leaves almost nothing, so the capture registers must share their SRAM's last
clock buffer and take useful skew in the clock tree. The next paths are the
decimator's coefficient select and the engine's charge product, both with
more than 0.1 ns to spare.

3 Congestion and picture
========================

Global routing at placement sees four vertical edges over capacity by one
track near the scheduler's vectors, all with free tracks beside them. The
layout picture (doc/layout.png) shows the SRAM rows on the die edges and on
the spine as planned, with the pins on their edges.

4 Not checked
=============

Hold, the shift mode and the fast corner are not looked at in this run,
since no clock tree exists yet.
