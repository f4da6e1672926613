# Chimneyswift-UDCC

Chimneyswift-UDCC is the under-display camera color compensator of an OLED display driver IC. It sits between the demura stage and the source-line formatter and carries two 10-bit RGB pixels per 80 MHz `pix_clk` cycle, without stalls, at a fixed latency of ten cycles. Pixels inside a 128 x 128 window over the camera are corrected in linear light by per-tile gains and offsets that age with the panel; every other pixel passes through bit for bit. The block is one flat sky130hd level, `udcc`, with ten sky130_sram_2kbyte_1rw1r_32x512_8 macros.

![routed layout](runs/udcc_routed.png)

The picture is the routed block of run H1r (runs/README.rst, section 24: H1's detailed route taken to its final stage without the routed repair), drawn by scripts/layout_picture.py as `make picture-routed` draws it: met3 in grey and met4 in brown over the ten macros, gain macros in the two west columns and stress macros in the three east columns, with the logic in the central band. The logic reaches about 3.4 mm east of the core's west edge; the band's eastern 0.9 mm holds little more than grid straps.

## Targets and measured results

The targets are those of the block implementation specification, Targets. The design is not signed off. RTL freeze is declared at commit 2b7d071 (doc/plan.rst, section 13, which lists the two changes since). Unless the row says otherwise, figures come from run G1r and from `signoff run signoff/udcc.toml -D results=build/g1r --record -j 10` on it at commit ba97265 (runs/signoff.csv, runs/signoff_g1r.txt). G1 is the flow of commit c38a70a built by `make` from synthesis to detailed routing (0 router violations); G1r is its route taken to the final stage and GDS by the stage scripts, without the routed repair, whose reroute did not converge (run G1e). Paths through the SRAMs are timed on their typical-only Liberty view, so those figures, power and IR drop are estimates.

| Target | Specification | Measured | Run |
|---|---|---|---|
| Pixel clock | 80.0 MHz at ss_100C_1v60, 5% OCV, 3% setup uncertainty | WNS -0.484 ns, 119 of 33,256 endpoints, 8 ns in all, with extracted parasitics and no routed repair (not met); met at tt (+1.753 ns) and ff (+2.505 ns) | G1r, sign-off |
| Hold | 50 ps uncertainty, slow and fast corner | met in both modes at every corner, worst +0.067 ns at ff | G1r, sign-off |
| Clock insertion delay and skew | at most 3.5 ns, within 0.6 ns | 3.319 ns and 0.537 ns at ss on the routed layout (met); 1.233 ns and 0.203 ns at ff. G1r: 3.863 ns (not met) and 0.437 ns | H1r, `make check-clock-tree` |
| Clock-pin slew | at most 150 ps at tt | 143.68 ps over the 14,401 register clock pins | G1r, sign-off |
| Port skew | registers on port paths within 3% of the period or 500 ps of the mean | 0.169 ns at ss on pix_clk, passes at every corner in both modes | G1r, sign-off |
| Throughput | 160 Mpixel/s sustained | 160 Mpixel/s | bench `workload`, sign-off |
| Pixel latency | fixed, at most 10 cycles | 10 cycles in all 12 runs | same |
| Hold buffers | under 8% of cell area | 0.36% (455 dlygate4sd3_1, 4,554 um2 of 1,278,375 um2) | G1r, `make check-hold-buffers` |
| Modes, scan, clock gating | func and shift; 8 chains; clock gates | 8 chains complete, length spread 0.00%; one lockup latch; flush pattern and complement through all 8 on the final netlist (3,608 shift cycles, 0 chains failed) | G1r, `check_floorplan.py --judge-scan`, `make scan-flush` |
| Utilization and outline | 45% on a 2:1 rectangle | 44.71% (met), core 4,347.00 x 2,173.28 um (aspect 2.0002), with 21,196 antenna diodes; 44.04% after the tree. G1r: 45.69% (not met) on 4,303.30 x 2,151.52 um | H1r, `check_floorplan.py --judge-scan` |
| Routing and layout | met1 to met4 for signals, met5 for straps; DRC and LVS clean | routing, LVS and the kit's DRC deck pass (236 rules, SRAM layouts black-boxed, density not checked); 456 nets break an antenna rule (not met); 575 cells stand more than 15 um from a tap (not met) | G1r, sign-off |
| Electrical | slew and capacitance limits | 320 pins over the slew limit and 35 over their capacitance at ss, worst scan_out[7] at 1.934 ns; 4 SRAM dout0 pins over their capacitance at tt (29.87 fF against 27.56 fF) (not met); none at ff | G1r, sign-off |
| Static IR drop | within 3% per rail, 5 mW per active SRAM | 0.026% on VGND, 0.023% on VPWR at 139.3 mW, fed over every met5 pin shape (estimate: zero-delay activity, typical SRAM power, ideal supplies at the pins) | G1r, sign-off |
| Size | about 37,000 placed cells | 69,046 synthesized cells; 63,706 cells with buffers and ties aside in the sign-off count; 108,580 standard cells placed in all, taps and diodes among them | G1r, sign-off |
| Four-state reset | no control output unknown after reset | 0 unknown on the synthesized and the final netlist | G1r, `make reset-xsim`, `reset-xsim-final` |
| Testbench | all runs pass, coverage 90% | 12 of 12 on the RTL and on both netlists from random starts (gatesim 24 of 24, with the three directed checks of commit e23617e); lines 99.06%, branches 98.53%; mutants 28 of 30 and 19 of 20 | sign-off on G1r |

## Status

Closed:
- The interface specification (doc/interface.rst), the implementation plan (doc/plan.rst) and the review table (doc/design_review.rst).
- The bit-accurate reference model, its 44 tests and the five generated cases.
- The RTL at `KNOTS` = 33, frozen at commit 2b7d071, and a testbench written from the specification. The testbench reads back map words that it never wrote, so that every run passes from random power-up state on the RTL and at gate level. `signoff run signoff/udcc.toml --only lock,design,bench,coverage,mutants` passes, and CI runs it.
- The flow as make stages from synthesis to GDS and hand-off views. G1 was built by `make` from synthesis to detailed routing on a fresh folder. G1r, its route finished and streamed with the SRAM layouts merged, ran through `signoff run signoff/udcc.toml --record` whole, in both modes at all three corners (SIGNOFF FAIL: 25 checks pass; placement, antenna, slack and electrical fail; runs/signoff.csv). Every failing item is listed in signoff/pending with its figure. The list was written after the run, which therefore reads FAIL rather than OPEN.
- Global routing without overflow: 0 on H1's first route, with the spine nets at double width (run K9, section 24), against 77 on G1's and 558 on K6's. Both rows' top faces and every column's side faces stand on gcell edges, and the placement density is 0.25 (run G0, section 23).
- Repair on the global routes, and antenna repair there with diodes only, as a stage of its own (`make grt-repair`), with a second repair on placement estimates after the diodes. On H1 it took WNS from -1.105 to -0.245 ns and the slew misses from 865 to 2; the 21,196 diodes then brought back 221 slew misses and the second repair left 20, at WNS -0.265 ns, with 31 antenna nets on the global routes and utilization 44.71% (G1: -0.667 ns, 247 slew misses, 54 antenna nets, 45.69%).
- A pixel tree two cells shorter: spine buffers drive the column points, tip buffers drive their regions, and SRAM port tips take at most one feed buffer. At placement it balances to 3.462 ns on G1's placement (run K8; G1's own tree 3.926 ns) and to 3.457 ns on H1's; on H1's global routes its latest sink comes at 3.536 ns and the earliest at 3.077 ns (G1: 4.159 and 3.734 ns).
- The core is sized for G1r's cell area: 4,347.00 x 2,173.28 um. H1 is G1's netlist on this core with the changes above, built from the floorplan to GDS by the stage scripts (section 24).
- The project's own checks, each with a failing case that CI runs: clock insertion delay, skew and clock-path slew; hold-buffer share; four-state reset simulation; scan flush through all chains; floorplan, pins, layers, the south gap, chain completeness and balance; pin order of the hand-off views.
- Mutants: of the three that survive, 2 and 28 were shown equivalent by reasoning backed by exhaustive or model checks in a side run, and 100 by reasoning (the address it loads is the one already held in the cycle it is used).

