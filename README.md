# GIMPO-DET detector bank

`gimpo_det` is the CISPR 16 detector stage of an EMI test receiver's back-end
ASIC. It takes envelope samples for 512 FFT bins in two lanes, decimates them
per bin, runs peak, quasi-peak, CISPR-average and RMS-average detection, and
sends one 64-bit reading per bin and dwell to the trace memory on an
AXI4-Stream. It is one flat block in IHP SG13G2 with ten SRAMs and about
112,000 cells, configured over a byte-wide register ring at 50 MHz. It comes
in two speed grades, 175 MHz (core_clk 5.714 ns, for a 350 MS/s ADC) in
releases 2.0 to 2.2, and 160 MHz (6.25 ns, for a 320 MS/s ADC) in releases
1.0 and 1.1.

Release 1.1 adds the overload status of ECO 1 to release 1.0. Release 2.0
has release 1.1's function on a new netlist, placement, clock trees, routing
and spare cells, and drops into the chip where release 1.1 sits, with the
same outline, pins, macro places and TopMetal1 supply straps. Release 2.1 keeps
release 2.0's netlist and placement and adds eight clock buffers that end
each lane's clock branches together, and the hold cells that follow them.
Release 2.2 lets a STATUS write clear the core's sticky bits (ID
0x4744_0102), built from 54 spare cells of release 2.1's routed layout in
the metal and via layers alone.

<img src="doc/layout_routed.png" alt="Routed layout" width="480">

The picture shows release 2.2's layout F2 with the SRAM rows on the north
and south edges and back to back on the spine, lane 0 in the south half and
lane 1 in the north half, lane pins west, stream pins east and ring pins
north-east. The 332 groups of spare cells, 18 of which the change uses, are
too small to show.

## Status

**Release 2.2 (175 MHz) is the head, signed off: SIGNOFF PASS, with every
own check passing and nothing pending.** Its release run W11, `make
signoff SIGNOFF_FLAGS="--release -j 6"` on a clean clone of 1003231 with an
empty build folder (71 min 47 s, while a CI run shared the machine),
rebuilt release 2.1's layout B1 and the change's layout F2 byte for byte and ended
SIGNOFF PASS gimpo_det_175_eco2 with the release bars: 31 checks passed,
record 22 of 22 against R4, frozen 10 of 10 and goals 8 of 8. Every own
check then passed, the layer compare, the name check and the proof of the
patched synthesized netlist among them, and `make signoff` exited 0. Later
commits change documents. The record is runs/eco2.rst.

Release 2.1 is built from this checkout with `make signoff-2.1`, and earlier
releases with `make signoff` from their own commits. Their targets and
status are given in full in runs/releases.rst.

* Release 2.1 (175 MHz), commit 5606a43, release run W8: signed off,
  SIGNOFF PASS with 30 checks and every own check (record
  runs/lane_balance.rst).
* Release 2.0 (175 MHz), commit 36d7642, release run W6: not signed off,
  with a lane skew of 156 and 186 ps over 150 ps (record runs/speed175.rst).
* Release 1.1 (160 MHz), commit 266e592, release run W4: signed off,
  SIGNOFF PASS with 31 checks (record runs/eco1.rst).
* Release 1.0 (160 MHz), commit 8d72b49, release run W2: signed off,
  SIGNOFF PASS with 30 checks (record runs/release.rst).

## Targets

Release 2.2's targets are listed below. Timing is that of the flat routed
netlist. Sign-off figures are from the release run W11 (1003231), equal to
those of W10 and R4 on the same layout F2, and the own checks are W11's.

