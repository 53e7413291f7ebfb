TXDSP ports and registers
=========================

The engine ``txdsp`` has four lane inputs on their own recovered clocks, a merge interface on ``clk_core``, an AXI4-Lite
slave on the divided clock ``clk_cfg``, and the test ports. This document gives what is seen at these ports and in the
register map, and the outcome wherever two requests can meet. The frame, schedule, segment, load and numeric rules are
those of the TXDSP specification (sections Bit sources and shaper, Segments and loading, and Numbers).


Ports
-----

.. list-table::
   :header-rows: 1
   :widths: 30 7 7 14 42

   * - port
     - dir
     - width
     - clock
     - function
   * - ``clk_core``
     - in
     - 1
     -
     - core clock, 1.0625 GHz (0.941176 ns)
   * - ``core_rst_n``
     - in
     - 1
     - async
     - core reset, active low
   * - ``cfg_rst_n``
     - in
     - 1
     - async
     - configuration reset, active low
   * - ``lane_rclk_0`` .. ``lane_rclk_3``
     - in
     - 1
     -
     - recovered lane clocks, 73.125 MHz (13.676 ns)
   * - ``lane_rst_n_0`` .. ``lane_rst_n_3``
     - in
     - 1
     - async
     - lane reset, active low
   * - ``lane_valid_0`` .. ``lane_valid_3``
     - in
     - 1
     - ``lane_rclk_N``
     - lane word valid
   * - ``lane_data_0`` .. ``lane_data_3``
     - in
     - 40
     - ``lane_rclk_N``
     - lane word, bit 0 first in the stream
   * - ``merge_seg_start``
     - in
     - 1
     - ``clk_core``
     - segment start, one per cycle in which it is high
   * - ``merge_valid``
     - out
     - 1
     - ``clk_core``
     - sample word valid
   * - ``merge_sample``
     - out
     - 64
     - ``clk_core``
     - eight 8-bit samples, zero whenever ``merge_valid`` is low
   * - ``cfg_phase``
     - out
     - 1
     - ``clk_core``
     - high in the ``clk_core`` cycle that ends on a ``clk_cfg`` rising edge
   * - ``s_axi_awvalid``, ``s_axi_awready``, ``s_axi_awaddr``
     - in, out, in
     - 1, 1, 16
     - ``clk_cfg``
     - write address
   * - ``s_axi_wvalid``, ``s_axi_wready``, ``s_axi_wdata``, ``s_axi_wstrb``
     - in, out, in, in
     - 1, 1, 32, 4
     - ``clk_cfg``
     - write data
   * - ``s_axi_bvalid``, ``s_axi_bready``, ``s_axi_bresp``
     - out, in, out
     - 1, 1, 2
     - ``clk_cfg``
     - write response
   * - ``s_axi_arvalid``, ``s_axi_arready``, ``s_axi_araddr``
     - in, out, in
     - 1, 1, 16
     - ``clk_cfg``
     - read address
   * - ``s_axi_rvalid``, ``s_axi_rready``, ``s_axi_rdata``, ``s_axi_rresp``
     - out, in, out, out
     - 1, 1, 32, 2
     - ``clk_cfg``
     - read data
   * - ``scan_en``
     - in
     - 1
     -
     - scan shift enable, test enable of every clock gate but the ``clk_cfg`` gate
   * - ``scan_mode``
     - in
     - 1
     -
     - test mode, resets straight from their ports, ``clk_cfg`` gate forced open
   * - ``scan_in``
     - in
     - 12
     -
     - chain inputs, unread in RTL
   * - ``scan_out``
     - out
     - 12
     -
     - chain outputs, tied low in RTL and driven by the chains after stitching

There are no AxPROT ports. ``BFLY_TAPS`` is a parameter of ``txdsp`` (default 3, legal 2 and 3).


Clocks and phase
----------------

