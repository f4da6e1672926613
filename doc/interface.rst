.. ============================================================================
.. interface.rst : ports, registers and protocols of the UDCC block
.. ============================================================================

=============================================
Chimneyswift-UDCC interface specification
=============================================

1. Design
=========

The under-display camera color compensator (UDCC) sits between the demura
stage and the source-line formatter of the display driver. It takes two pixels
per ``pix_clk`` cycle (10-bit red, green and blue each) and returns them ten
cycles later without stalls. Pixels inside a 128 x 128 window over the camera
are corrected in linear light by a gain and offset per 4 x 4-pixel tile, which
ages with the panel. All other pixels, invalid cycles, and every pixel while
correction is disabled pass through bit for bit at the same latency.

The block has two clock domains. ``pix_clk`` (80 MHz) runs the pixel pipeline,
the register file, the curves and the ten SRAM macros. ``reg_clk`` (20 MHz,
asynchronous) runs only the register bridge.

The parameter ``KNOTS`` gives the number of knots of every curve. The block is
built with ``KNOTS`` = 33. The RTL accepts 17 and 33. Section 7 gives the
arithmetic for both.

2. Ports
========

The ports are listed below in the pin order of the block.

==================  =====  =====  ======  ==================================================
Port                Dir    Width  Edge    Function
==================  =====  =====  ======  ==================================================
in_valid            in     1      west    pair valid
in_line_start       in     1      west    first valid pair of a line
in_frame_start      in     1      west    first valid pair of a frame
in_red0             in     10     west    pixel 0 (even column) red code
in_green0           in     10     west    pixel 0 green code
in_blue0            in     10     west    pixel 0 blue code
in_red1             in     10     west    pixel 1 (odd column) red code
in_green1           in     10     west    pixel 1 green code
in_blue1            in     10     west    pixel 1 blue code
out_valid           out    1      east    pair valid
out_line_start      out    1      east    line start marker
out_frame_start     out    1      east    frame start marker
out_red0 .. blue1   out    6x10   east    pixel codes, in the order of the inputs
pix_clk             in     1      south   pixel clock, 80 MHz
pix_rst_n           in     1      south   pixel domain reset, active low
reg_clk             in     1      south   register clock, 20 MHz
reg_rst_n           in     1      south   register domain reset, active low
reg_req             in     1      south   transfer request
reg_write           in     1      south   1 for a write
reg_address         in     16     south   word address
reg_write_data      in     32     south   write data
reg_ack             out    1      south   transfer done, one ``reg_clk`` cycle
reg_read_data       out    32     south   read data, valid with ``reg_ack``
reg_error           out    1      south   transfer refused, valid with ``reg_ack``
scan_enable         in     1      south   scan shift enable
test_mode           in     1      south   test mode
scan_in             in     8      south   scan chain inputs
scan_out            out    8      south   scan chain outputs
==================  =====  =====  ======  ==================================================

All pixel ports are sampled or driven on the rising edge of ``pix_clk``, and
all register ports on the rising edge of ``reg_clk``. ``scan_enable`` and
``test_mode`` are 0 in functional operation.

3. Pixel stream
===============

3.1 Transfer and latency
------------------------

A pair is taken at every rising edge of ``pix_clk`` at which ``in_valid`` is 1.
``in_line_start`` and ``in_frame_start`` are read only together with
``in_valid`` = 1. The source asserts ``in_line_start`` with every ``in_frame_start``.
The block never stalls.

All 63 input bits of a cycle appear on the outputs exactly ten cycles later: a
pair sampled at edge n is driven after edge n + 9 and is taken by a receiver
at edge n + 10. The latency is the same for corrected and passed pairs and for
invalid cycles. ``out_valid``, ``out_line_start`` and ``out_frame_start`` are
the delayed inputs, except that they are 0 while the pixel logic is in reset
and for cycles that were sampled while it was in reset (section 4).

3.2 Position and window
-----------------------

The block counts pairs within a line and lines within a frame. The pair that
carries a line start has column 0 (pixels 0 and 1); the pair that carries a
frame start is in line 0. Pixel p of a pair at pair column k is in pixel
column 2k + p.

