.. ============================================================================
.. plan.rst : block implementation plan of the UDCC
.. ============================================================================

==============================================
Chimneyswift-UDCC block implementation plan
==============================================

1. Design
=========

The under-display camera color compensator (UDCC) sits between the demura
stage and the source-line formatter of the display driver. It takes two
10-bit RGB pixels per ``pix_clk`` cycle at 80 MHz and returns them ten cycles
later without stalls. Inside a 128 x 128 window over the camera, each pixel
is converted to linear light, multiplied by a gain and shifted by an offset
interpolated over 4 x 4-pixel tiles, and converted back to code. The tile
gains age with the panel. Once per programmed interval of frames the block
adds each tile's drive to a stress map, and in that frame's vertical blanking
it steps each tile's gain toward the match of the surrounding panel. Every
other pixel passes through bit for bit at the same latency.

The block is implemented as one flat level, ``udcc``, in sky130hd with ten
sky130_sram_2kbyte_1rw1r_32x512_8 macros. It is built with ``KNOTS`` = 33
(section 12). Ports, registers, arithmetic and every outcome seen at the ports
are defined in the Chimneyswift-UDCC interface specification. This document
gives the implementation: pipeline, memories, floorplan, power grid, clocking,
budgets and the kit update. Its targets are listed in the block implementation
specification, Targets.

Figures in this document carry their source. "Liberty" means the sky130_fd_sc_hd
views of the PDK (ss_100C_1v60 for the slow corner, tt_025C_1v80 for power).
"LEF" means the sky130 technology LEF. "Formula" means a figure derived here
from other figures. "Estimate" marks a figure that rests on an assumption or
on a typical-only SRAM model, and that a later measurement replaces.

2. Pipeline
===========

The pixel path has ten register ranks. R1 registers the input pins with no
logic ahead of it, and R10 drives the output pins with no logic after it. A
raw copy of the 63 input bits travels beside the six color lanes through all
ranks. The table gives what each rank holds for the six lanes.

====  =====================================================  =============================================
Rank  Correction path                                        Gain fetch and control
====  =====================================================  =============================================
R1    input pair, raw copy                                   position, window test, tile address, commit
                                                             bit, port 1 read issued for a new tile column
R2    degamma segment index and fraction, K[i] and           gain macros sample the read address, data
      K[i+1] - K[i]                                          valid after the falling edge
R3    difference times fraction, carry-save                  read data held, no port clock edge
R4    linear value x                                         corner registers take the read data
R5    x                                                      gain and offset per lane, bilinear in two
                                                             shift-add steps
R6    x times gain (16 x 14), carry-save
R7    corrected value y after shift, offset and clamp, x     stress tap, R7 group of a commit loads
R8    regamma of y and of x, band, segment, J[i], radix-4
      digits of J[i+1] - J[i], three times the fraction
R9    difference times fraction for both, carry-save, and
      the first carry-save level of R(y) - R(x)
R10   code + R(y) - R(x), rounded and clamped, or the raw    markers and valid
      code
====  =====================================================  =============================================

Every multiply is a Booth radix-4 or compressor tree, with the subtraction
that feeds it one rank ahead and the product kept in carry-save form until the
next rank. Ranks R2 to R9 of the correction path are clock gated by the
window-occupancy bit that travels with each pair, so they toggle only for
window pairs. The commit bit is sampled at R1 with the frame's first pair and
carried to R7, where it loads the second group of settings, as the
Chimneyswift-UDCC interface specification, section 9, requires. The regamma
uses sixteen octave bands (interface specification, section 7.4).

3. Memories
===========

The ten macros, their placement and their users are listed below. Tile row
bit 0 selects the bank or the even and odd macro.

===============  ======  ==========================  =================================  ===========================
Map              Macros  Placed                      Port 1 (read)                      Port 0 (read and write)
===============  ======  ==========================  =================================  ===========================
gain, bank 0     2       north row, columns 1 and 2  gain fetch                         gain update, register access
gain, bank 1     2       south row, columns 1 and 2  gain fetch                         gain update, register access
stress, red      2       column 3, even rows north   accumulation read, update read     accumulation write,
                                                                                        register access
stress, green    2       column 4, even rows north   accumulation read, update read     as red
stress, blue     2       column 5, even rows north   accumulation read, update read     as red
===============  ======  ==========================  =================================  ===========================

Columns 1 and 2 hold word bits [31:0] and [63:32] of the gain map. Each macro
sits behind ``udcc_sram_512x32``, which gates each port clock with its own
``udcc_clock_gate``, so that a port is clocked only in the cycles that access
it. The read data is valid after the falling edge of the access cycle, holds
because no second edge follows, and is taken at the second rising edge after
the access. No port is accessed in two consecutive cycles. The schedule of
each port, and the outcome where two users meet, are given in the
Chimneyswift-UDCC interface specification, sections 8.4 and 11. Section 6.2
below gives the timing budget of these reads.

4. Floorplan
============

