# -----------------------------------------------------------------------------
# flow.mk : layout stages from netlist to GDS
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
ifeq ($(and $(SDC),$(SHIFT_SDC)),)
$(error no func or shift constraints: flow/config.mk names them from the sign-off modes)
endif
SRAM_NAME    := sky130_sram_1kbyte_1rw1r_32x256_8
SRAM_VIEW    := $(PDK_ROOT)/sky130A/libs.ref/sky130_sram_macros/lib/$(SRAM_NAME)_TT_1p8V_25C.lib

# A configuration with kernel lanes of a second macro shape names it in
# LANE_NAME (flow/config.mk).
LANE_NAME    ?=

OPENROAD     ?= openroad

# The east-west block's floorplan script reads release 1.3's abstract; a
# configuration that sets FLOW_CONFIG_SETTINGS reads its own settings and
# floorplan script (flow/config.mk).
FLOORPLAN_SCRIPT     ?= floorplan
FLOORPLAN_INPUTS     ?= lib/release-1.3/ppm_demapper.lef
FLOW_CONFIG_SETTINGS ?=

FLOW_ENV    = NETLIST=$(NETLIST) SDC=$(SDC) SHIFT_SDC=$(SHIFT_SDC) RESULTS_DIR=$(FLOW_RESULTS)$(if $(FLOW_CONFIG_SETTINGS), FLOW_CONFIG_SETTINGS=$(FLOW_CONFIG_SETTINGS))
FLOW_COMMON = flow/settings.tcl flow/common.tcl $(FLOW_CONFIG_SETTINGS)

# $(call run_stage,SCRIPT,LOG) runs one stage and shows the end of its log
# if it fails.
define run_stage
	@mkdir -p $(FLOW_RESULTS)
	@echo "layout: $(1), log in $(FLOW_RESULTS)/$(2).log"
	@$(FLOW_ENV) $(PNR) flow/$(1).tcl > $(FLOW_RESULTS)/$(2).log 2>&1 \
	  || { tail -20 $(FLOW_RESULTS)/$(2).log; exit 1; }
endef

.PHONY: floorplan place report_place place_checks check_floorplan check_floorplan_test place_image final_image
.PHONY: count_spares count_spares_test
.PHONY: clock_tree route layout gds clock_insertion clock_insertion_test

# ============================================================================
# Run-time kit views
# ============================================================================

SRAM_LEF_KIT := $(PDK_ROOT)/sky130A/libs.ref/sky130_sram_macros/lef/$(SRAM_NAME).lef

# The SRAM view loses its 0.04 ns pin slew limit, and its check arcs take
# the slow ratio of the kit's cells (block specification, section 9.2).
# A configuration signed off over more corners names them in SRAM_CORNERS.
SRAM_CORNERS ?=
SRAM_MARGIN = $(PYTHON) scripts/sram_margin.py --cells $(PDK_ROOT)/sky130A/libs.ref/sky130_fd_sc_hd/lib \
              --sram $(SRAM_VIEW)$(if $(SRAM_CORNERS), $(SRAM_CORNERS))

$(FLOW_RESULTS)/$(SRAM_NAME).lib: $(SRAM_VIEW) scripts/sram_margin.py $(SDC) $(SHIFT_SDC)
	mkdir -p $(FLOW_RESULTS)
	$(SRAM_MARGIN) --sdc $(SDC) $(SHIFT_SDC) --report $(FLOW_RESULTS)/sram_margin.txt --view $@ > $(FLOW_RESULTS)/sram_margin.log \
	  || { cat $(FLOW_RESULTS)/sram_margin.log; exit 1; }

# Every input pin of the SRAM gets a gate area, which the kit's LEF lacks.
$(FLOW_RESULTS)/$(SRAM_NAME).lef: $(SRAM_LEF_KIT)
	mkdir -p $(FLOW_RESULTS)
	sed -e 's/^\( *\)DIRECTION INPUT ;/&\n\1ANTENNAGATEAREA 0.06 ;/' $< > $@