| Target (specification) | Limit | Release 2.2 | State |
|---|---|---|---|
| Core clock, setup at the slow corner, 5% OCV, 0.19 ns uncertainty | 175 MHz (5.714 ns) | +0.031 ns, stream_tready into the readout (release 2.1 +0.031 ns) | met |
| Hold at the slow and fast corners, 0.05 ns uncertainty | positive | +0.095 ns (fast corner, both modes) | met |
| Ring clock 50 MHz, scan shift 25 MHz | positive slack | met in both modes (slack 39 of 39) | met |
| Port budgets (lanes 2.8 ns, stream 3.1 ns, ring 8 ns, shift 25%) | as stated | sdc 21 of 21 and constrained 19 of 19; port registers within 0.119 ns of the mean | met |
| Samples per lane per cycle | at least 1.0 | 1.000 (test=workload) | met |
| Detector updates per lane per cycle | at least 0.25 | 0.250 (test=zerospan) | met |
| Static IR drop | 3% per rail | 0.069% VDD, 0.0705% VSS at release 1.1's feed points | met |
| Idle standard-cell power | at most 15% of full load | 8.28 mW against 180.32 mW, 4.6% (`make check-idle-power`) | met |
| Drop-in | release 1.1's outline, pins, macros and TopMetal1 straps | `make check-drop-in`: 188 pins, 10 macros, 69 straps match; LEF equal to release 2.1's outside its obstructions | met |
| Metal-only change | no cell added, removed, resized or moved; base layers, TopMetal1 and TopVia1 kept | frozen 10 of 10, goals 8 of 8 (157 nets rerouted, at most 167); `make eco-layers`: only Metal2 to Metal5 and Via1 to Via4 differ | met |
| Cells | about 105,000 (limit 210,000) | 112,417 synthesized in release 2.0; 54 of 3,984 spare cells used, no cell added | met |
| Edges, macro orientation, layers | lanes west, stream east, ring north; no 90-degree rotation; Metal1 to TopMetal1, nothing on TopMetal2 | placement and macros checks, `make check-top-metal2` | met |
| DRC and LVS | clean | DRC 3 of 3 and LVS 11 of 11 | met |
| SRAM clock lead | 0.45 to 0.60 ns slow, 0 to 0.60 ns fast | 0.466 to 0.597 ns slow, 0.206 to 0.260 ns fast (`make check-clock`) | met |
| Clock skew within a lane | 150 ps | 100 and 92 ps slow, 53 and 37 ps fast, both modes (`make check-clock`) | met |
| RTL equivalence | proved | rtl 7 of 7 and equiv 6 of 6; routed netlist EQUIVALENT in two steps (`make eco-equivalence-final`) | met |
| Testbench on RTL and routed netlist | every run passes | bench 16 of 16 with the clear test, gatesim 24 of 24 | met |
| Coverage and mutants | 90%; 85% and 70%, at least release 2.1's | 99.3% lines, 98.4% branches; 96.7% and 90% | met |
| Scan | full scan, every chain shifts | 17 chains, 16,348 flops, chain 9 1,007 and chain 16 290 (`make scan-shift` with the used spares) | met |
| Sign-off | SIGNOFF PASS | SIGNOFF PASS with `--release`, 31 checks (W11) | met |

The power figures below come from the sign-off power check on layout F2
(run W10 and `make check-idle-power`) with extracted parasitics and the
kit's typical SRAM models, at the typical corner (1.2 V, 25 C) and 175 MHz,
over the window that each run prints.

| Run | Activity | Window (ns) | Standard cells (mW) | SRAMs (mW) | Total (mW) |
|---|---|---|---|---|---|
| test=workload | two lanes at one sample a cycle, ratio 16, every detector | 102,629 to 383,484 | 180.32 | 44.54 | 224.87 |
| test=idle | no valid input, lane data toggling, ring running | 9,007 to 228,787 | 8.28 | 0.002 | 8.29 |

