==========================================
GIMPO-DET detector bank: integration notes
==========================================

1 Block
=======

``gimpo_det`` is the detector stage of the receiver's back-end ASIC. It sits
between the FFT front end, which feeds its two lanes from the west, and the
trace memory, which takes its reading stream at the east. It is hardened as
one flat block in IHP SG13G2 with ten SRAMs and about 120,000 cells, on a
core of about 2,600 x 1,735 um (GIMPO-DET specification, sections 14 and
17). Its ports and registers are given in the GIMPO-DET interface, and its
function in the GIMPO-DET specification.

2 Views
=======

The views below are built by make from a clean checkout of the block's
repository. None is built yet.

=======  =======================================================  ==================
View     Contents                                                 Corners or modes
=======  =======================================================  ==================
GDS      the routed block, merged with the kit's cell and SRAM    -
         layouts
LEF      the abstract: outline, signal pins on Metal2 and Metal3  -
         at the edges, supply pins on TopMetal1, obstructions on
         Metal1 to TopMetal1
Liberty  timing and power of the block's ports against core_clk   slow 1.08 V 125 C,
         and ring_clk, each corner written in a session of its    fast 1.32 V -40 C
         own and from constraints without a driving cell
netlist  flat Verilog of the routed block, scan chains stitched   -
SPEF     extracted parasitics of the routed block                 slow, fast
SDC      the block's constraints                                  func, shift
=======  =======================================================  ==================

3 Supplies and power grid
=========================

The block has one supply pair, VDD and VSS, at 1.2 V. Its supply pins are
vertical TopMetal1 straps, 5.0 um wide, with a strap of each net every
75.6 um across the whole core (GIMPO-DET specification, section 15). The
block draws nothing on TopMetal2.

The chip joins the block from its own TopMetal2 straps, with a via at every
crossing of a TopMetal2 strap and a TopMetal1 pin of the same net. The
block's IR analysis assumes the chip grid below.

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

The static IR drop of the block is held to 3% of the supply on each rail from
these feed points, at its full-load power. The drop of the chip's grid down to
the feed points comes on top and must be held within the chip's own share.
Where the chip's TopMetal2 straps are wider than 5 um and run side by side
for more than 50 um, they must stand 5 um apart (rule TM2.bR of the kit).

The full-load and idle power figures come from testbench activity on the
routed netlist and are given in the block's README once measured.

4 Clocks
========

The block needs the two clocks below.

========  =========  ===========================================================
Port      Frequency  Source and phase
========  =========  ===========================================================
core_clk  160 MHz    half the 320 MS/s ADC clock. The front end and the trace
                     memory must time their ports against this clock, or against
                     the ADC clock edge that coincides with its rising edge.
ring_clk  50 MHz     the ring controller, asynchronous to core_clk
========  =========  ===========================================================

The port budgets count from the mean clock arrival at the block's port
registers, and the Liberty views give the block's clock insertion delay. The
chip's clock tree must balance that delay against the clocks of the front
end and the trace memory. In scan shift the tester drives both clock ports at
25 MHz.

5 Resets
========

``core_rst_n`` and ``ring_rst_n`` are asynchronous and active low, and the
block synchronizes their release. Each must be held for at least four cycles
of its own clock with that clock running (25 ns and 80 ns). They need no
order, and either can be asserted alone. A ring reset also needs
``core_clk`` to run, because it resets the core half of the configuration
handshake.

After a core reset the block asks the ring node for its configuration, so it
accepts no sample until ``ring_clk`` runs, ``ring_rst_n`` is released and
the apply that follows has finished. The effects of each reset are given in
the GIMPO-DET interface, section 8.

6 Scan and test
===============

The block has 17 scan chains, listed below. Their lengths are estimates
until the chains are stitched.

=======================================  ===========  ============================
Chains                                   Shift clock  Length
=======================================  ===========  ============================
scan_in[0] to [15], scan_out[0] to [15]  core_clk     about 630 flops each, within
                                                      10% of each other
scan_in[16], scan_out[16]                ring_clk     the ring node's flops
=======================================  ===========  ============================

The test controls must be driven as follows.

======================  =========  =====  =======
Port                    Function   Shift  Capture
======================  =========  =====  =======
scan_en                 0          1      0
test_mode               0          1      1
core_rst_n, ring_rst_n  as needed  1      1
======================  =========  =====  =======

``scan_en`` opens every clock gate, and ``test_mode`` holds the block's
synchronized resets released. Every chain starts and ends on a flop of its
own clock with no lockup latch, so the chip adds one wherever it joins a
block chain to a chain of another clock. The scan ports are given 25% of the
40 ns shift period outside the block. The SRAMs have no test access, because
their BIST inputs are tied inactive.

7 Ports
=======

The port budgets and the drive and load assumptions are given in the
GIMPO-DET interface, section 2.2. The chip must deliver the lane inputs and
``stream_tready`` within the external delays given there, capture the
stream and ring outputs within them, drive every input at least as strongly
as an ``sg13g2_buf_4``, and load each output with at most 20 fF. The lane
inputs enter at the west edge beside each lane's decimator, the stream pins
at the middle of the east edge, the ring pins at the north-east corner and
the test pins at the south-east corner (GIMPO-DET specification,
section 14.4).

The LEF abstract carries no antenna values for the block's pins, so the chip
must protect the nets that it routes to the block's inputs itself.
