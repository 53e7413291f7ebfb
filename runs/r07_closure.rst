C3 to SO5: closure runs on the RTL with the W1 fix
==================================================

Every fix below went into one full run from an empty build folder in a fresh clone (``make route`` and then
``make signoff`` at eight threads), after each was judged on the cheapest database that showed it. The run was
started three times: the first two stopped at the tree and at global route for the causes in the clock and hold
sections, and each restart took the stages from the one that changed.

Test-mode budgets (W3)
----------------------

``scan_en`` and the four lane resets had one test-mode input delay for each clock they reach, and the timer also
paired a lane clock's budget (about 150 ps) with ``clk_core`` registers (up to 378 ps). Each test input now has the
one clock the tester launches it with (``clk_core`` for ``scan_en``, the resets, ``scan_mode``, ``merge_seg_start``
and chains 4 to 11, the lane clock for lane data and chains 0 to 3, ``clk_cfg`` for AXI), with every clock port
driven in phase and capture by one clock at a time (specification, test section). Read on the F1 database with its
extracted parasitics in a flow session, with the ``clk_cfg`` paths left out as in the flow's test-mode sessions,
the shift-mode hold misses fell from 475 endpoints to 35 at SS and 43 at FF,
all on the reset synchronizers and ``u_lane_rst_sync``, down to -54.9 ps. Those are true misses, since the reset
ports reach the synchronizers straight in test mode, and the flow now repairs them.

Macro clock pins
----------------

In F1 the macros hung on register leaves after the tree. Two predistorter macros on one leaf slowed its register edges
to 71.4 ps at TT (limit 60), and the pattern macro, 37 um from its leaf driver, was clocked at 399.2 ps, which put the
``clk_core`` skew with the macros at 80.6 ps. Each macro clock pin now has its own drivers, built in the repair
session of the tree stage. Three arrangements were tried, each judged on the placement estimate:

.. list-table::
   :header-rows: 1
   :widths: 46 27 27

   * - arrangement
     - macros against the register mean
     - ``clk_core`` registers, min to max
   * - F1: macros on the nearest register leaf
     - up to +21 ps (pattern macro)
     - 345.4 to 406.6 ps, 61.1 ps
   * - one buffer beside each pin, fed from the net above its nearest leaf (F1 placement)
     - +42 to +51 ps where four macros shared a net
     - not read
   * - the same, one macro to a net, late ones moved a level up (placement of this run)
     - within 20 ps
     - 336.6 to 415.9 ps, 79.4 ps; the merge output registers 54 ps late
   * - a tap buffer beside the feeding net and a buffer beside the pin, one macro to a net (F1 placement)
     - -15 to +26 ps, two with a third buffer
     - 347.6 to 399.4 ps, 51.8 ps

A buffer at the pin fed from a distant tree net hangs the whole wire on that net, and the nets one or two levels
above the leaves slowed by 40 to 60 ps with two or three such stubs. With the tap buffer the tree net sees a short
stub. The parasitics estimate refused the database right after the tree builder (EST-0104) until the netlist was
edited, and again after a parked net was destroyed under an estimate, so the macro pins are parked on undriven nets
during the tree and driven in the next session.

Hold with one corner per session
--------------------------------

The tree stage now repairs setup with both corners, then hold in ``func`` and ``shift`` at FF and SS, each in a session
with one corner loaded, and setup again with both. On F1, a session with only the fast corner and the extracted
parasitics read the functional hold at -1.13 ps on ``u_shaper.index6_q[7]_reg/SI``, as signoff did. The flow's own
hold figure at global route had been +5 ps, so routing took about 6 ps, and the margin is now 10 ps.

The global-route session still loads both corners. There, ``clk_cfg``'s fast-corner latency is partly the slow one's,
and the repair read -90.7 ps on 1,054 ``clk_cfg`` scan inputs that the one-corner sessions had left at +10 ps. The
first attempt of this run spent 15 minutes repairing them and was stopped; those paths are now left out of that
session only.

Static IR drop (W4)
-------------------

The drop map of SO4 put the worst VDD nodes on the M4 pins of ``u_predist.u_predist_ram_7`` under the middle M5 strap
(32.9 mV, 4.70%) and the worst VSS nodes at the same place on ``ram_5`` (24.0 mV). The sign-off power run gives every
macro about 3.0 mW at TT, so the predistorter column draws 24 mW, five times the plan's estimate. A solve of the check's
own resistor netlist, read from its generated script, split the VDD drop at ``ram_7`` by level:

.. list-table::
   :header-rows: 1
   :widths: 30 20 50

   * - level
     - drop (mV)
     - cause
   * - M9 and M8 over the macro
     - 18.0
     - one M9 strap under the bump carries a whole group's current to the next M8 crossing
   * - M7
     - 20 to 24
     -
   * - M6
     - up to 28.0
     - a 5 ohm M6 run from the M7 strap to the middle M5 strap
   * - M5
     - up to 30.6
     -
   * - M4 macro pins
     - 31.6
     - (the check read 32.9)

Most of the drop was in the top straps, so the fix is there and costs no signal track: M8 and M9 at a 5.4 um pitch in
place of 21.6, 1.6 um wide with 1.1 um gaps, so that a 16 um bump pad covers three straps of each net. The bumps and the
rule of feeding them at the straps under the pad stayed as they were; the feed points rose from 33 to 99 a net
because each pad now covers three straps. Candidates were judged with ``signoff run --only ir,power`` on a copy of the
F1 database with the grid rebuilt:

.. list-table::
   :header-rows: 1
   :widths: 30 20 25 25

   * - M8 and M9 pitch
     - feed points a net
     - VDD
     - VSS
   * - 21.6 um (SO4)
     - 33
     - 4.70%, 32.9 mV
     - 3.43%, 24.0 mV
   * - 10.8 um
     - 33
     - 2.75%, 19.2 mV
     - 2.24%, 15.7 mV
   * - 5.4 um
     - 99
     - 1.82%, 12.7 mV
     - 1.78%, 12.4 mV

The check's resistor netlist leaves each M9 strap open for about 0.8 um just north of every M8 crossing, though the
straps are continuous in the database, so a feed point reaches M8 only at the next crossing north. The denser M8
makes that gap matter less, and part of the SO4 figure is this gap. It was seen in the netlist only, and is not
listed as a fault of the check.

The ``rtl`` check
-----------------

The 2,807 unmatched RTL registers of SO1 all had a netlist register of their name. They were the registers fed by
220 RTL registers and 108 netlist registers that had no partner, which came from synthesis:

- Yosys's memory pass widened ten unpacked arrays (``Widening base width of memory u_butterfly.digit_re ... by factor
  2``), so ``u_butterfly.digit_im_negated[1][0..29]_reg`` held RTL word 2 (100 registers each side).
- Flops that are always equal were merged, such as bit 0 of ``u_pulse.coef_x5`` into ``coef_x1`` and
  ``u_lane_rx_0.rd_gray[3]`` into ``rd_bin[3]`` (120).
- State machines were recoded (``u_regs.state_q`` from 3 to 5 bits).
- Reads past the 12 words of ``u_regs.tap_q`` gave four extra words of flops.

Synthesis now maps the arrays to flops before its memory pass, sets reads past an array's end to x, keeps every flop
(constant and unloaded flops are still removed) and does not recode state machines. On the synthesized netlist of the
HEAD RTL the check passed (7 of 7 items, 55 of 23,918 points settled by 20,000 random cycles), with 7,776 flops
against 7,696 and 1.1% more cell area.

The full run
------------

The run was made in a fresh clone with an empty build folder at eight threads. Its first two attempts stopped at the
tree (1c7b170, registers spread 86.5 ps) and at global route (a0cb1a3, the 15-minute phantom repair), and each restart
took the stages from the one that changed. Synthesis gave 55,530 cells. The tree stage (C3) put the ``clk_core``
registers at 336.6 to 415.9 ps on the placement estimate and left setup at +5.0 ps before and -26.6 ps after the
one-corner hold sessions (4,148 buffers at FF in ``func``, 34 in ``shift``), which the last setup session brought back
to +6.1 ps. Global route (G3) had no overflow (M2 50.3%, M3 41.7%); after repair, with 129 hold buffers, the flow read
-7.9 ps of setup and +8.0 ps of hold. Detailed route (D2) took 105 minutes, its violations falling from 13,786 to 1,868,
980, about 490, 4 and 0. The final database (F2) holds 60,283 cells.

Sign-off run SO5 (``make signoff``, commit 531efb0) passed 22 checks, and every own check passed:

.. code-block:: text

   FAIL  slack        42 of 49 items passed
         fail removal/shift/SS: -0.02913 ns, core_rst_n to u_clkrst.u_core_rst_sync.stage[1]_reg/RESETN; 6 of 156 endpoints miss
         fail hold/shift/SS: -0.000824 ns, lane_rst_n_3 to u_lane_feed.wr_clear[3]_reg/D; 1 of 23528 endpoints miss
         fail hold/shift/FF: -0.00657 ns, lane_rst_n_3 to u_clkrst.u_lane_rst_sync.stage[3]_reg/D; 2 of 23528 endpoints miss
         fail pending/hold/func/FF: nothing fails under the pending row txdsp:slack:hold/func/FF: remove the row
   OPEN  clocks       slew/func/TT: 66.23 ps (at most 60), u_clkrst.u_lane_rst_sync.stage[3]_reg/CLK; 4 of 7780 pins over
   FAIL  goals        die_area_um2: 20890 (at most 20720)
   FAIL  crossings    unlisted/shift: 136 crossings with no [[crossing]] entry: lane_rst_n_0 (clk_core) to u_lane_rx_0.wr_gray[3]_reg
   FAIL  rtl, ir      nothing fails under the pending rows
   FAIL  record       hold_slack_ns -0.02913, recorded as -0.22526; wire_length_um 3.2884e+05, recorded as 3.1731e+05

.. list-table::
   :header-rows: 1
   :widths: 40 30 30

   * - figure
     - SO1 / SO4 (F1)
     - SO5 (F2)
   * - setup, ``func`` SS
     - +18.7 ps
     - +6.7 ps
   * - hold, ``func`` FF
     - -1.1 ps, 6 endpoints
     - +0.9 ps
   * - hold, ``shift``
     - -225 ps, 475 endpoints
     - -6.6 ps (FF), 2 endpoints
   * - removal, ``shift`` SS
     - -54 ps, 14 endpoints
     - -29.1 ps, 6 endpoints
   * - clock pin slew at TT
     - 71.4 ps
     - 66.2 ps
   * - ``clk_core`` skew with the macros (own check)
     - 80.6 ps
     - 59.0 ps
   * - IR drop VDD / VSS
     - 4.70% / 3.43%
     - 1.96% / 1.88%
   * - ``rtl`` next states that differ
     - 3,448 of 7,656
     - none
   * - power at TT
     - 55.95 mW
     - 56.4 mW
   * - die area
     - 20,719 um2
     - 20,890 um2

Causes of what is still open:

- Removal in ``shift``: the flow's one-corner test-mode sessions read the reset synchronizer group met (+40 ps worst),
  while signoff reads -29.1 ps on ``u_core_rst_sync``. The cause is not found. The hand-off view sessions, which read
  the kit clock gate without its test-enable condition, read -40.9 ps on F1, so the flow's test-mode sessions should
  read the same libraries.
- Hold in ``shift``: under 7 ps on the lane reset paths, for the ECO's test-mode rounds.
- Clock pin slew: the four ``u_lane_rst_sync`` flops were moved by the port-register balancing onto
  ``clknet_leaf_79``, whose driver stands about 100 um east of them, so their leaf wire is long. The move needs a
  distance limit.
- Die area: the floorplan sizes the core from the cell area at 52%, and the synthesis that keeps the register names has
  1.1% more cell area. The floorplan must take the frozen outline as fixed.
- crossings: with one clock per test input, the lane resets reach the lane write sides from a ``clk_core`` budget in
  ``shift``, which needs its own ``[[crossing]]`` entry (scheme ``other``, modes ``shift``); and the Gray pointer
  entry still named the binary pointer flops, which no longer launch a crossing since synthesis keeps bit 3 of the Gray
  pointer apart. Both entries are corrected in ``signoff/txdsp.toml``, and ``signoff run --only crossings`` on F2 with
  them passed (the ``lane_rst_n_*`` entry is listed with its reason and not verified, as the scheme ``other`` is).

The ECO stage was reworked in scratch runs beside this one, on a copy of F1's routed database at four threads. E1 had
rerouted everything because the ECO session extracted parasitics before its edits, and that rewrites every net's wire
and drops the router's patches (105,341 patches before, 391 after; one 20 x 20 um window went from 16 DRC markers to
29,047). Filler removal, the guides and the macro buffer moves were ruled out. Now extraction runs in a child session
on a copy, each round loads one mode at one corner, the wires of changed nets are destroyed, nets within 3 um of an
edit stay in view, and the other 52,044 nets have their wires and guides set aside for the route and put back.

A round of 21 hold buffers (23 endpoints at FF, 42 nets touched) routed to 0 violations in 44 to 47 minutes in each of
five runs (162, 115, 112, 1, 0 markers by pass), pin access alone taking about 10 minutes. The round's own check then
failed it: the router had rerouted 45 in-view nets, clock nets among them, into 2,281 conflicts with the set-aside
wires, so it wrote no database. ``make eco`` therefore fails at its first round, and the final views come from the
routed database. Marking the set-aside nets special stopped the router on DRT-0218 and, once, in a segfault. The check
was seen to fail on one marker, on 43 open nets and on 441 conflicts injected into copies of the script. Not run: the
other three rounds, the retry for unreachable pins (DRT-1231), and sign-off on any ECO output.
