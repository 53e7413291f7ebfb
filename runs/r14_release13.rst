Release 1.3: alignment at a lead of five words
===============================================

The lane budget lets the earliest lane lead the latest by five words: three words of skew and one word of phase
wander either way in each lane. With a lead of exactly five words the lanes of release 1.2 never aligned (M1 in
``doc/design_review.rst``). While unaligned, a marker waiting at a lane head expired once another lane had popped more
than four words past it, and at that lead the latest lane pops five data words before its own marker reaches its head.
Every marker expired, DISCARD rose by about one word a cycle and the lane source carried no data.

Fix and bench
-------------

``MARKER_WAIT`` in ``txdsp_lane_feed`` went from 4 to 5 (5c27da1), so a marker now expires at the sixth pop. The
review of that change, from the requirements and the changed lane sections alone, found that markers kept at a relock
at the marker position now waited long enough on top of the lanes' lead to overflow the earliest lane, from a lead of
0.75 words against 2.0 words before (K1). Such a relock now pops every head, markers included, since the lane that
showed data there will not show that marker (fb3088c). A second review of both changes gave K6 to K12. K4, K6 to K9
stay open and are listed in the README.

The bench gained a case at the end of ``test=lane_skew``: lane clocks locked to ``clk_core``, lane 3 leading lane 1 by
five lane periods less one simulator step, aligned at power-on, after a reset of each lane and after a relock, with
the marker period coded into the lane data and DISCARD checked exactly. ``test=lane_stop`` and ``test=lane_errors``
now require LOSS only in the lane whose marker was left out.

.. list-table::
   :header-rows: 1
   :widths: 30 35 35

   * - run
     - RTL of release 1.2 or 5c27da1
     - RTL of fb3088c
   * - ``test=lane_skew``, five-word case
     - with expiry after four pops: ``STATUS 00000021 and DISCARD 80 after power-on``, then ``BENCH FAIL``
     - pass; at 5c27da1 it aligned at marker periods 4579, 4583, 4587, 4591, 4595 and 4600 (power-on, lane
       resets 0 to 3, relock)
   * - ``test=lane_stop``, marker left out on lane 3 at a lead of 3.6 words
     - at 5c27da1: ``LOSS 1 1 0 1``, ``DISCARD 68``
     - ``LOSS 0 0 0 1``, ``DISCARD 71``, aligned at the next marker period
   * - ``test=lane_errors``, marker left out on lane 2
     - at 5c27da1: ``LOSS_0 1``, ``DISCARD 70``
     - pass

Probes by hand with the same placement put the largest lead that aligns at the first marker at 5.94 words, 5.93 to
5.98 over five lane phases, with the earliest lane holding 7 words there and 6 at five words. From 5.95 words the
lanes align one or more marker periods late, and at 6.00 words never. The bench passes in both builds (``BFLY_TAPS``
3 and 2, the second in a scratch copy), with ``test=lane_skew`` at 11.5 s and every run far under 40 s. The mutant
check catches 28 of 30 and 18 of 20 in control logic, with the same four survivors as before. Coverage is 100% of
lines (804) and 99.1% of branches (328 of 331).

Count after synthesis
---------------------

.. list-table::
   :header-rows: 1
   :widths: 40 30 30

   * - figure
     - release 1.2 (F8)
     - release 1.3 (F12)
   * - instances
     - 55,595
     - 55,595
   * - logic cells (no buffers, ties or macros)
     - 51,298
     - 51,314
   * - flops
     - 7,943
     - 7,943
   * - area with the macros (Liberty)
     - 10,150.6 um2
     - 10,152.2 um2

Layout runs
-----------

The change is 16 logic cells, which would suit a functional ECO on release 1.2's routed block. The project has no
functional ECO flow, so the block was built again with the unchanged flow.

F11 ran ``make signoff`` at 5c27da1 on a copy of release 1.2's build folder and was stopped in detailed routing when
K1 changed the RTL. At global route it read setup -0.8 ps and hold +8.2 ps.

F12 is ``make signoff THREADS=8 SIGNOFF_FLAGS="-j 8 --record"`` with the RTL and flow of fb3088c on a copy of F11's
build, so every stage from synthesis ran: 56 minutes to the ECO stage, 35 of them in detailed routing (0 violations,
20.6 GB peak). Global route read setup -4.1 ps and hold +7.3 ps. The ECO rounds, which then acted only on a miss,
repaired nothing:

.. code-block:: text

   eco: eco_func_slow met, setup 3.1 ps, hold 9.0 ps, nothing repaired
   eco: eco_func_fast met, setup 158.9 ps, hold 0.5 ps, nothing repaired
   eco: eco_shift_slow met, setup 154.1 ps, hold 9.0 ps, nothing repaired
   eco: eco_shift_fast met, setup 471.6 ps, hold 0.5 ps, nothing repaired

Its sign-off run SO20 passed every layout check and every own check passed. ``bench``, ``coverage``, ``mutants`` and
``gatesim`` failed, because the clone held fb3088c's bench, whose ``test=lane_stop`` still required a loss in lane 0
(``DISCARD, LOSS_0 and LOSS_3 must be above 0 with marker left out on lane 3``), which the new relock no longer gives.
Hold at FF came out at +0.7 ps, on ``scan_in[1]`` into a lane word flop, and flat timing of a top reads hold inside a
block some 4 to 6 ps worse than the block alone.

