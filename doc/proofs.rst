Proofs of the surviving mutants
===============================

The sign-off's own proof of a survivor leaves the inputs of the mutated
module free, and there each of the four mutants below does change an output.
We tried two routes to show that, inside the design, none of them does.

The first route compares a harness of the design's own modules with the same
harness over a copy of the RTL in which the mutant is applied by a patch
(``proofs/mutants/NAME.patch``, never applied to ``rtl/``). ``make proofs``
runs it for all four. The equivalence checker gave no answer on any of them,
and neither did the open model checker on a miter of both copies, because the
miter keeps the whole datapath of both in its cone.

The second route proves, in one copy of the unmutated RTL, that the cycle in
which the mutant would first differ never comes, and argues from the RTL text
that the outputs are then equal (Proofs by invariant, below). It shows all
four mutants to change no output, in functional mode, from the first core
reset of the specified length on. ``make invariant-command`` and ``make
invariant-snapshot`` run these proofs and fail unless each one ends proved,
and ``make invariant-command-fail`` and ``make invariant-snapshot-fail`` show
each bad input with its trace. None of these targets is part of CI. The
sign-off's mutant check still counts the four as survivors, because its own
proof takes the mutated module alone.

Miter proofs
------------

Harnesses
~~~~~~~~~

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
~~~~~~~~~~~~~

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
~~~~~~~~~~~~~~~~~~~~~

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
~~~~~~~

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
~~~~~~~~~~~~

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
~~~~~~~~~~

- The miters decided none of the four survivors.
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

Runs
~~~~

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

Proofs by invariant
-------------------

A mutant differs from the design in one expression. From a common state both
follow the same run until the first cycle in which that expression takes
another value and a register reads the difference. We write this divergence
condition as a property over the design's own signals and prove, in one copy
of the unmutated RTL inside a harness of its real neighbours, that it never
holds after the reset. Only control is in the cone of such a property, so the
data registers that kept the miters undecided drop out. The proofs use
SymbiYosys with ABC's PDR, one solver thread a run, as a stand-in for the
equivalence checker, which gave no answer on these mutants. The step from a
property to equal outputs is short and is argued from the RTL text. It is not
model-checked.

Command path
~~~~~~~~~~~~

The read data mutant (``lbt_ring_core_side.sv:93``) and the command data
mutant (``lbt_ring_core_side.sv:86``) each differ from the design in one
register enable. ``make invariant-command`` runs their proofs and ``make
invariant-command-fail`` the bad inputs and reachability checks, three at a
time. The files are ``proofs/lbt_invariant_command_*`` and
``proofs/invariant_command_*.sby``.

What is proved
^^^^^^^^^^^^^^

Each property is checked in the step in which the reading register takes its
value, on the values of the step before the edge.

===================================== ==========================================================
property                              statement
===================================== ==========================================================
read data, partition and top          whenever the ring side takes a read result
                                      (``take && held_op == OP_READ`` at a ring edge), the load
                                      enable of ``cmd_rdata`` has not fired since the core
                                      half's last ``complete``
command data, partition and top       whenever ``cmd_data`` is read, no ring edge has written
                                      ``held_data`` since the core edge before the last
                                      ``capture``
``eng_valid``, partition              ``eng_valid`` is never high in two core cycles in a row
core reset sequence, both levels      the reset is applied only while it is announced, only after
                                      it has been announced for 32 cycles, and once applied it
                                      stays for at least 104 cycles, and the top and ``u_sb0``
                                      announce and apply it in the same cycle
===================================== ==========================================================

The monitors that track these windows are two flags in
``proofs/lbt_invariant_command_check.v``. Both start set, so that a take or a
read before the first completion or capture counts as a failure. The load
enable of ``cmd_rdata`` is ``register_request`` in ``lbt_sb_regs``. In
``lbt_top_regs`` we use ``start`` or either remote answer
(``thr_read_req && thr_read_ack``, ``cot_read_req && cot_read_ack``), which
covers all four branches of its load. A ``held_data`` write is any ring edge
with ``clear`` or in the ``LOAD`` state, which covers both branches that
assign it. The read of ``cmd_data`` is a codebook grant (``grant != 0``) in the
partition and ``write`` in ``lbt_top_regs`` at the top.

