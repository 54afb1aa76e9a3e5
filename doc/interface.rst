==========================================
GIMPO-DET detector bank: interface
==========================================

1 Block
=======

``gimpo_det`` takes one envelope sample a cycle on each of its two lanes,
sends one 64-bit reading word per bin at the end of each dwell on an
AXI4-Stream, and is configured over a byte-wide register ring. The lanes and
the stream run on ``core_clk`` (175 MHz). The ring runs on ``ring_clk``
(50 MHz), which is asynchronous to ``core_clk``. This document gives what is
seen at the ports and in the registers. The function behind it (filter,
dwell and detector arithmetic) is given in the GIMPO-DET specification,
sections 2 to 7, and is not repeated here.

Each check named in this document has a run of the top-level testbench that
covers it. The runs are ``workload``, ``zerospan``, ``idle``, ``resets``,
``apply``, ``backpressure``, ``overlap``, ``extremes``, ``boundary``,
``ring`` and ``random`` (plusarg ``+test=NAME``), from version 1.1
``overload``, and from version 1.2 ``clear``.

2 Ports
=======

2.1 Port list
-------------

The ports are listed below. Lane i uses bit i of ``lane_valid``, bits
8i+7 to 8i of ``lane_bin`` and bits 18i+17 to 18i of ``lane_sample``.

================  ===  =====  ==========  =====  ==========================================================
Port              Dir  Width  Clock       Edge   Function
================  ===  =====  ==========  =====  ==========================================================
core_clk          in   1      -           west   core clock, 5.714 ns
core_rst_n        in   1      async       west   core reset, active low, release synchronized
lane_valid        in   2      core_clk    west   a sample is present on the lane
lane_bin          in   16     core_clk    west   bin of the sample within its lane (0 to 255)
lane_sample       in   36     core_clk    west   unsigned linear envelope, 18 bits a lane
stream_tdata      out  64     core_clk    east   reading word (section 4.1)
stream_tvalid     out  1      core_clk    east   a word is offered
stream_tready     in   1      core_clk    east   the trace memory takes the word
stream_tlast      out  1      core_clk    east   last word of a lane's dwell
stream_tid        out  1      core_clk    east   lane of the word
stream_tuser      out  8      core_clk    east   bin of the word
ring_clk          in   1      -           north  ring clock, 20 ns, asynchronous to core_clk
ring_rst_n        in   1      async       north  ring reset, active low, release synchronized
ring_in_data      in   8      ring_clk    north  byte from the previous ring node
ring_in_valid     in   1      ring_clk    north  ring_in_data holds a byte
ring_out_data     out  8      ring_clk    north  byte to the next ring node
ring_out_valid    out  1      ring_clk    north  ring_out_data holds a byte
scan_en           in   1      static      south  scan shift enable, opens every clock gate
test_mode         in   1      static      south  holds the synchronized resets released
scan_in           in   17     shift       south  chains 0 to 15 on core_clk, chain 16 on ring_clk
scan_out          out  17     shift       south  chain outputs
================  ===  =====  ==========  =====  ==========================================================

2.2 Timing
----------

Port delays count from the mean arrival of the port's clock over all of
its registers in the block, and the registers behind the ports lie within
0.5 ns of that mean. The internal budget is the period less the
external delay and the 0.19 ns setup uncertainty, before the 5% derate. Every
minimum external delay is zero, so hold is met with the input changing at
the clock edge and 0.05 ns of hold uncertainty. The budgets are listed below.

=================  =====================================  =====  ========  ========  ========
Group              Ports                                  Mode   Clock     External  Internal
=================  =====================================  =====  ========  ========  ========
lane inputs        lane_valid, lane_bin, lane_sample      func   core_clk  2.8 ns    2.72 ns
stream input       stream_tready                          func   core_clk  3.1 ns    2.42 ns
stream outputs     stream_tdata, tvalid, tlast, tid,      func   core_clk  3.1 ns    2.42 ns
                   tuser
ring inputs        ring_in_data, ring_in_valid            func   ring_clk  8.0 ns    11.81 ns
ring outputs       ring_out_data, ring_out_valid          func   ring_clk  8.0 ns    11.81 ns
shift mode         every data port, scan_in, scan_out     shift  40 ns     10.0 ns   29.81 ns
=================  =====================================  =====  ========  ========  ========

