Design review
=============

The block plan was reviewed against the requirements before design work, by
working concrete cases through it. A second review of the plan added the cases
S1 to S4. Each row below gives the failing case as found, its severity, what
changed, and the testbench run or sign-off check that covers it. Testbench runs
are named by their ``+test`` argument (see the verification plan).

Findings
--------

.. list-table::
   :header-rows: 1
   :widths: 5 40 9 30 16

   * - id
     - failing case
     - severity
     - fix
     - covered by
   * - R1
     - The scan steps from address 255 (bank 0) to 256 (bank 1). With the one-hot
       bank select registered on the same edge as the address, bank 0's access is
       steered through bank 1's output, whose chip enable was low, so word 7 of
       beams 31, 63, 95 and 127 is lost in every slot.
     - serious
     - The bank number is registered a second time after the address register,
       and the lanes' word index is delayed alike.
     - ``acceptance``: all 128 energies of the fully loaded partition, and beams
       0, 31, 32, 63, 64, 95, 96 and 127 with distinct word-7 data elsewhere;
       fault r1_bank_select_early (faults check).
   * - R2
     - With one address register for all banks, a write to bank 1 (address 322,
       beam 40 word 2) during a scan read of address 5 in bank 0 lands at bank 1
       word 5 (beam 32 word 5), and beam 40 keeps its old word.
     - serious
     - Every bank has its own 2:1 address select, steered by a registered write
       grant.
     - ``cbwrite``: writes into each other bank while the scan reads one bank,
       then every energy of the next slot, neighbours included; fault
       r2_shared_bank_address (faults check).
   * - R3
     - One 128-bit beat per beam cannot carry six 34-bit mantissas, the
       exponents and the wideband sum, so the 168 acceptance energies cannot be
       checked at the ports.
     - serious
     - A beam result is a three-beat packet with the decisions, exponents and
       wideband energy in beat 0 and the six mantissas in beats 1 and 2.
     - ``acceptance`` compares all 168 energies and every checkable decision with
       the reference model; fault r3_two_beat_packet (faults check).
   * - R4
     - A COT reply sent between decision beats with tlast low would be merged into
       the decision packet by any AXI4-Stream component downstream.
     - minor
     - tlast ends every packet. A COT reply is a one-beat packet sent only between
       packets, and tuser tells the kinds apart.
     - ``cot``: requests at random cycles with protocol assertions on the result
       port.
   * - R5
     - After an odd number of transfers both toggles are 1. A ring reset alone
       clears the request toggle and the held data, the core sees a toggle and
       writes 0 to address 0.
     - serious
     - Each domain's reset state crosses to the other. The ring side clears its
       held request only four ring cycles into its reset, after the core side
       has started to ignore the handshake and hold its acknowledge at 0.
     - ``ring_reset``: ring reset at its minimum length after odd and even
       transfer counts and in each cycle of a transfer; no register or codebook
       word changes. Two more ring resets come while a codebook write waits for
       its bank, and a write to the same partition accepted after the release
       must land. Fault r5_ring_reset_one_side (faults check) loses that write,
       because the core half completes the waiting write as if it were the new
       one.
   * - R6
     - A core reset alone leaves the ring seeing a free buffer (a write accepted
       while the core is in reset), or a pending toggle that replays the last
       write after the reset.
     - serious
     - The ring refuses every request while it sees the core reset announced or
       applied, and clears its own half of the handshake while the core reset is
       applied. The minimum core reset is 136 core cycles.
     - ``core_reset``: core reset in mid-traffic and an access in the first cycle
       after it; refused writes are marked, none is replayed. Four short core
       resets each come 200 core cycles after one or two writes into the top
       and one partition, and ``THR_SB`` and ``CB_COUNT`` must then read their
       reset values. Faults r6_accept_in_core_reset and r6_core_reset_keeps_toggle
       (faults check).
   * - R7
     - An entry takes at least 216 cycles to load and a scan spends 8 cycles on a
       beam, so a scan can read six new words and two old ones.
     - moderate
     - The pause bit stops new scans; the interface states the outcome of a write
       to an entry under scan and the protocol for rewriting (see S1).
     - ``rewrite``: an entry rewritten with and without the pause; each checked
       energy equals the old or the new entry's where the specification says so.
   * - R8
     - res_tready held low for 10 µs keeps slot N's scan on buffer A, window N+1
       fills buffer B and window N+2 finds both taken. Beats had no slot number.
     - moderate
     - The newer window is dropped and counted, a skipped-slot packet is sent,
       and beam packets carry the slot number.
     - ``backpressure``: res_tready low for three slots, packet sequence compared
       with the model.
   * - R9
     - With bumps every 50 µm alternating VDD and VSS, the 48 SRAMs alone reach
       the drop limit at the top.
     - serious
     - Each rail has its own 40 µm bump grid in both directions; the split is
       0.5% in a partition and 2.5% at the top.
     - Sign-off's ir check at both levels with the bump positions as feed points.
       In the release run's sign-offs the top read 1.83% on VDD and 1.72% on
       VSS against 2.5% (S9), and the partition 0.263% and 0.254% against 0.5%
       (S8).
   * - R10
     - The macro's Liberty charges 1.345 pJ on every clock edge, enabled or not,
       about 3.6 mW per macro ungated.
     - moderate
     - Each bank's clock passes a clock gate that opens only for an access of
       that bank.
     - The partition's power report on the workload run, and the ir check (see
       R9). In sign-off run S8 the partition drew 33.24 mW, of which the macros
       took 22.15 mW, and each idle macro is charged 0.268 mW by its
       Liberty.
   * - R11
     - The installed macro models OR each write into the old word and start at
       X, so a codebook loaded through the ring reads back wrong.
     - moderate
     - The project keeps its own models of both shapes with a plain write, named
       as the macros' models in sign-off.
     - ``rewrite``: a word written, then its complement, and both energies
       checked.

Second review
-------------

.. list-table::
   :header-rows: 1
   :widths: 5 40 9 30 16

   * - id
     - failing case
     - severity
     - fix
     - covered by
   * - S1
     - Pause only stopped new scans. A scan at beam 0 when pause is set goes on;
       the host rewrites beam 32 (bank 1) at cycles 150 to 231 and the scan reads
       it at 256 to 263, half new. ``ctl_hold`` can stretch a scan without limit,
       so no fixed wait helps.
     - serious
     - ``STATUS.paused`` reads 1 only when pause is set, no scan runs and no
       buffer is full or converting. The host waits for it before writing.
     - ``rewrite``; fault s1_pause_ignores_scan (faults check)
   * - S2
     - During a long pause, windows N and N+1 filled both buffers, were reported
       skipped, and were scanned after the pause, sending decisions from
       measurements 120 µs old.
     - serious
     - While paused, each window is dropped at its end and reported skipped.
       Setting pause drops full unscanned buffers and a conversion in progress.
     - ``rewrite``
   * - S3
     - No rule linked the seven decisions to the backoff counters or a grant, and
       a request arriving mid-scan saw an arrival-dependent mix of slots.
     - moderate
     - A beam is busy if any decision is busy; a busy beam's counter holds, an
       idle one decrements. A request is evaluated where its reply enters the
       result stream, so it sees exactly the beam packets ahead of it.
     - ``cot``, with a predictor that follows the stream in order.
   * - S4
     - The ring node cannot know of a core reset until it crosses, so a write
       completing in that time was marked accepted while the core was in reset.
     - serious
     - The core reset is announced to the ring domain and applied to the core
       logic 32 core cycles later; the ring refuses from the announcement on.
     - ``core_reset``: no request may be accepted that reaches its node more
       than 8 core cycles and 2 ring cycles after ``core_rst_n`` falls, and each
       short core reset meets a request 18 to 25 ns after the pins fall; fault
       s4_refuse_from_apply (faults check).
