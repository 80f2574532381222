Proofs of the surviving mutants
===============================

The sign-off's own proof of a survivor leaves the inputs of the mutated
module free, and there each of the four mutants below does change an output.
We therefore built two harnesses under ``proofs/`` that put the mutated unit
among the design's own modules, so that it sees only inputs that the design
can give it. Each harness is compared with the same harness over a copy of
the RTL in which the mutant is applied by a patch
(``proofs/mutants/NAME.patch``, never applied to ``rtl/``). ``make proofs``
runs all four and fails unless every one ends equivalent. It is not part of
CI because its run time is unknown.

None of the four is shown equivalent yet, so all four stay listed survivors
and still rest on the reasoning in the verification plan (Mutants that
survive). For the command data
mutant the model check found a difference that needs a core reset shorter
than the specified minimum (see below).

Harnesses
---------

Both harnesses instantiate the RTL modules as they are. The glue between them
repeats a few lines of the enclosing level, named below.

========================== =========================================== ==========================================
harness                    real modules                                left free
========================== =========================================== ==========================================
``lbt_proof_command``      ``lbt_core_reset``, ``lbt_ring_node``       the registered reset pins, the ring
                           (``TOP`` = 0, with its core half),          inputs, ``scan_start``, ``hold`` and
                           ``lbt_sb_regs``, ``lbt_codebook``           ``scan_en``
``lbt_proof_snapshot``     the top's ``lbt_core_reset`` and            both reset pins of the partition, the
                           ``lbt_slot_ctrl`` (with its skip queue),    slot controller's inputs, the samples,
                           the whole ``lbt_subband``                   the ring and scan inputs
========================== =========================================== ==========================================

The command harness wires the command port as ``lbt_subband`` does
(``cmd_done`` is the OR of both done signals, and the codebook write request
is ``cmd_valid`` with the codebook operation). The partition registers its
two reset pins once before they reach this logic, so a free registered reset
is exactly as free as the pin.

The snapshot harness builds the top's core reset from the partition's reset
pin the way ``lbt_top`` does: one register of the inverted pin and then
``lbt_core_reset``. The partition does the same inside, so the slot
controller and the partition leave reset in the same cycle, as in the top.
The slot controller's inputs (``slot_strobe``, ``run``, ``pause``,
``window_len``, ``scan_done``, ``hold_request`` and ``skip_take``) come from
the top's register block, sample pipeline and decision logic, and leaving
them free only adds behaviours.

A signal left free where the design drives it can only add behaviours, so an
equivalence shown with it free holds in the design. It can also add
differences that the design never shows, which is why each harness keeps the
neighbours that the argument for its mutant rests on.

Memory macros
-------------

``proofs/fakeram_256x64.sv`` and ``proofs/fakeram7_256x32.sv`` take the place
of the macro models in the proofs. Each passes the macro's pins to a black box
(``lbt_proof_ram64``, ``lbt_proof_ram32``) with the address masked by the chip
enable and the write data masked by the write, and returns the box's output.
Both designs get the same box output whenever the masked pins agree, and the
pins are compared in every cycle. This is needed for the command data mutant,
whose ``cmd_data`` differs from the design's between writes, where the macro
does not read it. It rests on the macro's model, which reads its address only
when enabled and its data only in a write.

How each proof is run
---------------------

The equivalence checker compares the reference of the original harness with
a netlist of the mutant harness, synthesized with registers kept as written.
Both designs are taken after the reset (40 cycles with both reset pins
asserted), with registers free (not paired), both clocks listed and
``scan_en`` held at 0. Only its pass line counts as equivalent.

