=========================
GIMPO-DET release record
=========================

GIMPO-DET has been released at two speed grades: 160 MHz (core_clk 6.25 ns)
in releases 1.0 and 1.1, and 175 MHz (core_clk 5.714 ns) in releases 2.0
to 2.4. The head builds release 2.4, which gives back the cell area of
release 2.3's fine clock gating and was signed off on commit 4b63101.
Every earlier release is
built from a clean checkout of its own commit. Commit 42f7d6d builds
release 2.3 with ``make signoff``. Commit 1003231 builds
release 2.2 with ``make signoff`` and release 2.1 with ``make
signoff-2.1``. Release 2.1 is
also commit 5606a43, whose ``make signoff`` built it in release run W8.
Releases 1.0 to 2.0 are built with ``make signoff`` at their own commits.

The releases are listed below with the commit and the release run that
each was judged on, newest first.

=======  =======  =======  ===========  =======================  ==========  ================
Release  Grade    Commit   Release run  Sign-off command         Signed off  Record
=======  =======  =======  ===========  =======================  ==========  ================
2.4      175 MHz  4b63101  W13          SIGNOFF PASS, 29 checks  yes         area.rst
2.3      175 MHz  42f7d6d  W12          SIGNOFF PASS, 30 checks  yes         power.rst
2.2      175 MHz  1003231  W11          SIGNOFF PASS, 31 checks  yes         eco2.rst
2.1      175 MHz  5606a43  W8           SIGNOFF PASS, 30 checks  yes         lane_balance.rst
2.0      175 MHz  36d7642  W6           SIGNOFF PASS, 30 checks  no          speed175.rst
1.1      160 MHz  266e592  W4           SIGNOFF PASS, 31 checks  yes         eco1.rst
1.0      160 MHz  8d72b49  W2           SIGNOFF PASS, 30 checks  yes         release.rst
=======  =======  =======  ===========  =======================  ==========  ================

Every release run passed the sign-off command with the release bars. Each
figure in the tables below names the run that made it, and the run table
lists every run with its record.

1 Release 2.4 (175 MHz)
=======================

Release 2.4 is commit 4b63101 and is signed off: SIGNOFF PASS, with every
own check passing and nothing pending. It has release 2.3's function (ID
0x4744_0102), speed grade, footprint and fine clock gates, and brings the
standard-cell area from 2,331,136 to 2,133,225 um2 (layout A8) with the
engine elements' load enables taken out and the layout flow's recovery.
Release run W13 was ``make signoff SIGNOFF_FLAGS="--release -j 6"`` on a
clean clone of 4b63101 with an empty build folder. It rebuilt A8 byte for
byte and ended SIGNOFF PASS gimpo_det_175_area with the release bars in 67
min 40 s: 29 checks passed, record 22 of 22 against R6 and goals 5 of 5. Its
lock check had nothing to compare, because the clone stood outside the
project's folder, and R6 passed it (3 of 3). The own checks then ran. Three
of them (``check-idle-power``, ``check-views`` and ``check-drop-in``)
stopped when the machine's disk filled up, and passed when run again on the
same build, and every other own check passed at once. The record of release
2.4 is runs/area.rst.

Release 2.4's targets are listed below, with the figures of W13. Timing
is that of the flat routed netlist.

======================================  ==========================  ============================================  ======
Target (specification)                  Limit                       Release 2.4 (W13)                             State
======================================  ==========================  ============================================  ======
Standard-cell area                      at most 2,142,090 um2       2,133,225 um2 (cell_area_um2, goals 5 of 5);  met
                                                                    release 2.3: 2,331,136 um2
Full-load power, workload run, typical  at most 146 mW              137.45 mW (power_mw); release 2.3: 143.20     met
corner                                                              mW
Idle standard-cell power                15% of full load and at     8.365 mW, 8.9% of 93.64 mW (``make            met
                                        most 8.69 mW                check-idle-power``)
Open duty of each fine gate             its row's bound             engine stages 7.81%, block sums 15.62%, FIFO  met
                                                                    6.25%, 0% in idle; 29 of 29 (``make
                                                                    gate-duty``)
Gate cover and engine gates held open   no miss, bit-exact          12 runs, 4 gate checkers each, no message     met
                                                                    (``make lane-rules``); 12 of 12 runs pass
                                                                    with every engine gate open (``make
                                                                    gates-open``)
