# Mandola-TXDSP

Mandola-TXDSP is one of the 32 transmit engines of a coherent-modulator test generator. It takes bits from four
40-bit SerDes lanes or from a looped pattern, shapes them into dual-polarization 64-QAM symbols through a distribution
table, filters them with a 16-tap root-raised-cosine pulse shaper and a 2x2 complex butterfly at T/2, predistorts them
through interpolated tables, and hands two 8-bit samples per dimension per cycle to the merge unit. It is hardened flat
as one level, `txdsp`, in ASAP7 at 1.0625 GHz (SS, 0.63 V, 100 C), with ten SRAM macros and the modes `func` and
`shift`. The specification is `doc/specification.rst`, the ports and registers are in `doc/interface.rst`.

![Final block of release 1.4 (run F15), fill cells not drawn](runs/txdsp_route.png)

The block is **signed off** and released as release 1.4, commit 8c41ba0 (tag `v1.4`). Its release run F16, `make
signoff THREADS=8 SIGNOFF_FLAGS="-j 8 --record"` in a fresh clone of that commit on a copy of run F15's build folder,
ended in SIGNOFF PASS (sign-off run SO24) with every check of `signoff run` passed or not applicable in both modes at
SS, TT and FF, every own check of `make signoff` passing, the recorded figures unchanged, and `signoff/pending` empty.
No stage of the flow ran again there. F15 built every stage from synthesis with the RTL of 791b5fa, which fixes K9 (a
lane data word equal to the alignment marker), and SO23 signed it off at 46f218d. `signoff run --release` on F16's
build ended in SIGNOFF PASS with 29 passed (R6). The hand-off views' `make check-model` fails at SS by 1.5 ps (see
Open). The commits after the release add the release run's records to `runs/`, this README and the integration notes,
and change no RTL, bench, constraint or flow file.

## Targets and results

Figures from sign-off run SO23 on the final database of run F15, which the release run F16 (SO24) repeated figure for
figure, unless the row names another source (records in `runs/`). Timing, power and IR that involve the fakeram macros rest on their typical-only models and are estimates.

| target | specification | measured | source |
|---|---|---|---|
| setup, both modes, SS with 5% OCV | slack >= 0 at 0.941 ns | +13.8 ps in `func`, +99.1 ps in `shift` | signoff SO23 |
| hold, both modes, SS, TT and FF | slack >= 0 | +5.1 ps at FF, +10.1 ps at TT, +12.3 ps at SS, in both modes | signoff SO23 |
| removal, both modes | slack >= 0 | `func` +32.4 ps (FF); `shift` +13.3 ps SS, +7.4 ps TT, +6.9 ps FF | signoff SO23 |
| signal slew | Liberty limits, 320 ps | 267.7 ps at SS, 268.6 ps at TT, 280.3 ps at FF | signoff SO23 |
| `clk_core` skew and insertion, with `clk_cfg` and the macros | 80 ps, 420 ps | 56.0 ps and 368.3 ps at SS | `make check-clocks`, F15 |
| `clk_cfg` leaf mean against `clk_core` | within 40 ps in both modes | +1.6 ps at SS, +0.7 ps at FF, in `func` and `shift` | `make check-clocks`, F15 |
| lane clock skew and insertion | 80 ps, 350 ps | 32.4 ps and 164.8 ps, worst lane | `make check-clocks`, F15 |
| clock pin slew at TT | 60 ps | 27.9 ps | signoff SO23 |
| port register skew, `clk_core` in `func` | 47.1 ps | 19.0 ps at SS | signoff SO23 |
| Gray pointer buses | 200 ps spread, 600 ps launch to first synchronizer | 12.4 ps and 106.9 ps, worst bus | `make check-gray`, F15 |
| clock trunk on M5 to M7 | the trunk | 91.5% of the trunk wire | `scripts/report_clock_layers.py`, F15 |
| segment start to first sample | 17 cycles, fixed | 17 for every segment | signoff bench |
| throughput | one word per cycle | 1000 words per thousand cycles | signoff bench |
| lane skew and wander | three words, no lost or repeated word | no loss at three words with four unrelated lane phases; confirming from the first marker at a lead of exactly five words; no underrun over a common drift of two words | `test=lanes`, `test=lane_skew` |
| SLVT share | at most 32% of cells | 0.5% | `make check-vt`, F15 |
| static IR drop | 3% per rail | 1.81% on VDD, 1.78% on VSS, worst at the predistorter macros | signoff SO23 |
| die area | 20,720 um2 (outline at RTL freeze) | 20,719 um2 | signoff SO23 |
| routing | no overflow, no violation | 0 router violations, signoff `routing`, `drc` and `lvs` pass | F15, SO23 |
| size | about 53,000 cells | 55,824 cells at synthesis (51,537 logic cells), 5% over the plan; 60,644 placed | signoff SO23 |
| power at TT | | 56.2 mW on the workload | signoff SO23 |

