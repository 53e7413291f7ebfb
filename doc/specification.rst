TXDSP specification
===================

Mandola-TXDSP is one of the 32 transmit engines of our coherent-modulator test generator. It turns a bit stream into a
dual-polarization 64-QAM waveform at two samples per symbol, one symbol per polarization per core cycle, and hands
64-bit sample words to the merge unit. The merge unit interleaves the segments of all 32 engines, so 32 x 1.0625 GBd
gives the DAC its 34 GBd. We harden the engine flat as one level, ``txdsp``, in ASAP7 at 1.0625 GHz (SS, 0.63 V,
100 C), with about 53,000 cells and ten SRAM macros, in the modes ``func`` and ``shift``.

Data flows west to east. Four 40-bit lanes from the SerDes PCS, or a looped pattern, supply the bits. The shaper maps
them to 8-PAM symbols in four dimensions (XI, XQ, YI, YQ) through a distribution table. A 16-tap root-raised-cosine
pulse shaper, a 2x2 complex butterfly at T/2 and a table predistorter follow, and the merge port sends two 8-bit
samples per dimension per cycle. Software loads settings over AXI4-Lite into a shadow set, and a COMMIT applies them at
a segment boundary.

The ports and registers, and what happens wherever two requests meet, are given in the TXDSP ports and registers
document. This document gives the architecture, its derived sizes and budgets, the floorplan and the clocking.


Units
-----

.. list-table::
   :header-rows: 1
   :widths: 18 22 18 42

   * - unit
     - module
     - clock
     - contents
   * - lane ingress (x4)
     - ``txdsp_lane_rx``
     - ``lane_rclk_N`` writes, ``clk_core`` reads
     - 8-word flop buffer, Gray write and read pointers with their synchronizers, ``clk_core`` head register
   * - lane reservoir
     - ``txdsp_lane_feed``
     - ``clk_core``
     - alignment with marker expiry, lane reset handshake, 800-bit reservoir of 160-bit rows, lane counters
   * - pattern feed
     - ``txdsp_pattern_feed``
     - ``clk_core``
     - 256x128 pattern macro, 256-bit reservoir, 256-bit restart buffer
   * - shaper
     - ``txdsp_shaper``
     - ``clk_core``
     - frame counter, source select, 256x32 distribution table, amplitude schedule, signs
   * - pulse shaper
     - ``txdsp_pulse``
     - ``clk_core`` (gated)
     - 16-tap root-raised-cosine per dimension, two phases
   * - butterfly
     - ``txdsp_butterfly``
     - ``clk_core`` (gated)
     - 2x2 complex FIR, ``BFLY_TAPS`` taps at T/2, active tap bank
   * - predistorter
     - ``txdsp_predist``
     - ``clk_core`` (gated)
     - eight 64x28 macros, linear interpolation
   * - merge port
     - ``txdsp_merge_port``
     - ``clk_core``
     - segment-start register, marker transport, run bit, COMMIT readiness and take, configuration-clear
       acknowledgement, output register
   * - register file
     - ``txdsp_regs``
     - ``clk_cfg``
     - AXI4-Lite slave, shadow set, COMMIT, pattern staging, macro access requests
   * - clocks and resets
     - ``txdsp_clkrst``
     - all
     - divide-by-two phase flop, ``clk_cfg`` clock gate, reset synchronizers

SRAMs, clock gates and synchronizers sit behind wrappers (``txdsp_sram_256x128``, ``txdsp_sram_256x32``,
``txdsp_sram_64x28``, ``txdsp_clock_gate``, ``txdsp_sync``). The sizing parameter is ``BFLY_TAPS``, 3 by default and
legal from 2 to 3. The ten macros are one ``fakeram_256x128`` (pattern), one ``fakeram7_256x32`` (distribution table)
and eight ``fakeram7_64x28`` (predistorter). All are single-port with 218 ps clock to output, and their Liberty views
are typical-only, so every figure here that rests on them is marked as an estimate.


Rates
-----

The shaper takes 12 bits in four cycles of every five and 4 bits in the fifth. Four lookups of 8 uniform bits give 20
amplitude indices, which is exactly what four dimensions use in five cycles, and every cycle adds four sign bits. The
engine therefore consumes 52 bits per five-cycle frame, 10.4 bits a cycle or 11.05 Gb/s.

The lanes carry 4 x 40 bits at 73.125 MHz, which is 11.70 Gb/s, from lane clocks locked to the same board reference
as ``clk_core``. Each lane sends one alignment marker in every 18 words, so 17/18 of that, 11.05 Gb/s, is data. The two
rates are exactly equal, because both clocks come from one reference. ``lane_valid_N`` is high in every lane cycle once
the link is up, and a word that the PCS leaves out is lost for good, because there is no surplus. It is counted. The
lanes arrive up to three words apart, and each lane's phase wanders by up to one word either way of its own mean
phase, independently of the others.

.. list-table::
   :header-rows: 1
   :widths: 40 20 40

   * - quantity
     - value
     - derivation
   * - lane word time
     - 14.53 cycles
     - 1062.5 MHz / 73.125 MHz
   * - bits drained per lane word time
     - 151.1 bits
     - 14.53 x 10.4
   * - row (one word from each lane)
     - 160 bits
     - 4 x 40
   * - net gain per data row
     - 8.9 bits
     - 160 - 151.1
   * - marker swing
     - 302.2 bits
     - 17 x 160 - 16 x 151.1
   * - pattern macro reads
     - one in 12.3 cycles
     - 128 / 10.4


Lane reservoir
--------------

Once the four lanes are aligned, ``txdsp_lane_feed`` moves one row at a time into the reservoir and drains it at exactly
52 bits per frame, whether the engine runs or not and whichever source is selected. Starting, stopping or switching
sources never moves this steady state. A row arrives every 14.53 cycles for 17 rows, and then the marker leaves a gap of
one word time, so the stored bits swing by 302 bits over each marker period.

Draining starts at the first frame-phase-0 cycle at which the fill has reached START_FILL = 640 bits. After alignment
the fill grows in whole rows, so this is the cycle after the fourth row of a marker period (row 3) at the earliest, and
the fill pattern that follows is tied to the marker period. Relative to START_FILL it moves as follows:

- It rises by 8.9 bits per row to START_FILL + 115.6 just after row 16.
- It falls across the marker gap to START_FILL - 186.7 just before the next row 0. The difference is the 302-bit swing.
- Waiting for frame phase 0 delays the drain start by up to four cycles, which raises the whole pattern by up to 41.6
  bits.
- The rows are paced by the latest lane. A drain can start with the lanes at one end of their wander and run on until
  they reach the other end, so the rows can move by up to two word times after the drain starts, which shifts the fill
  by up to 302.2 bits either way.

