=====================================
Full-load power of gimpo_det
=====================================

Release 2.2 (layout F2) draws 224.87 mW at full load in its sign-off power
check, the workload run at the typical corner with extracted parasitics,
counted from 102,629 to 383,484 ns (49,152 core cycles). Release 2.3 keeps
the function and the footprint and must reach 190 mW, 34.87 mW less. This
record splits release 2.2's figure by class and by unit from the check's
own instance table, measures how often every register bank of the RTL takes
a new value in the same workload, and estimates what a clock gate on each
bank would save.

1 Release 2.2 measured
======================

1.1 Inputs and commands
-----------------------

The power check of release run W11 (commit 1003231) wrote the files below.
They were copied from the run's build folder into build/w11/ before use,
because that folder may be removed. The run's layout database and typical
SPEF were already gone from it, so the connections of the cells come from
the routed netlist that the same layout wrote (build/eco2/flow/6_final.v).
All 133,320 of its cells carry the names of the instance table.

===========================  =========================================================================
File in build/w11/           Contents
===========================  =========================================================================
power/instances.tsv          internal, switching, leakage and total power of every instance
power/clocks.log             the check's groups (registers and SRAMs, cells with a clock on an output)
power/clocks.tcl, power.tcl  the scripts that wrote the groups and the instance table
activity/activity.tcl        transitions per second and duty of every pin in the workload window
report.json                  figures of the run
netlist/final.v              routed netlist of layout F2
netlist/synth.v              synthesized netlist of the release 2.2 RTL
===========================  =========================================================================

Each table below comes from one make target of power.mk, on at most 4
cores. The simulations run the locked testbench unchanged at the core
period of design.json (5.714 ns), with counters bound into the design from
tests/.

================================================================================  ========  ======
Command                                                                           Tables      Time
================================================================================  ========  ======
make power-breakdown POWER_RUN=build/w11 POWER_NETLIST=build/w11/netlist/final.v  1.2, 1.3  10.2 s
make bank-duty BANK_NETLIST=build/w11/netlist/synth.v                             1.4, 1.5   7.3 s
make power-savings BANK_NETLIST=build/w11/netlist/synth.v                         1.6        0.9 s
make gate-duty                                                                    1.7        4.5 s
make gate-duty-fails                                                              1.7        6.1 s
================================================================================  ========  ======

1.2 Power by class
------------------

The sign-off figure clock_power_mw is defined by the check's clocks.tcl: it
lists as a clock cell every instance with an output pin that carries a
clock, and the figure is the total power of those cells, internal,
switching and leakage. The switching part is that of the nets they drive,
so it holds the clock wires and the registers' clock pins. In layout F2
these are 2,604 cells (2,575 tree buffers, 16 SRAM lead stages, 8 balance
stages and the 5 unit gates), and their sum from the instance table is
54.729 mW, equal to the report to the last digit. The check's sequential
group holds every register and SRAM (all_registers), and its sequential
figure is that group without the SRAMs. The table below splits the 224.869
mW into these classes, with the registers' internal clock power taken
apart as the fit below gives it.

===================================  ======  =======  ======
Class                                 Cells       mW   Share
===================================  ======  =======  ======
clock tree                             2604   54.729   24.3%
register internal clock               16348  107.638   47.9%
other register                        16668    7.007    3.1%
other logic                          114043   10.950    4.9%
SRAM g_lane[0].u_lane.u_dec.u_d0          1   10.588    4.7%
SRAM g_lane[0].u_lane.u_dec.u_d1          1   10.565    4.7%
SRAM g_lane[0].u_lane.u_engine.u_s0       1    0.405    0.2%
SRAM g_lane[0].u_lane.u_engine.u_s1       1    0.366    0.2%
SRAM g_lane[0].u_lane.u_engine.u_s2       1    0.354    0.2%
SRAM g_lane[1].u_lane.u_dec.u_d0          1   10.583    4.7%
SRAM g_lane[1].u_lane.u_dec.u_d1          1   10.564    4.7%
SRAM g_lane[1].u_lane.u_engine.u_s0       1    0.404    0.2%
SRAM g_lane[1].u_lane.u_engine.u_s1       1    0.364    0.2%
SRAM g_lane[1].u_lane.u_engine.u_s2       1    0.352    0.2%
total                                270737  224.869  100.0%
===================================  ======  =======  ======

Other register power is the rest of the registers' power: the internal
power that follows their Q transitions, their Q nets and leakage. The 320
unused spare flops have no clock and draw 0.2 uW together. Other logic
includes the tie, fill and antenna cells.

The clock part of a register comes from a least-squares fit of each clocked
register's internal energy per clock cycle (internal power over its CLK
pin's rate) against its Q transitions per cycle, both from activity.tcl.
The intercept is the energy of a register whose clock runs and whose
output stands still. sg13g2_sdfrbpq_1 is the only register cell, and the
fit gives the figures below.

