# -----------------------------------------------------------------------------
# views.mk : hand-off views of the routed layout and their checks
# -----------------------------------------------------------------------------

VIEWS_DIR    ?= build/views
VIEW_WORK     = $(VIEWS_DIR)/work
VIEW_CORNERS ?= ss_100C_1v60 tt_025C_1v80 ff_n40C_1v95
VIEW_MODES   := func shift
VIEW_TOP     := ppm_demapper
VIEW_MODELS  ?= lib
VIEW_DOCS    ?= doc
VIEW_ENV      = SDC=$(SDC) SHIFT_SDC=$(SHIFT_SDC) RESULTS_DIR=$(FLOW_RESULTS) VIEWS_DIR=$(VIEWS_DIR)$(if $(FLOW_CONFIG_SETTINGS), FLOW_CONFIG_SETTINGS=$(FLOW_CONFIG_SETTINGS))

VIEW_BASE     = $(VIEWS_DIR)/$(VIEW_TOP)
VIEW_PAIRS    = $(foreach mode,$(VIEW_MODES),$(addprefix $(mode).,$(VIEW_CORNERS)))
VIEW_LIBS     = $(foreach pair,$(VIEW_PAIRS),$(VIEW_BASE).$(pair).lib)
VIEW_SDCS     = $(foreach pair,$(VIEW_PAIRS),$(VIEW_BASE).$(pair).sdc)
VIEW_SPEFS    = $(foreach corner,$(VIEW_CORNERS),$(VIEW_BASE).$(corner).spef)
VIEW_FILES    = $(VIEW_BASE).gds $(VIEW_BASE).def $(VIEW_BASE).v $(VIEW_BASE).pg.v $(VIEW_BASE).lef \
                $(VIEW_BASE).pins.rst $(VIEW_BASE).spares.rst $(VIEW_SPEFS) $(VIEW_LIBS) $(VIEW_SDCS)

VIEW_TECH_LEF  = $(FLOW_HOME)/platforms/sky130hd/lef/sky130_fd_sc_hd.tlef
VIEW_CELL_LEFS = $(FLOW_HOME)/platforms/sky130hd/lef/sky130_fd_sc_hd_merged.lef $(SRAM_LEF_KIT) $(LANE_LEF_KIT)

.PHONY: views copy_models check_lef check_lef_test check_lef_release check_lef_release_test \
        check_timing_model check_timing_model_test

views: $(VIEW_FILES)

# $(call view_session,SCRIPT,LOG,VARIABLES) runs one session of the layout
# tool and shows the end of its log if it fails.
define view_session
	@mkdir -p $(VIEW_WORK)
	@echo "views: $(notdir $(2))"
	@$(VIEW_ENV) $(3) $(PNR) $(1) > $(2) 2>&1 || { tail -15 $(2); exit 1; }
endef

# =============================================================================
# Layout
# =============================================================================

# The views take the layout that FLOW_RESULTS holds and never remake it, so
# make layout gds comes first, as in the sign-off target. A content stamp
# of the layout decides whether the views are written again.
VIEW_LAYOUT = $(FLOW_RESULTS)/final.odb $(FLOW_RESULTS)/final.def $(FLOW_RESULTS)/final.gds \
              $(FLOW_RESULTS)/$(SRAM_NAME).lib $(if $(LANE_NAME),$(FLOW_RESULTS)/$(LANE_NAME).lib)

$(VIEW_WORK)/layout.sha: FORCE
	@for file in $(VIEW_LAYOUT); do \
	  [ -r $$file ] || { echo "views: $$file is missing, make layout gds first"; exit 1; }; \
	done
	$(call content_stamp,$@,$(VIEW_LAYOUT) flow/views.tcl $(FLOW_COMMON),$(PNR))

$(VIEW_BASE).gds: $(VIEW_WORK)/layout.sha
	cp $(FLOW_RESULTS)/final.gds $@

$(VIEW_BASE).def: $(VIEW_WORK)/layout.sha
	cp $(FLOW_RESULTS)/final.def $@

# =============================================================================
# Abstract and netlists
# =============================================================================

