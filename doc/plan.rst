Tenrec-MIPGEN specification
===========================

Tenrec-MIPGEN (level and top module ``mipgen``) builds the mip chain of a
texture for the copy path of a graphics processor. You write a descriptor
over AHB-Lite and set START. The engine then reads level N through its AXI4
manager port, filters it 2:1 in each direction, writes level N+1 and repeats
until it has written the 1x1 level. It raises ``irq`` when the job ends. The
processor carries four engines, one for each copy engine.

The block is one flat level in ASAP7 with twelve SRAM macros. The core clock
``clk`` runs at 1.06 GHz (943 ps) at SS, 0.63 V, 100 C, and the fabric clock
``hclk`` at 500 MHz, asynchronous to it. What is seen at the ports and
registers is given in the interface specification (the companion document
*Tenrec-MIPGEN interface*). This document gives the function, the
arithmetic, the units, the size and the outline. The floorplan, power grid,
clock trees and timing budgets are derived in the physical design guide
(*Tenrec-MIPGEN physical design*).

Normal operation
----------------

A job is described by the source base, the source row pitch, the width and
height of level 0 (1 to 16384 each), the format and the destination base.
Level N+1 has width ``max(1, W >> 1)`` and height ``max(1, H >> 1)``, where
W and H are those of level N. The job makes one pass per level written, and
it ends after the pass that writes the 1x1 level. A 1x1 texture has no pass.

The source is read in vertical strips 512 texels wide. Every strip is read
from its top row to its bottom row before the next strip starts. A pass has
one strip for every 256 texels of its output width, ``ceil(max(1, W >> 1) /
256)`` strips, so a width of ``512k + 1`` has no strip for its last texel
alone (the strip before it reads that texel as its extra one). Within a
pass the engine reads rows of the source, filters each row horizontally into
a half-width row, keeps the half-width rows in line buffers, filters three
or two of them vertically, encodes the result and writes it back. Passes
overlap: the reads of pass N+1 start as soon as the last read of pass N has
been issued, and a row scoreboard holds any read whose source row has not
yet been written.

Formats
~~~~~~~

Every format is re-encoded to itself, so the whole chain has the format of
level 0.

.. list-table::
   :header-rows: 1

   * - FORMAT
     - Name
     - Bytes
     - Channels in the texel word (bit positions)
   * - 0
     - RGBA8 UNORM
     - 4
     - R 7:0, G 15:8, B 23:16, A 31:24
   * - 1
     - RGBA8 sRGB
     - 4
     - as format 0, RGB sRGB-encoded, A linear
   * - 2
     - RGB10A2 UNORM
     - 4
     - R 9:0, G 19:10, B 29:20, A 31:30
   * - 3
     - R11G11B10F
     - 4
     - R 10:0, G 21:11 (unsigned, 5-bit exponent, 6-bit mantissa), B 31:22 (5-bit exponent, 5-bit mantissa)
   * - 4
     - RGBA16F
     - 8
     - R 15:0, G 31:16, B 47:32, A 63:48 (IEEE binary16)

Texels are little-endian in memory: texel x of a row lies at byte offset
``x * bytes``. One 256-bit AXI beat holds eight 4-byte texels or four 8-byte
texels.

Memory layout of the chain
~~~~~~~~~~~~~~~~~~~~~~~~~~

Level 0 lies at SRC_BASE with row pitch SRC_PITCH. The engine writes level 1
at DST_BASE and packs every later level directly behind the one before it.

.. code-block:: text

   pitch(k)  = roundup(W(k) * bytes, 32)          for k >= 1
   base(1)   = DST_BASE
   base(k+1) = base(k) + pitch(k) * H(k)
   texel (x, y) of level k >= 1 lies at base(k) + y * pitch(k) + x * bytes

Every base and pitch is therefore a multiple of 32 bytes, every row starts
in lane 0 of a beat, and only the last beat of a row is partial. The bytes
of that beat beyond the row are not written (their strobes are low).

Arithmetic
----------

The reference model (``model/mipgen_model.py``) defines every result bit for
bit. The rules below are what it implements.

Unpack
~~~~~~

Each source texel becomes four FP16 channels (R, G, B, A).

* UNORM channels (RGBA8, the alpha of sRGB, RGB10A2) become ``c / (2^n - 1)``
  rounded to the nearest FP16, ties to even. The quotient is never a tie,
  and its binary expansion is the n-bit code repeated, which the hardware
  uses directly.
