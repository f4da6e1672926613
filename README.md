# Chimneyswift-UDCC

Chimneyswift-UDCC is the under-display camera color compensator of an OLED display driver IC. It sits between the demura stage and the source-line formatter and carries two 10-bit RGB pixels per 80 MHz `pix_clk` cycle, without stalls, at a fixed latency of ten cycles. Pixels inside a 128 x 128 window over the camera are corrected in linear light by per-tile gains and offsets that age with the panel; every other pixel passes through bit for bit. The block is one flat sky130hd level, `udcc`, with ten sky130_sram_2kbyte_1rw1r_32x512_8 macros.

![routed layout](runs/udcc_routed.png)

The picture is the routed block of run R3 (runs/README.rst, section 31), drawn by scripts/layout_picture.py as `make picture-routed` draws it: met3 in grey and met4 in brown over the ten macros, gain macros in the two west columns and stress macros in the three east columns, with the logic in the central band. The logic reaches about 3.4 mm east of the core's west edge; the band's eastern 0.9 mm holds little more than grid straps.

## Targets and measured results

The targets are those of the block implementation specification, Targets. RTL freeze is declared at commit 2b7d071 (doc/plan.rst, section 13, which lists the changes since). The block is signed off on run R3, the mended RTL of commit d55a48d built by `make gds` from a clean checkout at commit 59085bc (runs/README.rst, sections 31 and 32). `signoff run signoff/udcc.toml -D results=build/r3 --record -j 12`, run from commit d507ced with signoff/pending empty, read SIGNOFF PASS in 5,863 s, with all 29 checks that apply passing in both modes (func, shift) at the three corners with extracted parasitics (runs/signoff_r3_pass.txt). Unless a row says otherwise, its figures come from that run, and the project's own checks named in a row ran on R3's final folder. Paths through the SRAMs are timed on their typical-only Liberty view, so those figures, power and IR drop are estimates. H1k, the layout signed off before the RTL mends of commit d55a48d, and R2, the first rebuild of the mended RTL, which failed its sign-off, stay in the run record (sections 27, 29 and 30).

