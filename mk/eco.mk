# ============================================================================
# eco.mk : kit update for the ECO, its checks and tests
# ============================================================================

SHELL       := /bin/bash
.SHELLFLAGS := -o pipefail -c

PYTHON        ?= python3
OPENROAD      ?= openroad
FLOW_HOME     ?= /opt/orfs/flow
PDK_ROOT      ?= /opt/pdk
ECO_BUILD_DIR ?= build/udcc_eco

export FLOW_HOME PDK_ROOT

ECO_KIT_DIR      := $(ECO_BUILD_DIR)/kit
ECO_CHECKS_DIR   := $(ECO_BUILD_DIR)/checks
ECO_TEST_DIR     := $(ECO_BUILD_DIR)/kit_test
ECO_CASES        := tests/cases/kit_update

# Kit inputs, read in place
ECO_LIBERTY_DIR  := $(PDK_ROOT)/sky130A/libs.ref/sky130_fd_sc_hd/lib
ECO_LIBERTY      := $(foreach corner,ss_100C_1v60 tt_025C_1v80 ff_n40C_1v95, \
                        $(ECO_LIBERTY_DIR)/sky130_fd_sc_hd__$(corner).lib)
ECO_RCX_DIR      := $(PDK_ROOT)/sky130A/libs.tech/openlane
ECO_RCX_CORNERS  := min nom max
ECO_RCX_KIT      := $(foreach corner,$(ECO_RCX_CORNERS),$(ECO_RCX_DIR)/rules.openrcx.sky130A.$(corner).calibre)
ECO_TECH_LEF     := $(FLOW_HOME)/platforms/sky130hd/lef/sky130_fd_sc_hd.tlef
ECO_PLATFORM_RC  := $(FLOW_HOME)/platforms/sky130hd/setRC.tcl

# Next kit revision
ECO_DONT_USE     := $(ECO_KIT_DIR)/dont_use.txt $(ECO_KIT_DIR)/dont_use.tcl
ECO_LAYER_RC     := $(ECO_KIT_DIR)/layer_rc.tcl
ECO_RCX_RULES    := $(foreach corner,$(ECO_RCX_CORNERS),$(ECO_KIT_DIR)/rules.openrcx.sky130A.$(corner).calibre)

# Netlist that check-banned judges, DEF or Verilog
BANNED_NETLIST   ?= $(ECO_BUILD_DIR)/6_final.def

.PHONY: eco-kit check-banned check-eco-changes eco-kit-test eco-checks-fail-cases

eco-kit: $(ECO_DONT_USE) $(ECO_LAYER_RC) $(ECO_RCX_RULES)

# ----------------------------------------------------------------------------
# Kit update
# ----------------------------------------------------------------------------

$(ECO_DONT_USE) &: scripts/kit_update.py $(ECO_LIBERTY)
	$(PYTHON) scripts/kit_update.py dont-use $(addprefix --liberty ,$(ECO_LIBERTY)) --out $(ECO_KIT_DIR)

$(ECO_LAYER_RC): scripts/kit_update.py flow/common.tcl flow/udcc/setup.tcl $(ECO_PLATFORM_RC)
	$(PYTHON) scripts/kit_update.py layer-rc --flow flow --out $(ECO_KIT_DIR)

$(ECO_RCX_RULES) &: scripts/kit_update.py $(ECO_RCX_KIT) $(ECO_TECH_LEF)
	$(PYTHON) scripts/kit_update.py rules --tech-lef $(ECO_TECH_LEF) \
	    $(addprefix --rules ,$(ECO_RCX_KIT)) --out $(ECO_KIT_DIR)

# ----------------------------------------------------------------------------
# ECO stages
# ----------------------------------------------------------------------------

