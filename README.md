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

**Status: SIGNOFF PASS at both levels.** Both levels are rebuilt from RTL
with an empty build folder, routed at full size with no router DRC violation,
and merged to GDS. The partition (`lbt_subband`) and the top (`lbt_top`) each
give SIGNOFF PASS in a whole sign-off run, the top's levels check reading the
partition's run, and the project's own scripts pass on the same layouts.
These steps were run one by one, in the order that `make signoff` runs them;
a single `make signoff` call from a clean checkout has not been run yet. The
RTL is frozen (see below). Figures that rest on the SRAMs' typical-only
views, on their stated power or on the partition's abstract are estimates, as
the sign-off command notes.

## Targets and results

Figures are from the runs of commit `6367e29` named in `runs/README.rst`:
the partition's whole sign-off S2, the top's whole sign-off S3, the flow's
final stages P3 and T4, and the project's own checks on those layouts.

| target | specification | measured | run |
|---|---|---|---|
| core clock, SS 0.63 V 100 C | 740.7 ps | partition +32.3 ps setup, +3.7 ps hold (FF) | S2 |
| | | top +25.8 ps setup, +0.7 ps hold (FF) | S3 |
| | | flat, both levels: +6.5 ps setup, +3.2 ps hold (FF) | flat timing script on T4 |
| ring clock | 5.0 ns | met at both levels | S2, S3 |
| scan shift | 100 MHz | met at both levels; 64 chains shift through | S2, S3, scan shift script |
| port skew at port registers | 5% of the period (37.0 ps) | partition 10.9 ps, top 35.1 ps (TT) | S2, S3 |
| partition size | about 45,000 cells | 28,029 cells with 32 lanes | partition synthesis |
| top size | about 30,000 cells | 33,162 cells | top synthesis |
| SRAM macros | 24 to 48, release shapes only | 48, eight per partition | floorplan |
| partition utilization | 63% at start | 62.5% after scan, 63.5% placed | partition floorplan check |
| outline | width twice the height | 516.24 x 258.12 µm (133,252 µm²) | top floorplan check |
| channels between partitions | at most 12 µm | 11.98 µm | top floorplan check |
| keep-out | no cells, no M1 to M5 wiring | empty, blocked on M1 to M5 | top floorplan and routing checks |
| SLVT share | at most 25% | 14.5% partition, 6.3% top | floorplan checks |
| decision latency | at most 1,150 cycles | 1,068 cycles | testbench, S2 and S3 |
| power over the workload | not bounded | partition 33.24 mW, of which macros 22.15 mW; top 209.7 mW, of which the six partitions 199.4 mW | S2, S3 |
| static IR drop | 0.5% partition, 2.5% top | partition 0.263%; top 1.83% VDD, 1.72% VSS, fed at the bumps | S2, S3 |
| coverage | lines and branches at least 90% | partition 100%, 100%; top 100%, 99.7% (286 of 287) | S2, S3 |
| mutants caught | all at least 85%, control at least 70% | partition 28 of 30, 19 of 20; top 26 of 30, 18 of 20 | S2, S3 |
| router DRC, DRC deck, LVS | clean | partition clean; top clean | S2, S3 |

## Closed and open

Closed by the sign-off command at both levels, in its whole runs S2 and S3:
lock, design, size, structure, bench, coverage, mutants, gate-level
simulation, equivalence, RTL match, crossings, placement, macros, grid,
routing, parasitics, corners, slack, clocks, electrical, constraints, SDC,
exceptions, power, IR drop, DRC and LVS, and at the top the levels check and
the decision latency goal. Closed by the project's own checks on the same
layouts: equivalence of each final netlist with the RTL, scan shift through
all 64 chains, four-state reset, the floorplan, scan and routing targets, and
flat timing across the hierarchy (+6.5 ps setup at SS, +3.2 ps hold at FF).
`signoff/pending` is empty.

Open, or thin:

- The top's hold margin is 0.7 ps at FF, on a scan link in the energy gather
  (`u_gather.mant_1[146]` to `u_gather.mant_0[144]`), and its port skew is
  35.1 ps against 37.0 ps at the sample registers in the west strip. Both
  pass, with little room for a change of layout.
- One `make signoff` call from a clean checkout has not been run; the same
  steps were run one by one.
- One branch of the top is not reached: the choice of the older buffer when
  both snapshot buffers are full (`scan_pick`), as the verification plan
  explains. Mutant survivors are listed there too.
- The DRC deck runs on a sample of windows that the sign-off command draws
  (271 of 1,352 at the top, 36 of 154 in the partition).
- Power and IR drop rest on the SRAMs' stated 2.5 mW and typical views, and
  activity from a run without cell delays, so they are estimates.
- The partition's sign-off report gives a utilization of 113.6%. It counts
  the macros' area against a core of 132.35 x 59.4 µm that leaves out the
  macro band. The floorplan check reads 63.5% placed.

## RTL freeze

The RTL is frozen at commit `e511bf7`. The die outline fixed with it is
516.24 x 258.12 µm (133,252 µm²), derived in `doc/plan.rst` from the
synthesized partition at 63% utilization, 12 µm channels, the 10 µm west
strip, the 78.70 µm east column and the 77.44 x 77.44 µm keep-out. A later
change to the RTL needs a reason from a report, a review finding or a failing
test, and its commit names that reason. CI runs coverage from the freeze on.

## Building

The project needs the installed tools named in `tools/README.rst` (synthesis,
place and route, simulation and equivalence), OpenROAD, KLayout, Verilator,
Python 3 with pytest, the ASAP7 kit under `$FLOW_HOME/platforms/asap7`, and the
sign-off command `signoff`. `build/` is created by the flow and is not part of
the repository.

| command | what it does |
|---|---|
| `make ci` | the landing checks that CI runs (`.ci/run` calls it) |
| `make LEVEL=lbt_subband setup gds abstract` | partition from RTL to GDS and its abstract |
| `make top` | top level from RTL to GDS, with the partition's abstract |
| `make LEVEL=lbt_subband handoff` and `make top-handoff` | GDS, LEF, Liberty, netlist, SPEF and SDC |
| `make LEVEL=<level> checks` | equivalence, scan shift and four-state simulations |
| `make top-flat` | flat timing of both final netlists with each partition's parasitics, both modes, SS and FF |
| `make top-readme-picture` | the picture above, from the final top |
| `make signoff` | both levels from a clean checkout, then the sign-off command on each |

The test command is `make ci`. It ends with a line `N passed, N failed`.
On a clean clone of commit `6367e29` with an empty `HOME`, `.ci/run` ended
with `15 passed, 0 failed` after 87 minutes, with the top's sign-off running
beside it on the same machine.

## Documents

- `doc/plan.rst`: the block plan, with the floorplan, clocking and the derived sizes
- `doc/interface.rst`: ports, registers, packets and reset rules, written to verify from
- `doc/memory_map.rst`: beam entry to bank, macro, word and bit
- `doc/design_review.rst`: review findings and what covers each
- `doc/verification.rst`: the testbench's runs and what each checks
- `doc/integration.rst`: notes for the chip integrator and host software
- `runs/README.rst`: the table of runs and a record of each that decided something
- `tools/README.rst`: the tools, their versions and which runs each step