The window covers pixel columns ``WINDOW_X`` to ``WINDOW_X`` + 127 and lines
``WINDOW_Y`` to ``WINDOW_Y`` + 127. ``WINDOW_X`` is a multiple of 4, so a pair
lies wholly inside or outside. A pair is corrected when it is valid, lies in
the window, correction is enabled, and the position is known. The position is
known from the first frame start taken after a pixel reset. Until then every
pair passes through.

Within the window, tile column t = (2k - ``WINDOW_X``) / 4 and tile row
r = (line - ``WINDOW_Y``) / 4, each 0 to 31. The pixel's place within the
tile is u = (2k + p - ``WINDOW_X``) mod 4 across and v = (line - ``WINDOW_Y``)
mod 4 down.

3.3 Stream rules
----------------

The stream must keep the rules below. Where it does not, the gains of the
pairs concerned are undefined, while the pass-through pixels, the markers, the
latency and the register port keep working.

==  ==========================================================================
#   Rule
==  ==========================================================================
S1  Every line of a frame has the same number of pairs, at least
    (``WINDOW_X`` + 128) / 2.
S2  At least 4 cycles pass between the last window pair of a line and the
    first window pair of the next line (the edge of the second is at least
    n + 4 where the first was taken at edge n).
S3  The window ends within the frame: every frame has at least
    ``WINDOW_Y`` + 128 lines.
S4  The gain update needs the vertical blanking described in section 10.4.
S5  A line has at most 2,048 pairs and a frame at most 8,192 lines.
==  ==========================================================================

At the panel timing of 1100 x 2424 pixels (550 cycles a line, 540 of them
valid), rule S2 leaves 483 cycles of margin.

4. Clocks and resets
====================

4.1 Clocks
----------

``pix_clk`` is 80.0 MHz (12.5 ns) and ``reg_clk`` 20 MHz (50 ns). They are
asynchronous. In scan shift both run at 20 MHz from one tester source. Both
clocks must run during and after either reset.

4.2 Reset timing
----------------

Each reset pin passes two flops on its own clock. No other flop has an
asynchronous reset, so the logic behind a reset changes state only at clock
edges. Edges are counted on the reset's own clock.

=======================================================  ========================
Event                                                    Edge
=======================================================  ========================
pin first sampled low                                    e
logic takes its reset state                              e + 2
pin first sampled high                                   r
last edge at which the logic is held in reset            r + 1
first edge of normal operation                           r + 2
=======================================================  ========================

For the pixel domain, pairs sampled at edges e + 2 to r + 1 are ignored, and
the pair sampled at r + 2 is the first one taken. Pairs taken before e + 2 are
lost from the pipeline. ``out_valid``, ``out_line_start`` and
``out_frame_start`` are 0 from edge e + 2 until the first pair taken after
reset leaves the pipeline at edge r + 11. The output color codes are undefined
from edge e + 2 until the pair sampled at r + 2 leaves the pipeline; every
later cycle passes as in section 3.1.

The minimum assertion of either reset pin is 200 ns. That covers four
``reg_clk`` periods, which the other domain needs to see the reset through its
status synchronizer, and more than the two synchronizer stages and the ten
pipeline ranks of ``pix_clk``.

With ``test_mode`` = 1 the synchronizers are bypassed, and the logic of a domain
is in reset at every edge of its clock at which its pin is low.

4.3 What a reset clears
-----------------------

A pixel reset clears the pipeline, the position, the commit-pending bit, the
control and status registers to the reset values of section 6, the stress and
update sequencers and the map-access state: ``MAP_SELECT`` and ``MAP_TILE``
return to 0 and ``MAP_DATA`` to the low half, while both staging registers
keep their contents. It leaves the SRAM contents, the
curve knots (pending and active copies) and the register domain untouched. A
register reset clears only the bridge and its status register.

=========================  ===================================================
State after a pixel reset  Value
=========================  ===================================================
correction                 disabled until a COMMIT carries ``CONTROL`` = 1
position                   unknown until a frame start is taken
stress                     disabled until a COMMIT carries ``STRESS_CONTROL``
curve knots                unchanged, pending and active
maps                       unchanged
=========================  ===================================================