$(VIEW_WORK)/$(VIEW_TOP).blocked.lef $(VIEW_BASE).v $(VIEW_BASE).pg.v &: $(VIEW_WORK)/layout.sha
	$(call view_session,flow/views.tcl,$(VIEW_WORK)/abstract.log,VIEW_PART=abstract)

$(VIEW_BASE).lef: $(VIEW_WORK)/$(VIEW_TOP).blocked.lef scripts/views_lef.py
	$(PYTHON) scripts/views_lef.py $< $@

$(VIEW_BASE).pins.rst: $(VIEW_BASE).def scripts/views_pins.py scripts/views_def.py
	$(PYTHON) scripts/views_pins.py $< $@

$(VIEW_BASE).spares.rst: $(VIEW_BASE).def scripts/views_spares.tcl $(FLOW_COMMON)
	$(call view_session,scripts/views_spares.tcl,$(VIEW_WORK)/spares.log,VIEW_DEF=$< VIEW_SPARES=$@)

# =============================================================================
# Parasitics and timing
# =============================================================================

$(VIEW_BASE).%.spef: $(VIEW_WORK)/layout.sha
	$(call view_session,flow/views.tcl,$(VIEW_WORK)/parasitics.$*.log,VIEW_PART=parasitics VIEW_CORNER=$*)

# The views are timed on the built tree and read no driving cell, which the
# model would count into every arc. They are timed under the configuration's
# own mode file and no other, and the first line names it for the headers of
# the models and the chip constraints.
VIEW_SOURCE_func  = $(SDC)
VIEW_SOURCE_shift = $(SHIFT_SDC)

define view_constraints
$(VIEW_WORK)/$(1).sdc: $(VIEW_SOURCE_$(1)) $(SIGNOFF_CFG) scripts/mode_sdc.py
	@mkdir -p $(VIEW_WORK)
	@mode_file=$$$$($(PYTHON) scripts/mode_sdc.py $(SIGNOFF_CFG) $(1)) || exit 1; \
	  [ "$$<" = "$$$$mode_file" ] \
	  || { echo "views: FAIL $$< is not the $(1) mode's file of $(CONFIG), $$$$mode_file in $(SIGNOFF_CFG)"; exit 1; }
	@echo "views: $$(notdir $$@) from $$<"
	@{ echo '# views: timed under $$<'; echo 'set ::clock_tree_built 1'; \
	  sed -e '/^[[:space:]]*set_driving_cell/{' -e ':more' -e '/\\$$$$/{N;b more' -e '}' -e 'd' -e '}' $$<; \
	  echo 'set_propagated_clock [all_clocks]'; } > $$@
	@! grep -q '^[[:space:]]*set_driving_cell' $$@ || { echo "views: $$@ still drives its inputs"; exit 1; }
endef

$(foreach mode,$(VIEW_MODES),$(eval $(call view_constraints,$(mode))))

# $(call view_timing,MODE,CORNER) writes the model and the chip constraints
# of one mode at one corner, each in a session of its own.
define view_timing
$(VIEW_BASE).$(1).$(2).lib: $(VIEW_BASE).$(2).spef $(VIEW_WORK)/$(1).sdc
	$$(call view_session,flow/views.tcl,$(VIEW_WORK)/model.$(1).$(2).log,VIEW_PART=model VIEW_MODE=$(1) VIEW_CORNER=$(2))

$(VIEW_BASE).$(1).$(2).sdc: $(VIEW_BASE).$(2).spef $(VIEW_WORK)/$(1).sdc scripts/views_sdc.tcl
	$$(call view_session,scripts/views_sdc.tcl,$(VIEW_WORK)/sdc.$(1).$(2).log,VIEW_MODE=$(1) VIEW_CORNER=$(2))
endef

$(foreach mode,$(VIEW_MODES),$(foreach corner,$(VIEW_CORNERS),$(eval $(call view_timing,$(mode),$(corner)))))

