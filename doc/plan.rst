Purlin-LBT block plan
=====================

Purlin-LBT is the listen-before-talk sensor of the 60 GHz NR-U radio unit. For
each of six sub-bands we accumulate the 8x8 spatial covariance of the eight
digital ports over a 4 µs observation window, project it onto 128 beams, and
compare the beam energies, per sub-band and summed over the carrier, with
per-beam thresholds. The decisions go to the beam scheduler, which asks for
channel occupancy times (COTs) on beam pairs. The design is hardened on ASAP7
with a 1.35 GHz core clock at the slow corner (SS, 0.63 V, 100 C).

What is seen at the ports and registers is specified in the interface
document. This plan gives the levels, units, memories, clocks, floorplan and the
budgets that the implementation rests on.

Levels
------

There are two levels. ``lbt_subband`` is a hardened partition, placed six times
as ``u_sb0`` to ``u_sb5``, one per sub-band. ``lbt_top`` holds the six
partitions and its own logic in the regions around them.

=============== =================== ======================================================
level           unit                job
=============== =================== ======================================================
lbt_subband     sample register     registers the 128-bit vector at the west edge
                covariance array    ``COV_LANES`` multiply-accumulate lanes, 64 accumulators of 28 bits
                snapshot            block floating point into two buffers of 64 x 16-bit mantissas and an exponent
                projection engine   8 lanes, 8 codebook words per beam, adder tree, energy register
                codebook            four banks (fakeram_256x64 beside fakeram7_256x32), clock gate per bank
                ring node           ring stage, decode, request buffer, handshake into the core domain
lbt_top         sample pipeline     775 input registers in the west strip
                slot controller     window timing, snapshot and scan control, hold, pause, skip counts
                energy gather       six energies to one fixed-point scale, wideband sum
                threshold compare   128 beams x 2 thresholds
                COT bookkeeping     128 backoff counters, 8 COTs x 4 beam pairs, request link
                result stream       FIFO and AXI4-Stream master
                ring head           hop 0 node, the top's registers, reset synchronizers
=============== =================== ======================================================

The covariance lanes set the partition's size. The plan is 32 lanes, and 8 or
16 are accepted; with fewer lanes the array takes every second or fourth
vector.

Arithmetic
----------

The numbers below follow from 8-bit signed I and Q samples.

- A vector's term is the sum of two 8x8 products, at most 2 x 2^14 in
  magnitude, so it fits 17 signed bits.
- A window is at most 8,191 cycles, so at most 2,048 vectors. 2,048 x 2^15 is
  2^26, so the 28-bit signed accumulators keep a bit of margin.
- The exponent shifts a 28-bit value into a 16-bit mantissa, so it runs from 0
  to 12.
- A lane product is 16 x 12 bits, 28 bits signed. The sum of 64 products fits
  34 bits signed (2^15 x 2^11 x 2^6 = 2^32).
- The top shifts a mantissa by up to 12 bits (46 bits) and adds six of them
  (49 bits).

The default window of 5,400 cycles is 4 µs at 1.35 GHz, 1,350 vectors at one
vector every four cycles.

Codebook memory
---------------

The 1,024 x 96 codebook of each partition is four banks of 256 words x 96 bits.
Each bank is a fakeram_256x64 holding bits 63:0 beside a fakeram7_256x32 holding
bits 95:64. Word k of beam b sits at address a = 8b + k, in bank a[9:8] and
macro word a[7:0]. That makes 8 macros in a partition and 48 in the design. The
memory map document gives every bit.

The alternative shape, four fakeram_256x128, wastes a quarter of each word and
takes 33% more macro area, and its 84 µm height does not fit a band along the
partition edge, so it is not used.

The read is one registered cycle. The address register drives each bank through
its own 2:1 address select (scan or write address), steered by a registered
write grant. The bank number is registered a second time, so that the one-hot
select lines up with the access it belongs to, and picks one of the four 96-bit
outputs by an AND-OR into the read register right after the macro's access. A
write goes in a cycle in which the scan does not read that bank. Each bank's
clock passes a clock gate that opens only for a read or write of that bank,
because the macro's Liberty charges clock energy on every edge.