# The ECO starts from the frozen block's final database and saves each stage
# in its own folder:
#   7_0_frozen_CORNER.spef  the frozen layout extracted with the new rules
#   7_1_swap.odb            banned instances replaced, changed cells legalized
#   7_2_repair.odb          repair on the frozen wires as the new rules
#                           extract them, then the detailed route
#   7_3_mend.odb            a second round on its own extraction, routed
#   7_final.odb             fill; netlist, parasitics per corner, GDS beside it
ECO_FROZEN_DIR ?= build/udcc
ECO_STAMPS     := $(ECO_BUILD_DIR)/stamps
ECO_LOGS       := $(ECO_BUILD_DIR)/logs
ECO_COMMON     := flow/common.tcl flow/udcc/setup.tcl flow/udcc/repair.tcl flow/udcc/eco_setup.tcl
ECO_KIT_FILES  := $(ECO_KIT_DIR)/dont_use.txt $(ECO_LAYER_RC) $(ECO_RCX_RULES)
ECO_ENV        := BUILD_DIR=$(ECO_BUILD_DIR) FROZEN_DIR=$(ECO_FROZEN_DIR) SDC_FILE=constraints/udcc_func.sdc

.PHONY: eco-views eco-extract-frozen eco-swap eco-repair eco-mend eco-final eco-gds eco-signoff eco-handoff

eco-views:
	@$(MAKE) --no-print-directory kit BUILD_DIR=$(ECO_BUILD_DIR)

$(ECO_STAMPS)/extract_frozen.hash: FORCE $(ECO_FROZEN_DIR)/6_final.def $(ECO_KIT_FILES)
	$(call content_stamp,$(ECO_FROZEN_DIR)/6_final.def flow/udcc/eco_extract.tcl $(ECO_COMMON) $(ECO_KIT_FILES),$(ECO_FROZEN_DIR))

$(ECO_BUILD_DIR)/7_0_frozen_ss_100C_1v60.spef: $(ECO_STAMPS)/extract_frozen.hash | eco-views $(ECO_KIT_FILES)
	@mkdir -p $(ECO_LOGS) $(ECO_BUILD_DIR)/reports
	$(ECO_ENV) EXTRACT_FROM=$(ECO_FROZEN_DIR)/6_final.odb EXTRACT_TO=7_0_frozen \
	    $(OPENROAD) -no_init -exit flow/udcc/eco_extract.tcl 2>&1 | tee $(ECO_LOGS)/7_0_extract.log

eco-extract-frozen: $(ECO_BUILD_DIR)/7_0_frozen_ss_100C_1v60.spef

$(ECO_STAMPS)/swap.hash: FORCE $(ECO_BUILD_DIR)/7_0_frozen_ss_100C_1v60.spef
	$(call content_stamp,$(ECO_FROZEN_DIR)/6_final.def flow/udcc/eco_swap.tcl $(ECO_COMMON) $(ECO_KIT_FILES) $(SDC_FILE),$(ECO_FROZEN_DIR))

$(ECO_BUILD_DIR)/7_1_swap.odb: $(ECO_STAMPS)/swap.hash
	@mkdir -p $(ECO_LOGS) $(ECO_BUILD_DIR)/reports
	$(ECO_ENV) $(OPENROAD) -no_init -exit flow/udcc/eco_swap.tcl 2>&1 | tee $(ECO_LOGS)/7_1_swap.log

eco-swap: $(ECO_BUILD_DIR)/7_1_swap.odb

$(ECO_STAMPS)/repair.hash: FORCE $(ECO_BUILD_DIR)/7_1_swap.odb
	$(call content_stamp,$(ECO_BUILD_DIR)/7_1_swap.def flow/udcc/eco_repair.tcl $(ECO_COMMON) $(ECO_KIT_FILES) $(SDC_FILE),)

$(ECO_BUILD_DIR)/7_2_repair.odb: $(ECO_STAMPS)/repair.hash
	@mkdir -p $(ECO_LOGS) $(ECO_BUILD_DIR)/reports
	$(ECO_ENV) REPAIR_FROM=7_1_swap REPAIR_TO=7_2_repair REPAIR_SPEF=7_0_frozen \
	    $(OPENROAD) -no_init -exit flow/udcc/eco_repair.tcl 2>&1 | tee $(ECO_LOGS)/7_2_repair.log

