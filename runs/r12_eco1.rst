ECO 1: the lane-stop fix, its bench and a route that keeps every other wire
============================================================================

ECO 1 fixes W6 and W7 of the design review as a late change to the routed block of release 1.1. This record covers
what was done so far: the failing bench runs, the fix and its review, the count after synthesis, and the ECO route
that the functional ECO and the ECO stage of ``make signoff`` now share. The functional ECO on the routed database,
its sign-off configuration and release 1.2 are not done yet.

Failing runs first
------------------

The bench gained a twelfth run, ``test=lane_stop``, which is part of the ECO patch. It was written from the
specification and the review, separately from the fix. Its cases:

- W6: each lane's clock stops without a reset at three positions of the marker period (one of them 13) for 13, 14,
  17, 18, 19, 22 and 23 words and the same plus 18, so that both edges of every failing window are run (154 cases),
  and every lane but one stops in the same way (56 cases).
- W7: one lane is reset one word into another lane's stop, over four lane pairs and eight positions, with lengths at
  the edges of the failing span (45 cases).
- L1 of the review: a marker left out on lane 3, the trailing lane, with RELOCK 1 and UNDERRUN 0, and DISCARD and
  LOSS checked only above zero.
- Half the cases run the pattern during the stop and switch back to the lanes at the relock or as the reset ends.

After the restart the run polls STATUS until the lanes are unaligned or not draining, then starts a segment at least
every 40 cycles until a drain has run for 280 cycles, so that every drain is compared with the model (L4). Every
sample must be the model's sample for correctly aligned rows, or zero while the reservoir is not draining. RELOCK is
checked exactly per case: 1 for a stop without a reset, 0 for a stop that a lane reset interrupts (L2).

On the release 1.1 RTL the run fails, and the eleven earlier runs pass (``signoff run signoff/txdsp.toml --only
bench`` with the new bench and the released RTL):

.. list-table::
   :header-rows: 1
   :widths: 36 12 12 14 12 14

   * - part
     - cases
     - failing
     - with wrong rows
     - wrong rows
     - RELOCK only
   * - stopped without a reset (W6)
     - 154
     - 70
     - 59
     - 127
     - 11
   * - every lane but one stopped
     - 56
     - 22
     - 17
     - 31
     - 5
   * - lane reset during the stop (W7)
     - 45
     - 14
     - 14
     - 79
     - 0
   * - marker left out on lane 3
     - 1
     - 0
     - 0
     - 0
     - 0

The W6 failures lie at 14 to 17 and 32 to 35 words and, at positions 13 to 17, at 19 to 22 words; the lengths just
outside the windows (13, 18, 23, 31, 36, 41) pass. The W7 failures are stops of 24 words or more whose restart falls
from four words before the marker up to the marker. The three cases that escaped a single segment start in the review
(lanes 1 and 2 at position 13 for 37 words, lane 3 at position 13 for 17 words) each fail with one wrong row and
RELOCK 2. The marker case passes on both RTLs by design, since its rows and RELOCK do not change.

With the patch applied to a copy of the project, ``make eco1-function`` (signoff's ``design``, ``bench``,
``coverage`` and ``mutants`` on the patched design) passes: all twelve runs, 0 of 256 ``lane_stop`` cases differing,
lines 100%, branches 99.1%, and the same three surviving mutants as release 1.1, none in the new logic. The run adds
about 4 s of simulation, 7.5 s for the twelve runs against the 40 s allowed.

What the run does not see: rows taken before the first relock, which the alignment rules take from a stopped lane
without a loss flag (up to 16 rows), a few cycles after the relock, which is known only to one STATUS read, and a
wrong row flushed before a drain starts. No case expects RELOCK 2. A scratch change that leaves the flush out of lane
0's marker expiry still passes the run; it was not shown to be equivalent.

The fix
-------

A lane-level simulation of the four lane buffers and the lane feed (outside the repository, with coded lane words
and every aligned row checked) found one cause for both defects. A marker ages only by pops of other lanes after it
reaches its head. While one lane's clock is stopped no lane pops at all, so the other lanes' buffers fill, their
write sides drop words, and their markers look as fresh as the restarted lane's next marker. The fix lets every
marker expire from the cycle after a lane buffer is seen full (``backlog_full``, decoded in each ``txdsp_lane_rx``
from the synchronized pointers it already has) until a cycle in which no lane has a head word (``backlog_flush``, one
flop in ``txdsp_lane_feed``). While aligned nothing changes.

.. list-table::
   :header-rows: 1
   :widths: 40 20 20 20

   * - lane-level sweep
     - cases
     - release 1.1 RTL
     - fixed RTL
   * - stop without a reset (W6), each lane, 18 positions, 0 to 40 words
     - 2,952
     - 432
     - 0
   * - reset of lane 0 one word into a stop of lane 2 (W7)
     - 738
     - 95
     - 0
   * - the same for all 12 lane pairs, reset 0, 1, 3, 6 and 12 words into the stop
     - 8,856 each
     - 440 to 1,160
     - 0
   * - stopped lane reset through the stop (W1)
     - 2,952
     - 0
     - 0

The plan was reviewed before the RTL was written. The review's five findings (L1 to L5) and their fixes are in
``doc/design_review.rst``. None showed a wrong row, a hang or a flush that never ends in 179,367 cases of its own
lane-level simulation. Two changed the bench run (L1, L4), and three change the text that the specification and the
ports and registers document will carry (L1 to L3). Those documents still describe release 1.1 and are changed with
release 1.2.

