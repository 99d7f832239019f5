# -----------------------------------------------------------------------------
# x8/floorplan_checks.mk : bad inputs of the x8 derivative's floorplan check
# -----------------------------------------------------------------------------

# Included by flow/flow.mk in place of the east-west block's test when
# CONFIG is ppm_demapper_x8.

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

# $(call swap_macros,FIRST,SECOND,DEF) swaps the places of two macros and
# keeps their orientations.
define swap_macros
	awk -v first=.$(1). -v second=.$(2). \
	    'NR == FNR && $$5 == "FIXED" && $$3 ~ /^sky130_sram_/ && index($$2, first) { x1 = $$7; y1 = $$8 } \
	     NR == FNR && $$5 == "FIXED" && $$3 ~ /^sky130_sram_/ && index($$2, second) { x2 = $$7; y2 = $$8 } \
	     NR == FNR { next } \
	     $$5 == "FIXED" && $$3 ~ /^sky130_sram_/ && index($$2, first) { $$7 = x2; $$8 = y2; moved++ } \
	     $$5 == "FIXED" && $$3 ~ /^sky130_sram_/ && index($$2, second) { $$7 = x1; $$8 = y1; moved++ } { print } \
	     END { if (moved != 2) exit 1 }' \
	    $(FLOORPLAN_DEF) $(FLOORPLAN_DEF) > $(3) \
	  || { echo "check_floorplan_test: $(1) and $(2) not found"; exit 1; }
endef