Where the equivalence checker gives no answer, ``make proofs`` runs the open
model checker on a miter of the same two harnesses, as a stand-in. Both
designs are read from their RTL, the clocks and the clock-gate latches become
logic of one global step, every register starts from 0 in both designs (as in
the sign-off's own proof), and the boxes become common inputs and compared
outputs. The miter is reduced by signal correspondence and then given to
PDR.

Free clocks and resets in every step would let the ring clock run several
cycles while the core clock stands still, or a reset last a few cycles, and
the design is never used that way. The wrappers ``*_clocked.v`` therefore
add two pieces of the environment that the specification states:

- ``proofs/lbt_proof_ring_clock.v`` lets ``ring_clk`` rise only after four
  rising edges of ``core_clk`` since its last rise. The constraints give the
  ring clock 6.75 core periods, so every run of the design keeps this bound.
- ``proofs/lbt_proof_reset_length.v`` holds each reset, once asserted, for at
  least its minimum length from the interface description (136 core cycles
  for the core reset, 16 ring cycles for the ring reset).

The equivalence checker has no such constraints, so its runs take every
clock order and reset length that it models.

Results
-------

The figures come from the runs in the run table at the end. The wall times
are those of the equivalence checker or of the model checker alone.

======================================= ========== ================================ ======================================
mutant                                  harness    equivalence checker              model check (stand-in)
======================================= ========== ================================ ======================================
``read_data`` loaded in every cycle     command    no answer (exit 2) after 433 s   no answer in 900 s (X4), nor with the
(``lbt_ring_core_side.sv:93``)                     (X1), 434 s (X10)                reset lengths in 1200 s (X11)
``cmd_data`` loaded outside its         command    no answer (exit 2) after 301 s   difference at step 142 (X5) and 98
capture (``lbt_ring_core_side.sv:86``)             (X2), 362 s (X3)                 (X6), outside the specification, no
                                                                                    answer with the reset lengths in
                                                                                    1200 s (X12)
``snap`` without reset                  snapshot   no answer (exit 2) after 574 s   no answer in 1500 s (X8)
(``lbt_subband.sv:105``)                           (X7)
``start`` while a conversion runs       snapshot   no answer (exit 2) after 575 s   no answer in 1500 s (X9)
(``lbt_snapshot.sv:36``)                           (X13)
======================================= ========== ================================ ======================================

The equivalence checker found no relation between the registers of the two
designs in any run, also with the registers that no reset sets taken alike in
both designs (X3) or chosen after the reset (X10). On the whole partition
with all its inputs free it gave no answer for the read data mutant either
(X0, 292 s). The data registers of the command path (``cmd_data``,
``read_data``, the ring node's result and the read register of
``lbt_sb_regs``, 192 bits) have no reset, and the checker reports them as
left unset. The two command mutants are equivalent only under the
handshake's ordering, an invariant over the ring node's state, both
synchronizers and the core half, and the checker did not find it within its
budget. The snapshot harness holds the whole partition with its 32 lanes,
and neither checker reduced it far enough to decide. The model check's
signal correspondence still left 10,931 of 18,086 registers.

We replayed the trace of X6 on the miter. The ring node accepts a codebook
write just before a core reset is announced and keeps loading its data words,
because the announcement blocks new requests but does not stop a load in
progress. It toggles the request while the core reset is applied. In the trace
the applied reset lasts only about 14 core cycles, fewer than the ring side
needs to see it and clear the held request (about three ring cycles). The core
half leaves the reset, sees the pending toggle and takes the request, and one
ring cycle later the ring side clears ``held_data``. The design then writes
the word that it captured, the mutant the cleared zeros, so the two differ at
the macro's write pins. With the minimum core reset of 136 cycles at the pins
the applied phase lasts about 100 core cycles (about 15 ring cycles), so the
clear comes first. The trace is therefore outside the specification. X12
repeats the proof with the reset lengths and ended without an answer when its
1200 s ran out, with PDR at its 45th step. X14 and X15 ran the two command
mutants through ``make proofs`` as it stands, with a model check budget of
9,000 s. The equivalence checker again gave no answer, and PDR was still at
its 61st and 62nd step when the budget ran out.

The trace also shows what the design itself does after a core reset that is
too short: it writes a codebook word that the ring side has already dropped
and will report as refused. This needs a core reset below its specified
minimum, and no run of the bench gives one.

Seen to fail
------------

These runs check that the same flows can see a difference.

================================================= ============================================================
case                                              result
================================================= ============================================================
``read_data`` every cycle, ``lbt_ring_core_side`` not equivalent (exit 1) in 2.9 s, at ``read_data[0]`` (Y1)
alone with its inputs free
``read_data`` never loaded, command harness       equivalence checker: no answer (exit 2) after 245 s (Y2),
(``proofs/mutants/read_data_never.patch``)        model check: difference at step 58 in 53 s (Y3), and at
                                                  step 57 in 76 s with the reset lengths (Y5)
``snap`` stuck at 0, snapshot harness             equivalence checker: no answer (exit 2) when its 600 s ran
(``proofs/mutants/snap_stuck_at_0.patch``)        out (Y4), model check not run
================================================= ============================================================

The equivalence checker finds mutant 1 once the environment is taken away,
and the model check finds a mutant that does change an output inside the
command harness. The equivalence checker found neither bad mutant inside the
harnesses, so on these harnesses its "no answer" says nothing either way.
``make proofs-fail`` runs both bad mutants and passes only if both end not
equivalent. With the snapshot harness as it is, the second one ends with no
answer, so the target fails. It stays in as a listed miss.

Weaknesses
----------

- None of the four survivors is shown equivalent. The reasoning in the
  verification plan (Mutants that survive) still stands unchecked.
- The equivalence checker models the two clocks in its own way and takes no
  reset lengths. With two clocks its pulse rule is off, so glitches and
  crossings go unchecked.
- ``scan_en`` is held at 0 for the equivalence checker and left free in the
  model check. Both harnesses take the functional mode alone.
- The model check starts both designs from zeros. A register that no reset
  sets can power up otherwise on silicon. Its ring clock bound, reset lengths
  and global step are the model's, and it reads the RTL with the open front
  end, while the equivalence checker reads the reference of synthesis.
- The candidate of the equivalence checker is a synthesized netlist of the
  mutant, so its proof would also lean on synthesis keeping the mutant as
  written. The synthesis of the command harness made 16 result bits constant
  (``result_data[31:16]`` is only ever loaded with 0).
- The macro pins are compared masked, which rests on the macro model.
- ``make proofs`` and ``make proofs-fail`` were not run end to end. Their
  steps were run one by one with the same commands and settings, and one
  proof was run through ``make`` with short budgets to check the recipe.

Open items
----------

- A smaller sound harness for mutants 3 and 4. The edge registers sit inside
  ``lbt_subband``, so any harness that holds the mutated line holds the whole
  partition, and the lanes are most of its registers.
- A proof of the two command mutants: either a longer model check with the
  reset lengths, or invariants of the handshake given to the checker.

Runs
----

Each run is one of the proofs as ``make proofs`` runs it, with the budget and
the threads named. X4 to X9 and Y3 were made before the reset lengths were
added to the wrappers.

===== ============================================================ ===================
run   what                                                         budget, threads
===== ============================================================ ===================
X0    equivalence checker, ``read_data`` every cycle, whole        300 s, 4
      ``lbt_subband`` with its inputs free
X1    equivalence checker, ``read_data`` every cycle               600 s, 2
X2    equivalence checker, ``cmd_data`` outside capture            600 s, 2
X3    as X2, registers without reset alike in both designs         600 s, 2
X4    model check, ``read_data`` every cycle                       900 s, 1
X5    model check, ``cmd_data`` outside capture                    900 s, 1
X6    as X5, ring clock after six core edges                       900 s, 1
X7    equivalence checker, ``snap`` without reset                  600 s, 1
X8    model check, ``snap`` without reset                          1500 s, 1
X9    model check, ``start`` while converting                      1500 s, 1
X10   as X1, registers without reset chosen after the reset        600 s, 1
X11   as X4, with the reset lengths                                1200 s, 1
X12   as X5, with the reset lengths                                1200 s, 1
X13   equivalence checker, ``start`` while converting              600 s, 1
X14   as X2, then X12 with a 9,000 s budget                        600 + 9,000 s, 2
X15   as X1, then X11 with a 9,000 s budget                        600 + 9,000 s, 2
Y1    equivalence checker, ``lbt_ring_core_side`` alone            300 s, 1
Y2    equivalence checker, ``read_data`` never loaded              300 s, 1
Y3    model check, ``read_data`` never loaded                      900 s, 1
Y4    equivalence checker, ``snap`` stuck at 0                     600 s, 1
Y5    as Y3, with the reset lengths                                900 s, 1
===== ============================================================ ===================

The checkers' own verdict lines are kept with the tools (see ``tools/``).