The lowest fill is 640 - 186.7 - 302.2 = 151.1 bits, or about 140 bits once the whole-cycle reads of 12 and 4 bits
and the row timing are counted, well above the 12 bits of one cycle even when a row is seen a cycle late through the
pointer synchronizer. Three rows (480 bits) would fall to 0 bits and underrun, so four rows is
the smallest start fill.

The highest fill, just after a row, is 640 + 115.6 + 41.6 + 302.2 = 1099.4 bits, and rows arrive on whole core cycles
through the synchronizer, which adds up to two cycles (21 bits) of row timing, so we take 1120 bits. The rows sit in a
ring of six 160-bit slots (960 bits), and a row is taken when a slot is free, which is when fewer than six rows are
stored. Above 960 bits a row therefore waits in the lane buffers until the oldest row has been read, up to
(1120 - 960) / 10.4 = 15.4 cycles. This happens only after the lanes have moved more than 0.94 words early since the
drain started, and the lane budget below includes it. A seventh slot would take every row at once, for another 160
flops.

The reservoir is read at 4-bit granularity, oldest bit first. A cycle that finds fewer bits than it needs gets zero
bits, removes none and counts an underrun, and the output timing never moves.


Lane buffer budget
------------------

Each lane holds nine words, eight buffer entries written in the lane clock and a head register in ``clk_core``. The head
register is a first-word-fall-through stage of 42 bits (data, marker flag and loss flag) with a valid flop. It is loaded
straight from the entry at the read pointer through the 8:1 word select, and the alignment logic reads only this
register. A word is fetched when the synchronized write pointer shows one and the head is empty or popped in the same
cycle, so a lane can pop in every cycle. The read pointer counts the words moved into the head register, so an entry is
free for the lane side as soon as its word has been fetched.

The write side stores a word when, through its synchronized copy of the read pointer, fewer than 8 entries are
unfetched. That copy is two lane cycles old. We take D, the time from a lane edge to the pop of that word in the latest
lane, as at most six cycles while no row waits for a slot (two or three for the Gray synchronizer, one for the head
register and up to two of margin), which is 0.41 of a word time.

In a lane whose words arrive s word times ahead of the latest lane, the head always holds a word that waits for the
latest lane. That word no longer occupies an entry, which makes up for the stale read pointer, so the words held just
after a write and the count that the write side sees just before its next write are equal::

    held = seen = ceil(s + D/14.53)        a word is dropped when seen reaches 8

In the latest lane the head is mostly empty, and the stale pointer makes its write side see two words.

.. list-table::
   :header-rows: 1
   :widths: 52 16 16 16

   * - lane
     - lead s (words)
     - held
     - seen
   * - latest lane
     - 0
     - 1
     - 2
   * - earliest lane, three words of skew
     - 3
     - 4
     - 4
   * - earliest lane, skew and one word of wander
     - 4
     - 5
     - 5
   * - earliest lane, skew and both end lanes wandering apart
     - 5
     - 6
     - 6

With three words of skew and the two end lanes at opposite ends of their wander, the earliest lane can lead the latest
by five words and holds six. Words are dropped only from a lead of 7 - D/14.53 = 6.59 words, so sustained traffic has a margin
of 1.59 words. A third stage in the read-pointer synchronizer would cost one word of it. A lane-level simulation of the
RTL gave an earliest-lane occupancy of 4 words at three words of skew and 6 words at 5.05 words, with the write side
seeing the same counts.

While the lanes are unaligned, the data words ahead of a marker are popped at one a cycle, so a lane whose marker
waits at its head holds only the words sent after it. The marker expires at the latest when the core sees six words
behind it. The core sees a word two or three cycles after its lane edge and pops the marker in the next cycle, well
inside a word time, and the write side sees the freed entries two lane cycles late, so it stores at most two more
words. A lane therefore never drops a word behind a waiting marker, whatever the other lanes do, and this holds when
the lane that the marker waits for has left out its own marker, or when a marker comes out of a backlog after a
relock. At the budget's lead of five words the earliest lane's marker has 5 + D/14.53 = 5.41 words behind it when the
latest lane's marker arrives. A lock error at the marker position pops the markers too, because markers kept there
would wait on top of the lanes' lead. While confirming, the lanes pop together as they do while aligned, without
waiting for a row slot.

While aligned, a lane whose words stop for two word times or more (two lost words in a row, or a stopped clock) holds
the rows back, and the earliest lane can then overflow from a lead of about 4.7 words.

A row that waits for a slot (see Lane reservoir) adds its wait to D in every lane. It waits only after the latest lane
has moved m > 0.94 words early since the drain started, for at most m - 0.94 word times, and that move shortens every
lead to at most 5 - m words. The lead and the wait together stay under 4.06 words, so the earliest lane then holds at
most five words. The two worst cases do not meet.


Alignment
---------

One state machine in ``txdsp_lane_feed`` serves all four lanes and reads only their head registers. Its states are
unaligned, confirming and aligned. The marker is ``40'hC3_5A_96_0F_E1``. Lane data are uniform bits and take that value
about once in 2^40 words, so a head equal to it is taken as a marker only while the lanes are unaligned or at the marker
position. Elsewhere it is data.

- While unaligned, every head word that is present and is not a marker is popped and counted in DISCARD. When all four
  heads are markers, they are popped together, and the lanes start confirming at row 0. A marker that carries the loss
  flag counts in LOSS_N and starts a confirmation like any other, but at the marker position it is a lock error.
- While unaligned, a marker waiting at a head expires in the cycle after any other lane has popped its sixth word since
  the marker reached the head, or once the core sees six words behind it in its own lane. It is then popped and counted
  in DISCARD, even in a cycle in which all four heads are markers. Without this, a lane that missed a marker (a lane
  reset, a stopped lane clock, a marker left out by the PCS) would lock one marker period away from the others, and the
  lane behind a waiting marker could fill.
- From the cycle after the core sees any lane buffer full (eight words behind its head), in any state, until a cycle
  in which no lane has a head word, every marker that waits while unaligned expires at once, since the markers that
  come out of such a backlog are older than their wait at the head shows. A buffer fills only while a lane that
  sends no words holds the rows back.
- From the read-side reset of any lane, by a lane or core reset, until that lane's first word after the reset reaches
  its head, every present head is popped and counted, markers included, so that no lane waits at a marker that the reset
  lane will never show. That first word is not popped by the drain. A lane whose clock is stopped leaves write-side
  reset only after two edges of its own clock, which can be long after its read side is released.
- While confirming, when all four lanes have a head word, one word is popped from each lane and counted in DISCARD.
  After 17 such rows the four heads must be markers. They are then popped together, and the lanes are aligned at
  row 0.