Harnesses
^^^^^^^^^

======================================== ================================================ =========================================
harness                                  real modules                                     left free
======================================== ================================================ =========================================
``lbt_invariant_command_partition``      the whole ``lbt_subband`` behind the top's       the partition's sample and control
                                         reset synchronizers and registers                inputs, the ring inputs
``lbt_invariant_command_top``            the top's reset front end, the ring head         the slot controller's counters, the
                                         (``TOP`` = 1), ``lbt_top_regs``,                 energy gather's ``capture_valid`` and
                                         ``lbt_threshold``, ``lbt_cot``                   ``capture_beam``, the COT link and the
                                                                                          result stream's inputs, the ring inputs
``lbt_invariant_command_reset_path``     the whole ``lbt_top``                            everything but the clocks and reset pins
======================================== ================================================ =========================================

The mutated module sits in every ring node, so both contexts are proved. The
six partitions are identical and each has its own ring node, so the
partition proof holds for each of them. The probes are hierarchical
references, and the RTL is read as it is. The top harness repeats the reset
front end and the wiring of ``lbt_top`` in a few lines of glue, and these
were compared with ``lbt_top`` by reading only.

Environment
^^^^^^^^^^^

The model steps one global clock. Each clock input is high in exactly the
steps that hold its edge, and every register, clock gate included, takes the
value of its input in that step. A clock gate is its latch seen at the edge,
so it passes the edge when its enable (or ``SE``) is high in that step.
``core_clk`` is free. ``ring_clk`` rises after at least 4 and at most 8 core
edges, which covers the 6 or 7 of the specified clocks (740.7 ps and 5 ns,
see the interface description, Clocks and resets). Steps without any edge
are left out, because nothing changes in them. Every design register starts
from any value.

The core reset is handled in two parts, because PDR gave no answer within
10 minutes when the pin counter, the synchronizers and the 32-stage history
of ``lbt_core_reset`` sat in one proof with the handshake (D1, D2). The reset
path proof takes the whole top level with the core reset pin held low for at
least 136 core edges once it falls, as the interface description gives. It
proves the reset sequence rules above at the ring node inputs of the top and
of ``u_sb0``. In the handshake proofs the two outputs of ``lbt_core_reset``
are cut and become free signals of the core domain, which change only with a
core edge and follow the same rules, with 32 cycles in place of 104. That is
weaker than what the reset path proof gives, so every run of the design is
also a run of the handshake proofs. The ring reset pin is held low for at
least 16 ring edges once it falls.

The remaining assumptions are these.

- The checks start at the first ring edge that clears the held request
  during the first reset that is applied for 8 cycles, beginning 40 or more
  core cycles after power-up. The first reset of the specified length always
  gives this.
- ``scan_en`` and ``test_mode`` are 0, which is functional mode.
- ``read_hit`` of the ring node is cut and free, so a read may hit or miss
  at any time. This only adds behaviours, and it takes the address registers
  out of the cone.
- At the top, ``capture_valid`` is never high in two core cycles in a row
  once the core has been reset. ``lbt_energy_gather`` registers
  ``eng_valid`` of ``u_sb0`` into ``capture_valid`` and clears it while the
  reset is applied, and the partition proof shows the property for
  ``eng_valid`` (I4). This step is argued. The reset path proof shows that
  both levels apply the reset in the same cycle, so both count as reset
  together.

Without the last assumption the top's read data property fails (F6). In
the trace a ring reset drops a remote threshold read, ``thr_read_req`` stays
set while ``capture_valid`` is held high for the whole reset, and the late
answer completes the next command in its first cycle. The design relies on
gaps in ``capture_valid`` here.

Structural step
^^^^^^^^^^^^^^^

