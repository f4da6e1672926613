.. ============================================================================
.. design_review.rst : review findings on the UDCC plan and their cover
.. ============================================================================

=====================================
Chimneyswift-UDCC design review
=====================================

1. Review
=========

The block plan was reviewed before design work, from the block
implementation specification and the plan alone. Concrete cases were worked
through the plan, and only faults shown by a failing case were kept. The
plan was then fixed, and the revised plan was reviewed again by reading, with
nothing run. Each fault below keeps
its failing case, its severity, the fix now in the plan or in the interface
specification, and the test or run that covers it.

"Plan" refers to the Chimneyswift-UDCC block implementation plan and
"interface specification" to the Chimneyswift-UDCC interface specification.
Runs named in literal type are runs of the top-level testbench, and the model
test is the reference model's own test.

2. First review
===============

The first review worked through ordinary operation, limits and mode changes,
and the budgets. Its findings are listed below.

====  ========  ========================================  ============================================  ==================================
Id    Severity  Failing case                              Fix, or reason for none                       Covered by
====  ========  ========================================  ============================================  ==================================
R1    high      At KNOTS = 17, with every tile at gain    The output is the input code plus R(y) -      The ``unit_gain`` run over all
                1.0 and offset 0, a window pixel of code  R(x), where R(x) is a regamma of the          1,024 codes in the window, output
                63 leaves as 46 while the pixels around   uncorrected value, so unit gain returns       equal to input. The ``correction``
                the window stay 63. An octave-band        every code exactly (interface specification,  run against the model at other
                regamma does not invert the piecewise-    section 7.5).                                 gains. The model test of the error
                linear degamma, so the window shows as a                                                bound.
                rectangle in dark content.
R2    medium    The gain fetch read its macros in half a  Every macro port clock is gated so that the   RTL assertions, judged in every
                cycle, timed from the 2 kB macro's        read data holds, and every read is taken at   testbench run, that no port is
                typical 25 C view (0.38 to 0.53 ns). The  the second edge after the access (plan,       accessed in two consecutive
                only hot view of the family gives 5.9 to  section 6.2). Reads of a port are at least    cycles. The ``window_origin`` run
                7.8 ns, more than the 4.7 ns left after   two cycles apart, and the first tile column   with window lines at the four-
                the falling edge.                         of a window line is fetched ahead of the      cycle minimum of stream rule S2.
                                                          line.                                         Sign-off timing of the routed
                                                                                                        run F3c, which misses setup
                                                                                                        elsewhere (-3.284 ns); SRAM
                                                                                                        paths rest on the typical view.
R3    medium    A COMMIT just before a frame start let    Each active copy loads as the frame's first   The ``commit`` run. New curves,
                the frame's first pair take the old       pair enters the rank that reads it. The       window and enable are committed
                window and degamma at R1 but the new      window, enable and degamma copies load at     between frames, and the first pair
                regamma at R7, so one pair mixed two      R1, and the regamma and stress copies at R7   is checked against the model with
                configurations.                           (interface specification, section 9).         the window at (0, 0).
R4    medium    A tile line adds up to 4 x 65,535 x 255   The weighted sum is shifted right by          The ``stress`` run at the
                to its stress per color. Full white then  ACCUMULATE_SHIFT with rounding. The           documented settings and at
                saturates the 32-bit stress in 16 stress  interface specification, section 10.2, gives  saturation. The model test of the
                frames, and weight 1 in about 68 minutes  settings that last 30,000 hours.              accumulation.
                at one stress frame a second.
R5    high      A pixel reset after the pixel side wrote  Such a transfer is answered with reg_error =  The ``pixel_reset`` runs with a
                a map word, but before the register side  1, the write is done or not, TRANSFER_CUT is  pixel reset in each cycle of a
                saw the acknowledge, either reported a    set, and after reset the responder waits for  write and of a read transfer, and
                write without effect for a word that had  the request level to fall (interface          a first transfer after the reset
                changed and survives, or left the bridge  specification, section 5.3).                  that completes normally.
                waiting. The exposure follows every
                write for about 150 ns.
R6    medium    An asynchronous reset asserted 50 ps      Both resets are synchronized for assertion    The ``pixel_reset`` runs with a
                before a macro clock edge changed csb0,   and release, and no other flop has an         pixel reset at each phase of the
                addr0 or din0 inside the 0.103 ns setup   asynchronous reset, so a write completes or   stress read-modify-write, every
                window. The stress word, which has no     is cancelled whole.                           stress word old or new. The sign-
                parity, was torn silently and for good.                                                 off crossing check, which passes
                                                                                                        on the final netlist of F3c.
R7    medium    The host wrote curve set A and COMMIT,    COMMIT_PENDING shows the commit, and writes   The ``commit`` run. Writes inside
                then started set B. The frame start came  to pending registers are refused with         the pending interval are refused,
                after 20 words of B, so the frame ran on  reg_error until it has loaded (interface      and the committed frame matches
                a mix of A and B, and the host could not  specification, section 9).                    set A.
                see that a commit was pending.