- While aligned, when all four lanes have a head word and a row slot is free, one word is popped from each lane and the
  row is appended (row bit 40L + i is bit i of lane L), whatever the words' values. After 17 rows the four heads must
  be markers, and they are popped together.
- A lock error is a head that carries the loss flag at a row position, or a data word or a loss flag at the marker
  position. It is seen in a cycle in which all four lanes have a head word, and while aligned at a row position only
  while a row slot is free. It returns the lanes to the unaligned state. While aligned it also counts a relock,
  flushes the reservoir and stops draining, and the cycle that detects it still drains. At a row position the heads
  of that cycle are popped and counted, except markers that carry the loss flag, since such a marker is the lane's
  next marker arriving after lost words. At the marker position every head is popped and counted, because a lane
  without its marker there will not show it.
- A lane reset returns the lanes to the unaligned state and flushes the reservoir in the same way, without counting a
  relock. No head is popped in the cycle in which the core sees the reset.

The lanes start confirming at the first marker that all four lanes present once any reset drain has ended, and they
are aligned at the next marker, 18 words later. While the earliest lane's marker waits, the latest lane pops the data
words that it sends before its own marker, five of them at the budget's lead of five words, and the marker expires
only at the sixth. The testbench starts confirming at the first marker, at power-on, after a reset of each lane and
after a relock, up to a lead of 5.93 to 5.94 words over five lane phases against ``clk_core`` (5.935 words at the
phases of its five-word case), which leaves about 0.9 words over the budget. Beyond that a marker expires, the lanes
start one or more marker periods later, and from a lead of six words they never align. With three words of skew no
word is lost in a budgeted case.

The confirmation keeps a data word equal to the marker out of the alignment. Such a word can be taken for a marker
only while the lanes are unaligned. It then waits at its head and expires like a marker, or the lanes start confirming
on it with that lane some words off the others. That lane's head at the next marker position is then a data word,
the confirmation fails, and the lanes start again at a later marker. This costs up to two marker periods and their
DISCARD counts, and no relock, lost word or wrong row. Only a second such word exactly 18 words after the first in the
same lane, about once in 2^80 words, would pass the confirmation.


Bit sources and shaper
----------------------

The frame counter in the shaper counts phases 0, 1, 2, 3, 4 from cycle R, the first cycle in which the synchronized core
reset is high, and is never restarted, so segment starts do not cut a frame and any segment length keeps the rates
balanced. In phases 0 to 3 the shaper takes 12 bits b0 to b11 from the selected source. Bits b0 to b7 form the table
address (b0 is the LSB) and b8 to b11 are the signs of XI, XQ, YI and YQ. In phase 4 it takes 4 bits, b0 to b3, as the
four signs, with no lookup. A sign of 1 is negative. Bits are taken oldest first, and the oldest bit is bit 0 of a word.

The distribution table word at address a holds three tables side by side. Table t (0 to 2) occupies bits [10t+9:10t]
as five 2-bit indices, index j in bits [10t+2j+1:10t+2j]. The indices enter a FIFO oldest first, and every cycle four
leave it for XI, XQ, YI and YQ in that order. The carry before the lookup is 0, 1, 2, 3, 4 indices in phases 0 to 4,
phases 0 to 3 add five new indices and phase 4 adds none. Phase 0 therefore uses n0 to n3, phase 1 uses c0, n0, n1,
n2, phase 2 uses c0, c1, n0, n1, phase 3 uses c0, c1, c2, n0 and phase 4 uses c0 to c3. Index i gives the amplitude
2i+1, so with its sign a symbol is one of -7, -5, -3, -1, 1, 3, 5, 7.

The lane source drains the reservoir every cycle once draining has started, whatever the source select. Lane bits are
zero while the reservoir is not draining. The pattern feed loops over pattern words 0 to PATTERN_LAST, as taken at its
last restart, and takes bits only in cycles in which the shaper takes pattern bits. Its own 256-bit reservoir refills
one 128-bit word whenever it has room, and it gives zero bits in a cycle in which it holds too few.

While a COMMIT that selects the pattern is armed, the feed prefetches word 0 and word 1 into a separate 256-bit restart
buffer, or word 0 twice when PATTERN_LAST is 0, and ``pattern_ready`` rises when that buffer is full. It rises at the third ``clk_core`` edge after the ``clk_cfg`` edge that
arms the COMMIT, or the fourth when a refill takes the macro port first, and at the fifth at most while the feed fills
from empty after cycle R. After a restart in cycle r it is high again from cycle r+4 while the COMMIT stays armed, and
after a pattern write in cycle w from cycle w+4, or w+5 when a refill comes first. The buffer and
``pattern_ready`` are dropped when COMMIT falls, after a restart has used the buffer, and on any write to the pattern
macro while a pattern COMMIT is armed, and the prefetch then runs again while the COMMIT stays armed. A write made in
cycle w affects takes from cycle w+1 on. The macro port serves the feed's refills first, then the prefetch, and an AXI
access takes a cycle that neither uses.

When the load marker reaches the shaper input with the pattern selected, the feed switches to the restart buffer and
takes PATTERN_LAST from the shadow set. The bits of that cycle are bits 0 to 11 of word 0, and the next fetch is word 2,
or word 0 when PATTERN_LAST is below 2. Every committed segment that selects the pattern thus starts at pattern bit 0,
and a segment without a COMMIT continues where the last one stopped.


Segments and loading
--------------------

The shadow set in ``txdsp_regs`` holds run, source, table select, PATTERN_LAST, the 16 pulse coefficients and the 4 x
``BFLY_TAPS`` butterfly taps. A write to COMMIT arms it, and the shadow set is frozen while it is armed. A segment start
in cycle n finds an armed COMMIT ready when all of the following hold:

- COMMIT has been armed in the core since cycle n-24 or earlier, counted from the ``clk_cfg`` edge that raises
  ``s_axi_bvalid`` for the COMMIT write, and again from cycle R after a core reset,
- the restart buffer is full (``pattern_ready``) if the COMMIT selects the pattern,
- ``cfg_clear_pending`` is low (see Resets),
- the COMMIT has not been taken by an earlier segment start.

A segment starts when ``merge_seg_start`` is high in cycle n. A marker enters register 1 and travels through registers 1
to 17 with the segment's first symbol, and the first sample is on ``merge_sample`` in cycle n+17. In cycle n+1 the
marker in register 1 takes the COMMIT if it is ready, checking COMMIT, ``pattern_ready`` and ``cfg_clear_pending`` once
more in that cycle. Register 2 then holds the load flag, and the COMMIT is not ready for later markers. Segment starts
may come in consecutive cycles. Each makes its own segment, and only the first that finds the COMMIT ready loads it.

Each unit loads its part of the shadow set as the load marker passes:

.. list-table::
   :header-rows: 1
   :widths: 20 30 50

   * - register
     - unit
     - loads
   * - 3 (cycle n+2)
     - shaper
     - source and table select for the bits taken in cycle n+2, PATTERN_LAST and the pattern restart
   * - 6
     - pulse shaper
     - coefficient bank of h, 3h, 5h and 7h, at the edge where the marker enters register 6, so every product in the
       sum of the first sample uses the new set
   * - 9
     - butterfly
     - taps, at the edge where the marker enters register 9, so every product of the first sample uses the new taps
   * - 17
     - merge port
     - run

As the load marker enters register 17, the core raises ``commit_done`` (cycle n+17) and holds it until it sees COMMIT
low. COMMIT clears at the first ``clk_cfg`` edge after the start of cycle n+17. The register file clears COMMIT on the
rising edge of ``commit_done`` only, so a COMMIT armed again right after the
clear is never cleared by the completion of the one before. A new COMMIT can only be armed after the clear, so at most
one load marker is in flight.

Up to four amplitudes of a segment's first symbols come from lookups made before it, with the previous table and
source. ``merge_valid`` rises with the first sample of a segment that loads run = 1 and falls at the first sample
position of a segment that loads run = 0. ``merge_sample`` is zero while ``merge_valid`` is low.

The engine is stopped when ``merge_valid`` is low and no COMMIT with shadow run = 1 is armed. Only a stopped engine lets
AXI reach the predistorter tables. The pipeline clock gate (pulse shaper, butterfly and predistorter registers) is open
when the engine is not stopped, for 17 cycles after any segment start, or during core reset. The shaper, frame counter,
feeds and marker path run on the ungated core clock, and the coefficient and tap banks have gates of their own. The gate
opens when a COMMIT with run = 1 is armed, at least 24 cycles before the segment that loads it. That is more than the
seven symbols of pulse-shaper history and the one cycle of butterfly history, so the filters hold the continuous symbol
stream and the reference model may assume that the datapath ran throughout.


Pipeline
--------

There are 17 registers from ``merge_seg_start`` to ``merge_sample``, counted at the ports. Bits taken in cycle t pass
register 3 in cycle t+1, so the bits of the marker's cycle n+2 form the first symbol in register 6 in cycle n+6.

.. list-table::
   :header-rows: 1
   :widths: 12 20 68

   * - register
     - unit
     - stage
   * - 1
     - merge port
     - segment-start input register at the east edge
   * - 2
     - merge port
     - marker transport half way west, COMMIT taken
   * - 3
     - shaper
     - lookup address, signs, phase, marker and its table select
   * - 4
     - shaper
     - distribution table read (the macro registers the address)
   * - 5
     - shaper
     - index field select and schedule FIFO
   * - 6
     - shaper
     - symbol register with sign and index for four dimensions, marker
   * - 7
     - pulse shaper
     - signed products selected from the bank of h, 3h, 5h and 7h, summed in pairs, rounding half added
   * - 8
     - pulse shaper
     - sum of the four pairs, rounding, saturation
   * - 9
     - butterfly
     - window of half-samples with their triples for the radix-8 rows
   * - 10
     - butterfly
     - complex products, two radix-8 Booth rows per tap
   * - 11
     - butterfly
     - sub-filter sums
   * - 12
     - butterfly
     - sums of the two sub-filters per output, rounding, saturation
   * - 13
     - predistorter
     - table read, address from register 12
   * - 14
     - predistorter
     - table entry (value and slope) and fraction
   * - 15
     - predistorter
     - slope times fraction, add, round, saturate
   * - 16
     - merge port
     - transport east across the predistorter macros
   * - 17
     - merge port
     - output register at the east edge

Where a stage misses timing, logic moves between stages. The latency does not change. The marker registers run on
``clk_core``, never on the gated clock, because markers must travel while the engine is stopped.


Numbers
-------

Dimension d is XI = 0, XQ = 1, YI = 2, YQ = 3, and output phase p is 0 for the earlier and 1 for the later sample of a
cycle. satN clips to the N-bit two's complement range, and ``>>>`` is an arithmetic shift, so adding half before it
rounds half up.

.. list-table::
   :header-rows: 1
   :widths: 22 28 50

   * - signal
     - format
     - rule
   * - symbol s
     - odd integer -7 to 7
     - sign bit and index i, s = +-(2i+1)
   * - pulse coefficient h[k]
     - signed 10-bit, k = 0 to 15
     - shared by the four dimensions
   * - pulse output y
     - signed 10-bit
     - y[d,p][m] = sat10((sum over k = 0..7 of h[2k+p] s[d][m-k] + 8) >>> 4)
   * - butterfly tap w
     - signed 6-bit real and imaginary, 16 = 1.0
     - complex product re = wr xr - wi xi, im = wr xi + wi xr
   * - butterfly output b
     - signed 12-bit, 10-bit sample scale with two fraction bits
     - sat12((S + 2) >>> 2) for re and im
   * - predistorter entry
     - value v = e[27:12] signed 16-bit, slope g = e[11:0] signed 12-bit
     - 64 entries per table, table t = 2d + p
   * - predistorter output
     - signed 8-bit
     - u = b + 2048, idx = u[11:6], f = u[5:0], out = sat8((64 v[idx] + g[idx] f + 8192) >>> 14)

The butterfly works on the half-sample index n = 2m + p with X[n] = y[XI,p][m] + j y[XQ,p][m] and Y[n] = y[YI,p][m] +
j y[YQ,p][m]::

    X'[n] = sum over k = 0..T-1 of  wXX[k] X[n-k] + wXY[k] Y[n-k]
    Y'[n] = sum over k = 0..T-1 of  wYX[k] X[n-k] + wYY[k] Y[n-k]

XI' and XQ' are the real and imaginary parts of X', and YI' and YQ' those of Y'. The four sub-filters and the T/2
spacing follow the butterfly equalizer with fractionally spaced taps of "A nonlinear concurrent butterfly equalizer"
(section 2) and "Efficient adaptive equalization for PMD mitigation" (sections 1.4.3 and 1.5.1). We name a sub-filter
by output and then input, as the second document does, so wXY carries Y into X'. The first document writes that
cross filter as wYX. The adaptation in both documents belongs to a receiver and stays out.

Default pulse coefficients are a root-raised cosine with roll-off 0.25, sampled at t = (k - 8)/2 symbols and scaled to a
peak of 480::

    h = 10, -8, -17, 29, 24, -77, -29, 279, 480, 279, -29, -77, 24, 29, -17, -8

Default taps are the center spike, tap floor(T/2) of wXX and wYY equal to 16 + j0 and every other tap zero, as in the
single-spike start of "A nonlinear concurrent butterfly equalizer" (section 3) and the center-tap start of "Efficient
adaptive equalization for PMD mitigation" (section 3.4). With these defaults the butterfly output is 4y delayed by one
half-sample, the largest pulse output is 344, and nothing saturates. The predistorter tables have no reset content and
software loads them. The identity table is v[i] = 1024 i - 32768 and g[i] = 1024, which gives out = round(b / 16).


