# Mandola-TXDSP

Mandola-TXDSP is one of the 32 transmit engines of a coherent-modulator test generator. It takes bits from four
40-bit SerDes lanes or from a looped pattern, shapes them into dual-polarization 64-QAM symbols through a distribution
table, filters them with a 16-tap root-raised-cosine pulse shaper and a 2x2 complex butterfly at T/2, predistorts them
through interpolated tables, and hands two 8-bit samples per dimension per cycle to the merge unit. It is hardened flat
as one level, `txdsp`, in ASAP7 at 1.0625 GHz (SS, 0.63 V, 100 C), with ten SRAM macros and the modes `func` and
`shift`. The specification is `doc/specification.rst`, the ports and registers are in `doc/interface.rst`.

![Final block of run F2, fill cells not drawn](runs/txdsp_route.png)

The block is **not signed off**. The last full run (commit 531efb0, from an empty build folder in a fresh clone:
`make route`, then `make signoff` at eight threads) routed the block with no router violation and ran every own
check, which all pass, and the full `signoff run` in both modes at SS, TT and FF (run SO5). signoff ended in
SIGNOFF FAIL: 22 checks pass. Test-mode hold and removal, the clock slew of four reset-synchronizer flops and the
die area miss, each with its row in `signoff/pending`. `rtl` and `ir` met their limits and failed only on pending rows
left from the previous run, `crossings` on two entries that the one-clock test budgets and the new register names made
stale, and `record` on the figures recorded from SO1. With those rows, entries and figures corrected (commit
d7e34ff), a second full `signoff run --record` on the same build (run SO6) ended in SIGNOFF OPEN: 25 checks pass, and
`slack`, `clocks` and `goals` are open, each item on its pending row. `runs/signoff.csv` is recorded from SO6.
The RTL is frozen at f9dea33 with one change since, the W1 fix in f3b5b9c.

## Targets and results

Figures from run SO5 on the final database F2 of commit 531efb0 unless the row names another run (records in
`runs/`). Timing, power and IR that involve the fakeram macros rest on their typical-only models and are estimates.

| target | specification | measured | source |
|---|---|---|---|
| setup, both modes, SS with 5% OCV | slack >= 0 at 0.941 ns | +6.7 ps in `func`, +268.9 ps in `shift` | signoff SO5 |
| hold, both modes, SS, TT and FF | slack >= 0 | `func`: +0.9 ps (FF); `shift`: -0.8 ps SS, -1.6 ps TT, -6.6 ps FF on one or two lane-reset endpoints | signoff SO5 |
| removal, both modes | slack >= 0 | `func` +32.5 ps; `shift` -29.1 ps at SS on `core_rst_n` to its synchronizer | signoff SO5 |
| `clk_core` skew and insertion, with `clk_cfg` and the macros | 80 ps, 420 ps | 59.0 ps and 371.0 ps at SS | `make check-clocks`, F2 |
| `clk_cfg` leaf mean against `clk_core` | within 40 ps in both modes | -14.9 ps at SS, -8.1 ps at FF, in `func` and `shift` | `make check-clocks`, F2 |
| lane clock skew and insertion | 80 ps, 350 ps | 28.2 ps and 157.2 ps, worst lane | `make check-clocks`, F2 |
| clock pin slew at TT | 60 ps | 66.2 ps on four `u_lane_rst_sync` flops, all other pins under | signoff SO5 |
| Gray pointer buses | 200 ps spread, 600 ps launch to first synchronizer | 7.9 ps and 104.9 ps, worst bus | `make check-gray`, F2 |
| clock trunk on M5 to M7 | the trunk | 94.1% of the trunk wire | `scripts/report_clock_layers.py`, F2 |
| segment start to first sample | 17 cycles, fixed | 17 for every segment | signoff bench |
| throughput | one word per cycle | 1000 words per thousand cycles | signoff bench |
| lane skew | three words, no lost or repeated word | no loss at three words with four unrelated lane phases; aligned at 4.5 words | `test=lanes`, `test=lane_skew` |
| SLVT share | at most 32% of cells | 0.6% | `make check-vt`, F2 |
| static IR drop | 3% per rail | 1.96% on VDD, 1.88% on VSS, worst at the predistorter macros | signoff SO5 |
| die area | 20,720 um2 (outline at RTL freeze) | 20,890 um2 | signoff SO5 |
| routing | no overflow, no violation | 0 overflow, 0 router violations, signoff `routing`, `drc` and `lvs` pass | G3, D2, SO5 |
| size | about 53,000 cells | 55,530 cells at synthesis (51,272 logic cells), 5% over the plan | signoff SO5 |
| power at TT | | 56.4 mW on the workload | signoff SO5 |

