==========================================
GIMPO-DET detector bank: specification
==========================================

1 Function
==========

The detector bank ``gimpo_det`` takes envelope samples from the FFT front end,
decimates them per bin, runs the CISPR 16 peak, quasi-peak, CISPR-average and
RMS-average detectors on the decimated samples, and sends one reading word
per bin to the trace memory at the end of each dwell. It is one flat block in
IHP SG13G2, clocked at 175 MHz in release 2.0. Releases 1.0 and 1.1, the
160 MHz grade, are the same function on the layout of their own commits.

The block is built from ``LANES`` lanes (2 in this release). Each lane owns
256 bins and contains a decimator, a scheduler and a detector engine. The
readout, the ring node and the configuration synchronizer are shared.

The units are listed in the following table.

================  ===========  =========  ===================================================
Unit              Instances    Clock      Contents
================  ===========  =========  ===================================================
lane_decimator    one a lane   core_clk   coefficient flops, two 18x16 products, window peak,
                                          dwell control, two 256x32 two-port SRAMs
lane_scheduler    one a lane   core_clk   record FIFO, 4-cycle slot sequencer, readout list
det_engine        one a lane   core_clk   recursions with bypass, block averages, three
                                          256x64 single-port SRAMs
readout           one          core_clk   lane buffers, square root, AXI4-Stream output
ring_node         one          ring_clk   ring protocol, configuration and status registers
config_sync       one          both       apply handshake, status synchronizers
================  ===========  =========  ===================================================

2 Number formats and rounding
=============================

2.1 Formats
-----------

The formats used at the unit boundaries are listed below. A count is one LSB
of the 16-bit reading words, which equals four LSB of the input sample.

===============  =======  ===========================================================
Quantity         Bits     Format
===============  =======  ===========================================================
sample x         18       unsigned integer, input LSB
coefficient c    16       unsigned fraction, 65,536 is 1.0
filtered sum s   20       unsigned, LSB of 1/4 input LSB (Q18.2 of the input)
window peak      18       unsigned integer, input LSB
peak position    6        0 to R - 1
state            32       unsigned Q16.16 in counts (charge, QP meter, average)
mean power       32       unsigned integer in counts squared (RMS meter)
time constant k  32       unsigned fraction, 2^32 is 1.0
reading word     16       unsigned counts, saturating
power code       16       {exponent[3:0], mantissa[11:0]}, value mantissa x 4^exponent
===============  =======  ===========================================================

2.2 Rounding and saturation
---------------------------

Every product is rounded half up, that is ``round(v / 2^n) = floor((v + 2^(n-1)) / 2^n)``,
also for negative ``v``. Every state and sum saturates at its range. The
following operators are used throughout this document.

=====================  ==================================================================
Operator               Definition
=====================  ==================================================================
``sat20(v)``           v clamped to 0 .. 2^20 - 1
``sat32(v)``           v clamped to 0 .. 2^32 - 1
``step(s, x, k)``      ``sat32(s + floor((k * (x - s) + 2^31) / 2^32))``, with x - s signed
``word(q)``            ``min(65535, floor((q + 2^15) / 2^16))`` for a Q16.16 state q
``pword(p)``           ``min(65535, floor((p + 2) / 4))`` for an 18-bit peak p
``pcode(r)``           the 16-bit power code of a mean power r (section 2.3)
=====================  ==================================================================

2.3 Power code
--------------

The held RMS maximum is kept as a 16-bit power code. For a mean power ``r``
the exponent ``e`` is the least value from 0 to 15 for which
``floor(r / 4^e)`` is below 4,096, the mantissa is ``m = floor(r / 4^e)``
(truncated), and the code is ``e * 4096 + m``. Codes are monotonic in ``r``,
so two codes are compared as unsigned numbers. The value of a code is
``v = m * 4^e``.