ifneq ($(LANE_NAME),)
LANE_VIEW    := $(PDK_ROOT)/sky130A/libs.ref/sky130_sram_macros/lib/$(LANE_NAME)_TT_1p8V_25C.lib
LANE_LEF_KIT := $(PDK_ROOT)/sky130A/libs.ref/sky130_sram_macros/lef/$(LANE_NAME).lef

LANE_MARGIN   = $(PYTHON) scripts/sram_margin.py --cells $(PDK_ROOT)/sky130A/libs.ref/sky130_fd_sc_hd/lib \
                --sram $(LANE_VIEW) --cell $(LANE_NAME)

$(FLOW_RESULTS)/$(LANE_NAME).lib: $(LANE_VIEW) scripts/sram_margin.py $(SDC) $(SHIFT_SDC)
	mkdir -p $(FLOW_RESULTS)
	$(LANE_MARGIN) --sdc $(SDC) $(SHIFT_SDC) --report $(FLOW_RESULTS)/sram_margin_lanes.txt --view $@ \
	    > $(FLOW_RESULTS)/sram_margin_lanes.log || { cat $(FLOW_RESULTS)/sram_margin_lanes.log; exit 1; }

$(FLOW_RESULTS)/$(LANE_NAME).lef: $(LANE_LEF_KIT)
	mkdir -p $(FLOW_RESULTS)
	sed -e 's/^\( *\)DIRECTION INPUT ;/&\n\1ANTENNAGATEAREA 0.06 ;/' $< > $@
endif

# run-time views of every macro shape
SRAM_VIEWS = $(FLOW_RESULTS)/$(SRAM_NAME).lib $(FLOW_RESULTS)/$(SRAM_NAME).lef \
             $(if $(LANE_NAME),$(FLOW_RESULTS)/$(LANE_NAME).lib $(FLOW_RESULTS)/$(LANE_NAME).lef)

# ============================================================================
# Stages
# ============================================================================

# A layout made elsewhere, such as an ECO of the routed database, is taken
# as it stands with LAYOUT_FIXED set: no stage rule is defined then, and the
# views, GDS and checks read what FLOW_RESULTS holds.
ifeq ($(LAYOUT_FIXED),)

# $(call layout_stage,RESULT,SCRIPT,LOG,INPUTS) makes RESULT.odb from SCRIPT.
# A content stamp of the script, the shared settings and the inputs decides
# whether the stage runs again, so a touched file alone starts nothing.
define layout_stage
$(FLOW_RESULTS)/$(1).sha: FORCE $(4)
	$$(call content_stamp,$$@,flow/$(2).tcl $(FLOW_COMMON) $(4),$(FLOW_ENV) $(PNR))

$(FLOW_RESULTS)/$(1).odb: $(FLOW_RESULTS)/$(1).sha
	$$(call run_stage,$(2),$(3))
endef

KIT_VIEWS = $(SRAM_VIEWS)

$(eval $(call layout_stage,2_1_floorplan,$(FLOORPLAN_SCRIPT),2_1_floorplan,$(NETLIST) $(SDC) $(KIT_VIEWS) $(FLOORPLAN_INPUTS)))
$(eval $(call layout_stage,2_2_scan_swap,scan_swap,2_2_scan_swap,$(FLOW_RESULTS)/2_1_floorplan.odb))
$(eval $(call layout_stage,2_floorplan,pdn,2_3_pdn,$(FLOW_RESULTS)/2_2_scan_swap.odb))
$(eval $(call layout_stage,3_1_global_place,global_place,3_1_global_place,$(FLOW_RESULTS)/2_floorplan.odb))
$(eval $(call layout_stage,3_1_spares,spares,3_1_spares,$(FLOW_RESULTS)/3_1_global_place.odb))
$(eval $(call layout_stage,3_2_scan_stitch,scan_stitch,3_2_scan_stitch,$(FLOW_RESULTS)/3_1_spares.odb))
$(eval $(call layout_stage,3_place,place,3_3_place,$(FLOW_RESULTS)/3_2_scan_stitch.odb flow/reset_tree.tcl))