The clock tree with its gates and wires (`scripts/clock_power.py` on the
power check's instance table) draws 54.73 mW at full load, against 54.71 mW
in release 2.1.

## Hand-off views

`make eco-views` writes the views of release 2.2 into build/eco2/views/ and
`make views` those of release 2.1 into build/views/: the merged GDS, the LEF
abstract, Liberty models at the slow, typical and fast corners, the routed
netlist with and without supply pins, SPEF at each corner, and SDC for the
func and shift modes. `make eco-check-views` compares them with the routed
block. Nothing built is committed. doc/integration.rst gives the chip team
the pin map, supplies, clocks, budgets, resets, scan, the changes of
releases 2.0 to 2.2 (sections 12 to 14), the spare-cell map and the known
limitations.

## Open items

* Setup is met by +0.031 ns, on the stream_tready input, as in release
  2.1, because the lane balance delays the scheduler branches by about
  0.1 ns and no setup repair follows it (runs/lane_balance.rst, sections 4
  and 5). The metal change left that path as it was.
* The detailed router rerouted four neighbour nets whose pins did not
  change, beside the 153 nets of the change (157 in run W10, within the
  goal of 167), so not only the changed nets were rerouted
  (runs/eco2.rst, section 3).
* The LEF abstract of release 2.2 equals release 2.1's in outline, pins,
  antenna values and supply pins, but its obstructions on Metal2 to Metal5
  follow the rerouted wires (runs/eco2.rst, section 6).
* The sign-off command's comparison of release 2.2 takes as reference the
  change made in release 2.1's synthesized netlist, because against the
  resynthesized netlist it left 460 multiplier registers undecided (run
  W10). The patched netlist is proved equal to the resynthesized one, and
  the routed netlist to the resynthesized one, by the equivalence checker.
* The read-after-clear cycle was simulated at core periods of 5.714 and
  6.25 ns. The interface's rule for other periods is derived from the logic.
* The balance aims at the slow corner only, and the fast corner follows.
  The SRAM lead is not reported at the typical corner, and where the 140
  hold cells of release 2.1's routed ECO stand was not tabulated.
* The direct proof of the routed netlist against the RTL ran out of its
  budget on release 2.0's netlist and was not run again. The two-step proof
  stands in (tests/README.rst, section 14).
* Three mutants survive the sign-off draw, because none changes a port. The
  lane-rule check catches two and the third is equivalent (tests/README.rst,
  section 8). The locked testbench gained no test for them. No mutant was
  drawn in the new clear logic.
* The rtl check rests on random runs for 1,766 arithmetic registers of the
  multipliers and products, which its proof leaves undecided (W10).
* The spares are 3.5% of the cells against about 2% in the plan, and 332
  groups against about 360, because each group holds twelve cells and the
  grid keeps to the gaps between the TopMetal1 straps (specification 17.1).
* The TopMetal2 strap pitch behind the IR feed points is assumed for the
  chip team, and the SPEF views read about 4% more capacitance than
  sign-off. The Liberty models leave the clock-to-output derate to the chip
  and drop the scan_out exception. No density rules ran, as there is no fill.

## Building and testing

The test command that `.ci/run` calls is

    make ci

which runs `signoff run signoff/gimpo_det_175.toml --only
lock,design,bench,coverage,mutants`, the four-state reset check, synthesis
with its equivalence proof, the layout flow to GDS with `signoff run
--early` on the placed DEF, the scan shift simulation, and the lane-rule,
floorplan, clock, spare-cell, routed-netlist equivalence, TopMetal2, views,
feed-point and drop-in checks, each with its failure cases, for release
2.1. It then builds release 2.2: the patched sources and their bench run,
their synthesis and its proof, the metal change and its GDS, and the name,
layer-compare, chain and spare-cell checks with their failure cases, and
runs the four-state reset, lane-rule, clock, routed-netlist equivalence,
scan shift, spare-cell and drop-in checks on it. It took 30 min 38 s on a
clean clone of d2bc1e7 with an empty HOME and the machine to itself.

`make signoff` builds release 2.1's layout and then release 2.2 from the
committed files, runs the whole sign-off command on
`signoff/gimpo_det_175_eco2.toml`, the project's own checks on release
2.2, idle power among them, the layer compare of the two GDS files, the
name check of the sign-off configuration and the proof of the patched
synthesized netlist. `make signoff-2.1` signs off release 2.1 on
`signoff/gimpo_det_175.toml` in the same way. A release run adds
`SIGNOFF_FLAGS="--release -j 6"`. `flow/path_classes.tcl` sorts the worst
paths of a saved layout into the classes of the timing budget, and `make
picture` draws the layout.

The project needs the `signoff` command, which is its sign-off, the IHP
SG13G2 kit in `$PDK_ROOT`, OpenROAD, KLayout and Verilator. The tools that
synthesize, place and route, simulate and prove equivalence, their versions
and the step each one runs are listed in tools/README.rst.

## Layout of the repository

| Folder | Contents |
|---|---|
| rtl/ | SystemVerilog of the block, one module per file |
| tb/ | reference model and top-level testbench |
| tests/ | list of runs, four-state reset and lane-rule checks, scan harness, failure cases, list of pending misses |
| eco/ | release 2.2's RTL and bench patches and the make steps of its change |
| flow/ | constraints by mode, the layout scripts and the view scripts, in OpenROAD Tcl |
| tools/ | tool-specific commands, synthesis script and tool versions |
| scripts/ | generators, the project's own checks, GDS merge and pictures |
| signoff/ | sign-off configuration and the specification's limits |
| doc/ | specification, interface, review table, integration notes, pictures |
| runs/ | run table, run records and release record |