5. Register port
================

5.1 Transfer
------------

The host raises ``reg_req`` with ``reg_write``, ``reg_address`` and, for a
write, ``reg_write_data``, and holds all four steady until it samples
``reg_ack`` = 1. ``reg_ack`` is 1 for exactly one ``reg_clk`` cycle, and
``reg_read_data`` and ``reg_error`` are valid in that cycle. Outside it both
are 0. The host lowers ``reg_req`` after the acknowledge cycle or starts its
next transfer then. The bridge takes a new request only after the previous
transfer has completed on both sides, so a request that the host keeps high is
taken when the bridge is idle again.

A transfer to the bridge's own registers (``ID``, ``BRIDGE_STATUS``) is
answered in the register domain. Every other transfer crosses to the pixel
domain by a four-phase handshake on two synchronized levels, with its fields
in holding registers. Counted from the edge at which the bridge takes the
request to the edge at which the host samples ``reg_ack``, ``ID`` and
``BRIDGE_STATUS`` take at most 2 cycles and a pixel-domain transfer at most 6
cycles, plus up to 80 ``pix_clk`` cycles where a map read waits for its port
(section 8.4). After a pixel-domain transfer the bridge takes its next request
at most 4 cycles after the acknowledge. These figures hold at the clock rates
of section 4.1.

5.2 Errors
----------

``reg_error`` = 1 with ``reg_read_data`` = 0 answers a transfer that did
nothing, unless the table says otherwise. A write returns read data 0. A
write of 0 to ``COMMIT`` bit 0 while no commit is pending is accepted and does
nothing. ``STATUS`` and
``BRIDGE_STATUS`` take write-one-to-clear writes at any time, also while a
commit is pending.

===============================================  ===============================
Transfer                                         Outcome
===============================================  ===============================
unmapped address, read or write                  error
write to ``ID``                                  error
knot address of color 3                          error
write to a read-only register                    error, nothing changes
write to a pending register or COMMIT while a    error, nothing changes
commit is pending
map write while the maps are busy (section 8.3)  error, nothing changes
curve knot address at or above ``KNOTS``         error
pixel-domain address while the pixel logic is    error
in reset
transfer overtaken by a pixel reset              error; a write is either done
                                                 or not; ``TRANSFER_CUT`` set
===============================================  ===============================

5.3 Resets during a transfer
----------------------------

While the register logic is in reset, ``reg_ack`` stays 0 and no request is
taken. A request that is still high when the reset ends is taken as a new
transfer, so a host lowers ``reg_req`` while ``reg_rst_n`` is low. After it leaves reset, the bridge first waits until the pixel side has
dropped its acknowledge level, then takes requests. A transfer that the
register reset overtakes is never acknowledged. Its pixel-domain part, if
started, completes whole, because the held fields have no reset.

While the pixel logic is in reset, as seen through the bridge's synchronizer,
every pixel-domain transfer is answered with ``reg_error`` = 1. A transfer that
was forwarded before the bridge saw the reset is answered the same way, and
``BRIDGE_STATUS.TRANSFER_CUT`` is set, because the pixel side may already have
done it. After its reset the pixel side takes a new request only once it has
seen the request level low, so a request raised before the reset is never
executed late.

6. Registers
============

6.1 Map
-------

Addresses are word addresses. Pending registers take effect only through
COMMIT (section 9). Reads of a pending register return the pending copy. Bits
not listed read 0 and are ignored on write.

