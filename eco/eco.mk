# -----------------------------------------------------------------------------
# eco.mk : ERASURE_SENT change on the routed database of release 1.1
# -----------------------------------------------------------------------------

ECO_BUILD    := build/eco
ECO_SOURCES  := $(ECO_BUILD)/src
ECO_RESULTS  := $(ECO_BUILD)/flow
ECO_VIEWS    := $(ECO_BUILD)/views
ECO_DESIGN   := $(ECO_BUILD)/design.json
ECO_SYNTH    := $(ECO_BUILD)/synth/$(DESIGN_TOP).v
ECO_RTL      := $(addprefix $(ECO_SOURCES)/,$(DESIGN_FILES))
ECO_BENCH    := $(addprefix $(ECO_SOURCES)/,$(BENCH_FILES))
ECO_PATCHES  := eco/rtl.patch eco/bench.patch eco/design.patch
ECO_SCRIPTS  := eco/connect.tcl eco/route.tcl eco/splice.py eco/final.tcl eco/settings.tcl

# group of the next-state gates, from the ECO's settings
ECO_NEXT_GROUP := $(shell awk '$$1 == "set" && $$2 == "next_group" { print $$3 }' eco/settings.tcl)

# Variables that point the checks, views and GDS at the ECO layout, which
# they take as it stands. The floorplan check reads the change as made on
# the placed database, at the stage at which it reads release 1.1.
ECO_LAYOUT_VARS = FLOW_RESULTS=$(ECO_RESULTS) VIEWS_DIR=$(ECO_VIEWS) LAYOUT_FIXED=1
ECO_CHECK_VARS  = $(ECO_LAYOUT_VARS) CHECKS_NETLIST=$(ECO_RESULTS)/final.v CHECKS_DEF=$(ECO_RESULTS)/final.def \
                  CHECKS_DIR=$(ECO_BUILD)/checks CHECKS_RTL="$(ECO_RTL)" RING_RTL="$(ECO_RTL)" \
                  BENCH_FILES="$(ECO_BENCH)" FLOORPLAN_DEF=$(ECO_RESULTS)/eco_placed.def \
                  SPARES_NETLIST=$(ECO_RESULTS)/final.v NO_SPARES_NETLIST=$(FLOW_RESULTS)/3_1_global_place.v \
                  DECAP_BARE_DEF=$(FLOW_RESULTS)/6_1_eco.def INSERTION_TREE_ODB=$(FLOW_RESULTS)/4_cts.odb

.PHONY: eco eco_sources eco_synth eco_layout eco_copy_views eco_paths equivalence-eco equivalence-eco_test

eco: eco_synth eco_layout
	$(MAKE) --no-print-directory gds views power_sources $(ECO_LAYOUT_VARS)

# =============================================================================
# Patched sources
# =============================================================================

# A copy of the RTL, the bench and the design description with the patches
# applied. The committed files stay those of release 1.1.
$(ECO_BUILD)/sources.sha: FORCE
	$(call content_stamp,$@,$(ECO_PATCHES) design.json $(DESIGN_FILES) $(BENCH_FILES),)

$(ECO_DESIGN): $(ECO_BUILD)/sources.sha
	rm -rf $(ECO_SOURCES)
	mkdir -p $(ECO_SOURCES)
	cp -r rtl tb model design.json $(ECO_SOURCES)/
	for patch in $(ECO_PATCHES); do patch -s -p1 -d $(ECO_SOURCES) < $$patch || exit 1; done
	cp $(ECO_SOURCES)/design.json $@

eco_sources: $(ECO_DESIGN)

# The patched RTL synthesized on its own, the reference of the ECO netlist
eco_synth: $(ECO_DESIGN)
	$(MAKE) --no-print-directory synth SYNTH_DIR=$(ECO_BUILD)/synth DESIGN_FILES="$(ECO_RTL)"

# =============================================================================
# Layout
# =============================================================================

# The change is wired onto spare cells of the rebuilt routed database of
# release 1.1, its nets are routed among the held wiring of the others, and
# the new wiring is spliced into the connected database.
ECO_ENV = RESULTS_DIR=$(FLOW_RESULTS) ECO_DIR=$(ECO_RESULTS)

# $(call eco_stage,COMMAND,LOG) runs one ECO stage and shows the end of its
# log if it fails.
define eco_stage
	@echo "eco: $(2), log in $(ECO_RESULTS)/$(2).log"
	@$(ECO_ENV) $(1) > $(ECO_RESULTS)/$(2).log 2>&1 || { tail -20 $(ECO_RESULTS)/$(2).log; exit 1; }
endef

# Sub-makes that take the ECO layout as it stands, with LAYOUT_FIXED, leave
# it alone.
ifeq ($(LAYOUT_FIXED),)

$(ECO_BUILD)/layout.sha: FORCE $(FLOW_RESULTS)/final.odb
	$(call content_stamp,$@,$(ECO_SCRIPTS) $(FLOW_COMMON) $(FLOW_RESULTS)/final.odb $(KIT_VIEWS),$(PNR))