| Target | Specification | Measured | Run |
|---|---|---|---|
| Pixel clock | 80.0 MHz at ss_100C_1v60, 5% OCV, 3% setup uncertainty | WNS +0.004 ns at ss with extracted parasitics (met; estimate, SRAM paths on typical views): in_valid into the enable of degamma clock gate clone u_cell_clone_92 of knot group 2; +1.886 ns at tt, +2.624 ns at ff; shift mode +5.786 ns at ss | R3, sign-off |
| Hold | 50 ps uncertainty, slow and fast corner | met in both modes at every corner, worst +0.049 ns at ff | R3, sign-off |
| Clock insertion delay and skew | at most 3.5 ns, within 0.6 ns | 3.273 ns and 0.504 ns at ss on the routed layout (met); 1.213 ns and 0.186 ns at ff | R3, `make check-clock-tree` |
| Clock-pin slew | at most 150 ps at tt | 125.3 ps over the 14,498 register clock pins | R3, sign-off |
| Port skew | registers on port paths within 3% of the period or 500 ps of the mean | 0.164 ns at ss on pix_clk in func mode, 0.204 ns in shift mode; passes at every corner in both modes | R3, sign-off |
| Throughput | 160 Mpixel/s sustained | 160 Mpixel/s | bench `workload`, sign-off |
| Pixel latency | fixed, at most 10 cycles | 10 cycles in all 12 runs | same |
| Hold buffers | under 8% of cell area | 0.26% (341 dlygate4sd3_1) | R3, `make check-hold-buffers` |
| Modes, scan, clock gating | func and shift; 8 chains; clock gates | 8 chains complete, length spread 0.06%; one lockup latch; flush pattern and complement through all 8 on the final netlist (3,634 shift cycles) | R3, `check_floorplan.py --judge-scan`, `make scan-flush` |
| Utilization and outline | 45% on a 2:1 rectangle | 44.92% (met), core 4,347.00 x 2,173.28 um (aspect 2.0002) | R3, `check_floorplan.py --judge-scan` |
| Routing and layout | met1 to met4 for signals, met5 for straps; DRC and LVS clean | routing (0 of 98,389 nets open, no net above met4), LVS (896,506 instances, 101,315 nets, 234 ports compared) and the kit's DRC deck (236 rules, SRAM layouts black-boxed, density not checked) pass; no net breaks an antenna rule; placement passes (taps within 13.8 um) | R3, sign-off |
| Electrical | slew and capacitance limits | no pin over a limit at any corner; worst slew at ss 0.442 ns (u_gain_bank1_low's addr1[5]) against the SDC's 1.5 ns | R3, sign-off |
| SRAM address and mask pin slew | 0.5 ns, the macro view's limit for its other inputs | 0.442, 0.284 and 0.207 ns at ss, tt and ff, none of the 220 pins over | R3, `make check-sram-slew` |
| Static IR drop | within 3% per rail, 5 mW per active SRAM | 0.026% on VPWR and 0.025% on VGND at 131.5 mW, fed over every met5 pin shape (estimate: zero-delay activity, typical SRAM power, ideal supplies at the pins) | R3, sign-off |
| Size | about 37,000 placed cells | 69,480 synthesized cells; 64,120 cells with buffers and ties aside in the sign-off count; 114,791 standard cells placed besides taps, fill and decap (24,332 antenna diodes among them), and 87,541 taps | R3, sign-off and its DEF |
| Four-state reset | no control output unknown after reset | 0 unknown on the synthesized and the final netlist | R3, `make reset-xsim`, `reset-xsim-final` |
| Testbench | all runs pass, coverage 90% | 12 of 12 on the RTL and on both netlists from random starts (gatesim 24 of 24); lines 99.18%, branches 98.79%; mutants 28 of 30 and 19 of 20 | R3, sign-off |

## Status

Closed:
- Three RTL faults, mended at commit d55a48d, each with bench cases (commit fb1e088) that fail on the RTL before it and pass on it, and with the twelve runs passing (signoff `--only bench`, 16 of 16 items). The gain update waits while a frame start is between R1 and R7 (before, the `stress` run's new sweep fired the stress port assertion in the map access). The gain fetch keeps a home copy of tile (0, 0) and loads it at every frame start (before, the `window_origin` run's frame after one with 7-pair lines took a stale tile in line 4, pairs 4 to 6). The line count has 13 bits (before, the `stress` run found line 4096 passed uncorrected with the window at y = 4095). Bench, coverage and mutants pass on the mended RTL with the new bench (`signoff run --only bench,coverage,mutants`; survivors 2, 28 and 100 as before). Their layout, R3, is signed off (Targets).
- CI holds its own global placement to the floorplan targets (commit f6418c3): `make test` runs check_floorplan.py on CI's global placement and on 17 faulty copies of it, each of which must fail with its expected line. CI does not hold three targets, because global placement cannot show them: utilization (its band is for the repaired placement), the scan chains (stitched in the clock-tree stage) and signal wires on met5 (no signal wires before routing). `make signoff` judges all three on the final layout.
- The interface specification's gaps (commit 8033613): rule S5 (2,048 pairs a line, 8,192 lines a frame), register latency bounds, the update start against a frame start, the home copy of tile (0, 0), and the other items of that commit.
- The interface specification (doc/interface.rst), the implementation plan (doc/plan.rst) and the review table (doc/design_review.rst).
- The bit-accurate reference model, its 44 tests and the five generated cases.
- The RTL at `KNOTS` = 33, frozen at commit 2b7d071, and a testbench written from the specification. The testbench reads back map words that it never wrote, so that every run passes from random power-up state on the RTL and at gate level. `signoff run signoff/udcc.toml --only lock,design,bench,coverage,mutants` passes, and CI runs it.
- Sign-off of the routed block: R3, the rebuild of the mended RTL by `make gds` from a clean checkout at commit 59085bc, finished and streamed with the SRAM layouts merged, ran through `signoff run signoff/udcc.toml --record` whole in both modes at all three corners with signoff/pending empty and reads SIGNOFF PASS (29 checks pass; frozen, rebuilt, levels, faults and record do not apply; runs/README.rst, section 32). The project's own checks pass on R3's final folder: clock insertion delay and skew; SRAM address and mask pin slew; hold-buffer share; four-state reset on both netlists; scan flush through all 8 chains; floorplan, pins, layers and chain balance (section 31). H1k, the layout of the RTL before commit d55a48d, had read SIGNOFF PASS in the same way (runs/signoff_h1k_full.txt).
- The flow as make stages from synthesis to GDS and hand-off views. G1 was built by `make` from synthesis to detailed routing on a fresh folder; H1, on the present core and clock tree, by the stage scripts from the floorplan on, and H1k by the stage scripts of `make route-repair`, `mend`, `antenna-fix`, `mend-again`, `final` and `gds` in a folder of its own. R2 and R3 were each built by one `make gds` from a clean checkout.
- Global routing without overflow: 0 on H1's first route, with the spine nets at double width (run K9, section 24).
- Stage 6_7_last (`make last-mend`, runs/README.rst, section 30): on R2 it moved the synchronizer's first stage off the lockup latch, after which sign-off's crossings check passes, and put diodes beside the last antenna pin, after which its antenna check passes. On R3 it made the same swap, and the two closing rounds after it found nothing to mend.
- The routed repair in four stages (runs/README.rst, sections 25 to 27): the first round (`make route-repair`: diodes, repair of slew, capacitance and setup with the SDC read after the extracted parasitics, useful skew on the late clock gates, hold repair, one antenna round); the second round (`make mend`: extraction, mending of the pins that the first round's new nets break, antenna buffers and rounds); the diode fix (`make antenna-fix`: diodes beside the last pins that break an antenna rule); the third round (`make mend-again`: the mending again on the diode fix's wires).
- Bounds on the useful skew (commits a8267f8 and 59085bc, runs/README.rst, section 31): the routed repair's skew step keeps each gate's registers under the earliest pix_clk sink plus 0.52 ns (the specification's 0.6 ns less 0.08 ns), each mending round takes useful-skew buffers off gates whose registers pass the earliest sink plus 0.57 ns, and two closing rounds (`make close`, `close-again`) extract and mend after the last mends. On R3 the skew step put 36 buffers on 36 gates and refused two, and the sinks spanned 0.504 ns at ss to GDS (R2: 0.621 ns).
- The hand-off views of R3 by the recipe of `make handoff-views`, run in R3's own checkout at commit 59085bc at 4 threads in 10 minutes: a timing model at each corner in a session of its own, the SDC of both modes with values resolved, the LEF abstract (232 pins in the team's order), the netlist (33 ports in order), GDS and SPEF per corner. The recipe's commands ran by hand there, outside make, because make's content stamps name the build folder. H1k's views were written the same way before.
- The kit update by script at build time (`make eco-kit`, scripts/kit_update.py): the don't-use list found by pattern in the kit's Liberty (13 cells), the flow's layer RC and the three corners' extraction rules with met1 to met3 capacitance raised by 10%. `make eco-kit-test` shows a met2 wire at 1.1000 times its capacitance and a met4 wire at 1.0000 in every corner, and stops on rules that lack a layer; CI runs it.
- Own checks added: SRAM address and mask pin slew at every corner (`make check-sram-slew`, part of `make checks`), banned instances (`make check-banned`), the ECO's change count against the frozen layout (`make check-eco-changes`, scripts/eco_changes.py) and the port buffers with their slack (scripts/port_paths.tcl). Each fails on its bad input in tests/cases/.
- Writes to gain tile (0, 0) around a frame start: the interface specification, sections 10.5 and 11, gives the outcome and the host rule, and the `frame_start` run asserts it (doc/design_review.rst, F6).
- Leaving test mode with the maps unchanged (commit d507ced): the interface specification, section 12, gives the order of `scan_enable`, `test_mode` and the reset pins, and the integration notes, section 4.3, refer to it.
- The cost of the kit update on H1k before any edit (runs/README.rst, section 28): setup -0.344 ns at ss on 68 endpoints, clock-pin slew 152.81 ps at tt, pix_clk skew 0.621 ns at ss, 6,675 banned instances of 113,339 standard cells.
- Mutants: of the three that survive, 2 and 28 were shown equivalent by reasoning backed by exhaustive or model checks in a side run, and 100 by reasoning (the address it loads is the one already held in the cycle it is used).

Open:
- R2, the first layout of the mended RTL, was not signed off, and its folder was lost with the machine (runs/README.rst, sections 29 and 30). Its sign-off failed on 0.048 ns of setup at ss and on slew and capacitance on the one net that the last mends rerouted, and its pix_clk skew was 0.621 ns at ss. R3 replaces it.
- Stages after the clock tree do not repeat exactly: R3's global route read -1.235 ns where R2's read -1.035 ns on the same inputs and thread count (runs/README.rst, section 31), so a rebuild by `make` gives a different routed layout from R3's, which has to be signed off again.
- The scan stitching (scan_chains.tcl) keeps a synchronizer's first stage off a chain's end but not off the place before the lockup latch; the last-mend stage swaps it on the routed block (R2: u_reg_bridge.u_acknowledge_sync.stage1_reg with u_reg_bridge.reg_read_data[2]_reg). The stitching itself is unchanged, since a change there would rebuild the block from the clock tree.
- At gate level the stress run takes about 1,200 s on the final netlist (gatesim on R2's mending-stage database), so gatesim on a whole sign-off takes about 35 minutes at 12 jobs.
- The twelve bench runs took 75 s together in R3's sign-off (signoff's own note, with CI running beside it), against the 40 s aim; before the cases of commit fb1e088 they took 44 s. The stress run alone is about 746,000 cycles, of which the 4,223-line frame is 271,000; getting under 40 s would mean reading back a sample of the map words, fewer sweep points or shorter frames after a broken one.
- The floorplan check does not read the placer's soft keep-outs in the DEF's BLOCKAGES section, and does not check at global placement that every register is a scan flop.
- R1, the rebuild of the RTL before d55a48d, reached GDS earlier; its sign-off was stopped before it finished and was not recorded, and its folder and logs were lost when the machine was replaced (runs/README.rst, section 29).
- The kit-update ECO (mk/eco.mk, flow/udcc/eco_*.tcl, signoff/udcc_eco.toml) has not run on R3. Its scripts were tried on H1k (trials E1 to E7, runs/README.rst, sections 28 and 29) and on R1's replacement, where the first repair round left setup misses on the regamma rank; it has had no final stage, sign-off or hand-off views. R3's final DEF, its base, holds 114,791 standard-cell instances (8%: 9,183) and 6,883 banned instances: 3,299 buf_16, 1,537 clkbuf_16, 1,944 mux4 and 103 xor3 and xnor3 (`make check-banned` and scripts/eco_changes.py on R3's DEF). Its scripts stay as they are in the tree, outside CI except for the kit-update test and the change count's failing case.
- `make signoff` now runs the ECO after the frozen block, and `make handoff` writes both designs' views; neither has run end to end.
- The margins are thin. On R3, setup is +0.004 ns at ss on the enable of the one degamma gate clone whose useful-skew buffer the ceiling refused, hold +0.049 ns at ff and pix_clk skew 0.504 ns against 0.6 ns.
- The mending step treats an antenna diode's pin as a load: on H1k it put a buffer halfway on net3188 for 64 pins that are all diodes (section 27).
- Size: the block has more than twice the planned cells; `KNOTS` = 33 is kept because 17 misses the accuracy bound (doc/plan.rst, section 12).
- The detailed router on the kept wires can leave opens that its own count does not show (H1e's trunk). The repair routes the five non-default-rule nets anew; on H1k the own clock check finds every clock net whole and sign-off's LVS passes.
- Weaknesses found by reasoning: the registers run checks PARITY_ERRORS only as a range, since it leaves tile rows 8 to 31 at their power-up contents. One random generator feeds both the host's bus noise and the stimulus, so an added transfer reshuffles the rest of a run and some catches depend on the draw. The new check of a register write meeting a fetch read met it once in its run, so a change of transfer timing could leave that case unreached while the check still passes. The responder's wait for a low request after reset (register responder, line 99) cannot be reached with a reset of the specified minimum length, and is not tested.

## Building and testing

The project needs the installed `signoff` command (the sign-off of every check it names), Yosys with read_slang, OpenROAD, KLayout, Verilator, Icarus Verilog, Python 3 with numpy and pytest, GNU make, and the sky130A PDK under `$PDK_ROOT` with OpenROAD-flow-scripts' sky130hd platform under `$FLOW_HOME` (read in place, never copied).

The test command, which CI runs through `.ci/run`:

    make test

It runs the reference model's tests, `signoff run signoff/udcc.toml --only lock,design,bench,coverage,mutants`, the flow through global placement with its checks (unconstrained endpoints, constraints that match nothing, illegal macros, unconnected supply pins), the floorplan check on the global placement and on faulty copies of it, `signoff run signoff/udcc.toml --early` on the global placement, the failing cases of the project's own checks, the four-state reset simulation of the synthesized netlist, the kit-update script's test and the ECO change count's failing case.

`make route-repair` extracts the routed block in a session of its own (flow/udcc/route_extract.tcl) and then runs the routed repair (flow/udcc/route_repair.tcl); ROUTE_REPAIR_TIMING=0 leaves its timing repair out. The nets that its route leaves breaking an antenna rule go to the mending stage; ANTENNA_ROUNDS now sets only the ECO repair's rounds. `make signoff` builds the block to GDS, runs `signoff run signoff/udcc.toml --record` (with `-j` from SIGNOFF_JOBS if set) and the project's own checks, then builds the ECO in `build/udcc_eco` (`make eco-swap`, `eco-repair`, `eco-mend`, `eco-final`, `eco-gds`) and runs `signoff run signoff/udcc_eco.toml --record` with the ECO's own checks, and fails if any of them does. `make handoff` writes the hand-off views under `build/udcc/handoff` and `build/udcc_eco/handoff`. `make mend` (stage 6_4_mend) extracts the first round's database and mends, by flow/udcc/mend.tcl, what its own changes and reroute left; `make antenna-fix` (6_5_antenna, flow/udcc/antenna_fix.tcl) puts diodes beside the last pins that break an antenna rule; `make mend-again` (6_6_mend) runs the extraction and mend.tcl again on the diode fix's database; `make last-mend` (6_7_last, flow/udcc/last_mend.tcl) extracts that database and, in one edit and route, moves a synchronizer's first stage that the stitching left before the lockup latch one place up the chain, puts diodes beside the last pins that break an antenna rule (a buffer beside any that still break one after the route, with a second route), and mends slew, capacitance and setup; `make close` (6_8_close) and `make close-again` (6_9_close) extract the database before them and run mend.tcl on it as closing rounds, with a setup target of 0.1 ns, each saving its input unchanged where it finds nothing to mend; `make final` takes 6_9_close. Each stage (`make synth`, `floorplan`, `place-global`, `place`, `cts`, `global-route`, `grt-repair`, `detail-route`, `route-repair`, `mend`, `antenna-fix`, `mend-again`, `last-mend`, `close`, `close-again`, `final`, `gds`) saves a database under `build/udcc/` and reruns only when its inputs' content changes.

## Contents

| Path | Contents |
|---|---|
| `doc/interface.rst` | interface specification: ports, registers, protocols, arithmetic, conflict outcomes |
| `doc/plan.rst` | implementation plan: pipeline, memories, floorplan, grid, clocking, budgets, freeze |
| `doc/design_review.rst` | review findings and the test or run that covers each |
| `rtl/` | SystemVerilog, one module per file |
| `tb/` | self-checking testbench, twelve runs |
| `model/` | bit-accurate Python reference model, its tests and the case generator |
| `tests/` | testbenches and SRAM stand-in of the own checks; `tests/cases/` holds generated cases and the checks' bad inputs |
| `constraints/` | SDC of the functional and scan shift modes |
| `flow/` | OpenROAD and Yosys scripts by stage |
| `scripts/` | floorplan, clock-tree, hold-buffer, reset and scan checks; synthesis report; layout pictures; pin order of the hand-off views |
| `mk/` | make targets of the own checks and of the kit-update ECO |
| `signoff/` | sign-off configurations of the frozen block and the ECO, the locked limits, and the pending list of failing items |
| `runs/` | run table, run records, layout pictures, timing excerpt and the sign-off record (`signoff.csv`) |