The read data mutant loads ``read_data`` with ``cmd_rdata`` in every core
cycle, the design only on ``complete``. The only reader of ``read_data`` is
``result_data <= read_data`` on ``take && held_op == OP_READ`` in
``lbt_ring_node``. At such a ring edge the design holds ``cmd_rdata`` as it was
at the last completion and the mutant holds it as it was at the last core
edge. ``cmd_rdata`` changes only at a core edge with its load enable, so the
property makes both equal at every take. ``result_data`` is then equal, and
so is everything that it feeds. A ``result_data`` loaded before the checks
start can differ, but it never reaches the ring afterwards. The reset clears
``result_valid`` while it is seen, ``result_valid`` is set again only
together with a new load of ``result_data``, and the ring words take
``result_data`` only after a read hit, which needs ``result_valid``.

The command data mutant loads ``cmd_data`` with ``held_data`` in every core
cycle but the capture. At a read the design holds ``held_data`` as it was at
the capture. The mutant holds it as it was at the last core edge, or, in the
cycle right after the capture, at the core edge before it. ``held_data``
changes only at a ring edge with ``clear`` or in ``LOAD``, so the property
makes both equal at every read. In the partition ``cmd_data`` reaches only the
codebook macros, whose model takes ``wd_in`` only with ``ce_in`` and
``we_in``, that is with the bank's grant bit, and the bank's clock gate
passes the edge in that cycle. At the top ``cmd_data[12:0]`` reaches
``lbt_top_regs`` and ``cmd_data[31:0]`` reaches ``lbt_threshold``. Every
register that takes them is loaded under ``write``, or under the reset, in
which case the loaded value does not depend on ``cmd_data``. The upper bits
are not used.

With both values equal at every read, the design and the mutant keep equal
states apart from the mutated register, and by induction they stay equal at
every output from the start of the checks on. The ring nodes are connected
only through the ring words, and each proof leaves its ring inputs free, so
the argument holds for all seven nodes together.

Results
^^^^^^^

The wall times are those of single runs through ``make``, three at a time on
one machine, with the number of registers that remain in the model.

====== ============================================== ========= ==========================
run    proof                                          registers result
====== ============================================== ========= ==========================
I1     core reset sequence, both levels               134       proved in 324 s
I2     read data, partition                           119       proved in 113 s
I3     command data, partition                        120       proved in 359 s
I4     ``eng_valid``, partition                       80        proved in 1 s
I5     read data, top                                 126       proved in 19 s
I6     command data, top                              127       proved in 6 s
====== ============================================== ========= ==========================

Seen to fail
^^^^^^^^^^^^

Each bad input runs the same script with one assumption taken away. The
reachability runs assert that the watched event never happens after the
checks start, and each must fail, so that none of the proofs above holds
only because its trigger cannot occur.

====== ================================================================ ============================
run    case                                                             result
====== ================================================================ ============================
F1     reset path, core reset pin free                                  failed at step 9 in 11 s
F2     read data, partition, applied reset of any length                failed at step 133 in 63 s
F3     command data, partition, applied reset of any length             failed at step 101 in 26 s
F4     read data, top, applied reset of any length                      failed at step 108 in 23 s
F5     command data, top, applied reset of any length                   failed at step 97 in 20 s
F6     read data, top, ``capture_valid`` free                           failed at step 158 in 39 s
R1     partition, a read result is taken                                failed at step 82 in 31 s
R2     partition, ``cmd_data`` is read by a grant                       failed at step 83 in 65 s
R3     partition, ``eng_valid`` rises                                   failed at step 63 in 4 s
R4     top, a read result is taken                                      failed at step 82 in 19 s
R5     top, ``cmd_data`` is read by a write                             failed at step 74 in 23 s
====== ================================================================ ============================

F3 is the case of X6 again. The core reset is applied for two cycles while
the ring side is loading a codebook write that it accepted just before the
announcement was seen. The core half leaves the reset and captures the
request, and only then does the ring side see the application and clear
``held_data``, so the grant in the next cycle would write the cleared word in
the mutant. F2 and F4 come from a short reset as well, there with a take that
no completion preceded. With the reset rules in place none of these traces
exists.

