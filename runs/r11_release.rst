Release 1.1: the release run F7 from an empty build folder
===========================================================

Release 1.1 is commit 6b573fcc57edc63ec4e8801ed4f4037abe4a38d9 (tag ``v1.1``). Against the signed-off state of F6 it
changes only the integration notes, the README and ``.ci/run``, none of which a build stage reads. We built it once
more from nothing, as the hand-off asks, and ran the release bars on the result.

F7 and SO15
-----------

F7 is ``make signoff THREADS=8 SIGNOFF_FLAGS="-j 8 --record"`` in a fresh clone of the release commit, begun from an
empty build folder. It took 3 hours 9 minutes, 1 hour 26 minutes of it in detailed routing (20.3 GB peak). Its sign-off
run SO15 ended in SIGNOFF PASS with 28 checks passed, and every own check of ``make signoff`` passed.

.. code-block:: text

   [INFO DRT-0199]   Number of violations = 0.
   eco: eco_func_slow met, setup 14.0 ps, hold 15.1 ps, nothing repaired
   eco: eco_func_fast met, setup 180.1 ps, hold 0.6 ps, nothing repaired
   eco route: 0 nets without wires
   PASS check-scan: 12 chains, 7616 flops, every pattern intact (268 s)
   check-clocks: PASS
   check-gray: PASS
   SIGNOFF PASS txdsp: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record

F7 is F6 again. The detailed route went through the same violation counts in every iteration (13,967, 1,696, 1,073,
17 and 0), the final DEF and the final netlist are the same files as F6's byte for byte, and the
``runs/signoff.csv`` that SO15 wrote is the committed file unchanged.

.. list-table::
   :header-rows: 1
   :widths: 44 28 28

   * - figure
     - SO12 (F6)
     - SO15 (F7)
   * - setup, ``func`` at SS
     - +14.05 ps
     - +14.05 ps
   * - hold at FF, both modes
     - +0.625 ps
     - +0.625 ps
   * - static IR drop, ``VDD``
     - 1.81%
     - 1.81%
   * - power at TT
     - 56.33 mW
     - 56.33 mW
   * - die area
     - 20,719 um2
     - 20,719 um2
   * - placed cells, wire length
     - 60,206, 323,303 um
     - 60,206, 323,303 um
   * - clock pin slew at TT, port skew
     - 28.7 ps, 27.2 ps
     - 28.7 ps, 27.2 ps

The release bars
----------------

Before the release run we ran ``signoff run signoff/txdsp.toml --release -j 8`` on F6's build at d0f3012 (run R2),
to learn early whether a release bar would fail where the ordinary run passes. It ended in SIGNOFF PASS with 29
passed in 26 minutes.

On F7's build, after SO15 and beside the views, ``signoff run signoff/txdsp.toml --release -j 8 --out
build/signoff/release`` (run R3) ended in SIGNOFF PASS in 23 minutes:

.. code-block:: text

   PASS  drc          3 of 3 items passed, 1292 s
   PASS  mutants      2 of 2 items passed, 1403 s
   PASS  goals        3 of 3 items passed, 0 s
   N/A   faults       no [[fault]] is listed for this run
   PASS  record       17 of 17 items passed, 0 s
   SIGNOFF PASS txdsp: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults

The release bars allow nothing open, and ``signoff/pending`` is empty. ``record`` compared SO15's figures with
``runs/signoff.csv`` and found them within tolerance. The project lists no ``[[fault]]`` and no extra bench, so the
release bars judged the same checks as SO15 and added ``record``.

Views and model check
---------------------

``make -j 3 views check-model`` on F7's build (V4, 12 minutes) wrote every view, and each constraint file read back
to its source session's figures (17 group and 754 port figures equal in each of the six). The model check failed in
``func`` and ``shift`` at SS on the AXI input hold, as in V2 and V3, and passed in the other three models:

.. code-block:: text

   group         check  ports flat_worst model_worst  diff_min  diff_max diff_mean  worst_port
   axi_input     hold      73       27.3       -3.4     -30.7     -30.6     -30.7  s_axi_awaddr[9]
   axi_input     setup     73      689.3      669.2     -20.1     -20.1     -20.1  s_axi_awaddr[14]
   MODEL CHECK func_SS FAILED: 73 ports

At TT and FF the same arcs read 23.0 and 18.1 ps pessimistic, inside the check's 28 ps. The cause is unchanged: the
flat block credits the AXI inputs the clock path that they share with the ``clk_cfg`` gate, which a register outside
the block does not share. It stays open in release 1.1.

CI from an empty build folder
-----------------------------

``.ci/run`` now links ``build/`` to a new folder under ``/var/cache`` and removes it when it ends. P13 ran ``bash
.ci/run`` in a fresh clone of the release commit with an empty HOME. It passed in 22 minutes (1,324 s), beside F7's
placement and clock tree at eight threads, and its build folder was gone afterwards. Cold runs alone took 18 to 19
minutes (P9, P12).
