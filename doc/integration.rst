.. ============================================================================
.. integration.rst : integration datasheet of the UDCC block
.. ============================================================================

==============================================
Chimneyswift-UDCC integration datasheet
==============================================

1. Design
=========

The under-display camera color compensator (UDCC) sits between the demura
stage and the source-line formatter of the display driver. It takes two
10-bit RGB pixels per ``pix_clk`` cycle at 80 MHz without stalls and returns
each pair ten cycles later. Pixels inside a 128 x 128 window over the camera
are corrected in linear light by a gain and offset per 4 x 4-pixel tile, and
all other pixels pass through bit for bit at the same latency. The block is
one flat level, ``udcc``, in sky130hd. The die is 4,367.24 x 2,195.04 um and
the core 4,347.00 x 2,173.28 um. The block contains ten
sky130_sram_2kbyte_1rw1r_32x512_8 macros of 683.1 x 416.54 um in two rows of
five, unrotated along the south core edge and mirrored about x along the
north one. The gain map takes the two west columns and the stress map the
three east columns, and the pipeline runs from west to east in the band
between the rows. Signals are routed on met1 to met4, and met5 carries only
the power grid.

Ports, registers and their behaviour are defined in the Chimneyswift-UDCC
interface specification, and the implementation in the Chimneyswift-UDCC
block implementation plan (the plan below). A limit called the
specification's is one of the block implementation specification, Targets.
Measured figures such as slack, insertion delay, power and IR drop change
from run to run and are not repeated here. They are given in the README,
section Targets and measured results.

1.1 Hand-off views
------------------

``make handoff`` writes the views of the frozen block and then those of the
kit-update ECO (section 10), each set in a separate folder. The views of
the frozen block go to ``build/udcc/handoff`` (target ``handoff-views``) and
those of the ECO to ``build/udcc_eco/handoff`` (target ``eco-handoff``). Each
target first builds its design to GDS if needed. Both folders hold the files
below, under the same names, with CORNER one of ss_100C_1v60, tt_025C_1v80
and ff_n40C_1v95.

====================  ===============  ==================================================
File                  View             How it is made
====================  ===============  ==================================================
udcc.gds              layout           the final DEF streamed by KLayout, with the
                                       standard-cell layouts of the kit and the SRAM
                                       layout merged in
udcc.lef              abstract         ``write_abstract_lef -bloat_occupied_layers`` on
                                       the final database, then the signal pins put in
                                       the team's order by scripts/order_pins.py
udcc.v                netlist          ``write_verilog`` of the final database, without
                                       supply connections, the ports put in the team's
                                       order by the same script
udcc_CORNER.lib       timing model     ``write_timing_model`` (library udcc_CORNER,
                                       cell udcc) in one OpenROAD session per corner,
                                       on the parasitics of that corner and the
                                       functional constraints
udcc_CORNER.spef      parasitics       extraction of the final layout with the maximum,
                                       nominal and minimum rules at ss, tt and ff
udcc_func.sdc,        constraints      the SDC of each mode read on the final database
udcc_shift.sdc                         with the slow-corner parasitics and written out
                                       again with all values resolved
====================  ===============  ==================================================

Each timing model is written in a separate session, because with several
corners loaded a model takes the slow-corner delays at the fast corner too.
The parasitics are read before the constraints, whose port budgets count
from the mean clock arrival on the extracted wires. The model is written
without the input driving cell of the constraints, which would otherwise be
counted into each arc and hide that much hold margin at the chip level. The
chip times the drivers at the inputs itself. The timing models cover the
functional mode only.

In the written SDC the mean-arrival reference of the port budgets (section 5)
becomes a named register clock pin (``-reference_pin``), so that the file
reads without the procedures of the sign-off command. It applies where the
block is timed from its netlist and parasitics.

The GDS contains the SRAM layouts. Sign-off runs the DRC deck of the kit on
the block with the SRAM layouts black-boxed and without the density rules.
The DRC of the chip must cover both.

