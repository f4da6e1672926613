.. ============================================================================
.. README.rst : record of the udcc implementation runs
.. ============================================================================

=================================
Chimneyswift-UDCC run record
=================================

1. Runs
=======

Each run that decided something is listed below. Timing is at
ss_100C_1v60 with ideal clocks, 5% OCV and 0.375 ns of setup uncertainty,
hold at ff_n40C_1v95. Area is standard cells and taps without the macros.
Timing up to the clock tree uses placement parasitics and ideal clocks
before the tree; at global route, global-route parasitics; at sign-off,
parasitics that the sign-off command extracts. The DRC column gives the
detailed router's own violation count.

=====  =======  ==============  =======  =======  ========  ========  ========  ==================================
Run    RTL      Stage           WNS, ns  TNS, ns  Hold, ns  Overflow  DRC       Area, um2 and cells
=====  =======  ==============  =======  =======  ========  ========  ========  ==================================
S1     19:19    synthesis       --       --       --        --        --        1,085,112 standard cells, 190,162
                                                                                cells
P1     19:40    placement       -1.477   -238.2   +0.138    --        --        1,259,103 with taps, 106,407 cells
                                                                                and 82,320 taps
P2     927e85d  repair          --       --       --        --        --        stopped in repair_design after 40
                                                                                minutes
P3     2393e55  placement       -0.333   -3.94    +0.165    --        --        1,089,794 with taps, 79,770 cells
                                                                                and 77,186 taps
F1a    2393e55  clock tree      -2.161   -1470.9  +0.100    --        --        1,144,417 with taps; global route
                                                                                stopped, not converging
F1c    2393e55  global route    -2.478   -287.2   --        386       --        outline for 1.18 mm2, density
                                                                                0.40; detailed route stopped
F2     2b7d071  global route    -5.305   -677.6   --        43,012    --        R1 strip with the degamma copies
F2b    2b7d071  clock tree      -0.107   -1.799   +0.100    --        --        1,191,178 with taps, 84,888 cells
                                                                                and 81,029 taps
F2b    2b7d071  global route    -1.641   -28.5    --        388       --        1,685 antenna nets
F2b    2b7d071  detailed route  --       --       --        --        68,931    router's count after its second
                                                                                iteration; stopped
F2c    2b7d071  clock tree      -0.224   -6.453   +0.100    --        --        density 0.30; 1,958 hold buffers;
                                                                                45.19% utilization
F2c    2b7d071  global route    -1.067   -84.6    --        491       --        2,095 antenna nets
F2c    2b7d071  detailed route  --       --       --        --        0         router's count; antenna round of
                                                                                7,741 diodes, 414 antenna nets left
F2c    2b7d071  sign-off        -1.779   -90.1    -0.158    --        --        extracted, func mode; shift hold
                                                                                -3.501; no routed repair
syn2   2b7d071  synthesis       --       --       --        --        --        69,056 cells; arrays per word, rtl
                                                                                check passes
CT3    2b7d071  clock tree      -0.157   -1.628   +0.064    --        --        scripted tree on F2c's placement,
                                                                                473 hold buffers
F3     2b7d071  clock tree      -0.105   -1.111   +0.086    --        --        committed flow, new synthesis and
                                                                                tree, 517 hold buffers
F3     2b7d071  global route    -2.473   -83.4    --        551       --        2,108 antenna nets
F3b    2b7d071  global route    --       --       --        551       --        antenna repair on global routes;
                                                                                stopped, NDRs dropped one a round
F3c    2b7d071  detailed route  --       --       --        --        0         12 iterations, 76 min at 10
                                                                                threads; 1,967 antenna nets
F3c    2b7d071  routed repair   -0.431   --       --        --        --        flow's view; reroute stopped with
                                                                                DRT-1010, not used
F3c    2b7d071  sign-off        -3.284   -251.3   -0.518    --        --        extracted, func mode; shift hold
                                                                                -1.031; no routed repair
T6     2b7d071  global route    -2.243   --       +0.040    --        --        rebuilt pixel tree; 355 hold
                                                                                buffers; not routed
F3e    2b7d071  sign-off        -1.316   -22.0    +0.021    --        0         F3c after the routed repair and a
                                                                                full reroute; partial sign-off
=====  =======  ==============  =======  =======  ========  ========  ========  ==================================

2. S1: first synthesis
======================

The first synthesis of the full RTL used ABC's area-recovering script. It
gave 190,162 cells and 1.085 mm2 of standard cells, 2.6 times the locked
cell setting of 74,000. Each full adder of the carry-save trees became about
ten two-input gates::

    udcc_compressor_tree    58 instances   69,659 cells
    udcc_registers           1 instance    31,977 cells   8,615 flops
    total                                 190,162 cells  13,654 flops

The speed script brought the block to 90,972 cells, and in the flow now the
carry-save trees are mapped to the kit's full and half adders and the knot
selects to mux4 cells, which gives 69,533 cells on the RTL of commit 927e85d
(Yosys stat). Loading the pending knot words through clock
gates had removed another 3,988 cells.

3. P1: first placement
======================