Margins
^^^^^^^

These runs vary one setting of I2, I3, I5 and I6 and are not part of the
make targets.

====== ==================================================== ==================================
run    setting                                              result
====== ==================================================== ==================================
W1     ring reset pin free, partition, read data            proved in 69 s
W2     ring reset pin free, partition, command data         proved in 222 s
W3     ring reset pin free, top, read data                  proved in 21 s
W4     ring reset pin free, top, command data               proved in 6 s
W5     ring clock 3 to 8 core edges, partition, read data   proved in 175 s
W6     ring clock 3 to 8 core edges, partition, command     proved in 11 s
       data
W7     ring clock 4 to 16 core edges, partition, read data  failed at step 881 in 329 s
W8     ring clock 4 to 16 core edges, partition, command    failed at step 168 in 89 s
       data
W9     ring clock 4 to 16 core edges, top, read data        failed at step 168 in 51 s
W10    as W7, applied reset of at least 104 cycles          proved in 507 s
W11    as W8, applied reset of at least 104 cycles          proved in 302 s
====== ==================================================== ==================================

The minimum length of the ring reset is therefore not needed. With a ring
clock of up to 16 core cycles, 32 cycles of applied reset are too few for
the ring side to see the application and clear the held request before the
core half leaves the reset. The 104 cycles that the reset path proof gives
are enough for that ring clock in the partition (W10, W11). The top was not
run with it.

Weaknesses
^^^^^^^^^^

- The structural steps are argued from the RTL, not model-checked, and so
  are the glue of the top harness and the step from ``eng_valid`` to
  ``capture_valid``.
- The claim starts with the first reset. Before it, the codebook can be
  written from power-up state, and the word written differs between the
  design and the command data mutant. Neither is defined by the
  specification.
- The global step makes simultaneous edges sample the values from before
  both, and it models a synchronizer as two ideal registers. Metastability
  and glitches are not modelled.
- The ring clock is bounded to 4 to 8 core edges a period. A ring clock
  faster than that is not covered.
- Only functional mode is covered. With ``scan_en`` at 1 the top's gated
  registers would take ``cmd_data`` in every cycle in the RTL.
- The asynchronous reset pins are modelled by the core or ring edges that
  sample them low, at least 136 and 16 of them.
- ``read_hit`` is left free, so the proofs do not use the read result
  address.
- The command data step rests on the macro model, which takes its write
  data only with ``ce_in`` and ``we_in``, as the earlier proofs did.
- A ring reset does not clear ``thr_read_req`` or ``cot_read_req`` in
  ``lbt_top_regs``. If a remote read is dropped by a ring reset and its
  answer comes late, it completes the next command early with the old data
  (F6). With the gaps in ``capture_valid`` the threshold unit answers a few
  cycles after the request, long before a ring reset has ended, but that
  timing is our reading of the RTL. The proofs hold only with the gaps.
- The runs D1 and D2 below ended without an answer and were stopped. They are
  kept as the reason for the split of the reset path.

Runs
^^^^

===== ============================================================== ===================
run   what                                                           budget, threads
===== ============================================================== ===================
D1    read data, partition, registers as clocked logic, whole reset  900 s, 1
      path and pin counter in the proof, no answer (frame 125)
D2    as D1 in the global step, no answer (frame 194)                600 s, 1
I1-I6 ``make -j3 invariant-command``              3,600 s each, 1
F1-F6 ``make -j3 invariant-command-fail``         3,600 s each, 1
R1-R5 as F1-F6
===== ============================================================== ===================

Snapshot path
~~~~~~~~~~~~~

The snapshot start while a conversion runs (``lbt_snapshot.sv:36``) and the
edge register ``snap`` without its reset (``lbt_subband.sv:105``) are treated
under the top's slot controller. For the second we also prove a small miter of
the snapshot alone, original against mutated, compared where the buffers read
it. The cones hold the reset path, the slot controller, the edge registers and
the control of the covariance array and of the snapshot, so the lanes' data,
the projection and the codebook drop out. ``make invariant-snapshot`` runs the
proofs, one task at a time, and ``make invariant-snapshot-fail`` the bad
inputs.