* sRGB channels use a 256-entry table. Entry c is the FP16 nearest to the
  sRGB decoding of ``c / 255`` (``c / 255 / 12.92`` up to 0.04045, else
  ``((c / 255 + 0.055) / 1.055) ^ 2.4``), evaluated in binary64.
* R11G11B10F channels are shifted into FP16 exactly (R and G left by 4, B by
  5), and A is 1.0 (0x3C00).
* RGBA16F is taken as it is.

All unpacked values are finite and non-negative except those of RGBA16F
and the R11G11B10F codes with exponent 31 (see Special values).

Filter taps and weights
~~~~~~~~~~~~~~~~~~~~~~~

Each output texel of a pass is a weighted sum of up to three input texels
along one axis, for each channel. Weights have 14 fractional bits
(F = 14), and the three weights of one output always add up to exactly
``2^14``.

For an axis of source size S and output index i (i from 0 to
``max(1, S >> 1) - 1``):

.. list-table::
   :header-rows: 1

   * - S
     - Taps
     - w0, w1, w2
   * - 1
     - texel 0
     - 16384, 0, 0
   * - even
     - texels 2i, 2i+1
     - 8192, 8192, 0
   * - odd, ``S = 2n + 1``
     - texels 2i, 2i+1, 2i+2
     - see below

For odd sizes the weights are the polyphase weights ``(n - i) / (2n + 1)``,
``n / (2n + 1)`` and ``(i + 1) / (2n + 1)``, made exact in fixed point by
one reciprocal with 16 guard bits (G = 16):

.. code-block:: text

   R  = floor(2^(F+G) / (2n + 1))
   w0 = ((n - i) * R + 2^(G-1)) >> G
   w2 = ((i + 1) * R + 2^(G-1)) >> G
   w1 = 2^F - w0 - w2

R is computed once for each pass and axis. The products ``(n - i) * R`` and
``(i + 1) * R`` are kept as running sums that step by R for each output, so
no multiplier is needed.

Filter rounding
~~~~~~~~~~~~~~~

A filter output is the exact value of ``(w0 * t0 + w1 * t1 + w2 * t2) /
2^14``, rounded once to FP16 to the nearest, ties to even. Subnormal results
are rounded in the same way, a result too large for FP16 becomes infinity of
its sign, and a zero result is +0 (0x0000). A tap whose weight is 0 takes
no part, whatever its value. Among the other taps:

* any NaN, or both +infinity and -infinity, gives 0x7E00;
* otherwise any infinity gives that infinity.

The horizontal pass rounds once and the vertical pass rounds once, so each
level is rounded twice in total. A pass over an axis of size 1 copies the
value, apart from the rules above (NaN becomes 0x7E00 and -0 becomes +0).

Encode
~~~~~~

Each filtered texel is encoded to the destination format.

* UNORM with n bits: NaN, zero and negatives give 0, values of 1 and above
  (+infinity too) give ``2^n - 1``, and otherwise the code is ``x * (2^n -
  1)`` rounded to the nearest integer, ties to even.
* sRGB (R, G, B of format 1): the code is the number of thresholds T[k], k
  from 1 to 255, with ``x >= T[k]``. T[k] is the smallest non-negative FP16
  value whose sRGB encoding (``12.92 x`` up to 0.0031308, else ``1.055 x ^
  (1 / 2.4) - 0.055``, in binary64) is at least ``(k - 0.5) / 255``. NaN,
  zero and negatives give 0, and +infinity gives 255. Every code decodes and
  encodes back to itself.
* R11G11B10F: negatives (and -infinity) give 0, NaN gives 0x7E0 (R, G) or
  0x3F0 (B), and otherwise the FP16 bits are shifted right by 4 (R, G) or 5
  (B) with rounding to the nearest, ties to even. A carry that reaches
  exponent 31 gives infinity (0x7C0 or 0x3E0).
* RGBA16F is written as filtered.

Special values
~~~~~~~~~~~~~~

R11G11B10F codes with exponent 31 are the one exception to finite unpacked
values outside RGBA16F. The shift turns them into infinity (mantissa 0) or a
NaN, and the filter then applies the rules of RGBA16F to them.

A filter result whose magnitude rounds to zero is +0, even when the exact
sum is negative. For example, a sum of -2^-25 is a tie that rounds to zero
and gives 0x0000, not 0x8000.

