Runs
====

Each row is a run of the flow that decided something. Slack is at the slow
corner (SS, 0.63 V, 100 C) with 5% derates and the specification's
uncertainty; hold is at the fast corner once a clock tree exists and at the
slow corner before. Area is the placed standard-cell area without macros,
taps or fill. The records below the table give the cause and the fix.

.. list-table::
   :header-rows: 1

   * - run
     - level
     - stage reached
     - WNS (ps)
     - TNS (ps)
     - hold (ps)
     - overflow
     - DRC
     - area (µm²)
     - record
   * - P1
     - lbt_subband
     - placement
     - +31.2
     - 0
     - not timed
     - not run
     - not run
     - 4,411
     - `Partition first placement`_
   * - T1
     - lbt_top
     - placement
     - -1,846
     - -139,000
     - -11
     - not run
     - not run
     - 7,899
     - `Top scan chains on the wrong clock`_
   * - T2
     - lbt_top
     - placement
     - -34.2
     - -73.6
     - -8.8
     - not run
     - not run
     - 7,913
     - `Top scan chains on the wrong clock`_

   * - P2
     - lbt_subband
     - routed, GDS
     - +26.8
     - 0
     - +6.0 (FF)
     - 0
     - 0
     - 4,692
     - `Partition routed`_
   * - T3
     - lbt_top
     - routed, GDS
     - +1.2
     - 0
     - +1.6 (FF)
     - 0
     - 0
     - 8,934 (partition area excluded; equals the partition's own area and may be a copying slip, not re-checked since that build is gone)
     - `Top routed`_
   * - P3
     - lbt_subband
     - sign-off run S2, whole
     - +32.3
     - 0
     - +3.7 (FF)
     - 0
     - 0
     - 4,692
     - `Function checks and the partition sign-off`_
   * - T4
     - lbt_top
     - routed, GDS, clean rebuild
     - +8.7
     - 0
     - +3.2 (FF)
     - 0
     - 0
     - 8,837
     - `Top closure`_
   * - T5
     - lbt_top
     - routed, GDS, strip tree and ECO margins
     - +26.8 (sign-off +33.3)
     - 0
     - +8.7 (FF; sign-off +4.6)
     - 0
     - 0
     - 8,934 (sign-off's cell area in run S7)
     - `Top margins at their cause`_
   * - T6
     - lbt_top
     - routed, GDS, port buffers after the chain removal (signed off in M3, repeated in M4)
     - +26.8 (sign-off +33.1)
     - 0
     - +0.2 (FF; sign-off +4.6)
     - 0
     - 0
     - 8,934
     - `Port buffers after the chain removal`_
   * - E1
     - lbt_top (ECO)
     - ECO on the routed top of release 1.1, GDS (signed off in M5)
     - +26.8
     - 0
     - +8.7 (FF)
     - 0
     - 0
     - 8,934 and three cells
     - `Result stream under a core reset`_

Partition first placement
-------------------------

The first synthesis of the partition gave 27,938 cells (5,990 registers) with
32 covariance lanes, against the plan's estimate of 45,000. The covariance
lanes are already at the largest accepted count, so the core was sized from
the synthesized area at 63% utilization and came out 132.35 x 102.60 µm, its
width set by the macro band. Placement then met timing at the slow corner with
ideal clocks (+31.2 ps, TNS 0). The worst paths were the covariance lane terms
and the projection products.

Four problems were fixed before this run, each seen once:

============================================ ====================== ======================
problem                                      before                 after
============================================ ====================== ======================
SLVT share at synthesis (leakage price 0.2)  26.9%                  5.7%
pins placed before the power grid            4 pins on M5 straps    0
tap cell insertion cutting channel rows      12 rows of 5.8 µm      0
macro positions snapped one by one           one overlap (DPL-0033) 0
============================================ ====================== ======================

The read register's fence under the middle of the macro band was tried at four
sizes. The slack ranged from -0.5 to +35 ps with no trend, which we read as
placement noise of about 35 ps, and the 16 x 16.2 µm fence was kept.

Top scan chains on the wrong clock
----------------------------------

The first top placement missed by 1,846 ps. The worst path ended at
``scan_out[55]``, which the constraints put on ``ring_clk`` by the rule that
bit 8k+7 of each group of eight is a ring chain. That rule holds for the
partitions' chains (bits 0 to 47) but not for the top's own, where bits 48 to
62 are on ``core_clk`` and only bit 63 is on ``ring_clk``. With scan enable
also timed against the 740.7 ps period in the layout mode, its 14,700 loads
added over 2,300 failing endpoints, and setup repair gave up.

The constraints now map the chains as built, and in the layout mode the scan
ports, ``scan_en`` and ``test_mode`` are bounded by the shift budget of 4 ns
with a written reason. The next run (T2) reached -34.2 ps. Its four failing
endpoints are all on the sample bus from the west strip to ``u_sb5``, the
longest net of the plan (about 300 µm across two partitions), which the clock
tree and routing stages take up.

Partition routed
----------------

The clock tree first placed each bank's clock gate so that its two macros were
clocked 10 to 13 ps after the register mean at SS and 16 to 19 ps after it at
FF, because one buffer drove both macros over about 42 µm to pins on their top
edge. The macros' inputs need 50 ps of hold, so a late macro clock costs hold
buffers. The clock tree stage now moves each gate up the tree past its driving
buffer while that brings the macros nearer 10 ps ahead of the mean. The macros
then sat 12 to 20 ps early at SS and 0 to 10 ps early at FF.

With a 10 ps hold margin the tree stage inserted 2,710 hold buffers, most on
scan links into SI pins. A 5 ps margin with 15 ps more at the SRAM pins gave
2,256 at the tree and 923 at global route, and sign-off read +3.7 ps of hold at
FF. Global routing first overflowed by 14,713 tracks and cleared in four more
passes, the tightest spot (127%) at the junction of banks 0 and 1 under the
macro band. The whole sign-off run (774 s, 10 GB) passed every layout, timing,
logic and deck check; the function checks failed with the bench of that time.

============================= =================== ===================
figure                        placement (P1 RTL)  routed (P2)
============================= =================== ===================
setup at SS                   +31.2 ps (ideal)    +32.3 ps (sign-off)
hold at FF                    not timed           +3.7 ps (sign-off)
router DRC                    not run             0
SRAM clock against registers  not built           12 to 20 ps early
============================= =================== ===================

Top routed
----------

The sample bus to ``u_sb5`` missed by 34 ps at placement. The top's own layers
are now closed over every partition on M1 to M5, plus an M6 band along their
south edges, so the bus crosses on M6 and M7 with its repeaters in the
channels, the west strip and the east column, and timing is repaired on the
real global routes. Its worst slack went from -37.8 ps before repair at global
route to +132 ps after detailed routing. Routing on M1 left corner-spacing
faults and opens in the ECO, so the top's signals use M2 to M7.

The first sign-off timing run missed hold by 63.6 ps at the scan inputs, which
the layout mode never timed. An ECO stage times sign-off's functional mode,
adds buffers on bare ports and repairs the scan chain heads; the second run
missed by 7.6 ps at FF on 13 endpoints from ``scan_in[48]``, and port skew in
the west strip was 49.7 ps against 37.0 ps. Both stay open, with the top's
routing markers at the partitions' east-edge ``eng_*`` pins (36, caused by the
abstract's obstructions reaching its pins) and 1,776 M6 width markers under the
power grid's via stacks. The flat timing script, with both final netlists and
each partition's parasitics on its instance, found no failing register path
(setup +26.8 ps, hold +1.6 ps at FF).

Function checks and the partition sign-off
------------------------------------------

Two faults kept the bench, coverage and mutants from passing. The ring_reset
run failed because the ring host judged a packet lost or accepted by its own
send time, while the ring node takes packets again only after the reset state
has crossed into the core domain and back. The specification now says that
the ring takes packets from the 16th ``ring_clk`` edge after ``ring_rst_n``
rises at the pins, and that earlier packets may be lost or refused. The host
counts edges from the release, and a write sent on exactly edge 16 must be
accepted in every trial.

The mutant check then failed with no mutant switched on. Its reading of the
RTL writes a variable part-select as a negative-offset select
(``x[$signed(-32*i) +: 96]``), which the simulator evaluates wrongly, so the
ring node's held data and the COT table's released slots came out wrong and
every run failed. Both were rewritten with fixed slices, a ``case`` on the
word index and a loop over the eight COTs. Synthesis gives the same netlist
for both versions, so no layout changed.

.. image:: ../doc/images/lbt_subband_routed.png
   :alt: Routed partition (P3), macro band along the north edge

The partition's clean rebuild was then signed off whole twice. The first run
(S1) passed every check but ``record``, which failed on its own pending row
once there was nothing left to list. With the row removed, the second run (S2)
gave SIGNOFF PASS::

    PASS  slack        36 of 36 items passed
    PASS  clocks       16 of 16 items passed
    PASS  power        4 of 4 items passed
    PASS  ir           2 of 2 items passed
    PASS  mutants      2 of 2 items passed
    SIGNOFF PASS lbt_subband: 27 passed; not applicable: frozen, antenna, rebuilt, levels, goals, faults, record

============================== ==================== ====================
figure                         before (P2, bench    after (S2)
                               of that time)
============================== ==================== ====================
bench runs passing             9 of 10              10 of 10
line and branch coverage       not run              332 of 332, 115 of 115
mutants caught, all            not run              28 of 30
mutants caught, control        not run              19 of 20
power over the workload slots  not run              33.24 mW (22.15 mW macros)
static IR drop, VDD and VSS    not run              0.263%, 0.254% (limit 0.5%)
setup at SS, hold at FF        +32.3 ps, +3.7 ps    +32.3 ps, +3.7 ps
============================== ==================== ====================

Power is taken over the four workload slots, from 54,040 to 73,829 ns,
because the codebook load over the ring fills the run before them with the
core idle. Each macro is charged 0.268 mW by its Liberty (0.139 mW of clock
energy and 0.129 mW of leakage) and 2.5 mW by the specification's figure. The
clock energy comes only from the cycles that the bank's clock gate passes. A
bank is read for a quarter of each 1,024-cycle scan, one cycle in 26 over the
window, against 3.6 mW for a clock left running, so a bank that is not read
is at leakage. Sign-off's notes say that activity comes from a run
without cell delays, so glitch power is left out, and that macro power rests
on the typical views alone, so power and IR drop are estimates. The survivors
of the mutant run are listed in the verification plan. Its DRC deck ran on 36
of the partition's 154 windows, the sample that the sign-off command draws.

Top closure
-----------

The top's whole sign-off of T3 missed on four items, and each had its own
cause.

Port skew in the west strip (49.7 ps against 37.0 ps). The strip is a region
that keeps out every cell outside its group, so the tree builder's buffers for
the sample registers were legalized up to 90 µm away, in the south margin, and
whole branches of sample registers came 45 to 55 ps late. The clock tree stage
now adds each tree buffer whose loads all lie in the strip to the strip's
group (85 buffers) and puts it back in the middle of its loads. A balance step
after the tree and again at global route then moves a leaf net whose port
registers lie more than 20 ps from the mean up the tree, or delays it by a
buffer, while that brings them nearer.

Hold at the scan and port inputs (-7.6 ps at FF from ``scan_in[48]``). The
sign-off command picks the reference register of the mean clock arrival at
each corner apart and read these paths up to 6 ps worse than the flow. The
ECO stage repairs the 1,089 registers behind the inputs against 14 ps of hold
uncertainty (6 ps more than the SDC), the 16 chain heads against 18 ps, and
setup against an 8 ps margin.

Routing markers at the partitions' pins (36, and 341 in a later check). The
abstract wrote the partition's own wire on each pin as an obstruction, which
has no net, so the top's wire landing on the pin broke the end-of-line
keep-out against it. The abstract now keeps shapes within 1 µm of the edge as
drawn and cuts every obstruction back to 50 nm around the signal pins of its
layer. With the edge as drawn, the router then ran M4 inside the partitions'
south edge and dropped V4 vias within 33 nm of the partition's own (7
V4.S.1-2-3 markers), so a guard band of M4 joins the M6 band there.

M6 width under the power grid (1,776 M6.W.2 markers). The via stacks from the
partitions' M5 pins take the M8 strap's width on M6, where the deck allows at
most 0.64 µm across a wire. The M8 straps are now 0.544 µm wide.

The ECO also pads the cells under a router violation by four sites and
legalizes them, so that their neighbours make room, since rerouting alone did
not clear an end-of-line fault on M2 between an OAI31xp67 and the scan flop
beside it. The clean rebuild (T4) ended with no router DRC violation. Its
first ECO round started from -67.3 ps setup and -47.2 ps hold, and the second
reached +8.7 ps and +2.2 ps.

.. image:: ../doc/images/lbt_top_routed.png
   :alt: Routed top (T4)

The top's whole sign-off of T4 (S3) gave SIGNOFF PASS, with the partition's
run S2 read by its levels check::

    PASS  slack        36 of 36 items passed
    PASS  clocks       16 of 16 items passed
    PASS  routing      6 of 6 items passed
    PASS  drc          3 of 3 items passed
    PASS  ir           2 of 2 items passed
    PASS  levels       1 of 1 items passed
    SIGNOFF PASS lbt_top: 29 passed; not applicable: frozen, antenna, rebuilt, faults, record

================================ ===================== ======================
figure                           T3                    T4, sign-off S3
================================ ===================== ======================
setup at SS                      +1.2 ps (flow)        +25.8 ps (scan_in[3])
hold at FF                       -7.6 ps, 13 ends      +0.7 ps (scan link in
                                                       ``u_gather``)
port skew, core_clk              49.7 ps               35.1 ps (limit 37.0)
routing markers                  36                    0
M6 width markers                 1,776                 0
router DRC after fill            2                     0
static IR drop, VDD and VSS      not run               1.83%, 1.72% (limit 2.5%)
power over the workload slots    not run               209.7 mW (partitions
                                                       199.4 mW)
================================ ===================== ======================

Hold at FF is the thinnest margin, 0.7 ps on a scan link inside the energy
gather, and port skew keeps 1.9 ps in hand. The flat timing script on the
same netlists read +6.5 ps setup at SS and +3.2 ps hold at FF. The IR check
feeds each rail at its own bumps (455 points for VDD, 390 for VSS) and counts
each partition with the 33.24 mW of its own run. Its DRC deck ran on 271 of
the die's 1,352 windows. The top's coverage reached 720 of 720 lines and 286
of 287 branches, and its mutant run caught 26 of 30, 18 of 20 in control.

Top margins at their cause
--------------------------

Sign-off run S3 passed the top with two thin margins, and each was traced to
its cause before anything changed.

Hold at FF, +0.7 ps on the scan link ``u_gather.mant_1[146]`` to
``u_gather.mant_0[144]``. The launch register hangs on the first clock gate of
the energy gather (199 ps at FF) and the capture register on a leaf 46 ps
later, so the link needs a hold buffer. The ECO repaired hold only where it
missed, with a margin of -0.01 ps, and this session read the link at
+3.2 ps where sign-off, with its own extraction and a buffer driving the clock
port, read +0.7 ps. The ECO now repairs every top register against 8 ps more
hold uncertainty than the SDC's. The partitions' pins keep the SDC's, because a
margin there pushed the scan inputs of ``u_sb0`` 180 ps past their setup budget.

Port skew, 35.1 ps against 37.0 ps at ``u_sample_pipe.smp_data[381]``. The
strip's registers were reached by the general tree over two long trunk wires
(slews of 62 and 93 ps in sign-off's extraction), whose delay sign-off's
extraction put 19 ps above the flow's, and they were balanced afterwards by
moving leaves. The strip now has a tree of its own (see the block plan,
Clocks and modes): 16 leaves of 48 or 49 registers, four levels of parents each
halfway between its children, and a trunk of seven BUFx16f repeaters every
45 µm from the core_clk port's net to the middle of the strip. Its registers
then lie within 6 ps of each other at every corner. Routed and extracted, the
strip came 16 to 21 ps later against the mean than the tree stage's estimate,
so the trunk aims the strip 12 ps early.

Each step was judged by sign-off's slack and clocks checks alone (``--only``),
on the routed top:

===== ================================================= ========= ========= ==========
run   change                                            setup SS  hold FF   port skew
===== ================================================= ========= ========= ==========
S3    before (T4)                                       +25.8 ps  +0.7 ps   35.1 ps
C1    strip tree, aimed at the mean; 8 ps more hold     +9.8 ps   -5.2 ps   30.2 ps
      uncertainty in the ECO
C2    strip aimed 12 ps early                           not read  -4.6 ps   not run
C3    18 ps more hold uncertainty behind every input    +9.6 ps   +3.1 ps   20.9 ps
C4    the 18 ps at the strip only; setup repaired to    +33.2 ps  +3.1 ps   as C3
      22 ps
C5    8 ps more at the other top registers (from 6)     +33.3 ps  +4.6 ps   as C3
===== ================================================= ========= ========= ==========

C1 and C2 missed hold on the channelizer inputs (441 and 404 endpoints, the
worst ``chz_data[230]`` and ``chz_data[256]``). Sign-off's extraction puts the
strip's leaves about 10 ps later at FF than the flow's, and the flow's
two-corner sessions read the port budgets from the slow corner's reference
register, so the ECO's repair stopped short. In C3 the same 18 ps of extra
uncertainty on all 1,089 registers behind the inputs cost the COT inputs their
setup (``cot_valid`` to ``u_cot.request[8]``), so it now applies to the strip
alone. With the tree's clock nets left as they were, C4 and C5 kept C3's port
skew, which is set by the east column's ``u_result_stream.tdata_q[50]`` at SS
now, not by the strip.

One more cause was found on the way. With the strip's tree built, the hold
repairs of the tree and route stages strung up to ten buffers from
``scan_in[0]`` to ``[3]`` into ``u_sb0`` (373 ps at SS against 194 in sign-off's
mode, -179 ps), because the flow's own mode bounds the scan inputs by the shift
budget alone, and the ECO's repair set those ends apart. The ECO now takes the
buffers off any input path that misses setup by more than 50 ps and buffers it
anew.

First release run
-----------------

The first ``make signoff`` of commit ``d42f15e`` on a clean clone (run M1)
built both levels in 8 minutes, with layouts byte for byte equal to those of
the working build, and the project's own checks all passed. The partition's
whole sign-off (S4) then failed on one check::

    PASS  rebuilt      10 of 10 items passed
    PASS  record       22 of 22 items passed
    FAIL  faults       0 of 6 items passed, 1514 s
            fail r1_bank_select_early: no item of bench:test=acceptance went from pass to fail
            (fail run/test=acceptance: BENCH FAIL: 28 errors, ... beam 31 sub-band 0: mantissa
            68586319, model 57760541)
    SIGNOFF FAIL lbt_subband (not signed off): 29 passed; failed: faults

Every planted fault was caught, each by the run that the review table names,
but the configuration named the bench items ``test=NAME`` where the sign-off
spells them ``run/test=NAME``, so no item matched. The names were corrected,
the top's sign-off of M1 was stopped a few minutes in, and the release was run
again from the start. ``make signoff`` now runs both levels' sign-offs side by
side, since the top's levels check is the command's last and the partition's
whole run is the shorter.

Second release run
------------------

The second ``make signoff``, of commit ``b3a2fb9`` on a clean clone (run M2,
6,977 s), ran the two sign-offs side by side. The partition's (S6) gave
``SIGNOFF PASS lbt_subband: 30 passed``, with ``faults 6 of 6`` and ``record
22 of 22``. The top's (S7) gave::

    FAIL  electrical   12 of 13 items passed
            fail port_buffers: 3 ports meet logic with no buffer or pad between: scan_in[0], scan_in[2], scan_in[3]
    ERROR power        error run: macro.report: there is no file build/signoff/lbt_subband/report.json
    PASS  faults       2 of 2 items passed
    FAIL  record       fail listed: 1 figures are not in runs/signoff.csv: die_aspect
    SIGNOFF FAIL lbt_top (not signed off): 27 passed; failed: power, ir, electrical, levels, record

with setup +33.3 ps, hold +4.6 ps and port skew 20.8 ps. The top's power, IR
and levels checks read the partition's report before its run had ended, so
``make signoff`` runs the sign-offs in turn again. The three bare ports come
from the ECO's rebuffering of far-missing input paths, which takes off the
buffer next to the port after the port buffers are placed. Moving it ahead of
them gave a slew miss at ``u_sb0/scan_in[2]`` (368 ps against 320) and 14.5 ps
of setup in sign-off's electrical and slack checks, so it was taken back and
the item stays open. ``die_aspect`` was recorded by a placement and goals run.

Port buffers after the chain removal
------------------------------------

The three bare scan ports of S7 were traced in the routed database of M2. Each
of ``scan_in[0]``, ``[2]`` and ``[3]`` was wired straight from its pin on the
south edge (x = 155 µm) to its pin on ``u_sb0``, about 250 µm away. At the port
buffer step each had a hold buffer as its first load, so it got no port
buffer, and the chain removal then took that buffer off with the rest of the
chain. Nothing after it puts a buffer back, since the path met timing without
one.

The ECO now runs its port buffer step a second time, after the chain removal,
with a BUFx8 in place of the BUFx2. Such a buffer drives the whole wire to the
partition, and the SDC drives every input from a BUFx4, so it is at least as
strong as what sign-off assumed for the bare port. In the flow log::

    top eco: 96 port buffers (BUFx2_ASAP7_75t_L)
    top eco: 17 buffers taken off 3 paths that missed by more than 50.0 ps
    top eco: 3 port buffers (BUFx8_ASAP7_75t_L)
    top eco: timing round 2, setup 26.8 ps, hold 0.2 ps

Sign-off's electrical, slack and clocks checks on the new layout (run E1,
``--only``), against S7:

=================================== ============ ============
item                                S7           E1
=================================== ============ ============
port_buffers                        3 bare       0 bare
slew at u_sb0/scan_in[2], TT        246 ps       231 ps
worst slew, SS (smp_data[520] SI)   285.4 ps     285.4 ps
setup, SS                           +33.3 ps     +33.1 ps
hold, FF                            +4.6 ps      +4.6 ps
port skew                           20.8 ps      20.8 ps
=================================== ============ ============

The hand-off SDCs timed the new layout exactly as the sign-off SDCs did, so
they did not change.

Third release run
-----------------

The third ``make signoff``, of commit ``eb663cd`` on a clean clone with an
empty build folder (run M3, 13,681 s), ran the partition's sign-off and then
the top's, with the project's own checks beside them. The layouts were byte
for byte those of the working build (the final DEF of each level had the same
checksum). The partition's run (S8) ended::

    PASS  faults       6 of 6 items passed, 1676 s
    PASS  record       22 of 22 items passed, 0 s
    SIGNOFF PASS lbt_subband: 30 passed; not applicable: frozen, antenna, levels, goals

and the top's (S9)::

    PASS  electrical   13 of 13 items passed, 4006 s
    PASS  slack        36 of 36 items passed, 4008 s
    PASS  power        4 of 4 items passed, 4167 s
    PASS  ir           2 of 2 items passed, 4636 s
    PASS  clocks       16 of 16 items passed, 6407 s
    PASS  levels       1 of 1 items passed, 0 s
    PASS  goals        4 of 4 items passed, 0 s
    PASS  faults       2 of 2 items passed, 1166 s
    PASS  record       23 of 23 items passed, 0 s
    figures: ... power_mw=209.44 period_ns=0.7407 setup_slack_ns=0.033148 hold_slack_ns=0.004633 ... die_aspect=2
    SIGNOFF PASS lbt_top: 32 passed; not applicable: frozen, antenna

with a port skew of 20.8 ps and a static drop of 1.83% on VDD and 1.72% on VSS.
Both levels are signed off with the release bars. The run took 13,681 s, about
twice M2's, because the sign-offs ran in turn and CI ran beside them.

The own checks all passed: equivalence, scan shift and four-state at both
levels, the floorplan, scan and routing targets, flat timing, the SLVT share
(partition 10.4%, top 9.6%, die 10.3%), the memory map (1,344 words, no
mismatch) and the bench at 16 and 8 lanes (1,068 cycles each). CI ran on a
clean clone of ``a1f4597`` beside it and ended ``15 passed, 0 failed``.

Fourth release run
------------------

The bench gained the cbcount run (commit ``35983a3``), which takes
``CB_COUNT`` of three partitions across the carry into bit 12, so that the
top's survivor there gets a test. Since the bench runs on the netlists and
mutants of both levels, we repeated the whole release run: one ``make
signoff`` of ``35983a3`` on a clean clone with an empty build folder (run M4).
The layouts came out byte for byte as in M3 (same checksums of both final
DEFs), so every layout figure is M3's. The partition's run (S10) ended::

    PASS  bench        15 of 15 items passed, 3476 s
            note: the runs took 45 s in all; over 40 s makes gatesim and mutants slow
    PASS  gatesim      22 of 22 items passed, 4816 s
    PASS  mutants      2 of 2 items passed, 5080 s
            note: survivor 30 (all): rtl/partition/lbt_subband.sv:105: ... in the logic of snap
            note: survivor 110 (control): rtl/partition/lbt_snapshot.sv:36: ... in the logic of u_snapshot.start
    PASS  faults       6 of 6 items passed, 1787 s
    PASS  record       22 of 22 items passed, 0 s
    SIGNOFF PASS lbt_subband: 30 passed; not applicable: frozen, antenna, levels, goals

with the same timing, skew, power and IR figures as S8 (setup +32.3 ps, hold
+3.7 ps at FF, port skew 10.9 ps, 33.24 mW, 0.263% and 0.254%). The mutant
figures are 29 of 30 and 19 of 20, with the same two survivors as S8, which
the proofs document treats. The eleven bench runs took 45.5 s in this run,
against 29.1 s for the ten runs of M3, 35.5 s for the eleven in a bench-only
run of the change and 36.2 s in the top's sign-off of this run (S11). This run had the own checks and two long model
checks of the proofs beside it. The sign-off's guidance of 40 s is therefore
met only on a quiet machine, and the note above stands as a listed miss.
The project's own checks all passed again.

The top's sign-off (S11) had not ended when this record was written. Every
check that had ended passed::

    PASS  lock         2 of 2 items passed, 0 s
    PASS  rebuilt      6 of 6 items passed, 0 s
    PASS  size         2 of 2 items passed, 44 s
    PASS  structure    7 of 7 items passed, 47 s
    PASS  design       14 of 14 items passed, 70 s
    PASS  crossings    7 of 7 items passed, 122 s
    PASS  lvs          7 of 7 items passed, 463 s
    PASS  equiv        6 of 6 items passed, 1422 s
    PASS  rtl          6 of 6 items passed, 1430 s
    PASS  bench        15 of 15 items passed, 2644 s
    PASS  grid         7 of 7 items passed, 3975 s
    PASS  coverage     3 of 3 items passed, 4070 s
    PASS  parasitics   3 of 3 items passed, 4096 s
    PASS  electrical   13 of 13 items passed, 4096 s
    PASS  slack        36 of 36 items passed, 4097 s
    PASS  corners      11 of 11 items passed, 4097 s
    PASS  placement    4 of 4 items passed, 4121 s
    PASS  macros       7 of 7 items passed, 4404 s
    PASS  gatesim      22 of 22 items passed, 4419 s
    PASS  power        4 of 4 items passed, 4450 s
    PASS  ir           2 of 2 items passed, 4952 s
    PASS  routing      6 of 6 items passed, 5018 s
    PASS  mutants      2 of 2 items passed, 5671 s
    PASS  drc          3 of 3 items passed, 5746 s

with no mutant survivor among the 30 of all modules and the same two as S9
(100 and 109) among the 20 of control logic. Mutant 24, ``CB_COUNT`` bit 12
stuck at 0 in ``u_sb2``, fails the cbcount run::

    ERROR            249389286: CB_COUNT of sub-band 2 reads 0 after 4096 codebook writes
    BENCH FAIL: 2 errors

S11 was stopped before its verdict, together with everything else on the
machine, while the clocks, timing constraints and planted faults checks were
still running. We ran the top's sign-off again in full with the release bars
on the same clean clone and build folder (S12, 7,284 s), and it ended::

    PASS  bench        15 of 15 items passed, 2313 s
    PASS  coverage     3 of 3 items passed, 3510 s
    PASS  slack        36 of 36 items passed, 3852 s
    PASS  mutants      2 of 2 items passed, 5145 s
            note: survivor 100 (control): rtl/common/lbt_ring_core_side.sv:93: ... in the logic of u_sb3.u_ring_node.u_core_side.read_data
            note: survivor 109 (control): rtl/common/lbt_ring_core_side.sv:86: ... in the logic of u_sb2.u_ring_node.u_core_side.cmd_data
    PASS  clocks       16 of 16 items passed, 6025 s
    PASS  faults       2 of 2 items passed, 1254 s
    PASS  record       23 of 23 items passed, 0 s
    SIGNOFF PASS lbt_top: 32 passed; not applicable: frozen, antenna

Its figures equal S9's where the layout sets them (setup +33.1 ps, hold
+4.6 ps at FF, port skew 20.8 ps, 1.83% drop on VDD, 209.44 mW). The mutant
check caught all 30 mutants of all modules and 18 of the 20 of control logic,
coverage was 720 of 720 lines and 286 of 287 branches (``scan_pick`` again),
and the eleven bench runs took 26.2 s. With S10, both levels of ``35983a3``
are signed off with the release bars. The two sign-offs of the top come from
one build, but the verdict that counts is not from the single ``make
signoff`` call, since that call was stopped before the top's sign-off ended.