The first placed run used the RTL of 19:40 and the speed script. Global
placement was wirelength-driven, because the timing-driven mode rebuffered
about 88,000 pins a pass and had not finished a pass in 40 minutes.
repair_design inserted 7,396 buffers; repair_timing then left::

    wns max -1.477
    tns max -238.194
    worst slack min 0.138

The three path families that missed were all single-cycle paths with too
much logic in one rank::

    -1.477  u_gain_update.launched   -> u_gain_fetch.request        R1, 27 stages, long wire
    -1.472  u_correction.value_r7    -> u_regamma.difference_r8     knot select and subtraction
    -1.392  u_registers.aging_weight -> u_stress.increment          weight multiply and shift

The fix was in the RTL (commit 2393e55): the knot difference moved into the
product rank in degamma and regamma, the tile (0,0) refresh decision was
registered, and the bilinear vertical weights were registered a cycle early.
Unplaced arrivals fell from 12.42 to 9.75 ns (fetch request) and from 8.04 to
4.73 ns (regamma R8). The case analysis on scan_enable also left its
13,600-pin net unbuffered in P1; the flow now leaves the scan pins free
during placement so that they are repaired.

4. P2 and P3: adder cells, and the scan enable net
==================================================

P2 placed the netlist of the new synthesis (full and half adder cells for the
carry-save trees, mux4 cells for the knot selects, 69,533 cells) with the
scan pins free during repair, so that the scan enable net is buffered.
repair_design then printed no progress for over 40 minutes::

    Iteration |   Area    | Resized | Buffers | Nets repaired | Remaining
            0 |     +0.0% |       0 |       0 |             0 |     85695

A copy of the global placement with the scan enable and test mode nets held
untouched ran, in verbose mode, through 59,000 nets in a minute. The
14,182-load scan enable net was the cause. P2 was stopped, and place.tcl now
splits that net's loads into 200 um bins by location, with one buf_8 for
each of the 85 bins, before repair_design, which then took 146 s.

P3 is the run of commit eb79cc5 (flow) on the RTL of commit 2393e55, whose
knot differences moved into the product ranks. The worst paths at
ss_100C_1v60 after repair_timing::

    -0.333  u_input.reset_r1          -> u_map_access.port_enable    reset fanout into the port arbiter
    -0.174  u_gain_update.top         -> u_gain_update.stage_sum     efficiency knot select and add
    -0.149  u_regamma.lower_r8        -> u_regamma.sum_r9            knot difference and product tree

WNS is within the specification's 5% of the period (-0.625 ns). The worst
slack of each group, from a separate OpenSTA session on the placed database
with placement parasitics:

======================================  ==========
Endpoints                               Slack, ns
======================================  ==========
``in_*`` pins to R1                      +0.441
R1 registers of the stream input        +0.715
R2 (degamma knot select)                +4.592
R3 (degamma product)                    +2.414
R5 (bilinear)                           +10.787
R6 (correction product)                 +2.560
R7 (correction resolve)                 +1.654
R8 (regamma knot select)                +1.837
R9 (regamma difference and product)     -0.149
R10 to the ``out_*`` pins                +1.575
gain fetch                              -0.041
stress accumulation                     +2.056
gain update                             -0.174
register file                           +2.327
map access                              -0.333
register port inputs                    +29.128
======================================  ==========

The logic is packed in the middle of the band, as the picture shows, since
global placement is wirelength-driven and R1 and R10 are not yet held
against their pins. The input paths keep only 0.44 ns, so the next placement
step is to hold R1 and R10 near their edges. Hold is judged at ff_n40C_1v95
with ideal clocks only; the clock tree, routing and sign-off timing with
extracted parasitics have not been run.

``signoff run signoff/udcc.toml --early`` on the global placement of P3
passed lock, exceptions, constrained, sdc and the tap rule (SIGNOFF
PARTIAL); it notes that the two SRAM multicycle paths rest on the project's
own assertion, which the RTL makes in every unit that drives a macro port.

5. F1a: scan chains, first clock tree and global routing
========================================================

F1a continued from the placed database of P3 with the new stages. Scan
stitching cut the 14,182 flops into eight chains of 1,772 and 1,773 flops
(the reg_clk flops at the head of chain 0, then one lockup latch), a spread
of 0.06%.

The first clock tree used the tree builder's defaults with insertion delay
on. It put the 337 clock gates on a tree of their own, as macro sinks, and
padded the rest with chains of delay buffers to match the gated branches::

    pix_clk  latency 2.38 min  10.63 max   (before repair, ss_100C_1v60)
    delaybuf_155 ... delaybuf_164          ten clkbuf_8 in series, 2.6 ns

Three causes were found by tracing the latest clock pins. The pin drove the
root buffers over about a millimetre of unbuffered wire (3.1 ns at the first
buffer). Synthesis had kept one gate for each enable, so single gates
clocked up to 672 registers across the band, with a deep tree of their own.
And the tree builder balanced the two trees with delay chains. The fixes
were a trunk (a clkbuf_16 at the pin and one at the root), gates cloned
over clusters of their registers, and one tree per clock with only the clock
nets listed. The trials, each judged after the tree at the slow corner with
placement parasitics:

=====  ==========================================================  ============  ==============
Trial  Change                                                      Latest, ns    Setup skew, ns
=====  ==========================================================  ============  ==============
1      defaults, insertion delay on                                10.63         --
2      gate clusters of 8 within 120 um                            11.11         4.85
3      insertion delay off                                         9.20          3.76
4      gates cloned to 16 registers, trunk                         9.00          3.51
5      4 with clkbuf_16 and no insertion delay                     6.38          2.31
6      5 with only the clock nets listed, clusters of 12           6.05          2.04
7      6 with leaf buffers for 8 free registers, 50 um bins        5.73          1.93
=====  ==========================================================  ============  ==============

F1a itself ran trial 6 through setup and hold repair: WNS -2.161 ns, all of
it on reset paths from ``pix_rst_n`` because the flow then left test mode
free (sign-off times them only in shift mode, now also held off in the
flow), and -1.376 ns on the first register path. Hold repair added 1,946
buffers (0.5% of area). The utilization rose to 46.0%, over the band.

Global routing of F1a did not converge. After 19 of 100 overflow iterations
(about 50 s each) it was stopped. A diagnostic route showed the router
dropping the tree's non-default rules one net at a time, with a full set of
overflow iterations after each. The placement picture shows why there was
overflow at all: wirelength-driven placement at a density of 0.60 packed the
logic into a blob about 1.5 mm wide in the middle of the band. The next run
(F1c) places at a density of 0.40 on a core sized for the measured cell
area, builds the tree of trial 7 with clusters of up to 16 registers in
80 um bins, and leaves the tree's non-default rules off.

6. F1c and F2: spread placement, cloned gates and the routed flow
=================================================================

F1c is the RTL of P3 on the new outline (core 4,238 x 2,119 um, sized for
1.18 mm2 of cells and taps) placed at a density of 0.40. F2 is the RTL of
commit 2b7d071, whose ranks were shortened after P3, on the same flow with
R1 and its copies laid out in a strip along the west edge. Both build the
tree of trial 7 with clusters of up to 16 registers in 80 um bins.

=====  ===========  =======  =======  ========  ===================================
Run    Stage        WNS, ns  TNS, ns  Hold, ns  Note
=====  ===========  =======  =======  ========  ===================================
F1c    placement    -0.344   -23.9    --        44.0% utilization
F1c    clock tree   -0.785   -119.6   +0.100    1,490 hold buffers; worst at the
                                                degamma gates' enables from in_valid
F2     placement    -0.239   -0.826   --        flow timing (scan enable and test
                                                mode free)
F2     clock tree   -0.160   -0.201   +0.100    964 hold buffers, 44.98% utilization
=====  ===========  =======  =======  ========  ===================================

In F1c the gates of the active degamma copies missed their gating check by
up to 0.785 ns: their enable comes from ``in_valid`` through one gate, and
the 45 copies of each gate stood wherever their registers had been placed.
Region fences for R1 made global placement diverge (GPL-0304, GPL-0305), so
F2 lays the 1,739 instances of R1 and its copies out in a strip 150 um wide
before global placement instead.

Global routing of F1c at the first layer adjustments (met1 0.45, met2 0.35,
met3 0.15, met4 0.10) left 14,437 gcells of overflow after two iterations,
mostly in the register file's knot multiplexers. At 0.30, 0.20, 0.10 and
0.05 the overflow fell to 590 after five iterations and 425 after thirty.
Of the last 433 overflowing gcells, 132 had no capacity at all: they lie
astride the top faces of both macro rows, where a few pins can only be
reached through the gcell. The route is therefore taken after thirty
iterations with that overflow left. repair_design on the global routes
printed no progress in 15 minutes on 94,844 nets, so the repair at global
route was dropped, and the routed block is repaired once, with extracted
parasitics, in the ECO stage.

7. F2b: the degamma copies left to the placer
=============================================

In F2 the west strip held the 1,584 active degamma knots as well. Global
routing then overflowed by 43,012, of which 40,262 lay within 250 um of
the west edge: each knot fans out eastwards to the degamma multiplexers and
the read-back. F2b keeps only R1 and the window and enable copies in the
strip (152 instances) and is otherwise F2. F1c was routed globally again
without the repair and antenna rounds at global route.

=====  ===============  =======  =======  ========  ========  ==================================
Run    Stage            WNS, ns  TNS, ns  Hold, ns  Overflow  Note
=====  ===============  =======  =======  ========  ========  ==================================
F1c    global route     -2.478   -287.2   --        386       10 iterations; 1,582 antenna nets
F2     global route     -5.305   -677.6   --        43,012    strip with the degamma copies
F2b    placement        +0.096   0.000    --        --        flow timing (scan enable free)
F2b    clock tree       -0.107   -1.799   +0.100    --        1,746 hold buffers (1.60% of
                                                              cell area); 44.95% utilization
F2b    global route     -1.641   -28.5    --        388       1,685 antenna nets
=====  ===============  =======  =======  ========  ========  ==================================

After the tree, every F2b endpoint under zero is the enable of a cloned
degamma gate, whose load enable comes from ``in_valid`` (worst -0.107 ns).
Slack on global-route parasitics is always lower than on the tree's
placement estimate here, since the long nets take detours round the
remaining hot spots, and the figures after detailed routing and extraction
decide. The remaining overflow lies at the macros' top faces and in the
register file, as in F1c.