Open (signoff/pending holds one row for each failing item of G1r):
- Setup misses by 0.484 ns on 119 endpoints, and 320 pins exceed the slew limit at ss, on G1r, which has no routed repair. The antenna diodes inserted after the repair on the global routes brought back 247 slew misses there. The repair on global routes now repairs again after the diodes (H1: 20 slew and 9 capacitance misses and WNS -0.265 ns on global routes at the stage's end); H1r, routed by that flow, has not been signed off.
- 456 nets break an antenna rule on G1r's routed wires, against 54 on the global routes. 328 of them had no diode; the likely cause is the global router's jumpers, which stand only as a stretch of a higher layer in a net's guides and which the detailed router need not follow. The antenna repair on global routes now inserts diodes only (H1: 31 nets left on the global routes); H1r's routed wires break the rule on 346 nets (the router's check).
- The routed repair (`make eco`) now keeps every routed wire (commit 00947a4). Measured only by a side run of its antenna step on G1's route (G1a: 2,245 diodes, the router at 0 violations after 13 passes in 59 min, 456 antenna nets down to 125); the stage itself, with its timing repair and incremental global route, ran on G1's route (G1f: 2,245 diodes, 271 cells added or resized) and its detailed route stopped with DRT-1010 (non-orthogonal wires, near the moved cells). The timing repair's moved and resized cells need their nets' wires destroyed again, without the reroute of every net with extended points that stalled G1e; that has not been run, so `make eco` fails where timing repair runs. Its earlier form, which destroyed the wires of every touched net, did not converge (G1e: 820,531 violations at 60% of the first pass).
- The taps moved on G1r: the tip balance at global route and the repairs' legalisation placed the locked taps again, and the antenna repair's legalisation moved 1,275 of them, leaving 575 cells more than 15 um from a tap. With commit ba97265, none of H1's 87,541 taps moved from the floorplan to the end of the repair on the global routes (all still FIXED); the sign-off's tap check has not run on H1.
- Utilization is 45.69% on G1r, over the band. The core was sized for about 20,000 um2 of diodes; these took about 45,000 um2. The core is now sized for G1r's cell area, and H1 reads 44.04% after the tree and 44.71% after the repair on the global routes with its 21,196 diodes (`check_floorplan.py` on the stages' DEFs); H1r's routed layout reads 44.71%, inside the band.
- Clock insertion delay is 3.863 ns at ss on G1r against 3.5 ns; skew is met (0.437 ns). The shorter tree reads 3.319 ns and 0.537 ns on H1r's routed and extracted layout (`make check-clock-tree`), which meets both; sign-off has not run on H1r.
- H1r (H1's route, 0 router violations after 21 passes in 3 h 22 min, finished and streamed without the routed repair) has not been through the sign-off command. The own checks on it: clock insertion 3.319 ns and skew 0.537 ns at ss (both met), hold buffers 0.29%, utilization 44.71% (met), 8 chains with 0.00% spread; the router's check finds 346 antenna nets. The final stage's own report reads setup +1.021 ns and hold -0.035 ns on its extracted parasitics (the flow's figures, not sign-off's). The sign-off figures above are still G1r's. The router's last passes took 10 to 22 minutes each at the band's centre and at column 3's point, where the tree's buffers stand together (section 24).
- Size: the block has more than twice the planned cells; `KNOTS` = 33 is kept because 17 misses the accuracy bound (doc/plan.rst, section 12).
- The twelve bench runs take 45 s together in the sign-off run, over the 40 s aim.
- Weaknesses found by reasoning: two writes to tile (0, 0) two cycles apart just before a frame start can lose the second refresh read. The registers run checks PARITY_ERRORS only as a range, since it leaves tile rows 8 to 31 at their power-up contents. The interface specification does not say whether the fetch of tile (0, 0) during reset may set FETCH_PARITY; the bench accepts both. One random generator feeds both the host's bus noise and the stimulus, so an added transfer reshuffles the rest of a run and some catches depend on the draw. The new check of a register write meeting a fetch read met it once in its run, so a change of transfer timing could leave that case unreached while the check still passes. The responder's wait for a low request after reset (register responder, line 99) cannot be reached with a reset of the specified minimum length, and is not tested.
- `make signoff` and `make handoff` have not run end to end from a clean checkout. G1 was built by `make` to detailed routing, G1r's final stage and GDS were made by the stage scripts on G1's route, and the sign-off command and the own checks ran on G1r's folder. No hand-off views of G1r were written.

## Building and testing

The project needs the installed `signoff` command (the sign-off of every check it names), Yosys with read_slang, OpenROAD, KLayout, Verilator, Icarus Verilog, Python 3 with numpy and pytest, GNU make, and the sky130A PDK under `$PDK_ROOT` with OpenROAD-flow-scripts' sky130hd platform under `$FLOW_HOME` (read in place, never copied).

The test command, which CI runs through `.ci/run`:

    make test

It runs the reference model's tests, `signoff run signoff/udcc.toml --only lock,design,bench,coverage,mutants`, the flow through global placement with its checks (unconstrained endpoints, constraints that match nothing, illegal macros, unconnected supply pins), `signoff run signoff/udcc.toml --early` on the global placement, the failing cases of the project's own checks, and the four-state reset simulation of the synthesized netlist.

`make signoff` builds the block to GDS, runs `signoff run signoff/udcc.toml --record` (with `-j` from SIGNOFF_JOBS if set) and the project's own checks, and fails if any of them does. `make handoff` writes the hand-off views under `build/udcc/handoff`. Each stage (`make synth`, `floorplan`, `place-global`, `place`, `cts`, `global-route`, `grt-repair`, `detail-route`, `eco`, `final`, `gds`) saves a database under `build/udcc/` and reruns only when its inputs' content changes.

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