# From the clock tree on, stages repair at the slow and fast corners.
CORNER_INPUTS = flow/corners.tcl $(SDC) $(SHIFT_SDC)

$(eval $(call layout_stage,4_1_clock_tree,clock_tree,4_1_clock_tree,$(FLOW_RESULTS)/3_place.odb $(CORNER_INPUTS)))
$(eval $(call layout_stage,4_cts,clock_repair,4_2_clock_repair,$(FLOW_RESULTS)/4_1_clock_tree.odb $(CORNER_INPUTS)))
$(eval $(call layout_stage,5_1_global_route,global_route,5_1_global_route,$(FLOW_RESULTS)/4_cts.odb $(CORNER_INPUTS)))
$(eval $(call layout_stage,5_2_route,detail_route,5_2_detail_route,$(FLOW_RESULTS)/5_1_global_route.odb $(CORNER_INPUTS)))
$(eval $(call layout_stage,5_3_fill,fill,5_3_fill,$(FLOW_RESULTS)/5_2_route.odb $(CORNER_INPUTS)))
$(eval $(call layout_stage,5_4_balance,balance,5_4_balance,$(FLOW_RESULTS)/5_3_fill.odb $(CORNER_INPUTS)))
$(eval $(call layout_stage,6_1_eco,eco,6_1_eco,$(FLOW_RESULTS)/5_4_balance.odb $(CORNER_INPUTS)))
$(eval $(call layout_stage,6_2_decap,decap,6_2_decap,$(FLOW_RESULTS)/6_1_eco.odb $(FLOW_RESULTS)/decap_cells.tsv $(CORNER_INPUTS)))
$(eval $(call layout_stage,final,final,6_3_final,$(FLOW_RESULTS)/6_2_decap.odb $(CORNER_INPUTS)))

$(FLOW_RESULTS)/report_place.sha: FORCE $(FLOW_RESULTS)/3_place.odb
	$(call content_stamp,$@,flow/report_place.tcl $(FLOW_COMMON) $(FLOW_RESULTS)/3_place.odb,$(FLOW_ENV))

$(FLOW_RESULTS)/report_place.txt: $(FLOW_RESULTS)/report_place.sha
	$(call run_stage,report_place,report_place)

endif

# The derivative's committed pin plan is written by its floorplan script
# from the pin rules of its settings, in a folder of its own.
PIN_PLAN_DIR = $(FLOW_RESULTS)/pin_plan

.PHONY: pin_plan
pin_plan: $(NETLIST) $(SDC) $(SRAM_VIEWS)
	@test -n "$(FLOW_CONFIG_SETTINGS)" || { echo "pin_plan: the east-west block places its pins from release 1.3's abstract"; exit 1; }
	@mkdir -p $(PIN_PLAN_DIR)
	cp $(SRAM_VIEWS) $(PIN_PLAN_DIR)/
	@$(FLOW_ENV) RESULTS_DIR=$(PIN_PLAN_DIR) PIN_PLAN_WRITE=1 $(PNR) flow/$(FLOORPLAN_SCRIPT).tcl \
	    > $(PIN_PLAN_DIR)/pin_plan.log 2>&1 || { tail -20 $(PIN_PLAN_DIR)/pin_plan.log; exit 1; }
	@grep -e '^pin plan written' -e '^bands' -e '^pins ' $(PIN_PLAN_DIR)/pin_plan.log

floorplan: $(FLOW_RESULTS)/2_floorplan.odb
place: $(FLOW_RESULTS)/3_place.odb
report_place: $(FLOW_RESULTS)/report_place.txt
place_checks: report_place check_floorplan check_floorplan_test count_spares count_spares_test
clock_tree: $(FLOW_RESULTS)/4_cts.odb
route: $(FLOW_RESULTS)/5_3_fill.odb
layout: $(FLOW_RESULTS)/final.odb
gds: $(FLOW_RESULTS)/final.gds

