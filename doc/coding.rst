Coding algorithm
================

Every slice is coded as a stream of its own, and the two slices of a port never
share state. A slice line is cut into groups of three pixels. Each group is
predicted per component, either from the line above and the pixel to the left
or from a stretch a few pixels back on the same line, or it is taken as a
whole from a small history of recent colours. The residuals are
quantized with the group's QP and coded into three substreams, one per
component, which are cut into 48-bit mux words. A rate control chooses every
group's QP from a model of the decoder's buffer, so that each line of a slice
fits its chunk of ``chunk_size`` bytes on average and the slice fits its
budget exactly.

This document describes the coding as the reference model in ``model/``
implements it, functionally and without the pipeline. The RTL must match the
model bit for bit. The port engine's pipeline and the register file are
described in *Hasel-DSC specification* and *Ports and registers*.


Colour conversion
-----------------

Every RGB pixel (10 bits a component) is converted to YCoCg-R. With ``>>`` an
arithmetic shift::

    co = R - B
    t  = B + (co >> 1)
    cg = G - t
    Y  = t + (cg >> 1)
    Co = co + 1024
    Cg = cg + 1024

Y has 10 bits and Co and Cg have 11 bits. We call these bit depths ``cb`` (10,
11, 11) and ``maxval = 2^cb - 1``. The offset of 1024 keeps Co and Cg
non-negative, so every later step works on unsigned samples. The conversion is
lossless. Flatness and the history search use these converted original values.


Groups and QP
-------------

The slice width ``W`` is a multiple of 12 from 12 to 960, so a line holds
``G = W/3`` groups. Four groups aligned to ``x = 0`` form a supergroup. Groups
are numbered ``g = 0 .. G*H-1`` through the slice, line by line.

The group's QP (0 to 19) sets a quantization level per component::

    qlY = QP >> 1
    qlC = min(10, (QP + 1) >> 1)        (Co and Cg)
    n   = cb - ql                       (largest coded size of the component)

At QP 19 every component has ``n = 1``, so a group costs at most 15 bits
(``MAXQP_GROUP_BITS``, three flags and 12 unit bits). At QP 0 a group can cost
up to 131 bits (43 in substream 0 and 44 in each of the others).


Prediction and quantization
---------------------------

Each component is predicted on its own. The pixel to the left, ``a``, is the
reconstructed pixel ``x0-1`` of the current line. At the start of a line it is
the raw above pixel ``A[0]`` on lines 1 and later, and ``2^(cb-1)`` on line 0.

The line above is blended before use. With ``A[i]`` the reconstructed above
line, replicated at both ends (``A[-1] = A[-2] = A[0]``, ``A[W] = A[W+1] =
A[W-1]``) and ``L = 2^ql >> 1``::

    F(i)  = (A[i-1] + 2*A[i] + A[i+1] + 2) >> 2
    Bl(i) = A[i] + clamp(F(i) - A[i], -L, L)
    c = Bl(x0-1),  b = Bl(x0),  d = Bl(x0+1),  e = Bl(x0+2)

The three pixels of a group are predicted by the modified median-adaptive
predictor (MMAP). The left value ``a`` is held for the whole group, and the
dequantized residuals of the earlier pixels of the group (``R0 = q0 << ql``,
``R1 = q1 << ql``) stand in for their missing left neighbours::

    P0 = clamp(a + b - c,           min(a,b),     max(a,b))
    P1 = clamp(a + d - c + R0,      min(a,b,d),   max(a,b,d))
    P2 = clamp(a + e - c + R0 + R1, min(a,b,d,e), max(a,b,d,e))

Line 0 has no line above, so it uses the left value only::

    P0 = a,   P1 = clamp(a + R0, 0, maxval),   P2 = clamp(a + R0 + R1, 0, maxval)

The residual ``err = orig - P`` is quantized symmetrically with a rounding
offset of ``(2^ql - 1) >> 1`` and reconstructed with a clamp::

    q     = sign(err) * ((|err| + ((2^ql - 1) >> 1)) >> ql)
    recon = clamp(P + (q << ql), 0, maxval)

Note that ``R0`` and ``R1`` are always the MMAP path's residuals, even
when the group is finally coded from the history or by midpoint prediction.

Sizes and midpoint prediction
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The size of a level is the smallest two's-complement width that holds it
(``bits(0) = 0``, ``bits(-1) = 1``, ``bits(1) = 2``), and a component's size
``s`` is the largest of its three. When ``s >= n`` the component falls back to
midpoint prediction. It predicts all three pixels with
``Pm = 2^(cb-1) + (a & (2^ql - 1))``, quantizes as above, clamps each level to
``[-2^(n-1), 2^(n-1)-1]`` and is coded with size ``n``.

The predicted size carries the previous prediction-mode group's size across a
change of QP::

    ps = 0                                          first group of a line
    ps = clamp(prevSize + prevQl - ql, 0, n - 1)    otherwise

``prevSize`` and ``prevQl`` belong to the last group of the line that was not
coded from the history. ``prevSize`` is that group's coded size ``cs``. The
first group of a line can never use the history,
so they always exist. The coded size is ``cs = max(s, ps)`` with MMAP and ``n``
with midpoint prediction.