eco-repair: $(ECO_BUILD_DIR)/7_2_repair.odb

$(ECO_STAMPS)/mend.hash: FORCE $(ECO_BUILD_DIR)/7_2_repair.odb
	$(call content_stamp,$(ECO_BUILD_DIR)/7_2_repair.def flow/udcc/eco_extract.tcl flow/udcc/eco_repair.tcl $(ECO_COMMON) $(ECO_KIT_FILES) $(SDC_FILE),)

$(ECO_BUILD_DIR)/7_3_mend.odb: $(ECO_STAMPS)/mend.hash
	@mkdir -p $(ECO_LOGS) $(ECO_BUILD_DIR)/reports
	$(ECO_ENV) EXTRACT_FROM=$(ECO_BUILD_DIR)/7_2_repair.odb EXTRACT_TO=7_3_mend \
	    $(OPENROAD) -no_init -exit flow/udcc/eco_extract.tcl 2>&1 | tee $(ECO_LOGS)/7_3_extract.log
	$(ECO_ENV) REPAIR_FROM=7_2_repair REPAIR_TO=7_3_mend REPAIR_SPEF=7_3_mend \
	    $(OPENROAD) -no_init -exit flow/udcc/eco_repair.tcl 2>&1 | tee $(ECO_LOGS)/7_3_mend.log

eco-mend: $(ECO_BUILD_DIR)/7_3_mend.odb

ECO_LAST       ?= 7_3_mend
ECO_FINAL_DB   := $(ECO_BUILD_DIR)/7_final.odb
ECO_FINAL_GDS  := $(ECO_BUILD_DIR)/7_final.gds

$(ECO_STAMPS)/final.hash: FORCE $(ECO_BUILD_DIR)/$(ECO_LAST).odb
	$(call content_stamp,$(ECO_BUILD_DIR)/$(ECO_LAST).def flow/udcc/eco_finish.tcl $(ECO_COMMON) $(ECO_KIT_FILES) $(SDC_FILE),$(ECO_LAST))

$(ECO_FINAL_DB): $(ECO_STAMPS)/final.hash
	@mkdir -p $(ECO_LOGS) $(ECO_BUILD_DIR)/reports
	$(ECO_ENV) FINISH_FROM=$(ECO_LAST) $(OPENROAD) -no_init -exit flow/udcc/eco_finish.tcl 2>&1 | tee $(ECO_LOGS)/7_final.log

eco-final: $(ECO_FINAL_DB)

$(ECO_STAMPS)/gds.hash: FORCE $(ECO_FINAL_DB)
	$(call content_stamp,$(ECO_FINAL_DB:.odb=.def) $(GDS_INPUTS) $(KLAYOUT_TEMPLATE),)

$(ECO_FINAL_GDS): $(ECO_STAMPS)/gds.hash
	@mkdir -p $(ECO_LOGS)
	$(PYTHON) $(FLOW_HOME)/util/generate_klayout_tech.py --template $(KLAYOUT_TEMPLATE) \
	    --output $(ECO_KIT_DIR)/klayout.lyt --reference-dir $(ECO_BUILD_DIR) \
	    --lef-files $(FLOW_HOME)/platforms/sky130hd/lef/sky130_fd_sc_hd.tlef \
	    $(FLOW_HOME)/platforms/sky130hd/lef/sky130_fd_sc_hd_merged.lef $(ECO_KIT_DIR)/$(SRAM).lef
	klayout -zz -rd design_name=$(DESIGN) -rd in_def=$(ECO_FINAL_DB:.odb=.def) \
	    -rd in_files="$(GDS_INPUTS)" -rd seal_file="" -rd out_file=$@ \
	    -rd tech_file=$(ECO_KIT_DIR)/klayout.lyt -rd layer_map="" \
	    -r $(FLOW_HOME)/util/def2stream.py 2>&1 | tee $(ECO_LOGS)/7_gds.log

