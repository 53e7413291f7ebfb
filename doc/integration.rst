TXDSP integration notes
=======================

The chip places 32 copies of ``txdsp``, one flat hard block each, between the SerDes PCS on its west side and the
merge unit on its east side. The die is 157.248 x 131.760 um with a core of 152.928 x 127.440 um, and the block holds
ten SRAM macros. Lanes enter on the west edge, merge samples leave on the east edge, the AXI4-Lite port and
``cfg_rst_n`` sit on the north edge, and ``clk_core``, ``core_rst_n`` and the scan ports sit on the south edge. The
ports, registers and their timing at the ports are given in the TXDSP ports and registers document, and the
architecture in the TXDSP specification.

The block is release 1.4. Its RTL is release 1.3's with the alignment confirmed at a second marker, marker-valued lane
data carried as data and a waiting marker that also expires six words deep (K9 and A6 of the design review), in 791b5fa.
Run F15 built it from synthesis, and its sign-off run SO23, ``make signoff`` at 46f218d on F15's build, ended in SIGNOFF
PASS with every own check passing. The release run of release 1.4, F16 at commit 8c41ba0 from a clean checkout on F15's
build, repeated it figure for figure in SO24 (``runs/r15_release14.rst``). The block is signed off. Every figure below
names the run that made it. The items that stay open are listed at the end.


Pin map
-------

Pins sit on the die boundary, on M4 on the west and east edges and on M5 on the north and south edges. Each pin is
0.096 x 0.024 um, placed on a 0.048 um grid. Positions below are pin centers in um from the die's lower left
corner, read from the final DEF of run F15. The floorplan spreads each group evenly over its stretch of edge.

.. list-table::
   :header-rows: 1
   :widths: 10 8 50 32

   * - edge
     - layer
     - order
     - position (um)
   * - west
     - M4
     - north to south, lane 0 first. For each lane N: ``lane_rst_n_N``, ``lane_valid_N``, ``lane_data_N[0]`` to
       ``[19]``, ``lane_rclk_N``, ``lane_data_N[20]`` to ``[39]``
     - y = 131.388 to 99.180 (lane 0), 98.460 to 66.252 (lane 1), 65.484 to 33.324 (lane 2), 32.556 to 0.396
       (lane 3), pitch 0.768 or 0.720
   * - east
     - M4
     - north to south: ``merge_sample`` bytes 0 to 3, ``merge_seg_start``, ``merge_valid``, bytes 4 to 7. Byte b is
       bits 8b+7 down to 8b, most significant bit north, each byte beside predistorter table b
     - bytes at y = 115.788, 104.988, 94.188, 83.388 (top of bytes 0 to 3) and 53.148, 42.348, 31.548, 20.748 (top
       of bytes 4 to 7), each 5.232 long, ``merge_seg_start`` at 66.876, ``merge_valid`` at 64.860
   * - north
     - M5
     - west to east: ``s_axi_awvalid``, ``s_axi_awready``, ``s_axi_awaddr[0]`` to ``[15]``, ``s_axi_wvalid``,
       ``s_axi_wready``, ``s_axi_wdata[0]`` to ``[31]``, ``s_axi_wstrb[0]`` to ``[3]``, ``s_axi_bvalid``,
       ``s_axi_bready``, ``s_axi_bresp[0:1]``, ``cfg_rst_n``, ``cfg_phase``, ``s_axi_arvalid``, ``s_axi_arready``,
       ``s_axi_araddr[0]`` to ``[15]``, ``s_axi_rvalid``, ``s_axi_rready``, ``s_axi_rdata[0]`` to ``[31]``,
       ``s_axi_rresp[0:1]``
     - x = 24.060 to 133.164, pitch 0.960 or 0.912, ``cfg_rst_n`` at 80.988 and ``cfg_phase`` at 81.948
   * - south
     - M5
     - west to east: ``scan_in[0]`` to ``[11]``, ``scan_mode``, ``core_rst_n``, ``clk_core``, ``scan_en``,
       ``scan_out[0]`` to ``[11]``
     - ``scan_in`` at x = 10.476 to 68.124 (pitch about 5.23), ``scan_mode`` 75.372, ``core_rst_n`` 76.860,
       ``clk_core`` 78.636, ``scan_en`` 81.132, ``scan_out`` at 89.100 to 146.748