Delta-size units
~~~~~~~~~~~~~~~~

A component is sent as a prefix of ``cs - ps`` ones, closed by a zero unless
``cs = n``, followed by the three levels in ``cs`` bits each, MSB first. A
decoder that counts ``n - ps`` ones knows it has a midpoint component, so the
zero can be left out there.

For example, group 33 of slice 0 in the ``smoke`` case (line 1, ``x0 = 3``) has
QP 12, so ``ql = 6`` and ``n = 4, 5, 5``. The group before it had QP 13
(``ql = 6, 7, 7``) and sizes 0, so ``ps = 0, 1, 1``. Its levels are all zero,
so ``cs = 0, 1, 1``. Y is sent as ``0`` and Co and Cg each as ``0`` plus
``000``, which with the history flag makes 10 bits.


Block prediction
----------------

Block prediction copies the group from a stretch a few pixels back on the same
line. It suits repeating patterns such as text, dither and fine textures, where
MMAP sees only edges and the history fails once the noise exceeds its error
limit. It is enabled by ``BLOCK_PRED[0]`` (``bp_enable``) and allowed for the
groups at ``x0 >= 9``.

The vector is not sent. Encoder and decoder both choose it from pixels they
already hold. For every vector ``v`` from 3 to 10 with ``x0-6-v >= 0`` they
form the sum of absolute differences over the group two back, with ``rec`` the
reconstructed pixels of the current line whatever their mode::

    SAD(v) = sum over k = 0..2 and Y, Co, Cg of |rec[x0-6+k] - rec[x0-6+k-v]|

The vector ``v*`` is the one with the smallest SAD, the smallest ``v`` on a
tie. We take the group two back rather than the last one, so ``v*`` never
waits for the reconstruction of the group just before. Each component of pixel
``k`` is then predicted as ``P_k = rec[x0+k-v*]``, always a pixel of an earlier
group since ``v* >= 3``. Quantization, reconstruction, sizes, the midpoint
fallback (with the same ``a``) and the predicted size work as on the MMAP
path, so a group has two complete candidates.

Mode decision
~~~~~~~~~~~~~

With ``B_m`` and ``B_b`` the sums of the three delta-size units of the MMAP
path and of the block prediction path, each with midpoint components where
they fall back, a group is coded

1. from the history, when it may be (next section) and its ``3*ICH_IDX_BITS`` index bits
   exceed neither ``B_m`` nor, where block prediction is allowed, ``B_b``;
2. by block prediction, when it is allowed and ``B_b < B_m``;
3. by MMAP otherwise.

A block prediction group counts as a prediction group for the predicted size
of the groups after it.

Group 3 of slice 0 in the ``blockpred`` case (line 0, ``x0 = 9``) shows the
path. Its line repeats every three pixels, and ``v* = 3``. At QP 11
(``ql = 5, 6, 6``, ``n = 5``) the Y of pixels 6 to 8 (656, 816, 848) predicts
pixels 9 to 11, the levels 0, 1, -2 give 656, 848 and 784, and every component
is sent with size 4, 13 bits each. The block prediction path takes 39 bits
against 42 for MMAP, and the noise of the case keeps the history out, so the
group costs 39 bits plus the history and block prediction flags, 41 bits.


Indexed colour history
----------------------

Each slice keeps ``ICH_ENTRIES`` (8 as built, 8 to 24) recent reconstructed colours. The history
is emptied at the start of every line, and valid entries always sit at indices
0 and up. For every pixel of a group we pick the valid entry with the smallest
sum of absolute differences to the original pixel, the lowest index on a tie.
The group may be coded from the history when every pixel has an entry and
every component of every pixel lies within ``2^ql - 1`` of its entry. Whether
it is then coded so, with its ``3*ICH_IDX_BITS`` index bits,
is decided as in *Mode decision* above. The reconstruction is then the three
entries.

After every group, whichever way it was coded, its three reconstructed pixels
are moved to the front one after another. A pixel that equals an entry
removes that entry first; otherwise the last entry drops out. Entry 0 is
therefore the left neighbour of the next group.

The ``dither`` case shows both ways alternating. On its line 2 the prediction
is cheaper for two groups and the history for the next two.


Flatness
--------

A supergroup is flat when, for each of Y, Co and Cg, the largest and smallest
of its 12 original values differ by at most ``flatness_det_thresh``. Every
group of a flat supergroup gets ``QP = min(QP, flatness_qp)``. The flag is sent
once, in the supergroup's first group. The encoder therefore needs the whole
supergroup before it chooses the first group's QP.


Syntax of a group
-----------------

.. list-table::
   :header-rows: 1

   * - Substream
     - History group
     - Prediction group
   * - 0
     - [flat flag], ``1``, index of pixel 0
     - [flat flag], ``0``, [block prediction flag], Y unit
   * - 1
     - index of pixel 1
     - Co unit
   * - 2
     - index of pixel 2
     - Cg unit