# Capacitance, area and li1 cover of the kit's cells, for the decap stage
# and its check
KLAYOUT_PYTHON ?= $(if $(PYTHON_EXE),$(PYTHON_EXE),$(PYTHON))

$(FLOW_RESULTS)/decap_cells.sha: FORCE
	$(call content_stamp,$@,scripts/decap_cells.py,$(KLAYOUT_PYTHON) $(PDK_ROOT))

$(FLOW_RESULTS)/decap_cells.tsv: $(FLOW_RESULTS)/decap_cells.sha
	$(KLAYOUT_PYTHON) scripts/decap_cells.py --table $@ > $(FLOW_RESULTS)/decap_cells.log \
	  || { cat $(FLOW_RESULTS)/decap_cells.log; exit 1; }

# ============================================================================
# GDS
# ============================================================================

GDS_CELLS := $(PDK_ROOT)/sky130A/libs.ref/sky130_fd_sc_hd/gds/sky130_fd_sc_hd.gds \
             $(PDK_ROOT)/sky130A/libs.ref/sky130_sram_macros/gds/$(SRAM_NAME).gds \
             $(if $(LANE_NAME),$(PDK_ROOT)/sky130A/libs.ref/sky130_sram_macros/gds/$(LANE_NAME).gds)
KLAYOUT   ?= klayout

$(FLOW_RESULTS)/final_gds.sha: FORCE $(FLOW_RESULTS)/final.odb
	$(call content_stamp,$@,flow/gds.py $(FLOW_RESULTS)/final.def $(GDS_CELLS),$(KLAYOUT))

$(FLOW_RESULTS)/final.gds: $(FLOW_RESULTS)/final_gds.sha
	@echo "gds: $@, log in $(FLOW_RESULTS)/6_4_gds.log"
	@$(KLAYOUT) -zz -rd def_file=$(FLOW_RESULTS)/final.def -rd gds_file=$@ \
	    -rd lef_files="$(FLOW_LEFS)" -rd cell_gds="$(GDS_CELLS)" \
	    -r flow/gds.py > $(FLOW_RESULTS)/6_4_gds.log 2>&1 \
	  || { tail -20 $(FLOW_RESULTS)/6_4_gds.log; exit 1; }

FLOW_LEFS = $(FLOW_HOME)/platforms/sky130hd/lef/sky130_fd_sc_hd.tlef \
            $(FLOW_HOME)/platforms/sky130hd/lef/sky130_fd_sc_hd_merged.lef \
            $(SRAM_LEF_KIT) $(LANE_LEF_KIT)

# ============================================================================
# Checks and pictures
# ============================================================================

# The placed DEF, or the final one of a layout taken as it stands
FLOORPLAN_DEF ?= $(FLOW_RESULTS)/3_place.def
PLACED_STAGE   = $(if $(LAYOUT_FIXED),,$(FLOW_RESULTS)/3_place.odb)

check_floorplan: $(PLACED_STAGE)
	$(FLOW_ENV) CHECK_DEF=$(FLOORPLAN_DEF) $(PNR) scripts/check_floorplan.tcl

# Each derivative has bad inputs of its own.
ifeq ($(CONFIG),ppm_demapper_ns)
include flow/ns/floorplan_checks.mk
else ifeq ($(CONFIG),ppm_demapper_x8)
include flow/x8/floorplan_checks.mk
else