Harness and model
^^^^^^^^^^^^^^^^^

``proofs/lbt_invariant_snapshot.sv`` holds the snapshot harness
``lbt_proof_snapshot`` (the top's core reset path, ``lbt_slot_ctrl`` with its
skip queue, the whole ``lbt_subband``) with its outputs left open, and reads
the partition's internal signals by hierarchical reference. The RTL is read as
it is. ``proofs/lbt_invariant_snapshot_miter.sv`` adds the mutant's edge
register and a second ``lbt_snapshot`` (see below), and
``proofs/lbt_invariant_snapshot_scan_pick.sv`` is the harness of the
reachability check at the end of this section. ``proofs/invariant_snapshot.sby``
runs one property a task with SymbiYosys and ABC's PDR, and
``proofs/invariant_snapshot.mk`` gives the make targets.

Each step of the model is one core cycle. The script keeps the cone of the
task's property and stops with an error if any register in it is clocked by
anything but ``core_clk``. The ring clock, the ring reset, the samples, the
ring and scan inputs and the slot controller's inputs (``slot_strobe``,
``run``, ``pause``, ``window_len``, ``scan_done``, ``hold_request``,
``skip_take``) are free in every cycle, which only adds behaviours. The clock
gate cell and the memory macros are black boxes whose outputs become free
signals, and no register of any cone is clocked by a gate. Registers without a
reset start from any value, and undefined values in the RTL become free
signals. The models given to PDR have 78 to 131 latches, 305 for the miter,
the environment's own counters included. Every proof passed with the slot
controller's inputs free, so none of them had to be narrowed.

The environment takes these assumptions:

================================= ================================================== ==========================
assumption                        reason                                             used by
================================= ================================================== ==========================
both core reset sequencers start  after 33 cycles they hold only the pin's history,  all
clear, as if the pin had been     whatever their power-up state, so only cycles
high before power-up              before the first reset are left out
a core reset at the partition's   the interface description gives 136 core cycles    all but ``start_idle``
pin lasts at least 128 cycles     at the top's pins, and we take fewer to allow for  and the search for both
                                  the synchronizer's sampling                        buffers full
functional mode (``scan_en`` = 0) the interface description (Clocks and resets)      ``snap_miter``
================================= ================================================== ==========================

The properties are checked from the cycle after the first applied core reset,
as the sign-off's own proof takes both designs after a reset. ``same_reset``
and ``snap_miter`` are checked from power-up.

Start while converting
^^^^^^^^^^^^^^^^^^^^^^

The mutant drops the term ``group == '0`` from ``start``, so it starts
exactly when the design does or when
``(snap | pending) & lanes_idle & (group != 0)`` holds. ``start_idle``
proves that this condition never holds, with any reset length.

The structural step: in ``lbt_snapshot`` the signal ``start`` is read by the
next values of ``pending`` and ``group``, by ``group_next`` (so by every
``slot_group``) and by the enables of ``shift`` and ``exponent``, and by
nothing else. Everything else is the same in both. So if the mutant and the
design are in the same state in a cycle and the condition is false, their
next states are the same. By induction over the cycles from a common state,
the mutant follows the design in every register and at every output.

Snap without reset
^^^^^^^^^^^^^^^^^^

The mutant's ``snap`` differs from the design's only in a cycle after one with
``rst = 1`` and ``ctl_snap = 1``. The slot controller clears ``ctl_snap``
with the same reset, so such a cycle can only be the first of a reset. If the
next cycle is a reset cycle too, ``pending``, ``target`` and ``group`` clear in
both. The mutant may still start there, and load ``shift``, ``exponent`` and
the slot selects, which have no reset.

Four properties of the design give the argument, and the miter checks it as a
whole:

=================== ================================================================ ===========================
property            statement                                                        part of the argument
=================== ================================================================ ===========================
``same_reset``      the top's applied core reset equals the partition's in every     ``ctl_snap`` and the
                    cycle                                                            partition clear together
``snap_reset_held`` after a cycle with ``rst`` and ``ctl_snap`` at 1, ``rst`` is 1   the difference starts in a
                    again                                                            reset cycle
``after_reset``     after a cycle with ``rst``, ``ctl_snap``, ``pending`` and        it lasts one cycle, and the
                    ``group`` are 0 and ``lanes_empty`` is 1                         slot selects load 0 in both
``fresh_idle``      from a reset cycle until the next ``start``, ``group`` is 0      no buffer is written before
                                                                                     ``shift`` and ``exponent``
                                                                                     are loaded again
``snapshots_agree`` the mutant's snapshot and the design's have equal ``group`` and  the miter (``snap_miter``)
                    ``target`` in every cycle, and equal ``shift``, ``exponent`` and
                    all eight ``slot_group`` copies in every cycle in which a buffer
                    captures (``group != 0`` or ``scan_en``)
=================== ================================================================ ===========================

In the miter the mutant's ``snap`` register is the patched line, without a
reset, and its ``lbt_snapshot`` takes the partition's own ``rst``,
``buffer_select``, ``lanes_idle``, ``lanes_empty`` and ``accumulators``. Both
snapshots start in the same state. The accumulators are cut to a free input
common to both, which only adds behaviours and keeps the lanes out of the
cone.

The structural step: in ``lbt_subband`` the register ``snap`` is read only by
the snapshot's port, so every other unit of the partition is the same in the
mutant and sees the same inputs. The snapshot's outputs are the buffer groups
and ``exponent_a`` and ``exponent_b``. Each is loaded only at a rising edge of
its gated clock, which the clock gate passes when its enable
(``group[g] & ~target`` or ``group[g] & target``) or ``test_enable`` was 1 in
that cycle. It loads ``converted_group``, a function of the accumulators,
``slot_group`` and ``shift``, or ``exponent``. So the buffers of both load at
the same edges with the same values, and the partition's outputs agree. The
gate's behaviour is the kit cell's function and is not modelled.

In scan mode the mutant does differ. With ``scan_en`` free the miter fails
(``snap_miter_scan_fail``), because the open clock gates load the buffers in
the cycle after the mutant's extra start. The testbench holds ``scan_en`` at
0 in every run.

Results
^^^^^^^

All figures come from run V1 (``make invariant-snapshot``, about 9 minutes
in all). Each task ran alone on one thread, beside other jobs on the machine, so
the times are a guide only.

=================== ============================================ ======== ===========
task                what                                         result   wall time
=================== ============================================ ======== ===========
``same_reset``      top and partition reset in the same cycle    proved   0.8 s
``start_idle``      no start condition while converting          proved   17.7 s
``snap_reset_held`` ``ctl_snap`` never in a reset's last cycle   proved   5.8 s
``after_reset``     state after a reset cycle                    proved   0.9 s
``fresh_idle``      no capture between a reset and a start       proved   0.7 s
``snap_miter``      mutant's snapshot against the design's       proved   22.9 s
``cover``           the five witnesses below, reached            covered  485.7 s
=================== ============================================ ======== ===========

The witnesses show that the properties are not vacuous. In the environment of
the proofs, with the 128-cycle reset, a bounded search reached each of these:
a conversion (step 164), a snap waiting for the lanes (165), a second
conversion after a first one (229), a reset that begins in the cycle after a
window close, so that ``rst`` and ``ctl_snap`` are 1 together (163), and a
start that ends the interval of ``fresh_idle`` (164).

Seen to fail
^^^^^^^^^^^^

``make invariant-snapshot-fail`` runs the same script on bad inputs, and
passes only if every check finds its trace. The bad copies of the RTL are
written under ``build/`` by the target. Figures from run V2 (about 1 minute in all).

