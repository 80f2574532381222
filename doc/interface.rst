Purlin-LBT interface
====================

Purlin-LBT takes six sub-bands of eight-port samples from the channelizer,
accumulates one 8x8 spatial covariance per sub-band over each observation
window, projects it onto 128 beams, compares the beam energies with per-beam
thresholds, and sends one result packet per beam to the beam scheduler. The
scheduler asks for channel occupancy times (COTs) on beam pairs over a request
link. Configuration and codebook loads arrive on a register ring that passes
through the top and every partition.

This document gives what is seen at the ports and in the registers of both
levels, ``lbt_top`` and ``lbt_subband``. All numbers that the testbench and the
reference model need are stated here once.

Clocks and resets
-----------------

========== ========== ================================= ===========================
port       period     relation                          logic
========== ========== ================================= ===========================
core_clk   740.7 ps   master                            sensing, registers, stream
ring_clk   5.0 ns     asynchronous to core_clk          ring stages, packet decode
========== ========== ================================= ===========================

Both clocks run at the periods in the table, and the reset timings below rest
on them. In scan shift both clock ports are driven at 100 MHz under the same clock names,
with ``scan_en`` and ``test_mode`` at 1. In functional mode both are 0.

``core_rst_n`` and ``ring_rst_n`` are asynchronous and active low at the pins of
``lbt_top``. Each is synchronized in its own domain by two flip-flops and then
travels through two more registers to every partition, where it arrives on a
port of the same name as a synchronous, active-low reset. Both clocks must run
while either reset is asserted.

====================== ============================== ==============================
reset                  minimum assertion at the pins  clocks running
====================== ============================== ==============================
core_rst_n             136 core_clk cycles (100 ns)   both
ring_rst_n             16 ring_clk cycles (80 ns)     both
====================== ============================== ==============================

Core reset
~~~~~~~~~~

``core_rst_n`` is the reset of the core logic and of ``res_*`` and ``cot_*``,
and the beam scheduler's side of both links must be reset with it. A core
reset is announced before it is applied. The table counts rising ``core_clk``
edges from the change of ``core_rst_n`` at the pins, edge 1 being the first
after the change, and cycle k is the cycle that edge k ends.

====================================================== ==========
event                                                  edge
====================================================== ==========
fall: reset announced, ``res_tvalid`` 0 after it       6
fall: ``cot_ready`` 0 after it                         7
fall: core logic reset (applied)                       38
rise: core leaves reset                                6
rise: ``cot_ready`` can be 1 after it                  7
====================================================== ==========

From the announcement until the core leaves reset no beat moves on the result
stream and no request on the COT link. The last beat can move on edge 6 of the
fall and the last request on edge 7. A packet under way at the announcement
is abandoned without ``res_tlast``, and the first packet after the reset starts
with its first beat. The core logic itself runs on for 32 cycles after the
announcement (23.7 ns), so a codebook write that waits for its bank still
lands if the bank becomes free in that time. The 32 cycles cover the two-flop
crossing of the announcement into the ring domain and one ring cycle with
margin. From 16 ns after
``core_rst_n`` falls at the pins every node refuses each request for its core,
so a request can never be accepted while the logic behind it is in reset. A
node accepts requests for its core again from the third ``ring_clk`` edge after
edge 6 of the rise, which is within 20 ns of the rise. A slot strobe at the
pins counts from cycle 6 of the rise.

While the core reset is applied:

- every core register takes its reset value (see the register tables), the
  snapshot buffers are emptied, a running scan stops and the result FIFO is
  cleared;
- the codebook SRAMs keep their contents, but a codebook write that was
  accepted and is still waiting for its bank is dropped;
- the ring stages go on forwarding packets, and the ring node of that level
  marks each request for its core as refused.

A write that was accepted before the node refuses may be lost, but a request
accepted before a core reset is never carried out after ``core_rst_n`` rises.
The host reloads thresholds and configuration after a core reset in any case,
because they return to their reset values.

Ring reset
~~~~~~~~~~

