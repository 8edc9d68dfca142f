Highland-LDPC specification
===========================

Highland-LDPC decodes one lane of a memory-link optical DSP. It takes the
4-bit channel LLRs of a spatially coupled LDPC code on a 64-bit valid/ready
stream, decodes each frame in one of four identical window decoders, and
returns the information bits in frame order on a 64-bit valid/ready stream
with a status word on each frame's last word. The design is built in ASAP7
at 1.0 GHz as four copies of one hardened partition, ``decoder``, inside the
top level ``highland``. The top holds the frame store, the reorder buffers
and the node of an 8-bit register ring that runs on its own 200 MHz clock.

This document is the specification that the RTL, the reference model in
``model/`` and the testbench are written from. What is seen at the ports and
registers is in :doc:`interface`; the review findings and their tests are in
:doc:`design_review`.

Code
----

The code is a protograph spatially coupled LDPC code with coupling memory 2
and lifting Z = 16.

=============================  ==================================================
Item                           Value
=============================  ==================================================
Lifting Z                      16
Columns per position           10 (columns 0 to 7 information, 8 and 9 parity)
Check layers per position      2 (layer 0 and layer 1), 16 rows each
Row degree                     15: five circulants at each of positions c, c-1, c-2
Column degree                  3
Positions per frame            24 (0 to 23)
Tail                           positions 22 and 23 carry zero information bits
Sent LLRs per frame            22 x 160 + 2 x 32 = 3,584 (224 words)
Information bits per frame     22 x 128 = 2,816 (44 words)
Rate                           2,816 / 3,584 = 0.786
=============================  ==================================================

Column sets and order
~~~~~~~~~~~~~~~~~~~~~

Layer 0 of every check position connects to columns C0 = (0, 1, 2, 3, 8) of
each of its three positions, and layer 1 to C1 = (4, 5, 6, 7, 9). The lists
are ordered: entry g of the list is the column that group g of the layer
reads (see the schedule). Column ``C_l[g]`` of position ``c - d`` is joined to
layer l of check position c by the circulant with shift ``S[l][d][g]``: row r
of the layer contains bit ``(r + S[l][d][g]) mod 16`` of that column.

========  ========  ===================
Layer l   Offset d  S[l][d][0..4]
========  ========  ===================
0         0         13, 0, 5, 2, 0
0         1         13, 1, 3, 4, 11
0         2         5, 4, 10, 14, 15
1         0         11, 10, 2, 2, 10
1         1         7, 15, 5, 8, 7
1         2         8, 14, 12, 10, 15
========  ========  ===================

The shifts were drawn by the model's matrix generator (seed 2026) as the
first set without a 4-cycle. Note that the two layers never share a column,
so the frame is two interleaved component codes of 80 columns and 16 rows a
position. This is what lets every layer share no column with the two layers
scheduled before it at three circulants a cycle (see the schedule). Among
the column sets that give every column one edge at each offset, each set
that allows such an order splits into two component codes, which the
model's schedule search shows exhaustively.

The code has codewords of weight 6 (for example bits 7 and 15, 4 and 10,
and 13 and 11 of columns 5 and 6 at positions p, p+1 and p+2), which the
rule against 4-cycles alone does not exclude. They set the floor of
undetected errors in the model's performance run, where a frame with wrong
bits can pass its parity check.

Positions outside the frame do not exist: check 0 sees only position 0,
check 1 positions 0 and 1. Their edges are read as known zeros (see
quantization). There are no check positions above 23.

Encoding
~~~~~~~~

The parity column of layer l at offset 0 is ``C_l[4]`` (column 8 for layer 0,
column 9 for layer 1). Positions are encoded in order 0 to 23: for each row
r of layer l of check c, bit ``(r + S[l][0][4]) mod 16`` of column ``C_l[4]``
of position c is the XOR of the other 14 bits of the row. Information
columns of positions 22 and 23 are zero.

Frame format
~~~~~~~~~~~~

