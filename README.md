# GIMPO-DET detector bank

`gimpo_det` is the CISPR 16 detector stage of an EMI test receiver's back-end
ASIC. It takes envelope samples for 512 FFT bins in two lanes, decimates them
per bin, runs peak, quasi-peak, CISPR-average and RMS-average detection, and
sends one 64-bit reading per bin and dwell to the trace memory on an
AXI4-Stream. It is one flat block in IHP SG13G2 at 160 MHz, with ten SRAMs and
about 111,000 cells, configured over a byte-wide register ring at 50 MHz.

<img src="doc/layout_routed.png" alt="Routed layout" width="480">

The picture shows the released layout (run W2, GDS): the SRAM rows on the
north and south edges and back to back on the spine, lane 0 in the south half
and lane 1 in the north half, lane pins west, stream pins east, ring pins
north-east.

## Status

**Release 1.0 is commit 8d72b49, signed off: SIGNOFF PASS.** Run W2 was
`make signoff SIGNOFF_FLAGS="--release -j 8"` from a clean checkout with an
empty build folder. It rebuilt the layout (C9), ran the whole sign-off
command with the release bars in both modes at every corner (30 checks
passed; frozen, rebuilt, levels and faults not applicable), and the
project's own checks, all passing. The record is runs/release.rst. Later
commits change records, documents and the clock check's slew report only;
none touches the RTL, the constraints or the layout flow.

The block is one flat level, so its timing is the flat timing of the routed
netlist. Every figure below names the run that made it; the records are in
runs/.

| Target (specification) | Limit | Measured | Run (commit) | State |
|---|---|---|---|---|
| Core clock, setup at the slow corner, 5% OCV, 0.19 ns uncertainty | 160 MHz | +0.309 ns, both modes | W2 (8d72b49) | met |
| Hold at the fast corner, 0.05 ns uncertainty | positive | +0.074 ns | W2 (8d72b49) | met |
| Ring clock 50 MHz, scan shift 25 MHz | positive slack | met in both modes | W2 (8d72b49) | met |
| Port budgets (lanes 2.8 ns, stream 3.1 ns, ring 8 ns, shift 25%) | as stated | sdc and constrained checks pass; port skew 0.063 ns (func), 0.193 ns (shift) | W2 (8d72b49) | met |
| Samples per lane per cycle | at least 1.0 | 1.000 | test=workload in W2 (8d72b49) | met |
| Detector updates per lane per cycle | at least 0.25 | 0.250 | test=zerospan in W2 (8d72b49) | met |
| Static IR drop | 3% per rail | 0.070% VDD, 0.059% VSS at the TopMetal2 feed points | W2 (8d72b49) | met |
| Idle standard-cell power | at most 15% of full load | 7.63 mW against 162.96 mW, 4.7% | `make check-idle-power` in W2 (8d72b49) | met |
| Outline | fixed at RTL freeze | die 2,679.84 x 1,806.84 um (4,842,042 um2), core 2,619.36 x 1,746.36 um | W2 (8d72b49), goal and floorplan check | met |
| Cells | about 105,000 (limit 210,000) | 110,969 synthesized | W2 (8d72b49) | met |
| Edges, macro orientation, layers | lanes west, stream east, ring north; no 90-degree rotation; Metal1 to TopMetal1, nothing on TopMetal2 | floorplan, placement and TopMetal2 checks pass | W2 (8d72b49) | met |
| DRC and LVS | clean | DRC 3 of 3, LVS 11 of 11; DRC with the kit's extra rules 3 of 3 (run X1 on W2's GDS) | W2 (8d72b49) | met |
| Clock skew within a lane, SRAM capture skew | 150 ps; 0.1 to 0.3 ns | 84 ps; 0.18 to 0.20 ns (slow) | `make check-clock` in W2 (8d72b49) | met |
| RTL equivalence | proved | rtl 7 of 7 with no listed exception; routed netlist EQUIVALENT | W2 (8d72b49) | met |
| Coverage and mutants | 90%; 85% and 70% | 99.3% lines, 98.4% branches; 96.7% and 90% | W2 (8d72b49) | met |
| Sign-off | SIGNOFF PASS | SIGNOFF PASS with `--release` | W2 (8d72b49) | met |

## Power

The statement of work asks for idle and full-load figures from testbench
activity. Both come from the sign-off power check on the routed netlist of
W2 with extracted parasitics, at the typical corner (1.2 V, 25 C), over the
window that each run prints. The SRAM figures come from the kit's typical
SRAM models; no figure is an estimate.