4.1 Outline
-----------

The outline follows from 45% utilization on a core twice as wide as tall.
Utilization counts macros, standard cells and taps over the core area, without
fill or decap. With A_m the macro area, A_c the standard-cell and tap area and
u the utilization::

    A_m   = 10 x 683.1 um x 416.54 um = 2.845 mm2
    A_core = (A_m + A_c) / u
    H     = sqrt(A_core / 2)          W = 2 H

The die is 10 um larger than the core on each side. The table gives the
outline at the cell area estimated for ``KNOTS`` = 33. The estimate is
replaced by the area measured after placement and repair at RTL freeze, when
u is set to 0.448 so that the ECO's larger cells stay within the band.

=========================================  =============  ============================
Quantity                                   Value          Source
=========================================  =============  ============================
A_m                                        2.845 mm2      formula, macro LEF size
A_c, scan flops (13,000 x sdfxtp_1)        0.342 mm2      Liberty area, estimate count
A_c, other cells (24,000 at about 8 um2)   0.19 mm2       estimate
A_c, taps (one per 28 um of row)           0.079 mm2      formula, estimate
A_c, total                                 about 0.6 mm2  estimate, replaced at freeze
A_core at u = 0.45                         7.656 mm2      formula
Core W x H                                 3,913 x 1,957  formula, um
Die                                        3,933 x 1,977  formula, um
=========================================  =============  ============================

The measured area replaces the estimate. The trial netlist of 69,362 cells
synthesizes to 0.79 mm2 of standard cells. Sized for A_c = 1.04 mm2, its
placed cells and taps came to 1.090 mm2 (45.32%, run P3), and with the
clock tree and hold buffers to 1.144 mm2 (46.0%, run F1a). Sized for
A_c = 1.30 mm2, the routed layout of run G1r held 1.385 mm2 of cells,
taps and 17,963 antenna diodes (45.69%, over the band). The flow now
sizes the core for A_c = 1.385 mm2 at u = 0.448, which gives a core of
4,347.00 x 2,173.28 um and a die of 4,367.24 x 2,195.04 um. The width is
rounded up to the site grid: a core a hair narrower than twice its height
made global placement choose bins twice as wide as tall, and its wire
length grew by 9% (run F4). Section 13 gives the figures of the frozen RTL
on this outline.

The utilization band is 44.5% to 45.5%. At the estimated outline this admits
0.562 to 0.638 mm2 of cells and taps. The frozen design sits near 44.8%
(0.585 mm2), so the ECO has 53,600 um2 of growth before the band's upper
edge.

4.2 Macro rows and channels
---------------------------

The macros stand in two rows of five. The south row is unrotated (R0) and the
north row is mirrored about x (MX), so that every port 1 pin (``dout1``, its
clock and chip select) faces the central band. Port 0 and ``addr1[8:7]`` sit
on the far side of each macro. For that reason 40 um is kept between each row
and the core edge, and 60 um between neighbours. The south row leaves a gap of
at least 200 um between the gain and stress columns, which holds the south
pins and the register bridge behind them. The north row keeps the same
columns. The minimum row length sets a floor on the core width::

    40 + 5 x 683.1 + 3 x 60 + 200 + 40 = 3,875.5 um

At u = 0.45 this width is reached with A_c = 0.534 mm2, so a smaller design
could not hold the macro row in the 2:1 outline. Width above 3,875.5 um is
added to the south gap. The table gives the macro positions in core
coordinates at the estimated outline.

======  ====================  ===================
Column  x (um)                Content
======  ====================  ===================
1       40.0 to 723.1         gain, bits [31:0]
2       783.1 to 1,466.2      gain, bits [63:32]
gap     1,466.2 to 1,703.8    south pins, bridge
3       1,703.8 to 2,386.9    stress, red
4       2,446.9 to 3,130.0    stress, green
5       3,190.0 to 3,873.1    stress, blue
======  ====================  ===================

The south row spans y = 40.0 to 456.5 um and the north row y = 1,500.1 to
1,916.6 um. Each row then moves by less than 6.9 um, so that the macro's top
edge lies on a multiple of 6.9 um, a global-routing gcell edge. Each column
starts on a gcell edge too, and the macro is 99 gcells wide, so its side
faces do as well; the channels and the south gap are whole gcells
(200.1 um on the present core). With the top edge 0.8 um above a gcell
edge, the met4 pins of that face reached into the gcell that the macro
fills and the first global route overflowed at every one of them (run G0
of the run record, section 23: 494 against 202 on the same placement).

The macros are placed by a script that finds them by master name and
hierarchy. The gain columns stand next to ranks R1 to R4, and the stress
columns next to the stress tap at R7.

4.3 Central band and pins
-------------------------

The central band lies between the two macro rows::

    band = H - 2 x (40 + 416.54) = 1,957 - 913.1 = 1,043.5 um