Core clock, setup at the slow corner    175 MHz (5.714 ns)          +0.078 ns                                     met
Hold at the slow and fast corners       positive                    +0.093 ns fast, +0.287 ns slow, both modes    met
Ring clock, scan shift, port budgets    as stated                   slack 39 of 39, sdc 21 of 21, constrained 19  met
                                                                    of 19
Clock skew within a lane                150 ps at both corners      137 and 113 ps slow, 68 and 44 ps fast, both  met
                                                                    modes (``make check-clock``)
SRAM clock lead                         0.45 to 0.60 ns slow, 0 to  0.458 to 0.569 ns slow, 0.198 to 0.258 ns     met
                                        0.60 ns fast                fast
Static IR drop                          3% per rail                 0.069% VDD, 0.066% VSS at release 1.1's feed  met
                                                                    points
Drop-in                                 release 1.1's outline,      188 pins, 10 macros, 69 straps match (``make  met
                                        pins, macros and TopMetal1  check-drop-in``)
                                        straps
Cells                                   about 105,000 (limit        115,259 by the size check; 2,376 spare cells  met
                                        210,000)                    in 198 groups
DRC and LVS                             clean                       DRC 3 of 3, LVS 11 of 11                      met
RTL equivalence                         proved                      rtl 7 of 7 (1,761 points on random runs),     met
                                                                    equiv 6 of 6; routed netlist EQUIVALENT
Testbench on RTL and routed netlist     every run passes            bench 16 of 16, gatesim 24 of 24              met
Coverage and mutants                    90%; 85% and 70%            99.3% lines, 98.4% branches; 96.7% and 95%    met
Scan                                    full scan, every chain      17 chains, 16,348 flops, no wrong bit         met
                                        shifts                      (``make scan-shift``)
Sign-off                                SIGNOFF PASS                SIGNOFF PASS with ``--release``, 29 checks    met
                                                                    (W13)
======================================  ==========================  ============================================  ======

2 Release 2.3 (175 MHz)
=======================

Release 2.3 is commit 42f7d6d and is signed off: SIGNOFF PASS, with every
own check passing and nothing pending. It has release 2.2's function (ID
0x4744_0102) in the same footprint, and lowers the full-load power from
224.87 to 143.20 mW with 24 fine clock gates below the lanes' scheduler
gates, on a new netlist, placement, clock tree and routing (layout L11).
Release run W12 was ``make signoff SIGNOFF_FLAGS="--release -j 6"`` on a
clean clone of 42f7d6d with an empty build folder, in 70 min 33 s with the
machine to itself. It rebuilt L11 byte for byte and ended SIGNOFF PASS
gimpo_det_175_lp with the release bars: 30 checks passed, record 22 of 22
against R5 and goals 4 of 4. Every own check then passed and ``make
signoff`` exited 0. The record of release 2.3 is runs/power.rst.

Release 2.3's targets are listed below, with the figures of W12. Timing is
that of the flat routed netlist.

======================================  ==========================  ============================================  ======
Target (specification)                  Limit                       Release 2.3 (W12)                             State
======================================  ==========================  ============================================  ======
Full-load power, workload run, typical  at most 190 mW              143.20 mW (power_mw, goals 4 of 4); release   met
corner                                                              2.2: 224.87 mW
Idle standard-cell power                15% of full load and at     8.515 mW, 8.6% of 99.38 mW (``make            met
                                        most 8.69 mW                check-idle-power``)
Open duty of each fine gate             its row's bound             engine stages 7.81%, block sums 15.62%, FIFO  met
                                                                    6.25%, 0% in idle; 29 of 29 (``make
                                                                    gate-duty``)
Gate cover                              no miss                     12 runs, 4 gate checkers each, no message     met
                                                                    (``make lane-rules``)
Core clock, setup at the slow corner    175 MHz (5.714 ns)          +0.063 ns, SRAM read of lane 0's u_d0         met
Hold at the slow and fast corners       positive                    +0.088 ns (fast corner, both modes)           met
Ring clock, scan shift, port budgets    as stated                   slack 39 of 39, sdc 21 of 21, constrained 19  met
                                                                    of 19