# The layout's own faults are listed first, so that every bad input must add
# the fault it is made for. A west pin moved to the east edge, an east pin
# moved out of its channel, lanes swapped between rows and between columns,
# a lane mirrored the wrong way and a survivor macro turned a quarter turn,
# a south lane 3 um off the track rule, a fence cut below its area and
# another moved off its end of the channel, the cells of both port units in
# one fence, the spare groups within 250 um of the die centre moved into
# the south-west corner (one group alone left every register in reach of
# another), a frozen outline one site wider than the core, a die
# 20 um wider, the south mouth blockages moved into the channel and a lane
# with a short halo must each fail, and so must a missing DEF.
check_floorplan_test: $(PLACED_STAGE)
	@$(FLOW_ENV) FENCE_DEF=$(FLOORPLAN_FENCE_DEF) CHECK_DEF=$(FLOORPLAN_DEF) $(PNR) scripts/check_floorplan.tcl \
	    > $(FLOORPLAN_GOOD_LOG) 2>&1; \
	  grep -q '^check_floorplan: ' $(FLOORPLAN_GOOD_LOG) \
	    || { echo "check_floorplan did not finish on $(FLOORPLAN_DEF)"; tail -5 $(FLOORPLAN_GOOD_LOG); exit 1; }
	@grep '^FAIL' $(FLOORPLAN_GOOD_LOG) > $(FLOORPLAN_GOOD_FAILS); \
	  echo "check_floorplan: $$(wc -l < $(FLOORPLAN_GOOD_FAILS)) faults in the layout itself"

	awk '/^DIEAREA / { east = $$7 } $$1 == "-" { pin = $$2 } \
	     pin == "slot_counts[1]" && $$2 == "LAYER" { half = $$9 } \
	     pin == "slot_counts[1]" && $$2 == "PLACED" { $$4 = east - half; moved++ } \
	     pin == "dec_symbol[1]" && $$2 == "PLACED" { $$5 = 200000; moved++ } { print } \
	     END { if (moved != 2) exit 1 }' \
	    $(FLOORPLAN_DEF) > $(FLOW_RESULTS)/bad_pin.def \
	  || { echo "check_floorplan_test: slot_counts[1] and dec_symbol[1] not found"; exit 1; }
	$(call floorplan_refused,pin,CHECK_DEF=$(FLOW_RESULTS)/bad_pin.def)
	$(call floorplan_reports,pin,FAIL slot_counts\[1\] is on the east edge$(comma) planned west)
	$(call floorplan_reports,pin,FAIL slot_counts\[1\] lies at .*$(comma) planned .* on met3)
	$(call floorplan_reports,pin,FAIL dec_symbol\[1\] lies at y 200.00 um$(comma) outside the east channel)
	$(call floorplan_reports,pin,FAIL dec_symbol\[1\] stands south of dec_symbol\[0\])

	$(call swap_macros,u_lane0,u_lane2,$(FLOW_RESULTS)/bad_rows.def)
	$(call floorplan_refused,rows,CHECK_DEF=$(FLOW_RESULTS)/bad_rows.def)
	$(call floorplan_reports,rows,FAIL u_lane0 top edge is at y .*$(comma) planned flush with the core top)
	$(call floorplan_reports,rows,FAIL u_lane2 stands .* above the south core edge$(comma) planned less than)

	$(call swap_macros,u_lane0,u_lane1,$(FLOW_RESULTS)/bad_columns.def)
	$(call floorplan_refused,columns,CHECK_DEF=$(FLOW_RESULTS)/bad_columns.def)
	$(call floorplan_reports,columns,FAIL u_lane0 stands at x .*$(comma) planned in the west column)
	$(call floorplan_reports,columns,FAIL u_lane1 stands at x .*$(comma) planned in the middle column)

	sed -e '/\.u_lane0\.[^ ]* $(LANE_NAME) + FIXED /s/ ) FN + HALO/ ) FS + HALO/' \
	    -e '/\.u_states_high\.[^ ]* $(SRAM_NAME) + FIXED /s/ ) FS + HALO/ ) W + HALO/' \
	    $(FLOORPLAN_DEF) > $(FLOW_RESULTS)/bad_orientation.def
	$(call floorplan_refused,orientation,CHECK_DEF=$(FLOW_RESULTS)/bad_orientation.def)
	$(call floorplan_reports,orientation,FAIL u_lane0 is placed MX$(comma) which turns its bottom face away)
	$(call floorplan_reports,orientation,FAIL u_lane0 is placed MX$(comma) planned MY)
	$(call floorplan_reports,orientation,FAIL u_states_high is placed R90$(comma) not R0)

	awk '$$5 == "FIXED" && $$3 ~ /^sky130_sram_/ && index($$2, ".u_lane2.") { $$8 -= 3000; moved++ } { print } \
	     END { if (moved != 1) exit 1 }' \
	    $(FLOORPLAN_DEF) > $(FLOW_RESULTS)/bad_track.def \
	  || { echo "check_floorplan_test: u_lane2 not found"; exit 1; }
	$(call floorplan_refused,track,CHECK_DEF=$(FLOW_RESULTS)/bad_track.def)
	$(call floorplan_reports,track,FAIL u_lane2 top edge is [0-9.]* um above a 6.9 um grid line)

	awk '$$1 == "-" && $$2 == "u_slot_input_fence" { $$8 = $$4 + 50000; moved++ } \
	     $$1 == "-" && $$2 == "u_decision_link_fence" { $$4 -= 300000; $$8 -= 300000; moved++ } { print } \
	     END { if (moved != 2) exit 1 }' \
	    $(FLOORPLAN_FENCE_DEF) > $(FLOW_RESULTS)/bad_fence.def \
	  || { echo "check_floorplan_test: no fences to change"; exit 1; }
	$(call floorplan_refused,fence,FENCE_DEF=$(FLOW_RESULTS)/bad_fence.def CHECK_DEF=$(FLOORPLAN_DEF))
	$(call floorplan_reports,fence,FAIL u_slot_input fence holds [0-9]* um2$(comma) planned at least)
	$(call floorplan_reports,fence,FAIL u_decision_link fence at x .* is not at the east end)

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
	     NR == FNR && $$2 ~ /^spare_[0-9]+_flop$$/ && $$5 == "FIXED" && ($$7 - cx) ^ 2 + ($$8 - cy) ^ 2 < 250000 ^ 2 { \
	       group = $$2; sub(/flop$$/, "", group); central[group] = 1 } \
	     NR == FNR { next } \
	     $$1 == "-" && $$5 == "FIXED" { name = $$2; sub(/[a-z]+[0-9]*$$/, "", name); \
	       if (name in central) { $$7 = 20000; $$8 = 20000; moved++ } } { print } \
	     END { if (moved == 0) exit 1 }' \
	    $(FLOORPLAN_DEF) $(FLOORPLAN_DEF) > $(FLOW_RESULTS)/bad_spares.def \
	  || { echo "check_floorplan_test: no spare group to move"; exit 1; }
	$(call floorplan_refused,spares,CHECK_DEF=$(FLOW_RESULTS)/bad_spares.def)
	$(call floorplan_reports,spares,FAIL register .* from the nearest spare group)

	$(call floorplan_refused,outline,FROZEN_CORE="4074 458" CHECK_DEF=$(FLOORPLAN_DEF))
	$(call floorplan_reports,outline,FAIL core .* is not the frozen 1874.04 x 1245.76 um)

	awk '/^DIEAREA / { $$7 += 20000 } { print }' $(FLOORPLAN_DEF) > $(FLOW_RESULTS)/bad_die.def
	$(call floorplan_refused,die,CHECK_DEF=$(FLOW_RESULTS)/bad_die.def)
	$(call floorplan_reports,die,FAIL die area [0-9]* um2 lies outside the locked)

	awk '/^DIEAREA / { cy = ($$4 + $$8) / 2 } \
	     $$2 == "PLACEMENT" && $$4 == "SOFT" && $$12 < cy { $$8 += 50000; $$12 += 50000; moved++ } \
	     $$5 == "FIXED" && $$3 ~ /^sky130_sram_/ && index($$2, ".u_lane3.") && $$12 == "HALO" { \
	       $$13 = $$14 = $$15 = $$16 = 2000; halo++ } { print } \
	     END { if (moved == 0 || halo != 1) exit 1 }' \
	    $(FLOORPLAN_DEF) > $(FLOW_RESULTS)/bad_keepouts.def \
	  || { echo "check_floorplan_test: no south mouth blockages or u_lane3 halo to change"; exit 1; }
	$(call floorplan_refused,keepouts,CHECK_DEF=$(FLOW_RESULTS)/bad_keepouts.def)
	$(call floorplan_reports,keepouts,FAIL no soft blockage at the G1 south mouth)
	$(call floorplan_reports,keepouts,FAIL u_lane3 has a halo of 2.0 um$(comma) planned 10.0 um)

	$(call floorplan_refused,missing,CHECK_DEF=$(FLOW_RESULTS)/no_such.def)
	$(call floorplan_reports,missing,FAIL no DEF to check)
	@echo "check_floorplan refused the twelve bad inputs, as it must"
