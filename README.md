# Mandola-TXDSP

Mandola-TXDSP is one of the 32 transmit engines of a coherent-modulator test generator. It takes bits from four
40-bit SerDes lanes or from a looped pattern, shapes them into dual-polarization 64-QAM symbols through a distribution
table, filters them with a 16-tap root-raised-cosine pulse shaper and a 2x2 complex butterfly at T/2, predistorts them
through interpolated tables, and hands two 8-bit samples per dimension per cycle to the merge unit. It is hardened flat
as one level, `txdsp`, in ASAP7 at 1.0625 GHz (SS, 0.63 V, 100 C), with ten SRAM macros and the modes `func` and
`shift`. The specification is `doc/specification.rst`, the ports and registers are in `doc/interface.rst`.

![Final block of release 1.3 (run F13), fill cells not drawn](runs/txdsp_route.png)

The block is **signed off** and released as release 1.3, commit 2fea653 (tag `v1.3`). Its release run F14, `make
signoff THREADS=8 SIGNOFF_FLAGS="-j 8 --record"` in a fresh clone of that commit on a copy of run F13's build folder,
ended in SIGNOFF PASS (sign-off run SO22) with every check of `signoff run` passed or not applicable in both modes at
SS, TT and FF, every own check of `make signoff` passing, the recorded figures unchanged, and `signoff/pending` empty.
No stage of the flow ran again there. F12 built every stage from synthesis with the release RTL, and F13 ran its ECO
stage again with the hold guard of 45e7ec8 (SO21, SIGNOFF PASS). `signoff run --release` on F14's build ended in
SIGNOFF PASS with 29 passed (R5). The hand-off views' `make check-model` fails at SS by 1.2 ps (see Open). The commits
after the release add the release run's records to `runs/`, this README and the integration notes, and change no RTL,
bench, constraint or flow file.

## Targets and results

Figures from sign-off run SO21 on the final database of run F13, which the release run F14 (SO22) repeated figure for
figure, unless the row names another source (records in `runs/`). Timing, power and IR that involve the fakeram macros rest on their typical-only models and are estimates.

| target | specification | measured | source |
|---|---|---|---|
| setup, both modes, SS with 5% OCV | slack >= 0 at 0.941 ns | +3.1 ps in `func`, +151.4 ps in `shift` | signoff SO21 |
| hold, both modes, SS, TT and FF | slack >= 0 | +5.1 ps at FF, +11.9 ps at TT, +18.2 ps at SS, in both modes | signoff SO21 |
| removal, both modes | slack >= 0 | `func` +23.9 ps (FF); `shift` +20.8 ps SS, +17.9 ps TT, +12.6 ps FF | signoff SO21 |
| signal slew | Liberty limits, 320 ps | 243.3 ps at SS, 232.1 ps at TT, 243.2 ps at FF | signoff SO21 |
| `clk_core` skew and insertion, with `clk_cfg` and the macros | 80 ps, 420 ps | 53.6 ps and 376.1 ps at SS | `make check-clocks`, F13 |
| `clk_cfg` leaf mean against `clk_core` | within 40 ps in both modes | -0.2 ps at SS, +0.7 ps at FF, in `func` and `shift` | `make check-clocks`, F13 |
| lane clock skew and insertion | 80 ps, 350 ps | 29.1 ps and 161.6 ps, worst lane | `make check-clocks`, F13 |
| clock pin slew at TT | 60 ps | 50.2 ps | signoff SO21 |
| port register skew, `clk_core` in `func` | 47.1 ps | 31.0 ps at SS | signoff SO21 |
| Gray pointer buses | 200 ps spread, 600 ps launch to first synchronizer | 10.0 ps and 107.2 ps, worst bus | `make check-gray`, F13 |
| clock trunk on M5 to M7 | the trunk | 92.7% of the trunk wire | `scripts/report_clock_layers.py`, F13 |
| segment start to first sample | 17 cycles, fixed | 17 for every segment | signoff bench |
| throughput | one word per cycle | 1000 words per thousand cycles | signoff bench |
| lane skew and wander | three words, no lost or repeated word | no loss at three words with four unrelated lane phases; aligned at the first marker at a lead of exactly five words; no underrun over a common drift of two words | `test=lanes`, `test=lane_skew` |
| SLVT share | at most 32% of cells | 0.5% | `make check-vt`, F13 |
| static IR drop | 3% per rail | 1.81% on VDD, 1.78% on VSS, worst at the predistorter macros | signoff SO21 |
| die area | 20,720 um2 (outline at RTL freeze) | 20,719 um2 | signoff SO21 |
| routing | no overflow, no violation | 0 router violations, signoff `routing`, `drc` and `lvs` pass | F12, F13, SO21 |
| size | about 53,000 cells | 55,585 cells at synthesis (51,314 logic cells), 5% over the plan; 60,560 placed | signoff SO21 |
| power at TT | | 56.3 mW on the workload | signoff SO21 |

## Closed and open

Closed:

- full RTL at size, the reference model and the self-checking bench with 12 runs; signoff's `lock`, `design`,
  `bench`, `coverage` (lines 100%, branches 99.1%), `mutants`, `gatesim` (synthesized and final netlists), `equiv` and
  `rtl` pass (SO21).