=========  =================  ======  ========  ========================================================
Address    Name               Access  Reset     Fields
=========  =================  ======  ========  ========================================================
0x0000     ID                 R       55444343  block identifier (register domain)
0x0001     BRIDGE_STATUS      R/W1C   0         [0] PIXEL_IN_RESET, [1] TRANSFER_CUT (register domain)
0x0010     CONTROL            P, R1   0         [0] CORRECT_ENABLE
0x0011     WINDOW_X           P, R1   0         [10:2] window column / 4; [1:0] read 0
0x0012     WINDOW_Y           P, R1   0         [11:0] window line
0x0013     ACTIVE_LINES       P, R7   2400      [11:0] active lines of a frame
0x0018     STRESS_CONTROL     P, R7   0         [0] STRESS_ENABLE
0x0019     STRESS_INTERVAL    P, R7   1         [15:0] frames per stress frame (0 acts as 1)
0x001A     AGING_WEIGHT       P, R7   0         [7:0] red, [15:8] green, [23:16] blue
0x001B     ACCUMULATE_SHIFT   P, R7   0         [4:0]
0x001C     STRESS_SHIFT       P, R7   0         [4:0]
0x001D     GAIN_STEP          P, R7   0         [7:0]
0x001E     MATCH_RED          P, R7   4096      [13:0] boundary match, 1.0 = 4096
0x001F     MATCH_GREEN        P, R7   4096      [13:0]
0x0020     MATCH_BLUE         P, R7   4096      [13:0]
0x0030     COMMIT             W/R     0         write [0] = 1: commit; read [0]: commit pending
0x0031     STATUS             R/W1C   0         see 6.2
0x0032     PARITY_ERRORS      R       0         [10:0] tiles skipped by the latest update for parity
0x0100     DEGAMMA            P, R1   none      0x0100 + 0x40 c + i: knot i of color c, [15:0]
0x0200     REGAMMA            P, R7   none      0x0200 + 0x40 c + i: knot i of color c, [11:0]
0x0300     EFFICIENCY         P, R7   none      0x0300 + 0x40 c + i: knot i of color c, [13:0]
0x0400     MAP_SELECT         R/W     0         [1:0] map, [8] RAW_PARITY (section 8)
0x0401     MAP_TILE           R/W     0         [9:5] tile row, [4:0] tile column
0x0402     MAP_DATA           R/W     none      map word, section 8
=========  =================  ======  ========  ========================================================

Access P marks a pending register, with the rank (R1 or R7) at which its
active copy loads. Colors are numbered c = 0 red, 1 green, 2 blue; knot
indices run from 0 to ``KNOTS`` - 1. The knots have no reset and keep their
values through every reset.

6.2 STATUS
----------

=====  ==================  ======  ====================================================
Bit    Name                Access  Meaning
=====  ==================  ======  ====================================================
0      COMMIT_PENDING      R       COMMIT written and not yet loaded at R7
1      POSITION_KNOWN      R       a frame start has been taken since the pixel reset
2      STRESS_FRAME        R       the frame now at the stress tap (R7) is a stress frame
3      MAPS_BUSY           R       map writes are refused (section 8.3)
4      UPDATE_RUNNING      R       the gain update is in progress
8      UPDATE_CUT          R/W1C   an update was stopped by a frame start before its end
9      FETCH_PARITY        R/W1C   the gain fetch has read a word with failed parity,
                                   whether or not a pixel uses it (also tile (0, 0)
                                   read after a window, after a write and during a
                                   pixel reset, so the bit can be set just after the
                                   reset)
=====  ==================  ======  ====================================================

7. Arithmetic
=============

All shifts of signed values round toward minus infinity. ``clamp(v, a, b)``
limits v to the range a to b. S = ``KNOTS`` - 1 is the number of segments.

7.1 Degamma
-----------

Degamma knots are 16-bit linear values at codes 1024 i / S. For a code c,
with b = log2(S) fraction bits::

    i = c >> (10 - b)            f = c mod 2^(10 - b)
    x = clamp(K[i] + ((K[i+1] - K[i]) * f + 2^(9 - b)) >> (10 - b), 0, 65535)

K[i+1] - K[i] is signed. For S = 32, i = c[9:5] and f = c[4:0].

7.2 Gain and offset fetch
-------------------------

A gain map word holds, for each color, a 14-bit gain G (1.0 = 4096) and a
7-bit two's complement offset O whose LSB is 64 linear codes. Each pixel uses
the four tiles around it, weighted in eighths by its distance from the tile
centers:

=====  ==========================  ==========================
u, v   neighbour and its weight    own tile's weight
=====  ==========================  ==========================
0      previous tile, 3            5
1      previous tile, 1            7
2      next tile, 1                7
3      next tile, 3                5
=====  ==========================  ==========================

