==========================================
GIMPO-DET detector bank: integration notes
==========================================

1 Block
=======

``gimpo_det`` is the detector stage of the receiver's back-end ASIC. It sits
between the FFT front end, which feeds its two lanes from the west, and the
trace memory, which takes its reading stream at the east. It is hardened as
one flat block in IHP SG13G2 with ten SRAMs and a grid of spare cells, on a
die of 2,679.84 x 1,806.84 um (GIMPO-DET specification, section 14.1). Its
ports and registers are given in the GIMPO-DET interface, and its function
in the GIMPO-DET specification. The block is one flat level, so its timing
is the flat timing of the routed netlist.

These notes describe the 175 MHz speed grade, whose first release, 2.0,
has the function of release 1.1 on a new layout that drops into the chip
where release 1.1 sits. Sections 12 to 15 list what each release from 2.0
to 2.3 changes for the chip team and what stays. Releases 1.0 and 1.1, the
160 MHz grade, are built from their own commits (8d72b49 and 266e592),
whose integration notes describe them.

2 Views
=======

The views below are built from the routed database of a clean checkout of
the block's repository. ``make views`` writes those of the head's release,
2.3, into ``build/views/``, and ``make check-views`` compares them with the
routed block. Release 2.2's views are built at commit 1003231 and those of
earlier releases at their own commits (section 10). The README names the
run and commit of the layout that they were built from.

=======  ============================  ==============================================  ==================
View     Files                         Contents                                        Corners or modes
=======  ============================  ==============================================  ==================
GDS      gimpo_det.gds                 the routed block merged with the kit's cell     -
                                       and SRAM layouts, as sign-off reads it
LEF      gimpo_det.lef                 outline, signal pins with antenna values,       -
                                       VDD and VSS pins on TopMetal1, obstructions
                                       on Metal1 to TopMetal1
Liberty  gimpo_det_slow.lib,           timing model of the ports against core_clk      slow 1.08 V 125 C,
         gimpo_det_typical.lib,        and ring_clk, each corner written in a          typical 1.2 V 25 C,
         gimpo_det_fast.lib            session of its own, from functional             fast 1.32 V -40 C
                                       constraints without a driving cell on the
                                       clock ports
netlist  gimpo_det.v, gimpo_det_pg.v   flat Verilog of the routed block without and    -
                                       with supply pins, scan chains stitched
SPEF     gimpo_det_slow.spef,          extracted parasitics, capacitance scaled by     slow, typical,
         gimpo_det_typical.spef,       1.12, 1.0 and 0.88                              fast
         gimpo_det_fast.spef
SDC      gimpo_det_func.sdc,           stand-alone constraints of each mode, for       func, shift
         gimpo_det_shift.sdc           the routed netlist
=======  ============================  ==============================================  ==================

The kit gives one set of extraction rules for the router, so every SPEF is
one extraction with its capacitance unit scaled, and resistance unchanged.
That extraction reads about 4% more capacitance than the sign-off command's
own, so setup at the slow corner reads about 0.1 ns worse with these files
than in sign-off.

The SDC files need nothing but a timer. Their port delays keep the
``-reference_pin`` of the working constraints, resolved to one register
clock pin of each clock, so the budgets follow the propagated clock at
whichever corner the timer loads.

The Liberty models hold the block's 5% early and late derates in their
setup and hold arcs but not in the clock-to-output and clock-tree arcs. The
chip must derate the models as it derates its own cells. The model writer
drops exceptions given with ``-to``, so the models time ``scan_out`` in
function without its maximum delay and hold exception. There is no model of
the shift mode: scan is timed flat, with the netlist, SPEF and shift SDC.

``make check-views`` compares the views. LEF, netlist and Liberty pins must
be the same set with the same directions, the LEF outline must equal the
frozen die, each SDC must read with the routed netlist at each corner with
no unmatched object, and the models' setup and hold at the lane, stream and
ring ports must agree with the routed block at the same corner within 10 ps
optimistic and 50 ps pessimistic. On the release 1.0 layout every one of
the 84 port checks agreed within 9 ps except the hold at ``lane_valid[1]``,
where the models are pessimistic by 29 ps (slow), 18 ps (typical) and
14 ps (fast). On the release 1.1 layout the largest difference of the 84
checks is 29.3 ps, pessimistic (``make eco-check-views`` at commit 266e592).

3 Pins
======

