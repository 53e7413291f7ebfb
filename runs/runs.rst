Runs
====

Each row is one run of the flow on the full block at SS (0.63 V, 100 C) with 5% OCV, 10% on the typical-only
macros and 28 ps of setup uncertainty on ``clk_core``. Clocks are ideal until a clock tree is built. C1 and G1 ran with the slow and fast Liberty loaded together. Timing figures
that rest on the fakeram models are estimates.

.. list-table::
   :header-rows: 1
   :widths: 8 12 14 10 10 10 10 8 16

   * - run
     - RTL commit
     - stage reached
     - WNS (ps)
     - TNS (ps)
     - hold (ps)
     - overflow
     - DRC
     - area
   * - S1
     - b9ba38e
     - synthesis
     -
     -
     -
     -
     -
     - 55,299 instances, 10,004 um2 with macros
   * - P2
     - tree after a5c3496
     - placement
     - -77.7
     - -8,552
     - not read
     - not read
     - not run
     - not read
   * - P4
     - tree at 8d9702a
     - placement
     - -53.2
     - -158
     - not read
     - not read
     - not run
     - not read
   * - P5
     - b9ba38e
     - placement
     - +5.3
     - 0
     - +12.8
     - 0 (estimate)
     - not run
     - 10,819 um2, 56%

   * - P6
     - 3942013
     - placement, clean clone
     - +5.3
     - 0
     - +12.8
     - 0 (estimate)
     - not run
     - 10,819 um2, 56%

   * - C1
     - b9ba38e
     - clock trees and repair
     - 0 (+0.29)
     - 0
     - +3.8
     - 
     - not run
     - 11,392 um2, 58%
   * - G1
     - b9ba38e
     - global route and repair
     - -0.5
     - not read
     - +0.6
     - 0
     - not run
     - not read
   * - P7
     - f9dea33
     - placement
     - +5.3
     - 0
     - +12.8
     - 0 (estimate)
     - not run
     - as P5
   * - P8
     - 9243a96
     - placement, clean clone
     - +5.3
     - 0
     - +12.8
     - 0 (estimate)
     - not run
     - as P5
   * - C2
     - f9dea33
     - clock trees and repair
     - +1.0
     - 0
     - +3.7
     -
     - not run
     - 11,357 um2, 58%
   * - G2
     - f9dea33
     - global route and repair
     - +2.1
     - 0
     - +0.9
     - 0
     - not run
     - 11,377 um2, 58%
   * - D1, F1
     - f9dea33
     - detailed route, fill, GDS
     - +18.7
     - 0
     - -1.1
     - 0
     - 0 (router)
     - 11,377 um2, 58%
   * - SO1
     - f9dea33
     - full sign-off run on F1
     - +18.7
     - 0
     - -225 (test mode)
     -
     - drc pass
     - 8,818.5 um2 of cells
   * - SO2, SO3
     - f9dea33
     - sign-off runs on F1 with test-mode exceptions, since withdrawn
     - +18.7
     - 0
     - -54 (test mode)
     -
     - drc pass
     - as SO1
   * - SO4
     - f9dea33
     - make signoff on F1, SIGNOFF OPEN
     - +18.7
     - 0
     - -225 (test mode)
     -
     - drc pass
     - as SO1
   * - E1
     - f9dea33
     - ECO, stopped in detailed route
     -
     -
     -
     -
     - 964,874 at 60%
     -
   * - C3
     - f3b5b9c
     - tree, fresh clone of 531efb0
     - +6.1
     - 0
     - +10 (each mode and corner alone)
     -
     -
     - 4,148 + 34 hold buffers
   * - G3
     - f3b5b9c
     - global route
     - -7.9
     -
     - +8.0
     - 0
     -
     - 129 hold buffers
   * - D2, F2
     - f3b5b9c
     - detailed route, final
     - +6.7 (SO5)
     -
     -
     - 0
     - 0 router violations in 105 minutes
     - 60,283 cells, die 20,890 um2
   * - SO5
     - f3b5b9c
     - make signoff on F2, SIGNOFF FAIL
     - +6.7
     - 0
     - -6.6 (test mode)
     -
     - drc pass
     - 22 checks pass
   * - P9
     - f3b5b9c
     - placement, clean clone of aececc5
     -
     -
     -
     -
     -
     - ``bash .ci/run`` passed in 19 minutes
   * - SO6, R1
     - f3b5b9c
     - signoff --record and --release on F2, configuration of d7e34ff
     - +6.7
     - 0
     - -6.6 (test mode)
     -
     - drc pass
     - SIGNOFF OPEN (25 pass); R1 SIGNOFF FAIL (26 pass)
   * - V1
     - f9dea33
     - make views on F1
     -
     -
     -
     -
     -
     - model check: AXI input hold 29.6 ps pessimistic at SS
   * - P10
     - f3b5b9c
     - placement, clean clone of 457937f
     -
     -
     -
     -
     -
     - ``bash .ci/run`` passed (21 minutes, at low priority beside F3's detailed route)
   * - E2
     - f3b5b9c
     - ECO on a copy of F2, every wire kept in view, stopped in detailed route
     -
     -
     - -20.2 before (test mode, FF)
     -
     - no result after 40 minutes
     - 2 hold buffers
   * - C4, G4
     - f3b5b9c
     - tree and global route of 457937f, fresh clone
     - +6.4; -0.3 at global route
     -
     - +10 (each mode and corner alone); +8.2
     - 0
     -
     - 4,050 + 128 hold buffers
   * - D3, F3
     - f3b5b9c
     - detailed route, final
     - +1.5 (SO7)
     -
     -
     - 0
     - 0 router violations in 83 minutes
     - 60,166 cells, die 20,719 um2
   * - SO7
     - f3b5b9c
     - make signoff on F3, SIGNOFF FAIL
     - +1.5
     - 0
     - -5.9 (test-mode removal)
     -
     - drc pass
     - 24 checks pass; slew 326.8 ps at FF on one net
   * - C5, G5
     - f3b5b9c
     - tree from an empty build folder at 457937f, repair sessions and global route at 9deb060
     - +6.4; -0.4 at global route
     -
     - +10 (tree, each mode and corner alone); +8.2; test mode +10.1 at FF
     - 0
     -
     - 4,050 + 128 + 31 hold buffers
   * - D4, F4
     - f3b5b9c
     - detailed route (rerun by hand at 9895621), final
     - +13.6 (SO8)
     -
     -
     - 0
     - 0 router violations in 91 minutes
     - 60,203 cells, die 20,719 um2
   * - SO8
     - f3b5b9c
     - make signoff on F4, --record, SIGNOFF FAIL
     - +13.6
     - 0
     - +0.2
     -
     - drc pass
     - 26 checks pass; slack fails on a stale pending row; slew 332.0 ps at FF open
   * - SO9
     - f3b5b9c
     - signoff run on F4 with the pending list corrected
     - +13.6
     - 0
     - +0.2
     -
     - drc pass
     - SIGNOFF OPEN (28 pass); electrical open
   * - E3
     - f3b5b9c
     - ECO round ``func`` FF on a copy of F4, every wire kept in view, stopped in detailed route
     -
     -
     - +0.2 before (FF)
     -
     - 419 markers after the first pass (26 minutes); stopped in the second
     - 2 hold buffers
   * - E4
     - f3b5b9c
     - the four ECO rounds of 602390f on F3, without routing
     - +1.5 (``func`` SS)
     -
     - -16.9 before, +11.1 after in the estimate (test-mode removal, SS)
     -
     -
     - 1 hold buffer
   * - C6, G6
     - f3b5b9c
     - tree and global route of 1c294b0, fresh clone, empty build folder
     - +6.4; -0.4 at global route
     -
     - +10 (tree, each mode and corner alone); +8.2; test mode +10.1 at FF
     - 0
     -
     - 4,050 + 128 + 31 hold buffers; 3 slew buffers in the one-corner sessions
   * - D5, F5
     - f3b5b9c
     - detailed route, fill, final
     - +14.1 (SO10)
     -
     - +0.6 (SO10)
     - 0
     - 0 router violations in 70 minutes
     - 60,206 cells, die 20,719 um2
   * - SO10
     - f3b5b9c
     - make signoff on F5, --record, SIGNOFF FAIL
     - +14.1
     - 0
     - +0.6
     -
     - drc pass
     - 27 checks pass; electrical fails only on the stale pending row for the slew
   * - E5
     - f3b5b9c
     - ECO route stage of 602390f on E4's result, stopped in the third pass
     -
     -
     -
     -
     - 422 markers after the first pass (33 minutes) and after the second
     - 2 nets to route
   * - SO11
     - f3b5b9c
     - make signoff at b3134bf on F5 (ECO stage passed the database on), --record, SIGNOFF PASS
     - +14.1
     - 0
     - +0.6
     - 0
     - drc pass
     - 28 checks pass; every own check passes
   * - P11
     - f3b5b9c
     - placement, clean clone of fb379a3, stages from the CI build cache
     -
     -
     -
     -
     -
     - ``bash .ci/run`` passed (8.5 minutes)
   * - V2
     - f3b5b9c
     - make views and make check-model on F5, at b3134bf
     -
     -
     -
     -
     -
     - model check: AXI input hold 30.7 ps pessimistic at SS; every other group within 6 ps
   * - C7 to F6
     - f3b5b9c
     - make signoff at 5a96b02, fresh clone, empty build folder, newly laid machine: every stage to GDS, the ECO
       stage (all rounds met, database passed on)
     - +14.1 (SO12); -0.4 at global route
     -
     - +0.6 (SO12)
     - 0
     - 0 router violations in 90 minutes
     - 60,206 cells, die 20,719 um2; 3 hours 5 minutes in all
   * - SO12
     - f3b5b9c
     - make signoff on F6, --record, SIGNOFF PASS
     - +14.1
     - 0
     - +0.6
     - 0
     - drc pass
     - 28 checks pass; every own check passes; every figure as in SO11
   * - V3
     - f3b5b9c
     - make views and make check-model on F6, at 5a96b02
     -
     -
     -
     -
     -
     - model check as V2: AXI input hold 30.7 ps pessimistic at SS; every other group within 6 ps
   * - P12
     - f3b5b9c
     - placement, fresh clone of 57d6523, empty HOME, empty build cache on a newly laid machine
     -
     -
     -
     -
     -
     - ``bash .ci/run`` passed (18 minutes, beside E6's detailed route)
   * - E6
     - f3b5b9c
     - ``func`` FF round of 5a96b02 forced to repair on a copy of F6, then the route stage of 57d6523
     -
     -
     - +0.6 before, +4.0 after in the round's estimate (FF)
     -
     - 0 router violations; the whole block routed again in 118 minutes at six threads
     - 3 hold buffers, 6 nets to route
   * - SO13
     - f3b5b9c
     - make signoff at 57d6523 on F6 (rounds rerun, database passed on), --record, SIGNOFF PASS
     - +14.1
     - 0
     - +0.6
     - 0
     - drc pass
     - 28 checks pass; every own check passes; figures as SO12
   * - SO14
     - f3b5b9c
     - make signoff on E6's database (route stage of 57d6523), SIGNOFF PASS
     - +14.1
     - 0
     - +4.5
     - 0
     - drc pass
     - 29 checks pass, ``record`` within tolerance of SO12; every own check passes
   * - P13
     - f3b5b9c
     - placement, fresh clone of 6b573fc, empty HOME, new build folder removed at the end
     -
     -
     -
     -
     -
     - ``bash .ci/run`` passed (22 minutes, beside F7)
   * - R2
     - f3b5b9c
     - ``signoff run --release`` on F6's build at d0f3012
     - +14.1
     - 0
     - +0.6
     - 0
     - drc pass
     - SIGNOFF PASS, 29 checks pass
   * - F7, SO15
     - f3b5b9c
     - release run: make signoff from an empty build folder, fresh clone of 6b573fc (release 1.1), --record
     - +14.1
     - 0
     - +0.6
     - 0
     - 0 router violations in 86 minutes
     - SIGNOFF PASS, 28 checks pass; every own check passes; final DEF and netlist byte for byte F6's; 3 hours 9
       minutes
   * - V4
     - f3b5b9c
     - make views and make check-model on F7
     -
     -
     -
     -
     -
     - model check as V3: AXI input hold 30.7 ps pessimistic at SS; every other group within 6 ps
   * - R3
     - f3b5b9c
     - ``signoff run --release`` on F7
     - +14.1
     - 0
     - +0.6
     - 0
     - drc pass
     - SIGNOFF PASS, 29 checks pass, ``record`` within tolerance of ``runs/signoff.csv``
   * - E7
     - f3b5b9c
     - route stage that keeps every other wire, on E6's input (3 hold buffers, 6 open nets), outside make
     -
     -
     - +4.0 at FF (own STA)
     -
     - 0 markers in 3.9 minutes at four threads, 3.4 GB
     - only the 6 nets changed
   * - E8
     - f3b5b9c
     - 602390f's route on E6's input, first pass and one more, to find the markers of E3 and E5
     -
     -
     -
     -
     - 432, then 417 markers in 94 minutes, 19.9 GB
     - all metal spacing at clock trunk pins (non-default rule) against the grid
   * - E9, SO16
     - f3b5b9c
     - make signoff at 7f8c567 on a copy of F7 with E6's forced round database
     - +14.1
     - 0
     - +4.0
     - 0
     - 0 markers, route stage 2.6 minutes
     - SIGNOFF PASS, 29 checks pass, ``record`` within tolerance; every own check passes
   * - P14
     - f3b5b9c
     - placement, fresh clone of c033db8, empty HOME, new build folder removed at the end
     -
     -
     -
     -
     -
     - ``bash .ci/run`` passed (15.5 minutes, alone on the machine)
   * - F8, SO17
     - 4508e2f
     - make signoff from an empty build folder, fresh clone of 4508e2f (W6/W7 fix and six-row reservoir)
     - -6.2
     - -6.2
     - +3.3
     - 0
     - 0 router violations in 32 minutes; ECO route 1 marker, then 0 after a retry
     - SIGNOFF FAIL: ``slack`` (setup after the ECO round), ``lvs`` and ``routing`` (a held wire over a resized
       flop); the ECO stage changed in 27e94de
   * - P15
     - 4508e2f
     - placement, fresh clone of 0a3f919, empty HOME, new build folder removed at the end
     -
     -
     -
     -
     -
     - ``bash .ci/run`` passed (11 minutes, beside F9)
   * - F9, SO18
     - 4508e2f
     - make signoff from the first ECO round on, on a copy of F8's build, flow files of 27e94de
     - +5.8
     - 0
     - +4.3
     - 0
     - ECO route 71 nets, 0 markers in 3.7 minutes
     - SIGNOFF FAIL on ``record`` alone (40,840 timed endpoints against 40,022 recorded for release 1.1); 28 checks
       and every own check pass
   * - F10, SO19
     - 4508e2f
     - release run: make signoff in a fresh clone of d8b9c53 (release 1.2) on a copy of F9's build, --record
     - +5.8
     - 0
     - +4.3
     - 0
     - no stage ran again
     - SIGNOFF PASS, 28 checks pass, figures recorded; every own check passes; 24 minutes
   * - V5
     - 4508e2f
     - make views and make check-model at d8b9c53 on a copy of F9's build
     -
     -
     -
     -
     -
     - model check passes in both modes at every corner; AXI input hold 28.0 ps pessimistic at SS, the limit
   * - R4
     - 4508e2f
     - ``signoff run --release`` on F10
     - +5.8
     - 0
     - +4.3
     - 0
     - drc pass
     - SIGNOFF PASS, 29 checks pass, ``record`` within tolerance of ``runs/signoff.csv``; 18 minutes
   * - P16
     - 4508e2f
     - placement, fresh clone of 1bc9fb9, empty HOME, new build folder removed at the end
     -
     -
     -
     -
     -
     - ``bash .ci/run`` passed (7.9 minutes, alone on the machine)
   * - F11
     - 5c27da1
     - make signoff at 5c27da1 (marker expiry after five pops) on a copy of F10's build, stopped in detailed routing
     - -0.8
     - -1.6
     - +8.2
     - 0
     - stopped in the detailed router's first pass, when the review of the change found K1
     - figures at global route; superseded by F12
   * - F12, SO20
     - fb3088c
     - make signoff with the RTL and flow of fb3088c (relock at the marker position pops every head) on a copy of F11's
       build, --record; every stage from synthesis ran
     - +3.1
     - 0
     - +0.7
     - 0
     - 0 router violations in 35 minutes (20.6 GB peak); the ECO rounds met their triggers and repaired nothing
     - SIGNOFF FAIL on ``bench``, ``coverage``, ``mutants`` and ``gatesim`` alone, whose bench was fb3088c's: its
       ``test=lane_stop`` still required LOSS in a lane that now loses nothing; every layout check and every own check
       passes; 85 minutes in all
   * - P17
     - fb3088c
     - placement, fresh clone of adfad3d, empty HOME, new build folder removed at the end
     -
     -
     -
     -
     -
     - ``bash .ci/run`` passed (10.2 minutes, beside F12)
   * - F13, SO21
     - fb3088c
     - make signoff at 45e7ec8 (ECO rounds act on hold under 5 ps) on a copy of F12's build, --record
     - +3.1
     - 0
     - +5.1
     - 0
     - ECO route 17 nets, 0 markers in 1.5 minutes
     - SIGNOFF PASS, 28 checks pass, figures recorded; every own check passes
   * - V6
     - fb3088c
     - make views and make check-model at 45e7ec8 on F13's build
     -
     -
     -
     -
     -
     - views written; model check passes at TT and FF and fails at SS in both modes, the AXI input hold 29.2 ps
       pessimistic against the 28 ps allowed
   * - F14, SO22
     - fb3088c
     - release run: make signoff in a fresh clone of 2fea653 (release 1.3) on a copy of F13's build, --record
     - +3.1
     - 0
     - +5.1
     - 0
     - no stage ran again
     - SIGNOFF PASS, 28 checks pass, recorded figures unchanged; every own check passes; 32 minutes
   * - R5
     - fb3088c
     - ``signoff run --release`` on F14
     - +3.1
     - 0
     - +5.1
     - 0
     - drc pass
     - SIGNOFF PASS, 29 checks pass, ``record`` within tolerance of ``runs/signoff.csv``; 21 minutes
   * - P18
     - fb3088c
     - placement, fresh clone of 6fa687b, empty HOME, new build folder removed at the end
     -
     -
     -
     -
     -
     - ``bash .ci/run`` passed (9.3 minutes, alone on the machine)
   * - F15
     - 791b5fa
     - make final THREADS=8 on an empty build folder, every stage from synthesis (alignment confirmed at a second
       marker, marker-valued data, six-word expiry)
     - +13.8
     - 0
     - +5.1
     - 0
     - 0 router violations in 38 minutes (21.1 GB peak); the ECO rounds added one hold buffer and routed 2 nets
     - 73 minutes to GDS; global route read setup +1.3 ps and hold +3.6 ps after its repair
   * - P19
     - 791b5fa
     - placement, fresh clone of 46f218d, empty HOME, new build folder removed at the end
     -
     -
     -
     -
     -
     - ``bash .ci/run`` passed (13 minutes, beside F15)
   * - SO23
     - 791b5fa
     - make signoff at 46f218d on a copy of F15's build, --record; no stage ran again
     - +13.8
     - 0
     - +5.1
     - 0
     - drc pass
     - SIGNOFF PASS, 28 checks pass, figures recorded; every own check passes; 28 minutes
   * - V7
     - 791b5fa
     - make views and make check-model at 46f218d on a copy of F15's build
     -
     -
     -
     -
     -
     - views written; model check passes at TT and FF and fails at SS in both modes, the AXI input hold 29.5 ps
       pessimistic against the 28 ps allowed
   * - F16, SO24
     - 791b5fa
     - release run: make signoff in a fresh clone of 8c41ba0 (release 1.4) on a copy of F15's build, --record
     - +13.8
     - 0
     - +5.1
     - 0
     - no stage ran again
     - SIGNOFF PASS, 28 checks pass, ``runs/signoff.csv`` unchanged; every own check passes; 28 minutes
   * - R6
     - 791b5fa
     - ``signoff run --release`` on F16
     - +13.8
     - 0
     - +5.1
     - 0
     - drc pass
     - SIGNOFF PASS, 29 checks pass, ``record`` within tolerance of ``runs/signoff.csv``; 18.5 minutes
   * - P20
     - 791b5fa
     - placement, fresh clone of 8c41ba0, empty HOME, new build folder removed at the end
     -
     -
     -
     -
     -
     - ``bash .ci/run`` passed (12.5 minutes, beside R6)
The RTL of P2 and P4 was the working tree of that time, between the named commit and the next one. The flow of
the placement runs is the one committed in 0d96009 or its working copy, and C1 and G1 ran the stages of 2a501f8.
P7 to E1 ran the flow of 302e076 with the fill stage and the test-mode constraints of db4e7e3 (the routed stages
were not rerun for those, since neither changes what they read). Timing in the flow's rows is its own, with both
corners loaded; the SO rows are signoff's, each mode and corner in a session of its own.

P6 and P8 are ``bash .ci/run`` in a fresh clone with an empty HOME and a new build folder (about 29 and 25 minutes
on a shared machine). Each repeats P5 figure for figure, with THREADS = 8, and its early sign-off run passes.

Records of the runs that decided something:

- ``r01_bfly_taps.rst``: the first full synthesis and the choice of ``BFLY_TAPS``.
- ``r02_place_crossing.rst``: placement P2, the lane word crossing and the pulse shaper's register 7.
- ``r03_place_drain_position.rst``: placement P4, the 32-bit drain position counter.
- ``r04_clock_tree_global_route.rst``: clock trees C1 and global route G1.
- ``r05_route_first_signoff.rst``: the first routed block (C2 to F1), the first sign-off runs and the ECO attempt E1.
- ``r06_views.rst``: the hand-off views and the timing-model comparison (V1).
- ``r07_closure.rst``: the closure fixes, the full run C3 to F2 from a fresh clone and sign-off run SO5.
- ``r08_closure.rst``: the clock gates timed in test mode, the frozen outline, test-mode repair at global route, the
  full runs F3 and F4 with sign-off runs SO7 and SO8, and the ECO attempt E2.
- ``r09_closure.rst``: the fast-corner slew repair in the full run F5, the ECO stage in ``make signoff`` (E3 to E5),
  and sign-off runs SO10 and SO11.
- ``r10_closure.rst``: the full run F6 from an empty build folder at one commit (SO12), the views V3, and the ECO
  route that routes the whole block again (E6, SO14), and SO13 at 57d6523 on F6.
- ``r11_release.rst``: release 1.1, its release run F7 from an empty build folder (SO15), the release bars (R2, R3),
  the views V4 and CI from an empty build folder (P13).
- ``r12_eco1.rst``: ECO 1 so far, the lane-stop bench run, the fix and its review, the count after synthesis, and
  the ECO route that keeps every other wire (E7 to E9, SO16).
- ``r13_release12.rst``: release 1.2, the reservoir repair (W8) and its bench cases, the count after synthesis, the
  full run F8 and the ECO stage's failures there, F9 (SO18), and the release run.
- ``r14_release13.rst``: release 1.3, the marker expiry and the relock at the marker position (M1, K1) with their
  bench cases, the runs F11 to F13 (SO20, SO21) and the hold guard of the ECO stage.
- ``r15_release14.rst``: release 1.4, the alignment confirmed at a second marker for lane data equal to the marker
  (K9), its reviews and bench cases, the run F15 with sign-off run SO23, the views V7, CI P19 and P20, and the
  release run F16 (SO24) with R6.

``txdsp_place.png`` is drawn by ``flow/lib/layout_image.py`` from a placed DEF of the P rows at 700 pixels, and
``txdsp_route.png`` from the final DEF of F15, without the fill cells.