For the ECO, the same recipe runs on a staging folder,
``build/udcc_eco/handoff_stage``, that names the final database, GDS,
parasitics and kit views of the ECO in place of the frozen ones, and the
result is copied to ``build/udcc_eco/handoff``. The ECO parasitics, and with
them its timing models and resolved constraints, come from the extraction
rules of the next kit revision. ``eco-handoff`` stops if the final database
of the frozen block is missing from ``build/udcc``.

2. Pin order and sides
======================

The block has 33 ports with 232 signal pins, and two supply pins (``VPWR``,
``VGND``). The team's pin order is the port order of the RTL top level,
listed in the interface specification, section 2. The abstract and the
netlist both follow it. In the abstract, bus bits follow in declared order,
most significant bit first, and the supply pins come after the signal pins.
The table gives the pins by edge.

=====  =====  ====  ===========  ==========================================================
Edge   Layer  Pins  Order        Ports
=====  =====  ====  ===========  ==========================================================
west   met3   63    south to     ``in_valid``, ``in_line_start``, ``in_frame_start``,
                    north        ``in_red0[9:0]``, ``in_green0[9:0]``, ``in_blue0[9:0]``,
                                 ``in_red1[9:0]``, ``in_green1[9:0]``, ``in_blue1[9:0]``
east   met3   63    south to     ``out_valid``, ``out_line_start``, ``out_frame_start``,
                    north        ``out_red0[9:0]`` to ``out_blue1[9:0]`` in the order of
                                 the inputs
south  met2   106   west to      ``pix_clk``, ``pix_rst_n``, ``reg_clk``, ``reg_rst_n``,
                    east         ``reg_req``, ``reg_write``, ``reg_address[15:0]``,
                                 ``reg_write_data[31:0]``, ``reg_ack``,
                                 ``reg_read_data[31:0]``, ``reg_error``, ``scan_enable``,
                                 ``test_mode``, ``scan_in[7:0]``, ``scan_out[7:0]``
north  none   0
=====  =====  ====  ===========  ==========================================================

The west and east pins are spread evenly over the central band, between
lines 10 um inside the inner faces of the two macro rows, at a pitch of
about 19.6 um. No macro stands between the two pixel edges. The south pins
are spread evenly across the south gap, the 200.1 um opening of the south
row between the second gain column and the first stress column, at a pitch
of about 1.9 um. ``pix_clk`` is therefore the westmost pin of the gap, and
the register bridge sits behind the gap. Each pin is a shape 1.0 um long
at the die edge (0.30 um wide on met3, 0.28 um on met2), centred on a
routing track. The abstract gives the exact pin positions.

The input rank R1, with the settings that load with it, is placed in a strip
150 um wide along the west edge before global placement. The output rank is
not held against the east edge, and the outputs reach their pins over long
repeated wires (section 5).

3. Supplies and power grid
==========================

The block has one supply pair, ``VPWR`` and ``VGND``. The SRAM supplies
``vccd1`` and ``vssd1`` and the standard-cell wells are joined to them inside
the block. The standard cells are timed at 1.60 V (ss_100C_1v60), 1.80 V
(tt_025C_1v80) and 1.95 V (ff_n40C_1v95), and the SRAM view exists at 1.8 V
only (section 8).

The grid has three layers, each carrying ``VPWR`` and ``VGND`` alternately.
The table gives the values that the flow builds and that the layout and the
abstract carry.

======  ==========  =======  =============  =============================================
Layer   Direction   Width    Pitch per net  Role
======  ==========  =======  =============  =============================================
met1    horizontal  0.48 um  5.44 um        rails along the 2.72 um cell rows
met4    vertical    1.6 um   27.14 um       stripes, cut at the macros
met5    horizontal  1.6 um   27.2 um        straps, which are the supply pins
======  ==========  =======  =============  =============================================

The rails join the stripes, and the stripes the straps, through via stacks.
The straps also cross each macro and join its met4 supply ring through
via4. ``VPWR`` and ``VGND`` straps alternate at 13.6 um, and each one runs
the full core width, from 10.12 um inside the west die edge to 10.12 um
inside the east one.