Detailed routing of F1c ran at 6 threads beside F2b: after 22 minutes its
first iteration had reached 30% with 23,681 violations. It was stopped so
that F2b could route at 14 threads; F1c is left at global route.

Detailed routing of F2b ran at 14 threads from the global route. Its first
iteration took 17 minutes and ended with 105,062 violations::

    Viol/Layer         li1   mcon   met1    via   met2   via2   met3   via3   met4
    Metal Spacing        0      0  14756      0   4279      0   3897      0    192
    Recheck            143      0   5644      0   3214      0   1833      0    935
    Short                0      8  45738     36  13235     14   9827      9    989

The second iteration brought them to 68,931. At that rate the router needs
well over ten iterations, so the run was stopped before its third. Most of
the violations are met1 shorts where the logic is packed at the placement
density of 0.40, and global routing had been given met1 and met2 with only
0.30 and 0.20 held back. The next run (F2c) places at 0.30 and holds back
0.45 of met1 and 0.30 of met2 again, and is judged on its global route and
the first iterations of detailed routing.

8. F2c: placement at a density of 0.30
======================================

F2c is F2b placed at a density of 0.30, with 0.45 of met1 and 0.30 of met2
held back from global routing (flow of commit e29f750, 14 threads). The
spread placement costs some timing before routing and a little area in
repair and hold buffers, and gives detailed routing far less to clear:

==============================================  ===========  ===========
Figure                                          F2b          F2c
==============================================  ===========  ===========
WNS after the tree, placement parasitics        -0.107 ns    -0.224 ns
hold buffers                                    1,746        1,958
utilization after the tree                      44.95%       45.19%
global route overflow (10 iterations)           388          491
WNS on global-route parasitics                  -1.641 ns    -1.067 ns
routed wire after the first iteration           8.01 m       8.90 m
violations after the first iteration            105,062      70,952
met1 shorts after the first iteration           45,738       23,167
first iteration, elapsed                        17 min       9 min
violations after the second iteration           68,931       30,687
==============================================  ===========  ===========

The first attempt was stopped in its third iteration. Routed again from
its global route, F2c reached the end (section 9). F2c's utilization after
the tree is 0.3 points over the frozen design's estimate in section 13 of
the plan, still inside the band.

9. F2c routed: detailed routing, antennas and the routed repair
================================================================

Detailed routing of F2c ran from its global route at 8 threads (flow of
commit e29f750). The first iterations were as slow as before, and from the
fourth, which reroutes only around the markers, the count fell quickly:

=========  ==========  ========  ==========  ==========  ========
Iteration  Violations  Elapsed   Iteration   Violations  Elapsed
=========  ==========  ========  ==========  ==========  ========
0          70,952      15 min    4           1,217       3.5 min
1          30,687      18 min    5           343         1.5 min
2          28,704      14 min    6           120         1 min
3          5,856       13 min    7 to 12     54 to 0     2 min
=========  ==========  ========  ==========  ==========  ========

The routed wires then broke the antenna rules on 1,996 nets (2,975 pins).
One round of repair_antennas inserted 7,741 diodes, and the following
detailed route began again from 103,185 violations, since legalizing the
diodes moved their neighbours. It reached 0 after 24 iterations and 2 h
10 min, and 414 nets still break an antenna rule. Routing took 3 h 20 min
in all, two thirds of it for the antenna round.

The routed repair stage (eco.tcl) extracted the routed block and read a
worst setup slack of 0.000 ns and a worst hold slack of -0.000 ns, and
repair_timing changed no instance. The timer had not seen the extraction:
OpenRCX's parasitics reach it only through a SPEF that is read back (the
same session's report after extraction alone gave +1.266 ns, against the
sign-off figures below). The stage was stopped in its detailed route,
which would only have repeated the routing, and F2c's final stage (fill,
netlists, SPEF) and the GDS were made from the routed database directly
(folder f2d). The stage now writes and reads back a SPEF per corner, and
repairs slew and capacitance first, but it has not run since. The first
final stage also stopped, at write_spef, which has no -corner option; each
corner now gets its own extraction with the kit's maximum, nominal or
minimum rules.


The sign-off command then ran on the routed block (``signoff run
signoff/udcc.toml -D results=build/f2d --record``, commit 38ccbb9, 10
cores). Its verdicts are listed below, and each failing item is a row of
signoff/pending.

===========  =======  ==============================================================
Check        Verdict  Figure or cause
===========  =======  ==============================================================
bench        pass     16 of 16 items; the runs took 52 s
equiv        pass     final netlist against the synthesized one
gatesim      fail     ``registers`` and ``pixel_reset`` from random starts, on both
                      netlists (bench assumptions about power-up memory)
