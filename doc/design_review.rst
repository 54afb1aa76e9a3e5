==========================================
GIMPO-DET detector bank: design review
==========================================

1 Findings
==========

Before design work the architecture plan was reviewed against the statement
of work by reviewers who had no part in it. They worked concrete cases
through the plan, recomputed its budgets, and reported only faults that they
could show. Findings R1 to R10 come from that review (GIMPO-DET architecture
review, section 1). Cases S1 to S6 come from a second review of the revised
plan. The plan and the specification were fixed as each row says.

Each finding is listed below with its failing case, its severity, the fix and
what covers it. A run named ``test=NAME`` is a run of the top-level
testbench.

====  ============================================  ========  ================================================  =================
Case  Failing case                                  Severity  Fix                                               Covered by
====  ============================================  ========  ================================================  =================
R1    Sweep at R = 64 with a dwell of 8 windows:    high      A record whose taps reach before the lane's       test=boundary
      an impulse at 160 us never reached peak                 start keeps its peak and position. Each bin's
      hold, and at 2 windows 252 of 256 bins read             dwell ends at its own window boundary, and
      zero.                                                   dwells under three windows are refused
                                                              (specification 3.5, 4.1).
R2    An apply captured about 160 cycles after a    high      The core holds an apply until every lane has      test=apply
      dwell end cleared bins 40 to 255 before they            issued its readouts and drained, and
      were sent.                                              readout_busy shows it (specification 7.3).
R3    With L = 10, an update of bin 3 written at    medium    Every operation writes back exactly L cycles      test=overlap,
      D+18 overwrote the clear of the readout                 after issue, so writes to a bin land in issue     test=zerospan
      issued at D+13.                                         order (specification 11.2).
R4    Alternating lanes on one stream formed a      medium    stream_tid carries the lane and tlast ends each   test=workload,
      511-word packet of both lanes and a 1-word              lane's packet (specification 6).                  test=backpressure
      packet.
R5    After an odd number of applies, a ring reset  high      The core half of the handshake is reset by        test=resets
      alone made the core capture the reset values            either reset and released on core_clk, and a
      and clear both lanes.                                   capture commits one cycle later only if no ring
                                                              reset came (specification 7.3, 9).
R6    Zero span at R = 4: with k = 671 the RMS      high      In zero span the meters take block averages of    test=zerospan
      meter stayed at zero below 1,789 counts.                256 records, at the sweep's rate and
                                                              coefficients. The dead bands are tabulated
                                                              (specification 5.4, 5.5).
R7    Zero span: bin 200 was read about 800 cycles  medium    Each bin is read after its own last record, zero  test=overlap
      after dwell end, so every dwell overlapped.             span reads only the active bin, and a second
                                                              dwell end waits for the readout (specification
                                                              4.3).
R8    The 2,520 x 1,680 um outline needed 64 to     medium    The estimate is about 120,000 cells, flops with   floorplan and
      67% utilization against the 63% target.                 an unused Q_N are sg13g2_sdfrbpq_1, and the       placement run,
                                                              outline is sized from the first synthesis         floorplan check
                                                              (specification 14, 17).
R9    Lane data toggling while lane_valid is low    medium    The input data registers load only when           test=idle (data
      drove about 3,000 cells a lane, for an idle             lane_valid is high (specification 11.5).          toggling), lane
      figure of 20 to 25% of full load.                                                                         rules, idle power
                                                                                                                check (run W2)
R10   The 2P read path takes 6.09 of 6.25 ns, and   medium    Each SRAM and its capture registers share the     clock check on
      3 ns of unshared clock tree would add 0.31              last clock buffer, and the capture registers get  every routed
      ns of OCV.                                              0.1 to 0.3 ns of useful skew (specification 12,   layout (C5, C7,
                                                              16).                                              W2)
S1    With the lane input stopped in mid-dwell, an  high      An apply ends every open dwell at once, reads it  test=apply
      apply waited for readouts that needed more              out and then clears (specification 7.3).
      samples.
S2    A pulse between a bin's own dwell end and     high      Dwells are continuous for each bin, and window    test=boundary
      the lane's dwell end was lost, because the              peaks restart only after a reset or an apply
      lane-wide restart erased the window peaks.              (specification 4.1).
S3    Zero span: with k = 195 a record, the         high      The discharge runs once per 256-record block      test=zerospan
      quasi-peak discharge step rounded to zero               with the sweep's coefficient, and the charge on
      below about 168 counts.                                 every record (specification 5.4).
