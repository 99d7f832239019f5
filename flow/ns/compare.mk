# -----------------------------------------------------------------------------
# compare.mk : placement figures of the derivative's macro arrangements
# -----------------------------------------------------------------------------

ifndef LAYOUT_TCL
-include tools/tools.mk
endif
PNR      ?= $(LAYOUT_TCL)
OPENROAD ?= openroad
ifeq ($(strip $(PNR)),)
$(error no layout command: include tools/tools.mk or give PNR)
endif

COMPARE_DIR := build/ns/compare

# Placed stages of each arrangement, and the east-west block for reference.
# Nothing here remakes a stage.
ARRANGEMENTS          := kernel_north kernel_south east_west
kernel_north_RESULTS  := build/ns/flow_kn
kernel_north_SETTINGS := flow/ns/settings.tcl
kernel_north_CONFIG   := ppm_demapper_ns
kernel_south_RESULTS  := build/ns/flow_ks
kernel_south_SETTINGS := flow/ns/settings.tcl
kernel_south_CONFIG   := ppm_demapper_ns
east_west_RESULTS     := build/flow
east_west_SETTINGS    :=
east_west_CONFIG      := ppm_demapper

# Each arrangement is timed under its configuration's sign-off modes.
mode_sdc    = $(shell python3 scripts/mode_sdc.py signoff/$($(1)_CONFIG).toml $(2))
compare_env = SDC=$(call mode_sdc,$(1),func) SHIFT_SDC=$(call mode_sdc,$(1),shift) \
              RESULTS_DIR=$($(1)_RESULTS) FLOW_CONFIG_SETTINGS=$($(1)_SETTINGS)

# Every endpoint up to the fabric period is listed, so that each class shows
# its worst slack whether it fails or not.
COMPARE_BOUND := 20.0

# endpoint_table.tcl classes in the order of the block specification
COMPARE_CLASSES := trellis loop|trellis feed|correlator|kernel read and bank multiplexer|survivor read|traceback|ports|reset recovery|crossings|others

.PHONY: compare compare_test
compare: $(foreach name,$(ARRANGEMENTS),$(COMPARE_DIR)/$(name)_classes.txt \
           $(COMPARE_DIR)/$(name)_numbers.txt $(COMPARE_DIR)/$(name)_pictures.txt)

.SECONDEXPANSION:
.PRECIOUS: $(COMPARE_DIR)/%_endpoints.txt

# =============================================================================
# Path classes
# =============================================================================

$(COMPARE_DIR)/%_endpoints.txt: $$($$*_RESULTS)/3_place.odb scripts/endpoint_table.tcl
	@mkdir -p $(COMPARE_DIR)
	$(call compare_env,$*) ENDPOINT_DEF=$< ENDPOINT_SPEF=placement ENDPOINT_CLOCKS=ideal \
	  ENDPOINT_SLACK=$(COMPARE_BOUND) ENDPOINT_REPORT=$@.part \
	  $(PNR) scripts/endpoint_table.tcl > $(COMPARE_DIR)/$*_endpoints.log 2>&1 \
	  || { tail -5 $(COMPARE_DIR)/$*_endpoints.log; exit 1; }
	mv $@.part $@

