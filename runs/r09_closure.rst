F5: the fast-corner slew repair in a full run, and the ECO stage in make signoff
==================================================================================

F5 is a full run at eight threads of commit 1c294b0 in a fresh clone that began from an empty build folder:
``make signoff THREADS=8 SIGNOFF_FLAGS="-j 8 --record"`` (sign-off run SO10). It carries the fast-corner slew repair
of 620f57b, which no earlier full run had. SO10 failed only on the pending row for that slew, under which nothing
failed any more. The row was dropped (b3134bf), and ``make signoff`` at b3134bf in the same clone ran the ECO stage of
602390f, which passed the routed database on, the final views, every own check and the sign-off run SO11 with
``--record``. The stages from synthesis to fill were not rerun there, since their inputs' hashes were unchanged from
1c294b0. SO11 ended in SIGNOFF PASS with 28 checks passed, and every own check passed.

Slew at the fast corner
-----------------------

SO8 read 332.0 ps at FF against 320 ps on 22 inputs of ``net5153`` in F4, a net that the global-route repair with both
corners loaded did not see. In F5 the test-mode hold session at FF on the global-route estimates found one slew and
put one buffer on it, and the session at SS found one more and put two buffers on it (RSZ-0034, RSZ-0038). SO10:

.. list-table::
   :header-rows: 1
   :widths: 40 30 30

   * - worst signal slew (limit 320 ps)
     - SO8 (F4)
     - SO10 (F5)
   * - SS
     - 310.3 ps
     - 262.8 ps (``_085069_/A``)
   * - TT
     - 313.1 ps
     - 246.2 ps
   * - FF
     - 332.0 ps (``net5153``)
     - 256.5 ps (``u_butterfly.product_re[0][180]_reg/SE``)

Timing moved little: setup in ``func`` at SS +14.1 ps (SO8: +13.6 ps), hold at FF +0.6 ps (+0.2 ps), test-mode removal at
FF +8.4 ps (+9.2 ps). Detailed routing took 70 minutes to 0 violations (20.5 GB peak), and F5 has 60,206 placed
cells. The whole run took 2 hours 42 minutes at eight threads, 1 hour 15 minutes of it in the detailed-route session.

ECO stage
---------

E3: every wire in view, one round on F4
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

E3 ran the ECO round ``func`` at FF of 1c294b0 on a copy of F4's routed database, at six threads beside F5, with the
round's hidden-wire step taken out: every wire stayed in the router's view and only the wires of the nets whose pins
changed were destroyed. The round read hold at +0.21 ps (SO8: +0.2 ps), repaired to its 3 ps margin with 2 buffers
(``u_predist.u_predist_ram_7.u_macro/addr_in[3]``, +3.2 ps in its estimate), and touched 4 nets. The router's pin
access took 6.3 minutes and track assignment 20 seconds. Its first pass then visited the whole block: 26 minutes,
ending with 419 markers, and the second pass visited the whole block again (half of it in 14 minutes, at 21.2 GB
peak). E3 was stopped there, when the machine had 9 GB left with F5's detailed route beside it. A detailed route that
keeps every wire in view costs a full pass of the router per iteration on this block, so four rounds that each route
their own edits do not fit in a sign-off run.

The same round had ``repair_design -slew_margin 10`` ahead of hold repair, for F4's slew at FF. On the extracted
parasitics it found the slew (RSZ-0034, one net) and changed nothing, since the resizer estimates the nets it edits
from wire-load models there (EST-0027) and sees no wire. A session that replaced the parasitics by the global-route
estimate stopped on the routed database's guides (RSZ-0074: a route to 1 of 6 pins). Slew is therefore repaired at
global route only, where 620f57b repairs it one corner at a time, and not in the ECO.

The stage of 602390f
~~~~~~~~~~~~~~~~~~~~

Fix (602390f): the four rounds (``func`` at SS and FF, ``shift`` at SS and FF, one corner loaded each) no longer route.
A round whose mode and corner meet timing passes the database on unchanged; a round with a miss repairs to its margins,
destroys the wires of the nets it changed, gives them new guides and passes the database on. Rounds on an unchanged
database share one extraction. One route stage (``flow/stages/eco_route.tcl``) then routes every net without wires,
keeps every other wire, releases a net on DRT-1231 and starts again, fails on any marker left or any net without
wires, and fills. With nothing to route it passes its source on. The final views come from its database, and
``make signoff`` runs the stage. A later round sees an earlier round's nets without wires, which makes its hold look a
little worse and its setup a little better.

E4 ran the four rounds on F3's routed database (four threads, beside F5):

.. list-table::
   :header-rows: 1
   :widths: 20 80

   * - round
     - result
   * - ``func`` SS
     - met, setup +1.5 ps (SO7: +1.5 ps), hold +15.5 ps; passed on
   * - ``func`` FF
     - met, hold +0.6 ps (SO7: +0.6 ps); passed on
   * - ``shift`` SS
     - removal -16.9 ps (``u_clkrst.u_lane_rst_sync.stage[1]_reg/RESETN``; SO7: -5.9 ps at worst); 1 buffer, 2 nets
       touched, +11.1 ps in the estimate
   * - ``shift`` FF
     - met, hold +0.6 ps; passed on