The chip grid joins the block on these met5 straps and nowhere else. The
abstract obstructs all layers from li1 to met5 over the whole block,
including the margin between the strap ends and the die edge, and the chip
must route no signal or strap across the block. The plan, section 5.2,
names two ways for the chip to join the straps: along their length, or at
their west and east ends only, which is the weaker. The static drop
analysis of the block assumes the first (section 9). Where the chip feeds
the straps only at their ends, the drop along each strap adds to the figure
of the block.

4. Clocks
=========

The block has two clocks, with their ports in the south gap. They are
asynchronous to each other in the functional mode. In the scan shift mode
both run at 20 MHz from one tester source, in phase. The table gives the
clocks as the constraints define them.

=========  =====  =============  ===========  ===========  ===================================
Clock      Mode   Period         Setup        Hold         Sinks
                                 uncertainty  uncertainty
=========  =====  =============  ===========  ===========  ===================================
pix_clk    func   12.5 ns        0.375 ns     0.050 ns     pixel pipeline, registers, curves
                  (80.0 MHz)     (3%)                      and all ten SRAMs
reg_clk    func   50.0 ns        1.5 ns       0.050 ns     register bridge only
                  (20 MHz)
both       shift  50.0 ns        1.5 ns       0.050 ns     all scan flops
                  (20 MHz)
=========  =====  =============  ===========  ===========  ===================================

In the functional mode the only paths between the clocks are the
synchronized request and acknowledge levels of the bridge and the held
fields that they qualify. The constraints bound each direction to 12.5 ns
without a hold check.

4.1 Clock trees
---------------

The ``pix_clk`` tree is placed by script. A trunk runs from the pin to the
middle of the band, where one spine buffer for each of four columns of the
band drives the wire to that column. Group and tip buffers then feed the
clock gates and leaf buffers in front of the registers, five cells from the
pin to a register. The trunk and the spines are routed at double width and
spacing, and clock nets use met3 and met4. The ``reg_clk`` tree is local to
the bridge behind the south gap.

The specification's limits for the ``pix_clk`` tree, in the functional mode
at the slow corner, are an insertion delay of at most 3.5 ns and a skew
within 0.6 ns. Insertion delay is the arrival at each register and macro
clock pin less the arrival at the ``pix_clk`` port, and skew is the spread of
those arrivals. ``make check-clock-tree`` measures both on the final layout.
Sign-off also holds the slew at the register clock pins to 150 ps at the
typical corner.

4.2 What the chip must provide
------------------------------

At the clock ports the chip must:

- drive ``pix_clk`` and ``reg_clk`` with an edge no slower than that of a
  sky130_fd_sc_hd__buf_2, the driving cell that the constraints assume at
  each input
- balance its ``pix_clk`` tree against the mean clock arrival at the
  registers of the block, because the port budgets of section 5 count from
  there. The edge must reach the ``pix_clk`` port earlier than the demura and
  formatter registers by the mean insertion delay of the block. The timing
  models are written with the tree propagated from the clock ports, and their
  arcs include it.
- keep both clocks running during and after either reset (interface
  specification, section 4.1)
- in the shift mode, drive both ports from one source with matched delay,
  because the shift constraints take the two edges at the ports to be in
  phase

``reg_clk`` needs no phase or frequency relation to ``pix_clk`` in the
functional mode. Neither clock is timed above the frequency in the table.

4.3 Scan shift mode
-------------------

In the shift mode ``scan_enable`` and ``test_mode`` are 1. All registers then
shift, all clock gates are open, the SRAM chip selects are held inactive so
that shifting never writes a map, and the reset synchronizers are bypassed
(interface specification, section 12). The eight chains run from
``scan_in[i]`` to ``scan_out[i]`` with 1,800 scan flops each. Chain 0 starts
with the ``reg_clk`` registers and passes into the ``pix_clk`` registers
through a lockup latch clocked by ``reg_clk`` (plan, section 9). In the
functional mode both pins must be held at 0. The order of ``scan_enable``,
``test_mode`` and the reset pins that leaves test mode with the maps unchanged
is given in the interface specification, section 12.

5. Port budgets
===============