## Closed and open

Closed:

- full RTL at size, the reference model and the self-checking bench with 12 runs; signoff's `lock`, `design`,
  `bench`, `coverage` (lines 100%, branches 99.1%), `mutants`, `gatesim` (synthesized and final netlists), `equiv` and
  `rtl` pass (SO23).
- K9 of the design review: a lane data word equal to the alignment marker is carried in its row while the lanes are
  aligned, and an alignment taken on one while they align fails its confirmation at the next marker. The runs for it
  (the marker-valued words at the end of `test=lane_skew`, and `test=lane_errors`) fail on release 1.3's RTL and pass
  now. K6 and K7, LOSS in a lane whose PCS lost nothing after a missed marker, are fixed with it.
- M1 and K1: the lanes start at the first marker at a lead of exactly five words, and a marker left out by the PCS
  while the lanes are aligned costs no word in the other lanes (`test=lane_skew`, `test=lane_stop`,
  `test=lane_errors`).
- W6, W7 and W8 of the design review, each with a bench run that fails on release 1.1's RTL and passes now
  (`test=lane_stop`, the wander cases of `test=lane_skew`), and the check that every drain starts where the
  specification puts it.
- the layout: scan (12 chains), the clock trees with a tap buffer and a pin buffer for each macro clock pin and the
  trunk on M5 to M7, hold repaired with one corner loaded per session in both modes after the tree and in test mode
  again at global route, detailed routing with no violation, the ECO stage, fill, GDS, on the outline frozen at RTL
  freeze. signoff's `structure`, `placement`, `macros`, `grid`, `routing`, `power`, `ir`, `crossings`, `drc`, `lvs`,
  `corners`, `parasitics`, `electrical`, `sdc`, `constrained`, `exceptions`, `clocks`, `slack` and `goals` pass
  (SO23).
- the project's own checks: `check-floorplan`, `check-sdc`, `check-xprop`, `check-scan` (all 12 chains, 7,783 flops,
  on the final netlist), `check-vt`, `check-clocks` and `check-gray` pass on F15; each was seen failing on a bad
  input.
- the ECO stage in `make signoff`: four rounds, each in one mode at one corner, repair a setup miss of their own or
  hold under 5 ps, and the route stage routes only the nets they changed, the held nets over new, resized or moved
  cells and the held nets named in a marker, and keeps every other wire. On F15 the rounds raised hold at FF from
  +4.9 ps to +5.1 ps with one hold buffer, and the route stage routed 2 nets in 0.8 minutes with no marker.
- the hand-off views by `make views` (LEF, netlists, SPEF, stand-alone SDC per mode and corner, Liberty models),
  written from F15's database (V7).
- the design review's findings with their covering runs in `doc/design_review.rst`, and the integration notes in
  `doc/integration.rst`.

Open:

- K4 and K8 of the design review, medium: a lane clock that stops while the lanes are aligned is caught only at the
  next marker position, after up to 17 rows of mixed stream positions, and two words lost in a row at a lead of about
  five words can make the earliest lane drop a word as well. The integration notes tell integrators to cover every
  stop with the lane's reset. The reviews propose a watchdog on each lane's write pointer, which is not made.
- C9: a marker that the PCS leaves out without a gap in the earliest lane at a lead of about five words leaves the
  lanes unaligned until wander brings the lead under six words. No run covers it.
- `make check-model` fails at SS in both modes (V7): the timing models read the AXI input hold 29.5 ps pessimistic,
  1.5 ps over the 28 ps it allows, because the flat block credits those inputs the clock path that they share with
  the `clk_cfg` gate. It passes at TT and FF.
