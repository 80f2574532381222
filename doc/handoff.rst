Hand-off notes
==============

Purlin-LBT goes to the chip team as one hard block, ``lbt_top``, which contains
six placed copies (``u_sb0`` to ``u_sb5``) of the hardened partition
``lbt_subband``. The chip team gets the top's layout with the partition's
layout merged into it, the partition's abstract for use wherever the partition
is timed or placed on its own, and the constraints of both levels. This note
says what each view is, how it is made, and what the block expects from its
surroundings. The ports, registers and reset rules themselves are in the
interface specification, and the floorplan and budgets in the block plan.

Views
-----

Every view is written from the final layout by a make target, from a clean
checkout. The text views carry a header that names the target and the script
they come from, and they are committed under ``handoff/``. ``make signoff``
builds them again from a clean checkout, and the sign-off command compares the
committed copies with the rebuilt ones (its ``rebuilt`` check), so a committed
view that no longer matches its layout fails sign-off. The large views are not
committed.

============================== ========================= ===================================== ===========
view                           level                     file                                  committed
============================== ========================= ===================================== ===========
LEF abstract                   lbt_subband               ``lbt_subband.lef``                   yes
Liberty, SS, TT and FF         lbt_subband               ``lbt_subband_<corner>.lib``          yes
SDC, each mode and corner      both                      ``<level>_<mode>_<corner>.sdc``       yes
GDS                            both                      ``<level>.gds``                       no
DEF                            both                      ``<level>.def``                       no
Verilog netlist                both                      ``<level>.v``                         no
SPEF, one for each corner      both                      ``<level>_<corner>.spef``             no
============================== ========================= ===================================== ===========

``make LEVEL=lbt_subband handoff`` and ``make top-handoff`` write all views of
their level under ``build/<level>/handoff``. The top is handed over as it
stands after its ECO: ``make eco-handoff`` writes its GDS, DEF, netlist and
SPEF under ``build/lbt_top_eco/handoff``, and its constraints are the top's,
which the ECO leaves unchanged. ``make LEVEL=lbt_subband
handoff-update`` and ``make top-handoff-update`` then copy the text views into
``handoff/`` for a commit. The GDS holds the kit's cells, and at the top the
partition's GDS, with the SRAM macros as black boxes because the kit has no
layout for them. The netlist is the routed one with scan stitched. ASAP7 has one
set of extraction rules, so the three SPEF files of a level hold the same
parasitics.

The partition's abstract is written by ``make LEVEL=lbt_subband abstract``, and
the hand-off target adds the header. Each corner's Liberty is written in a
session of its own, because with several corners loaded every view would take
the slow corner's clock-to-output. The session reads the functional
constraints without their ``set_driving_cell`` lines, since a driving cell
would be folded into every input arc. The early times stand in the timing
groups that have an ``sdf_cond``. The LEF keeps shapes within 1 µm of the
partition's edge as drawn and cuts every obstruction back to 50 nm around the
signal pins of its layer, so that the top's wires can land on the pins.

Constraints
~~~~~~~~~~~

The constraints that sign-off reads (``constraints/<level>.sdc``) count every
port budget from the mean clock arrival at the level's registers, which a
helper of the sign-off command works out on the layout. The hand-off SDC is
plain SDC with no helper. We write it from a session that loads the final
layout and its SPEF, reads the sign-off SDC in the mode, and writes what the
timer then holds. The mean arrival becomes a ``-reference_pin`` on the one
register nearest to it. Sign-off picks that register at each corner apart,
and the pick differs between corners, so there is one SDC for each mode and
corner. A single SDC for all corners, with the registers picked at SS, was
tried first on the current build. At FF it read the worst hold slack of the
partition 1.7 ps lower than the sign-off SDC did (1.850 ps against 3.551 ps in
functional mode), so it was not used. Ports under equal constraints are
grouped into one command. The reference registers move whenever the clock
tree changes, so the top's SDC files have to be written and committed again
after every new top layout, even when the constraints themselves are
unchanged.

Each hand-off target checks its SDC. It times the final layout once with the
sign-off SDC and once with each hand-off SDC, in sessions of their own with the
same corner, netlist, SPEF, derates and analysis settings. It compares the
worst and total slack of setup and hold, the warnings of the timer's
constraint check and the slack of every endpoint by name. The comparison is
written to ``build/<level>/reports/handoff_<mode>.txt``, and the target fails
on any difference over 0.001 ps. In the release run M3 (one ``make signoff``
of commit ``eb663cd``) every endpoint agreed:

=========== ====== ======== ============= ============ ===========
level       mode   corner   setup WNS     hold WNS     endpoints
=========== ====== ======== ============= ============ ===========
lbt_subband func   SS       +26.818 ps    +14.593 ps   25,333
lbt_subband func   TT       +227.496 ps   +9.499 ps    25,333
lbt_subband func   FF       +314.542 ps   +3.551 ps    25,333
lbt_subband shift  SS       +560.800 ps   +14.593 ps   25,333
lbt_subband shift  TT       +618.667 ps   +9.499 ps    25,333
lbt_subband shift  FF       +650.527 ps   +3.551 ps    25,333
lbt_top     func   SS       +28.080 ps    +15.667 ps   62,359
lbt_top     func   TT       +132.737 ps   +10.149 ps   62,359
lbt_top     func   FF       +200.411 ps   +4.466 ps    62,359
lbt_top     shift  SS       +505.310 ps   +15.667 ps   62,359
lbt_top     shift  TT       +578.076 ps   +10.149 ps   62,359
lbt_top     shift  FF       +619.225 ps   +4.466 ps    62,359
=========== ====== ======== ============= ============ ===========

These sessions use the flow's own extraction, so their slack is not the
sign-off figure. Sign-off extracts the layout again and read +32.3 ps setup
at SS and +3.7 ps hold at FF on the partition (S8), and +33.1 ps and
+4.6 ps on the top (S9). A top session at TT or FF reads the partition's Liberty of
that corner. The comparison was seen to fail once on a bad input, run by hand
on a copy of the partition's SS functional SDC in which the east outputs had
290 ps instead of 300 ps. It reported 51 endpoints that moved by up to
10.000 ps, while the worst slack did not move.

The register nearest the mean also depends on the timer's delays. The sign-off
command times in OpenROAD, which on the same DEF and SPEF picks other
registers from the sign-off SDC than the flow's timer does. In a trial on the
current build, OpenROAD then read the hand-off SDC up to 0.9 ps away from the
sign-off SDC on paths from and to the ports. The top's worst setup slack at SS was
+12.160 ps against +12.919 ps, and the partition's worst hold slack at FF
+3.525 ps against +3.696 ps. Sign-off also extracts the layout again, so its
own pick can differ once more.

Pins and budgets
----------------

A budget is the share of the clock period that the SDC leaves outside the
level, counted from the mean clock arrival at the level's registers. Every
minimum delay is 0, so hold is checked against a path with no delay outside.
Inputs are driven by a ``BUFx4_ASAP7_75t_L`` and the clock ports by a
``BUFx8_ASAP7_75t_L``. Outputs see 4.0 fF at the partition and 8.0 fF at the
top.

Partition (134.514 x 104.76 µm):

===== ======================================================= ====== ======= ============================
edge  pins                                                    layer  count   budget, in or out
===== ======================================================= ====== ======= ============================
west  ``smp_data``, ``smp_valid``, ``ctl_*``                  M4     134     300 ps on core_clk (in)
east  ``eng_valid``, ``eng_beam``, ``eng_mant``, ``eng_exp``   M4     46      300 ps on core_clk (out)
south ``ring_in_*``, ``ring_out_*``                           M5     68      2.5 ns on ring_clk
south ``core_rst_n``                                          M5     1       300 ps on core_clk
south ``ring_rst_n``                                          M5     1       2.5 ns on ring_clk
south ``scan_in``, ``scan_out`` (bits 0 to 6)                 M5     14      300 ps, in shift 4.0 ns
south ``scan_in``, ``scan_out`` (bit 7)                       M5     2       2.5 ns, in shift 4.0 ns
south ``scan_en``, ``test_mode``                              M5     2       300 ps, held by case analysis
south ``core_clk``, ``ring_clk``                              M5     2       clocks
===== ======================================================= ====== ======= ============================

The west pins lie between 22.66 and 57.41 µm from the south edge, the east
pins between 27.17 and 56.83 µm, and the south pins between 0.77 and 133.34 µm
from the west edge. The resets reach a partition from the top's synchronizers
through two registers, so at the partition's pins they are synchronous to
their own clocks.

Top (516.24 x 258.12 µm):

===== =================================================================== ======== ======= ==================================
edge  pins                                                                layers   count   budget, in or out
===== =================================================================== ======== ======= ==================================
west  ``chz_data``, ``chz_valid``, ``chz_slot``                           M4, M6   775     335 ps on core_clk (in)
east  ``res_*``, ``cot_*``                                                M4, M6   167     300 ps on core_clk
south ``ring_in_*``, ``ring_out_*``                                       M5, M7   68      2.5 ns on ring_clk
south ``scan_in``, ``scan_out`` on core_clk                               M5, M7   114     300 ps, in shift 4.0 ns
south ``scan_in``, ``scan_out`` on ring_clk (7, 15, 23, 31, 39, 47, 63)   M5, M7   14      2.5 ns, in shift 4.0 ns
south ``scan_en``, ``test_mode``                                          M5       2       300 ps, held by case analysis
south ``core_rst_n``, ``ring_rst_n``                                      M5       2       asynchronous, see below
south ``core_clk``, ``ring_clk``                                          M7       2       clocks
===== =================================================================== ======== ======= ==================================

