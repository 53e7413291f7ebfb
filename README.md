# Mandola-TXDSP

Mandola-TXDSP is one of the 32 transmit engines of a coherent-modulator test generator. It takes bits from four
40-bit SerDes lanes or from a looped pattern, shapes them into dual-polarization 64-QAM symbols through a distribution
table, filters them with a 16-tap root-raised-cosine pulse shaper and a 2x2 complex butterfly at T/2, predistorts them
through interpolated tables, and hands two 8-bit samples per dimension per cycle to the merge unit. It is hardened flat
as one level, `txdsp`, in ASAP7 at 1.0625 GHz (SS, 0.63 V, 100 C), with ten SRAM macros and the modes `func` and
`shift`. The specification is `doc/specification.rst`, the ports and registers are in `doc/interface.rst`.

![Final block of run F3, fill cells not drawn](runs/txdsp_route.png)

The block is **not signed off**. The last completed full run, F3 (commit 457937f, in a fresh clone whose build folder
held F2's synthesis, which was not rerun since its inputs were unchanged; `make signoff` at eight threads), routed the
block with no router violation and ran every own check, which all pass, and the full `signoff run` in both modes at
SS, TT and FF (run SO7). signoff ended in SIGNOFF FAIL with 24 checks passed. Two misses are left: test-mode removal,
-5.9 ps at SS on `core_rst_n` to the lane reset synchronizers, and slew at FF, 326.8 ps against 320 on the inputs of
one 86-input net; `clocks` and `goals` failed only on pending rows for the clock pin slew and the die area, which now
pass, and `record` on the hold figure. Commit 9deb060 answers both misses (test-mode hold repair on the global-route
estimates, and a slew margin at global route); its full run F4 was started in a fresh clone and had not finished when
this was written. `runs/signoff.csv` is still recorded from SO6. The RTL is frozen at f9dea33 with one change since,
the W1 fix in f3b5b9c. Records: `runs/r08_closure.rst`.

## Targets and results

Figures from run SO7 on the final database F3 of commit 457937f unless the row names another run (records in
`runs/`). Timing, power and IR that involve the fakeram macros rest on their typical-only models and are estimates.

| target | specification | measured | source |
|---|---|---|---|
| setup, both modes, SS with 5% OCV | slack >= 0 at 0.941 ns | +1.5 ps in `func`, +235.1 ps in `shift` | signoff SO7 |
| hold, both modes, SS, TT and FF | slack >= 0 | `func`: +0.6 ps (FF); `shift`: +14.6 ps SS, +10.6 ps TT, +0.6 ps FF | signoff SO7 |
| removal, both modes | slack >= 0 | `func` +28.3 ps (FF); `shift` -5.9 ps SS, -5.8 ps TT, -4.4 ps FF on `core_rst_n` to `u_lane_rst_sync` | signoff SO7 |
| signal slew | Liberty limits, 320 ps at FF | 326.8 ps at FF on 21 inputs of one net; 305.2 ps at SS | signoff SO7 |
| `clk_core` skew and insertion, with `clk_cfg` and the macros | 80 ps, 420 ps | 52.4 ps and 375.6 ps at SS | `make check-clocks`, F3 |
| `clk_cfg` leaf mean against `clk_core` | within 40 ps in both modes | -7.2 ps at SS, -3.3 ps at FF, in `func` and `shift` | `make check-clocks`, F3 |
| lane clock skew and insertion | 80 ps, 350 ps | 28.4 ps and 159.7 ps, worst lane | `make check-clocks`, F3 |
| clock pin slew at TT | 60 ps | 28.7 ps | signoff SO7 |
| Gray pointer buses | 200 ps spread, 600 ps launch to first synchronizer | 8.6 ps and 107.7 ps, worst bus | `make check-gray`, F3 |
| clock trunk on M5 to M7 | the trunk | 93.0% of the trunk wire | `scripts/report_clock_layers.py`, F3 |
| segment start to first sample | 17 cycles, fixed | 17 for every segment | signoff bench |
| throughput | one word per cycle | 1000 words per thousand cycles | signoff bench |
| lane skew | three words, no lost or repeated word | no loss at three words with four unrelated lane phases; aligned at 4.5 words | `test=lanes`, `test=lane_skew` |
| SLVT share | at most 32% of cells | 0.5% | `make check-vt`, F3 |
| static IR drop | 3% per rail | 1.81% on VDD, 1.77% on VSS, worst at the predistorter macros | signoff SO7 |
| die area | 20,720 um2 (outline at RTL freeze) | 20,719 um2 | signoff SO7 |
| routing | no overflow, no violation | 0 overflow, 0 router violations, signoff `routing`, `drc` and `lvs` pass | G4, D3, SO7 |
| size | about 53,000 cells | 55,530 cells at synthesis (51,272 logic cells), 5% over the plan | signoff SO7 |
| power at TT | | 56.3 mW on the workload | signoff SO7 |

## Closed and open

Closed:

- full RTL at size, the reference model and the self-checking bench with 11 runs; signoff's `lock`, `design`,
  `bench`, `coverage` (lines 100%, branches 99.1%), `mutants`, `gatesim` (synthesized and final netlists), `equiv` and
  `rtl` (every RTL register pairs with a netlist register of its name) pass.
- the layout: scan (12 chains), the clock trees with a tap buffer and a pin buffer for each macro clock pin and the
  trunk on M5 to M7, hold repaired with one corner loaded per session in both modes, detailed routing with no
  violation, fill, GDS, on the outline frozen at RTL freeze. signoff's `structure`, `placement`, `macros`, `grid`,
  `routing`, `power`, `ir`, `crossings`, `drc`, `lvs`, `corners`, `parasitics`, `sdc`, `constrained` and `exceptions`
  pass (SO7).
- setup in both modes at every corner, hold in both modes at every corner, the clock pin slew and port skew, and the
  die area (SO7). Every timing session of the flow times the kit's clock gates as sign-off does, without their
  test-enable condition (`runs/r08_closure.rst`).
- the project's own checks: `check-floorplan`, `check-sdc`, `check-xprop`, `check-scan` (all 12 chains on the final
  netlist), `check-vt`, `check-clocks` and `check-gray` pass on F3; each was seen failing on a bad input.
