F6: make signoff from an empty build folder at one commit, and an ECO route that converges
==========================================================================================

F6
--

F6 is ``make signoff THREADS=8 SIGNOFF_FLAGS="-j 8 --record"`` in a fresh clone of commit 5a96b02, begun from an
empty build folder on a newly laid machine, with nothing taken from an earlier build (sign-off run SO12). It is the
first full run in which one commit took the block from the RTL through the ECO stage to the sign-off run: F5 had
needed a second commit for its last pending row (``runs/r09_closure.rst``). The flow's build stages are those of F5,
and F6 repeats F5 figure for figure.

.. list-table::
   :header-rows: 1
   :widths: 40 60

   * - stage
     - F6
   * - synthesis
     - 55,530 cells (signoff ``size``), as in F5
   * - global route
     - 0 overflow, worst setup -0.38 ps in the flow's estimate after its repair
   * - detailed route
     - 0 violations in 90 minutes (F5 took 70), 20.8 GB peak
   * - ECO rounds
     - ``func`` SS setup +14.0 ps, ``func`` FF hold +0.6 ps, ``shift`` SS hold +8.6 ps, ``shift`` FF hold +0.6 ps:
       all met, nothing repaired, the routed database passed on (6 minutes)
   * - own checks
     - all pass with F5's figures: ``clk_core`` 52.0 ps of skew and 375.5 ps of insertion at SS, ``clk_cfg`` offset
       -7.2 ps at SS and -3.2 ps at FF, worst lane 28.7 ps and 159.6 ps, Gray buses 8.7 ps and 107.8 ps at worst,
       SLVT 0.5% of 60,206 cells, 12 scan chains intact
   * - whole run
     - 3 hours 5 minutes, 25 minutes of it in the sign-off run

SO12 ended in SIGNOFF PASS with 28 checks passed:

.. code-block:: text

   PASS  slack        48 of 48 items passed, 379 s
   PASS  ir           2 of 2 items passed, 1363 s
   PASS  drc          3 of 3 items passed, 1418 s
   N/A   record       15 figures were written to runs/signoff.csv, not compared
   SIGNOFF PASS txdsp: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record

Every item of ``slack``, ``electrical``, ``clocks``, ``ir`` and ``goals`` in SO12's report reads as in SO11: setup
+14.05 ps in ``func`` at SS (``u_butterfly.digit_re[1][20]_reg`` to ``u_butterfly.product_im[0][150]_reg``), hold
+0.625 ps at FF (``u_butterfly.bfly_out[58]_reg`` to ``u_predist.u_predist_ram_4.u_macro/addr_in[4]``), test-mode
removal +8.4 ps at FF, worst signal slew 262.8 ps at SS, clock pin slew 28.7 ps at TT, IR drop 1.81% on VDD and 1.77%
on VSS, die 20,719 um2. The ``runs/signoff.csv`` that SO12 wrote is the same file as SO11's, byte for byte, and the
final DEF draws the picture ``txdsp_route.png`` pixel for pixel as F5's did.

V3: hand-off views on F6
------------------------

``make -j 3 views check-model`` on F6's final database at 5a96b02 (15 minutes) gave V2's figures: the check failed in
``func`` and ``shift`` at SS on the AXI input hold and passed in the other three models.

.. code-block:: text

   group         check  ports flat_worst model_worst  diff_min  diff_max diff_mean  worst_port
   axi_input     hold      73       27.3       -3.4     -30.7     -30.6     -30.7  s_axi_awaddr[9]
   axi_input     setup     73      689.3      669.2     -20.1     -20.1     -20.1  s_axi_awaddr[14]
   MODEL CHECK func_SS FAILED: 73 ports

ECO route
---------

The route stage of 602390f kept every wire that no round had touched in the router's view. On two copies of routed
databases that left some 420 markers after the router's first pass over the whole block, which its second pass did
not reduce (E3, E5 in ``runs/r09_closure.rst``), and where they lay was not found. 57d6523 changes the stage: when a
round has left nets without wires, every signal and clock wire is released and the router routes the whole block
again from the guides, which the rounds updated for the nets they changed. The power grid's special wires stay. A
block with nothing to repair is passed on as before. The same commit gives a database that is passed on unchanged the
time of its copy, since a copy with its source's time was older than its stage's stamp, and a second ``make`` ran
the rounds again.

E6: a repair routed by the stage
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