While the ring reset is asserted the ring stages forward nothing and packets
in flight are lost. ``ring_out_valid`` is 0 after edge 6 of the fall of
``ring_rst_n`` at the pins (edge 2 of its fall at a partition's port), with
rising ``ring_clk`` edges counted as in the Core reset table. A request held
for the core is cleared only after the ring reset has been asserted for four ring
cycles, by which time the core side has seen the reset and ignores the
handshake. Sensing, scans, the result stream and the COT link carry on with the
configuration and codebook they have. No register and no codebook word changes
because of a ring reset. A request that was accepted but not yet carried out
when the ring reset began may still be carried out, or may be dropped, as the
table of resolved collisions says.

The ring takes packets again from the 16th ``ring_clk`` cycle after
``ring_rst_n`` rises at the pins. The reset passes the top's synchronizer and
two registers to the partitions, and a node accepts requests from the third
``ring_clk`` cycle after ``ring_rst_n`` rises at the partition's port. A packet
that starts before the 16th cycle may be lost, wholly or leaving its data words
at ``ring_out_*`` without a header, or refused. One that starts in the 16th
cycle or later is handled as usual.

Handshake between the domains
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

Each ring node passes one request at a time to its core by a toggle handshake.
The ring side holds the request (operation, address, data) stable and toggles
``req``. The core side sees the toggle through two flip-flops, carries out the
request, holds the read data stable and toggles ``ack``, which returns through
two flip-flops. A reset of either domain returns both toggles to 0 before it
ends, in the order given above, so that neither side ever sees a reset as a
request or as a completion. Besides the toggles and the held data, only the
reset states cross: the core reset's announcement and application into the
ring domain, and the ring reset into the core domain.

Top-level ports
---------------

=================== ====== ======= ======================================================
port                dir    width   meaning
=================== ====== ======= ======================================================
core_clk            in     1       core clock
core_rst_n          in     1       core reset, asynchronous, active low
ring_clk            in     1       ring clock
ring_rst_n          in     1       ring reset, asynchronous, active low
chz_data            in     768     samples, sub-band s in bits 128s+127:128s
chz_valid           in     6       a vector of sub-band s is on chz_data in this cycle
chz_slot            in     1       slot strobe, one cycle at the start of each slot
res_tdata           out    128     result stream data
res_tvalid          out    1       result stream valid
res_tlast           out    1       last beat of a packet
res_tuser           out    2       packet kind (see the result stream)
res_tready          in     1       result stream ready
cot_data            in     32      COT request
cot_valid           in     1       COT request valid
cot_ready           out    1       COT request ready
ring_in_data        in     32      ring word in
ring_in_valid       in     1       ring word in is valid
ring_in_sop         in     1       ring word in is a header
ring_out_data       out    32      ring word out
ring_out_valid      out    1       ring word out is valid
ring_out_sop        out    1       ring word out is a header
scan_en             in     1       scan shift enable
test_mode           in     1       test mode, clock gates open
scan_in             in     64      scan chain inputs
scan_out            out    64      scan chain outputs
=================== ====== ======= ======================================================

Every channelizer, stream and COT port is synchronous to ``core_clk`` and every
ring port to ``ring_clk``. The scan ports are declared in the RTL, with the
outputs driven low, and are stitched in the layout.

Partition ports
---------------

``lbt_subband`` is placed six times, as ``u_sb0`` to ``u_sb5``. Every copy is
identical and takes no strap.

=================== ====== ======= ======================================================
port                dir    width   meaning
=================== ====== ======= ======================================================
core_clk            in     1       core clock
core_rst_n          in     1       core reset, synchronous to core_clk, active low
ring_clk            in     1       ring clock
ring_rst_n          in     1       ring reset, synchronous to ring_clk, active low
smp_data            in     128     sample vector
smp_valid           in     1       smp_data holds a vector
ctl_acc             in     1       observation window open
ctl_snap            in     1       one cycle: convert the accumulators into buffer ctl_buf
ctl_scan            in     1       one cycle: scan buffer ctl_buf
ctl_buf             in     1       snapshot buffer that ctl_snap or ctl_scan names
ctl_hold            in     1       stop issuing codebook reads
eng_valid           out    1       one cycle per beam: eng_beam, eng_mant, eng_exp valid
eng_beam            out    7       beam number
eng_mant            out    34      beam energy mantissa, signed
eng_exp             out    4       snapshot exponent
ring_in_data        in     32      ring word in
ring_in_valid       in     1       ring word in is valid
ring_in_sop         in     1       ring word in is a header
ring_out_data       out    32      ring word out
ring_out_valid      out    1       ring word out is valid
ring_out_sop        out    1       ring word out is a header
scan_en             in     1       scan shift enable
test_mode           in     1       test mode
scan_in             in     8       scan chains 0 to 6 on core_clk, 7 on ring_clk
scan_out            out    8       scan chain outputs
=================== ====== ======= ======================================================

Every input is registered at the partition edge and every output leaves from a
register. The six partitions receive the same ``ctl_*`` values in the same cycle
and run in lockstep, so their ``eng_valid`` pulses coincide.

The partition's beam energy is exactly ``eng_mant * 2**eng_exp``.

The top drives the control ports in this order, and a partition used on its own
must be driven the same way:

- A vector counts when ``smp_valid`` and ``ctl_acc`` are 1 in the same cycle at
  the ports. The accumulators start afresh in the cycle in which ``ctl_acc``
  rises.
- ``ctl_snap`` may come from the first cycle with ``ctl_acc`` at 0, and it
  names a buffer that is not under scan. ``ctl_acc`` rises again no earlier
  than 33 cycles after ``ctl_snap``.
- ``ctl_scan`` of that buffer comes at least 24 cycles after its ``ctl_snap``,
  and only after the last ``eng_valid`` of the previous scan.
- ``eng_valid`` is 0 from the seventh cycle after ``ctl_hold`` is 1 at the port
  until ``ctl_hold`` falls, and no beam is lost.

A scan of a buffer that a core reset emptied, and any other sequence, is not
allowed.

Sensing
-------

Samples
~~~~~~~

Each vector holds eight ports of 8-bit two's-complement I and Q. Port p's I is
in bits 16p+7:16p and its Q in bits 16p+15:16p+8 of the sub-band's 128 bits.
A sub-band delivers at most one vector every four core cycles.

Observation window
~~~~~~~~~~~~~~~~~~

When ``CTRL.run`` is 1, a slot strobe opens a window, and the slot counter
``SLOT`` increments. Let the strobe be at the pins in cycle s. The window holds
the vectors that are at the pins in cycles s+1 to s+W, where W is the larger of
``WINDOW`` and 32. A strobe in cycles s+1 to s+W+32 is ignored and does not
count. The default W of 5,400 cycles is 4 µs, or 1,350 vectors at
one vector every four cycles. Clearing ``CTRL.run`` stops new windows. A window
that is open closes and is handled as usual.

Covariance
~~~~~~~~~~

The 64 real terms of a vector x (x_p = I_p + jQ_p) are numbered as follows.

=========== ========================================== ==========================
terms       value                                      order
=========== ========================================== ==========================
0 to 7      I_p*I_p + Q_p*Q_p                          p = 0 to 7
8 to 35     I_p*I_q + Q_p*Q_q (real part of x_p x_q*)  (p, q) = (0,1), (0,2) ... (0,7), (1,2) ... (6,7)
36 to 63    Q_p*I_q - I_p*Q_q (imaginary part)         the same pair order
=========== ========================================== ==========================

Each term of one vector fits 17 bits. The partition adds the terms of every
vector that it takes into 64 signed 28-bit accumulators, which are cleared when
the window opens.

The covariance array has ``COV_LANES`` lanes (32, 16 or 8) and takes a vector
only if at least 128/``COV_LANES`` cycles have passed since the last vector it
took in this window. With 32 lanes and vectors every four cycles it takes every
vector; with 16 lanes every second, with 8 every fourth, starting with the
first vector of the window. A window holds at most 2,048 vectors, so the
accumulators cannot overflow.

Snapshot
~~~~~~~~

When the window closes, the 64 accumulators v_t are converted into block
floating point: one exponent e and 64 mantissas m_t = floor(v_t / 2**e). The
exponent e is the smallest value from 0 to 12 for which every m_t lies in
-32,768 to 32,767. The partition has two snapshot buffers, A (0) and B (1).

Projection
~~~~~~~~~~

A codebook entry holds 64 signed 12-bit weights w_t, one per term, with the
factor of two of the off-diagonal terms already folded in. The energy of beam b
is the signed 34-bit value

  eng_mant = sum over t of m_t * w_t(b)

and the partition sends it with e and the beam number. A scan reads the 128
entries in beam order, one 96-bit codebook word per cycle, and takes 1,024
cycles without holds. Word k of an entry (k = 0 to 7) holds the weights of terms
8k to 8k+7, term 8k+l in bits 12l+11:12l. The memory map is in the memory map
document.

Energy gather and decisions
~~~~~~~~~~~~~~~~~~~~~~~~~~~

For each beam the top forms the six sub-band energies
E_s = eng_mant_s * 2**eng_exp_s as 46-bit signed values, and the wideband
energy W = E_0 + ... + E_5 as a 49-bit signed value. With the beam's
thresholds T_sb and T_wb (32-bit unsigned registers), the seven decisions are

- sub-band s busy if E_s > T_sb * 2**14;
- wideband busy if W > T_wb * 2**17.

A negative energy, which rounded weights can give, is therefore never busy. A
beam is busy in a slot when any of its seven decisions is busy.

Snapshot buffers, pause and skipped slots
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

When a window closes the top does one of three things:

1. if ``CTRL.pause`` is 1, it drops the window and reports the slot as skipped
   with reason 2;
2. otherwise, if a snapshot buffer is free, the partitions convert the window
   into it;
3. otherwise it drops the window and reports the slot as skipped with
   reason 1, and the ``SKIPS.overrun`` count increments.

Skipped-slot reports wait in a queue of four for the result stream. A window
that closes while four reports are already waiting (the stream held back for
several slots) is still dropped and counted in ``SKIPS``, but sends no report.
A buffer dropped under pause waits until the queue has room, and while it
waits it counts as full (``STATUS`` bit 2). If pause is cleared while it still
waits, it is kept and scanned as a full buffer.

A full buffer is scanned when the projection engine is idle and ``CTRL.pause``
is 0, the older of two full buffers first. The scan starts within two cycles of
the engine becoming idle, which is when the energies of the previous scan's last
beam reach the top. A window that finds the engine idle, with ``res_tready`` at
1, has beat 0 of its first beam packet in cycle s+W+47. A buffer is free again when the
energies of its last beam have reached the top.

Setting ``CTRL.pause`` stops new scans at once. A scan that is running
completes and its results are sent. A buffer that is full but not yet scanned,
and a conversion in progress, are dropped, and each of their slots is reported
as skipped with reason 2. ``STATUS.paused`` reads 1 when pause is set, no scan
is running and no buffer is full or being converted. From then on no scan reads
the codebook until pause is cleared. The first scan after pause clears uses the
first window that closes after that, unless a buffer still waited for room in
the queue when pause was cleared.

Codebook writes against the scan
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The codebook is four single-port banks. A codebook write is carried out in the
first cycle in which the scan is not reading that bank. Reads always win and a
scan never waits for a write. While a scan is in progress the bank under scan
changes every 256 words, so a write waits at most 256 cycles plus any
``ctl_hold`` time.

A beam whose entry is rewritten while a scan reads it gets, for each word,
either the old or the new value, with no flag. To change entries safely the
host sets ``CTRL.pause``, waits until ``STATUS.paused`` reads 1, writes the
entries and clears pause. Writes to entries that no running scan reads may be
made at any time.

Result stream
-------------

``res_*`` is an AXI4-Stream master, reset by ``core_rst_n``. A beat moves when
``res_tvalid`` and ``res_tready`` are both 1. Once ``res_tvalid`` is 1 it stays 1
and the beat stays unchanged until it moves. ``res_tlast`` marks the last beat of
every packet. A core reset is the one exception: ``res_tvalid`` falls at its
announcement and the packet under way is abandoned (see Core reset).

========== ============== =================================================
res_tuser  packet         beats
========== ============== =================================================
0          beam result    3
1          COT reply      1
2          skipped slot   1
========== ============== =================================================

Beam result, beat 0:

============= =========================================================
bits          field
============= =========================================================
6:0           beam number
23:8          slot number (``SLOT`` after the strobe's increment, so the first
              window after reset is slot 1)
29:24         sub-band decisions, bit 24+s for sub-band s
30            wideband decision
55:32         exponents, sub-band s in bits 32+4s+3:32+4s
112:64        wideband energy W, signed
other         0
============= =========================================================

Beam result, beats 1 and 2: beat 1 holds the mantissas of sub-bands 0, 1 and 2,
beat 2 those of sub-bands 3, 4 and 5, the first in bits 33:0, the second in
67:34 and the third in 101:68. Bits 127:102 are 0.

Skipped slot: bits 23:8 hold the slot number, bits 1:0 the reason (1: both
buffers taken, 2: paused), and the other bits are 0.

COT reply: see the COT link.

Beam packets of one slot leave in beam order, 0 to 127. COT replies and skipped
slot packets go only between packets, never inside a beam packet. When the
stream is held back, the scans pause through ``ctl_hold`` and no result is
dropped; only whole windows are dropped, as described above. With ``res_tready``
at 1, a COT reply leaves within 16 cycles of its request, and a skipped-slot
report within 16 cycles of the event that skips its slot (the window's close, or
the pause that drops its buffer).

COT link and backoff
--------------------

Each beam has an 8-bit backoff counter and a busy flag. When a beam packet
enters the result FIFO, its beam's flag takes the beam's busy decision, and the
counter decrements if the beam is not busy and the counter is above 0. A busy
beam's counter holds.

A COT request moves on ``cot_*`` when ``cot_valid`` and ``cot_ready`` are both
1. ``cot_ready`` is 1 when no request is waiting and no core reset is announced
or applied. The link is reset by ``core_rst_n`` (see Core reset).

============= =========================================================
bits          field
============= =========================================================
31:28         operation: 1 add a pair, 2 release a COT
27:25         COT index c, 0 to 7
24:23         pair slot p, 0 to 3 (add only)
22:16         beam A
14:8          beam B
7:0           tag, returned in the reply
other         ignored
============= =========================================================

A request is evaluated in the cycle its reply enters the result FIFO, which is
between two packets. It therefore sees exactly the counter updates of the beam
packets ahead of its reply in the stream, and none after it.

- Add: granted when pair slot (c, p) is empty, both beams' counters are 0 and
  neither beam's flag is busy. The pair is stored and both counters reload
  from ``BACKOFF``. Otherwise it is refused, with reason 2 if the slot is taken,
  else reason 1.
- Release: empties the four pair slots of COT c. Always granted.
- Any other operation is refused with reason 3.

The COT reply beat holds the request word in bits 31:0, the grant in bit 32, the
reason in bits 34:33 (0 when granted), the counters of beams A and B as seen
before the request's own reload in bits 47:40 and 55:48, and their busy flags in
bits 56 and 57. The other bits are
0.

After a core reset every counter holds the reset value of ``BACKOFF`` (3), every
flag is busy, and the table is empty.

Register ring
-------------

The ring is a chain of seven nodes: the top's own node (hop 0), then ``u_sb0``
to ``u_sb5`` (hops 1 to 6). A packet enters at ``ring_in_*``, passes every node
with one ring cycle in each, and leaves at ``ring_out_*``, where the host reads
the outcome from its header. Each packet is a header word, marked by ``sop``,
and its data words on the following cycles. The host sends a packet's words in
consecutive cycles.

Header:

============= =========================================================
bits          field
============= =========================================================
31:28         operation: 1 register write, 2 register read, 3 codebook write
27:25         hop: nodes still to pass before the target
24            taken: set by the target
23:22         outcome: 0 none, 1 accepted, 2 refused, 3 error
21:16         reserved, passed unchanged
15:0          register address, or the codebook address 8b+k
============= =========================================================

============== ============ ===================================================
operation      data words   meaning
============== ============ ===================================================
register write 1            the value
register read  1            replaced by the value when accepted
codebook write 3            codebook word bits 31:0, 63:32, 95:64
============== ============ ===================================================

A node whose header shows taken = 0 and hop = 0 is the target. It sets taken
and an outcome. A node that is not the target and sees taken = 0 decrements the
hop. A packet that leaves the ring with taken = 0 addressed no node.

Outcomes at the target:

- error: an operation other than 1 to 3, an address that the node does not
  serve, a write to a read-only register, or a codebook write to the top's node;
- refused: the node's request buffer is busy, or the core is in reset or
  announcing one. The host sends the packet again;
- accepted: the node has taken the request. A write is carried out by the core
  some cycles later and cannot then fail.

Error takes precedence over refused.

A register read takes two passes. The first finds no result and is refused,
and the node fetches the register from the core if its request buffer is free.
A later read of the same address finds the result, is accepted, carries the
value in its data word and uses the result up. The value is the register's at
the time of the fetch. A node holds one read result. The next completed fetch
replaces it, a write leaves it, and a ring or core reset clears it.

Requests from one node reach the core in the order in which they were accepted.
Requests to different nodes are independent.

A node holds one request and keeps no order among refused ones. A host with
two requests in flight to one node can therefore find the same one refused on
every pass, while the other is accepted again and again. For bulk loads the
host keeps one request in flight per node.

Registers of the top (hop 0)
~~~~~~~~~~~~~~~~~~~~~~~~~~~~

============= ========= ====== =============== =======================================
address       name      access reset           fields
============= ========= ====== =============== =======================================
0x0000        CTRL      RW     0x00000001      0: run, 1: pause
0x0001        STATUS    RO     --              0: paused, 1: scan running,
                                               2: buffer full or converting, 3: window open
0x0002        WINDOW    RW     5400            12:0 window length in core cycles
0x0003        SLOT      RO     0               15:0 slot number
0x0004        SKIPS     RO     0               15:0 slots skipped with reason 1,
                                               31:16 slots skipped with reason 2,
                                               reported or not
0x0005        BACKOFF   RW     3               7:0 counter load value
0x0100 + b    THR_SB    RW     0xFFFFFFFF      sub-band threshold of beam b
0x0200 + b    THR_WB    RW     0xFFFFFFFF      wideband threshold of beam b
0x0300 + b    BEAM_ST   RO     0x00000103      7:0 backoff counter, 8: busy flag
0x0400 + 4c+p COT_PAIR  RO     0               31: valid, 14:8 beam A, 6:0 beam B
============= ========= ====== =============== =======================================

Unused bits read 0 and are ignored on writes. Both counts saturate at 65,535.
An empty pair slot reads 0 in ``COT_PAIR``.
A register write takes effect in the core cycle in which it is carried out. A
threshold written while a scan is running applies to the beams compared after
that cycle, so a slot's decisions may use old and new values; the order of a
threshold write against the compare of a running scan is free. A ``WINDOW``
write applies from the next window, and a ``BACKOFF`` write from the next
reload.

Registers of a partition (hops 1 to 6)
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

============= ========= ====== =============== =======================================
address       name      access reset           fields
============= ========= ====== =============== =======================================
0x0000        INFO      RO     --              5:0 COV_LANES
0x0001        CB_COUNT  RO     0               15:0 codebook words written, wrapping
0x0000-0x03FF codebook  WO     kept            codebook write only, address 8b+k
============= ========= ====== =============== =======================================

Resolved collisions
-------------------

Where two requests meet on one resource the outcome is as follows.

================================================ =====================================================
meeting                                          outcome
================================================ =====================================================
codebook write and scan on one bank              the scan reads, the write waits for the bank
write to an entry that a running scan reads      per word old or new; use pause and STATUS.paused
threshold or WINDOW write and the compare        takes effect in its cycle; order against a scan free
COT request and the same beam's slot decision    order of the reply and the beam packet in the stream
two COT adds for one pair slot                   the first in the stream is granted, the second refused
packets in flight at a ring reset                lost, no outcome
request accepted before a core or ring reset     may be dropped; the host reloads after a reset
request while a core reset is announced          refused
back-pressure when a window closes               both buffers taken: the new window is dropped, skip 1
pause set with a full buffer                     buffer dropped, skip 2; running scan completes
pause cleared while a dropped buffer waits       buffer kept and scanned, older of two first
WINDOW write in the cycle of a strobe            order free
BACKOFF write in the cycle of a reload           order free
================================================ =====================================================