S4    Zero span: the first dwell had one filtered   medium    Blocks and the dwell count start after the        test=zerospan
      record too few for its 256-record blocks.               discarded first record, so the first dwell is
                                                              one window longer (specification 4.2).
S5    A tready stall longer than a dwell left the   medium    The lane extends its dwell, with the overlap bit  test=backpressure
      dwell's packet without tlast.                           set, until every readout of the previous dwell
                                                              is issued (specification 4.1, 4.2).
S6    Scan capture could reset the whole domain,    high      A test_mode input holds the synchronized resets   test=resets
      because the reset bypass ended with scan_en.            released in shift and capture (specification 9,   (scan hold);
                                                              13).                                              scan shift
                                                                                                                simulation of
                                                                                                                the routed
                                                                                                                netlist
====  ============================================  ========  ================================================  =================

2 Findings after layout
=======================

The findings below were made on the routed block, by the sign-off command
or the project's own checks. Each is listed with its cause, its fix and the
run that shows the fix.

====  ============================================  ================================================  ==================
Case  Failing case                                  Fix                                               Shown by
====  ============================================  ================================================  ==================
L1    The sign-off rtl check found 1,755 registers  Every unpacked array is declared descending, so   run T1 (rtl 7 of
      whose next states differed from the RTL.      that the sign-off reader packs element i into     7, no register
      Its reader packs a reset ascending array      bit i (runs/rtl_check.rst).                       differs)
      with element 0 at the top bit, so names such
      as stage_valid[0] meant other bits.
L2    Two clock-check failures: the tree builder    The group and skew buffers are held               clock check on C7
      cloned the group buffers of two SRAMs and     (dont_touch) through the tree and repairs.
      split each from its capture registers.
L3    Setup repair took out the buffer of           Port nets are held through timing repair, and     run W2
      ring_rst_n, and the test_mode tree reached    the case-analysis nets are repaired again on
      2.6 ns of slew at the slow corner.            global routes.
L4    Two surviving mutants change no port: an      Both rules are stated (specification 11.2,        make lane-rules
      extra clear write and input loads without     11.5) and checked by a checker bound into both    and its failure
      lane_valid.                                   lanes with every testbench run.                   cases
L5    The integration notes gave the test port      A capture cycle pulses exactly one of the two     specification
      values of capture but not which clocks        clocks, at least one shift period from the        13.2, integration
      pulse. Paths between core_clk and ring_clk    shift edges around it, so no path between the     notes section 8
      have no hold check in any mode, so a capture  clocks launches and captures near one edge.
      that pulses both clocks is timed by nothing.
L6    Release 1.0 holds no spare cells, so a        Listed among the limitations of the integration   ECO 1 record
      change after the base layers are fixed        notes. ECO 1 placed new cells in fill and         (runs/eco1.rst)
      cannot be metal-only.                         changed the base layers. Release 2.0 carries
                                                    spare cells (G2).
L7    At 175 MHz the group buffers of release 1.x   The group buffers are gone, and the lead buffers  clock check on
      put the decimator SRAMs' capture registers    stand on the gate before the tree is built and    C17, lane skew
      0.4 ns behind the rest of their lane (lane    move to their tap afterwards. The skew fell to    listed as missed
      skew 0.717 ns), which the release 1.x check   156 and 186 ps, over the 150 ps target.           (speed record)
      had left out with the capture registers.
L8    The placement and global-route estimates of   The lead is measured on the extracted routed      clock check on
      the SRAM clock lead missed the routed value   wires and trimmed there by a scripted step        C17, every lead in
      by up to 0.13 ns, so one or two SRAMs left    (flow/lead_eco.tcl).                              its window
      the 0.45 to 0.60 ns window in each run.
====  ============================================  ================================================  ==================

3 Budgets that closed
=====================

The reviewers also recomputed the decimator loop (about 4.3 ns), each engine
stage (about 5 ns, with the 1.1 mm transport wire in its own stage), the port
budgets, the clock-gate enable path, SRAM input hold at both corners, the
macro rows against the outline, and static IR drop on the TopMetal1 straps,
and found them met. Section 16 of the specification gives the budgets as
they now stand.

4 Speed-grade review
====================

Section 8 of the architecture plan, the 175 MHz speed grade, was reviewed
before design work, and its three findings are listed below with the test
or run that covers each. The first placement at 5.714 ns (run M1 in
runs/speed175.rst) called for no change to the pipeline, so none was made
and no pipeline review was needed.