Proofs and the scanpick run after release 1.1
---------------------------------------------

The four mutant survivors that no legal run can catch were taken up again by
proofs by invariant (proofs document), which prove in one copy of the design
that the cycle in which a mutant would first differ never comes. The runs in
this tree, on one thread each, gave::

    reset reset: proved in 324 s
    partition read_data: proved in 113 s
    partition cmd_data: proved in 359 s
    top read_data: proved in 19 s
    top cmd_data: proved in 6 s
    start_idle: proved, 17.65 s
    snap_miter: proved, 22.92 s

and every bad input of both ``-fail`` targets ended with its trace. The
sign-off's count of survivors does not change, because its own proof takes
the mutated module alone.

The model check of the slot controller also showed that both snapshot buffers
can be full at once, which the top's one unreached branch needs. The bench
gained the scanpick run (commit ``0d0c76c``), which gives that sequence from
the ports. It was checked by sign-off runs with ``--only`` at the top, on
M4's build for the netlists:

===== ======================================== ===========================================
run   what                                     result
===== ======================================== ===========================================
B1    bench, twelve runs                       PASS, 25.3 s in all, scanpick 0.87 s
C1    coverage                                 720 of 720 lines, 287 of 287 branches
G1    gate-level, synthesized and final        PASS, 24 of 24 items
      netlists