- the hand-off views by `make views` (LEF, netlists, SPEF, stand-alone SDC per mode and corner, Liberty models), with
  the models compared to the flat block by `make check-model` (run V1 in `runs/r06_views.rst`, repeated on F2; not
  rerun on F3).
- the design review's findings with their covering runs, and W1 to W7 with their outcome, in
  `doc/design_review.rst`; the integration notes in `doc/integration.rst`.

Open, each with its row in `signoff/pending` where signoff judges it:

- test-mode removal: -5.9 ps at SS on `core_rst_n` to the lane reset synchronizers in F3 (from -29.1 ps in SO5). The
  global-route stage of 9deb060 repairs it in test mode; F4 carries that fix.
- signal slew at FF: 326.8 ps against 320 on one net in F3, 12% over the global-route estimate; 9deb060 keeps a 20%
  slew margin at global route, and F4 carries it.
- `record`: `runs/signoff.csv` is from SO6 and is renewed by the next sign-off run with `--record`.
- `make check-model`: the AXI input hold arcs of the SS models read 28.8 ps pessimistic against a 28 ps tolerance (F2).
- the ECO stage (`make eco`): neither way tried routes an ECO within a sign-off run. Hiding the distant wires routed to
  0 violations in about 45 minutes, but the round's own check fails it on 45 rerouted nearby nets; keeping every wire
  in view (E2) ran 40 minutes in the router at 20 GB without a result. The ECO stays out of `make signoff`, and the
  final views come from the routed database (`runs/r07_closure.rst`, `runs/r08_closure.rst`).