Every signal pin is a rectangle on the die edge, 0.2 um wide and 0.72 um
deep (core_clk and core_rst_n 0.3 x 1.0 um). The pin map is listed below by
edge, with positions along the edge in um from the lower or left die
corner.

==========  =========  ===============================================  ==================
Edge        Layer      Pins                                             Position (um)
==========  =========  ===============================================  ==================
west        Metal3     lane 0: lane_valid[0], lane_bin[7:0],            312.9 to 609.0
                       lane_sample[17:0]
west        Metal3     core_clk, core_rst_n                             902.2 and 904.7
west        Metal3     lane 1: lane_valid[1], lane_bin[15:8],           1,153.2 to 1,492.3
                       lane_sample[35:18]
east        Metal3     stream_tdata[63:0], stream_tuser[7:0],           724.9 to 825.7
                       stream_tid, stream_tlast, stream_tvalid,
                       stream_tready
north       Metal2     ring_clk, ring_in_data[7:0], ring_in_valid,      2,545.0 to 2,572.3
                       ring_out_data[7:0], ring_out_valid, ring_rst_n
south       Metal2     scan_en, scan_out[16:0], test_mode,              2,545.0 to 2,648.6
                       scan_in[16:0]
==========  =========  ===============================================  ==================

The LEF gives each pin's antenna area, so the chip's antenna repair can
account for the block's side of a net.

4 Supplies and power grid
=========================

The block has one supply pair, VDD and VSS, at 1.2 V. Its supply pins are
its vertical TopMetal1 straps, 5.0 um wide, with a strap of each net every
75.6 um across the whole core: 34 straps of VDD and 35 of VSS (GIMPO-DET
specification, section 15). The block draws nothing on TopMetal2.

The chip joins the block from its own TopMetal2 straps, with a via at every
crossing of a TopMetal2 strap and a TopMetal1 pin of the same net. The
block's IR analysis assumes the chip grid below, which the chip team must
confirm or replace with its own.

================  ===========================================================
Item              Assumed
================  ===========================================================
TopMetal2 straps  horizontal, VDD and VSS alternating
width             10 um
pitch             a strap of each net every 100 um, 50 um between neighbours
offset            centre lines of VDD at 50 um and of VSS at 100 um above the
                  block's lower edge
feed points       every crossing of a TopMetal2 strap with a TopMetal1 pin of
                  its net where the whole strap width lies on the pin, 612 for
                  VDD (18 straps x 34 pins) and 595 for VSS (17 x 35)
================  ===========================================================

The limit of 3% static drop per rail applies from the chip's supply pads
to every cell of the block. The block's own drop from the feed points is
given in the README (below 0.1%). The chip's grid, from its pads down to
the feed points, may therefore take the rest of the 3%, less whatever
margin the chip keeps. Where the chip's TopMetal2 straps are wider than 5 um
and run side by side for more than 50 um, they must stand 5 um apart (rule
TM2.bR of the kit).

The full-load and idle power figures, from testbench activity on the routed
netlist, are given in the README and in the GIMPO-DET specification,
section 15.

5 Clocks
========

The block needs the two clocks below.

========  =========  ===========================================================
Port      Frequency  Source and phase
========  =========  ===========================================================
core_clk  175 MHz    half the 350 MS/s ADC clock. The front end and the trace
                     memory must time their ports against this clock, or against
                     the ADC clock edge that coincides with its rising edge.
ring_clk  50 MHz     the ring controller, asynchronous to core_clk
========  =========  ===========================================================

The insertion delays below are the block's clock trees from the port to
the registers of the released layout, from the project's clock check (one
extraction, 5% derate not applied, layout B1 of release 2.1). The chip's
clock tree must balance the mean against the clocks of the front end and
the trace memory.

========  =======  ======================  ======================  ==============
Clock     Corner   Registers, min to max   Mean                    Skew
========  =======  ======================  ======================  ==============
core_clk  slow     1.855 to 2.027 ns       1.876 to 1.998 ns       0.100 ns
core_clk  fast     0.813 to 0.883 ns       0.825 to 0.873 ns       0.053 ns
ring_clk  slow     1.213 to 1.247 ns       1.242 ns                0.034 ns
ring_clk  fast     0.524 to 0.532 ns       0.531 ns                0.008 ns
========  =======  ======================  ======================  ==============