``clk_cfg`` is internal. It rises on every second ``clk_core`` rising edge, at the end of each cycle in which
``cfg_phase`` is high, so the AXI signals are sampled on those ``clk_core`` edges. The testbench drives new AXI inputs
just after such an edge and samples the outputs on the next one. ``cfg_phase`` toggles every cycle. It is held low (no
``clk_cfg`` edges) only while both ``core_rst_n`` and ``cfg_rst_n`` are asserted, from the first ``clk_core`` edge after
the second of them falls. The divider restarts through a two-flop synchronizer of its own. Counting the first
``clk_core`` edge after the first of the two ports rises as e0, ``cfg_phase`` rises at e2 and the first ``clk_cfg`` edge
is e3. With ``scan_mode`` high ``clk_cfg`` rises on every ``clk_core`` edge, and ``cfg_phase`` still toggles.


Resets at the ports
-------------------

The core and configuration resets assert at once and release through a two-flop synchronizer in their own clock.
Counting the first edge of that clock after the port rises as e0, the synchronized reset is released at edge e1. For
the core this makes cycle R, the first cycle out of reset, the cycle that starts at edge e1. The frame phase is 0 in
cycle R, and a ``merge_seg_start`` in cycle R starts a segment. The testbench does not rely on an exact edge count, and
reads the frame phase from SEG_STATUS after a segment start. Most core registers reset synchronously, so the core
outputs change at the first ``clk_core`` edge after ``core_rst_n`` falls.

A lane reset does not assert at once. ``lane_rst_n_N`` is sampled by a two-flop synchronizer on ``clk_core``, and the
core sees each change of the port at the second ``clk_core`` edge after it. In the cycle in which the core sees the
assertion, all lanes lose alignment and the reservoir is flushed. At the end of that cycle the core resets lane N's
read side and asserts its write-side clear, which clears the write side asynchronously, two to three ``clk_core``
cycles after the port fell. A word that arrives before the clear is stored and then discarded by it. On release the
clear falls one ``clk_core`` cycle after the core sees the port high, and the write side leaves reset at the second
``lane_rclk_N`` edge after that and stores its first word at the third. A lane reset must last at least two ``lane_rclk_N`` edges, which is far longer than
the sampling needs. With ``scan_mode`` high the write side is cleared straight from the port instead.

.. list-table::
   :header-rows: 1
   :widths: 18 82

   * - reset
     - seen at the ports
   * - core
     - ``merge_valid`` and ``merge_sample`` go low at the first ``clk_core`` edge. ``merge_seg_start`` is ignored. The
       lane write sides are cleared at once and store no word. AXI accesses to 0x0010 to 0x003C and to the three macro
       regions answer SLVERR. Other registers answer normally and ``clk_cfg`` keeps running.
   * - configuration
     - ``s_axi_awready``, ``s_axi_wready``, ``s_axi_bvalid``, ``s_axi_arready`` and ``s_axi_rvalid`` go low at once.
       They stay low until the reset has ended and the core has acknowledged the clear of the shadow set and COMMIT.
       Transfers in flight are abandoned without a response. The datapath and ``merge_*`` are not disturbed.
   * - lane N
     - Once the write-side clear has asserted, lane N's words are not stored. All lanes lose alignment, lane bits are
       zero until the lanes are aligned again and the reservoir has refilled, and the words of the other lanes popped
       meanwhile are counted in DISCARD. The words held in lane N are cleared without being counted.


Lanes
-----

A lane word is stored on a rising edge of ``lane_rclk_N`` when ``lane_valid_N`` is high, the write side is out of reset
and the buffer is not full. Each lane holds nine words, eight in the lane clock and one in a head register on
``clk_core``, and its write side sees the buffer full when eight words are waiting to move into the head register. A
word that finds its head free is there from the third or fourth ``clk_core`` edge after the lane edge that stores it.
Once the link is up ``lane_valid_N`` is high in every lane cycle. Each lane sends the alignment marker
``40'hC3_5A_96_0F_E1`` as every 18th word and 17 data words between markers. Up to three words of skew between lanes, at
unrelated lane phases, are absorbed with no lost or repeated word. Data words may take any value, the marker's included.
After a reset or a relock the lanes start confirming at the first marker that all four present while the earliest lane
leads the latest by up to 5.9 words, which covers the skew and one word of phase wander either way in each lane, because
a marker that waits at a lane head is dropped only once another lane has popped more than five words past it or six
words wait behind it. The lanes are aligned when all four show the next marker 18 words later. While aligned, a data
word equal to the marker is carried in its row like any other.

