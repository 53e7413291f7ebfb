Release 1.4: lane data equal to the marker
==========================================

The lanes carry uniform bits, so a lane data word equals the alignment marker ``40'hC3_5A_96_0F_E1`` about once in
2^40 words, about once an hour in each engine. Release 1.3 took every such head for a marker. While aligned, one at a
row position counted as a lock error, the relock kept the marker heads, and the lanes could then align on the false
word. While unaligned, the first cycle in which all four heads matched aligned the lanes, and the rows after it were
drained before any later marker confirmed them. In both cases the running segment lost a marker period of lane bits,
or rows that join words of different stream positions reached the shaper (K9 in ``doc/design_review.rst``).

Fix
---

791b5fa changes ``txdsp_lane_feed`` and ``txdsp_lane_rx`` (A6):

- The lanes start confirming at the first marker that all four present, pop the next 17 rows unused and are aligned
  only when all four show the next marker. An alignment taken on a false word fails there, because that lane's head
  at the marker position is a data word.
- While confirming or aligned, a marker-valued head at a row position is data. A lock error is a loss flag, or a
  non-marker or a loss flag at the marker position, and a row-position lock error keeps only markers that carry the
  loss flag. RELOCK counts lock errors of aligned lanes only.
- While unaligned, a waiting marker also expires once the core sees six words behind it (``backlog_high``, one
  registered compare for each lane).

The first review of the change, from the requirements and the changed lane sections alone, took the first two rules
and found C1. A failed confirmation pops every head, and the real marker of the lane that carried the false word
then waited with words behind it until that lane dropped two (LOSS 1 in a lane whose PCS lost nothing, 94 of 2,304
cases in its model). The six-word expiry came from that finding, and it ends K6 and K7 as well. The second review
took all three rules and found no fault from a marker-valued word in about 15,000 cases. Its other findings are K4,
K8 and a left-out marker beyond the lead budget, which stay open or are stated (C7 to C13).

Bench
-----

The bench was brought in line with the new rules and extended from the specification, not from the RTL. Power-on DISCARD
went from 44 to 112 (68 confirming words), every alignment one marker period later, and DISCARD after a left-out marker
from 71 to 139. ``test=lane_skew`` now ends with 18 placed cases of a marker-valued word 1 to 12 words before the first
common marker, at power-on and after a relock, and with marker values at every row position 1 to 17 while a lane segment
runs. Each is checked every cycle against the model, with DISCARD exact.

.. list-table::
   :header-rows: 1
   :widths: 34 33 33

   * - run
     - RTL of release 1.3
     - RTL of 791b5fa
   * - marker values at row positions 1 to 17, aligned
     - output differs from the model from the first such word, ``the lanes stopped draining``, RELOCK 20, LOSS 1 in
       three lanes
     - pass, every counter at zero
   * - marker-valued word before the first marker, 36 alignments
     - ``RELOCK 1, expected 0``, alignment a period early, ``no drain seen``, 7,876 errors
     - pass; 14 aligned on time, 5 one period late, 17 two periods late
   * - the same without the six-word expiry
     -
     - cases 6 and 7 fail with ``LOSS_3 1`` and ``LOSS_0 1`` (C1)
   * - ``test=lane_errors``, marker values in a row position
     - ``RELOCK 2 after markers in a row position, expected 0``
     - pass

The bench allows twelve runs, so the new cases run at the end of ``test=lane_skew``, which now takes 12.1 s. The 12
runs together take 18.7 s. Coverage is 100% of lines (814) and 99.1% of branches (331 of 334). The mutant check
catches 29 of 30 and 18 of 20 in control logic, and its three survivors are among the four of release 1.3.

With the six-word expiry the five-word case starts confirming at the first marker up to a lead of 5.93 to 5.94 words
over five lane phases (by hand, with a scratch copy of the case that takes the lead and the frame position as
plusargs). From 5.94 to 5.96 words the lanes were aligned a period late, and at 6.00 words never.

Count after synthesis
---------------------

.. list-table::
   :header-rows: 1
   :widths: 40 30 30

   * - figure
     - release 1.3 (F12)
     - release 1.4 (F15)
   * - instances
     - 55,595
     - 55,834
   * - logic cells (no buffers, ties or macros)
     - 51,314
     - 51,537
   * - flops
     - 7,943
     - 7,948
   * - area with the macros (Liberty)
     - 10,152.2 um2
     - 10,180.3 um2

Layout run
----------