The mean of core_clk is given for the common logic, lane 0 and lane 1
(1.876, 1.973 and 1.998 ns slow), and the skew for the worst of the three.
Release 2.0's lanes had means of 1.898 and 1.916 ns slow. The lanes now
arrive later because each lane's early branches wait for its latest
(GIMPO-DET specification, section 12.3). Each SRAM's clock pins lead the
registers that capture its read data by 0.46 to 0.60 ns at the slow corner
and 0.21 to 0.26 ns at the fast corner, on purpose (GIMPO-DET
specification, section 12.3). In scan shift the tester drives both clock
ports at 25 MHz.

6 Port budgets
==============

Port delays count from the mean arrival of the port's clock at the block's
registers. The table lists what each budget leaves outside the block, at
the slow corner with 0.19 ns of setup uncertainty, and the hold that the
outside must keep (GIMPO-DET interface, section 2.2).

=================  =====================================  ========  =================  =================  ==============
Group              Ports                                  Clock     Outside (max)      Inside             Outside (min)
=================  =====================================  ========  =================  =================  ==============
lane inputs        lane_valid, lane_bin, lane_sample      core_clk  2.8 ns             2.72 ns            0 ns
stream input       stream_tready                          core_clk  3.1 ns             2.42 ns            0 ns
stream outputs     stream_tdata, tvalid, tlast, tid,      core_clk  3.1 ns             2.42 ns            0 ns
                   tuser
ring inputs        ring_in_data, ring_in_valid            ring_clk  8.0 ns             11.81 ns           0 ns
ring outputs       ring_out_data, ring_out_valid          ring_clk  8.0 ns             11.81 ns           0 ns
shift mode         every data port, scan_in, scan_out     40 ns     10.0 ns            29.81 ns           0 ns
resets             core_rst_n, ring_rst_n                 none      within one core    -                  no hold check
                                                                    period
scan ports         scan_in, scan_out in function          none      held still,        -                  no hold check
                                                                    unread
=================  =====================================  ========  =================  =================  ==============

Every input must be driven at least as strongly as an ``sg13g2_buf_4``, and
every output must be loaded with at most 20 fF. The stream outputs are
register outputs, and ``stream_tready`` reaches only the readout's holding
registers.

7 Resets
========

``core_rst_n`` and ``ring_rst_n`` are asynchronous and active low, and the
block synchronizes their release. ``core_rst_n`` must be held for at least
25 ns (4.4 ``core_clk`` cycles) and ``ring_rst_n`` for at least 80 ns (four
``ring_clk`` cycles), each with its own clock running. They need no order,
and either can be asserted alone, with the effects below.

==========  ==========================================================================
Reset       Effect when asserted alone
==========  ==========================================================================
core_rst_n  clears the lanes, the readout and the apply sequence. An apply pending
            at the reset stays pending and is served after it. After its release the block asks the ring node for its
            configuration, so it accepts no sample until ``ring_clk`` runs,
            ``ring_rst_n`` is released and the apply that follows has finished.
ring_rst_n  returns the ring node's registers to their reset values and cancels a
            pending apply. The core keeps its captured configuration, and samples,
            readings and stream go on. It also clears the core's acknowledge
            through ``core_clk`` synchronizer stages, so ``core_clk`` must run too.
==========  ==========================================================================

The effects of each reset are given in full in the GIMPO-DET interface,
section 8.

8 Scan and test
===============

The block has 17 scan chains, listed below with their lengths in the routed
netlist of release 2.0 (``make scan-shift``, run C17), which release 2.1
keeps, as its scan shift in runs W7 and W8 shows. The 332 spare flops
have no clock and are on no chain.

=================================================  ===========  =============================
Chains                                             Shift clock  Length
=================================================  ===========  =============================
scan_in[0] to [15], scan_out[0] to [15]            core_clk     1,003 or 1,004 flops each
scan_in[16], scan_out[16]                          ring_clk     281 flops, the ring node's
=================================================  ===========  =============================

The test controls must be driven as follows.

======================  =========  =====  =======
Port                    Function   Shift  Capture
======================  =========  =====  =======
scan_en                 0          1      0
test_mode               0          1      1
core_rst_n, ring_rst_n  as needed  1      1
======================  =========  =====  =======