eco-gds: $(ECO_FINAL_GDS)

# ----------------------------------------------------------------------------
# ECO sign-off and hand-off
# ----------------------------------------------------------------------------

# The sign-off command on the ECO configuration, then the own checks of the
# final folder and the ECO's own figures; every part runs, and the target
# fails if any failed
ECO_CHECK_SETTINGS := BUILD_DIR=$(ECO_BUILD_DIR) CHECKS_DIR=$(ECO_CHECKS_DIR) \
    CLOCK_DB=$(ECO_FINAL_DB) CLOCK_SPEF_STEM=$(ECO_BUILD_DIR)/7_final HOLD_DEF=$(ECO_FINAL_DB:.odb=.def) \
    RESET_NETLIST=$(ECO_FROZEN_DIR)/1_synth.v FINAL_NETLIST=$(ECO_BUILD_DIR)/7_final.v

eco-signoff: $(ECO_FINAL_GDS)
	@status=0; \
	signoff run signoff/udcc_eco.toml -D results=$(ECO_BUILD_DIR) -D frozen=$(ECO_FROZEN_DIR) -D kit=$(ECO_KIT_DIR) \
	    --record $(if $(SIGNOFF_JOBS),-j $(SIGNOFF_JOBS)) || status=1; \
	$(MAKE) --no-print-directory checks $(ECO_CHECK_SETTINGS) || status=1; \
	$(MAKE) --no-print-directory check-floorplan BUILD_DIR=$(ECO_BUILD_DIR) CHECK_DEF=$(ECO_FINAL_DB:.odb=.def) \
	    CHECK_ARGS=--judge-scan | tee $(ECO_CHECKS_DIR)/check_floorplan_final.txt || status=1; \
	$(MAKE) --no-print-directory check-banned BANNED_NETLIST=$(ECO_FINAL_DB:.odb=.def) || status=1; \
	$(MAKE) --no-print-directory check-eco-changes ECO_FROZEN_DEF=$(ECO_FROZEN_DIR)/6_final.def \
	    ECO_FINAL_DEF=$(ECO_FINAL_DB:.odb=.def) || status=1; \
	$(MAKE) --no-print-directory eco-checks-fail-cases || status=1; \
	exit $$status

# The frozen hand-off recipe on a folder that names the ECO's final views as
# the frozen ones, so that the views come from the new rules' parasitics
ECO_HANDOFF_STAGE := $(ECO_BUILD_DIR)/handoff_stage

eco-handoff: $(ECO_FINAL_GDS)
	@test -f $(ECO_FROZEN_DIR)/6_final.odb || { echo "eco-handoff: no frozen block in $(ECO_FROZEN_DIR)"; exit 1; }
	@mkdir -p $(ECO_HANDOFF_STAGE)
	ln -sfn $(abspath $(ECO_FINAL_DB)) $(ECO_HANDOFF_STAGE)/6_final.odb
	ln -sfn $(abspath $(ECO_FINAL_GDS)) $(ECO_HANDOFF_STAGE)/6_final.gds
	ln -sfn $(abspath $(ECO_KIT_DIR)) $(ECO_HANDOFF_STAGE)/kit
	for corner in $(HANDOFF_CORNERS); do \
	    ln -sfn $(abspath $(ECO_BUILD_DIR))/7_final_$$corner.spef $(ECO_HANDOFF_STAGE)/6_final_$$corner.spef; done
	$(MAKE) --no-print-directory handoff-views BUILD_DIR=$(ECO_HANDOFF_STAGE) -o $(ECO_HANDOFF_STAGE)/6_final.gds
	rm -rf $(ECO_BUILD_DIR)/handoff
	cp -rL $(ECO_HANDOFF_STAGE)/handoff $(ECO_BUILD_DIR)/handoff