F6 meets timing, so its rounds repair nothing. E6 gave the stage a repair to route: on a copy of F6's build folder,
the ``func`` FF round of 5a96b02 ran with its early exit taken out (a copy of ``flow/stages/eco.tcl`` outside the
project), so that it repaired hold to its 3 ps margin where sign-off reads +0.6 ps. It added 3 hold buffers, left 6
nets without wires, and read hold +0.6 ps before and +4.0 ps after in its estimate. Its database stood in for the
last round's (``5_4_2_eco_shift_fast.odb``), and ``make signoff THREADS=6 SIGNOFF_FLAGS="-j 6"`` at 5a96b02 with the
route stage of 57d6523 then ran the route stage, the final views, every own check and the sign-off run (SO14).

The route stage released the wires of 60,848 nets besides the 6 without wires and routed the block again at six
threads, beside F6's views, the CI run P12 and SO13. Pin access took 6 minutes, and the router converged as in F6's
first detailed route:

.. list-table::
   :header-rows: 1
   :widths: 40 30 30

   * - router violations after pass
     - F6, detailed route (8 threads)
     - E6, ECO route (6 threads)
   * - 0
     - 13,967
     - 13,861
   * - 1
     - 1,696
     - 1,705
   * - 2
     - 1,073
     - 1,071
   * - 3
     - 17
     - 20
   * - 4
     - 0
     - 0
   * - time in the router
     - 90 minutes, 20.8 GB peak
     - 111 minutes, 20.2 GB peak

.. code-block:: text

   eco route: 6 nets without wires
   eco route: wires of 60848 more nets released, the block is routed again
   [INFO DRT-0199]   Number of violations = 0.
   eco route: 117.7 min, 0 markers, 0 nets without wires

``make signoff`` then wrote the final views from the routed ECO database, and every own check passed on it
(``clk_core`` 51.8 ps of skew and 375.2 ps of insertion at SS, ``clk_cfg`` offset -7.1 ps, trunk 93.1% on M5 to M7,
SLVT 0.5% of 60,209 cells, 12 scan chains intact). SO14 ended in SIGNOFF PASS with 29 checks passed, ``record`` among
them, since without ``--record`` it compared its figures with SO12's ``runs/signoff.csv`` and found each within its
tolerance:

.. list-table::
   :header-rows: 1
   :widths: 40 30 30

   * - figure
     - SO12 (F6)
     - SO14 (E6)
   * - setup, ``func`` at SS
     - +14.05 ps
     - +14.07 ps (``u_butterfly.digit_re[3][3]_reg`` to ``product_re[0][13]_reg``)
   * - hold at FF, both modes
     - +0.6 ps (``u_predist.u_predist_ram_4.u_macro/addr_in[4]``)
     - +4.5 ps (``u_butterfly.product_im[0][42]_reg`` to ``digit_re[3][0]_reg/SI``)
   * - test-mode removal at FF
     - +8.4 ps
     - +8.4 ps
   * - worst signal slew at FF
     - 256.5 ps
     - 272.7 ps (limit 320 ps)
   * - clock pin slew at TT
     - 28.7 ps
     - 28.6 ps
   * - port skew of ``clk_core`` at SS
     - 25.9 ps
     - 25.2 ps
   * - IR drop, VDD and VSS
     - 1.81%, 1.77%
     - 1.81%, 1.77%
   * - wire length, with 0 router violations
     - 323,303 um
     - 323,382 um

.. code-block:: text

   PASS  slack        48 of 48 items passed, 445 s
   PASS  record       17 of 17 items passed, 0 s
   SIGNOFF PASS txdsp: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults

The repair raised the worst hold at FF from +0.6 to +4.5 ps, and routing the whole block again moved setup by less
than 0.1 ps. The route stage therefore converges and keeps the block signed off, at the price of a whole detailed
route for any repair: 118 minutes at six threads here, against the 6 minutes of a stage that has nothing to route.
The rounds are not repeated on the rerouted block, so sign-off alone judges its timing. A route that holds the
other nets as special wires, which might keep the cost near that of the repair, was not tried, and where the
markers of E3 and E5 lay was not found.

SO13: 57d6523 on F6
~~~~~~~~~~~~~~~~~~~

``make signoff THREADS=8 SIGNOFF_FLAGS="-j 8 --record"`` at 57d6523 in F6's build folder reran the four rounds, since
``flow/stages/eco.tcl`` had changed; each found its mode and corner met with F6's figures and passed the database on,
as did the route stage. The final views were not rerun, since the ECO database hashed as before. Every own check
passed, and SO13 ended in SIGNOFF PASS with 28 checks passed and the figures of SO12; the ``runs/signoff.csv`` it wrote
is SO12's, byte for byte. The run took 43 minutes. A ``make eco`` after it did nothing beyond hashing its inputs
(13 seconds), since the databases passed on were now newer than their stamps.