Every input is driven by an ``sg13g2_buf_4`` and every output drives 20 fF.
The stream outputs are register outputs, and ``stream_tready`` reaches only
the readout's holding registers. ``core_rst_n`` and ``ring_rst_n`` reach only
reset synchronizers and have no hold requirement. ``scan_en`` and
``test_mode`` are held low in function. In shift mode both are high and both
clock ports carry the 25 MHz tester clock.

3 Lane inputs
=============

3.1 Transfers
-------------

A lane input is valid-only and is never stalled. A sample is transferred on
each rising edge of ``core_clk`` at which the lane's ``lane_valid`` bit is
high. While the bit is low, the lane's ``lane_bin`` and ``lane_sample`` bits
are ignored and may toggle freely, because the input data registers load
only when ``lane_valid`` is high.

A transferred sample is accepted or ignored. An enabled lane accepts it when
all of the following hold, and otherwise ignores it and sets its dropped bit
(section 6.3):

* the core is out of reset and has captured a configuration,
* no apply is in progress (section 7) and the clear sweep has ended,
* in sweep, the lane has already accepted a sample of bin 0 since the last
  apply, or this sample is of bin 0.

A disabled lane ignores every sample and sets no bit. Both lanes count as
enabled from a core reset until the first capture after it. During the core
reset itself every sample is ignored and the sticky bits are held clear. A
lane sustains one accepted sample on every cycle.

From version 1.1 an accepted sample at full scale (all 18 bits set, 262,143)
sets the lane's overload bit (section 6.3). An ignored sample never sets it.

3.2 Input order
---------------

The order below is required for the readings of the specification. The
block never stalls or loses state on another order, but its readings are
then not specified.

=========  =======================================================================
Mode       Order
=========  =======================================================================
sweep      bins 0 to 255 of the lane in ascending order, every bin once a frame,
           one frame after another, with any number of idle cycles between
           samples
zero span  every sample of the lane carries the same bin between two applies
=========  =======================================================================

A frame in sweep ends with the sample of bin 255. An apply is the only way to
change the active bin in zero span.

4 Reading stream
================

4.1 Word
--------

Each transfer carries one bin's reading, laid out as listed below.

=============  =====  ============================================================
Bits           Name   Contents
=============  =====  ============================================================
tdata[15:0]    peak   held peak, counts
tdata[31:16]   qp     held quasi-peak meter maximum, counts
tdata[47:32]   avg    held CISPR-average meter maximum, counts
tdata[63:48]   rms    square root of the held RMS power maximum, counts
tuser[7:0]     bin    bin within the lane
tid            lane   0 or 1
tlast          last   last word of the lane's dwell
=============  =====  ============================================================

A detector that is disabled in CTRL reads zero in every word, because the
apply clears its fields and no update changes them.

4.2 Handshake
-------------

The stream follows AXI4-Stream. A word is transferred at a rising edge of
``core_clk`` at which ``stream_tvalid`` and ``stream_tready`` are both high.
Once ``stream_tvalid`` is high it stays high, and ``tdata``, ``tuser``,
``tid`` and ``tlast`` stay unchanged, until the word is taken. The only
exception is a core reset, which lowers ``stream_tvalid`` at once
(section 8). ``stream_tvalid`` does not wait for ``stream_tready``.

4.3 Packets
-----------

Each lane's dwell is one packet, and ``stream_tid`` keeps the lanes' packets
apart. In sweep a packet holds exactly one word for each of the 256 bins, in
the order in which the lane issues their readouts, and ``stream_tlast`` is
set on its last word. Words that wait at the same time are issued in
ascending bin order. In zero span a packet holds one word, for the active
bin, with ``stream_tlast`` set. A disabled lane sends nothing.

Within a lane, words leave in the order of issue. When both lanes have a word
ready they are served in turn, so the packets of the two lanes interleave. The
receiver must sort words by ``stream_tid`` and must not rely on the order
between lanes.

4.4 Rate and back-pressure
--------------------------