The flat flag is present only in the first group of a supergroup. The block
prediction flag (1 for block prediction, 0 for MMAP) is present only where
block prediction is allowed, so the decoder knows from ``bp_enable`` and
``x0`` whether to read it. Indices have ``ICH_IDX_BITS = ceil(log2(ICH_ENTRIES))`` bits (3 as built). The group's size ``S_g`` is the sum of the
three syntax elements. No element exceeds 44 bits (``MAX_SE_BITS``).


Rate control
------------

The rate control of a slice starts at the slice's first group and runs across
its lines. It keeps a buffer fullness ``BF`` and an offset ``OFFS``, both in
1/16 bit, and the bits the slice stream holds so far::

    BF = 0,  OFFS = 16*initial_offset,  QPprev = initial_qp,  streamBits = 0
    bpg16 = 3*bpp16         (bits a group, in 1/16 bit)

Before group ``g`` (``g > 0``) the model fullness ``MF = (BF + OFFS) >> 4``
selects a range ``r``, the number of the 14 thresholds ``64*rc_buf_thresh[k]``
that ``MF`` reaches. The previous group's size is compared with the range's
target ``(bpg16 >> 4) + bpg_offset[r]``. The step starts from the previous
group's final QP, after the overrides below. QP goes up by one when ``S_{g-1}`` is
larger than the target plus ``rc_tgt_offset_hi``, down by one when it is
smaller than the target less ``rc_tgt_offset_lo``, and is then clamped to
``min_qp[r] .. max_qp[r]``. Group 0 takes ``initial_qp`` unclamped. Three
overrides follow, in this order:

* flatness: ``QP = min(QP, flatness_qp)`` in a flat supergroup;
* overflow: ``QP = 19`` when ``MF + 15 > rc_model_size`` (group 0 uses
  ``MF = initial_offset``);
* final: ``QP = 19`` when ``H*CS*8 - streamBits < (G*H - g)*15 + final_offset``.

After the group::

    BF += 16*S_g
    pixcount += 3;  if pixcount > initial_xmit_delay: BF -= bpg16
    pad = (BF < 0);  if pad: BF += 16*48
    OFFS += (line 0) ? -16*first_line_bpg_offset : nfl_bpg_offset
    streamBits += S_g + 48*pad

A PAD is one mux word of 48 zero bits in the slice stream. A group drains at
most 36 bits (at 12 bpp), so one PAD always brings ``BF`` back to zero or
above.

Choosing the offsets
~~~~~~~~~~~~~~~~~~~~

``final_offset`` must be at least 437 bits. The final override holds the
slice stream's length to ``H*CS*8 - final_offset + 164`` (one group of 131 bits
and a PAD can land before the override acts, less the 15 it counts), and the decoder model may have
requested up to 91 bits per substream beyond the coded bits, 273 in all. With
437 no content makes a slice stream longer than its budget, provided
``initial_xmit_delay * bpp >= final_offset - 116``, so PADs near the end cannot
break the argument, and provided the budget holds the QP-19 floor from the
start, ``H*CS*8 >= 15*G*H + final_offset - 164``. The second condition holds
from 31 groups a slice at 8 bpp and from 91 groups at 6 bpp. A smaller slice
can be cut even at QP 19, because the decoder model alone asks for three words
at its start. The ``tiny`` case (16 groups) is below the limit and fits only
because of its content. ``python3 model/hasel.py random --seed S --bp on`` codes 200
random slice pairs (12 to 960 pixels, 1 to 6 lines, random content and
rate-control settings within these conditions and the commit check) and
decodes them. Seeds 1 to 6 with block prediction on and again with it off gave
2,400 slice pairs that all fitted and decoded.

``nfl_bpg_offset`` is chosen per slice geometry so that ``OFFS`` ends at
``rc_model_size - initial_xmit_delay*bpp``. The overflow override then keeps
the buffer at the end below ``initial_xmit_delay*bpp``, which is what the
budget leaves over the bits drained::

    nfl_bpg_offset = ceil((16*(rc_model_size - initial_offset + first_line_bpg_offset*G)
                           - initial_xmit_delay*bpp16) / (G*(H-1)))

The thresholds are the usual fractions of the model size,
``rc_buf_thresh[k] = floor(F[k]*rc_model_size/(8192*64))`` with ``F`` = 896,
1792, 2688, 3584, 4480, 5376, 6272, 6720, 7168, 7616, 7744, 7872, 8000, 8064.
The test cases use the two sets below, which fit the rate buffer as derived in
*Rate-buffer sizing*.

.. list-table:: Parameter sets of the test cases
   :header-rows: 1

   * - Parameter
     - 8 bpp
     - 12 bpp
   * - ``bpp16``
     - 128
     - 192
   * - ``rc_model_size``
     - 2240
     - 1792
   * - ``initial_offset``
     - 1024
     - 1024
   * - ``initial_xmit_delay``
     - 128
     - 64
   * - ``first_line_bpg_offset``
     - 2
     - 1
   * - ``final_offset``
     - 437
     - 437
   * - ``release_threshold``
     - 1280
     - 1280
   * - ``initial_qp``, ``flatness_qp``
     - 8, 3
     - 8, 3
   * - ``flatness_det_thresh``
     - 8
     - 8
   * - ``rc_tgt_offset_hi``, ``rc_tgt_offset_lo``
     - 3, 3
     - 3, 3
   * - ``bp_enable``
     - 1 (0 in ``smoke`` and ``tiny``)
     - 1

