Ports and registers
===================

This document specifies what is seen at the pins of ``hasel_dsc`` and of its
partition ``port_engine``, and in the registers. The encoder has four pixel
inputs on ``clk_pix``, four PHY outputs on their own transmit clocks, and an
APB3 slave on ``pclk``. Each port engine talks to the top on ``clk_core``
through five interfaces: the input FIFO, the line buffers, the chunk
scheduler, the parameter broadcast, and the PHY side. Wherever two requests
can meet on one address or resource, the outcome is given, and the last
section collects those outcomes.

The clocks, resets and timing budgets are in *Hasel-DSC specification*, and
the coded stream itself is in *Coding algorithm*.


Top-level ports
---------------

``p`` runs from 0 to 3. Every output named here has the value given in the
last column while the logic that drives it is in reset.

.. list-table::
   :header-rows: 1
   :widths: 22 7 7 12 40 12

   * - Port
     - Dir
     - Width
     - Clock
     - Meaning
     - In reset
   * - ``clk_core``
     - in
     - 1
     -
     - core clock, 900 MHz
     -
   * - ``rst_core_n``
     - in
     - 1
     - async
     - core reset, active low
     -
   * - ``clk_pix``
     - in
     - 1
     -
     - pixel clock, 255 MHz
     -
   * - ``rst_pix_n``
     - in
     - 1
     - async
     - pixel reset, active low
     -
   * - ``pclk``
     - in
     - 1
     -
     - APB clock, 100 MHz
     -
   * - ``rst_apb_n``
     - in
     - 1
     - async
     - APB reset, active low
     -
   * - ``tx_clk<p>``
     - in
     - 1
     -
     - transmit clock of PHY ``p``, 405 MHz
     -
   * - ``rst_tx<p>_n``
     - in
     - 1
     - async
     - transmit reset of port ``p``, active low
     -
   * - ``pix<p>_data``
     - in
     - 60
     - ``clk_pix``
     - bits 29:0 pixel of slice ``2p``, bits 59:30 pixel of slice ``2p+1``,
       each ``{R[9:0], G[9:0], B[9:0]}``
     -
   * - ``pix<p>_sof``
     - in
     - 1
     - ``clk_pix``
     - first word of a frame
     -
   * - ``pix<p>_sol``
     - in
     - 1
     - ``clk_pix``
     - first word of a line
     -
   * - ``pix<p>_valid``
     - in
     - 1
     - ``clk_pix``
     - the word is offered
     -
   * - ``pix<p>_ready``
     - out
     - 1
     - ``clk_pix``
     - the word is taken in a cycle with ``pix<p>_valid``
     - 0
   * - ``apb_paddr``
     - in
     - 12
     - ``pclk``
     - byte address, bits 1:0 ignored
     -
   * - ``apb_psel``, ``apb_penable``, ``apb_pwrite``
     - in
     - 1
     - ``pclk``
     - APB3 control
     -
   * - ``apb_pwdata``
     - in
     - 32
     - ``pclk``
     - write data
     -
   * - ``apb_prdata``
     - out
     - 32
     - ``pclk``
     - read data in the access phase of a read, 0 otherwise
     - 0
   * - ``apb_pready``
     - out
     - 1
     - ``pclk``
     - 1, no wait states
     - 0
   * - ``apb_pslverr``
     - out
     - 1
     - ``pclk``
     - refused write (see Registers)
     - 0
   * - ``phy<p>_data``
     - out
     - 16
     - ``tx_clk<p>``
     - PHY data word
     - 0
   * - ``phy<p>_ctrl``
     - out
     - 2
     - ``tx_clk<p>``
     - PHY control code
     - 00
   * - ``fwd_clk<p>``
     - out
     - 1
     -
     - ``tx_clk<p>`` inverted, forwarded with the data
     - runs
   * - ``scan_en``, ``test_mode``
     - in
     - 1
     -
     - scan shift enable, test mode (0 in ``func``); in test mode every ``phy<p>_data``
       and ``phy<p>_ctrl`` pin follows its rising-edge flop and changes only at the rising
       edge of ``tx_clk<p>``, while ``fwd_clk<p>`` keeps running
     -
   * - ``scan_in``
     - in
     - 104
     - shift clock
     - bits ``23p+22:23p`` partition ``p``, bits 103:92 the top's own chains
     -
   * - ``scan_out``
     - out
     - 104
     - shift clock
     - chain outputs, same order as ``scan_in``
     -

