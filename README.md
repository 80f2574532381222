# Purlin-LBT

Purlin-LBT is the multi-beam listen-before-talk sensor of a 60 GHz NR-U radio
unit, hardened on ASAP7 with a 1.35 GHz core clock. Six identical sub-band
partitions (`lbt_subband`) each accumulate the 8x8 spatial covariance of eight
antenna ports over a 4 µs window and project it onto 128 beams read from a
banked SRAM codebook. The top level (`lbt_top`) compares the beam energies,
per sub-band and summed over the carrier, with per-beam thresholds, keeps the
backoff counters and COT table, and streams one result packet per beam to the
beam scheduler.

![Routed top level](doc/images/lbt_top_routed.png)

## Releases

Release 1.2 is commit `2d11076`, and it is **signed off** with the release
bars: the partition by its own configuration and the top after its ECO by the
ECO's configuration. It is release 1.1 with one ECO on the top's released
layout: from the announcement of a core reset the result stream shows and
moves no beat, and the interface says so (Core reset, Result stream). The ECO
is `make eco`. Its RTL and bench changes are patches in `eco/` that make
applies to a copy, and its stage runs on the top's final database of release
1.1, which `make top` rebuilds byte for byte. It has its own sign-off
configuration (`signoff/lbt_top_eco.toml`), with the released layout as its
frozen start. The partition is as in release 1.1. The ECO's patches and stage
run at the current commit, and every layout figure of the top below is the
ECO's.

One `make signoff` on a clean clone with an empty build folder (run M6 in
`runs/README.rst`, 25,316 s) rebuilt both levels and the ECO byte for byte as in the
development build, ran the project's own checks (all passed) and gave:

- the partition, whole sign-off S15: **SIGNOFF PASS lbt_subband: 30
  passed** (not applicable: frozen, antenna, levels, goals);
- the top after its ECO, whole sign-off S16: **SIGNOFF PASS lbt_top_eco: 33
  passed** (not applicable: antenna).

M6 started from commit `2cd0a1d`, and its clone was fast-forwarded to
`2d11076` before S16 started. The two differ only in CI's script and the ECO's
rows of `runs/signoff.csv`, which neither the flow nor S15 reads.

Release 1.1 is commit `35983a3` (run M4: S10 and S12) and release 1.0 is
commit `eb663cd` (run M3: S8 and S9), each signed off at both levels with the
release bars. The release note is `doc/release.rst`. Figures that rest on the
SRAMs' typical-only views, on their stated power or on the partition's
abstract are estimates, as the sign-off command notes.

## Targets and results