- three mutants survive that change no output the specification fixes; W6 and W7 have no fix.

## Release 1.0

Release 1.0 is the commit tagged `v1.0`. Its block was built by `make signoff` and `make views` from an empty build
folder in a fresh clone at 531efb0 (runs C3 to F2, SO5 and the views). The commits after 531efb0 change only the
sign-off configuration, the pending list, the run records and the documents, none of which a build stage reads, so
the release commit rebuilds the same block. At the release configuration the full sign-off run SO6 ended in SIGNOFF
OPEN, and `signoff run --release` (run R1) ended in SIGNOFF FAIL with 26 checks passed, since the release bars allow
nothing open. The block is therefore released **not signed off**.

Signed off in release 1.0: function (bench, coverage, mutants, gate simulation on both netlists, equivalence, the
`rtl` check), crossings, setup in both modes at every corner (+6.7 ps in `func` at SS), hold in `func` at every
corner (+0.9 ps at FF), clock skew, insertion and port skew, static IR drop (1.96%), power, placement, routing, DRC,
LVS, parasitics, electrical rules, constraints and exceptions, and every own check.

Open in release 1.0, with the best figure:

| item | limit | best figure | run |
|---|---|---|---|
| test-mode removal, `core_rst_n` to its synchronizer | slack >= 0 | -29.1 ps at SS, 6 endpoints | SO5, SO6 |
| test-mode hold, lane reset paths | slack >= 0 | -6.6 ps at FF, 2 endpoints | SO5, SO6 |
| clock pin slew at TT, four `u_lane_rst_sync` flops | 60 ps | 66.2 ps | SO5, SO6 |
| die area | 20,720 um2 | 20,890 um2 | SO5, SO6 |
| timing model, AXI input hold at SS | within 28 ps of the flat block | 28.8 ps pessimistic | views on F2 |

## Tools

The project needs the installed `signoff` command (the project's sign-off; only its SIGNOFF PASS counts as signed off),
OpenROAD with OpenSTA, Yosys with `read_slang`, Verilator, Icarus Verilog, KLayout with its Python module
(`$PYTHON_EXE`), Python 3 with NumPy for the case generator, GNU make, and the ASAP7 platform of
OpenROAD-flow-scripts at `$FLOW_HOME`.

## Commands

The test command, which `.ci/run` calls:

    make ci

It runs signoff's `lock`, `design`, `bench`, `coverage` and `mutants` checks, synthesis, floorplan and placement, and
then the floorplan and constraint checks and `signoff run --early` side by side on the placed database. `bash .ci/run`
passed in a fresh clone of commit aececc5 with an empty HOME and a new build folder in 19 minutes (run P9), and in a
fresh clone of 457937f in 21 minutes at low priority beside a detailed route (run P10). `.ci/run` keeps its build
folder under `/var/cache/txdsp-ci`, keyed by the tool versions, the kit and the thread count.

`make signoff` builds the block to GDS and runs every own check and the full `signoff run`. In F3 the stages from the
floorplan to the final views took about 2 hours 10 minutes at eight threads, 1 hour 23 minutes of it in detailed
routing, and the own checks and the sign-off run 50 minutes (SO7). Give it `SIGNOFF_FLAGS="-j 8 --record"` after a
change that moves the main figures. `make views` writes the
hand-off views into `build/txdsp/views/` and `make check-model` compares the timing models with the flat block. Stage
targets: `make synth`, `make floorplan`, `make place`, `make cts`, `make route`, `make final`, `make eco`. Own checks:
`make check-floorplan`, `make check-sdc`, `make check-xprop`, `make check-scan`, `make check-vt`, `make check-clocks`,
`make check-gray`; the last four take `CHECK_DB=` for another database. `make power-sources` writes the bump feed points
into `signoff/txdsp.toml`. `python3 model/gen_cases.py` regenerates `tests/cases/`. Build products go to `build/`,
which may be a link to a folder elsewhere.