====  ============================================  ========  ================================================  ==================
Case  Failing case                                  Severity  Fix                                               Covered by
====  ============================================  ========  ================================================  ==================
G1    Forming k * x ahead of the loop for every     high      Only the quasi-peak charge state returns every    first synthesis
      recursion adds six 33x32 products, about                four cycles, and the meters may take more stages  (112,417 cells),
      24,000 cells, to a fixed outline.                       inside L. The measured paths needed neither: the  placed at 67% with
                                                              engine stages closed by repair, so no product     spares (C17),
                                                              was added (specification 16.3 and 17).            test=zerospan at
                                                                                                                5.714 ns
G2    Spare cells at 1% (about 170 groups on a 145  medium    332 groups on a 113.4 x 83.16 um grid, 3,984      spare-cell map and
      um pitch) leave a second group within 100 um            cells (specification 17.1). Every place that ECO  reach report (make
      of only 13% of the rows.                                1 touched but one has a second group within 100   spare-report)
                                                              um.
G3    The SRAM enables need up to 0.97 ns of setup  low       The lead's window is derived for each corner      clock check at
      at the slow corner, and the lead is tree                (specification 16.2), and address and data keep   both corners,
      delay that shrinks to about 0.2 ns at the               their hold cells at the fast corner.              sign-off slack on
      fast corner.                                                                                              the SRAM inputs
====  ============================================  ========  ================================================  ==================

5 Lane clock review
===================

Release 2.0 missed the lane skew target, and the balance step of release
2.1 changes the clock tree above the lane gates (specification, section
12.3). The step was reviewed against the specification before its script
was written, with concrete cases worked on the routed layout C17, and the
clock check was reviewed for samples that it could lose. The findings are
listed below with the fix and the test or run that covers each.

====  ============================================  ========  ================================================  ==================
Case  Failing case                                  Severity  Fix                                               Covered by
====  ============================================  ========  ================================================  ==================
K1    The clock check left out of the skew any      high      Sinks come from every register of the layout,     check-clock-fails
      register whose arrival it could not read, so            sorted by the gate above it. A register clock     (register cut off
      a register that no clock reaches shrank the             pin that no clock reaches, or whose latency       its clock)
      sample unseen.                                          cannot be read, fails.
B1    A delay stage costs about 0.105 ns at the     high      Each unit keeps the stage set, of nine tried,     clock check on B1
      slow corner and its sizes span only 25 ps,              whose midrange lies nearest the aim, and the      (100 and 93 ps
      so a 30 ps window on each branch is met only            check judges the lane skew itself.                slow)
      by chance.
B2    With the aim at the latest branch and         high      The aim is the latest unit without stages, so a   lead ECO log
      stages only added, an overshoot becomes the             unit that overshoots never sets it, and each      (aim units)
      new aim and each round adds 0.1 ns to the               round may take stages out.
      lane.
B3    The SRAM lead trim moved lane 0's decimator   medium    The balance runs after the lead trim, on wires    clock check on B1
      branch by 0.030 ns in C17, as much as the               extracted again.
      whole tolerance.
B4    Stages added on routed wires come after the   high      Hold is repaired on the extracted wires after     sign-off slack,
      last timing repair, so a branch moved by                the balance (140 hold cells in B1), and the       hold at fast in
      0.1 ns meets no hold repair.                            stages are held through it.                       both modes (W7)
B5    A stage could change an SRAM lead.            none      The stages stand above the gates and every lead   clock check lead
                                                              tap, so each lead is common to its SRAM and its   table (unchanged
                                                              capture registers.                                from C17)
B6    Scan hops and paths into the scheduler from   medium    Covered by the hold repair of B4.                 sign-off slack,
      unmoved branches lose about 0.05 ns of hold                                                               shift_fast (W7)
      at the fast corner (0.140 ns to about 0.09).
B7    Idle power: the stages sit above the gates    low       The eight stages of B1 draw 0.15 mW in both       idle power check
      and toggle at idle, 3.6 to 7.9 uW each.                 runs, and idle stays at 4.6% of full load.        (W7)
B8    The port reference follows the mean of all    medium    The documents now state the mean over all         sign-off slack and
      registers, two thirds of which the change               registers (specification 12.1, interface 2.2).    clocks (W7)
      delays, while the documents spoke of the                stream_tready keeps positive setup, and the
      port registers' mean; stream_tready setup               port registers lie within 0.5 ns of the mean.
      falls by about 0.1 ns.