``fwd_clk<p>`` runs whenever ``tx_clk<p>`` runs, in reset too, because it is
``tx_clk<p>`` through an inverter and a delay cell. The pins hold the word of the last rising
edge of ``tx_clk<p>`` while it is stopped, and ``phy<p>_ctrl`` is unknown until
the first rising edge after power-up, so ``tx_clk<p>`` should run during the
transmit reset and stop low. If it stops high, the first edge after it
restarts is a falling one, at which ``fwd_clk<p>`` rises and the PHY samples
the word of the last rising edge a second time. ``scan_in`` bits 100:92 are ``clk_core``
chains, bit 101 the ``clk_pix`` chain and bits 103:102 the ``pclk`` chains.
Within a partition's 23 bits, bits 21:0 are ``clk_core`` chains and bit 22 is
the ``tx_clk`` chain.


Pixel streams
-------------

A word is transferred at a rising edge of ``clk_pix`` at which
``pix<p>_valid`` and ``pix<p>_ready`` are both 1. Once the source raises
``pix<p>_valid``, it holds the valid, data and marker bits unchanged until the
word is transferred. ``pix<p>_ready`` does not depend on ``pix<p>_valid`` in
the same cycle.

``pix<p>_ready`` is 0 in each of these cases:

* the pixel domain, or the core domain behind it, is in reset, or one side
  of the FIFO is still waiting for its partner after a reset
* no committed parameter set has reached the core since the last core or
  APB reset
* ``CTRL.enable`` is 0
* port ``p``'s FIFO holds 66 words, 64 in its macro and 2 in the registers
  at its head

After ``CTRL.enable`` is written 0, or ``rst_apb_n`` falls, words may still be
taken for four ``clk_pix`` cycles.
The FIFO's write side sees the read pointer through a synchronizer, so
``pix<p>_ready`` can stay 0 for up to three ``clk_pix`` cycles after a pop
has made room.

Frames and markers
~~~~~~~~~~~~~~~~~~

A frame is ``slice_height`` lines of ``slice_width`` words. Word ``x`` of line
``y`` holds pixel ``x`` of line ``y`` of both slices of the port. The first
word of a frame has ``sof`` = 1 and ``sol`` = 1. The first word of every
other line has ``sof`` = 0 and ``sol`` = 1, and every other word has both at
0. After the last word of a frame the next word must be the next frame's
first word. Words may come with any gaps, inside a line or between lines and
frames.

For example, with ``slice_width`` = 24 and ``slice_height`` = 2, a frame is 48
words. Words 0 and 24 carry ``sol``, word 0 also carries ``sof``, and word 48
must carry ``sof`` again.

A word that breaks these rules is a marker error (see Errors and aborts).

A word offered while the FIFO is full is not taken, and it is not lost as
long as the source holds it. A source that withdraws a word refused for a
full FIFO (``pix<p>_valid`` falls before the word is taken) loses that word.
This is a FIFO overflow, which sets ``ERROR[4+p]`` and aborts the frame on
every port. A word withdrawn while ``pix<p>_ready`` is low for any other
reason is not flagged, even if the FIFO is also full.

Input FIFO word
~~~~~~~~~~~~~~~

The FIFO stores each transferred word as one 64-bit macro word, which the
port engine sees as ``in_data``.

==========  ==========================================
Bits        Content
==========  ==========================================
29:0        slice A pixel, ``pix<p>_data[29:0]``
59:30       slice B pixel, ``pix<p>_data[59:30]``
60          ``sof``
61          ``sol``
63:62       0 (not passed to the port engine)
==========  ==========================================


PHY outputs
-----------

``phy<p>_data`` and ``phy<p>_ctrl`` change once per ``tx_clk<p>`` cycle, at
the rising edge of ``tx_clk<p>``, which is the falling edge of
``fwd_clk<p>``. The PHY samples them at the rising edge of ``fwd_clk<p>``.

======  ====================================================================
Ctrl    Word
======  ====================================================================
00      idle, ``data`` = 0
01      data word, two bytes
10      first word of a line's chunk pair (slice A, word 0), two bytes
11      last word of a chunk with an odd byte count, one byte in bits 15:8,
        bits 7:0 = 0
======  ====================================================================

Chunk ``y`` of a slice is bytes ``y * CS`` to ``(y + 1) * CS - 1`` of the
slice's stream, where ``CS`` is the chunk size and the stream is defined in
*Coding algorithm*. Word ``k`` of a chunk holds byte ``2k`` in bits 15:8 and
byte ``2k + 1`` in bits 7:0. After line ``y`` has been released, the
transmitter sends chunk ``y`` of slice A and slice B interleaved one word at a
time, ``A0, B0, A1, B1`` and so on, until both chunks are sent. A word whose
bytes are not yet in the rate buffer is waited for with idle words, and the
order ``A, B, A, B`` is never broken. Between chunk pairs, and while no line
is released, the port sends idle words. ``CS`` is at least 9, so the first and
last words of a chunk are always different words.