The data stream is the sequence of rows after the alignment markers, one word from each lane, where row bit 40L + i is
bit i of lane L. Stream index 0 is bit 0 of the first row after the markers at which the lanes were aligned. Markers are
not part of the stream. Draining starts at the first frame-phase-0 cycle at which the reservoir holds 640 bits. From
then on every cycle takes the oldest 12 bits (frame phases 0 to 3) or 4 bits (phase 4) of the stream, bit 0 of them
being the oldest, whether the lanes are the selected source or not. When fewer bits are stored than the cycle needs, the
cycle gets zero bits, removes none and counts an underrun. Before draining starts the lane bits are zero and nothing is
counted.

A word that finds the buffer full is dropped. A lane cycle with ``lane_valid_N`` low after the first valid word since
the write side left reset is also a loss. The next stored word carries a loss flag, which counts once in LOSS_N when the
word is popped, aligned or not. It returns confirming or aligned lanes to the unaligned state, which counts a relock
if they were aligned.

A marker that the PCS leaves out without a gap moves that lane's later words one word earlier for good, which takes one
word of the lead budget. The lanes relock at the marker position and align again at a later marker, as long as the
earliest lane then leads by less than six words, so a marker left out in the earliest lane at a lead of five words can
leave the lanes unaligned until wander brings the lead back under that. A lane clock that stops without its lane reset
loses the words of the stop without a loss flag. Until the next marker position relocks the lanes, up to 17 rows then
join words of different stream positions, and RELOCK is the only count of it, unless the stop was long enough for the
other lanes to drop words. A lane reset asserted before the clock stops avoids this.


Merge interface
---------------

A segment starts in every cycle n in which ``merge_seg_start`` is high and the core is out of reset. The first sample of
the segment, the first output word that depends on its first symbol, is on ``merge_sample`` in cycle n+17, for every
segment. ``merge_valid`` rises with the first sample of a segment that loads run = 1 and falls at the first sample
position of a segment that loads run = 0. While it is low ``merge_sample`` is zero.

.. list-table::
   :header-rows: 1
   :widths: 25 25 25 25

   * - bits
     - sample
     - bits
     - sample
   * - 7:0
     - XI, earlier
     - 39:32
     - YI, earlier
   * - 15:8
     - XI, later
     - 47:40
     - YI, later
   * - 23:16
     - XQ, earlier
     - 55:48
     - YQ, earlier
   * - 31:24
     - XQ, later
     - 63:56
     - YQ, later

Each sample is two's complement, ``merge_sample[8*(2d+p)+7 : 8*(2d+p)]`` for dimension d and phase p.


AXI4-Lite
---------

- The slave handles one transaction at a time and takes no new address until the response handshake of the last one.
- AW and W are accepted together, with ``s_axi_awready`` and ``s_axi_wready`` high in the same cycle. A write is
  pending when both ``s_axi_awvalid`` and ``s_axi_wvalid`` are high.
- When the slave is idle and a write and a read are pending in the same ``clk_cfg`` cycle, the write goes first.
- Ready is high for exactly one ``clk_cfg`` cycle, the cycle after the idle slave has seen valid. A register access
  raises ``s_axi_bvalid`` or ``s_axi_rvalid`` one ``clk_cfg`` cycle after its address handshake. A macro access or a
  counter clear raises it once the core has answered, within the time that the table below gives. After the response
  handshake the slave is idle for one cycle, so back-to-back register accesses take four ``clk_cfg`` cycles each.
- ``s_axi_bvalid`` and ``s_axi_rvalid`` stay high until their ready.

.. list-table::
   :header-rows: 1
   :widths: 60 40

   * - access
     - ``clk_cfg`` cycles from the address handshake to ``s_axi_bvalid`` or ``s_axi_rvalid``
   * - register, pattern staging write (parts 0 to 2), refused transfer
     - 1
   * - counter clear, PREDIST write
     - 2
   * - PREDIST read
     - 3
   * - PATTERN read, PATTERN write of part 3
     - 3 or 4
   * - DIST_TABLE read or write
     - 3 to 5

A macro access or counter clear that meets a core reset ends with SLVERR sooner.
- OKAY is 2'b00 and SLVERR is 2'b10. A refused write changes nothing, and a refused read returns 0.
- Every register is 32 bits wide. Writes to unused bits are ignored and unused bits read as 0. PULSE_COEF is the one
  register that is sign-extended on read.