rtl          fail     319 of 14,413 registers unpaired (F2c's synthesis, section 10)
antenna      fail     414 nets, worst ratio 1585.8 against 400 on met3
routing      pass     0 violations, no opens or shorts
lvs          pass     10 of 10 items
grid, ir     pass     drop 0.03% on VPWR, 0.02% on VGND, fed over every met5 pin
                      shape (estimate: typical SRAM power, ideal supplies)
slack        fail     setup -1.779 ns (256 endpoints, TNS -90.1 ns); hold -0.158 ns
                      (func, ss), -3.501 ns (shift, ss)
electrical   fail     3,982 pins over the 1.5 ns slew limit and 562 over their
                      capacitance at ss
clocks       fail     clock-pin slew 859 ps against 150 ps at tt; port skew 1.010 ns
crossings    pass     8 of 8 items
power        pass     101.8 mW (estimate: zero-delay activity, SRAM power from
                      Liberty and the 5 mW an active SRAM)
drc          pass     the kit's deck in 101 min, SRAM layouts black-boxed, density
                      not checked
===========  =======  ==============================================================

The verdict was SIGNOFF FAIL, with 23 checks passing and gatesim, rtl,
antenna, slack, clocks and electrical failing; the run wrote its figures to
runs/signoff.csv. signoff/pending was written from this run, so the run
itself had no pending list to read.

The project's own checks on the same layout (``make checks`` with
BUILD_DIR=build/f2d) gave an insertion delay of 6.153 ns and a skew of
1.853 ns (both fail), hold buffers of 1.73% of cell area, no unknown
control output after reset in four-state simulation of the synthesized and
final netlists, and a flush through all eight chains of the final netlist.
The floorplan check (``--judge-scan``) found 8 complete chains with a
length spread of 0.00% and 45.41% utilization, after its chain trace was
taught to pass hold delay cells.

The shift-mode hold misses are the reg_clk to pix_clk paths of the bridge:
in shift mode both clocks come from one source, and the pixel tree arrives
5.2 ns after the register tree (6.153 against 0.941 ns). The gate-level
failures also appear in the RTL bench with ``+verilator+rand+reset+2``:
the ``registers`` run expects FETCH_PARITY clear, but the fetch reads gain
words that the run never wrote and that hold random bits, and the
``pixel_reset`` run takes the bench's own initial map value as the old word
of tiles it never wrote.

10. Netlist against RTL: register arrays and merged registers
=============================================================

The sign-off rtl check, run on F2c's post-tree netlist while F2c was
routing, could not pair 356 of its 14,402 registers with the RTL::

    fail registers: 356 of 14402 registers' next states differ from the RTL
    note: 46 registers of the RTL have no partner: ...triple_r8[1],
          u_registers.match_pending[1][12] ... and 41 more

Synthesis had merged the three write ports of the ``match_pending`` array
into one 42-bit word, whose flops were named after its first element
(``match_pending[0][0]`` to ``[41]``), and opt_merge had folded registers
that load the same value from reset on into their twins (the second
regamma triple bit of each lane, the sign bits of ``rise_bound``, the low
column bits of the stream input). Synthesis now maps register arrays to
one register per word right after elaboration (commit d023fa8), and the
merged RTL registers are listed under ``[[retimed]]`` in the sign-off
configuration, so that what they feed rests on the check's random runs.
The netlist of that synthesis (run syn2, 69,056 cells against 69,070)
passes::

    PASS  rtl          7 of 7 items passed, 1066 s
          note: not a full proof: 222 of 44106 compare points rest on
          20000 random cycles

F2c's layout predates the change, so its rtl item stays open until a
layout of the new netlist is signed off.

11. CT3 and F3: the pixel clock tree placed by script
=====================================================

The tree of doc/plan.rst section 7.1.1 was built by script in trials on
F2c's placement (cts.tcl only, 6 threads, about 10 minutes a trial). Trial
figures are placement estimates at ss_100C_1v60 without derates.

=====  ======================================  ==========  ==========  =======  =======  ======
Run    Tree                                    Latest      Skew        WNS, ns  TNS, ns  Hold
                                                                                         buffers
=====  ======================================  ==========  ==========  =======  =======  ======
F2c    tree builder alone                      6.34 ns     --          -0.224   -6.45    1,958
CT1    117 tips, paralleled trunk buffers      3.433 ns    0.596 ns    -0.679   -258.3   2,161
CT2    one buffer a branch, tips to the 90th   3.335 ns    0.625 ns    -0.033   -0.297   507
       percentile
CT3    tips to the latest tip                  3.373 ns    0.570 ns    -0.157   -1.628   473
=====  ======================================  ==========  ==========  =======  =======  ======

Buffers in parallel were dropped after CT1: the timer loads each of them
with the whole net, which showed 1.6 ns of delay on one spine buffer and
led repair astray. With sixteen tips, as planned, the tree builder put
three stages below each tip (about 5.5 ns), so the band is cut into 97
regions instead.

F3 is the committed flow from synthesis on (commit 38ccbb9 with the
synthesis of commit d023fa8 and the tree of commit 6815468), run by make
to global routing at 4 threads. Its figures:

==============================================  ===========  ===========
Figure                                          F2c          F3
==============================================  ===========  ===========
synthesized cells                               69,070       69,056
WNS after placement repair                      -0.078 ns    -0.017 ns
clock gate copies added                         --           2,073
WNS after the tree, placement parasitics        -0.224 ns    -0.105 ns
TNS after the tree                              -6.45 ns     -1.11 ns
hold buffers                                    1,958        517
global route overflow (10 iterations)           491          551
WNS on global-route parasitics                  -1.067 ns    -2.473 ns
antenna nets at global route                    2,095        2,108
==============================================  ===========  ===========