For example, at ``CS`` = 25 every chunk has 13 words. A line is sent as
``A0`` (ctrl 10), ``B0``, ``A1``, ``B1`` up to ``A11``, ``B11`` (ctrl 01),
then ``A12`` and ``B12`` (ctrl 11, one byte each), 26 non-idle words in all.
Idle words may stand anywhere between them.

The PHY sends idle words while port ``p``'s transmit side or the core is in
reset. The pins change only at rising edges of ``tx_clk<p>``, at a reset too,
and never while ``tx_clk<p>`` is low, where the PHY samples. After
``rst_tx<p>_n`` or ``rst_core_n`` falls the pins are idle from the third rising edge of
``tx_clk<p>``, one edge after the partition's own pins, since the band's
output stage adds one cycle. After an abort the transmitter still sends
every line of the frames that its port had finished before the abort, and
no word of the frame that the port was in from the sixteenth ``tx_clk<p>``
cycle after the abort on. It drops every unsent word and released line of
the aborted frame and sends idle words until the next frame's line 0 is
released. A testbench therefore compares the PHY words of every frame but
the one that each port was in at an abort.


Registers
---------

The registers are on APB3 with a 12-bit byte address and word access only
(``apb_paddr[1:0]`` are ignored). ``apb_pready`` is 1 outside reset, so
every access takes exactly two ``pclk`` cycles. While the APB domain is in
reset (``rst_apb_n`` low, or its synchronizer not yet released), and in the
first ``pclk`` cycle after it, ``apb_pready`` is 0, so no transfer completes.

* The read data and ``apb_pslverr`` are decided in the setup phase (``psel``
  = 1, ``penable`` = 0). A read returns the value that the register holds
  during that cycle, so a change at the edge that ends the cycle is not
  seen. Bits outside the fields read 0.
* Addresses that hold nothing read 0. Writes to them and to read-only
  registers or fields are ignored, with no error.
* ``apb_pslverr`` is 1 only for a write to 0x100 to 0x1FF while
  ``STATUS[0]`` is 1. Such a write changes nothing.
* Every read-write field resets to 0 on ``rst_apb_n``, so the reset set is
  not a valid set and a commit of it is refused.

An access that meets an APB reset, because its setup phase came before the
reset or inside it, waits in its access phase. It is decided in the first
``pclk`` cycle after the APB domain leaves reset, as if that cycle were its
setup phase, and completes in the next. A write is therefore carried out
after the reset, on the registers that the reset has cleared, even if it had
already taken effect before the reset. For example, a write of 0x7FFFF to
``ERROR_MASK`` that meets ``rst_apb_n`` leaves ``ERROR_MASK`` at 0x7FFFF,
and a read of ``ID`` that meets it returns 0x48445343.

Control and status
~~~~~~~~~~~~~~~~~~

.. list-table::
   :header-rows: 1
   :widths: 9 13 9 12 57

   * - Address
     - Register
     - Bits
     - Access, reset
     - Field
   * - 0x000
     - ``ID``
     - 31:0
     - RO, 0x48445343
     - identifier
   * - 0x004
     - ``CTRL``
     - 0
     - RW, 0
     - ``enable``: frames may start
   * -
     -
     - 1
     - W1S, 0
     - ``commit``: a write of 1 starts a commit, a write of 0 does nothing,
       and the bit reads as ``STATUS[0]``
   * - 0x008
     - ``STATUS``
     - 0
     - RO, 0
     - busy: a commit waits, or the snapshot is being sent to the core
       (same as ``CTRL[1]``)
   * -
     -
     - 1
     - RO, 0
     - the core holds a valid parameter set
   * -
     -
     - 2
     - RO, 0
     - a set has been committed since ``rst_apb_n``
   * -
     -
     - 3
     - RO, 0
     - error summary: an ``ERROR`` bit is 1 whose ``ERROR_MASK`` bit is 0
   * -
     -
     - 7:4
     - RO, 0
     - bit ``4+p``: port ``p`` is in a frame
   * - 0x00C
     - ``ERROR``
     - 3:0
     - W1C, 0
     - bit ``p``: marker error on port ``p``
   * -
     -
     - 7:4
     - W1C, 0
     - bit ``4+p``: FIFO overflow on port ``p``, a word refused for a full
       FIFO was withdrawn by the source and lost
   * -
     -
     - 11:8
     - W1C, 0
     - bit ``8+p``: rate-buffer overflow or slice too long on port ``p``
   * -
     -
     - 15:12
     - W1C, 0
     - bit ``12+p``: ``rst_tx<p>_n`` during a frame
   * -
     -
     - 16
     - W1C, 0
     - ``rst_core_n`` during a frame
   * -
     -
     - 17
     - W1C, 0
     - ``rst_pix_n`` during a frame
   * -
     -
     - 18
     - W1C, 0
     - commit refused, the set failed its check
   * - 0x010
     - ``ERROR_MASK``
     - 18:0
     - RW, 0
     - bit ``k`` keeps ``ERROR`` bit ``k`` out of ``STATUS[3]``

