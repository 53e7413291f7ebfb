Release 1.2: the lane-stop fix and the reservoir repair in one new layout
========================================================================

Release 1.2 carries two RTL changes to ``txdsp_lane_feed`` and ``txdsp_lane_rx``: the W6/W7 fix of ECO 1
(``runs/r12_eco1.rst``) and a larger lane reservoir (W8). Both went into one layout. The reservoir change adds a
160-bit row slot with its clock gate and widens the read select of a reservoir that is placed as one block, which is
more than a metal or spare-cell change can carry, so the block was laid out again from the patched RTL with the flow
of release 1.1. The functional ECO of ``eco/w6_w7.patch`` on release 1.1's routed database was not carried out. Its
patch and ``flow/eco1.mk`` run at c033db8.

Reservoir underrun within the wander budget (W8)
-------------------------------------------------

A drain can start with the lanes at one end of their phase wander and run until they reach the other end, two words
(302.2 bits) of movement after the drain starts. The reservoir of release 1.1 counted one word, so with three rows
of start fill its lowest fill came to 0 bits and a cycle just before row 0 of a marker period found 8 bits where it
needed 12. It now starts at four rows (640 bits) and holds six (960 bits). The specification's Lane reservoir and
Lane buffer budget sections derive both again, and state the wander budget once.

The bench gained four wander cases in ``test=lane_skew``: lane clocks locked to ``clk_core``, the lanes one word
early when the drain starts, then all four drifting at 100 ppm to one word late (291,000 cycles), with row 3 of the
aligning marker period at the edges of the frame positions where the old start fill underruns. Every output cycle is
compared with the model and every counter must stay at zero. It also checks that each drain starts in the first
frame-phase-0 cycle after the fourth row of its marker period is stored, which caught the start-fill mutant that
survived before (331 drain starts timed over the twelve runs).

.. list-table::
   :header-rows: 1
   :widths: 16 24 20 40

   * - case
     - row 3, cycles into the frame
     - release 1.1 reservoir
     - release 1.2
   * - 0
     - 4.40
     - UNDERRUN 1, 271 wrong rows
     - pass, every counter 0
   * - 1
     - 0.15
     - UNDERRUN 1, 713 wrong rows
     - pass
   * - 2
     - 0.45
     - UNDERRUN 1, 934 wrong rows
     - pass
   * - 3
     - 0.95
     - pass
     - pass, the lowest fill of the current RTL

On the old reservoir the underruns fell in frame-phase-3 cycles 536, 7,338 and 10,738 cycles before the drift ended,
each with 152 bits of row 16 read. A sweep of the row-3 position in steps of 0.05 to 0.25 cycles failed from 4.35
through 0.50 cycles into the frame. The cases move all lanes together from early to late. No run moves them from late
to early, where rows wait for a slot, or moves the end lanes apart.

The changed lane sections were reviewed before layout from the requirements alone (M1 to M4 in
``doc/design_review.rst``). The review's own cycle model found no underrun, lost word or wrong row with the new
reservoir, corrected the peak fill and the row wait (M2, now in the specification) and found that alignment fails at
a lead of exactly five words, which the wander budget allows (M1). M1 is open.

Count after synthesis
---------------------