Clock skew within a lane                150 ps at both corners      148 and 136 ps slow, 53 and 69 ps fast, both  met
                                                                    modes (``make check-clock``)
SRAM clock lead                         0.45 to 0.60 ns slow, 0 to  0.453 to 0.595 ns slow, 0.196 to 0.264 ns     met
                                        0.60 ns fast                fast
Static IR drop                          3% per rail                 0.083% VDD, 0.072% VSS at release 1.1's feed  met
                                                                    points
Drop-in                                 release 1.1's outline,      188 pins, 10 macros, 69 straps match (``make  met
                                        pins, macros and TopMetal1  check-drop-in``)
                                        straps
Cells                                   about 105,000 (limit        128,045 by the size check; 3,984 spare cells  met
                                        210,000)                    in 332 groups
DRC and LVS                             clean                       DRC 3 of 3, LVS 11 of 11                      met
RTL equivalence                         proved                      rtl 7 of 7 (1,758 points on random runs),     met
                                                                    equiv 6 of 6; routed netlist EQUIVALENT
Testbench on RTL and routed netlist     every run passes            bench 16 of 16, gatesim 24 of 24              met
Coverage and mutants                    90%; 85% and 70%            99.3% lines, 92.3% branches; 96.7% and 100%   met
Scan                                    full scan, every chain      17 chains, 16,348 flops, no wrong bit         met
                                        shifts                      (``make scan-shift``)
Sign-off                                SIGNOFF PASS                SIGNOFF PASS with ``--release``, 30 checks    met
                                                                    (W12)
======================================  ==========================  ============================================  ======

3 Release 2.2 (175 MHz)
=======================

Release 2.2 is commit 1003231 and is signed off: SIGNOFF PASS, with every
own check passing and nothing pending. It lets a STATUS write clear the
core's sticky bits (ID 0x4744_0102), built from 54 spare cells of release
2.1's routed layout in the metal and via layers alone. Release run W11 was
``make signoff SIGNOFF_FLAGS="--release -j 6"`` on a clean clone of 1003231
with an empty build folder, in 71 min 47 s while a CI run shared the
machine. It rebuilt release 2.1's layout B1 and the change's layout F2 byte
for byte and ended SIGNOFF PASS gimpo_det_175_eco2 with the release bars:
31 checks passed, record 22 of 22 against R4, frozen 10 of 10 and goals 8
of 8. Every own check then passed, the layer compare, the name check and
the proof of the patched synthesized netlist among them, and ``make
signoff`` exited 0. The record of release 2.2 is runs/eco2.rst.

Release 2.2's targets are listed below. The make targets that they name
are those of commit 1003231, where the metal-only flow and its ``eco-*``
targets stand. Timing is that of the flat routed netlist. Sign-off figures
are from the release run W11 (1003231), equal to those of W10 and R4 on
the same layout F2, and the own checks are W11's.

=================================================================  ========================  ====================================  =============
Target (specification)                                             Limit                     Release 2.2                           State
=================================================================  ========================  ====================================  =============
Core clock, setup at the slow corner, 5% OCV, 0.19 ns uncertainty  175 MHz (5.714 ns)        +0.031 ns, stream_tready into the     met
                                                                                             readout (release 2.1 +0.031 ns)
Hold at the slow and fast corners, 0.05 ns uncertainty             positive                  +0.095 ns (fast corner, both modes)   met
Ring clock 50 MHz, scan shift 25 MHz                               positive slack            met in both modes (slack 39 of 39)    met
Port budgets (lanes 2.8 ns, stream 3.1 ns, ring 8 ns, shift 25%)   as stated                 sdc 21 of 21 and constrained 19 of    met
                                                                                             19; port registers within 0.119 ns
                                                                                             of the mean
Samples per lane per cycle                                         at least 1.0              1.000 (test=workload)                 met
Detector updates per lane per cycle                                at least 0.25             0.250 (test=zerospan)                 met
Static IR drop                                                     3% per rail               0.069% VDD, 0.0705% VSS at release    met
                                                                                             1.1's feed points
Idle standard-cell power                                           at most 15% of full load  8.28 mW against 180.32 mW, 4.6%       met
                                                                                             (``make check-idle-power``)
Drop-in                                                            release 1.1's outline,    ``make check-drop-in``: 188 pins, 10  met
                                                                   pins, macros and          macros, 69 straps match; LEF equal
                                                                   TopMetal1 straps          to release 2.1's outside its
                                                                                             obstructions
