Design review
=============

Before any design work the plan was reviewed independently, from the requirements and the plan alone. Each part of the
review hunted one kind of fault (ordinary operation, limits, errors and mode changes, budgets), worked concrete cases
through the plan and reported only faults it could show. The fourteen faults reported were accepted, and the plan now
carries each fix. Six more (R1 to R6) were found by reading the plan while the unit interfaces were fixed, and three (S1
to S3) while deriving the specification. The changed plan was then reviewed again in the same way, which gave F1 to F8.

The budget review found no fault in the die size, the macro fits, the pin counts, the stage timing with macro reads,
the port budgets, the 17-cycle count or the Gray bus limits.

Severity is high for a case that gives wrong output, loses data or hangs in normal use, medium for one that needs a rare
sequence or costs a target, and low for a budget that holds with less margin than the plan claimed or a case that a
simple rule for software avoids. The covering runs are those of the testbench (``test=`` plusarg) and our own checks
(``make`` targets).


Findings
--------

.. list-table::
   :header-rows: 1
   :widths: 5 33 8 32 22

   * - ref
     - failing case
     - severity
     - fix
     - covered by
   * - O1
     - A run starts just before a marker gap, when only the reservoir's bits are stored. The next row comes 29 cycles
       later, so 70 to 170 bits are filled with zeros, and with exactly balanced rates they are never recovered.
     - high
     - The lane reservoir drains continuously from alignment on. Its size and start fill are derived from the marker
       swing, wander, skew and pointer staleness (see S1).
     - ``test=lanes``, 40 loads at odd gaps across the marker period with UNDERRUN checked at zero
   * - O2
     - Each 1024-symbol segment restarts the frame, so the last frame is cut to four cycles. The segment then takes
       6.4 bits more than the lanes supply, and zero fill follows.
     - medium
     - The frame runs freely and segment starts never restart it. A new table select applies from the first lookup
       after the first symbol.
     - ``test=workload`` and ``test=lanes`` with gaps that are not multiples of five, ``test=switch`` with short
       segments of odd lengths
   * - O3
     - A COMMIT switches the source from the lanes to the pattern while the reservoir still holds lane bits. The first
       24 symbols of the new segment then come from the lanes.
     - high
     - The lane reservoir is always current, the pattern feed restarts from word 0 (see R2), and the source switches
       with the bits of the marker's cycle.
     - ``test=switch``, source switched both ways against the model
   * - O4
     - The active set is copied at the segment's third register. The last three words of the old segment get the new
       pulse coefficients, and a stop opens the predistorter to AXI while old samples still read it.
     - medium
     - A marker travels with the first symbol and each unit loads its part as the marker passes. The engine counts as
       stopped only after ``merge_valid`` falls (see R3).
     - ``test=workload`` and ``test=lanes`` with coefficient and tap loads checked bit exact, ``test=axi`` with a
       predistorter read polled through a stop
   * - O5
     - 18 registers from ``merge_seg_start`` to ``merge_sample`` give 18 cycles at the ports, not 17.
     - medium
     - 17 registers. The latency is defined at the ports as cycle n to cycle n+17.
     - every run measures the latency of each load, ``FIGURE segment_latency_cycles`` from ``test=workload`` and
       ``test=lanes``
   * - L1
     - After a short core or lane reset the read side is running again within 2 ns, but the synchronously reset write
       pointer waits up to 13.7 ns for a lane edge. It then changes three Gray bits at once while the reader counts.
     - high
     - The write pointer and its synchronizer are cleared asynchronously, even with the lane clock stopped, and the read
       side resets synchronously (see R4).
     - ``test=lane_reset`` with a two-period pulse and a stopped lane clock, ``test=core_reset`` with a two-cycle pulse
   * - L2
     - Three words of skew plus phase, marker and reservoir wait put 6 to 7 words in the earliest lane. The write
       side's read pointer is stale, so it sees the buffer full and drops a word.
     - high
     - The reservoir takes every row on arrival, so the lane buffers hold only skew and synchronizer delay. The
       specification gives the budget with staleness (see S2).
     - ``test=lanes`` with three words of skew and four unrelated lane phases, LOSS checked at zero
   * - L3
     - A configuration reset stops ``clk_cfg``, and the synchronously reset AXI outputs keep ``s_axi_awready`` high.
       The master hands over a write that is never answered.
     - high
     - The divider is held only when both core and configuration reset are asserted. The reset synchronizer forces the
       AXI ready and valid outputs low at once.
     - ``test=cfg_reset`` with outputs checked low as the reset asserts, a write in mid-transfer and a read right after
       the reset
   * - L4
     - As O4, from the reset and stop side. A COMMIT of run = 0 and a predistorter write corrupt a valid sample of the
       old segment.
     - medium
     - Loading with the marker, COMMIT cleared after register 17, and the stopped rule of R3.
     - ``test=axi`` with a predistorter write after a stop on the lanes
   * - L5
     - Reset clears run and closes the pipeline clock gate, so the gated valid and marker flops never see their
       synchronous reset and stay unknown in a four-state simulation.
     - medium
     - Every clock gate in front of a synchronously reset register has the reset in its enable, resets last at least
       two clock edges, and the marker registers run on the ungated clock.
     - ``make check-xprop``, ``test=core_reset`` with a core reset in mid-traffic
   * - B1
     - An AXI read of the distribution table in the idle fifth cycle has its data valid for one core cycle. Five is
       odd, so ``clk_cfg`` catches it only in every other frame, and COMMIT clear and access-done pulses are lost in the
       same way.
     - high
     - Every event from ``clk_core`` into ``clk_cfg`` is a level held until the register file has answered it.
     - ``test=axi`` with table and pattern accesses started in every frame phase
   * - B2
     - With the divider flop, a generated-clock buffer, the test mux and a subtree of its own, ``clk_cfg`` leaves
       arrive about 210 ps after the ``clk_core`` leaves and about 510 ps after the port. That misses the 420 ps
       insertion and the 80 ps skew on the synchronous paths between the two clocks.
     - high
     - ``clk_cfg`` comes from a clock gate on the core tree (see A1). Its leaf mean is held within 40 ps of the
       ``clk_core`` leaf mean in both modes.
     - ``make check-clocks``, ``signoff clocks``, ``signoff slack``
   * - B3
     - As L2, from the occupancy budget.
     - medium
     - as L2
     - as L2
   * - B4
     - The eight predistorter macros draw 4.8 mW in a 14.6 x 48 um column (6.8 W/mm2). Fed from one point per bump
       at a 50 um pitch, the drop there is about 3.2%.
     - medium
     - Feed points at the strap points under a bump-sized pad, one VDD and one VSS bump per 50 x 50 um, and a bump pair
       over each predistorter group of four. The integration notes carry the bump plan.
     - ``signoff ir`` with those sources. The first routed block reads 4.7% on VDD and 3.4% on VSS in the
       predistorter column, so the fix is not yet enough (run SO1, open).
   * - R1
     - The shaper frame needed aligned lanes, so pattern mode and table loading hung without a link.
     - high
     - The frame starts when core reset ends and is never restarted. Alignment only controls the lane reservoir.
     - ``test=workload`` and ``test=saturate``, which run from the pattern with no lane activity
   * - R2
     - Arming a COMMIT while the pattern runs refilled the live reservoir from word 0 and corrupted the running
       segment. A segment start right after the COMMIT then found no bits.
     - high
     - A separate restart buffer prefetches words 0 and 1 and is switched in at the load marker. A COMMIT that selects
       the pattern is ready only when that buffer is full.
     - ``test=switch`` with a COMMIT armed while the pattern runs, ``test=workload`` with pattern restarts
   * - R3
     - AXI could take a predistorter macro while the first samples of a run read it, because stopped was derived from
       ``merge_valid``, which rises only at n+17.
     - high
     - Stopped ends when a COMMIT with run = 1 is armed, and the gates open then. The slave handles one transaction at
       a time, so every accepted access is complete by then.
     - ``test=axi``, predistorter refused from the run COMMIT on
   * - R4
     - A lane reset cleared ``clk_core`` state asynchronously while that state was in use, which is a reset-to-data
       race.
     - high
     - The lane reset is synchronized into ``clk_core`` and stops transfers. The read side resets synchronously, and
       the write side is cleared by the ``clk_core`` flop ``wr_clear[N]`` and released through a lane-clock
       synchronizer.
     - ``test=lane_reset`` with each lane reset alone, ``signoff crossings``
   * - R5
     - A configuration reset during a load left a segment with mixed settings.
     - medium
     - The shadow clear waits until the load marker has passed register 17. The AXI outputs still drop at once.
       Reworked by F2.
     - ``test=cfg_reset`` with a reset three cycles after a start that loads
   * - R6
     - The butterfly's 12-bit output had no scale or overflow rule.
     - medium
     - 10-bit sample scale with two fraction bits, rounded and saturated to 12 bits. The pulse output is rounded and
       saturated to 10 bits.
     - ``test=saturate``, checked bit exact against the model vectors
   * - S1
     - With about 512 bits the start fill can be two rows at most, because three would leave no room for the swing.
       With the lanes one word late the fill then falls to 320 - 177.8 - 151.1 = -8.9 bits and underruns, and with
       them one word early rows wait about 12 cycles for room.
     - high
     - 960 bits (six rows) and START_FILL = 640 (four rows), derived in the specification. The first fix, 800 bits
       and 480, counted one word of movement after the drain start where there can be two (W8, A4).
     - ``test=lanes``, and ``test=lane_skew`` for a common move from one word early to one word late after the drain
       starts. No run covers the end lanes wandering apart or a move from late to early.
   * - S2
     - The plan counts at most five words in the earliest lane and three words of staleness. With one word of
       independent wander per lane the earliest lane leads by five words and holds six, and that count reaches the
       8-word limit.
     - low
     - None needed at first. With the head register added later, each lane holds nine words and the write side sees
       six at a lead of five words, so words are dropped only from a lead of 6.59 words. The read-pointer synchronizer
       must keep two stages.
     - ``test=lanes`` for three words of skew. No run covers the wander case, which rests on the derivation.
   * - S3
     - PATTERN_LAST belongs to the shadow set, but the pattern feed takes it from the shadow register rather than from
       a copy loaded at the marker. A loop length written for the next segment can then reach the running pattern
       before its COMMIT.
     - low
     - The feed takes PATTERN_LAST with the restart at the load marker, so a new length applies from the segment that
       loads it.
     - ``test=switch`` writes PATTERN_LAST as 1 while a four-word loop runs, checks that the loop is unchanged, and
       checks that the next pattern COMMIT restarts with the new length.