An LLR word is one column of one position: bits ``[4b+3:4b]`` hold the LLR of
bit b of the column, a 4-bit two's complement value where positive means
that a 0 is more likely. A frame is sent as positions 0 to 21 with columns
0 to 9 each, then columns 8 and 9 of position 22 and of position 23, 224
words in all. A decoded word holds four information columns: word 2k is
columns 0 to 3 of position k and word 2k+1 columns 4 to 7, with bit b of
column j at bit ``16 (j mod 4) + b``. A frame returns 44 words.

Quantization
------------

================================  ============================================
Quantity                          Format
================================  ============================================
Channel LLR                       4-bit signed, -8 to 7
Saturation level ``sat``          0 to 7, taken per frame (0 sets every
                                  prior to 0, so every frame decodes to zeros
                                  and passes; it is not a useful setting)
A posteriori value (APP)          8-bit signed, -127 to 127
Prior of a sent bit               ``4 * clamp(L, -sat, sat)``
Prior of a tail information bit   +127
Check message R                   sign and 6-bit magnitude, -63 to 63
Variable-to-check value Q         9-bit signed, ``APP - R_old``
Offset                            2
================================  ============================================

An edge to a position before the frame reads APP = +127. Because
``|R_old| <= 63`` and ``|Q|`` is saturated at 63, such an edge always gives
Q = +63 to the row, and its write-back is dropped.

Layer update
~~~~~~~~~~~~

A layer update reads the 15 circulants of the layer, 16 rows at a time. For
row r and edge e (e = 3g + b, where g is the group and b the APP bank of the
edge's position, see below):

1. ``Q_e = APP_e - R_old_e``, where ``R_old_e`` is the message that this row
   sent on edge e at its previous update, or 0 at the check's first update.
2. ``m_e = min(|Q_e|, 63)`` and ``s_e = 1`` when ``Q_e < 0``.
3. ``min1`` is the least ``m_e``, ``idx`` the lowest e that has it, ``min2``
   the least ``m_e`` over the other 14 edges, and ``P`` the XOR of all 15
   ``s_e``.
4. ``R_new_e`` has magnitude ``max((e == idx ? min2 : min1) - 2, 0)`` and is
   negative when ``P xor s_e`` is 1.
5. ``APP_new_e = clamp(Q_e + R_new_e, -127, 127)``.

The row's check state is ``min1``, ``min2``, ``idx`` and the 15 signs
``s_e``, 31 bits. ``R_old`` is rebuilt from it by step 4. The hard decision
of a column bit is 1 when its APP is negative.

Decoding schedule
-----------------

The decoder works in slides of 50 cycles. A slide runs ten layer updates of
five cycles each, three circulants a cycle (48 edge lanes). Slide s of frame
n updates check positions s to s+4 of the global sequence in which frame
n+1's check 0 follows frame n's check 23: slides 20 to 23 of frame n also
run the first updates of frame n+1's checks 0 to 3. Every check is
therefore updated exactly five times, and every slide has ten layers. A
frame takes 24 slides, 1,200 cycles, from the start of one frame to the start
of the next.

Slide order
~~~~~~~~~~~

The slots of a slide run the layers below, where i is the check position
relative to the slide (check s+i) and l the layer. Slot k starts at cycle
5k of the slide.

====  ===  ===  ====  ===  ===
Slot  i    l    Slot  i    l
====  ===  ===  ====  ===  ===
0     0    0    5     0    1
1     3    0    6     3    1
2     1    1    7     1    0
3     4    1    8     4    0
4     2    0    9     2    1
====  ===  ===  ====  ===  ===

With this order, each layer shares no column with the two layers before it,
across slide boundaries too. The third layer before it may share columns,
but because every layer reads ``C_l[g]`` in group g at every offset, a shared
column is read in the same group by both, 15 cycles apart, after its
write-back. The same check's successive updates are at least three slots
apart. The reference model checks all of this for every slide.

Retiring and dropped writes
~~~~~~~~~~~~~~~~~~~~~~~~~~~

Variable position s is retired in slide s: its hard decisions are taken
from the last write-back of each of its columns in slide s. Checks s+1 and
s+2 go on reading and updating it until their own final updates. The update
of check s in slide s (slots 0 and 5) is that check's final update. Its
write-backs to positions s-1 and s-2, which are retired, are dropped, since
no check will subtract that message again. Every other write-back is made.
Write-backs to positions before the frame are dropped.

Loading
~~~~~~~

Slide s loads position s+5 (of the following frame when s+5 > 23). The
dropped write-backs of slot 0 and slot 5 to position s-1 free ten write
cycles in the bank of position s-1, which is also the bank of position s+5.
Column ``C_l[g]`` of position s+5 is written in the cycle in which slot
``5l``'s write-back of ``C_l[g]`` to position s-1 would have been, that is at
slide cycles 11 to 15 for ``C0`` and 36 to 40 for ``C1``. Position s+5 is
first read in slide s+1, slot 3, after all ten writes. Loading therefore
never takes a cycle from the layer pipeline. The load unit holds all of a
position's words before its slide starts. For positions 22 and 23, columns
0 to 7 are written as +127, in the same cycles as any other load, and only
columns 8 and 9 come from the stream.

Frames and idle
~~~~~~~~~~~~~~~

The decoder's slide counter runs 0 to 23 and then starts again. The frame
whose checks 0 to 23 fall in those slides is the current frame; a following
frame joins in slide 19, whose load is its position 0.

* A following frame joins at the start of slide 19 when its position 0 is
  held by the load unit. Otherwise no frame joins in this round.
* When a slide starts, it waits while its load position belongs to a frame
  in the decoder and is not yet held, and, in slides 1 to 22, while the
  decoder has fewer than two output credits. Waiting adds idle cycles
  between slides and changes nothing else.
* When no current frame is present, slides 1 to 18 are skipped, and the
  decoder waits at the start of slide 19 for a frame. A frame that arrives
  at an idle decoder therefore starts with slides 19 to 23 (its warm-up)
  before its own slide 0.

Under sustained load a decoder starts a frame every 1,200 cycles with no
idle cycle, and the four decoders together take one frame every 300 cycles.

A frame that joins holds the current frame's last word until its own
position 5 is held, since slides 20 to 23 load its positions 1 to 4 and
slide 0, at whose cycle 12 the current frame's last word is sent, loads its
position 5. The top therefore sends a frame to its decoder only once the
frame's first 60 words (positions 0 to 5) are in its slot or the frame has
ended, so a frame's input that stops after its start word never holds back
an earlier frame.

This bounds the time from the transfer of frame n's last word to its last
word out, with ``dec_ready`` high. Frame n's slot has opened by that
transfer, since the framer takes no other word while a start word waits
for its slot, and frame n-2 opened its slot, that of frame n-8, before it.
A slot frees only once its 224th word has been read, and a word is read
only into a free place of the load unit's 20-word ring, so by then the
decoder has released positions 0 to 20 of frame n-8. Position 20 is loaded
in slide 15, so at the transfer the decoder of frame n is at slide 15 of
frame n-8 or later, and frames n-4 and n are whole.

* Before slide 19 of frame n-8, frame n-4 joins in that slide and frame n
  in slide 19 of frame n-4. From slide 15 that is 9 slides to end frame
  n-8, 24 for frame n-4, 24 for frame n and 12 cycles to frame n's last
  word in the next slide 0, 2,862 cycles.
* The worst case is that slide 19 of frame n-8 starts without frame n-4,
  whose position 0 is not yet held. That can happen up to the input path's
  latency after the transfer. The decoder then ends frame n-8 in slides 19
  to 23 and the next slide 0, runs frame n-4's warm-up (5 slides) and its
  24 slides, in whose slide 19 frame n joins, and frame n's 24 slides and
  12 cycles. That is 59 slides and 12 cycles, 2,962 cycles from slide 19.
* Any later state of the decoder, and the first frames after a reset, which
  have no frame n-8 or n-4, leave fewer slides.

The input path, from a frame's 60th word or its end to its position 0
held, and the output path, from the retire unit to the port, take at most
32 cycles together, since a frame into an idle block leaves 1,554 cycles
after its start word and spends 60 cycles on its first 60 words and 1,462
in its decoder (slides 19 to 23, its 24 slides and 12 cycles). The words
of the three frames before it, which leave first and can end in the same
cycles, add at most 3 x 44 cycles, so the interface gives
2,962 + 32 + 132 = 3,126 cycles.
The count assumes that no decoder waits for output credits in these
slides. A decoder waits so only while its buffer holds a whole frame that
cannot leave and 19 words of the next, that is while an earlier frame of
another decoder ends at least ten slides after its own.

Frame status
~~~~~~~~~~~~

The hard decisions of each retired position are checked against the parity
rows. When position p is retired, each of its ten columns' 16 decisions are
rotated by the layer's shift and XORed into the 16-bit syndromes of the
layers of checks p, p+1 and p+2 that contain it (checks above 23 are
skipped). After position p's contribution, check p's syndrome is complete,
and its unsatisfied rows are counted. The frame's status is known once
position 23 has retired, and is sent with the frame's last word, so the last
data word (the second word of position 21) waits for it.

============  ===================================================
Status bits   Meaning
============  ===================================================
[15]          The frame failed: at least one parity row unsatisfied
[14]          The frame was short: it ended before its 224th word
[13:12]       Decoder that decoded the frame (frame number mod 4)
[11:10]       0
[9:0]         Unsatisfied parity rows, 0 to 768
============  ===================================================

The decoder sends bit 15 and bits 9:0 on its 11-bit ``dec_status``; the
top adds bit 14 and bits 13:12.

Layer pipeline
--------------

An APP word's read to its write-back takes 11 cycles, one less than the
requirement's 12. Group g of the layer that starts at cycle T is handled as
follows.

=========  ===============================================================
Cycle      Work
=========  ===============================================================
T+g        Read addresses presented to the three banks
T+g+1      Read data captured beside the banks
T+g+2      Circulant shift to row order
T+g+3      ``Q = APP - R_old``
T+g+4      ``m`` and ``s``; per-row running ``min1``, ``min2``, ``idx``, ``P``
T+8        Row minima final (group 4)
T+g+9      ``R_new``; ``APP_new = clamp(Q + R_new)``
T+g+10     Inverse shift to column order
T+g+11     Write data and address presented, written at the cycle's end
=========  ===============================================================

Q waits in a delay line from cycle T+g+4 to T+g+9. Two sets of row-minimum
registers alternate between successive layers. The check state of the layer
(four 128-bit words, rows ``4w`` to ``4w+3`` in word w) is read one slot
ahead, at cycles T-5 to T-2, and written at cycles T+9 to T+12. A check's
next update starts at least 15 cycles later, so its read follows the write.
The first update of a check (i = 4) reads no state and takes ``R_old = 0``.

Memories
--------

APP memory
~~~~~~~~~~

Three banks; bank b holds the positions p with ``p mod 3 = b``. A bank is
two fakeregfile_64x64 side by side as one 64 x 128 memory; a word is one
column, 16 values of 8 bits, value k at bits ``[8k+7:8k]``. Position p uses
slot ``(p div 3) mod 4``, and column j of it is at address ``16 * slot + j``.
A position lives from its load (slide p-5) to its last read (slide p+2), so
four slots are enough, and the same rule serves every frame because 24 is a
multiple of 12. The two halves of a bank share their addresses and enables.

Check-message memory
~~~~~~~~~~~~~~~~~~~~

Two fakeregfile_128x64 side by side as one 128 x 128 memory. Layer l of
check c keeps its state words at addresses ``8 * (c mod 8) + 4 * l + w``
(w = 0 to 3); addresses 64 to 127 are unused. Row r's 32-bit field is at
bits ``[32 (r mod 4) + 31 : 32 (r mod 4)]`` of word ``r div 4``: ``min1`` in bits
5:0, ``min2`` in 11:6, ``idx`` in 15:12 and ``s_e`` in bit 16+e; bit 31 is 0.

Edge lanes and banks
~~~~~~~~~~~~~~~~~~~~

In group g of layer (check c, layer l), bank b reads column ``C_l[g]`` of
position ``c - d`` with ``d = (c - b) mod 3``, and the row unit's edge index
is ``e = 3g + b``.

Decoder partition
-----------------

The decoder holds the load unit, the APP memory, six circulant shifters,
48 edge lanes in 16 rows of three, the check-message memory, the scheduler,
and the retire unit. It has no configuration input: the saturation level
comes with each frame's words.

Ports
~~~~~

=====================  ====  ====================================================
Port                   Dir   Description
=====================  ====  ====================================================
``clk``                in    Core clock
``rst_n``              in    Reset, active low, synchronous to ``clk``
``scan_en``            in    Scan shift enable
``scan_in[3:0]``       in    Scan chain inputs
``scan_out[3:0]``      out   Scan chain outputs
``llr_valid``          in    An LLR word is present
``llr_data[63:0]``     in    LLR word
``llr_sat[2:0]``       in    Saturation level of the word's frame
``llr_credit``         out   One pulse for each LLR word freed
``dec_valid``          out   A decoded word is present
``dec_data[63:0]``     out   Decoded word
``dec_last``           out   Last word of a frame
``dec_status[10:0]``   out   Frame status bits 15 and 9:0, with ``dec_last``
``dec_credit``         in    One pulse for each word freed by the reorder buffer
``stat_done``          out   One-cycle pulse when a frame's last word is sent
``stat_fail``          out   With ``stat_done``, when the frame failed
=====================  ====  ====================================================

All ports are registered inside the partition. The streams use credits:
the sender starts with the receiver's buffer depth (20 LLR words; 64 decoded
words), decrements it for each word sent, and increments it for each credit
pulse. Every frame on ``llr_*`` has exactly 224 words; the top pads a short
frame. Once a frame's first word is sent, the decoder can take the frame in
beside its current frame, and it then sends the current frame's last word
only after it holds the new frame's position 5. A sender must therefore
start a frame on ``llr_*`` only when it can send the frame's first 60 words
without waiting for its own input; the top keeps this rule (see Frames and
idle).