A transfer is refused with SLVERR when:

- it is a write with ``s_axi_wstrb`` other than 4'hF,
- the address has bits [1:0] other than 0, or lies outside the map below, or is a write to ID, STATUS, SEG_BITPOS or
  SEG_STATUS,
- it writes a shadow register (CONTROL, PATTERN_LAST, PULSE_COEF, BFLY_TAP) or writes 1 to COMMIT while COMMIT is armed,
- it writes CONTROL with table select 3,
- it addresses BFLY_TAP[f][k] with k not below ``BFLY_TAPS``,
- it addresses 0x0010 to 0x003C or a macro region while the core is in reset, including a write to a pattern staging
  register,
- it is a macro access or a counter clear still waiting for the core when a core reset starts (read data 0),
- it addresses PREDIST while the engine is not stopped.

Addresses outside the map include 0x001C, 0x002C, 0x00C0 to 0x03FC, the BFLY_TAP slots from k = ``BFLY_TAPS`` on,
and everything from 0x2000 up.

The slave decides a refusal at the ``clk_cfg`` edge that ends the cycle after the address handshake, from the state
at that edge (COMMIT armed, STATUS bit 3, core reset). For this purpose the core is in reset at every ``clk_cfg`` edge
after the first ``clk_core`` edge that follows the fall of ``core_rst_n``, up to and including the edge that ends
cycle R. While a macro access or counter clear waits for the core, the core stays in reset for the slave until the
access has ended, so a waiting access that meets a core reset of any length ends with SLVERR.


Register map
------------

.. list-table::
   :header-rows: 1
   :widths: 20 17 16 17 30

   * - address
     - name
     - access
     - reset
     - contents
   * - 0x0000
     - ID
     - RO
     - 0x5444_5350
     - identifier
   * - 0x0004
     - CONTROL
     - RW shadow
     - 0
     - bit 0 run, bit 1 source (1 pattern, 0 lanes), bits 3:2 table select (0 to 2)
   * - 0x0008
     - COMMIT
     - RW
     - 0
     - write bit 0 = 1 arms, read bit 0 armed, bit 1 ready as seen by the core
   * - 0x000C
     - PATTERN_LAST
     - RW shadow
     - 0
     - bits 7:0, last pattern word of the loop
   * - 0x0010
     - STATUS
     - RO core
     - live
     - see below
   * - 0x0014
     - SEG_BITPOS
     - RO core
     - 0
     - DRAIN_POS captured at the last segment start
   * - 0x0018
     - SEG_STATUS
     - RO core
     - 0
     - see below
   * - 0x0020
     - RELOCK
     - RO core, write clears
     - 0
     - 16-bit saturating, relocks of aligned lanes
   * - 0x0024
     - UNDERRUN
     - RO core, write clears
     - 0
     - 16-bit saturating, draining cycles that found too few bits
   * - 0x0028
     - DISCARD
     - RO core, write clears
     - 0
     - 16-bit saturating, lane words popped and not used (see below)
   * - 0x0030 + 4N
     - LOSS_N (N = 0 to 3)
     - RO core, write clears
     - 0
     - 16-bit saturating, loss flags read from lane N
   * - 0x0040 + 4k
     - PULSE_COEF[k] (k = 0 to 15)
     - RW shadow
     - default h[k]
     - bits 9:0 signed, sign-extended on read
   * - 0x0080 + 16f + 4k
     - BFLY_TAP[f][k]
     - RW shadow
     - center spike
     - f = 0 XX, 1 XY, 2 YX, 3 YY, k below ``BFLY_TAPS``, bits 5:0 real, bits 13:8 imaginary
   * - 0x0400 + 4a
     - DIST_TABLE[a] (a = 0 to 255)
     - RW macro
     - none
     - bits 29:0, table t in bits [10t+9:10t], bits 31:30 read 0
   * - 0x0800 + 256t + 4i
     - PREDIST[t][i] (t = 0 to 7, i = 0 to 63)
     - RW macro, stopped only
     - none
     - bits 27:0, value in 27:12, slope in 11:0, t = 2d + p
   * - 0x1000 + 16w + 4q
     - PATTERN[w] part q (w = 0 to 255, q = 0 to 3)
     - RW macro
     - none
     - bits [32q+31:32q] of pattern word w

