# Chimneyswift-UDCC

Chimneyswift-UDCC is the under-display camera color compensator of an OLED display driver IC. It sits between the demura stage and the source-line formatter and carries two 10-bit RGB pixels per 80 MHz `pix_clk` cycle, without stalls, at a fixed latency of ten cycles. Pixels inside a 128 x 128 window over the camera are corrected in linear light by per-tile gains and offsets that age with the panel; every other pixel passes through bit for bit. The block is one flat sky130hd level, `udcc`, with ten sky130_sram_2kbyte_1rw1r_32x512_8 macros.

![routed layout](runs/udcc_routed.png)

The picture is the routed block of run F4br (runs/README.rst, sections 16 and 18: F4b's detailed route taken to its final stage without the routed repair), drawn by scripts/layout_picture.py as `make picture-routed` draws it: met3 in grey and met4 in brown over the ten macros, gain macros in the two west columns and stress macros in the three east columns, with the logic in the central band. The logic reaches only about 3 mm east of the core's west edge, so the band's eastern 1.2 mm holds little more than grid straps.

## Targets and measured results

The targets are those of the block implementation specification, Targets. The design is not signed off. RTL freeze is declared at commit 2b7d071 (doc/plan.rst, section 13, which lists the two changes since). Unless the row says otherwise, figures come from run F4br and from `signoff run signoff/udcc.toml -D results=build/f4br --record` on it at commit 9e6c1f5 (runs/signoff.csv, runs/signoff_f4br.txt). F4br is F4b, the committed flow of commit 0f8e56d built by `make` to detailed routing (0 router violations), taken to its final stage and GDS without the routed repair (runs/README.rst, sections 16 to 18). The routed repair ran on F4b but its reroute did not converge (run F4be), so no repaired layout exists. Paths through the SRAMs are timed on their typical-only Liberty view, so those figures, power and IR drop are estimates.

| Target | Specification | Measured | Run |
|---|---|---|---|
| Pixel clock | 80.0 MHz at ss_100C_1v60, 5% OCV, 3% setup uncertainty | WNS -3.435 ns, 212 endpoints, 98.99 ns in all, with extracted parasitics and no routed repair (not met); met at tt (+1.818 ns) and ff (+2.615 ns) | F4br, sign-off |
| Hold | 50 ps uncertainty, slow and fast corner | met in both modes at every corner, worst +0.011 ns at ff | F4br, sign-off |
| Clock insertion delay and skew | at most 3.5 ns, within 0.6 ns | 4.431 ns and 0.795 ns at ss on the routed layout (not met); 1.585 ns and 0.266 ns at ff | F4br, `make check-clock-tree` |
| Clock-pin slew | at most 150 ps at tt | 121.22 ps over the 14,401 register clock pins | F4br, sign-off |
| Port skew | registers on port paths within 3% of the period or 500 ps of the mean | 0.398 ns at ss on pix_clk, passes at every corner | F4br, sign-off |
| Throughput | 160 Mpixel/s sustained | 160 Mpixel/s | bench `workload`, sign-off |
| Pixel latency | fixed, at most 10 cycles | 10 cycles in all 12 runs | same |
| Hold buffers | under 8% of cell area | 0.49% | F4br, `make checks` |
| Modes, scan, clock gating | func and shift; 8 chains; clock gates | 8 chains complete, length spread 0.00%, one lockup latch; flush pattern and complement through all 8 on the final netlist | F4br, `check_floorplan.py --judge-scan`, `make scan-flush` |
| Utilization and outline | 45% on a 2:1 rectangle | 44.72%, core 4,303.30 x 2,151.52 um (aspect 2.0001), without the routed repair's cells and diodes | F4br, `check_floorplan.py --judge-scan`, sign-off |
| Routing and layout | met1 to met4 for signals, met5 for straps; DRC and LVS clean | routing, LVS and the kit's DRC deck pass (SRAM layouts black-boxed, density not checked); 1,899 nets break an antenna rule (not met) | F4br, sign-off |
| Electrical | slew and capacitance limits | 3,620 pins over the slew limit and 602 over their capacitance at ss, worst scan_out[7] at 5.065 ns (not met) | F4br, sign-off |
| Static IR drop | within 3% per rail, 5 mW per active SRAM | 0.025% on VGND, 0.023% on VPWR at 132.8 mW, fed over every met5 pin shape (estimate: zero-delay activity, typical SRAM power, ideal supplies at the pins) | F4br, sign-off |
| Size | about 37,000 placed cells | 69,046 synthesized cells, 88,629 placed cells with the tree, taps aside | F4br, sign-off |
| Four-state reset | no control output unknown after reset | 0 unknown on the synthesized and the final netlist | F4br, `make reset-xsim`, `reset-xsim-final` |
| Testbench | all runs pass, coverage 90% | 12 of 12 on the RTL and on both netlists from random starts (gatesim 24 of 24); lines 99.06%, branches 97.79%; mutants 28 of 30 and 19 of 20 | sign-off on F4br |

The bench gained three directed checks after the recorded run (commit e23617e). `signoff run signoff/udcc.toml --only lock,design,bench,coverage,mutants` on that bench (a side checkout, same RTL) gave lines 99.06%, branches 98.53%, mutants 28 of 30 and 19 of 20, and 50 s for the twelve runs on a loaded machine. The new checks have not yet run at gate level (gatesim).

## Status

Closed:
- The interface specification (doc/interface.rst), the implementation plan (doc/plan.rst) and the review table (doc/design_review.rst).
- The bit-accurate reference model, its 44 tests and the five generated cases.
- The RTL at `KNOTS` = 33, frozen at commit 2b7d071, and a testbench written from the specification. The testbench reads back map words that it never wrote, so that every run passes from random power-up state on the RTL and at gate level. `signoff run signoff/udcc.toml --only lock,design,bench,coverage,mutants` passes, and CI runs it.
- The flow as make stages from synthesis to GDS and hand-off views. F4b was built by `make` to detailed routing. F4br, its route finished and streamed with the SRAM layouts merged, ran through `signoff run signoff/udcc.toml --record` whole, in both modes at all three corners (SIGNOFF FAIL: 26 checks pass; antenna, slack and electrical fail; runs/signoff.csv). DRC, LVS, hold, clock-pin slew and port skew pass. Every failing item is listed in signoff/pending with its figure. The list was written after the run, which therefore reads FAIL rather than OPEN.
- Hand-off views of F4br, built by the `make handoff` recipe in its folder (not committed): GDS, abstract LEF and netlist in the RTL's port order, a timing model per corner each written in a session of its own without the ports' driving cells, SPEF per corner, and the resolved SDC of each mode.
- The project's own checks, each with a failing case that CI runs: clock insertion delay, skew and clock-path slew; hold-buffer share; four-state reset simulation; scan flush through all chains; floorplan, pins, layers, chain completeness and balance; pin order of the hand-off views.
- Mutants: of the three that survive, 2 and 28 were shown equivalent by reasoning backed by exhaustive or model checks in a side run, and 100 by reasoning (the address it loads is the one already held in the cycle it is used). Mutant 99 is now caught by the registers run.

Open (signoff/pending holds one row for each failing item):
- Setup and electrical limits are not met on F4br, which went to its final stage without the routed repair. On F4b the repair (run F4be) resized 1,200 cells and brought its view of setup from -1.644 to -0.474 ns, but its full reroute with 15,993 antenna diodes had 1,360 violations left after ten passes (2 h 25 min) and was stopped. F4b's own route, without the diodes, had reached 0 in 55 minutes.
- 1,899 nets break an antenna rule on F4br. Diodes after detailed routing leave a reroute that does not converge in time (F4be above, and F2c's 2 h 10 min round). Diodes on the global routes (run F4ba: 1,527 jumpers and 9,022 diodes) stop the incremental route on the first route's overflow (GRT-0232), as they did in F3b. Global routing has to end without overflow first.
- Global routing keeps overflow: 423 gcells on F4b, 558 on K6's first route.
- The clock targets are not met: 4.431 ns of insertion delay and 0.795 ns of skew at ss on F4br. Reading F4b's tree stage by stage (runs K1 to K3, runs/README.rst section 20) found three causes. The floorplan took the widest gap between macro columns for the south gap, so the south pins, pix_clk among them, were placed 885 um west of the gap and the trunk grew to 1.97 mm. Three sparse regions of leaf buffers set the balance target. The platform's layer RC, which the flow used before extraction, gives met1 and met2 little more than half the resistance of the kit's extraction rules, so the tree and setup (about 1.4 ns) were judged on a fast view. The flow now fixes all three, reroutes detoured spine and quarter nets, and balances the tips again at global route (commits c1537cd to 7f7783d). From F4b's netlist to global route (run K6, section 22) the tree reads 3.889 ns and 0.479 ns, so skew is met there and insertion delay misses by 0.39 ns. Even at placement it reads 3.65 ns, so the target needs one stage fewer. The flow of these commits has not been run past global route, and no layout of it has been signed off; every F4b and F4br figure above comes from the flow of commit 0f8e56d.
- Size: the block has more than twice the planned cells; `KNOTS` = 33 is kept because 17 misses the accuracy bound (doc/plan.rst, section 12).
- The twelve bench runs take 45 s together in the sign-off run, over the 40 s aim.
- Weaknesses found by reasoning: two writes to tile (0, 0) two cycles apart just before a frame start can lose the second refresh read. The registers run checks PARITY_ERRORS only as a range, since it leaves tile rows 8 to 31 at their power-up contents. The interface specification does not say whether the fetch of tile (0, 0) during reset may set FETCH_PARITY; the bench accepts both. One random generator feeds both the host's bus noise and the stimulus, so an added transfer reshuffles the rest of a run and some catches depend on the draw. The new check of a register write meeting a fetch read met it once in its run, so a change of transfer timing could leave that case unreached while the check still passes. The responder's wait for a low request after reset (register responder, line 99) cannot be reached with a reset of the specified minimum length, and is not tested.
- The floorplan check does not test which gap holds the south pins.
- `make signoff` and `make handoff` have not run end to end from a clean checkout. F4b was built by `make` to detailed routing, F4br's final stage and GDS were made by the stage scripts on F4b's route, and the sign-off command and the hand-off recipe ran on F4br's folder.

## Building and testing

The project needs the installed `signoff` command (the sign-off of every check it names), Yosys with read_slang, OpenROAD, KLayout, Verilator, Icarus Verilog, Python 3 with numpy and pytest, GNU make, and the sky130A PDK under `$PDK_ROOT` with OpenROAD-flow-scripts' sky130hd platform under `$FLOW_HOME` (read in place, never copied).

The test command, which CI runs through `.ci/run`:

    make test

It runs the reference model's tests, `signoff run signoff/udcc.toml --only lock,design,bench,coverage,mutants`, the flow through global placement with its checks (unconstrained endpoints, constraints that match nothing, illegal macros, unconnected supply pins), `signoff run signoff/udcc.toml --early` on the global placement, the failing cases of the project's own checks, and the four-state reset simulation of the synthesized netlist.

`make signoff` builds the block to GDS, runs `signoff run signoff/udcc.toml --record` and the project's own checks, and fails if any of them does. `make handoff` writes the hand-off views under `build/udcc/handoff`. Each stage (`make synth`, `floorplan`, `place-global`, `place`, `cts`, `global-route`, `detail-route`, `eco`, `final`, `gds`) saves a database under `build/udcc/` and reruns only when its inputs' content changes.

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
| `mk/` | make targets of the own checks |
| `signoff/` | sign-off configuration, the locked limits, and the pending list of failing items |
| `runs/` | run table, run records, layout pictures, timing excerpt and the sign-off record (`signoff.csv`) |
