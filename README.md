# GIMPO-DET detector bank

`gimpo_det` is the CISPR 16 detector stage of an EMI test receiver's back-end
ASIC. It takes envelope samples for 512 FFT bins in two lanes, decimates them
per bin, runs peak, quasi-peak, CISPR-average and RMS-average detection, and
sends one 64-bit reading per bin and dwell to the trace memory on an
AXI4-Stream. It is one flat block in IHP SG13G2 with ten SRAMs and about
112,000 cells, configured over a byte-wide register ring at 50 MHz, and it
comes in two speed grades:

| Grade | core_clk | Releases | Built from |
|---|---|---|---|
| 175 MHz | 5.714 ns, for a 350 MS/s ADC | 2.1, with each lane's clock branches balanced | this head |
| 175 MHz | 5.714 ns | 2.0 | commit 36d7642 |
| 160 MHz | 6.25 ns, for a 320 MS/s ADC | 1.0, and 1.1 with the overload status of ECO 1 | commits 8d72b49 and 266e592 |

Release 2.0 has the function of release 1.1 on a new layout that drops into
the chip where release 1.1 sits: the same outline, pins, macro places and
TopMetal1 supply straps, with a new netlist, placement, clock trees and
routing, and spare cells. Release 2.1 keeps release 2.0's netlist and
placement and adds eight clock buffers that end each lane's clock branches
together, and the hold cells that follow them.

<img src="doc/layout_routed.png" alt="Routed layout" width="480">

The picture shows the release 2.1 layout (layout B1, GDS): the SRAM rows on
the north and south edges and back to back on the spine, lane 0 in the south
half and lane 1 in the north half, lane pins west, stream pins east, ring
pins north-east. The 332 groups of spare cells are too small to show at this
scale.

## Status

**Release 2.1 (175 MHz) is the head, signed off: SIGNOFF PASS, with every
own check passing and nothing pending.** Release run W8 was `make signoff
SIGNOFF_FLAGS="--release -j 6"` from a clean clone of 5606a43 with an empty
build folder, in 87 min 43 s while a CI run shared the machine. It rebuilt
the layout, byte for byte the DEF of B1, and its views. The sign-off command ended SIGNOFF PASS gimpo_det_175
with the release bars: 30 checks passed, record 22 of 22 against W7's
figures (frozen, rebuilt, levels and faults not applicable). Every own check
then passed, the clock check among them with no pending row, and `make
signoff` exited 0. Later commits change documents, and the clock check's
failure cases, which now share one layout and one run of the check in CI.

Run W7 was the whole sign-off command with `--record` on layout B1 (built
at 2627dd1, whose layout scripts and constraints are the head's): SIGNOFF
PASS gimpo_det_175, 29 checks passed with the kit's extra DRC rules (frozen,
rebuilt, levels, faults and record not applicable), in 95 min 5 s with the
own checks. The record of release 2.1 is runs/lane_balance.rst.

**Release 2.0 (175 MHz) is commit 36d7642, not signed off.** Its release
run W6 passed the sign-off command with the release bars (30 checks, record
22 of 22 against W5), but its clock check missed the lane-skew target of
150 ps with 156 ps in lane 0 and 186 ps in lane 1 at the slow corner, a
miss that release 2.1 closes. The record is runs/speed175.rst.

**Release 1.1 (160 MHz) is commit 266e592, signed off: SIGNOFF PASS.** Run
W4, `make signoff SIGNOFF_FLAGS="--release -j 6"` from a clean checkout of
that commit, rebuilt release 1.0's layout, applied ECO 1 to it and passed
31 checks of the sign-off command with the release bars, its frozen table
and its ECO goals. The project's own direct proof of the ECO netlist ran
out of its budget in W4; the two-step proof that replaced it passed on W4's
build (run Q1). The record is runs/eco1.rst.

**Release 1.0 (160 MHz) is commit 8d72b49, signed off: SIGNOFF PASS.** Run
W2, `make signoff SIGNOFF_FLAGS="--release -j 8"` from a clean checkout,
passed 30 checks and every own check (runs/release.rst), and run V1
rebuilt and signed it off again at 03c79d6.

The block is one flat level, so its timing is the flat timing of the routed
netlist. Every figure below names the run that made it; the records are in
runs/.