Clocks
------

.. list-table::
   :header-rows: 1
   :widths: 16 30 14 40

   * - clock
     - source
     - period
     - targets
   * - ``clk_core``
     - port, south edge center
     - 0.941 ns
     - skew 80 ps, insertion 420 ps including the ``clk_cfg`` branch
   * - ``clk_cfg``
     - clock gate on the ``clk_core`` tree, generated clock on its output
     - 1.882 ns
     - leaf mean within 40 ps of the ``clk_core`` leaf mean
   * - ``lane_rclk_0`` to ``lane_rclk_3``
     - ports, west edge, each beside its lane
     - 13.676 ns
     - skew 80 ps, insertion 350 ps, asynchronous to ``clk_core`` and to each other

``clk_cfg`` is ``clk_core`` passed through a ``txdsp_clock_gate`` whose enable is the divide-by-two phase flop
``cfg_phase_q``, a ``clk_core`` flop that toggles every cycle. ``clk_cfg`` therefore rises at the end of each cycle in
which ``cfg_phase_q`` is 1 and is high for half a ``clk_core`` period. The SDC declares it as a generated clock on the
gate output with that waveform (edges 1, 2 and 5 of ``clk_core``). Its edges coincide with ``clk_core`` edges, so the
branch balances like any gated branch, paths between the two clocks are ordinary synchronous paths over one ``clk_core``
period with no exception, and simulation has no race between them. The ``cfg_phase`` output carries ``cfg_phase_q`` so
that the AXI master can find the phase of the divided clock.

We build the core tree ourselves, with trunk buffers on M5 to M7 and ``set_wire_rc -clock`` on those layers. The
``clk_cfg`` gate sits at a tap of the tree like the other gates, and the tree is built so that the mean ``clk_cfg`` leaf
arrival lies within 40 ps of the mean ``clk_core`` leaf arrival in both modes and at every corner. The 420 ps insertion
target covers both. Port budgets count from the mean clock arrival at the registers, so insertion does not count against
them. The registers at the merge and ``cfg_phase`` ports (registers 1 and 17 and ``cfg_phase_q``) must instead lie
within 30 ps of the mean ``clk_core`` arrival, so ``cfg_phase_q`` is clocked with the other core leaves and never from
an early tap of the trunk. SRAM clock pins are hung on the register tree after CTS.

Clock gates (ASAP7 ICG) sit on the coefficient and tap banks, on the pipeline for when the engine is stopped, on each
reservoir row slot, on each lane buffer word, on each lane head register and on ``clk_cfg``. Every gate in front of a
synchronously reset register has that reset in its enable, so the reset always sees clock edges. The lane buffer word
and head register gates feed registers without a reset. The ``clk_cfg`` gate keeps running through either reset alone,
and after both resets the configuration reset synchronizer holds its output low for two ``clk_cfg`` edges.

The gates take ``scan_en`` as their test enable, except the ``clk_cfg`` gate, which takes ``scan_mode``. In the
``shift`` mode every clock runs at 5 ns from its port and ``clk_cfg`` equals ``clk_core``.

Every event that ``clk_core`` passes to ``clk_cfg`` is a level, held until the register file has answered it. A unit
holds ``acc_done`` and its read data until ``acc_req`` falls, the core holds ``commit_done`` until it sees COMMIT low,
and it holds ``cfg_clear_ack`` until ``cfg_clear_pending`` falls. A five-cycle frame is odd, so a one-cycle pulse would
be missed in every other frame. Status and counter fields are read as they stand at the ``clk_cfg`` edge.
``cfg_clear_pending`` runs the other way, from a ``clk_cfg`` flop into the core, as an ordinary timed path.

The lane clocks meet ``clk_core`` on four kinds of path, each bounded at 600 ps from the launching flop with clock
latency left out and without a hold check:

- the Gray write pointer into its ``clk_core`` synchronizer,
- the Gray read pointer into its lane-clock synchronizer,
- the buffer words through the 8:1 select into the head register,
- ``wr_clear[N]`` into the lane-clock reset synchronizer.

A word is written on the same lane edge as its write pointer, so it has been stable for two core edges when the
synchronized pointer admits it, and its entry is not rewritten until the read pointer has moved past it. The head
register is clocked only in a fetch cycle, so it never samples an entry that the lane side may be writing. The bits of
each Gray bus must also arrive within 200 ps of each other. The synchronizers and head registers therefore sit beside
the lane buffers on the west edge. The lane trees are shallow and the core tree deep, so the spread is measured with
arrival times from each clock's own port.


Resets
------

There are six reset ports, one per domain: ``core_rst_n``, ``cfg_rst_n`` and ``lane_rst_n_0`` to ``lane_rst_n_3``.
Each is asserted asynchronously and released through a two-flop synchronizer in its own clock, and each lasts at least
two edges of that clock. Cycle R is the first ``clk_core`` cycle in which the synchronized core reset is high. The frame
phase is 0 in cycle R, and a ``merge_seg_start`` in cycle R starts a segment. The release timing seen at the ports is
given in the ports and registers document. In ``scan_mode`` each synchronized reset is replaced by its port value.

- A core reset alone clears the datapath and the active set to defaults, drops ``merge_valid``, resets the read side of
  all four lanes and clears their write sides through ``wr_clear``. The reservoir is flushed and draining stops, the
  pattern feed and the counters are reset, and ``merge_seg_start`` is ignored. AXI accesses to the macro regions and to
  the core status and counter registers answer SLVERR. A macro access that is still waiting for the core when the reset
  starts ends with SLVERR and read data 0, and it may or may not have been performed. After the reset the units ignore
  the access request until it has been low once. The shadow set, ID and COMMIT work throughout, an armed COMMIT stays
  armed, and ``clk_cfg`` keeps running.
- A configuration reset alone forces every AXI ready and valid output low at once, because its synchronizer asserts
  asynchronously, and abandons transfers in flight. At every ``clk_cfg`` edge while the reset lasts, the register file
  sets ``cfg_clear_pending``, which the core reads directly. While it is high the core takes no COMMIT. Once no load
  marker is in flight the core raises ``cfg_clear_ack``, a ``clk_core`` level that core reset does not clear. The
  register file clears the shadow set and COMMIT when it samples ``cfg_clear_ack`` high, and clears
  ``cfg_clear_pending`` at the same edge once the reset has been released. The core then drops ``cfg_clear_ack``. The
  AXI outputs stay low until ``cfg_clear_pending`` has fallen. A load taken before the reset therefore completes with
  the values from before it, and a segment start takes the COMMIT only if no ``clk_cfg`` edge lies between the fall of
  ``cfg_rst_n`` and the start of its cycle n+1. The running datapath is not disturbed and ``clk_cfg`` keeps running.