It carries the pipeline from west to east, R1 against the west pins and R10
against the east pins. No macro stands between the two pin edges. The pins
are placed from a table by edge and in the team's pin order. The table gives
their spacing at the estimated outline.

=====  ====  ======================================  ==================
Edge   Pins  Span                                    Pitch
=====  ====  ======================================  ==================
west   63    central band, 1,043.5 um                16.6 um
east   63    central band, 1,043.5 um                16.6 um
south  106   south gap, 237.6 um (200 um minimum)    2.2 um (1.9 min)
=====  ====  ======================================  ==================

Signals are routed on met1 to met4. met5 carries only the power grid.

5. Power grid
=============

The grid has three layers, each carrying ``VPWR`` and ``VGND`` alternately.
Its pins are the met5 straps, where the chip's grid joins the block.

======  ==========  =======  =================  ==================================
Layer   Direction   Width    Pitch per net      Reason for the pitch
======  ==========  =======  =================  ==================================
met1    horizontal  0.48 um  5.44 um            cell rows
met4    vertical    1.6 um   27.14 um           the sky130hd platform's pitch
met5    horizontal  1.6 um   27.2 um            the platform's pitch, with about
                                                fifteen straps of each net across
                                                every macro
======  ==========  =======  =================  ==================================

The first estimate of this section took 8.0 um straps at 200 um and met4
stripes at 50 um. The flow builds the platform's pitches instead, which
section 5.2 shows to hold the drop limit with a wider margin, because the
strap term depends on the ratio of pitch to width (17 against 25). The
drop is taken over the built core width with the current density of
section 5.1, which was estimated for a narrower band.

The met5 straps cross every macro and join its met4 supply ring (``vccd1``,
``vssd1``) by via4 arrays. The met4 stripes stop at the macro halos.

5.1 Power estimate
------------------

The drop is computed at the supply that sign-off uses for the static drop
(1.8 V, typical corner), for the workload power plus 5 mW for each of the ten
macros. Until the workload run gives its figure, the standard-cell power is
estimated for about 37,000 cells at 80 MHz. The activity assumed is every
register clocked in every cycle, with no credit for clock gating, and data
nets toggling 0.2 times a cycle. The workload figure will be lower, because
the curve copies and ranks R2 to R9 are gated outside the window.

============================================  ========  ===================================
Part                                          Power     Source
============================================  ========  ===================================
register clock pins, 13,000 x 40.5 fJ         42 mW     Liberty, sdfxtp_1 CLK internal
clock nets, 74 pF                             19 mW     formula, C V^2 f, estimate C
clock buffers and gates, about 1,300          7 mW      Liberty, estimate count
data nets, 36,000 x 6.6 fF at 0.2             6 mW      formula, estimate
cell internal power on data                   6 mW      estimate, equal to switching
standard cells, total                         80 mW     estimate
SRAMs, 10 x 5 mW                              50 mW     block implementation specification
total                                         130 mW    estimate
current per rail at 1.8 V                     72 mA     formula
============================================  ========  ===================================

The 74 pF of the clock net is 21.6 pF of register clock pins (1.66 fF each),
about 280 mm of tree wire and the buffer inputs of section 7.1. The cell
current falls in the central band (3,913 x 1,043.5 um), which gives a current
density J of 10.9 mA/mm2. A macro draws 2.78 mA over 0.285 mm2, or 9.8 mA/mm2,
so J = 10.9 mA/mm2 is used everywhere.

5.2 Static drop
---------------

The limit is 3% of 1.8 V, 54 mV, on each rail. The figures assume that each
strap is fed only at its two ends, at the west and east core edges, which is
the weaker of the ways the chip can join the block. Resistance per square is
taken from the LEF (met1 0.125, met4 0.047, met5 0.0285 ohm) and via
resistance from the nominal technology LEF (via 4.50, via2 3.41, via3 3.41,
via4 0.38 ohm a cut). For a wire fed at both ends, carrying a uniform current
i per unit length over a length L, the largest drop is i r L^2 / 8::

    strap   dV5 = J P5 (rho5 / W5) W^2 / 8        W = core width, 4,347 um
    stripe  dV4 = J P4 (rho4 / W4) P5^2 / 8
    rail    dV1 = J (2 x 2.72 um) (rho1 / 0.48 um) P4^2 / 8

The strap term dominates. With two thirds of the limit (36 mV) given to the
straps at twice the estimated power, the straps need::

    P5 / W5 <= 8 x 36 mV / (2 J rho5 W^2) = 24

The built straps have P5 / W5 = 27.2 / 1.6 = 17. The table gives the drop
at the estimated power.

============================================  =========  ==================
Part                                          Drop       Source
============================================  =========  ==================
met5 straps, P5 / W5 = 17                     12.5 mV    formula, estimate
met4 stripes, 27.2 um between straps          0.001 mV   formula, estimate
met1 rails, 27.14 um between stripes          0.001 mV   formula, estimate
via4 arrays at macros                         0.07 mV    formula, estimate
via stacks met1 to met4 and met4 to met5      0.02 mV    formula, estimate
total                                         12.6 mV    0.70% of 1.8 V
============================================  =========  ==================