Release 2.1's targets are listed below. Sign-off figures are from the
release run W8 (5606a43), equal to those of W7 (5d264b4) on the same
layout B1, and the own checks are W8's.

| Target (specification) | Limit | Release 2.1 | State |
|---|---|---|---|
| Core clock, setup at the slow corner, 5% OCV, 0.19 ns uncertainty | 175 MHz (5.714 ns) | +0.031 ns, stream_tready into the readout | met |
| Hold at the slow and fast corners, 0.05 ns uncertainty | positive | +0.095 ns (fast corner, both modes) | met |
| Ring clock 50 MHz, scan shift 25 MHz | positive slack | met in both modes (slack 39 of 39) | met |
| Port budgets (lanes 2.8 ns, stream 3.1 ns, ring 8 ns, shift 25%) | as stated | sdc 21 of 21 and constrained 19 of 19; port registers within 0.118 ns of the mean (at most 0.5) | met |
| Samples per lane per cycle | at least 1.0 | 1.000 (test=workload) | met |
| Detector updates per lane per cycle | at least 0.25 | 0.250 (test=zerospan) | met |
| Static IR drop | 3% per rail | 0.069% VDD, 0.070% VSS at release 1.1's feed points | met |
| Idle standard-cell power | at most 15% of full load | 8.22 mW against 180.26 mW, 4.6% (`make check-idle-power`) | met |
| Drop-in | release 1.1's outline, pins, macros and TopMetal1 straps | `make check-drop-in`: 188 pins, 10 macros, 69 straps match | met |
| Cells | about 105,000 (limit 210,000) | 112,417 synthesized (109,031 without buffers and ties, size check); 3,984 spare cells; 148 cells added by the routed ECO | met |
| Spare cells | about 100 um pitch, about 2% | 332 groups on 113.4 x 83.16 um, 3.5% of the cells, unchanged since placement | met |
| Edges, macro orientation, layers | lanes west, stream east, ring north; no 90-degree rotation; Metal1 to TopMetal1, nothing on TopMetal2 | placement and macros checks, `make check-top-metal2` | met |
| DRC and LVS | clean | DRC 3 of 3 and LVS 11 of 11; the kit's extra DRC rules 3 of 3 in W7 | met |
| SRAM clock lead | 0.45 to 0.60 ns slow, 0 to 0.60 ns fast | 0.465 to 0.597 ns slow, 0.206 to 0.260 ns fast (`make check-clock`) | met |
| Clock skew within a lane | 150 ps | 100 and 93 ps slow, 53 and 36 ps fast, both modes (`make check-clock`) | met |
| RTL equivalence | proved | rtl 7 of 7 and equiv 6 of 6; routed netlist EQUIVALENT in two steps (`make equivalence-final`) | met |
| Testbench on RTL and routed netlist | every run passes | bench 16 of 16, gatesim 24 of 24 | met |
| Coverage and mutants | 90%; 85% and 70%, at least release 2.0's | 99.3% lines, 98.4% branches; 96.7% and 90% | met |
| Sign-off | SIGNOFF PASS | SIGNOFF PASS with `--release`, 30 checks (W8); 29 checks with the extra DRC rules (W7) | met |

Release 2.0's targets are listed below, for comparison. Sign-off figures
are from the release run W6 (36d7642), equal to those of W5 (d1f93cb) on
the same layout C17, and the own checks are W6's.