# The committed models and the pin and spare tables of the integration
# notes are compared with the built ones at sign-off, so they are copied
# over after each layout that changes them.
copy_models: $(VIEW_LIBS) $(VIEW_BASE).pins.rst $(VIEW_BASE).spares.rst
	mkdir -p $(VIEW_MODELS) $(VIEW_DOCS)
	cp $(VIEW_LIBS) $(VIEW_MODELS)/
	cp $(VIEW_BASE).pins.rst $(VIEW_DOCS)/pins.rst
	cp $(VIEW_BASE).spares.rst $(VIEW_DOCS)/spares.rst

# =============================================================================
# Checks
# =============================================================================

# The east-west block's abstract and the extended-temperature grade's are
# held to release 1.3's, each derivative's to its own committed pin plan.
ifneq ($(filter $(CONFIG),ppm_demapper ppm_demapper_xt),)
PROJECT_CHECKS += check_lef check_lef_release check_timing_model
else
PROJECT_CHECKS += check_lef check_pin_plan check_timing_model
endif
VIEW_CHECKS     = $(CHECKS_DIR)/views
VIEW_FAULTS     = $(FAULTS_DIR)/views

# $(call view_refused,CHECK,COMMAND,LOG,TEXT) passes only if COMMAND fails
# and its log holds TEXT.
define view_refused
	@mkdir -p $(dir $(3))
	@if $(2) > $(3) 2>&1; then echo "$(1) passed a bad input, log in $(3)"; exit 1; fi
	@grep -m 3 -e '$(4)' $(3) || { echo "$(1) failed without '$(4)', log in $(3)"; tail -5 $(3); exit 1; }
	@echo "$(1): refused $(notdir $(basename $(3))), as it must"
endef

# -----------------------------------------------------------------------------
# Abstract
# -----------------------------------------------------------------------------

CHECK_LEF_FILE ?= $(VIEW_BASE).lef
check_lef_command = $(PYTHON) scripts/check_lef.py --lef $(1) --def $(VIEW_BASE).def \
                    --tech-lef $(VIEW_TECH_LEF) --cell-lef $(VIEW_CELL_LEFS)

check_lef: $(CHECK_LEF_FILE) $(VIEW_BASE).def
	@mkdir -p $(VIEW_CHECKS)
	@$(call check_lef_command,$(CHECK_LEF_FILE)) > $(VIEW_CHECKS)/check_lef.log 2>&1; status=$$?; \
	  cat $(VIEW_CHECKS)/check_lef.log; exit $$status

# The abstract as the layout tool writes it, blocked over its own pins, and
# the abstract with one pin on the west die edge moved off its place in the
# DEF
ifeq ($(CONFIG),ppm_demapper_ns)
CHECK_LEF_MOVED := core_clk
else
CHECK_LEF_MOVED := slot_valid
endif

check_lef_test: $(VIEW_WORK)/$(VIEW_TOP).blocked.lef $(VIEW_BASE).lef $(VIEW_BASE).def
	@mkdir -p $(VIEW_FAULTS)
	$(call view_refused,check_lef,$(call check_lef_command,$<),$(VIEW_FAULTS)/blocked_pins.log,covers pin)
	sed -e '/^  PIN $(CHECK_LEF_MOVED)$$/,/^  END $(CHECK_LEF_MOVED)$$/s/RECT  0 /RECT  0.46 /' $(VIEW_BASE).lef \
	  > $(VIEW_FAULTS)/moved_pin.lef
	@! cmp -s $(VIEW_BASE).lef $(VIEW_FAULTS)/moved_pin.lef || { echo "check_lef_test: $(CHECK_LEF_MOVED) was not moved"; exit 1; }
	$(call view_refused,check_lef,$(call check_lef_command,$(VIEW_FAULTS)/moved_pin.lef),$(VIEW_FAULTS)/moved_pin.log,pin $(CHECK_LEF_MOVED) shapes differ)

# -----------------------------------------------------------------------------
# Abstract against the committed pin plan
# -----------------------------------------------------------------------------

# A derivative's signal pins must stand exactly where its committed pin
# plan puts them, on the planned edges.
PIN_PLAN           ?= flow/ns/pin_plan.tsv
CHECK_PIN_PLAN_LEF ?= $(VIEW_BASE).lef
check_pin_plan_command = $(PYTHON) scripts/check_pin_plan.py --plan $(PIN_PLAN) --lef $(1)