Changes to the architecture
---------------------------

.. list-table::
   :header-rows: 1
   :widths: 5 30 43 22

   * - ref
     - change
     - reason
     - covered by
   * - A1
     - ``clk_cfg`` is ``clk_core`` through a clock gate on the core tree, enabled by the divide-by-two phase flop, in
       place of the flop output and a test mux.
     - Its edges coincide with those of ``clk_core``, so the divided clock balances like any gated branch and
       simulation has no race between the two clocks. In test mode the gate is forced open.
     - ``make check-clocks``, ``signoff clocks``
   * - A2
     - Lane reservoir of 800 bits with START_FILL = 480.
     - About 512 bits did not hold the 302-bit swing, one word of wander either way and the drain start offset (S1).
     - ``test=lanes``
   * - A4
     - Lane reservoir of six rows (960 bits) with START_FILL = 640, from release 1.2.
     - A drain can start with the lanes at one end of their wander and run until they reach the other, so the fill
       moves by two words after the drain starts (W8). The review of this change gave M1 to M4.
     - ``test=lane_skew`` wander cases
   * - A3
     - An armed COMMIT is ready only after the core has seen it armed for 24 cycles.
     - The pipeline gate opens when a COMMIT with run = 1 is armed. The 24 cycles refresh the filter histories before
       the segment's first symbol reaches them, so the model may assume a datapath that ran throughout.
     - ``test=workload`` and ``test=switch`` with a start right after the COMMIT that must load nothing, ``test=axi``
       with stop and start against the model
   * - A5
     - A marker waiting at a lane head expires after more than five pops of another lane, and a relock at the marker
       position pops every head, from release 1.3.
     - With expiry after four pops the lanes never aligned at a lead of five words, which the wander budget allows
       (M1). Markers kept at a relock at the marker position would then wait on top of the lanes' lead. The review
       of this change gave K1 to K12.
     - ``test=lane_skew`` at a lead of five words, ``test=lane_stop`` with a marker left out
   * - A6
     - The lanes confirm an alignment at the next marker before any row is stored. While confirming or aligned, a
       head equal to the marker at a row position is data, and a row-position lock error keeps only markers that
       carry the loss flag. While unaligned, a waiting marker also expires once the core sees six words behind it.
       From release 1.4.
     - A lane data word can equal the marker (K9), and the lanes relocked on it and could align on it. The
       confirmation rejects an alignment taken on such a word, and the six-word expiry keeps a lane from filling
       behind a marker that waits after a failed confirmation (C1). The review of this change gave C1 to C6.
     - ``test=lane_errors`` and ``test=lane_skew`` with marker-valued data words