| Target (specification) | Limit | Release 2.0 | State |
|---|---|---|---|
| Core clock, setup at the slow corner, 5% OCV, 0.19 ns uncertainty | 175 MHz (5.714 ns) | +0.083 ns, on the 2P read of lane 1's D1 | met |
| Hold at the slow and fast corners, 0.05 ns uncertainty | positive | +0.087 ns (fast corner, shift mode); +0.095 ns in function | met |
| Ring clock 50 MHz, scan shift 25 MHz | positive slack | met in both modes (slack 39 of 39) | met |
| Port budgets (lanes 2.8 ns, stream 3.1 ns, ring 8 ns, shift 25%) | as stated | sdc 21 of 21 and constrained 19 of 19 | met |
| Samples per lane per cycle | at least 1.0 | 1.000 (test=workload) | met |
| Detector updates per lane per cycle | at least 0.25 | 0.250 (test=zerospan) | met |
| Static IR drop | 3% per rail | 0.069% VDD, 0.070% VSS at release 1.1's feed points | met |
| Idle standard-cell power | at most 15% of full load | 8.09 mW against 180.12 mW, 4.5% (`make check-idle-power`) | met |
| Drop-in | release 1.1's outline, pins, macros and TopMetal1 straps | `make check-drop-in`: 188 pins, 10 macros, 69 straps match | met |
| Cells | about 105,000 (limit 210,000) | 112,417 synthesized (109,031 without buffers and ties, size check); 3,984 spare cells | met |
| Spare cells | about 100 um pitch, about 2% | 332 groups on 113.4 x 83.16 um, 3.5% of the cells, 0.057 mm2; a second group within 100 um of 83.7% of the rows | met |
| Edges, macro orientation, layers | lanes west, stream east, ring north; no 90-degree rotation; Metal1 to TopMetal1, nothing on TopMetal2 | placement and macros checks, `make check-top-metal2` | met |
| DRC and LVS | clean | DRC 3 of 3 and LVS 11 of 11; the kit's extra DRC rules 3 of 3 in W5 | met |
| SRAM clock lead | 0.45 to 0.60 ns slow, 0 to 0.60 ns fast | 0.465 to 0.597 ns slow, 0.206 to 0.260 ns fast (`make check-clock`) | met |
| Clock skew within a lane | 150 ps | 156 and 186 ps slow, 61 and 63 ps fast (`make check-clock`) | missed, listed in tests/pending |
| RTL equivalence | proved | rtl 7 of 7 and equiv 6 of 6; routed netlist EQUIVALENT in two steps (`make equivalence-final`) | met |
| Testbench on RTL and routed netlist | every run passes | bench 16 of 16, gatesim 24 of 24 | met |
| Coverage and mutants | 90%; 85% and 70%, at least release 1.1's | 99.3% lines, 98.4% branches; 96.7% and 90% | met |
| Sign-off | SIGNOFF PASS | SIGNOFF PASS with `--release`, 30 checks (W6); 29 checks with the extra DRC rules (W5) | met |

Release 1.x's targets, at 160 MHz, are listed below.

| Target (specification) | Limit | Release 1.1, run W4 (266e592) | Release 1.0, run W2 (8d72b49) | State |
|---|---|---|---|---|
| Core clock, setup at the slow corner, 5% OCV, 0.19 ns uncertainty | 160 MHz | +0.309 ns, both modes | +0.309 ns | met |
| Hold at the fast corner, 0.05 ns uncertainty | positive | +0.074 ns | +0.074 ns | met |
| Ring clock 50 MHz, scan shift 25 MHz | positive slack | met in both modes | met | met |
| Port budgets (lanes 2.8 ns, stream 3.1 ns, ring 8 ns, shift 25%) | as stated | sdc and constrained checks pass; port skew 0.193 ns (shift) | the same; 0.063 ns (func), 0.193 ns (shift) | met |
| Samples per lane per cycle | at least 1.0 | 1.000 (test=workload) | 1.000 | met |
| Detector updates per lane per cycle | at least 0.25 | 0.250 (test=zerospan) | 0.250 | met |
| Static IR drop | 3% per rail | 0.070% VDD, 0.059% VSS at the TopMetal2 feed points | 0.070%, 0.059% | met |
| Idle standard-cell power | at most 15% of full load | 7.68 mW against 163.02 mW, 4.7% | 7.63 mW against 162.96 mW, 4.7% | met |
| Outline | fixed at RTL freeze | die 2,679.84 x 1,806.84 um (4,842,042 um2), core 2,619.36 x 1,746.36 um; unchanged by the ECO (frozen outline, pins, pin order) | the same | met |
| Cells | about 105,000 (limit 210,000) | 111,427 synthesized from the patched RTL; the ECO added 37 routed cells | 110,969 | met |
| ECO size (frozen start: release 1.0's routed layout) | goals derived in runs/eco1.rst | 37 cells added (at most 45), 0 removed, resized or moved, 142 nets rerouted (at most 180); placement, clock tree, ports and pins kept | - | met |
| Edges, macro orientation, layers | lanes west, stream east, ring north; no 90-degree rotation; Metal1 to TopMetal1, nothing on TopMetal2 | placement and TopMetal2 checks pass | the same | met |
| DRC and LVS | clean | DRC 3 of 3, LVS 11 of 11; the kit's extra DRC rules 3 of 3 (run X2) | the same; the extra rules 3 of 3 in X1 and V1 | met |
| Clock skew within a lane, SRAM capture skew | 150 ps; 0.1 to 0.3 ns | 84 ps; 0.18 to 0.20 ns (slow) | 84 ps; 0.18 to 0.20 ns (slow) | met |
| RTL equivalence | proved | rtl 7 of 7 and equiv 6 of 6 against the patched RTL; ECO netlist EQUIVALENT in two steps (Q1), direct proof undecided in W4 | rtl 7 of 7; routed netlist EQUIVALENT | met |
| Coverage and mutants | 90%; 85% and 70% | 99.3% lines, 98.4% branches; 96.7% and 90% | the same | met |
| Sign-off | SIGNOFF PASS | SIGNOFF PASS with `--release`, 31 checks | SIGNOFF PASS with `--release` (W2), and again in V1 | met |

## Power

The statement of work asks for idle and full-load figures from testbench
activity. Both come from the sign-off power check on the routed netlist of
release 2.1 (layout B1, run W7 and its `make check-idle-power`) with
extracted parasitics, at the typical corner (1.2 V, 25 C) and 175 MHz, over
the window that each run prints. The SRAM figures come from the kit's
typical SRAM models; no figure is an estimate. Release 2.0's figures (runs
W5 and W6) are given for comparison.