check_pin_plan: $(CHECK_PIN_PLAN_LEF) $(PIN_PLAN) scripts/check_pin_plan.py scripts/compare_lef.py
	@mkdir -p $(VIEW_CHECKS)
	@$(call check_pin_plan_command,$(CHECK_PIN_PLAN_LEF)) > $(VIEW_CHECKS)/check_pin_plan.log 2>&1; status=$$?; \
	  cat $(VIEW_CHECKS)/check_pin_plan.log; exit $$status

# The abstract with slot_valid moved one track along its edge (one met2
# track east on the north edge of the north-south derivative, one met3
# track north on the west edge of the x8 derivative), and with dec_valid
# moved from its edge to the west edge
ifeq ($(CONFIG),ppm_demapper_x8)
PLAN_MOVE       := $$3 += 0.34; $$5 += 0.34
PLAN_DEC_EDGE   := east
else
PLAN_MOVE       := $$2 += 0.46; $$4 += 0.46
PLAN_DEC_EDGE   := south
endif

check_pin_plan_test: $(CHECK_PIN_PLAN_LEF) $(PIN_PLAN) scripts/check_pin_plan.py
	@mkdir -p $(VIEW_FAULTS)
	awk '/^  PIN slot_valid$$/ { pin = 1 } /^  END slot_valid$$/ { pin = 0 } \
	     pin && $$1 == "RECT" { $(PLAN_MOVE); $$0 = "        RECT  " $$2 " " $$3 " " $$4 " " $$5 " ;" } 1' \
	  $(CHECK_PIN_PLAN_LEF) > $(VIEW_FAULTS)/plan_moved_pin.lef
	@! cmp -s $(CHECK_PIN_PLAN_LEF) $(VIEW_FAULTS)/plan_moved_pin.lef || { echo "check_pin_plan_test: slot_valid was not moved"; exit 1; }
	$(call view_refused,check_pin_plan,$(call check_pin_plan_command,$(VIEW_FAULTS)/plan_moved_pin.lef),\
	  $(VIEW_FAULTS)/plan_moved_pin.log,pin slot_valid shapes differ)
	awk '/^  PIN dec_valid$$/ { pin = 1 } /^  END dec_valid$$/ { pin = 0 } \
	     pin && $$1 == "LAYER" { $$0 = "      LAYER met3 ;" } \
	     pin && $$1 == "RECT" { $$0 = "        RECT  0 900.07 0.8 900.37 ;" } 1' \
	  $(CHECK_PIN_PLAN_LEF) > $(VIEW_FAULTS)/plan_wrong_edge.lef
	@! cmp -s $(CHECK_PIN_PLAN_LEF) $(VIEW_FAULTS)/plan_wrong_edge.lef || { echo "check_pin_plan_test: dec_valid was not moved"; exit 1; }
	$(call view_refused,check_pin_plan,$(call check_pin_plan_command,$(VIEW_FAULTS)/plan_wrong_edge.lef),\
	  $(VIEW_FAULTS)/plan_wrong_edge.log,pin dec_valid lies on the west edge, planned $(PLAN_DEC_EDGE))

# -----------------------------------------------------------------------------
# Abstract against release 1.3
# -----------------------------------------------------------------------------

# The outline, pins, layers and obstructions must stay those of release 1.3.
# Only the antenna data may change, and the report lists it pin by pin.
LEF_RELEASE         := lib/release-1.3/$(VIEW_TOP).lef
COMPARE_LEF_PRESENT ?= $(VIEW_BASE).lef
compare_lef_command  = $(PYTHON) scripts/compare_lef.py --reference $(LEF_RELEASE) --present $(1) --report $(2)