Bytes 0 to 3 carry the X polarization and bytes 4 to 7 the Y polarization, so the X samples leave from the north half
of the east edge. ``lane_rclk_N`` sits in the middle of its own lane's data pins, at y = 114.540, 81.564, 48.636 and
15.708.

The block routes signals on M1 to M7 and builds its grid up to M7. M8 and M9 carry a mesh that stands for the chip grid
over the block. The supply pins are the M9 straps of that mesh, 1.6 um wide on a 5.4 um pitch per net and running
north to south (F15):

- ``VDD`` at x = 7.86 + 5.4k for k = 0 to 27 (7.86 to 153.66), from y = 2.151 to 129.609,
- ``VSS`` at x = 5.16 + 5.4k for k = 0 to 27 (5.16 to 150.96), from y = 2.151 to 130.160, 2.7 um west of each
  ``VDD`` strap.


Clocks
------

``clk_core`` enters at the south center and drives the block's own tree, with the trunk on M5 to M7. The port budgets
count from the mean clock arrival at the block's registers, not from the pin, so the top must balance its tree so that
the merge unit's registers and the AXI master's registers are clocked at that mean arrival. In other words the top
delivers ``clk_core`` to the block pin earlier than to those registers, by the block's insertion. The ``clk_cfg`` mean
lies within 40 ps of the ``clk_core`` mean, and the registers behind the merge ports and ``cfg_phase`` lie within 32 ps
of it.

``clk_cfg`` is made inside the block and never reaches a port. It is ``clk_core`` passed by a clock gate on every second
edge, so its period is 1.882 ns and its edges coincide with ``clk_core`` edges. The AXI master runs on ``clk_core`` and
finds the phase from ``cfg_phase``, which is high in the ``clk_core`` cycle that ends on a ``clk_cfg`` edge. The AXI
budgets below are given over the 1.882 ns period, so the top must time its AXI paths over two ``clk_core`` cycles. Its
master launches on an edge that ends a cycle with ``cfg_phase`` high and captures on the next such edge. ``cfg_phase``
itself is an ordinary ``clk_core`` output with half a period each way.

The four lane clocks enter on the west edge, each among its own lane's pins. They are asynchronous to ``clk_core`` and
to each other, and the block crosses them itself.

.. list-table:: Clock insertion at SS
   :header-rows: 1
   :widths: 44 36 20

   * - figure
     - value
     - run
   * - ``clk_core`` register arrival, mean (min to max)
     - 342.6 ps (312.3 to 368.3 ps), 6018 registers
     - F15
   * - ``clk_core`` register spread
     - 56.0 ps
     - F15
   * - ``clk_core`` latest clock pin and spread with ``clk_cfg`` and the macros, targets 420 ps and 80 ps
     - 368.3 ps and 56.0 ps
     - F15 (``make check-clocks``)
   * - ``clk_core`` register arrival, mean, as sign-off measures it
     - 320.3 ps at SS, 237.0 ps at TT, 189.5 ps at FF
     - SO23
   * - ``clk_core`` port registers, largest offset from the mean (limit 47.1 ps)
     - 19.0 ps at SS, 15.8 ps at TT, 14.8 ps at FF
     - SO23
   * - ``clk_cfg`` register arrival, mean
     - 344.2 ps (flow), 321.6 ps (sign-off)
     - F15, SO23
   * - ``clk_cfg`` mean against ``clk_core`` mean, limit 40 ps
     - +1.6 ps at SS, +0.7 ps at FF
     - F15 (``make check-clocks``)
   * - lane clock register arrival, mean, lanes 0 to 3
     - 150.2, 147.6, 156.9 and 159.1 ps
     - F15
   * - lane clock register arrival, latest and spread, targets 350 ps and 80 ps
     - 164.8 ps and 32.4 ps (lane 3)
     - F15
   * - lane clock register arrival, mean, as sign-off measures it
     - 138.8, 136.4, 145.2 and 147.2 ps
     - SO23

