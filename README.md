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
| 175 MHz | 5.714 ns, for a 350 MS/s ADC | 2.0 | this head |
| 160 MHz | 6.25 ns, for a 320 MS/s ADC | 1.0, and 1.1 with the overload status of ECO 1 | commits 8d72b49 and 266e592 |

Release 2.0 has the function of release 1.1 on a new layout that drops into
the chip where release 1.1 sits: the same outline, pins, macro places and
TopMetal1 supply straps, with a new netlist, placement, clock trees and
routing, and spare cells.

<img src="doc/layout_routed.png" alt="Routed layout" width="480">

The picture shows the release 2.0 layout (run C17, GDS): the SRAM rows on
the north and south edges and back to back on the spine, lane 0 in the south
half and lane 1 in the north half, lane pins west, stream pins east, ring
pins north-east. The 332 groups of spare cells are too small to show at this
scale.

## Status

**Release 1.1 is commit 266e592, signed off: SIGNOFF PASS.** Run W4 was
`make signoff SIGNOFF_FLAGS="--release -j 6"` from a clean checkout with an
empty build folder. It rebuilt release 1.0's layout with the unchanged
flow, applied ECO 1 to it (eco/, flow/eco1.tcl), and ran the whole sign-off
command on the ECO layout with the release bars, its frozen table and its
ECO goals: 31 checks passed; rebuilt, levels and faults not applicable. It
then ran the project's own checks on the ECO layout and the patched
sources. All passed but one: the project's direct proof of the ECO netlist
against the patched RTL ran out of its 1800 s budget undecided, as it had
in the earlier release run W3 (5130f80). That proof is now made in two
steps, the ECO netlist against the resynthesized patched netlist and that
netlist against the patched RTL, and run Q1 (6dab5c6's proof on W4's build)
proved both EQUIVALENT in under 2 minutes and saw the proof fail on release
1.0's netlist. W4 took 88 min 9 s, 30 of them in the undecided proof. The
sign-off command's own equiv and rtl checks passed in W4. The record is
runs/eco1.rst. Later commits change the ECO proof's make steps and tool
notes (6dab5c6, 6e199f9), records and documents only; none touches the RTL,
the patches, the constraints or the layout scripts. Run V1 (`make
signoff-1.0` at 03c79d6) rebuilt release 1.0 and signed it off again with
its own configuration: SIGNOFF PASS, 30 checks, and every own check passed.

**Release 1.0 is commit 8d72b49, signed off: SIGNOFF PASS.** Run W2 was
`make signoff SIGNOFF_FLAGS="--release -j 8"` from a clean checkout with an
empty build folder. It rebuilt the layout (C9), ran the whole sign-off
command with the release bars in both modes at every corner (30 checks
passed; frozen, rebuilt, levels and faults not applicable), and the
project's own checks, all passing. The record is runs/release.rst. Its
RTL, constraints and layout scripts are unchanged since; later commits add
ECO 1 beside them and let the own checks and the view scripts take either
release's layout.

The block is one flat level, so its timing is the flat timing of the routed
netlist. Every figure below names the run that made it; the records are in
runs/.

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
release 1.1 (run W4) with extracted parasitics, at the typical corner
(1.2 V, 25 C), over the window that each run prints. The SRAM figures come
from the kit's typical SRAM models; no figure is an estimate. Release 1.0's
figures (run W2) are given for comparison.

| Run | Activity | Window (ns) | Corner | Standard cells (mW) | SRAMs (mW) | Total (mW) | Release 1.0 total (mW) |
|---|---|---|---|---|---|---|---|
| test=workload | two lanes at one sample a cycle, ratio 16, every detector | 112,088 to 419,288 | typical | 163.02 | 40.73 | 203.75 | 203.68 |
| test=idle | no valid input, lane data toggling, ring running | 9,687 to 250,527 | typical | 7.68 | 0.002 | 7.68 | 7.63 |

Idle standard-cell power is 4.7% of full load, against the limit of 15%
(`make check-idle-power` in W4). Clock power is 48.19 mW of the full-load
total.

## Hand-off views

