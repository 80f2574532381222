Release note
============

Purlin-LBT 1.0 is the first release of the block for chip integration, at
commit ``eb663cd``. It is signed off at both levels. One ``make signoff`` of
that commit on a clean clone, with an empty build folder, rebuilt both levels
to GDS and their hand-off views, ran the sign-off command with the release bars
on the partition and then on the top, and ran the project's own checks beside
them (run M3 in the run records, 13,681 s).

======================== ============================================================
run                      result
======================== ============================================================
S8, partition            SIGNOFF PASS with the release bars, 30 checks passed; frozen,
                         antenna, levels and goals not applicable
S9, top                  SIGNOFF PASS with the release bars, 32 checks passed; frozen and antenna not applicable
own checks               all passed (equivalence, scan shift, four-state, floorplan
                         and routing targets, flat timing, SLVT share, memory map,
                         16 and 8 lanes)
======================== ============================================================

After the release the bench gained the cbcount run (commit ``35983a3``),
and the proofs tried on the mutant survivors were added with their harnesses.
The RTL, constraints and flow did not change. One ``make signoff`` of
``35983a3`` on a clean clone (run M4) rebuilt the same layouts, byte for byte,
and gave:

======================== ============================================================
run                      result
======================== ============================================================
S10, partition           SIGNOFF PASS with the release bars, 30 checks passed;
                         mutants 29 of 30 and 19 of 20
S11, top                 not ended when this was written; every check that had
                         ended passed; no mutant survivor of 30, two of 20
own checks               all passed
======================== ============================================================

What is handed over
-------------------

- the RTL (``rtl/``), frozen at ``e511bf7``, with its testbench, reference
  model and case files;
- the specification (interface), the block plan with the floorplan as built,
  the design review with a planted fault for each serious finding, the
  verification plan and the memory map;
- the partition abstract (``handoff/lbt_subband.lef`` and Liberty at SS, TT
  and FF) and the standalone constraints of each level by mode and corner
  (``handoff/``), each proved equal to the rebuilt view by the sign-off;
- the GDS, DEF, netlist and SPEF of each level, rebuilt by
  ``make LEVEL=lbt_subband handoff`` and ``make top-handoff``;
- the hand-off notes, which give the pins, clocks, supply, scan and resets.

Open items
----------

- Mutant survivors without a test that catches them (one of 30 and one of 20
  in the partition, two of 20 at the top, after the cbcount run caught the
  third), and one top branch that no run reaches (``scan_pick``), as the
  verification plan lists. None of the four was shown equivalent in the
  proofs tried. The closure's goal of 30 of 30 and 20 of 20 is not met.
- The bench's eleven runs take longer than the sign-off's guidance of 40 s on
  a loaded machine (45.5 s in S10).
- Power and IR drop are estimates: they rest on the SRAMs' stated power and
  typical views and on activity without cell delays. The DRC deck runs on a
  sample of windows.
- The sign-off's equivalence and RTL checks leave scan out, and part of the
  partition's RTL check rests on random cycles rather than a proof.
- The top's flow repairs hold against more uncertainty than the SDC's, because
  sign-off's extraction reads some paths a few ps worse than the flow's.