Read cycle at the slow corner (740.7 ps):

========================================== ==========
item                                       ps
========================================== ==========
macro access, 218 ps with 10% derate       240
read wire from the farthest bank           45
4:1 AND-OR select                          40
read register setup (scan flop)            37
setup uncertainty                          22
OCV on data and clock paths                20
total                                      404
left for the macro clock arriving late     336
========================================== ==========

The macro inputs need 50 ps of hold, so the clock tree brings the macro clocks
in level with the registers or slightly early, rather than late.

Clocks and modes
----------------

========== ========= ============= =============================== =======================
clock      period    uncertainty   source                          logic
========== ========= ============= =============================== =======================
core_clk   740.7 ps  22 ps, 8 ps   core_clk port                   all but the ring stages
ring_clk   5.0 ns    150 ps, 8 ps  ring_clk port, asynchronous     ring stages and decode
========== ========= ============= =============================== =======================

There are two modes. In ``func``, ``scan_en`` and ``test_mode`` are 0. In
``shift`` both are 1 and the tester drives both clock ports at 100 MHz under
the same names. Timing uses the SS, TT and FF corners with 5% on-chip variation
on cells and nets, and 10% on the SRAMs, whose only view is typical.

Every flip-flop is a scan flop with a synchronous reset where it needs one,
because ASAP7's scan flops have no asynchronous reset. Clock gates are ICG cells
behind a wrapper with their test enable on ``scan_en``. The accumulators are
gated outside the window and on skipped vectors, each snapshot buffer on its
conversion, the projection engine outside a scan, each codebook bank on its
access, and the threshold and configuration registers on writes.

The two domains meet only in the ring nodes. Each node passes one request at a
time into the core domain by a toggle handshake through two-flop synchronizers,
and the reset states cross the same way. The reset rules are in the interface
document.

Scan chains stay in one clock domain. A partition has seven chains on
``core_clk`` and one on ``ring_clk``; the top has fifteen and one of its own,
and passes the partitions' chains to its pins, 64 in all.

Clock trees. At each level the tree builder makes the tree of each clock, with
the partitions' clock pins as sinks that carry the internal latency of their
timing views, so that the partitions' registers come in level with the top's.
The west strip is the exception. Its 775 port registers form a column 8 µm wide
and 256 µm tall, and their port budgets hold them within 5% of the period
(37.0 ps) of the mean register arrival at every corner. A tree that the builder
makes for the whole die reaches them over long trunk wires, whose delay the
sign-off's extraction put up to 20 ps above the flow's, so the strip has a tree
of its own:

- 16 leaf buffers of 48 or 49 registers each, in the order of their height,
  each leaf in the middle of its registers;
- four levels of parents, each halfway between its two children, so that the
  two wires below every parent are equal by construction, with the first split
  in the gap between the strip's two bands of registers;
- a trunk of BUFx16f repeaters every 45 µm, about 350 µm from the core_clk
  port's net beside the general tree's root buffer, along the south band and
  up the strip to the tree's root at its middle height;
- delay buffers at the trunk's start, picked so that the strip's mean arrival
  lies nearest its target against the mean of all registers at both corners.

Routed and extracted, the strip comes 16 to 21 ps later against the mean than
the placement's estimate, because the general tree's longer wires come out
faster than estimated, so the target is 12 ps early.

Floorplan
---------

The first estimate below was made before synthesis. The outline that the
layout uses, fixed at RTL freeze, is derived from the synthesized partition
after it.

Partition size. At 45,000 cells of about 0.155 µm² each (scan flops included)
the cells take about 6,980 µm². The eight macros take 4 x (702.2 + 351.1) =
4,213 µm². At 63% utilization the core needs (6,980 + 4,213) / 0.63 = 17,770 µm²,
for example 140 x 127 µm.