A test starts with ``test_mode`` high, which holds the block's synchronized
resets released, then shifts with ``scan_en`` high, drops ``scan_en`` for
the capture clock pulse, and raises it again to shift out. Each capture
cycle must pulse exactly one of ``core_clk`` and ``ring_clk``, once, with
the other held low, and the pulse must stand at least one shift period
(40 ns) from the shift edges before and after it. The paths between the two
clocks are bounded for setup only and have no hold check in any mode, so a
capture that pulses both clocks together is not timed and is not allowed
(GIMPO-DET specification, section 13.2). ``scan_en``
opens every clock gate. Every chain starts and ends on a flop of its own
clock with no lockup latch, so the chip adds one wherever it joins a block
chain to a chain of another clock. The scan ports are given 25% of the
40 ns shift period outside the block.

9 Macros
========

The block holds ten SRAMs of the kit, tied as listed below. They have no
test access, and their BIST inputs are inactive.

===============================  =====  ===============================================
Macro                            Count  Ties
===============================  =====  ===============================================
RM_IHPSG13_2P_256x32_c2_bm_bist  4      A_DLY and B_DLY to 1, as the datasheet asks,
                                        A_REN and B_WEN to 0 (port A writes, port B
                                        reads), A_BM to all ones, every BIST input to 0
RM_IHPSG13_1P_256x64_c2_bm_bist  6      A_DLY to 1, A_BM to all ones, every BIST input
                                        to 0
===============================  =====  ===============================================

10 Limitations and open items
=============================

The points below are known and are not closed by the block.

* The TopMetal2 strap pitch of section 4 is an assumption, to be confirmed
  by the chip.
* The Liberty models leave the derate of their clock-to-output arcs to the
  chip, and time ``scan_out`` without its function-mode exception.
* The SPEF files read about 4% more capacitance than sign-off's extraction.
* The sign-off comparison of the netlist with the RTL rests on random runs
  for 1,765 arithmetic registers of the multipliers and products, which its
  proof leaves undecided (run W4 in the block's repository, 1,766 in W2).
* Setup was met by 0.031 ns at the slow corner in releases 2.1 and 2.2, on
  the stream_tready input, which was the smallest margin of the block
  (release 2.1, run W7). Release 2.3 repairs setup after the lane balance,
  and its margin is +0.063 ns, on the read of lane 0's u_d0, with +0.267 ns
  on stream_tready (run R5 and ``make path-classes`` on layout L11).
* The head builds the views of release 2.4 alone (``make views``). The
  views of release 2.3 are built at commit 42f7d6d, those of release 2.2 at
  1003231, those of release 2.1 at 5606a43, and those of releases 2.0, 1.1
  and 1.0 at 36d7642, 266e592 and 8d72b49.

11 Changes in release 1.1
=========================

Release 1.1 adds input overload status and changes nothing else that the
chip sees at its ports. The changes are listed below.

=====================  ====================================================================
Item                   Change
=====================  ====================================================================
STATUS bits 10 and 11  ``overload 0`` and ``overload 1``: sticky, set when the lane takes a
                       full-scale sample (262,143 counts), cleared by a core reset and at
                       the capture of each apply, shown in STATUS within three ring_clk
                       cycles (GIMPO-DET specification, section 7.5)
ID                     0x4744_0101 (0x4744_0100 in release 1.0)
scan chains            chains 7 and 8 two flops longer each (1,005 flops), chain 16 four
                       flops longer (281 flops), section 8
ports, pins, outline   unchanged
=====================  ====================================================================

ECO 1 was made on the routed release 1.0 layout: 37 cells were added in
fill, no cell of release 1.0 moved, and the changed nets were routed again.
The chip team must read again every view that holds the block's cells or
wires: the GDS, the netlists, the SPEF files and the Liberty models. The
LEF keeps its outline, its signal pins with their antenna values and its
supply pins, and only its obstructions differ. The SDC files differ only in
the register pins named by their ``-reference_pin``. These comparisons are
between the views of runs V1 (release 1.0 rebuilt) and W3 (release 1.1).

12 Release 2.0, the 175 MHz speed grade
=======================================

Release 2.0 runs ``core_clk`` at 175 MHz (5.714 ns) with the function of
release 1.1, so the ports, registers and ID (0x4744_0101) are unchanged.
Every other budget stands: ``ring_clk`` at 50 MHz, scan shift at 25 MHz,
and the port delays in ns of section 6. It is a new layout that drops into
the chip where release 1.1 sits. The items below stay exactly as they are
in release 1.1, and ``make check-drop-in`` compares the new DEF and LEF
with release 1.1's footprint (``flow/drop_in_1.1.toml``) on every one of
them.

=====================  ==============================================================
Item                   Kept from release 1.1
=====================  ==============================================================
outline                die 2,679.84 x 1,806.84 um
signal pins            188 pins: name, direction, layer, shape, place and order on
                       each edge
macros                 the ten SRAMs, their places and orientations
supply pins            the 69 TopMetal1 straps (34 VDD, 35 VSS), so the TopMetal2
                       straps and the IR feed points of section 4 do not change
TopMetal2              nothing drawn on it
=====================  ==============================================================

The netlist, placement, clock trees and routing are new, so the chip team
must read again the GDS, both netlists, the SPEF files, the Liberty models
and the SDC files. The LEF keeps its outline and pins and differs in its
obstructions and antenna values. The scan chains are restitched (section
8), and the timing model's arcs are those of the new clock.

Each SRAM's clock leads the registers that capture its read data (section
5), which the chip does not see at the ports. The block's own clock check
reports it.