A lane issues at most one readout every four cycles, so the stream carries
on average at most one word every two cycles, and words can leave on
consecutive cycles. The readout buffers 8 words for each lane, besides the
word offered on the stream.
When a lane's buffer is full its readouts wait, but its samples, records and
updates go on. Section 9 gives what a long stall does to the readings.

5 Ring
======

5.1 Framing
-----------

The ring is a chain of nodes that pass bytes on ``ring_clk``. This block is
node 0x01. ``ring_out_data`` and ``ring_out_valid`` follow ``ring_in_data``
and ``ring_in_valid`` one ``ring_clk`` cycle later. ``ring_out_data`` carries
meaning only while ``ring_out_valid`` is high.

A packet is a run of exactly seven cycles with ``ring_in_valid`` high, and
packets are separated by at least one idle cycle. Its bytes are listed below.

====  ===================================================================================
Byte  Contents
====  ===================================================================================
0     header, op in bits 7:6 (01 write, 10 read) and node in bits 5:0
1     register address
2     data[31:24]
3     data[23:16]
4     data[15:8]
5     data[7:0]
6     status: 0x00 from the sender, {6'b0, refused, done} from the addressed node
====  ===================================================================================

The sender places zero in bytes 2 to 5 of a read.

5.2 Node behaviour
------------------

The node decides from bytes 0 and 1 while they pass, because it delays the
ring by one cycle only. It acts on a packet (commits a write, clears a status
bit, requests an apply or sets write_refused) at the idle cycle that follows
byte 6, and only when the run was exactly seven bytes long and byte 6 arrived
with done clear. The cases are listed below.

================  ==================================================================
Run on ring_in    Outcome
================  ==================================================================
read              Bytes 2 to 5 are replaced by the register value, and byte 6 is
                  sent as 0x01 (0x03 at an unused address, which reads as zero).
write, accepted   Bytes pass unchanged, byte 6 is sent as 0x01, and the register
                  takes the value at the idle cycle.
write, refused    Bytes pass unchanged, byte 6 is sent as 0x03, no register changes,
                  and write_refused is set.
other node or op  A header for another node, or with op 00 or 11, passes on
                  unchanged with no action.
done already set  Byte 6 passes unchanged and there is no action. The data bytes of
                  a read are replaced all the same.
not seven bytes   No action. The bytes are sent as the node would send those of a
                  packet, and bytes after the seventh pass unchanged.
================  ==================================================================

Note that the last two rows follow from the one-cycle delay. The node has
already sent the data bytes of a read when it sees byte 6, or the end of the
run. A ring controller must therefore ignore the data of a read whose status
byte does not return as 0x01, and must never send a run other than seven
bytes long.

A packet takes eight ``ring_clk`` cycles with its idle cycle, which gives one
register access every 160 ns.

5.3 Write example
-----------------

The following table shows a write of 0x0000_0800 to DWELL (address 0x02).
Each row is one ``ring_clk`` cycle.

=====  =============  ============  ==============  =============  ===============================
Cycle  ring_in_valid  ring_in_data  ring_out_valid  ring_out_data  Note
=====  =============  ============  ==============  =============  ===============================
0      1              0x41          0               -              header, write to node 0x01
1      1              0x02          1               0x41           address DWELL
2      1              0x00          1               0x02           data[31:24]
3      1              0x00          1               0x00           data[23:16]
4      1              0x08          1               0x00           data[15:8]
5      1              0x00          1               0x08           data[7:0]
6      1              0x00          1               0x00           status from the sender
7      0              -             1               0x01           done, DWELL reads 0x0000_0800
8      0              -             0               -
=====  =============  ============  ==============  =============  ===============================

The same write while an apply is pending comes back with 0x03 in cycle 7,
leaves DWELL unchanged and sets write_refused.

5.4 Read example
----------------

The following table shows a read of ID (address 0x00) in version 1.1, whose
value is 0x4744_0101. In version 1.0 the value is 0x4744_0100, and the last
data byte is 0x00. In version 1.2 the value is 0x4744_0102, and the last data
byte is 0x02.

=====  =============  ============  ==============  =============  ===============================
Cycle  ring_in_valid  ring_in_data  ring_out_valid  ring_out_data  Note
=====  =============  ============  ==============  =============  ===============================
0      1              0x81          0               -              header, read from node 0x01
1      1              0x00          1               0x81           address ID
2      1              0x00          1               0x00           sender's data bytes are zero
3      1              0x00          1               0x47           data[31:24] replaced
4      1              0x00          1               0x44           data[23:16] replaced
5      1              0x00          1               0x01           data[15:8] replaced
6      1              0x00          1               0x01           data[7:0] replaced
7      0              -             1               0x01           done
8      0              -             0               -
=====  =============  ============  ==============  =============  ===============================

6 Registers
===========

6.1 Register map
----------------

Every register is 32 bits wide, and unused bits read as zero and ignore
writes. The registers are listed below.

=======  ============  ======  ===========  ============================================
Address  Name          Access  Reset        Contents
=======  ============  ======  ===========  ============================================
0x00     ID            R       0x4744_0102  block identifier 0x4744 and version 1.2
                                            (0x4744_0101 in version 1.1, 0x4744_0100
                                            in version 1.0)
0x01     CTRL          RW      0x0000_02F6  mode, enables and ratio (section 6.2)
0x02     DWELL         RW      0x0000_0400  [23:0] dwell length N
0x03     K_CHARGE      RW      0x4000_0000  k of the quasi-peak charge step
0x04     K_DISCHARGE   RW      0x0010_0000  k of the quasi-peak discharge step
0x05     K_QP_METER    RW      0x0100_0000  k of the quasi-peak meter
0x06     K_AVG         RW      0x0100_0000  k of the CISPR-average meter
0x07     K_RMS         RW      0x0100_0000  k of the RMS meter
0x08     APPLY         W       -            any write requests an apply, reads as zero
0x09     STATUS        R/W1C   0x0000_0000  status bits (section 6.3)
=======  ============  ======  ===========  ============================================

Addresses 0x0A to 0xFF are unused. A register holds what was written to it
until the next write or ring reset, and the core uses it only after an apply.
A read therefore shows the configuration that the next apply will capture,
which after a ring reset alone is not the one that the core runs on.

6.2 Fields
----------

The fields of CTRL and DWELL are listed below.

========  ===========  ===============================================================
Register  Bits         Field
========  ===========  ===============================================================
CTRL      [0]          zero_span: 0 sweep, 1 zero span
CTRL      [1]          lane 0 enable
CTRL      [2]          lane 1 enable
CTRL      [4]          peak detector enable
CTRL      [5]          quasi-peak detector enable
CTRL      [6]          CISPR-average detector enable
CTRL      [7]          RMS detector enable
CTRL      [10:8]       ratio code c, decimation ratio R = 4 x 2^c, valid codes 0 to 4
DWELL     [23:0]       N: frames in sweep, samples in zero span
========  ===========  ===============================================================

The reset value of CTRL selects sweep, both lanes, every detector and
R = 16. Each k is an unsigned fraction of 2^32. For a time constant tau at an
update period T it is ``round(2^32 * (1 - exp(-T / tau)))``. T is
``R * 1.463 us`` for K_DISCHARGE and the three meters in both modes, and for
K_CHARGE in sweep. In zero span the charge steps on every record, so T for
K_CHARGE is ``R * 5.714 ns`` there. The values for the CISPR band C/D time
constants are in the specification's dead-band table (section 5.5).

A configuration is valid when the ratio code is 4 or less, ``N >= 3R``, and
in zero span N is a non-zero multiple of ``256 * R``.

6.3 Status
----------

The STATUS bits are listed below. Bits 0 to 2 belong to the ring domain. The
other bits come from the core through synchronizers, so a change in the core
shows in STATUS within three ``ring_clk`` cycles. The core's sticky bits are
cleared by a core reset, when the capture of each apply commits and, from
version 1.2, by a write to STATUS.

=====  ===============  ======  ====================================================================
Bit    Name             Kind    Set when
=====  ===============  ======  ====================================================================
0      apply_pending    level   an apply has been requested and not yet acknowledged by the core
1      readout_busy     level   the core holds an apply while the lanes issue their last readouts
2      write_refused    sticky  a ring write was refused (write 1 to clear, also cleared by ring reset)
3      core_configured  level   the core has captured a configuration since its reset
4      fifo_overflow 0  sticky  a record found lane 0's record FIFO full
5      fifo_overflow 1  sticky  a record found lane 1's record FIFO full
6      overlap 0        sticky  lane 0 extended a dwell, or a record joined a waiting readout
7      overlap 1        sticky  lane 1 extended a dwell, or a record joined a waiting readout
8      dropped 0        sticky  enabled lane 0 ignored a valid sample
9      dropped 1        sticky  enabled lane 1 ignored a valid sample
10     overload 0       sticky  enabled lane 0 accepted a full-scale sample, from version 1.1
11     overload 1       sticky  enabled lane 1 accepted a full-scale sample, from version 1.1
=====  ===============  ======  ====================================================================

Bits 10 and 11 read as zero in version 1.0. A full-scale sample (section
3.1) sets the lane's sticky overload bit at the edge after the one that
transfers it, which is the event of the clear table below, and the core's
copy that STATUS shows changes one edge later. A STATUS read whose address
byte arrives at the third rising edge of ``ring_clk`` after that change, or
later, returns the bit set.

From version 1.2 a write to STATUS clears each of bits 2 and 4 to 11 whose
data bit is 1, as a write of 1 to bit 2 does in every version. A bit whose
data bit is 0 keeps its value, and bits 0, 1 and 3 ignore the write. In
versions 1.0 and 1.1 a write to STATUS leaves bits 4 to 11 unchanged. The
core's bits clear some cycles after the write, so a read can return them
set for a short time. The cycles are counted below from the cycle in which
the write's done byte leaves on ``ring_out_data`` (cycle 7 of the write
example in section 5.3), and a cycle is named by the arrival of the read's
address byte. The table holds for a ``core_clk`` period below 10 ns, which
covers both speed grades. In general a read returns the bit clear from
cycle 3 + floor(4 * T_core / T_ring), because the clear reaches the core's
status register within four ``core_clk`` cycles of the commit and its
synchronizer adds two ``ring_clk`` edges.