A port budget is the part of its clock period that lies outside the block.
Each budget counts from the mean arrival of its clock at the registers of
the block, so the insertion delay does not reduce it (section 4.2).
Sign-off checks that the registers on port paths are clocked within 3% of
the period or 500 ps of that mean. The table gives the budgets of the
functional mode, which are the specification's.

=====================================  =======  ========  =========  ========================
Ports                                  Clock    Max (ns)  Min (ns)   Budget
=====================================  =======  ========  =========  ========================
``in_*`` (input delay)                 pix_clk  8.1       0.0        65% of the period
``out_*`` (output delay)               pix_clk  8.1       0.0        65%
``reg_req``, ``reg_write``,            reg_clk  20.0      0.0        40%
``reg_address``, ``reg_write_data``
(input delay)
``reg_ack``, ``reg_read_data``,        reg_clk  20.0      0.0        40%
``reg_error`` (output delay)
``scan_in``, ``scan_enable``,          pix_clk  5.0       0.0        40%
``test_mode`` (input delay)
``scan_out`` (output delay)            pix_clk  5.0       0.0        40%
``pix_rst_n`` (input delay)            pix_clk  5.0       0.0        40%, and at most 12.5 ns
                                                                     to its synchronizer
``reg_rst_n`` (input delay)            reg_clk  20.0      0.0        40%, and at most 50 ns
                                                                     to its synchronizer
=====================================  =======  ========  =========  ========================

In the shift mode each port takes 40% of the 50 ns period, 20.0 ns maximum
and 0.0 ns minimum. The pixel ports, the scan and test pins and
``pix_rst_n`` are timed against ``pix_clk``, and the register port and
``reg_rst_n`` against ``reg_clk``.

The reset pins are asynchronous. The constraints bound each one, from the
pin to the first stage of its synchronizer, to one period of its clock, and
check no hold on it.

All inputs are timed as driven by a sky130_fd_sc_hd__buf_2 and all outputs
into 20 fF, in both modes. The chip driver at an input must be at least
as strong, and the load at an output no larger, or the chip must time the
difference. The constraints limit slew to 1.5 ns on all nets of the
block. With minimum delays of 0 ns, hold is timed as if an input changes no
earlier than the mean clock arrival and the receiver of an output needs no
hold time after it.

For a pixel pin the block keeps 4.4 ns of the period, from which the setup
uncertainty and variation are taken (plan, section 6.1). Two groups of port
paths are longer than the rest. ``in_valid`` and ``in_frame_start`` reach,
besides R1, the enables of the degamma clock gates through the load enable
of the active copies that load with R1. The outputs are driven from R10
over repeated wires, ``out_valid`` over about 2.4 mm (plan, sections 10.2
and 10.3). Measured port slack and port skew are in the table of the
README.

6. Reset sequence
=================

The block has one reset for each clock domain, ``pix_rst_n`` and
``reg_rst_n``, both active low. Each pin passes a two-flop synchronizer on
its own clock, and no other flop has an asynchronous reset, so a pin may be
asserted and released at any time relative to its clock. The chip must hold
each pin low for at least 200 ns. The table gives the edges, counted on the
clock of the reset (interface specification, section 4.2).

=============================================  ========
Event                                          Edge
=============================================  ========
pin first sampled low                          e
logic takes its reset state                    e + 2
pin first sampled high                         r
last edge at which the logic is held in reset  r + 1
first edge of normal operation                 r + 2
=============================================  ========

In the pixel domain, pairs sampled at edges e + 2 to r + 1 are ignored, and
the pair sampled at r + 2 is the first one taken. ``out_valid``,
``out_line_start`` and ``out_frame_start`` are 0 from edge e + 2 until that
pair leaves the pipeline at edge r + 11.

Each reset alone has the effect below (interface specification, sections 4.3
and 5.3).

========  ============================================  ==========================================
Reset     Clears                                        While it is asserted
========  ============================================  ==========================================
pixel     pipeline, position, commit-pending bit,       ``in_valid`` is ignored and the output
          control and status registers, stress and      markers are 0. Pixel-domain register
          update sequencers, map access                 transfers are answered with ``reg_error``.