R8    medium    After a pixel reset the first valid       The edges at which pairs are dropped and      The ``pixel_reset`` and
                pairs, with in_frame_start among them,    taken are specified, and pairs pass through   ``frame_start`` runs with a frame
                fell inside the synchronizer delay and    uncorrected until the first accepted frame    start in the first cycle after
                were dropped. The position then had no    start (interface specification, sections 3.2  release and in the first accepted
                origin and the first frame's window was   and 4.2).                                     cycle.
                misplaced.
R9    medium    At the slow corner the far sinks lie      Stage-by-stage budget in the plan, section    scripts/check_clock_tree.tcl on
                about 3.8 mm of route from the south      7.1, with a met4 trunk at double width and    the routed F3c: 4.336 ns and
                pin. Repeated wire and fixed stages       0.3 ns held for the ECO. The estimate gives   1.619 ns, not met. The rebuilt
                reach about 3.5 ns, and replacing         3.25 ns frozen and 3.30 ns after the ECO,     tree: 3.589 ns and 0.658 ns on
                clkbuf_16 in the ECO could add up to 0.9  since buf_12 is as fast as clkbuf_16 at       global routes (T6), not met.
                ns more.                                  these loads. The margin is 0.25 ns, so the
                                                          tree is measured on the first placed run.
R10   medium    Rank depth at ss left no room. The        The subtraction sits one rank ahead of each   Placed timing per rank at
                regamma product rank, with a 13-bit       multiply, products stay in carry-save form,   ss_100C_1v60 in the flow run on
                difference, a 7-row adder tree and a      bilinear weighting takes two shift-add        the trial netlist
                20-bit final adder, had no slack before   steps, and multiplies are Booth radix-4 or    (runs/README.rst), then sign-off
                wire. A 16 x 14 full-adder multiply took  compressor trees (plan, section 2).           timing with 0.4 ns of setup slack
                about 12.7 ns, and bilinear weighting in                                                at freeze.
                one rank about 12.4 ns with 1 mm between
                the corner registers.
R11   medium    The size rule selects KNOTS = 33, not     Clocking, outline and ECO are planned at      Cell count of the first synthesis,
                the planned 17. The block then has about  KNOTS = 33, with a utilization band of 44.5%  recorded in the plan, section 12.
                13,000 registers instead of 9,000 and     to 45.5% and the frozen design near 44.8%     The floorplan check in make
                about 0.6 mm2 of cells, and the ECO must  (plan, sections 4.1, 10 and 12).              signoff on the final layouts of
                replace about 3,400 mux4 cells, which                                                   the block and of the ECO (H1k:
                grow by 13,000 to 38,000 um2 inside a                                                   44.79%). In CI, the same check on
                fixed outline.                                                                          the global placement holds the
                                                                                                        outline and the utilization
                                                                                                        setting, and prints utilization as
                                                                                                        not judged, since repair buffers
                                                                                                        come later.
====  ========  ========================================  ============================================  ==================================

The first review also checked the following and found no fault: the latency
of ten ranks, the throughput of two pixels a cycle, the bilinear weights and
their clamping at the window edges, the stress read-modify-write on two
ports, the update time within blanking, the 200 ns reset, the macro rows
within the outline, the south pin pitch, the pin-to-register budgets, the
static drop, the share of hold buffers and the test mode.

3. Second review
================

The second review read the revised plan. Its cases are listed below.

====  ========  ========================================  ============================================  ==================================
Id    Severity  Failing case                              Fix, or reason for none                       Covered by
====  ========  ========================================  ============================================  ==================================
C1    high      Only the gain fetch had the long read.    Every macro port clock is gated and every     The port assertion in every
                Stress reads on port 1, update reads and  read is taken at the second edge after the    testbench run. The ``registers``
                register reads on port 0 still had half   access. No port is accessed in two            run with map reads during stress
                a cycle after the falling edge, less      consecutive cycles, and a register read       frames and updates. The ``stress``
                than the derated hot view's 6.5 to 8.6    waits for two free port 0 cycles (interface   run. Sign-off timing on every
                ns.                                       specification, section 8.4).                  macro read path.
C2    medium    The eight-band regamma is too coarse at   The regamma has sixteen octave bands down to  The model test of the bound at the
                dark codes. At KNOTS = 33, gamma 2.2 and  [0, 2), with one segment in each dark band    three gains (2 codes from code 16
                gain 1.2, code 48 gave 56 where 52 is     and up to four in the bright ones. The        upwards, 5 below). The
                exact, and codes 54 to 58 all gave 63.    output stays within 2 codes from code 16      ``gain_accuracy`` run.
                                                          upwards, and 5 below, at uniform gains of
                                                          0.8, 1.2 and 1.5 (interface specification,
                                                          sections 7.4 and 7.6).
