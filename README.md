# Mandola-TXDSP

Mandola-TXDSP is one of the 32 transmit engines of a coherent-modulator test generator. It takes bits from four
40-bit SerDes lanes or from a looped pattern, shapes them into dual-polarization 64-QAM symbols through a distribution
table, filters them with a 16-tap root-raised-cosine pulse shaper and a 2x2 complex butterfly at T/2, predistorts them
through interpolated tables, and hands two 8-bit samples per dimension per cycle to the merge unit. It is hardened flat
as one level, `txdsp`, in ASAP7 at 1.0625 GHz (SS, 0.63 V, 100 C), with ten SRAM macros and the modes `func` and
`shift`. The specification is `doc/specification.rst`, the ports and registers are in `doc/interface.rst`.

![Final block of run F4, fill cells not drawn](runs/txdsp_route.png)

The block is **not signed off**. One item is open: the slew on one 86-input net at the fast corner, 332.0 ps against
the 320 ps limit on 22 of its inputs. Everything else that signoff judges passes in both modes at SS, TT and FF, and
every own check of `make signoff` passes; the timing-model check of the hand-off views and the ECO stage are open
(below).

The last full run, F4, was made in a fresh clone from an empty build folder at commit 457937f through the clock tree;
at 9deb060 `make signoff` (eight threads, `--record`) reran the tree's repair sessions, global route and detailed
route, which its session of 9895621 completed after stopping on a missing library (`runs/r08_closure.rst`), then
fill, the final views, every own check and the full `signoff run` (run SO8). F4 routed with no router violation;
SO8 ended in SIGNOFF FAIL with 26 checks passed, `slack` failing only on the pending row for test-mode removal,
which now passes (-29.1 ps in SO5, +9.2 ps at worst in SO8), and `electrical` open on the slew above. With that row
removed, a second sign-off run on F4 (SO9) ended in SIGNOFF OPEN with 28 checks passed and `electrical` open.
`runs/signoff.csv` is recorded from SO8. The fast-corner slew repair at global route that answers the open item is committed (620f57b) and was judged on the
global-route databases only; no full run has carried it. The RTL is frozen at f9dea33 with one change since, the W1
fix in f3b5b9c.

## Targets and results

Figures from run SO8 on the final database F4 unless the row names another run (records in `runs/`). Timing, power
and IR that involve the fakeram macros rest on their typical-only models and are estimates.

| target | specification | measured | source |
|---|---|---|---|
| setup, both modes, SS with 5% OCV | slack >= 0 at 0.941 ns | +13.6 ps in `func`, +198.0 ps in `shift` | signoff SO8 |
| hold, both modes, SS, TT and FF | slack >= 0 | +0.2 ps at FF, +10.2 ps at TT, +14.3 ps at SS, in both modes | signoff SO8 |
| removal, both modes | slack >= 0 | `func` +28.5 ps (FF); `shift` +19.7 ps SS, +11.7 ps TT, +9.2 ps FF | signoff SO8 |
| signal slew | Liberty limits, 320 ps | 332.0 ps at FF on 22 inputs of one net (open); 310.3 ps at SS, 313.1 ps at TT | signoff SO8 |
| `clk_core` skew and insertion, with `clk_cfg` and the macros | 80 ps, 420 ps | 51.2 ps and 374.2 ps at SS | `make check-clocks`, F4 |
| `clk_cfg` leaf mean against `clk_core` | within 40 ps in both modes | -7.2 ps at SS, -3.3 ps at FF, in `func` and `shift` | `make check-clocks`, F4 |
| lane clock skew and insertion | 80 ps, 350 ps | 28.2 ps and 159.5 ps, worst lane | `make check-clocks`, F4 |
| clock pin slew at TT | 60 ps | 28.8 ps | signoff SO8 |
| Gray pointer buses | 200 ps spread, 600 ps launch to first synchronizer | 8.6 ps and 107.8 ps, worst bus | `make check-gray`, F4 |
| clock trunk on M5 to M7 | the trunk | 93.1% of the trunk wire | `scripts/report_clock_layers.py`, F4 |
| segment start to first sample | 17 cycles, fixed | 17 for every segment | signoff bench |
| throughput | one word per cycle | 1000 words per thousand cycles | signoff bench |
| lane skew | three words, no lost or repeated word | no loss at three words with four unrelated lane phases; aligned at 4.5 words | `test=lanes`, `test=lane_skew` |
| SLVT share | at most 32% of cells | 0.5% | `make check-vt`, F4 |
| static IR drop | 3% per rail | 1.81% on VDD, 1.77% on VSS, worst at the predistorter macros | signoff SO8 |
| die area | 20,720 um2 (outline at RTL freeze) | 20,719 um2 | signoff SO8 |
| routing | no overflow, no violation | 0 overflow, 0 router violations, signoff `routing`, `drc` and `lvs` pass | G5, D4, SO8 |
| size | about 53,000 cells | 55,530 cells at synthesis (51,272 logic cells), 5% over the plan | signoff SO8 |
| power at TT | | 56.3 mW on the workload | signoff SO8 |

## Closed and open

Closed:

- full RTL at size, the reference model and the self-checking bench with 11 runs; signoff's `lock`, `design`,
  `bench`, `coverage` (lines 100%, branches 99.1%), `mutants`, `gatesim` (synthesized and final netlists), `equiv` and
  `rtl` (every RTL register pairs with a netlist register of its name) pass.
- the layout: scan (12 chains), the clock trees with a tap buffer and a pin buffer for each macro clock pin and the
  trunk on M5 to M7, hold repaired with one corner loaded per session in both modes after the tree and in test mode
  again at global route, detailed routing with no violation, fill, GDS, on the outline frozen at RTL freeze.
  signoff's `structure`, `placement`, `macros`, `grid`, `routing`, `power`, `ir`, `crossings`, `drc`, `lvs`, `corners`,
  `parasitics`, `sdc`, `constrained`, `exceptions`, `clocks` and `goals` pass (SO8).
- setup, hold, removal and recovery in both modes at every corner (`slack` has no miss in SO8), the clock pin slew
  and port skew, and the die area. Every timing session of the flow times the kit's clock gates as sign-off does,
  without their test-enable condition (`runs/r08_closure.rst`).
- the project's own checks: `check-floorplan`, `check-sdc`, `check-xprop`, `check-scan` (all 12 chains on the final
  netlist), `check-vt`, `check-clocks` and `check-gray` pass on F4; each was seen failing on a bad input.
- the hand-off views by `make views` (LEF, netlists, SPEF, stand-alone SDC per mode and corner, Liberty models), with
  the models compared to the flat block by `make check-model` (run V1 in `runs/r06_views.rst`, repeated on F2; not
  rerun on F3 or F4).
- the design review's findings with their covering runs, and W1 to W7 with their outcome, in
  `doc/design_review.rst`; the integration notes in `doc/integration.rst`.

Open:

- signal slew at FF (its row in `signoff/pending`): 332.0 ps against 320 on 22 inputs of `net5153` in F4. The
  global-route repair with both corners loaded did not see it; the one-corner sessions repair it since 620f57b, which
  no full run has carried yet.
- hold at FF stands at +0.2 ps and setup in `func` at SS at +13.6 ps (SO8): met, with little to spare.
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
routing, and the own checks and the sign-off run 50 minutes (SO7); F4's detailed route took 91 minutes. Give it `SIGNOFF_FLAGS="-j 8 --record"` after a
change that moves the main figures. `make views` writes the
hand-off views into `build/txdsp/views/` and `make check-model` compares the timing models with the flat block. Stage
targets: `make synth`, `make floorplan`, `make place`, `make cts`, `make route`, `make final`, `make eco`. Own checks:
`make check-floorplan`, `make check-sdc`, `make check-xprop`, `make check-scan`, `make check-vt`, `make check-clocks`,
`make check-gray`; the last four take `CHECK_DB=` for another database. `make power-sources` writes the bump feed points
into `signoff/txdsp.toml`. `python3 model/gen_cases.py` regenerates `tests/cases/`. Build products go to `build/`,
which may be a link to a folder elsewhere.