A neighbour beyond tile 0 or tile 31 is replaced by the own tile. Columns use
u and rows v, so wx and wy are the horizontal and vertical weights of the
tiles (a, b) in use, each pair of weights summing to 8. Both pixels of a pair
use the same two tile columns. A tile whose word fails its parity check counts
as G = 4096 and O = 0. Per color::

    g   = (sum over a, b of wx[a] * wy[b] * G[a][b] + 32) >> 6
    off = sum over a, b of wx[a] * wy[b] * O[a][b]          (linear codes)

so that a gain of 1.0 and an offset of 0 in every tile give g = 4096 and
off = 0 exactly.

7.3 Correction
--------------

::

    y = clamp(((x * g + 2048) >> 12) + off, 0, 65535)

7.4 Regamma
-----------

Regamma knots are 12-bit codes with 2 fraction bits, placed on sixteen octave
bands of the 16-bit linear value: band 0 is [0, 2) and band k, for k = 1 to
15, is [2^k, 2^(k+1)). Each band is split into equal segments, more of them in
the bright bands, where the curve bends most in codes, and one in each dark
band, so that dark values keep their resolution.

=========  ================================  ================================
Bands      Segments a band, S = 32           Segments a band, S = 16
=========  ================================  ================================
0 to 7     1                                 1
8 to 11    2                                 1
12 to 15   4                                 1
=========  ================================  ================================

Let k be the bit of the leading one of v (k = 0 for v < 2), n the number of
segments of band k, m = log2(n), w = 2^k (w = 2 for band 0) the band's width,
and B the number of segments in the bands below k. Then::

    i = B + (v - base) >> (log2(w) - m)                base = 0 for band 0, else 2^k
    f = ((v - base) mod (w / n)) * 2^14 / (w / n)      (exact, since w / n is a power of 2)

For S = 32 this gives::

    v <  2:          i = 0                        f = v << 13
    k = 1 to 7:      i = k                        f = (v mod 2^k) << (14 - k)
    k = 8 to 11:     i = 2 k - 8 + v[k-1]         f = (v mod 2^(k-1)) << (15 - k)
    k = 12 to 15:    i = 4 k - 32 + v[k-1:k-2]    f = (v mod 2^(k-2)) << (16 - k)

and for S = 16::

    v <  2:          i = 0                        f = v << 13
    k = 1 to 14:     i = k                        f = (v mod 2^k) << (14 - k)
    k = 15:          i = 15                       f = (v mod 2^15) >> 1

f is a 14-bit fraction. Knot J[i] sits at the start of segment i, and
J[S] at 65536. The regamma value in units of 2^-16 code is::

    R(v) = J[i] * 2^14 + (J[i+1] - J[i]) * f

7.5 Output
----------

The corrected code is the input code plus the difference of two regamma
evaluations, so that the regamma's own fitting error cancels to first order
and a gain of 1.0 with an offset of 0 returns every code exactly::

    out = clamp((c * 2^16 + R(y) - R(x) + 2^15) >> 16, 0, 1023)

7.6 Accuracy
------------

With gamma-2.2 curves at ``KNOTS`` = 33 (degamma knots
round(65535 (i / 32)^2.2) with the last knot 65535, regamma knots
min(4095, round(4096 (p / 65535)^(1 / 2.2))) at each knot position p), the output lies
within 2 codes of code x gain^(1 / 2.2) for every code from 16 upwards and
within 5 codes below 16, for uniform gains of 0.8, 1.2 and 1.5 with offset 0,
as long as neither result is clamped. Below code 16 the 16-bit linear value
itself limits the accuracy. The reference model's tests measure the error.


8. Maps
=======

8.1 Organization
----------------

The gain map has 1,024 words of 64 bits in two banks: bank 0 holds the even
tile rows and bank 1 the odd ones, each in two macros (word bits [31:0] and
[63:32]). The stress map has three colors, each 1,024 words of 32 bits in an
even and an odd macro. Within a macro, tile (r, t) has address
{r[4:1], t[4:0]}.

========  =========================================================
Bits      Gain word field
========  =========================================================
6:0       red offset O
20:7      red gain G
27:21     green offset
41:28     green gain
48:42     blue offset
62:49     blue gain
63        parity: even over all 64 bits
========  =========================================================