=========================  ==========================================================
Address byte of the read   STATUS bit of a cleared sticky bit
=========================  ==========================================================
cycle 2 (the earliest)     the value before the clear
cycle 3                    either value
cycle 4 or later           clear, unless a new event has set the bit again
=========================  ==========================================================

The outcomes where a clear meets another request are listed below.

================================  =======================================================  =====
Requests                          Outcome                                                  Run
================================  =======================================================  =====
event in the clear's core cycle   The event wins and the bit stays set.                    clear
event one core cycle earlier      The bit is clear, because the event came before the      clear
                                  clear.
event one core cycle later        The bit is set again.                                    clear
clear write and apply capture     Every sticky bit is clear after the apply, whether or    clear
                                  not the clear falls in the capture's core cycle.
two clear writes                  Cannot meet. A packet takes eight ``ring_clk`` cycles,   clear
                                  and a clear reaches the core within one.
ring reset with a clear in        The clear takes effect once with the written bits, in    clear
flight                            both lanes, or not at all. A ring reset before the
                                  write's idle cycle cancels the write, and the reset
                                  itself starts no clear.
core reset with a clear in        The bits are clear from the reset. A clear still         clear
flight, or after clears           pending at the end of the reset is served once, and
                                  no earlier clear is repeated, so an event after the
                                  reset sets its bit.