The east pins stand in the lower 70% of the east edge (87.18 to 145.55 µm),
and the south pins between 30% and 70% of the width (154.90 to 361.36 µm). The
top's resets are asynchronous at the pins. Each is bounded by one period of
its clock (740.7 ps and 5.0 ns) with ``-ignore_clock_latency`` and has no hold
check, because it reaches only the first stage of its synchronizer.

Clocks
------

``core_clk`` runs at 740.7 ps (1.35 GHz) and ``ring_clk`` at 5.0 ns. The two
are asynchronous, and in scan shift both run at 10 ns. The tables give the
insertion delay from the clock port to the registers' clock pins in the
release run (flow extraction, final stage reports), as minimum, mean and
maximum over the registers. Macros are left out of the means.

============ ========== ========================= =========================
level        clock      SS                        FF
============ ========== ========================= =========================
lbt_subband  core_clk   164.6, 174.7, 189.0 ps    96.1, 103.9, 113.3 ps
lbt_subband  ring_clk   63.9, 65.6, 67.9 ps       38.9, 40.9, 43.2 ps
lbt_top      core_clk   344.0, 368.8, 408.2 ps    204.3, 222.8, 242.6 ps
lbt_top      ring_clk   237.1, 243.6, 248.3 ps    145.5, 149.6, 151.1 ps
============ ========== ========================= =========================

Inside the partition the SRAM clock pins arrive 12.5 to 20.5 ps ahead of the
register mean at SS and 0.4 to 9.9 ps ahead at FF, because the macro inputs
need 50 ps of hold. At the top the tree delivers each partition's clock early
by the partition's own latency, which the top's reports take from the clock tree
paths of the partition's Liberty.
The table gives the arrival at each partition's clock pin and the offset of the
partition's register mean from the top's register mean, at SS.

========== ================== ================= ================== =================
instance   core_clk at pin    core_clk offset   ring_clk at pin    ring_clk offset
========== ================== ================= ================== =================
u_sb0      181.6 ps           -16.3 ps          171.0 ps           -9.8 ps
u_sb1      195.7 ps           -2.7 ps           178.9 ps           -2.1 ps
u_sb2      199.2 ps           +3.0 ps           173.6 ps           -7.1 ps
u_sb3      182.2 ps           -15.2 ps          174.7 ps           -4.3 ps
u_sb4      185.9 ps           -11.3 ps          181.7 ps           +2.8 ps
u_sb5      186.2 ps           -11.5 ps          170.1 ps           -10.7 ps
========== ================== ================= ================== =================

At FF the core_clk offsets lie between -2.4 and +11.5 ps and the ring_clk
offsets between -3.7 and +5.0 ps. The west strip's 775 port registers have a
tree of their own with a trunk from the core_clk port (see the block plan), and
lie within 6 ps of each other at every corner.

Supply
------

Each rail is fed from its own grid of 16 µm bumps at a 40 µm pitch in both
directions, centred on the M9 straps of that rail. The VDD and VSS grids are
offset by half a pitch. Positions are bump centres in µm from the die's
south-west corner.

====== ======= ===================================== ===========================
rail   bumps   x                                     y
====== ======= ===================================== ===========================
VDD    91      10.28 + 40i, i = 0 to 12              11.08 + 40j, j = 0 to 6
VSS    78      30.28 + 40i, i = 0 to 12              31.08 + 40j, j = 0 to 5
====== ======= ===================================== ===========================

Placement writes the bumps, and ``make top-bumps`` (``scripts/bump_sources.py``)
turns each bump into five feed points along its strap in the top's sign-off
configuration (``[power.sources]``), 455 for VDD and 390 for VSS.

The top's mesh has M8 straps 0.544 µm wide at a 5.4 µm pitch and M9 straps
1.6 µm wide at a 40 µm pitch, offset 10 µm. The M8 straps are kept narrower
than 0.64 µm because the via stacks down to M5 take their width on M6, where
the deck allows no wider wire. A partition has M1 and M2 rails and M5 straps
0.12 µm wide at a 5.4 µm pitch. Its M5 straps are its supply pins (VDD and
VSS in the LEF), and the top joins them to M8 by via stacks through M6 and M7.

The static drop budget of 3% is shared as 0.5% inside a partition and 2.5% at
the top, since the drops add. Sign-off read 1.83% on VDD and 1.72% on VSS at
the top (S9), and 0.263% and 0.254% inside the partition (S8), so each rail
drops 2.09% (VDD) and 1.97% (VSS) in all.

