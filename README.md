# GIMPO-DET detector bank

`gimpo_det` is the CISPR 16 detector stage of an EMI test receiver's back-end
ASIC. It takes envelope samples for 512 FFT bins in two lanes, decimates them
per bin, runs peak, quasi-peak, CISPR-average and RMS-average detection, and
sends one 64-bit reading per bin and dwell to the trace memory on an
AXI4-Stream. It is one flat block in IHP SG13G2 with ten SRAMs, configured
over a byte-wide register ring at 50 MHz, and runs its core at 175 MHz
(core_clk 5.714 ns, for a 350 MS/s ADC).

Release 2.3, the head, has release 2.2's function (ID 0x4744_0102) in the
same footprint as releases 1.1 to 2.2: the same outline, pins, macro places
and TopMetal1 supply straps. It lowers the full-load power by fine clock
gates below each lane's scheduler gate, which clock the engine's stage
elements, its block sums and the record FIFO only in cycles in which they
load. It is a new netlist, placement, clock tree, routing and spare-cell
grid.

<img src="doc/layout_routed.png" alt="Routed layout" width="480">

The picture shows release 2.3's routed layout with the SRAM rows on the
north and south edges and back to back on the spine, lane 0 in the south
half and lane 1 in the north half, lane pins west, stream pins east and ring
pins north-east.

## Status

**Release 2.3 is the head and is signed off.** Release run W12, `make
signoff SIGNOFF_FLAGS="--release -j 6"` on a clean clone of commit 42f7d6d
with an empty build folder, rebuilt layout L11 byte for byte and ended
SIGNOFF PASS gimpo_det_175_lp with the release bars (30 checks, record 22
of 22 against run R5, goals 4 of 4), with every own check passing, in 70
min 33 s. The full-load power is 143.20 mW against the goal of 190 mW
(release 2.2: 224.87 mW). The record is runs/power.rst, and
runs/releases.rst lists the targets of every release.

Earlier releases are built with `make signoff` from a clean checkout of
their own commits, and their targets are given in full in
runs/releases.rst.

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

Release 2.3's targets are listed below. Timing is that of the flat routed
netlist at the slow corner for setup and the fast corner for hold. The
sign-off and own-check figures are those of release run W12 on layout L11,
equal to those of run R5 and of the development build on the same layout.

| Target (specification) | Limit | Release 2.3 | State |
|---|---|---|---|
| Full-load power, workload run, typical corner | at most 190 mW | 143.20 mW (`make check-idle-power`), 81.67 mW below release 2.2 | met |
| Idle standard-cell power | 15% of full load and at most 8.69 mW | 8.515 mW, 8.6% of the 99.38 mW of standard cells at full load (`make check-idle-power`; release 2.2: 8.28 mW) | met |
| Open duty of each fine gate | its bound (specification 12.3) | engine stages 7.81%, block sums 15.62%, FIFO 6.25%; idle 0% (`make gate-duty`) | met |
| Gate cover (every load under an open gate) | no miss | 0 messages in 12 runs, 4 checkers each (`make lane-rules`) | met |
| Core clock, setup at the slow corner | 175 MHz (5.714 ns) | +0.063 ns (W12, SRAM read of lane 0's u_d0); stream_tready +0.267 ns (`make path-classes`) | met |
| Hold at the slow and fast corners | positive | +0.088 ns (W12, fast corner, both modes) | met |
| Ring clock 50 MHz, scan shift 25 MHz, port budgets | as stated | met in both modes; sdc 21 of 21, constrained 19 of 19 (W12) | met |
| Clock skew within a lane | 150 ps at both corners, both modes | 148 and 136 ps slow, 53 and 69 ps fast; common 125 ps (`make check-clock`) | met |
| SRAM clock lead | 0.45 to 0.60 ns slow, 0 to 0.60 ns fast | 0.453 to 0.595 ns slow, 0.196 to 0.264 ns fast | met |
| Static IR drop | 3% per rail | 0.083% VDD, 0.072% VSS at release 1.1's feed points (W12) | met |
| Drop-in | release 1.1's outline, pins, macros and TopMetal1 straps | 188 pins, 10 macros, 69 straps match (`make check-drop-in`) | met |
| Cells | about 105,000 (limit 210,000) | 128,055 synthesized (128,045 by the size check); 3,984 spare cells in 332 groups | met |
| DRC and LVS | clean | DRC 3 of 3 and LVS 11 of 11 (W12) | met |
| RTL equivalence | proved | rtl 7 of 7 (1,758 points on random runs), equiv 6 of 6; routed netlist EQUIVALENT directly (2 min 56 s) and in two steps | met |
| Testbench on RTL and routed netlist | every run passes | bench 16 of 16, gatesim 24 of 24 (W12) | met |
| Coverage and mutants | 90%; 85% and 70% | 99.3% lines, 92.3% branches; 96.7% and 100% | met |
| Scan | full scan, every chain shifts | 17 chains, 16,348 flops, chains of 1,003 or 1,004 and 290 (`make scan-shift`) | met |
| Sign-off | SIGNOFF PASS | SIGNOFF PASS with the release bars, 30 checks (W12, clean clone of 42f7d6d) | met |

## Open items

* Lane 0's skew at the slow corner is 148 ps, 2 ps under its limit, and the
  balance aims at the slow corner only (runs/power.rst, section 5).
* The idle figure rose from 8.28 to 8.515 mW, within its bound, because the
  balance stages on config_sync's leaves run in idle (runs/power.rst,
  section 4).