``STATUS`` bits 1 and 7:4 are synchronized from the core and may lag it by up
to three ``pclk`` cycles. ``STATUS[2]`` is cleared only by ``rst_apb_n``. Every
``ERROR`` bit is sticky and is cleared by writing 1 to it.

``ERROR_MASK`` and ``STATUS[3]`` were added in release 1.2, so that software
can poll one bit instead of reading all 19 flags, and can leave out an error
that it causes on purpose, such as the transmit reset of a port that it takes
down during a frame. A mask bit only keeps its flag out of ``STATUS[3]``. The
flag sets and clears exactly as before and is read in ``ERROR``, and the error
is handled as before. ``rst_apb_n`` clears the mask with the flags.

``STATUS[3]`` is not a stored bit. It is formed from ``ERROR`` and
``ERROR_MASK`` as they stand, so it follows them with no delay of its own.
The timing follows from the two-cycle access:

* A write to ``ERROR`` or ``ERROR_MASK`` takes effect at the edge that ends
  its setup phase, and a read returns ``STATUS`` as it is during its own
  setup phase, before the edge that ends it. A read of ``STATUS`` in the next
  access, back to back or after idle cycles, is therefore the first to return
  ``STATUS[3]`` with the write applied. A read in the access before the write
  returns the old value.
* A flag that sets at the edge that ends a cycle shows in ``STATUS[3]`` from
  the first read whose setup phase follows that cycle, which is also the
  first read of ``ERROR`` that shows it. A read whose setup phase is that
  cycle sees the flag in neither register. A commit refused while no send is
  in progress, for example, sets ``ERROR[18]`` at the end of the commit
  write's access phase, so a read of ``STATUS`` in the next access returns
  bit 3 = 1 unless ``ERROR_MASK[18]`` is 1. While a send is in progress the
  check waits for it to end (see Commit), and the flag sets later.

For example, with ``ERROR[18]`` set and unmasked, software reads ``STATUS``,
writes 0x40000 to ``ERROR`` and reads ``STATUS`` again, in three back-to-back
accesses. The first read returns bit 3 = 1 and the second returns 0. With
``ERROR_MASK`` = 0x40000 instead, a write of 0 to ``ERROR_MASK`` between the
two reads takes bit 3 from 0 to 1.

While ``CTRL.enable`` is 0 no frame starts and every ``pix<p>_ready`` is 0. A
frame in progress is not aborted. It waits for its pixels until ``enable``
returns to 1.

Parameter set
~~~~~~~~~~~~~

Word ``k`` of the parameter set is the register at ``0x100 + 4k``. Every
field is unsigned unless it says otherwise. All fields are RW and reset to 0,
except ``CHUNK_SIZE``.

.. list-table::
   :header-rows: 1
   :widths: 12 7 25 9 47

   * - Address
     - Word
     - Register
     - Bits
     - Field
   * - 0x100
     - 0
     - ``SLICE_WIDTH``
     - 9:0
     - ``slice_width`` W in pixels, a multiple of 12 from 12 to 960
   * - 0x104
     - 1
     - ``SLICE_HEIGHT``
     - 11:0
     - ``slice_height`` H in lines, 1 to 4095
   * - 0x108
     - 2
     - ``BITS_PER_PIXEL``
     - 7:0
     - ``bpp16``, bits per pixel in 1/16 bit, 96 to 192
   * - 0x10C
     - 3
     - ``CHUNK_SIZE``
     - 10:0
     - RO, ``ceil(SLICE_WIDTH * BITS_PER_PIXEL / 128)`` bytes from the
       current register values
   * - 0x110
     - 4
     - ``INITIAL_XMIT_DELAY``
     - 9:0
     - ``initial_xmit_delay`` in pixels
   * - 0x114
     - 5
     - ``INITIAL_OFFSET``
     - 12:0
     - ``initial_offset`` in bits
   * - 0x118
     - 6
     - ``RC_MODEL_SIZE``
     - 12:0
     - ``rc_model_size`` in bits
   * - 0x11C
     - 7
     - ``FIRST_LINE_BPG_OFFSET``
     - 4:0
     - ``first_line_bpg_offset`` in bits
   * - 0x120
     - 8
     - ``NFL_BPG_OFFSET``
     - 11:0
     - ``nfl_bpg_offset`` in 1/16 bit
   * - 0x124
     - 9
     - ``FINAL_OFFSET``
     - 12:0
     - ``final_offset`` in bits
   * - 0x128
     - 10
     - ``QP_CTRL``
     - 4:0
     - ``initial_qp``, 0 to 19
   * -
     -
     -
     - 12:8
     - ``flatness_qp``, 0 to 19
   * - 0x12C
     - 11
     - ``FLATNESS_THRESH``
     - 10:0
     - ``flatness_det_thresh``
   * - 0x130
     - 12
     - ``RC_TGT_OFFSET``
     - 3:0
     - ``rc_tgt_offset_hi``
   * -
     -
     -
     - 7:4
     - ``rc_tgt_offset_lo``
   * - 0x134
     - 13
     - ``RELEASE_THRESHOLD``
     - 12:0
     - ``release_threshold`` in bits
   * - 0x138
     - 14
     - ``BLOCK_PRED``
     - 0
     - ``bp_enable``, block prediction allowed
   * - 0x140 + 4k
     - 16 + k
     - ``RC_BUF_THRESH`` k, k = 0 to 13
     - 7:0
     - ``rc_buf_thresh[k]`` in units of 64 bits
   * - 0x180 + 4k
     - 32 + k
     - ``RC_RANGE`` k, k = 0 to 14
     - 4:0
     - ``min_qp[k]``
   * -
     -
     -
     - 12:8
     - ``max_qp[k]``
   * -
     -
     -
     - 21:16
     - ``bpg_offset[k]``, signed, two's complement