================================================================  ====================================
Figure                                                            Value
================================================================  ====================================
registers fitted                                                  16,348
intercept, clock part                                             41.31 fJ a cycle, 7.23 uW at 175 MHz
slope                                                             33.48 fJ per Q transition
r squared                                                         0.45
registers with Q still in the window                              6,576, mean 43.63 fJ a cycle
register internal clock power, at each register's own clock rate  107.64 mW
the same with all 16,348 at 175 MHz                               118.2 mW
================================================================  ====================================

The registers are clocked at their own rates: 10,562 under the scheduler
gates (open 99.8% of the cycles), 3,857 on the ungated tree or under the
decimator gates, 1,639 under the readout gate (24.9%) and 290 on ring_clk
at 50 MHz.

Section 10 of the plan expects about 22 fJ a cycle (3.9 uW). That is the
value of the Liberty table of the CLK pin for the state in which D equals
Q (about 10.7 fJ on each edge). The cell has one more CLK table with no
condition, of the same size, and the check adds it to the state-dependent
one, so a register is charged about twice the plan's figure. A
one-register run in the timer with the typical Liberty, a 0.1 ns clock
slew and still data gave 7.65 uW at 175 MHz, and 3.79 uW (21.7 fJ) with the
unconditioned table taken out of a copy of the Liberty
(build/clock_pin_check/). How much of the state tables a register is
charged depends on the duties of its pins. Its own clock part, the
internal energy less the slope times its Q transitions, runs from 32.7 to
52.0 fJ a cycle between the 1st and the 99th percentile (median 43.1 fJ).
The FIFO entries draw about 36 fJ, so the fit gives the schedulers 6% more
clock power than their registers draw in total. The goal of 190 mW is
judged by the same check, so the estimates below keep its figure.

The plan's section 10 figures stand against the measured ones as follows.

====================================  =====================  ================
Figure                                     Plan, section 10          Measured
====================================  =====================  ================
register clock energy                 22 fJ a cycle, 3.9 uW  41.3 fJ, 7.23 uW
clock tree                                          54.7 mW          54.73 mW
register internal clock power                   about 63 mW         107.64 mW
clocking, tree and registers                   about 118 mW         162.37 mW
standard cells                                     180.3 mW         180.32 mW
clocking share of the standard cells                    65%               90%
saving needed, share of clocking                  about 30%               21%
====================================  =====================  ================

1.3 Power by unit
-----------------

Registers and SRAMs belong to the unit that their RTL name gives. The
twelve spare flops that release 2.2's change used take the RTL names of
doc/spare_cells_used.csv. A clock cell goes to the unit of every register
and SRAM below it in the tree, to the "other" row of its lane where they
lie in several units of one lane (the scheduler gate and the branches above
the unit gates), and to the shared row otherwise. The netlist justifies
each of these, since every clock cell's loads are traced to the register
clock pins. A logic cell goes to the units of the registers, SRAMs and
output ports that its outputs reach, data pins first, split evenly between
them. The "other" row of a lane holds its four sticky status flops, its two
unit gates and the clock branches that its units share. The units draw as
follows.

==================  =========  ==========  ============  ==============  ======  ======  =======
Unit                Registers  Clock tree  Registers mW  Of which clock   Logic   SRAMs    Total
==================  =========  ==========  ============  ==============  ======  ======  =======
lane 0 decimator         1714       6.520        14.886          12.391   2.774  21.153   45.333
lane 0 scheduler         1098       3.126         7.463           7.922   0.384   0.000   10.972
lane 0 engine            4183      14.057        31.594          30.181   2.291   1.125   49.067
lane 0 other                4       2.063         0.030           0.029   0.005   0.000    2.098
lane 1 decimator         1714       5.010        14.765          12.391   2.706  21.147   43.627
lane 1 scheduler         1098       3.107         7.483           7.922   0.360   0.000   10.950
lane 1 engine            4183      14.124        31.580          30.181   2.245   1.121   49.069
lane 1 other                4       1.866         0.031           0.029   0.005   0.000    1.902
readout                  1640       1.669         2.968           2.958   0.101   0.000    4.738
config_sync               436       1.770         3.211           3.049   0.000   0.000    4.981
ring node                 268       0.280         0.600           0.554   0.072   0.000    0.952
top                         6       0.019         0.035           0.033   0.007   0.000    0.061
clock tree, shared          0       1.118         0.000           0.000   0.000   0.000    1.118
total                   16348      54.729       114.645         107.638  10.950  44.545  224.869
==================  =========  ==========  ============  ==============  ======  ======  =======