Both sets use the same ranges (``min_qp``, ``max_qp``, ``bpg_offset``) for
``r = 0 .. 14``: (0, 8, 2), (4, 8, 0), (5, 9, 0), (5, 10, -2), (7, 11, -4),
(7, 11, -6), (7, 11, -8), (7, 12, -8), (7, 13, -8), (7, 14, -10), (9, 15, -10),
(9, 16, -12), (9, 17, -12), (11, 17, -12), (17, 19, -12).


Substream multiplexing
----------------------

Each substream's syntax elements are concatenated in group order and cut into
48-bit mux words, the last one zero-filled. The order of mux words in the
slice stream is set by a model of the decoder, which keeps one balance
``full[s]`` per substream, starting at 0::

    for each group g:
        for s in 0, 1, 2:  if full[s] < 44: emit the next word of s; full[s] += 48
        for s in 0, 1, 2:  full[s] -= size of the group's element in s
        if pad_g: emit a PAD word

The decoder can therefore always parse a group from what it has received.
Since ``full[s]`` never goes negative and every bit is consumed, the words
requested cover each substream by the last group, so nothing is emitted after
it. Near the end the model does request words past a substream's last bit.
Such a word is an all-zero word of that substream, and the encoder writes it
at the end of the slice together with the substream's last partial word.

Every word is requested at or before the group that completes it. While a
word is not requested, its substream's balance is at least 44 bits, so the
substream still lacks at least 92 bits up to the word's end, more than one
group can add. The rate buffer reserves a slot for every word in request
order, so a word always has its slot before its bits arrive.


Slice stream, chunks and PHY words
----------------------------------

The slice stream is the emitted words in order, each sent MSB first as six
bytes. Its budget is ``H*CS`` bytes with ``CS = ceil(W*bpp16/128)``. A shorter
stream is filled with zeros, and a longer one is cut there and flagged. Chunk
``y`` is bytes ``y*CS`` to ``(y+1)*CS - 1``.

After the release of line ``y`` the port sends chunk ``y`` of slice A and B
interleaved one 16-bit word at a time, A0, B0, A1, B1 and so on. Word ``k`` of a
chunk holds bytes ``2k`` (bits 15:8) and ``2k+1``. A0 has ``phy_ctrl`` 10 and
the other words 01. When ``CS`` is odd the last word of each chunk carries its
byte in bits 15:8 with bits 7:0 zero and ``phy_ctrl`` 11. At 8.125 bpp and
``W = 144``, for example, ``CS = 147``, so every line pair ends with two
words marked 11 and the next line starts with a word marked 10.

A slice marks line ``y`` as ready for release once its emitted words (PAD
words included) hold ``y*CS*8 + release_threshold`` bits, or once its last
group is coded.


Rate-buffer sizing
------------------

The rate buffer of a slice has 128 slots of 48 bits, 6144 bits. A slot is
reserved in stream order when the decoder model requests a word. PAD words
and the zero words that fill the budget after the last group are written
without waiting for data, and a substream word is written when the group
that completes it is done. The transmitter reads slots in order and frees each slot once its last
byte has left. A group can fill at most four slots (three words and a PAD),
and the port pops a group only when both rate buffers have four free slots
for it, for one group more and for every group in flight. A group is coded
only once its whole supergroup has been popped (flatness), so when the port
stops inside a supergroup, up to three popped groups stay in flight until it
goes on.

A deadlock needs the transmitter to wait for something that only more coding
can supply, while the coder waits for room. The transmitter can wait for two
things:

* the release of the next line, which needs every slice, including the other
  slice of the same port, to code further;
* a reserved slot whose word is not complete yet.

Once every group that can finish has finished, at most three groups are in
flight, and the coder waits only while more than 108 slots are held
(``128 - 4*(3+2)``). So the design cannot deadlock when the occupancy during
every such wait stays at or below 108 slots, 5184 bits. We bound it in three
steps.

Buffer fullness
~~~~~~~~~~~~~~~

The overflow override sets QP 19 once ``MF + 15`` exceeds ``rc_model_size``,
so ``BF`` can pass ``rc_model_size - OFFS`` by one group of 131 bits less the
15 that the check already counts. ``BF`` never goes below zero, because a PAD
lifts it. When ``OFFS`` alone exceeds ``rc_model_size``, every group is coded
at QP 19 and the model part of the bound is zero, not negative. During the
initial transmission delay nothing drains, so every QP-19 group there still
adds up to 15 bits. ``OFFS`` is lowest at the end of line 0. This gives::

    BFmodel = max(0, rc_model_size - (initial_offset - first_line_bpg_offset*G))
    BFmax   = BFmodel + 116 + 15*floor(initial_xmit_delay/3)

