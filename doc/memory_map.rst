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
bank, with each 96-bit word in bits 95:0 and bits 127:96 unused. That
arrangement is not used in this design.