The ECO rounds therefore also act on hold under 5 ps, and the ``func`` hold round repairs to 5 ps (45e7ec8). F13 is
``make signoff THREADS=8 SIGNOFF_FLAGS="-j 8 --record"`` at 45e7ec8 on a copy of F12's build, where the ECO stage and
everything after it ran again:

.. code-block:: text

   eco: eco_func_slow met, setup 3.1 ps, hold 9.0 ps, nothing repaired
   eco: eco_func_fast setup 158.9 -> 158.9 ps, hold 0.5 -> 5.1 ps in the estimate, 8 nets to route
   eco: eco_shift_slow met, setup 154.1 ps, hold 18.2 ps, nothing repaired
   eco: eco_shift_fast setup 471.6 -> 471.6 ps, hold -1.4 -> 5.1 ps in the estimate, 4 nets to route
   eco route: 7 held nets over changed cells released: _017815_ _037815_ _041293_ _042645_ _044400_ _044586_ net3569
   eco route: 1.5 min in 1 scratch sessions, 0 markers, 0 nets without wires

Every own check passed, and SO21 ended in SIGNOFF PASS with 28 passed in 16 minutes and recorded its figures in
``runs/signoff.csv``.

.. list-table::
   :header-rows: 1
   :widths: 34 22 22 22

   * - figure
     - release 1.2 (SO18)
     - F12 (SO20)
     - F13 (SO21)
   * - setup, ``func`` at SS
     - +5.8 ps
     - +3.1 ps
     - +3.1 ps
   * - setup, ``shift`` at SS
     - +356.9 ps
     - +151.5 ps
     - +151.4 ps
   * - hold at FF, TT and SS, both modes
     - +4.3, +10.3, +17.7 ps
     - +0.7, +4.6, +7.5 ps
     - +5.1, +11.9, +18.2 ps
   * - removal, ``shift`` at FF
     - +12.2 ps
     -
     - +12.6 ps
   * - ``clk_core`` skew and insertion at SS
     - 46.9 ps, 355.0 ps
     - 53.6 ps, 376.1 ps
     - 53.6 ps, 376.1 ps
   * - clock pin slew at TT
     - 41.5 ps
     -
     - 50.2 ps
   * - power at TT
     - 56.19 mW
     - 56.28 mW
     - 56.28 mW
   * - placed cells, wire length
     - 60,181, 327,320 um
     - 60,554, 324,505 um
     - 60,560, 324,511 um

The worst setup path at SS runs from ``u_butterfly.digit_re[2][13]_reg`` into the product registers, and the worst
shift setup from ``scan_en`` to a lane word flop. Neither was repaired, since both are met and the rounds act on a
setup miss only.

Views
-----

V6 is ``make views check-model`` at 45e7ec8 on F13's build. Every view was written, and the model check passed
``func`` at TT and FF and ``shift`` at FF, and failed ``func`` and ``shift`` at SS:

.. code-block:: text

   group         check  ports flat_worst model_worst  diff_min  diff_max diff_mean  worst_port
   axi_input     hold      73       32.9        3.7     -29.2     -29.1     -29.2  s_axi_awaddr[0]
   axi_input     setup     73      695.1      672.5     -22.7     -22.6     -22.6  s_axi_wdata[20]
   MODEL CHECK func_SS FAILED: 73 ports

The AXI inputs read 28.0 ps pessimistic for hold on release 1.2 (V5), exactly the limit, and 29.2 ps here. The flat
block credits them the clock path that they share with the ``clk_cfg`` gate. This run's tree is deeper (376.1 ps
against 355.0 ps latest ``clk_core`` pin), which we take to be why the credit grew, but that was not traced. The check
and the model writer are unchanged, and the failure stays open.

CI
--

P17 is ``bash .ci/run`` in a fresh clone of adfad3d with an empty HOME, beside F12's checks: it passed in 10.2
minutes, with ``bench`` 19 of 19, ``coverage`` and ``mutants`` passing. P18 repeated it at 6fa687b, after the release
records, and passed in 9.3 minutes.

Release run
-----------

Release 1.3 is commit 2fea653 (tag ``v1.3``). Its release run F14 is ``make signoff THREADS=8 SIGNOFF_FLAGS="-j 8
--record"`` in a fresh clone of that commit on a copy of F13's build folder. No stage ran again, since the release
commit changes only documents and run records against 45e7ec8. Every own check passed, and SO22 ended in SIGNOFF PASS
with 28 passed in 17 minutes and left ``runs/signoff.csv`` unchanged:

.. code-block:: text

   PASS  slack        48 of 48 items passed, 203 s
   PASS  lvs          7 of 7 items passed, 232 s
   PASS  drc          3 of 3 items passed, 736 s
   PASS  mutants      2 of 2 items passed, 992 s
   PASS  gatesim      24 of 24 items passed, 1027 s
   SIGNOFF PASS txdsp: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record

``signoff run signoff/txdsp.toml --release -j 8`` on F14's build (R5) ended in SIGNOFF PASS with 29 passed in 21
minutes. ``record`` compared SO22's figures with ``runs/signoff.csv`` and found them within tolerance, and
``signoff/pending`` is empty.

Not run
-------

- The block was not built from an empty build folder at the release commit. F12 ran every stage from synthesis on a
  build folder whose kit files came from release 1.2's run, and F13 only the ECO stage onward.
- No run covers K6 to K9. K9 (a lane data word equal to the marker relocks aligned lanes) is high and open.
