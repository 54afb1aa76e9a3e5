# GIMPO-DET detector bank

`gimpo_det` is the CISPR 16 detector stage of an EMI test receiver's back-end
ASIC. It takes envelope samples for 512 FFT bins in two lanes, decimates them
per bin, runs peak, quasi-peak, CISPR-average and RMS-average detection, and
sends one 64-bit reading per bin and dwell to the trace memory on an
AXI4-Stream. It is one flat block in IHP SG13G2 with ten SRAMs, configured
over a byte-wide register ring at 50 MHz, and runs its core at 175 MHz
(core_clk 5.714 ns, for a 350 MS/s ADC).

Release 2.4, the head, has the function of releases 2.2 and 2.3 (ID
0x4744_0102) in the same footprint as releases 1.1 to 2.3: the same
outline, pins, macro places and TopMetal1 supply straps. It keeps release
2.3's fine clock gates and gives back the cell area that they cost: the
engine's stage elements have no load enables under their gates any more,
and the layout flow shares tie cells, sets a sparser spare-cell grid,
builds smaller clock-tree leaves and downsizes repaired cells where slack
allows. It is a new netlist, placement, clock tree, routing and spare-cell
grid.

<img src="doc/layout_routed.png" alt="Routed layout" width="480">

The picture shows release 2.4's routed layout with the SRAM rows on the
north and south edges and back to back on the spine, lane 0 in the south
half and lane 1 in the north half, lane pins west, stream pins east and ring
pins north-east.

## Status

**Release 2.4 is the head and is signed off.** Release run W13, `make
signoff SIGNOFF_FLAGS="--release -j 6"` on a clean clone of commit 4b63101
with an empty build folder, rebuilt layout A8 byte for byte and ended
SIGNOFF PASS gimpo_det_175_area with the release bars (29 checks, record 22
of 22 against run R6, goals 5 of 5) in 67 min 40 s. Its lock check had
nothing to compare, because the clone stood outside the project's folder,
and `signoff lock` passed on main. Three of its own checks (idle power,
views, drop-in) stopped when the machine's disk filled up, and passed when
run again on the same build. Every other own check passed at once. The
standard-cell area is 2,133,225 um2 against the goal of 2,142,090 um2
(release 2.3: 2,331,136 um2), and the full-load power 137.45 mW against 146
mW (release 2.3: 143.20 mW). The record is runs/area.rst, and
runs/releases.rst lists the targets of every release.

Earlier releases are built with `make signoff` from a clean checkout of
their own commits, which hold their own flow, constraints and sign-off
configuration, and their targets are given in full in runs/releases.rst.

* Release 2.3 (175 MHz), commit 42f7d6d, release run W12: signed off,
  SIGNOFF PASS with 30 checks and every own check (runs/power.rst).
* Release 2.2 (175 MHz), commit 1003231, release run W11: signed off,
  SIGNOFF PASS with 31 checks and every own check (runs/eco2.rst). Its
  `make signoff-2.1` builds release 2.1 too.
* Release 2.1 (175 MHz), commit 5606a43, release run W8: signed off,
  SIGNOFF PASS with 30 checks (runs/lane_balance.rst).
* Release 2.0 (175 MHz), commit 36d7642, release run W6: not signed off,
  lane skew 156 and 186 ps over 150 ps (runs/speed175.rst).
* Release 1.1 (160 MHz), commit 266e592, release run W4: signed off,
  SIGNOFF PASS with 31 checks (runs/eco1.rst).
* Release 1.0 (160 MHz), commit 8d72b49, release run W2: signed off,
  SIGNOFF PASS with 30 checks (runs/release.rst).

## Targets

Release 2.4's targets are listed below. Timing is that of the flat routed
netlist at the slow corner for setup and the fast corner for hold. The
figures are those of release run W13 on layout A8, equal to those of run R6
on the same layout.

| Target (specification) | Limit | Release 2.4 | State |
|---|---|---|---|
| Standard-cell area (cell_area_um2) | at most 2,142,090 um2 | 2,133,225 um2 (goals 5 of 5); release 2.3: 2,331,136 um2 | met |
| Full-load power, workload run, typical corner | at most 146 mW | 137.45 mW; release 2.3: 143.20 mW | met |
| Idle standard-cell power | 15% of full load and at most 8.69 mW | 8.365 mW, 8.9% of the 93.64 mW of standard cells at full load; release 2.3: 8.515 mW (`make check-idle-power`) | met |
| Open duty of each fine gate | its bound (specification 12.3) | engine stages 7.81%, block sums 15.62%, FIFO 6.25%; idle 0%; 29 of 29 (`make gate-duty`) | met |
| Gate cover, engine gates held open | no miss; bit-exact with gates open | 0 messages in 12 runs, 4 checkers each (`make lane-rules`); 12 of 12 runs pass with every engine gate forced open (`make gates-open`) | met |
| Core clock, setup at the slow corner | 175 MHz (5.714 ns) | +0.078 ns | met |
| Hold at the slow and fast corners | positive | +0.093 ns fast, +0.287 ns slow, both modes | met |
| Ring clock 50 MHz, scan shift 25 MHz, port budgets | as stated | met in both modes; sdc 21 of 21, constrained 19 of 19 | met |
| Clock skew within a lane | 150 ps at both corners, both modes | 137 and 113 ps slow, 68 and 44 ps fast; common 107 ps (`make check-clock`) | met |
| SRAM clock lead | 0.45 to 0.60 ns slow, 0 to 0.60 ns fast | 0.458 to 0.569 ns slow, 0.198 to 0.258 ns fast | met |
| Static IR drop | 3% per rail | 0.069% VDD, 0.066% VSS at release 1.1's feed points | met |
| Drop-in | release 1.1's outline, pins, macros and TopMetal1 straps | 188 pins, 10 macros, 69 straps match (`make check-drop-in`) | met |
| Cells | about 105,000 (limit 210,000) | 115,269 synthesized (115,259 by the size check); 2,376 spare cells in 198 groups | met |
| DRC and LVS | clean | DRC 3 of 3 and LVS 11 of 11 | met |
| RTL equivalence | proved | rtl 7 of 7 (1,761 points on random runs), equiv 6 of 6; routed netlist EQUIVALENT | met |
| Testbench on RTL and routed netlist | every run passes | bench 16 of 16, gatesim 24 of 24 | met |
| Coverage and mutants | 90%; 85% and 70% | 99.3% lines, 98.4% branches (release 2.3: 92.3%); 96.7% and 95% | met |
| Scan | full scan, every chain shifts | 17 chains, 16,348 flops (`make scan-shift`) | met |
| Sign-off | SIGNOFF PASS | SIGNOFF PASS with the release bars, 29 checks (W13, clean clone of 4b63101) | met |

