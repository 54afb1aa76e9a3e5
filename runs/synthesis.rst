=====================================
Run S1: first synthesis at full size
=====================================

The first synthesis took the whole RTL at ``LANES = 2`` (commit a474046,
``make synth`` and ``make synth-units`` in a clean checkout). It is the run
that set the lane count and the outline.

1 Cell count
============

The flat netlist holds 111,993 cells. The count by unit comes from a second
run that keeps the units apart, and is listed below against the plan's
estimate.

==============  ===========  ================  =========================================
Unit            Instances    Cells, each       Plan, each
==============  ===========  ================  =========================================
det_engine      2            34,353            36,000
lane_decimator  2            9,358             8,000
lane_scheduler  2            7,213             1,500
det_lane        2            247               -
readout         1            6,914             3,000
config_sync     1            1,388             500
ring_node       1            1,201             2,500
gimpo_det       1            47                -
Total                        111,892           about 120,000 with repair and ties
==============  ===========  ================  =========================================

The scheduler is far above its estimate. Its two 256-bit vectors (readouts
waiting, bins ended) and the 8-entry record FIFO alone hold about 950
flops. The readout holds 2 x 8 x 73 buffer bits, and config_sync keeps the
configuration twice (capture and commit), as design review finding R5
requires.

2 Lane count
============

The statement of work plans 2 lanes and accepts 1 or 2. With 2 lanes the
count (about 112,000) lies nearest the planned size of about 105,000 cells,
and within the limit of 210,000. ``LANES`` stays at 2.

3 Outline
=========

The floorplan script sizes a 3:2 core from the synthesized cell area, with
flops counted at their scan-flop size, plus the 0.944 mm2 of macros, at 63%
utilization. This gives a core of 2,619.36 x 1,746.36 um inside a die of
2,679.84 x 1,806.84 um. The outline is fixed at RTL freeze.