Review of the changed plan
--------------------------

The changed plan carried the ``clk_cfg`` clock gate (A1), the 800-bit reservoir (A2), the 24-cycle COMMIT readiness
(A3), the lane reset handshake through ``wr_clear`` (R4) and the pattern restart buffer (R2). Its review found the
reservoir size and start fill, the default coefficients, the scaling of every stage, the ``clk_cfg`` gate (glitch-free,
high for 470 ps of its 1882 ps period) and the macro area sound, and reported the eight faults below. F3 was rejected,
and the others are fixed in the RTL.

.. list-table::
   :header-rows: 1
   :widths: 5 33 8 32 22

   * - ref
     - failing case
     - severity
     - fix or reason
     - covered by
   * - F1
     - Lanes 0 to 2 hold marker k at their heads while lane 3 is in reset, and lane 3 returns with marker k+1. All four
       heads are markers, so words 55 to 61 of lanes 0 to 2 are paired with words 73 to 79 of lane 3, and seven wrong
       rows (about 700 bits) drain before the loss flag of row 7 forces a relock. A 25-word reset always fails, a
       two-cycle reset in 4 of 40 lane phases. A marker left out by the PCS on one lane fails in the same way.
     - high
     - While any lane read side is in reset, every present head is popped, markers included. A marker that waits at a
       head is popped once another lane has popped more than four words since it reached the head. Both count in
       DISCARD.
     - ``test=lane_reset`` with each lane reset alone, a two-period pulse and a stopped lane clock with its reset
       pulsed, ``test=lane_errors`` with a lane clock stopped for 12 words without a reset and with the marker left
       out on lane 2 (RELOCK 1, LOSS on lane 2 only, output checked after the relock). See W1 and W2.
   * - F2
     - The core saw a configuration reset two or three cycles late through its synchronizer and could take a COMMIT at
       the edge at which the register file cleared the shadow set. The units then loaded the cleared set, run = 0
       reached register 17 and ``merge_valid`` fell.
     - high
     - The register file sets ``cfg_clear_pending`` at each ``clk_cfg`` edge of the reset, and the core reads it
       directly and takes no COMMIT while it is high. The core answers with ``cfg_clear_ack`` once no load is in
       flight, and only then are the shadow set and COMMIT cleared. The AXI outputs stay low until then.
     - ``test=cfg_reset`` with a reset three cycles after a start that loads and a start during the reset
   * - F3
     - With clock insertion counted, the merge outputs and ``cfg_phase`` miss their port budgets. At the merge ports,
       with 611.8 ps outside, 420 ps of insertion gives an arrival of 546 ps against 301 ps required.
     - high
     - Rejected. Port budgets count from the mean clock arrival at the port registers, so insertion does not count
       against them. The port registers must instead stay within 30 ps of that mean, which an early tap of the trunk
       would break, so ``cfg_phase_q`` is clocked with the other core leaves.
     - ``signoff slack`` with the budgets from the mean arrival, and ``signoff clocks``, which holds the port
       registers within 30 ps of their clock's mean at every corner.
   * - F4
     - A stale ``commit_done`` wipes a new COMMIT. The level sampled at one ``clk_cfg`` edge clears COMMIT, is still
       high at the next edges, and clears a COMMIT armed again in the meantime.
     - medium
     - The register file clears COMMIT only on the rising edge of ``commit_done``.
     - ``test=axi`` holds a COMMIT write on the bus across the clear: refused before it, accepted at the first
       ``clk_cfg`` edge after it, still armed 40 cycles later and loaded by the next start. With the RTL's done timing
       a plain level clear also passes this run, so the run shows the rule holds but cannot tell the two apart.
   * - F5
     - A macro access waiting for the core when a core reset starts hangs for the whole reset, because the frame is held
       and no phase-4 slot comes, and then completes with OKAY, or it is performed twice.
     - medium
     - The register file ends such an access with SLVERR and read data 0. After the reset the units ignore the request
       until it has been low once. The interface document states that the access may or may not have been performed.
     - ``test=core_reset`` asserts a core reset one cycle after a table write and, later, a pattern read reach the
       core. Both end with SLVERR and read data 0 during the reset, and ID, coefficient and COMMIT accesses answer
       during it. Whether the write was performed is not checked.
   * - F6
     - The restart buffer keeps stale words after a write to pattern word 0 while a COMMIT is armed. With PATTERN_LAST =
       0 it prefetches word 1, which lies outside the loop, and no rule invalidates it.
     - medium
     - The second prefetched word is word 1 only when PATTERN_LAST is at least 1, and word 0 otherwise. The buffer is
       dropped when COMMIT falls, after a restart has used it, and on any pattern macro write while a pattern COMMIT is
       armed, and the prefetch then runs again.
     - ``test=switch`` with loops of one and two words, and word 0 rewritten while a pattern COMMIT is armed and ready.
       The restart shows the new word. A start between the write and the refill is not tested.
   * - F7
     - The reset release rule was one cycle off, for the frame phase and for a segment start in the first cycle out of
       reset.
     - low
     - Cycle R is the first cycle with the synchronized core reset high. The frame phase is 0 in cycle R, and a start in
       cycle R is accepted.
     - ``test=core_reset`` starts a single segment in cycle R after a core reset and checks that it is taken and that
       cycle R is frame phase 0.
   * - F8
     - In scan mode the asynchronous clear of a lane write side follows scan data, because ``wr_clear`` is a scan flop.
     - low
     - In ``scan_mode`` the write-side clear comes from ``lane_rst_n_N`` directly.
     - ``test=lane_reset`` pulses each lane reset in ``scan_mode`` with the buffers empty and checks that no word is
       counted and that the lanes relock after test mode. It cannot tell the clear from its port from the ``wr_clear``
       path, because ``clk_core`` runs and ``scan_en`` is 0.