- M1 and K1 of the design review: the lanes align at the first marker at a lead of exactly five words, and a marker
  left out by the PCS while the lanes are aligned costs no word in the other lanes. The run for M1 (`test=lane_skew`)
  fails on release 1.2's RTL, and those for K1 (`test=lane_stop`, `test=lane_errors`) fail on the new expiry alone
  (5c27da1). All pass now.
- W6, W7 and W8 of the design review, each with a bench run that fails on release 1.1's RTL and passes now
  (`test=lane_stop`, the wander cases of `test=lane_skew`), and the check that every drain starts where the
  specification puts it.
- the layout: scan (12 chains), the clock trees with a tap buffer and a pin buffer for each macro clock pin and the
  trunk on M5 to M7, hold repaired with one corner loaded per session in both modes after the tree and in test mode
  again at global route, detailed routing with no violation, the ECO stage, fill, GDS, on the outline frozen at RTL
  freeze. signoff's `structure`, `placement`, `macros`, `grid`, `routing`, `power`, `ir`, `crossings`, `drc`, `lvs`,
  `corners`, `parasitics`, `electrical`, `sdc`, `constrained`, `exceptions`, `clocks`, `slack` and `goals` pass
  (SO21).
- the project's own checks: `check-floorplan`, `check-sdc`, `check-xprop`, `check-scan` (all 12 chains, 7,779 flops,
  on the final netlist), `check-vt`, `check-clocks` and `check-gray` pass on F12 and F13; each was seen failing on a
  bad input.
- the ECO stage in `make signoff`: four rounds, each in one mode at one corner, repair a setup miss of their own or
  hold under 5 ps, and the route stage routes only the nets they changed, the held nets over new, resized or moved
  cells and the held nets named in a marker, and keeps every other wire. On F13 the rounds raised hold at FF from
  +0.7 ps to +5.1 ps with 6 hold buffers, and the route stage routed 17 nets in 1.5 minutes with no marker.
- the hand-off views by `make views` (LEF, netlists, SPEF, stand-alone SDC per mode and corner, Liberty models),
  written from F13's database (V6).
- the design review's findings with their covering runs in `doc/design_review.rst`, and the integration notes in
  `doc/integration.rst`.

Open:

- K9 of the design review, high: a lane data word equal to the alignment marker at a row position relocks aligned
  lanes, about once an hour for each engine with uniform lane data, and the lanes can then align on the false marker
  and drain up to four wrong rows before the next relock (in the review's model). The proposed fix is not made.
- K4 and K8, medium: a lane clock that stops while the lanes are aligned, or two words lost in a row, is caught only
  at the next marker. The integration notes tell integrators to cover every stop with the lane's reset. K6 and K7:
  a waiting lane can drop words that would be discarded anyway after a missed marker, and LOSS then counts in a lane
  whose PCS lost nothing.
- setup in `func` at SS stands at +3.1 ps (SO21), met with little to spare. The ECO rounds act on a setup miss only.
- `make check-model` fails at SS in both modes (V6): the timing models read the AXI input hold 29.2 ps pessimistic,
  1.2 ps over the 28 ps it allows, because the flat block credits those inputs the clock path that they share with
  the `clk_cfg` gate. It passes at TT and FF. On release 1.2 the same figure was 28.0 ps (V5).
- four mutants survive that change no output the specification fixes.
- no bench run moves the lanes from late to early after a drain starts, where rows wait for a reservoir slot, or
  moves the end lanes apart; the specification derives both. No run covers K6 to K9.

## Release 1.3

Release 1.3 is commit 2fea653 (tag `v1.3`), **signed off** in its release run F14 (SO22). It fixes M1, where lanes
with a lead of exactly five words, within the lane budget, never aligned. A marker waiting at a lane head now expires
after more than five pops of another lane instead of four, and a relock at the marker position pops every head (K1),
since markers kept there would now wait long enough on top of the lanes' lead to overflow the earliest lane. The
change costs 16 logic cells at synthesis (55,595 instances, 10,152.2 um2 with the macros). A change this small would
suit a functional ECO on release 1.2's routed block, but the project has no functional ECO flow, and a new run of the
unchanged flow from synthesis took 85 minutes on this machine. The block was therefore placed and routed again (F12),
and the ECO stage, with a hold guard added, ran again on that routed block (F13). The run records are in
`runs/r14_release13.rst`.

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
stage that it checks. In a fresh clone of 6fa687b with an empty HOME it passed in 9.3 minutes alone on the machine
(P18), and in 10.2 minutes beside a full run at adfad3d (P17).

`make signoff` builds the block to GDS, runs the ECO stage, and then every own check and the full `signoff run`. On
this machine F12 reached the ECO stage in 56 minutes at eight threads from synthesis, 35 minutes of it in detailed
routing, and the own checks and the sign-off run took 24 minutes on F12 and on F13. Give it `SIGNOFF_FLAGS="-j 8
--record"` after a change that moves the main figures. `make views`
writes the hand-off views into `build/txdsp/views/` and `make check-model` compares the timing models with the flat block. Stage
targets: `make synth`, `make floorplan`, `make place`, `make cts`, `make route`, `make eco`, `make final`. Own checks:
`make check-floorplan`, `make check-sdc`, `make check-xprop`, `make check-scan`, `make check-vt`, `make check-clocks`,
`make check-gray`; the last four take `CHECK_DB=` for another database. `make power-sources` writes the bump feed points
into `signoff/txdsp.toml`. `python3 model/gen_cases.py` regenerates `tests/cases/`. Build products go to `build/`,
which may be a link to a folder elsewhere.