B2    bench at the partition's sign-off        PASS, 16 of 16 items
===== ======================================== ===========================================

The partition's gate-level and mutant checks, the top's mutant check and a
release run with the new run were not made. B1 ran in a working copy with
the same bench and design files as ``0d0c76c``, the others on ``0d0c76c``. The run also found a case that
the interface did not state, a pause cleared while a dropped buffer still
waits for room in the skip queue, in which the design keeps the buffer and
scans it. The interface now says so.

Flow gate on a stale pending row
--------------------------------

The flow's slack gate (``scripts/flow_slack.py``) now fails on a pending row
of its own kind that nothing fails under, as the sign-off command does, so
that the list cannot keep an item that is closed. It was seen to fail once on
T4 with a probe row for the top's router DRC, which T4 does not have::

    FAIL nothing fails under the pending row flow-lbt_top-router_drc at 6_final: remove the row
    lbt_top at 6_final: 8 slack figures, 0 failing, 0 listed as pending, 1 stale pending rows

and passed again with the row taken out.

Own checks on bad inputs
------------------------

The scan shift and four-state simulations were each run once on an input
broken on purpose, on the final partition of P3, and failed as they should:

- scan shift, with the scan input of one flop in the final netlist tied to 0
  in a copy: ``scan shift: 7 passed, 1 failed``, exit status 2;