A change of 5 flops and a few gates would suit a functional ECO on release 1.3's routed block, but the project has no
functional ECO flow, and the unchanged flow from synthesis takes little more than an hour here. F15 is ``make final
THREADS=8`` with the RTL of 791b5fa on an empty build folder: 66 minutes to the ECO stage, 38 of them in detailed
routing (0 violations after four iterations, 21.1 GB peak), and 73 minutes to GDS. A first attempt with the RTL
before the six-word expiry was stopped in the clock-tree stage when C1 changed the RTL.

Global route read setup -28.1 ps before its repair and +1.3 ps after it, with hold at +3.6 ps, on the butterfly
product registers as in F12. The ECO rounds:

.. code-block:: text

   eco: eco_func_slow met, setup 13.8 ps, hold 13.7 ps, nothing repaired
   eco: eco_func_fast setup 175.2 -> 175.2 ps, hold 4.9 -> 5.1 ps in the estimate, 2 nets to route
   eco: eco_shift_slow met, setup 99.1 ps, hold 13.3 ps, nothing repaired
   eco: eco_shift_fast met, setup 474.1 ps, hold 5.1 ps, nothing repaired
   eco route: 0.8 min in 1 scratch sessions, 0 markers, 0 nets without wires, held nets rerouted:

SO23 is ``make signoff THREADS=8 SIGNOFF_FLAGS="-j 8 --record"`` in a fresh clone of 46f218d on a copy of F15's build
folder. No stage ran again. It took 28 minutes. Every own check passed, and ``signoff run`` ended in SIGNOFF PASS
with 28 passed in about 18 minutes and recorded its figures in ``runs/signoff.csv``.

.. list-table::
   :header-rows: 1
   :widths: 34 33 33

   * - figure
     - F13 (SO21)
     - F15 (SO23)
   * - setup, ``func`` at SS
     - +3.1 ps
     - +13.8 ps
   * - setup, ``shift`` at SS
     - +151.4 ps
     - +99.1 ps
   * - hold at FF, TT and SS, both modes
     - +5.1, +11.9, +18.2 ps
     - +5.1, +10.1, +12.3 ps
   * - removal, ``shift`` at FF
     - +12.6 ps
     - +6.9 ps
   * - ``clk_core`` skew and insertion at SS
     - 53.6 ps, 376.1 ps
     - 56.0 ps, 368.3 ps
   * - power at TT
     - 56.28 mW
     - 56.23 mW
   * - placed cells, wire length
     - 60,560, 324,511 um
     - 60,644, 326,454 um

The worst setup path at SS runs from ``u_butterfly.digit_re[0][23]_reg`` into the product registers, the worst shift
setup from ``scan_en`` to a lane word flop, and the worst hold at FF into a pattern macro data pin.

Views
-----

V7 is ``make views check-model`` on a copy of F15's build. Every view was written, and the model check passed
``func`` at TT and FF and ``shift`` at FF, and failed ``func`` and ``shift`` at SS as on release 1.3:

.. code-block:: text

   group         check  ports flat_worst model_worst  diff_min  diff_max diff_mean  worst_port
   axi_input     hold      73       40.9       11.4     -29.5     -29.4     -29.5  s_axi_awaddr[0]
   axi_input     setup     73      714.7      691.8     -22.9     -22.9     -22.9  s_axi_wdata[11]
   MODEL CHECK func_SS FAILED: 73 ports

The check and the model writer are unchanged, and the failure stays open.

CI
--

P19 is ``bash .ci/run`` in a fresh clone of 46f218d with an empty HOME, beside F15's detailed routing. It passed in
13 minutes, with ``bench`` 19 of 19, ``coverage`` and ``mutants`` passing and the early sign-off run on the placed
database passing.

Release run
-----------

Release 1.4 is commit 8c41ba0 (tag ``v1.4``). Its release run F16 is ``make signoff THREADS=8 SIGNOFF_FLAGS="-j 8
--record"`` in a fresh clone of that commit on a copy of F15's build folder. No stage ran again, since the release
commit changes only documents and run records against 46f218d. It took 28 minutes. Every own check passed, and SO24
ended in SIGNOFF PASS with 28 passed and left ``runs/signoff.csv`` unchanged. R6, ``signoff run --release`` on F16's
build, ended in SIGNOFF PASS with 29 passed in 18.5 minutes, ``record`` among them. P20 is ``bash .ci/run`` in a fresh
clone of 8c41ba0 with an empty HOME, beside R6, and it passed in 12.5 minutes.

Not run
-------

No bench run leaves a marker out without a gap (C4, C9), or checks the rows of mixed stream positions after a lane
clock stop (K4, C8). K6, K7 and C2 rest on the reviews' models, with no bench run. The bench ran on Verilator only.