Keep-out, layers and guard bands
--------------------------------

The north-east corner of the top, 77.44 x 77.44 µm, is kept free for the die's
process monitor and fuse bank. It holds no cells, no macros and no M1 to M5
wiring. Top-level signals may cross it on M6 and M7, and the M8/M9 mesh crosses
it. ``make top-route-check`` checks the routed top against this.

================= ==============================================================
level             layers
================= ==============================================================
lbt_subband       M1 to M5. Signals on M2 to M5, clocks on M4 and M5, pins on
                  M4 (west and east) and M5 (south), supply pins on M5.
lbt_top           M1 to M9. Cell pins on M1, signals on M2 to M7, clocks on M4
                  to M7 (trunks on M6 and M7 over the partitions, branches on
                  M4 and M5 in the channels), supply mesh on M8 and M9.
================= ==============================================================

Over each partition the top keeps off the partition's layers, M1 to M5, short
of its edges by 0.2 µm, so that the pins (0.084 µm deep) are still reached
from outside. Along each partition's south edge, bands of M4 and M6 0.2 µm
deep are closed too. The ring, clock, reset and scan pins stand 0.096 µm apart
there, and M6 landings on neighbouring pins broke the end-of-line rules, while
M4 run along the edge dropped V4 vias too close to the partition's own. With
the bands the router comes in to these pins on M5 from below.

Scan
----

There are 64 chains, each in one clock domain. Bits 8k to 8k+7 of ``scan_in``
and ``scan_out`` are the chains of partition ``u_sbk``, with 8k+7 on
``ring_clk``. Bits 48 to 62 are the top's own chains on ``core_clk`` and bit 63
its chain on ``ring_clk``. The lengths below are those of the current build
(``build/<level>/scan_chains.txt``).

================================ ========== ==================================
chains                           clock      flops in each
================================ ========== ==================================
partition 0                      core_clk   824
partition 1 to 6                 core_clk   825
partition 7                      ring_clk   216
top 48 to 61                     core_clk   973
top 62                           core_clk   974
top 63                           ring_clk   156
================================ ========== ==================================

In scan shift the tester drives both clock ports at 100 MHz with ``scan_en``
and ``test_mode`` at 1. In functional mode both are 0. The flops are ASAP7 scan
flops with only an inverted output, so each chain inverts at every flop.

Resets
------

``core_rst_n`` and ``ring_rst_n`` are asynchronous and active low at the top's
pins, and each is synchronized in its own domain. Both clocks must run while
either reset is asserted.

=========== =================================== ====================================
reset       minimum assertion at the pins       after release
=========== =================================== ====================================
core_rst_n  136 core_clk cycles (100 ns)        announced 6 core_clk edges after the
                                                fall and applied 32 cycles later;
                                                ``res_tvalid`` is 0 from the
                                                announcement and ``cot_ready`` one
                                                edge later, until edge 6 after the
                                                release
ring_rst_n  16 ring_clk cycles (80 ns)          packets are taken from the 16th
                                                ring_clk cycle after the release
=========== =================================== ====================================

Estimates and open items
------------------------

Some sign-off figures rest on estimates:

- SRAM power is the specification's 2.5 mW for each macro at full read rate on
  top of its Liberty clock power, and the macros have only typical views, which
  stand in at every corner with a 10% derate.
- Switching activity comes from a simulation without cell delays, so glitch
  power is left out. Power and static IR drop are therefore estimates.
- The DRC deck ran on a sample of windows that the sign-off command draws: 271
  of the top's 1,352, and 36 of the partition's 154.

These checks had nothing to judge in the release run's sign-offs (S15 and S16):

=========== ================ ===========================================================
check       levels           reason
=========== ================ ===========================================================
antenna     both             the kit has no antenna rules
frozen      lbt_subband      the configuration freezes nothing; the top's ECO
                             configuration judges its frozen layout, and its
                             frozen check passed in S16
levels      lbt_subband      no macro of the partition is a hardened block
goals       lbt_subband      no goal has a bound
=========== ================ ===========================================================

Sizes
-----

The large views come from the release run M6, one ``make signoff`` on a clean
clone: the partition's from ``make LEVEL=lbt_subband handoff`` (the same bytes
as in M3) and the top's from ``make eco-handoff``, after its ECO.

============================ ================= ==================
file                         lbt_subband       lbt_top
============================ ================= ==================
GDS                          46,363,518 bytes  188,816,144 bytes
DEF                          41,716,148 bytes  151,127,566 bytes
Verilog netlist              8,539,348 bytes   44,729,585 bytes
SPEF, each corner            36,850,671 bytes  76,820,831 bytes
============================ ================= ==================