- four-state, with a copy of the projection engine in which ``eng_valid``
  keeps its value in reset instead of clearing: ``four-state: 3 of 400 core
  cycles and 0 of 400 ring cycles with an unknown control output``, exit
  status 2.

Both passed again on the real inputs (8 chains shifted through, no unknown
control output).

The checks added for the closure and the hand-off were each run once on a bad
input too, and failed as they should:

- SLVT share (``make vt-check``), on a copy of the partition's final netlist
  with every LVT cell renamed to its SLVT twin: ``FAIL SLVT share lbt_subband:
  33,033 of 33,170 cells (99.6%), limit 25%`` and the die at 80.8%, ``1 passed,
  2 failed``; an unknown cell, an empty module, a garbled statement and a
  missing file each gave ``0 passed, 1 failed``;
- memory map (``make memmap-check``), with the map's bank bits swapped
  (``MEMMAP_ARGS=+swap_bank_bits``): ``memory map: 1344 words checked, 960
  mismatches, 4800 unloaded words, 240 written`` and ``MEMMAP FAIL: 1200
  errors``;
- lane counts (``make lanes-latency``), with the conversion slot cut from 24 to
  14 cycles (``CONVERT_CYCLES=14``): ``lanes 8, smallest -1 cycles``, while
  32 lanes kept 11;