$(ECO_RESULTS)/final.odb: $(ECO_BUILD)/layout.sha
	rm -rf $(ECO_RESULTS)
	mkdir -p $(ECO_RESULTS)
	cp $(KIT_VIEWS) $(ECO_RESULTS)/
	$(call eco_stage,$(PNR) eco/connect.tcl,eco_1_connect)
	@grep '^eco: [0-9]\|^scan: ' $(ECO_RESULTS)/eco_1_connect.log
	$(call eco_stage,$(PNR) eco/route.tcl,eco_2_route)
	@grep '^route: [0-9]' $(ECO_RESULTS)/eco_2_route.log
	$(call eco_stage,$(PYTHON) eco/splice.py --base $(ECO_RESULTS)/eco_1_connect.def \
	  --routed $(ECO_RESULTS)/eco_2_route.def --nets $(ECO_RESULTS)/eco_1_connect.rerouted.txt \
	  --branches $(ECO_RESULTS)/branches.txt --output $(ECO_RESULTS)/eco_3_splice.def,eco_3_splice)
	@cat $(ECO_RESULTS)/eco_3_splice.log
	$(call eco_stage,$(PNR) eco/final.tcl,eco_4_final)
	@grep '^eco: ' $(ECO_RESULTS)/eco_4_final.log
	$(call eco_stage,ECO_START=3_place ECO_OUTPUT=eco_placed \
	  ECO_SCAN_FROM=$(ECO_RESULTS)/eco_1_connect.gate_map.tsv $(PNR) eco/connect.tcl,eco_5_placed)

endif

eco_layout: $(ECO_RESULTS)/final.odb

# Paths of the change on the sign-off's parasitics, setup side at ss and
# hold side at ff
ECO_PATHS_SPEF ?= $(SIGNOFF_OUT)/parasitics

eco_paths:
	@for corner in ss_100C_1v60 ff_n40C_1v95; do \
	  $(ECO_ENV) ECO_PATHS_SPEF=$(ECO_PATHS_SPEF) ECO_PATHS_CORNER=$$corner $(PNR) eco/paths.tcl \
	    > $(ECO_RESULTS)/eco_paths_$$corner.log 2>&1; status=$$?; \
	  grep '^eco_paths: ' $(ECO_RESULTS)/eco_paths_$$corner.log || tail -5 $(ECO_RESULTS)/eco_paths_$$corner.log; \
	  [ $$status -eq 0 ] || exit 1; \
	done

# The views of release 1.2 in eco/views are compared with the built ones at
# sign-off, so they are copied over after each ECO layout that changes them.
eco_copy_views: eco
	$(MAKE) --no-print-directory $(VIEW_LIBS) $(VIEW_BASE).pins.rst $(VIEW_BASE).spares.rst $(ECO_LAYOUT_VARS)
	mkdir -p eco/views
	cp $(subst $(VIEWS_DIR),$(ECO_VIEWS),$(VIEW_LIBS)) eco/views/
	cp $(ECO_VIEWS)/$(VIEW_TOP).pins.rst eco/views/pins.rst
	cp $(ECO_VIEWS)/$(VIEW_TOP).spares.rst eco/views/spares.rst

# =============================================================================
# Equivalence
# =============================================================================

# Two proofs chain the ECO netlist to the patched RTL. The change is made a
# second time on the placed database of release 1.1, with the scan link of
# the routed one, and that netlist is proved against the patched RTL on the
# hints of the 1.1 synthesis, as the placed netlist of 1.1 is. The routed ECO
# netlist is then proved against it, cell for cell.
ECO_PLACED := $(ECO_RESULTS)/eco_placed.v

$(EQ_DIR)/eco_placed.sha: FORCE $(ECO_RESULTS)/final.odb
	$(call content_stamp,$@,$(ECO_PLACED) $(ECO_RTL) $(SYNTH_STAGES)/ladder.txt $(MEMORY_LIST) \
	  tools/eqcheck_job.tcl,$(shell $(EQCHECK) --version))

$(EQ_DIR)/eco_placed.pass: $(EQ_DIR)/eco_placed.sha
	$(call equivalence,eco_placed,$(ECO_PLACED),$(EQ_SCAN_REFERENCE),$(EQ_SCAN_JOB),$(ECO_RTL))

$(EQ_DIR)/eco.sha: FORCE $(ECO_RESULTS)/final.odb
	$(call content_stamp,$@,$(ECO_PLACED) $(ECO_RESULTS)/final.v $(MEMORY_LIST) tools/eqcheck_job.tcl,\
	  $(shell $(EQCHECK) --version))

$(EQ_DIR)/eco.pass: $(EQ_DIR)/eco.sha $(EQ_DIR)/eco_placed.pass
	$(call layout_job,eco,$(ECO_PLACED),$(ECO_RESULTS)/final.v)
	$(call eq_prove,eco)
	@echo "$(ECO_RESULTS)/final.v equals $(ECO_PLACED), which equals the patched RTL" > $@

equivalence-eco: $(EQ_DIR)/eco.pass

# One spare connection is swapped in a copy of the ECO netlist: the mux of
# the held bit takes its inputs the other way round.
ECO_FAULT_NETLIST := $(EQ_DIR)/eco_fault.v

equivalence-eco_test: $(ECO_RESULTS)/final.odb
	@mkdir -p $(EQ_DIR)
	$(PYTHON) eco/swap_pins.py --netlist $(ECO_RESULTS)/final.v --instance $(SPARE_PREFIX)$(ECO_NEXT_GROUP)_mux \
	  --pins A0 A1 --output $(ECO_FAULT_NETLIST)
	$(call layout_job,eco_fault,$(ECO_PLACED),$(ECO_FAULT_NETLIST))
	$(call eq_refuse,eco_fault,equivalence-eco_test)
