# Chimneyswift-UDCC

Chimneyswift-UDCC is the under-display camera color compensator of an OLED display driver IC. It sits between the demura stage and the source-line formatter and carries two 10-bit RGB pixels per 80 MHz `pix_clk` cycle, without stalls, at a fixed latency of ten cycles. Pixels inside a 128 x 128 window over the camera are corrected in linear light by per-tile gains and offsets that age with the panel; every other pixel passes through bit for bit. The block is one flat sky130hd level, `udcc`, with ten sky130_sram_2kbyte_1rw1r_32x512_8 macros.

![routed layout](runs/udcc_routed.png)

The picture is the routed block of run R3 (runs/README.rst, section 31), drawn by scripts/layout_picture.py as `make picture-routed` draws it: met3 in grey and met4 in brown over the ten macros, gain macros in the two west columns and stress macros in the three east columns, with the logic in the central band. The logic reaches about 3.4 mm east of the core's west edge; the band's eastern 0.9 mm holds little more than grid straps.

## Targets and measured results

The targets are those of the block implementation specification, Targets. RTL freeze is declared at commit 2b7d071 (doc/plan.rst, section 13, which lists the two changes since). The block is signed off on run H1k: `signoff run signoff/udcc.toml -D results=build/h1k --record -j 12` at commit a7e0245 read SIGNOFF PASS, with all 29 checks that apply passing in both modes (func, shift) at the three corners, with extracted parasitics, in 6,305 s (runs/signoff_h1k_full.txt). Unless the row says otherwise, figures come from that run. H1 is G1's netlist (same RTL and synthesis) built by the stage scripts from the floorplan to detailed routing on the present core and clock tree; H1k is H1's route through the routed repair of commit 711165f (stage 6_3_route_repair, run H1h), the second repair round (6_4_mend, run H1i), the diode fix (6_5_antenna, run H1j) and the third repair round (6_6_mend), then the final stage and GDS, each stage by its script (runs/README.rst, sections 24 to 27). H1h and H1j were signed off whole before it and failed (runs/signoff_h1h_full.txt, runs/signoff_h1j_full.txt). Paths through the SRAMs are timed on their typical-only Liberty view, so those figures, power and IR drop are estimates. Commit d55a48d mends three RTL faults that directed bench cases found (Status), so H1k is the layout of the RTL before them and is no longer the block to hand over. Run R2 rebuilds the mended RTL by `make` from a clean checkout (the stages to the third repair round at commit d55a48d, the last mends, final stage and GDS at commit 020ab9b; runs/README.rst, sections 29 and 30). Its whole sign-off, `signoff run signoff/udcc.toml -D results=build/r2 --record -j 12` at commit 020ab9b, read SIGNOFF FAIL in about 5,460 s: setup -0.048 ns at ss on one endpoint (lane 0, value_r7 into the regamma triple_r8), and slew and capacitance misses on the one net to which the last mends gave antenna diodes (u_registers.efficiency_pending[1019]: 238.8 fF on its flop's Q against 102.5 fF, 3.494 ns at _90783_/A2, at ss). Its other 27 checks that apply pass, crossings and antenna among them (runs/signoff_r2_full.txt). The project's clock check reads 0.621 ns of pix_clk skew at ss against 0.6 ns. R2 is therefore not signed off: its misses stood in signoff/pending until R3 passed them, and the table below stays H1k's (its figures are in runs/signoff_h1k_full.txt). The kit-update ECO waits for a signed-off layout of the mended RTL. R3, a rebuild of the same RTL by `make gds` at commit 59085bc with the useful-skew ceiling of commit a8267f8 and the closing rounds of commit 59085bc, reached GDS; the project's own checks pass on it (pix_clk skew 0.504 ns and insertion 3.273 ns at ss). Its whole sign-off, `signoff run signoff/udcc.toml -D results=build/r3 --record -j 12` from commit 929e60e, was run with R2's rows still in signoff/pending, and fails slack and electrical on those rows alone ("nothing fails under the pending row"). Its other 27 checks that apply pass, DRC, LVS, routing, antenna, crossings and gatesim (24 of 24) among them, and it recorded setup +0.004 ns at ss, hold +0.049 ns at ff and 131.5 mW (estimate) in runs/signoff.csv, which now holds R3's figures (runs/README.rst, section 31; runs/signoff_r3_full.txt). signoff/pending is now empty. R3 is not signed off until a whole sign-off with the empty file reads SIGNOFF PASS.

| Target | Specification | Measured | Run |
|---|---|---|---|
| Pixel clock | 80.0 MHz at ss_100C_1v60, 5% OCV, 3% setup uncertainty | WNS +0.047 ns at ss with extracted parasitics (met; estimate, SRAM paths on typical views): in_valid into the enable of a degamma clock gate clone, with useful skew on the late gates; +1.904 ns at tt, +2.638 ns at ff | H1k, sign-off |
| Hold | 50 ps uncertainty, slow and fast corner | met in both modes at every corner, worst +0.009 ns at ff | H1k, sign-off |
| Clock insertion delay and skew | at most 3.5 ns, within 0.6 ns | 3.370 ns and 0.593 ns at ss on the routed layout (met, 7 ps inside the skew limit); 1.232 ns and 0.206 ns at ff | H1k, `make check-clock-tree` |
| Clock-pin slew | at most 150 ps at tt | 142.45 ps over the 14,401 register clock pins | H1k, sign-off |
| Port skew | registers on port paths within 3% of the period or 500 ps of the mean | 0.226 ns at ss on pix_clk, passes at every corner in both modes | H1k, sign-off |
| Throughput | 160 Mpixel/s sustained | 160 Mpixel/s | bench `workload`, sign-off |
| Pixel latency | fixed, at most 10 cycles | 10 cycles in all 12 runs | same |
| Hold buffers | under 8% of cell area | 0.29% (374 dlygate4sd3_1) | H1k, `make check-hold-buffers` |
| Modes, scan, clock gating | func and shift; 8 chains; clock gates | 8 chains of 1,800 flops complete, length spread 0.00%; one lockup latch; flush pattern and complement through all 8 on the final netlist (3,608 shift cycles) | H1k, `check_floorplan.py --judge-scan`, `make scan-flush` |
| Utilization and outline | 45% on a 2:1 rectangle | 44.79% (met), core 4,347.00 x 2,173.28 um (aspect 2.0002) | H1k, `check_floorplan.py --judge-scan` |
| Routing and layout | met1 to met4 for signals, met5 for straps; DRC and LVS clean | routing, LVS (896,342 instances, 100,627 nets, 234 ports compared) and the kit's DRC deck (236 rules, SRAM layouts black-boxed, density not checked) pass; no net breaks an antenna rule; placement passes (taps within 13.8 um) | H1k, sign-off |
| Electrical | slew and capacitance limits | no pin over a limit at any corner; worst slew at ss 1.316 ns (u_stress_blue_odd's addr1[3]) against the SDC's 1.5 ns | H1k, sign-off |
| SRAM address and mask pin slew | 0.5 ns, the macro view's limit for its other inputs | not met on H1k: 1.316, 0.927 and 0.635 ns at ss, tt and ff, 122, 51 and 13 of 220 pins over; with the mending stage's buffers, trial T1 (H1h's repair through the mend stages) passes: 0.449, 0.298 and 0.211 ns, none over | H1k and T1, `make check-sram-slew` |
| Static IR drop | within 3% per rail, 5 mW per active SRAM | 0.026% on VPWR at 128.3 mW, fed over every met5 pin shape (estimate: zero-delay activity, typical SRAM power, ideal supplies at the pins) | H1k, sign-off |
| Size | about 37,000 placed cells | 69,046 synthesized cells; 63,706 cells with buffers and ties aside in the sign-off count; 113,339 standard cells placed besides taps, fill and decap (23,564 antenna diodes among them), and 87,541 taps | H1k, sign-off and its DEF |
| Four-state reset | no control output unknown after reset | 0 unknown on the synthesized and the final netlist | H1k, `make reset-xsim`, `reset-xsim-final` |
| Testbench | all runs pass, coverage 90% | 12 of 12 on the RTL and on both netlists from random starts (gatesim 24 of 24); lines 99.06%, branches 98.53%; mutants 28 of 30 and 19 of 20 | sign-off on H1k |

## Status

Closed:
- Three RTL faults, mended at commit d55a48d, each with bench cases (commit fb1e088) that fail on the RTL before it and pass on it, and with the twelve runs passing (signoff `--only bench`, 16 of 16 items). The gain update waits while a frame start is between R1 and R7 (before, the `stress` run's new sweep fired the stress port assertion in the map access). The gain fetch keeps a home copy of tile (0, 0) and loads it at every frame start (before, the `window_origin` run's frame after one with 7-pair lines took a stale tile in line 4, pairs 4 to 6). The line count has 13 bits (before, the `stress` run found line 4096 passed uncorrected with the window at y = 4095). Bench, coverage and mutants pass on the mended RTL with the new bench (`signoff run --only bench,coverage,mutants`; survivors 2, 28 and 100 as before).
- CI holds its own global placement to the floorplan targets (commit f6418c3): `make test` runs check_floorplan.py on CI's global placement and on 17 faulty copies of it, each of which must fail with its expected line. CI does not hold three targets, because global placement cannot show them: utilization (its band is for the repaired placement), the scan chains (stitched in the clock-tree stage) and signal wires on met5 (no signal wires before routing). `make signoff` judges all three on the final layout.
- The interface specification's gaps (commit 8033613): rule S5 (2,048 pairs a line, 8,192 lines a frame), register latency bounds, the update start against a frame start, the home copy of tile (0, 0), and the other items of that commit.
- The interface specification (doc/interface.rst), the implementation plan (doc/plan.rst) and the review table (doc/design_review.rst).
- The bit-accurate reference model, its 44 tests and the five generated cases.
- The RTL at `KNOTS` = 33, frozen at commit 2b7d071, and a testbench written from the specification. The testbench reads back map words that it never wrote, so that every run passes from random power-up state on the RTL and at gate level. `signoff run signoff/udcc.toml --only lock,design,bench,coverage,mutants` passes, and CI runs it.
- Sign-off of the routed block: H1k, finished and streamed with the SRAM layouts merged, ran through `signoff run signoff/udcc.toml --record` whole in both modes at all three corners and reads SIGNOFF PASS (29 checks pass; frozen, rebuilt, levels, faults and record do not apply), with signoff/pending empty at that time. The project's own checks pass on H1k's final folder: clock insertion delay, skew and clock-path slew; hold-buffer share; four-state reset on both netlists; scan flush through all 8 chains; floorplan, pins, layers and chain balance.
- The flow as make stages from synthesis to GDS and hand-off views. G1 was built by `make` from synthesis to detailed routing on a fresh folder; H1, on the present core and clock tree, by the stage scripts from the floorplan on, and H1k by the stage scripts of `make route-repair`, `mend`, `antenna-fix`, `mend-again`, `final` and `gds` in a folder of its own.
- Global routing without overflow: 0 on H1's first route, with the spine nets at double width (run K9, section 24).
- Stage 6_7_last (`make last-mend`, runs/README.rst, section 30): on R2 it moved the synchronizer's first stage off the lockup latch, after which sign-off's crossings check passes, and put diodes beside the last antenna pin, after which its antenna check passes.
- The routed repair in four stages (runs/README.rst, sections 25 to 27): the first round (`make route-repair`: diodes, repair of slew, capacitance and setup with the SDC read after the extracted parasitics, useful skew on the late clock gates, hold repair, one antenna round); the second round (`make mend`: extraction, mending of the pins that the first round's new nets break, antenna buffers and rounds); the diode fix (`make antenna-fix`: diodes beside the last pins that break an antenna rule); the third round (`make mend-again`: the mending again on the diode fix's wires).
- The hand-off views of H1k by the steps of `make handoff` (2 threads): a timing model at each corner in a session of its own, the SDC of both modes, the LEF abstract (232 pins in the team's order), the netlist (33 ports in order), GDS and SPEF per corner.
- The kit update by script at build time (`make eco-kit`, scripts/kit_update.py): the don't-use list found by pattern in the kit's Liberty (13 cells), the flow's layer RC and the three corners' extraction rules with met1 to met3 capacitance raised by 10%. `make eco-kit-test` shows a met2 wire at 1.1000 times its capacitance and a met4 wire at 1.0000 in every corner, and stops on rules that lack a layer; CI runs it.
- Own checks added: SRAM address and mask pin slew at every corner (`make check-sram-slew`, part of `make checks`), banned instances (`make check-banned`), the ECO's change count against the frozen layout (`make check-eco-changes`, scripts/eco_changes.py) and the port buffers with their slack (scripts/port_paths.tcl). Each fails on its bad input in tests/cases/.
- Writes to gain tile (0, 0) around a frame start: the interface specification, sections 10.5 and 11, gives the outcome and the host rule, and the `frame_start` run asserts it (doc/design_review.rst, F6).
- The cost of the kit update on H1k before any edit (runs/README.rst, section 28): setup -0.344 ns at ss on 68 endpoints, clock-pin slew 152.81 ps at tt, pix_clk skew 0.621 ns at ss, 6,675 banned instances of 113,339 standard cells.
- Mutants: of the three that survive, 2 and 28 were shown equivalent by reasoning backed by exhaustive or model checks in a side run, and 100 by reasoning (the address it loads is the one already held in the cycle it is used).

Open:
- R2, the first layout of the mended RTL, is not signed off, and its folder was lost with the machine (runs/README.rst, sections 29 and 30). Its sign-off fails on setup (-0.048 ns at ss, one endpoint) and on slew and capacitance at ss and tt in both modes on u_registers.efficiency_pending[1019], whose wire the last mends rerouted when they put two diodes beside _90783_/A2: that stage repairs before its route and does not read the rerouted wire again. Its pix_clk skew is 0.621 ns at ss (target 0.6 ns), set by two useful-skew buffers on the clock of one degamma gate clone (probe S1, without a reroute: 0.579 ns). Everything else that sign-off and the project's checks judge passes on R2: crossings (the scan swap), antenna, DRC, LVS, hold (+0.019 ns at ff), gatesim 24 of 24, insertion delay 3.409 ns, SRAM pin slew 0.430 ns at ss, hold buffers 0.27%, four-state reset, scan flush through all 8 chains, floorplan. Stage times: synthesis 4 min 35 s, floorplan 39 s, global placement 2 min 34 s, placement 7 min 15 s, clock tree 11 min 17 s, global route 8 min 49 s, repair on global routes 13 min 18 s, detailed route 1 h 56 min, routed repair 1 h 15 min, mending stage 1 h 9 min, diode fix 24 min, third round 1 h 6 min, last mends 28 min, final stage and GDS 7 min 30 s.
- R3 (runs/README.rst, section 31), the rebuild of the mended RTL from a clean checkout at commit 59085bc, reached GDS. Its routed repair kept the pix_clk sinks within 0.484 ns: 36 useful-skew buffers, and 2 gates refused at the ceiling of 3.283 ns. Both closing rounds found nothing to mend: setup +0.004 ns, no slew, capacitance or antenna miss. The project's own checks all pass on R3. Its sign-off from commit 929e60e failed only on R2's stale pending rows, now removed. Its other 27 checks that apply pass. A whole sign-off with the empty pending file is what remains, about 1.5 h at 12 jobs. R3's global route read -1.235 ns where R2's read -1.035 ns on the same inputs and thread count, so the stages after the clock tree do not repeat R2 exactly.
- The scan stitching (scan_chains.tcl) keeps a synchronizer's first stage off a chain's end but not off the place before the lockup latch; the last-mend stage swaps it on the routed block (R2: u_reg_bridge.u_acknowledge_sync.stage1_reg with u_reg_bridge.reg_read_data[2]_reg). The stitching itself is unchanged, since a change there would rebuild R2 from the clock tree.
- At gate level the stress run takes about 1,200 s on the final netlist (gatesim on R2's mending-stage database), so gatesim on a whole sign-off takes about 35 minutes at 12 jobs.
- The twelve bench runs took 71 s together with the new cases (signoff's own note, on a machine that also ran the rebuild), against the 40 s aim; the bench before them took 44 s there. The stress run alone is about 746,000 cycles, of which the 4,223-line frame is 271,000; getting under 40 s would mean reading back a sample of the map words, fewer sweep points or shorter frames after a broken one.
- The floorplan check does not read the placer's soft keep-outs in the DEF's BLOCKAGES section, and does not check at global placement that every register is a scan flop.
- R1, the rebuild of the RTL before d55a48d, reached GDS earlier; its sign-off was stopped before it finished and was not recorded, and its folder and logs were lost when the machine was replaced (runs/README.rst, section 29).
- The kit-update ECO (mk/eco.mk, flow/udcc/eco_*.tcl, signoff/udcc_eco.toml) waits for R2. Its scripts were tried on H1k (trials E1 to E7, runs/README.rst, sections 28 and 29) and on R1's replacement, where the first repair round left setup misses on the regamma rank; it has had no final stage, sign-off or hand-off views. Its scripts stay as they are in the tree, outside CI except for the kit-update test and the change count's failing case.
- `make signoff` now runs the ECO after the frozen block, and `make handoff` writes both designs' views; neither has run end to end.
- The margins are thin: on H1k setup +0.047 ns at ss, hold +0.009 ns at ff, clock skew 0.593 ns against 0.6 ns; on R2 the skew passes the limit. Since commit a8267f8 the first round's skew step also keeps each gate's registers under a ceiling, the earliest pix_clk sink plus 0.52 ns (the specification's 0.6 ns less 0.08 ns), and since commit 59085bc each mending round takes useful-skew buffers off gates whose registers pass the earliest sink plus 0.57 ns; neither has yet run on a routed block to GDS.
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