- hand-off constraints, with a copy of the partition's functional SS SDC whose
  east outputs carry 290 ps instead of 300: ``fail: func SS: 51 endpoints
  differ, the most 10.000 ps at eng_mant[28]``.


Flow gates that could not fail
------------------------------

The flow's gate named seven layout figures but checked each only where a
stage summary held it, and only the top's final stage wrote one (the router's
DRC count). The wiring check ran only in the partition's final stage. Flat
timing wrote its summaries and exited 0 whatever the slack, and nothing read
them. The global-route and final stages of both levels now write wiring
faults, unrouted nets, router DRC, global-route overflow, supply pins off
their net, supply nets not in one piece, macro legality and the placement
check's count into the last stage's summary, from one sourced script
(``flow/scripts/stage_figures.tcl``). The gate fails on any figure that is
missing or not 0. Unconstrained endpoints and constraints that match nothing
are left to the sign-off's early run in CI, which judges both in each mode on
the placed layout. ``make top-flat`` now fails on any negative slack or failing
end in either mode and corner unless ``signoff/pending`` lists it with its
figure. The final DEFs of both levels came out byte for byte as before::

    stage figures: wiring_faults 0, unrouted_nets 0, router_drc 0, overflow 0, unconnected_supply 0, split_supply_nets 0, macro_violations 0, placement_violations 0
    lbt_top at 6_final: 8 slack figures, 8 of 8 zero figures, 0 failing, 0 listed as pending, 0 stale pending rows
    func FF hold all: wns +0.3 ps (u_cot.request[16]$_DFFE_PP_/D), tns 0.0 ps, 0 failing ends