# A macro turned the wrong way must fail the check, and so must a west pin
# moved beside a macro, both for its place and for its order, a frozen
# outline one site wider than the placed core, and the spare group nearest
# the die centre moved into the south-west corner.
check_floorplan_test: $(PLACED_STAGE)
	sed -e '/ $(SRAM_NAME) + FIXED /s/ ) N + HALO/ ) FS + HALO/' $(FLOORPLAN_DEF) \
	  > $(FLOW_RESULTS)/bad_orientation.def
	if $(FLOW_ENV) CHECK_DEF=$(FLOW_RESULTS)/bad_orientation.def $(PNR) scripts/check_floorplan.tcl \
	    > $(FLOW_RESULTS)/bad_orientation.log 2>&1; then \
	  echo "check_floorplan passed a macro in the wrong orientation"; exit 1; \
	fi
	grep FAIL $(FLOW_RESULTS)/bad_orientation.log
	sed -e '/^ *- slot_counts\[1\] /,/ ;$$/s/\(PLACED\|FIXED\) ( \([0-9]*\) [0-9]* )/\1 ( \2 200000 )/' \
	    $(FLOORPLAN_DEF) > $(FLOW_RESULTS)/bad_pin.def
	if $(FLOW_ENV) CHECK_DEF=$(FLOW_RESULTS)/bad_pin.def $(PNR) scripts/check_floorplan.tcl \
	    > $(FLOW_RESULTS)/bad_pin.log 2>&1; then \
	  echo "check_floorplan passed slot_counts[1] beside a macro"; exit 1; \
	fi
	grep 'FAIL slot_counts\[1\] lies at y 200.00 um, outside the channel' $(FLOW_RESULTS)/bad_pin.log
	grep 'FAIL slot_counts\[1\] stands south of slot_counts\[0\]' $(FLOW_RESULTS)/bad_pin.log
	if $(FLOW_ENV) FROZEN_CORE="4030 453" CHECK_DEF=$(FLOORPLAN_DEF) $(PNR) scripts/check_floorplan.tcl \
	    > $(FLOW_RESULTS)/bad_outline.log 2>&1; then \
	  echo "check_floorplan passed a core one site off the frozen outline"; exit 1; \
	fi
	grep 'FAIL core .* is not the frozen' $(FLOW_RESULTS)/bad_outline.log
	awk '/^DIEAREA / { cx = ($$3 + $$7) / 2; cy = ($$4 + $$8) / 2 } \
	     NR == FNR && $$2 ~ /^spare_[0-9]+_flop$$/ { \
	       d = ($$7 - cx) ^ 2 + ($$8 - cy) ^ 2; if (group == "" || d < best) { best = d; group = $$2; sub(/flop$$/, "", group) } } \
	     NR == FNR { next } \
	     $$1 == "-" && $$5 == "FIXED" && index($$2, group) == 1 { $$7 = 20000; $$8 = 20000; moved++ } { print } \
	     END { if (moved == 0) exit 1 }' \
	    $(FLOORPLAN_DEF) $(FLOORPLAN_DEF) > $(FLOW_RESULTS)/bad_spares.def \
	  || { echo "check_floorplan_test: no spare group to move"; exit 1; }
	if $(FLOW_ENV) CHECK_DEF=$(FLOW_RESULTS)/bad_spares.def $(PNR) scripts/check_floorplan.tcl \
	    > $(FLOW_RESULTS)/bad_spares.log 2>&1; then \
	  echo "check_floorplan passed registers beyond the reach of the spare groups"; exit 1; \
	fi
	grep -m 3 'FAIL register .* from the nearest spare group' $(FLOW_RESULTS)/bad_spares.log
	@echo "check_floorplan refused the four bad floorplans, as it must"
endif

# Spare cells of the placed netlist, counted apart from the function's
# cells, against the plan in the layout settings
setting       = $(shell awk '$$1 == "set" && $$2 == "$(1)" { gsub(/[{}]/, ""); $$1 = $$2 = ""; print }' flow/settings.tcl)
SPARE_PREFIX := $(strip $(call setting,spare_prefix))
SPARE_SHARE  := $(strip $(call setting,spare_share))
SPARE_PLAN   := $(strip $(call setting,spare_planned_cells))
COUNT_SPARES  = $(PYTHON) scripts/count_cells.py --planned $(SPARE_PLAN) --spare-prefix $(SPARE_PREFIX) \
                --spare-share $(SPARE_SHARE)

SPARES_NETLIST    ?= $(FLOW_RESULTS)/3_place.v
NO_SPARES_NETLIST ?= $(FLOW_RESULTS)/3_1_global_place.v