Metal-only change                                                  no cell added, removed,   frozen 10 of 10, goals 8 of 8 (157    met
                                                                   resized or moved; base    nets rerouted, at most 167); ``make
                                                                   layers, TopMetal1 and     eco-layers``: only Metal2 to Metal5
                                                                   TopVia1 kept              and Via1 to Via4 differ
Cells                                                              about 105,000 (limit      112,417 synthesized in release 2.0;   met
                                                                   210,000)                  54 of 3,984 spare cells used, no
                                                                                             cell added
Edges, macro orientation, layers                                   lanes west, stream east,  placement and macros checks, ``make   met
                                                                   ring north; no 90-degree  check-top-metal2``
                                                                   rotation; Metal1 to
                                                                   TopMetal1, nothing on
                                                                   TopMetal2
DRC and LVS                                                        clean                     DRC 3 of 3 and LVS 11 of 11           met
SRAM clock lead                                                    0.45 to 0.60 ns slow, 0   0.466 to 0.597 ns slow, 0.206 to      met
                                                                   to 0.60 ns fast           0.260 ns fast (``make check-clock``)
Clock skew within a lane                                           150 ps                    100 and 92 ps slow, 53 and 37 ps      met
                                                                                             fast, both modes (``make
                                                                                             check-clock``)
RTL equivalence                                                    proved                    rtl 7 of 7 and equiv 6 of 6; routed   met
                                                                                             netlist EQUIVALENT in two steps
                                                                                             (``make eco-equivalence-final``)
Testbench on RTL and routed netlist                                every run passes          bench 16 of 16 with the clear test,   met
                                                                                             gatesim 24 of 24
Coverage and mutants                                               90%; 85% and 70%, at      99.3% lines, 98.4% branches; 96.7%    met
                                                                   least release 2.1's       and 90%
Scan                                                               full scan, every chain    17 chains, 16,348 flops, chain 9      met
                                                                   shifts                    1,007 and chain 16 290 (``make
                                                                                             scan-shift`` with the used spares)
Sign-off                                                           SIGNOFF PASS              SIGNOFF PASS with ``--release``, 31   met
                                                                                             checks (W11)
=================================================================  ========================  ====================================  =============

The power figures below come from the sign-off power check on layout F2
(run W10 and ``make check-idle-power``) with extracted parasitics and the
kit's typical SRAM models, at the typical corner (1.2 V, 25 C) and 175 MHz,
over the window that each run prints.

=============  ==============================  ==================  ===================  ==========  ==========
Run            Activity                        Window (ns)         Standard cells (mW)  SRAMs (mW)  Total (mW)
=============  ==============================  ==================  ===================  ==========  ==========
test=workload  two lanes at one sample a       102,629 to 383,484  180.32               44.54       224.87
               cycle, ratio 16, every
               detector
test=idle      no valid input, lane data       9,007 to 228,787    8.28                 0.002       8.29
               toggling, ring running
=============  ==============================  ==================  ===================  ==========  ==========

The clock tree with its gates and wires (``scripts/clock_power.py`` on the
power check's instance table) draws 54.73 mW at full load, against 54.71 mW
in release 2.1. The full-load figure is split by class, unit and register
bank in runs/power.rst, section 1.

4 Release 2.1 (175 MHz)
=======================

Release 2.1 is commit 5606a43 and is signed off: SIGNOFF PASS, with every
own check passing and nothing pending. Release run W8 was ``make signoff
SIGNOFF_FLAGS="--release -j 6"`` from a clean clone of 5606a43 with an empty
build folder, in 87 min 43 s while a CI run shared the machine. It rebuilt
the layout, byte for byte the DEF of B1, and its views. The sign-off command
ended SIGNOFF PASS gimpo_det_175 with the release bars: 30 checks passed,
record 22 of 22 against W7's figures (frozen, rebuilt, levels and faults not
applicable). Every own check then passed, the clock check among them with no
pending row, and ``make signoff`` exited 0. Later commits change documents,
and the clock check's failure cases, which now share one layout and one run
of the check in CI.