Words 15, 30, 31 and 47 to 63 hold nothing.

Commit
~~~~~~

Writing 1 to ``CTRL.commit`` checks the set as it stands in the registers. A
set passes when all of the following hold.

* ``slice_width`` is a multiple of 12 from 12 to 960.
* ``slice_height`` is at least 1.
* ``bpp16`` is from 96 to 192.
* The two rate-buffer inequalities of *Coding algorithm*, Commit check, hold.
  They bound ``rc_model_size`` against the initial offset and delay, the
  first-line offset, the release threshold and ``bpp16``. An
  ``initial_offset`` above ``rc_model_size + 320*first_line_bpg_offset``
  adds no room, so the release threshold and the delay must then fit on
  their own.
* ``rc_buf_thresh[k]`` does not decrease from k = 0 to 13.
* ``min_qp[k] <= max_qp[k] <= 19`` for k = 0 to 14.
* ``initial_qp <= 19`` and ``flatness_qp <= 19``.

The check does not refuse small slices. Below the smallest slice that
*Coding algorithm*, Choosing the offsets, guarantees to fit (31 groups at 8
bpp), a slice stream can exceed its budget, and it is then cut, flagged
(``ERROR[8+p]``) and the frame aborted.

The check runs in the cycle after the write, unless the snapshot is being
sent to the core, in which case the commit waits for the send to end. A set
that fails sets ``ERROR[18]``, and the snapshot and the core's copy stay as
they were.

A set that passes is copied into the committed snapshot in the ``pclk``
domain, with its chunk size in word 3, and ``STATUS[2]`` is set. The
snapshot is then sent to the core one word at a time, and the core writes
each word into every port's shadow copy as it arrives. Each word takes about
three ``pclk`` cycles to cross, so a send lasts about 195 ``pclk`` cycles
(2.0 us). The set is used from the first frame that starts after the send.

``STATUS[0]`` is 1 from the commit write until the send has ended. While it is 1, writes
to 0x100 to 0x1FF are refused with ``apb_pslverr``. A commit written while
the core is in reset is checked and copied into the snapshot at once, and the
core fetches it when it leaves reset. ``STATUS[0]`` is 0 while the core is in
reset, also after such a commit, and 1 while the core fetches the snapshot
after the reset.


Port engine ports
-----------------

All ports named with a clock are sampled or driven at its rising edge.