The via4 figure is that of two straps of each net across a macro, and the
fifteen built ones share the current further. At twice the estimated power
the drop is 1.4%. These figures are estimates until sign-off reports its
static drop from the workload power, and the strap term scales directly
with that power. The highest current density is 0.40 mA/um in a strap at
its feed, against 10.17 mA/um that the LEF allows for met5.

6. Timing budgets
=================

6.1 Pins to registers
---------------------

The pixel stream keeps 8.1 ns of each 12.5 ns period outside the block. Port
budgets count from the mean clock arrival at the registers, so the clock tree's
insertion delay does not reduce them. The table gives what is left inside.

============================================  ========  =========================
Item                                          ns        Source
============================================  ========  =========================
period                                        12.50     specification
outside the block (65%)                       8.10      specification
inside the block                              4.40      formula
setup uncertainty (3%)                        0.375     specification
OCV, 5% of the 3.3 ns clock path              0.17      formula, estimate
left between pin and R1 or R10                3.86      formula
input path, buf_2 driver and input buffer     0.55      Liberty
R1 setup (sdfxtp_1)                           0.47      Liberty
input path with 5% derate                     1.07      formula
slack at R1                                   2.79      formula, estimate
R10 clock to output (sdfxtp_1)                0.99      Liberty
output buffer into 20 fF                      0.34      Liberty
output path with 5% derate                    1.40      formula
slack at the output pin                       2.46      formula, estimate
============================================  ========  =========================

The slack above assumes R1 and R10 within about 150 um of their pins. The
placement scripts do not yet hold them there, so the port paths are judged
from the placed timing of each run. Sign-off lets a port register's clock stand up to 300 ps from the mean,
and that spread comes out of the slack above.

6.2 SRAM reads
--------------

Every macro read is launched at the falling edge of its gated port clock and
captured at the second rising edge after the access, which is a two-cycle
path from the falling edge. The SRAM views of the PDK are typical-only, so
the read time is taken from the hot view of a smaller macro of the same
family (sram_1rw1r_32_256_8, 100 C), with a 10% derate. That view is at
1.8 V rather than the slow corner's 1.6 V, and the whole budget is an
estimate.

============================================  ==========  =========================
Item                                          ns          Source
============================================  ==========  =========================
access edge to capture edge                   25.00       formula, 2 x 12.5
falling edge to capture edge                  18.75       formula, 12.5 + 6.25
setup uncertainty (3%)                        0.375       specification
clock skew                                    0.60        specification limit
OCV, 5% of the 3.3 ns clock path              0.17        formula, estimate
capture register setup (sdfxtp_1)             0.47        Liberty
route from dout to register, about 0.3 mm     0.50        estimate
left for the macro's read                     16.6        formula, estimate
read, hot view of the smaller macro           5.9 to 7.8  SRAM Liberty, 100 C
read with 10% derate                          6.5 to 8.6  formula
margin                                        8.0         formula, estimate
============================================  ==========  =========================

The read can take about twice the derated hot figure before the budget is
spent. The 2 kB macro's own typical view gives 0.38 to 0.53 ns, and sign-off
times the path with that view and its 10% derate. Hold at the capture edge has
half a cycle, because a new access in that cycle changes the data only after
its own falling edge. The path is constrained as a two-cycle path from the
read data pins, with the gated port clock and the testbench's assertion that
no port is accessed in two consecutive cycles as its written reason.

7. Clocks
=========

7.1 Pixel clock tree
--------------------