Data flow and units
-------------------

.. list-table::
   :header-rows: 1

   * - Unit
     - Function
     - Clock
   * - ``ahb_regs``
     - AHB-Lite subordinate, descriptor and status registers, ``irq``
     - ``hclk``
   * - ``cdc``
     - launch and completion handshakes, busy and reset between the clocks
     - both
   * - ``sequencer``
     - descriptor checks, level, strip and row loops, read addresses, row scoreboard
     - ``clk``
   * - ``axi_read``
     - AR port register and skid buffer, R input register and skid buffer
     - ``clk``
   * - ``fetch``
     - beat framing, two unpackers for each lane
     - ``clk``
   * - ``hfilter``
     - horizontal weights and ``4 * LANES`` filter channels
     - ``clk``
   * - ``line_buffer``
     - eight 128x64 SRAMs in four row slots, slot schedule
     - ``clk``
   * - ``vfilter``
     - vertical weights and ``4 * LANES`` filter channels
     - ``clk``
   * - ``encode``
     - rounding, sRGB encoding and packing, ``LANES`` texels a clock
     - ``clk``
   * - ``write_back``
     - beat assembly, AW, W and B ports, tail writes, write completion events
     - ``clk``
   * - ``tail_buffer``
     - four 256x64 SRAMs as one 256-bit word, one port, writes first
     - ``clk``

``LANES`` sets the texels that each filter makes in a clock. At one lane,
the built size, the engine takes two source texels a clock into the
horizontal filter and writes one filtered texel every two clocks on average.
The vertical filter works on one texel a clock half of the time, because
the horizontal filter delivers one new half-width row every 256 clocks and
each output row needs two of them. At two lanes every rate doubles.

Latencies
~~~~~~~~~

.. list-table::
   :header-rows: 1

   * - Unit
     - Latency in clocks
   * - ``unpack_texel``
     - 2
   * - ``filter_channel``
     - 7
   * - ``encode_texel``
     - 3
   * - write response to dependent read request, at the pins
     - 3

The filter channel has seven stages: partial products and a carry-save tree,
the product adders, alignment and a 3:2 compression, the 58-bit add, the
leading-zero count with a coarse shift, the fine shift, and rounding. The
weight generator computes the reciprocal of an odd size with a serial
divider in 30 clocks at the start of each pass, and needs 5 clocks for an
even size or a size of 1.

Streams between units
~~~~~~~~~~~~~~~~~~~~~

Every stream between units is valid and ready. A unit takes its input
through a two-entry skid buffer, so every ready leaves a unit straight from
a register and no combinational path runs through two units. A unit stalls
its own pipeline with one enable, which is its output's ready.

Each unit counts passes, strips and rows for itself from the job's level 0
size, and marks the last word of each row and pass on its output. No unit
waits for another to tell it the size of a level.

Fetch
~~~~~

Pass N reads level N row by row in each strip. A strip row is the texels
``512 s`` to ``512 s + 511``, cut at the right edge of the level, plus the
texel ``512 s + 512`` when the width is odd and that texel exists, because
the three-tap filter of the last output needs it. The sequencer splits each
strip row into bursts of at most 16 beats that never cross a 4 KiB
boundary.

Beats arrive in order, from the AXI port or from the tail buffer. The R
input register lies at the north edge, and its 256 bits fan out to the
``2 * LANES`` unpackers in the next stage (two at one lane). At one lane a
4-byte format gives four clocks of two texels for each beat and an 8-byte
format two clocks.

Horizontal filter
~~~~~~~~~~~~~~~~~

Each lane makes one half-width texel a clock. With an odd width the filter
keeps the last texel of the previous group, since output i needs source
texels 2i to 2i+2. The weights of a strip start at output index ``256 s``.

Line buffers and slot schedule
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

A half-width strip row has at most 256 texels. It is kept in a slot, which
is a pair of 128x64 SRAMs: texel 2a in the even bank at address a and
texel 2a+1 in the odd bank at the same address. There are four slots. The
horizontal filter writes one slot while the vertical filter reads up to
three others. A macro is single-ported, so a slot is never read and written
in the same cycle.

Output row j of a pass reads rows 2j and 2j+1 for an even height, rows 2j
to 2j+2 for an odd height, and row 0 alone for a height of 1. With an odd
height, row 2j+2 stays in its slot for output row j+1. A slot is freed
when the last output that needs it has been read.