| target | specification | measured | run |
|---|---|---|---|
| core clock, SS 0.63 V 100 C | 740.7 ps | partition +32.3 ps setup, +3.7 ps hold (FF) | S15 |
| | | top after the ECO +32.9 ps setup (`cot_valid`), +4.6 ps hold (FF), both modes | S16 |
| | | flat, both levels: +26.8 ps setup, +6.4 ps hold (FF) between registers; +17.1 ps and +0.3 ps (FF, `cot_data[16]`) with the ports | flat timing in M6 |
| ring clock | 5.0 ns | met at both levels | S15, S16 |
| scan shift | 100 MHz | met at both levels; 64 chains shift through | S15, S16, scan shift check |
| port skew at port registers | 5% of the period (37.0 ps), closure target 33 ps | partition 10.9 ps, top 20.8 ps (east column, `u_result_stream.tdata_q[50]`) | S15, S16 |
| planned size | 28,000 cells per partition (corrected from 45,000), at most 56,000 | 28,029 synthesized, 33,170 placed | S15 |
| | top about 30,000 cells | 33,191 synthesized, 55,693 placed | S16, `make vt-check` |
| | about 300,000 placed cells in all (not reached with 32 lanes; nothing added) | 201,286 synthesized in all levels (the sign-off's `all_levels_cells`), 254,713 placed (`make vt-check`) | S16, M6 |
| SRAM macros | 24 to 48, release shapes only | 48, eight per partition | S16 |
| partition utilization | 63% at start | 62.5% after scan, 63.5% placed | partition floorplan check |
| outline | 133,252 µm², width over height 1.995 to 2.005 | 516.24 x 258.12 µm, 133,252 µm², 2.000 | S16 |
| channels between partitions | at most 12 µm | 11.98 µm | top floorplan check |
| keep-out | no cells, no M1 to M5 wiring | empty, blocked on M1 to M5 | top floorplan and routing checks |
| SLVT share | at most 25% | partition 10.4%, top's own cells 9.6%, whole die 10.3% | `make vt-check` in M6 |
| decision latency | at most 1,150 cycles | 1,068 cycles at 32 lanes; 1,068 at 16 and at 8 | bench in S15 and S16; `make lanes-latency` in M6 |
| static IR drop | 3% per rail, shared 0.5% partition and 2.5% top | partition 0.263% VDD, 0.254% VSS; top 1.83% VDD, 1.72% VSS; sum 2.09% VDD, 1.97% VSS | S15, S16 |
| power over the workload | not bounded | partition 33.24 mW; whole top with six partitions 209.44 mW | S15, S16 |
| coverage | lines and branches at least 90% | partition 100%, 100%; top 100%, 100% (720 of 720 lines, 287 of 287 branches) | S15, S16 |
| mutants caught | all at least 85%, control at least 70% | partition 29 of 30, 19 of 20; top 30 of 30, 18 of 20 | S15, S16 |
| planted faults | each caught | partition 6 of 6, top after the ECO 3 of 3 | S15, S16 |
| ECO goals | 3 cells added at most; none moved, removed or resized | 3 cells added, 0 moved, removed or resized | S16 |
| port buffers | a buffer at every switching port | every port buffered | S16 |
| router DRC, DRC deck, LVS | clean | clean at both levels | S15, S16 |

## Deliverables

| deliverable | where |
|---|---|
| RTL, one module per file | `rtl/` |
| testbench and reference model | `tb/`, `model/`, case files in `tests/cases/` |
| specification, plan, review, verification plan | `doc/interface.rst`, `doc/plan.rst`, `doc/design_review.rst`, `doc/verification.rst` |
| memory map, proved on the RTL | `doc/memory_map.rst`, `make memmap-check` |
| decision latency in simulation | the bench's `FIGURE decision_latency_cycles`; `make lanes-latency` at 32, 16 and 8 lanes |
| partition abstract | `handoff/lbt_subband.lef`, `handoff/lbt_subband_{SS,TT,FF}.lib` |
| constraints by mode and corner, standalone | `handoff/<level>_<mode>_<corner>.sdc`, sources in `constraints/` |
| top layout and the other views | `make LEVEL=lbt_subband handoff` and, for the top after its ECO, `make eco-handoff` (GDS, DEF, netlist, SPEF) |
| hand-off and integration notes | `doc/handoff.rst`, `doc/integration.rst` |
| sign-off configurations and limits | `signoff/` |
| runs and their records | `runs/README.rst`, `runs/signoff.csv` |
| release note | `doc/release.rst` |

The committed LEF, Liberty and SDC files are proved equal to the rebuilt ones
by the sign-off's rebuilt check at each level.

## Closed and open

Closed by the sign-off command with the release bars in M6: every check of
the partition (S15) and of the top after its ECO (S16), the ECO's frozen
check (ports, pins, pin order, outline, placement and clock tree as released)
and goals (three cells added, none moved, removed or resized) included. Not
applicable, with the sign-off's reasons: antenna (the kit has no antenna
rules, so there is nothing to check or repair; the flow keeps its antenna
report as a count only), and in the partition frozen, levels and goals (its
configuration freezes nothing, it holds no hardened block and its limits set
no goal). Closed by the project's own checks in the same run: equivalence of
each final netlist with its RTL (the ECO's with the patched copy), scan shift
through all 64 chains, four-state reset, the floorplan, scan and routing
targets, the flow's gates at `9_final` and `7_eco` (every figure present and
0), flat timing across the hierarchy in both modes (0 failing ends), the SLVT
share, the memory map on the macro models, and the bench at 16 and 8 lanes.
`signoff/pending` is empty.

The static drops of the two levels add, so each rail's drop is the sum of the
top's and the partition's: in S15 and S16, 0.263% + 1.83% = 2.09% on VDD and
0.254% + 1.72% = 1.97% on VSS, against the specification's 3%.

Open, and what was noticed:

- The proofs by invariant ran on the RTL of release 1.1. The ECO's patch
  touches only the result stream and its port in the top, which those proofs
  do not read, and they were not run again on the patched copy.
- Inside the stream, the ECO's gated ready only changes state that the reset
  then clears: with `res_tvalid` held at 0 a load or a dropped beat during the
  announcement cannot be seen at the ports. A mutant drawn there would survive
  every legal run, as reasoning, not a run, shows.
- The bounds that the interface gives with `res_tready` at 1 (a COT reply
  within 16 cycles of its request, a skipped-slot report within 16 cycles of
  the event that skips its slot, a scan within two cycles of the engine
  becoming idle, the first beam in cycle s+W+47) are argued from the RTL. The
  bench checks none of them as a bound.
- The core_reset run's trials with waiting writes rest on offsets measured
  once with a monitor outside the bench (the scan leaves bank 0 on edge 15 of
  the fall, and a held scan stands 16 words before its end). A change of the
  design's latencies makes the trial that needs the writes to land fail rather
  than pass quietly, but the trial that needs them dropped would stop catching
  an early reset of the top if the held scan stood much earlier.
