# Mandola-TXDSP

Mandola-TXDSP is one of the 32 transmit engines of a coherent-modulator test generator. It takes bits from four
40-bit SerDes lanes or from a looped pattern, shapes them into dual-polarization 64-QAM symbols through a distribution
table, filters them with a 16-tap root-raised-cosine pulse shaper and a 2x2 complex butterfly at T/2, predistorts them
through interpolated tables, and hands two 8-bit samples per dimension per cycle to the merge unit. It is hardened flat
as one level, `txdsp`, in ASAP7 at 1.0625 GHz (SS, 0.63 V, 100 C), with ten SRAM macros and the modes `func` and
`shift`. The specification is `doc/specification.rst`, the ports and registers are in `doc/interface.rst`.

![Final block of release 1.2 (run F9), fill cells not drawn](runs/txdsp_route.png)

The block is **signed off** and released as release 1.2, commit d8b9c530627070da95a31547980cc79ed1fc6da6 (tag
`v1.2`). Its release run F10, `make signoff THREADS=8 SIGNOFF_FLAGS="-j 8 --record"` in a fresh clone of that commit
on a copy of run F9's build folder, ended in SIGNOFF PASS (sign-off run SO19) with every check of `signoff run` passed
or not applicable in both modes at SS, TT and FF, every own check of `make signoff` passing, and `signoff/pending`
empty. `signoff run --release` on the same build ended in SIGNOFF PASS with 29 passed (R4). No stage of the flow ran again there.
The commits after the release add the release run's records and figures to `runs/`, this README, the integration
notes and the design review, and change no RTL, bench, constraint or flow file.

## Targets and results

Figures from sign-off run SO18 on the final database of run F9, which the release run F10 (SO19) repeated figure for
figure, unless the row names another source (records in `runs/`). Timing, power and IR that involve the fakeram macros rest on their typical-only models and are estimates.

| target | specification | measured | source |
|---|---|---|---|
| setup, both modes, SS with 5% OCV | slack >= 0 at 0.941 ns | +5.8 ps in `func`, +356.9 ps in `shift` | signoff SO18 |
| hold, both modes, SS, TT and FF | slack >= 0 | +4.3 ps at FF, +10.3 ps at TT, +17.7 ps at SS, in both modes | signoff SO18 |
| removal, both modes | slack >= 0 | `func` +28.6 ps (FF); `shift` +18.8 ps SS, +14.6 ps TT, +12.2 ps FF | signoff SO18 |
| signal slew | Liberty limits, 320 ps | 247.0 ps at SS, 244.8 ps at TT, 254.4 ps at FF | signoff SO18 |
| `clk_core` skew and insertion, with `clk_cfg` and the macros | 80 ps, 420 ps | 46.9 ps and 355.0 ps at SS | `make check-clocks`, F9 |
| `clk_cfg` leaf mean against `clk_core` | within 40 ps in both modes | -6.1 ps at SS, -3.8 ps at FF, in `func` and `shift` | `make check-clocks`, F9 |
| lane clock skew and insertion | 80 ps, 350 ps | 29.6 ps and 161.1 ps, worst lane | `make check-clocks`, F9 |
| clock pin slew at TT | 60 ps | 41.5 ps | signoff SO18 |
| port register skew, `clk_core` in `func` | 47.1 ps | 22.7 ps at SS | signoff SO18 |
| Gray pointer buses | 200 ps spread, 600 ps launch to first synchronizer | 14.2 ps and 106.4 ps, worst bus | `make check-gray`, F9 |
| clock trunk on M5 to M7 | the trunk | 93.1% of the trunk wire | `scripts/report_clock_layers.py`, F9 |
| segment start to first sample | 17 cycles, fixed | 17 for every segment | signoff bench |
| throughput | one word per cycle | 1000 words per thousand cycles | signoff bench |
| lane skew and wander | three words, no lost or repeated word | no loss at three words with four unrelated lane phases; aligned at 4.5 words; no underrun over a common drift of two words | `test=lanes`, `test=lane_skew` |
| SLVT share | at most 32% of cells | 0.6% | `make check-vt`, F9 |
| static IR drop | 3% per rail | 1.81% on VDD, 1.78% on VSS, worst at the predistorter macros | signoff SO18 |
| die area | 20,720 um2 (outline at RTL freeze) | 20,719 um2 | signoff SO18 |
| routing | no overflow, no violation | 0 router violations, signoff `routing`, `drc` and `lvs` pass | F9, SO18 |
| size | about 53,000 cells | 55,585 cells at synthesis (51,298 logic cells), 5% over the plan; 60,181 placed | signoff SO18, F9 |
| power at TT | | 56.2 mW on the workload | signoff SO18 |

## Closed and open

Closed:

- full RTL at size, the reference model and the self-checking bench with 12 runs; signoff's `lock`, `design`,
  `bench`, `coverage` (lines 100%, branches 99.1%), `mutants`, `gatesim` (synthesized and final netlists), `equiv` and
  `rtl` pass (SO19, with the release bench).
- W6, W7 and W8 of the design review, each with a bench run that fails on release 1.1's RTL and passes now
  (`test=lane_stop`, the wander cases of `test=lane_skew`), and the check that every drain starts where the
  specification puts it.
