V1: hand-off views and the timing-model check
=============================================

We wrote the integrators' views with ``make -j2 views VIEWS_DIR=build/views-dev`` from the final database of F1
(``build/txdsp/6_final.odb``, sha256 ``579149bb...74b4``), copied to ``build/views-dev/source`` first so that a
rebuild of the main stages could not change it during the run. The constraints were those of the working tree,
which equal ``1c7b170``: its test-mode SDC launches ``scan_en`` and the lane resets from ``clk_core`` alone, so the
test-mode figures below differ from those of SO4. Every session ran on one thread, two at a time.

Views
-----

.. list-table::
   :header-rows: 1
   :widths: 24 40 36

   * - file
     - contents
     - checked by
   * - ``txdsp.lef``
     - 382 signal pins (west 172 and east 66 on M4, north 116 and south 28 on M5), VDD and VSS as the seven M9
       straps each, the whole outline obstructed on M1 to M7, the 12 M8 grid straps obstructed
     - every pin on its edge and layer, then read back beside the block (size, every pin with its direction and
       use, supply pins on M9 only, obstructions on M1 to M8 only)
   * - ``txdsp.v``
     - 60,115 instances, without fillers and taps
     - the readback sessions link it and count the instances against the database
   * - ``txdsp.pg.v``
     - all 301,759 instances (241,644 fillers and taps) with supply pins
     - written only
   * - ``txdsp.spef``
     - one extraction with the kit's rule file
     - its body equals sign-off's SS, TT and FF parasitics of the same database byte for byte
   * - ``txdsp_MODE_CORNER.sdc``
     - func and shift at SS, TT and FF, port budgets as numbers
     - read by a plain ``sta`` on ``txdsp.v`` and ``txdsp.spef``, where every figure must equal the source
       session's
   * - ``txdsp_MODE_CORNER.lib``, ``..._early.lib``
     - func at SS, TT and FF, shift at SS and FF, each with an early file for ``read_liberty -min``
     - ``make check-model``

ASAP7 has one extraction rule set, and sign-off's three parasitic files of this database are identical, so one
SPEF serves every corner. write_abstract_lef gave the pins and supply pins as wanted, but as obstructions it gave
every shape of the block, on the Vt implant layers too (26,000 lines), or with ``-bloat_occupied_layers`` the
whole outline on M8 and M9 as well, over the supply pins. The flow keeps its pins and writes its own obstructions.

Constraints
-----------

The project's SDC is read on the database with the tree built, written with write_sdc, and every delay against a
reference register is written again against the clock edge at the port, with that register's late or early
arrival at the corner added. The written files therefore hold at their own corner only. The readback compares the
worst slack of each path group, the total negative slack of setup and hold, and the setup and hold slack at all
377 ports. All six files read back to 17 group and 754 port figures, the largest difference 0.0005 ps:

.. code-block:: text

   scene     setup (ps)   hold or removal (ps)   hold TNS (ps)
   func SS       18.7           4.8                 0.0
   func TT      117.1           3.2                 0.0
   func FF      158.5          -1.1                -2.9
   shift SS     305.5         -54.2              -608.2
   shift TT     404.8         -40.8              -521.9
   shift FF     458.5         -36.4              -463.3

The functional figures equal SO4's. Two causes turned up on the way, both at ``clk_cfg``, which the block
generates on the gate output:

- OpenSTA adds a generated clock's source latency to a port delay, so the first written files counted the 200 ps
  to the gate twice. The readback failed with ``hold clk_cfg -58.070`` against 21.853 ps at SS. The inputs now
  carry ``-source_latency_included``.
- With that flag the timer still credits the ``clk_cfg`` outputs with the reconvergence pessimism of the path to
  the gate, 18.1 ps at TT on all 39 AXI outputs, which the reference pin does not give. The outputs now count from
  a virtual copy, ``clk_cfg_io``. The inputs keep ``clk_cfg``, because against the copy they lost the same 18.1 ps
  that the reference pin gives them.

The timing sessions read copies of the kit's sequential files without the ``(ENA) + (!ENA * SE)`` condition on
the clock gates' falling arc, as sign-off times them. With the kit's files, test mode at SS read hold -92.3 ps
(TNS -91,896 ps) and removal -40.9 ps, and with the copies -51.5 ps (TNS -606 ps) and -54.1 ps. The flow's own
stages read the kit's files, so their test-mode hold figures are not sign-off's.

Timing models
-------------

The models are written with write_timing_model from the written SDC, in an ``sta`` session on the netlist and
SPEF, with the driving cells replaced by the slews they gave, and without port delays and loads. Three further
corrections were needed:

- write_timing_model relates an arc only to a port. ``clk_cfg`` is left out and ``clk_core`` runs through the gate
  in its place, which gives the AXI ports arcs to ``clk_core``. The top must time them against its own ``clk_cfg``.