The block carries 332 groups of spare cells, 3,984 cells, on a grid of
113.4 x 83.16 um over the standard-cell rows (GIMPO-DET specification,
section 17.1). Each group holds a scan flop, two NAND4, a NAND2, a NOR4, a
NOR2, an A21O, a 2:1 multiplexer, an inverter, a buffer and a tie-low and
tie-high cell. Their inputs are tied, their outputs are open, and they are
named ``spare_g<row>_<column>_<cell>``. The map of every group with its
place is ``doc/spare_cells.csv`` in the block's repository. The spare flops
have no clock and are on no scan chain, and the spares lie in no cone of
the equivalence proof.

The power of release 2.0 at 175 MHz, from testbench activity on the routed
netlist with extracted parasitics at the typical corner, is listed below
with release 1.1's at 160 MHz for comparison (runs W5 and W4 in the block's
repository).

==========  ===============  ===============  =============================
Run         Release 2.0      Release 1.1      Of which SRAMs in release 2.0
==========  ===============  ===============  =============================
full load   224.66 mW        203.75 mW        44.55 mW
idle        8.09 mW (4.5%)   7.68 mW (4.7%)   0.002 mW
==========  ===============  ===============  =============================

The static IR drop of release 2.0 from release 1.1's feed points is 0.069%
on VDD and 0.070% on VSS.

13 Release 2.1, the lane clock balance
======================================

Release 2.1 is release 2.0 with the clock branches of each lane balanced on
the routed wires (GIMPO-DET specification, section 12.3), which brings the
lane skew within its 150 ps target. The RTL, the synthesized netlist, the
ID (0x4744_0101), the ports and their budgets, the floorplan, the
place of every release 2.0 cell, the spare cells and the scan chain order
are release 2.0's. The routed ECO step added eight clock buffers ahead of
the lane gates and leaf nets and 140 hold buffers, resized one input
buffer, filled around them and rerouted their nets.
``make check-drop-in`` passes on the new DEF and LEF against release 1.1's
footprint, as for release 2.0.

The items below differ from release 2.0, and the chip team must read them
again.

=====================  ==============================================================
View                   Change
=====================  ==============================================================
GDS                    148 cells and their wires added, the fill around them
routed netlist         the same cells added, so it must be read again for
                       gate-level simulation and for the chip's netlist
SPEF files             the new nets, and the wires of the nets they split
Liberty models         insertion delays and the port arcs that follow them: the
                       lanes' mean clock arrival is 0.075 and 0.082 ns later at
                       the slow corner (section 5)
SDC files              written again with the views; the constraints are
                       unchanged
=====================  ==============================================================

The LEF keeps its outline, pins and supply straps, the synthesized netlist
and the RTL are unchanged, and the IR feed points of section 4 stand. The
power of release 2.1 is listed below with release 2.0's (runs W7 and W5 in
the block's repository).

==========  ===============  ===============  =============================
Run         Release 2.1      Release 2.0      Of which the clock tree in 2.1
==========  ===============  ===============  =============================
full load   224.81 mW        224.66 mW        54.71 mW
idle        8.22 mW (4.6%)   8.09 mW (4.5%)   3.74 mW
==========  ===============  ===============  =============================

The static IR drop of release 2.1 is 0.069% on VDD and 0.070% on VSS, as
in release 2.0.

14 Release 2.2, status clear in metal
=====================================

