# GIMPO-DET detector bank

`gimpo_det` is the CISPR 16 detector stage of an EMI test receiver's back-end
ASIC. It takes envelope samples for 512 FFT bins in two lanes, decimates them
per bin, runs peak, quasi-peak, CISPR-average and RMS-average detection, and
sends one 64-bit reading per bin and dwell to the trace memory on an
AXI4-Stream. It is one flat block in IHP SG13G2 at 160 MHz, with ten SRAMs and
about 112,000 cells, configured over a byte-wide register ring at 50 MHz.

<img src="doc/layout.png" alt="Placed layout" width="420">

The picture shows the placed block (run P1): the SRAM rows on the north and
south edges and back to back on the spine, lane 0 in the south half and
lane 1 in the north half, lane pins west, stream pins east, ring pins north.

## Status

The RTL, the reference model and the testbench are complete at full size,
and the block is placed on its designed floorplan. It is **not signed off**:
clock trees, routing, GDS and the whole sign-off run are not part of this
release. The figures below come from commit a474046 unless a row names
another run.

| Target (specification) | Limit | Measured | Run | State |
|---|---|---|---|---|
| Core clock, slow corner, 5% OCV, 0.19 ns uncertainty | 160 MHz | WNS +0.088 ns, TNS 0 (ideal clocks) | P1 placement | met at placement |
| Placement timing mark | WNS no worse than -0.31 ns | +0.088 ns | P1 | met |
| Ring clock | 50 MHz | no failing path at placement | P1 | met at placement |
| Samples per lane per cycle | at least 1.0 | 1.000 | testbench, test=workload | met |
| Detector updates per lane per cycle | at least 0.25 | 0.250 | testbench, test=zerospan | met |
| Cells | about 105,000 (limit 210,000) | 111,993 | S1 synthesis | met |
| Outline | 3:2 at 63% starting utilization | core 2,619.36 x 1,746.36 um, 62.9% | S1, P1 | met |
| Pin edges, macro orientation, layers | lanes west, stream east, ring north, scan south; no 90-degree rotation; Metal1 to TopMetal1 | floorplan check passes | P1, `make check-floorplan` | met |
| Equivalence, synthesized netlist against RTL | proved | EQUIVALENT | CI, `make equivalence` | met |
| Setup and hold at slow and fast corners, both modes, routed | positive | not measured | - | open |
| Static IR drop | 3% per rail | not measured | - | open |
| Idle standard-cell power | at most 15% of full load | not measured | - | open |
| Sign-off | SIGNOFF PASS | not run whole | - | open |

## What is closed and what is open

Closed: the specification (doc/spec.rst), the interface (doc/interface.rst),
the review table (doc/design_review.rst), the bit-exact reference model, the
RTL of every unit, the testbench with its twelve runs, coverage and mutants,
synthesis with equivalence, the floorplan, scan swap and stitching, the power
grid and placement, and `signoff run --early` on the placed layout.

Open: clock-tree synthesis, routing, the GDS, the whole sign-off run in both
modes, the power, IR-drop, skew and scan-shift checks of the project's own,
and RTL freeze. Each open sign-off item will stand in signoff/pending once the
whole run has been made.

## Building and testing

The test command that `.ci/run` calls is

    make ci

which runs `signoff run signoff/gimpo_det.toml --only lock,design,bench,coverage,mutants`,
synthesis, the equivalence proof of the netlist against the RTL, floorplan,
placement, `signoff run --early` on the placed DEF, and the floorplan check
with its deliberate failure case. Other targets are `make place`,
`make picture`, `make reset-xcheck` (four-state reset simulation) and
`make synth-units` (cells by unit).

The project needs the `signoff` command, which is its sign-off, the IHP SG13G2
kit in `$PDK_ROOT`, OpenROAD, KLayout and Verilator. The tools that
synthesize, place and route, simulate and prove equivalence, their versions
and the step each one runs are listed in tools/README.rst.

## Layout of the repository

| Folder | Contents |
|---|---|
| rtl/ | SystemVerilog of the block, one module per file |
| tb/ | reference model and top-level testbench |
| tests/ | list of runs, four-state reset harness, deliberate failure cases |
| flow/ | constraints by mode and the layout scripts, in OpenROAD Tcl |
| tools/ | tool-specific commands, synthesis script and tool versions |
| scripts/ | coefficient and dead-band generators, floorplan check |
| signoff/ | sign-off configuration and the specification's limits |
| doc/ | specification, interface, review table, integration notes |
| runs/ | run table and run records |
