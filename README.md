# Chimneyswift-UDCC

Chimneyswift-UDCC is the under-display camera color compensator of an OLED display driver IC. It sits between the demura stage and the source-line formatter and carries two 10-bit RGB pixels per 80 MHz `pix_clk` cycle, without stalls, at a fixed latency of ten cycles. Pixels inside a 128 x 128 window over the camera are corrected in linear light by per-tile gains and offsets that age with the panel; every other pixel passes through bit for bit. The block is one flat sky130hd level, `udcc`, with ten sky130_sram_2kbyte_1rw1r_32x512_8 macros.

![routed layout](runs/udcc_routed.png)

The picture is the routed block of run F4br (runs/README.rst, section 16: F4b's detailed route taken to its final stage without the routed repair), drawn by scripts/layout_picture.py as `make picture-routed` draws it: met3 in grey and met4 in brown over the ten macros, gain macros in the two west columns and stress macros in the three east columns, with the logic in the central band. The logic reaches only about 3 mm east of the core's west edge, so the band's eastern 1.2 mm holds little more than grid straps.

## Targets and measured results

The targets are those of the block implementation specification, Targets. The design is not signed off. RTL freeze is declared at commit 2b7d071 (doc/plan.rst, section 13, which lists the two changes since). Unless the row says otherwise, figures come from run F3c, F3's global route (flow of commit 6dadf31) routed to the end with the flow of commit a6bab0f, without an antenna round and without the routed repair (runs/README.rst, sections 12 and 14), and from `signoff run signoff/udcc.toml -D results=build/f3c --record` on it at commit e5b7183 (runs/signoff.csv). Rows that name F4b come from the committed flow of commit 0f8e56d, built by `make` to detailed routing (0 router violations) and taken to its final stage and GDS without the routed repair, which has not run on it (runs/README.rst, section 16); the sign-off command has not run on F4b. Paths through the SRAMs are timed on their typical-only Liberty view, so those figures, power and IR drop are estimates.

| Target | Specification | Measured | Run |
|---|---|---|---|
| Pixel clock | 80.0 MHz at ss_100C_1v60, 5% OCV, 3% setup uncertainty | WNS -3.284 ns, 666 endpoints, 251.3 ns in all, with extracted parasitics and no routed repair (not met) | F3c, sign-off |
| Hold | 50 ps uncertainty, slow and fast corner | func: -0.518 ns (ss), -0.244 ns (ff); shift: -1.031 ns (ss) on pix_rst_n into its synchronizer (not met) | F3c, sign-off |
| Clock insertion delay and skew | at most 3.5 ns, within 0.6 ns | 4.431 ns and 0.795 ns with the rebuilt tree on the routed layout before the routed repair (not met); F3c's tree gave 4.336 ns and 1.619 ns | F4b, `make check-clock-tree`; F3c |
| Clock-pin slew | at most 150 ps at tt | 205.95 ps, 2,084 of 14,401 pins over (not met); the rebuilt tree on F4br gives 184.8 ps, 151 of 18,205 clock input pins over, read in a side session with OpenSTA, not by the sign-off command (not met) | F3c, sign-off; F4br |
| Port skew | registers on port paths within 3% of the period or 500 ps of the mean | passes at every corner | F3c, sign-off |
| Throughput | 160 Mpixel/s sustained | 160 Mpixel/s | bench `workload`, sign-off |
| Pixel latency | fixed, at most 10 cycles | 10 cycles in all 12 runs | same |
| Hold buffers | under 8% of cell area | 0.46% | F3c, `make checks` |
| Modes, scan, clock gating | func and shift; 8 chains; clock gates | 8 chains complete, length spread 0.00%, one lockup latch; flush pattern and complement through all 8 on the final netlist | F3c, `check_floorplan.py --judge-scan`, `make scan-flush` |
| Utilization and outline | 45% on a 2:1 rectangle | 44.72%, core 4,303.30 x 2,151.52 um (aspect 2.0001), before the routed repair and its diodes; F3c: 45.37% | F4b final DEF, `check_floorplan.py --judge-scan` |
| Routing and layout | met1 to met4 for signals, met5 for straps; DRC and LVS clean | routing check and LVS pass; the kit's DRC deck (SRAM layouts black-boxed, density not checked) finds one npc.2 spacing in the logic at (3122.86, 665.14) um (not met); 1,967 nets break an antenna rule (not met) | F3c, sign-off |
| Static IR drop | within 3% per rail, 5 mW per active SRAM | 0.03% on VPWR, 0.02% on VGND at 107.9 mW, fed over every met5 pin shape (estimate: zero-delay activity, typical SRAM power, ideal supplies at the pins) | F3c, sign-off |
| Size | about 37,000 placed cells | 69,056 synthesized cells; 84,888 placed cells and 81,029 taps after the tree in F2b | F3, F2b |
| Four-state reset | no control output unknown after reset | 0 unknown on the synthesized and the final netlist | F3c, `make reset-xsim`, `reset-xsim-final` |
| Testbench | all runs pass, coverage 90% | 12 of 12 on the RTL and on both netlists from random starts (gatesim 24 of 24); lines 99.06%, branches 97.79%; mutants 28 of 30 and 18 of 20 | sign-off on F3c |

## Status

Closed:
- The interface specification (doc/interface.rst), the implementation plan (doc/plan.rst) and the review table (doc/design_review.rst).
- The bit-accurate reference model, its 44 tests and the five generated cases.
- The RTL at `KNOTS` = 33, frozen at commit 2b7d071, and a testbench written from the specification. The testbench reads back map words that it never wrote, so that every run passes from random power-up state on the RTL and at gate level. `signoff run signoff/udcc.toml --only lock,design,bench,coverage,mutants` passes, and CI runs it.
- The flow as make stages from synthesis to GDS and hand-off views. F3c was routed to 0 router violations, filled, extracted per corner with the kit's maximum, nominal and minimum rules, and streamed to GDS with the SRAM layouts merged. `signoff run signoff/udcc.toml --record` ran whole on it in both modes at all three corners (SIGNOFF FAIL: 24 checks pass; drc, clocks and electrical fail; antenna and slack are open; runs/signoff.csv). rtl and gatesim now pass, and the shift-mode crossing misses of F2c are gone. Every failing item is listed in signoff/pending with its figure; the list was written after that run, which therefore reads FAIL rather than OPEN.
- Hand-off views of F2c (build folder only, not committed): GDS, abstract LEF and netlist in the RTL's port order, a timing model per corner each written in a session of its own without the ports' driving cells, SPEF per corner, and the resolved SDC of each mode. They were not made again for F3c.
- The project's own checks, each with a failing case that CI runs: clock insertion delay, skew and clock-path slew; hold-buffer share; four-state reset simulation; scan flush through all chains; floorplan, pins, layers, chain completeness and balance; pin order of the hand-off views.

Open (signoff/pending holds one row for each failing item):
- DRC: one npc.2 spacing at (3122.86, 665.14) um on F3c, where a mirrored and2_0 abuts an a311oi_1. It is a notch in the merged nitride poly cut of the two cells. Every edge-profile pair of the netlist's 219 masters was run through the kit's deck, and only and2_0's left edge and conb_1 make such a notch, so the flow now pads and2_0 as it pads conb_1 (commit 180bfdc). No routed layout with the padding has been checked yet.
- Setup, hold and electrical limits are not met on F3c, which went to its final stage without the routed repair. The repair ran (slew and capacitance first, then setup from -0.963 to -0.431 ns on the flow's view, then hold), but the reroute of the changed nets stopped with DRT-1010 (non-orthogonal wires) on 195 nets. The stage now destroys every signal wire after the incremental global route and routes the block again. On F3c's routed database (run F3e, 68 min of routing, checked by `signoff run --only parasitics,slack,electrical,clocks,antenna`, not recorded) setup came to -1.316 ns on 80 endpoints, functional hold was met at every corner, and 124 pins stayed over the slew limit and 36 over their capacitance at ss. F3e's capacitance misses start at buffers that the repair itself added, whose nets had no extracted parasitics. The stage now sizes those nets once more on placement estimates (commit d6063a1); the routed layout of that stage has not been made.
- Shift-mode hold misses by 1.031 ns (0.995 ns on F3e, the only endpoint there) from pix_rst_n into its synchronizer. The flow now repairs hold from both reset pins after the tree and in the routed repair (commit 180bfdc), but no routed layout of that flow has been signed off.
- The clock targets are not met. The rebuilt tree (commit e5b7183, doc/plan.rst section 7.1.1) routed in F4b gives 4.431 ns of insertion delay and 0.795 ns of skew at ss (F3c's tree: 4.336 ns and 1.619 ns) and 184.8 ps of clock-pin slew at tt. On global routes of F3's placement it had been estimated at 3.589 ns and 0.658 ns (trial T6), so routed wires add about 0.8 ns that the tips were not balanced for.
- 1,967 nets break an antenna rule on F3c, which had no antenna round. One round cost F2c a 2 h 10 min reroute and left 414. Repair on the global routes stopped on the first route's overflow (run F3b). The diodes now go in at the routed repair, ahead of its full reroute. On F3c's routed database that step inserted 16,320 diodes for 1,967 nets at a 50% ratio margin (trial ecoant, stopped before the reroute), so the reroute that follows has not been measured.
- Global routing keeps overflow: 551 gcells on F3, 423 on F4b. F4, the first run of the flow from synthesis on the larger core, overflowed by 7,302 because its core came out a hair under twice its height and global placement took bins twice as wide as tall (9% more wire). The width is now rounded up (commit 0f8e56d), and F4b, the same flow with that fix, reached global route with the overflow above and WNS -1.653 ns (runs/README.rst, section 16). F4b's routed repair, final stage and sign-off have not run.
- Size: the block has more than twice the planned cells; `KNOTS` = 33 is kept because 17 misses the accuracy bound (doc/plan.rst, section 12).
- The twelve bench runs take 44 s together in the sign-off run, over the 40 s aim.
- Weaknesses found by reasoning: two writes to tile (0, 0) two cycles apart just before a frame start can lose the second refresh read. The registers run checks PARITY_ERRORS only as a range, since it leaves tile rows 8 to 31 at their power-up contents. The interface specification does not say whether the fetch of tile (0, 0) during reset may set FETCH_PARITY; the bench accepts both.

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