## Open items

* The recovery of cell area after routing is not in the flow: in four runs
  (A4 to A7) it broke the sign-off setup check by 0.017 to 0.244 ns while
  the flow's own timing held, so the flow recovers area after the clock
  tree only (runs/area.rst, section 3).
* The area goal is met by 8,865 um2 (0.4%). The balance aims at the slow
  corner only, where lane 0's skew is 137 ps, 13 ps under its limit (68 ps
  fast).
* The spare grid has 198 groups, 2.1% of the cells, and a change of the
  size of release 2.2's status clear finds its groups up to about 190 um
  away (specification 17.1).
* The placed power estimate (`make power-placed`, 137.19 mW on A4's
  clock-tree step) samples 4,000 cycles of the workload window with
  placement parasitics, and reads 2.70 mW over sign-off on release 2.3's
  layout (tests/README.rst, section 24).
* CI takes 32 min 57 s, over its 30-minute aim, because the layout part runs
  the whole flow to GDS and its checks in order, and the routed balance
  and lead trim alone take about 13 min. The RTL part runs beside it in 7
  min.
* Carried over: the rtl check rests on random runs for 1,761 compare
  points, the TopMetal2 pitch behind the IR feed points is assumed, the
  SPEF views read about 4% more capacitance than sign-off, the Liberty
  models leave the clock-to-output derate and the scan_out exception to the
  chip (doc/integration.rst, section 10), no density rules ran as the block
  has no fill, and the read-after-clear rule of the status clear was
  simulated at 5.714 and 6.25 ns only (runs/eco2.rst).

## Building and testing

The test command that `.ci/run` calls is

    make ci

which runs two parts side by side. The RTL part runs `signoff run
signoff/gimpo_det_175_area.toml --only lock,design,bench,coverage,mutants`,
the four-state reset check, the lane rules with the gate-cover checker,
the testbench with the engine gates held open, the gate duty report and the
product check. The layout part runs synthesis with its equivalence proof,
the layout flow to GDS with `signoff run --early` on the placed DEF, the
scan shift simulation, and the floorplan, clock, spare-cell, routed-netlist
equivalence, TopMetal2, views, feed-point and drop-in checks. Each check
runs with its failure cases.
It took 32 min 57 s on a clean clone of d981416 with an empty HOME, the RTL
part 6 min 57 s and the layout part 32 min 57 s, with a rerun of three own
checks of the release run beside it for the first 22 min, and rebuilt layout
A8 byte for byte.

`make signoff` builds the layout from the committed files, runs the whole
sign-off command on `signoff/gimpo_det_175_area.toml` and then the
project's own checks: the four-state reset check, the lane rules, the
engine gates held open, the gate duty report, the product check, the clock
check, the routed-netlist equivalence, scan shift, TopMetal2, feed points,
idle power, the hand-off views, the spare cells and the drop-in footprint.
A release run adds `SIGNOFF_FLAGS="--release -j 6"`. `make area-split`
splits the cell area by unit and layout class, `make power-placed`
estimates the full-load power of a layout before detailed routing, `make
path-classes` sorts the worst paths into the classes of the timing budget,
`make power-breakdown` splits a power check's figure by unit and class,
`make clock-cells` lists the balance stages and the hold cells after them,
and `make picture` draws the layout.

The project needs the `signoff` command, which is its sign-off, the IHP
SG13G2 kit in `$PDK_ROOT`, OpenROAD, KLayout and Verilator. The tools that
synthesize, place and route, simulate and prove equivalence, their versions
and the step each one runs are listed in tools/README.rst.

## Layout of the repository

| Folder | Contents |
|---|---|
| rtl/ | SystemVerilog of the block, one module per file |
| tb/ | reference model and top-level testbench |
| tests/ | list of runs, four-state reset, lane-rule, gate-cover, gates-open and gate-duty checks, scan and power-window harnesses, failure cases, list of pending misses |
| flow/ | constraints by mode, the layout scripts and the view scripts, in OpenROAD Tcl |
| tools/ | tool-specific commands, synthesis script and tool versions |
| scripts/ | generators, the project's own checks, area split, power breakdown and placed power estimate, GDS merge and pictures |
| signoff/ | sign-off configuration and the specification's limits |
| doc/ | specification, interface, review table, integration notes, pictures |
| runs/ | run table, run records, power and area records and release record |