- A lane reset alone reaches ``clk_core`` through a plain two-flop synchronizer and acts on ``clk_core`` flops only
  synchronously. In the cycle in which the core sees it, the reservoir is flushed and all lanes drop alignment. One
  cycle later the core resets that lane's read side through ``rd_rst_n[N]`` and asserts ``wr_clear[N]``. This
  ``clk_core`` flop clears the lane's write pointer and its read-pointer synchronizer asynchronously, even with the lane
  clock stopped, and is released into ``lane_rclk_N`` through a reset synchronizer. In ``scan_mode`` the write side is
  cleared straight from ``lane_rst_n_N`` instead. From then until the lane's first word after the reset reaches its head,
  every present head is popped and counted in DISCARD, also while the lane clock stays stopped after the reset. A row needs all four lanes, so all lanes relock, and draining stops until they are aligned again.
- The divider flop is held at 0 only while both ``core_rst_n`` and ``cfg_rst_n`` are asserted, through its own
  ``clk_core`` synchronizer. Power-up gives it a known phase and neither reset alone stops ``clk_cfg``.

No port accepts a transfer while the logic behind it is in reset. A lane write side ignores ``lane_valid_N`` while its
own synchronized reset holds it. ``merge_seg_start`` is ignored during core reset. The AXI port takes no transfer from
the start of a configuration reset until the clear has been acknowledged, and refuses with SLVERR what needs the core
during core reset.

Scan flops (``SDFHx1``) have no asynchronous reset, so datapath flops reset synchronously or not at all. The flops with
an asynchronous reset stay out of the scan chains:

- both flops of every reset synchronizer and of every ``txdsp_sync`` instance,
- each lane's write pointer, cleared by its write-side reset, and its read pointer, cleared by ``rd_rst_n[N]``,
- the ``wr_clear`` and ``rd_rst_n`` flops and the lock state (aligned and confirming flags and row counter), which
  take the synchronized core reset.

``rd_rst_n[N]`` is a ``clk_core`` flop, so the read pointer clear is synchronous in effect. The head valid flops reset
synchronously, and the head words have no reset.


Timing budgets
--------------

Every stage closes at 941 ps at SS with 28 ps of setup uncertainty, 5% OCV on cells and wires and 10% on the
typical-only macros. Setup uncertainty is 3% of the capturing clock's period, so 56 ps for ``clk_cfg`` and 410 ps for
the lane clocks. Hold uncertainty is 8 ps and hold is also checked at FF. The table counts 20 ps of clock OCV for the
part of the tree that launch and capture do not share (5% of about 200 ps on each side). ``SDFHx1`` in the SS LVT
Liberty gives 69 ps clock to output (72 ps derated) and 22 ps setup. The macros give 240 ps clock to output (218 ps
plus 10%) and 55 ps setup (50 ps plus 10%). Port budgets count from the mean clock arrival at the registers, as set out
under Clocks.

.. list-table::
   :header-rows: 1
   :widths: 34 38 14 14

   * - path
     - fixed costs (ps)
     - left, derated (ps)
     - left, nominal (ps)
   * - register to register, ``clk_core`` and ``clk_cfg`` to ``clk_core``
     - 28 + 20 + 72 + 22
     - 799
     - 761
   * - macro output to register (registers 5 and 14, pattern feed), estimate
     - 28 + 20 + 240 + 22
     - 631
     - 601
   * - register to macro input (registers 4 and 13), estimate
     - 28 + 20 + 72 + 55
     - 766
     - 730
   * - ``clk_core`` to ``clk_cfg`` (one ``clk_core`` period)
     - 56 + 20 + 72 + 22
     - 771
     - 734
   * - ``merge_seg_start`` pin to register 1
     - 612 outside + 28 + 20 + 22
     - 259
     - 247
   * - register 17 to ``merge_valid`` and ``merge_sample`` pins
     - 612 outside + 28 + 20 + 72
     - 209
     - 199
   * - AXI input to ``clk_cfg`` register (1882 ps)
     - 850 outside + 56 + 20 + 22
     - 934
     - 889
   * - ``clk_cfg`` register to AXI output
     - 850 outside + 56 + 20 + 72
     - 884
     - 842
   * - lane input to lane buffer (13676 ps)
     - 6000 outside + 410 + 20 + 22
     - 7224
     - 6880
   * - lane crossings (Gray pointer buses, buffer words to head register, write-side clear)
     - set_max_delay, clock latency left out, 200 ps spread on the Gray buses
     - 600
     -

The merge paths leave about 200 ps inside the block, so registers 1 and 17 sit at the east edge beside the merge pins.
Ports without a stated budget (``cfg_phase`` among them) get 50% of their clock's period each way, and in the
``shift`` mode every port gets 50% of 5 ns. Every input is driven by ``BUFx4_ASAP7_75t_L`` and every output sees 5 fF.
LVT is the base flavor for flops and the clock tree. SLVT is used only on critical paths and stays under 32% of cells,
and RVT recovers leakage where slack allows.


Floorplan
---------

The core is a rectangle 1.2:1 east to west, sized at 52% utilization (cells and macros over the core) from the first
synthesis. Until that run we use this estimate:

- about 8,000 scan flops at 0.36 um2 and 45,000 other cells at 0.09 um2, 6,970 um2 of cells,
- macros of 1,404 um2 (256x128), 351 um2 (256x32) and 8 x 88 um2 (64x28), 2,458 um2 in all,
- 9,424 um2 / 0.52 = 18,120 um2, a core of about 148 x 123 um.

The first synthesis gave 55,289 cells, 4% over the planned 53,000, and the outline was fixed from it at 157.248 x
131.760 um (a core of 152.928 x 127.440 um), 20,720 um2 of die. The outline is frozen with the RTL, and the floorplan
takes it as fixed whatever the cell area of a later synthesis (52.6% at the floorplan of F3). The sign-off limit of
106,000 cells is a ceiling against a runaway synthesis, not a size target.

The regions follow the data flow:

- The west strip holds the four lane buffers beside their pins (lane 0 north), with their synchronizers, head registers
  and the read-side alignment.
- West of center stand the pattern macro, upright and mirrored so that its pins face east, then the reservoirs, the
  shaper, and the distribution table macro with its pins facing the shaper.
- The middle holds the pulse shaper and the butterfly, with X and Y interleaved, because every butterfly output sums
  all four input dimensions and the cross terms are the widest buses in the block.
- In the east the eight predistorter macros stand in two groups of four (14.6 x 24 um each), about 10 um in from the
  east edge with their pins facing west toward the interpolators, in the order of the output bits. Registers 16 and 17
  sit in the channel east of them, beside the merge pins, and reach over the macros on M5 to M7.