* Branch coverage fell from 98.4% to 92.3%, because the hold branch of each
  load enable is never taken in simulation (runs/power.rst, section 2).
* The goal was judged on the first routed layout, not at placement or
  global route (runs/power.rst, section 3).
* The netlist has 128,055 cells and starts at 66.1% utilization, with the
  floorplan stop raised to 67% (runs/power.rst, section 2).
* The rtl check rests on random runs for 1,758 compare points of the
  multipliers and products (runs/power.rst, section 2).
* CI takes 36 min 15 s alone, over its 30-minute aim, mostly the routed
  balance and lead trim (runs/power.rst, section 6).
* The spares are 3.5% of the cells in 332 groups, against about 2% and 360
  in the plan (specification 17.1).
* The TopMetal2 pitch behind the IR feed points is assumed, the SPEF views
  read about 4% more capacitance than sign-off, and the Liberty models leave
  the clock-to-output derate and the scan_out exception to the chip
  (doc/integration.rst, section 10).
* No density rules ran, as the block has no fill (runs/release.rst).
* The read-after-clear rule of the status clear was simulated at 5.714 and
  6.25 ns only (runs/eco2.rst).

## Building and testing

The test command that `.ci/run` calls is

    make ci

which runs `signoff run signoff/gimpo_det_175_lp.toml --only
lock,design,bench,coverage,mutants`, the four-state reset check, the lane
rules with the gate-cover checker, the gate duty report, synthesis with its
equivalence proof, the layout flow to GDS with `signoff run --early` on the
placed DEF, the scan shift simulation, and the floorplan, clock, spare-cell,
routed-netlist equivalence, TopMetal2, views, feed-point and drop-in
checks, each with its failure cases, and the product check. It took 36 min
15 s on a clean clone of 4aa9270 with an empty HOME and the machine to
itself, and rebuilt layout L11 byte for byte.

`make signoff` builds the layout from the committed files, runs the whole
sign-off command on `signoff/gimpo_det_175_lp.toml` and then the project's
own checks: the four-state reset check, the lane rules, the gate duty
report, the clock check, the routed-netlist equivalence, scan shift,
TopMetal2, feed points, idle power, the hand-off views, the spare cells and
the drop-in footprint. A release run adds `SIGNOFF_FLAGS="--release -j 6"`.
`make path-classes` sorts the worst paths of the routed layout into the
classes of the timing budget, `make power-breakdown` splits a power check's
figure by unit and class, `make clock-cells` lists the balance stages and
the hold cells after them by unit, and `make picture` draws the layout.

The project needs the `signoff` command, which is its sign-off, the IHP
SG13G2 kit in `$PDK_ROOT`, OpenROAD, KLayout and Verilator. The tools that
synthesize, place and route, simulate and prove equivalence, their versions
and the step each one runs are listed in tools/README.rst.

## Layout of the repository

| Folder | Contents |
|---|---|
| rtl/ | SystemVerilog of the block, one module per file |
| tb/ | reference model and top-level testbench |
| tests/ | list of runs, four-state reset, lane-rule, gate-cover and gate-duty checks, scan harness, failure cases, list of pending misses |
| flow/ | constraints by mode, the layout scripts and the view scripts, in OpenROAD Tcl |
| tools/ | tool-specific commands, synthesis script and tool versions |
| scripts/ | generators, the project's own checks, power breakdown, GDS merge and pictures |
| signoff/ | sign-off configuration and the specification's limits |
| doc/ | specification, interface, review table, integration notes, pictures |
| runs/ | run table, run records, power record and release record |
