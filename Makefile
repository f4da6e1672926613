# ============================================================================
# Makefile : udcc build, flow stages and checks
# ============================================================================

SHELL       := /bin/bash
.SHELLFLAGS := -o pipefail -c

DESIGN      ?= udcc
BUILD_DIR   ?= build/$(DESIGN)
SDC_FILE    ?= constraints/udcc_func.sdc
PYTHON      ?= python3
PYTHON_EXE  ?= $(PYTHON)
OPENROAD    ?= openroad
YOSYS       ?= yosys
FLOW_HOME   ?= /opt/orfs/flow
PDK_ROOT    ?= /opt/pdk

# RTL sources from the design description, else every file under rtl/
RTL_FILES   ?= $(shell if [ -f design.json ]; then $(PYTHON) -c 'import json; print(" ".join(json.load(open("design.json"))["files"]))'; else ls rtl/*.sv; fi)

export BUILD_DIR SDC_FILE FLOW_HOME PDK_ROOT RTL_FILES

# Stage outputs, in flow order
#   1_synth.v            mapped netlist at ss_100C_1v60 (signoff files.synth)
#   2_floorplan.odb      outline, macros, pins, scan flops, taps and grid
#   3_place_global.odb   port buffers and global placement
#   4_place.odb          repaired and legal placement
#   5_cts.odb            scan chains, clock trees, setup and hold repair
#   6_1_grt.odb          global routes, the tree's reroute and balance
#   6_1_repair.odb       repair on the global routes and antenna diodes
#   6_2_route.odb        detailed routes
#   6_3_route_repair.odb repair of the routed block where it misses
#   6_4_mend.odb         second repair round: what the first round's own
#                        changes and reroute left (slew, antenna)
#   6_5_antenna.odb      diodes beside the last pins that break an antenna rule
#   6_6_mend.odb         third repair round, by mend.tcl on 6_5_antenna.odb:
#                        what the second round's reroute broke
#   6_7_last.odb         last mends: scan order at the lockup latch, last
#                        pins that break an antenna rule
#   6_8_close.odb        closing round, by mend.tcl on 6_7_last.odb: what
#                        the last mends' route broke, and the clock skew
#   6_9_close.odb        second closing round on 6_8_close.odb; a round
#                        that finds nothing to mend saves its input as is
#   6_final.odb          fill; netlist, parasitics per corner, GDS beside it
# Each .odb has a .def beside it for the floorplan check and the picture.
SYNTH_NETLIST  := $(BUILD_DIR)/1_synth.v
FLOORPLAN_DB   := $(BUILD_DIR)/2_floorplan.odb
GLOBAL_DB      := $(BUILD_DIR)/3_place_global.odb
PLACE_DB       := $(BUILD_DIR)/4_place.odb
CTS_DB         := $(BUILD_DIR)/5_cts.odb
GRT_DB         := $(BUILD_DIR)/6_1_grt.odb
GRT_REPAIR_DB  := $(BUILD_DIR)/6_1_repair.odb
ROUTE_DB       := $(BUILD_DIR)/6_2_route.odb
ROUTE_REPAIR_DB := $(BUILD_DIR)/6_3_route_repair.odb
MEND_DB        := $(BUILD_DIR)/6_4_mend.odb
ANTENNA_DB     := $(BUILD_DIR)/6_5_antenna.odb
MEND2_DB       := $(BUILD_DIR)/6_6_mend.odb
LAST_DB        := $(BUILD_DIR)/6_7_last.odb
CLOSE_DB       := $(BUILD_DIR)/6_8_close.odb
CLOSE2_DB      := $(BUILD_DIR)/6_9_close.odb
# Setup target of the closing rounds' repair (ns): the nets that a round
# makes have no wire in its own view, and on R2 the last mends' +0.052 ns
# before their route read -0.048 ns at sign-off
CLOSE_SETUP_TARGET := 0.1
FINAL_DB       := $(BUILD_DIR)/6_final.odb
FINAL_GDS      := $(BUILD_DIR)/6_final.gds
LOG_DIR        := $(BUILD_DIR)/logs
STAMP_DIR      := $(BUILD_DIR)/stamps

FLOW_COMMON    := flow/common.tcl flow/udcc/setup.tcl
SRAM           := sky130_sram_2kbyte_1rw1r_32x512_8
SRAM_VIEWS     := $(PDK_ROOT)/sky130A/libs.ref/sky130_sram_macros
KIT_VIEWS      := $(BUILD_DIR)/kit/$(SRAM).lib $(BUILD_DIR)/kit/$(SRAM).lef

.PHONY: all synth floorplan place-global place cts global-route grt-repair detail-route route-repair mend antenna-fix mend-again last-mend close close-again final gds signoff handoff handoff-views ci-flow early check-floorplan \
        check-floorplan-fails check-floorplan-global check-floorplan-global-fails picture picture-routed kit clean FORCE test test-model test-bench early-global

all: place

# ----------------------------------------------------------------------------
# Content stamps
# ----------------------------------------------------------------------------

# A stamp holds the hash of its stage's inputs and the settings passed to
# it, and is rewritten only when that hash changes, so a stage re-runs on a
# change of content and never on a date alone.
define content_stamp
	@mkdir -p $(dir $@)
	@{ sha256sum $(sort $(1)); echo "$(2)"; } | sha256sum > $@.new
	@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; echo "inputs of $(notdir $(basename $@)) changed"; fi
endef

$(STAMP_DIR)/kit.hash: FORCE
	$(call content_stamp,$(SRAM_VIEWS)/lib/$(SRAM)_TT_1p8V_25C.lib $(SRAM_VIEWS)/lef/$(SRAM).lef,$(SRAM_LIB_EDIT) $(SRAM_LEF_EDIT))

$(STAMP_DIR)/synth.hash: FORCE $(KIT_VIEWS)
	$(call content_stamp,$(RTL_FILES) flow/udcc/synth.tcl flow/udcc/mux4_map.v $(FLOW_COMMON) $(KIT_VIEWS),$(RTL_FILES))

$(STAMP_DIR)/floorplan.hash: FORCE $(SYNTH_NETLIST)
	$(call content_stamp,$(SYNTH_NETLIST) flow/udcc/floorplan.tcl flow/udcc/pins.tcl flow/udcc/power_grid.tcl $(FLOW_COMMON) $(SDC_FILE),$(SDC_FILE))

$(STAMP_DIR)/place_global.hash: FORCE $(FLOORPLAN_DB)
	$(call content_stamp,$(FLOORPLAN_DB) flow/udcc/place_global.tcl $(FLOW_COMMON) $(SDC_FILE),$(SDC_FILE))

$(STAMP_DIR)/place.hash: FORCE $(GLOBAL_DB)
	$(call content_stamp,$(GLOBAL_DB) flow/udcc/place.tcl $(FLOW_COMMON) $(SDC_FILE),$(SDC_FILE))

$(STAMP_DIR)/cts.hash: FORCE $(PLACE_DB)
	$(call content_stamp,$(PLACE_DB) flow/udcc/cts.tcl flow/udcc/scan_chains.tcl flow/udcc/clock_gates.tcl flow/udcc/clock_tree.tcl $(FLOW_COMMON) $(SDC_FILE),$(SDC_FILE))

$(STAMP_DIR)/global_route.hash: FORCE $(CTS_DB)
	$(call content_stamp,$(CTS_DB) flow/udcc/global_route.tcl flow/udcc/tree_reroute.tcl flow/udcc/tip_balance.tcl $(FLOW_COMMON) $(SDC_FILE),$(SDC_FILE))

$(STAMP_DIR)/grt_repair.hash: FORCE $(GRT_DB)
	$(call content_stamp,$(GRT_DB) flow/udcc/grt_repair.tcl flow/udcc/repair.tcl $(FLOW_COMMON) $(SDC_FILE),$(SDC_FILE))

$(STAMP_DIR)/detail_route.hash: FORCE $(GRT_REPAIR_DB)
	$(call content_stamp,$(GRT_REPAIR_DB) flow/udcc/detail_route.tcl $(FLOW_COMMON),)

$(STAMP_DIR)/route_repair.hash: FORCE $(ROUTE_DB)
	$(call content_stamp,$(ROUTE_DB) flow/udcc/route_extract.tcl flow/udcc/route_repair.tcl flow/udcc/repair.tcl $(FLOW_COMMON) $(SDC_FILE),$(SDC_FILE))

$(STAMP_DIR)/mend.hash: FORCE $(ROUTE_REPAIR_DB)
	$(call content_stamp,$(ROUTE_REPAIR_DB) flow/udcc/route_extract.tcl flow/udcc/mend.tcl flow/udcc/repair.tcl $(FLOW_COMMON) $(SDC_FILE),$(SDC_FILE))

$(STAMP_DIR)/antenna_fix.hash: FORCE $(MEND_DB)
	$(call content_stamp,$(MEND_DB) flow/udcc/antenna_fix.tcl flow/udcc/repair.tcl $(FLOW_COMMON),)

$(STAMP_DIR)/mend_again.hash: FORCE $(ANTENNA_DB)
	$(call content_stamp,$(ANTENNA_DB) flow/udcc/route_extract.tcl flow/udcc/mend.tcl flow/udcc/repair.tcl $(FLOW_COMMON) $(SDC_FILE),$(SDC_FILE))

$(STAMP_DIR)/last_mend.hash: FORCE $(MEND2_DB)
	$(call content_stamp,$(MEND2_DB) flow/udcc/route_extract.tcl flow/udcc/last_mend.tcl flow/udcc/repair.tcl $(FLOW_COMMON) $(SDC_FILE),$(SDC_FILE))

$(STAMP_DIR)/close.hash: FORCE $(LAST_DB)
	$(call content_stamp,$(LAST_DB) flow/udcc/route_extract.tcl flow/udcc/mend.tcl flow/udcc/repair.tcl $(FLOW_COMMON) $(SDC_FILE),$(SDC_FILE) $(CLOSE_SETUP_TARGET))

$(STAMP_DIR)/close_again.hash: FORCE $(CLOSE_DB)
	$(call content_stamp,$(CLOSE_DB) flow/udcc/route_extract.tcl flow/udcc/mend.tcl flow/udcc/repair.tcl $(FLOW_COMMON) $(SDC_FILE),$(SDC_FILE) $(CLOSE_SETUP_TARGET))

$(STAMP_DIR)/final.hash: FORCE $(CLOSE2_DB)
	$(call content_stamp,$(CLOSE2_DB) flow/udcc/finish.tcl $(FLOW_COMMON) $(SDC_FILE),$(SDC_FILE))

$(STAMP_DIR)/gds.hash: FORCE $(FINAL_DB)
	$(call content_stamp,$(FINAL_DB:.odb=.def) $(GDS_INPUTS) $(KLAYOUT_TEMPLATE),)

# ----------------------------------------------------------------------------
# Run-time kit views
# ----------------------------------------------------------------------------

# The SRAM's Liberty without its 0.04 ns pin slew limit, which no cell meets
# and which stops repair, and its LEF with a gate area on every input, so
# that antenna repair protects the nets into it.
SRAM_LIB_EDIT := -e '/max_transition *: *0\.04 *;/d'
SRAM_LEF_EDIT := -e 's/^VERSION 5\.4 ;/VERSION 5.7 ;/' -e 's/^\( *\)DIRECTION INPUT ;/&\n\1ANTENNAGATEAREA 0.06 ;/'

kit: $(KIT_VIEWS)

$(BUILD_DIR)/kit/$(SRAM).lib: $(STAMP_DIR)/kit.hash
	@mkdir -p $(dir $@)
	{ echo "/* generated by the udcc Makefile from the kit's $(SRAM) view, pin slew limits removed */"; \
	  sed $(SRAM_LIB_EDIT) $(SRAM_VIEWS)/lib/$(SRAM)_TT_1p8V_25C.lib; } > $@

$(BUILD_DIR)/kit/$(SRAM).lef: $(STAMP_DIR)/kit.hash
	@mkdir -p $(dir $@)
	{ echo "# generated by the udcc Makefile from the kit's $(SRAM) view, gate areas added"; \
	  sed $(SRAM_LEF_EDIT) $(SRAM_VIEWS)/lef/$(SRAM).lef; } > $@

# ----------------------------------------------------------------------------
# Flow stages
# ----------------------------------------------------------------------------

synth: $(SYNTH_NETLIST)

$(SYNTH_NETLIST): $(STAMP_DIR)/synth.hash
	@mkdir -p $(LOG_DIR) $(BUILD_DIR)/reports
	$(YOSYS) -c flow/udcc/synth.tcl 2>&1 | tee $(LOG_DIR)/1_synth.log > /dev/null
	$(PYTHON) scripts/synth_units.py $(BUILD_DIR)/reports/synth_units.json | tee $(BUILD_DIR)/reports/synth_units.txt

floorplan: $(FLOORPLAN_DB)

$(FLOORPLAN_DB): $(STAMP_DIR)/floorplan.hash | $(KIT_VIEWS)
	@mkdir -p $(LOG_DIR) $(BUILD_DIR)/reports
	$(OPENROAD) -no_init -exit flow/udcc/floorplan.tcl 2>&1 | tee $(LOG_DIR)/2_floorplan.log

place-global: $(GLOBAL_DB)

$(GLOBAL_DB): $(STAMP_DIR)/place_global.hash | $(KIT_VIEWS)
	@mkdir -p $(LOG_DIR) $(BUILD_DIR)/reports
	$(OPENROAD) -no_init -exit flow/udcc/place_global.tcl 2>&1 | tee $(LOG_DIR)/3_place_global.log

place: $(PLACE_DB)

$(PLACE_DB): $(STAMP_DIR)/place.hash | $(KIT_VIEWS)
	@mkdir -p $(LOG_DIR) $(BUILD_DIR)/reports
	$(OPENROAD) -no_init -exit flow/udcc/place.tcl 2>&1 | tee $(LOG_DIR)/4_place.log

cts: $(CTS_DB)

$(CTS_DB): $(STAMP_DIR)/cts.hash | $(KIT_VIEWS)
	@mkdir -p $(LOG_DIR) $(BUILD_DIR)/reports
	$(OPENROAD) -no_init -exit flow/udcc/cts.tcl 2>&1 | tee $(LOG_DIR)/5_cts.log

global-route: $(GRT_DB)

$(GRT_DB): $(STAMP_DIR)/global_route.hash | $(KIT_VIEWS)
	@mkdir -p $(LOG_DIR) $(BUILD_DIR)/reports
	$(OPENROAD) -no_init -exit flow/udcc/global_route.tcl 2>&1 | tee $(LOG_DIR)/6_1_grt.log

grt-repair: $(GRT_REPAIR_DB)

$(GRT_REPAIR_DB): $(STAMP_DIR)/grt_repair.hash | $(KIT_VIEWS)
	@mkdir -p $(LOG_DIR) $(BUILD_DIR)/reports
	$(OPENROAD) -no_init -exit flow/udcc/grt_repair.tcl 2>&1 | tee $(LOG_DIR)/6_1_repair.log

detail-route: $(ROUTE_DB)

$(ROUTE_DB): $(STAMP_DIR)/detail_route.hash | $(KIT_VIEWS)
	@mkdir -p $(LOG_DIR) $(BUILD_DIR)/reports
	$(OPENROAD) -no_init -exit flow/udcc/detail_route.tcl 2>&1 | tee $(LOG_DIR)/6_2_route.log

route-repair: $(ROUTE_REPAIR_DB)

$(ROUTE_REPAIR_DB): $(STAMP_DIR)/route_repair.hash | $(KIT_VIEWS)
	@mkdir -p $(LOG_DIR) $(BUILD_DIR)/reports
	$(OPENROAD) -no_init -exit flow/udcc/route_extract.tcl 2>&1 | tee $(LOG_DIR)/6_3_route_repair_extract.log
	$(OPENROAD) -no_init -exit flow/udcc/route_repair.tcl 2>&1 | tee $(LOG_DIR)/6_3_route_repair.log

mend: $(MEND_DB)

$(MEND_DB): $(STAMP_DIR)/mend.hash | $(KIT_VIEWS)
	@mkdir -p $(LOG_DIR) $(BUILD_DIR)/reports
	EXTRACT_FROM=6_3_route_repair EXTRACT_TO=6_4_mend $(OPENROAD) -no_init -exit flow/udcc/route_extract.tcl 2>&1 | tee $(LOG_DIR)/6_4_mend_extract.log
	$(OPENROAD) -no_init -exit flow/udcc/mend.tcl 2>&1 | tee $(LOG_DIR)/6_4_mend.log

antenna-fix: $(ANTENNA_DB)

$(ANTENNA_DB): $(STAMP_DIR)/antenna_fix.hash | $(KIT_VIEWS)
	@mkdir -p $(LOG_DIR) $(BUILD_DIR)/reports
	$(OPENROAD) -no_init -exit flow/udcc/antenna_fix.tcl 2>&1 | tee $(LOG_DIR)/6_5_antenna.log

mend-again: $(MEND2_DB)

$(MEND2_DB): $(STAMP_DIR)/mend_again.hash | $(KIT_VIEWS)
	@mkdir -p $(LOG_DIR) $(BUILD_DIR)/reports
	EXTRACT_FROM=6_5_antenna EXTRACT_TO=6_6_mend $(OPENROAD) -no_init -exit flow/udcc/route_extract.tcl 2>&1 | tee $(LOG_DIR)/6_6_mend_extract.log
	MEND_FROM=6_5_antenna MEND_TO=6_6_mend $(OPENROAD) -no_init -exit flow/udcc/mend.tcl 2>&1 | tee $(LOG_DIR)/6_6_mend.log

last-mend: $(LAST_DB)

$(LAST_DB): $(STAMP_DIR)/last_mend.hash | $(KIT_VIEWS)
	@mkdir -p $(LOG_DIR) $(BUILD_DIR)/reports
	EXTRACT_FROM=6_6_mend EXTRACT_TO=6_7_last $(OPENROAD) -no_init -exit flow/udcc/route_extract.tcl 2>&1 | tee $(LOG_DIR)/6_7_last_extract.log
	$(OPENROAD) -no_init -exit flow/udcc/last_mend.tcl 2>&1 | tee $(LOG_DIR)/6_7_last.log

close: $(CLOSE_DB)

$(CLOSE_DB): $(STAMP_DIR)/close.hash | $(KIT_VIEWS)
	@mkdir -p $(LOG_DIR) $(BUILD_DIR)/reports
	EXTRACT_FROM=6_7_last EXTRACT_TO=6_8_close $(OPENROAD) -no_init -exit flow/udcc/route_extract.tcl 2>&1 | tee $(LOG_DIR)/6_8_close_extract.log
	MEND_FROM=6_7_last MEND_TO=6_8_close MEND_SETUP_TARGET=$(CLOSE_SETUP_TARGET) $(OPENROAD) -no_init -exit flow/udcc/mend.tcl 2>&1 | tee $(LOG_DIR)/6_8_close.log

close-again: $(CLOSE2_DB)

$(CLOSE2_DB): $(STAMP_DIR)/close_again.hash | $(KIT_VIEWS)
	@mkdir -p $(LOG_DIR) $(BUILD_DIR)/reports
	EXTRACT_FROM=6_8_close EXTRACT_TO=6_9_close $(OPENROAD) -no_init -exit flow/udcc/route_extract.tcl 2>&1 | tee $(LOG_DIR)/6_9_close_extract.log
	MEND_FROM=6_8_close MEND_TO=6_9_close MEND_SETUP_TARGET=$(CLOSE_SETUP_TARGET) $(OPENROAD) -no_init -exit flow/udcc/mend.tcl 2>&1 | tee $(LOG_DIR)/6_9_close.log

final: $(FINAL_DB)

$(FINAL_DB): $(STAMP_DIR)/final.hash | $(KIT_VIEWS)
	@mkdir -p $(LOG_DIR) $(BUILD_DIR)/reports
	$(OPENROAD) -no_init -exit flow/udcc/finish.tcl 2>&1 | tee $(LOG_DIR)/6_final.log

# ----------------------------------------------------------------------------
# GDS
# ----------------------------------------------------------------------------

# The DEF is streamed with the kit's cell layouts and the SRAM's layout
# merged in.  The layer file is written into the build folder, because
# KLayout finds its LEF files relative to the DEF.
KLAYOUT_TEMPLATE := $(FLOW_HOME)/platforms/sky130hd/sky130hd.lyt
GDS_INPUTS       := $(PDK_ROOT)/sky130A/libs.ref/sky130_fd_sc_hd/gds/sky130_fd_sc_hd.gds \
                    $(SRAM_VIEWS)/gds/$(SRAM).gds

gds: $(FINAL_GDS)

$(FINAL_GDS): $(STAMP_DIR)/gds.hash | $(KIT_VIEWS)
	@mkdir -p $(LOG_DIR) $(BUILD_DIR)/kit
	$(PYTHON) $(FLOW_HOME)/util/generate_klayout_tech.py --template $(KLAYOUT_TEMPLATE) \
	    --output $(BUILD_DIR)/kit/klayout.lyt --reference-dir $(BUILD_DIR) \
	    --lef-files $(FLOW_HOME)/platforms/sky130hd/lef/sky130_fd_sc_hd.tlef \
	    $(FLOW_HOME)/platforms/sky130hd/lef/sky130_fd_sc_hd_merged.lef $(BUILD_DIR)/kit/$(SRAM).lef
	klayout -zz -rd design_name=$(DESIGN) -rd in_def=$(FINAL_DB:.odb=.def) \
	    -rd in_files="$(GDS_INPUTS)" -rd seal_file="" -rd out_file=$@ \
	    -rd tech_file=$(BUILD_DIR)/kit/klayout.lyt -rd layer_map="" \
	    -r $(FLOW_HOME)/util/def2stream.py 2>&1 | tee $(LOG_DIR)/6_gds.log

# ----------------------------------------------------------------------------
# Checks
# ----------------------------------------------------------------------------

# Stage under the floorplan check: the latest placed database, judged as
# the stage that its name gives
CHECK_DEF   ?= $(if $(wildcard $(PLACE_DB)),$(PLACE_DB:.odb=.def),$(GLOBAL_DB:.odb=.def))
CHECK_STAGE ?= $(if $(findstring 3_place_global,$(CHECK_DEF)),global,$(if $(findstring 4_place,$(CHECK_DEF)),placed,routed))
CHECK_ARGS  ?=
FLOORPLAN_CHECK = $(PYTHON) scripts/check_floorplan.py --ports rtl/udcc.sv \
    --lef $(FLOW_HOME)/platforms/sky130hd/lef/sky130_fd_sc_hd_merged.lef --lef $(BUILD_DIR)/kit/$(SRAM).lef

check-floorplan:
	$(FLOORPLAN_CHECK) --def $(CHECK_DEF) --stage $(CHECK_STAGE) --settings flow/udcc/setup.tcl $(CHECK_ARGS)

# The check must fail on a floorplan with a pin on the wrong edge, and on
# one with a south pin outside the south gap, and say so
check-floorplan-fails:
	@mkdir -p $(BUILD_DIR)
	@if $(PYTHON) scripts/check_floorplan.py --def tests/cases/wrong_pin_side.def \
	    --settings flow/udcc/setup.tcl --ports tests/cases/wrong_pin_side.sv \
	    --lef tests/cases/wrong_pin_side.lef > $(BUILD_DIR)/wrong_pin_side.out; then \
	    cat $(BUILD_DIR)/wrong_pin_side.out; echo "check_floorplan.py passed a pin on the wrong edge"; exit 1; fi
	@grep -E '^pins_(west|east) .* FAIL' $(BUILD_DIR)/wrong_pin_side.out
	@echo "check_floorplan.py failed on the wrong pin side, as it must"
	@if $(PYTHON) scripts/check_floorplan.py --def tests/cases/wrong_south_gap.def \
	    --settings flow/udcc/setup.tcl --ports tests/cases/wrong_pin_side.sv \
	    --lef tests/cases/wrong_pin_side.lef > $(BUILD_DIR)/wrong_south_gap.out; then \
	    cat $(BUILD_DIR)/wrong_south_gap.out; echo "check_floorplan.py passed a south pin outside the south gap"; exit 1; fi
	@grep -E '^south_pins_outside_gap 1 FAIL' $(BUILD_DIR)/wrong_south_gap.out
	@echo "check_floorplan.py failed on a south pin outside the south gap, as it must"

# The global placement that CI builds, held to what that stage fixes:
# outline, macros, keep-outs, pins, the met5 rule and the settings
check-floorplan-global: $(GLOBAL_DB) | $(KIT_VIEWS)
	$(MAKE) --no-print-directory check-floorplan CHECK_DEF=$(GLOBAL_DB:.odb=.def) \
	    | tee $(BUILD_DIR)/reports/check_floorplan_global.txt

# Copies of that global placement with one fault each, and copies of the
# settings with one value off its target.  The check must fail on every
# copy, with the line given below.  The copies are checked side by side
# (about 2 s and 200 MB each), and the faulty DEFs are deleted once all
# have failed as they must.
FAULT_DIR := $(BUILD_DIR)/floorplan_faults

check-floorplan-global-fails: $(GLOBAL_DB) | $(KIT_VIEWS)
	@rm -rf $(FAULT_DIR)
	$(PYTHON) tests/cases/global_placement_faults/generate.py --def $(GLOBAL_DB:.odb=.def) \
	    --settings flow/udcc/setup.tcl --sram-lef $(BUILD_DIR)/kit/$(SRAM).lef --out $(FAULT_DIR)
	@for copy in $(FAULT_DIR)/*.def $(FAULT_DIR)/*.tcl; do \
	    if [ "$${copy##*.}" = def ]; then inputs="--def $$copy --settings flow/udcc/setup.tcl"; \
	    else inputs="--def $(GLOBAL_DB:.odb=.def) --settings $$copy"; fi; \
	    { $(FLOORPLAN_CHECK) --stage global $$inputs; echo "exit $$?"; } > $${copy%.*}.out 2>&1 & \
	done; wait
	@for out in $(FAULT_DIR)/*.out; do \
	    grep -q '^exit 1$$' $$out || { cat $$out; echo "check_floorplan.py passed $$(basename $$out .out)"; exit 1; }; \
	done
	@grep -E '^core_aspect_ratio [0-9.]+ FAIL' $(FAULT_DIR)/core_aspect_wrong.out
	@grep -E '^macros 9 FAIL' $(FAULT_DIR)/macro_missing.out
	@grep -E '^macro_orientation_wrong 5 FAIL' $(FAULT_DIR)/north_row_flipped.out
	@grep -E '^macro_edge_channel_um 20\.00 FAIL' $(FAULT_DIR)/macro_in_edge_channel.out
	@grep -E '^macro_gap_um 30\.00 FAIL' $(FAULT_DIR)/macro_in_channel.out
	@grep -E '^south_gap_um -[0-9.]+ FAIL' $(FAULT_DIR)/south_gap_swapped.out
	@grep -E '^pins_west 62 FAIL' $(FAULT_DIR)/pin_on_east_edge.out
	@grep -E '^pins_east 64 FAIL' $(FAULT_DIR)/pin_on_east_edge.out
	@grep -E '^pins_west_in_order no FAIL' $(FAULT_DIR)/pin_order_broken.out
	@grep -E '^pins_west_layer met3,met4 FAIL' $(FAULT_DIR)/pin_layer_wrong.out
	@grep -E '^pin_layers met2,met3,met5 FAIL' $(FAULT_DIR)/pin_on_met5.out
	@grep -E '^south_pins_outside_gap 1 FAIL' $(FAULT_DIR)/south_pin_outside_gap.out
	@grep -E '^met5_nets VGND,VPWR,pix_clk FAIL' $(FAULT_DIR)/signal_strap_on_met5.out
	@grep -E '^settings_utilization_target_pct 50\.0 FAIL' $(FAULT_DIR)/utilization_target_high.out
	@grep -E '^settings_edge_channel_um 30\.0 FAIL' $(FAULT_DIR)/edge_channel_narrow.out
	@grep -E '^settings_macro_gap_um 50\.0 FAIL' $(FAULT_DIR)/macro_gap_narrow.out
	@grep -E '^settings_signal_layers met1-met5 FAIL' $(FAULT_DIR)/signal_layers_met5.out
	@grep -E '^settings_clock_layers met3-met5 FAIL' $(FAULT_DIR)/clock_layers_met5.out
	@rm -f $(FAULT_DIR)/*.def
	@echo "check_floorplan.py failed on every faulty copy of the global placement, as it must"

# Synthesis through global placement, with the checks that CI holds it to
# inside the flow (check_setup, SDC objects that match nothing, macro
# legality and supply pins) and the floorplan check on that placement and
# on its faulty copies
ci-flow: $(GLOBAL_DB) check-floorplan-fails check-floorplan-global check-floorplan-global-fails

early: $(PLACE_DB)
	signoff run signoff/udcc.toml --early $(PLACE_DB)

# Run record of the placed block: a small picture and the worst endpoints
picture: runs/udcc_placed.png runs/udcc_place_timing.txt

runs/udcc_placed.png: $(PLACE_DB) scripts/layout_picture.py
	$(PYTHON_EXE) scripts/layout_picture.py $(PLACE_DB:.odb=.def) $@ \
	    $(FLOW_HOME)/platforms/sky130hd/lef/sky130_fd_sc_hd.tlef \
	    $(FLOW_HOME)/platforms/sky130hd/lef/sky130_fd_sc_hd_merged.lef $(BUILD_DIR)/kit/$(SRAM).lef

# The routed block: met3 and met4 wires over the macros
picture-routed: $(FINAL_DB) scripts/layout_picture.py
	$(PYTHON_EXE) scripts/layout_picture.py --routing $(FINAL_DB:.odb=.def) runs/udcc_routed.png \
	    $(FLOW_HOME)/platforms/sky130hd/lef/sky130_fd_sc_hd.tlef \
	    $(FLOW_HOME)/platforms/sky130hd/lef/sky130_fd_sc_hd_merged.lef $(BUILD_DIR)/kit/$(SRAM).lef

runs/udcc_place_timing.txt: $(PLACE_DB)
	{ echo "Worst setup endpoints of the placed block at ss_100C_1v60, ideal clocks"; \
	  echo "(from $(BUILD_DIR)/reports/4_place.endpoints.rpt, written by flow/common.tcl)"; echo; \
	  grep -E '^(tns|wns|worst slack)' $(BUILD_DIR)/reports/4_place.timing.rpt; echo; \
	  cat $(BUILD_DIR)/reports/4_place.endpoints.rpt; } > $@

# ----------------------------------------------------------------------------
# Tests (the README's test command and CI)
# ----------------------------------------------------------------------------

SIGNOFF_OUT ?= build/signoff

test: test-model test-bench ci-flow early-global check-floorplan-fails checks-fail-cases reset-xsim eco-kit-test eco-checks-fail-cases

# Reference model, its accuracy bounds, and that the committed cases are its own
test-model:
	$(PYTHON) -m pytest -q -p no:cacheprovider model/

# Locked limits, design description, the twelve bench runs, coverage and mutants
test-bench:
	signoff run signoff/udcc.toml --only lock,design,bench,coverage,mutants --out $(SIGNOFF_OUT)/ci

# Constraints and taps of the global placement in every mode and corner
early-global: $(GLOBAL_DB)
	signoff run signoff/udcc.toml --early $(GLOBAL_DB) --out $(SIGNOFF_OUT)/early

# ----------------------------------------------------------------------------
# Sign-off
# ----------------------------------------------------------------------------

# Rebuilds the block to GDS, then runs every check of the sign-off command
# and the project's own scripts, then builds the kit-update ECO from the
# block and signs it off the same way (mk/eco.mk).  Each part runs even
# when an earlier one failed, and the target fails if any did.
# SIGNOFF_JOBS sets the cores of the sign-off command (its own default if unset)
signoff: $(FINAL_GDS)
	@status=0; \
	signoff run signoff/udcc.toml -D results=$(BUILD_DIR) --record $(if $(SIGNOFF_JOBS),-j $(SIGNOFF_JOBS)) || status=1; \
	$(MAKE) --no-print-directory checks || status=1; \
	$(MAKE) --no-print-directory check-floorplan CHECK_DEF=$(FINAL_DB:.odb=.def) CHECK_ARGS=--judge-scan \
	    | tee $(BUILD_DIR)/reports/check_floorplan_final.txt || status=1; \
	$(MAKE) --no-print-directory checks-fail-cases check-floorplan-fails || status=1; \
	$(MAKE) --no-print-directory eco-signoff ECO_FROZEN_DIR=$(BUILD_DIR) || status=1; \
	exit $$status

# ----------------------------------------------------------------------------
# Hand-off views
# ----------------------------------------------------------------------------

# GDS, abstract, netlist, parasitics, a timing model at each corner and the
# constraints of each mode with their values resolved, under
# $(BUILD_DIR)/handoff.
HANDOFF_DIR     := $(BUILD_DIR)/handoff
HANDOFF_CORNERS := ss_100C_1v60 tt_025C_1v80 ff_n40C_1v95

# Views of the frozen block, then of the ECO (mk/eco.mk), each in its own
# folder
handoff: handoff-views eco-handoff

handoff-views: $(FINAL_GDS)
	@mkdir -p $(HANDOFF_DIR)
	for corner in $(HANDOFF_CORNERS); do \
	    HANDOFF_VIEW=model HANDOFF_CORNER=$$corner HANDOFF_SPEF_CORNER=$$corner \
	        $(OPENROAD) -no_init -exit flow/udcc/handoff.tcl 2>&1 | tee $(LOG_DIR)/handoff_$$corner.log || exit 1; \
	done
	for mode in func shift; do \
	    SDC_FILE=constraints/udcc_$$mode.sdc HANDOFF_VIEW=constraints HANDOFF_CORNER=ss_100C_1v60 \
	        HANDOFF_SPEF_CORNER=ss_100C_1v60 $(OPENROAD) -no_init -exit flow/udcc/handoff.tcl 2>&1 \
	        | tee $(LOG_DIR)/handoff_$$mode.log || exit 1; \
	done
	HANDOFF_VIEW=abstract HANDOFF_CORNER=ss_100C_1v60 HANDOFF_SPEF_CORNER=ss_100C_1v60 \
	    $(OPENROAD) -no_init -exit flow/udcc/handoff.tcl 2>&1 | tee $(LOG_DIR)/handoff_abstract.log
	$(PYTHON) scripts/order_pins.py --rtl rtl/udcc.sv --top udcc \
	    --lef $(HANDOFF_DIR)/udcc.lef --netlist $(HANDOFF_DIR)/udcc.v
	cp $(FINAL_GDS) $(HANDOFF_DIR)/udcc.gds
	for corner in $(HANDOFF_CORNERS); do cp $(BUILD_DIR)/6_final_$$corner.spef $(HANDOFF_DIR)/udcc_$$corner.spef; done

include mk/checks.mk
include mk/eco.mk

clean:
	rm -rf $(BUILD_DIR)

FORCE:
