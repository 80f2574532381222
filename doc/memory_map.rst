Codebook memory map
===================

Every partition keeps its 128 beam entries in a codebook of four single-port
banks. A bank is 256 words of 96 bits, built from two macros that stand side by
side and share address, chip enable and write enable. The ``fakeram_256x64``
holds codebook bits 63:0 and the ``fakeram7_256x32`` holds bits 95:64. The
codebook therefore takes eight macros per partition and 48 in the design.

Logical view
------------

Seen from the ring and from the projection engine, the codebook is one memory
of 1,024 words by 96 bits. Word k (0 to 7) of the entry of beam b is at
address a = 8b + k, which is also the address that a codebook write carries in
its header (see the Purlin-LBT interface, section Register ring). The address
splits as follows.

============ ============ =========================================
address bits beam bits    use
============ ============ =========================================
9:8          6:5          bank
7:3          4:0          entry within the bank
2:0          none         word k of the entry
7:0          4:0 and k    macro word, 8 (b mod 32) + k
============ ============ =========================================

A scan reads the addresses in order, so it stays in one bank for 256 cycles
(32 beams) and then moves to the next.

Put together, word k of beam b in partition ``u_sbs`` is found as follows, with
a = 8b + k and n the bank.

=================== ================================================================
item                where
=================== ================================================================
bank n              a[9:8], which is b div 32
macro word w        a[7:0], which is 8 (b mod 32) + k
codebook bits 63:0  bits 63:0 of word w of ``u_sbs.u_codebook.g_bank[n].u_bank.u_low.u_macro``
codebook bits 95:64 bits 31:0 of word w of ``u_sbs.u_codebook.g_bank[n].u_bank.u_high.u_macro``
weight of lane l    codebook bits 12l + 11 to 12l, the weight of term 8k + l
=================== ================================================================

Banks and macro instances
-------------------------

The instance paths below are inside ``lbt_subband``. At the top they are
prefixed by the partition instance, ``u_sb0`` to ``u_sb5``.

==== ========= ============== ============================================= ==============================================
bank beams     addresses      bits 63:0 (fakeram_256x64)                    bits 95:64 (fakeram7_256x32)
==== ========= ============== ============================================= ==============================================
0    0 to 31   0x000 to 0x0FF ``u_codebook.g_bank[0].u_bank.u_low.u_macro`` ``u_codebook.g_bank[0].u_bank.u_high.u_macro``
1    32 to 63  0x100 to 0x1FF ``u_codebook.g_bank[1].u_bank.u_low.u_macro`` ``u_codebook.g_bank[1].u_bank.u_high.u_macro``
2    64 to 95  0x200 to 0x2FF ``u_codebook.g_bank[2].u_bank.u_low.u_macro`` ``u_codebook.g_bank[2].u_bank.u_high.u_macro``
3    96 to 127 0x300 to 0x3FF ``u_codebook.g_bank[3].u_bank.u_low.u_macro`` ``u_codebook.g_bank[3].u_bank.u_high.u_macro``
==== ========= ============== ============================================= ==============================================

Within a bank, beam b takes macro words 8 (b mod 32) to 8 (b mod 32) + 7 in
both macros. For bank 1, for example, beam 32 is in macro words 0 to 7, beam 33
in words 8 to 15 and beam 63 in words 248 to 255.

Terms and lanes
---------------

Word k holds the weights of terms 8k to 8k + 7, and the weight of term 8k + l
is in codebook bits 12l + 11 to 12l, where projection lane l picks it up. The
terms are numbered as in the Purlin-LBT interface, section Covariance.
R01 stands for the covariance entry of ports 0 and 1, and so on.

==== ======== ==========================================================================
word terms    contents, lanes 0 to 7
==== ======== ==========================================================================
0    0 to 7   R00, R11, R22, R33, R44, R55, R66, R77
1    8 to 15  Re R01, Re R02, Re R03, Re R04, Re R05, Re R06, Re R07, Re R12
2    16 to 23 Re R13, Re R14, Re R15, Re R16, Re R17, Re R23, Re R24, Re R25
3    24 to 31 Re R26, Re R27, Re R34, Re R35, Re R36, Re R37, Re R45, Re R46
4    32 to 39 Re R47, Re R56, Re R57, Re R67, Im R01, Im R02, Im R03, Im R04
5    40 to 47 Im R05, Im R06, Im R07, Im R12, Im R13, Im R14, Im R15, Im R16
6    48 to 55 Im R17, Im R23, Im R24, Im R25, Im R26, Im R27, Im R34, Im R35
7    56 to 63 Im R36, Im R37, Im R45, Im R46, Im R47, Im R56, Im R57, Im R67
==== ======== ==========================================================================

The 96 bits do not divide evenly between the two macros, so the weight of lane 5
is split between them. Note that the projection engine must join the two halves
of that weight from both read ports.

==== ============= ======================== ========================
lane codebook bits fakeram_256x64           fakeram7_256x32
==== ============= ======================== ========================
0    11:0          11:0
1    23:12         23:12
2    35:24         35:24
3    47:36         47:36
4    59:48         59:48
5    71:60         63:60, weight bits 3:0   7:0, weight bits 11:4
6    83:72                                  19:8
7    95:84                                  31:20
==== ============= ======================== ========================

