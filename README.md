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

**Status: not signed off.** Both levels are routed at full size with positive
slack at the slow and fast corners in the flow; the partition has no router DRC
violation and the top's clean rebuild leaves two. The partition passes every layout, timing, logic and deck check of the
sign-off command. The testbench passes nine of its ten runs; the one that
fails (ring_reset) keeps coverage and mutants from running. The top
level's whole sign-off still misses on hold at the scan inputs, port skew in
the west strip, routing markers at the partitions' east pins and M6 width under
the power grid. Every open item stands in `signoff/pending` with its figure.

## Targets and results

Figures are from commit `0303bb0` and the runs named in `runs/README.rst`.

| target | specification | measured | run |
|---|---|---|---|
| core clock, SS 0.63 V 100 C | 740.7 ps | partition +32.3 ps setup, +3.7 ps hold (FF) | partition sign-off |
| | | top +1.2 ps setup, +1.6 ps hold (FF) | top flow, final stage (T3) |
| | | flat, both levels: +26.8 ps setup, +1.6 ps hold | flat timing script |
| ring clock | 5.0 ns | met at both levels | same runs |
| partition size | about 45,000 cells | 28,037 cells with 32 lanes | partition synthesis |
| top size | about 30,000 cells | 32,462 cells | top synthesis |
| SRAM macros | 24 to 48, release shapes only | 48, eight per partition | floorplan |
| partition utilization | 63% at start | 63.4% placed, 66% final | partition flow (P2) |
| outline | width twice the height | 516.24 x 258.12 µm | top floorplan check |
| channels between partitions | at most 12 µm | 11.98 µm | top floorplan check |
| keep-out | no cells, no M1 to M5 wiring | empty, blocked on M1 to M5 | top floorplan and routing checks |
| SLVT share | at most 25% | 16% partition, 4% top | floorplan checks |
| decision latency | at most 1,150 cycles | 1,068 cycles | testbench, seven runs |
| static IR drop | 0.5% partition, 2.5% top | not measured (top estimate 1.34% at placement) | open |
| router DRC, DRC deck, LVS | clean | partition clean; top 36 routing and 1,776 M6 width markers | sign-off runs |

## Closed and open

Closed at the partition level by the sign-off command: lock, design, size,
structure, equivalence, RTL match, crossings, placement, macros, grid,
routing, parasitics, corners, slack, clocks, electrical, constraints,
exceptions, DRC and LVS. Closed by the project's own checks at both levels:
equivalence of the final netlist with the RTL, scan shift through all 64
chains, four-state reset, floorplan and routing targets.

Open, each with its figure in `signoff/pending`:

- testbench run ring_reset, and with it coverage and mutants, which also
  report that the RTL as Yosys reads it fails the acceptance run;
- gate-level simulation, power and IR drop, not yet run since the bench passes
  its load runs;
- top: hold at the scan inputs, port skew, routing markers, M6 width, and the
  levels check that waits for the partition's whole run.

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
| `make signoff` | both levels from a clean checkout, then the sign-off command on each |

The test command is `make ci`. It ends with a line `N passed, N failed`.

## Documents

- `doc/plan.rst`: the block plan, with the floorplan, clocking and the derived sizes
- `doc/interface.rst`: ports, registers, packets and reset rules, written to verify from
- `doc/memory_map.rst`: beam entry to bank, macro, word and bit
- `doc/design_review.rst`: review findings and what covers each
- `doc/verification.rst`: the testbench's runs and what each checks
- `doc/integration.rst`: notes for the chip integrator and host software
- `runs/README.rst`: the table of runs and a record of each that decided something
- `tools/README.rst`: the tools, their versions and which runs each step