=============================== ====================== ======================
check                           before                 after
=============================== ====================== ======================
layout figures, partition       none written           8, all 0
layout figures, top             router DRC only        8, all 0
a figure missing                passes                 fails
``make top-flat`` at -0.3 ps    exit 0                 exit 2
=============================== ====================== ======================

Each figure was seen to fail once on a database changed in a scratch session:
a destroyed wire (``wiring_faults 1``, ``unrouted_nets 1``), a supply pin taken
off VDD (``unconnected_supply 1``), a lone VDD shape (``split_supply_nets 1``),
an SRAM moved over another, a macro left unfixed, turned or moved past the core
edge (``macro_violations`` 1 to 6, ``placement_violations 1``), a cell moved
onto its neighbour (``router_drc 11``) and a routing obstruction at global
route (``overflow 310``). The flat gate failed on a summary with one figure
changed to -0.3 ps, on a summary without the FF corner, on an unreadable line,
on a missing file and on a pending row with the wrong figure or with nothing
failing under it. The early run judges the placed layout only, and the
constraint files name only ports, clocks and library cells, which no later
stage changes.

Flat timing of both levels, on the layouts of release 1.1 (func and shift, tns
0 and no failing end anywhere):

====== ====== ================= ================= ================= =================
mode   corner setup, all (ps)   setup, registers  hold, all         hold, registers
====== ====== ================= ================= ================= =================
func   SS     +17.1             +26.8             +15.7             +15.7
func   FF     +201.3            +314.5            +0.3              +6.4
shift  SS     +505.3            +505.3            +15.7             +15.7
shift  FF     +619.2            +619.2            +0.3              +6.4
====== ====== ================= ================= ================= =================