The two engines draw 98.1 mW, 60.4 mW of it in their registers' clock pins
and 28.2 mW in their tree. The decimators draw 89.0 mW, of which 42.3 mW
are the four two-port SRAMs, which are read and written on every cycle at
full load. The six single-port state SRAMs draw 2.2 mW together.

1.4 Unit gates and valid flags
------------------------------

The counters of tests/gate_duty.sv, bound into every clock_gate, read the
enable at each rising core edge inside the window. The duty is the share
of core cycles in which the gate is open.

=============================  ==========  ======  ============================
Gate                           Workload %  Idle %  Sign-off activity, GATE duty
=============================  ==========  ======  ============================
g_lane[0].u_lane.u_dec_gate        100.00    0.00                         1.000
g_lane[1].u_lane.u_dec_gate        100.00    0.00                         1.000
g_lane[0].u_lane.u_sched_gate       99.80    0.00                         0.998
g_lane[1].u_lane.u_sched_gate       99.80    0.00                         0.998
u_readout.u_clock_gate              24.90    0.00                         0.249
=============================  ==========  ======  ============================

The RTL duties equal the static probability of each gate's GATE pin in the
sign-off activity of the routed netlist. In the idle window (9,007 to
228,787 ns) every gate stays shut. The valid flags show how full each
pipeline is in the workload: every decimator stage is valid in 100% of the
cycles, the engine's stage valids in 7.81% (updates 6.25%, readouts
1.56%), the scheduler's head in 6.25% and each readout root stage in
3.12%.

1.5 Load duty of the banks
--------------------------

A bank is one target of an always_ff block, and each element of an
unpacked array is a bank of its own. The banks are taken from the
elaborated RTL: ``bank_duty.py list`` reads the scopes and variables that
the simulator writes into a VCD header, and keeps those that an always_ff
of their module assigns. That gives 948 banks with 16,484 bits. Every one
of the 16,348 flops of the synthesized netlist falls into one of them. The
136 bits without a flop are product bits that never reach a result (low
bits below the rounding point, and the top bit of each partial[3]) and
pending_have[2], which nothing reads.

A counter bound into gimpo_det for each bank (tests/bank_duty.sv) compares
the bank at every falling edge of its root clock with its value at the
edge before. The load duty is the share of the window's cycles in which any
bit changed, and registers under ring_clk count ring cycles. The counters
took exactly the bench's 49,152 workload cycles. A register that loads the
value it already holds is not counted, so the duty is a lower bound for
its load enable.

The table gives every bank of 8 bits or more, with lanes and array
elements folded into one row. Enable tells whether synthesis gave the
flops a load enable, and Clock names the unit gate above the bank, or its
root clock where it has none.