================================  =======================================================  =====

A ring reset leaves the core's sticky bits as they are.

6.4 Refused writes
------------------

A write is refused, and leaves every register unchanged, in the cases below.
Each refusal returns 0x03 in the status byte and sets write_refused.

* It addresses CTRL to APPLY (0x01 to 0x08) while apply_pending is set.
* It addresses ID or an unused address.
* It addresses APPLY while the registers hold an invalid configuration.

A write to STATUS is never refused. Reads are never refused, except at an
unused address.

7 Apply
=======

An apply moves the registers into the core. It is requested by a write to
APPLY, and by the core itself after a core reset. Its steps, as seen at the
ports, are listed below.

====  =====================================================================================
Step  Seen at the ports
====  =====================================================================================
1     apply_pending is set. Configuration writes are refused from here to step 5.
2     Every enabled lane ignores its samples. Readouts of dwells that have ended are
      issued, then every open dwell ends at once and its bins are read out: in sweep
      every bin whose readout has not been issued in the lane's current packet, which
      is the next packet once the last readout of one has been issued (once the lane
      has started), in zero span the active bin if its dwell holds a record. The last
      of these words carries tlast. readout_busy is set meanwhile.
3     The core captures the registers. The core's sticky status bits are cleared when
      the capture commits, and core_configured is set.