| Run | Activity | Window (ns) | Corner | Standard cells (mW) | SRAMs (mW) | Total (mW) |
|---|---|---|---|---|---|---|
| test=workload | two lanes at one sample a cycle, ratio 16, every detector | 112,088 to 419,288 | typical | 162.96 | 40.73 | 203.68 |
| test=idle | no valid input, lane data toggling, ring running | 9,687 to 250,527 | typical | 7.63 | 0.002 | 7.63 |

Idle standard-cell power is 4.7% of full load, against the limit of 15%
(`make check-idle-power` in W2). Clock power is 48.18 mW of the full-load
total and 3.48 mW of the idle one.

## Hand-off views

`make views` writes the views from the routed database into build/views/:
the merged GDS, the LEF abstract, Liberty models at the slow, typical and
fast corners (one session each), the routed netlist with and without supply
pins, SPEF at each corner, and stand-alone SDC for the func and shift modes.
`make check-views` compares them (pins and directions, outline, SDC reading
and port timing of the models against the routed block). doc/integration.rst
gives the chip team the pin map, supplies, clocks, budgets, resets, scan and
the known limitations of the views. Nothing built is committed.

## What is closed and what is open

Closed: the specification (doc/spec.rst), the interface (doc/interface.rst),
the review table (doc/design_review.rst), the reference model, the RTL, the
testbench and its twelve runs, the lane-rule check, synthesis and the
routed-netlist equivalence proof, floorplan, scan (17 chains, shift
simulation), clock trees, routing, GDS, the hand-off views and their check,
the whole sign-off run with the release bars, and the project's own checks.
RTL was frozen at 20b8a64; it changed once after that, at eb841ec, in its
array declarations alone, for the rtl check (runs/rtl_check.rst).

Open, each written down where it belongs:

* The TopMetal2 strap pitch behind the IR feed points is an assumption for
  the chip team to confirm (doc/integration.rst, section 4).
* Three mutants survive the sign-off draw, because none changes a port. The
  lane-rule check catches two, and the third is equivalent (tests/README.rst,
  section 8).
* The rtl check rests on random runs for 1,766 arithmetic registers of the
  multipliers and products, which its proof leaves undecided (runs/release.rst).
* Setup slack is 0.023 ns above, and hold slack 0.011 ns below, the figures
  of the first closed layout (W1 +0.286 and +0.085 ns), after the layout of
  the revised netlist (runs/closure.rst).
* The release bars leave out the kit's extra DRC rules for a block of over
  10,000 cells. Run X1 (`signoff run --only drc` on W2's GDS, 58 min) passed
  them 3 of 3. The density rules were run by neither, since the block
  carries no fill (runs/release.rst).

## Building and testing

The test command that `.ci/run` calls is

    make ci

which runs `signoff run signoff/gimpo_det.toml --only lock,design,bench,coverage,mutants`,
the four-state reset check, the lane-rule check with its failure cases,
synthesis with its equivalence proof, floorplan, placement, `signoff run
--early` on the placed DEF, the floorplan check with its failure cases, clock
trees, routing, GDS, the clock check, the equivalence proof of the routed
netlist, the scan shift simulation, the TopMetal2 check and the views check,
each with its failure case (15 min 17 s at 4 threads on a clean clone of 8d72b49 with an empty HOME). `make signoff` rebuilds
the layout and the views, runs the whole sign-off command and the project's
own checks; `SIGNOFF_FLAGS="--release -j 8"` makes it a release run (W2 took
47 min 35 s, of which 26 min in the sign-off command). Other targets are `make views`, `make picture` and
`make synth-units`.

The project needs the `signoff` command, which is its sign-off, the IHP SG13G2
kit in `$PDK_ROOT`, OpenROAD, KLayout and Verilator. The tools that
synthesize, place and route, simulate and prove equivalence, their versions
and the step each one runs are listed in tools/README.rst.

## Layout of the repository

| Folder | Contents |
|---|---|
| rtl/ | SystemVerilog of the block, one module per file |
| tb/ | reference model and top-level testbench |
| tests/ | list of runs, four-state reset and lane-rule checks, scan harness, failure cases |
| flow/ | constraints by mode, the layout scripts and the view scripts, in OpenROAD Tcl |
| tools/ | tool-specific commands, synthesis script and tool versions |
| scripts/ | generators, the project's own checks, GDS merge and pictures |
| signoff/ | sign-off configuration and the specification's limits |
| doc/ | specification, interface, review table, integration notes, pictures |
| runs/ | run table and run records |
