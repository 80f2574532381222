Release note
============

Purlin-LBT 1.2 is the current release of the block for chip integration, at
commit ``2d11076``. It is signed off with the release bars, the partition by
its own configuration and the top after its ECO by the ECO's configuration.
It is release 1.1 (commit ``35983a3``) with one ECO on the top's released
layout. From the announcement of a core reset the result stream shows and
moves no beat and the COT link takes no request, and a packet under way is
abandoned, as the interface states (Core reset, Result stream). The partition,
its layout and the top's constraints are as in 1.1.

The ECO is ``make eco``. Its RTL and bench changes are patches in ``eco/``
that make applies to a copy of ``rtl/`` and ``tb/``, and its scripted stage
adds three cells and reroutes six nets on the top's final database of 1.1,
which ``make top`` rebuilds byte for byte. Its sign-off configuration
(``signoff/lbt_top_eco.toml``) includes the top's limits unchanged, takes the
released layout as its frozen start, and has its own goals of three cells
added and none moved, removed or resized. The flow's gates and the flat timing
check now fail on a missing or failing figure.

One ``make signoff`` on a clean clone with an empty build folder (run M6 in
the run records, 25,316 s) rebuilt both levels and the ECO byte for byte as in the
development build and gave:

======================== ============================================================
run                      result
======================== ============================================================
S15, partition           SIGNOFF PASS with the release bars, 30 checks passed;
                         frozen, antenna, levels and goals not applicable; mutants
                         29 of 30 and 19 of 20
S16, top after the ECO   SIGNOFF PASS with the release bars, 33 checks passed;
                         antenna not applicable; frozen layout kept, three cells
                         added; mutants 30 of 30 and 18 of 20; faults 3 of 3
own checks               all passed (equivalence, scan shift, four-state, floorplan
                         and routing targets, flow gates, flat timing in both
                         modes, SLVT share, memory map, 16 and 8 lanes)
======================== ============================================================

M6 started from ``2cd0a1d``, and its clone was fast-forwarded to ``2d11076``
before S16 started. The two commits differ only in CI's script and the ECO's
rows of the record file, which neither the flow nor S15 reads.

Release 1.1 at ``35983a3`` (run M4, S10 and S12) and release 1.0 at
``eb663cd`` (run M3, S8 and S9) were each signed off at both levels with the
release bars. The top of 1.1 let beats move for up to 38 core cycles after
``core_rst_n`` fell and could cut a packet short, which 1.2 mends.

What is handed over
-------------------

- the RTL (``rtl/``), frozen at ``e511bf7``, with its testbench, reference
  model and case files, and the ECO's patches (``eco/``), which make applies
  to a copy for the top;
- the specification (interface), the block plan with the floorplan as built,
  the design review with a planted fault for each serious finding, the
  verification plan and the memory map;
- the partition abstract (``handoff/lbt_subband.lef`` and Liberty at SS, TT
  and FF) and the standalone constraints of each level by mode and corner
  (``handoff/``), each proved equal to the rebuilt view by the sign-off;
- the GDS, DEF, netlist and SPEF of the partition, rebuilt by ``make
  LEVEL=lbt_subband handoff``, and of the top after its ECO, rebuilt by
  ``make eco-handoff``;
- the hand-off notes, which give the pins, clocks, supply, scan and resets.

Open items
----------

- Four mutant survivors in the sign-off's count (one of 30 and one of 20
  in the partition, two of 20 at the top), which no legal run can catch.
  Proofs by invariant show all four to change no output in functional mode
  after a core reset of the specified length, with the last step argued
  (proofs document). They ran on the RTL of 1.1, which the ECO's patch
  changes only in the result stream, which they do not read.
- A mutant in the ECO's gated ready would change only state that the reset
  then clears, so no legal run could catch it. This is reasoning, not a run.
- The bounds that the interface gives with ``res_tready`` at 1 are argued
  from the RTL, and the bench checks none of them as a bound.
- The bench's twelve runs take longer than the sign-off's guidance of 40 s on
  a loaded machine (56 s in S15 and 62 s in S16).
- Power and IR drop are estimates: they rest on the SRAMs' stated power and
  typical views and on activity without cell delays. The DRC deck runs on a
  sample of windows.
- The sign-off's equivalence and RTL checks leave scan out, and part of the
  partition's RTL check rests on random cycles rather than a proof.
- The top's flow repairs hold against more uncertainty than the SDC's, because
  sign-off's extraction reads some paths a few ps worse than the flow's.