On global-route parasitics most of F3's clock pins arrive between 2.7 and
3.3 ns, but 52 arrive between 3.9 and 4.2 ns (latest 4.189 ns, earliest
2.635 ns, without derates). The worst clock slew is 1.275 ns, at the input
of the tree builder's root under tip 23: a tip buffer stands at its branch
point and drives a long wire to that root, and the wire is longer on
global routes than on the placement estimate. The worst data path (-2.473
ns) runs through a nand3_1 that drives 0.164 pF at a slew of 3.77 ns,
a net that routing lengthened and that no stage repaired, since repair
runs only at placement and in the routed ECO. The ECO stage now repairs
slew and capacitance before timing (commit dda266e). F3 was not routed in
detail: with 551 gcells of overflow and setup 2.5 ns short it is not ready,
and the machine was taken by F2c's sign-off.

12. F3 routed: routed repair, shift-mode crossing and the bench at power-up
===========================================================================

F3c is F3's global route (section 11, flow of commit 6dadf31) routed in
detail at 10 threads with the flow of commit a6bab0f. Its antenna
rounds were set to none (``ANTENNA_ROUNDS=0``) for this run, because a
round after routing took 2 h 10 min on F2c, which would have left no time
for the sign-off run. The antennas are therefore open on F3c.

Antenna repair on the global routes was tried first (run F3b, at 4
threads). It found 3,192 violations and inserted 1,387 jumpers and 9,447
diodes, but the incremental route that follows could not clear the
overflow that the first route keeps: it dropped the double-width rule
from the trunk, then from one branch after another, a full round of
overflow iterations each. It was stopped after 15 minutes, and the repair
stays after detailed routing until global routing ends without overflow.

The routed repair stage was first tried on F2c's routed database (run
ecot, one thread, stopped before its reroute). With the SPEF of each
corner read back it found 1,248 slew and 104 capacitance violations;
repair_design resized 1,138 cells and added 62 buffers, setup repair then
took WNS from -1.056 to -0.378 ns (its worst endpoint the GATE pin of a
cloned degamma clock gate), and hold repair added 20 buffers for 21
endpoints. The trial also showed that the stage logged its slacks in
seconds (``-0.000 ns``), which is how F2c's log read; they are now
converted.

F3c's detailed route reached 0 violations after 12 iterations in 76 min
(72,406 after the first), with 1,967 nets over an antenna rule. Its routed
repair, with the SPEF of each corner read back, read a worst setup slack
of -3.278 ns and hold of -0.502 ns with scan enable free, and 3,876 slew
and 601 capacitance misses. repair_design resized 1,183 cells and added 76
buffers, setup repair took WNS from -0.963 to -0.431 ns (the worst
endpoints are the scan-enable pins of cloned clock gates, which sign-off's
modes hold constant), and hold repair added 33 buffers. The reroute of
the nets on changed cells then stopped with DRT-1010 (non-orthogonal
wire) on 195 nets, and again when every net whose pins changed or moved
(3,960) was routed again. The repair therefore did not reach F3c's final
stage: its final database was made from the routed one directly, as for
F2c, and the stage now routes every signal net again from the updated
global routes (run F3e).

13. T1 to T6: the pixel tree judged on global routes
====================================================

F3's tree met its targets on placement parasitics but not on global
routes, where its branch nets carried about 2 mm of wire and up to 21 tip
buffers (0.67 pF on branch 122) and a clkbuf_8 tip buffer drove 0.8 mm
into the south gap (0.48 pF, slew 1.273 ns). The trials rebuilt the tree
above the gates on F3's placement, each run through cts.tcl and a global
route without antenna repair, at 4 threads. Figures are estimates at
ss_100C_1v60 without derates: placement parasitics, then global-route
parasitics. The clock-pin slew at tt was read with the tt Liberty on the
global routes' RC, which does not change with corner.

=====  ==========================================  ===============  ===============  =========  =======  =======
Run    Tree                                        Placement,       Global route,    tt clock   Hold     WNS at
                                                   latest / skew    latest / skew    pin slew   buffers  global
                                                                                                         route, ns
=====  ==========================================  ===============  ===============  =========  =======  =======
F3     8 branches from the centre, tips at their   3.392 / 0.689    4.146 / 1.547    0.218      517      -2.091
       branch points
T1     spines and quarter points, lighter gate     3.561 / 0.532    3.708 / 0.786    0.126      383      -1.644
       and leaf groups
T2     four spines, tips at group points           3.493 / 0.669    3.615 / 0.872    0.126      397      -3.529
T4     leaf buffers in regions of their own,       3.523 / 0.486    3.714 / 0.746    0.127      388      -1.918
       double width on the top nets only
T6     T4 with SRAM port tips on the quarter       3.554 / 0.519    3.589 / 0.658    0.128      355      -2.243
       nets and feed buffers
=====  ==========================================  ===============  ===============  =========  =======  =======