- three mutants survive that change no output the specification fixes.
- no bench run moves the lanes from late to early after a drain starts, where rows wait for a reservoir slot, or
  moves the end lanes apart; the specification derives both. No bench run covers K6, K7 or C2, which rest on the
  reviews' models.

## Release 1.4

Release 1.4 fixes K9. The lanes confirm an alignment at the next marker before any row is stored, a head equal to the
marker at a row position is data while they confirm or are aligned, and a waiting marker also expires once six words
wait behind it, which the review of the change asked for (C1). The change adds 5 flops, and synthesis gives 223 more
logic cells (55,834 instances, 10,180.3 um2 with the macros), though ABC restructures the flat netlist and that
overstates the change. Alignment now comes one marker period later than before. It was reviewed twice from the
requirements and the changed lane sections, and its bench cases were written from the specification, not from the RTL.
The block was placed and routed again from synthesis (F15, 73 minutes from synthesis to GDS, 38 of them in detailed
routing). The run records are in `runs/r15_release14.rst`.

## Release 1.3

Release 1.3 is commit 2fea653 (tag `v1.3`), **signed off** in its release run F14 (SO22). It fixes M1, where lanes
with a lead of exactly five words, within the lane budget, never aligned. A marker waiting at a lane head expires
after more than five pops of another lane instead of four, and a relock at the marker position pops every head (K1).
The block was placed and routed again (F12), and the ECO stage, with a hold guard added, ran again on that routed
block (F13). The run records are in `runs/r14_release13.rst`. Open in release 1.3: K9 (a lane data word equal to the
marker relocks aligned lanes and can make them align on it), K4, K6 to K8, setup in `func` at +3.1 ps, the AXI input
hold of the timing model 1.2 ps over the limit of `make check-model`, and four surviving mutants.

## Release 1.2

Release 1.2 is commit d8b9c530627070da95a31547980cc79ed1fc6da6, tagged `v1.2`, and it is **signed off** (SO19 in the
release run F10, and R4). It fixes W6 and W7 (wrong rows after the relock that follows a lane clock stop without its
reset) with one flop that lets every waiting marker expire while a lane buffer has been seen full, and W8 (a reservoir
underrun within the lane wander budget) with a reservoir that starts at four rows and holds six. Both went into one
new layout rather than an ECO on release 1.1's routed block, since the sixth row slot adds 160 flops and a wider read
select to a reservoir placed as one block. The change costs 163 flops, 55 instances and 44.2 um2 at synthesis (55,595
instances, 10,150.6 um2 with the macros), and the whole block was placed and routed again. The ECO stage of the new
run repaired setup and hold with 11 resized cells and 6 hold buffers and routed 71 nets while keeping every other wire
(`runs/r13_release12.rst`).

Open in release 1.2: M1 (no alignment at a lead of exactly five words), setup and hold met with little to spare, the
AXI input hold of the timing model at the limit of `make check-model`, four surviving mutants, and no bench run for
lanes moving from late to early or apart. K4, K8 and K9, found in the review of release 1.3's change, are in release
1.2 as well.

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
stage that it checks. In a fresh clone of 8c41ba0 with an empty HOME it passed in 12.5 minutes beside the release
checks (P20), and at 46f218d in 13 minutes beside the detailed routing of F15 (P19).

`make signoff` builds the block to GDS, runs the ECO stage, and then every own check and the full `signoff run`. On
this machine F15 reached the ECO stage in 66 minutes at eight threads from synthesis, 38 minutes of it in detailed
routing (21.1 GB peak), and the own checks and the sign-off run took 28 minutes on F15. Give it `SIGNOFF_FLAGS="-j 8
--record"` after a change that moves the main figures. `make views`
writes the hand-off views into `build/txdsp/views/` and `make check-model` compares the timing models with the flat block. Stage
targets: `make synth`, `make floorplan`, `make place`, `make cts`, `make route`, `make eco`, `make final`. Own checks:
`make check-floorplan`, `make check-sdc`, `make check-xprop`, `make check-scan`, `make check-vt`, `make check-clocks`,
`make check-gray`; the last four take `CHECK_DB=` for another database. `make power-sources` writes the bump feed points
into `signoff/txdsp.toml`. `python3 model/gen_cases.py` regenerates `tests/cases/`. Build products go to `build/`,
which may be a link to a folder elsewhere.
