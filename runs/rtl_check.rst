===========================================
Run T1: cause of the rtl check's mismatches
===========================================

Run W1 failed the sign-off rtl check with 1,755 registers whose next states
differed from the RTL and 1,760 undecided. The units were then listed under
``[[retimed]]``, on the stated ground that synthesis had restructured the
bypass selects and the products. That ground did not fit: synthesis keeps
every register, so restructured logic changes the gates between registers,
not a register's next-state function. This record gives the cause that was
found, the fix, and run T1, which passed without the listing.

1 Diagnosis
===========

The check was run again on layout C5 without ``[[retimed]]`` (``signoff run
... --only rtl``, 6 min). Its points.txt listed the differing registers:

::

  differs registers g_lane[0].u_lane.u_engine.stage_valid[0]
  ...                                       stage_valid[1] to [9]
  differs registers g_lane[0].u_lane.u_engine.avg_step[3]
  differs registers g_lane[0].u_lane.u_engine.base_select_pending
  differs registers g_lane[0].u_lane.u_engine.charge_difference[0]
  differs registers u_readout.buffer_last[0]

They are the engines' stage flags, selects and data words, which follow
``stage_valid`` directly or through ``update``, ``pending_hit`` and the stage
compares, and the readout's ``buffer_last`` and ``stream_tlast``. The
registers were grouped by name, not traced one by one. ``stage_valid``
itself differed in all ten bits, although its next state is a plain shift
(``stage_valid[k] <= stage_valid[k - 1]``).

The RTL was then read as the check reads it (read_slang, flattened, written
out as Verilog). ``logic stage_valid [0:9]`` has an asynchronous reset, so
the reader packs it into one vector, ``reg [9:0] stage_valid``, and an
ascending array packs with its left element at the top: element 0 becomes
bit 9. The check then names that bit ``stage_valid[9]``. Synthesis names the
same register ``stage_valid[0]``, after its element. The register names
therefore map to other bits, and the next state of ``stage_valid[0]`` (the
operation valid) met the RTL's bit 0, which holds element 9:

::

  RTL as read:   stage_valid[9] <= stage_valid[8]   (element 0 <= element 1 ?)
  netlist:       stage_valid[0] <= op_valid

A test module confirmed the rule: ``[0:3]`` with a reset packs reversed,
``[3:0]`` packs in order, ``[7:4]`` packs with an offset of 4, and arrays
without a reset stay memories whose words keep their element numbers. The
readout's ``buffer_last [LANES][DEPTH]`` is the C-style form of an ascending
array, and reset, so it was reversed too. The undecided registers were the
multipliers' partial products, the products and squares, and the
decimator's coefficient table.

2 Fix
=====

Every unpacked array of the RTL is now declared descending from zero
(``[N-1:0]``), or descending from its first stage for arrays that are
numbered by pipeline stage (``held [7:3]``, none of which has a reset). Only
the declarations changed. Element numbers, indices and line numbers are as
before, and the function of every array is unchanged. Synthesis gives 110,979
cells in place of 111,993 with the same 16,328 registers, and its own
equivalence check of the synthesized netlist passed.

The testbench, coverage, design and lock checks passed on the new RTL
(``--only lock,design,bench,coverage``, 4 of 4). The ``[[retimed]]`` table
was removed from the sign-off configuration.

3 Run T1
========

Run T1 was ``signoff run signoff/gimpo_det.toml --only rtl,equiv`` on the
layout rebuilt from the new RTL (12 min 16 s). Both checks passed:

::

  PASS  rtl          7 of 7 items passed, 726 s
    registers | 14566 of 16331 registers' next states proved equal to the RTL
    random    | 0 differences from the RTL in 64 random runs of 20000 cycles
    note: not a full proof: 1765 of 51993 compare points rest on 20000
          random cycles (g_lane[0].u_lane.u_dec.prod_a_high[10], ...)
  PASS  equiv        6 of 6 items passed, 52 s

The table below compares the check before and after the fix.

=========================  =====================  ======================
Item                       W1 (C5, no listing)    T1 (new RTL)
=========================  =====================  ======================
registers that differ      1,755                  0
registers undecided        1,760                  1,765
registers proved           12,814 of 16,329       14,566 of 16,331
[[retimed]] entries        4 (whole units)        none
verdict                    FAIL                   PASS
=========================  =====================  ======================

No register differs any more. The 1,765 undecided registers are all
arithmetic: the partial products and step registers of the four engine
multipliers in each lane (1,440), the charge-weight product and the squares
(158), the decimator's products (160), three bits of the final word in each
lane and lane 0's scheduler bit ``op_last``. They rest on the check's random runs, which found no
difference. Those runs drive the ports at random and seldom configure the
lanes over the ring, so they exercise little of the engines' arithmetic;
the engines' products are compared with the reference model by every
testbench run on the RTL, and the sign-off gatesim check runs the testbench
on both netlists. In the release run W2, on the layout of the final flow,
the check passed 7 of 7 again with 1,766 undecided registers of the same
kinds.