======================== =================================================== ================ ==========
task                     bad input                                           result           wall time
======================== =================================================== ================ ==========
``same_reset_fail``      sequencers from any power-up state                  failed at step 0 0.8 s
``start_idle_fail``      slot controller with 2-cycle windows and a 1-cycle  failed at step   2.3 s
                         guard                                               43
``snap_reset_held_fail`` no reset length                                     failed at step   1.6 s
                                                                             35
``after_reset_fail``     covariance array whose ``empty`` resets to 0        failed at step   1.6 s
                                                                             35
``fresh_idle_fail``      snapshot whose ``group`` has no reset               failed at step   1.7 s
                                                                             35
``snap_miter_fail``      no reset length                                     failed at step   4.1 s
                                                                             36
``snap_miter_scan_fail`` ``scan_en`` free                                    failed at step   8.0 s
                                                                             36
``cone_fail``            the buffer outputs kept in the model, so that       cone check       0.6 s
                         registers on gated clocks enter the cone            failed
``cover_fail``           ``snap`` stuck at 0                                 four of five     43.9 s
                         (``proofs/mutants/snap_stuck_at_0.patch``)          witnesses not
                                                                             reached
======================== =================================================== ================ ==========

In ``start_idle_fail`` windows close four cycles apart, and ``snap`` arrives
while the fourth group of a conversion is written. In ``snap_reset_held_fail``
the pin is asserted for exactly 33 cycles, which gives an applied reset of one
cycle, and ``ctl_snap`` is 1 in it from the controller's power-up state.
``snap_miter_fail`` is the same reset seen at the miter: one cycle later the
mutant's ``group`` has a bit set and the design's has not. This is also the
trace by which a reset below its minimum length would let the mutant differ at
the outputs. In ``cover_fail`` no conversion can start, so only the witness of
a reset after a window close is reached.

Both buffers full
^^^^^^^^^^^^^^^^^

The verification plan lists the older-buffer choice of ``scan_pick`` as the
top's one unreached branch (Coverage). Its condition, both snapshot buffers
full, was searched for in ``proofs/lbt_invariant_snapshot_scan_pick.sv``, the
same harness with the power-up reset of any length.

With every input of the slot controller free, PDR found a trace at step 427
(``scan_pick_free``, run V3, 17.1 s). The skip queue is filled by four buffers
that ``pause`` drops just after their conversions start. A fifth conversion
fills one buffer while ``pause`` is 1, so it is neither scanned nor dropped.
``pause`` is then 0 for exactly the cycle of a window close, so that the other
buffer starts converting, and 1 again in the next. The real unit cannot give
this, because ``pause`` is a ``CTRL`` field and two register writes cannot be
carried out one cycle apart.

We therefore narrowed the inputs to what the top's own units give, as far as
the trace needs it. After the first reset there is no other, ``run`` and
``window_len`` are set once, ``pause`` changes at most once in 64 cycles, and
``scan_done`` comes no earlier than 1,024 cycles after the scan's
``ctl_scan``, since a scan reads 128 beams of 8 words (Decision latency in the
plan). PDR gave no answer in 900 s (``scan_pick_narrow``, V4). A bounded
search found no trace within 1,116 cycles and ran out of its 1,800 s there
(``scan_pick_deep``, V5). With ``run`` also fixed at 1, the window at 32 cycles
and ``skip_take`` at 0, the bounded search reached 1,091 cycles without a trace
(``scan_pick_guided``, V6) and PDR gave no answer (``scan_pick_guided_pdr``,
V7), both in 1,800 s. The shortest trace that we expect from the controller's
text needs about 1,140 cycles. With the same inputs and the scan shortened to
400 cycles the bounded search found a trace at step 517 (``scan_pick_short``,
run V3, 754 s):