The flow's figures come from its final clock report with its own extraction, and the sign-off figures from signoff's
``clocks`` check, which extracts again per corner. The two differ by 10 to 25 ps. Each macro clock pin has a buffer of
its own, placed at the pin by the clock-tree stage.


Port budgets
------------

Every budget counts from the mean clock arrival at the block's registers of the named clock. The outside part is the
input or output delay of the ``func`` constraints, the inside part is the rest of the period, and the minimum delay is
0 in every case. Inputs are assumed to be driven by ``BUFx4_ASAP7_75t_L`` and every output to see 5 fF.

.. list-table::
   :header-rows: 1
   :widths: 40 16 14 15 15

   * - ports
     - clock
     - period (ps)
     - outside (ps)
     - inside (ps)
   * - ``lane_data_N``, ``lane_valid_N``
     - ``lane_rclk_N``
     - 13676
     - 6000
     - 7676
   * - ``merge_seg_start``
     - ``clk_core``
     - 941.2
     - 611.8
     - 329.4
   * - ``merge_valid``, ``merge_sample``
     - ``clk_core``
     - 941.2
     - 611.8
     - 329.4
   * - ``s_axi_*`` inputs and outputs
     - ``clk_cfg``
     - 1882.4
     - 850
     - 1032.4
   * - ``cfg_phase``, ``scan_en``, ``scan_mode``, ``scan_in[4]`` to ``[11]``, ``scan_out[4]`` to ``[11]``
     - ``clk_core``
     - 941.2
     - 470.6
     - 470.6
   * - ``scan_in[N]``, ``scan_out[N]`` for N = 0 to 3
     - ``lane_rclk_N``
     - 13676
     - 6838
     - 6838

The merge unit receives ``merge_valid`` and ``merge_sample`` straight from register 17, which stands beside the east
pins. The constraints require them to settle within 329.4 ps of the block's mean ``clk_core`` arrival at SS, with 5%
OCV and 28 ps of setup uncertainty counted inside the block, and setup passes at SS in SO23. The merge unit
therefore has 611.8 ps for the wire and its own setup. The outputs do not change before the mean arrival, so the merge
unit's hold margin must come from its own side. ``merge_sample`` is zero whenever ``merge_valid`` is low.
``merge_seg_start`` must arrive at the pin within 611.8 ps of the same mean arrival, and it is captured by register 1
beside the pin. Both directions rely on the top clocking the merge unit's
registers at the block's mean arrival, as set out under Clocks.

The reset ports are asynchronous and carry no budget at the boundary. Inside the block the path from each reset port to
its synchronizer is bounded at 600 ps. In ``func`` ``scan_en`` and ``scan_mode`` are held at 0, and their budgets matter
in test mode only.


Test mode
---------

``scan_mode`` is held high for the whole test. It forces the ``clk_cfg`` gate open, so ``clk_cfg`` equals
``clk_core``, it stops the divider from being reset, and it makes every reset come straight from its port, with the
lane write sides cleared directly by ``lane_rst_n_N``. ``scan_en`` is the shift enable of all 12 chains and the test
enable of every clock gate but the ``clk_cfg`` gate. Every clock shifts at 5 ns from its own port. The flops with an
asynchronous reset (reset synchronizers, lane pointers and the lane lock state, 165 flops in F15) are in no chain.

.. list-table:: Scan chains
   :header-rows: 1
   :widths: 20 40 20 20

   * - chains
     - clock
     - flops each
     - run
   * - 0 to 3
     - ``lane_rclk_0`` to ``lane_rclk_3``, one each
     - 338
     - F15
   * - 4 to 7, 9 to 11
     - ``clk_core`` and ``clk_cfg``
     - 804
     - F15
   * - 8
     - ``clk_core`` and ``clk_cfg``
     - 803
     - F15

The chain lengths were traced through the scan inputs of the final netlist of F15, 7783 flops in all, and ``make
check-scan`` shifted every chain intact on that netlist. The longest chain takes 804 shift cycles, 4.02 us per load at
5 ns. Test-mode timing passes at every corner in SO23: setup +99.1 ps at SS, hold +5.1 ps at FF and removal +6.9 ps
at FF, the worst of the three corners.


Test-mode input clocks
----------------------

The tester must drive all five clock ports from one 5 ns test clock, with their rising edges aligned at the block's
pins, and capture with one clock at a time. Each test input is launched with one clock, and the block's test-mode
constraints give it half the period from that clock's mean register arrival, 2.5 ns each way.

.. list-table::
   :header-rows: 1
   :widths: 30 70

   * - launched with
     - test inputs
   * - ``lane_rclk_N``
     - ``lane_data_N``, ``lane_valid_N``, ``scan_in[0]`` to ``scan_in[3]`` (chain N on lane N)
   * - ``clk_cfg`` (equal to ``clk_core`` in test)
     - the AXI inputs
   * - ``clk_core``
     - ``scan_en``, ``scan_mode``, ``core_rst_n``, ``cfg_rst_n``, ``lane_rst_n_0`` to ``lane_rst_n_3``,
       ``merge_seg_start``, ``scan_in[4]`` to ``scan_in[11]``

``scan_en`` and the lane resets also reach lane registers, whose clock arrives earlier than ``clk_core``'s. A tester
skew between a lane clock pin and ``clk_core`` must stay within the hold slack of those paths, which the run record of
the block's test-mode timing gives.


Reset sequencing
----------------

There are six reset ports, one per domain, all active low. Each is asserted asynchronously except the lane resets,
which the core samples, and each is released through a two-flop synchronizer in its own clock. The release timing and
everything seen at the ports during a reset are given in the ports and registers document (sections Resets at the
ports and Where requests meet).

.. list-table::
   :header-rows: 1
   :widths: 18 16 26 40

   * - port
     - clock
     - hold for at least
     - released
   * - ``core_rst_n``
     - ``clk_core``
     - two ``clk_core`` edges, with ``clk_core`` running
     - cycle R starts at the second ``clk_core`` edge after the port rises. Segments start from cycle R, and a COMMIT
       can be loaded from cycle R+24.
   * - ``cfg_rst_n``
     - ``clk_cfg``
     - two ``clk_cfg`` edges
     - once no load is in flight, the AXI outputs are live again from the third ``clk_cfg`` edge after the port
       rises, and the slave first samples valid at the fourth.
   * - ``lane_rst_n_N``
     - ``lane_rclk_N``
     - two ``lane_rclk_N`` edges
     - the write side leaves reset two lane edges after the core releases its clear, and all four lanes realign.

We expect the chip to bring the block up as follows:

- Assert all six resets with ``clk_core`` running. While ``core_rst_n`` and ``cfg_rst_n`` are both asserted the
  divider stops and ``clk_cfg`` has no edges, which gives it a known phase at power-up.
- Release ``core_rst_n`` and ``cfg_rst_n`` in either order. Neither reset alone stops ``clk_cfg``, and after both the
  configuration synchronizer holds for two ``clk_cfg`` edges on its own.
- Release each lane reset only when its lane clock runs and the PCS has link, with ``lane_valid_N`` high in every lane
  cycle. Since the W1 fix a lane clock that stays stopped past the release no longer makes the lanes lock a marker
  period apart.
- Assert a lane's reset when its link drops, and hold it until the clock runs and the link is up again. From release
  1.2 a lane clock that stops without its reset loses the words of the stop without a loss flag, so the rows taken
  after it runs again, up to one marker period of them, join words of different stream positions until the lanes
  relock. Covering every stop with its lane's reset avoids them. Release 1.1 and earlier can also give wrong rows
  after that relock (W6) or after a lane reset while another lane's clock is stopped without its own reset (W7).
- Software then loads the distribution table, the pattern and the predistorter tables, which have no reset content,
  while the engine is stopped, then the shadow set, and arms COMMIT with run = 1. The first segment start that finds
  the COMMIT ready loads it.