register  the bridge and its status register            ``reg_ack`` stays 0 and no request is
                                                        taken. The pixel stream runs on.
========  ============================================  ==========================================

No reset clears the SRAM contents or the curve knots. They hold no defined
value after power-up, and the host loads them through the register port.
After a pixel reset, correction stays disabled until a COMMIT carries
``CONTROL`` = 1, and pairs pass through uncorrected until the first frame
start is taken. A host must hold ``reg_req`` low while ``reg_rst_n`` is low,
because a request still high when the reset ends is taken as a new
transfer. The interface specification gives the outcome of each reset alone
and of both together in each cycle of a transfer (sections 5.3 and 11). The
two resets therefore need no fixed order. With ``test_mode`` = 1 each pin
resets its domain directly.

7. Register port
================

The register port is a request and acknowledge interface on ``reg_clk``
with a 16-bit word address and 32-bit data. The host raises ``reg_req``
with ``reg_write``, ``reg_address`` and, for a write, ``reg_write_data``, and
holds them until it samples ``reg_ack`` = 1. ``reg_ack`` is 1 for one
``reg_clk`` cycle, and ``reg_read_data`` and ``reg_error`` are valid in that
cycle. Transfers other than those to ``ID`` and ``BRIDGE_STATUS`` cross to
``pix_clk`` by a four-phase handshake. Their latency is given in section 5.1
of the interface specification. A refused transfer is answered with ``reg_error`` = 1. The
address map has the regions below.

=======  ==========================================================
Address  Region
=======  ==========================================================
0x0000   identification, bridge status, control, window and stress
         settings, COMMIT, status
0x0100   degamma knots
0x0200   regamma knots
0x0300   efficiency knots
0x0400   indirect map access (``MAP_SELECT``, ``MAP_TILE``,
         ``MAP_DATA``)
=======  ==========================================================

Settings and knots are written to pending copies and take effect at the
first frame start after COMMIT, so that each frame runs on one
configuration. The transfer, its error cases and the register table are
given in the interface specification, sections 5 and 6, the map access in
section 8.2 and the commit in section 9.

8. SRAM views
=============

The sky130_sram_2kbyte_1rw1r_32x512_8 macro has one Liberty view, at the
typical corner (1.8 V, 25 C). The flow reads a copy of it without its pin
slew limit of 0.04 ns, and a copy of the macro LEF that gives each input a
gate area for antenna repair. The same typical view stands in at the slow
and fast corners.

Three kinds of figure therefore rest on that view: setup and hold of the
paths into and out of the ten macros at all corners, the power of the
macros, and with it the static IR drop. These figures are estimates.

The constraints derate the macro by 10%, early and late, twice the 5% of
the rest of the block. Each macro port is clocked only in cycles that
access it, and no port is accessed in two consecutive cycles, so its read
data holds until the second rising edge after the access. The paths from
the macro clock pins are therefore timed as two-cycle paths for setup, with
hold at the edge before the capture edge. The testbench asserts the access
rule in each run. The plan, section 6.2, estimates the read budget from the
hot view of a smaller macro of the same family (sram_1rw1r_32_256_8 at
100 C and 1.8 V). That view gives a read of 5.9 to 7.8 ns, or 6.5 to 8.6 ns
with the derate, against about 16.6 ns left for the read. The typical view
of the 2 kB macro gives 0.38 to 0.53 ns.

The view limits the address and mask pins to 0.04 ns of slew, which no
cell of the library meets on a placed net. Sign-off holds them to the slew
limit of the constraints (section 5), and ``make check-sram-slew`` fails any
of them above 0.5 ns, the limit of the view for its other inputs, at any
corner.

9. Static IR drop
=================

The specification's limit is a static drop of 3% of the supply on each
rail, 54 mV at 1.8 V. Sign-off computes the drop under the assumptions
below.

