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

Later commits change the documents and the run records only.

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
  in the partition, one of 30 and two of 20 at the top), and one top branch that no run
  reaches (``scan_pick``), as the verification plan lists. The closure's goal
  of 30 of 30 and 20 of 20 is not met.
- Power and IR drop are estimates: they rest on the SRAMs' stated power and
  typical views and on activity without cell delays. The DRC deck runs on a
  sample of windows.
- The sign-off's equivalence and RTL checks leave scan out, and part of the
  partition's RTL check rests on random cycles rather than a proof.
- The top's flow repairs hold against more uncertainty than the SDC's, because
  sign-off's extraction reads some paths a few ps worse than the flow's.