Weaknesses found later
----------------------

.. list-table::
   :header-rows: 1
   :widths: 5 37 35 23

   * - ref
     - weakness
     - outcome
     - covered by
   * - W1
     - A lane whose clock stays stopped through its reset and restarts 16 to 20 or 34 to 38 words after the reset ends
       can lock one marker period away from the others. About 730 bits drain, about 100 of them wrong, before the loss
       flag forces a relock.
     - Fixed in the RTL after freeze. The write side of a stopped lane stays in reset until two edges of its own clock,
       long after its read side is released and the reset drain has ended. The other lanes then waited at their next
       marker, nobody popped, and the marker expiry, which counts pops of other lanes, never ran. When the restarted
       lane's first word came four words or less before its own marker, all four heads were markers and the lanes
       locked a period apart. The reset drain now lasts until the reset lane's first word after the reset reaches its
       head. A lane-level simulation outside the testbench failed 517 of 2,952 restarts before the fix (each lane, 18
       stop positions, restarts 0 to 40 words after the reset) and none after it, and the same fault after a core
       reset and with ``lane_valid_N`` held low instead of a stopped clock is fixed with it.
     - ``test=lane_restart``, restarts 0 to 40 words after the reset with the marker period coded into the lane data.
       It failed at offsets 14 to 18 and 32 to 36 before the fix.
   * - W2
     - The plan claimed alignment tolerates about five words of skew (5.05 words in a lane-level simulation).
     - With expiry after four pops the testbench aligned at the first marker only up to 4.94 words. Since A5 a marker
       expires after five pops, and the testbench aligns at the first marker up to 5.93 to 5.98 words (M1).
     - ``test=lane_skew`` at 4.5 and 5.0 words, after power-on, a lane reset and a relock. The boundary probes were
       run by hand with ``+skew_words``.
   * - W3
     - In test mode ``scan_en`` and each lane reset carried one input budget for every clock they reach, and the timer
       paired a lane clock's budget with ``clk_core`` registers. That gave 475 hold misses down to -225 ps in the first
       sign-off run. Exceptions through the port do not help, because the timer does not honour ``-through`` on an
       input port.
     - Each test input now has the one clock the tester launches it with, and the flow repairs test-mode hold with the
       ``shift`` constraints loaded, one corner per session, after the tree and again at global route, timing the
       clock gates without their test-enable condition as sign-off does. In SO5 two endpoints missed by up to 6.6 ps
       at FF and removal on ``core_rst_n`` by 29.1 ps at SS; in SO8 (F4) test-mode hold and removal pass at every
       corner (removal +9.2 ps at worst, FF), and in SO11 (F5) and SO12 (F6) too (removal +8.4 ps at worst, FF).
     - ``signoff slack`` in ``shift`` (runs SO5, SO7, SO8, SO11, SO12).
   * - W4
     - The predistorter column read 4.3 to 4.7% of static drop on VDD, against 2.4 to 3.0% beside it, although a bump
       pair sits over each group (B4).
     - Fixed. Most of the drop was in the M8 and M9 straps, which now stand at a 5.4 um pitch (the specification's
       power grid section). SO5 reads 1.96% on VDD and 1.88% on VSS.
     - ``signoff ir`` (run SO5).
   * - W5
     - With the W1 fix the other lanes keep discarding while a reset lane stays stopped, so DISCARD grows with the
       stop, up to 218 words in the lane-level simulation and 198 in ``test=lane_restart``.
     - Accepted. DISCARD counts words not used, and the specification bounds it for no stop length.
     - ``test=lane_restart`` prints the counts.
   * - W6
     - A lane clock that stops without a reset for about 14 to 17 or 19 to 22 words (plus multiples of 18) can give one
       to eight wrong rows after the first relock, because the markers kept at the lock error are matched against the
       restarted lane's next marker. The lane-level simulation showed it in 432 of 2,952 cases, before and after the
       W1 fix.
     - Fixed in release 1.2. A marker aged only by pops of other lanes after it reached its head, and while one lane
       is stopped no lane pops, so the waiting lanes' markers looked fresh. Every marker now expires from the cycle
       after a lane buffer is seen full until no lane has a head word (``backlog_flush``, one flop). The lane-level
       simulation gave 432 of 2,952 failing cases on release 1.1's RTL and none with the fix.
     - ``test=lane_stop``, which fails on release 1.1's RTL in 106 of 256 cases and passes since
       (``runs/r12_eco1.rst``, ``runs/r13_release12.rst``).
   * - W7
     - A reset of one lane while another lane's clock is stopped without its own reset fails in 103 of 738 cases of the
       lane-level simulation, unchanged by the W1 fix.
     - Fixed in release 1.2 by the W6 fix. The cause is the same, since the drain after the reset ends at the reset
       lane's first word while the stopped lane was never reset. In the lane-level simulation 95 of 738 cases failed
       on release 1.1's RTL (the setting of the earlier 103 was not recorded) and none with the fix.
     - ``test=lane_stop`` (``runs/r12_eco1.rst``, ``runs/r13_release12.rst``)

   * - W8
     - Lane clocks locked to ``clk_core``, the lanes one word early when the drain starts, then all four drifting at
       100 ppm to one word late. Just before row 0 of a marker period the reservoir held 8 bits where the cycle
       needed 12, UNDERRUN counted 1 and a symbol made from zero bits left the merge port with ``merge_valid`` high.
     - Fixed in release 1.2. The reservoir counted one word of movement after the drain start, but a drain can start
       at one end of the wander and run to the other. It now starts at four rows and holds six (A4).
     - ``test=lane_skew``, four wander cases. On release 1.1's reservoir three of them count UNDERRUN 1 and give
       1,918 wrong rows, and all four pass since (``runs/r13_release12.rst``).