The ``pix_clk`` pin sits in the middle of the south gap, 372 um west of the
core's center line. A trunk runs on met4 at double width up the gap to the
band and on met3 along the band to the core's center, 1.35 mm in all. From
there a balanced tree on met3 and met4 at double width and spacing fans out to
16 region tips, each at the center of a 489 x 522 um region of the band. The
tree builder then builds two stages below each tip. The sinks are about 13,000
registers and the 20 SRAM port clock pins, each behind its own gate, which
stands within 20 um of its pin. The farthest sinks (R10 at the band's corners)
lie 3.82 mm of route from the pin.

The targets at the slow corner are an insertion delay of at most 3.5 ns and a
skew within 0.6 ns. The frozen tree keeps 0.3 ns of the insertion delay free
for the ECO, which replaces every clkbuf_16. The table budgets the slowest
path stage by stage, from the Liberty at ss_100C_1v60 (rising edge, cell and
wire delay). Wire resistance is 78 ohm/mm at double width (LEF). Wire
capacitance is an estimate of 0.13 pF/mm for met4 and 0.16 pF/mm for met3 at
double width and spacing, and 0.17 pF/mm for single-width local wire.

=====  ===========  =====  =========================================  =======  =====  =====
Stage  Cell         Count  Drives                                     Load pF  ns     Sum
=====  ===========  =====  =========================================  =======  =====  =====
S1     clkbuf_16    1      trunk, 1.35 mm, and two spine buffers      0.190    0.431  0.43
S2     clkbuf_16    2      0.98 mm to the quarter point, then         0.328    0.681  1.11
                           2 x 0.49 mm to two eighth points
S3     clkbuf_16    4      2 x 0.25 mm and 4 x 0.26 mm to four tips   0.229    0.654  1.77
S4     clkbuf_16    16     6 branches over 0.87 mm                    0.184    0.542  2.31
S5     clkbuf_16    96     12 leaves over 0.5 mm                      0.133    0.483  2.79
S6     sdlclkp_4    1,200  up to 8 registers over 0.12 mm             0.034    0.463  3.25
=====  ===========  =====  =========================================  =======  =====  =====

A leaf that is not gated is a clkbuf_8 with up to 12 registers, and its path
totals 3.17 ns. An SRAM port's gate drives one pin and totals 3.16 ns. The
clock-pin slew at the typical corner is 0.12 ns on a gated leaf and 0.10 ns on
a buffer, within the 0.15 ns limit. At the typical corner the insertion delay
is 1.9 ns. For reference, the Liberty gives these stage delays at ss with
0.2 ns of input slew.

=============  ==============  ==============  ==============
Cell           0.05 pF         0.10 pF         0.20 pF
=============  ==============  ==============  ==============
clkbuf_8       0.36 ns         0.45 ns         0.63 ns
clkbuf_16      0.32 ns         0.38 ns         0.48 ns
buf_12         0.27 ns         0.34 ns         0.46 ns
sdlclkp_4      0.50 ns         0.66 ns         0.98 ns
=============  ==============  ==============  ==============

Repeated met4 at double width costs 0.45 ns/mm with a clkbuf_16 every
millimeter, and 0.37 ns/mm every 1.5 mm (Liberty and LEF, estimate
capacitance). Longer segments cost less per millimeter but leave slower edges,
which is why the spine in S2 drives both of its arms at once while the trunk
stops at the center.

The insertion estimate leaves 0.25 ns on the slowest leaf, slightly less than
the 0.3 ns held for the ECO. The ECO itself adds about 0.05 ns by the same
estimate (3.30 ns), since buf_12 is as fast as clkbuf_16 at these loads and
only the met3 and local wires gain 10%. The estimate moves by 0.16 ns for each
10% of tree wire capacitance, and the single-width figures of the flow's layer
RC would give 3.60 ns. The tree is therefore measured at the slow corner on the
first placed trial netlist, and if the extracted capacitance exceeds the
assumption, the spines get wider spacing before any other change.

The skew estimate is about 0.25 ns against the 0.6 ns limit. Its parts are the
leaf types (gated, free and SRAM leaves span 3.16 to 3.25 ns), the spread of
leaf loads (0.05 ns) and the spread of branch and leaf wire (0.1 ns). Stages
S1 to S4 are placed and routed by script. The tree builder then builds each
tip's stages with every gated net listed, so that gated and free branches are
balanced alike. The SRAM port gates are fed from the nearest branch.

7.1.1 Tree as built
~~~~~~~~~~~~~~~~~~~

The tree builder could not build the tree above. With its defaults it took
the 337 clock gates as macro sinks, gave each gate a deep tree over its
registers (single gates clocked up to 672 registers across the band), and
matched the two trees with chains of delay buffers, which gave 10.6 ns of
insertion delay (run F1a of the run record). Left to build the whole tree
from the cloned gates, its H-tree took ten to eleven stages and balanced
its leaves by wire length, not delay: 6.3 ns of insertion delay and 1.94 ns
of setup skew in run F2c.

The tree is therefore placed by script (flow/udcc/clock_tree.tcl) down to
the clock gates, and the tree builder builds only the ``reg_clk`` tree:

1. Every clock gate is cloned into groups on about 250 um of wire, each
   copy beside its group, with at most 16 registers and an estimated load
   of at most 0.036 pF (1.8 fF a pin and 0.21 fF/um of wire). Registers
   without a gate are grouped the same way behind a clkbuf_4 leaf buffer.
   An SRAM port gate stands beside its clock pin.
2. Gates and leaf buffers are cut, apart from each other, into regions of
   at most 20 within 150 um.
3. A clkbuf_16 at the pin drives the trunk to the band's centre. One spine
   buffer for each column drives the wire to the column's point, which
   drives the group buffers of up to 12 tips each. Each tip buffer stands
   at its group's point and drives the wire to its region and the
   region's gates and leaf buffers. The trunk and the spines are routed
   at double width and spacing. From run F4 to run H1's first global
   route the spines were routed at single width, because on F4's first
   route the global router had dropped the rule from them one net at a
   time, each after a full round of overflow iterations; the first route
   now has no overflow, and the rule stands (run K9).
4. SRAM port tips hang from their column's spine net, with a feed buffer
   at least every 1,200 um on the way.
5. Each tip is brought up to the latest tip's arrival: a tip at least
   0.35 ns early gets a second stage (up to four rounds), and its driver is
   sized between clkbuf_16 and clkbuf_8 where the slew at its loads stays
   under 0.25 ns.

Up to run G1 a quarter buffer stood halfway on each spine, and a region
buffer at each region's centre, driven by the tip buffer alone. Both were
taken out after G1 (runs K7 and K8 of the run record, section 24): wire
resistance hardly counts at these lengths, so a clkbuf_16's delay follows
its input slew and load, and one stage over a long wire takes less than
two over its halves.

Five cells now stand from the pin to a register: trunk, spine, group and
tip buffer, then the gate or leaf buffer. Up to G1 there were seven. The
table below gives the figures of the seven-cell tree at ss_100C_1v60
without derates, before routing, on F3's placement (trials T4 and T6 of
the run record, section 13). Insertion
delay and skew follow the definition of the project's clock-tree check
(arrival at each register and macro clock pin less the arrival at the
port). The clock-pin slew at tt was read on the global routes' RC.