.. list-table::
   :header-rows: 1
   :widths: 18 7 7 12 56

   * - Port
     - Dir
     - Width
     - Clock
     - Meaning
   * - ``clk_core``
     - in
     - 1
     -
     - core clock
   * - ``rst_core_n``
     - in
     - 1
     - async
     - core reset, synchronized inside
   * - ``tx_clk``
     - in
     - 1
     -
     - transmit clock of this port's PHY
   * - ``rst_tx_n``
     - in
     - 1
     - async
     - transmit reset, synchronized inside
   * - ``in_valid``
     - in
     - 1
     - ``clk_core``
     - the FIFO's head word is valid
   * - ``in_data``
     - in
     - 62
     - ``clk_core``
     - the FIFO's head word, format as in Input FIFO word
   * - ``in_ready``
     - out
     - 1
     - ``clk_core``
     - pops the head word in a cycle with ``in_valid``
   * - ``lb_rd_valid``
     - out
     - 1
     - ``clk_core``
     - previous-line pixel read request
   * - ``lb_rd_slice``
     - out
     - 1
     - ``clk_core``
     - 0 slice A, 1 slice B
   * - ``lb_rd_addr``
     - out
     - 10
     - ``clk_core``
     - pixel index ``x`` in the line
   * - ``lb_rd_data``
     - in
     - 32
     - ``clk_core``
     - the pixel, ``LB_READ_LATENCY`` cycles after the request,
       ``{Y[9:0], Co[10:0], Cg[10:0]}``
   * - ``lb_wr_valid``
     - out
     - 1
     - ``clk_core``
     - reconstructed pixel write
   * - ``lb_wr_slice``
     - out
     - 1
     - ``clk_core``
     - 0 slice A, 1 slice B
   * - ``lb_wr_addr``
     - out
     - 10
     - ``clk_core``
     - pixel index ``x``
   * - ``lb_wr_data``
     - out
     - 32
     - ``clk_core``
     - ``{Y[9:0], Co[10:0], Cg[10:0]}``
   * - ``cs_mark``
     - out
     - 2
     - ``clk_core``
     - one-cycle pulse per slice (bit 0 A, bit 1 B): the slice marks its
       next line
   * - ``cs_release``
     - in
     - 1
     - ``clk_core``
     - one-cycle pulse: the next line's chunk pair may be sent
   * - ``cs_sof_ready``
     - out
     - 1
     - ``clk_core``
     - level: the port is idle, holds a valid set, and a ``sof`` word is at
       its FIFO head
   * - ``cs_sof_go``
     - in
     - 1
     - ``clk_core``
     - one-cycle pulse to all ports at once: load the active set from the
       shadow and start the frame
   * - ``cs_abort``
     - in
     - 1
     - ``clk_core``
     - one-cycle pulse: abort the frame
   * - ``cs_err``
     - out
     - 4
     - ``clk_core``
     - one-cycle pulses: bit 0 marker error, bit 1 rate-buffer overflow or
       slice too long, bit 2 transmit reset during a frame, bit 3 always 0
   * - ``cs_busy``
     - out
     - 1
     - ``clk_core``
     - level: the port is in a frame
   * - ``cfg_wr_valid``
     - in
     - 1
     - ``clk_core``
     - shadow parameter write
   * - ``cfg_wr_addr``
     - in
     - 6
     - ``clk_core``
     - word index ``k``
   * - ``cfg_wr_data``
     - in
     - 32
     - ``clk_core``
     - the word, bit positions as in the register
   * - ``phy_data``
     - out
     - 16
     - ``tx_clk``
     - as ``phy<p>_data``
   * - ``phy_ctrl``
     - out
     - 2
     - ``tx_clk``
     - as ``phy<p>_ctrl``
   * - ``fwd_clk``
     - out
     - 1
     -
     - ``tx_clk`` inverted through an inverter and a delay cell
   * - ``scan_en``, ``test_mode``
     - in
     - 1
     -
     - scan shift enable, test mode; the PHY data and control pins follow the output stage's
       rising-edge flops in test mode as in functional mode
   * - ``scan_in``
     - in
     - 23
     - shift clock
     - bits 21:0 ``clk_core`` chains, bit 22 the ``tx_clk`` chain
   * - ``scan_out``
     - out
     - 23
     - shift clock
     - chain outputs, set by scan insertion (0 in the RTL)

While its core side is in reset the port engine drives ``in_ready``,
``lb_rd_valid``, ``lb_wr_valid``, ``cs_mark``, ``cs_sof_ready`` and
``cs_busy`` at 0. ``cs_err`` still carries the pulses of errors found before
the reset for up to five cycles into it, and is 0 after that, so that no flag
is lost.

Input interface
~~~~~~~~~~~~~~~

The FIFO shows its head word on ``in_data`` with ``in_valid`` = 1 and no
read latency. The head word is popped at a rising edge with ``in_valid`` and
``in_ready`` both 1, and the next word, if any, is shown in the next cycle.
The port pops at most one word in three cycles. It holds a ``sof`` word at
the head without popping it until ``cs_sof_go``, and then pops it as the
frame's first word.

Line-buffer interface
~~~~~~~~~~~~~~~~~~~~~

``lb_rd_data`` carries the pixel requested exactly ``LB_READ_LATENCY`` (8)
core cycles after the request, measured at the partition pins. It carries no
valid bit, and its value in other cycles is undefined. The port issues at most
one read and one write per cycle.

For each slice the port writes every pixel of a line exactly once, in
increasing ``x``. The top keeps the four pixels of a word in a packing
register and writes the word when its pixel ``4w + 3`` arrives, in cycle
``t0`` say. A read of any pixel of that word returns the old contents when
it is requested in cycle ``t0`` or earlier, and the new contents when it is
requested in cycle ``t0 + 8`` or later. The port never reads a word between
those two points, and never writes word ``w`` of line ``y`` before it has
requested every pixel of word ``w`` of line ``y-1`` that it needs. The line
buffers are not reset, and the port reads nothing on line 0.