- It sets the derates aside. Each input's setup and hold values get the share that the derates add in the flat
  block, measured from a zero input delay with and without them (up to 23.6 ps at SS).
- It writes one clock to output table, from the latest arrival. The early file moves each table to the earliest
  arrival of the same clock, by -6.6 to -249 ps at func SS (the AXI ready outputs also have a short reset path).

``scripts/compare_model.tcl`` puts the model into a top of one instance and reads the same corner's written SDC
there, less what names the block's inside. ``clk_cfg`` becomes a clock on ``clk_core`` beside its master. It compares
each port's setup and hold slack with the flat readback. The difference is model less flat, so a positive one is
optimistic.
The tolerance is +8 ps, the hold uncertainty of every clock, and -28 ps, the ``clk_core`` setup uncertainty. For
func SS, the raw write_timing_model output (as both files) against the corrected pair:

.. code-block:: text

   group          check   raw            corrected
   merge_input    setup   +27.0          +4.4
   merge_input    hold    +17.9          -4.0
   merge_output   setup   -4.0           -4.0 .. -3.9
   merge_output   hold    +15.3 .. +21.2 +4.1 .. +4.2
   axi_input      setup   -2.3 .. +3.5   -20.2 .. -20.1
   axi_input      hold    -11.1 .. -6.7  -29.6
   axi_output     setup   -4.5 .. -4.2   -4.5 .. -4.2
   axi_output     hold    +20.3 .. +239  +4.4 .. +4.7

Corrected, every corner (ps):

.. code-block:: text

   group          check   func SS  func TT  func FF  shift SS  shift FF
   merge_input    setup    +4.4     +4.2     +3.5     +4.4      +3.5
   merge_input    hold     -4.0     -4.2     -3.6     -4.0      -3.6
   merge_output   setup    -4.0     -4.1     -3.5     -4.0      -3.5
   merge_output   hold     +4.2     +4.0     +3.3     +4.2      +3.3
   axi_input      setup   -20.2    -14.4    -11.4    -20.2     -11.4
   axi_input      hold    -29.6    -21.9    -17.5    -29.6     -17.5
   axi_output     setup    -4.5     -3.6     -2.8     -4.5      -2.8
   axi_output     hold     +4.7     +3.6     +2.9     +4.7      +2.9
   verdict                 FAIL     pass     pass     FAIL      pass

The remaining 3 to 5 ps is the top's driver into the model's pin capacitance against the flat driver into the
routed net. The AXI inputs are the listed miss: at SS their hold reads 29.6 ps worse than flat, past the 28 ps.
The flat readback gives those inputs 25.0 ps of reconvergence pessimism credit on the path to the ``clk_cfg`` gate
(``s_axi_araddr[0]`` at SS), because their budget counts from a register behind that gate. A launching register at
the top shares no path inside the block, so the model cannot take that credit, and we read the flat figure as the
optimistic one. Lane, scan and ``cfg_phase`` ports are printed but not judged. They lie within -4.6 and +4.9 ps.

A copy of the func TT model in a temporary folder with ``merge_valid``'s two delay tables scaled by 0.8 failed:

.. code-block:: text

   merge_output  setup     65      117.1      181.6      -4.1     +81.9      -2.7  merge_valid
     merge_valid setup: flat 117.1, model 199.1, difference +81.9 ps
   MODEL CHECK func_TT FAILED: 1 ports

Scaling the rise table alone changed nothing, since the fall arc sets that port's slack. The SDC readback failed on
a copy with ``merge_seg_start``'s late delay 10 ps up (``port merge_seg_start setup: source 146.476608, readback
136.476608``) and on one naming a port that does not exist. The LEF readback failed on a copy of the stage that
left M7 out (``txdsp.lef obstructs M1 M2 M3 M4 M5 M6 M8``).

Within these figures the models can be trusted for the merge ports and the AXI outputs to 5 ps in either
direction, at every corner written. The AXI inputs read 11 to 30 ps pessimistic. Reset ports are not covered:
their bounds end on synchronizer pins inside the block, and the model holds them as plain setup and hold arcs.

Run times
---------

.. code-block:: text

   physical views          58 s
   constraints, each       94 to 110 s
   SDC readback, each      58 to 67 s
   model, each             87 to 103 s
   model check, each       11 to 14 s
   make -j2 views          13 min 55 s
   make check-model        1 min 17 s

Not checked
-----------

The LEF was not read by a router or a top floorplan, the full netlist was not put through LVS, and neither
netlist was simulated. No top-level SDC was written, and the compare top's clock on ``clk_core`` and its false
paths stand only in that top. The models' input to output arcs and the clock tree path arcs are as write_timing_model
wrote them and were not compared. The check compares each port's worst slack, not every arc and transition. No
shift model at TT was written. The GDS is not part of ``make views``.