- The register file sits at the north center under the AXI pins, and the ``clk_core`` pin and the tree root at the
  south center.

.. list-table::
   :header-rows: 1
   :widths: 24 20 16 40

   * - macro
     - size (um)
     - orientation
     - pins
   * - ``fakeram_256x128``
     - 16.72 x 84.0
     - MY
     - face east, toward the pattern reservoir
   * - ``fakeram7_256x32``
     - 8.36 x 42.0
     - R0
     - face west, toward the shaper
   * - ``fakeram7_64x28`` (x8)
     - 14.63 x 6.0
     - R0
     - face west, toward the interpolators

The fakeram pins are on the macro's west edge in R0. Macros keep halos for about five hold buffers on each input,
because fakeram inputs need 50 ps of hold at every corner. Pins are placed by side:

.. list-table::
   :header-rows: 1
   :widths: 20 80

   * - edge
     - ports
   * - west
     - ``lane_rclk_N``, ``lane_valid_N``, ``lane_data_N``, ``lane_rst_n_N``, lane 0 at the north end
   * - east
     - ``merge_seg_start``, ``merge_valid``, ``merge_sample``
   * - north
     - ``s_axi_*``, ``cfg_rst_n``, ``cfg_phase``
   * - south
     - ``clk_core``, ``core_rst_n``, ``scan_en``, ``scan_mode``, ``scan_in``, ``scan_out``

Signals use M1 to M7. M8 and M9 carry the chip grid.


Power grid and IR drop
----------------------

The grid has M1 and M2 rails, straps on M5 to M7, and an M8 and M9 mesh that stands for the chip grid over the block,
with pins on M9. The block is one flat level, so the whole static IR limit of 3% per rail (18.9 mV at 0.63 V on VDD and
on VSS) is its own, counted from the chip's bumps.

IR drop is judged from feed points at the bumps, one VDD and one VSS bump in every square of about 50 x 50 um (3 x 3
squares of 52.4 x 43.9 um over the die) and a pair over each predistorter group, 11 bumps a net with 16 um pads. Each
bump is fed at the M9 straps under its pad, never from the whole top layer. The integration notes state this bump plan
as a condition of the 3% figure.

The eight predistorter macros draw 3.0 mW each at TT in the sign-off power run, 24 mW in two groups of 14.6 x 38.4 um,
the densest load in the block. That is 34 mA on each rail at 0.7 V, and 17 mA for each group. The 3% budget is 21 mV at
TT, and we design to 18.9 mV. The M8 and M9 straps are 1.6 um wide at 0.40 ohm a square, so a strap loses 4.3 mV per um
for every 17 mA it carries. At a 21.6 um pitch a group was fed through the one M9 strap under its bump, which lost about
18 mV before reaching M8, and the layers from M7 down to the macro pins took another 13 to 14 mV, 32.9 mV in all on VDD.
M8 and M9 are therefore laid at a 5.4 um pitch with 1.1 um gaps (the deck allows at most 2.0 um of width and wants 1.0
um between wide straps). A 16 um pad then covers three straps of each net, which splits each bump's current three ways,
and every M9 strap meets M8 within 5.4 um. M8 and M9 carry no signals, so the change costs no track on M5 to M7, where
registers 16 and 17 reach over the macros.

The macro models have one typical view, and the power run gives every macro about 3.0 mW whatever its size, well above
the estimate of the plan (0.6 mW for each 64x28). Every power and drop figure that involves the macros rests on that.

Test
----

The scan ports stand in the RTL with ``scan_out`` tied low, and the flow stitches 12 chains. ``scan_en`` is the shift
enable. ``scan_mode`` selects test mode, in which the resets come straight from their ports, the lane write sides are
cleared straight from ``lane_rst_n_N``, the ``clk_cfg`` gate is open and the divider is not reset. About 8,000 scan
flops give chains of about 670 flops, about 3.3 us per load at 200 MHz. The asynchronously reset flops listed under
Resets stay out of the chains.

In test mode the tester drives all five clock ports from one 5 ns test clock, with their rising edges aligned at the
ports, and captures with one clock at a time. Each test input is launched with one clock, and its budget of half the
period counts from that clock's mean register arrival:

.. list-table::
   :header-rows: 1
   :widths: 30 70

   * - clock
     - test inputs
   * - ``lane_rclk_N``
     - ``lane_data_N``, ``lane_valid_N``, ``scan_in[N]`` for chains 0 to 3
   * - ``clk_cfg``
     - AXI inputs
   * - ``clk_core``
     - ``scan_en``, ``scan_mode``, ``core_rst_n``, ``cfg_rst_n``, ``lane_rst_n_N``, ``merge_seg_start``,
       ``scan_in[4]`` to ``scan_in[11]``

``scan_en`` and the lane resets also reach lane registers, which see them from the later ``clk_core`` insertion. If the
tester skews a lane clock port against ``clk_core``, that skew must stay within the hold slack of those paths.


Verification
------------

A bit-exact Python model is written from this document and the ports and registers document. The self-checking
testbench runs on Verilator, and its runs are named by the ``test`` plusarg. The runs ``workload`` and ``saturate``
compare every output cycle with vectors from the Python model, and every run compares the outputs with a model inside
the bench and measures the latency of each load.

