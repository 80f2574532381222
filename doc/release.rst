Release note
============

Purlin-LBT 1.0 is the first release of the block for chip integration,
prepared at commit ``b3a2fb9``. It is not signed off at the top. One ``make signoff`` of that commit on a clean clone, with
an empty build folder, rebuilt both levels to GDS and their hand-off views and
ran the sign-off command with the release bars on each level and the
project's own checks beside them (run M2 in the run records, 6,977 s).

======================== ============================================================
run                      result
======================== ============================================================
S6, partition            SIGNOFF PASS with the release bars, 30 checks
S7, top                  SIGNOFF FAIL, 27 checks passed; power, IR drop, levels,
                         electrical (three bare scan inputs) and record failed
own checks               all passed (equivalence, scan shift, four-state, floorplan,
                         SLVT share, memory map, 16 and 8 lanes)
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

- The top's power, IR and levels checks did not read the partition's report in
  M2, which ran the two sign-offs side by side; ``make signoff`` runs them in
  turn again, and has not been rerun.
- Three scan inputs (``scan_in[0]``, ``[2]``, ``[3]``) have no port buffer.
- The record lacked the top's new ``die_aspect`` figure, now recorded.

- Mutant survivors without a test that catches them, and one top branch that
  no run reaches (``scan_pick``), as the verification plan lists.
- Power and IR drop are estimates: they rest on the SRAMs' stated power and
  typical views and on activity without cell delays. The DRC deck runs on a
  sample of windows.
- The top's flow repairs hold against more uncertainty than the SDC's, because
  sign-off's extraction reads some paths a few ps worse than the flow's.