The reset column gives the value after the reset of the register's own domain, configuration reset for the shadow set
and COMMIT and core reset for the core registers. SEG_BITPOS and SEG_STATUS carry meaning from the first segment start
after core reset. The default pulse coefficients and the center spike are those of the specification (section
Numbers). The macro contents have no reset and are unknown at power-up.

Reads of CONTROL, PATTERN_LAST, PULSE_COEF and BFLY_TAP return the shadow set, not the settings in use, which change
only when a segment loads a COMMIT. A BFLY_TAP read returns both parts as written, without sign extension, and bits 7:6
read 0. COMMIT bit 1 is the readiness of the specification (section Segments and loading). It rises no earlier than 25
``clk_core`` cycles after COMMIT is armed, and it falls in the cycle after a segment start takes the COMMIT, while bit
0 stays 1 until the load has passed register 17.

.. list-table:: STATUS (0x0010)
   :header-rows: 1
   :widths: 15 85

   * - bits
     - field
   * - 0
     - ``merge_valid``
   * - 1
     - aligned
   * - 2
     - draining
   * - 3
     - stopped (``merge_valid`` low and no armed COMMIT with shadow run = 1)
   * - 4
     - ``pattern_ready`` (restart buffer full)
   * - 7:5
     - frame phase at the time of the read, for information only

.. list-table:: SEG_STATUS (0x0018)
   :header-rows: 1
   :widths: 15 85

   * - bits
     - field
   * - 0
     - draining in cycle n+2 of the last segment start
   * - 3:1
     - frame phase in cycle n+2 of the last segment start
   * - 4
     - the last segment start loaded a COMMIT

SEG_BITPOS holds DRAIN_POS in cycle n+2 of the last segment start, which is the stream index of the first lane bit of
the segment's first symbol. SEG_BITPOS reads 0 when SEG_STATUS bit 0 is 0. DRAIN_POS counts the bits drained since the current drain start and wraps at 32 bits. An
underrun cycle drains none. The testbench takes the frame phase of every cycle from SEG_STATUS and the lane stream
position from SEG_BITPOS.

DISCARD counts the words popped without being used: heads that are not markers while the lanes are unaligned, markers
that expired after more than five pops of another lane, with six words behind them or in the flush that follows a lane
buffer seen full, every head of a lane out of reset from another lane's read-side reset until that lane's first word
after the reset, the rows popped while the lanes confirm an alignment (four words a row), and the heads dropped at a
lock error while confirming or aligned (every head at a row position except markers with the loss flag, every head at
the marker position). Markers popped together to start confirming or to align are not counted, nor are the words that a
lane or core reset clears from a lane buffer.

A write of any value to any counter address (0x0020, 0x0024, 0x0028, 0x0030 to 0x003C) clears all seven counters
together and answers OKAY. Core reset also clears them. Every counter counts an event one ``clk_core`` cycle after it
happens.


Macro regions
-------------

Macro reads return the macro's word. The register file raises one request at a time, the unit that owns the macro makes
the access in a cycle that it allows, and the response is held until the register file has seen it. The macro contents
are not part of the shadow set. A write takes effect in its write cycle whether or not a COMMIT is armed, and a COMMIT
does not order it against segments.

- DIST_TABLE accesses are made only in the one cycle of each frame in which the shaper makes no lookup, so an access
  waits up to four ``clk_core`` cycles for its slot. A write replaces the entries of all three tables at that address.
- PATTERN accesses are made in a cycle in which the pattern feed neither refills nor prefetches. The feed reads about
  once in 12 cycles, and its restart prefetch reads two words each time it fills the restart buffer, so an access
  waits at most three ``clk_core`` cycles for a free one.
- PREDIST accesses are made only while the engine is stopped, when the datapath does not read the tables.

The pattern macro is 128 bits wide and AXI is 32. A write to part q = 0, 1 or 2 of any pattern word loads staging
register q, does not touch the macro and answers as a register access. A write to part 3 of word w writes {wdata, stage 2, stage 1, stage 0} to word
w. The staging registers keep their value until they are written again, so the word address of parts 0 to 2 is not
used, and configuration reset clears them to zero. A read of part q reads word w from the macro and returns bits
[32q+31:32q]. The staging registers cannot be read.


