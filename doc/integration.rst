Integration notes
=================

Purlin-LBT is delivered as one hard block, ``lbt_top``, which contains six
copies of the hardened partition ``lbt_subband``. This note is for the chip
integrator and the host software. The ports, registers and packet formats are
in the interface specification, and the floorplan and budgets in the block
plan.

Hand-off views
--------------

``make LEVEL=lbt_subband handoff`` and ``make top-handoff`` write the views
under ``build/<level>/handoff`` from a clean checkout. The text views that a
chip team reads (the partition's LEF and Liberty, and the SDC of each level by
mode and corner) are also committed under ``handoff/``, and the sign-off's
rebuilt check proves them equal to the ones just built. The hand-off notes
describe each view, the pins, clocks, supply and scan.

=============== ============================================================
view            contents
=============== ============================================================
GDS             final layout, the kit's cells merged, SRAMs as black boxes
DEF             final placed and routed design
LEF             abstract of the partition with its pins and M1 to M5
                obstructions
Liberty         partition timing view per corner (SS, TT, FF), each written
                in a session of its own from an SDC without set_driving_cell
netlist         final Verilog netlist with scan stitched
SPEF            extracted parasitics per corner
SDC             standalone constraints of each level, functional and shift
                modes, one file per corner
=============== ============================================================

The codebook macros (fakeram_256x64 and fakeram7_256x32) are taken from the
installed ASAP7 release by ``make setup``. They have typical timing only, so
they carry a 10% derate in every corner.

Physical interface
------------------

The outline is a rectangle twice as wide as it is high, and it is fixed at RTL
freeze (see the block plan). The north-east corner, 15% of the width by 30% of
the height, is kept free for the die's process monitor and fuse bank. It holds
no cells and no M1 to M5 wiring. Top-level routing may cross it on M6 and M7,
and the M8/M9 supply mesh crosses it.

=============== ================================================================
edge            pins
=============== ================================================================
west            ``chz_data``, ``chz_valid``, ``chz_slot`` (M4 and M6)
east            ``res_*`` and ``cot_*``, in the lower 70% of the edge
south           ring, clocks, resets, ``scan_en``, ``test_mode``, scan chains,
                between 30% and 70% of the width
=============== ================================================================

Signals use M1 to M7. M8 and M9 carry the supply mesh. Each rail is fed from
its own bump grid at a 40 µm pitch in both directions, the VDD and VSS grids
offset by half a pitch, with the bumps on the M9 straps. The static drop budget
is 2.5% of the supply at the top and 0.5% inside each partition.

Clocks and resets
-----------------

``core_clk`` (1.35 GHz) and ``ring_clk`` (200 MHz) are asynchronous to each
other. Both must run while either reset is asserted, and each reset must be
held for its minimum length (136 core cycles for ``core_rst_n``, 16 ring cycles
for ``ring_rst_n``). Both resets are asynchronous at the pins and are
synchronized inside the block. A core reset is announced to the ring domain 32
core cycles before it is applied, so the ring refuses requests from the
announcement on. ``core_rst_n`` is also the reset of the result stream and the
COT link, and the beam scheduler's side of both must be reset with it: from the
announcement no beat moves and no request is taken, and a packet under way is
abandoned without ``res_tlast``.

In scan shift mode the tester drives both clock ports at 100 MHz with
``scan_en`` and ``test_mode`` at 1. There are 64 chains. Bits 8k to 8k+7 of
``scan_in`` and ``scan_out`` are the chains of partition ``u_sbk``, with 8k+7 on
``ring_clk``. Bits 48 to 62 are the top's own chains on ``core_clk`` and bit 63
its chain on ``ring_clk``. The flops are ASAP7 scan flops with only an inverted
output, so each chain inverts at every flop; the scan shift simulation shows
the expected pattern for each chain.

Host programming
----------------

The host reaches every register and the codebooks through the register ring.
Each packet returns at ``ring_out_*`` with its outcome in the header. A refused
packet is sent again. A register read is sent until it is accepted, the first
pass fetching the value into the node.

After reset the sequence is:

1. Load the codebook of each partition: one codebook write per 96-bit word,
   address 8b + k at hop 1 + s for partition ``u_sbs``. The memory map document
   gives every bit.
2. Write the 256 thresholds (``THR_SB`` and ``THR_WB``) and ``BACKOFF``.
3. Write ``WINDOW`` if the window differs from the default 4 µs.
4. ``CTRL.run`` is 1 after reset, so sensing starts with the next slot strobe.

To change codebook entries while sensing runs, set ``CTRL.pause``, read
``STATUS`` until ``paused`` is 1, write the entries, and clear pause. Slots
that close while paused are reported as skipped, and the first results after
pause clears come from a window that closed after it.

Power
-----

Each SRAM macro is taken at 2.5 mW at full read rate in the static drop
analysis, on top of its Liberty clock power. Each codebook bank has a clock gate
that opens only for an access of that bank, so during a scan only one bank of
each partition is clocked.