count_spares: $(PLACED_STAGE)
	$(COUNT_SPARES) $(SPARES_NETLIST)

# The netlist before the spare stage holds none and must fail.
count_spares_test: $(PLACED_STAGE)
	if $(COUNT_SPARES) $(NO_SPARES_NETLIST) > $(FLOW_RESULTS)/no_spares.log 2>&1; then \
	  echo "count_spares passed a netlist without spares"; exit 1; \
	fi
	grep 'spares: FAIL, no instance named $(SPARE_PREFIX)' $(FLOW_RESULTS)/no_spares.log
	@echo "count_spares refused the netlist without spares, as it must"

place_image: $(FLOW_RESULTS)/3_place.odb
	QT_QPA_PLATFORM=offscreen $(FLOW_ENV) $(OPENROAD) -exit -no_init scripts/place_image.tcl

final_image: $(FLOW_RESULTS)/final.odb
	QT_QPA_PLATFORM=offscreen $(FLOW_ENV) IMAGE_STAGE=final $(OPENROAD) -exit -no_init scripts/place_image.tcl

# Insertion delay at every register and macro clock pin, in both modes, and
# the matched port groups in functional mode
INSERTION_LIMIT ?= 3.5

clock_insertion: $(FLOW_RESULTS)/final.odb
	for mode in func shift; do \
	  $(FLOW_ENV) INSERTION_ODB=$< INSERTION_MODE=$$mode INSERTION_LIMIT=$(INSERTION_LIMIT) \
	    $(PNR) scripts/clock_insertion.tcl > $(FLOW_RESULTS)/clock_insertion_$$mode.log 2>&1 \
	    || { tail -15 $(FLOW_RESULTS)/clock_insertion_$$mode.log; exit 1; }; \
	  grep -v '^\[' $(FLOW_RESULTS)/clock_insertion_$$mode.txt; \
	done

# A copy of the placed tree with a delay cell before the clock pin of one
# decoder launch register, found from the port dec_valid. The routed layout
# would need the cell routed in, or extraction stops on the open net.
define clock_insertion_fault_tcl
source flow/settings.tcl
read_liberty $$slow_lib
foreach view $$sram_lib { read_liberty $$view }
read_db $(INSERTION_TREE_ODB)
set clock_pins [lmap pin [all_registers -edge_triggered -clock_pins] {get_full_name $$pin}]
foreach pin [get_fanin -to [get_ports dec_valid] -startpoints_only -flat] {
  if {[get_full_name $$pin] in $$clock_pins} {
    insert_buffer -buffer_cell sky130_fd_sc_hd__clkdlybuf4s50_1 -load_pins $$pin -buffer_name clock_insertion_fault
    puts "clock_insertion_fault: delay cell before [get_full_name $$pin]"
  }
}
write_db $(FLOW_RESULTS)/clock_insertion_fault.odb
endef

# $(call insertion_must_fail,NAME,VARIABLES,TEXT) runs the functional check
# on a bad input, which passes only if the check fails and reports TEXT.
define insertion_must_fail
	if $(FLOW_ENV) INSERTION_MODE=func INSERTION_REPORT=$(FLOW_RESULTS)/clock_insertion_$(1).txt $(2) \
	    $(PNR) scripts/clock_insertion.tcl > $(FLOW_RESULTS)/clock_insertion_$(1).log 2>&1; then \
	  echo "clock_insertion passed the bad input $(1)"; exit 1; \
	fi
	grep -m 3 -e '$(3)' $(FLOW_RESULTS)/clock_insertion_$(1).log \
	  || { echo "clock_insertion failed on $(1) without '$(3)'"; tail -5 $(FLOW_RESULTS)/clock_insertion_$(1).log; exit 1; }
	@echo "clock_insertion refused $(1), as it must"
endef

# A limit below the built tree, a tolerance of 1 ps and one delayed decoder
# register must each fail the check.
INSERTION_TREE_ODB ?= $(FLOW_RESULTS)/4_cts.odb

