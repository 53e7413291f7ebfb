# Mandola-TXDSP

Mandola-TXDSP is one of the 32 transmit engines of a coherent-modulator test generator. It takes bits from four
40-bit SerDes lanes or from a looped pattern, shapes them into dual-polarization 64-QAM symbols through a distribution
table, filters them with a 16-tap root-raised-cosine pulse shaper and a 2x2 complex butterfly at T/2, predistorts them
through interpolated tables, and hands two 8-bit samples per dimension per cycle to the merge unit. It is hardened flat
as one level, `txdsp`, in ASAP7 at 1.0625 GHz (SS, 0.63 V, 100 C), with ten SRAM macros and the modes `func` and
`shift`. The specification is `doc/specification.rst`, the ports and registers are in `doc/interface.rst`.

![Final block of release 1.1 (runs F6 and F7), fill cells not drawn](runs/txdsp_route.png)

The block is **signed off** and released as release 1.1, commit 6b573fcc57edc63ec4e8801ed4f4037abe4a38d9 (tag
`v1.1`). Its release run F7, `make signoff THREADS=8 SIGNOFF_FLAGS="-j 8 --record"` from an empty build folder in a
fresh clone of that commit, ended in SIGNOFF PASS (sign-off run SO15) with every check of `signoff run` passed or not
applicable in both modes at SS, TT and FF, every own check of `make signoff` passing, and `signoff/pending` empty.
`signoff run --release` on the same build ended in SIGNOFF PASS (R3). F7 repeats the earlier run F6 (SO12) exactly:
the same final DEF and netlist byte for byte, and the same `runs/signoff.csv`. The timing-model check of the hand-off
views (`make check-model`, V4) is the one own check outside `make signoff` that is still open (below). 903e7f6 adds
the release run's records. 7f8c567 changes the ECO route stage, which passes the routed database on unchanged when no
round repairs, as the stage before it did on F7. c033db8 adds the ECO 1 patch and its make targets, which no build stage of `txdsp` reads. A
full `make signoff` was not repeated after the release commit. The RTL is frozen at f9dea33 with one change since,
the W1 fix in f3b5b9c.

## Targets and results

Figures from sign-off run SO15 on the final database of the release run F7 unless the row names another run (records
in `runs/`). SO12 on F6 gave the same figures.
Timing, power and IR that involve the fakeram macros rest on their typical-only models and are estimates.

| target | specification | measured | source |
|---|---|---|---|
| setup, both modes, SS with 5% OCV | slack >= 0 at 0.941 ns | +14.1 ps in `func`, +219.9 ps in `shift` | signoff SO15 |
| hold, both modes, SS, TT and FF | slack >= 0 | +0.6 ps at FF, +9.9 ps at TT, +13.7 ps at SS, in both modes | signoff SO15 |
| removal, both modes | slack >= 0 | `func` +28.9 ps (FF); `shift` +18.6 ps SS, +11.7 ps TT, +8.4 ps FF | signoff SO15 |
| signal slew | Liberty limits, 320 ps | 262.8 ps at SS, 246.2 ps at TT, 256.5 ps at FF | signoff SO15 |
| `clk_core` skew and insertion, with `clk_cfg` and the macros | 80 ps, 420 ps | 52.0 ps and 375.5 ps at SS | `make check-clocks`, F7 |
| `clk_cfg` leaf mean against `clk_core` | within 40 ps in both modes | -7.2 ps at SS, -3.2 ps at FF, in `func` and `shift` | `make check-clocks`, F7 |
| lane clock skew and insertion | 80 ps, 350 ps | 28.7 ps and 159.6 ps, worst lane | `make check-clocks`, F7 |
| clock pin slew at TT | 60 ps | 28.7 ps | signoff SO15 |
| port register skew, `clk_core` in `func` | 47.1 ps | 25.9 ps at SS | signoff SO15 |
| Gray pointer buses | 200 ps spread, 600 ps launch to first synchronizer | 8.7 ps and 107.8 ps, worst bus | `make check-gray`, F7 |
| clock trunk on M5 to M7 | the trunk | 93.0% of the trunk wire | `scripts/report_clock_layers.py`, F7 |
| segment start to first sample | 17 cycles, fixed | 17 for every segment | signoff bench |
| throughput | one word per cycle | 1000 words per thousand cycles | signoff bench |
| lane skew | three words, no lost or repeated word | no loss at three words with four unrelated lane phases; aligned at 4.5 words | `test=lanes`, `test=lane_skew` |
| SLVT share | at most 32% of cells | 0.5% | `make check-vt`, F7 |
| static IR drop | 3% per rail | 1.81% on VDD, 1.77% on VSS, worst at the predistorter macros | signoff SO15 |
| die area | 20,720 um2 (outline at RTL freeze) | 20,719 um2 | signoff SO15 |
| routing | no overflow, no violation | 0 overflow, 0 router violations, signoff `routing`, `drc` and `lvs` pass | F7, SO15 |
| size | about 53,000 cells | 55,530 cells at synthesis (51,272 logic cells), 5% over the plan; 60,206 placed | signoff SO15 |
| power at TT | | 56.3 mW on the workload | signoff SO15 |