Review of the ECO 1 fix
-----------------------

The fix plan for W6 and W7 was reviewed independently before the RTL was written, from the requirements, the
specification's lane sections and the plan alone. The review worked cases through the candidate RTL in a lane-level
simulation of its own (179,367 cases) and in the testbench, and found no case with a wrong row at the merge port, a
hang or a flush that never ends. It reported five faults in the plan's claims, its proposed document text and its
planned bench run.

.. list-table::
   :header-rows: 1
   :widths: 5 33 8 32 22

   * - ref
     - failing case
     - severity
     - fix
     - covered by
   * - L1
     - The plan claimed that no budgeted case fills a lane buffer. A marker left out on lane 3, which trails lane 0 by
       2.94 words, fills lane 0's buffer and sets the flush. Rows are unchanged, but DISCARD reads 69 instead of 64 and
       LOSS 1 0 0 1 instead of 1 1 1 1.
     - medium
     - The rule's reason names any wait of about eight words without pops, not a stopped lane. The specification
       states that DISCARD and LOSS after a missed marker or a short ``lane_valid`` gap may differ from release 1.1.
     - ``test=lane_stop``, a marker left out on lane 3, output against the model, counters checked above zero
   * - L2
     - The plan's RELOCK count for a stop is wrong when the stop begins while the lanes are unaligned. With lane 0
       reset 3 or 6 words before lane 2 stops, RELOCK reads 0 in 4,200 of 4,320 cases.
     - medium
     - The count is given only for a stop that begins while the lanes are aligned and that no lane reset
       interrupts. Otherwise the stop counts no RELOCK.
     - ``test=lane_stop`` checks RELOCK exactly in every case
   * - L3
     - The proposed DISCARD wording had no end condition. In the traced W6 case the flush ends at cycle 1799 while the
       lanes stay unaligned until 1889.
     - low
     - "from the cycle after a lane buffer is seen full until a cycle in which no lane has a head word", worded once
       for both documents.
     - document text, with release 1.2
   * - L4
     - The planned bench run can miss a lock one period off, because lane bits are compared only from a drain start
       that a segment start has shown. With a single segment start, lanes 1, 2 and 3 stopped at position 13 for 37,
       37 and 17 words pass on the released RTL.
     - low
     - After a stop the run starts a segment at least every 40 cycles until the lanes drain again, and compares every
       drain.
     - ``test=lane_stop``, where those three cases fail on the released RTL
   * - L5
     - The plan said that only a stall shorter than two word times drops words unseen. Lane 0 stopped at position 1
       for 9 words gives LOSS 0 1 1 0 while the flush never rises.
     - low
     - The margin rests on the sweeps, in which no such case gave a wrong row (0 of 20,000 at spreads of 4.0 to 4.93
       words).
     - lane-level simulation only