| Run | Activity | Window (ns) | Standard cells (mW) | SRAMs (mW) | Total (mW) | Release 2.0 total (mW) |
|---|---|---|---|---|---|---|
| test=workload | two lanes at one sample a cycle, ratio 16, every detector | 102,629 to 383,484 | 180.26 | 44.55 | 224.81 | 224.66 |
| test=idle | no valid input, lane data toggling, ring running | 9,007 to 228,787 | 8.22 | 0.002 | 8.22 | 8.09 |

Idle standard-cell power is 4.6% of full load, against the limit of 15%.
The clock tree (tree buffers, SRAM lead and balance stages, gates and the
wires they drive, `scripts/clock_power.py` on the power check's instance
table) draws 54.71 mW at full load and 3.74 mW idle, against 54.57 and
3.60 mW in release 2.0. The eight balance stages draw 0.15 mW and run at
idle.

## Hand-off views

`make views` writes the views of release 2.1 into build/views/: the merged
GDS, the LEF abstract, Liberty models at the slow, typical and fast corners
(one session each), the routed netlist with and without supply pins, SPEF
at each corner, and stand-alone SDC for the func and shift modes. `make
check-views` compares them (pins and directions, outline, SDC reading and
port timing of the models against the routed block); on B1's views in W7
the largest of the 84 port differences was 39.2 ps, pessimistic, and `make
check-drop-in` found the LEF and DEF equal to release 1.1's footprint.
doc/integration.rst gives the chip team the pin map, supplies, clocks,
budgets, resets, scan, what release 2.0 changes and keeps (section 12),
what release 2.1 changes (section 13), the spare-cell map
(doc/spare_cells.csv) and the known limitations. Nothing built is
committed. The views of earlier releases are built from their commits.

## What is closed and what is open

Closed for release 2.1: the lane skew (100 and 93 ps at the slow corner
against 150 ps), by a balance step on the extracted routed wires that the
specification states in section 12.3 and that was reviewed before its
script was written (doc/design_review.rst, section 5); the clock check's
sample, which now counts every register and fails on one that no clock
reaches (finding K1); the branch table that the clock check prints; and the
whole sign-off command with every own check and nothing pending (W7, and W8
with the release bars).

Open, each written down where it belongs:

* Setup is met by +0.031 ns, on the stream_tready input. The balance delays
  the scheduler branches, two thirds of the lane registers, by about 0.1 ns,
  which moves the mean that port delays count from, and no setup repair
  follows the balance (runs/lane_balance.rst, sections 4 and 5).