Release 2.2 is release 2.1 with the status clear of version 1.2: a write to
STATUS clears each of the core's sticky bits 4 to 11 whose data bit is 1,
and ID reads 0x4744_0102 (GIMPO-DET specification, section 7.6, and
GIMPO-DET interface, section 6.3). The change was made on release 2.1's
routed layout in metal only. It connects 54 spare cells and routes 153 nets
again, and the router moved four neighbour nets as well (157 nets in run
W10). No cell was added, removed, moved or resized. Nets whose wires
reach TopMetal1 were left as they are.

The items below differ from release 2.1, and the chip team must read them
again.

=====================  ==============================================================
Item                   Change
=====================  ==============================================================
masks                  eight: Metal2 to Metal5 and Via1 to Via4 (``make eco-layers``
                       at commit 1003231); Metal1 and every other layer are unchanged
routed netlist         the 54 spare cells connected, so it must be read again for
                       gate-level simulation and for the chip's netlist
SPEF files             the rerouted nets
Liberty models         written again from the changed layout
LEF obstructions       on Metal2 to Metal5, where the change routed; the outline, pins,
                       antenna values and supply pins stay
STATUS writes          a write of 1 to any of bits 4 to 11 now clears that bit, so
                       software that writes ones to STATUS to clear write_refused
                       clears the core's sticky bits too (GIMPO-DET interface,
                       section 6.3)
ID                     0x4744_0102 (0x4744_0101 in releases 1.1 to 2.1)
scan chains            chain 9 three flops longer (1,007 flops) and chain 16 nine
                       flops longer (290 flops) than in section 8, so the chip's
                       scan patterns must be generated again
=====================  ==============================================================

The items below stay exactly as they are in release 2.1. Release 2.2's
sign-off holds the outline, pins, pin order, placement, base layers, clock
tree, TopMetal1 and TopVia1 against release 2.1's routed layout.

=====================  ==============================================================
Item                   Kept from release 2.1
=====================  ==============================================================
LEF abstract           outline, signal pins with their antenna values and supply pins
outline and pins       die 2,679.84 x 1,806.84 um and the 188 signal pins
macros                 the ten SRAMs, their places and orientations
supply straps          the TopMetal1 straps and their TopVia1 vias
base layers            every layer below Metal1
placement              the place and master of every cell, spare cells included
clock tree             every clock buffer and gate, with twelve new sinks on existing
                       leaf nets, the spare flops of the change
=====================  ==============================================================

The cells used are listed with their function and place in
``doc/spare_cells_used.csv`` at commit 1003231 of the block's repository.
They come from 18 of the 332 groups, and the other 314 groups are whole.
The twelve flops are the ring node's clear request and its eight mask bits
on ``ring_clk``, and the two synchronizer stages and the edge flop of the
request on ``core_clk``.
The spare cells used and left are listed below by master.

================  =========  ====  =====
Master            In place   Used  Left
================  =========  ====  =====
sg13g2_sdfrbpq_1  332        12    320
sg13g2_mux2_1     332        12    320
sg13g2_a21o_1     332        7     325
sg13g2_nand4_1    664        6     658
sg13g2_buf_2      332        5     327
sg13g2_nand2_1    332        5     327
sg13g2_nor4_1     332        4     328
sg13g2_nor2_1     332        2     330
sg13g2_inv_1      332        1     331
tie cells         664        0     664
total             3,984      54    3,930
================  =========  ====  =====

15 Release 2.3, fine clock gating
=================================

Release 2.3 has the function of release 2.2 in the same footprint at
175 MHz. Fine clock gates below each lane's scheduler gate clock the
engine's stage elements, its block sums and the record FIFO entries only
in cycles in which they load (GIMPO-DET specification, sections 11.5 and
12.3). They lower the full-load power, whose goal is at most 190 mW against
release 2.2's 224.87 mW. The status clear of release 2.2 now stands in the
RTL, and release 2.3 is a new netlist, placement, clock tree, routing and
spare-cell grid, as release 2.0 was. ``make check-drop-in`` compares the
new DEF and LEF with release 1.1's footprint (``flow/drop_in_1.1.toml``),
as for releases 2.0 to 2.2.

Each lane has twelve fine gates, ten for the engine stages, one for the
block sums and one for the record FIFO, and they clock 4,272 registers in
each lane. With the five unit gates the block holds 29 clock gates, each an
``sg13g2_slgcp_1`` that ``scan_en`` opens in shift. Every register below a
fine gate keeps its load enable, so the gates save power only and the
function at the ports is that of release 2.2.

