Hasel-DSC specification
=======================

Hasel-DSC is the display stream compression encoder of an 8K60 display
controller. It takes four pixel streams from the display engine, codes eight
vertical slices of 960 pixels with the VESA DSC 1.2a coding tools, and sends
each pair of slices to its own PHY lane group as 16 data and 2 control bits
with a forwarded clock. The design is one top level, ``hasel_dsc``, holding
four copies of one hardened partition, ``port_engine``, in ASAP7 at 900 MHz.
It was planned at about 127,000 placed cells and has 20 SRAM macros.

Where this specification and the requirements disagree, the requirements
hold. The ports and registers are specified in *Ports and registers*, the
coding algorithm and the rate-buffer bound in *Coding algorithm*.


Data flow
---------

Port ``p`` (0 to 3) serves slice ``2p`` (slice A, the left one) and slice
``2p+1`` (slice B). In every ``clk_pix`` cycle the display engine can write
one word into the port's input FIFO, holding one pixel of each slice. The
port engine pops one FIFO word every three core cycles and passes slice A's
pixel on in slot 0 and slice B's pixel in slot 1 of every three-cycle period.
Slot 2 carries no pixel. Each slice therefore gets one pixel every three
cycles, or one group of three pixels every nine, which is the budget of the
reconstruction loop.

Inside the port engine a pixel is converted from RGB to YCoCg-R, predicted,
quantized and reconstructed, and then entropy coded. The coded bits pass
through the substream multiplexer into the slice's rate buffer, which is
written on ``clk_core`` and read on the port's ``tx_clk``. The transmitter
reads both rate buffers and frames the chunks for the PHY. Previous-line
pixels come from the line buffers at the top, and reconstructed pixels are
written back to them.

The chunk scheduler at the top releases line ``y`` of all eight slices at
once, after every slice has written at least the release threshold of that
line's chunk into its rate buffer. Transmission is cut-through. The
transmitter follows the rate buffer's write pointer and may idle inside a
chunk (marked on ``phy_ctrl``), but every chunk has exactly ``chunk_size``
bytes. The parameter set is written over APB, committed, and copied into
every port engine.


Coding
------

Each slice is coded as its own stream. Pixels are coded in groups of three. A
group is predicted with the modified median-adaptive predictor (MMAP), by
block prediction from a stretch a few pixels back on the same line, or as a
whole from the indexed colour history, and each component of a predicted group
can fall back to midpoint prediction. Residuals are quantized by the group's
QP and coded as delta-size units in three substreams (Y, Co, Cg), which the
substream multiplexer cuts into 48-bit mux words. A per-slice rate control
chooses each group's QP from a model of the decoder's buffer, the flatness of
the supergroup and the bits left for the slice. The equations, the syntax, the
rate control and the bound on ``rc_model_size`` that the rate buffer imposes
are given in *Coding algorithm*, and the model in ``model/`` follows them bit
for bit.


Sizes
-----

The main rates follow from the clocks.

.. list-table::
   :header-rows: 1
   :widths: 40 35 25

   * - Figure
     - Derivation
     - Value
   * - Pixel rate that 8K60 needs, per port
     - 255 MHz x 2 pixels per FIFO word
     - 510 Mpx/s
   * - Pixel rate of a port engine
     - 900 MHz x 2 pixels per 3 cycles
     - 600 Mpx/s
   * - Spare cycles
     - 1 - 510 / 600
     - 15%
   * - Pixel rate of one slice
     - 900 MHz / 3, against 255 Mpx/s needed
     - 300 Mpx/s
   * - Pause the input FIFO absorbs
     - 64 words at 255 MHz
     - 251 ns (226 core cycles)
   * - PHY rate per port
     - 405 MHz x 16 bits
     - 6.48 Gb/s
   * - Coded rate per port at 12 bpp
     - 12 bits x 510 Mpx/s
     - 6.12 Gb/s (94% of the PHY)
   * - Drain and fill per slice at 12 bpp
     - 6.48 / 2 against 6.12 / 2
     - 3.24 against 3.06 Gb/s
   * - Chunk size at W = 960
     - ceil(960 x bpp16 / 128) bytes
     - 720 (6 bpp) to 1,440 (12 bpp)
   * - One slice line at 510 Mpx/s per port
     - 960 pixels / 255 Mpx/s
     - 3.765 us
   * - Chunk pair at 12 bpp
     - 2 x 1,440 bytes = 1,440 words at 405 MHz
     - 3.556 us
   * - Line-buffer words per slice line
     - 960 pixels / 4 pixels per word
     - 240 of 256
   * - Line-buffer accesses per slice
     - four pixel reads and one word write per 4 x 3 cycles
     - 5 in 12 cycles
   * - Rate-buffer capacity per slice
     - 128 words x 48 usable bits
     - 6,144 bits

The chunk size is odd at some fractional rates (8.125 bpp gives 975 bytes),
so the last word of such a chunk carries one byte. The smallest chunk is 9
bytes (W = 12 at 6 bpp), so a chunk always has at least five PHY words and
its first and last words are never the same word.


Units
-----

The last column is the first synthesis (run r1, ``ICH_ENTRIES`` = 16),
before placement and hold buffers.

.. list-table::
   :header-rows: 1
   :widths: 13 17 46 12 12

   * - Level
     - Unit
     - Job
     - Planned cells
     - First synthesis
   * - port_engine
     - ``pe_ingress``
     - FIFO pop, slot sequencer, slice, line and group counters,
       room check
     - 800
     - 733
   * - port_engine
     - ``pe_csc``
     - RGB to YCoCg-R, 10 bits per component in, 10, 11 and 11 out
     - 600
     - 422
   * - port_engine
     - ``pe_above``
     - above-line window per slice, line-buffer reads and write-
       back
     - 2,500
     - 7,770
   * - port_engine
     - ``pe_predict``
     - MMAP and block prediction with its vector search
     - 4,000
     - 8,851
   * - port_engine
     - ``pe_history``
     - indexed colour history, ``ICH_ENTRIES`` per slice, searched
       against every entry
     - 6,000
     - 29,719
   * - port_engine
     - ``pe_quant``
     - quantization, dequantization, reconstruction, group decision
     - 3,000
     - 9,458
   * - port_engine
     - ``pe_ratectl``
     - buffer model, flatness, QP for both outcomes, final offset
     - 3,000
     - 10,428
   * - port_engine
     - ``pe_code``
     - pixel buffer, flatness, group schedule, holding the six
       units above
     - (in the above)
     - 10,285
   * - port_engine
     - ``pe_entropy`` (x2)
     - delta-size-unit coding of the three substreams, mux-word
       packing
     - 3,000
     - 9,609
   * - port_engine
     - ``pe_ssm`` (x2)
     - decoder model of the substream multiplexer, slot reservation
       in stream order
     - 3,000
     - 4,472
   * - port_engine
     - ``pe_ratebuf`` (x2)
     - rate-buffer wrapper, written flags, pointers to ``tx_clk``,
       line marks
     - 2,000
     - 4,649
   * - port_engine
     - ``pe_tx``
     - chunk framing, slice interleave, output stage and forwarded
       clock
     - 800
     - 690
   * - port_engine
     - ``pe_stream_link``
     - joint reset of both sides of the rate buffers, descriptor
       FIFO, pointer crossings
     - (in the above)
     - 1,033
   * - port_engine
     - ``pe_cfg``
     - shadow and active copies of the parameter set
     - 1,000
     - 4,344
   * - hasel_dsc
     - ``apb_regs``
     - APB3 slave, editable set, committed snapshot, status and
       error flags
     - 2,500
     - 5,297
   * - hasel_dsc
     - ``cfg_bcast``
     - word-by-word transfer of the snapshot to every port
     - 1,000
     - 70
   * - hasel_dsc
     - ``pix_fifo`` (x4)
     - input FIFO, ``clk_pix`` to ``clk_core``
     - 1,600
     - 2,264
   * - hasel_dsc
     - ``lb_ctrl`` (x4)
     - two line buffers per port, word packing, access order, spine
       stages
     - 6,000
     - 7,874
   * - hasel_dsc
     - ``chunk_sched``
     - frame start, line release for eight slices, abort
     - 1,500
     - 752
   * - both
     - ``sync_*``, ``reset_sync``, ``clock_gate``
     - wrappers around synchronizer, reset and clock-gate cells
     - 300
     - 200 and 995

The partition was planned at about 28,000 cells and the top at about 15,000.
The first synthesis gives 102,435 cells for the partition, 3.7 times the plan
and above the 84,000 that the size limit allows (1.5 times 56,000), and about
17,300 for the top. The history alone takes 29,719 cells. SLVT cells are
23.3% of the partition, within the 32% limit. ``ICH_ENTRIES``
(planned 16, allowed 8 to 24) is the one sizing parameter, and after the
first synthesis it is set to 8, the smallest allowed, which halves the
history. That alone did not bring the partition under its limit (106,392
cells at b16f19a, 98,435 without buffers and ties). The coding pipeline, the
stream path and the parameter copy were then reduced without changing their
output: the two slices share more hardware, registers hold only the widths the
algorithm needs, delay lines replace per-slice stores, and wide enabled
registers sit behind clock gates. The RTL of 4954df6 synthesizes to 73,038
cells (68,362 without buffers and ties) with 12,864 flops, under the limit
but still 2.6 times the plan. ``ICH_ENTRIES`` sits in the package
``dsc_pkg``, and the top instantiates ``port_engine`` with no parameter
override. Throughput does not depend on it.