4     Each lane clears its memories in 256 core_clk cycles and ignores samples, setting
      its dropped bit.
5     apply_pending clears. Each enabled lane takes its first sample (of bin 0 in sweep)
      and starts its first dwell.
====  =====================================================================================

An apply completes whatever the lane inputs do. It waits for the stream only
while a lane needs buffer space to issue its last readouts. Samples of windows
that had not ended at step 2 are lost, and the readings of the cut dwell are
those of its records up to step 2.

8 Resets
========

8.1 Effects
-----------

Each reset is asserted asynchronously and released through a two-stage
synchronizer on its own clock. Its minimum length, with the clock running,
is given in the specification, section 9. It is 25 ns (4.4 ``core_clk``
cycles) for ``core_rst_n`` and 4 ``ring_clk`` cycles for ``ring_rst_n``. The
effect of each reset is listed below.

======================  ==================================================================  ======
Event                   Outcome at the ports                                                Run
======================  ==================================================================  ======
core reset alone        stream_tvalid falls at once, and a packet in progress ends without  resets
                        tlast (the receiver discards it). Buffered words are lost and
                        samples are ignored. The ring passes packets throughout, and
                        STATUS shows the core's bits cleared. After the release the core
                        requests the configuration, which runs an apply of the ring's
                        current registers (apply_pending is set and writes are refused
                        until it completes). With the ring idle, apply_pending is set
                        within 8 ring_clk cycles of the release. A packet then on the
                        ring delays it to the first cycle that is neither in a packet
                        nor the idle cycle of a write. Samples are accepted after the
                        apply's clear sweep.
core reset in an apply  The pending request is served by the apply that the core requests   resets
                        after its reset, and apply_pending clears once that apply
                        completes.
core reset, invalid     If the registers hold an invalid configuration when the core        resets
                        requests one, apply_pending stays clear and writes are accepted.
                        The request waits for the next accepted write to APPLY, and until
                        then core_configured stays low and every enabled lane ignores its
                        samples.
ring reset alone        ring_out_valid is low and ring bytes are ignored. The registers     resets,
                        take their reset values, write_refused clears, and a pending apply  overload
                        is cancelled. The core keeps its captured configuration and its
                        status bits, and samples, readings and stream go on. From
                        version 1.1 the overload bits are kept as well.
ring reset in an apply  No capture commits. If the lanes had begun to flush, the flushed    resets
                        packets stand, and the lanes clear their memories and restart on
                        the configuration that the core holds. The core's sticky bits are
                        kept. A core that has had no capture since its own reset asks
                        again once the ring is out of reset, and an apply of the ring's
                        reset values follows. Otherwise no apply follows the ring reset,
                        whichever core cycle of the apply it hits.
both resets             As a core reset, with the ring registers at their reset values.     resets
======================  ==================================================================  ======

8.2 First cycle after a reset
-----------------------------

The logic behind a port leaves reset at the second rising edge of its clock
after the reset input rises, or at the third when the release falls within
the synchronizer's recovery window. The outcomes of an access right after a
release are listed below.

=======================  ============================================================  ======
Access                   Outcome                                                       Run
=======================  ============================================================  ======
sample after core reset  A sample in the first core_clk cycle after core_rst_n rises   resets
                         is ignored, since the core has no configuration until the
                         apply that follows the reset has run.
tready after core reset  Ignored, and stream_tvalid is low.                            resets
byte after ring reset    Bytes at the first two ring_clk edges after ring_rst_n rises  resets
                         are ignored and not passed on. At the third edge the node
                         passes the run then on ring_in on unchanged with no action,
                         because it cannot tell a header from a byte of a run that
                         began in the reset. A packet whose header arrives at the
                         fourth edge or later is taken. When the release falls
                         within the synchronizer's recovery window, each of these
                         edges comes one later.