B9    The specification spoke of root gates, but    low       Specification 11.5, 12.3 and 16.3 restated.       -
      the gates hang four or five trunk levels
      down.
B10   One of lane 0's ungated leaves also clocks    low       No lane 0 leaf took a stage in B1. A stage would  clock check,
      two common registers, the decimator gates'              drive only the lane's registers on the leaf.      common region
      enable sources.
====  ============================================  ========  ================================================  ==================

6 Status clear review
=====================

Release 2.2 lets a STATUS write clear the core's sticky bits, built in metal
from spare cells of release 2.1's routed layout (specification, section
7.6). The section of the ECO plan on the change was reviewed by one reviewer
who had no part in it. The reviewer read the plan, the interface, the
specification, the RTL and the spare map, and ran nothing. The findings are
listed below with the fix and the test or check that covers each. The test
``clear`` runs in ``test=ring,overload,clear``.

====  ============================================  ========  ================================================  ========================
Case  Failing case                                  Severity  Fix                                               Covered by
====  ============================================  ========  ================================================  ========================
H1    The plan sent the request as a toggle. After  medium    The request is high for one ring cycle and is     test ``clear``: core
      an odd number of STATUS writes the toggle               reset by the ring reset. The core acts on the     reset after 1 to 4
      stayed high, while a core reset cleared                 rising edge of its synchronized copy              writes with an event 2
      the core's copy, so the core saw one more               (specification 7.6).                              to 5 core cycles after
      request after the release and repeated the                                                                the release, and at
      last clear.                                                                                               each core edge around
                                                                                                                a clear in flight; a
                                                                                                                toggle-request mutant
                                                                                                                fails it
H2    The mask flops were reset by the ring reset.  medium    The mask flops have no reset, and the ring reset  test ``clear``: ring
      A ring reset while the core took a clear                only cuts the request short. A clear then takes   reset at 15 times
      could clear part of the mask under the core             effect with the written mask in both lanes or in  around a clear, both
      edge, in one lane only, and leave a sticky              neither (specification 7.6).                      lanes equal and no
      flop metastable.                                                                                          unknown; a mask-reset
                                                                                                                mutant fails it; the
                                                                                                                four-state reset check:
                                                                                                                the mask's unknown
                                                                                                                power-up value reaches
                                                                                                                no control output
H3    Each used flop was to be spliced into the     low       The three core flops enter chain 9 as one         ``make
      chain link nearest to it, so the first                  segment in synchronizer order, and the nine       eco-scan-chains-fails``
      stage of the request synchronizer drove the             ring flops enter the ring chain 16. The chain     and ``make
      scan input of an unrelated flop. The chain              trace (``scripts/scan_chains.py``) and the        eco-spare-cells-fails``
      trace and the spare-cell check left out                 spare-cell check                                  (testbench runs, section
      every spare cell.                                       (``scripts/check_spare_cells.py``) take the list  17, at commit 1003231);
                                                                                                                sign-off crossings
                                                              of used spares (``--used``).                      check, PASS with 7 of
                                                                                                                7 items in run W10
====  ============================================  ========  ================================================  ========================

7 Power recovery review
=======================

Release 2.3 adds fine clock gates below the unit gates to bring the
full-load power from 224.87 mW to at most 190 mW at 175 MHz in release
2.2's footprint (specification, section 12.3). The section of the plan on
the change was reviewed by one reviewer who had no part in it. The reviewer
read the requirements, the plan and the standard-cell Liberty files, and ran
nothing. Findings J1 and J2 rest partly on the plan's words, and J3 on its
estimate. The findings are listed below with the fix and the test or run
that covers each.

====  ============================================  ========  ================================================  ========================
Case  Failing case                                  Severity  Fix                                               Covered by
====  ============================================  ========  ================================================  ========================
J1    sg13g2_slgcp_1 comes in one size, so          high      Each fine gate's output is a clock net that the   ``make check-clock``:
      clusters of different size below one unit               tree step buffers and balances against the other  every fine gate's
      gate end 0.24 to 0.49 ns apart at the slow              leaves of its unit, and the routed balance takes  branch beside its
      corner, and a fine gate in an SRAM capture              every fine-gated branch as a unit of its own.     unit's, the lane skew
      branch would add about 0.70 ns to it and                The SRAMs and their capture registers stay on     at both corners in
      break the lead window.                                  their unit gate's lead branch with no fine gate.  both modes, the SRAM
                                                                                                                leads; the check fails
                                                                                                                a gate fed by another
                                                                                                                (``make
                                                                                                                check-clock-fails``)