* The balance aims at the slow corner only; the fast corner follows (53 and
  36 ps). Where the 140 hold cells of the routed ECO stand was not
  tabulated.
* The direct proof of the routed netlist against the RTL ran out of its
  budget on release 2.0's netlist and was not run again; the two-step proof
  stands in (tests/README.rst, section 14).
* Three mutants survive the sign-off draw, as in release 1.x, because none
  changes a port. The lane-rule check catches two, and the third is
  equivalent (tests/README.rst, section 8). The testbench is locked, so no
  test was added.
* The rtl check rests on random runs for 1,766 arithmetic registers of the
  multipliers and products, which its proof leaves undecided (W7).
* The spares are 3.5% of the cells, against about 2% in the plan, and 332
  groups against about 360, because each group holds twelve cells and the
  grid keeps to the gaps between the TopMetal1 straps (specification 17.1).
* The SRAM lead is reported at the slow and fast corners, the timing
  corners, and not at the typical one.
* Carried over from release 1.x: the TopMetal2 strap pitch behind the IR
  feed points is an assumption for the chip team; the SPEF views read about
  4% more capacitance than sign-off; the Liberty models leave the
  clock-to-output derate to the chip and drop the scan_out exception; the
  density rules were not run, since the block carries no metal fill.

## Building and testing

The test command that `.ci/run` calls is

    make ci

which runs `signoff run signoff/gimpo_det_175.toml --only
lock,design,bench,coverage,mutants`, the four-state reset check, the
lane-rule check with its failure cases, synthesis with its equivalence
proof, floorplan, placement, `signoff run --early` on the placed DEF, the
floorplan check with its failure cases, clock trees, routing, the SRAM lead
trim and lane balance on the routed wires, GDS, the clock check with its
three failure cases, the spare-cell check, the
two-step equivalence proof of the routed netlist, the scan shift
simulation, the views, and the TopMetal2, views, feed-point and drop-in
checks, each with its failure case. It took 20 min 59 s on a clean clone of
affa525 with an empty HOME (32 min 49 s at c2fb7c9, which ran the clock
check once for each failure case).

`make signoff` rebuilds the layout and the views from the committed files,
runs the whole sign-off command on `signoff/gimpo_det_175.toml`, and then
the project's own checks: the four-state reset check, the lane rules, the
clock check (skew, branch table, SRAM lead, slew), the equivalence of the routed netlist,
scan shift, TopMetal2, feed points, idle power, the views, the spare cells
and the drop-in footprint. `SIGNOFF_FLAGS="--release -j 6"` makes it a
release run. `flow/path_classes.tcl` sorts the worst paths of a saved layout into the
classes of the timing budget (runs/speed175.rst), and `make picture` draws
the layout.

Release 2.0 is built from commit 36d7642 with `make signoff`, and releases
1.0 and 1.1 from their own commits. A clean checkout of
266e592 builds release 1.1 with `make signoff` (release 1.0's layout, then
ECO 1 on it) and release 1.0 with `make signoff-1.0`; a checkout of 8d72b49
builds release 1.0 with `make signoff`. ECO 1's patches (eco/), its script
(flow/eco1.tcl) and the configurations gimpo_det.toml and
gimpo_det_eco1.toml are in those commits and have left the head.

The project needs the `signoff` command, which is its sign-off, the IHP SG13G2
kit in `$PDK_ROOT`, OpenROAD, KLayout and Verilator. The tools that
synthesize, place and route, simulate and prove equivalence, their versions
and the step each one runs are listed in tools/README.rst.

## Layout of the repository

| Folder | Contents |
|---|---|
| rtl/ | SystemVerilog of the block, one module per file |
| tb/ | reference model and top-level testbench |
| tests/ | list of runs, four-state reset and lane-rule checks, scan harness, failure cases, list of pending misses |
| flow/ | constraints by mode, the layout scripts and the view scripts, in OpenROAD Tcl |
| tools/ | tool-specific commands, synthesis script and tool versions |
| scripts/ | generators, the project's own checks, GDS merge and pictures |
| signoff/ | sign-off configuration and the specification's limits |
| doc/ | specification, interface, review table, integration notes, pictures |
| runs/ | run table and run records |
