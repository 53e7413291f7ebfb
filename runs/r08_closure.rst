F3 and F4: the clock gates timed as sign-off times them, the frozen outline, and test-mode repair at global route
==================================================================================================================

F3 is a full run at eight threads of commit 457937f in a fresh clone whose build folder still held the synthesis of
F2 (its inputs' hash matched, so it was not rerun), with ``make signoff`` after it (run SO7). F4 is the run of commit
9deb060, which answers SO7's two remaining misses, in a fresh clone that began from an empty build folder at 457937f:
its synthesis, floorplan, placement and clock tree are from that start (the first attempt was stopped in detailed
routing when SO7 showed its misses), and ``make signoff`` at 9deb060 reran the stages from the tree's repair sessions
on, whose script had changed, with ``--record`` (run SO8).

Test-mode removal and hold: the clock gates' test-enable condition
---------------------------------------------------------------------

SO5 read ``shift`` removal at -29.1 ps (SS), -23.3 ps (TT) and -17.1 ps (FF) on ``core_rst_n`` to
``u_clkrst.u_core_rst_sync``, where the flow's own test-mode sessions read those paths met by some 40 ps. Sign-off's
path report (SO6, ``shift`` SS) takes the input budget of ``core_rst_n`` from the clock pin of
``u_pulse.pair[1][88]_reg``, 294.9 ps down the ``clk_core`` tree behind the pipeline clock gate ``u_pipe_gate``, the
register that ``at_mean_arrival`` chose at the mean arrival; the synchronizer is clocked at 355.8 ps.

The kit's clock gates carry the condition ``(ENA) + (!ENA * SE)`` on their falling CLK to GCLK arc, and with
``scan_mode`` held at 1 the timer passes no rising edge through a gate whose test enable it holds. In the flow's
test-mode sessions the registers behind the gates therefore had no clock, the mean arrival came from the other
registers only, and the budgets' reference moved. Sign-off reads the sequential files without the condition, as the
hand-off view sessions already did. Test of the cause: a flow session (the ECO round E2 below) on the F2 database with
its extracted parasitics, the fast corner alone and the sequential files without the condition read the same paths at
-20.2 ps (SO5: -17.1 ps at FF), and ``u_clkrst.u_cfg_rst_sync`` at -11.6 ps. The flow had read them met.

Fix (457937f): every timing session of the flow reads the kit's sequential files from copies without the condition,
made by ``flow/lib/gate_condition.awk``, which the views rules used alone before. It fails unless every clock gate of
a file loses exactly one condition, and was seen to fail on the kit's AO file, which has no gate. The session-only
``clk_cfg`` hold exceptions of the test-mode hold sessions and of the ECO's test-mode rounds are gone, since they only
stood for the missing edges.

In F3's tree stage the test-mode hold session at FF then found 44 endpoints down to -55.4 ps
(``u_clkrst.u_lane_rst_sync.stage[1]_reg/D``) and repaired them with 26 buffers to its 10 ps margin; at SS it read
+17.6 ps before and after. SO7 on F3:

.. list-table::
   :header-rows: 1
   :widths: 34 33 33

   * - ``shift``, worst slack
     - SO5 (F2)
     - SO7 (F3)
   * - hold, SS / TT / FF
     - -0.8 / -1.6 / -6.6 ps
     - +14.6 / +10.6 / +0.6 ps
   * - removal, SS / TT / FF
     - -29.1 / -23.3 / -17.1 ps
     - -5.9 / -5.8 / -4.4 ps
   * - removal endpoint
     - ``core_rst_n`` to ``u_core_rst_sync``
     - ``core_rst_n`` to ``u_lane_rst_sync.stage[1]_reg/RESETN``, 8 endpoints at SS

The removal miss left in SO7 is on a path that the tree stage had met: ``core_rst_n`` reaches the lane reset
synchronizers' reset pins through two placement buffers, and their clock leaf (``clkbuf_leaf_36_clk_core_regs``) was
56 ps behind its parent once routed. After the tree the flow repaired hold only in the functional mode, with both
corners loaded, at global route. A session of one corner with the test-mode SDC on F3's global-route database read
-5.5 ps at SS (``u_clkrst.u_divider_rst_sync.stage[1]_reg/RESETN``, -1.7 ps on ``u_lane_rst_sync.stage[1]``), and one
buffer took it to +20.9 ps in 134 seconds; at FF the same session read +2.2 ps and brought 40 endpoints under its 10 ps
margin to +10.1 ps with 31 buffers.

Fix (9deb060): the route stage now ends its global-route session with the functional repair as before, then runs the
test-mode hold repair at FF and at SS, each in a session of one corner on the global-route estimates, with the repaired
nets routed again incrementally (``flow/stages/hold.tcl`` with ``HOLD_STAGE=grt``), and detailed routing runs in a
session of its own (``flow/stages/droute.tcl``) on the result.

Slew at the fast corner
-----------------------

SO7 failed ``electrical`` at FF on 21 inputs of ``net5153``, a BUFx10 (``place5154``) driving 86 inputs over about 25
um: 326.8 ps against the fast corner's 320 ps limit (305.2 ps at SS and 308.1 ps at TT, where it passes). The net has
17.4 fF of wire and 8.4 kOhm of resistance in the extraction. The global-route estimate, read in a session on F3's
global-route database at FF, gave 292.7 ps at the same pin, 12% less, so the repair at global route took it as met.
Fix (9deb060): ``repair_design -slew_margin 20`` at global route, which keeps a fifth of every slew limit in hand.

Clock pin slew of the lane reset synchronizer
---------------------------------------------

In F2 the port-register balancing had moved the four ``u_clkrst.u_lane_rst_sync`` flops, 21 to 25 ps off the
``clk_core`` mean, to ``clknet_leaf_79_clk_core_regs``, whose driver stood about 100 um away, and their clock pins
slewed at 66.2 ps at TT against 60. A register is now moved only to a leaf whose driver lies within 30 um (457937f).
In F3 the four flops stayed on their own leaf, within the 30 ps that a port register may stand off the mean, and one
register, ``u_regs.rdata_q[27]_reg`` (-29.9 ps off the ``clk_cfg`` mean), moved 22.2 um. SO7 read the worst clock pin
slew at 28.7 ps at TT, and the port skew within its limit in every mode and corner (25.4 ps against 47.1 for
``clk_core`` in ``func`` at SS).

Die area
--------

The floorplan sized the core from the synthesized cell area at 52% and 1.2:1, and the synthesis that keeps the RTL
register names has 1.1% more cell area, so F2's die was 20,890 um2 against the 20,720 um2 frozen at RTL freeze. The
floorplan now takes the frozen core, 152.928 x 127.440 um (die 157.248 x 131.760 um, 20,719 um2), as fixed (457937f);
the utilization at the floorplan is 52.6% (7,784 um2 of cells and 2,458 um2 of macros), and ``check-floorplan``
passes. SO7 read the die at 20,719 um2.

F3 and SO7
----------

F3's stages: placement 11 minutes; the tree stage 13 minutes (setup repair, the four hold sessions of 4,024, 0, 26 and 0
buffers, setup again); global route with no overflow, setup -0.3 ps and hold +8.2 ps after repair with both corners;
detailed route 83 minutes to 0 violations (22.7 GB peak); 60,166 placed cells. ``make signoff``: every own check passed
(``check-clocks``: ``clk_core`` 52.4 ps of skew and 375.6 ps of insertion at SS, ``clk_cfg`` offset -7.2 ps;
``check-gray``: 8.6 ps spread and 107.7 ps delay at worst), and the sign-off run ended in SIGNOFF FAIL with 24 checks
passed. Failed: ``slack`` (the removal above, and the pending row for test-mode hold, which nothing fails any more),
``electrical`` (the slew above), ``clocks`` and ``goals`` (only their pending rows, for the clock pin slew and the die
area, which now pass), and ``record`` (the hold figure). Setup in ``func`` at SS was +1.5 ps, hold in ``func`` at FF
+0.6 ps, IR drop 1.81% on VDD and 1.77% on VSS, power 56.3 mW at TT.