J2    The plan let synthesis infer gates beside     medium    Every gate is a ``clock_gate`` instance in the    The synthesis log keeps
      the hand-written ones, so a register could              RTL and synthesis infers none, so each register   29 gates, the 29
      pass a second gate about 0.30 ns late.                  passes at most one fine gate below its unit       instances of the gate
                                                              gate (specification 12.3).                        duty report; ``make
                                                                                                                check-clock`` fails a
                                                                                                                gate below two gates
J3    The estimate counted the registers' clock     medium    The power of release 2.2 was measured by unit,    runs/power.rst section
      pins twice and took the coefficient copies              class and register bank from the sign-off power   1 (``make
      and FIFO entries as gated, so the saving                check's instance table and the workload run, and  power-breakdown``,
      needed was not known against the design.                each candidate's saving computed before the RTL   ``make bank-duty``)
                                                              changed.
J4    The plan let a fine gate replace a load       medium    Every fine gate saves power only. The registers   Lane rules ``[gate
      enable on registers that are read while                 keep their load enable, and the gate's enable is  cover]`` on all 12
      their enable is low, so an enable stuck high            high in every cycle in which one of them loads.   runs, failing the
      could change the function, and such a mutant            A stuck-high enable then changes power alone.     ``narrow_gate_enable``
      could not be called equivalent.                                                                           case; ``make
                                                                                                                gate-duty``, failing
                                                                                                                the
                                                                                                                ``stage_gate_open``
                                                                                                                case; the mutant with a
                                                                                                                stage enable stuck at 1
                                                                                                                survives and is listed
                                                                                                                as equivalent
====  ============================================  ========  ================================================  ========================

8 Area recovery review
======================

Release 2.4 takes the load enables off the engine elements and recovers
cell area in the layout flow, so that the standard-cell area returns to at
most release 2.2's (specification, section 17). For the engine elements
this replaces the fix of J4 (specification, section 12.3). The section of
the plan on the change was reviewed, and its findings are listed below with
the fix and the test or run that covers each.

====  ============================================  ========  ================================================  ========================
Case  Failing case                                  Severity  Fix                                               Covered by
====  ============================================  ========  ================================================  ========================
Y1    The area split contradicted the plan's own    medium    The synthesized area is taken from the synthesis  Split table of the area
      cell counts. The plan charged one                       runs (about 1.70 to 1.84 mm2, about two cells     record (section 1), the
      multiplexer (18.1 um2) to each of the 7,448             and 19 um2 a register for the enables). About     goal on
      engine element registers, 0.135 mm2, and the            2.19 mm2 is expected once the enables go, so      ``cell_area_um2`` in
      rest of the 0.189 mm2 growth to the tree,               about 0.05 mm2 (2.3%) must come from the layout   release run W13
      balance stages and repair. Synthesis alone              flow. The split by cell type and unit comes
      grew by 15,589 cells, 8,141 more than the               first.
      multiplexers and none of them tree or repair
      cells, so at least 0.044 mm2 was neither
      named nor removed, and the goal was not
      shown reachable.
Y2    The recovery stage held its hold floor only   medium    The recovery stage (flow/area_recovery.tcl)       Hold at both corners in
      at the fast corner. The SRAM inputs need up             keeps its hold floor on the worst hold slack      both modes in release
      to 1.38 ns of hold at the slow corner less a            over every scene (slow and fast, both modes) on   run W13, the clock
      lead of 0.45 to 0.60 ns, about 0.98 ns of               the pins of each cell and of the drivers of its   check's lane skew and
      data delay, against about 0.27 ns at the                inputs. It keeps the slew, capacitance and        SRAM leads on layout A8
      fast corner. A path repaired just to the                fanout limits on its nets, and leaves out clock
      slow corner's need has about 0.12 ns of                 cells, lead and balance stages, hold-repair
      fast-corner slack, so a downsizing after                cells, registers and the SRAM input cones. It
      routing that takes 0.1 ns out at the fast               runs after the clock tree only, because after
      corner (about 0.25 ns at the slow one)                  routing it broke sign-off setup (area record,
      passes a fast-corner floor and breaks                   section 3).
      slow-corner hold at the macro pins.
====  ============================================  ========  ================================================  ========================