===============  ==========================================  =====  ====  =====  ======  ============  ===========  ======
Unit             Bank                                        Banks  Bits  Flops  Enable  Clock          Workload %  Idle %
===============  ==========================================  =====  ====  =====  ======  ============  ===========  ======
lanes decimator  u_dec.acc_bin                                   2     8     16  no      u_dec_gate         100.00    0.00
lanes decimator  u_dec.acc_peak                                  2    18     36  no      u_dec_gate    99.98-99.99    0.00
lanes decimator  u_dec.acc_sum_a                                 2    20     40  no      u_dec_gate          99.99    0.00
lanes decimator  u_dec.acc_sum_b                                 2    20     40  no      u_dec_gate    99.89-99.92    0.00
lanes decimator  u_dec.block_record                              2     8     16  yes     u_dec_gate           0.00    0.00
lanes decimator  u_dec.clear_address                             2     8     16  yes     u_dec_gate           0.00    0.00
lanes decimator  u_dec.coefficient[*]                          128    16   2048  yes     u_dec_gate           0.00    0.00
lanes decimator  u_dec.dwell_blocks                              2    14     28  yes     u_dec_gate           0.00    0.00
lanes decimator  u_dec.dwell_blocks_target                       2    14     28  yes     u_dec_gate           0.00    0.00
lanes decimator  u_dec.dwell_count                               2    24     48  yes     u_dec_gate           0.39    0.00
lanes decimator  u_dec.hold1_a                                   2    20     40  no      u_dec_gate          99.99    0.00
lanes decimator  u_dec.hold1_b                                   2    20     40  no      u_dec_gate    99.58-99.63    0.00
lanes decimator  u_dec.hold1_bin                                 2     8     16  no      u_dec_gate         100.00    0.00
lanes decimator  u_dec.hold1_peak                                2    18     36  no      u_dec_gate    99.98-99.99    0.00
lanes decimator  u_dec.hold2_a                                   2    20     40  no      u_dec_gate          99.99    0.00
lanes decimator  u_dec.hold2_b                                   2    20     40  no      u_dec_gate    99.58-99.63    0.00
lanes decimator  u_dec.hold2_peak                                2    18     36  no      u_dec_gate    99.98-99.99    0.00
lanes decimator  u_dec.pos_bin                                   2     8     16  no      u_dec_gate         100.00    0.00
lanes decimator  u_dec.pos_coeff_a                               2    16     32  no      u_dec_gate         100.00    0.00
lanes decimator  u_dec.pos_coeff_b                               2    16     32  no      u_dec_gate         100.00    0.00
lanes decimator  u_dec.pos_sample                                2    18     36  no      u_dec_gate          99.98    0.00
lanes decimator  u_dec.prod_a_high                               2    26     52  no      u_dec_gate          87.52    0.00
lanes decimator  u_dec.prod_a_low                                2    26     36  no      u_dec_gate         100.00    0.00
lanes decimator  u_dec.prod_b_high                               2    26     52  no      u_dec_gate          87.52    0.00
lanes decimator  u_dec.prod_b_low                                2    26     36  no      u_dec_gate         100.00    0.00
lanes decimator  u_dec.prod_bin                                  2     8     16  no      u_dec_gate         100.00    0.00
lanes decimator  u_dec.prod_sample                               2    18     36  no      u_dec_gate          99.98    0.00
lanes decimator  u_dec.read_d0                                   2    32     64  no      u_dec_gate         100.00    0.00
lanes decimator  u_dec.read_d1                                   2    32     64  no      u_dec_gate         100.00    0.00
lanes decimator  u_dec.sample_bin                                2     8     16  yes     core_clk           100.00    0.00
lanes decimator  u_dec.sample_value                              2    18     36  yes     core_clk            99.98    0.00
lanes decimator  u_dec.term_a                                    2    20     40  no      u_dec_gate    99.77-99.79    0.00
lanes decimator  u_dec.term_b                                    2    20     40  no      u_dec_gate    99.76-99.78    0.00
lanes decimator  u_dec.term_bin                                  2     8     16  no      u_dec_gate         100.00    0.00
lanes decimator  u_dec.term_sample                               2    18     36  no      u_dec_gate          99.98    0.00
lanes scheduler  u_sched.active_bin                              2     8     16  yes     u_sched_gate         6.25    0.00
lanes scheduler  u_sched.ended                                   2   256    512  no      u_sched_gate         1.57    0.00
lanes scheduler  u_sched.fifo_entry[*]                          16    55    880  yes     u_sched_gate         0.78    0.00
lanes scheduler  u_sched.head_bin                                2     8     16  yes     u_sched_gate        12.50    0.00
lanes scheduler  u_sched.head_peak                               2    18     36  yes     u_sched_gate        12.50    0.00
lanes scheduler  u_sched.head_sum                                2    20     40  yes     u_sched_gate        12.50    0.00
lanes scheduler  u_sched.op_bin                                  2     8     16  yes     u_sched_gate         6.25    0.00
lanes scheduler  u_sched.op_peak                                 2    18     36  yes     u_sched_gate         6.25    0.00
lanes scheduler  u_sched.op_sum                                  2    20     40  yes     u_sched_gate         6.25    0.00
lanes scheduler  u_sched.waiting                                 2   256    512  no      u_sched_gate         3.12    0.00
lanes engine     u_engine.avg_difference                         2    33     66  no      u_sched_gate        12.50    0.00
lanes engine     u_engine.avg_input[*]                           6    20    120  no      u_sched_gate         6.25    0.00
lanes engine     u_engine.avg_meter_new                          2    32     64  no      u_sched_gate        42.19    0.00
lanes engine     u_engine.avg_meter_old[*]                       6    32    192  no      u_sched_gate        34.38    0.00
lanes engine     u_engine.charge_coefficient                     2    32     64  no      u_sched_gate    6.62-6.67    0.00
lanes engine     u_engine.charge_difference                      2    33     66  no      u_sched_gate        12.50    0.00
lanes engine     u_engine.charge_old[*]                          6    32    192  no      u_sched_gate        34.38    0.00
lanes engine     u_engine.charge_weight                          2    32     64  no      u_sched_gate    5.85-5.88    0.00
lanes engine     u_engine.charge_weight_product                  2    41     66  no      u_sched_gate    5.85-5.88    0.00
lanes engine     u_engine.clear_count                            2     9     18  yes     u_sched_gate         0.00    0.00
lanes engine     u_engine.final_word                             2   192    384  no      u_sched_gate        56.25    0.00
lanes engine     u_engine.held[*]                               10    64    640  no      u_sched_gate  18.76-31.26    0.00
lanes engine     u_engine.k_avg                                  2    32     64  no      u_sched_gate         0.00    0.00
lanes engine     u_engine.k_charge                               2    32     64  no      u_sched_gate         0.00    0.00
lanes engine     u_engine.k_qp_meter                             2    32     64  no      u_sched_gate         0.00    0.00
lanes engine     u_engine.k_rms                                  2    32     64  no      u_sched_gate         0.00    0.00
lanes engine     u_engine.meter_carried                          2    96    192  no      u_sched_gate        18.76    0.00
lanes engine     u_engine.peak_code[*]                          14    16    224  no      u_sched_gate         6.24    0.00
lanes engine     u_engine.pending_word[*]                        6   192   1152  no      u_sched_gate  56.17-56.25    0.00
lanes engine     u_engine.qp_charge_new[*]                       4    32    128  no      u_sched_gate        42.19    0.00
lanes engine     u_engine.qp_difference                          2    33     66  no      u_sched_gate         9.38    0.00
lanes engine     u_engine.qp_input                               2    32     64  no      u_sched_gate        34.38    0.00
lanes engine     u_engine.qp_meter_new                           2    32     64  no      u_sched_gate        31.25    0.00
lanes engine     u_engine.qp_meter_old[*]                        6    32    192  no      u_sched_gate        24.99    0.00
lanes engine     u_engine.rd_bin                                 2     8     16  no      u_sched_gate         6.25    0.00
lanes engine     u_engine.rd_word                                2    64    128  no      u_sched_gate        43.76    0.00
lanes engine     u_engine.record_peak[*]                         6    18    108  no      u_sched_gate         6.25    0.00
lanes engine     u_engine.record_sum                             2    20     40  no      u_sched_gate         6.25    0.00
lanes engine     u_engine.record_weight                          2     9     18  no      u_sched_gate    5.85-5.88    0.00
lanes engine     u_engine.rms_difference                         2    33     66  no      u_sched_gate        12.50    0.00
lanes engine     u_engine.rms_input                              2    32     64  no      u_sched_gate         6.25    0.00
lanes engine     u_engine.rms_meter_new                          2    32     64  no      u_sched_gate        42.18    0.00
lanes engine     u_engine.rms_meter_old[*]                       6    32    192  no      u_sched_gate        34.37    0.00
lanes engine     u_engine.s0_capture                             2    64    128  no      u_sched_gate         4.69    0.00
lanes engine     u_engine.s0_transport                           2    64    128  no      u_sched_gate         4.69    0.00
lanes engine     u_engine.s0_write_bin                           2     8     16  no      u_sched_gate         6.25    0.00
lanes engine     u_engine.s0_write_data                          2    64    128  no      u_sched_gate        43.75    0.00
lanes engine     u_engine.s1_capture                             2    64    128  no      u_sched_gate         4.69    0.00
lanes engine     u_engine.s1_transport                           2    64    128  no      u_sched_gate         4.69    0.00
lanes engine     u_engine.s1_write_bin                           2     8     16  no      u_sched_gate         6.25    0.00
lanes engine     u_engine.s1_write_data                          2    64    128  no      u_sched_gate        43.75    0.00
lanes engine     u_engine.s2_capture                             2    64    128  no      u_sched_gate         4.69    0.00
lanes engine     u_engine.s2_transport                           2    64    128  no      u_sched_gate         4.69    0.00
lanes engine     u_engine.s2_write_bin                           2     8     16  no      u_sched_gate         6.25    0.00
lanes engine     u_engine.s2_write_data                          2    64    128  no      u_sched_gate        39.06    0.00
lanes engine     u_engine.square                                 2    32     64  no      u_sched_gate         6.25    0.00
lanes engine     u_engine.square_high                            2    30     60  no      u_sched_gate         6.25    0.00
lanes engine     u_engine.square_low                             2    30     46  no      u_sched_gate         6.25    0.00
lanes engine     u_engine.stage_bin[*]                          18     8    144  no      u_sched_gate         6.25    0.00
lanes engine     u_engine.sum_charge                             2    40     80  yes     u_sched_gate         0.00    0.00
lanes engine     u_engine.sum_square                             2    40     80  yes     u_sched_gate         0.00    0.00
lanes engine     u_engine.sum_x                                  2    28     56  yes     u_sched_gate         0.00    0.00
lanes engine     u_engine.u_avg_mult.partial[*]                  8    42    318  no      u_sched_gate   0.00-12.50    0.00
lanes engine     u_engine.u_avg_mult.step                        2    33     66  no      u_sched_gate        12.50    0.00
lanes engine     u_engine.u_charge_mult.partial[*]               8    42    318  no      u_sched_gate  11.97-12.50    0.00
lanes engine     u_engine.u_charge_mult.step                     2    33     66  no      u_sched_gate        12.50    0.00
lanes engine     u_engine.u_qp_mult.partial[*]                   8    42    318  no      u_sched_gate    0.00-9.38    0.00
lanes engine     u_engine.u_qp_mult.step                         2    33     66  no      u_sched_gate         9.38    0.00
lanes engine     u_engine.u_rms_mult.partial[*]                  8    42    318  no      u_sched_gate   0.00-12.50    0.00
lanes engine     u_engine.u_rms_mult.step                        2    33     66  no      u_sched_gate        12.50    0.00
readout          u_readout.buffer_bin[*][*]                     16     8    128  yes     u_clock_gate         0.20    0.00
readout          u_readout.buffer_word[*][*]                    16    64   1024  yes     u_clock_gate    0.38-0.39    0.00
readout          u_readout.code_value[*]                         2    16     32  yes     u_clock_gate         1.56    0.00
readout          u_readout.g_step[1].g_pairs.pairs               1    10     10  no      u_clock_gate         3.10    0.00
readout          u_readout.g_step[7].g_remainder.remainder       1     8      8  no      u_clock_gate         3.06    0.00
readout          u_readout.g_step[9].g_remainder.remainder       1    10     10  no      u_clock_gate         3.10    0.00
readout          u_readout.g_step[9].root                        1     9      9  no      u_clock_gate         3.10    0.00
readout          u_readout.g_step[11].g_remainder.remainder      1    12     12  no      u_clock_gate         3.11    0.00
readout          u_readout.g_step[11].root                       1    11     11  no      u_clock_gate         3.11    0.00
readout          u_readout.g_step[12].g_remainder.remainder      1    13     13  no      u_clock_gate         3.11    0.00
readout          u_readout.g_step[12].root                       1    12     12  no      u_clock_gate         3.11    0.00
readout          u_readout.g_step[13].g_remainder.remainder      1    14     14  no      u_clock_gate         3.11    0.00
readout          u_readout.g_step[13].root                       1    13     13  no      u_clock_gate         3.11    0.00
readout          u_readout.g_step[14].g_remainder.remainder      1    15     15  no      u_clock_gate         3.11    0.00
readout          u_readout.g_step[14].root                       1    14     14  no      u_clock_gate         3.11    0.00
readout          u_readout.g_step[15].g_remainder.remainder      1    16     16  no      u_clock_gate         3.11    0.00
readout          u_readout.g_step[15].root                       1    15     15  no      u_clock_gate         3.11    0.00
readout          u_readout.g_step[16].g_remainder.remainder      1    17     17  no      u_clock_gate         3.11    0.00
readout          u_readout.g_step[16].root                       1    16     16  no      u_clock_gate         3.11    0.00
readout          u_readout.stream_tdata                          1    64     64  yes     u_clock_gate         3.12    0.00
readout          u_readout.stream_tuser                          1     8      8  yes     u_clock_gate         1.56    0.00
config_sync      u_config.cfg_capture_dwell                      1    24     24  yes     core_clk             0.00    0.00
config_sync      u_config.cfg_capture_k_avg                      1    32     32  yes     core_clk             0.00    0.00
config_sync      u_config.cfg_capture_k_charge                   1    32     32  yes     core_clk             0.00    0.00
config_sync      u_config.cfg_capture_k_discharge                1    32     32  yes     core_clk             0.00    0.00
config_sync      u_config.cfg_capture_k_qp_meter                 1    32     32  yes     core_clk             0.00    0.00
config_sync      u_config.cfg_capture_k_rms                      1    32     32  yes     core_clk             0.00    0.00
config_sync      u_config.core_cfg_dwell                         1    24     24  yes     core_clk             0.00    0.00
config_sync      u_config.core_cfg_k_avg                         1    32     32  yes     core_clk             0.00    0.00
config_sync      u_config.core_cfg_k_charge                      1    32     32  yes     core_clk             0.00    0.00
config_sync      u_config.core_cfg_k_discharge                   1    32     32  yes     core_clk             0.00    0.00
config_sync      u_config.core_cfg_k_qp_meter                    1    32     32  yes     core_clk             0.00    0.00
config_sync      u_config.core_cfg_k_rms                         1    32     32  yes     core_clk             0.00    0.00
ring node        u_ring.address                                  1     8      8  yes     ring_clk             0.00    7.40
ring node        u_ring.cfg_dwell                                1    24     24  yes     ring_clk             0.00    0.00
ring node        u_ring.cfg_k_avg                                1    32     32  yes     ring_clk             0.00    0.00
ring node        u_ring.cfg_k_charge                             1    32     32  yes     ring_clk             0.00    0.00
ring node        u_ring.cfg_k_discharge                          1    32     32  yes     ring_clk             0.00    0.00
ring node        u_ring.cfg_k_qp_meter                           1    32     32  yes     ring_clk             0.00    0.00
ring node        u_ring.cfg_k_rms                                1    32     32  yes     ring_clk             0.00    0.00
ring node        u_ring.clear_mask                               1     8      8  yes     ring_clk             0.00    0.01
ring node        u_ring.data_shift                               1    32     32  yes     ring_clk             0.00   55.56
ring node        u_ring.ring_out_data                            1     8      8  no      ring_clk            99.68   81.34
===============  ==========================================  =====  ====  =====  ======  ============  ===========  ======