A core reset alone keeps the shadow set, COMMIT and the macro contents, and drops ``merge_valid``. A configuration reset
alone leaves the datapath running and clears the shadow set and COMMIT once no load is in flight. A lane reset makes all
four lanes realign, and they confirm the alignment at a second marker, so one lane's reset interrupts the lane source of
that engine for two marker periods or more. In test mode the resets bypass their synchronizers and come straight from
the ports.


Power plan
----------

The block's grid has M1 and M2 rails, straps on M5 to M7, and the M8 and M9 mesh that stands for the chip grid over the
block, with the supply pins on M9. The TXDSP specification (section Power grid and IR drop) counts the whole static drop
limit, 3% per rail on ``VDD`` and on ``VSS``, from the chip's bumps to the cells. The block therefore takes the full 3%
and leaves nothing to the chip grid. That holds only if the chip places its bumps over the block as sign-off assumed and
brings at least the modeled M8 and M9 mesh.

Sign-off feeds the grid at the bumps, never from the whole top layer. The feed points in the ``[power]`` table of the
sign-off configuration (mode ``func``) were written by the flow from the floorplan's grid as follows:

- The die is cut into 3 by 3 squares of 52.4 x 43.9 um, the whole number of squares nearest to a 50 um pitch. Each
  square holds a ``VDD`` bump in its lower left quarter and a ``VSS`` bump in its upper right quarter.
- A further ``VDD`` and ``VSS`` pair sits over each group of four predistorter macros, ``VDD`` 8 um north and ``VSS``
  8 um south of the group's center.
- Each bump is moved across onto the nearest M9 strap of its own net, as the bump map would be drawn, and fed at the
  center and both edges of a 16 um pad along each strap under the pad. The M8 and M9 straps stand at a 5.4 um pitch,
  so a pad covers three straps of its net, which gives 11 bumps and 99 feed points per net (run SO23).

.. list-table:: Bump centers as fed in sign-off (um)
   :header-rows: 1
   :widths: 12 44 44

   * - net
     - grid bumps
     - predistorter bumps
   * - ``VDD``
     - x = 13.26, 67.26, 115.86 by y = 10.98, 54.90, 98.82
     - (137.46, 104.96) and (137.46, 42.32)
   * - ``VSS``
     - x = 37.56, 91.56, 145.56 by y = 32.94, 76.86, 120.78
     - (140.16, 88.96) and (140.16, 26.32)

.. list-table:: Power and drop
   :header-rows: 1
   :widths: 44 36 20

   * - figure
     - value
     - run
   * - power at TT, ``test=workload``, mode ``func``
     - 56.2 mW (about 1.80 W for 32 engines)
     - SO23
   * - of which macro power
     - 39.0 mW
     - SO23
   * - static drop on ``VDD``, limit 3%
     - 1.81% (12.7 mV), at predistorter table 3
     - SO23
   * - static drop on ``VSS``, limit 3%
     - 1.78% (12.4 mV), at predistorter table 4
     - SO23

The drop is counted from the bumps, so the block takes about 60% of the 3% and leaves about 1.2% to the chip grid
above the bumps, on both rails. With an earlier 21.6 um pitch of M8 and M9 the predistorter column read 4.70% on
``VDD``, most of it in the top straps (``runs/r07_closure.rst``).


Typical-only SRAM models
------------------------

The ten macros (one ``fakeram_256x128`` for the pattern, one ``fakeram7_256x32`` for the distribution table and eight
``fakeram7_64x28`` for the predistorter) have Liberty views at a typical corner only. Every figure that involves them
is an estimate:

- Setup and hold at SS and FF. The macros carry 10% OCV instead of 5%, 240 ps clock to output and 55 ps setup, and
  their inputs need about 50 ps of hold.
- The clock figures with the macros counted, such as the 368.3 ps latest ``clk_core`` pin and the 56.0 ps spread of F15.
- Power. The Liberty views give each macro about 3.0 mW at TT whatever its size, 30.0 mW for the ten, and the sign-off
  macro power table adds 3.0, 1.2 and 0.6 mW per macro, 9.0 mW in all. The two together make the 39.0 mW of macro
  power in run SO23.
