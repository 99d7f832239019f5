# -----------------------------------------------------------------------------
# ns/floorplan_checks.mk : bad inputs of the derivative's floorplan check
# -----------------------------------------------------------------------------

# Included by flow/flow.mk in place of the east-west block's test when
# CONFIG is ppm_demapper_ns.

comma := ,

# The placed DEF has no regions, so the fences come from the global
# placement DEF beside it.
FLOORPLAN_FENCE_DEF ?= $(dir $(FLOORPLAN_DEF))3_1_global_place.def
FLOORPLAN_GOOD_LOG   = $(FLOW_RESULTS)/good_floorplan.log
FLOORPLAN_GOOD_FAILS = $(FLOW_RESULTS)/good_floorplan_fails.txt

# $(call floorplan_refused,NAME,VARIABLES) runs the check on the bad input
# NAME, which must fail.
define floorplan_refused
	@if $(FLOW_ENV) FENCE_DEF=$(FLOORPLAN_FENCE_DEF) $(2) $(PNR) scripts/check_floorplan.tcl \
	    > $(FLOW_RESULTS)/bad_$(1).log 2>&1; then \
	  echo "check_floorplan passed the bad input $(1), log in $(FLOW_RESULTS)/bad_$(1).log"; exit 1; \
	fi
endef

# $(call floorplan_reports,NAME,TEXT) passes only if the log of NAME holds
# a line with TEXT that the good layout's log lacks.
define floorplan_reports
	@grep -e '$(2)' $(FLOW_RESULTS)/bad_$(1).log | grep -v -x -F -f $(FLOORPLAN_GOOD_FAILS) | grep -m 3 . \
	  || { echo "check_floorplan failed on $(1) without a new '$(2)'"; tail -5 $(FLOW_RESULTS)/bad_$(1).log; exit 1; }
endef

# The layout's own faults are listed first, so that every bad input must add
# the fault it is made for. A pin moved to the wrong edge, a macro turned a
# quarter turn and another mirrored, a frozen outline one site wider than the
# core, a fence cut below its area and another moved off its end of the
# channel, the cells of both port units in one fence, and the spare group
# nearest the die centre moved into the south-west corner must each fail.
check_floorplan_test: $(PLACED_STAGE)
	@$(FLOW_ENV) FENCE_DEF=$(FLOORPLAN_FENCE_DEF) CHECK_DEF=$(FLOORPLAN_DEF) $(PNR) scripts/check_floorplan.tcl \
	    > $(FLOORPLAN_GOOD_LOG) 2>&1; \
	  grep -q '^check_floorplan: ' $(FLOORPLAN_GOOD_LOG) \
	    || { echo "check_floorplan did not finish on $(FLOORPLAN_DEF)"; tail -5 $(FLOORPLAN_GOOD_LOG); exit 1; }
	@grep '^FAIL' $(FLOORPLAN_GOOD_LOG) > $(FLOORPLAN_GOOD_FAILS); \
	  echo "check_floorplan: $$(wc -l < $(FLOORPLAN_GOOD_FAILS)) faults in the layout itself"

	sed -e '/^ *- slot_counts\[1\] /,/ ;$$/s/\(PLACED\|FIXED\) ( [0-9]* [0-9]* )/\1 ( 70 1000000 )/' \
	    $(FLOORPLAN_DEF) > $(FLOW_RESULTS)/bad_pin.def
	$(call floorplan_refused,pin,CHECK_DEF=$(FLOW_RESULTS)/bad_pin.def)
	$(call floorplan_reports,pin,FAIL slot_counts\[1\] is on the west edge$(comma) planned north)
	$(call floorplan_reports,pin,FAIL slot_counts\[1\] stands west of slot_counts\[0\])

	sed -e '/\.u_bank0_low\.[^ ]* $(SRAM_NAME) + FIXED /s/ ) FN + HALO/ ) W + HALO/' \
	    -e '/\.u_states_high\.[^ ]* $(SRAM_NAME) + FIXED /s/ ) N + HALO/ ) FN + HALO/' \
	    $(FLOORPLAN_DEF) > $(FLOW_RESULTS)/bad_orientation.def
	$(call floorplan_refused,orientation,CHECK_DEF=$(FLOW_RESULTS)/bad_orientation.def)
	$(call floorplan_reports,orientation,FAIL u_bank0_low is placed R90$(comma) not R0)
	$(call floorplan_reports,orientation,FAIL u_states_high is placed MY$(comma) planned R0)

	$(call floorplan_refused,outline,FROZEN_CORE="2681 684" CHECK_DEF=$(FLOORPLAN_DEF))
	$(call floorplan_reports,outline,FAIL core .* is not the frozen)

	awk '$$1 == "-" && $$2 == "u_slot_input_fence" { $$5 = $$9 - 100000 } \
	     $$1 == "-" && $$2 == "u_decision_link_fence" { $$5 += 1000000; $$9 += 1000000 } { print }' \
	    $(FLOORPLAN_FENCE_DEF) > $(FLOW_RESULTS)/bad_fence.def
	$(call floorplan_refused,fence,FENCE_DEF=$(FLOW_RESULTS)/bad_fence.def CHECK_DEF=$(FLOORPLAN_DEF))
	$(call floorplan_reports,fence,FAIL u_slot_input fence holds [0-9]* um2$(comma) planned at least)
	$(call floorplan_reports,fence,FAIL u_decision_link fence at y .* is not at the south end)

	awk 'NR == FNR && $$4 == "+" && $$5 == "PLACED" && index($$2, "u_slot_input.") == 1 && x == "" { x = $$7; y = $$8 } \
	     NR == FNR { next } \
	     { gsub(/u_decision_link\./, "u_slot_input.link_") } \
	     $$4 == "+" && $$5 == "PLACED" && index($$2, "u_slot_input.link_") == 1 { $$7 = x; $$8 = y; moved++ } { print } \
	     END { if (moved == 0) exit 1 }' \
	    $(FLOORPLAN_DEF) $(FLOORPLAN_DEF) > $(FLOW_RESULTS)/bad_density.def \
	  || { echo "check_floorplan_test: no port unit cells to move"; exit 1; }
	$(call floorplan_refused,density,CHECK_DEF=$(FLOW_RESULTS)/bad_density.def)
	$(call floorplan_reports,density,FAIL u_slot_input fills .* of its fence$(comma) over the)

	awk '/^DIEAREA / { cx = ($$3 + $$7) / 2; cy = ($$4 + $$8) / 2 } \
	     NR == FNR && $$2 ~ /^spare_[0-9]+_flop$$/ { \
	       d = ($$7 - cx) ^ 2 + ($$8 - cy) ^ 2; if (group == "" || d < best) { best = d; group = $$2; sub(/flop$$/, "", group) } } \
	     NR == FNR { next } \
	     $$1 == "-" && $$5 == "FIXED" && index($$2, group) == 1 { $$7 = 20000; $$8 = 20000; moved++ } { print } \
	     END { if (moved == 0) exit 1 }' \
	    $(FLOORPLAN_DEF) $(FLOORPLAN_DEF) > $(FLOW_RESULTS)/bad_spares.def \
	  || { echo "check_floorplan_test: no spare group to move"; exit 1; }
	$(call floorplan_refused,spares,CHECK_DEF=$(FLOW_RESULTS)/bad_spares.def)
	$(call floorplan_reports,spares,FAIL register .* from the nearest spare group)
	@echo "check_floorplan refused the six bad floorplans, as it must"