# ----------------------------------------------------------------------------
# Checks
# ----------------------------------------------------------------------------

check-banned: $(ECO_KIT_DIR)/dont_use.txt
	@mkdir -p $(ECO_CHECKS_DIR)
	$(PYTHON) scripts/check_banned_cells.py --dont-use $< --netlist $(BANNED_NETLIST) \
	    | tee $(ECO_CHECKS_DIR)/banned_cells.txt

# Changed share of the frozen standard cells, against the specification's 8%
ECO_FROZEN_DEF   ?= build/udcc/6_final.def
ECO_FINAL_DEF    ?= $(ECO_BUILD_DIR)/7_final.def

check-eco-changes: $(ECO_KIT_DIR)/dont_use.txt
	@mkdir -p $(ECO_CHECKS_DIR)
	$(PYTHON) scripts/eco_changes.py $(ECO_FROZEN_DEF) $(ECO_FINAL_DEF) --banned $< \
	    | tee $(ECO_CHECKS_DIR)/eco_changes.txt

# ----------------------------------------------------------------------------
# Tests
# ----------------------------------------------------------------------------

# The change count must fail on a case with four of ten cells changed and a
# banned cell left
ECO_CHANGES_CASE := tests/cases/eco_changes_over

eco-checks-fail-cases: $(ECO_KIT_DIR)/dont_use.txt
	@mkdir -p $(ECO_TEST_DIR)
	@if $(PYTHON) scripts/eco_changes.py $(ECO_CHANGES_CASE)/frozen.def $(ECO_CHANGES_CASE)/eco.def \
	    --banned $< > $(ECO_TEST_DIR)/eco_changes_over.out 2>&1; then \
	    cat $(ECO_TEST_DIR)/eco_changes_over.out; echo "eco_changes.py passed four of ten cells changed"; exit 1; fi
	@grep -E '^changed_share_pct 40.00 FAIL' $(ECO_TEST_DIR)/eco_changes_over.out
	@grep -E '^banned_left 1 FAIL' $(ECO_TEST_DIR)/eco_changes_over.out
	@echo "eco_changes.py failed on the over-limit case, as it must"

# Each part must pass on the generated kit and fail on its bad input.  The
# rules file without met2 is the kit's nominal file with every Metal 3
# section (OpenRCX's number for met2) dropped, made here so that nothing
# of the kit is committed.
ECO_WITHOUT_MET2 := $(ECO_TEST_DIR)/without_met2/rules.openrcx.sky130A.nom.calibre