Count after synthesis
---------------------

``make synth`` on a copy of the project with the patch applied, with the frozen synthesis script and settings, gave:

.. list-table::
   :header-rows: 1
   :widths: 40 30 30

   * - figure
     - release 1.1
     - patched RTL
   * - instances
     - 55,540
     - 55,399
   * - logic cells (no buffers, ties or macros)
     - 51,272
     - 51,129
   * - flops
     - 7,780
     - 7,781
   * - area with the macros (Liberty)
     - 10,106.4 um2
     - 10,097.0 um2

One register is added, ``u_lane_feed.backlog_flush_reg``, and none is removed or renamed. The gate counts of the two
flat netlists say little about the change: ABC maps the flattened design as a whole, and a comparison of every gate's
fan-in structure found 37,172 gates of the new netlist that the old one lacks, and the fan-in cones of 5,035 registers
in every unit different in structure, while the logic that the patch touches is a few gates. Mapped alone with the
same libraries, ``txdsp_lane_rx`` went from 841 to 843 cells and ``txdsp_lane_feed`` from 3,100 to 3,098 with one
more flop. The change itself is one flop, four 4-bit comparisons, two 4-input ORs and one OR term in each of four
``marker_expired`` gates, about 20 cells. The ECO therefore copies only the cones of the registers whose next-state
function changed. A functional comparison of the lane registers of the two netlists (Yosys ``equiv_simple``) did not
finish in 30 minutes and was stopped, so that set is not yet known.

ECO route
---------

An ECO on a signed-off block must keep every wire that it does not change. The route stage of 57d6523 released every
signal and clock wire and routed the whole block again (E6: 118 minutes, 20 GB, and by a later comparison of every
net's wires 29,932 of 60,856 nets changed). 7f8c567 replaces it. A scratch session reads the block from DEF, turns
every routed net into a special net whose wire shapes are special wires, so that the router keeps them as fixed
shapes, and routes only the nets without wires. The new wires are then encoded into the source database step by
step and must read back as the scratch session wrote them. The scratch session must read DEF: from the .odb the router
stopped on the held nets' stored guides (DRT-0218).

.. list-table::
   :header-rows: 1
   :widths: 30 14 12 10 14 20

   * - route of E6's input (3 hold buffers, 6 open nets)
     - time
     - memory
     - markers
     - nets rerouted
     - other nets changed
   * - E6, whole block again (57d6523), 6 threads
     - 117.7 min
     - 20.2 GB
     - 0
     - 60,854
     - 29,926
   * - E8, 602390f's route keeping the wires in the router's view, 4 threads, first pass and one more
     - 94 min, then failed
     - 19.9 GB
     - 432, then 417
     - 6 and the rip-up near markers
     - not written
   * - E7, the new stage, 4 threads
     - 3.9 min
     - 3.4 GB
     - 0
     - 6
     - 0

E8 answered where the markers of E3 and E5 lay. All 417 are metal spacing, 261 on M2, 155 on M1 and one on M4, at
the pins of 222 clock cells (164 BUFx12, 33 BUFx8, 23 clock gates). Every one involves a clock trunk net that carries
the tree's non-default rule, against ``VDD`` or ``VSS`` in 374 cases. A router that works the whole die with the old
wires in view cannot meet the trunks' double spacing at those pins, and a second pass removes almost none. Why the
first full route ends clean on the same trunks was not found. The new stage never works those trunks, since they are
held as fixed shapes.

E7 left every other net's wires as they were, compared net by net in the database and in the DEF. Fill came back as
before except 18 fill cells removed and 11 added next to the three buffers. With OpenRCX parasitics, one corner per
session, worst hold at FF read +4.0 ps in ``func`` (E6 +4.5) and setup in ``func`` at SS +14.05 ps, and
``check-clocks``, ``check-gray``, ``check-vt`` and ``check-scan`` passed with F6's clock figures, which E6's reroute
had moved. E7 ran outside ``make``. E9 repeats it inside ``make signoff`` at 7f8c567 on a copy of F7's build whose
shift FF round database was replaced by E6's forced one:

.. code-block:: text

   eco route: 6 nets without wires: _001953_ _002005_ _003690_ net10010 net10011 net10012
   eco route: 60848 nets held as special wires, 0 patches grown
   eco route: 2.4 min in the scratch session, 0 markers, 0 nets without wires
   check-clocks: PASS
   PASS check-scan: 12 chains, 7616 flops, every pattern intact (316 s)
   SIGNOFF PASS txdsp: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults

At eight threads the route stage took 2.6 minutes, and the whole ``make signoff`` after it 42 minutes. Sign-off run
SO16 passed with ``record`` within tolerance of ``runs/signoff.csv``: setup +14.05 ps in ``func`` at SS, hold
+4.0 ps at FF in both modes, clock pin slew 28.7 ps, port skew 27.2 ps, IR drop 1.81%, 60,209 cells. Every own check
passed with F7's clock figures (``clk_core`` 52.0 ps of skew and 375.5 ps of insertion, ``clk_cfg`` offset -7.2 ps,
93.0% of the trunk on M5 to M7), since no clock wire moved.