## Closed and open

Closed:

- full RTL at size, the reference model and the self-checking bench with 11 runs; signoff's `lock`, `design`,
  `bench`, `coverage` (lines 100%, branches 99.1%), `mutants`, `gatesim` (synthesized and final netlists), `equiv` and
  `rtl` (every RTL register pairs with a netlist register of its name) pass.
- the layout: scan (12 chains), the clock trees with a tap buffer and a pin buffer for each macro clock pin and the
  trunk on M5 to M7, hold repaired with one corner loaded per session in both modes after the tree and in test mode
  again at global route, where the same one-corner sessions repair slew, detailed routing with no violation, the ECO
  stage, fill, GDS, on the outline frozen at RTL freeze. signoff's `structure`, `placement`, `macros`, `grid`,
  `routing`, `power`, `ir`, `crossings`, `drc`, `lvs`, `corners`, `parasitics`, `electrical`, `sdc`, `constrained`,
  `exceptions`, `clocks` and `goals` pass (SO12, SO15).
- setup, hold, removal and recovery in both modes at every corner, signal slew at every corner, the clock pin slew
  and port skew, and the die area (SO12, SO15). Every timing session of the flow times the kit's clock gates as sign-off
  does, without their test-enable condition (`runs/r08_closure.rst`).
- the project's own checks: `check-floorplan`, `check-sdc`, `check-xprop`, `check-scan` (all 12 chains on the final
  netlist), `check-vt`, `check-clocks` and `check-gray` pass on F6 and F7; each was seen failing on a bad input.
- the ECO stage in `make signoff`: four rounds, each in one mode at one corner, repair only a miss of their own and
  leave the changed nets unrouted. If any did, the route stage (7f8c567) routes only those nets and keeps every other
  wire. On F6 and F7 every round found its mode and corner met and the stage passed the routed database on. On a copy
  of F7 that a forced round gave three hold buffers (E9), the stage routed their six nets in 2.6 minutes with no
  marker and no other net changed, and sign-off run SO16 ended in SIGNOFF PASS with hold at FF at +4.0 ps and every
  own check passing (`runs/r12_eco1.rst`). The stage it replaced routed the whole block again (118 minutes, E6).
- the hand-off views by `make views` (LEF, netlists, SPEF, stand-alone SDC per mode and corner, Liberty models), with
  the models compared to the flat block by `make check-model` (run V1 in `runs/r06_views.rst`, repeated on F2, and
  V2 on F5 in `runs/r09_closure.rst`, V3 on F6 in `runs/r10_closure.rst`, V4 on F7 in `runs/r11_release.rst`).
- the design review's findings with their covering runs, and W1 to W7 with their outcome, in
  `doc/design_review.rst`; the integration notes in `doc/integration.rst`.

Open:

- the ECO rounds are not repeated on the routed result of a repair, which sign-off alone then judges.
- hold at FF stands at +0.6 ps and setup in `func` at SS at +14.1 ps (SO15): met, with little to spare. The ECO
  rounds read both within 0.1 ps of sign-off, so they would find a miss there and repair it.
- `make check-model` (V2 on F5, V3 on F6, V4 on F7): the AXI input hold arcs of the SS models read 30.7 ps pessimistic against
  the check's 28 ps, -3.4 ps in the model where the flat block reads +27.3 ps, since the flat block credits those
  inputs the clock path that they share with the `clk_cfg` gate. Every other group at every corner agrees within
  6 ps.
- three mutants survive that change no output the specification fixes.
- W6 and W7 (wrong rows after a lane clock stops without its reset) are open in release 1.1 and go in as ECO 1 on
  its routed block. Done so far (`runs/r12_eco1.rst`): the bench run `test=lane_stop`, which fails on the released
  RTL, the fix (one flop that lets every marker expire while a lane buffer has been seen full), reviewed before it
  was written (L1 to L5 in `doc/design_review.rst`), and both as one patch in `eco/`. Not done: the functional ECO
  on the routed database, its sign-off configuration, the specification and interface text of the fix, and
  release 1.2.