Review of the reservoir change
------------------------------

The reservoir change (A4) was reviewed before layout from the requirements and the changed lane sections of the
specification alone. The review worked the cases through a cycle model of its own: a drain starting with the latest
lane at either end of its wander and a common or independent move to the other end at 100 to 2,000 ppm, a sine wander
of one word either way over 600 lane cycles (210 runs), each frame-phase wait, and alignment at leads of 4.9 to 5.0
words. It found no underrun, lost word or wrong row with START_FILL = 640 and six slots, and reported four faults.

.. list-table::
   :header-rows: 1
   :widths: 5 33 8 32 22

   * - ref
     - failing case
     - severity
     - fix
     - covered by
   * - M1
     - Mean lane phases 0, 1, 2 and 3 words apart with the earliest lane one word early and the latest one word late,
       a lead of 5.0 words within the budget. The lanes never align while the wander stays there, and at 4.95 words
       the first marker is missed at some lane phases.
     - high
     - Fixed in release 1.3 (A5). A marker now expires after more than five pops of another lane.
     - ``test=lane_skew`` at a lead of exactly five words, which fails with expiry after four pops (STATUS not aligned
       after power-on).
   * - M2
     - The lanes start one word late, the drain waits four cycles for frame phase 0, and the lanes then move one word
       early. The plan's 1,099.4-bit peak and 13.4-cycle row wait were reached as 1,108 bits and 15 cycles, because
       rows arrive on whole cycles through the synchronizer.
     - medium
     - The specification adds two cycles of row timing: a peak of 1,120 bits, a row wait of up to 15.4 cycles from a
       move of 0.94 words, and lead plus wait under 4.06 words, which still holds five words in the earliest lane.
     - derivation only. No run moves the lanes from late to early.
   * - M3
     - The common move from early to late, starting at frame phase 0, reached 140 bits after a cycle's read against
       the plan's 151.1.
     - low
     - The specification gives both figures. The margin over 12 bits is unchanged in substance.
     - ``test=lane_skew`` wander cases
   * - M4
     - The rates are equal only if the lane clock is exactly 73.125 MHz and locked to the reference of ``clk_core``. At
       a literal 73.12 MHz they differ by 68 ppm and the margin is gone in about 15,000 words.
     - low
     - The specification states that the lane clocks and ``clk_core`` come from one board reference and the rates are
       exactly equal.
     - document text


Review of the marker expiry change
----------------------------------

The marker expiry change (A5) was reviewed twice from the requirements and the changed lane sections alone, each time
through a cycle model of the lane buffers, head registers and alignment rules of the reviewer's own. The first review
took expiry after five pops with the marker heads kept at every relock, and gave K1 to K5. Its K1 made the relock at
the marker position pop every head, and the second review took the change with that rule and gave K6 to K12. The
second review aligned every lead from 0 to 5.90 words at power-on and missed the first marker from 5.95 words, and it
ran 1,500 staggered power-ups, 7,520 lane resets, 216 single lost words, 300 corrupted first markers and six runs of
300,000 to 400,000 cycles of skew and wander without a lost word, wrong row or underrun. The severities are those
that the reviews gave.