1.6 Candidates and savings
--------------------------

A candidate is a bank of 8 flops or more that takes a new value in under
50% of the workload cycles. Its estimated saving is

    flops x (7.23 uW + 2.39 uW) x (clocked share - load share) - 5 uW a gate

where 7.23 uW is the register clock part of section 1.2 and 2.39 uW the
leaf share of the tree: 2,109 leaf cells drive only register and SRAM
clock pins, 16,362 of them, and draw 39.18 mW. The clocked share is the
open share of the bank's unit gate today (24.9% in the readout), or 50/175
for a ring bank, and the load share is the duty on the same clock. Each
bank gets one gate, so the 64 coefficient copies of a lane count 64 gates.
The table lists the largest twelve of 116 groups.

===============  =================================  =====  =====  ======  =======  ===========  =========  ======
Unit             Banks                              Gates  Flops  Enable  Clocked       Duty %  Saving mW  Sum mW
===============  =================================  =====  =====  ======  =======  ===========  =========  ======
lanes decimator  u_dec.coefficient[*]                 128   2048  yes      100.0%         0.00     19.070   19.07
lanes scheduler  u_sched.fifo_entry[*]                 16    880  yes       99.8%         0.78      8.306   27.38
lanes scheduler  u_sched.ended                          2    512  no        99.8%         1.57      4.830   32.21
lanes scheduler  u_sched.waiting                        2    512  no        99.8%         3.12      4.754   36.96
lanes engine     u_engine.held[*]                      10    640  no        99.8%  18.76-31.26      4.326   41.29
lanes engine     u_engine.u_qp_mult.partial[*]          8    318  no        99.8%    0.00-9.38      2.801   44.09
lanes engine     u_engine.u_avg_mult.partial[*]         8    318  no        99.8%   0.00-12.50      2.730   46.82
lanes engine     u_engine.u_rms_mult.partial[*]         8    318  no        99.8%   0.00-12.50      2.730   49.55
lanes engine     u_engine.u_charge_mult.partial[*]      8    318  no        99.8%  11.97-12.50      2.636   52.18
readout          u_readout.buffer_word[*][*]           16   1024  yes       24.9%    0.38-0.39      2.336   54.52
lanes engine     u_engine.peak_code[*]                 14    224  no        99.8%         6.24      1.947   56.47
lanes engine     u_engine.meter_carried                 2    192  no        99.8%        18.76      1.488   57.96
others           104 more groups                      225   5745                                   41.655   99.61
total            116 groups                           447  13049                                   99.610
===============  =================================  =====  =====  ======  =======  ===========  =========  ======