- the layout: scan (12 chains), the clock trees with a tap buffer and a pin buffer for each macro clock pin and the
  trunk on M5 to M7, hold repaired with one corner loaded per session in both modes after the tree and in test mode
  again at global route, detailed routing with no violation, the ECO stage, fill, GDS, on the outline frozen at RTL
  freeze. signoff's `structure`, `placement`, `macros`, `grid`, `routing`, `power`, `ir`, `crossings`, `drc`, `lvs`,
  `corners`, `parasitics`, `electrical`, `sdc`, `constrained`, `exceptions`, `clocks`, `slack` and `goals` pass
  (SO18, SO19).
- the project's own checks: `check-floorplan`, `check-sdc`, `check-xprop`, `check-scan` (all 12 chains, 7,779 flops,
  on the final netlist), `check-vt`, `check-clocks` and `check-gray` pass on F9 and F10; each was seen failing on a bad input.
- the ECO stage in `make signoff`: four rounds, each in one mode at one corner, repair only a miss of their own, and
  the route stage routes only the nets they changed, the held nets over new, resized or moved cells and the held
  nets named in a marker, and keeps every other wire. On F9 the rounds repaired a 14.4 ps setup miss in `func` at SS
  and a 2.5 ps hold miss at FF with 6 hold buffers, and the route stage routed 71 nets in 3.7 minutes with no marker.
- the hand-off views by `make views` (LEF, netlists, SPEF, stand-alone SDC per mode and corner, Liberty models), with
  the models compared to the flat block by `make check-model` in both modes at every corner (V5 on the release
  build).
- the design review's findings with their covering runs in `doc/design_review.rst`, and the integration notes in
  `doc/integration.rst`.

Open:

- M1 of the design review: alignment needs a lead under five words, and the wander budget reaches five words when
  the two end lanes sit at opposite ends of their wander. The lanes then do not align until the wander moves.
- hold at FF stands at +4.3 ps and setup in `func` at SS at +5.8 ps (SO18): met, with little to spare. The ECO rounds
  time the nets they touch with estimated parasitics, which on F8 were 8.9 ps optimistic, and are not repeated on the
  routed result.
- the timing models read the AXI input hold 28.0 ps pessimistic at SS, exactly the 28 ps that `make check-model`
  allows (V5), because the flat block credits those inputs the clock path that they share with the `clk_cfg` gate.
- four mutants survive that change no output the specification fixes.
- no bench run moves the lanes from late to early after a drain starts, where rows wait for a reservoir slot, or
  moves the end lanes apart; the specification derives both.

## Release 1.2

Release 1.2 is commit d8b9c530627070da95a31547980cc79ed1fc6da6, tagged `v1.2`, and it is **signed off** (SO19 in
the release run F10, and R4). It fixes W6 and W7 (wrong rows after the relock that follows a lane clock stop without its reset) with one flop
that lets every waiting marker expire while a lane buffer has been seen full, and W8 (a reservoir underrun within the
lane wander budget) with a reservoir that starts at four rows and holds six. Both went into one new layout rather than
an ECO on release 1.1's routed block, since the sixth row slot adds 160 flops and a wider read select to a reservoir
placed as one block. The change costs 163 flops, 55 instances and 44.2 um2 at synthesis (55,595 instances, 10,150.6
um2 with the macros), and the whole block was placed and routed again. The ECO stage of the new run repaired setup
and hold with 11 resized cells and 6 hold buffers and routed 71 nets while keeping every other wire
(`runs/r13_release12.rst`).

Open in release 1.2: M1 (no alignment at a lead of exactly five words), setup and hold met with little to spare,
the AXI input hold of the timing model at the limit of `make check-model`, four surviving mutants, and no bench run
for lanes moving from late to early or apart.

## Release 1.1

Release 1.1 is commit 6b573fcc57edc63ec4e8801ed4f4037abe4a38d9 (tag `v1.1`), **signed off**: its release run F7 from
an empty build folder ended in SIGNOFF PASS with every own check passing (SO15), and `signoff run --release` passed
(R3). It has W6 and W7 open (its integration notes give the lane reset rule that avoids them) and the lane reservoir
of W8. ECO 1, the W6/W7 fix as a patch on its RTL and bench (`eco/w6_w7.patch`, with `make eco1-source` and `make
eco1-function` from `flow/eco1.mk`), runs at commit c033db8; since the fix is now part of the RTL, make no longer
includes it.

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
stage that it checks. In a fresh clone of 1bc9fb9 with an empty HOME it passed in 7.9 minutes (P16), and in 11
minutes beside a full run at 0a3f919 (P15).

`make signoff` builds the block to GDS, runs the ECO stage, and then every own check and the full `signoff run`. On
this machine F8 reached the ECO stage in 65 minutes at eight threads from an empty build folder, 32 minutes of it in
detailed routing, and the own checks and the sign-off run took 33 minutes on F9. Give it `SIGNOFF_FLAGS="-j 8
--record"` after a change that moves the main figures. `make views`
writes the hand-off views into `build/txdsp/views/` and `make check-model` compares the timing models with the flat block. Stage
targets: `make synth`, `make floorplan`, `make place`, `make cts`, `make route`, `make eco`, `make final`. Own checks:
`make check-floorplan`, `make check-sdc`, `make check-xprop`, `make check-scan`, `make check-vt`, `make check-clocks`,
`make check-gray`; the last four take `CHECK_DB=` for another database. `make power-sources` writes the bump feed points
into `signoff/txdsp.toml`. `python3 model/gen_cases.py` regenerates `tests/cases/`. Build products go to `build/`,
which may be a link to a folder elsewhere.