======== =============================================================================
cycle    event
======== =============================================================================
0-32     core reset pin asserted, the applied reset in cycle 34
35-67    window 1 (strobe in cycle 35), buffer 0 converts and is full in cycle 91
91       buffer 0 is scanned from here, ``ctl_scan`` in cycle 92
102-134  window 2, buffer 1 converts
138      ``pause`` set, buffer 1 dropped (skip report 1)
172-204  window 3 closes while paused (skip report 2)
236      ``pause`` cleared
247-279  window 4, buffer 1 converts and is full in cycle 303
314      ``pause`` set, buffer 1 dropped (skip report 3)
327-359  window 5 closes while paused (skip report 4, queue full)
392-424  window 6, ``pause`` cleared in cycle 416, buffer 1 converts and is full
         in cycle 448, while buffer 0 is still scanned
461-493  window 7, closing in cycle 493
492      ``scan_done``, 400 cycles after ``ctl_scan``
493      buffer 0 is free, the window close starts its conversion, and ``snap_now``
         holds off the scan of buffer 1
494      ``pause`` set, and the full queue holds off the drop
517      both buffers full
======== =============================================================================

This is the sequence that the verification plan describes. With a scan of
1,024 cycles the same trace with 624 idle cycles (no strobe, no write) added
before window 7 gives the same end, because the controller's state does not
change while it is idle. That step is argued, not searched. Every input in the
trace is one that the bench can give through ``chz_slot``, the ``CTRL``
register and the stream's back-pressure, but the last ``pause`` write must
take effect in exactly the core cycle after the window close, which itself
follows the end of the scan by one cycle. The bench places a window close to
the cycle, but not the cycle in which a ring write is carried out. The branch
is reachable in the controller, so no exclusion can be claimed. A bench run
would have to sweep the issue time of that ``CTRL`` write until it lands.

Weaknesses
^^^^^^^^^^

- The structural steps are argued from the RTL text and not model-checked.
  The step for ``snap`` also rests on the clock gate cell's function, which is
  a black box in the model.
- The claims hold from the first applied core reset on, and for the miter
  from a common state at power-up. A design and a mutant that differ in their
  power-up state are not compared, as in the sign-off's own proof.
- The reset length of 128 cycles at the partition's pin is taken from the
  136 cycles at the top's pins by reasoning about the synchronizer, not
  proved. Below about 34 cycles the mutant ``snap`` without reset does change
  an output (``snap_miter_fail``).
- The equivalence of ``snap`` without reset holds in functional mode only. In
  scan mode the RTL's open clock gates let the mutant's extra load reach the
  buffers.
- The model steps one core cycle at a time and leaves the ring domain out. The
  script checks that every register in a cone is on ``core_clk``, but the
  claim that the ring domain cannot reach these cones rests on that check and
  on the RTL, not on a two-clock model.
- Undriven and undefined values in the RTL become free signals in the model,
  which adds behaviours and cannot hide a difference, but the open front end's
  reading of the RTL is not compared with synthesis.
- Both buffers full was reached in the narrowed inputs only with a scan of
  400 cycles. The claim that a scan of 1,024 cycles gives the same end is
  argued. The narrowed inputs are our reading of the top's units, not a model
  of them, and the free trace is outside what they give.
- Each proof rests on PDR alone. No second engine or certificate check was
  run on the proved properties.
- The probes are hierarchical references into the RTL, read by the open
  front end. The seen-to-fail runs show that they follow the real nets in
  those cases.

Runs
^^^^

===== ========================================================== ===================
run   what                                                       budget, threads
===== ========================================================== ===================
V1    ``make invariant-snapshot``, seven tasks                   1,800 s a task, 1
V2    ``make invariant-snapshot-fail``, nine tasks               1,800 s a task, 1
V3    ``make invariant-snapshot-scan-pick``, two tasks           1,800 s a task, 1
V4    task ``scan_pick_narrow`` alone                            900 s, 1
V5    task ``scan_pick_deep`` alone, depth 1,500                 1,800 s, 1
V6    task ``scan_pick_guided`` alone, depth 1,300               1,800 s, 1
V7    task ``scan_pick_guided_pdr`` alone                        1,800 s, 1
===== ========================================================== ===================

V4 to V7 were run alone, before the last edits of the harness's comments. V4
and V5 also ran before the ``GUIDED`` parameter was added, which is off in
them.
