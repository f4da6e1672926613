# ============================================================================
# checks.mk : project checks beyond sign-off, and their failing cases
# ============================================================================

# Every recipe pipes through tee, so a failing check must fail the pipe
SHELL       := /bin/bash
.SHELLFLAGS := -o pipefail -c

BUILD_DIR   ?= build/udcc
PYTHON      ?= python3
OPENROAD    ?= openroad
FLOW_HOME   ?= /opt/orfs/flow
PDK_ROOT    ?= /opt/pdk
CHECKS_DIR  ?= build/checks

export FLOW_HOME PDK_ROOT

CHECKS_SRAM      := sky130_sram_2kbyte_1rw1r_32x512_8
CHECKS_CELL_LEFS := $(FLOW_HOME)/platforms/sky130hd/lef/sky130_fd_sc_hd.tlef \
                    $(FLOW_HOME)/platforms/sky130hd/lef/sky130_fd_sc_hd_merged.lef

# Routed database, its parasitics per corner, and the netlists
CLOCK_DB        ?= $(BUILD_DIR)/6_final.odb
CLOCK_SPEF_STEM ?= $(BUILD_DIR)/6_final
CLOCK_CORNERS   ?= ss_100C_1v60 ff_n40C_1v95
CLOCK_MODES     ?= func shift
HOLD_DEF        ?= $(BUILD_DIR)/6_final.def
RESET_NETLIST   ?= $(BUILD_DIR)/1_synth.v
FINAL_NETLIST   ?= $(BUILD_DIR)/6_final.v
SCAN_NETLIST    ?= $(FINAL_NETLIST)
SRAM_CORNERS    ?= ss_100C_1v60 tt_025C_1v80 ff_n40C_1v95

.PHONY: checks check-clock-tree check-sram-slew check-hold-buffers reset-xsim reset-xsim-final \
        scan-flush checks-fail-cases

checks: check-clock-tree check-sram-slew check-hold-buffers reset-xsim reset-xsim-final scan-flush

# ----------------------------------------------------------------------------
# Checks of the built block
# ----------------------------------------------------------------------------

# One session per mode and corner.  Every run is made and kept, and the
# target fails afterwards if any of them failed.
check-clock-tree:
	@mkdir -p $(CHECKS_DIR)
	@rm -f $(CHECKS_DIR)/clock_tree.txt
	@status=0; \
	for mode in $(CLOCK_MODES); do \
	    for corner in $(CLOCK_CORNERS); do \
	        log=$(CHECKS_DIR)/clock_tree_$${mode}_$$corner.log; \
	        if ! CHECK_DB=$(CLOCK_DB) CHECK_SDC=constraints/udcc_$$mode.sdc CHECK_MODE=$$mode \
	            CHECK_CORNER=$$corner CHECK_SPEF=$(CLOCK_SPEF_STEM)_$$corner.spef \
	            CHECK_MACRO_LIBS=$(BUILD_DIR)/kit/$(CHECKS_SRAM).lib \
	            $(OPENROAD) -no_init -exit scripts/check_clock_tree.tcl > $$log 2>&1; then \
	            status=1; echo "clock tree check failed in $$mode at $$corner, see $$log"; \
	        fi; \
	        grep -E ' (PASS|FAIL|INFO)( |$$)' $$log | tee -a $(CHECKS_DIR)/clock_tree.txt; \
	    done; \
	done; \
	exit $$status

# One session per corner, in functional mode, kept and judged as above
check-sram-slew:
	@mkdir -p $(CHECKS_DIR)
	@rm -f $(CHECKS_DIR)/sram_slew.txt
	@status=0; \
	for corner in $(SRAM_CORNERS); do \
	    log=$(CHECKS_DIR)/sram_slew_$$corner.log; \
	    if ! CHECK_DB=$(CLOCK_DB) CHECK_SDC=constraints/udcc_func.sdc CHECK_CORNER=$$corner \
	        CHECK_SPEF=$(CLOCK_SPEF_STEM)_$$corner.spef \
	        CHECK_MACRO_LIBS=$(BUILD_DIR)/kit/$(CHECKS_SRAM).lib \
	        $(OPENROAD) -no_init -exit scripts/check_sram_slew.tcl > $$log 2>&1; then \
	        status=1; echo "SRAM pin slew check failed at $$corner, see $$log"; \
	    fi; \
	    grep -E ' (PASS|FAIL|INFO)( |$$)' $$log | tee -a $(CHECKS_DIR)/sram_slew.txt; \
	done; \
	exit $$status

check-hold-buffers:
	@mkdir -p $(CHECKS_DIR)
	$(PYTHON) scripts/check_hold_buffers.py --def $(HOLD_DEF) --lef $(word 2,$(CHECKS_CELL_LEFS)) \
	    --lef $(BUILD_DIR)/kit/$(CHECKS_SRAM).lef | tee $(CHECKS_DIR)/hold_buffers.txt