Without the floor a large ``initial_offset`` would pay for a release threshold
or a delay term that the rate buffer cannot hold. Take the 8 bpp set of the
test cases with ``release_threshold`` 6000 and ``initial_offset`` 4800.
``BFmodel`` would be -1920 and occupancy A 5147 bits, inside the limit, but the
busy slices stop the coder at 110 slots before the black slices hold 6000 bits
of line 0, so the line is never released.

Note that ``initial_xmit_delay * bpp`` does not enter here directly. With the
common choice ``initial_offset = rc_model_size - initial_xmit_delay*bpp`` the
first two terms become ``initial_xmit_delay*bpp``.

Waiting for the release
~~~~~~~~~~~~~~~~~~~~~~~

At a chunk boundary the transmitter has sent every slot of the earlier
chunks. The line is released when the slowest slice has emitted
``release_threshold`` bits of it. A black slice drains its buffer with PAD
words, so its stream runs on the drained bits alone. The busiest slice is then
ahead by its own buffer fullness plus the words its decoder model has
requested before their bits exist (at most 91 bits per substream). It holds::

    occupancy A = BFmax + release_threshold + 273 + 48

Waiting for an unfinished word
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

A word of substream ``s`` is requested when that balance drops below 44 bits,
so it completes after at most 91 more bits of ``s``. Every substream gets at
least one bit a group (a zero-size unit still sends its closing zero), so the
wait lasts at most 92 groups. This is the out-of-order effect: while one slow
substream finishes its word, the others keep filling slots behind it, which
the transmitter cannot read yet. The bits coded in 92 groups are at most
``92*bpg`` plus the rise of the buffer fullness, so::

    occupancy B = BFmax + 92*bpg + 273 + 48

Because the two slices of a port are interleaved, a wait on either slice
holds both. A wait on the other slice's word also ends within 92 groups, so
the same bound holds for the busy slice then.

Results
~~~~~~~

.. list-table:: Bounds for the sets of the test cases, W = 960
   :header-rows: 1

   * - Term (bits)
     - 8 bpp
     - 12 bpp
   * - ``rc_model_size - initial_offset``
     - 1216
     - 768
   * - first-line offset total ``first_line_bpg_offset*G``
     - 640
     - 320
   * - initial delay term ``15*floor(initial_xmit_delay/3)``
     - 630
     - 315
   * - one group less the checked 15
     - 116
     - 116
   * - ``BFmax``
     - 2602
     - 1519
   * - release threshold
     - 1280
     - 1280
   * - holes, ``92*bpg``
     - 2208
     - 3312
   * - requested ahead, rounding
     - 321
     - 321
   * - occupancy A (release)
     - 4203
     - 3120
   * - occupancy B (unfinished word)
     - 5131
     - 5152
   * - limit (108 slots)
     - 5184
     - 5184

Occupancy B decides at both rates. Keeping the other values, the commit check
below allows an ``rc_model_size`` of at most 2283 at 8 bpp and 1819 at 12 bpp,
so the balance FIFOs fit in the rate buffer at 8 bpp with the sets above. The
price is a model of about a quarter of the 8192 bits that DSC encoders
commonly use at 8 bpp, so the rate control reacts sooner and coarser to busy
content.

Release threshold
~~~~~~~~~~~~~~~~~

The release threshold must cover the transmitter's lead inside a chunk. At 12
bpp a 960-pixel chunk has 11,520 bits and leaves in 720 word pairs of 4.938 ns,
3,555 ns, while its pixels arrive at the display's rate in 3,765 ns. The
transmitter therefore gains 642 bits over a chunk. Added to that are the
requested words whose bits do not exist yet (up to 273 bits), one group of
up to 130 bits and the time from a group's pop to its last slot, about 100 ns
with the supergroup look-ahead (306 bits). This makes about 1350 bits. The
bits arrive steadily, though, not in the worst order at once. On full-range
noise at 12 bpp and the display's pixel rate the model sends up to 163 idle
words inside the chunks of a port with a threshold of 768 bits, up to 16 with
1024 and none with 1152 or 1280. We take 1280, which leaves that margin. The figure is above the roughly 700 bits that the line
release needs at the least, and it enters only occupancy A, which has room.

Commit check
~~~~~~~~~~~~

The register file refuses a set unless both inequalities hold. They take
``G <= 320`` and ``15*floor(d/3) <= 5*d``, so one check serves every slice
width, and they need no division. All values are the registers' unsigned
fields (``bpp16`` is ``BITS_PER_PIXEL``)::

    E    = max(0, rc_model_size + 320*first_line_bpg_offset - initial_offset)
    (A)  E + 5*initial_xmit_delay + release_threshold <= 4747
    (B)  16*(E + 5*initial_xmit_delay) + 276*bpp16 <= 75952

``E`` is ``BFmodel`` at ``G = 320``, with the same floor. A large
``initial_offset`` buys room only until ``E`` reaches zero. From there on (A)
holds ``release_threshold + 5*initial_xmit_delay`` to 4747 bits, so every slice
can reach the release threshold before the coder stops, and (B) holds
``initial_xmit_delay`` to ``(75952 - 276*bpp16)/80``, which is 507 at 8 bpp
and 287 at 12 bpp.