Vertical filter and encode
~~~~~~~~~~~~~~~~~~~~~~~~~~

The six-macro read (384 bits at two lanes) is registered beside the macros
before the first arithmetic. The vertical filter uses the same filter
channel as the horizontal one, with weights from the output row index and
the height. The encoder rounds each texel to the destination format and
hands ``LANES`` texels a clock to the write-back unit.

Write-back
~~~~~~~~~~

The write-back unit gathers encoded texels into 256-bit beats, one strip row
at a time, and writes the row segment of strip s of row j at
``base + j * pitch + 256 s * bytes`` in bursts of at most 16 beats that
never cross a 4 KiB boundary. It issues AW at the start of each burst, and
the W beats follow as they are assembled, through an output register and a
two-entry skid buffer loaded by WREADY. The partial last beat of a row
carries byte strobes. Each burst
carries a tag into a FIFO: whether it is the last burst of a strip row, and
whether it is the last burst of a level. The write responses return in
order, so the tag at the head of the FIFO names the response that arrives.

Tail buffer
~~~~~~~~~~~

Levels of 32x32 and smaller (both sizes at most 32) are also written into
the tail buffer, and the next pass reads its source from there instead of
from AXI. A tail word is one 256-bit beat. A level is stored from word 0
with a pitch of ``ceil(W * bytes / 32)`` words, so a row has at most 8 words
and a level at most 256.

The next level is written over the level that it reads, from word 0. This is
safe because destination row j is written only after source rows up to
2j+2 have been read, and it ends below the first source word that is still
unread. Writes win over reads at the single port. Fetch switches its source
from AXI to the tail buffer only after every AXI read beat of the previous
pass has returned, so the two sources never interleave.

Row scoreboard
~~~~~~~~~~~~~~

A read of level L (L >= 1) must not leave the block before the writes of the
rows that it covers have been answered. The write-back unit writes the
strip rows of a level in order (strip 0 rows 0 to H-1, then strip 1), and
responses return in order on the one write ID, so the completed part of a
level is one position: the strip being completed and the count of its
completed rows. A row counts as complete when the response to its last
burst has returned.

The scoreboard follows the oldest level that still has writes outstanding.
When the last response of that level returns, the level is complete and the
scoreboard moves to the next level. A read of level L is held unless:

* L is older than the level that the scoreboard follows, or
* L is that level and row r is complete in every destination strip that the
  read covers (source strip s covers destination strips 2s, 2s+1 and, for
  an odd width, 2s+2, where they exist).

A read of a level newer than the one followed is held. The compare and the
issue into the AR port register take one cycle. A tail read waits only for
the tail write of its row.

The path from a write response at the pins to the dependent read request at
the pins is three register stages: the B input register, the scoreboard
update, and the compare and issue into the AR port register. The limit is
five cycles.

Control and errors
------------------

The descriptor is checked in the core at the start of a job. A rejected job
writes nothing and completes at once with its error code. An AXI SLVERR or
DECERR response stops the job with an error code. Stopping drains the port:
every VALID stays high until its handshake, accepted write bursts are
finished, with zero strobes in every beat made after the second ``clk``
edge after the response, and the job completes only when every
outstanding read and write has been answered. Error codes, reset behaviour
and register access are given in the interface specification.

Clocks, resets and test
-----------------------

Both clocks enter on the west edge. Every clock gate is an ICG cell behind
the ``clock_gate`` wrapper, with ``scan_en`` on its test enable, and is
forced open while its domain is in reset. Each pipeline unit has its own
gate, enabled by its own valid or busy state.

``rst_n`` enters a synchronizer built from two DFFASRHQNx1 flops, which
asserts at once, releases after two ``clk`` edges and is forced inactive by
``scan_mode``. Its output is the synchronous reset of the core, and it also
gates every AXI VALID and READY output after its port register, so that the
port goes quiet in the cycle in which ``rst_n`` falls. ``hresetn`` is timed
as an ``hclk`` input and is the synchronous reset of the ``hclk`` domain.

Every other flop is a scan flop. ASAP7's scan flop (SDFH) has only a QN
output and no asynchronous reset, so chains invert and every reset is
synchronous. Seven chains hold the ``clk`` flops and chain 7 the ``hclk``
flops, and no chain mixes domains. A synchronizer's first stage feeds only
its second stage.