Result stream under a core reset
--------------------------------

A core reset that fell at the pins while beam packets left the stream kept
``res_tvalid`` at 1 and moved beats for up to 38 core cycles, until the reset
was applied, and then dropped ``res_tvalid`` wherever the packet stood. A
scheduler held in the same reset saw beats while in reset, and one that kept
its state saw beat 0 of a beam packet followed by the next packet. The stream's
output register took its valid and its loads from the applied reset alone,
while the COT link already closed at the announcement. The release's RTL and
bench are locked, so the mend is an ECO (``make eco``): a patch in ``eco/``
gates the stream's ready and valid with the announcement, and a second patch
gives the bench's core_reset run the trials of the verification plan (Core
reset timing).

On the layout, the scripted stage takes the released top's final database and
puts in an AND gate behind the ``res_tready`` port buffer, one ahead of the
``res_tvalid`` output buffer, and a buffer on the inverted output of the
announcement register (run E1, 34 s)::

    eco: 2 loads of res_tready moved behind eco_ready_gate
    eco: 2281 fill cells taken out
    eco: eco_ready_gate (AND2x2_ASAP7_75t_SL) at 449.118 112.320
    eco: eco_valid_gate (AND2x2_ASAP7_75t_SL) at 449.442 107.460
    eco: 0 router DRC violations

Every start cell is locked while the legalizer places the three cells, and
fill is taken out only within 3 µm of them and put back after. The six nets
that they touch are routed anew. The sign-off's frozen check on the ECO found
ports, pins, pin order, outline, placement and clock tree unchanged, with
``cells_added=3 cells_removed=0 cells_resized=0 cells_moved=0
nets_rerouted=7``. The flow's figures before and after:

=============================== =================== ===================
figure (flow, SDC uncertainty)  release 1.1 (T6)    after the ECO (E1)
=============================== =================== ===================
setup WNS, SS                   +26.8 ps            +26.8 ps
hold WNS, FF                    +8.7 ps             +8.7 ps
``res_tready`` to a register    +62.6 ps setup      +46.0 ps setup
                                +15.5 ps hold       +22.2 ps hold
into ``res_tvalid``             +133.7 ps setup     +118.9 ps setup
router DRC, wiring, overflow    0                   0
=============================== =================== ===================

The port paths were read with each layout's extracted parasitics at both
corners. The equivalence checker proved the ECO's
netlist equal to the patched RTL, the scan shift passed through all 64 chains,
and flat timing kept +0.3 ps of hold at FF with the ports (``cot_data[16]``).
The stage's result is the same byte for byte on a clean clone.

The bench patch was seen to fail on the released RTL. A bench-only sign-off
run of the released top with the patched bench ended::

    fail run/test=core_reset: BENCH FAIL: 12 errors, after: ERROR 8586935: res_tvalid is 1 after edge 6 from the fall of core_rst_n, but must be 0 from edge 6 until the core leaves reset

and the resets run failed with the same message (2 errors), while the other
ten runs passed. With the RTL patch all twelve runs passed at both levels, and
a coverage-only run of the patched top reached 720 of 720 lines and 287 of 287
branches. The twelve runs took 53.3 s at the top and 68.6 s in the partition
on a machine shared with other sign-off runs, where the unchanged bench took
58.3 s, so the added trials cost about 0.7 s of the bench's time.

Landing checks past three hours
-------------------------------