The items below differ from release 2.2, and the chip team must read them
again.

=====================  ==============================================================
Item                   Change
=====================  ==============================================================
GDS                    new placement, clock tree and routing in the same outline
netlists               new synthesized and routed netlists, with 128,055 synthesized
                       cells (112,417 in releases 2.0 to 2.2), so they must be read
                       again for gate-level simulation and for the chip's netlist
SPEF files             extracted from the new routing
Liberty models         written again from the new layout, with the insertion delays
                       and port arcs of the new clock tree. Release 2.3's register
                       clock latencies are 2.16 to 2.35 ns slow and 0.93 to 1.03 ns
                       fast (``make check-clock`` on layout L11), and section 5
                       gives release 2.1's.
SDC files              written again with the views, from unchanged constraints
LEF                    obstructions and antenna values of the new layout, with the
                       outline, pins and supply pins kept
power                  lower at full load, as listed below
spare cells            placed again with the new netlist, and none used. The map
                       ``doc/spare_cells.csv`` is generated again from the new
                       placement.
scan chains            stitched again on the new netlist: chains 0 to 15 hold 1,003 or
                       1,004 core flops each and chain 16 the 290 ring flops
                       (``make scan-shift``), so the chip's scan patterns must be
                       generated again
=====================  ==============================================================

The items below stay exactly as they are in release 2.2.

=====================  ==============================================================
Item                   Kept from release 2.2
=====================  ==============================================================
outline                die 2,679.84 x 1,806.84 um
signal pins            188 pins: name, direction, layer, shape, place and order on
                       each edge (section 3)
macros                 the ten SRAMs, their places and orientations (section 9)
supply pins            the 69 TopMetal1 straps (34 VDD, 35 VSS), so the TopMetal2
                       straps and the IR feed points of section 4 do not change
TopMetal2              nothing drawn on it
function and ID        release 2.2's, with the status clear of section 14 and ID
                       0x4744_0102
port budgets           section 6
clocks                 core_clk at 175 MHz, ring_clk at 50 MHz and scan shift at
                       25 MHz (section 5)
resets                 section 7
=====================  ==============================================================

An engine element below a fine gate holds an unknown value from reset until
the first operation loads it. Every read of such a value waits for its
stage valid, which is reset, so no output of the block is unknown (GIMPO-DET
specification, section 12.3). A gate-level simulation of the chip may still
show unknown values inside the block until then.

The power of release 2.3 (release run W12), from testbench activity on
the routed netlist with extracted parasitics at the typical corner, is
listed below with release 2.2's (run W10 in the block's repository).

==========  ===============  ===============
Run         Release 2.3      Release 2.2
==========  ===============  ===============
full load   143.20 mW        224.87 mW
idle        8.52 mW (8.6%)   8.29 mW (4.6%)
==========  ===============  ===============

The static IR drop of release 2.3 from release 1.1's feed points is
0.083% on VDD and 0.072% on VSS (release run W12, equal to run R5).

16 Release 2.4, area recovery
=============================

Release 2.4 has the function of release 2.3 (ID 0x4744_0102) in the same
footprint at 175 MHz, with the same 29 clock gates, and gives back the cell
area that release 2.3 added. Its standard-cell area is 2,133,225 um2 against
2,331,136 um2 in release 2.3 and 2,142,093 um2 in release 2.2. The engine
elements below the fine gates no longer have load enables, so each fine
gate is the only hold of its registers, and a gate held open would make
its element load on every cycle, as up to release 2.2, with the same
function at the ports (GIMPO-DET specification, section 12.3). The block
sums and the record FIFO keep their load enables. Release 2.4 is a new
netlist, placement, clock tree, routing and spare-cell grid, as release
2.3 was, and ``make check-drop-in`` compares it with release 1.1's
footprint.

The items below differ from release 2.3, and the chip team must read them
again.

=====================  ==============================================================
Item                   Change
=====================  ==============================================================
GDS                    new placement, clock tree and routing in the same outline
netlists               new synthesized and routed netlists, with 115,269 synthesized
                       cells (128,045 in release 2.3), to be read again for
                       gate-level simulation and for the chip's netlist
SPEF files             extracted from the new routing
Liberty models         written again from the new layout. The register clock
                       latencies are 2.30 to 2.44 ns slow and 0.99 to 1.06 ns fast
                       (``make check-clock`` on layout A8).
