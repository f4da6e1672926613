# Chimneyswift-UDCC

Chimneyswift-UDCC is the under-display camera color compensator of an OLED display driver IC. It sits between the demura stage and the source-line formatter and carries two 10-bit RGB pixels per 80 MHz `pix_clk` cycle, without stalls, at a fixed latency of ten cycles. Pixels inside a 128 x 128 window over the camera are corrected in linear light by per-tile gains and offsets that age with the panel; every other pixel passes through bit for bit. The block is one flat sky130hd level, `udcc`, with ten sky130_sram_2kbyte_1rw1r_32x512_8 macros.

![routed layout](runs/udcc_routed.png)

The picture is the routed block of run H1h (runs/README.rst, section 26: H1's detailed route through the routed repair of commit 711165f, to its final stage), drawn by scripts/layout_picture.py as `make picture-routed` draws it: met3 in grey and met4 in brown over the ten macros, gain macros in the two west columns and stress macros in the three east columns, with the logic in the central band. The logic reaches about 3.4 mm east of the core's west edge; the band's eastern 0.9 mm holds little more than grid straps.

## Targets and measured results

The targets are those of the block implementation specification, Targets. The design is not signed off. RTL freeze is declared at commit 2b7d071 (doc/plan.rst, section 13, which lists the two changes since). Unless the row says otherwise, figures come from run H1g and from `signoff run signoff/udcc.toml -D results=build/h1g --record -j 10` on it at commit 846973e (runs/signoff.csv, runs/signoff_h1g.txt). H1 is G1's netlist (same RTL and synthesis) built by the stage scripts from the floorplan to detailed routing on the present core and clock tree (0 router violations); H1g is its route through the routed repair of commit a1d1f06 with one antenna round, the final stage and GDS, by the stage scripts (runs/README.rst, sections 24 to 26). H1f (the routed repair of commit b345827) and H1r (no routed repair) were signed off whole too (runs/signoff_h1f.txt, runs/signoff_h1r.txt). H1h, the routed repair of commit 711165f with useful skew on the late clock gates, has had a partial sign-off run only (below). Paths through the SRAMs are timed on their typical-only Liberty view, so those figures, power and IR drop are estimates.

| Target | Specification | Measured | Run |
|---|---|---|---|
| Pixel clock | 80.0 MHz at ss_100C_1v60, 5% OCV, 3% setup uncertainty | WNS -0.258 ns, 66 of 33,216 endpoints, 6.393 ns in all, with extracted parasitics (not met): in_frame_start into the enables of the degamma clock gates on spine 1 (H1f: -0.211 ns, 38 endpoints); met at tt (+1.735 ns) and ff (+2.561 ns). H1h, with useful skew on those gates: +0.014 ns at ss (met), partial run | H1g, sign-off; H1h, partial sign-off |
| Hold | 50 ps uncertainty, slow and fast corner | met in both modes at every corner, worst +0.085 ns at ff | H1g, sign-off |
| Clock insertion delay and skew | at most 3.5 ns, within 0.6 ns | 3.292 ns and 0.510 ns at ss on the routed layout (met); 1.215 ns and 0.185 ns at ff | H1g, `make check-clock-tree` |
| Clock-pin slew | at most 150 ps at tt | 127.45 ps over the 14,401 register clock pins | H1g, sign-off |
| Port skew | registers on port paths within 3% of the period or 500 ps of the mean | 0.222 ns at ss on pix_clk, passes at every corner in both modes | H1g, sign-off |
| Throughput | 160 Mpixel/s sustained | 160 Mpixel/s | bench `workload`, sign-off |
| Pixel latency | fixed, at most 10 cycles | 10 cycles in all 12 runs | same |
| Hold buffers | under 8% of cell area | 0.29% | H1g, `make check-hold-buffers` |
| Modes, scan, clock gating | func and shift; 8 chains; clock gates | 8 chains of 1,800 flops complete, length spread 0.00%; one lockup latch; flush pattern and complement through all 8 on the final netlist | H1g, `check_floorplan.py --judge-scan`, `make scan-flush` |
| Utilization and outline | 45% on a 2:1 rectangle | 44.78% (met), core 4,347.00 x 2,173.28 um (aspect 2.0002), with H1's 21,196 antenna diodes and the routed repair's 2,380 | H1g, `check_floorplan.py --judge-scan` |
| Routing and layout | met1 to met4 for signals, met5 for straps; DRC and LVS clean | routing, LVS and the kit's DRC deck pass (236 rules, SRAM layouts black-boxed, density not checked); placement passes (taps); 27 nets break an antenna rule (not met; H1f 83, H1r 346) | H1g, sign-off |
| Electrical | slew and capacitance limits | 9 pins over the slew limit and 1 over its capacitance at ss, worst u_gain_bank0_low's din0[15] at 1.914 ns and wire14902 (clkbuf_1) at 98.98 fF (not met); none at tt and ff (H1f: 13 and 7 at ss, 2 at tt) | H1g, sign-off |
| Static IR drop | within 3% per rail, 5 mW per active SRAM | 0.026% on VPWR at 128.0 mW, fed over every met5 pin shape (estimate: zero-delay activity, typical SRAM power, ideal supplies at the pins) | H1g, sign-off |
| Size | about 37,000 placed cells | 69,046 synthesized cells; 63,706 cells with buffers and ties aside in the sign-off count; 113,233 cells placed in all, taps and diodes among them | H1g, sign-off |
| Four-state reset | no control output unknown after reset | 0 unknown on the synthesized and the final netlist | H1g, `make reset-xsim`, `reset-xsim-final` |
| Testbench | all runs pass, coverage 90% | 12 of 12 on the RTL and on both netlists from random starts (gatesim 24 of 24); lines 99.06%, branches 98.53%; mutants 28 of 30 and 19 of 20 | sign-off on H1g |

## Status

Closed:
- The interface specification (doc/interface.rst), the implementation plan (doc/plan.rst) and the review table (doc/design_review.rst).
- The bit-accurate reference model, its 44 tests and the five generated cases.
- The RTL at `KNOTS` = 33, frozen at commit 2b7d071, and a testbench written from the specification. The testbench reads back map words that it never wrote, so that every run passes from random power-up state on the RTL and at gate level. `signoff run signoff/udcc.toml --only lock,design,bench,coverage,mutants` passes, and CI runs it.
- The flow as make stages from synthesis to GDS and hand-off views. G1 was built by `make` from synthesis to detailed routing on a fresh folder; H1, on the present core and clock tree, by the stage scripts from the floorplan on. H1g, H1's route through the routed repair of commit a1d1f06, finished and streamed with the SRAM layouts merged, ran through `signoff run signoff/udcc.toml --record` whole, in both modes at all three corners (SIGNOFF FAIL: 26 checks pass, among them DRC, LVS, routing, placement, clocks and hold; antenna, slack and electrical fail; runs/signoff.csv, runs/signoff_h1g.txt). H1f (routed repair of commit b345827) and H1r (no routed repair) had the same verdict (runs/signoff_h1f.txt, runs/signoff_h1r.txt). Every failing item of H1g is listed in signoff/pending with its figure. The list was written after the run, which therefore reads FAIL rather than OPEN.
- Global routing without overflow: 0 on H1's first route, with the spine nets at double width (run K9, section 24). Both rows' top faces and every column's side faces stand on gcell edges, and the placement density is 0.25 (run G0, section 23).
- Repair on the global routes, and antenna repair there with diodes only, as a stage of its own (`make grt-repair`), with a second repair on placement estimates after the diodes (H1: WNS -0.265 ns, 20 slew and 9 capacitance misses and 31 antenna nets on the global routes at the stage's end).
- A pixel tree two cells shorter: spine buffers drive the column points, tip buffers drive their regions, and SRAM port tips take at most one feed buffer. On H1r's routed and extracted layout it reads 3.319 ns of insertion and 0.537 ns of skew at ss, and sign-off's clock checks pass.
- The core is sized for G1r's cell area: 4,347.00 x 2,173.28 um; H1r reads 44.71% utilization. Taps stay where the floorplan put them: sign-off's placement check passes on H1r (575 cells too far from a tap on G1r).
- The routed repair (`make eco`) on H1's route, as run H1f: diodes for the routed wires' antenna misses, repair of slew, capacitance and the worst setup endpoints inside an incremental global route, the wires of the touched nets destroyed, and the detailed router on the kept wires. H1f routed to 0 violations in 15 passes (1 h at 4 threads), left 83 antenna nets by the router's check (H1r: 346), and its clock trees pass the own check (3.298 ns, 0.518 ns). Two causes of earlier failures were found and fixed (section 25): the extraction in the repair's own session reordered the wires into paths that the router misreads (DRT-1010 on 234 nets in H1a and H1b, on 255 in G1f), and the router, run again on routed wires, dropped long stretches of the trunk (H1e, and G1a on G1's trunk). Since commit a1d1f06 the repair reads the SDC after the extracted parasitics (H1f's repair had counted the port budgets from a register 0.147 ns earlier than sign-off's), judges and repairs setup with scan enable at 0 on every missing endpoint, and mends the slew and capacitance that the extracted wires still break (section 26); H1g, made so with one antenna round, routed to 0 violations twice (59 and 50 min at 6 threads).
- The project's own checks, each with a failing case that CI runs: clock insertion delay, skew and clock-path slew; hold-buffer share; four-state reset simulation; scan flush through all chains; floorplan, pins, layers, the south gap, chain completeness and balance; pin order of the hand-off views. All pass on H1r (scan flush through all 8 chains, 3,608 shift cycles; no unknown control output after reset on either netlist).
- The hand-off recipe (`make handoff`'s steps: a timing model per corner in a session of its own, the SDC of each mode, LEF abstract and netlist in the team's pin order, GDS and SPEF per corner) ran through on H1h's final folder (232 LEF pins and 33 netlist ports in order). H1h is not signed off, so those views are for trial integration only.
- Mutants: of the three that survive, 2 and 28 were shown equivalent by reasoning backed by exhaustive or model checks in a side run, and 100 by reasoning (the address it loads is the one already held in the cycle it is used).

Open (signoff/pending holds one row for each failing item of H1g):
- Setup misses by 0.258 ns on 66 endpoints at ss on H1g (H1f: 0.211 ns on 38), all from in_frame_start through an and4b and four buffer levels into the enables of the degamma clock gates' clones on spine 1, whose clock comes 0.84 ns before the mean arrival. The routed repair of commit a1d1f06 reads the routed block as sign-off does (-0.231 ns on H1's route) and repairs every missing endpoint, but could not rebuffer that tree; sign-off read 0.12 ns more after its reroute than its own view before it. The routed repair of commit 711165f adds useful skew on those gates (run H1h, below).
- 9 pins exceed the slew limit at ss on H1g (worst u_gain_bank0_low's din0[15] at 1.914 ns) and 1 its capacitance (wire14902, a clkbuf_1, at 98.98 fF); the pins that H1f missed (scan_out[7], out_valid, SRAM dout0) are within their limits.
- 27 nets break an antenna rule on H1g after one antenna round of the routed repair (89 before it; H1f 83, H1r 346).
- H1h, H1's route through the routed repair of commit 711165f (useful skew: 76 clkbuf_2 on the CLK pins of 67 clock gates, after which the repair's own view read +0.050 ns), routed to 0 violations (22 passes, then 14 after its antenna round). A partial sign-off run (antenna, parasitics, slack, electrical, clocks) passes slack in both modes at every corner: setup +0.014 ns at ss, hold +0.013 ns at ff. Clocks pass (clock-pin slew 142.45 ps at tt). It still fails antenna (28 nets) and electrical (11 slew misses at ss, worst 1.813 ns behind wire14902, and that clkbuf_1 at 98.97 fF). DRC, LVS and the other checks have not run on H1h, and its clock tree reads 0.600 ns of skew, at the limit, because the skew step does not bound how late the delayed registers come (section 26). A whole recorded sign-off of H1h comes next.
- The detailed router on the kept wires can leave opens that its own count does not show (H1e's trunk). The repair now routes the five non-default-rule nets anew; on H1f the own clock check finds every clock net whole and sign-off's LVS passes.
- Size: the block has more than twice the planned cells; `KNOTS` = 33 is kept because 17 misses the accuracy bound (doc/plan.rst, section 12).
- The twelve bench runs took 43 s together in the sign-off run of H1g (53 s in H1f's, 46 s in H1r's), over the 40 s aim.
- Weaknesses found by reasoning: two writes to tile (0, 0) two cycles apart just before a frame start can lose the second refresh read. The registers run checks PARITY_ERRORS only as a range, since it leaves tile rows 8 to 31 at their power-up contents. The interface specification does not say whether the fetch of tile (0, 0) during reset may set FETCH_PARITY; the bench accepts both. One random generator feeds both the host's bus noise and the stimulus, so an added transfer reshuffles the rest of a run and some catches depend on the draw. The new check of a register write meeting a fetch read met it once in its run, so a change of transfer timing could leave that case unreached while the check still passes. The responder's wait for a low request after reset (register responder, line 99) cannot be reached with a reset of the specified minimum length, and is not tested.
- `make signoff` and `make handoff` have not run end to end from a clean checkout. G1 was built by `make` to detailed routing; H1 by the stage scripts; the final stages, GDS, sign-off and own checks ran on their folders.

## Building and testing

The project needs the installed `signoff` command (the sign-off of every check it names), Yosys with read_slang, OpenROAD, KLayout, Verilator, Icarus Verilog, Python 3 with numpy and pytest, GNU make, and the sky130A PDK under `$PDK_ROOT` with OpenROAD-flow-scripts' sky130hd platform under `$FLOW_HOME` (read in place, never copied).

The test command, which CI runs through `.ci/run`:

    make test

It runs the reference model's tests, `signoff run signoff/udcc.toml --only lock,design,bench,coverage,mutants`, the flow through global placement with its checks (unconstrained endpoints, constraints that match nothing, illegal macros, unconnected supply pins), `signoff run signoff/udcc.toml --early` on the global placement, the failing cases of the project's own checks, and the four-state reset simulation of the synthesized netlist.

`make eco` extracts the routed block in a session of its own (flow/udcc/eco_extract.tcl) and then runs the routed repair (flow/udcc/eco.tcl); ECO_TIMING=0 leaves its timing repair out, and ANTENNA_ROUNDS sets the antenna rounds after its first route (1 by default; H1f ran with 0). `make signoff` builds the block to GDS, runs `signoff run signoff/udcc.toml --record` (with `-j` from SIGNOFF_JOBS if set) and the project's own checks, and fails if any of them does. `make handoff` writes the hand-off views under `build/udcc/handoff`. Each stage (`make synth`, `floorplan`, `place-global`, `place`, `cts`, `global-route`, `grt-repair`, `detail-route`, `eco`, `final`, `gds`) saves a database under `build/udcc/` and reruns only when its inputs' content changes.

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