ECO round E2: every wire kept in view
-------------------------------------

The ECO rounds of aadb5ca hid every net beyond 3 um of an edit from the router, which then rerouted 45 nearby nets
across the hidden wires. E2 tried the other way, on a copy of F2's routed database at four threads: the round kept every
wire in the router's view and destroyed only the wires of the nets whose pins changed. Its repair (``shift`` at FF, one
corner loaded, the sequential files without the gate condition) found 20 hold and removal endpoints down to -20.2 ps
and inserted 2 buffers (+5.9 ps in its estimate), with 28 nets touched. Pin access took 8.5 minutes. The router then ran
40 minutes in its optimization passes (a debugger showed it in ``FlexDR::searchRepair``, with one worker at a time
holding the batch) at 20 GB, without a result, and was stopped when it and F3's detailed route together held 40 of the
machine's 48 GB. How far it had got is not known, since the round's output is held until the route ends. The ECO
stays out of ``make signoff``, and the final views come from the routed database.

F4 and SO8
----------

F4 ran the flow of 9deb060 from F4's own tree (above): the tree's repair sessions at both corners and at one corner
each, as in F3, then global route (setup -0.4 ps, hold +8.2 ps with both corners; the slew margin found 4 slews to
repair and put 6 buffers on 3 nets), then the test-mode hold sessions at global route: at FF +2.2 ps before and
+10.1 ps after 31 buffers, at SS +20.9 ps with nothing to repair. The detailed-route session then stopped at its first
line (ORD-0013: it set the layer resistances before reading any Liberty). 9895621 loads the stage's libraries there;
the route stamp was renewed with ``make build/txdsp/stamps/route.sha`` and that session alone was rerun by hand from the
saved global-route database with the recipe's command line, since the global-route sessions before it had the same
inputs. ``make signoff`` then went on from fill.