==============  ===============================================================
Item            Assumption
==============  ===============================================================
corner          typical, tt_025C_1v80 (1.8 V, 25 C)
activity        the sustained workload run of the testbench on the final
                netlist in the functional mode, with ``pix_clk`` at its
                12.5 ns period, zero-delay and so without glitches, clock
                gating counted
parasitics      extracted from the final layout
SRAM power      the typical view plus 5 mW for each of the ten macros, as if
                all of them were active
supply entry    each net held at its supply over all its met5 pin shapes
resistance      that of the kit, for wires and vias
==============  ===============================================================

The figure therefore covers only the drop from the met5 straps to the
cells. The drop in the chip grid up to the straps adds to it, and the chip
must share its drop limit between its grid and the block. Sign-off does
not analyse straps fed at their ends alone (section 3). The plan, section
5.2, estimates that case by hand. Because the
block is one flat level, the limit applies to it whole (plan, section 11).
Measured power and drop are in the table of the README.

10. Kit-update ECO
==================

The next kit revision bans some cells for yield and raises the wire
capacitance of met1 to met3. The block takes it by an ECO on the frozen,
routed database, with the frozen RTL and scripts unchanged (plan, section
10). The table gives the banned cells and their replacements, which are
made in place.

=================================  ==================================================
Banned cells                       Replacement
=================================  ==================================================
mux4_1, mux4_2, mux4_4             two mux2i_1 on the earlier select and a mux2i of
                                   the original drive on the later one, so that the
                                   two inversions cancel
xor3_1, xor3_2, xor3_4,            an xor2_1 on the two earlier inputs, then an xor2
xnor3_1, xnor3_2, xnor3_4          or xnor2 of the original drive on the latest one
dlygate4sd1_1, dlygate4sd2_1       clkdlybuf4s15_1, or dlygate4sd3_1 where that
                                   misses hold
buf_16, clkbuf_16                  buf_12
=================================  ==================================================

``make eco-kit`` runs scripts/kit_update.py, which finds the 13 cells by
pattern in the Liberty of the three corners and writes the don't-use list
under ``build/udcc_eco/kit``. The same script raises met1, met2 and met3
capacitance per unit length by 10%, with resistance unchanged. It scales the
layer RC of the flow, and the coupling and fringe capacitance of the met1 to
met3 tables in the extraction rules of all three corners, and leaves the
other layers and all resistances as they are. The ECO is extracted,
repaired, signed off and handed off with these rules.

The ECO extracts the frozen layout with the new rules, replaces the banned
instances and legalizes the changed cells with all others fixed. It then
repairs slew, capacitance, the clock tree, setup and hold on the new
parasitics and routes the changes (``make eco-swap``, ``eco-repair``,
``eco-mend``, ``eco-final``, ``eco-gds``). Macros, pins, pin order and
outline stay as frozen, which the ECO sign-off and the change count check.
The limits are those of the frozen block. For the chip, the ECO therefore
changes the netlist, layout, parasitics and timing models, and keeps the
outline, pins and pin order of the abstract.

Apart from the replacement of banned instances, the specification allows
at most 8% of the standard-cell instances of the frozen design to change.
``make check-eco-changes`` counts them against the frozen layout by these
rules:

- The base is the set of standard-cell instances of the frozen layout:
  logic, buffers, clock cells and antenna diodes. Taps, fill and decap are
  left out, because they join no signal net and the fill stage removes and
  places them again. Macros are judged apart and must not move.
- An instance counts as changed when it is added, removed, resized, moved
  or reconnected (a pin on another net).
- The banned instances and the cells split from them are counted apart and
  do not count toward the 8%.
- The check fails when the share is over 8%, a macro has moved or a banned
  instance is left.

The plan, section 10.1, gives the base count of the signed-off block.
``make check-banned`` lists any banned instance left in the final layout.

11. Open items
==============

The README, section Status, gives the current status. At this writing it
lists these items as open:

- The kit-update ECO has not run on the signed-off block R3. Its scripts
  were tried on earlier layouts, and it has had no final stage, sign-off or
  hand-off views.
- The timing margins are thin: setup at the slow corner, hold at the fast
  corner, and ``pix_clk`` skew against its limit (section 4.1).