The candidates come to 99.61 mW against the 34.87 mW needed, 2.86 times
as much. The first four groups, the decimators' coefficient copies, the
record FIFO entries and the schedulers' waiting and ended vectors, give
36.96 mW alone with 148 gates. With the Liberty's 21.7 fJ instead of the
check's 41.3 fJ per register the same candidates would give about 63 mW.

The engine's banks without a load enable change with their data, not with
their stage, and pending_word and final_word change in 56% of the cycles
and miss the 50% rule. With a load enable from the stage valid, each gate
of these banks would open in the 7.81% of the cycles that hold an
operation. The table below costs them that way (``--stage-valid
u_engine=stage_valid[0]``), beside the same banks at their measured duty.

============  =================================  =====  =====  ===========  =======  =========  ==========
Unit          Banks                              Gates  Flops       Duty %  Valid %  Saving mW  At duty mW
============  =================================  =====  =====  ===========  =======  =========  ==========
lanes engine  u_engine.pending_word[*]               6   1152  56.17-56.25     7.81     10.169       0.000
lanes engine  u_engine.held[*]                      10    640  18.76-31.26     7.81      5.616       4.326
lanes engine  u_engine.final_word                    2    384        56.25     7.81      3.390       0.000
lanes engine  u_engine.u_avg_mult.partial[*]         8    318   0.00-12.50     7.81      2.775       2.730
lanes engine  u_engine.u_charge_mult.partial[*]      8    318  11.97-12.50     7.81      2.775       2.636
lanes engine  u_engine.u_qp_mult.partial[*]          8    318    0.00-9.38     7.81      2.775       2.801
lanes engine  u_engine.u_rms_mult.partial[*]         8    318   0.00-12.50     7.81      2.775       2.730
lanes engine  u_engine.peak_code[*]                 14    224         6.24     7.81      1.913       1.947
lanes engine  u_engine.meter_carried                 2    192        18.76     7.81      1.690       1.488
lanes engine  u_engine.avg_meter_old[*]              6    192        34.38     7.81      1.670       1.179
lanes engine  u_engine.charge_old[*]                 6    192        34.38     7.81      1.670       1.179
lanes engine  u_engine.qp_meter_old[*]               6    192        24.99     7.81      1.670       1.352
others        44 more groups                       118   3562                           30.945      27.952
total         56 groups                            202   8002                           69.833      50.321
============  =================================  =====  =====  ===========  =======  =========  ==========