The constant 4747 is 5184 less 273, 48 and 116, and 276 is ``92*3``, since
``92*bpg = 276*bpp16/16``. The block prediction flag counts in both the
largest group and the QP-19 group, so their difference, and with it both
constants, is the same with block prediction on or off.
The largest sum, in (B), fits in 20 bits.

Simulation
~~~~~~~~~~

``python3 model/hasel.py sizing`` codes 960 x 4 slices with worst-case
contents and simulates the rate buffers with the timing of the design. The
core clock is 1.111 ns and a slice group takes nine cycles, and the pixel
FIFO always holds data. The groups of a supergroup reach the rate buffer 36,
45, 54 and 63 core cycles after its last group was popped, and each
transmitter sends one 16-bit word every 2.469 ns, alternating its slices. The table gives the largest buffer fullness of any slice and the
largest occupancy seen while a transmitter waited.

.. list-table:: Occupancy simulation, W = 960, H = 4
   :header-rows: 1

   * - Content
     - Set
     - BF max
     - Wait occupancy
     - Bound
     - Result
   * - noisy slice beside black slice
     - 8 bpp
     - 1737
     - 3792
     - 5131
     - runs through
   * - constant Co (one substream at one bit a group)
     - 8 bpp
     - 1672
     - 1488
     - 5131
     - runs through
   * - grey noise (substream 0 largest, 1 and 2 smallest)
     - 8 bpp
     - 832
     - 2208
     - 5131
     - runs through
   * - noisy slice beside black slice
     - 12 bpp
     - 842
     - 4032
     - 5152
     - runs through
   * - constant Co
     - 12 bpp
     - 680
     - 3072
     - 5152
     - runs through
   * - grey noise
     - 12 bpp
     - 548
     - 3264
     - 5152
     - runs through
   * - noisy slice beside black slice
     - 8 bpp, ``initial_xmit_delay`` 512, ``first_line_bpg_offset`` 12, ``rc_model_size`` 4096, ``initial_offset`` 3072
     - 4636
     - 5232
     - 10059
     - deadlock in line 0
   * - noisy slice beside black slice
     - 8 bpp, ``release_threshold`` 6000, ``initial_offset`` 4800
     - 382
     - 5280
     - 7067
     - deadlock in line 0

Full-range noise, noise blocks and smooth shading wait with fewer words held at both rates.
All runs have block prediction on. The last two rows are unsafe sets. In the first of them the busy slices fill 109 slots while the black
slices have not reached the release threshold of line 0, so every port stops
and the line is never released. It fails both (A) and (B), and it deadlocks in
the same way with ``initial_offset`` 0 and 2048. The second is the example of
*Buffer fullness* and fails (A). At the display's
pixel rate of 3.922 ns the sustained 12 bpp case on full-range noise keeps at
most 2 words in the pixel FIFO and sends no idle word inside a chunk.


Reference model
---------------

The model is plain Python 3 without packages beyond the standard library. It
reads ``ICH_ENTRIES`` and the other constants from ``rtl/dsc_pkg.sv``.

.. list-table::
   :header-rows: 1

   * - Command (from the repository root)
     - Result
     - Time
   * - ``python3 model/hasel.py check``
     - codes every case, decodes it back from the PHY words and simulates its
       rate buffers; ends with "N passed, N failed"
     - 9 s
   * - ``python3 model/hasel.py vectors``
     - runs the same checks and writes ``tb/vectors/<case>/``; stops at a
       case that fails them
     - 10 s
   * - ``python3 model/hasel.py vectors --verify``
     - compares the committed vectors with freshly generated ones
     - 9 s
   * - ``python3 model/hasel.py trace <case> [--frame F] [--slice S]``
     - one line per group, below
     - under 3 s
   * - ``python3 model/hasel.py random [--seed S] [--count N] [--bp on|off]``
     - codes and decodes random slice pairs within the fit conditions, with
       block prediction on, off or (by default) drawn per pair
     - 22 s
   * - ``python3 model/hasel.py modes [case ...]``
     - the table of coding modes per case in *Testbench vectors*
     - 9 s
   * - ``python3 model/hasel.py sizing``
     - the occupancy table above; fails if a bound is broken, a set fails
       the commit check or the unsafe set runs through
     - 30 s

The decoder in ``model/decoder.py`` shares no coding function with the coder.
It takes only the PHY words and the parameter set, checks the framing and the
control codes, runs its own decoder model and rate control, and rebuilds the
pixels. Every case decodes to exactly the coder's reconstruction, with the
PAD words and the fill after the stream all zero.

Group trace
~~~~~~~~~~~