Run W7 was the whole sign-off command with ``--record`` on layout B1 (built
at 2627dd1, whose layout scripts and constraints are the head's): SIGNOFF
PASS gimpo_det_175, 29 checks passed with the kit's extra DRC rules (frozen,
rebuilt, levels, faults and record not applicable), in 95 min 5 s with the
own checks. The record of release 2.1 is runs/lane_balance.rst.

Release 2.1's targets are listed below. Sign-off figures are from the
release run W8 (5606a43), equal to those of W7 (5d264b4) on the same
layout B1, and the own checks are W8's.

=================================================================  ========================  ====================================  =============
Target (specification)                                             Limit                     Release 2.1                           State
=================================================================  ========================  ====================================  =============
Core clock, setup at the slow corner, 5% OCV, 0.19 ns uncertainty  175 MHz (5.714 ns)        +0.031 ns, stream_tready into the     met
                                                                                             readout
Hold at the slow and fast corners, 0.05 ns uncertainty             positive                  +0.095 ns (fast corner, both modes)   met
Ring clock 50 MHz, scan shift 25 MHz                               positive slack            met in both modes (slack 39 of 39)    met
Port budgets (lanes 2.8 ns, stream 3.1 ns, ring 8 ns, shift 25%)   as stated                 sdc 21 of 21 and constrained 19 of    met
                                                                                             19; port registers within 0.118 ns
                                                                                             of the mean (at most 0.5)
Samples per lane per cycle                                         at least 1.0              1.000 (test=workload)                 met
Detector updates per lane per cycle                                at least 0.25             0.250 (test=zerospan)                 met
Static IR drop                                                     3% per rail               0.069% VDD, 0.070% VSS at release     met
                                                                                             1.1's feed points
Idle standard-cell power                                           at most 15% of full load  8.22 mW against 180.26 mW, 4.6%       met
                                                                                             (``make check-idle-power``)
Drop-in                                                            release 1.1's outline,    ``make check-drop-in``: 188 pins, 10  met
                                                                   pins, macros and          macros, 69 straps match
                                                                   TopMetal1 straps
Cells                                                              about 105,000 (limit      112,417 synthesized (109,031 without  met
                                                                   210,000)                  buffers and ties, size check); 3,984
                                                                                             spare cells; 148 cells added by the
                                                                                             routed ECO
Spare cells                                                        about 100 um pitch,       332 groups on 113.4 x 83.16 um, 3.5%  met
                                                                   about 2%                  of the cells, unchanged since
                                                                                             placement
Edges, macro orientation, layers                                   lanes west, stream east,  placement and macros checks, ``make   met
                                                                   ring north; no 90-degree  check-top-metal2``
                                                                   rotation; Metal1 to
                                                                   TopMetal1, nothing on
                                                                   TopMetal2
DRC and LVS                                                        clean                     DRC 3 of 3 and LVS 11 of 11; the      met
                                                                                             kit's extra DRC rules 3 of 3 in W7
SRAM clock lead                                                    0.45 to 0.60 ns slow, 0   0.465 to 0.597 ns slow, 0.206 to      met
                                                                   to 0.60 ns fast           0.260 ns fast (``make check-clock``)
Clock skew within a lane                                           150 ps                    100 and 93 ps slow, 53 and 36 ps      met
                                                                                             fast, both modes (``make
                                                                                             check-clock``)
RTL equivalence                                                    proved                    rtl 7 of 7 and equiv 6 of 6; routed   met
                                                                                             netlist EQUIVALENT in two steps
                                                                                             (``make equivalence-final``)
Testbench on RTL and routed netlist                                every run passes          bench 16 of 16, gatesim 24 of 24      met
Coverage and mutants                                               90%; 85% and 70%, at      99.3% lines, 98.4% branches; 96.7%    met
                                                                   least release 2.0's       and 90%
Sign-off                                                           SIGNOFF PASS              SIGNOFF PASS with ``--release``, 30   met
                                                                                             checks (W8); 29 checks with the
                                                                                             extra DRC rules (W7)
=================================================================  ========================  ====================================  =============

The statement of work asks for idle and full-load figures from testbench
activity. Both come from the sign-off power check on the routed netlist of
release 2.1 (layout B1, run W7 and its ``make check-idle-power``) with
extracted parasitics, at the typical corner (1.2 V, 25 C) and 175 MHz, over
the window that each run prints. The SRAM figures come from the kit's
typical SRAM models; no figure is an estimate. Release 2.0's figures (runs
W5 and W6) are given for comparison.