``make synth`` with the synthesis script and settings of release 1.1 (F8's log):

.. list-table::
   :header-rows: 1
   :widths: 40 30 30

   * - figure
     - release 1.1
     - release 1.2
   * - instances
     - 55,540
     - 55,595
   * - logic cells (no buffers, ties or macros)
     - 51,272
     - 51,298
   * - flops
     - 7,780
     - 7,943
   * - area with the macros (Liberty)
     - 10,106.4 um2
     - 10,150.6 um2

The 163 new flops are the sixth row slot (160), the two added bits of the one-hot write and read selects, and
``backlog_flush``. The RTL diff against release 1.1 is 34 lines added and 10 removed in three files.

Layout runs
-----------

F8 is ``make signoff THREADS=8 SIGNOFF_FLAGS="-j 8 --record"`` at 4508e2f in a fresh clone with an empty build folder.
Synthesis to the end of detailed routing took 65 minutes on this machine, 32 minutes of it in detailed routing
(0 violations, 20.6 GB peak). The routed block missed setup in ``func`` at SS by 14.4 ps (7 endpoints in the pulse
shaper) and hold at FF by 2.5 ps, so the ECO stage acted for the first time on a full run, and it failed three ways:

- Its route stage left one marker, a short on M2 between a new hold buffer's net (``net9880``) and the held wire of
  the clock leaf ``clknet_leaf_175_pipe_clk``, which the router cannot move. The stage stops on a marker.
- After the script was changed to release and reroute the held nets named in a marker, the route came out clean in
  two scratch sessions (8.7 minutes), but signoff's ``lvs`` and ``routing`` found net ``_041765_`` shorted to the
  inside of ``u_shaper.index6_q[1]_reg``. The round had resized that flop from SDFHx2 to SDFHx4 in place, and its
  larger footprint, with an M2 obstruction, now lay under a held wire of a net that the round did not touch.
- ``slack`` found setup in ``func`` at SS at -6.2 ps (``u_butterfly.window_im[2][2]_reg`` to
  ``u_butterfly.product_re[0][126]_reg``), an endpoint at +1.9 ps before the round. The round had repaired to
  +2.7 ps in its estimate, which times the nets it touched with global-route parasitics.

The ECO stage was changed in 27e94de. Each round marks every new, resized or moved cell, the route stage releases the
held nets with an M1 or M2 shape over a marked cell and reroutes them with the round's nets, then releases the held
nets named in any marker and tries again (at most three scratch sessions), and the ``func`` setup round repairs to
12 ps instead of 2 ps.

F9 is ``make signoff THREADS=8 SIGNOFF_FLAGS="-j 8"`` on a copy of F8's build folder in a clone of 4508e2f with the
flow files of 27e94de, so that the stages from the first ECO round on ran again:

.. code-block:: text

   eco: eco_func_slow setup -14.4 -> 14.1 ps, hold 17.5 -> 17.5 ps in the estimate, 44 nets to route
   eco: eco_func_fast setup 173.8 -> 173.8 ps, hold -2.5 -> 4.3 ps in the estimate, 12 nets to route
   eco: eco_shift_slow met, setup 356.9 ps, hold 16.4 ps, nothing repaired
   eco: eco_shift_fast met, setup 472.7 ps, hold 4.3 ps, nothing repaired
   eco route: 17 new, resized or moved cells
   eco route: 17 held nets over changed cells released: _001578_ _003447_ ... clknet_leaf_175_pipe_clk ...
   eco route: 3.7 min in 1 scratch sessions, 0 markers, 0 nets without wires

Every own check passed, and its sign-off run SO18 passed 28 checks and failed only ``record``: ``timed_endpoints``
40,840 against release 1.1's recorded 40,022, outside the 800 allowed, since the block has 163 more flops. Setup in
``func`` at SS came out at +5.8 ps against the round's +14.1 ps estimate, 8.3 ps lower, as on F8.

.. list-table::
   :header-rows: 1
   :widths: 40 30 30

   * - figure
     - release 1.1 (F7, SO15)
     - F9, SO18
   * - setup, ``func`` at SS
     - +14.1 ps
     - +5.8 ps
   * - setup, ``shift`` at SS
     - +219.9 ps
     - +356.9 ps
   * - hold at FF, both modes
     - +0.6 ps
     - +4.3 ps
   * - hold at SS, both modes
     - +13.7 ps
     - +17.7 ps
   * - removal, ``shift`` at FF
     - +8.4 ps
     - +12.2 ps
   * - ``clk_core`` skew and insertion at SS
     - 52.0 ps, 375.5 ps
     - 46.9 ps, 355.0 ps
   * - clock pin slew at TT
     - 28.7 ps
     - 41.5 ps
   * - static IR drop, ``VDD``
     - 1.81%
     - 1.81%
   * - power at TT
     - 56.33 mW
     - 56.19 mW
   * - placed cells, wire length
     - 60,206, 323,303 um
     - 60,181, 327,320 um
   * - scan chains
     - 12, 7,616 flops
     - 12, 7,779 flops
   * - detailed routing
     - 86 minutes (F7)
     - 32 minutes (F8)

Release run
-----------

Release 1.2 is commit d8b9c53 (tag ``v1.2``). Its release run F10 is ``make signoff THREADS=8 SIGNOFF_FLAGS="-j 8
--record"`` in a fresh clone of that commit, with a copy of F9's build folder. The stage stamps hash their inputs,
and no stage ran again, since the release commit changes only the bench, the documents and the run records against
F9's files. Every own check passed, and the sign-off run SO19 ended in SIGNOFF PASS in 24 minutes with F9's figures,
which it recorded in ``runs/signoff.csv``:

.. code-block:: text

   PASS  slack        48 of 48 items passed, 171 s
   PASS  lvs          7 of 7 items passed, 203 s
   PASS  routing      5 of 5 items passed, 534 s
   PASS  gatesim      24 of 24 items passed, 939 s
   PASS  mutants      2 of 2 items passed, 954 s
   SIGNOFF PASS txdsp: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record

SO19's bench is the one of the release commit, with the wander cases and the drain start check, and its mutant check
lists four survivors, none in the lane feed. ``make views check-model`` on a second copy of F9's build at the same
commit (V5) wrote every view and passed the model check in both modes at every corner. The AXI input hold at SS is
28.0 ps pessimistic in the model, exactly the limit (30.7 ps on release 1.1, V4).

``signoff run signoff/txdsp.toml --release -j 8`` on F10's build (R4) ended in SIGNOFF PASS with 29 passed in 18
minutes. ``record`` compared SO19's figures with the new ``runs/signoff.csv`` and found them within tolerance, and
``signoff/pending`` is empty.

Not checked: the block was not built again from an empty build folder at the release commit. F8 built every stage to
the ECO stage from an empty folder at 4508e2f, whose RTL, synthesis and layout scripts are the release commit's, and
F9 ran the ECO stage and everything after it with the release commit's flow.