The CI run of the landing at ``2cd0a1d`` was stopped at its limit of 10,800 s
with every step passed so far::

    PASS flow-lbt_top_eco               269 s
    PASS checks-lbt_top_eco              75 s
    PASS function-lbt_subband          4621 s
    PASS function-lbt_top_eco          5055 s
    make: *** [Makefile:279: ci] Terminated

The two sign-off function checks (lock, design, bench, coverage, mutants) ran
one after the other, and each spends most of its time in single-threaded
simulator builds of the whole top, 40 minutes for the bench alone. The ECO's
check took the place of the released top's and its bench is longer, so the
sum passed the limit, where the landing of ``19b2169`` had passed in 5,865 s.

Those checks read only the RTL, the bench and the ECO's patched copy, so
``scripts/ci.sh`` now makes the patched copy first and starts both checks in
the background with ``-j 5`` each, beside the flow and the own checks. The two
early runs go side by side after the flow. A background check passes only on
its own exit status, and a check that leaves no verdict fails. That was seen
on a stand-in ``signoff`` that failed one configuration (``FAIL
function-lbt_top_eco``, ``18 passed, 1 failed``, exit status 1).

``.ci/run`` on a clean clone of ``cb9b1ae`` with an empty ``HOME`` and an
empty build folder then ended ``19 passed, 0 failed`` after 98 minutes, with
M6, a record run and a faults run beside it on the same machine:

============================ =============== ===============
step                         at ``2cd0a1d``  at ``cb9b1ae``
============================ =============== ===============
flows of both levels and ECO 895 s           1,856 s
function, partition          4,621 s         5,571 s (beside)
function, ECO                5,055 s         5,911 s (beside)
early runs                   not reached     226 s and 300 s
whole run                    over 10,800 s   about 5,920 s
============================ =============== ===============

Fifth release run
-----------------

Run M5 is one ``make signoff`` of commit ``1b68570`` on a clean clone with an
empty build folder, with the ECO. The flows of both levels and the ECO took
about 20 minutes and gave the same final DEFs as the development build, byte
for byte (``9_final.def`` and ``6_final.def`` also as in release 1.1). The own
checks all passed:

- equivalence of the partition's final netlist with its RTL, and of the
  ECO's final netlist with the patched RTL (``Verdict: EQUIVALENT``), scan
  shift (8 and 64 chains) and four-state reset (no unknown control output);
- floorplan, scan and routing targets (18 and 73 items), the gates at
  ``9_final`` and ``7_eco`` (``8 of 8 zero figures, 0 failing``), flat timing
  of the ECO's top (``0 unread, 0 failing``), the SLVT share (10.3% of the
  die), the memory map (1,344 words, no mismatch) and the bench at 32, 16 and
  8 lanes (decision latency 1,068 cycles).

The partition's sign-off (S13) ended::

    PASS  faults       6 of 6 items passed, 4286 s
    PASS  record       22 of 22 items passed, 0 s
    SIGNOFF PASS lbt_subband: 30 passed; not applicable: frozen, antenna, levels, goals

with the scanpick run in its bench (the twelve runs took 64 s beside the other
jobs), gatesim and mutants, whose survivors are S10's two. The ECO's sign-off
(S14) had just started when the session ended, and gave no verdict. ``runs/signoff.csv`` had no row for the ECO's configuration, and
the sign-off command records only outside a release run, so the ECO's figures
were recorded by runs with ``--only`` on the development build, whose layout is
the same byte for byte.
Bench, size, placement, routing, slack and goals were recorded so (16
figures). The power run counted only the top's own 10.0 mW, because the
partition's report that it read came from a power-only run and not from a
whole sign-off, and its row was dropped. Power, timed endpoints and exceptions
are therefore not recorded yet, and the ECO's record check would fail on them
in a release run.

Sixth release run
-----------------

Run M6 is one ``make signoff`` on a clean clone of ``2cd0a1d`` with an empty
build folder. While the partition's sign-off ran, the clone was fast-forwarded
to ``2d11076``, which adds the ECO's record rows (power, timed endpoints and
exceptions, from a non-release run on M5's build after S13) and changes CI's
script. Neither file is read by the flow, the own checks or the partition's
sign-off, and the ECO's sign-off started on ``2d11076``.

The flows of both levels and the ECO took 22 minutes and gave the same final
DEFs as M5 and the development build, byte for byte (``9_final.def``
``2d3b9ca5``, ``6_final.def`` ``ae6eb646``, ``7_eco.def`` ``96b2d4f4``). The
own checks all passed, with the figures of M5: equivalence of both final
netlists (``Verdict: EQUIVALENT``), scan shift (8 and 64 chains), four-state
reset, floorplan, scan and routing targets (18 and 73 items), the gates at
``9_final`` and ``7_eco`` (``8 of 8 zero figures, 0 failing``), flat timing of
the ECO's top in both modes (``0 unread, 0 failing``, +0.3 ps of hold at FF
with the ports), the SLVT share, the memory map (1,344 words, no mismatch)
and the bench at 32, 16 and 8 lanes (1,068 cycles).

The partition's sign-off (S15) ended::

    PASS  bench        16 of 16 items passed, 4637 s
            note: the runs took 56 s in all; over 40 s makes gatesim and mutants slow
    PASS  gatesim      24 of 24 items passed, 5012 s
    PASS  faults       6 of 6 items passed, 4506 s
    PASS  record       22 of 22 items passed, 0 s
    SIGNOFF PASS lbt_subband: 30 passed; not applicable: frozen, antenna, levels, goals

with the figures of S13 (setup +32.3 ps, hold +3.7 ps at FF, port skew
10.9 ps, 33.24 mW, 0.263% and 0.254%) and its two mutant survivors. The ECO's
sign-off (S16) was still running when this record was written, with every
check that had ended passed (frozen, equivalence, RTL, LVS, bench, coverage,
slack, gatesim, power, IR, routing, mutants and DRC among them).
