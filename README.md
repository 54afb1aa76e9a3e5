# GIMPO-DET detector bank

`gimpo_det` is the CISPR 16 detector stage of an EMI test receiver's back-end
ASIC. It takes envelope samples for 512 FFT bins in two lanes, decimates them
per bin, runs peak, quasi-peak, CISPR-average and RMS-average detection, and
sends one 64-bit reading per bin and dwell to the trace memory on an
AXI4-Stream. It is one flat block in IHP SG13G2 at 160 MHz, with ten SRAMs and
about 112,000 cells, configured over a byte-wide register ring at 50 MHz.

<img src="doc/layout_routed.png" alt="Routed layout" width="480">

The picture shows the routed block (run C5, GDS): the SRAM rows on the north
and south edges and back to back on the spine, lane 0 in the south half and
lane 1 in the north half, lane pins west, stream pins east, ring pins north.

## Status

The RTL, the reference model and the testbench are complete at full size,
and the block is routed to GDS on its designed floorplan. It is **not signed
off**: the one whole sign-off run so far (run W1, commit b375ef4, layout of
commit 30514fd) ended in SIGNOFF FAIL with 26 checks passed and three
failed (crossings, rtl, record). Each of the three has passed since in a run
of its own on the same layout: crossings 5 of 5 once listed, rtl 7 of 7 with
the restructured units listed as retimed, and record once runs/signoff.csv
was written by `signoff run --record`. No whole run has been made on the
current commit, so signoff/pending lists nothing and the verdict stands at
FAIL until one is made. The figures below name the run that made them
(records in runs/).

| Target (specification) | Limit | Measured | Run | State |
|---|---|---|---|---|
| Core clock, setup at the slow corner, 5% OCV, 0.19 ns uncertainty | 160 MHz | +0.286 ns, both modes | W1 | met |
| Hold at the fast corner, 0.05 ns uncertainty | positive | +0.085 ns | W1 | met |
| Ring clock 50 MHz, scan shift 25 MHz | positive slack | met in both modes | W1 | met |
| Port budgets (lanes 2.8 ns, stream 3.1 ns, ring 8 ns, shift 25%) | as stated | sdc and constrained checks pass | W1 | met |
| Samples per lane per cycle | at least 1.0 | 1.000 | test=workload | met |
| Detector updates per lane per cycle | at least 0.25 | 0.250 | test=zerospan | met |
| Static IR drop | 3% per rail | 0.086% VDD, 0.054% VSS at the TopMetal2 feed points | `--only power,ir` on C5, and R1 | met |
| Idle standard-cell power | at most 15% of full load | 7.28 mW against 164.26 mW, 4.4% | `make check-idle-power` on C5 | met |
| Outline | 3:2 at 63% starting utilization | core 2,619.36 x 1,746.36 um at 62.9%, die 2,679.84 x 1,806.84 um | S1, P1 | met, frozen |
| Cells | about 105,000 (limit 210,000) | 111,983 | W1 | met |
| Edges, macro orientation, layers | lanes west, stream east, ring north; no 90-degree rotation; Metal1 to TopMetal1, nothing on TopMetal2 | floorplan and TopMetal2 checks pass | P1, C5 | met |
| DRC and LVS | clean | DRC 3 of 3 with extra rules, LVS 11 of 11 | W1 | met |
| Clock skew within a lane, SRAM capture skew | 150 ps; 0.1 to 0.3 ns | 102 ps; 0.16 to 0.22 ns (slow) | C5, `make check-clock` | met |
| Sign-off | SIGNOFF PASS | SIGNOFF FAIL in W1; its three failures pass since in runs of their own | W1 | open |

## RTL freeze

RTL is frozen at commit 20b8a64 (the last change to rtl/), with the outline
that 63% starting utilization gives: a core of 2,619.36 x 1,746.36 um in a
die of 2,679.84 x 1,806.84 um. From here an RTL change needs a reason from a
report, a review finding or a failing test, named in its commit.

## What is closed and what is open

Closed: the specification (doc/spec.rst), the interface (doc/interface.rst),
the review table (doc/design_review.rst), the bit-exact reference model, the
RTL of every unit, the testbench with its twelve runs, coverage (99.3% of
lines, 98.4% of branches) and mutants, synthesis and routed-netlist
equivalence, floorplan, scan (17 chains, shift simulation), clock trees,
routing, GDS, and the project's own checks of clock skew, idle power, feed
points, TopMetal2 and four-state reset.

Open: a whole sign-off run on the current commit, which `make signoff` makes
in about 90 minutes. The rtl check rests on random runs for 2,834 of its
54,217 compare points, in the units listed as retimed, whose equivalence the
routed-netlist proof covers. Three mutants survive that change no port
(tests/README.rst, section 8). The TopMetal2 strap pitch behind the feed
points is an assumption for the chip team to confirm (doc/integration.rst).

## Building and testing

The test command that `.ci/run` calls is

    make ci

which runs `signoff run signoff/gimpo_det.toml --only lock,design,bench,coverage,mutants`,
the four-state reset check, synthesis with its equivalence proof, floorplan,
placement, `signoff run --early` on the placed DEF, the floorplan check with
its deliberate failure case, clock trees, routing, GDS, the clock check, the
equivalence proof of the routed netlist, the scan shift simulation and the
TopMetal2 check with its failure case (about 15 minutes at 4 threads).
`make signoff` rebuilds the layout, runs the whole sign-off command (about
70 minutes) and the project's own checks, the idle power check among them.
Other targets are `make place`, `make picture` and `make synth-units`.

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