Chunk-scheduler interface
~~~~~~~~~~~~~~~~~~~~~~~~~

*Frame start.* A port raises ``cs_sof_ready`` while it is idle (not in a frame
and not finishing an abort in either domain), its shadow holds a complete
broadcast, and a ``sof`` word is at its FIFO head. The scheduler pulses
``cs_sof_go`` to all four ports in one cycle when all four are ready, the
core's committed set is valid, ``CTRL.enable`` is 1, no commit is busy and no
broadcast is in flight, and no abort is issued in that cycle or in the seven
cycles before it. Every port then copies its shadow into its active set and
pops the ``sof`` word, and ``cs_busy`` is 1 from the second cycle after
``cs_sof_go``.

*Marks and releases.* Each slice pulses its ``cs_mark`` bit once for every
line of the frame, in line order and at most once per cycle. It marks line
``y`` when its stream holds ``y * CS * 8 + release_threshold`` bits (counted
as in *Coding algorithm*), or once its last group is coded. The scheduler
counts the marks of every slice and pulses ``cs_release`` to all four ports
once all eight slices have marked the next line, at most once per cycle and
``slice_height`` times per frame. A port counts the releases and carries the
count into ``tx_clk``, where it sends one chunk pair per release. Because the
count crosses and not a toggle, a PHY that is stopped loses no release.

*End of frame.* ``cs_busy`` falls when both slice streams of the port are
complete and every line of the frame has been released. The transmitter may
still be sending the last chunk pairs, and the next frame may start meanwhile,
because every release carries its own chunk size.

*Errors and aborts.* A port pulses a ``cs_err`` bit for each error it finds.
The scheduler answers every ``cs_err`` pulse, every FIFO overflow, and a pixel
or APB reset during a frame, with one ``cs_abort`` pulse to all ports, and it
sets the matching ``ERROR`` bit. In a cycle with ``cs_abort`` it
issues no ``cs_release`` and no ``cs_sof_go``, and it clears its mark and
line counts. An aborted port drops the frame that it is in from its pipeline
at once, pops and discards FIFO words until a ``sof`` word is at its head,
and keeps that word for the next ``cs_sof_go``. Its transmitter first sends
the lines of the frames that the port had finished (``cs_busy`` fallen)
before the abort, and the port then empties its rate buffers, release count
and transmitter in both domains. A port that already holds a ``sof`` word at
its head discards nothing. A second abort while a port is still discarding
or sending changes nothing.

Port ``p`` finds these errors:

.. list-table::
   :header-rows: 1
   :widths: 10 40 50

   * - Bit
     - Error
     - Detail
   * - 0
     - a ``sof`` word where ``x`` or ``y`` is not 0
     - not popped, so it starts the next frame after the abort
   * - 0
     - ``sol`` missing at ``x = 0``, or set at ``x != 0``
     - popped and discarded
   * - 0
     - a word without ``sof`` after a completed frame
     - popped and discarded
   * - 1
     - a write to a full rate buffer, or a slice stream longer than
       ``slice_height * CS`` bytes, with every mux word and PAD counted whole
     - a stream that is too long is cut at its budget
   * - 2
     - ``rst_tx_n`` asserted while ``cs_busy`` is 1 or a rate buffer holds
       unsent words, or a ``cs_sof_go`` that arrives after ``rst_tx_n`` has
       taken the stream path into reset
     - the frame is aborted on every port, as for every error

Words discarded after a reset or after an abort, up to the next ``sof`` word,
are not errors.

Parameter interface
~~~~~~~~~~~~~~~~~~~

A broadcast writes word indices 0 to 63 in increasing order, one word per
``cfg_wr_valid`` pulse, with the same ``cfg_wr_*`` to all four ports. The
words come several core cycles apart, because each crosses from the ``pclk``
domain on its own. ``cfg_wr_data`` has the register's bit positions, word 3
carries the committed chunk size, and words that hold nothing are written as
0. A broadcast is in flight from the cycle in which word 0 is written up to
and including the cycle in which word 63 is written.

A port keeps a shadow copy and an active copy of the words it uses. Its
shadow counts as complete once word 63 of a broadcast has been written, until
its next core reset. ``cs_sof_go`` copies the whole shadow into the active
copy in one cycle. The scheduler issues no ``cs_sof_go`` from the commit
write (``STATUS[0]`` rising, seen through a synchronizer at least three
``pclk`` cycles before word 0 arrives) through the cycle in which word 63 is
written, so a frame never starts on a partly written shadow. If a
``cs_sof_go`` and a shadow write ever met in one cycle, the active copy would
take the shadow as it was before that write.