## Closed and open

Closed:

- full RTL at size, the reference model and the self-checking bench with 11 runs; signoff's `lock`, `design`,
  `bench`, `coverage` (lines 100%, branches 99.1%), `mutants`, `gatesim` (synthesized and final netlists), `equiv` and
  `rtl` (every RTL register now pairs with a netlist register of its name) pass.
- the layout: scan (12 chains), the clock trees with a tap buffer and a pin buffer for each macro clock pin and the
  trunk on M5 to M7, hold repaired with one corner loaded per session in both modes, detailed routing with no
  violation, fill, GDS. signoff's `structure`, `placement`, `macros`, `grid`, `routing`, `power`, `ir`, `drc`, `lvs`,
  `corners`, `parasitics`, `electrical`, `sdc`, `constrained` and `exceptions` pass (SO5).
- the project's own checks: `check-floorplan`, `check-sdc`, `check-xprop`, `check-scan` (all 12 chains on the final
  netlist), `check-vt`, `check-clocks` and `check-gray` pass on F2; each was seen failing on a bad input.
- the hand-off views by `make views` (LEF, netlists, SPEF, stand-alone SDC per mode and corner, Liberty models), with
  the models compared to the flat block by `make check-model` (run V1 in `runs/r06_views.rst`, repeated on F2).
- the design review's findings with their covering runs, and W1 to W7 with their outcome, in
  `doc/design_review.rst`; the integration notes in `doc/integration.rst`.

Open, each with its row in `signoff/pending`:

- test-mode removal: -29.1 ps at SS on `core_rst_n` to its synchronizer, which the flow's own test-mode sessions read
  as met. A suspect is the kit clock gate's test-enable condition, which the flow reads as it is.
- test-mode hold: -0.8 to -6.6 ps on one or two lane-reset endpoints; the ECO rounds repair them, but they do not yet
  finish within a sign-off run.
- clock pin slew of 66.2 ps at TT on the four `u_lane_rst_sync` flops, which the port-register balancing moved onto a
  leaf 100 um away.
- die area 20,890 um2 against the frozen 20,720 um2: the floorplan still sizes the core from the cell area.
- `make check-model`: the AXI input hold arcs of the SS models read 28.8 ps pessimistic against a 28 ps tolerance.
- the ECO stage (`make eco`): its rounds now keep the untouched wires, and a 21-buffer round routed to 0 violations in
  about 45 minutes, but the round's own check fails it on 45 rerouted nearby nets, so `make eco` stops at its first
  round and the final views come from the routed database (`runs/r07_closure.rst`).
- three mutants survive that change no output the specification fixes; W6 and W7 have no fix.
- signoff `crossings` (two entries the test-mode budgets and the new register names made stale) and `record` are
  corrected in `signoff/txdsp.toml` and `runs/signoff.csv` after SO5 and were not rerun in a full run.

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
passed in a fresh clone of commit aececc5 with an empty HOME and a new build folder in 19 minutes (run P9). `.ci/run`
keeps its build folder under `/var/cache/txdsp-ci`, keyed by the tool versions, the kit and the thread count.

`make signoff` builds the block to GDS and runs every own check and the full `signoff run`. In SO5 the stages from
the clock tree to the final views took about 2 hours 40 minutes at eight threads, 1 hour 45 minutes of it in detailed
routing, and the own checks and the sign-off run 45 minutes. `make views` writes the
hand-off views into `build/txdsp/views/` and `make check-model` compares the timing models with the flat block. Stage
targets: `make synth`, `make floorplan`, `make place`, `make cts`, `make route`, `make final`, `make eco`. Own checks:
`make check-floorplan`, `make check-sdc`, `make check-xprop`, `make check-scan`, `make check-vt`, `make check-clocks`,
`make check-gray`; the last four take `CHECK_DB=` for another database. `make power-sources` writes the bump feed points
into `signoff/txdsp.toml`. `python3 model/gen_cases.py` regenerates `tests/cases/`. Build products go to `build/`,
which may be a link to a folder elsewhere.
