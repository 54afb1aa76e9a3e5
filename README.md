# GIMPO-DET detector bank

`gimpo_det` is the CISPR 16 detector stage of an EMI test receiver's back-end
ASIC. It takes envelope samples for 512 FFT bins in two lanes, decimates them
per bin, runs peak, quasi-peak, CISPR-average and RMS-average detection, and
sends one 64-bit reading per bin and dwell to the trace memory on an
AXI4-Stream. It is one flat block in IHP SG13G2 with ten SRAMs, configured
over a byte-wide register ring at 50 MHz, and runs its core at 175 MHz
(core_clk 5.714 ns, for a 350 MS/s ADC).

Release 2.5, the head, has the function of release 2.4 (ID 0x4744_0102)
in the same footprint as releases 1.1 to 2.4: the same outline, pins,
macro places and TopMetal1 supply straps. Its apply handshake meets the
interface's reset rules in every core cycle of an apply. A core reset
during an apply keeps apply_pending set until the apply after the reset
completes, a ring reset that cancels an apply keeps the core's sticky bits,
and the ring reset reaches the apply sequence only through core_clk
synchronizer stages. It is a new netlist, placement, clock tree and
routing, with release 2.4's spare-cell grid and flow, whose setup repair
after the lane balance now guards the registers behind the core_clk inputs.

<img src="doc/layout_routed.png" alt="Routed layout" width="480">

The picture shows release 2.5's routed layout with the SRAM rows on the
north and south edges and back to back on the spine, lane 0 in the south
half and lane 1 in the north half, lane pins west, stream pins east and ring
pins north-east.

## Status

**Release 2.5 is the head and passed the whole sign-off at release 2.4's
targets.** Run R7, `make signoff SIGNOFF_FLAGS="--record -j 6"` on commit
28a408b in the development build, on layout H2, ended SIGNOFF PASS
gimpo_det_175_area with 29 checks and goals 5 of 5, and wrote the
rows of runs/signoff.csv, and every own check passed. The CI trial on a
clean clone of 28a408b rebuilt H2 byte for byte (final DEF SHA-256
2e136845...). No release run with `--release` on a clean clone was made for
release 2.5 (open items). The standard-cell area is 2,115,605 um2 against the
goal of 2,142,090 um2, and the full-load power 135.72 mW against 146 mW.
The record is runs/handshake.rst, and runs/releases.rst lists the targets
of every release.

Earlier releases are built with `make signoff` from a clean checkout of
their own commits, which hold their own flow, constraints and sign-off
configuration, and their targets are given in full in runs/releases.rst.

* Release 2.4 (175 MHz), commit 4b63101, release run W13: signed off,
  SIGNOFF PASS with 29 checks and every own check (runs/area.rst).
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

Release 2.5 needed no engineering change on the routed database: the
apply handshake was laid out again by the whole flow. The scripts and
patches of release 1.1's ECO 1 (commit 266e592) and of release 2.2's metal
change (commit 1003231), which the head's layout no longer needs, are kept
in eco/ outside the build and CI, and run only at those commits
(eco/README.rst).

## Targets

Release 2.5's targets, those of release 2.4, are listed below. Timing is
that of the flat routed netlist at the slow corner for setup and the fast
corner for hold. The figures are those of run R7 on layout H2 and of the
own checks that `make signoff` ran after it.