=============  ==============================  ==================  ===================  ==========  ==========  ======================
Run            Activity                        Window (ns)         Standard cells (mW)  SRAMs (mW)  Total (mW)  Release 2.0 total (mW)
=============  ==============================  ==================  ===================  ==========  ==========  ======================
test=workload  two lanes at one sample a       102,629 to 383,484  180.26               44.55       224.81      224.66
               cycle, ratio 16, every
               detector
test=idle      no valid input, lane data       9,007 to 228,787    8.22                 0.002       8.22        8.09
               toggling, ring running
=============  ==============================  ==================  ===================  ==========  ==========  ======================

Idle standard-cell power is 4.6% of full load, against the limit of 15%.
The clock tree (tree buffers, SRAM lead and balance stages, gates and the
wires they drive, ``scripts/clock_power.py`` on the power check's instance
table) draws 54.71 mW at full load and 3.74 mW idle, against 54.57 and
3.60 mW in release 2.0. The eight balance stages draw 0.15 mW and run at
idle.

5 Release 2.0 (175 MHz)
=======================

Release 2.0 is commit 36d7642 and is not signed off. It has the function
of release 1.1 on a new netlist, placement, clock trees, routing and spare
cells, with release 1.1's outline, pins, macro places and TopMetal1 supply
straps. Its release run W6 passed the sign-off command with the release
bars (30 checks, record 22 of 22 against W5), but its clock check missed
the lane-skew target of 150 ps with 156 ps in lane 0 and 186 ps in lane 1
at the slow corner. Release 2.1 closes that miss. The record of release 2.0
is runs/speed175.rst.

The targets of release 2.0 are listed below. Sign-off figures are from the
release run W6 (36d7642), equal to those of W5 (d1f93cb) on the same layout
C17, and the own checks are W6's.

=================================================================  ========================  ====================================  =============
Target (specification)                                             Limit                     Release 2.0                           State
=================================================================  ========================  ====================================  =============
Core clock, setup at the slow corner, 5% OCV, 0.19 ns uncertainty  175 MHz (5.714 ns)        +0.083 ns, on the 2P read of lane     met
                                                                                             1's D1
Hold at the slow and fast corners, 0.05 ns uncertainty             positive                  +0.087 ns (fast corner, shift mode);  met
                                                                                             +0.095 ns in function
Ring clock 50 MHz, scan shift 25 MHz                               positive slack            met in both modes (slack 39 of 39)    met
Port budgets (lanes 2.8 ns, stream 3.1 ns, ring 8 ns, shift 25%)   as stated                 sdc 21 of 21 and constrained 19 of    met
                                                                                             19
Samples per lane per cycle                                         at least 1.0              1.000 (test=workload)                 met
Detector updates per lane per cycle                                at least 0.25             0.250 (test=zerospan)                 met
Static IR drop                                                     3% per rail               0.069% VDD, 0.070% VSS at release     met
                                                                                             1.1's feed points
Idle standard-cell power                                           at most 15% of full load  8.09 mW against 180.12 mW, 4.5%       met
                                                                                             (``make check-idle-power``)
Drop-in                                                            release 1.1's outline,    ``make check-drop-in``: 188 pins, 10  met
                                                                   pins, macros and          macros, 69 straps match
                                                                   TopMetal1 straps
Cells                                                              about 105,000 (limit      112,417 synthesized (109,031 without  met
                                                                   210,000)                  buffers and ties, size check); 3,984
                                                                                             spare cells
Spare cells                                                        about 100 um pitch,       332 groups on 113.4 x 83.16 um, 3.5%  met
                                                                   about 2%                  of the cells, 0.057 mm2; a second
                                                                                             group within 100 um of 83.7% of the
                                                                                             rows
Edges, macro orientation, layers                                   lanes west, stream east,  placement and macros checks, ``make   met
                                                                   ring north; no 90-degree  check-top-metal2``
                                                                   rotation; Metal1 to
                                                                   TopMetal1, nothing on
                                                                   TopMetal2
DRC and LVS                                                        clean                     DRC 3 of 3 and LVS 11 of 11; the      met
                                                                                             kit's extra DRC rules 3 of 3 in W5