A stress word is an unsigned 32-bit sum that saturates at 2^32 - 1.

8.2 Indirect access
-------------------

``MAP_SELECT`` chooses the map: 0 gain, 1 stress red, 2 stress green, 3 stress
blue. ``MAP_TILE`` holds the tile {row, column}. ``MAP_DATA`` transfers map
data and advances ``MAP_TILE`` by one (1023 wraps to 0) after the last half of
a word.

A stress word takes one ``MAP_DATA`` transfer, and every accepted one
advances ``MAP_TILE``. A gain word takes two: the low
half (bits [31:0]) and then the high half (bits [63:32]). A write of the low
half only loads a staging register. A write of the high half writes the whole
word into both macros in one cycle, with the parity bit generated by the
block, or is refused and leaves the map unchanged. With ``RAW_PARITY`` = 1 the
parity bit is taken from bit 31 of the written high half instead, so that a
test can plant a parity error. A read of the low half reads the whole word
into a read staging register, and the high half is read from it, so the two
halves always belong to one word. Every accepted ``MAP_DATA`` transfer
switches between the halves; a write to ``MAP_SELECT`` or ``MAP_TILE`` returns
to the low half. A high-half read returns the read staging register and a
high-half write uses the write staging register, whichever direction the low
half took. A refused transfer changes neither the half nor the tile.

8.3 Busy maps
-------------

From the edge at which the first pair of a stress frame reaches R7 until its
gain update ends, is stopped, or the next frame start reaches R7, the maps are
busy (``STATUS.MAPS_BUSY``). A map write in that time is refused with
``reg_error`` = 1. The low-half write of a gain word is still taken, since it
changes no map. Map reads are always allowed.

8.4 Port use
------------

Every macro port is clocked only in cycles that access it, and its read data
is taken at the second clock edge after the access. No port is accessed in two
consecutive cycles.

=====================  =====================================  =====================================
Macro and port         User                                   Schedule
=====================  =====================================  =====================================
gain, port 1           gain fetch                             one read per tile column, two or more
                                                              cycles apart
gain, port 0           gain update, register access           update first, register access in a free
                                                              pair of cycles
stress, port 1         stress accumulation, gain update       one read per tile and line; update reads
stress, port 0         stress accumulation, register access   accumulation writes first, register
                                                              access in a free pair of cycles
=====================  =====================================  =====================================

A register map read waits for two consecutive free cycles of port 0, because
its data must hold for a full cycle. During a window line of a stress frame
the stress macros' port 0 is written every second cycle, so a read can wait
until the line's window pairs have passed the stress tap (at most 80 cycles).

A write on port 0 never meets a read on port 1 of the same macro at the same
address in the same cycle: such a write waits one cycle.

9. Commit
=========

Writes to pending registers change only the pending copy. A write of 1 to
``COMMIT`` sets ``STATUS.COMMIT_PENDING``. From then until the commit has
loaded, writes to pending registers and to ``COMMIT`` are refused with
``reg_error`` = 1.

The commit loads at the first frame start that is taken while it is pending,
that is, at a frame-start edge f at which the pending bit was already set. At
edge f the active copies of the R1 group load (``CONTROL``, ``WINDOW_X``,
``WINDOW_Y``, degamma knots), so the frame's first pair is already tested
against the new window and takes the new degamma. The pair carries a commit
bit through the pipeline. When it enters R7, at edge f + 6, the R7 group loads
(``ACTIVE_LINES``, stress settings, matches, step, regamma and efficiency
knots) and ``COMMIT_PENDING`` clears. A commit that sets the pending bit after
edge f waits for the next frame start, so every frame runs on one
configuration.

10. Stress and gain update
==========================

10.1 Stress frames
------------------

A frame counter counts frame starts at R7 while ``STRESS_ENABLE`` = 1, and
stays at 0 while it is 0. A frame whose start finds the counter at 0 with
``STRESS_ENABLE`` = 1 is a stress frame, and the counter wraps at
``STRESS_INTERVAL``. So the first frame after stress is enabled is a stress
frame, and so is every ``STRESS_INTERVAL``-th frame after it. The counter is 0
after a pixel reset. At a frame start the counter returns to 0 where the next
count would be ``STRESS_INTERVAL`` or more, so a lowered interval takes effect
at once. ``STATUS.STRESS_FRAME`` holds until the next frame start reaches R7.