T3 (region buffers in place of the tree builder) was stopped at global
route, where the router dropped the double-width rule from group nets one
at a time, a round of overflow iterations each; from T4 on the rule is
kept on the trunk, spine and quarter nets only. T5 (port feeds every
600 um) balanced to 3.978 ns with derates and was stopped. On T6's latest
path the stages take 0.085 (pin), 0.43 (trunk), 0.46 (spine), 0.58
(quarter), 0.67 (group), 0.52 (tip, clkbuf_8), 0.40 (region) and 0.36 ns
(leaf). The global-route estimate uses single-width RC on the double-width
nets, which makes it about 10 to 20 ps pessimistic on nets of a millimetre
or less. T6 adds 1,369 gate copies (3,779 sdlclkp_4) and about 740 clock
buffers over F3, about 47,900 um2. Its worst data paths on global routes
(-2.243 ns) are mux4 chains of the gain update behind long nets, not the
tree. T6 has not been routed.

14. F3c sign-off
================

The sign-off command ran on F3c's final layout (``signoff run
signoff/udcc.toml -D results=build/f3c --record``, commit e5b7183, 10
cores), with a pending list that still gave F2c's rows less those of
gatesim and rtl. Its verdicts are listed below.

===========  =======  ==============================================================
Check        Verdict  Figure or cause
===========  =======  ==============================================================
bench        pass     16 of 16 items; the runs took 44 s
gatesim      pass     24 of 24 items, both netlists from random starts
rtl          pass     7 of 7 items; 220 of 44,106 compare points rest on random
                      cycles
equiv        pass     final netlist against the synthesized one
antenna      open     1,967 nets (no antenna round)
routing      pass     6 of 6 items
lvs          pass     10 of 10 items
slack        open     setup -3.284 ns (666 endpoints); hold -0.518 ns (func, ss),
                      -1.031 ns (shift, ss, pix_rst_n into its synchronizer)
electrical   fail     3,876 pins over the 1.5 ns slew limit and 601 over their
                      capacitance at ss; 12 pins over the slew limit at ff, which
                      had no row
clocks       fail     clock-pin slew 205.95 ps against 150 ps at tt (2,084 pins);
                      port skew passes, so its two rows failed as stale
crossings    pass     8 of 8 items
drc          fail     one npc.2 spacing at (3122.86, 665.14) um, where a mirrored
                      and2_0 abuts an a311oi_1; SRAM layouts black-boxed, density
                      not checked
===========  =======  ==============================================================

The verdict was SIGNOFF FAIL, with 24 checks passing, drc, clocks and
electrical failing, and antenna and slack open. Power was 107.9 mW and
the IR drop 0.03% on VPWR and 0.02% on VGND (estimates). The run took
5,335 s and wrote its figures to runs/signoff.csv. signoff/pending was
then rewritten from it, with one row for each failing item.

The project's own checks on the same layout (``make checks`` and
``check_floorplan.py --judge-scan`` with BUILD_DIR=build/f3c) gave an
insertion delay of 4.336 ns and a skew of 1.619 ns (both fail), hold
buffers of 0.46% of cell area, no unknown control output after reset on
the synthesized and final netlists, a flush through all eight chains, and
45.37% utilization with 8 complete chains of equal length.

Against F2c, the routed tree's skew fell from 1.853 to 1.619 ns and port
skew now passes, but the insertion delay is 4.336 ns. Its latest sinks
are the map access port data registers, where the worst hold misses end,
and its earliest the register file's degamma holding registers. Setup is worse than F2c's
(-3.284 against -1.779 ns), since F3's placement left longer nets on
small drivers (an efficiency pending register drives 342 fF against a
limit of 102.5 fF) and no repair reached the final stage.

15. F3e: the routed repair with a full reroute
==============================================

F3e ran the routed repair of commit a1ef0da on F3c's routed database at
10 threads, without an antenna round. The repair made the same 1,315
changes as on F3c. The incremental global route then took the changed
nets, every signal wire was destroyed, and detailed routing of all 89,316
nets reached 0 violations after 17 iterations (73,782 after the first) in
68 min. The final stage and the GDS followed. The sign-off command ran
only its parasitics, slack, electrical, clocks and antenna checks on it
(``signoff run signoff/udcc.toml -D results=build/f3e --only
parasitics,slack,electrical,clocks,antenna``, not recorded), against
F3c's pending list. It ended SIGNOFF FAIL (slack failing on three stale
rows; antenna, clocks and electrical open) in 3,008 s.

=====================================  ==================  ==================
Figure                                 F3c                 F3e
=====================================  ==================  ==================
setup, func, ss                        -3.284 ns, 666      -1.316 ns, 80
                                       endpoints           endpoints, 22.0 ns
                                                           in all
hold, func, ss / tt / ff               -0.518 / -0.354 /   met at every corner
                                       -0.244 ns
hold, shift, ss                        -1.031 ns, 21       -0.995 ns, 1
                                       endpoints           endpoint (pix_rst_n)
pins over the slew limit, ss           3,876               124
pins over their capacitance, ss        601                 36
antenna nets                           1,967               1,975
insertion delay and skew (own check)   4.336 / 1.619 ns    4.324 / 1.604 ns
clock-pin slew at tt                   205.95 ps, 2,084    205.44 ps, 2,137
                                       pins over           pins over
port skew                              passes              passes
=====================================  ==================  ==================