Gated by the stage valid, the engines' banks without an enable give 69.83
mW against 50.32 mW at their measured duty, 19.5 mW more, of which 13.6 mW
come from pending_word and final_word.

The banks that load on every cycle today will also take their data only
with their stage valid. The table below gives the data power behind the
candidates among them: their flops' own data power (Q transitions, Q nets,
leakage) and the logic that they feed, each logic cell shared out by its
fan-in.

==========================  =================================  =====  ===========  ========  ========
Unit                        Banks                              Flops       Duty %  Flops mW  Logic mW
==========================  =================================  =====  ===========  ========  ========
lanes engine                u_engine.charge_difference            66        12.50     0.022     0.648
lanes engine                u_engine.stage_bin[*]                144         6.25     0.021     0.466
lanes engine                u_engine.avg_difference               66        12.50     0.029     0.294
lanes engine                u_engine.rms_difference               66        12.50     0.023     0.247
lanes engine                u_engine.charge_coefficient           64    6.62-6.67     0.018     0.244
lanes engine                u_engine.qp_difference                66         9.38     0.020     0.209
lanes engine                u_engine.held[*]                     640  18.76-31.26     0.192     0.034
lanes engine                u_engine.charge_old[*]               192        34.38     0.183     0.039
lanes engine                u_engine.u_charge_mult.partial[*]    318  11.97-12.50     0.124     0.094
lanes engine                u_engine.qp_charge_new[*]            128        42.19     0.161     0.044
lanes engine                u_engine.s0_write_data               128        43.75     0.096     0.067
lanes engine                u_engine.s1_write_data               128        43.75     0.077     0.079
others                      60 more groups                      5689                  1.221     1.254
candidates, total                                               7695                  2.184     3.717
other banks without enable                                      3004                  4.452     5.829
==========================  =================================  =====  ===========  ========  ========