=====================================  ==========  ==========  ==========
Figure                                 F3          T4          T6
=====================================  ==========  ==========  ==========
latest clock pin, placement            3.392 ns    3.523 ns    3.554 ns
skew, placement                        0.689 ns    0.486 ns    0.519 ns
latest clock pin, global routes        4.146 ns    3.714 ns    3.589 ns
skew, global routes                    1.547 ns    0.746 ns    0.658 ns
worst slew on a tree net, global       1.273 ns    0.445 ns    0.466 ns
routes
clock-pin slew at tt, global routes    0.218 ns    0.127 ns    0.128 ns
hold buffers                           517         388         355
=====================================  ==========  ==========  ==========

T6 misses both targets on global routes, by 0.09 ns of insertion delay and
0.06 ns of skew. Routed in run F4b, the same tree gave 4.431 ns and
0.795 ns. Three causes were found on F4b (run record, section 20). The
floorplan placed the south pins in the widest channel, not in the south
gap, which left a trunk of 1.97 mm. Sparse regions of leaf buffers, which
stopped splitting at four buffers, set the balance target. And the
platform's layer RC, which the flow used before extraction, gives met1
and met2 little more than half the resistance of the kit's maximum
extraction rules.

The flow therefore sets layer RC by corner from the extraction rules,
takes the south gap after the second column, splits leaf regions down to
single buffers, and stands each SRAM port tip's own buffer within 600 um
of its gate. At global route, a spine or quarter net that detours around
the met3 buses of the central band is routed again alone through a
cleared corridor, and each tip is balanced once more on the global
routes' parasitics. On global routes of F4b's netlist (run K6) this tree
gives 3.889 ns of insertion delay and 0.479 ns of skew at ss, so skew is
met and insertion delay misses by 0.39 ns. Even at placement the tree
read 3.65 ns. Routed in run G1, the seven-cell tree gave 3.863 ns and
0.437 ns at ss.