read after core reset    Served at once, with the core's bits of STATUS at zero, and   resets,
                         from version 1.1 the overload bits too.                       overload
=======================  ============================================================  ======

9 Requests that meet
====================

The outcome wherever two requests can meet on one address or resource is
listed below. Requests that cannot meet are listed too, with the reason.

=======================  ==============================================================  =============
Requests                 Outcome                                                         Runs
=======================  ==============================================================  =============
update and readout       Updates and readouts of one bin take effect in issue order, as  overlap,
                         if the state were written at issue. A readout returns every     zerospan
                         update issued before it, and the next update starts from the
                         cleared state. In one 4-cycle frame the update (slot 0) comes
                         before the readout (slot 1).
record, readout waiting  A record for a bin whose readout has not been issued is         overlap,
                         counted in the dwell that waits to be read, and the lane's      backpressure
                         overlap bit is set.
second dwell end         A bin's dwell cannot end again before its readout. The lane     backpressure,
                         extends its dwell (sweep by frames, zero span by 256-record     overlap
                         blocks) until every readout of the previous dwell is issued,
                         and sets its overlap bit.
apply and readouts       The apply waits, with readout_busy set, until the lanes have    apply
                         issued every readout (section 7, step 2). No bin is cleared
                         before its word is issued, and every packet ends with tlast.
apply, input stopped     An apply with the lane inputs stopped in mid-dwell completes.   apply
                         Open dwells are cut and read out.
write, apply pending     The write is refused (section 6.4). Writes to STATUS are        apply, ring
                         accepted.
write and core request   A configuration write in the ring cycle of the core's           resets
                         configuration request is either committed before apply_pending
                         is set and included in the apply, or refused. It is never
                         committed without being captured.
ring reset and capture   The capture commits only if no ring reset arrives in the core   resets
                         cycle after it (section 8.1).
record, FIFO full        The record is lost and fifo_overflow is set. If it ended its    extremes
                         bin's dwell, the bin still counts as ended, so its packet
                         stays complete. Only an input order outside section 3.2 can
                         fill the FIFO.
long tready stall        The lane's 8 buffered words wait and its readouts stop.         backpressure
                         Samples and updates go on, records of waiting bins join their
                         old dwell, and the next dwell end is deferred, with overlap
                         set. No word is lost or sent twice, and every packet still
                         holds 256 words with tlast.
sample in clear sweep    The sample is ignored and dropped is set (section 7, step 4).   apply
sample in apply          A sample in steps 1 to 3 of an apply is ignored. dropped is     apply,
                         set, and cleared again when the capture commits. From version   overload
                         1.1 a full-scale sample in steps 1 to 4 sets no overload bit.
two lanes' words         Words of both lanes are served in turn. The order between       workload,
                         lanes is free, and the order within a lane is the order of      backpressure
                         issue.
same bin in decimator    Each sample counts as if the bin's partial sums were written    zerospan
                         before the next read, also with the same bin on every cycle.
status change and read   A STATUS read returns the synchronized value. Whether a read    ring,
                         just after a core change shows it is free, and the change       overload
                         shows within three ring_clk cycles.
two ring packets         Packets cannot meet, because they arrive one after the other.   ring
                         A refusal and a write-1-to-clear of write_refused take effect
                         in packet order.
=======================  ==============================================================  =============

Saturation and rounding at the limits of every field are covered by the
``extremes`` run, the dwell boundaries by ``boundary``, and random legal
configurations by ``random``. The ``workload`` and ``idle`` runs give the
activity for the full-load and idle power figures.

10 Test ports
=============

``scan_en`` and ``test_mode`` must be low in function. In shift,
``scan_en`` and ``test_mode`` are high, both clock ports carry the tester
clock, and each chain shifts from ``scan_in[i]`` to ``scan_out[i]``. In
capture ``scan_en`` is low and ``test_mode`` stays high, so that no
synchronized reset is asserted by scan data. The chains and their lengths are
given in the specification, section 13.
