=================================
Apply handshake at resets
=================================

Release 2.5 has release 2.4's targets, footprint and function, and mends
three faults where a reset meets an apply. All three lay in the apply
handshake of ``config_sync`` and in its use by the lanes. The RTL change is
4bf0be6, its testbench 3699c5c and the reset-domain crossing check 2ad4536.
The block was laid out again (layouts H1 and H2) and signed off at every
target of release 2.4.

1 Faults
========

The faults of release 2.4 (d06d674) are listed below with the rule that
each broke.

=====  ==========================================  ================================================  ===============================================
Fault  Rule (GIMPO-DET interface)                  Seen on release 2.4                               Cause
=====  ==========================================  ================================================  ===============================================
1      8.1, core reset in an apply: the pending    STATUS read 0x000 about 50 ns after the release,  After the handshake reset the core primed its
       request is served by the apply after the    and a CTRL write committed 160 to 180 ns after    acknowledge to the synchronized request, and
       reset, and apply_pending stays set until    it was accepted and captured                      with the toggle at 0 the reset alone matched it,
       that apply completes                                                                          so the ring cleared apply_pending until the
                                                                                                     core's configuration request set it again
2      6.3: a ring reset leaves the core's         STATUS 0x008 in place of 0xC08 after a ring       The abort of an apply pulsed clear_start, and
       sticky bits as they are                     reset that cancelled an apply                     every lane cleared its sticky bits on it
3      8.1, ring reset in an apply: no capture     not seen in simulation, which cannot place a      The handshake flops, reset asynchronously by
       commits, whichever core cycle it hits       reset inside a setup window                       ``core_rst_n & ring_rst_n``, fed the apply
                                                                                                     sequence, which only the core reset resets
=====  ==========================================  ================================================  ===============================================

For fault 3 a ring reset within the setup or hold window of the edge that
ends the flush, of the capture edge or of the commit edge could split the
state code (IDLE or the unused code 110, with apply_hold left set, so that
both lanes ignored every sample until the next APPLY) or commit part of the
configuration registers.

2 Fix
=====

The ring reset reaches the core half of the handshake only as data. A
``core_clk`` reset synchronizer (``u_core_ring_reset_sync``) takes
``ring_rst_n``, and two flops without reset carry its output into
``config_sync`` as ``core_ring_reset``, so its assertion is synchronized as
well. The acknowledge has no asynchronous reset. It keeps its value through
a core reset, so a pending request stays pending and is served by the
apply after the reset, and ``core_ring_reset`` clears it together with the
ring's request. The request takes three core stages (``meta_request``,
``req_sync``), one more than the ring reset, so that the core never sees a
request that the ring reset cleared before it sees the reset. The commit
comes three core cycles after the capture in place of one, so that a ring
reset that changed the ring's registers inside the capture's window reaches
the apply sequence first and cancels it. A new ``sticky_clear`` pulse
follows a commit only, and the lanes clear their sticky bits on it, while
``clear_start`` alone starts the clear sweep. The design is described in
the GIMPO-DET specification, sections 7.3, 9 and 12.2.

3 Tests and checks
==================

The testbench gained three groups within its twelve runs (tests/README.rst,
sections 4.4 and 12.1). The sign-off bench check and the project's
reset-domain crossing check (tests/README.rst, section 25) were run on
release 2.4's RTL with this testbench and on the mended RTL, with the
results below.

=================================  ===================================  ===================================
Check                              Release 2.4 RTL                      Mended RTL
=================================  ===================================  ===================================
sign-off bench (``--only bench``)  14 of 16, resets and                 16 of 16
                                   ring,overload,clear fail
``make reset-crossing``            31 violations (227 flop pairs)       0 violations
``make reset-crossing-fails``      case does not apply                  caught, 6 violations
``make reset-xcheck``              0 unknown values                     0 unknown values
=================================  ===================================  ===================================

Lines of the failing runs on release 2.4's RTL:

    [pending core reset] delay 3, request toggle 0, STATUS read first:
    apply_pending clear before the apply was done, STATUS 0x000 in read 0
    after the release

    [pending core reset] delay 0, request toggle 0, CTRL write first: CTRL
    write committed 174.0 ns after the release answered 0x01, expected 0x03

    [overload apply reset] read of 0x09: 0x00000008, expected 0x00000c08

The violations of release 2.4 run from ``core_primed``,
``core_acknowledge``, ``core_ack_owed`` and ``u_req_sync.q`` into
``core_state``, ``core_apply_hold``, ``core_clear_start``, ``core_settle``,
``core_configured``, ``core_readout_busy`` and the ten ``core_cfg_*``
registers.

4 Layout
========

