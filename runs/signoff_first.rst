=================================
Run W1: first whole sign-off run
=================================

The whole sign-off command ran once on the routed layout C5 (commit b375ef4,
``signoff run signoff/gimpo_det.toml`` with 8 cores, 70 min 20 s), in both
modes and at the slow, typical and fast corners. Its verdict was
SIGNOFF FAIL: 26 checks passed, and rtl, crossings and record failed.

1 Figures
=========

The main figures of the run are listed below.

============================  ==================================
Figure                        Value
============================  ==================================
setup slack, slow, func       +0.286 ns
hold slack, fast, shift       +0.085 ns (func +0.085 ns)
clock latency, slow           1.783 ns
clock skew                    0.282 ns
port skew                     0.211 ns
clock-pin slew, typical       59.9 ps
power, workload, typical      204.98 mW (SRAMs 40.73 mW)
IR drop                       0.084 % (VDD, fed over its pin shapes)
cells, synthesized            111,983
utilization                   65.9 %
wire length                   5.54 m, nothing on TopMetal2
router and deck DRC           0, DRC passed with the kit's extra rules
LVS                           11 of 11 items passed
lines and branches covered    99.3 % and 98.4 %
mutants caught                90 % overall and in control logic
============================  ==================================

2 Failures
==========

**crossings.** 213 crossings had no entry. They are the apply request and
acknowledge toggles, the status levels, the configuration registers that
config_sync captures, and the two resets. Each was listed with its scheme
(synchronizer, qualified capture, reset). The check then passed 5 of 5 in a
run of its own (commit cfdb2b5).

**rtl.** The register-by-register comparison with the RTL reported 1,755
registers whose next states differ and 1,760 undecided, all in the engines,
the decimators' products, two scheduler bits and the readout's last flags:

::

  fail registers: 1755 of 16329 registers' next states differ from the RTL:
  g_lane[0].u_lane.u_engine.avg_step[3], ...base_select_pending,
  ...charge_difference[0] ... and 1750 more

Synthesis restructured the bypass selects and split the products, so
register pairs from the same start state do not line up. The equivalence of
the whole routed netlist with the RTL is proved separately (``make
equivalence-final``: EQUIVALENT, 1 min 40 s), the equiv check of the command
passed 6 of 6, and every testbench run passed on both netlists (gatesim 24
of 24). The units are listed under ``[[retimed]]``, so that what they feed
rests on the command's random runs. The rtl check then passed 7 of 7 in a run
of its own (20 min 29 s), with 2,834 of its 54,217 compare points resting on
20,000 random cycles.

**record.** No ``runs/signoff.csv`` existed yet. It is written with
``--record``.

3 Not checked
=============

The IR drop here is fed over the TopMetal1 pins as a whole. The feed points
where the chip's TopMetal2 straps cross them were added after this run; with
them the drop is 0.086 % on VDD and 0.054 % on VSS (``--only power,ir``).