## Release 1.1

Release 1.1 is commit 6b573fcc57edc63ec4e8801ed4f4037abe4a38d9, tagged `v1.1`, and it is **signed off**. It is the
block of F6 with the hand-off documents brought to it: the integration notes (`doc/integration.rst`) give the
signed-off database as the current state, and CI starts every run from an empty build folder. Its release run F7,
`make signoff THREADS=8 SIGNOFF_FLAGS="-j 8 --record"` from an empty build folder in a fresh clone of the release
commit, ended in SIGNOFF PASS with 28 checks passed and every own check passing (SO15, 3 hours 9 minutes). `make
views check-model` on the same build wrote every view and failed the model check at SS only (V4), and `signoff run
signoff/txdsp.toml --release` ended in SIGNOFF PASS with 29 passed (R3). The release commit holds the flow,
constraints, configuration and documents as they stand; the commit after it adds the release run's records and
figures to `runs/`, this README and the integration notes, and changes nothing else (`runs/r11_release.rst`).

Open in release 1.1:

- the timing model's AXI input hold at SS, 30.7 ps pessimistic against the 28 ps that `make check-model` allows (V4);
- three surviving mutants, which change no output the specification fixes;
- W6 and W7 of the design review, which have no fix (the integration notes give the lane reset rule that avoids
  both);
- the ECO route, which keeps no wire, so that a late repair costs a whole detailed route (changed after the release
  by 7f8c567, see the ECO stage under Closed).

## Release 1.0

Release 1.0 is commit aececc59cd99115543080c3e37ec9a6235646fcb (tag `v1.0`), built at 531efb0 by `make signoff` and
`make views` from an empty build folder (runs C3 to F2 and SO5). It is **not signed off**: its full sign-off run SO6
ended in SIGNOFF OPEN and `signoff run --release` (R1) in SIGNOFF FAIL, with test-mode removal and hold, the clock pin
slew at TT, the die area and the AXI input hold of the timing model open (row SO6, R1 in `runs/runs.rst`).

## Tools

The project needs the installed `signoff` command (the project's sign-off; only its SIGNOFF PASS counts as signed off),
OpenROAD with OpenSTA, Yosys with `read_slang`, Verilator, Icarus Verilog, KLayout with its Python module
(`$PYTHON_EXE`), Python 3 with NumPy for the case generator, GNU make, and the ASAP7 platform of
OpenROAD-flow-scripts at `$FLOW_HOME`.

## Commands

The test command, which `.ci/run` calls:

    make ci

It runs signoff's `lock`, `design`, `bench`, `coverage` and `mutants` checks, synthesis, floorplan and placement, and
then the floorplan and constraint checks and `signoff run --early` side by side on the placed database. `.ci/run`
links `build/` to a new empty folder under `/var/cache` and removes it when it ends, so every CI run builds every
stage that it checks. Cold runs took 18 to 19 minutes (P9 at aececc5, P12 at 57d6523, each in a fresh clone with an
empty HOME), and 22 minutes beside a full run at eight threads (P13 at the release commit, the first with the
removed build folder). In a fresh clone of c033db8 with an empty HOME it passed in 15.5 minutes (P14).

`make signoff` builds the block to GDS, runs the ECO stage, and then every own check and the full `signoff run`. F6
took 3 hours 5 minutes at eight threads from an empty build folder, 1 hour 35 minutes of it in the detailed-route
session and 42 minutes in the own checks and the sign-off run, and F7 took 3 hours 9 minutes. The ECO stage took 6
minutes on F6, where it had nothing to repair, and its route stage 2.6 minutes for six nets (E9). Give it `SIGNOFF_FLAGS="-j 8 --record"` after a change that moves the main figures. `make views`
writes the hand-off views into `build/txdsp/views/` and `make check-model` compares the timing models with the flat block. Stage
targets: `make synth`, `make floorplan`, `make place`, `make cts`, `make route`, `make eco`, `make final`. Own checks:
`make check-floorplan`, `make check-sdc`, `make check-xprop`, `make check-scan`, `make check-vt`, `make check-clocks`,
`make check-gray`; the last four take `CHECK_DB=` for another database. `make power-sources` writes the bump feed points
into `signoff/txdsp.toml`. `make eco1-source` copies the project into `build/txdsp/eco1/project` and applies the ECO 1 patch (`eco/w6_w7.patch`),
and `make eco1-function` runs signoff's function checks on that copy. `python3 model/gen_cases.py` regenerates `tests/cases/`. Build products go to `build/`,
which may be a link to a folder elsewhere.