Where requests meet
-------------------

.. list-table:: Macros
   :header-rows: 1
   :widths: 38 62

   * - case
     - outcome
   * - AXI access and shaper lookup on the distribution table
     - Lookups are never delayed. A lookup before the write cycle sees the old word and one after it the new word. The
       write cycle lies between the write handshake and ``s_axi_bvalid``, and the order against lookups inside that
       window is free.
   * - AXI access and pattern feed on the pattern macro
     - The feed goes first and the access waits. A written word reaches the feed from its next read of that word, and
       whether the current pass of the loop sees the old or the new word is free.
   * - Write to the pattern macro while a COMMIT that selects the pattern is armed
     - Every write of part 3, to any word, drops the restart buffer and ``pattern_ready``, and the feed fetches words 0
       and 1 again. Writes of parts 0 to 2 touch neither. A segment start in cycle n that takes the COMMIT in cycle
       n+1, no later than the write cycle, restarts with the old words. Later starts load nothing until the refill is
       done, and the first start after it restarts with the new words. The write cycle lies between the write
       handshake and ``s_axi_bvalid``, and the order against segment starts inside that window is free.
   * - PATTERN_LAST written while the pattern is the running source
     - The running loop keeps its length. The feed takes PATTERN_LAST at each pattern restart, so the new length
       applies from the next segment that loads a COMMIT selecting the pattern.
   * - AXI access and datapath on the predistorter tables
     - Refused with SLVERR unless the engine is stopped. While it is stopped the datapath does not read the tables.
   * - PREDIST access while ``merge_valid`` falls
     - Refused or accepted, the order is free. Once STATUS bit 3 reads 1 it is accepted until a COMMIT with run = 1 is
       armed.
   * - COMMIT with run = 1 and a PREDIST access
     - An accepted PREDIST access is complete before the COMMIT write is taken, because the slave handles one
       transaction at a time. Arming it ends the stopped state at once, and later PREDIST accesses answer SLVERR.

.. list-table:: Configuration and segments
   :header-rows: 1
   :widths: 38 62

   * - case
     - outcome
   * - Shadow write while COMMIT is armed
     - SLVERR, no change.
   * - Shadow register read while COMMIT is armed or a load is in flight
     - Returns the shadow value. The settings in use are not readable.
   * - COMMIT write while armed
     - Writing 1 answers SLVERR. Writing 0 answers OKAY at any time and has no effect.
   * - Shadow write as COMMIT clears
     - Either SLVERR with no change or OKAY with the write made, and the order is free. An accepted write never reaches
       the segment that the COMMIT loaded, because every unit has taken its part before the clear.
   * - Segment start while COMMIT is armed but not ready
     - The segment loads nothing and keeps the running settings. The first later start that finds the COMMIT ready
       loads it. COMMIT bit 1 shows readiness.
   * - Segment starts in consecutive or close cycles
     - Each start makes its own marker and segment. Only the first start that finds the COMMIT ready loads it.
       SEG_BITPOS and SEG_STATUS hold the values of the last start.
   * - Segment start while the lanes are not draining
     - The segment starts normally. Its lane bits are zero and SEG_STATUS bit 0 is 0.
   * - Two COMMITs in a row
     - The second can only be armed after the first has cleared, so at most one load is in flight. Only the rising edge
       of the core's completion clears COMMIT, so a COMMIT armed right after the clear stays armed until a segment
       loads it.
   * - Segment start while the pattern runs
     - Every segment that loads a COMMIT selecting the pattern starts at pattern bit 0. A segment that loads nothing
       continues the pattern.

.. list-table:: AXI
   :header-rows: 1
   :widths: 38 62

   * - case
     - outcome
   * - Write and read pending in the same cycle
     - The write goes first, then the read.
   * - AW valid without W, and AR valid
     - No write is pending, so the read is served.
   * - Access to a status or counter register and the core updating it
     - Every field read comes from one ``clk_core`` cycle between the read handshake and ``s_axi_rvalid``.
   * - Counter clear and counting
     - Events before the write handshake are cleared and events after ``s_axi_bvalid`` are counted. Events between the
       two may or may not be counted, and the order is free. A counter at 65535 stays there.

