# Chimneyswift-UDCC

Chimneyswift-UDCC is the under-display camera color compensator of an OLED display driver IC. It sits between the demura stage and the source-line formatter and carries two 10-bit RGB pixels per 80 MHz `pix_clk` cycle, without stalls, at a fixed latency of ten cycles. Pixels inside a 128 x 128 window over the camera are corrected in linear light by per-tile gains and offsets that age with the panel; every other pixel passes through bit for bit. The block is one flat sky130hd level, `udcc`, with ten sky130_sram_2kbyte_1rw1r_32x512_8 macros.

![placed layout](runs/udcc_placed.png)

The picture is the placed block of run P3 (runs/README.rst; flow of commit eb79cc5 on the RTL of commit 2393e55): gain macros in the two west columns, stress macros in the three east columns, the logic in the central band.

## Targets and measured results

The targets are those of the block implementation specification, Targets. The design is not signed off: no run has reached routing, and the `signoff` command has run only its function, project and early groups.

| Target | Specification | Measured | Run |
|---|---|---|---|
| Pixel clock | 80.0 MHz at ss_100C_1v60, 5% OCV, 3% setup uncertainty | WNS -0.333 ns, TNS -3.94 ns after placement, ideal clocks (not met) | P3 |
| Throughput | 160 Mpixel/s sustained | 160 Mpixel/s | bench `workload`, signoff at commit a51d51e |
| Pixel latency | fixed, at most 10 cycles | 10 cycles in all 12 runs | same |
| Pixel stream input and output delay | 8.1 ns of 12.5 ns outside | slack +0.441 ns to R1, +1.575 ns from R10, ideal clocks | P3 |
| Register port delay | 20 ns of 50 ns outside | slack +29.1 ns, ideal clocks | P3 |
| Hold | 50 ps uncertainty, slow and fast corner | +0.165 ns at ff_n40C_1v95, ideal clocks | P3 |
| Clock insertion delay and skew | at most 3.5 ns, within 0.6 ns | not measured: no clock tree yet | -- |
| Hold buffers | under 8% of cell area | not measured: no hold repair yet | -- |
| Modes, scan, clock gating | func and shift; 8 chains; clock gates | both SDC modes pass the early sign-off; scan flops in, chains not stitched; 337 clock gates | P3 |
| Utilization and outline | 45% on a 2:1 rectangle | 45.32%, core 4,167.1 x 2,083.5 um | P3, `make check-floorplan` |
| Static IR drop | within 3% per rail, 5 mW per active SRAM | not measured | -- |
| Size | about 37,000 placed cells | 69,362 synthesized; 79,770 placed cells and 77,186 taps (section "Open") | P3 |
| Testbench | all runs pass | 12 of 12; mutants 30 of 30, control 18 of 20 | signoff at commit a51d51e |

## Status

Closed:
- The interface specification (doc/interface.rst), the implementation plan (doc/plan.rst) and the review table (doc/design_review.rst), with the cases of the second review settled: every SRAM port clock gated and every read taken at the second edge, a regamma of sixteen octave bands (1.75 codes of error from code 16 up at gains 0.8 to 1.5, model test), the commit bit carried from R1 to R7, the 64-bit gain word staged and written in one cycle with hardware parity.
- The bit-accurate reference model, its 44 tests and the five generated cases.
- The full RTL at `KNOTS` = 33, and a testbench written from the specification: `signoff run signoff/udcc.toml --only lock,design,bench,mutants` passes (SIGNOFF PARTIAL) at commit a51d51e, with `FIGURE mpixels_per_second 160` and `FIGURE latency_cycles 10`.
- Constraints of both modes, and the flow from synthesis through detailed placement on the designed floorplan; placed WNS at the slow corner is within 5% of the period (run P3). `signoff run --early` passes on the global placement of P3.

Open:
- Setup is not met: WNS -0.333 ns in P3 (map access port enable from the reset fanout, the gain update's knot select, the regamma product rank). The frozen design needs 0.4 ns of setup slack for the kit-update ECO.
- Size: the block has about twice the planned cells. The plan's size rule would pick `KNOTS` = 17 (59,057 synthesized cells against 69,362); 33 is kept because 17 misses the accuracy bound of the interface specification, section 7.6, by up to 13.2 codes (plan, section 12).
- R1 and R10 are not yet placed against their pins; the logic sits in the middle of the band and the input paths keep only 0.44 ns.
- Not yet built or run: scan chain stitching and the shift simulation, the clock trees, routing, GDS, the full `signoff run` (timing with extracted parasitics, crossings, equivalence, gate-level simulation, power, IR drop, DRC, LVS), coverage in CI, the four-state reset simulation, the insertion delay, skew and hold-buffer scripts, the hand-off views and the kit-update ECO. RTL freeze is not declared.
- The twelve bench runs take 49 to 56 s together, over the 40 s aim.
- A COMMIT that lands between a frame's first pair entering R1 and reaching R7 (second review, case 3) is handled in the RTL by the carried commit bit, but the bench tests commits only between frames: the register port cannot place a COMMIT at a given pixel edge.
- The outline was sized for 1.04 mm2 of cells and taps and measured 1.09 mm2 (45.32%); the frozen outline is to be set from the measured area at 44.8%.
- Two control mutants survive (the read address load condition of the register file, and the fetch's write notice); no port-level difference was found for either.
- Weaknesses found by reasoning: the RTL assertions can fire before reset from a start with random bits in their own gating flops (5 of 30 seeds with `+verilator+rand+reset+2`); two writes to tile (0, 0) two cycles apart just before a frame start can lose the second refresh read.

## Building and testing

The project needs the installed `signoff` command (the sign-off of every check it names), Yosys with read_slang, OpenROAD, Verilator, KLayout's Python module, Python 3 with numpy and pytest, GNU make, and the sky130A PDK under `$PDK_ROOT` with OpenROAD-flow-scripts' sky130hd platform under `$FLOW_HOME` (read in place, never copied).

The test command, which CI runs through `.ci/run`:

    make test

It runs the reference model's tests, `signoff run signoff/udcc.toml --only lock,design,bench,mutants`, the flow through global placement with its checks (unconstrained endpoints, constraints that match nothing, illegal macros, unconnected supply pins), `signoff run signoff/udcc.toml --early` on the global placement, and the floorplan check's failing case.

Other targets: `make synth`, `make floorplan`, `make place-global`, `make place` (each stage saves a database under `build/udcc/` and reruns only when its inputs' content changes), `make check-floorplan`, `make early`, `make picture`.

## Contents

| Path | Contents |
|---|---|
| `doc/interface.rst` | interface specification: ports, registers, protocols, arithmetic, conflict outcomes |
| `doc/plan.rst` | implementation plan: pipeline, memories, floorplan, grid, clocking, budgets |
| `doc/design_review.rst` | review findings and the test or run that covers each |
| `rtl/` | SystemVerilog, one module per file |
| `tb/` | self-checking testbench, twelve runs |
| `model/` | bit-accurate Python reference model, its tests and the case generator |
| `tests/cases/` | generated model cases and the floorplan check's bad input |
| `constraints/` | SDC of the functional and scan shift modes |
| `flow/` | OpenROAD and Yosys scripts by stage |
| `scripts/` | floorplan check, synthesis report, layout picture |
| `signoff/` | sign-off configuration and the locked limits |
| `runs/` | run table, run records, layout picture and timing excerpt |