Detailed route took 91 minutes to 0 violations (20.8 GB peak), and F4 has 60,203 placed cells. ``make signoff``: every
own check passed (``check-clocks``: ``clk_core`` 51.2 ps of skew and 374.2 ps of insertion at SS, ``clk_cfg`` offset
-7.2 ps; ``check-gray``: 8.6 ps spread and 107.8 ps delay at worst; trunk 93.1% on M5 to M7; SLVT 0.5%). The sign-off
run SO8 (``--record``) ended in SIGNOFF FAIL with 26 checks passed: ``slack`` failed only on the pending row for
test-mode removal, which nothing fails any more, and ``electrical`` stayed open on its pending row.

.. list-table::
   :header-rows: 1
   :widths: 34 33 33

   * - worst slack or figure
     - SO7 (F3)
     - SO8 (F4)
   * - setup, ``func`` SS
     - +1.5 ps
     - +13.6 ps
   * - hold, ``func`` FF / TT / SS
     - +0.6 / +10.6 / +14.6 ps
     - +0.2 / +10.2 / +14.3 ps
   * - removal, ``shift`` SS / TT / FF
     - -5.9 / -5.8 / -4.4 ps
     - +19.7 / +11.7 / +9.2 ps
   * - slew at FF, worst input
     - 326.8 ps on 21 inputs
     - 332.0 ps on 22 inputs, the same net
   * - clock pin slew at TT
     - 28.7 ps
     - 28.8 ps
   * - IR drop, VDD / VSS
     - 1.81 / 1.77%
     - 1.81 / 1.77%
   * - power at TT
     - 56.3 mW
     - 56.3 mW

The slew margin at global route did not reach ``net5153``: the session that repairs it loads both corners, and there
``repair_design`` found 4 other slews and left this net, whose driver slews at 15 ps and whose far inputs are slowed
by the wire. A session with the fast corner alone and the same margin on F3's global-route database found it and split
it with one buffer (290.2 to 191.4 ps in the estimate); in the flow's FF session on F4's global-route database it
found one slew and put one buffer on it, after which the 22 inputs of SO8 hang on a new 75-input net at 191.4 ps in
the estimate. That
repair now runs in the one-corner global-route sessions (620f57b); no full run has carried it yet, since one takes
about three hours and fifteen minutes from global route to the end of sign-off here.

With the pending list corrected (the removal row removed, the slew row given F4's figures), a second full sign-off
run on F4, SO9, ended in SIGNOFF OPEN with 28 checks passed (``record`` among them, against SO8's figures) and
``electrical`` open on that row.