C3    medium    A COMMIT executed while the frame's       The commit is sampled at R1 with the frame's  The ``commit`` run: a commit
                first pair was between R1 and R7 loaded   first pair and carried with it to R7, where   between frames, then frame starts
                the new regamma at R7 for a frame that    the second group loads. A later commit waits  moved one cycle at a time against
                had taken the old degamma at R1.          for the next frame (interface specification,  a commit at a fixed register edge
                                                          section 9).                                   until two neighbouring offsets
                                                                                                        differ. Each frame must come out
                                                                                                        wholly old or wholly new, and
                                                                                                        STATUS must agree.
C4    high      A 64-bit gain word written as two 32-bit  The low half is staged. The high-half write   The ``registers`` run with low and
                transfers could be read half old and      stores the whole word in both macros in one   high writes, a refused high half,
                half new, and the parity written with     cycle with parity made by the block, or is    read-back of both halves of one
                one half no longer covered the word.      refused and leaves the word unchanged         word, and a parity error planted
                                                          (interface specification, section 8.2).       with RAW_PARITY.
====  ========  ========================================  ============================================  ==================================

4. Review of the signed-off block
=================================

The signed-off block H1k and the flow that made it were reviewed by reading
the flow, the sign-off configuration and the run record. Each finding below
names the run or check that measures it. "Rebuild" is the block that make
builds from a clean checkout (run R1 of the run record).

====  ========  ========================================  ============================================  ==================================
Id    Severity  Failing case                              Fix, or reason for none                       Covered by
====  ========  ========================================  ============================================  ==================================
F1    high      Sign-off holds the SRAM address and       The mending stage puts a buf_4 beside every   make check-sram-slew on the final
                mask pins to the SDC's 1.5 ns, since the  group of address and mask pins of one net     layout at every corner, which
                view's own 0.04 ns is met by no cell.     at one macro whose slew passes 0.45 ns at     fails above 0.5 ns. H1k fails it:
                H1k reaches 1.316 ns at ss on             ss. The check reads all 220 pins at each      1.316, 0.927 and 0.635 ns at ss,
                u_stress_blue_odd's addr1[3], while the   corner. The reason under                      tt and ff, with 122, 51 and 13
                view holds its other inputs to 0.5 ns.    [[timing.macro_pin]] says what the pins are   pins over. Trial T1 and the
                A flat setup table does not make a slow   held to and by what.                          rebuild give the after figures.
                ramp at a decoder input safe.
F2    medium    The plan claimed 0.4 ns of setup slack,   Plan, section 10, rewritten with the          The ECO's change count and cost
                0.3 ns of insertion delay and 53,600 um2  measured margins and the instance count       measurement on the rebuild.
                for the ECO, and took the 8% of 37,000    that the ECO's count takes (113,339 on H1k,
                cells. H1k holds +0.047 ns, 0.130 ns and  8% being 9,067).
                7 ps of skew.
F3    medium    Skew at ss is 0.593 ns against 0.6 ns.    None in the frozen flow, whose setup slack    The own clock check on the
                The useful-skew step of the routed        rests on that step. The ECO's clock repair    rebuild and on the ECO.
                repair delays the registers behind a      bounds the latest and earliest clock pins
                late gate with no bound on how late they  itself.
                come, so the limit is met by 7 ps and
                not by construction.
F4    low       Stage 6_3_eco and make eco were a repair  Renamed 6_3_route_repair, make                make's stage list, the Makefile
                round of the routed block, while the      route-repair, route_repair.tcl and            and the run record.
                specification uses ECO for the kit        route_extract.tcl (commit 073e063).
                update.
F5    low       The stages wrote into reports/ without    Each stage makes its log and report folders   Trial T1 ran make on a folder
                making it, so make on a seeded folder     and has the run-time kit views made first.    seeded with one database only.
                stopped (runs H1m, H1n).
F6    low       A write to gain tile (0, 0) just before   No RTL change. A write that meets a read of   The frame_start run: writes at
                a frame start re-reads the tile in the    the same word waits one cycle, so no write    offsets around the frame start,
                cycle after it, and a read-back that      shares its cycle with a read of the tile and  the edge between the two outcomes
                meets a window pair is dropped. Two       the later of two writes decides. Register     found by bisection and asserted,
                writes two cycles apart before the frame  writes are over 80 cycles apart. The          and a write after a whole frame.
                start could leave the frame on the first  interface specification, sections 10.5 and    Seen to fail with the expected
                word.                                     11, gives the outcome of a write at each      outcome flipped.
                                                          edge before the frame start and the host
                                                          rule (reg_ack sampled before the frame
                                                          start).
F7    medium    The worst port path runs from in_valid    No change to the frozen RTL or floorplan.     scripts/port_paths.tcl on H1k and
                through a buf_16 and four buffer levels   The plan, section 10.3, says what a next      on the rebuild lists every port
                to about seventy degamma gate enables,    revision would change.                        whose driver or repeater is
                and out_valid's buf_16 drives about 2.4                                                 banned, with its slack.
                mm. The kit update bans buf_16 and slows
                met1 to met3.
====  ========  ========================================  ============================================  ==================================