The worst setup path of F3e runs from the correction rank's linear value
into the regamma product rank of lane 1. The remaining slew misses start
at one net (worst 4.896 ns at its loads), and the capacitance misses at
buffers that repair added (wire13579, 269 fF against 81.5 fF), which
a second repair round on extracted parasitics would reach. F3e's pending
rows were not rewritten, so its three functional hold rows fail as stale
in that partial run.

16. F4: the committed flow from synthesis with the rebuilt tree
===============================================================

F4 is the first run of the committed flow from synthesis with the rebuilt
pixel tree (section 13), made by ``make`` in build/udcc at 12 threads
(commits 180bfdc and d6063a1). Against F3 it changes the following:

- The core is sized for 1.30 mm2 of cells and taps, for the tree's gate
  copies and the antenna diodes, which gives a die of 4,323.1 x 2,173.3 um.
- The flow repairs hold from pix_rst_n and reg_rst_n, which the shift mode
  times as tester inputs and the functional SDC leaves without hold. F3c
  missed it by 1.031 ns.
- and2_0 gets the one-site padding that conb_1 has (npc.2, below).
- Antenna diodes go in at the routed repair, on the routed wires and ahead
  of its full reroute, so that no separate antenna reroute follows
  detailed routing. The repair keeps a 50% ratio margin there.
- The routed repair sizes the nets that it made once more, on placement
  estimates. Those nets had no extracted parasitics, which left F3e's
  buffer wire13579 driving 269 fF.
- At global route only the trunk keeps the double-width rule.

The changed routed repair was first run on F3c's routed database at 3
threads and stopped before its reroute (trial ecoant). Its view read
hold at -0.913 ns where F3c's repair had read -0.502 ns, since the hold
from pix_rst_n now counts. Antenna repair found 4,356 pin violations at
the 50% margin (1,967 nets over the rule itself) and inserted 16,320
diodes, about 40,800 um2. repair_design then sized 1,183 cells and added
102 buffers, setup repair took the flow's view to -0.429 ns, hold repair
added 35 buffers and ended at +0.025 ns, and the second repair_design on
placement estimates added 2 buffers on 9 nets and left one slew miss. A
first version of that second pass, on global-route estimates, stopped
with RSZ-0074 on a net whose global route reached only one of its two
pins.

The npc.2 marker of F3c is a notch. Abutting cells' nitride poly cut
shapes merge, and the kit's deck checks the merged polygon for spacing. The
and2_0's cut steps up from the standard band 0.16 um inside its left edge,
and the a311oi_1's band ends 5 nm higher than the and2_0's at the shared
edge, so the merged shape holds a 0.16 um notch against the 0.27 um rule.
All 219 masters of the netlist were reduced to 27 classes of edge profile,
and every class pair was run through the kit's deck (12,555 placements in
all). Only and2_0's left edge (against 12 masters) and either edge of
conb_1 (against 4) make the notch, and one site of padding clears all
of them.

The first global route was stopped after 30 minutes. The router dropped
the double-width rule from a quarter net and then from two spine nets,
each after a full round of ten overflow iterations (about 8 minutes), as
F3b's incremental route had done. The rule was then taken off the spine
and quarter nets before routing. The second global route ended after one
round:

=====================================  ===============  ===============
Figure                                 T6 (F3 place)    F4
=====================================  ===============  ===============
global placement bins                  512 x 256        256 x 256
global placement HPWL                  --               6.996 m
routing demand                         1,282,918        1,468,593
total wire length                      11.15 m          12.63 m
overflow                               515              7,302
WNS, TNS on global routes              -2.243, -114.2   -2.577, -143.9
antenna nets on global routes          --               2,349
=====================================  ===============  ===============

Nearly nine tenths of the overflow (6,382 of 7,211 in the congestion
report) lies in a column from x = 1,750 to 2,250 um, which holds the
western part of the red stress macros, both rows, and the band between
them. Most of it is horizontal, on met1 and met3.

The global placement chose 256 x 256 bins (16.8 x 8.4 um) on F4's core,
where it had chosen 512 x 256 (8.3 um square) on F3's. The core widths
differ in the last site: F3's core is 4,237.98 x 2,118.88 um (2.0001 times
as wide as tall) and F4's 4,302.84 x 2,151.52 um (1.9999), because the
floorplan rounded twice the height to the nearest site. Global placement
alone, run again at 3 threads on the same netlist, gave:

=====================================  ==========  ===========  ============
Core                                   bins        HPWL         Note
=====================================  ==========  ===========  ============
F3's, 4,237.98 x 2,118.88 um           512 x 256   6.382 m
F4's, 4,302.84 x 2,151.52 um           256 x 256   6.996 m      run F4
F4's, width rounded up to 4,303.30 um  512 x 256   6.389 m
F4's, ``-bin_grid_count 512``          512 x 512   --           diverged
=====================================  ==========  ===========  ============

The floorplan now rounds the width up (commit 0f8e56d). F4's detailed
route was left running beside the corrected run: it had 103,129
violations after its first pass, 14,735 after the third optimization
iteration and 753 after the eleventh, at 7 to 9 minutes an iteration on about three threads' worth of work
in the congested column, so it was not taken on to the routed repair.