`make eco-views` writes the views of release 1.1 from the ECO database into
build/eco/views/, and `make views` those of release 1.0 into build/views/:
the merged GDS, the LEF abstract, Liberty models at the slow, typical and
fast corners (one session each), the routed netlist with and without supply
pins, SPEF at each corner, and stand-alone SDC for the func and shift modes.
`make eco-check-views` and `make check-views` compare them (pins and
directions, outline, SDC reading and port timing of the models against the
routed block); in W4 the largest of the 84 port differences was 29.3 ps,
pessimistic. doc/integration.rst gives the chip team the pin map, supplies,
clocks, budgets, resets, scan, the changes of release 1.1 with the views to
read again, and the known limitations. Nothing built is committed.

## What is closed and what is open

Closed: the specification (doc/spec.rst), the interface (doc/interface.rst),
the review table (doc/design_review.rst), the reference model, the RTL, the
testbench and its twelve runs, the lane-rule check, synthesis and the
routed-netlist equivalence proof, floorplan, scan (17 chains, shift
simulation), clock trees, routing, GDS, the hand-off views and their check,
the whole sign-off run with the release bars, and the project's own checks.
RTL was frozen at 20b8a64; it changed once after that, at eb841ec, in its
array declarations alone, for the rtl check (runs/rtl_check.rst). Release
1.0's RTL, constraints and layout scripts are unchanged since; ECO 1 is the
patches in eco/ and the script flow/eco1.tcl, signed off in W4 with its
frozen table and goals (runs/eco1.rst).

Open, each written down where it belongs:

* The TopMetal2 strap pitch behind the IR feed points is an assumption for
  the chip team to confirm (doc/integration.rst, section 4).
* Three mutants survive the sign-off draw, because none changes a port. The
  lane-rule check catches two, and the third is equivalent (tests/README.rst,
  section 8). No drawn mutant lay in the overload logic of ECO 1, which
  hand-made faults cover (tests/README.rst, section 12).
* The rtl check rests on random runs for 1,765 arithmetic registers of the
  multipliers and products, which its proof leaves undecided (run W4).
* Setup slack is 0.023 ns above, and hold slack 0.011 ns below, the figures
  of the first closed layout (W1 +0.286 and +0.085 ns), after the layout of
  the revised netlist (runs/closure.rst). ECO 1 moved neither.
* The release bars leave out the kit's extra DRC rules for a block of over
  10,000 cells. Run X1 passed them 3 of 3 on W2's GDS, and run X2
  (`signoff run --only drc`, 61 min) 3 of 3 on the ECO GDS of W3, which
  differs from W4's only in the dates of its record headers. The density
  rules were not run, since the block
  carries no metal fill (runs/release.rst).
* The block holds no spare cells, so ECO 1 changed the base layers as well
  as the metal layers (runs/eco1.rst, section 3).
* The ECO script's repair branch has not run, since nothing needed repair.
* The project's direct proof of the ECO netlist against the patched RTL is
  unreliable: on the same netlist it ended EQUIVALENT within 3 minutes twice,
  ran out of its 1800 s budget in W3 and W4, and was stopped undecided in
  four further attempts. The two-step proof replaced it after W4, so the
  release run itself did not include the proof that now stands; Q1 ran it
  on W4's build (runs/eco1.rst, section 6).

## Building and testing

The test command that `.ci/run` calls is

    make ci

which runs `signoff run signoff/gimpo_det_175.toml --only
lock,design,bench,coverage,mutants`, the four-state reset check, the
lane-rule check with its failure cases, synthesis with its equivalence
proof, floorplan, placement, `signoff run --early` on the placed DEF, the
floorplan check with its failure cases, clock trees, routing, the SRAM lead
trim on the routed wires, GDS, the clock check, the spare-cell check, the
two-step equivalence proof of the routed netlist, the scan shift
simulation, the views, and the TopMetal2, views, feed-point and drop-in
checks, each with its failure case.

`make signoff` rebuilds the layout and the views from the committed files,
runs the whole sign-off command on `signoff/gimpo_det_175.toml`, and then
the project's own checks: the four-state reset check, the lane rules, the
clock check (skew, SRAM lead, slew), the equivalence of the routed netlist,
scan shift, TopMetal2, feed points, idle power, the views, the spare cells
and the drop-in footprint. `SIGNOFF_FLAGS="--release -j 6"` makes it a
release run. `flow/path_classes.tcl` sorts the worst paths of a saved layout into the
classes of the timing budget (runs/speed175.rst), and `make picture` draws
the layout.

Releases 1.0 and 1.1 are built from their own commits. A clean checkout of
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