.. list-table:: Resets
   :header-rows: 1
   :widths: 38 62

   * - case
     - outcome
   * - AXI access during configuration reset
     - No handshake. A transfer in flight gets no response. A macro write or counter clear in flight may or may not have
       been made, and a register write in flight, a COMMIT write included, is undone by the clear.
   * - First AXI access after configuration reset
     - The port takes no transfer until the core has acknowledged the clear. With no load in flight the outputs are
       live again from the third ``clk_cfg`` edge after ``cfg_rst_n`` rises, and the slave first samples valid at the
       fourth. The first transfer finds the shadow set at
       its defaults, COMMIT clear and the pattern staging registers at zero.
   * - Configuration reset during a load
     - The load completes with the shadow values from before the reset. The core acknowledges the clear once the load
       marker has passed register 17, and the shadow set and COMMIT are cleared then.
   * - Configuration reset and a segment start close together
     - A start in cycle n takes a ready COMMIT only if no ``clk_cfg`` edge lies between the fall of ``cfg_rst_n`` and
       the start of cycle n+1. Otherwise it loads nothing, and the COMMIT is cleared.
   * - Configuration reset with COMMIT armed and not yet taken
     - The COMMIT and the shadow set are cleared and nothing loads.
   * - Segment start during configuration reset
     - The segment starts and takes no COMMIT.
   * - AXI access during core reset
     - 0x0010 to 0x003C and the macro regions answer SLVERR (reads return 0), writes to the pattern staging registers
       included. ID, CONTROL, COMMIT, PATTERN_LAST and the coefficient and tap registers answer normally, and COMMIT can
       be armed.
   * - Macro access or counter clear waiting for the core when core reset asserts
     - It ends with SLVERR and read data 0, unless the slave had already seen the core complete it, and then it answers
       OKAY. A refused access may or may not have been performed. The counters are cleared by the core reset either
       way.
   * - First AXI access after core reset
     - An access to 0x0010 to 0x003C or a macro region whose refusal is decided at or before the ``clk_cfg`` edge that
       ends cycle R is refused, and every later one is served. An access accepted in the ``clk_cfg`` cycle in which
       the core leaves reset may therefore be refused or served.
   * - Core reset with a load in flight or COMMIT armed
     - The load is lost and the active set returns to defaults. COMMIT stays armed unless its clear had already reached
       the register file, which is free and shown by COMMIT bit 0. A segment start from cycle R+24 on can load an armed
       COMMIT again.
   * - ``merge_seg_start`` during core reset
     - Ignored. From cycle R on a start makes a segment, and starts before cycle R+24 load nothing.
   * - Lane words during lane or core reset
     - Not stored. After the write side leaves reset the first valid word is stored, and cycles before it are not
       losses.
   * - Lane reset in mid-traffic
     - All lanes realign and the reservoir refills before draining starts again. While the reset lasts, and until the reset lane's first
       word after it, the heads of the other lanes are popped, markers included, and counted in DISCARD. The pattern source is not affected. The
       alignment lost to a lane reset does not count in RELOCK.
   * - Lane reset with the lane clock stopped
     - The other lanes keep popping their heads into DISCARD, markers included, until the reset lane's first word
       after the restart reaches its head, and the lanes then start confirming at the next marker that all four show. The stop
       costs DISCARD counts, about three per word time, and no RELOCK or wrong data.


Test ports
----------

In the ``func`` mode ``scan_en`` and ``scan_mode`` are low. With ``scan_mode`` high every synchronized reset follows its
port, the lane write sides are cleared straight from ``lane_rst_n_N``, the divider is not reset and ``clk_cfg`` equals
``clk_core``. ``scan_en`` shifts the 12 chains and opens every clock gate but the ``clk_cfg`` gate. Scan shift runs
at 5 ns on every clock. Chains 0 to 3 hold the flops of ``lane_rclk_0`` to ``lane_rclk_3`` in that order, and chains 4
to 11 hold the ``clk_core`` and ``clk_cfg`` flops. Flops with an asynchronous reset are in no chain.