The data power behind the 7,695 flops of these candidates is 5.90 mW, 2.18
mW in the flops and 3.72 mW in the logic. A load enable removes only the
part that toggles while the stage is empty, which was not separated. The
other banks without an enable, mostly the decimators' pipeline,
pending_word and final_word, carry 10.28 mW of data power.

1.7 Gate duty report
--------------------

tests/gate_duty.sv and scripts/gate_duty.py make the per-gate duty report
of the new release. ``make gate-duty`` runs the workload and idle tests,
each first plain to take the window that the bench prints, then with the
counters, and checks each gate's open share against
tests/gate_duty_bounds.csv. A gate without a row there fails ("no bound"),
as does a counter whose window differs from the bench's or whose clock
pulses differ from its open cycles. The bounds of the five unit gates are
release 2.2's workload duty plus 2 points, rounded up to a multiple of 5
(100, 100 and 30%), and 1% in idle. On release 2.2 all five pass.

``make gate-duty-fails`` patches a scratch copy of the RTL with
tests/cases/dec_gate_open.patch, which ties u_dec_gate's enable high. Both
bench runs still pass, since the gate only saves power, and the report
fails on the idle duty:

    FAIL g_lane[0].u_lane.u_dec_gate: idle open 100.00% above its bound of 1%
    FAIL g_lane[1].u_lane.u_dec_gate: idle open 100.00% above its bound of 1%

The target then drops the last row of the bounds and runs the report on
the same logs, which fails with ``FAIL u_readout.u_clock_gate: no bound``.
The workload bound of the decimator gates is 100%, so only the idle run can
catch a decimator gate held open.

1.8 Not measured
----------------

* The register clock part is one intercept for every register. The check
  charges a register between 32.7 and 52.0 fJ a cycle (1st to 99th
  percentile), by the duties of its pins, so the unit table's clock column
  is an estimate, and the savings carry the same error per register.
* The leaf share assumes that a fine gate stops the leaf buffers and wires
  of its bank. The buffers that the tree step adds below each gate, the
  trunk that keeps running, any gate power beyond the plan's 5 uW and the
  timing of the gated branches were not estimated.
* Duties count changes of value, not loads, so the enable of a bank can be
  open more often than its duty.
* The data power that load enables would remove, the toggling of data
  while a stage is empty, was not separated from the rest of the data
  power behind the banks.
* No power check ran on a gated design, and no SRAM select or tree change
  was costed.
* The idle window starts between two edges, so the bank counters took
  38,463 falling edges and the gate counters 38,464 rising edges.