10.2 Accumulation
-----------------

In a stress frame, for every window line and tile column, the block adds the
four values of the tile's pixels in that line per color, where the value is y
for a corrected pair and x when correction is disabled. With W the color's
aging weight and s = ``ACCUMULATE_SHIFT``::

    sum  = sum of the four values                          (18 bits)
    inc  = s = 0 ? sum * W : (sum * W + 2^(s - 1)) >> s
    stress = min(stress + inc, 2^32 - 1)

The tile's stress word is read on port 1 and written on port 0 a few cycles
later. Each tile therefore takes four updates per stress frame.

For a panel life of 30,000 hours at 60 frames a second, full white at weight
255 stays below saturation with ``STRESS_INTERVAL`` = 3600 (one stress frame a
minute) and ``ACCUMULATE_SHIFT`` = 17: each stress frame then adds at most
2,040 to a tile, and 30,000 hours add at most 3.7 x 10^9.

10.3 Update
-----------

For each tile in order 0 to 1023 (tile number {row, column}), the update reads
the gain word and the three stress words. A word with failed parity is
skipped and counted in ``PARITY_ERRORS``, which the update clears when it
starts. Otherwise, for each color, with E the efficiency knots of the color,
16 - b fraction bits and b = log2(S)::

    s = min(stress >> STRESS_SHIFT, 65535)
    i = s >> (16 - b)            f = s mod 2^(16 - b)
    e = clamp(E[i] + ((E[i+1] - E[i]) * f + 2^(15 - b)) >> (16 - b), 0, 16383)
    p = (G * e + 4096) >> 13
    if 2 (M - p) > GAIN_STEP:   G = min(G + GAIN_STEP, 16383)
    elif 2 (p - M) > GAIN_STEP: G = max(G - GAIN_STEP, 0)

The efficiency knots are 14-bit with 1.0 = 8192. The offsets are kept and the
parity is generated again before the word is written back. The update takes
at most 10 cycles a tile, 10,240 cycles in all.

10.4 Start and stop
-------------------

The update runs in the vertical blanking of a stress frame. It starts at the
first cycle in which all of the following hold: the frame's line
``ACTIVE_LINES`` - 1 has reached the stress tap, the stress writes of the
frame's last window line are done, and no valid pair has reached the stress
tap for 32 consecutive cycles. The horizontal blanking within the last line
must therefore be shorter than 32 cycles. If the window's last line is at or
after line ``ACTIVE_LINES``, the update does not start in that frame, and the
maps stay busy until the next frame start reaches R7.

A frame start taken before the update has started, also while its first pair
has not yet reached the stress tap, keeps the update from starting in that
blanking. When a frame start is taken while the update runs, the update
abandons the tile in progress without writing it, sets ``STATUS.UPDATE_CUT``
and stops. Tiles already written keep their new gains and the others their
old ones. A pixel reset stops it the same way, without setting the bit.

10.5 Gain fetch around updates
------------------------------

The gain fetch reads the first tile column of each window line ahead of the
line, after the previous line's last window pair (rule S2). It keeps a home
copy of tile (0, 0) beside the corner registers and loads it into them at
every frame start, so that the first window pair of every frame uses tile
(0, 0), also after a frame that broke rule S1 or S3. The home copy is read
again after every write to the tile, in the next cycle in which no window pair
reads the map, and every second cycle while the pixel logic is in reset, so
that a window at (0, 0) is served from the first pair after the reset. The
window's last line also reads tile (0, 0), and from then, and from each frame
start, until the next window pair, the reads of the tile go into the corner
registers as well. A pixel therefore always uses the map as it stood when its
tile column or the home copy was read. Where a map write and the reading of a
tile column fall within the same frame, the order is free.