.. list-table::
   :header-rows: 1
   :widths: 5 33 8 32 22

   * - ref
     - failing case
     - severity
     - fix
     - covered by
   * - K1
     - Aligned lanes three words apart, and the PCS leaves out the latest lane's marker. The relock at the marker
       position kept the other markers, which then waited for the expiry on top of the lead, so the earliest lane
       filled and dropped words, and LOSS counted in a lane whose PCS lost nothing. With expiry after five pops this
       began at a lead of 0.75 words, against 2.0 words with four.
     - medium
     - Fixed (A5). A relock at the marker position pops every head, markers included.
     - ``test=lane_stop`` with a marker left out at a lead of 3.6 words and ``test=lane_errors`` with one left out
       on lane 2, which check LOSS only in that lane and DISCARD exactly, and fail with the markers kept (LOSS in
       lanes 0 and 1).
   * - K2
     - The plan said the lanes align for any lead under six words. The synchronizers take about 0.05 words off, and
       beyond the limit the lanes never align.
     - low
     - The specification gives the testbench's figures and says that the lanes never align beyond them.
     - ``test=lane_skew``, probes by hand with ``+skew_words``
   * - K3
     - The reset drain pops the markers that reach the other heads before the reset lane's first word, so after a
       lane reset the lanes can align one marker period later than at the first marker after the reset.
     - low
     - The specification says the lanes align at the first marker that all four present once the reset drain has
       ended.
     - document text
   * - K4
     - A lane clock that stops while the lanes are aligned, without its lane reset, gives rows that join words of
       different stream positions until a marker relocks the lanes (1 to 9 rows in the model). Since A6 the relock
       comes at the marker position, after up to 17 rows (C3).
     - medium
     - Open. The integration notes tell integrators to cover every stop with the lane's reset. A watchdog on each
       lane's write pointer while aligned would catch the stop.
     - ``test=lane_stop`` stops lane clocks while the lanes are aligned and checks the rows after the relock.
   * - K5
     - Each backlog flush drops one or two words in every lane that filled, because the write side sees the freed
       entries two lane cycles late, so LOSS counts in running lanes while another lane's clock is stopped.
     - low
     - The specification states it.
     - document text
   * - K6
     - Unaligned lanes, and the lane that a waiting marker depends on leaves out its own marker. That lane's sixth pop
       comes up to seven word times after the waiting marker reached its head, and the waiting lane drops a word
       (90 of 400 random cases in the model at leads up to five words). LOSS counts in a lane whose PCS lost nothing.
     - medium
     - Fixed in release 1.4 (A6). A waiting marker expires once the core sees six words behind it, and the lane
       never fills.
     - The models of both reviews of A6 (C1). No bench run.
   * - K7
     - A relock at a row position late in a marker period brings a marker out of a backlog with words behind it,
       and while it waits for the expiry the lane drops words (LOSS 1 in a lane whose PCS lost nothing).
     - low
     - Fixed in release 1.4 (A6), as K6.
     - The models of both reviews of A6. No bench run.
   * - K8
     - Aligned lanes five words apart, and the latest lane loses two words in a row. The rows stall for two word
       times, the earliest lane overflows from a lead of about 4.7 words, and the lanes relock a second time and lose
       another marker period (20 of 72 cases at one set of leads).
     - medium
     - Open. The specification states it. A watchdog on each lane's write pointer while aligned, as for K4, would
       relock at the stall.
     - No run.
   * - K9
     - A data word equal to the marker (``40'hC3_5A_96_0F_E1``) at a row position relocks aligned lanes. With uniform
       lane data that is about once an hour for each engine. Because marker heads are kept at a row position, the
       lanes can then align on the false marker, and up to four wrong rows reached the drain in the model before the
       next relock.
     - high
     - Fixed in release 1.4 (A6). While confirming or aligned such a word is data, and an alignment taken on it
       while unaligned fails its confirmation at the next marker position.
     - ``test=lane_errors`` and ``test=lane_skew`` with marker-valued data words, which fail on release 1.3's RTL
   * - K10
     - The plan did not say whether a marker that carries the loss flag completes alignment.
     - low
     - The specification says that it counts in LOSS and aligns like any other marker.
     - document text
   * - K11
     - The plan did not say whether the backlog flush acts while the lanes are aligned.
     - low
     - The specification limits it to the unaligned state, as the RTL does.
     - document text
   * - K12
     - The plan did not say in which cycle a relock is seen, and so which heads a relock at the marker position pops.
     - low
     - The specification says it is seen in a cycle in which all four lanes have a head word.
     - document text


Review of the alignment confirmation
------------------------------------

The change for K9 (A6) was reviewed twice from the requirements and the changed lane sections alone, each time through
a cycle model of the reviewer's own. The first review took the confirmation and the data rule at a row position
without the six-word expiry, and gave C1 to C6. Its C1 added the six-word expiry, and the second review took the plan
with it and gave C7 to C13. The second review ran about 15,000 cases: 1,536 with a marker-valued word 1 to 12 words
before the first common marker at leads of 0 to 5 words, 2,268 with one at a row position while confirming or
aligned, 4,644 faults while aligned and 24 runs of 60,000 cycles of skew and wander. It found no wrong row, lost word
or relock from a marker-valued word, and alignment at most two marker periods late. The severities are those that the
reviews gave.

.. list-table::
   :header-rows: 1
   :widths: 5 33 8 32 22

   * - ref
     - failing case
     - severity
     - fix
     - covered by
   * - C1
     - A marker-valued word two words before the common marker in the earliest lane. The lanes confirm on it, the
       confirmation fails at the marker position and pops every head, and that lane's real marker then waits with
       words behind it until the lane fills and drops two words (LOSS 1 where the PCS lost nothing, 94 of 2,304
       cases).
     - medium
     - Fixed (A6). A waiting marker expires once the core sees six words behind it, so no lane fills behind one.
     - ``test=lane_skew`` cases 6 and 7 of the marker-valued words before the first marker, which fail without the
       six-word expiry with ``LOSS_3 1`` and ``LOSS_0 1``
   * - C2
     - Aligned lanes with no skew, and one lane loses its last data word and its marker. The relock at row 16 leaves
       the other lanes' markers coming out of a backlog, and each of those lanes dropped a word (LOSS 1 1 1 1).
     - medium
     - Fixed in most cases by the six-word expiry (40 of 48 cases to 2 of 48 in the model). What remains is the
       overflow of K8.
     - The reviews' models. No bench run.
   * - C3
     - A lane clock that stops for three word times while aligned, without its reset, gives 17 rows of mixed stream
       positions before the relock at the marker position, with no loss flag. The plan did not say so.
     - low
     - The ports and registers document (Lanes) states it. The fault itself is K4.
     - ``test=lane_stop`` checks the rows after the relock
   * - C4
     - The plan did not say what a marker left out by the PCS is. Left out without a gap, it moves that lane one
       word earlier for good, and at a lead of about five words in the earliest lane the lanes never realign.
     - low
     - The ports and registers document (Lanes) states both.
     - No run. ``test=lane_stop`` and ``test=lane_errors`` leave markers out with ``lane_valid_N`` low, which flags
       a loss.
   * - C5
     - DISCARD was ambiguous for the confirming rows and a failed confirmation.
     - low
     - The ports and registers document counts the confirming rows as four words a row and every head at a failed
       confirmation.
     - ``test=lane_skew`` and ``test=lane_errors`` check DISCARD exactly
   * - C6
     - What a loss flag on a confirming marker does followed only from scattered rules.
     - low
     - The specification says that such a marker starts a confirmation and is a lock error at the marker position.
     - document text
   * - C7
     - Aligned lanes at a lead of five words, and the latest lane loses two words in a row. The earliest lane
       overflows while the rows are held back, and LOSS counts in it too (41 of 864 cases). A lane reset asserted
       two words into a clock stop also let a word drop.
     - medium
     - Open as K8. The review proposes a watchdog on each lane's write pointer while confirming or aligned, which
       removed every such count in its model. The ports and registers document now asks for the lane reset before
       the clock stops.
     - No run.
   * - C8
     - A lane clock stopped for about one word time while aligned drains up to 11 rows of mixed stream positions
       before the relock at the marker position (every one of 648 stop cases). Before A6 a marker at a row position
       relocked the lanes earlier.
     - medium
     - Open as K4, with the same watchdog proposed. The integration notes' statement (up to one marker period of
       mixed rows) still holds.
     - No run checks the mixed rows. ``test=lane_stop`` checks the rows after the relock.
   * - C9
     - A marker left out by the PCS in the earliest lane at a lead of 4.95 to 5.0 words leaves the lanes unaligned.
     - medium
     - Accepted and stated in the ports and registers document (Lanes). Eight buffer entries cap the expiry at six
       words, and the lead then exceeds what alignment allows.
     - No run.
   * - C10
     - The plan's first-marker limit (5.93 to 5.98 words) predated the six-word expiry. The model started at the
       first marker up to 5.86 words at every phase and never from 5.94.
     - low
     - The specification gives the testbench's figures on the RTL, 5.93 to 5.94 words over five lane phases, with
       later alignment up to 5.96 words and none at 6.0.
     - ``test=lane_skew`` at five words; the limits by hand with a scratch copy of the five-word case
   * - C11
     - The backlog flush acted in none of the model's runs, and the plan's text on it no longer held.
     - low
     - The flush is kept, since the RTL sets it in any state and a buffer still fills while aligned behind a lane
       that sends nothing. The specification now says so and drops the sentences that no longer hold.
     - ``test=lane_stop``
   * - C12
     - The DISCARD text and the Lanes section left out the six-word expiry.
     - low
     - Both name it.
     - document text
   * - C13
     - The plan did not say whether the reset drain pops the reset lane's first word, or in which cycle a marker
       expires after the sixth pop.
     - low
     - The specification says that the drain does not pop that word and that the marker expires in the cycle after
       the sixth pop.
     - document text