Load unit
~~~~~~~~~

The load unit keeps the LLR words in a 20-word ring in stream order, so
that the 2-word positions of the tail take only two places. A frame's word 0
is column 0 of position 0, and positions 22 and 23 have only
columns 8 and 9; the word count alone keeps the positions aligned, because
every frame on ``llr_*`` has exactly 224 words. A position is held once all
its words are in the ring. It is released once it is written, and then
returns one credit for each word it held (10, or 2 for positions 22 and 23).

Retire unit
~~~~~~~~~~~

The retire unit captures, for the position being retired, every write-back
with i = d (the position s of slide s) that is not dropped, keeping the last
one of each column. At cycle 12 of slide s+1 it sends position s's two words
(positions 0 to 21), adds the position's decisions to the syndromes and
completes check s. The second word of position 21 is held until position 23
is retired, then sent with ``dec_last`` and the status.

Top level
---------

Input
~~~~~

The input has a skid buffer, so ``llr_ready`` is a register. The framer
accepts a word when ``llr_valid`` and ``llr_ready`` are both high.

* Between frames, a word with ``llr_start`` high opens frame n in slot
  ``n mod 6``, to be decoded by decoder ``n mod 4``, once that slot is free
  and the decoder is enabled. The saturation level in force in the cycle
  before the word is taken, whose enable raised ``llr_ready``, is kept with
  it and stored with the slot. Until then
  ``llr_ready`` is low.