Hold buffers at the SRAM inputs come on top of these counts (about five per
input on the kit's abstract SRAMs, about 7,000 at the top), and the top
counts them in its area.


Pipeline
--------

Slots
~~~~~

``pe_ingress`` runs a free-running sequence of three cycles. It pops one FIFO
word in slot 0 and sends the word's slice A pixel to the coding pipeline in
slot 0 and its slice B pixel in slot 1. Slot 2 carries no pixel. In slot 2 the
next head word is examined, its markers are checked against the pixel and line
counters, and the room in the rate buffers is checked, so ``in_ready`` never
depends on ``in_data`` in the same cycle. A word that opens a group is popped
only while both rate buffers have four free slots for every group in flight
and for two more (see *Coding algorithm*, Rate-buffer sizing). A stalled PHY
therefore pushes back to the FIFO and then to ``pix<p>_ready`` instead of
losing data.

``pe_code`` converts each pixel to YCoCg-R in two stages and keeps it in a
buffer of seven groups per slice. A group starts once its whole supergroup
(four groups, 12 pixels) is in the buffer, because the group's QP needs the
supergroup's flatness. From its start every group of slice A runs on a fixed
schedule, and slice B runs one cycle behind it on the same hardware. Groups of
one slice start at least nine cycles apart, which is one pixel every three
cycles, the rate at which ``pe_ingress`` delivers them.

Group schedule
~~~~~~~~~~~~~~

The table gives the schedule of one slice A group, counted from the cycle
``T`` in which its first pixel is predicted. The group was started at
``P = T - 18``. Slice B is one cycle later in every row.

.. list-table::
   :header-rows: 1
   :widths: 18 82

   * - Cycle
     - Work
   * - ``T-18`` to ``T-10``
     - previous-line reads of pixels ``x0+1`` to ``x0+3`` (and pixel 0 at a
       line start), in slice A's cycles
   * - ``T-3+2k``
     - original pixel ``k`` read from the buffer for the history search,
       which takes three stages
   * - ``T``
     - pixel 0 predicted from ``a``, ``b`` and ``c``
   * - ``T+1``
     - pixel 0 quantized, its dequantized residual ``R0`` formed
   * - ``T+2``
     - pixel 0 reconstructed, and pixel 1 predicted by adding ``R0``
   * - ``T+3``
     - pixel 1 quantized (``R1``)
   * - ``T+4``
     - pixel 1 reconstructed, and pixel 2 predicted by adding ``R1``
   * - ``T+5``
     - pixel 2 quantized
   * - ``T+6`` (X0)
     - pixel 2 reconstructed, and the unit sizes and prediction-mode size of
       the group compared with the rate control's prepared thresholds
   * - ``T+7`` (X1)
     - group decision between history, block prediction and MMAP, with
       midpoint prediction per component, and the next group's QP selected
   * - ``T+8`` (X2)
     - the group's reconstruction selected from the prediction, midpoint and
       history paths, and the history updated
   * - ``T+9``
     - group record to the entropy coder, and the next group's pixel 0
       predicted with ``a`` from X2
   * - ``T+10``, ``T+12``, ``T+14``
     - write-back of pixels 0, 1 and 2 out of ``pe_code`` (the port's pin
       register adds one cycle)

Reconstruction loop
~~~~~~~~~~~~~~~~~~~

Inside a group the three pixels follow the standard's group equations one
after another. The left value ``a`` is held for the whole group, and the
dequantized residuals ``R0`` and ``R1`` of the first two pixels are added into
the predictions of the second and third. The loop from one pixel to the next
is two stages, prediction and quantization. Between groups the loop runs from
the quantization of pixel 2 through X0, X1 and X2 to the next group's first
prediction, four stages. Both loops close within the nine cycles of a group,
so every slice gets its three pixels every nine cycles, an average of three
cycles a pixel.

Group decisions
~~~~~~~~~~~~~~~

Decisions that belong to the whole group are made once, at X1. They choose
between the history, block prediction and MMAP, and, per component, midpoint
prediction when the largest residual size reaches the component's maximum
size. Every result of the group that depends on them (reconstructed pixels,
history update, line-buffer write-back, the group record) is committed after
the decision.

Computed ahead
~~~~~~~~~~~~~~

Everything that does not depend on the decision is computed before it, so
that the decision only selects.

* Pixels 1 and 2 are predicted from a value and clamp bounds prepared two
  cycles ahead, so each prediction only adds the residual of the pixel before.
  The residual's magnitude and sign come from candidates computed in parallel
  for each clamp outcome.
* The history is searched against every entry in three stages on the original
  pixels. It is updated at X2, so it is current when the next group's first
  pixel is searched one cycle later.
* The rate control prepares the thresholds that decide the next QP during the
  group (``T`` to ``T+5``) from the state left by the previous group. At X0 the
  prediction-mode size is compared with them straight from the three unit
  sizes, the history outcome is settled beforehand, and at X1 the decision
  only selects. The flatness override is applied at ``T-1`` of the next group.
* The blend limit of the above line depends on the QP, which is final only one
  cycle before the group's first pixel. The saturation level of each value is
  prepared beforehand, so the blend is a compare, a select and one add.
* Midpoint prediction runs beside the prediction on the original pixels, and
  the block prediction path beside the MMAP path.
* The block prediction vector is chosen from the reconstructed pixels of the
  group two back, so it is known nine cycles before it is used.

Narrow slices
~~~~~~~~~~~~~

At a slice width of 12 a line lasts only 36 cycles, less than the time for a
line's write-back to reach the line buffer and come back as the next line's
above pixels. ``pe_code`` then raises ``line_hold``, and ``pe_ingress`` holds
the first word of a new line until the last group of the line before has
started. Wider slices never wait.

Stage budget
~~~~~~~~~~~~

Each stage has about 0.89 ns of logic at the slow corner. The figures come
from the kit's RVT scan flop at SS, 0.63 V, 100 C, with a 20 ps input slew and
a small load, and the clock derate on the unshared tree is an estimate.

=========================================================  ===========
Item                                                        ps
=========================================================  ===========
Period of ``clk_core``                                      1,111
Setup uncertainty                                           -30
Clock to output of the launching flop, with 5% derate       -102
Setup of the capturing flop                                 -36
5% derate on about 100 ps of unshared clock tree per side   -10
Left for logic and wires, before derate                     933
Logic and wires after the 5% late derate (933 / 1.05)       888
=========================================================  ===========

A stage therefore holds a 12-bit adder, a compare and a multiplexer, or
about 12 to 16 levels of simple gates. The pixel loop has two such stages and
the group loop four. Multipliers never appear in the loops.


Memories
--------

.. list-table::
   :header-rows: 1
   :widths: 13 20 7 12 12 21 15

   * - Function
     - Macro
     - Count
     - Words x bits
     - Size (um)
     - Clocks
     - Place
   * - Rate buffer
     - ``fakeregfile_128x64``
     - 8 (2 per partition)
     - 128 x 64
     - 8.36 x 33.6
     - write ``clk_core``, read ``tx_clk``
     - partition, south edge
   * - Input FIFO
     - ``fakeregfile_64x64``
     - 4
     - 64 x 64
     - 8.36 x 28.0
     - write ``clk_pix``, read ``clk_core``
     - top, at the port's pixel pins
   * - Line buffer
     - ``fakeram_256x128``
     - 8
     - 256 x 128
     - 16.72 x 84.0
     - ``clk_core``
     - top, west leg

Every macro stands behind a wrapper (``rb_mem``, ``fifo_mem``, ``lb_mem``)
with its own behavioural model, because the kit ships no model with the
macros' ports. The macros' pins are on M4 along one long edge. The kit's
macro views are abstract and typical-only, so every figure that rests on
their timing or power is an estimate, and timing through them carries the
10% derate that sign-off applies to a typical-only view.

Input FIFO
~~~~~~~~~~

A FIFO word holds slice A's pixel in bits 29:0, slice B's in 59:30, ``sof``
in bit 60 and ``sol`` in bit 61. Bits 63:62 are written as zero. A pixel is
``{R[9:0], G[9:0], B[9:0]}`` with R in the top bits. The pointers cross the
clock boundary in Gray code through two-flop synchronizers, and the core side
keeps the head word in flops so that the port sees it with no read latency.

Line buffers
~~~~~~~~~~~~

Each slice has its own line buffer holding its reconstructed previous line.
Word ``w`` holds pixels ``x = 4w`` to ``4w+3``, pixel ``4w+i`` in bits
``32i+31`` to ``32i``. A pixel is ``{Y[9:0], Co[10:0], Cg[10:0]}``, 32 bits.
A 960-pixel line fills words 0 to 239, and words 240 to 255 are not used.

A port's line-buffer interface carries one 32-bit pixel with a slice tag in
each direction, at most two cycles in three. ``lb_ctrl`` packs four written
pixels into a word and writes it when the word's last pixel arrives. It reads
the macro once for every pixel request and returns that pixel's lane. The
buses to ports 2 and 3 run about 250 um east. They are registered at both ends
and once in the spine, and ports 0 and 1 get the same stages, so every port
sees the same read latency, ``LB_READ_LATENCY``, 8 core cycles from the
request at the partition pins to the data at the partition pins.

Each line buffer is single-ported and sees at most one access per cycle. A
slice needs four pixel reads and one word write every 12 cycles. The
following rules keep the line buffer hazard-free.

* Reads are served first. A full word waits in a one-word buffer until its
  macro has a cycle without a read, which comes within three cycles, long
  before the slice's next word is full.
* A read and a write of the same word in one cycle cannot both reach the
  macro. The read goes first and returns the old contents. Requests keep
  their order from the port to the macro, so a buffered write never
  overtakes an earlier read.
* Word ``w`` of line ``y`` is written only after word ``w`` of line ``y-1``
  has been read into the port's above-line window.
* Word ``w`` is written only after the decision of the group that holds the
  word's last pixel (pixel ``4w+3`` lies in group ``(4w+3) / 3``).
* Line 0 of a slice reads nothing, because it has no line above.

Rate buffers
~~~~~~~~~~~~

The substream multiplexer needs balance FIFOs that hold each substream's
syntax elements for the multiplexer's delay. Built from flip-flops by the
standard's rule they would take about 4,000 bits per substream, 24,000 bits a
port, which is more than the rest of the partition. They live in the rate
buffer instead.

The decoder model of the multiplexer runs beside the coder. Every word it
requests (a substream word, a PAD word, or a zero word that fills the budget
after the last group) reserves the next of the rate buffer's 128 slots in
stream order, and the slots of substream words are queued per substream. The
entropy coder writes each 48-bit mux word into the oldest queued slot of its
substream when the word is complete, in bits 47:0 of the 64-bit macro word,
so slots are written out of order. A flag per slot marks it written, and the
write pointer that crosses to ``tx_clk`` passes only contiguous written slots.
The transmitter reads the slots in stream order and frees each one behind it.

A slot reserved for a slow substream holds up the slots written after it, so
the rate buffer holds more than the rate control's buffer model. The
occupancy is bounded in *Coding algorithm*, Rate-buffer sizing, which gives
the two inequalities that a commit checks and a set for 8 bpp that fits. At
the case sets the largest ``rc_model_size`` is 2283 bits at 8 bpp and 1819
bits at 12 bpp, and the balance FIFOs never move into flip-flops.

Clocking
--------

.. list-table::
   :header-rows: 1
   :widths: 20 11 20 16 33

   * - Clock
     - Period
     - Source and pin
     - Setup / hold uncertainty
     - Serves
   * - ``clk_core``
     - 1.111 ns
     - SoC PLL, west edge
     - 30 / 8 ps
     - port engines, line buffers, FIFO read sides, scheduler, broadcast
   * - ``clk_pix``
     - 3.922 ns (255 MHz, 3.92157 ns, in the testbench)
     - display engine, notch corner
     - 100 / 8 ps
     - FIFO write sides
   * - ``tx_clk0`` to ``tx_clk3``
     - 2.469 ns
     - PHY ``p``, south edge under partition ``p``
     - 60 / 8 ps
     - rate-buffer read, transmitter
   * - ``fwd_clk0`` to ``fwd_clk3``
     - 2.469 ns
     - ``tx_clk<p>`` inverted, output
     - 8 / 8 ps
     - PHY sampling
   * - ``pclk``
     - 10 ns
     - APB, west edge
     - 250 / 8 ps
     - register file

All five groups are asynchronous to each other, and the four transmit clocks
are asynchronous among themselves. ``clk_pix`` is the 8K60 pixel rate of
2.04 Gpx/s over eight pixels per clock, and ``tx_clk`` is 6.48 Gb/s over 16
bits.

.. list-table::
   :header-rows: 1
   :widths: 25 25 25 25

   * - Tree
     - Skew
     - Insertion delay
     - Built
   * - ``clk_core``
     - 100 ps across all partitions
     - 600 ps
     - top trunk along the spine, partition tree from its north pin
   * - ``tx_clk<p>``
     - 80 ps
     - 350 ps (the PHY's round-trip allowance)
     - partition tree from its south pin
   * - ``clk_pix``, ``pclk``
     - no target
     - no target
     - top tree

Flops are RVT, except the PHY output stage's, which are SLVT (see below).
The partition's clock tree is built once, so every copy has
the same insertion, and the top trunk balances its four partition pins
against the top's own ``clk_core`` flops.

Core clock budget
~~~~~~~~~~~~~~~~~

``clk_core`` is judged flat at SS. Every flop of the top and of the four
partitions is a sink, insertion is the latest arrival from the top's pin and
skew is the spread of the latest arrivals, both with the 5% late derate. The
two levels share the targets as follows. The measured figures are at SS on
estimated wires, from the clock stage of this flow on r6's placed partition
and on t7b's placed top with r6's views.

==========================================  ===========  =============
Insertion                                   Budget (ps)  Measured (ps)
==========================================  ===========  =============
Top trunk, top pin to the partition pins    250          317.9
Partition tree, partition pin to flop       285          281.8
Margin for routing and extraction           65           ..
Target                                      600          ..
==========================================  ===========  =============

==========================================  ===========  =============
Skew                                        Budget (ps)  Measured (ps)
==========================================  ===========  =============
Four partition pins against each other      5            2.2
Top flops, around the partitions' middle    60           54.3
Partition flops (inside the top's spread)   (40)         35.6
Margin                                      35           ..
Target                                      100          ..
==========================================  ===========  =============

The top's flops are balanced to the middle of the partition's own insertion,
so the partition's spread lies inside the top's and does not add to it. The
trunk's share holds only with the clock pin on the south edge (see below).
From the west pin the trunk takes 317.9 ps, and the two parts add up to the
whole 600 ps before routing.

Both trees are built from placed cells and estimated wires. Clock nets are
estimated on M5, at 19.3 ohm/um and 0.172 fF/um. A 110 um segment then has
2.1 kohm and 19 fF, and its Elmore delay is about 21 ps. An SLVT BUFx12f
drives such a segment in about 26 ps at SS, so a repeated trunk costs about
48 ps per 110 um, where the RVT BUFx12f of t7b cost about 70 ps. The longest
path of the trunk from the west pin is 594 um (east to the middle of the
row, back west to the middle of the first pair and on to partition 0's pin),
because the four pins must see equal wire. Seven buffers then take 317.9 ps.

============================  ===========  ===============  ===============
Trunk stage (t7b, SS)         Cell         Input (ps)       Output (ps)
============================  ===========  ===============  ===============
Root, at the west pin         BUFx12f SL   6.7              27.8
Spine, 110 um apart           BUFx12f SL   48.9, 96.6       75.3, 123.1
Centre branch                 BUFx24 SL    144.0            181.2
Legs                          BUFx12f SL   197.4 to 198.0   222.2 to 222.9
Pair branches                 BUFx24 SL    237.1 to 238.1   271.6 to 272.7
Pin buffers                   BUFx12f SL   288.1 to 289.9   314.4 to 316.4
Partition pins                ..           315.7 to 317.9   ..
============================  ===========  ===============  ===============

The partition's tree has the same number of levels to every flop. A root at
the north pin drives a quadrant tree of buffers at the middles of 4 and then
16 equal regions of the registers' outline. Below each of the 16, the leaf
drivers are split by place into groups of about equal load, each on a region
buffer among them. A leaf driver is either a buffer among at most 16 free
registers or a copy of a clock gate among at most 10 of that gate's
registers. A gate with 416 registers therefore becomes 64 copies of 6 or 7
registers, each at the same depth as a leaf buffer, where the tree builder
had given each gate a tree of its own and padded every other branch to the
deepest one. Leaf drivers are sized by their number of registers, and the
leaf and region cells are then resized towards the median arrival. The root
and the nodes are SLVT BUFx24, the region and leaf buffers LVT, and the
resizing takes SLVT only where LVT runs out (68 SLVT cells in all). The gate
copies are RVT like every clock gate. The latest registers sit behind ICGx5
copies, whose own delay reaches 57 ps against about 39 ps for a leaf buffer,
and no larger RVT gate is allowed, so they set the partition's insertion.

============================  ============  ===============  ===============
Partition level (r6, SS)      Count         Input (ps)       Output (ps)
============================  ============  ===============  ===============
Root                          1             6.3              32.1
Centre node                   1             44.7             78.2
Quadrant nodes                4             96.1 to 96.9     132.3 to 133.4
Region nodes                  16            139.6 to 141.2   169.5 to 176.3
Region buffers                142           171.4 to 188.2   203.9 to 220.8
Leaf buffers and gate copies  516 and 702   205.4 to 224.7   246.1 to 280.1
Register clock pins           12,378        246.1 to 281.8   ..
============================  ============  ===============  ===============

On r6 the tree builder's own tree reached 340.6 to 427.1 ps at the same
sinks (86.5 ps of spread), and the trunk of t7b 453.4 ps. The flat insertion
expected from the measured parts is about 600 ps at SS from the west pin
(317.9 + 281.8), and the flat skew about 60 ps.

Routing moved the two levels apart on earlier runs. The routed partition r6
came out about 7% below its estimate (399 against 427 ps) and the top's
trunk about 9% above (about 495 against 453 ps, t7b flat), so from the west
pin the target is not held with any margin. A pin on the south edge, in the
channel between partitions 1 and 2, shortens the longest trunk path from 594
to 423 um and takes one repeater out. On t7b's placement the partition pins
then see 242.9 to 245.2 ps, within the trunk's share, and nothing else on
that edge is in the way. The pin has been there since the top on r10; at the
tree stage on r9's views (t10a, estimated wires) the partition pins see 240.6
ps, against 313.7 ps from the west pin on t9.

Flat on t9 the skew of 118.1 ps is set by the top's own registers, not by the
partitions: the four partitions' flops span 554.9 to 613.5 ps, the top's
513.7 (``u_lb2`` registers on a register tap) to 631.8 ps (``u_fifo1``
registers behind a clock gate). The balance step moves whole branches, a
tap or a clock gate, in steps of one buffer (38 ps), and only later, while the
tree builder's subtrees below the gated taps spread their registers by up to
76 ps within one gate (``u_fifo1``'s head gate: 555 to 632 ps). Two changes at
the tree stage were tried on t10a's placement with r9's views and left out,
since neither moved the latest gates' mean arrival (534.3 ps on t10a against
a top target of 469.7 ps): gates sized from ICGx1 to ICGx4 with their tap fed
from the leg ahead of the pin buffer (t10b, 537.2 ps), and the gate taps moved
to the middle of their gates over the trunk's repeaters (t10c, 541.4 ps, and
the partition pins 20 ps later from the leg's added load). A third attempt
built the top's gates as the partition does, 306 copies of 44 gates among
their registers (at most 10 registers and 40 um a copy) as sinks of the gate
taps (t10d): the copies' mean arrivals then spread from 439.7 to 544.9 ps and
the top's registers from 553.0 to 749.7 ps (the same estimate without the
flow's clock wire model), against 534.9 to 686.3 ps on t10a. The spread sits
in the tree builder's trees from the taps on the spine to sinks 100 to 200 um
away in the west leg and the notch's corner, which it does not balance among
each other, and the balance step can only delay whole branches and early
leaves.

The top's registers therefore get a tree of our own as well, built as the
partition's: the sinks nearest each partition pin form a group, and each
group has a root at that pin's tap, fed from the pin's net, a centre node,
quadrant nodes, region buffers, and leaf buffers of at most 16 registers or
gate copies of at most 10 within 40 um, resized towards the median arrival;
each group's root is then balanced to the partitions' middle, and early
leaves are padded. The tree builder builds only ``clk_pix`` and ``pclk``. On
t10a's placement with r9's views (t10e, the flow's clock wire model) the top's
4 groups have means of 453.3 to 466.4 ps against a target of 470.1 ps, and
its registers spread from 445.6 to 509.0 ps (5% to 95%: 453.1 to 493.0 ps),
against 450.8 to 537.9 ps with the builder's trees (t10a), around the
partitions' 443 to 497 ps (pin arrival and the view's internal latency).

Routed and flat at SS (t10 on r10, every flop of both levels, 5% late
derate), clk_core reaches 513.1 ps of insertion and 85.7 ps of skew: the
partitions' flops lie at 447.4 to 513.1 ps and the top's at 427.4 to 478.9
ps. The top sits about 20 ps early against the partitions, which is the
margin left in the skew; ``tx_clk`` reaches 205.0 ps and 51.1 ps.

The balance at the tree stage rests on placement estimates, and routing moves
the groups by different amounts. On c1 (the band's stage, b6's placement) the
groups' means at the tree stage were 448.8 to 475.7 ps against a target of
462.8 ps; routed and extracted, groups 0 and 1 (3,503 of the top's 3,887
``clk_core`` registers) came out at 435.7 and 428.4 ps and groups 2 and 3 at
469.6 and 482.7 ps, against the partitions' 453.3 to 515.2 ps flat. The flat
skew was then 100.5 ps, set by two registers of group 1. The top's first ECO
round therefore makes the same balance again on the routed layout's
parasitics: the target is the mean of the four partition pins' arrival plus
the middle of the partition view's internal insertion, and a group whose mean
lies more than half a chain buffer (19 ps) before it gets buffers in front of
its root. Chains only lengthen, so later rounds cannot swing back. The
registers moved later by one buffer lose hold margin towards the registers
that feed them, which the same round's hold repair sees.

Crossings
~~~~~~~~~

Every crossing goes through a wrapper in ``rtl/common``. Pointers and counts
cross in Gray code through two-flop synchronizers, single events cross as
toggles, and the parameter set crosses as held data with a request and
acknowledge. The line releases cross into ``tx_clk`` as a count, so none is
lost while a PHY is stopped. The constraints bound every path into a
synchronizer's first stage and every path from a held data word by a
datapath-only maximum delay of one core period, 1.111 ns, which is the shorter
period of every crossing. The bits of one pointer or word therefore arrive
within one destination cycle of each other.

Clock gates are latch-based gates behind ``clock_gate``. They are open while
their domain is in reset, so that every flop behind them sees its
synchronous reset, and in ``shift`` through their test enable.

Output stage and forwarded clock
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The PHY samples on the rising edge of ``fwd_clk<p>``, half a period after
launch, and every data and control pin must arrive within 25 ps of that
port's ``fwd_clk`` falling edge at the block's pins, at SS and FF. Each of the
18 data and control pins comes straight from a rising-edge flop at the pin,
through one port buffer. The forwarded clock is ``tx_clk`` through an inverter
(INVx1 since r10, INVx2 before), a delay cell (HB3xp67) and a port buffer of its own. The
flops and the chain hang on one leaf of the partition's ``tx_clk`` tree, so the
flops launch and the chain inverts the same clock edge, taken from the same
net. At the top every pin, the forwarded clock too, gets one more buffer in the
band between the partitions and the die edge. Flops, chain and buffers are
SLVT, because a shorter stage varies less.

The window check compares a pin's late arrival with the forwarded clock's
early arrival, and the other way round, with 5% derates on every cell and
wire. On the clock tree up to the leaf both arrivals follow the same clock
path, and the timer gives the common part back (clock reconvergence
pessimism removal), so only the flop's clock-to-output and the chain are
compared, with the buffers after them. The chain's length sets where the
forwarded clock's falling edge lies between the pins' rising and falling
edges. The flop's clock-to-output differs between a rising and a falling pin
by 2.5 ps at SS, and the chain is sized to sit between them at SS and at FF.

Why not a multiplexer
^^^^^^^^^^^^^^^^^^^^^

Runs r3 to r6 had a 2:1 multiplexer at each pin, with ``tx_clk`` on its select,
a falling-edge flop on one input and a rising-edge flop on the other. Every
pin then changed through the select arc. That path starts at the ``tx_clk``
pin as data, not as a clock, so no common-path credit applies, even to the
buffer that drives all 38 select gates. Its late and early arrivals differ by
the derates over the whole 150 to 215 ps from the pin, by the spread of each
gate's input capacitance, which the kit gives as a range, and by the worst and
best states of the AO222 multiplexer's arcs, which the timer takes for a data
pin but not for the forwarded clock's constant inputs. On r6 the partition
missed its window by 46.9 ps at SS, and flat at the top the pins lay 59 ps
before to 62 ps after the forwarded clock.

``scripts/output_stage.py`` times each candidate stage, one port of 18 pins and
the forwarded clock, from the kit's Liberty at SS and FF, with the
constraints' window, uncertainty and derates and the wire loads of r6. The
multiplexers' data inputs are driven like flop outputs, so the timer takes the
states and merges the slews as sign-off does. The table gives the window's
worst setup and hold slack against the top's 25 ps, the length of the
forwarded clock's path and how far its late arrival lies after its early one.

===============================================  ======  ======  ======  =====  ======
Candidate                                        Corner  Setup   Hold    Path   Spread
===============================================  ======  ======  ======  =====  ======
r6 stage: AND and NAND select gates, AO222, RVT  SS      -37.3   -37.8   215.5  49.2
r6 stage                                         FF      -8.2    -8.5    101.9  23.2
r6 stage in SLVT                                 SS      -15.6   -14.7   130.6  28.9
NAND multiplexer, inverter at each pin, SLVT     SS      -6.9    -14.3   122.4  23.5
NAND multiplexer, two select drivers, SLVT       SS      -10.0   -5.8    113.7  23.9
the same in the top's band, SLVT                 SS      -8.3    -3.4    93.9   21.5
flops on the clock's leaf, RVT                   SS      -16.8   -3.0    197.1  34.0
flops on the clock's leaf, SLVT                  SS      2.4     2.0     125.5  21.1
flops on the clock's leaf, SLVT                  FF      8.5     8.9     70.3   11.0
the same, partition alone (22 ps)                SS      1.0     1.3     105.7  18.7
===============================================  ======  ======  ======  =====  ======

Without credit a path's late arrival lies 18 to 23% of its length after its
early one at SS, so a clock-as-data path can hold 17 ps (the window less the
forwarded clock's 8 ps) only if it is shorter than about 75 to 90 ps. The
shortest multiplexer stage that we found, NAND gates only with no complex gate
and both select polarities driven from the pin, is 94 ps long in the top's
band and 114 ps in the partition, and both miss by 3 to 10 ps before any
routing. The flops on the forwarded clock's leaf leave about 100 ps after the
leaf without credit, and meet the window at both corners, with 2.0 ps to spare
at SS in this estimate. The spare is small, so the chain's sizes are checked
again on the routed partition.

=======================================  =========  =========  =========  =========
Stage (ps)                               SS early   SS late    FF early   FF late
=======================================  =========  =========  =========  =========
``tx_clk`` pin to the leaf (common)      22.6       27.3       13.5       16.0
flop, clock to a rising pin              46.5       53.4       26.9       30.4
flop, clock to a falling pin             44.0       50.8       24.7       28.1
five inverters in the estimate           44.5       54.9       24.7       30.3
port buffer of a rising pin              19.4       22.1       11.0       12.4
port buffer of a falling pin             21.2       24.1       11.6       13.1
port buffer of the forwarded clock       19.4       22.5       11.0       12.6
band buffer at the top                   24.5       27.2       13.5       15.0
=======================================  =========  =========  =========  =========

Up to r9 the partition held its pins to 22 ps, which left 3 ps for the top's
band buffers and wires, where data and forwarded clock pass equal cells. The
band buffer's derates take 2.7 ps of it at SS in this estimate; flat on t9 the
top took 0.6 ps of setup and 2.0 ps of hold against the partition alone. The
top's band now samples the partition's pins again and makes the window on its
own cells, so the partition's PHY pins are ordinary ``tx_clk`` outputs (see
*Budgets*).

The tree builder knows only the flops as sinks, and clusters them by place.
Once the tree is built the flow joins the chain to the leaf that drives most
of the 18 flops and moves any other flop onto it, so flops and chain always
share one leaf net, driven by a leaf buffer of the stage's own beside the
flops, because on r8's first tree the builder's leaf reached the flops over
up to 12.5 ps of wire with a 63 ps edge, and the pins missed by 23.1 ps.

The estimate above has lumped wires and chose the structure. The chain itself
was chosen on the placed partition (r8, after the tree with the stage's own
leaf, estimated wires, against the partition's 22 ps):

=========================================  ===============  ===============
Chain after the leaf                       SS setup / hold  FF setup / hold
=========================================  ===============  ===============
five inverters (two INVx1, three INVxp67)  -16.8 / +16.9    -3.0 / +15.0
INVx1 and HB2xp67                          -12.8 / +15.5    -1.8 / +15.2
INVx2 and HB3xp67                          -0.9 / +2.4      +4.5 / +8.4
INVx1 and HB3xp67                          +1.1 / -0.4      +5.7 / +6.6
INVx1 and HB4xp67                          +16.4 / -17.9    +14.0 / -2.8
=========================================  ===============  ===============

The placed flop's clock-to-output is longer than the estimate's (57.5 ps late
for a rising pin against 53.4), and the chain's small loads make it shorter, so
the five inverters came out 17 ps early. Setup and hold together leave 0 to 3
ps at SS for every chain, about 1 ps a side, so the partition's own check has
almost nothing to spare at SS, and routing adds delay on the chain's two nets
against the data's one. An inverter in front of the port buffer, to even out
the flop's slower rising output, did not widen it. The top's 25 ps leaves
about 3 ps more on each side.

Routed (r9), the partition misses its 22 ps by 2.8 ps of setup at SS with
3.0 ps of hold to spare, and meets both at FF. Setup and hold together leave
0.1 ps at SS. What remains is the flop's slower rising output (11.5 ps between
a late rising pin and an early falling one at SS) and the derates on two
port buffers in series, the partition's and the top's band buffer, which
together take about 5 ps of the sum at the top. The next step therefore moves
the 18 flops, the chain and the leaf into the top's band under each
partition, clocked from the top's ``tx_clk<p>`` tree: one port buffer then
stands between flop and pin, the top times the whole window on its own cells
with the common-path credit, and the partition hands out the next word as
ordinary ``tx_clk`` outputs. That changes the partition's ports and needs its
own review.

r10 takes the smaller step first: the chain's inverter is INVx1, which moves
the forwarded clock's edge about 2.8 ps later, and the partition's share of
the window is 23 ps. Routed, every pin passes at SS (+0.9 ps setup, +1.0 ps
hold) and at FF (+5.6 / +8.1 ps); setup and hold together still leave 2.0 ps
at SS, so the window is centred and no wider than before.

Through the partition's view
^^^^^^^^^^^^^^^^^^^^^^^^^^^^

Sign-off times the top with each partition as a macro of its Liberty view.
The view has one arc from ``tx_clk`` to each PHY pin and one to ``fwd_clk``,
and the top's 5% derates fall on each arc whole, with no common path between
them. On the release run rel1 the two arcs are about 223 ps long at SS
(nominal), and the partition's own timing puts the stage's leaf 150.7 ps
(early) to 172.9 ps (late) after the edge at its ``tx_clk`` pin, behind four
buffers of its ``tx_clk`` tree: the tree's two root buffers, one branch
buffer and ``u_phy_leaf``. The partition's own check gives those 22.2 ps back
as common path; through the view they are lost.

=====================================================  ==========  ============
rel1, SS, ``phy0_data[13]`` against ``fwd_clk0`` (ps)  Data, late  Clock, early
=====================================================  ==========  ============
``tx_clk0`` pin to the partition's pin                 11.0        9.9
partition's arc (view)                                 235.0       212.1
band buffer and wire to the block pin                  26.8        24.0
at the block pin                                       272.8       246.0
=====================================================  ==========  ============

The pin lies 26.8 ps after the forwarded clock against the 17 ps that the
window leaves after the 8 ps uncertainty, so setup misses by 9.8 ps; hold
misses by 11.1 ps the same way with the edges swapped. The arcs' own nominal
delays differ by 0.5 ps; 22.4 ps of the 26.8 are the derates on the two
223 ps arcs, and the band buffers and wires add 3.9 ps.

Two ways out were weighed on these figures.

* A short branch of the partition's tree for the stage alone (the pin, one
  buffer, the leaf) would leave arcs of about 120 ps, whose derates take
  about 12 ps: with the band's 3.9 ps the pins would lie under 1 ps inside
  the 17 ps. And the stage's 18 flops would then clock about 110 ps before
  the other 436 ``tx_clk`` flops of the partition, whose insertion is 146 to
  195 ps at SS from the top's pin, so ``tx_clk``'s skew over every sink (80 ps
  at most; 51.1 ps on rel1) would be lost. Not pursued.
* The next step named above: the 18 flops, the chain and the leaf in the
  top's band, on a leaf of the top's own ``tx_clk<p>`` tree delayed to the
  partition's insertion. The clock path up to that leaf is then the top's
  own cells, which the timer credits as common path, and the leaf can sit as
  late as the skew wants it without costing window. The partition hands out
  the next word on ordinary ``tx_clk`` outputs, timed with a whole period.

The band stage was tried as a what-if on rel1's routed top (run b1, ``make
trial-band``): port 0's flops, chain and leaf added beside its port buffers,
fed from the partition's pins one cycle ahead, with lumped loads on the new
nets and the top's constraints unchanged. With the partition's chain
(INVx1, HB3xp67) the forwarded clock comes too late once the partition's
port buffer has left the data side, +15.7 / -6.4 ps at SS; with HB2xp67 in
place of HB3xp67 every pin passes, +1.5 / +9.8 ps at SS and +7.9 / +13.4 ps
at FF, against -9.8 / -11.1 ps for port 1 through the view. Setup and hold
together leave about 10 ps at SS in the band, against 2.0 ps in the
partition's own check. A built stage still needs its leaf delayed to the
partition's ``tx_clk`` insertion, scan for its flops, and the chain chosen
on the placed top.

The stage in the top's band
^^^^^^^^^^^^^^^^^^^^^^^^^^^

From commit 3165926 the window moves to the top and the signed-off partition
stays as it is. Each port has a second output stage in the top's band,
between the partition's south edge and the die edge (``band_stage``), and
the block's PHY pins come from it. Run b4 routed it and ran the top's
sign-off: the window passes there through the partitions' views, +0.9 / +5.9 ps
at SS, +3.4 / +10.1 ps at TT and +5.8 / +11.9 ps at FF, and flat across both
levels on all 72 pins.

* **Pin flops.** 18 rising-edge scan flops on ``tx_clk<p>`` (SDFHx1, SLVT)
  take the partition's ``phy_data`` and ``phy_ctrl`` pins, each in the
  second or third band row above its port buffer. The pins therefore follow
  the partition's pins one ``tx_clk`` cycle later. The requirements set no
  latency from pixel to PHY pin, and the PHY sees the same words in the same
  order.
* **Forwarded clock.** ``fwd_clk<p>`` is the leaf's clock through an INVx2
  and an HB3xp67, SLVT, in the fourth band row, the last one that the
  tapcells leave free. The partition's own ``fwd_clk`` pin is left open.
* **Leaf.** One leaf buffer (BUFx12, LVT), placed with the stage, drives the
  18 flops and the chain. After the top's trees the flow puts RVT clock
  buffers between the ``tx_clk<p>`` pin and the leaf until the leaf lies
  within the partition's ``tx_clk`` insertion (146 to 195 ps at SS), aiming
  low to keep hold on the paths from the partition's pins. The whole path
  up to the leaf is common to data and forwarded clock, and the timer gives
  its derates back.
* **Port buffers** stay as they are, one BUFx4f a pin in the band's lowest
  row, with equal routes to the pins.
* **Scan.** The 18 flops of a port extend the partition's transmit chain at
  the top: the partition's ``scan_out[22]`` feeds the first of them, and the
  last drives the block's ``scan_out[23p+22]``. Each flop passes the chain on
  through a tap buffer of its own, so every flop output sees its port buffer
  and one tap. No scan port is added.
* **Reset.** The band's flops have no reset, as the partition's pin flops
  have none. Under ``rst_tx<p>_n`` the partition's pins are idle from the
  second rising edge of ``tx_clk`` and the block's from the third, before
  the transmit reset synchronizer releases after the fourth, so the PHY sees
  at most one more word than with the release's stage.
* **Protection.** The chain, the leaf, the taps and the flops' output nets
  are held, so repair never touches the window's nets. The flops themselves
  are fixed in place but not held, because placement repair must buffer
  ``scan_en`` and the partition's scan output at their inputs.
* **Constraints.** The top's constraints stay as they are. The forwarded
  clock is still generated at its block pin from ``tx_clk<p>``, now traced
  through the band's chain, and the paths from the partition's pins into the
  new flops are ordinary ``tx_clk<p>`` paths of one period.

The what-if b1 first gave the window for such a stage on rel1's routed top,
with lumped loads on the new nets. On the tree stage of the built top (b2,
estimated wires, partitions by their views) the scan flops' slower
clock-to-output and the chain's lighter loads moved the edge: with INVx1 and
HB2xp67 the window missed by 8.9 ps of setup at SS, and the chain was chosen
again there.

======================  ==================  ==================
Chain (b2, tree stage)  SS setup / hold     FF setup / hold
======================  ==================  ==================
INVx1, HB2xp67          -8.9 / +18.2        +1.4 / +18.0
INVx1, HB3xp67          +5.2 / +2.1         +8.9 / +9.4
INVx2, HB3xp67          +3.3 / +4.9         +7.7 / +11.1
======================  ==================  ==================

The RTL carries INVx2 and HB3xp67, and b3, built with it through the tree
stage, gives +3.2 / +5.0 ps at SS and +7.7 / +11.2 ps at FF on every port. On
b2 the leaf lay at 148.8 ps nominal at
SS behind three buffers, ``tx_clk``'s spread over every sink was 54.1 ps, and
the paths from the partition's pins into the band's flops kept +54.6 ps of
hold at SS and +42.6 ps at FF. Routed (b4), setup at SS fell from +3.2 to
+0.9 ps and hold rose from +5.0 to +5.9 ps, within the window but under the
2 ps a side that the design review asks for.

The 18 flops are scan flops in the transmit chain. A flop's output feeds its
port buffer and, in the chain's order, the next flop's scan input. Test mode
changes nothing in the stage, so the pins follow the flops while the chains
shift, and ``fwd_clk`` keeps running.

The PHY's own setup and hold at the rising edge of ``fwd_clk`` are reported
in the per-port table with the transmit uncertainty. With a 50% duty cycle on
``tx_clk`` the margins at the block pins are as follows.

============================================================  ==========
Check                                                          ps
============================================================  ==========
Half period to the sampling edge                               1,234.5
Setup: 1,234.5 - 25 (latest data) - 500 - 60 (uncertainty)     649.5
Hold: 1,234.5 - 25 (earliest next data) - 500 - 8              701.5
============================================================  ==========

These margins are what the routes to the PHY may use, and the duty-cycle
error of ``tx_clk`` comes out of them.

Exceptions
~~~~~~~~~~

Every exception has its written reason beside it in the constraints. There
are three kinds, and no path is cut wholesale.

* the datapath-only bounds on the crossings
* the same bound on the reset inputs and on the clears of the reset
  synchronizers, whose assertion is asynchronous, with their hold checks cut
* the PHY outputs checked against the forwarded clock's edge of the same
  launch (a multicycle of 0 for setup and -1 for hold)

Sign-off does not judge whether a path that an exception moves or cuts inside
one clock (or between a clock and its generated clock, such as ``tx_clk<p>``
and ``fwd_clk<p>``) is really false, so each such path needs a proof or a
testbench assertion of ours. Besides the PHY multicycles, the hold cuts on the
crossings reach paths of this kind, because each cut names the cells or pins
of a crossing and not its far clock. We listed them with OpenSTA on the routed
netlists of r6 (partition) and t7b (top, on r6's Liberty views), by lifting
one cut at a time and listing every startpoint and endpoint that it covers.
The table gives what stands behind each of them, and where nothing does.

.. list-table::
   :header-rows: 1
   :widths: 24 30 28 18

   * - Exception (mode)
     - Paths inside one clock
     - Why they are safe
     - Backed by
   * - PHY outputs, multicycle 0 and -1, partition (``func``)
     - 18, one a pin, from the rising edge of ``tx_clk`` through a pin flop
       to the falling edge of ``fwd_clk``
     - A pin and ``fwd_clk`` move on the same ``tx_clk`` edge
     - testbench assertion
   * - The same at the top (``func``)
     - 72, 18 a port, ``tx_clk<p>`` through the partition's output arc to
       ``fwd_clk<p>``
     - as above
     - testbench assertion
   * - Hold cut from the held parameter and error words, top (``func``)
     - 86: 43 to the scan input of the next flop of a chain (18 on
       ``clk_core``, 25 on ``pclk``) and 43 from each flop to its own data
       input
     - scan inputs as above; the loops carry only the value just loaded
     - the script (scan inputs false, loops timed)
   * - Hold cut into the synchronizers, top (``func``)
     - 2, from a reset synchronizer into a synchronizer of its own clock
       (``u_chunk_sched`` on ``clk_core``, ``u_apb_regs`` on ``pclk``)
     - true paths, not proved
     - the script (timed)
   * - Hold cut from the held words, top (``shift``)
     - 86: 43 loops into data inputs and 43 shift paths to scan inputs
     - data inputs unused while ``scan_en`` is 1; shift paths true, not
       proved
     - the script (data inputs false, shift paths timed)
   * - Frame descriptors, partition (``shift``)
     - the 92 shift paths to the next scan inputs, no longer cut
     - timed by sign-off
     - sign-off ``slack``

PHY outputs
^^^^^^^^^^^

The window check compares each pin with the falling edge of ``fwd_clk`` that
the same rising edge of ``tx_clk`` makes, which is right only if no pin is
launched by any other edge. By construction a pin moves only after a rising
edge of ``tx_clk``, because every pin comes from a rising-edge flop. The
testbench asserts it at the ports in every run: every change of a
``phy<p>_data`` or ``phy<p>_ctrl`` pin must fall in the same time step as a
falling edge of ``fwd_clk<p>``, and no pin may move while ``tx_clk<p>`` is
low. With one pin (``phy_data[0]`` of the partition) delayed by 1 ps in a
copy of the RTL, the first assertion fails 9 of the 12 runs of the bench. The
other three pass.

Hold cuts
^^^^^^^^^

``scripts/exceptions_hold.tcl`` lifts each cut in turn, lists the paths it
covers inside one clock and sorts them into three kinds.

* A path into a scan input whose scan enable the mode holds at 0 is false,
  since that input is never captured.
* A path into a data input whose scan enable the mode holds at 1 is false for
  the same reason.
* Every other path is true and is timed with the cut lifted. It must meet
  hold, or the script fails.

The timed paths are the weak part. Their cuts are wider than their reasons,
so sign-off leaves them out, and only this script times them. Two of them are
logic we can argue about.

* Each held word's flop feeds its own data input through its load
  multiplexer (``held_data`` in ``sync_handshake``). When the load is off the
  flop keeps its value, and when it is on the multiplexer passes the new word,
  not the flop. A new value arriving early therefore only repeats the value
  just taken, so these loops cannot fail on hold. The script times them all the
  same.
* The two paths into synchronizers carry the release of a reset synchronizer
  whose assertion is asynchronous, which is why they are synchronized. The
  release leaves on a clock edge. Missing hold there would let the first stage
  take it one cycle early, or go metastable, which the second stage resolves.
  We have not shown that the logic behind them accepts that shift, so these
  are timed and not proved.

The shift paths from the held words are ordinary scan paths and cannot be
proved false. They meet hold only as far as the script measures them. The
figures below are the script's on the routed netlists and parasitics of r6
and t7b.

.. list-table::
   :header-rows: 1
   :widths: 40 12 24 24

   * - Cut (mode)
     - Timed paths
     - Worst hold slack at SS
     - Worst hold slack at FF
   * - Into the synchronizers, top (``func``)
     - 2
     - +93.5 ps
     - +45.4 ps
   * - From the held words, top (``func``, load loops)
     - 43
     - +106.9 ps
     - +46.5 ps
   * - From the held words, top (``shift``, shift paths)
     - 43
     - +65.3 ps
     - +24.2 ps
   * - From the descriptors, partition (``shift``)
     - 0
     - no path timed
     - no path timed

The descriptors' shift paths are not proved and not timed. Each descriptor
flop sits behind a clock gate (ICGx1), and with the test enable held at 1
OpenSTA takes the gate's conditional arcs, which the kit's Liberty gives for
the falling edge only, and disables its plain arc. No rising clock edge then
reaches the flops behind a gate, so in ``shift`` the script starts and ends no
path at any of them, cut or not. In the same setting 5,538 of the partition's
12,852 register clock pins (r6) and 3,473 of the top's 5,178 (t7b) have no
rising clock arrival. Sign-off times the flops behind the gates in ``shift``
(r6's shift hold report ends at such a flop), but it leaves out what the cut
removes. The script fails on the descriptors' cut for this reason, and will
stay failed until it times the gated flops in ``shift`` itself.

The case in ``tests/cases/exceptions_hold_shift`` holds one shift path under
such a cut, with the capturing flop clocked 12 buffers late. The script fails
on it (hold slack -109.7 ps at FF).


Resets
------

Each clock domain has its own active-low reset, asserted asynchronously and
released through a reset synchronizer in every level that uses it. Every
other flop has a synchronous reset, because the kit's scan flop has no
asynchronous reset. A reset of either side of a two-clock FIFO, rate buffer,
toggle or handshake crossing resets both sides. It is carried into the
partner domain through a reset synchronizer there, and the side that comes
out first waits for the partner's acknowledge before it accepts anything. No
port accepts a transfer while the logic behind it is in reset.

.. list-table::
   :header-rows: 1
   :widths: 14 12 20 54

   * - Reset
     - Domain
     - Carried into
     - What it does alone
   * - ``rst_core_n``
     - ``clk_core``
     - ``clk_pix``, every ``tx_clk``, ``pclk`` (parameter handshake only)
     - Resets the port engines' core side, line-buffer control, scheduler
       and broadcast. The FIFOs are emptied and every ``pix<p>_ready`` stays
       low. The PHYs send idle words. Registers, snapshot and flags are kept,
       and so are flags still on their way from the core. APB stays usable.
       ``ERROR[16]`` is set if a port was in a frame.
       After the release the core fetches the last committed set, and the
       ports accept pixels once it is broadcast. The source must then start
       a new frame on every port.
   * - ``rst_pix_n``
     - ``clk_pix``
     - ``clk_core`` (FIFO read sides)
     - Empties every FIFO on both sides. ``pix<p>_ready`` stays low until
       both sides are out of reset. If a port was in a frame, the frame is
       aborted on every port and ``ERROR[17]`` is set. The source must then
       start a new frame on every port.
   * - ``rst_tx<p>_n``
     - ``tx_clk<p>``
     - ``clk_core`` (port ``p``'s rate buffers and release count)
     - Resets port ``p``'s transmitter, and PHY ``p`` sends idle words. If
       port ``p`` was in a frame or held unsent words, the frame is aborted
       on every port and ``ERROR[12+p]`` is set. A frame start that reaches
       port ``p`` after the reset has reached its core side counts as in a
       frame.
   * - ``rst_apb_n``
     - ``pclk``
     - ``clk_core`` (both handshakes, error collection, committed set)
     - Clears the registers, the snapshot and the flags. The core's committed
       set becomes invalid, so a frame in progress is aborted and no frame
       starts and no pixel is accepted until the next commit.

Resets of several domains may be asserted and released in any order and at
any distance. Each side waits for its partners, and flags are recorded only
while the ``pclk`` domain is out of reset. The error flags are gathered in the
core and carried into ``pclk`` on logic that only ``rst_apb_n`` resets. A
transmit or pixel reset is judged by the frame state of the core cycle in
which its pin falls, seen through a synchronizer of its own, so a core reset
that follows within the synchronizer's latency does not hide it either.

Minimum lengths
~~~~~~~~~~~~~~~

Every reset synchronizer asserts at once and holds its output low for two of
its own edges after the pin is released, so every flop with a synchronous
reset sees the reset whatever its length. What needs length are the
synchronizer chains of the crossings, which have no reset. The source flop of
a crossing takes its reset at its first edge, up to one source period after
the pin falls, and the partner's chain then needs two of its own edges to
flush the old value. That must be done before the partner leaves reset, which
is at least one partner period after the pin rises. The pin must therefore be
low for one source period plus two partner periods less one partner period,
which is one period of each clock of the crossing, rounded up to whole cycles
of the slower one.
Under ``rst_tx<p>_n`` the core-side sources of the crossings into ``tx_clk``
(the release count, the rate-buffer write pointers and the descriptor pointer)
take their reset through the link's acknowledge instead, up to four
``clk_core`` cycles after the pin falls.

.. list-table::
   :header-rows: 1
   :widths: 15 27 34 24

   * - Reset
     - Worst crossing
     - Needed
     - Minimum length
   * - ``rst_core_n``
     - ``pclk`` handshake
     - 10 + 1.111 = 11.1 ns
     - 2 ``pclk`` cycles, 20 ns
   * - ``rst_pix_n``
     - FIFO pointers to ``clk_core``
     - 3.922 + 1.111 = 5.0 ns
     - 2 ``clk_pix`` cycles, 7.84 ns
   * - ``rst_tx<p>_n``
     - release count and pointers to ``tx_clk``
     - 4 x 1.111 + 2.469 = 6.9 ns
     - 3 ``tx_clk`` cycles, 7.41 ns
   * - ``rst_apb_n``
     - ``clk_core`` handshake
     - 1.111 + 10 = 11.1 ns
     - 2 ``pclk`` cycles, 20 ns

The same figures hold when several resets are asserted together, because
each crossing then only waits for the later of its two releases. In
``shift`` the synchronizers follow their pins, so no length applies.

Modes
-----

There are two modes, ``func`` and ``shift``. In ``func`` every clock runs at
its own period. In ``shift`` the tester drives every clock pin at 10 ns,
``scan_en`` and ``test_mode`` are 1, clock gates are open through their test
enable, and each reset synchronizer's output follows its reset pin. Every
port has half the 10 ns period as its budget in ``shift``.


Parameter changes
-----------------

Software writes the parameter set over APB and commits it by writing the
commit bit. The commit checks the set in the ``pclk`` domain. A set that fails
is not taken and sets an error flag, and the old set stays. A set that passes
is copied into the committed snapshot in the ``pclk`` domain and sent to the
core domain word by word through the handshake. ``cfg_bcast`` writes each
word into every port's shadow copy as it arrives. APB writes to the parameter
set are refused from the commit until the send ends, so the commit flag tells
software when it may edit again.

All four ports start every frame together. A port reports that it is ready
when it is idle, holds a valid set, and has a ``sof`` word at its FIFO head.
When all four are ready, ``CTRL.enable`` is 1 and no commit is busy, the
chunk scheduler sends one start strobe to all four ports in the same cycle.
The strobe loads every port's active copy from its shadow. A commit therefore
reaches all ports for the same frame or for none, and a frame is never coded
with two sets. The chunk size travels with each line release into the ``tx_clk``
domain, so each chunk is framed with the size it was coded with.

After a core reset the core copy and every shadow are invalid.
``cfg_bcast`` fetches the last committed snapshot from the ``pclk`` domain,
never the editable registers, and broadcasts it. Every ``pix<p>_ready``
stays low until then. After an APB reset there is no committed set, and every
``pix<p>_ready`` stays low until the first commit.


Errors and aborts
-----------------

Each port checks ``sof`` and ``sol`` against its pixel and line counters.
``sol`` must be set exactly at ``x = 0`` and ``sof`` exactly at ``x = 0,
y = 0``. The following events abort the current frame on all eight slices
and set a sticky flag.

* a marker mismatch, or a word other than ``sof`` after a completed frame
* a pixel word lost because the source withdrew it while the FIFO was full
* a rate-buffer overflow, or a slice stream longer than its budget
* a reset of the pixel, transmit or APB domain during a frame

Back-pressure alone is not an error. A source that holds a refused word until
the FIFO takes it loses nothing, so a stopped PHY or a slow pixel port only
pauses the frame on every port.

A ``sof`` word that comes early is not popped. The port sees the mismatch at
its FIFO head, and after the abort the same word starts the next frame.

An aborted port drops its frame from its pipeline at once, lets its transmitter
send the lines of the frames that it had finished before the abort, and then
empties its rate buffers, release count and transmitter in both domains. It
discards FIFO words until a ``sof`` word is at the head, and waits for the next
start strobe. No port pops a ``sof`` word until
all four have one at their FIFO outputs, so an abort near a frame boundary
never joins two frames and never hangs. A port that had already reached the
next ``sof`` keeps it, and the ports restart together on it. The chunk
scheduler clears its line count at the abort and at every start.


Scan
----

Every flop is a scan flop except the synchronizers' first stages and the
reset synchronizers. Each chain holds one clock domain and at most 700
flops.

.. list-table::
   :header-rows: 1
   :widths: 20 20 30 30

   * - Level
     - Chains
     - Domains
     - Scan ports
   * - ``port_engine``
     - 23
     - 22 ``clk_core``, 1 ``tx_clk``
     - ``scan_in[21:0]`` core, ``scan_in[22]`` transmit
   * - ``hasel_dsc`` own
     - 12
     - 9 ``clk_core``, 1 ``clk_pix``, 2 ``pclk``
     - ``scan_in[100:92]``, ``[101]``, ``[103:102]``
   * - ``hasel_dsc`` total
     - 104
     - 92 from the partitions, 12 own
     - partition ``p`` on ``scan_in[23p+22:23p]``

A partition can therefore hold 15,400 core flops and 700 transmit flops in its
chains, and the top 6,300 core flops, 700 pixel flops and 1,400 APB flops. A
trial synthesis of the top's own RTL with Yosys gives 3,876 ``clk_core``
flops, 1,123 ``pclk`` flops and 131 ``clk_pix`` flops, counting the
synchronizer stages that are not scanned, so the chains hold about 431, 562
and 131 flops. The partition was first planned with eight core chains, but its
synthesis of 91b75df has 13,937 flops, which would make each of them about
1,680 flops long. It now has 22 core chains, each of about 620 flops.


Floorplan
---------

Partition
~~~~~~~~~

``port_engine`` is a rectangle routed on M1 to M6 with its power grid up to
M6. Its outline follows the synthesized cell area at 54% starting
utilization, with a width of 1.25 times its height. The plan used an average
cell of 0.13 um\ :sup:`2`, which is about a fifth of flip-flops among small
gates. The first syntheses came out at more than three times the planned
cells, and the coding pipeline was then reduced without changing its output
(shared slice hardware, narrower registers, clock gates on wide enabled
registers), which gives the outline of the current RTL.

.. list-table::
   :header-rows: 1
   :widths: 40 20 20 20

   * - Item
     - Plan (estimate)
     - RTL of b16f19a (run r3)
     - RTL of 4954df6 (run r4)
   * - Cells (synthesis)
     - 28,000
     - 106,392
     - 73,038
   * - Cell area as the floorplan counts it (um\ :sup:`2`)
     - 3,640 (28,000 x 0.13)
     - 14,260
     - 10,877
   * - Two rate buffers, 2 x 8.36 x 33.6 (um\ :sup:`2`)
     - 562
     - 562
     - 562
   * - Core area at 54% (um\ :sup:`2`)
     - 7,780
     - 27,447
     - 21,181
   * - Core outline (um)
     - about 100 x 80
     - 185.17 x 148.23
     - 162.76 x 130.14

The partition is placed four times in R0 along the south edge, ports 0 to 3
from west to east. Its south edge carries ``phy_*``, ``fwd_clk``, ``tx_clk``
and ``rst_tx_n``, and its north edge everything to and from the top. Both
rate buffers stand against the south edge on either side of a 24 um wide
transmitter strip, the west one mirrored (MY) and the east one in R0, so that
their pins face the transmitter between them. The macros keep a halo of
1.08 um. The transmit flops and the forwarded clock's chain sit at the PHY pins,
which keeps the ``tx_clk`` tree short enough for its 350 ps. The coding
pipeline runs from the north edge down to the rate buffers.

Top
~~~

``hasel_dsc`` is an L-shaped die with a notch at its north-east corner for
the display engine's output formatter. It routes on M1 to M7 and crosses the
partitions on M7 only. Its size follows the partition's outline (width
``Wp``, height ``Hp``) and the line-buffer leg.

.. list-table::
   :header-rows: 1
   :widths: 40 24 18 18

   * - Item (um)
     - Derivation
     - Planned partition
     - First synthesis
   * - Margin at the die edge
     - 2.16
     - 2.16
     - 2.16
   * - Band of PHY port buffers under the partitions
     - 8 rows
     - 2.16
     - 2.16
   * - Row of partitions
     - 4 ``Wp`` + 3 channels of 10.8
     - 432.4
     - 752.8
   * - Die width
     - row + 2 margins
     - 436.7
     - 757.1
   * - Spine height
     - 40.5
     - 40.5
     - 40.5
   * - West leg width
     - 20 + 4 x (2 x 16.72 + 12) + 3 x 3 + 18.36
     - 229.1
     - 229.1
   * - West leg height
     - 84 + 16
     - 100
     - 100
   * - Die height
     - band + ``Hp`` + spine + leg + 2 margins
     - 227.0
     - 290.9
   * - Notch
     - die width - leg - margin, by leg + margin
     - 205.4 x 102.2
     - 525.8 x 102.2

The leg holds, from west to east, a 20 um strip for ``apb_regs``,
``cfg_bcast`` and ``chunk_sched``, four line-buffer pairs of 2 x 16.72 um
around a 12 um channel with 3 um between pairs, and an 18.36 um strip for the
FIFOs of ports 0 and 1. Its 100 um height leaves 8 um above and below the 84
um macros. With the planned partition the notch comes out at about 205 um
wide, 20 um short of the 225 um that the requirements show, and the leg would
have to lose that width in its channels. With the partition of the first
synthesis the die is about 757 x 289 um and the notch is wider than needed.

.. list-table::
   :header-rows: 1
   :widths: 25 75

   * - Region
     - Content
   * - South row
     - the four partitions, with the PHY pins of port ``p`` below partition
       ``p`` and channels of 10.8 um (at most 12) between neighbours
   * - Spine, 40.5 um above the row
     - the FIFOs of ports 2 and 3 under the notch's south edge above their
       partitions, the east-going line-buffer buses with their middle
       register stage, the ``clk_core`` trunk
   * - West leg
     - the eight line buffers in one row, in pairs whose pins face a shared
       channel (the west one of a pair MY, the east one R0), the pairs of
       ports 2 and 3 nearest the notch, the FIFOs of ports 0 and 1 at the
       notch's west edge, and ``apb_regs``, ``cfg_bcast`` and ``chunk_sched``
       by the west edge

Each line-buffer channel holds ``lb_ctrl`` and the hold buffers of both
macros. Every memory macro at the top keeps a halo of 1.08 um. The partitions
keep none: each stands on the band that holds its PHY port buffers and output
stage under its pins, with its channels beside it.

Frozen outlines
~~~~~~~~~~~~~~~

The RTL is frozen with the outlines below. The partition's logic has not
changed since 507ed89, and the top's RTL since 12c0179, where the parameter
words stopped carrying their always-zero bits across the clock crossing and
those bits were tied at the top. A later RTL change needs a reason from a
report, a review finding or a failing test, and is listed in the README with
that reason.

Since the freeze one change was made, for a failing check. At the top the
partitions are simulated as RTL from a random start, and the assertions of
``pe_ssm`` and ``pe_entropy`` fired at the first clock edge, because their
disable was the stream reset alone, which is made synchronously from flops
that still hold their power-up state at that edge. The assertions now also
stay off while the partition's core reset is asserted, which reaches them
through a new input that only the assertions read (4e0eb48). Synthesis leaves
the logic as it was, and the top's gate-level runs pass 24 of 24 (t7b).

The PHY output stage was then redesigned, because the multiplexer stage missed
the PHY window at both levels (r6 and t7d, see *Output stage and forwarded
clock*). Each pin now comes from a rising-edge flop at the pin, and the
forwarded clock from an inverter chain on the flops' leaf. The falling-edge
flops, the multiplexers and their test-mode enable are gone, ``pe_tx`` no
longer takes ``test_mode``, and what the ports show in each cycle is
unchanged. The stage was reviewed as an architecture change (see the design
review). In the same step rate control lost four flops that nothing read
(``x2_load`` bits), and synthesis keeps registers with an equal twin apart,
so that the register proof can pair every register.

.. list-table::
   :header-rows: 1
   :widths: 30 40 30

   * - Level
     - Outline (um)
     - Derived from
   * - ``port_engine``
     - die 164.92 x 132.30, core 162.76 x 130.14 with 1.08 at each edge
     - 54% starting utilization of the synthesized cells of r4 (21,181
       um\ :sup:`2` of core), width 1.25 times height
   * - ``hasel_dsc``
     - L-shaped die 696.33 x 279.18 with a notch of 465.05 x 102.06 at the
       north-east corner, core inset 2.16
     - four partitions and three channels of 10.8 in one row, the band of
       PHY port buffers, spine and line-buffer leg as in the table above

Pins
~~~~

.. list-table::
   :header-rows: 1
   :widths: 40 45 15

   * - Pins
     - Edge
     - Count
   * - ``phy<p>_*``, ``fwd_clk<p>``, ``tx_clk<p>``, ``rst_tx<p>_n``
     - south, under partition ``p``, ports 0 to 3 from west to east
     - 4 x 21
   * - ``pix0_*``, ``pix1_*``
     - notch, west edge
     - 2 x 64
   * - ``pix2_*``, ``pix3_*``
     - notch, south edge
     - 2 x 64
   * - ``clk_pix``, ``rst_pix_n``
     - notch corner
     - 2
   * - ``apb_*``, ``pclk``, ``rst_apb_n``
     - west
     - 83
   * - ``clk_core``
     - south, in the channel between partitions 1 and 2
     - 1
   * - ``rst_core_n``
     - west, between the partitions' north edge and the clock trunk
     - 1
   * - ``scan_in[103:0]``, ``scan_out[103:0]``, ``scan_en``, ``test_mode``
     - west
     - 210

The top has 637 pins. The scan ports carry the 92 chains of the partitions and
the top's own 12 (see Scan). Every west-edge pin but ``rst_core_n`` sits in one row at a pitch of about 0.94 um, from south to
north ``pclk``, ``rst_apb_n``, APB, ``test_mode``, ``scan_en``, ``scan_in``
and ``scan_out``.

Power
-----

The partition's grid has followpin rails on M1 and M2 and straps on M5 and
M6, with its supply pins on M6. The top has the same rails and straps in its
own area and adds M7 straps over the whole die, which connect to the
partitions' M6 straps. The macros' supply stripes are on M4, and M5 straps
drop onto them. A halo along each macro's pin edge keeps the straps from
blocking pin access.

The static IR drop is shared out between the levels because their drops add.
The partition may drop 1.0% of the supply from its pins, and the top 2.0%
from its pins to the partitions' pins, which together keep the 3% of the
requirements. Sign-off takes 2 mW for each 128 x 64 macro, 1.5 mW for each
64 x 64 and 3 mW for each 256 x 128, so the macros draw 4 mW in each
partition and 30 mW at the top. The logic's power comes from the testbench's
workload run and is open until that run exists.


Budgets
-------

.. list-table::
   :header-rows: 1
   :widths: 34 40 26

   * - Figure
     - Target
     - Where it is set
   * - Partition and top cells
     - 28,000 and 15,000 planned, and synthesis may hold 1.5 times the
       limits of 56,000 and 30,000 (partition 73,038 at 4954df6, top
       about 17,300)
     - first synthesis, ``ICH_ENTRIES``
   * - Partition utilization
     - 54% at the start
     - floorplan
   * - Channels between partitions
     - at most 12 um
     - floorplan
   * - ``clk_core`` skew and insertion
     - 100 ps across all partitions, 600 ps
     - top trunk and partition tree
   * - ``tx_clk`` skew and insertion
     - 80 ps, 350 ps
     - partition tree from the south pin
   * - Loop stage
     - about 0.89 ns of logic at SS
     - RTL pipelining
   * - SLVT
     - at most 32% of cells at each level, flops RVT except the PHY output
       stage's SLVT flops and chain, clock buffers LVT or SLVT
     - flow settings
   * - Static IR drop
     - 1.0% in the partition plus 2.0% at the top
     - power grid
   * - Pixel ports
     - input and output delay 1.76 ns
     - constraints
   * - APB
     - input and output delay 5.0 ns
     - constraints
   * - PHY outputs
     - within 25 ps of ``fwd_clk<p>`` falling at the block pins, SS and FF;
       at the partition pins ordinary ``tx_clk`` outputs, which the band
       samples again
     - output stage, constraints
   * - Other ports
     - half the period of their clock
     - constraints
   * - Throughput
     - 510 Mpx/s per port, sustained (510.000 measured on the slowest port)
     - the testbench's workload run
   * - Transmit
     - 12 bpp at 510 Mpx/s (6.12 Gb/s) within 6.48 Gb/s
     - this specification

The testbench prints the design's throughput as ``FIGURE port_mpx_per_s``,
the lowest sustained pixel rate of the four ports in the workload run,
measured at the pixel ports.