The readout converts a code to the RMS reading word
``rms = min(65535, q')``, where ``q = floor(sqrt(v))`` and ``q' = q + 1`` if
``v > q * q + q``, else ``q' = q`` (the square root rounded half up).

3 Decimator
===========

3.1 Ratio and coefficients
--------------------------

The decimation ratio R is 4, 8, 16, 32 or 64 (ratio codes 0 to 4). The
low-pass filter has 2R symmetric taps ``h[0] .. h[2R-1]`` with
``h[i] = h[2R-1-i]``, so R coefficients ``c[i] = h[i]``, ``i = 0 .. R-1``,
are held in flops. They are loaded from built-in tables when a ratio is
applied. The tables are a Hann window of length 2R,
``h[i] ~ sin^2(pi * (i + 0.5) / (2R))``, scaled and rounded to 16 bits so that
the 2R taps sum to exactly 65,536 (DC gain 1.0). They are generated by
``scripts/gen_coeff.py`` into ``rtl/det_coeff_pkg.sv``, which lists them.

3.2 Position
------------

In sweep mode the front end delivers bins 0 to 255 of a lane in ascending
order, one frame after another, with any number of idle cycles between
samples. A lane frame counter F starts at 0 with the lane's first accepted
sample of bin 0 after an apply (section 7), and advances after each accepted
sample of bin 255. Bin b at frame F is at position ``p = (F + b) mod R``.

In zero-span mode every sample carries the same bin (the active bin). The
lane's sample count S starts at 0 with its first accepted sample after an
apply, and the position is ``p = S mod R``.

A window of a bin is the R samples at positions 0 to R - 1. It ends with the
sample at position R - 1, which emits a record.

3.3 Partial sums
----------------

Each bin keeps two 20-bit partial sums A and B, the window peak P (18 bits)
and its position Q (6 bits), 64 bits in all, in the lane's two 256x32
two-port SRAMs. Apply clears them to zero. A sample x at position p forms

* ``ta = round(x * c[R-1-p] / 2^14)`` and
* ``tb = round(x * c[p] / 2^14)``.

For ``p < R-1``: ``A = sat20(A + ta)`` and ``B = sat20(B + tb)``.
For ``p = R-1``: the record's sum is ``s = sat20(A + ta)``, then
``A = sat20(B + tb)`` and ``B = 0``.

The record's sum is therefore the full 2R-tap filter output of the last two
windows of the bin.

3.4 Window peak
---------------

At ``p = 0`` the peak restarts: ``P = x``, ``Q = 0``. At other positions
``P = x`` and ``Q = p`` if ``x > P`` (the first sample of the largest value
is kept). The record carries the peak and position after the sample at
``p = R-1`` has been taken in.

3.5 Valid sums
--------------

A record whose 2R taps reach back before the lane's start (section 7) carries
its peak and position only. Its sum is discarded, so values left over from
an earlier configuration never reach the meters. In sweep the sum is valid
when the record's frame satisfies ``F >= 2R - 1``. In zero span the sum is
valid for every record except the first (record index ``w >= 1``, with
``w = floor(S / R)``).

4 Dwell
=======

4.1 Sweep
---------

The dwell length N is given in frames. Each bin's dwell is a whole number of
its own windows, and the next dwell of the bin starts right after, so no
window is dropped or shared between two dwells. The lane's dwell ends in an
end phase of exactly R frames. In the end phase every bin ends its dwell at
the window that ends in the phase, which happens exactly once for each bin.

A lane counter C is set to 1 with the lane's first frame and advances at the
start of each frame. At the start of a frame in which ``C >= N``:

* if every readout of the previous dwell has been issued, an end phase starts
  with that frame, and C restarts at 0;
* otherwise the lane sets its overlap bit and checks again at the start of the
  next frame (the dwell is extended for every bin of the lane).

The check is made when the lane accepts the sample of bin 255 that ends the
frame before. Its outcome depends on the readouts only under back-pressure,
since without it every readout of a dwell is issued within a few cycles of
the bin's end.

Without back-pressure the end phases therefore start at frames
``N - 1``, ``2N - 1``, ``3N - 1`` and so on, and bin b ends its k-th dwell at
its first window that ends at or after ``kN`` frames. The packet of a dwell
holds one word for each of the 256 bins, in the order in which their readouts
are issued, and the last word carries ``stream_tlast``.

The ring refuses a dwell shorter than three windows (``N < 3R``).

4.2 Zero span
-------------

The dwell length N is given in samples and must be a whole number of
256-record blocks (``N = n * 256 * R``, n from 1). The ring refuses other
values.

Record 0 carries the peak only (section 3.5). Blocks and dwells are counted
from record 1, so the first dwell is one window longer than N. Block j holds
records ``256j + 1`` to ``256j + 256``. At the end of each block the lane
counts the block in the dwell. Once the dwell holds ``N / (256R)`` blocks and
the previous readout has been issued, the block's last record ends the dwell.
The check is made when the lane accepts the sample that completes that record.
If that readout is still pending the overlap bit is set, and the dwell is
extended by whole blocks until it has been issued.

Each packet in zero span holds one word, for the active bin, with
``stream_tlast`` set.

4.3 Readout ordering
--------------------

A bin's readout is issued after the update of its dwell-ending record, and
returns every update issued before it. The readout clears the bin's whole
state, so the next update starts from zero. A record that reaches the engine
for a bin whose readout has not been issued yet is counted in the dwell that
is waiting to be read, and the lane's overlap bit is set. Readouts that wait
at the same time are issued in ascending bin order.

5 Detector engine
=================

5.1 State word
--------------

Each bin has 192 bits of state in the lane's three 256x64 single-port SRAMs,
laid out as follows.

======  ===========================  =====================================================
SRAM    Bits 63:32                   Bits 31:0
======  ===========================  =====================================================
S0      qp_charge (Q16.16)           qp_meter (Q16.16)
S1      avg_meter (Q16.16)           rms_meter (mean power, counts squared)
S2      {peak_hold, qp_max}          {avg_max, rms_max (power code)}, 16 bits each
======  ===========================  =====================================================

5.2 Inputs of an update
-----------------------

An update takes a record {bin, s, valid, P, Q} and forms, ahead of the
recursion loop:

================  ==============================================================
Term              Definition
================  ==============================================================
x                 ``s * 2^12``, the filtered sum as Q16.16 counts
xsq               ``min(2^32 - 1, round(s * s / 2^8))``, power in counts squared
pk                ``P * 2^14``, the window peak as Q16.16 counts
w                 ``49152 + (Q + 1) * 2^14 / R``, position weight, 65,536 is 1.0
kw                ``round(k_charge * w / 2^16)``
================  ==============================================================

The weight runs from 0.75 for a peak at the window's start to 1.0 at its
end, which stands for the discharge that the charge would have seen between
the peak and the record.

5.3 Recursions in sweep mode
----------------------------

Let c, m, a, r be the charge, QP meter, average and RMS states read for the
bin. An update computes the following, each line only when its detector is
enabled (a disabled detector's fields keep their value, zero after a readout).

=====================  ===================================================================
Field                  New value
=====================  ===================================================================
peak_hold              ``max(peak_hold, pword(P))``, on every record
qp_charge              ``step(c, pk, kw)`` if ``pk > c``, else ``step(c, 0, k_discharge)``,
                       on every record
qp_meter               ``step(m, c, k_qp_meter)``, valid records only (old charge c)
qp_max                 ``max(qp_max, word(qp_meter'))``, valid records only
avg_meter              ``step(a, x, k_avg)``, valid records only
avg_max                ``max(avg_max, word(avg_meter'))``, valid records only
rms_meter              ``step(r, xsq, k_rms)``, valid records only
rms_max                ``max(rms_max, pcode(rms_meter'))``, valid records only
=====================  ===================================================================

A primed name is the field's new value in the same update. The meters use the
charge state as it was before the update, so that each state closes its own
loop.

5.4 Zero span
-------------

In zero span a record arrives every R samples, which is 256 times the sweep's
rate for one bin. The meters and the discharge step therefore run once per
block of 256 records, at the sweep's rate, with the sweep's time constants,
and so keep the sweep's dead bands (section 5.5). The charge step runs on
every record. The lane keeps three block sums, cleared at the start of each
block:

Note that ``k_charge`` in zero span is a per-record coefficient, for an
update period of ``R * 5.714 ns``, while ``k_discharge`` and the meters' k are
per block, as in a sweep.

* ``SX``, the sum of s over the block's records,
* ``SQ``, the sum of xsq over the block's records,
* ``SC``, the sum of the charge state c read by each of the block's records
  (its value before that record's update).

At the block's last record the block averages are
``xb = round(SX / 2^8) * 2^12``, ``qb = round(SQ / 2^8)`` and
``cb = round(SC / 2^8)``, each including that record's own terms.

====================  ====================================================================
Field                 New value, zero span
====================  ====================================================================
peak_hold             ``max(peak_hold, pword(P))``, on every record
qp_charge             ``step(c, pk, kw)`` if ``pk > c`` on every record; otherwise
                      ``step(c, 0, k_discharge)`` at a block's last record, else unchanged
qp_meter, qp_max      as in sweep with input ``cb``, at a block's last record only
avg_meter, avg_max    as in sweep with input ``xb``, at a block's last record only
rms_meter, rms_max    as in sweep with input ``qb``, at a block's last record only
====================  ====================================================================

Record 0, whose sum is discarded, updates peak_hold and qp_charge only, and
is not part of any block.

5.5 Dead bands
--------------

A recursion step rounds to zero while ``|k * (x - s)| < 2^31``, so each meter
stops short of its input by a dead band. A time constant tau at an update
period T gives ``k = 2^32 * (1 - exp(-T / tau))``. A bin is updated once per
window, so T is ``R * 256 * 5.714 ns = R * 1.463 us`` in a sweep at full input
rate. With idle cycles between samples T is the actual frame period times R,
and the host computes k from it. In zero span the
meters and the discharge run once per block, which gives the same T. The dead
bands are listed below for the CISPR band C/D time constants (charge 1 ms,
discharge 550 ms, QP meter 160 ms, average meter 160 ms, RMS meter 160 ms);
``scripts/dead_band.py`` computes the table.

.. include:: dead_band.inc

The RMS meter holds mean power in counts squared, so its floor in counts is
``sqrt(2^31 / k)``. The charge in zero span steps on every record, so its
charge dead band there is that of a k 256 times smaller. Charge dead bands
matter little, since a pulse drives the charge far from its state.

6 Readout
=========

A bin's readout-and-clear is issued by the scheduler in slot 1 of its
4-cycle frame, after the bin's last record of the dwell, while the lane has a
credit for its readout buffer (8 words for each lane). Back-pressure on
``stream_tready`` therefore stops readouts but never updates. The engine
returns the bin's state as it stands after every update issued before the
readout, and clears it. The readout converts the state to the word

``stream_tdata = {rms, avg_max, qp_max, peak_hold}``

with ``rms`` from ``rms_max`` as in section 2.3. ``stream_tuser`` carries the
bin, ``stream_tid`` the lane, and ``stream_tlast`` marks the last word of the
lane's dwell. The two lanes' packets may interleave, as AXI4-Stream allows
for different ``TID`` values. The lanes are served in turn.

7 Configuration and apply
=========================

7.1 Registers
-------------

The configuration is written over the ring into the ring node's registers,
and reaches the core by an apply. The registers are listed below. Every
register is 32 bits, and unused bits read as zero.

=======  ============  ======  ===============  ===================================================
Address  Name          Access  Reset            Contents
=======  ============  ======  ===============  ===================================================
0x00     ID            R       0x4744_0102      block identifier and version, 0x4744_0101 in
                                                version 1.1, 0x4744_0100 in version 1.0
0x01     CTRL          RW      0x0000_02F6      [0] zero_span, [2:1] lane enable, [7:4] detector
                                                enable {rms, avg, qp, peak}, [10:8] ratio code
0x02     DWELL         RW      0x0000_0400      [23:0] N, frames in sweep, samples in zero span
0x03     K_CHARGE      RW      0x4000_0000      k of the QP charge step
0x04     K_DISCHARGE   RW      0x0010_0000      k of the QP discharge step
0x05     K_QP_METER    RW      0x0100_0000      k of the QP meter
0x06     K_AVG         RW      0x0100_0000      k of the average meter
0x07     K_RMS         RW      0x0100_0000      k of the RMS meter
0x08     APPLY         W       -                any write requests an apply
0x09     STATUS        R/W1C   0x0000_0000      see 7.2
=======  ============  ======  ===============  ===================================================

A write is refused, and leaves every register unchanged, when it addresses
CTRL to APPLY while an apply is pending, addresses ID or an unused address,
or addresses APPLY while the registers hold an invalid configuration. The
configuration is invalid when the ratio code is above 4, when ``N < 3R``, or
in zero span when N is not a whole, non-zero multiple of ``256 * R``. Each
refused write sets the write_refused status bit.

7.2 Status
----------

The status register holds the bits below. The core's bits are synchronized
into the ring clock. They are cleared by a core reset, when the capture of
each apply commits and, from version 1.2, by a write to STATUS (section
7.6), and are otherwise sticky.

=====  =================  =======================================================================
Bit    Name               Set when
=====  =================  =======================================================================
0      apply_pending      an apply has been requested and not yet acknowledged (not sticky)
1      readout_busy       the core holds an apply while lanes issue their readouts (not sticky)
2      write_refused      a ring write was refused; ring domain, write 1 to clear
3      core_configured    the core has captured a configuration since its reset (not sticky)
5:4    fifo_overflow      a record found lane 0 (bit 4) or lane 1 (bit 5) FIFO full
7:6    overlap            a dwell of lane 0 or 1 was extended, or a record joined a waiting readout
9:8    dropped            an enabled lane ignored a valid sample (section 7.4)
11:10  overload           lane 0 (bit 10) or lane 1 (bit 11) took a full-scale sample (section 7.5),
                          from version 1.1
=====  =================  =======================================================================

In version 1.0 bits 10 and 11 read as zero.

7.3 Apply
---------

An apply moves the ring node's registers into the core. The sequence is:

1. The ring node sets apply_pending and toggles its request, which is
   synchronized into core_clk.
2. The core stops accepting samples in every lane. Each lane ends every open
   dwell at once: the decimator and FIFO drain, every bin that has not ended
   its current dwell is read out (in sweep, once the lane has started, every
   bin whose readout has not been issued in the current packet, which is the
   next packet once the last readout of one has been issued; in zero span the
   active bin if the dwell holds a record), and the last of these words
   carries ``stream_tlast``. Samples of windows that have not ended are
   discarded. readout_busy is set meanwhile.
3. Once every lane's readouts are issued and its pipeline has drained, the
   core captures the registers. The capture commits three core cycles later,
   and only if no ring reset has reached the apply sequence by then
   (section 9).
4. Each lane clears its decimator and state memories and loads the
   coefficients of the new ratio in a 256-cycle sweep. Sticky status bits are
   cleared when the capture commits, so samples dropped in the sweep are
   counted.
5. The core toggles its acknowledge, which clears apply_pending, and every
   enabled lane waits for its first sample (of bin 0 in sweep) to start.

An apply completes whatever the input does. The ring refuses configuration
writes while apply_pending is set.

7.4 Dropped samples
-------------------

An enabled lane ignores a valid sample, and sets its dropped bit, while the
core has no configuration after its reset (both lanes count as enabled until
the first capture), during the apply sequence, and in sweep before the first
sample of bin 0. A disabled lane ignores every sample and sets no bit.

7.5 Overload
------------

From version 1.1 each lane has an overload bit in STATUS (bit 10 for lane 0,
bit 11 for lane 1). It is set when the lane accepts a sample at full scale,
with all 18 bits set (262,143). A sample that the lane ignores, whether it is
disabled or drops the sample as in section 7.4, never sets the bit. The bit is
sticky like the dropped bit. It is cleared by a core reset, when the capture
of each apply commits and, from version 1.2, by a write to STATUS (section
7.6). A ring reset does not clear it.

The bit reaches STATUS through a two-stage synchronizer, as bits 3 to 9 do.
A full-scale sample sets the lane's sticky bit at the edge after the one that
transfers it, which is the event of the clear table (interface, section 6.3),
and the core's copy that STATUS shows changes one edge later. A change of the
copy shows in STATUS within three ring_clk cycles. A STATUS read whose
address byte arrives at the third rising edge of ring_clk after the copy's
change, or later, therefore returns the bit set.

7.6 Status clear
----------------

From release 2.2 (version 1.2) a write to STATUS clears each of the core's
sticky bits 4 to 11 whose data bit is 1, as it clears write_refused with
bit 2. Bits with a data bit of 0 keep their value, and the level bits 0, 1
and 3 ignore the write. The commit of an apply's capture and the core reset
clear the bits too.

At the commit of a STATUS write the ring node loads data bits 11:4 into an
8-bit clear mask and raises clear_request for exactly one ring_clk cycle.
The mask flops have no reset. The request is reset by the ring reset. In
config_sync the request passes a two-stage synchronizer (``u_clear_sync``,
on core_clk and the core reset) and an edge flop (``clear_request_seen``),
and ``core_status_clear`` is the one-cycle pulse of the synchronized
request with the edge flop still low. Each lane takes the pulse with its
four mask bits, and every sticky flop follows

    st <= (st & ~sticky_clear & ~(status_clear & mask)) | event

where ``sticky_clear`` is the one-cycle pulse that follows a commit, so an
event in the pulse's cycle wins, and a clear in the commit's pulse cycle
leaves the bit clear. The mask is held data. It is loaded at the ring edge
that raises the request, two core stages ahead of its use, and the next
STATUS write, which alone changes it, commits eight ring cycles later. The
synchronized request qualifies it, so the mask's power-up value reaches no
flop until the first write.

The pulse takes the bits at the third core_clk edge after the commit edge
(the first edge after it samples the request). The core's copy follows one
edge later and crosses through the ring synchronizers, so a STATUS read
whose address byte arrives at the fourth ring_clk edge after the commit
(cycle 4 after the write's done byte), or later, returns the bits clear.
A read in cycle 2 or 3 may still return them set. The count holds for a
core_clk period below 10 ns (interface, section 6.3).

The resets act as follows.

* A ring reset before the commit cancels the write. A ring reset after it
  drops the request at once, so the clear happens with the written mask if
  the first core stage has already taken the request, and otherwise not at
  all, in both lanes alike. The mask is kept, and the reset raises no
  request, so it starts no clear.
* A core reset clears the bits, the synchronizer and the edge flop. The
  request is a pulse, not a level, so a request that has ended is not seen
  again after the reset, whatever the number of earlier writes, and a
  request still high at the release is served once.

8 Ring protocol
===============

The ring is byte-wide and runs on ring_clk. ``ring_out_data`` and
``ring_out_valid`` are ``ring_in_data`` and ``ring_in_valid`` registered once,
except for the bytes that this node replaces. A packet is a run of exactly
seven bytes with ``ring_in_valid`` high, and packets are separated by at least
one idle cycle. The bytes are listed below.

====  ==========================================================================
Byte  Contents
====  ==========================================================================
0     header {op[1:0], node[5:0]}: op 01 write, 10 read; node 0x01 is this block
1     register address
2     data [31:24]
3     data [23:16]
4     data [15:8]
5     data [7:0]
6     status: sent as 0x00; the addressed node returns {6'b0, refused, done}
====  ==========================================================================

The node delays the ring by one cycle, so it decides from bytes 0 and 1 while
they pass. A packet whose header names another node, or has op 00 or 11, is
passed on unchanged. For a read addressed to this node, bytes 2 to 5 are
replaced by the register's value (zero at an unused address). For a write the
data bytes pass unchanged. Byte 6 is sent as {6'b0, refused, done} unless it
arrived with done already set, in which case it passes unchanged. The node acts
on a packet (commits a write, clears a status bit, requests an apply or sets
write_refused) at the idle cycle after byte 6, and only when the run was
exactly seven bytes long and byte 6 arrived with done clear. A read of an
unused address returns zero with refused set. While ring_rst_n is asserted ``ring_out_valid`` is low.

9 Resets
========

Each clock domain has an asynchronous, active-low reset whose release is
synchronized to its clock. The minimum lengths are given below, with the
domain's clock running.

==========  ============================  ============================================
Reset       Minimum length                Effect
==========  ============================  ============================================
core_rst_n  25 ns (4.4 core_clk cycles)   lanes, engine pipelines, readout buffers,
                                          the core's configuration and status, and the
                                          apply sequence
ring_rst_n  4 ring_clk cycles (80 ns)     ring node registers to their reset values,
                                          the ring half of the handshake, and, through
                                          core_clk synchronizer stages, the core's
                                          acknowledge
==========  ============================  ============================================

After a core reset the core requests the ring's current configuration, which
runs an apply (section 7.3), so the memories are cleared before any sample is
accepted. If the ring's registers hold an invalid configuration at that time,
the request waits for the next accepted write to APPLY, and the lanes drop
their samples meanwhile. A core reset while an apply is pending is served by
the apply that follows the reset, because the core's acknowledge toggle
keeps its value through a core reset. The request stays pending, and
apply_pending stays set until that apply completes. A ring reset during an
apply cancels it: no capture commits, the core's sticky bits are kept, and
lanes that had begun to flush keep the packets already sent, then clear
their memories and restart on the configuration that the core holds. A ring
reset alone resets the ring registers and leaves the core running on its
captured configuration.

The ring reset reaches the core half of the handshake through a core_clk
reset synchronizer whose output passes two more core_clk stages as data, so
its assertion is synchronized too. The apply sequence, which only the core
reset resets, therefore takes no data from a flop that the ring reset clears
asynchronously. The synchronized ring reset clears the acknowledge and
cancels an apply that has not committed. The commit comes three core cycles
after the capture, so that a ring reset that changed the ring's registers
inside the capture's window has been seen before it. The request toggle
passes three core stages, one more than the ring reset, so that a request
that the ring reset cleared is never seen as a new one. A ring reset alone
therefore starts no apply in a core that has captured a configuration. A
core that has had no capture since its own reset asks again once the ring is
out of reset, and an apply of the ring's reset values follows. No port
accepts a transfer while the logic behind it is in reset or clearing, so lane
samples are dropped, and ``stream_tvalid`` is low while the core is in reset.
Words buffered before an apply's capture leave during its clear sweep.

From version 1.1 the overload bits (section 7.5) follow the same reset rules
as the other core status bits. A core reset clears them, and a ring reset
leaves them set in the core. From release 2.2 the ring reset also resets the
status clear request but not its mask, and the core reset resets the
request's synchronizer (section 7.6).

In test mode (``test_mode`` high) every synchronized reset is held released,
so that scan shift and capture never reset the flops.

10 Ports
========

The ports are listed in the following table. Section 2 of the interface
document gives their timing.

================  ===  ========  ==========  =====  =============================================
Port              Dir  Width     Clock       Edge   Notes
================  ===  ========  ==========  =====  =============================================
core_clk          in   1         -           west   175 MHz
core_rst_n        in   1         async       west   synchronized release
lane_valid        in   LANES     core_clk    west   valid-only; data ignored when low
lane_bin          in   8xLANES   core_clk    west   bin within the lane
lane_sample       in   18xLANES  core_clk    west   unsigned linear envelope
stream_tdata      out  64        core_clk    east   {rms, avg, qp, peak}
stream_tvalid     out  1         core_clk    east
stream_tready     in   1         core_clk    east
stream_tlast      out  1         core_clk    east   last word of a lane's dwell
stream_tid        out  1         core_clk    east   lane
stream_tuser      out  8         core_clk    east   bin
ring_clk          in   1         -           north  50 MHz, asynchronous to core_clk
ring_rst_n        in   1         async       north  synchronized release
ring_in_data      in   8         ring_clk    north
ring_in_valid     in   1         ring_clk    north
ring_out_data     out  8         ring_clk    north
ring_out_valid    out  1         ring_clk    north
scan_en           in   1         static      south  scan shift enable, clock-gate test enable
test_mode         in   1         static      south  holds resets released in shift and capture
scan_in           in   17        shift       south  chains 0 to 15 core_clk, chain 16 ring_clk
scan_out          out  17        shift       south  tied low until the chains are stitched
================  ===  ========  ==========  =====  =============================================

11 Microarchitecture
====================

11.1 Lane
---------

A lane (``det_lane``) holds ``u_dec`` (lane_decimator), ``u_sched``
(lane_scheduler) and ``u_engine`` (det_engine). Its ports towards the shared
units are listed below. All are in core_clk.

========================================  ===  ========  ==================================================================
Signal                                    Dir  Bits      Meaning
========================================  ===  ========  ==================================================================
in_valid, in_bin, in_sample               in   1, 8, 18  lane port inputs, unregistered
cfg_*                                     in   -         captured configuration (zero_span, lane_enable, det_enable, ratio,
                                                         dwell, five k values), static between captures
configured                                in   1         the core holds a captured configuration
apply_hold                                in   1         an apply is pending: stop accepting samples and flush
clear_start                               in   1         one-cycle pulse after a commit or a cancelled apply: start the sweep
sticky_clear                              in   1         one-cycle pulse after a commit: clear the sticky bits
flushed                                   out  1         samples stopped, readouts issued, pipelines drained
clearing                                  out  1         the clear sweep is running
st_fifo_overflow, st_overlap, st_dropped  out  1         sticky status bits
st_overload                               out  1         sticky overload bit, from version 1.1
rd_valid                                  out  1         one readout word, one cycle
rd_word                                   out  64        {rms power code, avg_max, qp_max, peak_hold}
rd_bin, rd_last                           out  8, 1      bin, last word of the lane's dwell
rd_release                                in   1         the readout took one word out of this lane's buffer (credit)
========================================  ===  ========  ==================================================================

The lane holds 8 credits, one for each word of its buffer in the readout. A
readout is issued only with a credit in hand, and ``rd_release`` returns it.

11.2 Slots and write-back
-------------------------

The scheduler runs the state memory on a free-running 4-cycle frame. Slot 0
reads for an update, slot 1 reads for a readout, slot 2 writes an update's
result and slot 3 writes a readout's clear. Every operation writes back
exactly L = 10 cycles after its issue (L mod 4 = 2), so writes to a bin land
in issue order. The engine's bypass gives each operation the newest result of
every older operation on the same bin that has not yet been written, so every
operation behaves as if the memory were written at issue.

The clear sweep of an apply (section 7.3), and of the apply that follows a
core reset, writes zero to each of the 256 state addresses exactly once, in
the three SRAMs together. No operation is issued while it runs. Every other
state write is the write-back of an accepted operation, update or readout, L
cycles after its issue. No state write falls outside these scheduled slots.

11.3 Decimator loop
-------------------

The two-port SRAMs have a 5.3 ns clock-to-output at the slow corner, so read
data is captured in registers at the macro pins. A sample's read is issued at
edge t, captured at t + 1, accumulated by t + 2 and written at t + 3. The
port has no collision handling, so the three younger samples of the same bin
are forwarded from the accumulator register and two delayed copies, with the
address compares registered one cycle early.

11.4 Engine loop
----------------

In zero span at R = 4 the same bin returns every fourth cycle, so each
recursion closes through the bypass in four stages: subtract, a multiply in
two stages, and round, add and saturate. The position-weighted charge
coefficient, the square of the sum and the input compares are formed before
the loop. The state word crosses up to 1,100 um between the macros and the
engine, so it has a register stage at each macro and a transport stage each
way, all within L.

11.5 Clock gating
-----------------

Each lane has unit clock gates (sg13g2_slgcp_1) for its decimator and for
its scheduler and engine, and the readout has its own. They are enabled from
registered activity (samples in flight, FIFO not empty, pipeline busy,
readout pending, clear sweep). From release 2.3, fine gates below the
scheduler gate clock each engine stage element, the engine's block sums and
the record FIFO entries only in cycles in which they load (section 12.3).
From release 2.4 the engine elements have no load enable and load on every
edge of their own gated clock, while the block sums and the FIFO entries
keep theirs.
Only the input valid registers, the activity logic and the status flags run
free. The input data registers load only when ``lane_valid`` is high. Each
SRAM and the registers that capture its read data are clocked from the same
unit gate, with no fine gate between.

12 Clocks and clock gating
==========================

12.1 Clocks
-----------

The block has two clocks, listed below. In mode ``shift`` the tester drives
both clock ports at 25 MHz.

========  ==================  =====  ========================  =======================
Clock     Function            Shift  Source                    Enters
========  ==================  =====  ========================  =======================
core_clk  5.714 ns (175 MHz)  40 ns  half the 350 MS/s ADC     middle of the west edge
                                     clock
ring_clk  20 ns (50 MHz)      40 ns  ring controller,          north edge, east end
                                     asynchronous to core_clk
========  ==================  =====  ========================  =======================

Both modes use a setup uncertainty of 0.19 ns and a hold uncertainty of
0.05 ns, with 5% on-chip variation (derates of 0.95 early and 1.05 late, on
cells and nets). Setup and hold are checked at the slow corner (1.08 V,
125 C), and hold also at the fast corner (1.32 V, -40 C, with the SRAMs'
-55 C view). The clocks are ideal until the clock tree is built and
propagated after it. Port delays count from the mean arrival of the clock
over all of its registers, and the registers at the ports must lie within
0.5 ns of that mean.

12.2 Crossings
--------------

Only the signals below cross between ``core_clk`` and ``ring_clk``.

* The apply request toggle, ring to core, through a three-stage synchronizer.
* The configuration registers, captured by the core once the synchronized
  request is seen. They are stable from the ring edge that toggles the
  request, because the ring refuses writes while apply_pending is set, and the
  request passes three core stages before the capture. A ring reset clears
  them asynchronously, and reaches the apply sequence before the commit
  (section 9).
* The acknowledge toggle, the configuration request after a core reset and
  the core's status bits, core to ring, each through a two-stage
  synchronizer.
* From release 2.2, the status clear request, ring to core, through a
  two-stage synchronizer, and the clear mask, held data qualified by the
  synchronized request (section 7.6).
* The ring reset, through a ``core_clk`` reset synchronizer whose output
  passes two more ``core_clk`` stages as data before the apply handshake
  uses it.

Every crossing path is limited to one core period (5.714 ns) without clock
latency, and has no hold check. The limit keeps the captured configuration
ahead of the synchronized toggle that qualifies it.

12.3 Clock gating
-----------------

Each gate is an ``sg13g2_slgcp_1`` behind the ``clock_gate`` wrapper,
instantiated in the RTL. Synthesis keeps these instances and infers no gate
of its own, so every register passes at most one unit gate and at most one
fine gate below it. A gate's test enable is ``scan_en``, so every register
shifts in mode shift. The unit gates are listed below.

=========================  ============  ==================================  =================================
Gate                       Instance      Opens for                           Clocks
=========================  ============  ==================================  =================================
lane decimator             u_dec_gate    samples in flight, the clear sweep  decimator registers, its two 2P
                                                                             SRAMs and their capture registers
lane scheduler and engine  u_sched_gate  records, FIFO not empty, updates    scheduler and engine registers
                                         and readouts in flight, buffer      and fine gates, its three 1P
                                         credits returned, apply hold, the   SRAMs and their capture registers
                                         clear sweep
readout                    u_clock_gate  a word arriving, words buffered,    lane buffers, square root, stream
                                         square root busy, stream word held  registers
=========================  ============  ==================================  =================================

Each lane has its own pair of unit gates. The lane valid input registers,
the activity logic, the status flags, the apply handshake and the reset
synchronizers run on ``core_clk`` without a gate. The ring node runs on
``ring_clk`` without a gate, because it must answer the ring at idle.

Release 2.3 adds the fine gates below, each lane's own, under its scheduler
gate. Element k of the engine pipeline (section 11.4) holds the operation
that the k-th edge after its issue loaded, so its gate opens when
``stage_valid[k-1]`` is set (``op_valid`` for element 0), and the element is
read only while ``stage_valid[k]`` is set. The write-back element's gate also
opens while the clear sweep runs, and the block sums' gate at
``clear_start`` and on each record that adds to them. Register counts are
those of the synthesized netlist, and duties are the share of core cycles
with the gate open in the workload and idle windows of the testbench
(``make gate-duty``). The hold column gives what keeps a register's value in
a cycle in which it does not load. The saving is that of the registers'
clock pins and leaf clock wires estimated from release 2.2's measurement
(full-load power record, section 1), 9.62 uW a register at full duty, less
5 uW for the gate.

===========  ====================================  =====  ==================================  =============  ========  ====  =====  =======
Gate         Registers                             Count  Enable (from)                       Hold           Workload  Idle  Bound  Saving
===========  ====================================  =====  ==================================  =============  ========  ====  =====  =======
stage 0      operation fields, record fields,      251    ``op_valid`` (scheduler register)   gate           7.81 %    0 %   10 %   2.22 mW
             pending word 0
stage 1      products and squares, pending         344    ``stage_valid[0]``                  gate           7.81 %    0 %   10 %   3.05 mW
             word 1, peak code
stage 2      transport, pending word 2, weights    514    ``stage_valid[1]``                  gate           7.81 %    0 %   10 %   4.55 mW
stage 3      charge subtract, inputs, carried      371    ``stage_valid[2]``                  gate           7.81 %    0 %   10 %   3.29 mW
             meters, held readings, step flags
stage 4      charge partial products, meter        480    ``stage_valid[3]``                  gate           7.81 %    0 %   10 %   4.25 mW
             differences
stage 5      meter partial products, charge step   732    ``stage_valid[4]``                  gate           7.81 %    0 %   10 %   6.49 mW
stage 6      meter steps, new charge               321    ``stage_valid[5]``                  gate           7.81 %    0 %   10 %   2.84 mW
stage 7      new meters, held readings             222    ``stage_valid[6]``                  gate           7.81 %    0 %   10 %   1.96 mW
stage 8      final word, readout word              273    ``stage_valid[7]``                  gate           7.81 %    0 %   10 %   2.42 mW
stage 9      write-back bins and data              216    ``stage_valid[8] | clearing``       gate           7.81 %    0 %   10 %   1.91 mW
block sums   sum_x, sum_square, sum_charge         108    ``clear_start | stage_valid[0] |    gate and load  15.62 %   0 %   20 %   0.87 mW
                                                          stage_valid[2]``                    enable
record FIFO  fifo_entry[0..7]                      440    ``rec_valid`` (decimator            gate and load  6.25 %    0 %   10 %   3.96 mW
                                                          registers, one AND)                 enable
===========  ====================================  =====  ==================================  =============  ========  ====  =====  =======

The estimate comes to 37.8 mW a lane and 75.6 mW for the block, against the
35 mW by which release 2.2's full-load figure must fall. The engine elements
also stop loading new operands while they are empty, which saves the data
power behind them on top of the estimate.

From release 2.4 the engine elements, the product registers of
``det_engine_mult`` included, have no load enable. Each loads on every edge
of its own gated clock, so its fine gate alone holds it. Because the
element is read only while its stage valid is set, an enable held high
makes it load on every cycle, as up to release 2.2, which changes power and
not function. A testbench run with the enable of every engine gate forced
high (``make gates-open``) shows this, and its failure case reads one
element without its stage valid.

The write-back element (stage 9) still selects between a clear write and an
update's result. In the cycle after the clear sweep's last write its gate
is still open but neither a clear write nor an update is due, so it takes
a word that no write uses.

The block sums and the record FIFO keep their load enables, because one
gate covers registers with different load conditions there. The enable of
each of their gates is high in every cycle in which one of its registers
loads, and the lane rules check this cover (``[gate cover]``). At each
engine gate the lane rules check instead that the gate is open whenever an
operation enters its element. The duty report checks that each gate closes
within its bound. A mutant that holds an engine gate's enable high is
equivalent in function, and the duty report catches it.

After reset an engine element that has not yet loaded holds an unknown
value. Every read of such a value is qualified by its stage valid, which is
reset, and no control output depends on it otherwise, which the four-state
reset check decides.

A fine gate's clock pin sees the edge a gate delay and the tree below the
gate ahead of its registers, about 0.5 to 0.7 ns at the slow corner. Its
enable is therefore a register output, or one gate from registers, and its
budget is ``5.714 - 0.7 - 0.19`` less the latch setup of the gate, about
4.7 ns for a clock-to-output and one gate. The unit gates sit higher in the
tree than before, so their enables, ORs of registered activity, have about
1.1 ns less than in release 2.2.

The SRAMs and their capture registers hang below their unit gate as in
release 2.1, with no fine gate, so the lead of section 16.2 holds as
derived. An SRAM is selected only in a cycle with an access.

Each SRAM and the registers that capture its read data hang below the same
gate. At 5.714 ns the read does not close on shared clock timing, so each
SRAM's clock pins lead its capture registers by 0.45 to 0.60 ns at the slow
corner (section 16.2). The capture registers are balanced with the rest of
the lane's tree, so the logic behind them keeps its full cycle. The SRAM's
clock pins hang on a branch of the capture registers' own path that lies
about 0.5 ns ahead of their leaves, through a lead buffer beside the macro
and up to six delay stages that trim the lead into its window. Above that
tap the two branches share every buffer, so only the tree below the tap,
about 0.6 ns, carries on-chip variation that the read path does not get
back. The clock-tree step builds the lead by query (``sram_g<lane>_<unit>_lead``
cells), on a tap with room for one more load under the fanout limit of 8.
After the routed balance, which can move the capture registers below a
unit gate with fine gates, the routed step trims each lead again on
extracted wires, in up to six rounds: a lead stage one size step either
way by query, or one stage more or less, or the lead buffer one tree level
up, aiming 0.01 ns inside the bottom and 0.02 ns inside the top of the
window. ``make check-clock`` reports the lead of every SRAM in both modes at
the slow and the fast corner.

The skew target is 150 ps within a lane, at the slow and the fast corner in
both modes. The gates do not stand at the root of the tree. The tree builder
hangs each of them on a leaf of the ``core_clk`` trunk, four or five buffer
levels down, and balances a gated branch against the rest of its lane only
coarsely. In release 2.0 the decimator gates, one level deeper on a shared
leaf and loaded by their SRAMs' lead buffers, ended their branches 0.09 to
0.10 ns behind the scheduler gates, and neither the placement nor the
global-route estimate predicted that gap within 0.1 ns of the routed value.
The branches of each lane are therefore balanced on the extracted routed
wires. A unit is a gate with every register below it, or the lane's ungated
registers on one leaf net. A unit gate with fine gates below it is never
moved as a whole, because that would move its fine gates too. Each fine gate
is then a unit, and the unit gate's own registers are taken by the tree net
that feeds their leaf buffers, one unit for each such net (or one leaf net,
where a leaf also clocks something else). The SRAM capture registers below
such a gate are left out, so that no stage comes between them and their
SRAM's lead tap, and they stay where the tree step put them. The latest
unit without stages
sets the lane's aim, and each other unit gets up to two buffer stages
(``sg13g2_buf_1`` to ``sg13g2_buf_16``) ahead of its gate's clock pin, its
leaf buffers or its registers, chosen by query so that its midrange at the
slow corner lies nearest the aim. The routed ECO step builds them
(``lane<N>_<unit>_balance`` cells) after the SRAM lead trim, resizes them
once more on wires extracted again, reads the constraints again, since the
port budgets count from the mean register arrival that the stages move, and
repairs setup and then hold on extracted wires by sizing and buffering
alone. ``make check-clock`` reports every branch of each lane, the fine
gates' beside their unit's, with the tree step's estimate beside it.

13 Scan and test
================

13.1 Chains
-----------

Every flop is a scan flop. The chains are listed below.

=======  ========  ===================  ================================
Chains   Clock     Flops                Balance
=======  ========  ===================  ================================
0 to 15  core_clk  every core_clk flop  lengths within 10% of each other
16       ring_clk  every ring_clk flop  one chain
=======  ========  ===================  ================================

The flops are ``sg13g2_sdfrbp_1``, or ``sg13g2_sdfrbpq_1`` where the
inverted output is unused. Synthesis maps plain flops, which are swapped for
their scan twins after the floorplan and stitched by location after global
placement. No chain mixes the clocks, so no lockup latch is needed. A chain
enters each synchronizer at its first stage and leaves it from the second,
so no chain ends on a first stage, and each first stage drives only its
second stage.

With about 10,000 core flops (section 17) a core chain holds about 630 flops,
which takes 25 us to shift at 40 ns. The synthesized count replaces this
figure.

Release 2.1 has 16,336 flops on the chains, 1,003 or 1,004 on each core
chain and 281 on chain 16. Spare flops stay off the chains until a change
uses them. Release 2.2 puts twelve spare flops to use (section 7.6). Its
three core flops enter chain 9 as one segment in the order of the
synchronizer, first stage, second stage and edge flop, so that the first
stage drives only the second. Its nine ring flops enter chain 16. The
chains of release 2.2 are listed below.

=======  ==================  =======================
Chain    Release 2.2 flops   Change from release 2.1
=======  ==================  =======================
9        1,007               +3
16       290                 +9
others   1,003 or 1,004      none
=======  ==================  =======================

13.2 Test controls
------------------

The test controls are listed below.

=========  ========  ==============================  ==============================
Port       Function  Shift                           Capture
=========  ========  ==============================  ==============================
scan_en    0         1, every flop shifts and every  0
                     clock gate is open
test_mode  0         1                               1, every synchronized reset is
                                                     held released
=========  ========  ==============================  ==============================

``test_mode`` is ORed into the output of every reset synchronizer, so scan
data in the synchronizers never reach a reset pin. The tester also holds
``core_rst_n`` and ``ring_rst_n`` high. Capture runs at the tester clock, so
the functional mode, whose period is shorter, covers its timing within each
clock. Mode ``shift`` times the chains with ``scan_en`` and ``test_mode`` at
1, and its ports are given 25% of the 40 ns period (section 18).

Paths between ``core_clk`` and ``ring_clk`` are bounded for setup only
(section 12.2), and no mode checks their hold. A capture cycle must
therefore pulse exactly one of the two clocks, once, while the other is held
low. The capture pulse must come at least one shift period (40 ns) after the
last shift edge of either clock, and the first shift edge after it at least
one shift period later. Every path between the clocks then launches and
captures on edges of different clocks at least 40 ns apart, which the
functional bound of one core period covers, and no edge of the launching
clock falls near the capturing edge. A capture that pulses both clocks
together is not allowed, because no mode of the block times it.

13.3 SRAMs
----------

The SRAMs are not in the chains. Their BIST inputs are tied inactive, and
``A_DLY`` and ``B_DLY`` are tied to 1, as the SRAM datasheet asks. The
registers that drive their inputs and capture their outputs are scan flops.

14 Floorplan
============

14.1 Outline
------------

The core is a rectangle of 3:2 (width to height), 2,619.36 x 1,746.36 um
(5,457 sites of 0.48 um by 462 rows of 3.78 um), inside a margin of 30.24 um
that keeps its corner on the site, row and track grids. The die is therefore
2,679.84 x 1,806.84 um (4,842,070 um2). The core was derived from the first
full-size netlist, as section 17 shows, and is fixed at RTL freeze: the
floorplan settings hold these numbers, and the floorplan check fails when the
placed die or core differs from them. Signal routing uses Metal2 to
TopMetal1, and the block draws nothing on TopMetal2.

14.2 Macros
-----------

The macro sizes below are taken from the kit's LEF. Both have every signal
pin on one long edge, which is the bottom edge in orientation R0, and their
supply pins run upright on Metal4 across the whole macro. They block Metal1
to Metal4, so signals cross them on Metal5 and TopMetal1.

===============================  ===============  ==========  ==============  ======================
Macro                            Size (um)        Area (mm2)  Per lane        Role
===============================  ===============  ==========  ==============  ======================
RM_IHPSG13_2P_256x32_c2_bm_bist  702.83 x 136.97  0.0963      2 (D0, D1)      decimator partial sums
RM_IHPSG13_1P_256x64_c2_bm_bist  784.48 x 118.78  0.0932      3 (S0, S1, S2)  detector state
===============================  ===============  ==========  ==============  ======================

Lane 0 takes the south half of the core and lane 1 the north half, as its
mirror image about the horizontal centre line. Each lane has an edge row on
the die edge, with its pins facing inward, and a spine row at the centre, back
to back with the other lane's spine row, with its pins facing the lane's own
band. The rows are listed below, with the x positions that the rules give for
the 2,600 um core.

=======  =====  ==============================  ==============  ======  ======
Macro    Row    Rule for x                      x (um)          Lane 0  Lane 1
=======  =====  ==============================  ==============  ======  ======
D0 (2P)  edge   20 um from the west core edge   20 to 723       MX      R0
D1 (2P)  spine  as D0                           20 to 723       R0      MX
S1 (1P)  edge   115 um from the east core edge  1,700 to 2,485  MX      R0
S0 (1P)  edge   centred between D0 and S1       819 to 1,604    MX      R0
S2 (1P)  spine  centred over S0 and S1          1,260 to 2,044  R0      MX
=======  =====  ==============================  ==============  ======  ======

The decimator lies between D0 and D1 at the west, next to its lane's input
pins. The scheduler lies east of it, and the engine in the middle of its three
SRAMs. The spine is open east of S2, and the readout sits there between the
lanes, next to the stream pins. The gaps of about 97 um between the macros of
an edge row are equal.

14.3 Margins
------------

The margins are listed below.

===================  ========  ====================================================
Margin               Value     Reason
===================  ========  ====================================================
halo in y            20 um     room in front of each pin edge for the wires that
                               leave the SRAM pins
halo in x            10 um     the macro sides carry no pins
spine gap            10.08 um  the spine rows stand back to back, and the halos
                               cover the gap
channel mouth        30 um     soft blockage in front of each gap between macros of
                               a row, where the pin wires crowd
narrowest row piece  40 um     narrower pieces beside a macro are removed, since no
                               strap is sure to reach them
east gap             115 um    room east of S1 for the ring and test pins and the
                               readout's wires
===================  ========  ====================================================

No macro is rotated by 90 degrees.

14.4 Pins
---------

The pins are placed by edge, as listed below.

=================================  =====  ========================================
Ports                              Edge   Place
=================================  =====  ========================================
lane_valid, lane_bin, lane_sample  west   each lane's bits in its own band,
                                          between its D0 and D1
core_clk, core_rst_n               west   middle, in front of the spine gap
stream_*                           east   middle, within 250 um of the centre line
ring_*, ring_clk, ring_rst_n       north  east of lane 1's edge row
scan_*, test_mode, scan_en         south  east of lane 0's edge row
=================================  =====  ========================================

15 Power grid
=============

The power grid has the layers listed below. The SRAM supply pins (VDD!,
VDDARRAY! and VSS!) join VDD and VSS.

=========  ==========  =======  ===========  =======================================
Layer      Direction   Width    Pitch a net  Function
=========  ==========  =======  ===========  =======================================
Metal1     horizontal  0.44 um  one row      followpins on every row
Metal5     horizontal  2.0 um   30.24 um     over the rows, clear of the rails, and
                                             across the SRAMs' Metal4 supply pins
TopMetal1  vertical    5.0 um   75.6 um      straps joined to Metal1 and Metal5 by
                                             via stacks, and the block's supply pins
TopMetal2  -           -        -            none, the layer belongs to the chip
=========  ==========  =======  ===========  =======================================

The static IR drop is held to 3% of the supply on each rail, at the power of
the full-load workload. The drop is analysed with feed points where the chip's
TopMetal2 straps cross the block's TopMetal1 pins of the same net. The
integration notes state the strap pitch that this assumes. The drop of the
chip's grid down to those crossings comes on top of the block's.

The idle figure (no valid input, the ring running) must be at most 15% of the
full-load figure (two lanes busy, R = 16, every detector). Both are
standard-cell power from testbench activity on the routed netlist with
extracted parasitics. In the idle run the lane data toggles while
lane_valid is low, as the front end may drive it.

From release 2.3 the targets below hold, at 175 MHz and the typical corner.

===========================================  ================================================
Figure                                       Target
===========================================  ================================================
full-load power (sign-off power_mw,          at most 190 mW, 15% below release 2.2's
workload run, SRAMs included)                224.87 mW
idle standard-cell power                     at most 15% of full load, and at most 8.69 mW,
                                             5% above release 2.2's 8.28 mW
open duty of each fine gate                  within its bound in section 12.3, at full load
                                             and idle
===========================================  ================================================

Release 2.4 keeps the idle and duty targets and tightens the full-load
figure to at most 146 mW, within 2% of release 2.3's 143.20 mW, with the
standard-cell area at most 2,142,090 um2 (section 17).

The figures of release 2.1 are listed below. They come from the sign-off
power check on the routed layout B1 at 175 MHz and the typical corner
(1.2 V, 25 C), counted over the window that each run prints (run W7 and its
``make check-idle-power``), and the SRAM figures from the kit's typical SRAM
models.

=============  ==================  ===============  =========  =========
Run            Window (ns)         Standard cells   SRAMs      Total
=============  ==================  ===============  =========  =========
test=workload  102,629 to 383,484  180.26 mW        44.55 mW   224.81 mW
test=idle      9,007 to 228,787    8.22 mW          0.002 mW   8.22 mW
=============  ==================  ===============  =========  =========

Idle standard-cell power is therefore 4.6% of full load. The clock tree
(tree buffers, SRAM lead and lane balance stages, and the gates, with the
wires they drive) draws 54.71 mW of the full-load figure and 3.74 mW of the
idle one, of which the eight balance stages draw 0.15 mW in both runs.
Release 2.0 drew 224.66 mW at full load and 8.09 mW idle, and release 1.1
203.75 mW and 7.68 mW at 160 MHz.

16 Derived timing budgets
=========================

16.1 SRAM pins
--------------

The SRAM read data leave the macro 5.2 to 5.4 ns after its clock edge at the
slow corner. The values below are taken from the kit's Liberty at
slow_1p08V_125C and fast_1p32V_m55C, for a clock slew of 0.2 ns at the macro
pin and 10 fF on each read-data pin, with the full table range beside them.

===============================  ======  ===============  ================  ===============
Macro                            Pin     Slow rise (ns)   Slow range (ns)   Fast range (ns)
===============================  ======  ===============  ================  ===============
RM_IHPSG13_2P_256x32_c2_bm_bist  B_DOUT  5.35             5.15 to 5.57      1.87 to 2.03
RM_IHPSG13_1P_256x64_c2_bm_bist  A_DOUT  5.24             5.04 to 5.46      1.85 to 2.01
===============================  ======  ===============  ================  ===============

The capture register's setup is 0.30 ns (``sg13g2_sdfrbpq_1``, pin D, with
0.07 ns data slew and 0.2 ns clock slew). Each capture register is placed in
front of its read-data pin, just past the macro halo, after global
placement, so the read path has no wire to spare. The input pins of both
macros need the setup and hold below at the slow corner (table maxima).

=====================  ==========  =========  =======================
Pins                   Setup (ns)  Hold (ns)  Hold at fast (ns)
=====================  ==========  =========  =======================
MEN, WEN               0.97        0.91       0.48
REN                    0.65        0.94       0.49
ADDR                   below 0     1.38       0.64
DIN, BM                below 0     1.22       0.48
=====================  ==========  =========  =======================

16.2 SRAM clock lead
--------------------

On shared clock timing the 2P read needs ``5.35 x 1.05 + 0.30 + 0.19 =
6.11 ns`` and the 1P read ``5.24 x 1.05 + 0.30 + 0.19 = 6.00 ns``, which is
0.40 and 0.29 ns over the period. The SRAM's clock pins therefore lead its
capture registers (section 12.3). The lead is the earliest capture
register's clock latency less the latest SRAM clock pin's, and its window at
each corner is derived below.

* The lower bound at the slow corner is the 2P shortfall of 0.40 ns, plus
  0.03 ns of on-chip variation on the 0.6 ns of tree below the tap and
  about 0.02 ns for the wire into the capture register, which gives
  0.45 ns.
* The upper bound at the slow corner comes from the enables, which are
  captured at the SRAM's early clock. With a lead of 0.60 ns the MEN and WEN
  paths keep ``5.714 - 0.60 - 0.19 - 0.97 = 3.95 ns`` from registers beside
  the macro, which is ample, and address and data have more.
* At the fast corner the lead shrinks with the tree to about 0.2 ns. The
  read then needs only ``2.03 x 1.05 + 0.19`` plus setup, about 2.4 ns, so
  the lower bound is 0. Read-data hold into the capture register allows up
  to ``1.85 x 0.95 - 0.05``, about 1.7 ns, so the bound of 0.60 ns from the
  slow corner holds there too.

==========  ==============  ==============
Corner      Lead min (ns)   Lead max (ns)
==========  ==============  ==============
slow        0.45            0.60
fast        0               0.60
==========  ==============  ==============

The clock-tree step aims at 0.53 ns at the slow corner. ``make check-clock``
fails when the lead of any SRAM leaves its window in either mode, or when
the tap does not lie on every capture register's path. The lead helps hold
into the SRAM inputs by its own size, about 0.2 ns at the fast corner, so
address and data still need delay cells there (``1.38 - lead`` at the slow
corner, ``0.64 + 0.05 - lead`` at the fast corner).

16.3 Budgets
------------

The main budgets at the slow corner are listed below. A late delay carries the
1.05 derate.

===========================  ============================  ====================================  ===================================
Path                         Derivation                    Budget                                Plan
===========================  ============================  ====================================  ===================================
2P read to capture register  5.35 x 1.05 + 0.30 + 0.19     6.11 ns, 0.40 ns over the period      SRAM clock lead of 0.45 to 0.60 ns
1P read to capture register  5.24 x 1.05 + 0.30 + 0.19     6.00 ns, 0.29 ns over the period      the same lead
SRAM enables, setup          5.714 - lead - 0.19 - 0.97    about 3.95 ns at a 0.60 ns lead       from registers beside the macro
SRAM inputs, hold            up to 1.38 ns slow and        less the lead at that corner          delay cells at both corners
                             0.64 ns fast
decimator accumulate loop    one cycle: forward mux,       5.714 ns                              about 4.5 ns of logic available
                             20-bit add and saturate
engine recursion             four stages through the       4 x 5.714 ns                          about 4.6 ns of logic a stage
                             bypass, one cycle each
lane inputs                  5.714 - 2.8 - 0.19            2.72 ns                               registered at the west edge
stream outputs               5.714 - 3.1 - 0.19            2.42 ns                               register outputs
stream_tready                5.714 - 3.1 - 0.19            2.42 ns                               reaches only the holding
                                                                                                 registers
ring ports                   20 - 8 - 0.19                 11.81 ns                              registered in and out
shift-mode ports             40 - 10 - 0.19                29.81 ns                              -
clock-gate enable            5.714 - 0.19 - 0.25 (gate     5.27 ns less the tree below the gate  gates on the trunk's leaves
                             setup)
clock crossings              one core period, no clock     5.714 ns                              no hold check
                             latency
===========================  ============================  ====================================  ===================================

The first placement at 5.714 ns, before the lead was built, measured every
class of these paths (runs/speed175.rst, run M1). Only the SRAM reads
missed by more than could be repaired, and the decimator loop and the
engine stages closed without a change to the RTL. Sign-off on the routed
design replaces every figure here.

16.4 Repair and recovery margins
--------------------------------

Timing repair aims past zero at each stage of the layout flow, because
later stages take slack away, and from release 2.4 a recovery stage after
the clock tree's timing repair gives back area where the repairs left more
slack than that. It takes each cell up to three size steps down, one at a
time, and keeps a step only while the worst setup slack on the cell's pins
and on the outputs that drive it stays above 0.20 ns and the worst hold
slack above 0.05 ns, in every scene (both modes at the slow and the fast
corner), while its nets stay within the kit's slew, capacitance and fanout
limits, and while its output slew stays under 0.5 ns or under its slew
before. The floors are the margins of the repair that the stage follows,
on placement estimates. The stage leaves out registers, clock gates and
every cell on a clock net (tree buffers, lead and balance stages),
hold-repair cells, spare and tie cells, port buffers, cells held by
dont_touch, and the whole input cone of every SRAM, because the SRAM
inputs need up to 1.38 ns of hold at the slow corner and their delay cells
were sized for both corners (section 16.1).

Hold repair keeps 0.05 ns in hand at every end but the SRAM inputs, which
get 0.10 ns after the clock tree and 0.15 ns on global routes, because
routing and extraction take up to 0.07 ns of their hold at the fast corner.
During hold repair the SRAM clock pins carry that much more hold
uncertainty than the constraints give.

Setup repair after the lane balance keeps 0.05 ns in hand, and 0.15 ns on
the registers behind the core_clk inputs (lane_valid, lane_bin,
lane_sample and stream_tready). The port budgets count from the clock pin
of the register nearest the mean arrival, which is chosen when the
constraints are read. The sign-off command chooses it before any wire is
extracted and the routed stage on extracted wires, and on layout H1 the
two choices put stream_tready 0.046 ns apart. During that repair those
registers carry 0.1 ns more setup uncertainty than the constraints give,
about twice the gap.

The same recovery on the routed layout, after the balance, was tried with
setup floors of 0.07 and 0.25 ns, one size step, a slew ceiling and a
setup repair to 0.2 ns behind it (runs A4 to A7 in the area record). Each
time the flow's own timing kept at least +0.016 ns, and the sign-off
command's slack check failed by 0.017 to 0.244 ns on logic paths from the
configuration registers, because its extraction reads 6 to 11% more wire
capacitance on those nets and routing the resized cells' nets again moved
their paths. The flow therefore recovers area after the clock tree only.

17 Area budget
==============

The area budget is listed below. The macro areas are the LEF's. The cell
figures are estimates and were replaced by the first synthesized netlist,
from which the outline was derived.

===========  =============  ===============  =======================
Item         Count          Area each (um2)  Area (mm2)
===========  =============  ===============  =======================
2P SRAM      4              96,267           0.385
1P SRAM      6              93,181           0.559
scan flops   about 10,000   63.5 to 68.9     0.66 to 0.69
tie cells    about 11,000   7.26             0.08
other cells  about 100,000  about 10.5       1.0 to 1.1
cells        about 120,000  -                1.75 to 1.89
core at 63%  -              -                4.50 (2,600 x 1,735 um)
===========  =============  ===============  =======================

The first synthesis at full size (run S1 in runs/) gave 111,993 cells and
2.63 mm2 with the macros. With flops counted at their scan-flop size, a
starting utilization of 63% at 3:2, rounded to whole rows and sites, gives a
core of 2,619.36 x 1,746.36 um (4.57 mm2) at 62.9% utilization. That core is
fixed from RTL freeze on (section 14.1). The clock tree and timing repair add another 15 to 20% of cell
area after the outline is fixed. The LEF's macro areas (0.096 and
0.093 mm2) exceed the approximate figures of the statement of work (0.07 and
0.08 mm2), which is why the core is larger than the 4 mm2 stated there.

Release 2.0 keeps that core. Its first synthesis at 5.714 ns (run M1 in
runs/speed175.rst, commit 3f12f4c) gave 112,417 cells and 16,336 registers,
990 cells more than release 1.1 at 6.25 ns, and no product was added to the
engine (section 16.3). With the 3,984 spare cells of section 17.1 the
routed layout stands at 67% utilization after clock tree and repair (run
C17), inside the floorplan check's limits on the same outline.

Release 2.3 grew the synthesized netlist to 128,055 cells and
2,786,578 um2 with the macros, because every engine element register took
a load-enable multiplexer, and its floorplan stop on the starting
utilization was raised from 66% to 67%. Release 2.4 gives that area back
and keeps release 2.3's function, speed grade, footprint and fine gates.
Its standard-cell area (the sign-off figure ``cell_area_um2``) must be at
most release 2.2's 2,142,090 um2, against 2,331,136 um2 in release 2.3,
and its full-load power at most 146 mW, against release 2.3's 143.20 mW.
The engine elements lose their load enables (section 12.3), which brought
synthesis to 115,269 cells, 16,348 of them registers, and 2,667,861 um2
with the macros in release 2.4 (run A1). Release 2.5 synthesizes to
112,581 cells, 16,352 of them registers, and 2,640,932 um2 with the
macros (run S10). Release 2.2 had 112,417 cells at synthesis. The enables
alone are not expected to meet the goal, and a recovery stage of the
layout flow takes out the rest (design review, section 8). The
floorplan's utilization stop returns to 66%. Layout H2 starts at 62.9%
and ends at 2,115,605 um2 of standard cells after the clock tree, routing
and repair (run R7), against release 2.4's 2,133,225 um2 on layout A8.

17.1 Spare cells
----------------

The block carries groups of spare cells, so that a later change of function
can be made in the metal and via layers alone. The groups stand on a regular
grid over the standard-cell rows. Each holds one scan flop and nine gates,
whose inputs are tied and whose outputs are left open. The groups are placed
and locked after the power grid, before global placement, and are held
(dont_touch) through every repair. A cell is named after its group's place
on the grid, counted from the south-west corner, as
``spare_g<row>_<column>_<cell>`` (``spare_g07_12_nand4a``), and the group's
tie nets as ``spare_g<row>_<column>_low`` and ``_high``. The cells of a group
are listed below.

====================  =========  ============================================
Cell                  Per group  Stands in for
====================  =========  ============================================
``sg13g2_sdfrbpq_1``  1          a new register
``sg13g2_nand4_1``    2          NAND4, NAND3, and AND3 or AND4 with the
                                 inverter
``sg13g2_nand2_1``    1          NAND2, and AND2 with the inverter
``sg13g2_nor4_1``     1          NOR4, NOR3
``sg13g2_nor2_1``     1          NOR2
``sg13g2_a21o_1``     1          A21O, AND2 (B1 left low), OR2 (A2 left high)
``sg13g2_mux2_1``     1          MUX2, NOR2B (A1 left low)
``sg13g2_inv_1``      1          inverter
``sg13g2_buf_2``      1          buffer
``sg13g2_tielo``      1          holds the 17 inputs that wait low
``sg13g2_tiehi``      1          holds the 12 inputs that wait high
====================  =========  ============================================

Every input waits at its non-controlling value: the NAND inputs and A21O's
A1 and A2 high, all others low. A change therefore takes only the inputs it
needs, and a NAND4 with one input left on its tie is a NAND3. The flop waits
with its reset asserted and its clock, data, scan data and scan enable low.

The mix follows ECO 1 of release 1.1 (run record "ECO 1: overload status on
the release 1.0 layout", section 1), which needed
29 gates and 8 flops: NAND4 8, A21O 5, NOR2 3, NOR2B 3, NAND3 2, NOR3 2,
NOR4 2, AND2 2, AND3 1 and AND4 1. Wide NANDs are the largest share (10 of
29), so a group holds two NAND4. A change of two flops and about seven gates
draws on two groups, which hold four NAND4, two each of NAND2, NOR4, NOR2,
A21O, MUX2, inverter and buffer, and the two flops.

The gates and the flop are drive 1, as every cell of ECO 1 was. They are the
smallest and leak least, and load the nets that a change taps least. The new
paths of ECO 1 kept at least 1.18 ns of setup slack with drive-1 gates.
Drive-2 flops are barred in the block (section 13.1). The buffer alone is
drive 2, so that it can carry a signal of a change to a group some 200 um
away.

The grid has columns 113.4 um apart, three spaces of the TopMetal1 straps
(37.8 um), so that every group stands in the same gap between two straps,
clear of the via stacks down to the rails. Its rows are 83.16 um (22 cell
rows) apart. Each group thus serves 9,430 um2, a square of 97.1 um. A grid
site is skipped where the group would come within 10 um of a macro halo, or
lie in a channel between the macros of a row, in a channel mouth or under a
strap. The area east of S1, which the ring and test pins enter, lies inside
that margin and holds no group.

The pitch is set by the reach of two groups, one for each flop of a change
of that size. The reach over the standard-cell rows is listed below for the
block's grid and for square lattices of 100 um and 145 um over the same rows,
from ``make spare-report`` on the placed layout of commit 3f12f4c with the
spare-cell step added, ahead of its commit. The spares stand in the same
places at ddefe84, whose routed layout ``make check-spare-cells`` compares
with the committed map. The reach is measured from
points 5 um apart along the rows, as Manhattan distance to the group
centres.

===============  ======  =======================  =======================
Grid             Groups  One group within 100 um  Two groups within 100 um
===============  ======  =======================  =======================
145 um lattice   166     80.8% of the rows        12.7% of the rows
100 um lattice   344     99.1%                    89.8%
block's grid     332     95.6%                    83.7%
===============  ======  =======================  =======================

A 145 um lattice, which would halve the spares to about 1.8% of the cells,
leaves a second group within 100 um of only an eighth of the rows, so the
pitch is about 100 um. The block's grid reaches a few points less than the
100 um lattice, because the macro margin keeps groups out of the rows next to
the macros.

The same run measured the places of ECO 1 in release 1.1's routed layout,
its 37 cells joined into 13 places of cells within 100 um of each other.
Every place but one has a second group within 100 um of its centre (the
farthest at 106.4 um), and the gates of every place are found within
106.4 um. The place of the overload flags and their synchronizers needs six
flops, which the six nearest groups supply within 157.6 um.

The same run gave 332 groups of 12 cells, 3,984 cells with 56,624 um2 of
area: 664 NAND4 and 332 of each other cell. The spares are 3.5% of the
112,417 synthesized cells and 1.2% of the core area. Detailed placement
reached 66.2% utilization with them, against 64.9% without them at the same
commit.

The spare flops have no clock, so they are on no scan chain. The scan swap,
the stitching and the chain checks pass over every cell whose name begins
with ``spare_g``, and the chain lengths of section 13.1 count no spare flop.
No spare output reaches a port, a macro or a register, so no spare cell lies
in the cone of any compared point, and the equivalence of the routed netlist
with the RTL is not affected by them. On the routed layout of the same build
the proof of the routed netlist against the RTL (``make
equivalence-final``) ended equivalent over 3,023 compare points, none of
them in a spare cell. The sign-off checks equiv, structure and constrained
passed with the spares in place, and found no unlisted constant output or
unread input and no register without a clock. The scan-shift check passed
17 chains of 16,336 flops, with the 332 spare flops counted apart.

Release 2.4 halves the density toward the 2% of the plan, because the
goal on cell area leaves no room for 3.5%. The columns stand four strap
spaces apart (151.2 um) and the rows 28 cell rows apart (105.84 um), which
gives 198 groups of the same twelve cells, 2,376 cells with 33,770 um2 of
area, 2.1% of the 112,581 synthesized cells. The groups' content is
unchanged. The largest change so far, release 2.2's status clear (run
record "Release 2.2: clearable core status bits in metal alone",
section 1), took 54 cells from 18 of the 332 groups: 12 flops from 12
groups, never more than 9 cells of one group, and 1.4% of the spare cells.
Measured on the placed layout of release 2.4, each of those 18 groups'
places has a group of the new grid within 128.7 um and a second within
184.8 um. The reach over the rows falls from 95.6% to 82.3% for one group
within 100 um and from 83.7% to 28.3% for two, so a change of that size
draws on groups up to about 190 um away, and its new paths get that much
more wire.

18 Port drive and load
======================

Every input, the clock ports included, is driven by an ``sg13g2_buf_4`` in
both modes, and every output drives 20 fF. In mode ``func`` the budgets of
section 16.3 apply. In mode ``shift`` every data port, ``scan_in`` and
``scan_out`` included, is given 25% of the 40 ns period (10 ns) outside the
block. In mode ``func`` the scan ports are static, and their paths are only
limited to one core period, without a hold check. ``scan_en`` and
``test_mode`` are held by case analysis in both modes. The reset inputs reach
only reset synchronizers, within one period of the mode's fastest clock.

19 Reset lengths
================

Assertion is asynchronous at every flop, so a reset needs no clock edge to
take effect. The release takes two rising edges through the reset
synchronizer. The minimum length of section 9 must cover three items, with the
domain's clock running. The pulse must exceed the minimum pulse width of the
synchronizer's reset pins (slow Liberty). The assertion must cross the
synchronizer and the reset tree to every flop, which is budgeted until the
placed tree is measured. The clock-gate latches, which have no reset, must
take the low enable in a low phase of the clock. The items are listed below.

=======================  ==================  ================
Item                     core_rst_n          ring_rst_n
=======================  ==================  ================
reset pin pulse width    0.2 ns              0.2 ns
assertion to every flop  3 ns                3 ns
clock-gate latches       5.714 ns            none
sum                      8.9 ns              3.2 ns
specified minimum        25 ns (4.4 cycles)  80 ns (4 cycles)
=======================  ==================  ================

The specified minimums leave more than twice the sum, so they hold when the
reset tree comes out slower than budgeted. A ring reset also reaches the core
half of the handshake through a ``core_clk`` reset synchronizer, so
``core_clk`` must run too. After release the domain's logic takes its first
transfer at the third rising edge of its clock, or at the fourth when the
release falls within the synchronizer's recovery window. The ring node acts
on the first packet whose header arrives after that edge. The testbench
applies each reset at exactly its minimum length.