The five-cell tree balanced to 3.462 ns at placement on G1's placement
(run K8, against 3.926 ns for G1's own tree), and to 3.457 ns on H1's
larger core once the SRAM port tips took at most one feed buffer. On
H1's global routes its latest sink came at 3.514 ns before the balance
with the spines at double width (run K9), against 3.876 ns with them at
single width, and at 3.536 ns after it, with the earliest at 3.077 ns.
Routed and extracted (H1r), the project's clock-tree check reads 3.319 ns
of insertion delay and 0.537 ns of skew at ss, within both targets.

7.2 Register clock
------------------

The ``reg_clk`` tree is local to the register bridge behind the south gap and
serves a few hundred registers. Its insertion delay is about 1 ns (estimate).
The only paths between the clocks are the bridge's synchronized levels and
its holding registers, which are timed as crossings.

8. Resets
=========

Both resets are synchronized for assertion and release, and no other flop has
an asynchronous reset. The minimum length of either reset pin is 200 ns, which
the table derives. A reset crossing into the other domain takes the two
synchronizer stages of its own domain, then up to one period of sampling and
two stages in the other. The event timing is given in the Chimneyswift-UDCC
interface specification, section 4.2.

=========================================================  ========  =========
Need                                                       Length    Source
=========================================================  ========  =========
pixel reset seen in the register domain (25 + 150 ns)      175 ns    formula
register reset seen in the pixel domain (100 + 37.5 ns)    137.5 ns  formula
pixel synchronizer and the ten ranks, 12 cycles            150 ns    formula
minimum, four ``reg_clk`` periods                          200 ns    formula
=========================================================  ========  =========

Four ``reg_clk`` periods cover the longest need with 25 ns to spare. Both
clocks must run while either reset is asserted.

A pixel reset alone clears the pipeline, the position, the sequencers and the
pixel-domain registers, and keeps the maps and curve knots. While it lasts,
the bridge answers every pixel-domain transfer with an error, and a transfer
that it overtakes is flagged in ``BRIDGE_STATUS``. A register reset alone
clears only the bridge. The pixel stream runs on undisturbed, and a transfer
that it overtakes completes whole on the pixel side or never starts. The full
outcomes are in the Chimneyswift-UDCC interface specification, sections 4.3,
5.3 and 11.

9. Modes, scan and clock gating
===============================

The block has two modes, each with its own constraints.

======  ============================================  ============  =========
Mode    Clocks                                        scan_enable   test_mode
======  ============================================  ============  =========
func    ``pix_clk`` 80 MHz, ``reg_clk`` 20 MHz,       0             0
        asynchronous
shift   both at 20 MHz from one tester source, in     1             1
        phase
======  ============================================  ============  =========

Every register is a mux-D scan flop (sdfxtp). The registers form eight chains
from ``scan_in[i]`` to ``scan_out[i]``, balanced within 1%, and stitched in
placement order on the placed design, ahead of the clock tree. The 14,400
registers of the present RTL give eight chains of 1,800 (run F2). The order
runs up and down vertical stripes 40 um wide, and a buf_4 joins each chain
to its pins. The ``reg_clk`` registers head one chain. Where that chain passes
into the ``pix_clk`` registers, a lockup latch (dlxtn) clocked by ``reg_clk``
holds each bit until the falling edge, which covers the 2 ns by which the
``pix_clk`` tree arrives later. No chain ends on the first stage of a
synchronizer. In test mode every macro chip select is held inactive and the
reset synchronizers are bypassed.

Clock gates are sdlclkp_4 cells behind ``udcc_clock_gate``, with the test
enable on ``scan_enable``, so that every gate is open while shifting. The gates
serve three groups: the twenty SRAM ports, ranks R2 to R9 of the correction
path, and the pending and active curve copies, which load only on a register
write or a commit.

10. Kit update
==============

The ECO runs on the routed, signed-off database, with the frozen RTL and
scripts unchanged. A script builds the next kit revision at build time from
two changes:

- a don't-use list of every drive of mux4, xor3 and xnor3, of dlygate4sd1 and
  dlygate4sd2, and of buf_16 and clkbuf_16
- met1 to met3 capacitance per unit length scaled by 1.10, with resistance
  unchanged, in the flow's layer RC and in the extraction rules

10.1 Replacement
----------------

Banned instances are replaced in place first. A mux4 becomes two mux2i on
its earlier select and a mux2i of the original drive on the later one, so
that the two inversions cancel. An xor3 or xnor3 becomes an xor2 on its two
earlier inputs and a two-input gate of the original drive and function on
the latest. clkbuf_16 and buf_16 become buf_12, and a delay gate a
clkdlybuf4s15 where its shorter delay still meets hold, else a dlygate4sd3.

Remaining violations are then repaired with no more than 8% of the frozen
design's other standard-cell instances changed, with macros, pins and
outline unchanged. The count takes every standard-cell instance of the
frozen netlist (logic, buffers, clock cells and antenna diodes) and leaves
out macros, taps, fill and decap, which join no signal net and which the
fill stage removes and places again. An instance counts as changed when it
is added, removed, resized, moved or reconnected. The replaced banned
instances and the cells split from them are counted apart.

The table below gives the count on the signed-off block R3 (its final
DEF, read by the ECO's own change count and banned-cell check).

=======================================  ============
Figure                                   R3
=======================================  ============
standard-cell instances                  114,791
banned instances                         6,883
of which buf_16                          3,299
of which clkbuf_16                       1,537
of which mux4 (all drives)               1,944
of which xor3 and xnor3                  103
8% of the standard-cell instances        9,183
=======================================  ============

10.2 Margins
------------

The plan held three margins in the frozen design for the ECO. None of the
timing margins was held, as the table shows for R3 (whole sign-off from
commit d507ced and the project's own checks).

=================================  ===========  ==============================
Margin                             Planned      Measured on R3
=================================  ===========  ==============================
setup slack on ``pix_clk`` at ss   0.4 ns       +0.004 ns
clock insertion delay at ss        0.3 ns       0.227 ns (3.273 ns)
clock skew at ss                   none         0.096 ns (0.504 ns)
cell area to 45.5% utilization     53,600 um2   55,060 um2 (44.92%)
=================================  ===========  ==============================

The setup slack is taken by the port paths from ``in_valid`` and
``in_frame_start`` through the active-copy load into the enables of the
degamma clock-gate clones across the band, inside the 4 ns that the pin
budget leaves. On R3, 321 of these enables have less than 0.5 ns. The skew
rests on the useful skew of the routed repair, which delays the registers
behind a late gate up to a ceiling of the earliest sink plus 0.52 ns. The
ECO therefore repairs setup and the pixel tree with the new
RC and bounds the latest and earliest clock pins itself.

10.3 Next revision
------------------

A next revision of the RTL and floorplan would change the following, so
that the port paths leave room for a kit change:

- the active-copy load taken from a registered frame start and valid, so
  that no input port reaches a clock-gate enable in the same cycle
- the output rank placed against the east pins, so that the output nets
  need no long repeated wire (``out_valid`` is driven over about 2.4 mm)
- port buffers and repeaters of at most buf_12, so that a ban of the
  largest drives leaves the port paths as they are

11. Hierarchy
=============

The block is one flat level with no hardened partition. The static drop limit
therefore applies to this level whole, and a check of flat timing across a
hierarchy has nothing to judge.

12. Knot count
==============

The size rule of the plan takes the knot count whose placed design comes
nearest 37,000 cells. The sixteen-band regamma needs ``KNOTS`` - 1 to be a
multiple of 16, so the candidates are 17 and 33. The table gives the
synthesized counts of both.

======================================  ==========  =========================================
Knot count and synthesis                Cells       Source
======================================  ==========  =========================================
33, first synthesis, area script        190,162     flow synthesis of the 19:19 RTL, run S1
33, speed script                        90,972      flow synthesis of the 19:40 RTL, run P1
33, adder and mux4 cells                69,362      flow synthesis of commit 2393e55
17, adder and mux4 cells                59,057      same recipe on commit 927e85d RTL
======================================  ==========  =========================================

Both counts lie far above 37,000, and the rule alone would take 17.
``KNOTS`` = 33 is kept, because at 17 the output misses the accuracy bound of
the interface specification, section 7.6, by a wide margin: the reference
model measures up to 13.2 codes of error at gain 1.5 with 17 knots, against
1.75 codes from code 16 upwards with 33. The 10,000 cells of the difference
are the knot registers and their selects. The placed count is therefore
about twice the planned 37,000 cells. The synthesized netlist stays under
the locked cell setting of 74,000, and the outline follows the measured area
(section 4.1).

13. RTL freeze
==============

The RTL is frozen at commit 2b7d071, whose ranks were shortened after the
placed trial run P3. After freeze, an RTL change needs a reason from a
report, a review or a failing test. The table gives the measured size of
the frozen RTL on the present outline (run H1 of the run record, after the
clock tree and hold repair, and after the repair on the global routes).

==========================================  ==============  ==================
Quantity                                    Value           Source
==========================================  ==============  ==================
synthesized cells                           69,056          Yosys, run G1
registers                                   14,401          scan chains, run H1
placed cells after the tree, taps aside     89,054          DEF, run H1
taps                                        87,541          DEF, run H1
standard cells and taps after the tree      1.315 mm2       check_floorplan.py,
                                                            run H1
core                                        4,347.00 x      formula, A_c =
                                            2,173.28 um     1.385 mm2
utilization after the tree                  44.04%          check_floorplan.py,
                                                            run H1
utilization with the 21,196 antenna         44.71%          check_floorplan.py,
diodes, after the repair on global routes                   run H1
==========================================  ==============  ==================

The frozen outline is the present one, a 2:1 core sized for A_c = 1.385
mm2 at u = 0.448. It was first sized for 1.18 mm2, on which the frozen
design came to 44.95% after the tree (run F2b) and its routed layout to
45.37% (run F3c). The rebuilt pixel tree then added about 47,900 um2 of
gate copies and buffers, and the outline for 1.30 mm2 took it to 44.72%
after the tree (run F4b), but the antenna diodes took G1's routed layout
to 45.69%, over the band. Sized for G1r's cell area, the core holds H1 at
44.04% after the tree and 44.71% with its diodes, which is also the figure
of its routed layout H1r. The core's width is rounded up to at least twice its height (section
4.1).

Five changes followed the freeze, each with its reason. The first two do not
change the logic of the frozen RTL. The last three mend faults that directed
testbench cases show, and they call for a new run from synthesis:

============  ============================================================
Commit        Change and reason
============  ============================================================
d023fa8       Synthesis maps register arrays per word. The sign-off rtl
              check could not pair 356 registers on F2c's netlist.
9159de8       The reset mark that guards the SRAM port assertions grows
              from 2 to 32 bits. It matched a random start in 3 of 16 RTL
              runs from random state, and the assertions fired before
              reset. The mark feeds only the assertions, and synthesis
              gives a netlist identical to F3's.
d55a48d       The gain update waits while a frame start is between R1 and
              R7. It could start in the blanking after the next frame
              start had been taken, run into that frame, access a stress
              port in two consecutive cycles and take that frame's
              settings.
d55a48d       The gain fetch keeps a home copy of tile (0, 0) and loads
              it at every frame start. After a frame that broke rule S1
              or S3 the next frame's first window pairs used a stale tile
              column, and a window at (0, 0) leaves no cycle to read the
              tile between the frame start and its first pair.
d55a48d       The line count has 13 bits and the relative line no longer
              wraps at line 4,095. Window lines from 4,096 on, which
              WINDOW_Y from 3,969 up reaches, were passed uncorrected.
============  ============================================================