- The sign-off's mutant check still lists four survivors (29 of 30 and 19
  of 20 in the partition in S15, 30 of 30 and 18 of 20 at the top in S16):
  the core side's read and command data taken outside their enables, and in the partition the
  edge register `snap` without its reset and a snapshot start during a
  conversion. No legal run can catch them. The equivalence checker and
  miters gave no answer (`make proofs`), and proofs by invariant in one copy
  of the design now show all four to change no output, in functional mode,
  from the first core reset of the specified length on (`doc/proofs.rst`,
  `make invariant-command`, `make invariant-snapshot`, each with its
  `-fail` target). Their last step, from the invariant to equal outputs, is
  argued from the RTL text, and the open model checker stands in for the
  equivalence checker there. So the goal of 30 of 30 and 20 of 20 is met by
  proof for these four, not in the sign-off's count. `make proofs-fail`
  does not see a known difference inside the snapshot miter harness, and
  stays in as a listed miss.
- A ring reset does not clear a remote threshold or COT read that the top's
  register block has started (`thr_read_req`, `cot_read_req`). The read data
  proof at the top holds only because the threshold unit answers in a gap of
  `capture_valid`, which the partition's `eng_valid` proof and an argued
  registering step give. With `capture_valid` free the late answer completes
  the next command early (proofs document, Command path, F6).
- The model check of the command data mutant found that after a core reset
  shorter than its specified minimum the partition can write a codebook word
  that the ring side has already dropped and reported as refused. The bench
  never gives such a reset, and the interface gives the minimum.
- The cbcount run uses a 4 ns core clock, so `CB_COUNT` past 4,095 is checked
  only there, in three of the six partitions, and its wrap not at all. The
  eleven runs took 35.5 s in a bench-only run, 36.2 s in S11 and 26.2 s in
  S12, but 45.5 s in S10, beside the own checks and two model checks, which
  is over the sign-off's guidance of 40 s. The twelve runs of the ECO's bench
  took 57 s in a record run beside M5, where the unchanged bench took 58.3 s
  in a bench-only run on the same loaded machine. In M6 they took 56 s in
  S15 and 62 s in S16, over the guidance, which stays a listed miss.
- A host with two requests in flight to one ring node can find one of them
  refused on every pass. The interface now gives the rule of one request in
  flight per node for bulk loads.
- The top's one unreached branch of the release runs, the choice of the older
  buffer when both snapshot buffers are full (`scan_pick`), is reached by the
  scanpick run added since (commit `0d0c76c`): a coverage-only sign-off run
  of the top gave 287 of 287 branches (C1), and a gate-level-only run passed
  all 24 items on M4's netlists (G1). In M6 both sign-offs passed their
  bench, gate-level and mutant checks with it, and S16's coverage reached
  287 of 287 branches. Its placement latencies were measured once with a monitor outside the bench, so a change
  of the design's latencies would make it fail rather than pass.
- The core reset run's check of refused requests uses a bound of 16 ns from
  the pin, which the interface states, and the core reset in that run lands
  at a fixed beam rather than at a random point of the scan.
- The sign-off's equivalence and RTL checks compare with `scan_en` and
  `test_mode` at 0 and leave the scan outputs out, and in the partition's RTL
  check 1,924 of 18,526 compare points rest on 20,000 random cycles, not on a
  proof (notes of S8). Scan is covered by the project's scan shift
  check.
- The DRC deck runs on a sample of windows that the sign-off command draws
  (271 of 1,352 at the top, 36 of 154 in the partition).
- Power and IR drop rest on the SRAMs' stated 2.5 mW and typical views, and on
  activity from a run without cell delays, so they are estimates.
- The partition's sign-off report gives a utilization of 113.6%. It counts
  the macros' area against a core of 132.35 x 59.4 µm that leaves out the
  macro band. The floorplan check reads 63.5% placed.
- The top's flow repairs hold against more uncertainty than the SDC's (8 ps
  more at every register, 18 ps at the west strip), because sign-off's own
  extraction reads some paths a few ps worse; the run records give the cause.
- `runs/signoff.csv` has every figure of the ECO configuration. Bench, size,
  placement, routing, slack and goals were recorded by runs with `--only` on
  the development build (+32.9 ps setup, +4.6 ps hold). Power (209.44 mW,
  each partition with the 33.24 mW of S13's whole report), timed endpoints
  and exceptions were recorded by a non-release run with `--only
  power,constrained,exceptions --record` on M5's build after S13, because a
  power run without the partition's whole report counts only the top's own
  10.0 mW.
- `runs/signoff.csv` holds the top's slack and power as recorded by a sign-off
  run with `--only slack,power --record` on the build of S12 (+33.1 ps,
  +4.6 ps, 209.44 mW). Its other figures come from earlier recorded runs and
  lie within the record check's 2% of S10's and S12's (the top's wire length
  617,625 µm against 619,125 µm in S12).