reset-xsim:
	@mkdir -p $(CHECKS_DIR)
	scripts/reset_xsim.sh $(RESET_NETLIST) $(CHECKS_DIR)/reset_xsim | tee $(CHECKS_DIR)/reset_xsim.txt

# The synthesized netlist ties scan_out low, so the stitched chains' outputs
# are judged on the final netlist.
reset-xsim-final:
	@mkdir -p $(CHECKS_DIR)
	scripts/reset_xsim.sh $(FINAL_NETLIST) $(CHECKS_DIR)/reset_xsim_final \
	    | tee $(CHECKS_DIR)/reset_xsim_final.txt

scan-flush:
	@mkdir -p $(CHECKS_DIR)
	$(PYTHON) scripts/scan_flush.py $(SCAN_NETLIST) --work $(CHECKS_DIR)/scan_flush \
	    | tee $(CHECKS_DIR)/scan_flush.txt

# ----------------------------------------------------------------------------
# Failing cases
# ----------------------------------------------------------------------------

# Each check must fail on its bad input, on the figure that the input breaks.
# The kit's own SRAM views serve here, so no build is needed.
FAIL_DIR    := $(CHECKS_DIR)/fail_cases
KIT_SRAM    := $(PDK_ROOT)/sky130A/libs.ref/sky130_sram_macros
CLOCK_CASE  := tests/cases/clock_tree_over
CLOCK_CASE_SETTINGS := CHECK_DB=$(CLOCK_CASE)/clock_tree_over.v CHECK_TOP=clock_tree_over \
    CHECK_LEFS="$(CHECKS_CELL_LEFS) $(KIT_SRAM)/lef/$(CHECKS_SRAM).lef" \
    CHECK_MACRO_LIBS=$(KIT_SRAM)/lib/$(CHECKS_SRAM)_TT_1p8V_25C.lib \
    CHECK_SDC=$(CLOCK_CASE)/clock_tree_over.sdc
SRAM_CASE   := tests/cases/sram_slew_over
SRAM_CASE_SETTINGS := CHECK_DB=$(SRAM_CASE)/sram_slew_over.v CHECK_TOP=sram_slew_over \
    CHECK_LEFS="$(CHECKS_CELL_LEFS) $(KIT_SRAM)/lef/$(CHECKS_SRAM).lef" \
    CHECK_MACRO_LIBS=$(KIT_SRAM)/lib/$(CHECKS_SRAM)_TT_1p8V_25C.lib \
    CHECK_SDC=$(SRAM_CASE)/sram_slew_over.sdc