The rounds' figures agree with sign-off's to 0.1 ps where the block meets timing. The test-mode removal reads 11 ps
worse in the round than in SO7, so the round repairs more than sign-off asks for there.

E5: the route stage on E4's database
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

E5 ran ``flow/stages/eco_route.tcl`` on E4's result (F3 with one buffer, 2 nets without wires) at six threads beside
F5's sign-off and the first stages of a full run that the machine's shutdown later cut off, at low priority from its
second pass on. Pin access took 6 minutes. The router's log:

.. code-block:: text

   [INFO DRT-0195] Start 0th optimization iteration.
       Completing 30% with 168 violations.
   [INFO DRT-0199]   Number of violations = 422.
   [INFO DRT-0267] cpu time = 03:10:26, elapsed time = 00:33:26, memory = 18743.28 (MB), peak = 19843.76 (MB)
   [INFO DRT-0195] Start 1st optimization iteration.
   [INFO DRT-0199]   Number of violations = 422.
   [INFO DRT-0267] cpu time = 03:07:04, elapsed time = 00:32:25, memory = 18970.04 (MB), peak = 20451.89 (MB)

The first pass left 422 markers and the second removed none, so E5 was stopped in its third pass. E3 had shown the
same on F4 (168 markers at 30% of the first pass, 419 at its end). Two nets cannot account for that. A dump of the
wire encoding of every net showed that the rounds leave every wire they do not touch exactly as detailed routing wrote
it: F3's routed and filled databases and E4's result differ only in the two nets that E4 changed. The markers
therefore come from the router reading back wires that it wrote itself, or from those wires meeting the pin access it
computes again, and it does not rip those wires up. Which of the two is not known. Where the markers lie is not known
either,
since the router writes its marker file only at the end; the route stage now asks for one after every pass
(``-drc_report_iter_step 1``). It also stops after five passes (``-droute_end_iter 5``), so that an ECO that cannot
route fails in about three hours instead of running for days.

The ECO therefore routes nothing on a block that meets timing, which is the case in F5, and has no way yet to route a
repair on this block. A route that holds the other nets as special wires, which the router does not read as its own
routing, was not tried.

SO11
----

``make signoff`` at b3134bf on F5: the four ECO rounds read ``func`` SS setup +14.0 ps, ``func`` FF hold +0.6 ps,
``shift`` SS hold +8.6 ps and ``shift`` FF hold +0.6 ps, all met, and the stage passed the routed database on in 8
minutes. Every own check passed (``check-clocks``: ``clk_core`` 52.0 ps of skew and 375.5 ps of insertion at SS,
``clk_cfg`` offset -7.2 ps; ``check-gray``: 8.7 ps spread and 107.8 ps delay at worst; trunk 93.0% on M5 to M7; SLVT
0.5%). The sign-off run gave the same figures as SO10 and ended in SIGNOFF PASS with 28 checks passed and frozen,
antenna, rebuilt, levels, faults and record not applicable. ``runs/signoff.csv`` is recorded from it.

.. code-block:: text

   PASS  electrical   13 of 13 items passed, 495 s
   PASS  slack        48 of 48 items passed, 505 s
   SIGNOFF PASS txdsp: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record

V2: hand-off views on F5
------------------------

``make views check-model`` on F5's final database at b3134bf (three sessions at a time, 15 minutes). The check failed
in ``func`` and ``shift`` at SS on the AXI input hold, as in V1 and on F2, and passed at TT and FF:

.. code-block:: text

   group         check  ports flat_worst model_worst  diff_min  diff_max diff_mean  worst_port
   axi_input     hold      73       27.3       -3.4     -30.7     -30.6     -30.7  s_axi_awaddr[9]
   axi_input     setup     73      689.3      669.2     -20.1     -20.1     -20.1  s_axi_awaddr[14]
   MODEL CHECK func_SS FAILED: 73 ports

Model less flat in ps (the lowest difference of each group):

.. code-block:: text

   group          check   func SS  func TT  func FF  shift SS  shift FF
   merge_input    setup    +4.9     +4.6     +4.0     +4.9      +4.0
   merge_input    hold     -4.6     -4.5     -4.1     -4.6      -4.1
   merge_output   setup    -4.6     -4.4     -4.0     -4.6      -4.0
   merge_output   hold     +4.6     +4.2     +3.6     +4.6      +3.6
   axi_input      setup   -20.1    -14.5    -11.5    -20.1     -11.5
   axi_input      hold    -30.7    -23.0    -18.1    -30.7     -18.1
   axi_output     setup    -5.1     -4.2     -3.2     -5.1      -3.2
   axi_output     hold     +5.2     +3.9     +2.9     +5.2      +2.9

The cause is that of V1 (``runs/r06_views.rst``): the flat block credits the AXI inputs the clock path that they share
with the ``clk_cfg`` gate, and a model cannot. The difference grew by 1.1 ps from V1, and the check stays failed.
