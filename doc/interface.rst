Highland-LDPC interface
=======================

This page gives what is seen at the ports and registers of ``highland``,
fully enough to verify the block from its ports. The algorithm and the
internal structure are in :doc:`specification`.

Ports
-----

=========================  ====  =========  =====================================================
Port                       Dir   Edge       Description
=========================  ====  =========  =====================================================
``clk``                    in    south      Core clock, 1.0 GHz
``rst_n``                  in    south      Core reset, active low, asynchronous
``ring_clk``               in    south      Ring clock, 200 MHz, asynchronous to ``clk``
``ring_rst_n``             in    south      Ring reset, active low, asynchronous
``ring_in[7:0]``           in    south      Ring byte from the previous lane
``ring_in_valid``          in    south      ``ring_in`` holds a byte
``ring_out[7:0]``          out   south      Ring byte to the next lane, registered
``ring_out_valid``         out   south      ``ring_out`` holds a byte, registered
``llr_data[63:0]``         in    west       Sixteen 4-bit LLRs, one column of one position
``llr_valid``              in    west       ``llr_data`` and ``llr_start`` are valid
``llr_start``              in    west       The word is the first of a frame
``llr_ready``              out   west       The block takes the word, registered
``dec_data[63:0]``         out   east       Decoded word
``dec_valid``              out   east       ``dec_data``, ``dec_last``, ``dec_status`` valid
``dec_last``               out   east       Last (44th) word of a frame
``dec_status[15:0]``       out   east       Frame status, valid with ``dec_last``
``dec_ready``              in    east       The receiver takes the word
``pma_flag[3:0]``          out   north      Bit d: the frame that last left decoder d failed
``scan_en``                in    south      Scan shift enable, 0 in functional mode
``scan_in[19:0]``          in    south      Scan chain inputs
``scan_out[19:0]``         out   south      Scan chain outputs
=========================  ====  =========  =====================================================

All outputs come straight from registers. Chains 0 to 15 are the
partitions' (four each, decoder d on chains 4d to 4d+3), 16 to 18 are the
top's ``clk`` flip-flops, and 19 holds the ``ring_clk`` flip-flops.

Streams
-------

A transfer takes place on a rising edge of ``clk`` when valid and ready are
both high. A word offered with valid high and ready low must be held
unchanged until it is taken. ``llr_ready`` does not depend on ``llr_valid``
in the same cycle, and ``dec_valid`` does not depend on ``dec_ready``.

LLR input
~~~~~~~~~

A frame starts with the transfer of its start word, the word with
``llr_start`` = 1, also where that word ends the frame before it short.
Frames are numbered from 0 after reset in the order of their starts, and
frame n is decoded by decoder ``n mod 4``.

=======================================  =========================================================
Situation                                Outcome
=======================================  =========================================================
Between frames, ``llr_start`` = 1        Taken as word 0 of a new frame once slot ``n mod 6`` is free
                                         and enable is 1; ``llr_ready`` stays low until then
Between frames, ``llr_start`` = 0        Taken and dropped
Within a frame, ``llr_start`` = 0        Taken as the next word; the 224th ends the frame
Within a frame, ``llr_start`` = 1        Taken at once as word 0 of the next frame; the open frame
                                         ends short (its missing words count as zero LLRs, status
                                         bit 14), and ``llr_ready`` stays low until the next
                                         frame's slot is free and enable is 1
Enable cleared during a frame            The frame is taken to its end; no new frame opens
Core reset                               ``llr_ready`` is low from the fourth ``clk`` edge after
                                         ``rst_n`` falls until at least three cycles after it rises;
                                         a word taken before it falls is lost with the reset
=======================================  =========================================================

The saturation level in force at a frame's start applies to the whole
frame. A write to the control register is in force in the core for every
frame that starts 200 ns or more after the ``ring_clk`` edge that samples
the write's last byte. Frames that start earlier may use either value, but
never a mix. A start word between frames is taken only under enable 1, so
its frame always uses the level of a value with enable 1.

Decoded output
~~~~~~~~~~~~~~

Frames leave in frame order, 44 words each, the last
with ``dec_last`` high and ``dec_status``. ``dec_status`` is 0 on other words.
While ``dec_ready`` is low, words wait in the reorder buffers and then in the
decoders, and ``llr_ready`` falls once the frame store is full; no word is
lost or repeated.

=========  ===================================================
Status     Meaning
=========  ===================================================
[15]       The frame failed: at least one parity row unsatisfied
[14]       The frame was short
[13:12]    The decoder: frame number mod 4
[11:10]    0
[9:0]      Unsatisfied parity rows, 0 to 768
=========  ===================================================

The decoded bits and the status of every frame equal the reference model's
for the LLRs and saturation level of that frame.

Throughput
~~~~~~~~~~