# The class is the first name of COMPARE_CLASSES that follows the slack and
# check columns, where "other (UNIT)" counts as others. A line of no known
# class stops the table. An endpoint fails by the sign of its listed slack,
# so that -0.000 counts as the timer counts it.
$(COMPARE_DIR)/%_classes.txt: $(COMPARE_DIR)/%_endpoints.txt
	awk -v order='$(COMPARE_CLASSES)' ' \
	  BEGIN { count = split(order, names, "|") } \
	  NR > 4 { class = ""; best = 0; \
	           for (i = 1; i <= count; i++) { at = index($$0, " " names[i] " "); \
	             if (at > 8 && (best == 0 || at < best)) { best = at; class = names[i] } } \
	           at = index($$0, " other ("); if (at > 8 && (best == 0 || at < best)) class = "others"; \
	           if (class == "") { print "compare: no class in line " NR ": " $$0 > "/dev/stderr"; bad = 1; exit 1 } \
	           slack = $$1 + 0; timed[class]++; if ($$1 ~ /^-/) failing[class]++; \
	           if (!(class in worst) || slack < worst[class]) worst[class] = slack } \
	  END { if (bad) exit 1; \
	        if (NR <= 4) { print "compare: no endpoints in " FILENAME > "/dev/stderr"; exit 1 } \
	        printf "%-34s %8s %8s %8s\n", "class", "worst", "failing", "timed"; \
	        for (i = 1; i <= count; i++) { class = names[i]; \
	          if (class in timed) printf "%-34s %8.3f %8d %8d\n", class, worst[class], failing[class], timed[class]; \
	          else printf "%-34s %8s %8d %8d\n", class, "-", 0, 0 } }' $< > $@.part
	mv $@.part $@
	@cat $@

# =============================================================================
# Maps and distances
# =============================================================================

$(COMPARE_DIR)/%_numbers.txt: $$($$*_RESULTS)/3_place.odb scripts/placement_maps.tcl
	@mkdir -p $(COMPARE_DIR)
	$(call compare_env,$*) MAPS_DIR=$(COMPARE_DIR) MAPS_NAME=$* \
	  $(PNR) scripts/placement_maps.tcl > $(COMPARE_DIR)/$*_numbers.log 2>&1 \
	  || { grep FAIL $(COMPARE_DIR)/$*_numbers.log || tail -5 $(COMPARE_DIR)/$*_numbers.log; exit 1; }

$(COMPARE_DIR)/%_pictures.txt: $$($$*_RESULTS)/3_place.def scripts/placement_maps.tcl
	@mkdir -p $(COMPARE_DIR)
	QT_QPA_PLATFORM=offscreen $(call compare_env,$*) MAPS_DIR=$(COMPARE_DIR) MAPS_NAME=$* MAPS_PART=pictures \
	  $(OPENROAD) -exit -no_init scripts/placement_maps.tcl > $(COMPARE_DIR)/$*_pictures.log 2>&1 \
	  || { grep FAIL $(COMPARE_DIR)/$*_pictures.log || tail -5 $(COMPARE_DIR)/$*_pictures.log; exit 1; }

# =============================================================================
# Bad inputs
# =============================================================================

# A stage that does not exist must stop both scripts.
MISSING_STAGE := $(COMPARE_DIR)/missing

compare_test:
	@mkdir -p $(COMPARE_DIR)
	if $(call compare_env,kernel_south) ENDPOINT_DEF=$(MISSING_STAGE)/3_place.odb ENDPOINT_SPEF=placement \
	    ENDPOINT_CLOCKS=ideal ENDPOINT_REPORT=$(COMPARE_DIR)/missing_endpoints.txt \
	    $(PNR) scripts/endpoint_table.tcl > $(COMPARE_DIR)/missing_endpoints.log 2>&1; then \
	  echo "endpoint_table passed a missing database"; exit 1; \
	fi
	grep 'endpoint_table: FAIL, layout file .* cannot be read' $(COMPARE_DIR)/missing_endpoints.log
	if $(call compare_env,kernel_south) RESULTS_DIR=$(MISSING_STAGE) MAPS_DIR=$(COMPARE_DIR) \
	    MAPS_NAME=missing $(PNR) scripts/placement_maps.tcl > $(COMPARE_DIR)/missing_numbers.log 2>&1; then \
	  echo "placement_maps passed a missing database"; exit 1; \
	fi
	grep 'placement_maps: FAIL, stage file .* cannot be read' $(COMPARE_DIR)/missing_numbers.log
	@echo "compare_test: both scripts refused the missing database, as they must"