clock_insertion_test: $(FLOW_RESULTS)/final.odb $(INSERTION_TREE_ODB)
	$(call insertion_must_fail,low,INSERTION_ODB=$< INSERTION_LIMIT=1.0,FAIL)
	$(call insertion_must_fail,tight,INSERTION_ODB=$< INSERTION_TOLERANCE=0.001,matched group means differ)
	$(file > $(FLOW_RESULTS)/clock_insertion_fault.tcl,$(clock_insertion_fault_tcl))
	$(FLOW_ENV) $(PNR) $(FLOW_RESULTS)/clock_insertion_fault.tcl > $(FLOW_RESULTS)/clock_insertion_fault.log 2>&1 \
	  || { tail -5 $(FLOW_RESULTS)/clock_insertion_fault.log; exit 1; }
	grep 'clock_insertion_fault: delay cell before' $(FLOW_RESULTS)/clock_insertion_fault.log
	$(call insertion_must_fail,delayed,INSERTION_ODB=$(FLOW_RESULTS)/clock_insertion_fault.odb,from its group mean)

# ============================================================================
# Power sources
# ============================================================================

POWER_SOURCES := $(FLOW_RESULTS)/power_sources.toml
POWER_RUN      = $(FLOW_ENV) POWER_DEF=$(1) POWER_SOURCES=$(2) $(PNR) scripts/power_sources.tcl

.PHONY: power_sources power_sources_test

$(FLOW_RESULTS)/power_sources.sha: FORCE $(FLOW_RESULTS)/final.odb
	$(call content_stamp,$@,scripts/power_sources.tcl $(FLOW_COMMON) $(FLOW_RESULTS)/final.def,$(FLOW_ENV) $(PNR))

$(POWER_SOURCES): $(FLOW_RESULTS)/power_sources.sha
	@$(call POWER_RUN,$(FLOW_RESULTS)/final.def,$@) > $(FLOW_RESULTS)/power_sources.log 2>&1 \
	  || { grep FAIL $(FLOW_RESULTS)/power_sources.log || tail -5 $(FLOW_RESULTS)/power_sources.log; exit 1; }
	@grep '^power_sources: ' $(FLOW_RESULTS)/power_sources.log

# Sign-off compares this list with the committed one, so it is made with the
# layout.
power_sources: $(POWER_SOURCES)
layout: power_sources

# Supply pins moved 5 um north of their straps, and a die moved 49 um east,
# must each stop the list.
power_sources_test: $(FLOW_RESULTS)/final.odb
	awk '/^ *- (VPWR|VGND) \+ NET /{pin=1} pin && /FIXED \(/{$$5 += 5000; pin=0} 1' \
	    $(FLOW_RESULTS)/final.def > $(FLOW_RESULTS)/bad_supply_pins.def
	if $(call POWER_RUN,$(FLOW_RESULTS)/bad_supply_pins.def,$(FLOW_RESULTS)/bad_supply_pins.toml) \
	    > $(FLOW_RESULTS)/bad_supply_pins.log 2>&1; then \
	  echo "power_sources passed supply pins off their straps"; exit 1; \
	fi
	grep -m 1 'FAIL source .* of VPWR lies on no supply pin of VPWR' $(FLOW_RESULTS)/bad_supply_pins.log
	awk '/^DIEAREA /{$$3 += 49000; $$7 += 49000} 1' $(FLOW_RESULTS)/final.def > $(FLOW_RESULTS)/bad_die.def
	if $(call POWER_RUN,$(FLOW_RESULTS)/bad_die.def,$(FLOW_RESULTS)/bad_die.toml) \
	    > $(FLOW_RESULTS)/bad_die.log 2>&1; then \
	  echo "power_sources passed straps that miss the die edges"; exit 1; \
	fi
	grep -m 1 'FAIL met5 strap of VPWR ends 49.00 um from the east die edge' $(FLOW_RESULTS)/bad_die.log
	@echo "power_sources refused both shifted layouts, as it must"
