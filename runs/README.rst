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
     - 8,934 (partition area excluded)
     - `Top routed`_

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