In mode ``func`` both clocks run at their periods, with ``scan_en`` and
``scan_mode`` at 0. In mode ``shift`` both are 1 and both clock ports carry
a 200 MHz shift clock.

Memories
--------

.. list-table::
   :header-rows: 1

   * - Instances
     - Macro
     - Organization
   * - ``u_line_buffer.u_slot{0..3}_{even,odd}``
     - ``fakeram7_128x64`` (16.72 x 21.6 um)
     - slot = half-width row, address = texel index / 2
   * - ``u_tail_buffer.u_word{0..3}``
     - ``fakeram_256x64`` (16.72 x 42.0 um)
     - word k holds bits 64k+63 to 64k of a 256-bit beat

Each macro sits behind an SRAM wrapper. The read data appears 218 ps after
the clock edge in a typical-only view, which sign-off derates by 10% to
240 ps. The macros need 50 ps of setup and 50 ps of hold on every input at
every corner. The kit ships only an empty stub for ``fakeram7_128x64`` and
a model of ``fakeram_256x64`` that ORs writes into the stored word, so the
project has its own simulation models of both (``tb/models``).

Size and outline
----------------

Size
~~~~

The first plan put one exact three-tap FP16 channel at about 2,200 cells,
and ``LANES`` was to be set within 1 to 2 from the first full synthesis, to
come nearest 50,000 placed cells. One channel synthesized on its own to
6,638 cells (three 11 x 15 bit multipliers and seven pipeline stages), and
two lanes, which hold sixteen channels, to 164,968 cells. The block is
therefore built at one lane, which halves both filters, the unpackers and
the encoders. The function is neither cut nor padded to reach a size.

The planned size is 105,000 synthesized cells at one lane, which is the
specification's cell limit, and synthesis may reach 1.5 times that. It
follows from the one-lane synthesis in the run record of the first full
synthesis:

.. list-table::
   :header-rows: 1

   * - Part
     - Cells at one lane
   * - Eight filter channels, four in each filter (8 x 6,638)
     - 53,104
   * - Rest of both filters (weight generators, skid buffers, credit queues)
     - 15,563
   * - Other units
     - 44,406
   * - Total, commit c574753
     - 113,073
   * - Total with constants carried across units, commit 393fd1d (run place-04)
     - 104,793

In run signoff-08, the release build, placement, the clock trees and hold
repair added 15% to the synthesized count.

.. list-table::
   :header-rows: 1

   * - Figure
     - Run signoff-08
   * - Synthesized cells
     - 104,782
   * - Cells after the place stage
     - 109,952
   * - Routed cells, without fill and taps
     - 120,146, with 8,973 hold buffers from the tree and global-route stages
   * - Routed cell area and utilization
     - 15,976 um2, 55.8% with the macros and taps

Outline
~~~~~~~

The outline is a 4:1 die between the copy engine (north) and the texture
unit (south). The die, not the core, is 4:1, because the die is what
integration places on the spine. The core lies 2.16 um inside the die, and
both of its sides step by 2.16 um, which is a whole number of rows, tracks
and site grid steps. At the 52% starting utilization the core needs
(14,433 + 5,698) / 0.52 = 38,714 um2, from the cell area after the scan swap
and the macro area. The nearest outline on these steps is:

.. list-table::
   :header-rows: 1

   * - Figure
     - Value
   * - Die
     - 406.08 x 101.52 um (41,225 um2)
   * - Core
     - 401.76 x 97.2 um (39,051 um2)
   * - Starting utilization
     - 51.6%

The outline was fixed at the RTL freeze with ``core_size`` in
``design/mipgen/block.tcl``. Run signoff-07 was the first built on it, and
the floorplan of run signoff-08 read the same 14,433 um2 of cells and
51.6%.

The twelve macros stand in one row along the south edge, in mirrored pairs
whose pin edges face one 8 um channel. The west column holds ``ahb_regs``,
``cdc``, the reset synchronizer and the sequencer. ``vfilter`` and
``encode`` lie above the west part of the line buffer and ``hfilter`` above
its east part. ``fetch``, ``axi_read``, ``write_back`` and the tail buffer's
control lie in the east, beside and above the tail buffer. AR, AW and B
leave through the north edge over the west part, and R and W over the tail
buffer and the east. The fabric port, ``irq``, the clocks, the resets and
scan enter on the west edge.