Die. Across the die there are a 10 µm west strip, three partitions, two 12 µm
channels and the east column, which must be at least 15% of the width for the
keep-out. Three partitions and two channels take 444 µm, so the width W must
satisfy W - 454 >= 0.15 W, that is W >= 534 µm. With W = 552 µm the east column
is 98 µm and the height W/2 = 276 µm holds two rows of partitions (254 µm), the
12 µm channel between them and 5 µm at each edge. The die is then about 552 x
276 µm (152,000 µm²). The north-east keep-out of 15% by 30% (83 x 83 µm) lies
inside the east column, so no partition moves. It holds no cells or macros and
no M1 to M5 wiring. Top-level signals on M6 and M7, and the M8/M9 supply mesh,
may cross it.

Planned size, corrected. The estimate of 45,000 cells per partition, and of
about 300,000 placed cells over the die, was not reached with 32 covariance
lanes, the largest accepted count, and nothing was added to reach it. The
planned size is corrected to 28,000 cells per partition, and the specification's
ceiling on the partition is twice that, 56,000 cells. Measured, the partition
synthesizes to 28,029 cells and places 33,170 with its clock and repair buffers, taps and fill left out
(sign-off run S8), the top's own logic synthesizes to 33,156 cells and places
55,690 (sign-off run S9), and all levels together hold 201,251 synthesized
cells (the sign-off's count over the top and six partitions, S9) and 254,710
placed ones.

Frozen outline. Synthesis of the frozen RTL gives 28,029 partition cells. Their
area is 3,809 µm², and scan adds 437 µm², so with the macros the partition
holds 8,459 µm². At 63% utilization that needs 13,428 µm² of core. The macro
band sets the width, and the core comes out 132.35 x 102.60 µm (13,579 µm²),
so the partition with its 1.08 µm margin is 134.51 x 104.76 µm. Across the die,
the west strip, three partitions, two channels and the 1.08 µm halo of the last
partition take 10 + 3 x 134.51 + 2 x 12 + 1.08 = 438.6 µm. That must be at most
85% of the width, so W >= 516.03 µm. Down the die, two partitions, the channel
and two 5 µm margins take 231.5 µm, which is less than W/2. With the height
rounded up to whole rows of 0.27 µm, the die is 516.24 x 258.12 µm
(133,252 µm²). The east column is then 78.70 µm wide (15.2%), and the keep-out
is 77.44 x 77.44 µm in the north-east corner.

============================ ==========================
outline item                 value at RTL freeze
============================ ==========================
die width                    516.24 µm
die height                   258.12 µm
die area                     133,252 µm²
partition (with margin)      134.51 x 104.76 µm
west strip                   10 µm
channels between partitions  12 µm
east column                  78.70 µm (15.2%)
keep-out, north-east corner  77.44 x 77.44 µm
============================ ==========================

The RTL is frozen at commit ``e511bf7``, with this outline. A later change to
the RTL needs a reason from a report, a review finding or a failing test, and
the commit that makes it names that reason.

As built. The drawing and the tables below are measured in the top's final DEF
of the clean rebuild T4 (``build/lbt_top/6_final.def``). The die area, the
partition instances, the ``west_strip`` region and the keep-out blockages are
the same there as in the floorplan and placement DEFs. Each partition origin is
put on the 0.048 µm pitch of M4 and M5, so the west strip and the channels come
out a little narrower than 10 and 12 µm, and the east column a little wider
than derived above.

::

  +--+------------+--+------------+--+------------+-+------------+
  |  |   u_sb0    |  |   u_sb1    |  |   u_sb2    | |  keep-out  |
  |  |            |  |            |  |            | |  77 x 77   |
  |  | SRAM band along the north edge of each     | |            |
  |w |            |  |            |  |            | +------------+
  |e +------------+  +------------+  +------------+ |            |
  |s |             channels, 12 um                | |    east    |
  |t +------------+  +------------+  +------------+ |   column   |
  |  |   u_sb3    |  |   u_sb4    |  |   u_sb5    | |            |
  |s |            |  |            |  |            | |    COT,    |
  |t |            |  |            |  |            | |   result   |
  |r |            |  |            |  |            | |  FIFO and  |
  |i +------------+--+------------+--+------------+ |   stream   |
  |p |      south band, 29 um of rows: threshold  | |            |
  |  |      compare, slot controller, ring head   | |            |
  +--+--------------------------------------------+-+------------+
   west: channelizer     south: ring, scan, clocks     east: scheduler

.. image:: images/lbt_top_floorplan.png
   :alt: Top floorplan of T4 with the partitions and the top's regions, drawn by make top-floorplan-picture

The partitions are 134.51 x 104.76 µm each and stand in two rows of three.

======== ==================== ========
instance origin (µm)          row
======== ==================== ========
u_sb0    9.984, 148.320       north
u_sb1    156.480, 148.320     north
u_sb2    302.976, 148.320     north
u_sb3    9.984, 31.584        south
u_sb4    156.480, 31.584      south
u_sb5    302.976, 31.584      south
======== ==================== ========

The top's own cells stand in the regions around them.

============= ================================== ================= ==============================================
region        extent (µm)                        size (µm)         what it holds
============= ================================== ================= ==============================================
west strip    x 0 to 9.98, the full height       9.98 x 258.12     the 775 sample registers and their hold buffers
south band    x 9.98 to 437.49, y 0 to 31.58     427.51 x 31.58    threshold compare, slot controller, ring head,
                                                                   the top's registers, reset synchronizers and
                                                                   the clock roots
channels      between the three columns and      11.98 wide,       repeaters and hold buffers, parts of the
              between the two rows               11.98 high        energy gather and the result FIFO
east column   x 437.49 to 516.24, the full       78.75 x 258.12    COT bookkeeping, result FIFO and stream, part
              height                             (15.3%)           of the energy gather, below the keep-out
keep-out      x 438.80 to 516.24,                77.44 x 77.44     nothing (a placement blockage and obstructions
              y 180.68 to 258.12                                   on M1 to M5)
north margin  y 253.08 to 258.12, over the       5.04 deep         no rows, because it is too shallow for an M8
              partitions                                           strap of each supply
============= ================================== ================= ==============================================

The extents run to the partition edges. Rows and cells stop at the 1.08 µm
halo around each partition and at the 1.08 µm core margin, so the placement
region ``west_strip`` spans x 1.08 to 8.90, the south band has 29.42 µm of rows
and the channels 9.82 µm. The keep-out starts 1.31 µm east of ``u_sb2`` and
``u_sb5``, outside their halo.

Cells by region in the final DEF. A cell is counted in the region that holds
its centre, with the boundaries at the halo edges, and the north margin is
counted with the channels. Taps and fillers are left out, and the region areas
are those of the placement report (the core outside the halos, without the
keep-out). The hold and repeater cells are those that timing repair inserted
for hold and by rebuffering. Synthesis leaves many cells of the units without
a unit name, so the units are listed by their largest named groups only.

=========== ======== ======= ============= =============== ==========================================
region      area µm² cells   cell area     hold and        largest named groups
                             (share)       repeater cells
=========== ======== ======= ============= =============== ==========================================
west strip  2,003    3,944   574 (28.7%)   3,070           ``u_sample_pipe`` 775
south band  12,643   26,075  4,887 (38.7%) 7,061           ``u_threshold`` 8,103, ``u_cot`` 502,
                                                           ``u_slot_ctrl`` 225, ``u_ring_head`` 206
channels    9,656    13,509  1,817 (18.8%) 5,896           ``u_gather`` 1,052, ``u_result_fifo`` 1,021,
                                                           ``u_threshold`` 410
east column 13,608   9,774   1,559 (11.5%) 2,341           ``u_cot`` 1,328, ``u_result_fifo`` 872,
                                                           ``u_gather`` 310
=========== ======== ======= ============= =============== ==========================================

Of the south band's cells, 25,259 sit east of x = 150 µm, under ``u_sb4`` and
``u_sb5`` and next to the south pins, and the band's west end under ``u_sb3``
is nearly empty.

Inside a partition, the eight macros stand in one band flush with the north
edge, so that no short rows are left. Their pins are on their left edges (M4),
so a bank's two macros face each other across one pin channel, the 256x64
mirrored. Banks 1 and 2 stand in the middle, with the read register and bank
select below the middle of the band. The projection lanes sit under the read
register, each with its slice of the snapshot. The covariance array takes the
west half next to the sample pins. Partition pins: samples and control on the
west edge, energies on the east edge, ring, clocks, resets and scan on the
south edge. A partition routes on M1 to M5, and its supply pins are its M5
straps.

.. image:: images/lbt_subband_macros.png
   :alt: Partition of P3 with its eight macros by bank, low for bits 63:0 and high for bits 95:64, drawn by make macro-picture

At the top, the sample registers stand in the west strip next to their pins,
the north row's sub-bands in the north half. Nets between partitions run on M6
and M7 above them, registered at both ends, with repeaters only in channels and
the top's own regions. The longest, the sample bus to ``u_sb2`` and ``u_sb5``,
is about 320 µm. Pins: 775 on the west edge, about 170 on the lower 70% of the
east edge, and the ring, clocks, resets and scan on the south edge.

Power
-----

A partition has M1 and M2 rails and M5 straps, which are also its supply pins
and cross the macros' M4 supply pins. The top has the rails and M5 straps in its
own regions and an M8/M9 mesh, joined to the partitions' M5 pins by via stacks
through M6 and M7. Each rail is fed from its own 40 µm bump grid in both
directions, the two grids offset by half a pitch, over the pad's area on the M9
straps. The 3% static drop is shared as 0.5% inside a partition and 2.5% at the
top, since the drops add. Each SRAM is taken at 2.5 mW at full read rate on top
of the clock power that its Liberty gives, which is why the idle banks' clocks
are gated.

Decision latency
----------------

From the last vector of a window at the top's pins to the transfer of the last
beat of beam 127's packet, without back-pressure:

=================================================================== ===========
step                                                                cycles
=================================================================== ===========
top input register, partition sample register                       2
operand select, multiply, accumulate (16 with 8 lanes)              8 (20)
block floating-point conversion into the snapshot                   12
scan of 128 beams x 8 words                                         1,024
last beam's read, multiply, lane sum, adder tree, output register   8
to the top, alignment, wideband sum, compare                        6
result FIFO, output register, three beats of beam 127's packet      5
total, against the limit of 1,150                                   1,065 (1,077)
=================================================================== ===========

The testbench measures it on every run without back-pressure. ``make
lanes-latency`` runs the whole bench at each accepted lane count, against the
model's case files for that count. The measured figure is the largest over the
runs at that count.

========= ====== ======== ================= ======================
COV_LANES budget measured conversion margin run
========= ====== ======== ================= ======================
32        1,065  1,068    21 cycles         ``make lanes-latency``
16        1,069  1,068    17 cycles         ``make lanes-latency``
8         1,077  1,068    9 cycles          ``make lanes-latency``
========= ====== ======== ================= ======================

The table above leaves out 16 lanes, whose budget is 1,069 with 8 cycles of
accumulation in place of 4. The measured latency does not depend on the lane
count, because the slot controller starts the scan a fixed 24 cycles after it
asks for the snapshot (``CONVERT_CYCLES``). The drain of the last vector, 16
steps with 8 lanes, and the conversion must end within those cycles, so the 12
extra cycles of the 8-lane budget never reach the output. The conversion margin
is the smallest number of cycles between the write of a snapshot group and its
first read by the scan in ``u_sb0``, over sixteen windows whose last taken
vector falls at every phase of the lanes' steps. ``make lanes-latency
CONVERT_CYCLES=14`` shortens the conversion time in that bench alone. At 8 lanes
a group is then read one cycle before its write (margin -1) and the target
fails, while 32 lanes still has 11 cycles.

The bench's windows end 3 cycles after their last vector (s + 5,397 in a
window of 5,400 cycles), and the latency is counted from that vector. Since the scan start is
fixed to the window's end, a window whose last vector arrives in its last cycle
should measure 3 cycles less, 1,065, though no bench run has such a window.
