# -----------------------------------------------------------------------------
# flow.mk : layout stages from netlist to placed design
# -----------------------------------------------------------------------------

# PNR runs one Tcl stage and exits. tools/tools.mk gives the command as
# LAYOUT_TCL, and PNR on the command line overrides it.
ifndef LAYOUT_TCL
-include tools/tools.mk
endif
PNR ?= $(LAYOUT_TCL)
ifeq ($(strip $(PNR)),)
$(error no layout command: include tools/tools.mk or give PNR)
endif

FLOW_RESULTS ?= build/flow
NETLIST      ?= build/synth/ppm_demapper.v
SDC          ?= constraints/func.sdc
SRAM_NAME    := sky130_sram_1kbyte_1rw1r_32x256_8
SRAM_VIEW    := $(PDK_ROOT)/sky130A/libs.ref/sky130_sram_macros/lib/$(SRAM_NAME)_TT_1p8V_25C.lib

OPENROAD     ?= openroad

FLOW_ENV    = NETLIST=$(NETLIST) SDC=$(SDC) RESULTS_DIR=$(FLOW_RESULTS)
FLOW_COMMON = flow/settings.tcl flow/common.tcl

# $(call run_stage,SCRIPT,LOG) runs one stage and shows the end of its log
# if it fails.
define run_stage
	@mkdir -p $(FLOW_RESULTS)
	@echo "layout: $(1), log in $(FLOW_RESULTS)/$(2).log"
	@$(FLOW_ENV) $(PNR) flow/$(1).tcl > $(FLOW_RESULTS)/$(2).log 2>&1 \
	  || { tail -20 $(FLOW_RESULTS)/$(2).log; exit 1; }
endef

.PHONY: floorplan place report_place place_checks check_floorplan check_floorplan_test place_image

# ============================================================================
# Stages
# ============================================================================

$(FLOW_RESULTS)/$(SRAM_NAME).lib: $(SRAM_VIEW)
	mkdir -p $(FLOW_RESULTS)
	sed -e '/max_transition *: *0\.04 *;/d' $< > $@

$(FLOW_RESULTS)/2_1_floorplan.odb: flow/floorplan.tcl $(FLOW_COMMON) $(NETLIST) $(SDC) $(FLOW_RESULTS)/$(SRAM_NAME).lib
	$(call run_stage,floorplan,2_1_floorplan)

$(FLOW_RESULTS)/2_2_scan_swap.odb: flow/scan_swap.tcl $(FLOW_COMMON) $(FLOW_RESULTS)/2_1_floorplan.odb
	$(call run_stage,scan_swap,2_2_scan_swap)

$(FLOW_RESULTS)/2_floorplan.odb: flow/pdn.tcl $(FLOW_COMMON) $(FLOW_RESULTS)/2_2_scan_swap.odb
	$(call run_stage,pdn,2_3_pdn)

$(FLOW_RESULTS)/3_1_global_place.odb: flow/global_place.tcl $(FLOW_COMMON) $(FLOW_RESULTS)/2_floorplan.odb
	$(call run_stage,global_place,3_1_global_place)

$(FLOW_RESULTS)/3_2_scan_stitch.odb: flow/scan_stitch.tcl $(FLOW_COMMON) $(FLOW_RESULTS)/3_1_global_place.odb
	$(call run_stage,scan_stitch,3_2_scan_stitch)

$(FLOW_RESULTS)/3_place.odb: flow/place.tcl $(FLOW_COMMON) $(FLOW_RESULTS)/3_2_scan_stitch.odb
	$(call run_stage,place,3_3_place)

$(FLOW_RESULTS)/report_place.txt: flow/report_place.tcl $(FLOW_COMMON) $(FLOW_RESULTS)/3_place.odb
	$(call run_stage,report_place,report_place)

floorplan: $(FLOW_RESULTS)/2_floorplan.odb
place: $(FLOW_RESULTS)/3_place.odb
report_place: $(FLOW_RESULTS)/report_place.txt
place_checks: report_place check_floorplan check_floorplan_test

# ============================================================================
# Checks and pictures
# ============================================================================

check_floorplan: $(FLOW_RESULTS)/3_place.odb
	$(FLOW_ENV) CHECK_DEF=$(FLOW_RESULTS)/3_place.def $(PNR) scripts/check_floorplan.tcl

# A macro turned the wrong way must fail the check.
check_floorplan_test: $(FLOW_RESULTS)/3_place.odb
	sed -e '/ $(SRAM_NAME) + FIXED /s/ ) N + HALO/ ) FS + HALO/' $(FLOW_RESULTS)/3_place.def \
	  > $(FLOW_RESULTS)/bad_orientation.def
	if $(FLOW_ENV) CHECK_DEF=$(FLOW_RESULTS)/bad_orientation.def $(PNR) scripts/check_floorplan.tcl \
	    > $(FLOW_RESULTS)/bad_orientation.log 2>&1; then \
	  echo "check_floorplan passed a macro in the wrong orientation"; exit 1; \
	fi
	grep FAIL $(FLOW_RESULTS)/bad_orientation.log
	@echo "check_floorplan refused the bad floorplan, as it must"

place_image: $(FLOW_RESULTS)/3_place.odb
	QT_QPA_PLATFORM=offscreen $(FLOW_ENV) $(OPENROAD) -exit -no_init scripts/place_image.tcl