* Between frames, a word with ``llr_start`` low is accepted and dropped.
* Within a frame, words are stored in order. The frame ends after its
  224th word.
* A word with ``llr_start`` high within a frame ends that frame short and
  then opens the next frame as above. The missing words of the short frame
  are read as zero LLRs, and its status has bit 14 set.
* While enable is 0, no frame is opened; a frame already open is taken to
  its end.

Frame store and slot readers
~~~~~~~~~~~~~~~~~~~~~~~~~~~~

Six fakeram_256x64 single-port slots hold one frame each, word k at address
k. Decoder d reads its frames (n = d, d+4, d+8, ...) from slot ``n mod 6`` in
word order, as far as the words written and its credits allow, and a slot
is free again when its 224th word has been read. A frame's reading starts
only once 60 of its words are written or it has ended (see Frames and
idle). A slot read and a write
from the input to the same slot in one cycle cannot both happen: the read
goes first and the input waits.

Reorder buffers and output
~~~~~~~~~~~~~~~~~~~~~~~~~~

Decoder d writes its words into its own fakeregfile_64x64, used as a
64-word circular buffer. The output reads frames in the order in which they
were opened: frame n's 44 words from buffer ``n mod 4``, then frame n+1's.
Each word read returns one credit to its decoder. The output has a skid
buffer in front of the ``dec_*`` port.