.. list-table::
   :header-rows: 1
   :widths: 24 76

   * - run
     - content
   * - ``test=workload``
     - sustained workload from the pattern with no lane activity, 36 segments that change taps, coefficients and table
       or restart the pattern at gaps that are not multiples of five, unloaded starts back to back, a start right after
       the COMMIT that finds it not ready, table and pattern reads while running, ``FIGURE`` lines
   * - ``test=lanes``
     - sustained workload from the lanes, four lane clocks at unrelated phases with offsets of up to 60 ppm, three words
       of skew, 40 loads of taps, coefficients and table, two loads with the low coefficient bits flipped, counters
       checked, ``FIGURE`` lines
   * - ``test=switch``
     - source switched both ways, a COMMIT armed while the pattern runs restarts it, three starts in a row, pattern
       loops of one and two words, short segments of odd lengths, PATTERN_LAST written while the loop runs, pattern
       word 0 rewritten while a pattern COMMIT is armed
   * - ``test=saturate``
     - vectors whose taps and coefficients saturate the pulse shaper, the butterfly and the predistorter
   * - ``test=axi``
     - reset values, field widths, every refusal, the shadow set locked by an armed COMMIT, the predistorter refused
       from a run COMMIT until ``merge_valid`` has fallen, table and pattern accesses in every frame phase, a write and
       a read pending together, a COMMIT write held across the clear of the previous COMMIT, SEG_BITPOS and SEG_STATUS
       read as zero after reset
   * - ``test=core_reset``
     - core reset in mid-traffic with a COMMIT armed and ready, refusals during the reset, starts during it and in the
       first cycles after it, a start in cycle R, a table write and a pattern read caught by a reset, the frame phase
       after the release, a two-cycle pulse
   * - ``test=cfg_reset``
     - configuration reset with a write waiting, with a write accepted and unanswered, with a table read in flight,
       three cycles after a start that loads, across a start, as a pulse of two ``clk_cfg`` edges, and in test mode
       (``scan_mode`` high), where it comes straight from its port
   * - ``test=lane_reset``
     - each lane reset alone in mid-traffic, a two-period pulse, a stopped lane clock with its reset pulsed, each
       followed by a relock and a clean stretch with every counter at zero, and each lane reset pulsed in
       ``scan_mode`` with the buffers empty, which must count no word and leave the lanes to relock after test mode
   * - ``test=lane_restart``
     - one lane clock stopped through its reset and restarted 0 to 40 words after the reset ends, with the marker
       period coded into the lane data, so that a lock one period off shows in the output, checked bit exact after the
       drain restarts, with RELOCK and LOSS at zero
   * - ``test=lane_skew``
     - lane 3 behind lane 0 by 4.5 words (``+skew_words`` sets another value), confirming from the first marker at
       power-on, after a lane reset and after a relock, then four wander cases (``+wander`` picks one): lane clocks
       locked to ``clk_core``, the lanes one word early when the drain starts and drifting at 100 ppm to one word late,
       with row 3 at the edges of the frame positions where a three-row start fill underruns, every output cycle against
       the model and every counter at zero, and last the lanes held at a lead of exactly five words (the earliest lane
       one word early and the latest one word late), not aligned after the first marker and aligned at the next, at
       power-on, after a reset of each lane and after a relock, with the marker period coded into the lane data and
       DISCARD checked exactly, then 18 cases of lanes aligning at leads of 0 to 5 words with one lane's data word 1 to
       12 words before the first common marker equal to the marker, at power-on and after a relock, each checked every
       cycle against the model, with UNDERRUN and LOSS at zero, RELOCK exact, the lanes aligned at most two marker
       periods late and DISCARD exact for the delay (``+case`` picks one), and last data words equal to the marker while
       a lane segment runs, at every row position 1 to 17 over the four lanes, two lanes in one row, two in a row in one
       lane and one each side of a marker, with every output cycle against the model and RELOCK, UNDERRUN, DISCARD and
       LOSS at zero
   * - ``test=lane_stop``
     - 256 cases of a lane clock stopped without its reset (W6), other lanes stopped together, a lane reset while
       another lane is stopped (W7) and a marker left out on the trailing lane at a lead of at least two words (LOSS
       only in that lane, DISCARD exact, aligned two marker periods after the relock), over stop lengths and lane
       phases at both edges of each failing window, with segments started at least every 40 cycles until the lanes
       drain again, every drain compared with the model and RELOCK checked exactly
   * - ``test=lane_errors``
     - a word left out on one lane, a marker left out on one lane, marker-valued data words in a row position
       carried in their rows with no relock, data in place of the markers, a lane clock stopped without a reset, with
       the counters checked after each relock, and a one-edge core and lane reset in test mode that must clear UNDERRUN

On the current RTL every run passes, every drain starts in the first frame-phase-0 cycle after the fourth row of its
marker period is stored, and the bench reports ``words_per_kcycle`` 1000 and ``segment_latency_cycles`` 17.

signoff's mutant check catches 29 of 30 drawn mutants over all modules, with one more proved equivalent, and 18 of 20
in control logic. Three survive, and no test that follows this specification can catch them:

- ``marker8_valid`` forced high in the pulse shaper. The load bit never rises without valid, and every later use of
  valid is combined with load, so no output changes.
- the counter clear held for a second cycle. Events in that window may or may not be counted, as the ports and
  registers document states.
- the load-in-flight count of the merge port never falling. It only keeps the pipeline clock gate open while the engine
  is stopped, which changes power and no output.

Earlier draws also took the test enable of every clock gate held low, which survives as well. It matters only with
``scan_en`` high, when the scan chains that the layout adds are shifted, and ``make check-scan`` shifts every chain of
the final netlist.

Our own checks cover what ``signoff`` does not measure:

.. list-table::
   :header-rows: 1
   :widths: 24 76

   * - target
     - check
   * - ``make check-xprop``
     - four-state Icarus run, no control output unknown after reset and ``merge_sample`` zero while ``merge_valid`` is
       low
   * - ``make check-scan``
     - scan shift through every chain of the netlist that it is given, the final one under ``make signoff``
   * - ``make check-vt``
     - SLVT share of the cells, under 32%
   * - ``make check-floorplan``
     - placed design against the floorplan and scan targets
   * - ``make check-clocks``
     - insertion and skew of ``clk_core`` (with ``clk_cfg``) and of each lane clock, macros counted, at SS in ``func``,
       and the ``clk_cfg`` register mean within 40 ps of the ``clk_core`` one at SS and FF in both modes, one corner
       and mode a session
   * - ``make check-gray``
     - each Gray pointer bus at SS: spread of the bits' arrival at the first synchronizer flop, counted from each
       clock's own port, within 200 ps, and launch to that flop within 600 ps


RTL freeze
----------

The RTL and the testbench are frozen as they stand at commit f9dea33. The routed block agrees with the bench: the
final netlist passes all nine bench runs in signoff's gate simulation and is proved equal to the synthesized netlist
(sign-off run SO1). From here on an RTL change needs a reason from a report, a review or a failing test, and the
commit that makes it names that reason.

One change has been made since. The reset drain in ``txdsp_lane_feed`` now lasts until a reset lane's first word after
the reset reaches its head (W1 in the design review). The reason is the failing run ``test=lane_restart``, in which a
lane whose clock stayed stopped through its reset locked one marker period away from the others and wrong data reached
the merge port. The change adds one 4-bit register and renames nothing. The bench gained ``test=lane_restart`` and
``test=lane_skew`` and a scan-mode lane reset in ``test=lane_reset`` with it.

Release 1.2 carries two more, each with its failing run. Every waiting marker now expires while a lane buffer is full
(``backlog_flush`` in ``txdsp_lane_feed`` and a full flag from each ``txdsp_lane_rx``), for W6 and W7 and the run
``test=lane_stop``. The lane reservoir starts at four rows and holds six (W8, A4), for the wander cases of
``test=lane_skew``.

Release 1.3 carries two more. A marker waiting at a lane head expires at the sixth pop of another lane instead of the
fifth (M1), for the five-word case of ``test=lane_skew``, and a relock at the marker position pops every head (K1),
for the marker left out in ``test=lane_stop``.