After a core reset the core fetches the last committed snapshot, never the
editable registers, and broadcasts it. ``STATUS[1]`` is 1 from the end of
the first broadcast after a reset until the next core or APB reset.


Where requests meet
-------------------

.. list-table::
   :header-rows: 1
   :widths: 40 60

   * - Case
     - Outcome
   * - APB write to 0x100 to 0x1FF while ``STATUS[0]`` is 1
     - ``apb_pslverr`` = 1, nothing changes
   * - APB write of 1 to ``CTRL.commit`` while ``STATUS[0]`` is 1
     - the commit waits until the send in progress ends, then checks the
       registers and runs, and ``enable`` takes the written value at the
       write, with no error
   * - APB write to ``ERROR`` in the cycle a flag is set
     - the flag is 1 afterwards (set wins over clear), and ``STATUS[3]`` is 1
       from the next access unless the flag's mask bit is 1
   * - APB write to ``ERROR_MASK`` in the cycle a flag is set
     - the flag is 1 afterwards, and ``STATUS[3]`` follows the mask just
       written, so it stays 0 when that write masks the flag and no other
       unmasked flag is set
   * - APB read in the cycle a register changes
     - returns the value held during the setup phase, so a change at the
       edge that ends the setup phase is not seen
   * - APB access on the bus when ``rst_apb_n`` is asserted
     - it completes in the second ``pclk`` cycle after the APB domain leaves
       reset, and a write is carried out after the reset, so its register
       holds the written value
   * - several errors in one cycle, on one port or several
     - every matching flag is set, and one ``cs_abort`` pulse follows
   * - commit while frames are running
     - the shadows are written, running frames keep their active sets, and
       the next ``cs_sof_go`` loads the new set on all four ports
   * - commit while the core is in reset
     - checked and copied into the snapshot at once, and the core fetches it
       when it leaves reset
   * - ``cs_sof_go`` conditions met while a commit is busy or its
       broadcast is in flight
     - ``cs_sof_go`` waits until the cycle after word 63 is written, and the
       frame takes the new set
   * - write of ``CTRL`` = 3 (commit and enable) while all ports wait at
       ``sof``
     - the enable reaches the scheduler one cycle after the commit flag, so
       the frame never starts on the old set
   * - ``pix<p>_valid`` while port ``p``'s FIFO is full
     - the word is not taken, and nothing is lost or flagged while the
       source holds it (if the source withdraws it, ``ERROR[4+p]`` is set and
       the frame is aborted)
   * - ``pix<p>_valid`` while the port is in reset, has no valid set, or
       ``enable`` is 0
     - the word is not taken, and no flag is set
   * - line-buffer read and write of one word in one cycle at the macro
     - the read goes first and returns the old contents, and the write follows
       in the next cycle without a read
   * - ``cs_release`` and ``cs_abort`` in one cycle (never issued)
     - the port takes the abort only
   * - ``cs_mark`` in the cycle of ``cs_abort``
     - not counted
   * - ``cs_abort`` in the cycle after ``cs_sof_go``
     - the new frame is dropped on every port, and the ports restart together
       at the following ``sof``
   * - ``cs_abort`` while some ports already hold the next ``sof``
     - those ports keep it, the others discard up to theirs, and all start
       together
   * - an error in the cycle a reset is asserted
     - the reset's outcome holds, and flags are kept if the ``pclk`` domain is
       out of reset
   * - resets of two or more domains at once, released in any order
     - each reset has its own effect, every crossing waits for both sides,
       and no order of release is required
   * - ``rst_tx<p>_n`` while the scheduler starts a frame
     - if the reset reaches the core before the start is decided, the start
       waits for port ``p`` and the frame runs on every port. Otherwise the
       frame is aborted on every port and ``ERROR[12+p]`` is set. The next
       frame runs in both cases.
   * - ``rst_tx<p>_n`` or ``rst_pix_n`` during a frame, then ``rst_core_n``
     - ``ERROR[12+p]`` or ``ERROR[17]`` is set however soon the core reset
       follows. ``ERROR[16]`` is set as well if the core reset still finds a
       port in a frame as ``STATUS[7:4]`` shows it, which it always does
       when the core reset follows within 5 ns
   * - first access after a reset ends
     - an APB access is served from the first cycle with ``apb_pready`` = 1,
       pixels are taken once ``pix<p>_ready`` rises, and the PHY sends idle
       words until a release
   * - ``tx_clk<p>`` stopped during a frame
     - port ``p`` stops popping once its rate buffers are full, the other
       ports follow when releases stop, the FIFOs fill and hold their
       sources, and the frame continues unchanged when the clock returns