- The static drop, which rests on that macro power.

The specification's grid derivation uses the 24.0 mW that the Liberty views give the eight predistorter macros at TT.


Views
-----

``make views`` writes every view into ``build/txdsp/views/`` from the database that sign-off judges. Each timing session
loads one mode at one corner, so that no fast view carries the slow corner's clock to output.

.. list-table::
   :header-rows: 1
   :widths: 26 74

   * - view
     - contents and how it is made
   * - ``txdsp.gds``
     - the final layout, streamed by KLayout from the final DEF (``make final``)
   * - ``txdsp.lef``
     - 382 signal pins on their edges (M4 west and east, M5 north and south), VDD and VSS as the M9 straps, the whole
       outline obstructed on M1 to M7 and the M8 grid straps obstructed
   * - ``txdsp.v``, ``txdsp.pg.v``
     - the final netlist without and with the physical-only cells, the second with supply pins
   * - ``txdsp.spef``
     - one extraction with the kit's rule file, which serves SS, TT and FF, since the kit has one rule set
   * - ``txdsp_MODE_CORNER.sdc``
     - ``func`` and ``shift`` at SS, TT and FF, with the port budgets written as numbers. A budget includes that
       corner's clock insertion, so each file holds only at its own corner. Each reads back into a plain timer on
       the netlist and SPEF to the source session's slacks.
   * - ``txdsp_MODE_CORNER.lib``
     - timing models for ``func`` at SS, TT and FF and ``shift`` at SS and FF, each with an early file for
       ``read_liberty -min``, written without a driving cell on the clock ports

The models were compared with the flat block's timing at the same corner (``make check-model``, run V7 on F15's
database). ``func`` and ``shift`` pass at TT and FF and fail at SS, where the AXI inputs read 29.5 ps pessimistic for
hold against the 28 ps that the check allows. The merge port arcs and the AXI outputs agree within 3.3 ps at every
corner. The AXI inputs read up to 29.5 ps pessimistic for hold and 22.9 ps for setup at SS, where the flat block reads
their hold at +40.9 ps and the model at +11.4 ps (at FF +15.1 and -2.6 ps), because the flat block credits them the
clock path they share with the
``clk_cfg`` gate, which a register outside the block does not share. The models relate the AXI arcs to ``clk_core``,
since the timer cannot write arcs against a clock generated inside the block, so the top must time them against its
own ``clk_cfg`` edge. The reset ports have no arcs in the models. The models rest on the typical-only SRAM views like
every other figure.


Open items
----------

These are the open items after sign-off run SO23, which ended in SIGNOFF PASS.

- A lane clock that stops while the lanes are aligned is caught only at the next marker position, after up to 17 rows
  that join words of different stream positions (K4 of the design review). Two lane words lost in a row at a lead of
  about five words can make the earliest lane drop a word as well, and LOSS then counts in a lane whose PCS lost
  nothing (K8). Cover every stop with the lane's reset, asserted before the clock stops, as set out under Reset
  sequencing.
- A marker that the PCS leaves out without a gap in the earliest lane at a lead of about five words leaves the lanes
  unaligned until wander brings the lead under six words (C9 of the design review).
- The timing models read the AXI input hold 29.5 ps pessimistic at SS, 1.5 ps over the 28 ps that ``make
  check-model`` allows, so that check fails at SS in both modes (V7). A top that times the block by its model reads
  those inputs' hold at -2.6 ps at FF where the flat block has +15.1 ps. Flat timing of the top with the block's
  netlist and SPEF does not carry that pessimism.
- Hold at FF is +5.1 ps in both modes (SO23), the margin that the ECO stage keeps for flat timing at the top.
- In F15 the ECO stage repaired hold at FF in ``func`` with one buffer. Its route stage routed the 2 nets that the
  repair left without wires and kept every other wire. The rounds are not repeated on that routed result, which
  sign-off alone judges.
- Three mutants survive in SO23, and none changes an output that the specification fixes (its Verification
  section).