With input always offered and the output always ready, each decoder ends
one frame every 1,200 cycles, and the block one frame every 300 cycles.
The testbench prints ``FIGURE decode_cycles N`` (the most cycles between
the last words of two successive frames of one decoder) and
``FIGURE frame_interval_cycles N`` (the mean cycles between successive
frames' last words, over whole rounds of four frames), both in steady state.

With ``dec_ready`` high, a frame's last word leaves at most 3,126 cycles
after the frame's last word is taken (its 224th word, or the start word
that ends it short), whatever the input does after it. A frame is sent to
its decoder only once 60 of its words (positions 0 to 5) have been taken or
it has ended, so no frame waits for a later frame's input. A frame into an
idle block whose words come one a cycle leaves 1,554 cycles after its
start, counted from the clock edge that takes its start word to the one
that takes its last output word.

Register ring
-------------

The ring carries packets of four bytes on ``ring_in`` with ``ring_in_valid``
high. The first valid byte after a cycle with ``ring_in_valid`` low is byte
0, and byte 3 of a packet is followed by byte 0 of the next. After a ring
reset the node takes no byte until it has sampled ``ring_in_valid`` low, in
the reset's last cycle or later. The bytes before that are neither acted on
nor forwarded, so a stream that runs on through the reset is taken up again
at a packet boundary.

======  ======================================================
Byte    Contents
======  ======================================================
0       ``[7:6]`` operation, ``[5:0]`` hop count
1       Register address
2       Data ``[15:8]``
3       Data ``[7:0]``
======  ======================================================

=========  ====================================================
Operation  Meaning
=========  ====================================================
``00``     None; forwarded unchanged
``01``     Write
``10``     Read
``11``     Response; forwarded unchanged
=========  ====================================================

Every byte taken leaves on ``ring_out`` one ``ring_clk`` cycle after it
arrives, with ``ring_out_valid`` high. A write or
read whose hop count is not 0 leaves with the hop count less one. One whose
hop count is 0 is for this lane: it leaves as a response with hop count 0.
A read response carries the register's value in bytes 2 and 3; a write
response carries the written data, and the write takes effect on byte 3.
A packet cut short by a gap is forwarded as far as it came, and a write in
it does not take effect.

Registers
~~~~~~~~~

============  ==========  =======  ====================================================
Address       Name        Reset    Contents
============  ==========  =======  ====================================================
``0x00``      ID          0x4C44   Read only
``0x01``      CONTROL     0x0071   ``[0]`` enable, ``[6:4]`` saturation level; other bits 0
``0x02``      SNAPSHOT    0x0000   Write ``[0]`` = 1 to take a snapshot; reads ``[0]`` = 1
                                   while one is pending; other bits 0
``0x10+d``    DONE_d      0x0000   Read only. Frames ended by decoder d
``0x14+d``    FAIL_d      0x0000   Read only. Failed frames of decoder d
``0x18``      SHORT       0x0000   Read only. Short frames
others        -           0x0000   Read as 0; writes ignored
============  ==========  =======  ====================================================

The counters are 16 bits, count on ``clk`` from the core reset and wrap.
DONE and FAIL count a frame when its last word leaves its decoder, which
can be before it leaves the block while the output is stalled. SHORT counts
a frame when the word with ``llr_start`` = 1 that ends it short is taken,
before the frame is decoded. ``pma_flag[d]`` takes status bit 15 of each
frame that DONE_d counts, in the same cycle.

A read of DONE_d, FAIL_d or SHORT returns the count as copied by the last
completed snapshot, and a snapshot does not clear the counts. A snapshot
copies all counters in one ``clk`` cycle; an event in that cycle is counted
after the copy and shows in the next snapshot. It completes within 10
``ring_clk`` cycles of the edge that samples the write's last byte. A write
to SNAPSHOT while one is pending is ignored. While the core is in reset a
snapshot stays pending, and completes with the cleared counts within 10
``ring_clk`` cycles after ``rst_n`` rises.

Resets
------

Both resets must be applied at power-up, ``rst_n`` for at least 16 ``clk``
cycles and ``ring_rst_n`` for at least 4 ``ring_clk`` cycles. After that
either may be applied alone at any time. Both clocks must run whenever the
block is in use, not only while a reset is low: with ``ring_clk`` stopped,
a core reset leaves the core at 0x0071 (enable 1, level 7) until the ring
clock runs again, whatever the ring's CONTROL holds.

=============================  ===============================================================
Reset                          Effect
=============================  ===============================================================
``rst_n`` alone                Frames in the block are lost; frame numbers start again at 0;
                               counters and ``pma_flag`` clear; CONTROL in the core returns
                               to 0x0071, and frames that start 200 ns or more after
                               ``rst_n`` rises use the ring's CONTROL (earlier ones may use
                               0x0071 or the ring's value, never a mix); the ring keeps
                               forwarding; ``dec_valid`` is low from the fourth ``clk``
                               edge after ``rst_n`` falls until a frame started after the
                               reset is decoded
``ring_rst_n`` alone           ``ring_out_valid`` is low from the fourth ``ring_clk`` edge
                               after ``ring_rst_n`` falls; a packet whose byte 0 is sampled
                               on the fourth ``ring_clk`` edge after ``ring_rst_n`` rises or
                               later, after a cycle with ``ring_in_valid`` low, is taken, and
                               bytes before it may be ignored; CONTROL returns to 0x0071
                               (and the core follows); the ring's snapshot values clear and a
                               pending snapshot is dropped; frames and core counters are
                               untouched
=============================  ===============================================================