eco-kit-test: eco-kit
	@mkdir -p $(ECO_TEST_DIR) $(dir $(ECO_WITHOUT_MET2))

	BUILD_DIR=$(ECO_TEST_DIR) KIT_TEST_DEF=$(ECO_CASES)/wires.def KIT_LAYER_RC=$(ECO_LAYER_RC) \
	    $(OPENROAD) -no_init -exit $(ECO_CASES)/layer_rc.tcl > $(ECO_TEST_DIR)/layer_rc.out 2>&1 \
	    || { cat $(ECO_TEST_DIR)/layer_rc.out; exit 1; }
	@grep -v '^\[INFO' $(ECO_TEST_DIR)/layer_rc.out | sed -n '/^corner/,$$p'
	@if BUILD_DIR=$(ECO_TEST_DIR) KIT_TEST_DEF=$(ECO_CASES)/wires.def KIT_LAYER_RC=/dev/null \
	    $(OPENROAD) -no_init -exit $(ECO_CASES)/layer_rc.tcl > $(ECO_TEST_DIR)/layer_rc_frozen.out 2>&1; then \
	    cat $(ECO_TEST_DIR)/layer_rc_frozen.out; echo "layer_rc.tcl passed the frozen layer RC"; exit 1; fi
	@grep -E '^kit_layer_rc [0-9]+ FAIL' $(ECO_TEST_DIR)/layer_rc_frozen.out
	@echo "layer_rc.tcl failed on the frozen layer RC, as it must"

	KIT_TEST_DEF=$(ECO_CASES)/wires.def KIT_RULES_DIR=$(ECO_RCX_DIR) NEW_RULES_DIR=$(ECO_KIT_DIR) \
	    $(OPENROAD) -no_init -exit $(ECO_CASES)/extract_wires.tcl > $(ECO_TEST_DIR)/extract_wires.out 2>&1 \
	    || { cat $(ECO_TEST_DIR)/extract_wires.out; exit 1; }
	@grep -v '^\[INFO' $(ECO_TEST_DIR)/extract_wires.out | sed -n '/^corner/,$$p'
	@if KIT_TEST_DEF=$(ECO_CASES)/wires.def KIT_RULES_DIR=$(ECO_RCX_DIR) NEW_RULES_DIR=$(ECO_RCX_DIR) \
	    $(OPENROAD) -no_init -exit $(ECO_CASES)/extract_wires.tcl > $(ECO_TEST_DIR)/extract_kit.out 2>&1; then \
	    cat $(ECO_TEST_DIR)/extract_kit.out; echo "extract_wires.tcl passed the kit's own rules"; exit 1; fi
	@grep -E '^kit_rules_scaling [0-9]+ FAIL' $(ECO_TEST_DIR)/extract_kit.out
	@echo "extract_wires.tcl failed on the kit's own rules, as it must"

	awk '/^Metal / { skip = ($$2 == 3) } !skip' $(ECO_RCX_DIR)/rules.openrcx.sky130A.nom.calibre > $(ECO_WITHOUT_MET2)
	@if $(PYTHON) scripts/kit_update.py rules --tech-lef $(ECO_TECH_LEF) --rules $(ECO_WITHOUT_MET2) \
	    --out $(ECO_TEST_DIR)/without_met2_scaled > $(ECO_TEST_DIR)/without_met2.out 2>&1; then \
	    cat $(ECO_TEST_DIR)/without_met2.out; echo "kit_update.py scaled rules that lack met2"; exit 1; fi
	@grep -E 'error: .* lacks met2 ' $(ECO_TEST_DIR)/without_met2.out
	@echo "kit_update.py stopped on the rules that lack met2, as it must"

	@if $(PYTHON) scripts/kit_update.py dont-use --liberty $(ECO_CASES)/no_delay_cells.lib \
	    --out $(ECO_TEST_DIR)/no_delay_cells > $(ECO_TEST_DIR)/no_delay_cells.out 2>&1; then \
	    cat $(ECO_TEST_DIR)/no_delay_cells.out; echo "kit_update.py passed a pattern that matches no cell"; exit 1; fi
	@grep -E 'error: pattern dlygate4sd2_\* matches no cell' $(ECO_TEST_DIR)/no_delay_cells.out
	@echo "kit_update.py stopped on the pattern that matches no cell, as it must"

	@if $(PYTHON) scripts/check_banned_cells.py --dont-use $(ECO_KIT_DIR)/dont_use.txt \
	    --netlist $(ECO_CASES)/banned_cells.v > $(ECO_TEST_DIR)/banned_cells.out 2>&1; then \
	    cat $(ECO_TEST_DIR)/banned_cells.out; echo "check_banned_cells.py passed four banned instances"; exit 1; fi
	@cat $(ECO_TEST_DIR)/banned_cells.out
	@grep -E '^ +sky130_fd_sc_hd__mux4_2 +2$$' $(ECO_TEST_DIR)/banned_cells.out > /dev/null
	@grep -E '^banned_instances 4 FAIL' $(ECO_TEST_DIR)/banned_cells.out > /dev/null
	@echo "check_banned_cells.py failed on the four banned instances, as it must"
	$(PYTHON) scripts/check_banned_cells.py --dont-use $(ECO_KIT_DIR)/dont_use.txt \
	    --netlist $(ECO_CASES)/banned_cells_clean.def