| Target (specification) | Limit | Release 2.5 | State |
|---|---|---|---|
| Standard-cell area (cell_area_um2) | at most 2,142,090 um2 | 2,115,605 um2 (goals 5 of 5); release 2.4: 2,133,225 um2 | met |
| Full-load power, workload run, typical corner | at most 146 mW | 135.72 mW; release 2.4: 137.45 mW | met |
| Idle standard-cell power | 15% of full load and at most 8.69 mW | 7.817 mW, 8.5% of the 91.90 mW of standard cells at full load; release 2.4: 8.365 mW (`make check-idle-power`) | met |
| Open duty of each fine gate | its bound (specification 12.3) | engine stages 7.81%, block sums 15.62%, FIFO 6.25%; 29 of 29 (`make gate-duty`) | met |
| Gate cover, engine gates held open | no miss; bit-exact with gates open | 0 messages in 12 runs, 4 checkers each (`make lane-rules`); 12 of 12 runs pass bit-exact with every engine gate forced open (`make gates-open`) | met |
| Apply handshake at resets | interface 8.1 and 6.3 in every core cycle of an apply | bench 16 of 16 with the pending-core-reset, fetch and apply-reset groups; `make reset-crossing` 0 violations (release 2.4's RTL: 31) | met |
| Core clock, setup at the slow corner | 175 MHz (5.714 ns) | +0.064 ns | met |
| Hold at the slow and fast corners | positive | +0.080 ns fast, +0.329 ns slow, both modes | met |
| Ring clock 50 MHz, scan shift 25 MHz, port budgets | as stated | met in both modes; sdc 21 of 21, constrained 19 of 19 | met |
| Clock skew within a lane | 150 ps at both corners, both modes | 125 and 140 ps slow, 61 and 57 ps fast; common 109 ps (`make check-clock`) | met |
| SRAM clock lead | 0.45 to 0.60 ns slow, 0 to 0.60 ns fast | 0.454 to 0.578 ns slow, 0.191 to 0.262 ns fast | met |
| Static IR drop | 3% per rail | 0.100% VDD, 0.061% VSS at release 1.1's feed points | met |
| Drop-in | release 1.1's outline, pins, macros and TopMetal1 straps | 188 pins, 10 macros, 69 straps match (`make check-drop-in`) | met |
| Cells | about 105,000 (limit 210,000) | 112,581 synthesized (112,571 by the size check); 2,376 spare cells in 198 groups | met |
| DRC and LVS | clean | DRC 3 of 3 and LVS 11 of 11 | met |
| RTL equivalence | proved | rtl 7 of 7 (1,759 points on random runs), equiv 6 of 6; routed netlist EQUIVALENT | met |
| Testbench on RTL and routed netlist | every run passes | bench 16 of 16, gatesim 24 of 24 | met |
| Coverage and mutants | 90%; 85% and 70% | 99.3% lines, 98.5% branches; 96.7% and 95% | met |
| Scan | full scan, every chain shifts | 17 chains, 16,352 flops (`make scan-shift`) | met |
| Sign-off | SIGNOFF PASS | SIGNOFF PASS, 29 checks (R7, 28a408b, development build); no release run yet | met |

## Open items

* No release run was made for release 2.5: the whole sign-off command ran
  with `--record` in the development build (R7), and the release run,
  `make signoff SIGNOFF_FLAGS="--release -j 6"` on a clean clone, is still
  to be run. The CI trial on a clean clone rebuilt the same layout byte for
  byte.
* The reset windows of the apply handshake cannot be simulated. The
  three-stage request, the synchronized ring reset and the commit three
  cycles after the capture rest on the reasoning of the specification,
  section 9, and on `make reset-crossing`, which traces the logic between
  registers and judges neither metastability nor reconvergence
  (tests/README.rst, section 25).
* The setup repair after the lane balance guards the registers behind the
  core_clk inputs by 0.1 ns, because sign-off chooses the port budgets'
  reference register before extraction and the flow after it. On H1 the
  unguarded stage ended at -0.002 ns on stream_tready, and which of its 59
  changes cost the path its 0.11 ns is not known (runs/handshake.rst,
  section 4).
* The recovery of cell area after routing is not in the flow: in four runs
  (A4 to A7) it broke the sign-off setup check by 0.017 to 0.244 ns while
  the flow's own timing held, so the flow recovers area after the clock
  tree only (runs/area.rst, section 3).
* The area goal is met by 26,485 um2 (1.2%). The balance aims at the slow
  corner only (lane 1's skew is 140 ps there, 10 ps under its limit, and 57 ps fast).
* The spare grid has 198 groups, 2.1% of the cells, and a change of the
  size of release 2.2's status clear finds its groups up to about 190 um
  away (specification 17.1).
* The placed power estimate (`make power-placed`) samples 4,000 cycles of
  the workload window with placement parasitics, and reads 2.70 mW over
  sign-off on release 2.3's layout (tests/README.rst, section 24).
* CI took 50 min 20 s on a clean clone of 90b8f5c, over its 30-minute aim
  (release 2.4's CI trial: 32 min 57 s), because the layout part runs the
  whole flow to GDS and its checks in order.
* Mutant "engine gate enable held high" is set aside by the sign-off draw
  without proof; gates-open and the gate duty report stand for it.
* Carried over: the rtl check rests on random runs for 1,759 compare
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
the four-state reset check, the reset-domain crossing check, the lane
rules with the gate-cover checker,
the testbench with the engine gates held open, the gate duty report and the
product check. The layout part runs synthesis with its equivalence proof,
the layout flow to GDS with `signoff run --early` on the placed DEF, the
scan shift simulation, and the floorplan, clock, spare-cell, routed-netlist
equivalence, TopMetal2, views, feed-point and drop-in checks. Each check
runs with its failure cases.
It took 50 min 20 s on a clean clone of 90b8f5c with an empty HOME, the RTL
part 9 min 19 s and the layout part 50 min 20 s, and rebuilt layout H2
byte for byte.

`make signoff` builds the layout from the committed files, runs the whole
sign-off command on `signoff/gimpo_det_175_area.toml` and then the
project's own checks: the four-state reset check, the reset-domain
crossing check, the lane rules, the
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
| eco/ | scripts and patches of the earlier engineering changes, kept as run at their commits |
| scripts/ | generators, the project's own checks, area split, power breakdown and placed power estimate, GDS merge and pictures |
| signoff/ | sign-off configuration and the specification's limits |
| doc/ | specification, interface, review table, integration notes, pictures |
| runs/ | run table, run records, power and area records and release record |