Register ring and counters
~~~~~~~~~~~~~~~~~~~~~~~~~~

The ring node, on ``ring_clk``, forwards every byte that it takes one cycle
later and answers the packets addressed to it (see :doc:`interface`). The
control register's enable and saturation level reach the core domain
through a four-phase request/acknowledge handshake that repeats without
pause, so the core copy follows a ring write (the interface gives when a
write is in force). Counters of frames decoded and failed (per decoder) and
of short frames are kept on ``clk``. A ring write to the snapshot register starts a second handshake,
which copies all counters at once into holding registers on ``clk``; the
ring side then copies those into its own read registers.

``pma_flag[d]`` is a register that takes the failed bit of each frame of
decoder d with ``stat_done``, when the frame's last word leaves the decoder,
and clears in a core reset.

Resets
~~~~~~

``rst_n`` and ``ring_rst_n`` are asynchronous inputs. Each is synchronized by
two flip-flops in its own domain, and every flip-flop of that domain is
reset synchronously by the result. The partitions get the core reset through
two more register stages.

================  ==============================  =======================
Reset             Minimum length                  Why
================  ==============================  =======================
``rst_n``         16 ``clk`` cycles               two synchronizer stages,
                                                  two distribution stages
                                                  and one cycle to clear,
                                                  with margin
``ring_rst_n``    4 ``ring_clk`` cycles           two synchronizer stages
                                                  and one to clear
================  ==============================  =======================

A core reset alone clears the decoders, the frame store, the reorder
buffers, the counters and the frame number, and returns the core copy of
the control register to its reset value until the next handshake brings the
ring's value (the interface's Resets table gives when). The ring goes on
forwarding bytes. A ring reset alone returns the control register to its
reset value (the core follows through the handshake), clears the ring's
copies of the counters and any pending snapshot, and leaves the core
counters as they are. While a domain is in reset, its ports accept nothing:
``llr_ready`` and ``dec_valid`` are low in a core reset (their flops take
the synchronized reset one cycle before the rest of the core), and
``ring_in`` is ignored and ``ring_out_valid`` is low in a ring reset. After
a ring reset the node keeps ignoring ``ring_in`` until it samples
``ring_in_valid`` low, which the reset's last cycle can do, so a packet
stream that runs on through the reset is never numbered from a byte other
than byte 0.

Clocks and modes
----------------

======  ========  ===========  ==============
Mode    ``clk``   ``ring_clk`` Case analysis
======  ========  ===========  ==============
func    1.0 ns    5.0 ns       scan_en = 0
shift   10 ns     10 ns        scan_en = 1
======  ========  ===========  ==============

The clocks are asynchronous. Setup is met at SS (0.63 V, 100 C) and hold at
SS and FF, with 30 ps of setup and 8 ps of hold uncertainty, 5% OCV, and
10% on the SRAMs, whose views are typical only. Clock gates are ICGx1 cells
with their test enable on ``scan_en``, behind a wrapper. Scan flip-flops
have no asynchronous reset, which is why every reset is synchronous.

Size
----

The edge rate E (circulants a cycle) is 3. With three single-read APP banks
E = 3 is the only value of the mission's range of 2 to 4 that meets the
frame time: E = 2 needs 7.5 cycles a layer (1,800 cycles a frame), and E = 4
needs a fourth bank, since a layer reads its three positions from three
banks.

At the first synthesis the decoder partition has 60,551 cells and 9,448
flip-flops, and the top outside the partitions 11,540 cells and 3,000
flip-flops. The partition's planned size is therefore corrected from the
first estimate of 26,000 cells to about 60,000. The flops account for most
of the difference: the Q delay line holds 2,592 (48 lanes of 9 bits for six
stages), the load ring 1,280, the two sets of row minima 1,024 and the
check-state staging 992. The floorplan derives the outlines from these
counts (see :doc:`floorplan`).