A codebook write on the ring carries the word as three data words, bits 31:0,
63:32 and 95:64. The first two go to the ``fakeram_256x64`` and the third is
exactly the ``fakeram7_256x32`` word.

Example
-------

We take word 2 of beam 40 in partition ``u_sb3``. Its address is
8b + k = 322 (0x142). Bits 9:8 of the address are 01, so the word is in
bank 1, and bits 7:0 give macro word 66 (0x42). Beam 40 is entry 8 of bank 1, and
8 (b mod 32) + k = 66 agrees.

Suppose the word holds the weights 1, -1, 2047, -2048, 5, -6, 0 and 291 in lanes
0 to 7. The 96-bit word is then 0x123000FFA0058007FFFFF001, and the two macros
hold the following.

==================================================== ========== ==================
instance                                             macro word contents
==================================================== ========== ==================
``u_sb3.u_codebook.g_bank[1].u_bank.u_low.u_macro``  66         0xA0058007FFFFF001
``u_sb3.u_codebook.g_bank[1].u_bank.u_high.u_macro`` 66         0x123000FF
==================================================== ========== ==================

Lane 5 carries term 21 (Re R23) with weight -6, which is 0xFFA in 12 bits. Its
low four bits (0xA) are bits 63:60 of the ``fakeram_256x64`` word and its upper
eight bits (0xFF) are bits 7:0 of the ``fakeram7_256x32`` word.

The ring packet that writes this word is the header 0x38000142 (codebook write,
hop 4, address 0x142) followed by the data words 0xFFFFF001, 0xA0058007 and
0x123000FF.

Other macro shape
-----------------

The requirements also permit four ``fakeram_256x128`` per partition, one per
bank. That shape was rejected (see the Purlin-LBT block plan, section Codebook
memory), but its map is given here for comparison. The macro also has 256
words, so the bank and the macro word are the same as in the built shape. Each
96-bit word would sit whole in bits 95:0 of one macro word, and bits 127:96 of
every word would be unused. With the bank holding that one macro in place of
``u_low`` and ``u_high``, its path would end in ``g_bank[n].u_bank.u_macro``.

=================== ==================================== ====================================
item                built shape                          ``fakeram_256x128``
=================== ==================================== ====================================
macros              8 per partition, 48 in all           4 per partition, 24 in all
bank n              a[9:8]                               a[9:8]
macro word w        a[7:0]                               a[7:0]
codebook bits 63:0  ``u_low``, bits 63:0                 the bank's macro, bits 63:0
codebook bits 95:64 ``u_high``, bits 31:0                the bank's macro, bits 95:64
unused bits         none                                 127:96 of every word
lane 5 weight       split, 63:60 of ``u_low`` and 7:0    bits 71:60 of one word
                    of ``u_high``
=================== ==================================== ====================================

In the example above, word 66 of the bank 1 macro of ``u_sb3`` would hold
0x00000000123000FFA0058007FFFFF001.

Check in simulation
-------------------

``make memmap-check`` runs a testbench of its own (``tb/lbt_memmap_tb.sv``)
that loads the acceptance set through the ring, as the acceptance run does. It
writes the whole codebook of one partition (``u_sb1`` with the default seed 1)
and beams 0, 31, 32, 63, 64, 95, 96 and 127 in each of the others, from the
version 0 case files. It then reads all 48 macro models directly and compares
every macro word with the word that the table above and the case file put
there. The models start unknown, so every word outside the load must still be
unknown, which catches a write that landed in the wrong place. Because it reaches
inside the design, this bench is not one of the sign-off runs. With
``+seed=N`` the full codebook goes to partition N mod 6 instead. Seeds 0 to 5
all pass, so every partition has been checked with its full codebook.

The plusarg ``+swap_bank_bits`` (``make memmap-check MEMMAP_ARGS=+swap_bank_bits``)
makes the bench expect a[7:6] as the bank and a[9:8] with a[5:0] as the macro
word. That run must fail, and it does.

In the table, "written" counts unloaded words that no longer read unknown.

============================== ======= ========== ======== ======= ======
run                            checked mismatches unloaded written result
============================== ======= ========== ======== ======= ======
``make memmap-check``          1,344   0          4,800    0       pass
same, with ``+swap_bank_bits`` 1,344   960        4,800    240     fail
============================== ======= ========== ======== ======= ======

The failing run printed these two summary lines of the bench::

  memory map: 1344 words checked, 960 mismatches, 4800 unloaded words, 240 written
  MEMMAP FAIL: 1200 errors

Six of the eight entries in each partly loaded partition move under the swapped
map (beams 0 and 127 do not), which gives the 240 words written outside the
expected places. In the full partition 768 words move, and 48 of them happen to
hold the same value as the word that the swapped map expects there, so 720 of
the mismatches are in that partition.

The check covers the built shape only. The map of the ``fakeram_256x128``
shape is not simulated, because no RTL of it exists.