A trace line holds ``f`` (frame), ``s`` (slice, ``2p`` is port ``p`` slice A),
``g``, ``y``, ``x0``, ``qp``, ``ich``, ``bpa`` (block prediction allowed),
``bp`` (block prediction chosen), ``v`` (``v*``, 0 where block prediction is
not allowed), ``idx`` (the search result of each
pixel, -1 without a valid entry), ``ps``, ``cs`` and ``n`` per component, ``q``
and ``rec`` as three values per component separated by ``/``, ``flat``,
``sg`` (first group of a supergroup), ``bits`` (``S_g``), ``pad`` and ``ord``,
the words the decoder model emits at this group (``s.k`` for word ``k`` of
substream ``s``, ``P`` for a PAD word, ``-`` for none)::

    f=0 s=0 g=3 y=0 x0=9 qp=11 ich=0 bpa=1 bp=1 v=3 idx=2,7,4 ps=4,4,4 cs=4,4,4 n=5,5,5
    q=0,1,-2/0,-1,-1/-1,1,0 rec=656,848,784/1776,720,816/1328,1328,1264 flat=0 sg=0 bits=41
    pad=0 ord=0.2,1.2,2.2

(one line in the output, group 3 of slice 0 in ``blockpred``). ``q`` and
``cs`` belong to the chosen path, block prediction or MMAP, and ``q`` holds
the midpoint levels where ``cs = n``. In a history group they are the MMAP
path's.


Testbench vectors
-----------------

The test cases are JSON files in ``tests/cases``, each with the content
generator's settings per slice and a parameter set from
``tests/cases/presets.json`` with optional overrides. The vectors in
``tb/vectors/<case>/`` are generated by ``python3 model/hasel.py vectors`` and
carry no header, because ``$readmemh`` reads one value a line.