SRAM clock lead                                                    0.45 to 0.60 ns slow, 0   0.465 to 0.597 ns slow, 0.206 to      met
                                                                   to 0.60 ns fast           0.260 ns fast (``make check-clock``)
Clock skew within a lane                                           150 ps                    156 and 186 ps slow, 61 and 63 ps     missed,
                                                                                             fast (``make check-clock``)           listed in
                                                                                                                                   tests/pending
RTL equivalence                                                    proved                    rtl 7 of 7 and equiv 6 of 6; routed   met
                                                                                             netlist EQUIVALENT in two steps
                                                                                             (``make equivalence-final``)
Testbench on RTL and routed netlist                                every run passes          bench 16 of 16, gatesim 24 of 24      met
Coverage and mutants                                               90%; 85% and 70%, at      99.3% lines, 98.4% branches; 96.7%    met
                                                                   least release 1.1's       and 90%
Sign-off                                                           SIGNOFF PASS              SIGNOFF PASS with ``--release``, 30   met
                                                                                             checks (W6); 29 checks with the
                                                                                             extra DRC rules (W5)
=================================================================  ========================  ====================================  =============

Power was measured as for release 2.1, at the typical corner (1.2 V, 25 C)
and 175 MHz. Runs W5 and W6 gave 224.66 mW in total with test=workload and
8.09 mW with test=idle, of which the clock tree drew 54.57 mW and 3.60 mW.

6 Release 1.1 (160 MHz)
=======================

Release 1.1 is commit 266e592 and is signed off: SIGNOFF PASS. It adds the
overload status of ECO 1 to release 1.0's routed layout. Run W4, ``make
signoff SIGNOFF_FLAGS="--release -j 6"`` from a clean checkout of that
commit, rebuilt release 1.0's layout, applied ECO 1 to it and passed 31
checks of the sign-off command with the release bars, its frozen table and
its ECO goals. The project's own direct proof of the ECO netlist ran out of
its budget in W4, and the two-step proof that replaced it passed on W4's
build (run Q1). The record is runs/eco1.rst.