check_lef_release: $(COMPARE_LEF_PRESENT) $(LEF_RELEASE) scripts/compare_lef.py
	@mkdir -p $(VIEW_CHECKS)
	@$(call compare_lef_command,$(COMPARE_LEF_PRESENT),$(VIEW_CHECKS)/check_lef_release.rpt) \
	  > $(VIEW_CHECKS)/check_lef_release.log 2>&1; status=$$?; \
	  cat $(VIEW_CHECKS)/check_lef_release.log; exit $$status

# The release abstract with slot_valid moved up one met3 track, and with one
# met2 obstruction removed
check_lef_release_test: $(LEF_RELEASE) scripts/compare_lef.py
	@mkdir -p $(VIEW_FAULTS)
	sed -e '/^  PIN slot_valid$$/,/^  END slot_valid$$/s/RECT  0 669.31 0.8 669.61 ;/RECT  0 669.99 0.8 670.29 ;/' \
	  $(LEF_RELEASE) > $(VIEW_FAULTS)/release_moved_pin.lef
	@! cmp -s $(LEF_RELEASE) $(VIEW_FAULTS)/release_moved_pin.lef || { echo "check_lef_release_test: slot_valid was not moved"; exit 1; }
	$(call view_refused,check_lef_release,\
	  $(call compare_lef_command,$(VIEW_FAULTS)/release_moved_pin.lef,$(VIEW_FAULTS)/release_moved_pin.rpt),\
	  $(VIEW_FAULTS)/release_moved_pin.log,pin slot_valid shapes differ)
	sed -e '/^  OBS$$/,/^  END$$/{/^     RECT  1120.86 0 1121.64 0.485 ;$$/d}' \
	  $(LEF_RELEASE) > $(VIEW_FAULTS)/release_open_met2.lef
	@! cmp -s $(LEF_RELEASE) $(VIEW_FAULTS)/release_open_met2.lef || { echo "check_lef_release_test: no obstruction was removed"; exit 1; }
	$(call view_refused,check_lef_release,\
	  $(call compare_lef_command,$(VIEW_FAULTS)/release_open_met2.lef,$(VIEW_FAULTS)/release_open_met2.rpt),\
	  $(VIEW_FAULTS)/release_open_met2.log,obstructions on met2 differ)

# -----------------------------------------------------------------------------
# Timing models
# -----------------------------------------------------------------------------

# Each mode and corner is timed three times: the bare block under its own
# constraints, the block in the chip under the chip constraints, and the
# model in its place. Each run is compared with the one before.
TIMING_CHECK_PAIRS ?= $(VIEW_PAIRS)
TIMING_CHECK_MODEL ?=

# $(call timing_model_check,PAIRS,MODEL,DIR) is one shell command, which
# stops at the first run that fails.
timing_model_check = ( mkdir -p $(3) && for pair in $(1); do \
	  mode=$${pair%%.*}; corner=$${pair\#*.}; \
	  for design in block flat model; do \
	    log=$(3)/$$pair.$$design.log; \
	    $(VIEW_ENV) CHECK_DIR=$(3) CHECK_DESIGN=$$design CHECK_MODE=$$mode CHECK_CORNER=$$corner \
	      $(if $(2),CHECK_MODEL=$(2)) $(PNR) scripts/check_timing_model.tcl > $$log 2>&1; \
	    status=$$?; grep '^check_timing_model: ' $$log || tail -5 $$log; \
	    [ $$status -eq 0 ] || exit 1; \
	  done; \
	done )

check_timing_model: $(VIEW_LIBS) $(VIEW_SDCS) $(VIEW_SPEFS) $(VIEW_BASE).v $(VIEW_BASE).lef $(TIMING_CHECK_MODEL)
	@$(call timing_model_check,$(TIMING_CHECK_PAIRS),$(TIMING_CHECK_MODEL),$(VIEW_CHECKS)/timing_model)

# A model written with ideal clocks carries none of the insertion of the
# interface registers, and must fail at the slow corner.
VIEW_IDEAL_SDC   = $(VIEW_FAULTS)/ideal_clocks.sdc
VIEW_IDEAL_MODEL = $(VIEW_FAULTS)/ideal_clocks.lib

check_timing_model_test: $(VIEW_WORK)/func.sdc $(VIEW_BASE).ss_100C_1v60.spef $(VIEW_BASE).func.ss_100C_1v60.sdc \
                         $(VIEW_BASE).v $(VIEW_BASE).lef
	@mkdir -p $(VIEW_FAULTS)
	{ cat $(VIEW_WORK)/func.sdc; echo 'unset_propagated_clock [all_clocks]'; } > $(VIEW_IDEAL_SDC)
	$(call view_session,flow/views.tcl,$(VIEW_FAULTS)/ideal_clocks_model.log,\
	  VIEW_PART=model VIEW_MODE=func VIEW_CORNER=ss_100C_1v60 VIEW_SDC=$(VIEW_IDEAL_SDC) VIEW_LIB=$(VIEW_IDEAL_MODEL))
	$(call view_refused,check_timing_model,\
	  $(call timing_model_check,func.ss_100C_1v60,$(VIEW_IDEAL_MODEL),$(VIEW_FAULTS)/timing_model),\
	  $(VIEW_FAULTS)/ideal_clocks.log,missing from the model)

# -----------------------------------------------------------------------------
# Ports and kernel lanes
# -----------------------------------------------------------------------------

# No timing path may run from an input port to a kernel lane or from a lane
# to an output port, in either mode at any view corner, so that no port arc
# of the models passes through a lane. Each mode and corner is searched in a
# session of its own on the views' parasitics.
ifneq ($(LANE_NAME),)
PROJECT_CHECKS += lane_port_paths
endif
LANE_PATHS_DIR     ?= $(VIEW_CHECKS)/lane_port_paths
LANE_PATHS_MODES   ?= $(VIEW_MODES)
LANE_PATHS_CORNERS ?= $(VIEW_CORNERS)
LANE_PATHS_SDC     ?=

.PHONY: lane_port_paths lane_port_paths_test

lane_port_paths: $(FLOW_RESULTS)/final.odb $(VIEW_SPEFS) $(CHECKS_LIBRARY) scripts/lane_port_paths.tcl
	@mkdir -p $(LANE_PATHS_DIR)
	@for mode in $(LANE_PATHS_MODES); do for corner in $(LANE_PATHS_CORNERS); do \
	  log=$(LANE_PATHS_DIR)/$$mode.$$corner.log; \
	  $(FLOW_ENV) LANE_PATHS_MODE=$$mode LANE_PATHS_CORNER=$$corner LANE_PATHS_SPEF=$(VIEW_BASE).$$corner.spef \
	    $(if $(LANE_PATHS_SDC),LANE_PATHS_SDC=$(LANE_PATHS_SDC)) LANE_PATHS_REPORT=$(LANE_PATHS_DIR)/$$mode.$$corner.txt \
	    $(PNR) scripts/lane_port_paths.tcl > $$log 2>&1; status=$$?; \
	  grep -E '^lane_port_paths: ([a-z]+ [A-Za-z0-9_]+ in_to_lane|FAIL)' $$log || tail -5 $$log; \
	  [ $$status -eq 0 ] || exit 1; \
	done; done

# The shift constraints without the case on scan_en, which then reaches the
# lanes' chip selects from its port
lane_port_paths_test: $(SHIFT_SDC) $(FLOW_RESULTS)/final.odb $(VIEW_BASE).ss_100C_1v60.spef $(CHECKS_LIBRARY)
	@mkdir -p $(FAULTS_DIR)
	sed -e '/^set_case_analysis .*\[get_ports scan_en\]/d' $(SHIFT_SDC) > $(FAULTS_DIR)/no_scan_case.sdc
	@test "$$(( $$(wc -l < $(SHIFT_SDC)) - $$(wc -l < $(FAULTS_DIR)/no_scan_case.sdc) ))" = 1 \
	  || { echo "lane_port_paths_test: the case on scan_en to remove is missing"; exit 1; }
	$(call must_fail,lane_port_paths,no_scan_case,\
	  LANE_PATHS_MODES=shift LANE_PATHS_CORNERS=ss_100C_1v60 LANE_PATHS_SDC=$(FAULTS_DIR)/no_scan_case.sdc,in_to_lane [1-9])