H1 is the whole flow on the mended RTL. Flat synthesis gave 112,581 cells,
16,352 of them registers (release 2.4: 115,269 and 16,348). The run that
keeps the units apart gives 115,152 cells against release 2.4's 114,907,
with config_sync 12 cells larger, so the RTL adds about 250 cells, and the
rest of the difference is the flat run's optimization, which the changed
netlist moves.

H1's finish stage stopped on setup: stream_tready to
``u_readout.stream_tdata[24]`` at -0.002 ns, and the sign-off slack check
read -0.0027 ns on that one endpoint of 33,387. The port budgets count
from the clock pin of the register nearest the mean arrival, chosen when
the constraints are read. The finish stage and the sign-off command read
them before any wire is extracted, and the routed stage's repair after the
balance reads them on extracted wires. On H1's final database the pin
chosen on extracted wires gave stream_tready +0.044 ns and the one chosen
before extraction -0.002 ns. From 28a408b the registers behind the core_clk
inputs (140 on this layout) carry 0.1 ns more setup uncertainty during that
repair.

H2 ran the routed stage's balance and repair and the finish stage again
from H1's routed database. Its repair found three endpoints under the 0.05
ns margin, reads of lane 0's 2P SRAM that sizing cannot help, and changed
no cell, where H1's had changed 59. H1's log of that stage was overwritten
by H2's, so which of H1's 59 changes cost stream_tready its 0.11 ns is not
known. H2's finish stage passed every check with worst setup +0.049 ns and
hold +0.109 ns, and stream_tready keeps +0.112 ns. The sign-off slack check
on H2 gave setup +0.064 ns and hold +0.080 ns.

5 Sign-off
==========

Run R7 was ``make signoff SIGNOFF_FLAGS="--record -j 6"`` on 28a408b in the
development build, on layout H2. It ended SIGNOFF PASS gimpo_det_175_area
with 29 checks passed, and frozen, rebuilt, levels, faults and record not
applicable. Its DRC check ended 7,920 s (2 h 12 min) into the run, and a
CI trial shared the machine for the run's first hour. It wrote the
gimpo_det_175_area rows of runs/signoff.csv, and every own check of ``make
signoff`` passed after it. The CI trial on a clean clone of 28a408b passed
in 57 min 19 s and rebuilt H2 byte for byte (final DEF SHA-256
2e136845...). No run with ``--release`` was made on release 2.5.

Release 2.4 and release 2.5 are compared below. Release 2.4's figures are
those of release run W13 on layout A8.

===================================  ===================  ===================
Figure                               2.4 (A8, W13)        2.5 (H2, R7)
===================================  ===================  ===================
synthesized cells (size check)       115,259              112,571
final cell area (um2)                2,133,225            2,115,605
full-load power                      137.45 mW            135.72 mW
idle standard-cell power             8.365 mW             7.817 mW
worst setup, slow corner             +0.078 ns            +0.064 ns
worst hold, fast corner              +0.093 ns            +0.080 ns
worst hold, slow corner              +0.287 ns            +0.329 ns
lane skew, slow corner               137, 113 ps          125, 140 ps
lane skew, fast corner               68, 44 ps            61, 57 ps
SRAM clock lead, slow corner         0.458 to 0.569 ns    0.454 to 0.578 ns
SRAM clock lead, fast corner         0.198 to 0.258 ns    0.191 to 0.262 ns
static IR drop (VDD, VSS)            0.069%, 0.066%       0.100%, 0.061%
wire length                          5.85 m               5.81 m
coverage, lines and branches         99.3%, 98.4%         99.3%, 98.5%
mutants, all and control             96.7%, 95%           96.7%, 95%
===================================  ===================  ===================

Lane 1's skew at the slow corner is 140 ps, 10 ps under its limit, as the
balance aims at the slow corner only.

6 Not checked
=============

* The reset windows of fault 3 cannot be simulated. The three-stage request,
  the two-stage ring reset and the commit three cycles after the capture
  rest on the reasoning in the specification, section 9, and on the
  crossing check, which traces logic between registers and judges neither
  metastability nor reconvergence.
* The STATUS-read trials of fault 1 with the request toggle at 1 pass on
  release 2.4's RTL, because the configuration fetch sets apply_pending
  again within the 160 ns between reads. The CTRL-write trials fail on it
  at every delay.
* No testbench run reaches the abort of an apply in a core that has no
  configuration yet (``config_sync`` lines 236 and 240 to 242 in the
  coverage report), so the request that such a core makes again after a
  ring reset is not simulated.
* No run with ``--release`` was made on release 2.5.
* On release 2.4's RTL the ring,overload,clear run also failed one existing
  check, ``[clear pulse] lane 1, event -1 cycles from the clear pulse:
  overload bits 10, expected 00``. Its cause was not found. The clear test
  alone passed on both RTLs at 21 phase shifts, and the whole run passes on
  the mended RTL.