checks-fail-cases:
	@mkdir -p $(FAIL_DIR)
	@if $(CLOCK_CASE_SETTINGS) CHECK_SPEF=$(CLOCK_CASE)/clock_tree_over.spef \
	    $(OPENROAD) -no_init -exit scripts/check_clock_tree.tcl > $(FAIL_DIR)/clock_tree_over.out 2>&1; then \
	    cat $(FAIL_DIR)/clock_tree_over.out; echo "check_clock_tree.tcl passed an over-limit tree"; exit 1; fi
	@grep -E '^pix_clk_insertion_ns [0-9.]+ FAIL' $(FAIL_DIR)/clock_tree_over.out
	@grep -E '^pix_clk_skew_ns [0-9.]+ FAIL' $(FAIL_DIR)/clock_tree_over.out
	@grep -E '^clock_slew_max_ns_func_ss_100C_1v60 [0-9.]+ FAIL' $(FAIL_DIR)/clock_tree_over.out
	@echo "check_clock_tree.tcl failed on the over-limit tree, as it must"

	@if $(CLOCK_CASE_SETTINGS) CHECK_SPEF=tests/cases/clock_tree_unannotated/unannotated.spef \
	    $(OPENROAD) -no_init -exit scripts/check_clock_tree.tcl > $(FAIL_DIR)/clock_tree_unannotated.out 2>&1; then \
	    cat $(FAIL_DIR)/clock_tree_unannotated.out; echo "check_clock_tree.tcl passed a tree without parasitics"; exit 1; fi
	@grep -E '^clock_nets_without_parasitics [1-9][0-9]* FAIL' $(FAIL_DIR)/clock_tree_unannotated.out
	@echo "check_clock_tree.tcl failed on clock nets without parasitics, as it must"

	@if $(SRAM_CASE_SETTINGS) CHECK_SRAM_PINS=22 CHECK_SPEF=$(SRAM_CASE)/sram_slew_over.spef \
	    $(OPENROAD) -no_init -exit scripts/check_sram_slew.tcl > $(FAIL_DIR)/sram_slew_over.out 2>&1; then \
	    cat $(FAIL_DIR)/sram_slew_over.out; echo "check_sram_slew.tcl passed a weakly driven address"; exit 1; fi
	@grep -E '^sram_pin_slew_max_ns_ss_100C_1v60 [0-9.]+ FAIL' $(FAIL_DIR)/sram_slew_over.out
	@grep -E '^sram_pin_slew_violations_ss_100C_1v60 9 FAIL' $(FAIL_DIR)/sram_slew_over.out
	@echo "check_sram_slew.tcl failed on the weakly driven address, as it must"

	@if $(SRAM_CASE_SETTINGS) CHECK_SPEF=$(SRAM_CASE)/sram_slew_over.spef \
	    $(OPENROAD) -no_init -exit scripts/check_sram_slew.tcl > $(FAIL_DIR)/sram_slew_count.out 2>&1; then \
	    cat $(FAIL_DIR)/sram_slew_count.out; echo "check_sram_slew.tcl passed 22 pins for 220"; exit 1; fi
	@grep -E '^sram_pins_ss_100C_1v60 22 FAIL' $(FAIL_DIR)/sram_slew_count.out
	@echo "check_sram_slew.tcl failed on a short pin count, as it must"

	@if $(SRAM_CASE_SETTINGS) CHECK_SRAM_PINS=22 CHECK_SPEF=$(SRAM_CASE)/unannotated.spef \
	    $(OPENROAD) -no_init -exit scripts/check_sram_slew.tcl > $(FAIL_DIR)/sram_slew_unannotated.out 2>&1; then \
	    cat $(FAIL_DIR)/sram_slew_unannotated.out; echo "check_sram_slew.tcl passed pins without parasitics"; exit 1; fi
	@grep -E '^sram_pins_without_parasitics_ss_100C_1v60 9 FAIL' $(FAIL_DIR)/sram_slew_unannotated.out
	@echo "check_sram_slew.tcl failed on address pins without parasitics, as it must"

	@if $(PYTHON) scripts/check_hold_buffers.py --def tests/cases/hold_buffers_over/hold_buffers_over.def \
	    --lef $(word 2,$(CHECKS_CELL_LEFS)) > $(FAIL_DIR)/hold_buffers_over.out 2>&1; then \
	    cat $(FAIL_DIR)/hold_buffers_over.out; echo "check_hold_buffers.py passed too many hold buffers"; exit 1; fi
	@grep -E '^hold_buffer_area_pct [0-9.]+ FAIL' $(FAIL_DIR)/hold_buffers_over.out
	@echo "check_hold_buffers.py failed on too many hold buffers, as it must"

	@if scripts/reset_xsim.sh tests/cases/reset_unknown/udcc.v $(FAIL_DIR)/reset_unknown \
	    > $(FAIL_DIR)/reset_unknown.out 2>&1; then \
	    cat $(FAIL_DIR)/reset_unknown.out; echo "reset_xsim.sh passed an unknown out_valid"; exit 1; fi
	@grep -E '^unknown out_valid ' $(FAIL_DIR)/reset_unknown.out
	@grep -E '^reset_unknown_outputs 1 FAIL' $(FAIL_DIR)/reset_unknown.out
	@echo "reset_xsim.sh failed on the unknown out_valid, as it must"

	@if $(PYTHON) scripts/scan_flush.py tests/cases/scan_chain_broken/udcc.v --work $(FAIL_DIR)/scan_chain_broken \
	    > $(FAIL_DIR)/scan_chain_broken.out 2>&1; then \
	    cat $(FAIL_DIR)/scan_chain_broken.out; echo "scan_flush.py passed two faulty chains"; exit 1; fi
	@grep -E '^scan_chain2_trace broken FAIL' $(FAIL_DIR)/scan_chain_broken.out
	@grep -E '^scan_chain6_flush [0-9]+ FAIL' $(FAIL_DIR)/scan_chain_broken.out
	@grep -E '^scan_flush_failed_chains 2 FAIL' $(FAIL_DIR)/scan_chain_broken.out
	@echo "scan_flush.py failed on the cut chain and the closed clock gate, as it must"

	@cp tests/cases/order_pins_missing.lef $(FAIL_DIR)/order_pins_missing.lef
	@if $(PYTHON) scripts/order_pins.py --rtl rtl/udcc.sv --top udcc --lef $(FAIL_DIR)/order_pins_missing.lef \
	    > $(FAIL_DIR)/order_pins_missing.out 2>&1; then \
	    cat $(FAIL_DIR)/order_pins_missing.out; echo "order_pins.py ordered an abstract that lacks pins"; exit 1; fi
	@grep -E '^order_pins: .* misses ' $(FAIL_DIR)/order_pins_missing.out
	@echo "order_pins.py refused the abstract that lacks pins, as it must"