CI runs the sign-off's function checks of both configurations in the
background beside the flow, because one after the other they took the
landing of `2cd0a1d` past CI's three hours. `.ci/run` on a clean clone of
`cb9b1ae` with an empty `HOME` then ended `19 passed, 0 failed` after about
98 minutes, with the release run M6 beside it on the same machine
(`runs/README.rst`, Landing checks past three hours).

## RTL freeze

The RTL is frozen at commit `e511bf7`. The die outline fixed with it is
516.24 x 258.12 µm (133,252 µm²), derived in `doc/plan.rst` from the
synthesized partition at 63% utilization, 12 µm channels, the 10 µm west
strip, the 78.70 µm east column and the 77.44 x 77.44 µm keep-out, and the
limits hold it as a goal. The RTL has not changed since. A later change needs
a reason from a report, a review finding or a failing test, named in its
commit.

## Building

The project needs the installed tools named in `tools/README.rst` (synthesis,
place and route, simulation and equivalence), OpenROAD, KLayout, Verilator,
Python 3 with pytest, SymbiYosys with Yosys and ABC for the proofs, ImageMagick for the document pictures, the ASAP7 kit
under `$FLOW_HOME/platforms/asap7`, and the sign-off command `signoff`.
`build/` is created by the flow and is not part of the repository.

| command | what it does |
|---|---|
| `make ci` | the landing checks that CI runs (`.ci/run` calls it) |
| `make LEVEL=lbt_subband setup gds abstract` | partition from RTL to GDS and its abstract |
| `make top` | top level from RTL to GDS, with the partition's abstract (the layout of release 1.1) |
| `make eco` | the top's ECO: the patches of `eco/` applied to a copy of the RTL and bench, its synthesis, and the scripted stage on the top's final database, to GDS |
| `make eco-handoff`, `make eco-checks`, `make eco-flat` | the top's views, own checks and flat timing after the ECO |
| `make LEVEL=lbt_subband handoff` and `make top-handoff` | GDS, DEF, LEF, Liberty, netlist, SPEF and SDC, with the SDC timed against the sign-off SDC |
| `make LEVEL=lbt_subband handoff-update` and `make top-handoff-update` | copy the text views to `handoff/` |
| `make LEVEL=<level> checks` | equivalence, scan shift and four-state simulations |
| `make top-flat` | flat timing of both final netlists with each partition's parasitics; fails on any negative slack or failing end that `signoff/pending` does not list |
| `make vt-check` | SLVT share of each level's final netlist and of the whole die |
| `make memmap-check`, `make lanes-latency` | the memory map on the macro models, and the bench at 32, 16 and 8 lanes |
| `make top-readme-picture`, `top-floorplan-picture`, `top-congestion-picture`; `make LEVEL=lbt_subband doc-picture macro-picture congestion-picture` | the pictures under `doc/images/` |
| `make proofs`, `make proofs-fail` | equivalence proofs of the mutant survivors in their harnesses, and the same flow on two mutants that do change an output (not in CI, hours) |
| `make invariant-command`, `make invariant-snapshot`, each with `-fail` | proofs by invariant of the four survivors, and their bad inputs with traces (not in CI, about 7 and 12 minutes); `make invariant-snapshot-scan-pick` searches for both snapshot buffers full |
| `make signoff` | both levels and the top's ECO from a clean checkout, the sign-off command with the release bars on the partition and on the top after the ECO, and the project's own checks |

The test command is `make ci`. It ends with a line `N passed, N failed`.

## Documents

- `doc/plan.rst`: the block plan, with the floorplan as built, clocking and the derived sizes
- `doc/interface.rst`: ports, registers, packets and reset rules, written to verify from
- `doc/memory_map.rst`: beam entry to bank, macro, word and bit, for the built and the rejected shape
- `doc/design_review.rst`: review findings, what covers each, and its planted fault
- `doc/verification.rst`: the testbench's runs, coverage and mutant survivors
- `doc/proofs.rst`: the equivalence proofs tried on the mutant survivors, and their outcome
- `doc/handoff.rst`: the views, pins, clocks, supply, scan and resets for the chip team
- `doc/integration.rst`: notes for the chip integrator and host software
- `doc/release.rst`: the release note
- `runs/README.rst`: the table of runs and a record of each that decided something
- `tools/README.rst`: the tools, their versions and which runs each step
