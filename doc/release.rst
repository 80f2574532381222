Release note
============

Purlin-LBT 1.1 is the current release of the block for chip integration, at
commit ``35983a3``. It is signed off at both levels with the release bars. It
differs from release 1.0 (commit ``eb663cd``) only in the bench, which gained
the cbcount run. The RTL, constraints and flow did not change, and one ``make
signoff`` of ``35983a3`` on a clean clone with an empty build folder (run M4
in the run records) rebuilt both layouts byte for byte as in 1.0.

======================== ============================================================
run                      result
======================== ============================================================
S10, partition           SIGNOFF PASS with the release bars, 30 checks passed;
                         frozen, antenna, levels and goals not applicable; mutants
                         29 of 30 and 19 of 20
S12, top                 SIGNOFF PASS with the release bars, 32 checks passed;
                         frozen and antenna not applicable; mutants 30 of 30 and
                         18 of 20
own checks               all passed (equivalence, scan shift, four-state, floorplan
                         and routing targets, flat timing, SLVT share, memory map,
                         16 and 8 lanes)
======================== ============================================================

The top's sign-off inside the ``make signoff`` call of M4 (S11) was stopped
before its verdict, with 24 checks passed and none failed. S12 is that
sign-off run again in full, on the same clone and build folder, so the top's
verdict of 1.1 does not come from the single call.

Release 1.0 at ``eb663cd`` was signed off by one ``make signoff`` on a clean
clone (run M3, 13,681 s), which gave SIGNOFF PASS with the release bars on the
partition (S8, 30 checks) and on the top (S9, 32 checks), with every own check
passed.

Since release 1.1
-----------------

The top has one ECO on the released layout (``make eco``): from the
announcement of a core reset the result stream shows and moves no beat, the
COT link takes no request, and a packet under way is abandoned, as the
interface now states. The RTL and bench changes are patches in ``eco/``, the
layout change is three cells and six rerouted nets, and the ECO has its own
sign-off configuration with the released layout as its frozen start. The
flow's gates and the flat timing check now fail on a missing or failing
figure. The ECO is not yet signed off: its release run (M5) gave SIGNOFF PASS
for the partition (S13, 30 checks) with every own check passed, but ended
before the ECO's own sign-off could give a verdict, and
the top after the ECO is not a release until the ECO's sign-off passes with
the release bars.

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

- Four mutant survivors in the sign-off's count (one of 30 and one of 20
  in the partition, two of 20 at the top), which no legal run can catch. Since
  the release, proofs by invariant show all four to change no output in
  functional mode after a core reset of the specified length, with the last
  step argued (proofs document). One top branch is not reached by any run
  (``scan_pick``), as the verification plan lists.
- The bench's eleven runs take longer than the sign-off's guidance of 40 s on
  a loaded machine (45.5 s in S10, 26.2 s in S12).
- Power and IR drop are estimates: they rest on the SRAMs' stated power and
  typical views and on activity without cell delays. The DRC deck runs on a
  sample of windows.
- The sign-off's equivalence and RTL checks leave scan out, and part of the
  partition's RTL check rests on random cycles rather than a proof.
- The top's flow repairs hold against more uncertainty than the SDC's, because
  sign-off's extraction reads some paths a few ps worse than the flow's.