.. list-table::
   :header-rows: 1

   * - File
     - Line
   * - ``regs.hex``
     - one APB write ``AAA DDDDDDDD``; every frame's set ends with CTRL = 3
       (enable and commit); ``CHUNK_SIZE`` is not written
   * - ``pix<p>.hex``
     - one FIFO word of port ``p`` in 16 digits,
       ``{2'b0, sol, sof, slice B RGB, slice A RGB}``, all frames in turn
   * - ``phy<p>.hex``
     - one non-idle PHY word of port ``p`` in 5 digits, ``{phy_ctrl, phy_data}``
   * - ``release.hex``
     - for each line and port, the FIFO word the port must have taken before
       that line's chunks can be released
   * - ``case.hex``
     - line 0 pixel words a port, line 1 PHY words a port, line 2 frames, then
       seven lines a frame: APB writes, pixel words a port, PHY words a port,
       ``W``, ``H``, ``CS``, ``bpp16``

In runs of several frames, the set of frame ``f+1`` is written while frame
``f`` is under way and committed once frame ``f`` has started, that is once its
first PHY word is out. The first pixel word of frame ``f+1`` is held back until
that commit is no longer busy. The cases of a run follow each other in
the same way, as one stream of frames. A frame whose set is the same as the one before
it (``noise`` and ``flat``, ``dither`` and ``blockpred``, the two frames of
``gating``) is not committed again and follows the frame before it at once.
The testbench writes only the registers whose value the set changes.

.. list-table:: Test cases
   :header-rows: 1

   * - Case
     - W x H, bpp16
     - Content
   * - ``smoke``
     - 96 x 4, 128
     - smooth shading with edges
   * - ``bpp12``
     - 96 x 4, 192
     - the same pixels as ``smoke``
   * - ``fractional``
     - 144 x 3, 130
     - shading; ``CS = 147``, odd
   * - ``noise``
     - 96 x 4, 128
     - noise blocks whose amplitude changes every group
   * - ``dither``
     - 96 x 4, 128
     - two colours with a 4-pixel period
   * - ``highwater``
     - 96 x 6, 192
     - grey noise: substream 0 largest, 1 and 2 one bit a group
   * - ``flat``
     - 96 x 4, 128
     - flat and busy supergroups
   * - ``blackside``
     - 960 x 3, 128
     - noise in slice A beside a black slice B on every port
   * - ``twoframes``
     - 48 x 3, 128, then 192
     - a parameter change between two frames
   * - ``tall``
     - 12 x 20, 128, then 24 x 9, 192
     - shading in 20 lines, then noise blocks in 9 lines
   * - ``edges``
     - 96 x 4, 128
     - a step in red at both ends of every line, with noise
   * - ``tiny``
     - 24 x 2, 128
     - a short frame for the reset, core reset and marker runs
   * - ``workload``
     - 960 x 4, 192
     - full-range noise, the sustained 12 bpp run
   * - ``workload8``
     - 960 x 4, 128
     - smooth shading at 8 bpp
   * - ``sweep8``, ``sweep12``
     - 96 x 2, 128 and 192
     - the same pixels, smooth shading with edges, for the commit sweep
   * - ``longchunk``
     - 960 x 2, 192
     - full-range noise, whose chunks are longer than a rate buffer, for
       the transmit clock stopped in line 0
   * - ``blockpred``
     - 96 x 4, 128
     - a random colour pattern repeating every 3 to 10 pixels (the period
       changes from line to line) with noise of up to 100 on every
       component, and a plain 24-pixel tile at the end of each line
   * - ``gating``
     - 96 x 3, 128 (two frames)
     - noise with one black slice, slice 0 in the first frame and slice 4 in the second
   * - ``lowqp``
     - 96 x 3, 192
     - low-amplitude noise with QP held at 1 and 2
   * - ``toprange``
     - 96 x 3, 128
     - noise with every buffer level in the top range (QP 3 or 4)
   * - ``cgdither``
     - 96 x 2, 128
     - two colours that differ in Cg only
   * - ``range4``
     - 96 x 2, 128
     - noise with the rate control's thresholds moved so that range 4 is used
   * - ``comid``
     - 96 x 2, 192
     - two colours with QP held at 1

Block prediction is enabled in every case except ``smoke``, ``tiny``,
``edges`` and ``sweep8``. The table below, printed by
``python3 model/hasel.py modes`` (model as of f026ee5), counts the groups
of all slices and frames by mode, and the
midpoint components among the prediction groups. Block prediction is never
allowed in the first three groups of a line.

.. list-table:: Coding modes of the test cases
   :header-rows: 1

   * - Case
     - Groups
     - History
     - Block prediction
     - MMAP
     - Midpoint components
   * - ``smoke``
     - 1024
     - 364
     - off
     - 660
     - 0
   * - ``bpp12``
     - 1024
     - 217
     - 9
     - 798
     - 0
   * - ``fractional``
     - 1152
     - 402
     - 0
     - 750
     - 0
   * - ``noise``
     - 1024
     - 224
     - 128
     - 672
     - 542
   * - ``dither``
     - 1024
     - 992
     - 0
     - 32
     - 0
   * - ``highwater``
     - 1536
     - 9
     - 88
     - 1439
     - 1338
   * - ``flat``
     - 1024
     - 118
     - 105
     - 801
     - 310
   * - ``blackside``
     - 7680
     - 2030
     - 842
     - 4808
     - 5624
   * - ``twoframes``
     - 768
     - 96
     - 39
     - 633
     - 212
   * - ``tall``
     - 1216
     - 274
     - 58
     - 884
     - 397
   * - ``edges``
     - 1024
     - 912
     - off
     - 112
     - 0
   * - ``tiny``
     - 128
     - 0
     - off
     - 128
     - 32
   * - ``workload``
     - 10240
     - 77
     - 2626
     - 7537
     - 20845
   * - ``workload8``
     - 10240
     - 3758
     - 6
     - 6476
     - 0
   * - ``sweep8``
     - 512
     - 61
     - off
     - 451
     - 1
   * - ``sweep12``
     - 512
     - 119
     - 2
     - 391
     - 0
   * - ``longchunk``
     - 5120
     - 114
     - 1279
     - 3727
     - 10263
   * - ``blockpred``
     - 1024
     - 350
     - 418
     - 256
     - 242
   * - ``gating``
     - 1536
     - 588
     - 238
     - 710
     - 1065
   * - ``lowqp``
     - 768
     - 4
     - 42
     - 722
     - 0
   * - ``toprange``
     - 768
     - 1
     - 36
     - 731
     - 48
   * - ``cgdither``
     - 512
     - 496
     - 0
     - 16
     - 0
   * - ``range4``
     - 512
     - 0
     - 4
     - 508
     - 0
   * - ``comid``
     - 512
     - 488
     - 0
     - 24
     - 24

In ``blockpred`` every vector from 3 to 10 is chosen at least 32 times.

Small slices are coded mostly at QP 19 near their end, because the final
override keeps ``final_offset`` plus 15 bits a group in reserve, which is a
large share of a short budget.


Differences from VESA DSC 1.2a
------------------------------

The coding uses the tools of DSC 1.2a but is not the standard's bitstream. It
differs in these points, as far as we know:

* Block prediction is the design's own, not the standard's scheme. The
  vector (3 to 10 pixels back) is chosen by encoder and decoder alike from
  the SAD over the group two back, the group carries only a one-bit flag, and
  the mode is decided by comparing the two paths' bit counts.
* QP runs from 0 to 19 and maps to quantization levels by ``QP >> 1`` and
  ``min(10, (QP+1) >> 1)``, not by the standard's tables. The rounding offset
  is ``(2^ql - 1) >> 1`` for both signs.
* The rate control uses its own formulas: the fullness is ``BF + OFFS``
  without scaling, QP moves by one step a group against a target, and there
  is no slice offset, no initial scale and no quantization increment limit.
  The overflow and final overrides force QP 19, and ``final_offset`` is a
  margin in bits rather than the offset's end value.
* Buffer underflow inserts PAD mux words of 48 zero bits, at most one a group.
* The history has ``ICH_ENTRIES`` entries (8 as built, 8 to 24), holds no
  entries from the line above, is
  searched by the sum of absolute differences against the original pixels,
  and is chosen by a bit comparison and an error limit of ``2^ql - 1``. It is
  signalled by a flag bit in substream 0, not inside the luma prefix.
* Flatness is one flag a supergroup from one threshold on the supergroup
  itself, without flatness types or look-ahead into the next supergroup, and
  it only caps QP.
* The picture parameter set is the register set of *Ports and registers*; no
  PPS bytes are produced, and the PHY framing is the design's own.

We did not check conformance against the VESA C model, because that model is
not on this machine. The streams are proven decodable only by the model's own
decoder.