SDC files              written again with the views, from unchanged constraints
LEF                    obstructions and antenna values of the new layout, with the
                       outline, pins and supply pins kept
power                  as listed below, within 2% of release 2.3's
spare cells            198 groups of twelve cells on a grid of 151.2 x 105.84 um, in
                       place of 332, and none used. The map ``doc/spare_cells.csv``
                       is generated again from the new placement. A change of the
                       size of release 2.2's status clear finds its groups up to
                       about 190 um away (GIMPO-DET specification, section 17.1).
scan chains            stitched again on the new netlist (``make scan-shift``), so the
                       chip's scan patterns must be generated again
=====================  ==============================================================

``make views`` builds release 2.4's views, and their check passed with 84
port checks and a largest difference of 30.3 ps against the flat timing
(run R6).

The outline, the 188 signal pins, the ten SRAMs and their places, the 69
TopMetal1 supply straps, the empty TopMetal2, the function and ID, the port
budgets, the clocks and the resets stay exactly as they are in release 2.3
(section 15).

The power of release 2.4 (release run W13), from testbench activity on the routed
netlist with extracted parasitics at the typical corner, is listed below
with release 2.3's (release run W12).

==========  ===============  ===============
Run         Release 2.4      Release 2.3
==========  ===============  ===============
full load   137.45 mW        143.20 mW
idle        8.37 mW (8.9%)         8.52 mW (8.6%)
==========  ===============  ===============

The sign-off power check charges each register's clock pin with both
internal-power tables of its CLK pin in the kit's Liberty: the table for
the state in which D equals Q and the table with no condition, which has
the same size. A scan flop (``sg13g2_sdfrbpq_1``) is therefore charged
about 41 fJ a clock cycle at the typical corner, about 7.2 uW at 175 MHz,
where a budget that reads one table counts about 22 fJ, 3.8 uW (GIMPO-DET
full-load power record, section 1). The block's figures above keep the
sign-off check's charge. A chip budget built from one table comes out
about 3.4 uW lower for each register that is clocked on every cycle, and
the fine gates clock most of the engine registers on few cycles.

The static IR drop of release 2.4 from release 1.1's feed points is
0.069% on VDD and 0.066% on VSS (release run W13).

17 Release 2.5, apply handshake at resets
=========================================

Release 2.5 has the function of release 2.4 (ID 0x4744_0102) in the same
footprint at 175 MHz, and its apply handshake now meets the reset rules of
the GIMPO-DET interface, section 8.1, in every core cycle of an apply. The
changes that a chip team can see at the ports are listed below.

=========================  =========================================================
Case                       Behaviour from release 2.5
=========================  =========================================================
core reset in an apply     apply_pending stays set from the APPLY write until the
                           apply after the reset completes, and writes to CTRL to
                           APPLY are refused meanwhile
ring reset in an apply     the core's sticky bits are kept, and no capture commits
                           whichever core cycle of the apply the reset hits
apply length               the commit comes three core_clk cycles after the
                           capture, two cycles later than in release 2.4
ring reset and core_clk    the ring reset reaches the apply handshake through
                           ``core_clk`` synchronizer stages, so ``core_clk`` must
                           run during a ring reset (section 7)
=========================  =========================================================

The layout was run again, so the items of section 16 (GDS, netlists, SPEF
files, Liberty models, SDC files, LEF, spare-cell map and scan chains) are
written again from the new layout and must be read again. Synthesis gives
112,581 cells. The register clock latencies are 2.24 to 2.47 ns slow and
0.96 to 1.07 ns fast (``make check-clock`` on layout H2). ``make views``
builds release 2.5's views, and their check passed with 84 port checks and
a largest difference of 40.1 ps against the flat timing (run R7). The outline, the 188 signal pins, the ten SRAMs and their
places, the 69 TopMetal1 supply straps, the empty TopMetal2, the port
budgets, the clocks and the resets stay exactly as they are in release 2.4.

The power of release 2.5 (run R7), from testbench activity on the routed
netlist with extracted parasitics at the typical corner, is listed below
with release 2.4's (release run W13).

==========  ===============  ===============
Run         Release 2.5      Release 2.4
==========  ===============  ===============
full load   135.72 mW        137.45 mW
idle        7.82 mW (8.5%)   8.37 mW (8.9%)
==========  ===============  ===============

The static IR drop of release 2.5 from release 1.1's feed points is
0.100% on VDD and 0.061% on VSS (run R7).