A clean checkout of 266e592 builds release 1.1 with ``make signoff``
(release 1.0's layout, then ECO 1 on it) and release 1.0 with ``make
signoff-1.0``. ECO 1's patches (eco/), its script (flow/eco1.tcl) and the
configurations gimpo_det.toml and gimpo_det_eco1.toml are in that commit
and have left the head.

The targets of release 1.1 at 160 MHz are listed below, from its release
run W4 (266e592).

=================================================================  ========================  ====================================  =============
Target (specification)                                             Limit                     Release 1.1, run W4 (266e592)         State
=================================================================  ========================  ====================================  =============
Core clock, setup at the slow corner, 5% OCV, 0.19 ns uncertainty  160 MHz                   +0.309 ns, both modes                 met
Hold at the fast corner, 0.05 ns uncertainty                       positive                  +0.074 ns                             met
Ring clock 50 MHz, scan shift 25 MHz                               positive slack            met in both modes                     met
Port budgets (lanes 2.8 ns, stream 3.1 ns, ring 8 ns, shift 25%)   as stated                 sdc and constrained checks pass;      met
                                                                                             port skew 0.193 ns (shift)
Samples per lane per cycle                                         at least 1.0              1.000 (test=workload)                 met
Detector updates per lane per cycle                                at least 0.25             0.250 (test=zerospan)                 met
Static IR drop                                                     3% per rail               0.070% VDD, 0.059% VSS at the         met
                                                                                             TopMetal2 feed points
Idle standard-cell power                                           at most 15% of full load  7.68 mW against 163.02 mW, 4.7%       met
Outline                                                            fixed at RTL freeze       die 2,679.84 x 1,806.84 um            met
                                                                                             (4,842,042 um2), core 2,619.36 x
                                                                                             1,746.36 um; unchanged by the ECO
                                                                                             (frozen outline, pins, pin order)
Cells                                                              about 105,000 (limit      111,427 synthesized from the patched  met
                                                                   210,000)                  RTL; the ECO added 37 routed cells
ECO size (frozen start: release 1.0's routed layout)               goals derived in          37 cells added (at most 45), 0        met
                                                                   runs/eco1.rst             removed, resized or moved, 142 nets
                                                                                             rerouted (at most 180); placement,
                                                                                             clock tree, ports and pins kept
Edges, macro orientation, layers                                   lanes west, stream east,  placement and TopMetal2 checks pass   met
                                                                   ring north; no 90-degree
                                                                   rotation; Metal1 to
                                                                   TopMetal1, nothing on
                                                                   TopMetal2
DRC and LVS                                                        clean                     DRC 3 of 3, LVS 11 of 11; the kit's   met
                                                                                             extra DRC rules 3 of 3 (run X2)
Clock skew within a lane, SRAM capture skew                        150 ps; 0.1 to 0.3 ns     84 ps; 0.18 to 0.20 ns (slow)         met
RTL equivalence                                                    proved                    rtl 7 of 7 and equiv 6 of 6 against   met
                                                                                             the patched RTL; ECO netlist
                                                                                             EQUIVALENT in two steps (Q1), direct
                                                                                             proof undecided in W4
Coverage and mutants                                               90%; 85% and 70%          99.3% lines, 98.4% branches; 96.7%    met
                                                                                             and 90%
Sign-off                                                           SIGNOFF PASS              SIGNOFF PASS with ``--release``, 31   met
                                                                                             checks
=================================================================  ========================  ====================================  =============

7 Release 1.0 (160 MHz)
=======================

Release 1.0 is commit 8d72b49 and is signed off: SIGNOFF PASS. Run W2,
``make signoff SIGNOFF_FLAGS="--release -j 8"`` from a clean checkout,
passed 30 checks and every own check (runs/release.rst), and run V1 rebuilt
and signed it off again at 03c79d6. A checkout of 8d72b49 builds release 1.0
with ``make signoff``.

The targets of release 1.0 at 160 MHz are listed below, from its release
run W2 (8d72b49). Where release 1.1's table gives the same figure, it is
repeated here.

=================================================================  ========================  ====================================  =============
Target (specification)                                             Limit                     Release 1.0, run W2 (8d72b49)         State
=================================================================  ========================  ====================================  =============
Core clock, setup at the slow corner, 5% OCV, 0.19 ns uncertainty  160 MHz                   +0.309 ns                             met
Hold at the fast corner, 0.05 ns uncertainty                       positive                  +0.074 ns                             met
Ring clock 50 MHz, scan shift 25 MHz                               positive slack            met                                   met
Port budgets (lanes 2.8 ns, stream 3.1 ns, ring 8 ns, shift 25%)   as stated                 sdc and constrained checks pass;      met
                                                                                             port skew 0.063 ns (func), 0.193 ns
                                                                                             (shift)
Samples per lane per cycle                                         at least 1.0              1.000 (test=workload)                 met
Detector updates per lane per cycle                                at least 0.25             0.250 (test=zerospan)                 met
Static IR drop                                                     3% per rail               0.070% VDD, 0.059% VSS                met
Idle standard-cell power                                           at most 15% of full load  7.63 mW against 162.96 mW, 4.7%       met
Outline                                                            fixed at RTL freeze       die 2,679.84 x 1,806.84 um            met
                                                                                             (4,842,042 um2), core 2,619.36 x
                                                                                             1,746.36 um
Cells                                                              about 105,000 (limit      110,969                               met
                                                                   210,000)
Edges, macro orientation, layers                                   lanes west, stream east,  placement and TopMetal2 checks pass   met
                                                                   ring north; no 90-degree
                                                                   rotation; Metal1 to
                                                                   TopMetal1, nothing on
                                                                   TopMetal2
DRC and LVS                                                        clean                     DRC 3 of 3, LVS 11 of 11; the kit's   met
                                                                                             extra DRC rules 3 of 3 in X1 and V1
Clock skew within a lane, SRAM capture skew                        150 ps; 0.1 to 0.3 ns     84 ps; 0.18 to 0.20 ns (slow)         met
RTL equivalence                                                    proved                    rtl 7 of 7; routed netlist            met
                                                                                             EQUIVALENT
Coverage and mutants                                               90%; 85% and 70%          99.3% lines, 98.4% branches; 96.7%    met
                                                                                             and 90%
Sign-off                                                           SIGNOFF PASS              SIGNOFF PASS with ``--release``       met
                                                                                             (W2), and again in V1
=================================================================  ========================  ====================================  =============