Tile (0, 0) is written by a register write of a gain word (section 8.2) and by
the gain update, which writes it as its first tile. Two writes to it are at
least two cycles apart, because port 0 is never accessed in two consecutive
cycles. From the register port they are at least three transfers apart
(``MAP_TILE`` and both halves of ``MAP_DATA``), which is more than 80
``pix_clk`` cycles at the clock rates of section 4.1. The update writes the
tile while map writes from the host are refused (section 8.3), so its write
and a register write of the tile are thousands of cycles apart, or fall on
either side of the frame start that stops the update. A write that would
meet a fetch read of the same word waits one cycle (section 8.4), so no write
shares its cycle with a read of tile (0, 0), and outside window lines the read
after each write follows it at the next edge. Of two writes before one frame start, the later
one therefore decides the word that the frame uses, by the rule below.

The word that a frame uses depends on the edge at which port 0 takes the
write, counted from the frame-start edge f of section 9. The table gives it
for a window at (0, 0), whose frame-start pair is also its first window pair.

=========================  ========================================================
Write taken at edge        Word used by the frame
=========================  ========================================================
f - 1 or earlier           the new word, from the first pair
f                          the old word in the first three pairs of window line 0,
                           which weight tile column 0, and the new word from window
                           line 1 on
after f                    order free, as for any write within a frame
=========================  ========================================================

The read after a write at edge f would fall in the cycle of the frame's first
window pair, which reads tile column 1, so it waits and refreshes only the
home copy. With the window
elsewhere the frame-start pair is not a window pair, and a write up to edge f
is used by the whole frame.

The host cannot see these edges, so a host that needs the new word in the
next frame from its first pair must have sampled the write's ``reg_ack``
before it presents the frame start. Port 0 takes the write at least two
``reg_clk`` periods before ``reg_ack`` rises.

11. Conflicts and their outcomes
================================

Every case where two requests can meet on one address or resource is listed
below.

====================================  ========================================================
Case                                  Outcome
====================================  ========================================================
gain fetch read and update or         the write waits one cycle if both hit one address in
register write on the same macro      one cycle; the pixel uses the word as read
register write to the gain map in a   order free for tile columns read in that frame;
frame that is not a stress frame      every later read returns the new word
writes to tile (0, 0) before a frame  the frame uses the word of the last write taken by
start with the window at (0, 0)       edge f - 1; a write taken at edge f reaches window line
                                      1 on, and the first three pairs of line 0 keep the
                                      word before it (section 10.5)
stress read-modify-write and a        the read waits for a free pair of cycles and returns
register read of the stress map       the word before or after each of the frame's updates
                                      of that tile (order free)
any map write during MAPS_BUSY        refused with reg_error
gain update and register read         the read waits for a free pair of port 0 cycles
gain update start and a frame start   a frame start taken before the update starts, also
                                      one whose pair is still between R1 and R7, keeps it
                                      from starting in that blanking; one taken while it
                                      runs stops it (section 10.4)
COMMIT and a frame start              loads at f if pending before edge f, else at the
                                      next frame start (section 9)
write to a pending register while     refused with reg_error
COMMIT_PENDING
pixel reset during a stress           every stress word holds its old or its new value
read-modify-write
pixel reset during a map write        the word holds its old or its new value
pixel reset during a transfer         reg_error; a write is done or not; TRANSFER_CUT set
register reset during a transfer      never acknowledged; the pixel side completes it whole
                                      or never starts it
both resets together                  both domains restart; no transfer is executed late
====================================  ========================================================

12. Test mode
=============

With ``test_mode`` = 1 every macro chip select is inactive, so shifting never
writes a map, and both reset synchronizers are bypassed. With ``scan_enable``
= 1 every clock gate is open. All flops are mux-D scan flops in eight chains
from ``scan_in[i]`` to ``scan_out[i]``. Until the chains are stitched in the
layout, ``scan_out`` is driven 0.

Test mode is left with the maps unchanged as follows. ``scan_enable`` is set to
0, and both reset pins are pulled low at least two edges of each clock before
``test_mode`` falls. They are held low for at least the minimum assertion of
section 4.2 after it. The reset synchronizers sample their pins in test mode
as well, so the logic then stays in reset across the change. If ``test_mode``
falls first, the logic runs for two edges of each clock from the state that
test mode left, and those edges can write map words.
