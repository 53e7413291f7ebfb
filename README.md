# Mandola-TXDSP

Mandola-TXDSP is one of the 32 transmit engines of a coherent-modulator test generator. It takes bits from four
40-bit SerDes lanes or from a looped pattern, shapes them into dual-polarization 64-QAM symbols through a distribution
table, filters them with a 16-tap root-raised-cosine pulse shaper and a 2x2 complex butterfly at T/2, predistorts them
through interpolated tables, and hands two 8-bit samples per dimension per cycle to the merge unit. It is hardened flat
as one level, `txdsp`, in ASAP7 at 1.0625 GHz (SS, 0.63 V, 100 C), with ten SRAM macros and the modes `func` and
`shift`. The specification is `doc/specification.rst`, the ports and registers are in `doc/interface.rst`.

![Routed block without its fill, run D1](runs/txdsp_route.png)

The block is **not signed off**. It is routed to GDS with no router violation, and `make signoff` has run every own
check and the full `signoff run` on it in both modes at SS, TT and FF (run SO4, commit 40454d4). signoff ends in
SIGNOFF OPEN: 25 checks pass, and hold, clock slew, IR drop and the `rtl` check miss, each with its figure and cause
in `signoff/pending`, as is the own `check-clocks` miss. The RTL is frozen at commit f9dea33.

## Targets and results

Figures from the RTL of commit f9dea33 and the flow of commits 302e076 and db4e7e3 (runs P7 to SO4 in
`runs/runs.rst`). Timing, power and IR that involve the fakeram macros rest on their typical-only models and are
estimates.

| target | specification | measured | source |
|---|---|---|---|
| setup, both modes, SS with 5% OCV | slack >= 0 at 0.941 ns | +18.7 ps | signoff SO1 |
| hold, both modes, SS, TT and FF | slack >= 0 | -1.1 ps at FF in `func` (6 scan inputs); -225 ps in `shift` (475 endpoints) | signoff SO1 |
| `clk_core` skew and insertion, with `clk_cfg` | 80 ps, 420 ps | 80.6 ps and 399.2 ps with the macros (59.2 ps and 377.8 ps for the registers) | `make check-clocks`, F1 |
| `clk_cfg` leaf mean against `clk_core` | within 40 ps in both modes | -3.9 ps at SS, -2.4 ps at FF, in `func` and `shift` | `make check-clocks`, F1 |
| lane clock skew and insertion | 80 ps, 350 ps | 33.6 ps and 159.3 ps, worst lane | `make check-clocks`, F1 |
| Gray pointer buses | 200 ps spread, 600 ps launch to first synchronizer | 22.9 ps and 114.9 ps, worst bus | `make check-gray`, F1 |
| clock trunk on M5 to M7 | the trunk | 93.0% of 7,286 um of trunk wire | `scripts/report_clock_layers.py`, D1 |
| segment start to first sample | 17 cycles, fixed | 17 for every segment | signoff bench |
| throughput | one word per cycle | 1000 words per thousand cycles | signoff bench |
| lane skew | three words, no lost or repeated word | no loss at three words with four unrelated lane phases | `test=lanes` |
| SLVT share | at most 32% of cells | 0.5% | `make check-vt`, F1 |
| static IR drop | 3% per rail | 4.70% on VDD, 3.43% on VSS, both in the predistorter column | signoff SO1 |
| utilization | 52% at the start | 52.0% at floorplan, 58% routed | P7, F1 |
| routing | no overflow, no violation | 0 overflow, 0 router violations, signoff `routing` and `drc` pass | G2, D1, SO1 |
| size | about 53,000 cells | 55,289 cells at synthesis (51,124 logic cells), 4% over the plan | signoff SO1 |
| power at TT | | 55.95 mW on the workload | signoff SO1 |

## Closed and open

Closed:

- full RTL at size, the reference model and the self-checking bench; signoff's `lock`, `design`, `bench`,
  `coverage` (lines 100%, branches 99.1%) and `mutants` pass, and `gatesim` passes on the synthesized and the final
  netlist. RTL freeze is declared in the specification.
- the layout: scan (12 chains), the clock trees with the macros hung on register leaves and the trunk on M5 to M7,
  detailed routing with no violation, fill, GDS. signoff's `equiv`, `structure`, `crossings`, `placement`, `macros`,
  `grid`, `routing`, `power`, `drc`, `lvs`, `corners`, `parasitics`, `electrical`, `sdc`, `constrained`, `exceptions`
  and `goals` pass (SO1).
- the project's own checks: `check-floorplan`, `check-sdc`, `check-xprop`, `check-scan` (all 12 chains on the final
  netlist), `check-vt` and `check-gray` pass; each was seen failing on a bad input.
- the plan review, the review of the changed plan and the later cases, each with its covering run in
  `doc/design_review.rst`.

Open, each with its row in `signoff/pending`:

- hold at FF in `func`: -1.1 ps on six scan inputs. The ECO stage (`make eco`) repairs it, but its detailed route
  does not converge yet (run E1), so the final views come from the routed database.
- test mode: 475 hold misses down to -225 ps, 362 of them from `scan_en`. Each test-mode port budget is given for
  every clock, and the timer pairs a lane clock's budget with `clk_core` registers; the budgets must be split by the
  clock of the registers they feed. The reset ports also reach the reset synchronizers 54 ps too early for removal,
  which the ECO's test-mode round was to delay.
- clock pin slew at TT: 71.4 ps against 60 on four registers whose leaf also carries two predistorter macros, and
  `check-clocks`: 80.6 ps of `clk_core` skew with the macros, since the pattern macro sits 37 um from its leaf
  driver. The ECO gives each macro a buffer of its own.
- IR drop of 4.7% on VDD and 3.4% on VSS in the predistorter column, which points at the grid over that column;
  no run has tested that yet.
- signoff's `rtl` check: 2,807 RTL registers find no register of the same name in the final netlist, and the proof
  fails on the registers they feed. The cause is not found; `equiv` and `gatesim` pass.
- three mutants survive that change no output the specification fixes; the specification says why.
- two lane weaknesses listed as W1 and W2 in `doc/design_review.rst`.
- the hand-off views (LEF, Liberty timing model, the netlist and SPEF by target) are not built by make yet.

## Tools

The project needs the installed `signoff` command (the project's sign-off; only its SIGNOFF PASS counts as signed off),
OpenROAD with OpenSTA, Yosys with `read_slang`, Verilator, Icarus Verilog, KLayout with its Python module
(`$PYTHON_EXE`), Python 3 with NumPy for the case generator, GNU make, and the ASAP7 platform of
OpenROAD-flow-scripts at `$FLOW_HOME`.

## Commands

The test command, which `.ci/run` calls:

    make ci

It runs signoff's `lock`, `design`, `bench`, `coverage` and `mutants` checks, synthesis, floorplan and placement with
the floorplan, scan and constraint checks, and `signoff run --early` on the placed database. `bash .ci/run` passed in a
fresh clone of commit 9243a96 in about 25 minutes (run P8).

`make signoff` builds the block to GDS and runs every own check and the full `signoff run`; it takes about three
hours at eight threads. Stage targets: `make synth`, `make floorplan`, `make place`, `make cts`, `make route`,
`make final`, `make eco`. Own checks: `make check-floorplan`, `make check-sdc`, `make check-xprop`, `make check-scan`,
`make check-vt`, `make check-clocks`, `make check-gray`; the last four take `CHECK_DB=` for another database.
`make power-sources` writes the bump feed points into `signoff/txdsp.toml`.
`python3 model/gen_cases.py` regenerates `tests/cases/`. Build products go to `build/`, which may be a link to a
folder elsewhere.
