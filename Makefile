# -----------------------------------------------------------------------------
# Makefile : build, checks and sign-off of ppm_demapper
# -----------------------------------------------------------------------------

.DEFAULT_GOAL := all

include flow/config.mk

FLOW_NETLIST := $(FLOW_RESULTS)/3_place.v

include tools/tools.mk
include flow/flow.mk

SIGNOFF      ?= signoff
PLACED_DEF   := $(FLOW_RESULTS)/3_place.def

.PHONY: all bench early ci

# =============================================================================
# Build
# =============================================================================

all: synth count place_checks equivalence-flow place_image

# =============================================================================
# Sign-off runs
# =============================================================================

bench:
	$(SIGNOFF) run $(SIGNOFF_CFG) --only lock,design,bench,coverage,mutants -j 8 --out $(BUILD_DIR)/signoff/bench

early: $(PLACED_DEF)
	$(SIGNOFF) run $(SIGNOFF_CFG) --early $(PLACED_DEF) -j 4 --out $(BUILD_DIR)/signoff/early

# =============================================================================
# Continuous integration
# =============================================================================

ci:
	bash scripts/ci_checks.sh

# =============================================================================
# Project checks
# =============================================================================

CHECKS_DIR      := $(BUILD_DIR)/checks
FAULTS_DIR      := $(CHECKS_DIR)/faults
CHECKS_NETLIST  ?= $(FLOW_NETLIST)
CHECKS_DEF      ?= $(PLACED_DEF)
CHECKS_RTL      ?= $(DESIGN_FILES)
CHAINS_NETLIST  ?= $(CHECKS_NETLIST)
CHECKS_LIBRARY  := $(FLOW_RESULTS)/$(SRAM_NAME).lib $(if $(LANE_NAME),$(FLOW_RESULTS)/$(LANE_NAME).lib)
PROJECT_CHECKS  := sram_reset_fanin scan_shift reset_known utilization sram_margin stamp_ring \
                   compare_outputs first_credit trellis_compare flux_compare four_state

.PHONY: project-checks $(PROJECT_CHECKS) $(addsuffix _test,$(PROJECT_CHECKS))

project-checks: $(PROJECT_CHECKS) $(addsuffix _test,$(PROJECT_CHECKS))

# $(call layout_check,CHECK,LOG,ENVIRONMENT) runs scripts/CHECK.tcl in the
# layout tool and shows the lines that the script printed.
define layout_check
	@mkdir -p $(dir $(2))
	@$(FLOW_ENV) $(3) $(PNR) scripts/$(1).tcl > $(2) 2>&1; status=$$?; \
	  grep '^$(1): ' $(2) || tail -5 $(2); exit $$status
endef

# $(call bench_check,CHECK,LIST,TOP,PLUSARGS,LOG) passes only on exit 0 and
# the testbench's own PASS line.
define bench_check
	@$(call simulate,$(2),$(3),$(4)) > $(5) 2>&1; status=$$?; \
	  grep '^$(1): ' $(5) || tail -5 $(5); \
	  [ $$status -eq 0 ] && grep -q '^$(1): PASS' $(5)
endef

# $(call must_fail,CHECK,RUN,VARIABLES,TEXT) runs CHECK again on a bad input,
# which passes only if the check fails and reports TEXT.
define must_fail
	@mkdir -p $(FAULTS_DIR)
	@if $(MAKE) --no-print-directory $(1) CHECKS_DIR=$(FAULTS_DIR)/$(2) $(3) > $(FAULTS_DIR)/$(2).log 2>&1; then \
	  echo "$(1) passed a bad input, log in $(FAULTS_DIR)/$(2).log"; exit 1; \
	fi
	@grep -m 3 -e '$(4)' $(FAULTS_DIR)/$(2).log \
	  || { echo "$(1) failed without '$(4)', log in $(FAULTS_DIR)/$(2).log"; exit 1; }
	@echo "$(1): refused $(2), as it must"
endef

# -----------------------------------------------------------------------------
# SRAM pin resets
# -----------------------------------------------------------------------------

sram_reset_fanin: $(CHECKS_NETLIST) $(CHECKS_LIBRARY)
	$(call layout_check,sram_reset_fanin,$(CHECKS_DIR)/sram_reset_fanin.log,CHECK_NETLIST=$(CHECKS_NETLIST))

# A kernel address register, and then the regime's valid flag one level back
# from the kernel port, are rewired to the raw core reset. Before the clock
# tree the other domain's reset synchronizer is on the port net too.
sram_reset_fanin_test: $(CHECKS_NETLIST) $(CHECKS_LIBRARY)
	@mkdir -p $(FAULTS_DIR)
	sed -e '/ \\u_kernel_fetch\.address\[0\]\$$_DFF_PP0_ /,/;/s/\.RESET_B([^)]*)/.RESET_B(core_rst_n)/' \
	  $(CHECKS_NETLIST) > $(FAULTS_DIR)/async_reset.v
	@test "$$(grep -c 'RESET_B(core_rst_n)' $(FAULTS_DIR)/async_reset.v)" \
	  = "$$(( $$(grep -c 'RESET_B(core_rst_n)' $(CHECKS_NETLIST)) + 1 ))" \
	  || { echo "sram_reset_fanin_test: the register to rewire is missing"; exit 1; }
	$(call must_fail,sram_reset_fanin,async_reset,CHECKS_NETLIST=$(FAULTS_DIR)/async_reset.v,driven by port core_rst_n)
	sed -e '/ \\u_flux_estimator\.regime_valid\$$_DFF_/,/;/s/\.RESET_B([^)]*)/.RESET_B(core_rst_n)/' \
	  $(CHECKS_NETLIST) > $(FAULTS_DIR)/regime_reset.v
	@test "$$(grep -c 'RESET_B(core_rst_n)' $(FAULTS_DIR)/regime_reset.v)" \
	  = "$$(( $$(grep -c 'RESET_B(core_rst_n)' $(CHECKS_NETLIST)) + 1 ))" \
	  || { echo "sram_reset_fanin_test: the regime's valid flag is missing or already on core_rst_n"; exit 1; }
	$(call must_fail,sram_reset_fanin,regime_reset,CHECKS_NETLIST=$(FAULTS_DIR)/regime_reset.v,\
	  u_flux_estimator.regime_valid.*driven by port core_rst_n.* and feeds u_kernel_fetch)

# -----------------------------------------------------------------------------
# Scan shift
# -----------------------------------------------------------------------------

# Chain lengths and polarity come from CHAINS_NETLIST, normally the netlist
# under test itself.
scan_shift: $(CHECKS_NETLIST) $(CHAINS_NETLIST) $(CHECKS_LIBRARY) $(MEMORY_LIST)
	$(call layout_check,scan_shift,$(CHECKS_DIR)/scan_shift.trace.log,\
	  CHECK_NETLIST=$(CHAINS_NETLIST) CHECK_OUTPUT=$(CHECKS_DIR)/scan_shift.args)
	$(call sim_netlist_list,$(CHECKS_DIR)/scan_shift.f,$(CHECKS_NETLIST) tests/scan_shift_tb.sv)
	$(call bench_check,scan_shift,$(CHECKS_DIR)/scan_shift.f,scan_shift_tb,\
	  $$(cat $(CHECKS_DIR)/scan_shift.args),$(CHECKS_DIR)/scan_shift.log)

# One link is cut at the scan input of u_sram_reset.stages[1]. The trace must
# find the break, and the shift must fail on it with the intact lengths.
scan_shift_test: $(CHECKS_NETLIST) $(CHECKS_LIBRARY) $(MEMORY_LIST)
	@mkdir -p $(FAULTS_DIR)
	sed -e '/ \\u_sram_reset\.stages\[1\]\$$_DFF_P_ /,/;/s/\.SCD([^)]*)/.SCD()/' \
	  $(CHECKS_NETLIST) > $(FAULTS_DIR)/cut_chain.v
	@test "$$(grep -c 'SCD()' $(FAULTS_DIR)/cut_chain.v)" = 1 \
	  || { echo "scan_shift_test: the link to cut is missing"; exit 1; }
	$(call must_fail,scan_shift,cut_chain_trace,CHECKS_NETLIST=$(FAULTS_DIR)/cut_chain.v,break or fork)
	$(call must_fail,scan_shift,cut_chain_shift,\
	  CHECKS_NETLIST=$(FAULTS_DIR)/cut_chain.v CHAINS_NETLIST=$(CHECKS_NETLIST),scan_shift: FAIL)

# -----------------------------------------------------------------------------
# Outputs after reset
# -----------------------------------------------------------------------------

reset_known: $(CHECKS_RTL) $(MEMORY_LIST)
	$(call sim_file_list,$(CHECKS_DIR)/reset_known.f,$(CHECKS_RTL) tests/reset_known_tb.sv)
	$(call bench_check,reset_known,$(CHECKS_DIR)/reset_known.f,reset_known_tb,,$(CHECKS_DIR)/reset_known.log)

reset_known_test: $(DESIGN_FILES) $(MEMORY_LIST)
	rm -rf $(FAULTS_DIR)/output_reset
	mkdir -p $(FAULTS_DIR)/output_reset
	cp -r rtl $(FAULTS_DIR)/output_reset/
	patch -s -p1 -d $(FAULTS_DIR)/output_reset < tests/faults/output_reset.patch
	$(call must_fail,reset_known,output_reset_run,\
	  CHECKS_RTL="$(addprefix $(FAULTS_DIR)/output_reset/,$(DESIGN_FILES))",dec_symbol is)

# -----------------------------------------------------------------------------
# Timestamp ring
# -----------------------------------------------------------------------------

# Every bench run again, with the ring checker bound into the traceback,
# which the sign-off's bench may not reach inside.
RING_RTL   ?= $(DESIGN_FILES)
RING_RUNS  := $(call design_key," ".join(run.split()[0] for run in d["bench"]["plusargs"]))
RING_BENCH := $(BENCH_FILES) tb/stamp_ring_check.sv

stamp_ring: $(RING_RTL) $(RING_BENCH) $(MEMORY_LIST)
	$(call sim_file_list,$(CHECKS_DIR)/stamp_ring.f,$(RING_RTL) $(RING_BENCH))
	@for run in $(RING_RUNS); do \
	  $(call simulate,$(CHECKS_DIR)/stamp_ring.f,$(BENCH_TOP),$$run) > $(CHECKS_DIR)/stamp_ring.$${run#+test=}.log 2>&1; \
	  status=$$?; grep -m 2 'can still be read' $(CHECKS_DIR)/stamp_ring.$${run#+test=}.log; \
	  if [ $$status -ne 0 ] || ! grep -q '^BENCH PASS' $(CHECKS_DIR)/stamp_ring.$${run#+test=}.log; then \
	    echo "stamp_ring: FAIL in $$run"; exit 1; fi; \
	done
	@echo "stamp_ring: PASS, $(words $(RING_RUNS)) runs with the ring checker"

# The ring is cut to 48 entries.
stamp_ring_test: $(DESIGN_FILES) $(MEMORY_LIST)
	rm -rf $(FAULTS_DIR)/short_ring
	mkdir -p $(FAULTS_DIR)/short_ring
	cp -r rtl $(FAULTS_DIR)/short_ring/
	patch -s -p1 -d $(FAULTS_DIR)/short_ring < tests/faults/short_stamp_ring.patch
	$(call must_fail,stamp_ring,short_ring_run,\
	  RING_RTL="$(addprefix $(FAULTS_DIR)/short_ring/,$(DESIGN_FILES))",while its age can still be read)

# -----------------------------------------------------------------------------
# Outputs against release 1.3
# -----------------------------------------------------------------------------

# Every bench run on the RTL of release 1.3 and on COMPARE_RTL, with every
# output traced at every clock edge of its domain after reset. Release 1.3 is
# the RTL of commit COMPARE_REFERENCE, and its file list is that commit's
# design.json. Each run goes at every core period of COMPARE_PERIODS (the
# bench's +period_ns), since the core period sets the phases at which the
# fabric crossing sees the core.
#
# The x8 derivative is compared with release 1.4 instead. Its kernel fetch
# holds the table port one core cycle longer than 1.4's, so a host table
# access can end one fabric cycle late. Its fabric outputs are therefore
# compared transfer by transfer, with the address phases taken from a trace
# of the AHB inputs, and its core outputs cycle by cycle as before.
#
# A late table access also adds a fabric cycle to the run, and the bench
# draws its random stream once a fabric cycle, so the stimulus of the two
# runs differs from there on. A run with a late access is therefore judged
# by a second pass, in which the reference runs again with the harness of
# tests/transfer_hold.sv. The harness holds each table access by one wait
# state where 1.4 ends it one cycle before the x8 run did, and no difference
# is allowed there.
ifeq ($(CONFIG),ppm_demapper_x8)
OUTPUTS_REFERENCE ?= 45d0d71
COMPARE_FLAGS     ?= --fabric-transfers --late-window 0x1000:0x1fff
COMPARE_MONITORS  := tests/host_bus_monitor.sv
COMPARE_HARNESS   := tests/transfer_hold.sv
endif
COMPARE_REFERENCE ?= 08f172c
OUTPUTS_REFERENCE ?= $(COMPARE_REFERENCE)
COMPARE_FLAGS     ?=
COMPARE_MONITORS  ?=
COMPARE_HARNESS   ?=
COMPARE_RTL       ?= $(DESIGN_FILES)
COMPARE_PERIODS   ?= 12.5 10.0
COMPARE_JOBS      ?= 12
COMPARE_THREADS   ?= 2
COMPARE_DIR        = $(CHECKS_DIR)/compare_outputs
COMPARE_RUNS      := $(patsubst +test=%,%,$(RING_RUNS))
COMPARE_CASES      = $(foreach period,$(COMPARE_PERIODS),$(addsuffix @$(period),$(COMPARE_RUNS)))
COMPARE_BENCH     := $(BENCH_FILES) tests/output_monitor.sv $(COMPARE_MONITORS)
COMPARE_TRACES     = $(foreach side,reference present,$(patsubst %,$(COMPARE_DIR)/$(side)/%.trace,$(COMPARE_CASES)))
COMPARE_RELEASE    = $(COMPARE_DIR)/release
COMPARE_RELEASE_RTL = $(call release_rtl,$(COMPARE_RELEASE))
COMPARE_HELD       = $(COMPARE_DIR)/held

# $(call release_rtl,FOLDER) lists the RTL of a release unpacked in FOLDER, in
# the order of its design.json, when the rule runs.
release_rtl = $$($(PYTHON) -c 'import json, sys; \
  print(" ".join(sys.argv[1] + "/" + name for name in json.load(open(sys.argv[1] + "/design.json"))["files"]))' \
  $(1))

.PHONY: compare_outputs compare_outputs_test compare_traces

# The runs go side by side in a make of their own, in COMPARE_JOBS slots, or
# in the calling make's slots when it was given -j, so that the check keeps
# its pace when the calling make runs one job at a time.
compare_outputs: $(COMPARE_RTL) $(COMPARE_BENCH) $(COMPARE_HARNESS) $(MEMORY_LIST)
	@rm -rf $(COMPARE_DIR)
	@mkdir -p $(COMPARE_RELEASE)
	git archive -o $(COMPARE_DIR)/release.tar $(OUTPUTS_REFERENCE) design.json rtl
	tar -x -f $(COMPARE_DIR)/release.tar -C $(COMPARE_RELEASE)
	$(call sim_file_list,$(COMPARE_DIR)/reference.f,$(COMPARE_RELEASE_RTL) $(COMPARE_BENCH))
	$(call sim_file_list,$(COMPARE_DIR)/present.f,$(COMPARE_RTL) $(COMPARE_BENCH))
	@$(MAKE) --no-print-directory $(if $(filter -j%,$(MAKEFLAGS)),,-j $(COMPARE_JOBS)) compare_traces \
	    THREADS=$(COMPARE_THREADS)
ifneq ($(COMPARE_HARNESS),)
	$(call sim_file_list,$(COMPARE_DIR)/held.f,$(COMPARE_RELEASE_RTL) $(COMPARE_BENCH) $(COMPARE_HARNESS))
	@$(PYTHON) scripts/compare_outputs.py --label "$(OUTPUTS_REFERENCE)" $(COMPARE_FLAGS) \
	    --held $(COMPARE_HELD) --plan --reference $(COMPARE_DIR)/reference --present $(COMPARE_DIR)/present \
	    $(COMPARE_CASES)
	@cases="$$(cd $(COMPARE_HELD) && ls | sed -n 's/\.list$$//p')"; \
	  [ -z "$$cases" ] || $(MAKE) --no-print-directory $(if $(filter -j%,$(MAKEFLAGS)),,-j $(COMPARE_JOBS)) \
	    THREADS=$(COMPARE_THREADS) $$(for case in $$cases; do echo $(COMPARE_HELD)/$$case.trace; done)
endif
	@$(PYTHON) scripts/compare_outputs.py --label "$(OUTPUTS_REFERENCE)" $(COMPARE_FLAGS) \
	    $(if $(COMPARE_HARNESS),--held $(COMPARE_HELD)) \
	    --reference $(COMPARE_DIR)/reference --present $(COMPARE_DIR)/present $(COMPARE_CASES)

compare_traces: $(COMPARE_TRACES)

# $(call compare_run,SIDE,CASE) leaves the traces, log and exit status of one
# run at one period (CASE is RUN@PERIOD), and the comparison judges them all.
define compare_run
	@mkdir -p $(COMPARE_DIR)/$(1)
	@rm -f $(addprefix $(COMPARE_DIR)/$(1)/$(2).,trace host log status)
	@$(call simulate,$(COMPARE_DIR)/$(1).f,$(BENCH_TOP),+test=$(firstword $(subst @, ,$(2))) \
	  +period_ns=$(lastword $(subst @, ,$(2))) +output_trace=$(COMPARE_DIR)/$(1)/$(2).trace \
	  $(if $(COMPARE_MONITORS),+host_trace=$(COMPARE_DIR)/$(1)/$(2).host) \
	  $(if $(filter held,$(1)),+held_transfers=$(COMPARE_HELD)/$(2).list)) \
	  > $(COMPARE_DIR)/$(1)/$(2).log 2>&1; echo $$? > $(COMPARE_DIR)/$(1)/$(2).status
endef

$(COMPARE_DIR)/reference/%.trace:
	$(call compare_run,reference,$*)

$(COMPARE_DIR)/present/%.trace:
	$(call compare_run,present,$*)

$(COMPARE_HELD)/%.trace:
	$(call compare_run,held,$*)

# The margin output register loses its clock gate. The bench samples
# dec_margin only with dec_valid and must still pass, so only the comparison
# can refuse the fault. On the x8 derivative the host table grant is also
# held back by four core cycles, which the bench passes and the comparison
# must refuse as a table access two fabric cycles late. Last, the margin
# register loses its clock gate only from the first table access that a
# fetch holds back, and the resets run at 12.5 ns, which has a late access,
# must be refused by its second pass on a dec_margin difference.
compare_outputs_test: $(DESIGN_FILES) $(MEMORY_LIST)
	rm -rf $(FAULTS_DIR)/ungated_margin
	mkdir -p $(FAULTS_DIR)/ungated_margin
	cp -r rtl $(FAULTS_DIR)/ungated_margin/
	patch -s -p1 -d $(FAULTS_DIR)/ungated_margin < tests/faults/ungated_margin.patch
	$(call must_fail,compare_outputs,ungated_margin_run,\
	  COMPARE_RTL="$(addprefix $(FAULTS_DIR)/ungated_margin/,$(DESIGN_FILES))",ns  dec_margin  *reference)
	@! grep -m 1 -e 'exit [1-9]' -e 'did not end with BENCH PASS' $(FAULTS_DIR)/ungated_margin_run.log \
	  || { echo "compare_outputs_test: the bench itself failed on the fault"; exit 1; }
ifeq ($(CONFIG),ppm_demapper_x8)
	rm -rf $(FAULTS_DIR)/late_table_grant
	mkdir -p $(FAULTS_DIR)/late_table_grant
	cp -r rtl $(FAULTS_DIR)/late_table_grant/
	patch -s -p1 -d $(FAULTS_DIR)/late_table_grant < tests/faults/late_table_grant.patch
	$(call must_fail,compare_outputs,late_table_grant_run,\
	  COMPARE_RTL="$(addprefix $(FAULTS_DIR)/late_table_grant/,$(DESIGN_FILES))",\
	  0x1[0-9a-f]* .reference .*ends [2-9] fabric cycles late)
	@! grep -m 1 -e 'exit [1-9]' -e 'did not end with BENCH PASS' $(FAULTS_DIR)/late_table_grant_run.log \
	  || { echo "compare_outputs_test: the bench itself failed on the fault"; exit 1; }
	rm -rf $(FAULTS_DIR)/late_grant_margin
	mkdir -p $(FAULTS_DIR)/late_grant_margin
	cp -r rtl $(FAULTS_DIR)/late_grant_margin/
	patch -s -p1 -d $(FAULTS_DIR)/late_grant_margin < tests/faults/late_grant_margin.patch
	$(call must_fail,compare_outputs,late_grant_margin_run,\
	  COMPARE_RTL="$(addprefix $(FAULTS_DIR)/late_grant_margin/,$(DESIGN_FILES))" \
	  COMPARE_RUNS=resets COMPARE_PERIODS=12.5,resets@12.5: pass 2: [0-9]* core differences)
	@grep -q -m 1 'ns  dec_margin  *reference' $(FAULTS_DIR)/late_grant_margin_run.log \
	  || { echo "compare_outputs_test: pass 2 refused the fault without a dec_margin difference"; exit 1; }
	@! grep -m 1 -e 'exit [1-9]' -e 'did not end with BENCH PASS' $(FAULTS_DIR)/late_grant_margin_run.log \
	  || { echo "compare_outputs_test: the bench itself failed on the fault"; exit 1; }
endif

# -----------------------------------------------------------------------------
# Trellis against release 1.3
# -----------------------------------------------------------------------------

# tests/trellis_compare_tb.sv drives the trellis of release 1.3 and that of
# TRELLIS_COMPARE_RTL with the same random metrics, starts, dead times and
# resets, and compares their outputs in every cycle. The release's trellis
# and clock gate are renamed, so that both versions load in one simulation.
TRELLIS_COMPARE_RTL   ?= rtl/clock_gate.sv rtl/trellis.sv
TRELLIS_COMPARE_SEED  ?= 1
TRELLIS_COMPARE_DIR    = $(CHECKS_DIR)/trellis_compare
TRELLIS_COMPARE_BENCH := tests/trellis_compare_tb.sv

.PHONY: trellis_compare trellis_compare_test

trellis_compare: $(TRELLIS_COMPARE_RTL) $(TRELLIS_COMPARE_BENCH) $(MEMORY_LIST)
	@rm -rf $(TRELLIS_COMPARE_DIR)
	@mkdir -p $(TRELLIS_COMPARE_DIR)/release
	git archive -o $(TRELLIS_COMPARE_DIR)/release.tar $(COMPARE_REFERENCE) rtl/clock_gate.sv rtl/trellis.sv
	tar -x -f $(TRELLIS_COMPARE_DIR)/release.tar -C $(TRELLIS_COMPARE_DIR)/release
	sed -e 's/^module trellis /module trellis_release /' -e 's/^\( *\)clock_gate /\1clock_gate_release /' \
	  $(TRELLIS_COMPARE_DIR)/release/rtl/trellis.sv > $(TRELLIS_COMPARE_DIR)/trellis_release.sv
	sed -e 's/^module clock_gate /module clock_gate_release /' \
	  $(TRELLIS_COMPARE_DIR)/release/rtl/clock_gate.sv > $(TRELLIS_COMPARE_DIR)/clock_gate_release.sv
	@grep -q '^module trellis_release ' $(TRELLIS_COMPARE_DIR)/trellis_release.sv \
	  && grep -q '^module clock_gate_release ' $(TRELLIS_COMPARE_DIR)/clock_gate_release.sv \
	  && ! grep -q '^ *clock_gate ' $(TRELLIS_COMPARE_DIR)/trellis_release.sv \
	  || { echo "trellis_compare: the release modules could not be renamed"; exit 1; }
	$(call sim_file_list,$(TRELLIS_COMPARE_DIR)/trellis_compare.f,\
	  $(TRELLIS_COMPARE_DIR)/clock_gate_release.sv $(TRELLIS_COMPARE_DIR)/trellis_release.sv \
	  $(TRELLIS_COMPARE_RTL) $(TRELLIS_COMPARE_BENCH))
	$(call bench_check,trellis_compare,$(TRELLIS_COMPARE_DIR)/trellis_compare.f,trellis_compare_tb,\
	  +seed=$(TRELLIS_COMPARE_SEED),$(TRELLIS_COMPARE_DIR)/trellis_compare.log)

# Bit 6 of the loss looked up at a state's boundary group is held at 0. The
# sign-off's bench cannot see this fault.
trellis_compare_test: $(DESIGN_FILES) $(MEMORY_LIST)
	rm -rf $(FAULTS_DIR)/trellis_loss_bit
	mkdir -p $(FAULTS_DIR)/trellis_loss_bit
	cp -r rtl $(FAULTS_DIR)/trellis_loss_bit/
	patch -s -p1 -d $(FAULTS_DIR)/trellis_loss_bit < tests/faults/trellis_loss_bit.patch
	$(call must_fail,trellis_compare,trellis_loss_bit_run,\
	  TRELLIS_COMPARE_RTL="$(addprefix $(FAULTS_DIR)/trellis_loss_bit/,$(TRELLIS_COMPARE_RTL))",FAIL.* cycles differ)

# -----------------------------------------------------------------------------
# Flux estimator against release 1.3
# -----------------------------------------------------------------------------

# tests/flux_compare_tb.sv drives the flux estimator of release 1.3 and that of
# FLUX_COMPARE_RTL with the same random slot counts, starts, average shifts and
# resets, and compares their outputs in every cycle. The release's estimator
# and clock gate are renamed, so that both versions load in one simulation.
FLUX_COMPARE_RTL   ?= rtl/clock_gate.sv rtl/flux_estimator.sv
FLUX_COMPARE_SEED  ?= 1
FLUX_COMPARE_DIR    = $(CHECKS_DIR)/flux_compare
FLUX_COMPARE_BENCH := tests/flux_compare_tb.sv

.PHONY: flux_compare flux_compare_test

flux_compare: $(FLUX_COMPARE_RTL) $(FLUX_COMPARE_BENCH) $(MEMORY_LIST)
	@rm -rf $(FLUX_COMPARE_DIR)
	@mkdir -p $(FLUX_COMPARE_DIR)/release
	git archive -o $(FLUX_COMPARE_DIR)/release.tar $(COMPARE_REFERENCE) rtl/clock_gate.sv rtl/flux_estimator.sv
	tar -x -f $(FLUX_COMPARE_DIR)/release.tar -C $(FLUX_COMPARE_DIR)/release
	sed -e 's/^module flux_estimator /module flux_estimator_release /' \
	  -e 's/^\( *\)clock_gate /\1clock_gate_release /' \
	  $(FLUX_COMPARE_DIR)/release/rtl/flux_estimator.sv > $(FLUX_COMPARE_DIR)/flux_estimator_release.sv
	sed -e 's/^module clock_gate /module clock_gate_release /' \
	  $(FLUX_COMPARE_DIR)/release/rtl/clock_gate.sv > $(FLUX_COMPARE_DIR)/clock_gate_release.sv
	@grep -q '^module flux_estimator_release ' $(FLUX_COMPARE_DIR)/flux_estimator_release.sv \
	  && grep -q '^module clock_gate_release ' $(FLUX_COMPARE_DIR)/clock_gate_release.sv \
	  && ! grep -q '^ *clock_gate ' $(FLUX_COMPARE_DIR)/flux_estimator_release.sv \
	  || { echo "flux_compare: the release modules could not be renamed"; exit 1; }
	$(call sim_file_list,$(FLUX_COMPARE_DIR)/flux_compare.f,\
	  $(FLUX_COMPARE_DIR)/clock_gate_release.sv $(FLUX_COMPARE_DIR)/flux_estimator_release.sv \
	  $(FLUX_COMPARE_RTL) $(FLUX_COMPARE_BENCH))
	$(call bench_check,flux_compare,$(FLUX_COMPARE_DIR)/flux_compare.f,flux_compare_tb,\
	  +seed=$(FLUX_COMPARE_SEED),$(FLUX_COMPARE_DIR)/flux_compare.log)

# Bit 7 of the upper data sum is held at 0 where the two halves are added.
# The sign-off's bench never drives an upper sum of 128 or more.
flux_compare_test: $(DESIGN_FILES) $(MEMORY_LIST)
	rm -rf $(FAULTS_DIR)/flux_upper_bit
	mkdir -p $(FAULTS_DIR)/flux_upper_bit
	cp -r rtl $(FAULTS_DIR)/flux_upper_bit/
	patch -s -p1 -d $(FAULTS_DIR)/flux_upper_bit < tests/faults/flux_upper_bit.patch
	$(call must_fail,flux_compare,flux_upper_bit_run,\
	  FLUX_COMPARE_RTL="$(addprefix $(FAULTS_DIR)/flux_upper_bit/,$(FLUX_COMPARE_RTL))",FAIL.* cycles differ)

# -----------------------------------------------------------------------------
# Four trellis states
# -----------------------------------------------------------------------------

# tests/four_state_tb.sv builds the demapper of FOUR_STATE_RTL with
# TRELLIS_STATES = 4 and runs the reference model of four states beside it,
# first on a fixed stream whose first decision is 16 with margin 7, then on
# random rows, counts, gaps and credits. Every decision and its cycle is
# compared.
FOUR_STATE_RTL   ?= $(DESIGN_FILES)
FOUR_STATE_SEED  ?= 1
FOUR_STATE_DIR    = $(CHECKS_DIR)/four_state
FOUR_STATE_BENCH := model/ppm_model.sv tests/four_state_tb.sv

.PHONY: four_state four_state_test

four_state: $(FOUR_STATE_RTL) $(FOUR_STATE_BENCH) $(MEMORY_LIST)
	@rm -rf $(FOUR_STATE_DIR)
	$(call sim_file_list,$(FOUR_STATE_DIR)/four_state.f,$(FOUR_STATE_RTL) $(FOUR_STATE_BENCH))
	$(call bench_check,four_state,$(FOUR_STATE_DIR)/four_state.f,four_state_tb,\
	  +seed=$(FOUR_STATE_SEED),$(FOUR_STATE_DIR)/four_state.log)

# The path walk takes state s from byte s of the survivor word, so with four
# states it reads states 2 and 3 from bytes 2 and 3 of u_states_low, which
# are always 0. The sign-off's bench builds eight states and cannot see this.
four_state_test: $(DESIGN_FILES) $(MEMORY_LIST)
	rm -rf $(FAULTS_DIR)/four_state_bytes
	mkdir -p $(FAULTS_DIR)/four_state_bytes
	cp -r rtl $(FAULTS_DIR)/four_state_bytes/
	patch -s -p1 -d $(FAULTS_DIR)/four_state_bytes < tests/faults/four_state_bytes.patch
	$(call must_fail,four_state,four_state_bytes_run,\
	  FOUR_STATE_RTL="$(addprefix $(FAULTS_DIR)/four_state_bytes/,$(DESIGN_FILES))",FAIL.* first decision 0/1/0 against 16/0/7)

# -----------------------------------------------------------------------------
# Kernel fetch against release 1.4
# -----------------------------------------------------------------------------

# tests/fetch_compare_tb.sv loads the same random table into the kernel fetch
# of release 1.4 and that of the x8 derivative, then drives both with the same
# random fetches, starts, host accesses and resets. Rows are compared in
# every cycle and host reads at their table_done, which the derivative may
# give one cycle after the release, never earlier. Every output of the
# derivative's fetch must be known from the end of the first reset. The
# release's fetch, macro wrapper and clock gate are renamed, so that both
# versions load in one simulation.
ifeq ($(CONFIG),ppm_demapper_x8)
PROJECT_CHECKS          += fetch_compare
FETCH_COMPARE_REFERENCE ?= 45d0d71
FETCH_COMPARE_RTL       ?= $(filter %/clock_gate.sv %/sram_1024x8.sv %/kernel_fetch.sv,$(DESIGN_FILES))
FETCH_COMPARE_SEED      ?= 1
FETCH_COMPARE_DIR        = $(CHECKS_DIR)/fetch_compare
FETCH_COMPARE_RELEASE    = $(FETCH_COMPARE_DIR)/release/rtl
FETCH_COMPARE_BENCH     := tests/fetch_compare_tb.sv

.PHONY: fetch_compare fetch_compare_test

fetch_compare: $(FETCH_COMPARE_RTL) $(FETCH_COMPARE_BENCH) $(MEMORY_LIST)
	@rm -rf $(FETCH_COMPARE_DIR)
	@mkdir -p $(FETCH_COMPARE_DIR)/release
	git archive -o $(FETCH_COMPARE_DIR)/release.tar $(FETCH_COMPARE_REFERENCE) \
	  rtl/clock_gate.sv rtl/sram_256x32.sv rtl/kernel_fetch.sv
	tar -x -f $(FETCH_COMPARE_DIR)/release.tar -C $(FETCH_COMPARE_DIR)/release
	sed -e 's/^module kernel_fetch /module kernel_fetch_release /' \
	  -e 's/^\( *\)sram_256x32 /\1sram_256x32_release /' -e 's/^\( *\)clock_gate /\1clock_gate_release /' \
	  $(FETCH_COMPARE_RELEASE)/kernel_fetch.sv > $(FETCH_COMPARE_DIR)/kernel_fetch_release.sv
	sed -e 's/^module sram_256x32 /module sram_256x32_release /' -e 's/^\( *\)clock_gate /\1clock_gate_release /' \
	  $(FETCH_COMPARE_RELEASE)/sram_256x32.sv > $(FETCH_COMPARE_DIR)/sram_256x32_release.sv
	sed -e 's/^module clock_gate /module clock_gate_release /' \
	  $(FETCH_COMPARE_RELEASE)/clock_gate.sv > $(FETCH_COMPARE_DIR)/clock_gate_release.sv
	@grep -q '^module kernel_fetch_release ' $(FETCH_COMPARE_DIR)/kernel_fetch_release.sv \
	  && grep -q '^module sram_256x32_release ' $(FETCH_COMPARE_DIR)/sram_256x32_release.sv \
	  && grep -q '^module clock_gate_release ' $(FETCH_COMPARE_DIR)/clock_gate_release.sv \
	  && ! grep -q -e '^ *clock_gate ' -e '^ *sram_256x32 ' \
	    $(FETCH_COMPARE_DIR)/kernel_fetch_release.sv $(FETCH_COMPARE_DIR)/sram_256x32_release.sv \
	  || { echo "fetch_compare: the release modules could not be renamed"; exit 1; }
	$(call sim_file_list,$(FETCH_COMPARE_DIR)/fetch_compare.f,\
	  $(FETCH_COMPARE_DIR)/clock_gate_release.sv $(FETCH_COMPARE_DIR)/sram_256x32_release.sv \
	  $(FETCH_COMPARE_DIR)/kernel_fetch_release.sv $(FETCH_COMPARE_RTL) $(FETCH_COMPARE_BENCH))
	$(call bench_check,fetch_compare,$(FETCH_COMPARE_DIR)/fetch_compare.f,fetch_compare_tb,\
	  +seed=$(FETCH_COMPARE_SEED),$(FETCH_COMPARE_DIR)/fetch_compare.log)

# First, the lane 1 register that holds word 0 and the host read data is
# never reset, which the sign-off's mutant run leaves alive because every
# read reloads it first. Second, word 1 of a fetch is read from lane
# address 2r, a copy of word 0.
FETCH_FAULTS := unreset_held_word word_one_address

fetch_compare_test: $(DESIGN_FILES) $(MEMORY_LIST)
	rm -rf $(addprefix $(FAULTS_DIR)/,$(FETCH_FAULTS))
	for fault in $(FETCH_FAULTS); do \
	  mkdir -p $(FAULTS_DIR)/$$fault && cp -r rtl $(FAULTS_DIR)/$$fault/ \
	    && patch -s -p1 -d $(FAULTS_DIR)/$$fault < tests/faults/$$fault.patch || exit 1; \
	done
	$(call must_fail,fetch_compare,unreset_held_word_run,\
	  FETCH_COMPARE_RTL="$(addprefix $(FAULTS_DIR)/unreset_held_word/,$(FETCH_COMPARE_RTL))",\
	  FAIL at cycle [0-9]* .*x8 table_read_data is unknown)
	$(call must_fail,fetch_compare,word_one_address_run,\
	  FETCH_COMPARE_RTL="$(addprefix $(FAULTS_DIR)/word_one_address/,$(FETCH_COMPARE_RTL))",\
	  FAIL at cycle [0-9]* .*row differs)
endif

# -----------------------------------------------------------------------------
# Credit in the first cycle after reset
# -----------------------------------------------------------------------------

# tests/first_credit_tb.sv on the RTL of release 1.3 and on FIRST_CREDIT_RTL at
# each core period of FIRST_CREDIT_PERIODS, with every output compared as in
# compare_outputs. The testbench returns a credit with 8 held, so the check
# also fails unless release 1.3 reads STATUS.CREDIT_OVERFLOW as 1.
FIRST_CREDIT_RTL     ?= $(DESIGN_FILES)
FIRST_CREDIT_PERIODS ?= 10.0 12.5
FIRST_CREDIT_DIR      = $(CHECKS_DIR)/first_credit
FIRST_CREDIT_RELEASE  = $(FIRST_CREDIT_DIR)/release
FIRST_CREDIT_BENCH   := tests/first_credit_tb.sv tests/output_monitor.sv
FIRST_CREDIT_CASES    = $(addprefix first_credit@,$(FIRST_CREDIT_PERIODS))

.PHONY: first_credit first_credit_test

first_credit: $(FIRST_CREDIT_RTL) $(FIRST_CREDIT_BENCH) $(MEMORY_LIST)
	@rm -rf $(FIRST_CREDIT_DIR)
	@mkdir -p $(FIRST_CREDIT_RELEASE)
	git archive -o $(FIRST_CREDIT_DIR)/release.tar $(COMPARE_REFERENCE) design.json rtl
	tar -x -f $(FIRST_CREDIT_DIR)/release.tar -C $(FIRST_CREDIT_RELEASE)
	$(call sim_file_list,$(FIRST_CREDIT_DIR)/reference.f,$(call release_rtl,$(FIRST_CREDIT_RELEASE)) $(FIRST_CREDIT_BENCH))
	$(call sim_file_list,$(FIRST_CREDIT_DIR)/present.f,$(FIRST_CREDIT_RTL) $(FIRST_CREDIT_BENCH))
	@for side in reference present; do \
	  mkdir -p $(FIRST_CREDIT_DIR)/$$side; \
	  for case in $(FIRST_CREDIT_CASES); do \
	    run=$(FIRST_CREDIT_DIR)/$$side/$$case; \
	    $(call simulate,$(FIRST_CREDIT_DIR)/$$side.f,first_credit_tb,+period_ns=$${case#*@} +output_trace=$$run.trace) \
	      > $$run.log 2>&1; echo $$? > $$run.status; \
	  done; \
	done
	@$(PYTHON) scripts/compare_outputs.py --check first_credit --pass-line '^first_credit: PASS' \
	    --label "$(COMPARE_REFERENCE)" --reference $(FIRST_CREDIT_DIR)/reference \
	    --present $(FIRST_CREDIT_DIR)/present $(FIRST_CREDIT_CASES)
	@for case in $(FIRST_CREDIT_CASES); do \
	  line=$$(grep '^first_credit: CREDIT_OVERFLOW read as 1 in [1-9]' $(FIRST_CREDIT_DIR)/reference/$$case.log) \
	    || { echo "first_credit: release $(COMPARE_REFERENCE) never read CREDIT_OVERFLOW as 1 in $$case"; exit 1; }; \
	  echo "$$case: release $(COMPARE_REFERENCE) $${line#first_credit: }"; \
	done

# The decision link takes its reset from a register stage, released one core
# cycle late. The testbench judges no values, so only the comparison can
# refuse the fault.
first_credit_test: $(DESIGN_FILES) $(MEMORY_LIST)
	rm -rf $(FAULTS_DIR)/reset_stage
	mkdir -p $(FAULTS_DIR)/reset_stage
	cp -r rtl $(FAULTS_DIR)/reset_stage/
	patch -s -p1 -d $(FAULTS_DIR)/reset_stage < tests/faults/reset_stage.patch
	$(call must_fail,first_credit,reset_stage_run,\
	  FIRST_CREDIT_RTL="$(addprefix $(FAULTS_DIR)/reset_stage/,$(DESIGN_FILES))",ns  ahb_hrdata  *reference)
	@! grep -m 1 -e 'exit [1-9]' -e 'did not end with' $(FAULTS_DIR)/reset_stage_run.log \
	  || { echo "first_credit_test: the testbench itself failed on the fault"; exit 1; }

# -----------------------------------------------------------------------------
# Utilization
# -----------------------------------------------------------------------------

utilization: $(CHECKS_DEF) $(CHECKS_LIBRARY)
	$(call layout_check,utilization,$(CHECKS_DIR)/utilization.log,CHECK_DEF=$(CHECKS_DEF))

# The DEF is cut off in the middle of its components.
utilization_test: $(CHECKS_DEF) $(CHECKS_LIBRARY)
	@mkdir -p $(FAULTS_DIR)
	sed -e '/^END COMPONENTS/,$$d' $(CHECKS_DEF) | head -n -100 > $(FAULTS_DIR)/truncated.def
	$(call must_fail,utilization,truncated,CHECKS_DEF=$(FAULTS_DIR)/truncated.def,cannot be read)

# -----------------------------------------------------------------------------
# SRAM margin
# -----------------------------------------------------------------------------

CHECKS_SDC ?= $(SDC) $(SHIFT_SDC)

sram_margin: $(CHECKS_SDC)
	@mkdir -p $(CHECKS_DIR)
	@$(SRAM_MARGIN) --sdc $(CHECKS_SDC) --report $(CHECKS_DIR)/sram_margin.txt > $(CHECKS_DIR)/sram_margin.log 2>&1; \
	  status=$$?; grep -E '^sram_margin: (FAIL|PASS|slow ratio|constraints)' $(CHECKS_DIR)/sram_margin.log \
	  || tail -5 $(CHECKS_DIR)/sram_margin.log; exit $$status
ifneq ($(LANE_NAME),)
	@$(LANE_MARGIN) --sdc $(CHECKS_SDC) --report $(CHECKS_DIR)/sram_margin_lanes.txt > $(CHECKS_DIR)/sram_margin_lanes.log 2>&1; \
	  status=$$?; grep -E '^sram_margin: (FAIL|PASS|slow ratio|constraints)' $(CHECKS_DIR)/sram_margin_lanes.log \
	  | sed 's/^sram_margin: /sram_margin, $(LANE_NAME): /' || tail -5 $(CHECKS_DIR)/sram_margin_lanes.log; exit $$status
endif

# The functional constraints keep the old 10% SRAM derate. Over more
# corners, the east-west block's constraints, derated for its two, must
# fail as well.
sram_margin_test: $(SDC)
	@mkdir -p $(FAULTS_DIR)
	sed -e '/sky130_sram/s/-late  *[0-9.]*/-late  1.10/' $(SDC) > $(FAULTS_DIR)/typical_derate.sdc
	@grep -q -- '-late  1.10 -cell_delay \[get_lib_cells \*/sky130_sram' $(FAULTS_DIR)/typical_derate.sdc \
	  || { echo "sram_margin_test: the derate to weaken is missing"; exit 1; }
	$(call must_fail,sram_margin,typical_derate,CHECKS_SDC=$(FAULTS_DIR)/typical_derate.sdc,under the slow ratio)
ifneq ($(SRAM_CORNERS),)
	$(call must_fail,sram_margin,two_corner_derate,CHECKS_SDC=constraints/func.sdc,late derate 2.16 is under the slow ratio)
endif
ifneq ($(LANE_NAME),)
	sed -e '/$(LANE_NAME)/s/-late  *[0-9.]*/-late  1.10/' $(SDC) > $(FAULTS_DIR)/typical_lane_derate.sdc
	@grep -q -- '-late  1.10 -cell_delay \[get_lib_cells \*/$(LANE_NAME)' $(FAULTS_DIR)/typical_lane_derate.sdc \
	  || { echo "sram_margin_test: the lanes' derate to weaken is missing"; exit 1; }
	$(call must_fail,sram_margin,typical_lane_derate,CHECKS_SDC=$(FAULTS_DIR)/typical_lane_derate.sdc,under the slow ratio)
endif

# Worst path of each SRAM class on the final layout, at the slow corner
sram_paths: $(FLOW_RESULTS)/final.odb $(CHECKS_LIBRARY)
	$(call layout_check,sram_paths,$(FLOW_RESULTS)/sram_paths_ss.log,SRAM_PATHS_CORNER=ss)

# Worst path of each clock and check in both modes, setup side at ss and hold
# side at ff, on the sign-off's own parasitics of the final layout
WORST_PATHS_SPEF    ?= $(SIGNOFF_OUT)/parasitics
WORST_PATHS_CORNERS ?= ss_100C_1v60 ff_n40C_1v95

.PHONY: worst_paths

worst_paths: $(FLOW_RESULTS)/final.odb $(CHECKS_LIBRARY)
	@for corner in $(WORST_PATHS_CORNERS); do \
	  $(FLOW_ENV) WORST_PATHS_SPEF=$(WORST_PATHS_SPEF) WORST_PATHS_CORNER=$$corner $(PNR) scripts/worst_paths.tcl \
	    > $(FLOW_RESULTS)/worst_paths_$$corner.log 2>&1; status=$$?; \
	  grep '^worst_paths: ' $(FLOW_RESULTS)/worst_paths_$$corner.log || tail -5 $(FLOW_RESULTS)/worst_paths_$$corner.log; \
	  [ $$status -eq 0 ] || exit 1; \
	done

# -----------------------------------------------------------------------------
# Release 1.4 at the grade's corners
# -----------------------------------------------------------------------------

# The east-west block's routed layout, timed by the sign-off at the five
# corners of the extended-temperature grade at both core periods, with the
# clock insertion check at those corners, the tree levels, the late
# endpoints by class, the survivor reads and the level-1 slews, gathered
# into one table (block specification, section 16). The sign-off verdicts
# are expected to fail here; each run must still give its figures. Every
# script reads the east-west block's constraints, as the measurement's own
# sign-off modes name them, and the grade's settings give only its corners.
MEASURE_DIR     := build/measure
MEASURE_PERIODS := 10.0 12.5
MEASURE_CORNERS := ss_100C_1v60 ss_n40C_1v60 tt_025C_1v80 ff_n40C_1v95 ff_100C_1v95
MEASURE_CONFIG  := signoff/measure/release14_corners.toml
MEASURE_SDC     := $(call mode_sdc,$(MEASURE_CONFIG),func)
MEASURE_SHIFT   := $(call mode_sdc,$(MEASURE_CONFIG),shift)
MEASURE_ENV      = NETLIST=$(NETLIST) SDC=$(MEASURE_SDC) SHIFT_SDC=$(MEASURE_SHIFT) RESULTS_DIR=build/flow

.PHONY: measure_corners

measure_corners: build/flow/final.odb
	@test "$(CONFIG)" = ppm_demapper || { echo "measure_corners: the east-west block's layout only"; exit 1; }
	@mkdir -p $(MEASURE_DIR)
	@for period in $(MEASURE_PERIODS); do \
	  $(SIGNOFF) run $(MEASURE_CONFIG) --only corners,parasitics,slack,clocks,electrical \
	      -D period=$$period -j 4 -v --out $(MEASURE_DIR)/p$$period > $(MEASURE_DIR)/p$$period.log 2>&1 & \
	done; wait; \
	for period in $(MEASURE_PERIODS); do \
	  grep -q '^figures: ' $(MEASURE_DIR)/p$$period.log || { tail -5 $(MEASURE_DIR)/p$$period.log; exit 1; }; \
	done
	@for mode in func shift; do \
	  $(MEASURE_ENV) FLOW_CONFIG_SETTINGS=flow/xt/settings.tcl INSERTION_ODB=build/flow/final.odb INSERTION_MODE=$$mode \
	    INSERTION_REPORT=$(MEASURE_DIR)/insertion_$$mode.txt $(PNR) scripts/clock_insertion.tcl \
	    > $(MEASURE_DIR)/insertion_$$mode.log 2>&1; \
	  [ -s $(MEASURE_DIR)/insertion_$$mode.txt ] || { tail -5 $(MEASURE_DIR)/insertion_$$mode.log; exit 1; }; \
	done
	$(MEASURE_ENV) FLOW_CONFIG_SETTINGS=flow/measure/release14_cold.tcl TREE_DEF=build/flow/final.def \
	  TREE_SPEF=$(MEASURE_DIR)/p12.5/parasitics/ss_n40C_1v60.spef TREE_REPORT=$(MEASURE_DIR)/tree_levels_cold.txt \
	  $(PNR) scripts/tree_levels.tcl > $(MEASURE_DIR)/tree_levels_cold.log 2>&1
	$(MEASURE_ENV) TREE_DEF=build/flow/final.def \
	  TREE_SPEF=$(MEASURE_DIR)/p12.5/parasitics/ss_100C_1v60.spef TREE_REPORT=$(MEASURE_DIR)/tree_levels_hot.txt \
	  $(PNR) scripts/tree_levels.tcl > $(MEASURE_DIR)/tree_levels_hot.log 2>&1
	@for period in $(MEASURE_PERIODS); do \
	  for corner in ss_n40C_1v60 ss_100C_1v60; do \
	    settings=$$( [ $$corner = ss_n40C_1v60 ] && echo flow/measure/release14_cold.tcl ); \
	    $(MEASURE_ENV) FLOW_CONFIG_SETTINGS=$$settings CORE_PERIOD_NS=$$period ENDPOINT_DEF=build/flow/final.def \
	      ENDPOINT_SPEF=$(MEASURE_DIR)/p10.0/parasitics/$$corner.spef ENDPOINT_SLACK=0.5 \
	      ENDPOINT_REPORT=$(MEASURE_DIR)/endpoints_$${corner}_p$$period.txt $(PNR) scripts/endpoint_table.tcl \
	      > $(MEASURE_DIR)/endpoints_$${corner}_p$$period.log 2>&1 || { tail -5 $(MEASURE_DIR)/endpoints_$${corner}_p$$period.log; exit 1; }; \
	    done; \
	  for corner in $(MEASURE_CORNERS); do \
	    $(MEASURE_ENV) FLOW_CONFIG_SETTINGS=flow/xt/settings.tcl CORE_PERIOD_NS=$$period READS_CORNER=$$corner \
	      READS_SPEF=$(MEASURE_DIR)/p$$period/parasitics/$$corner.spef \
	      READS_REPORT=$(MEASURE_DIR)/survivor_reads_$${corner}_p$$period.txt $(PNR) scripts/survivor_reads.tcl \
	      > $(MEASURE_DIR)/survivor_reads_$${corner}_p$$period.log 2>&1 || { tail -5 $(MEASURE_DIR)/survivor_reads_$${corner}_p$$period.log; exit 1; }; \
	  done; \
	done
	$(PYTHON) scripts/corner_table.py --runs $(MEASURE_DIR) --output $(MEASURE_DIR)/corner_table.rst \
	  --title "Release 1.4 at the five corners of the extended-temperature grade"

# -----------------------------------------------------------------------------
# Metal fill cost
# -----------------------------------------------------------------------------

# The flow's density fill goes into a copy of the final layout in memory,
# which is timed at ss and ff against the layout without fill.
FILL_COST_RULES  ?= $(FLOW_HOME)/platforms/sky130hd/fill.json
FILL_COST_REPORT ?= $(FLOW_RESULTS)/fill_cost.txt

.PHONY: fill_cost fill_cost_test

fill_cost: $(FLOW_RESULTS)/final.odb $(CHECKS_LIBRARY)
	$(call layout_check,fill_cost,$(CHECKS_DIR)/fill_cost.log,\
	  FILL_COST_RULES=$(FILL_COST_RULES) FILL_COST_REPORT=$(FILL_COST_REPORT))

# Rules without a layer fill nothing.
fill_cost_test: $(FLOW_RESULTS)/final.odb $(CHECKS_LIBRARY)
	@mkdir -p $(FAULTS_DIR)
	$(PYTHON) -c 'import json, sys; rules = json.load(open(sys.argv[1])); rules["layers"] = {}; \
	  json.dump(rules, open(sys.argv[2], "w"), indent=2)' $(FILL_COST_RULES) $(FAULTS_DIR)/no_layers.json
	$(call must_fail,fill_cost,no_layers,\
	  FILL_COST_RULES=$(FAULTS_DIR)/no_layers.json FILL_COST_REPORT=$(FAULTS_DIR)/no_layers.txt,no fill inserted)

# -----------------------------------------------------------------------------
# Decap
# -----------------------------------------------------------------------------

DECAP_DEF ?= $(FLOW_RESULTS)/final.def

decap: $(FLOW_RESULTS)/final.odb
	@mkdir -p $(CHECKS_DIR)
	@$(KLAYOUT_PYTHON) scripts/decap_check.py --def $(DECAP_DEF) --report $(CHECKS_DIR)/decap_tiles.txt \
	    > $(CHECKS_DIR)/decap.log 2>&1; status=$$?; \
	  grep '^decap_check: ' $(CHECKS_DIR)/decap.log || tail -5 $(CHECKS_DIR)/decap.log; exit $$status

# Nine decap cells in ten taken out, the layout before decap, and a DEF
# that is not there must each fail the check.
DECAP_BARE_DEF ?= $(FLOW_RESULTS)/6_1_eco.def

decap_test: $(FLOW_RESULTS)/final.odb
	@mkdir -p $(FAULTS_DIR)
	awk 'NR == FNR { if ($$1 == "-" && $$2 ~ /^decap_/ && ++seen % 10) dropped++; next } \
	     /^COMPONENTS / { $$2 -= dropped } \
	     $$1 == "-" && $$2 ~ /^decap_/ && ++count % 10 { next } 1' \
	    $(FLOW_RESULTS)/final.def $(FLOW_RESULTS)/final.def > $(FAULTS_DIR)/thinned_decap.def
	$(call must_fail,decap,thinned_decap,DECAP_DEF=$(FAULTS_DIR)/thinned_decap.def,FAIL total .* is under)
	$(call must_fail,decap,no_decap,DECAP_DEF=$(DECAP_BARE_DEF),FAIL no decap cells)
	$(call must_fail,decap,missing_def,DECAP_DEF=$(FAULTS_DIR)/missing.def,FAIL DEF cannot be read)

# =============================================================================
# Power
# =============================================================================

POWER_OUT        := $(BUILD_DIR)/power
ACTIVITY_VCD     := $(POWER_OUT)/workload.vcd
ACTIVITY_RUN     := +test=workload +period_ns=10.0
ACTIVITY_SCOPE   := activity_dump.bench.dut
ACTIVITY_TABLE   := $(POWER_OUT)/activity.tsv
IDLE_DIR         := $(POWER_OUT)/idle
IDLE_MARKER      := slot_valid
DUTY_REPORT       = $(PYTHON) scripts/duty_report.py --vcd $(ACTIVITY_VCD) --scope $(ACTIVITY_SCOPE) \
                    --netlist $(SYNTH_NETLIST) --clock core_clk=core_rst_n --clock fabric_clk=fabric_rst_n

# sign-off power folder of the breakdown, and a second one to compare with
POWER_FOLDER     ?= $(SIGNOFF_OUT)/power
POWER_AGAINST    ?=
POWER_LIMITS     := signoff/$(CONFIG).limits.toml
POWER_BREAKDOWN   = $(PYTHON) scripts/power_breakdown.py --limits $(POWER_LIMITS) $(if $(POWER_AGAINST),--against $(POWER_AGAINST))

# Stage databases of the flow's own figures. Register outputs and gated
# clocks take their simulated activity with all, gated clocks alone with
# gates, and the layout tool propagates both from the ports with ports.
POWER_CTS_DB     ?= $(FLOW_RESULTS)/4_cts.odb
POWER_ROUTE_DB   ?= $(FLOW_RESULTS)/final.odb

# placement or global_routing estimates, extract, or a SPEF file
POWER_CTS_RC     ?= placement
POWER_ROUTE_RC   ?= extract
POWER_ANNOTATION ?= all

# A label keeps the figures of several layouts apart: $(POWER_OUT)/cts_LABEL.
POWER_LABEL      ?=
power_dir         = $(POWER_OUT)/$(1)$(if $(POWER_LABEL),_$(POWER_LABEL))

.PHONY: activity duty_report power_breakdown power_breakdown_test power_cts power_route power_idle

activity: $(ACTIVITY_VCD)

# The bench's workload run, with the block dumped from time 0
$(ACTIVITY_VCD): $(DESIGN_FILES) $(BENCH_FILES) tests/activity_dump.sv $(MEMORY_LIST)
	$(call sim_file_list,$(POWER_OUT)/activity.f,$(DESIGN_FILES) $(BENCH_FILES) tests/activity_dump.sv)
	@echo "activity: $(ACTIVITY_RUN) into $@, log in $(POWER_OUT)/activity.log"
	@$(call simulate_dump,$(POWER_OUT)/activity.f,activity_dump,$(ACTIVITY_RUN) +activity_vcd=$@) \
	    > $(POWER_OUT)/activity.log 2>&1 && grep -q '^BENCH PASS' $(POWER_OUT)/activity.log \
	  || { grep '^BENCH' $(POWER_OUT)/activity.log || tail -5 $(POWER_OUT)/activity.log; rm -f $@; exit 1; }

$(ACTIVITY_TABLE): $(ACTIVITY_VCD) $(SYNTH_NETLIST) scripts/duty_report.py
	@$(DUTY_REPORT) --report $(POWER_OUT)/duty_report.txt --activity $@ > $(POWER_OUT)/duty_report.log 2>&1 \
	  || { cat $(POWER_OUT)/duty_report.log; rm -f $@; exit 1; }

duty_report: $(ACTIVITY_TABLE)
	@cat $(POWER_OUT)/duty_report.txt

# The link is idle from the reset release to the first slot beat, while the
# host loads the kernel table.
$(IDLE_DIR)/activity.tsv: $(ACTIVITY_VCD) $(SYNTH_NETLIST) scripts/duty_report.py
	@mkdir -p $(IDLE_DIR)
	@$(DUTY_REPORT) --idle-until $(IDLE_MARKER) --window-file $(IDLE_DIR)/window.txt \
	    --report $(IDLE_DIR)/duty_report.txt --activity $@ > $(IDLE_DIR)/duty_report.log 2>&1 \
	  || { cat $(IDLE_DIR)/duty_report.log; rm -f $@; exit 1; }

# $(call power_run,NAME,DATABASE,PARASITICS,TABLE,WINDOW) writes the power of
# every instance of a stage to $(call power_dir,NAME) and breaks it down.
define power_run
	@mkdir -p $(call power_dir,$(1))
	@echo "power: $(2) with parasitics $(3), log in $(call power_dir,$(1))/power.run.log"
	@$(FLOW_ENV) POWER_DB=$(2) POWER_PARASITICS=$(3) POWER_VCD=$(ACTIVITY_VCD) \
	    POWER_SCOPE=$(subst .,/,$(ACTIVITY_SCOPE)) POWER_ACTIVITY=$(4) POWER_WINDOW="$(5)" \
	    POWER_ANNOTATION=$(POWER_ANNOTATION) POWER_DIR=$(call power_dir,$(1)) \
	    $(PNR) flow/power.tcl > $(call power_dir,$(1))/power.run.log 2>&1 \
	  || { tail -20 $(call power_dir,$(1))/power.run.log; exit 1; }
	@grep '^power: ' $(call power_dir,$(1))/power.run.log
	@$(POWER_BREAKDOWN) $(call power_dir,$(1)) > $(call power_dir,$(1))/breakdown.txt \
	  || { cat $(call power_dir,$(1))/breakdown.txt; exit 1; }
	@sed -n '1,/^total/p' $(call power_dir,$(1))/breakdown.txt
endef

power_cts: $(POWER_CTS_DB) $(ACTIVITY_TABLE)
	$(call power_run,cts,$(POWER_CTS_DB),$(POWER_CTS_RC),$(ACTIVITY_TABLE),)

power_route: $(POWER_ROUTE_DB) $(ACTIVITY_TABLE)
	$(call power_run,route,$(POWER_ROUTE_DB),$(POWER_ROUTE_RC),$(ACTIVITY_TABLE),)

power_idle: $(POWER_ROUTE_DB) $(IDLE_DIR)/activity.tsv
	$(call power_run,idle,$(POWER_ROUTE_DB),$(POWER_ROUTE_RC),$(IDLE_DIR)/activity.tsv,$$(cat $(IDLE_DIR)/window.txt))

# -----------------------------------------------------------------------------
# Power breakdown
# -----------------------------------------------------------------------------

power_breakdown:
	@mkdir -p $(CHECKS_DIR)
	@$(POWER_BREAKDOWN) $(POWER_FOLDER) > $(CHECKS_DIR)/power_breakdown.txt; status=$$?; \
	  cat $(CHECKS_DIR)/power_breakdown.txt; exit $$status

# The last row of the instance table loses its power columns, and the group
# list loses its clock section.
power_breakdown_test:
	@rm -rf $(FAULTS_DIR)/truncated_power $(FAULTS_DIR)/no_clock_group
	@mkdir -p $(FAULTS_DIR)/truncated_power $(FAULTS_DIR)/no_clock_group
	head -n -1 $(POWER_FOLDER)/instances.tsv > $(FAULTS_DIR)/truncated_power/instances.tsv
	tail -n 1 $(POWER_FOLDER)/instances.tsv | cut -f 1-3 >> $(FAULTS_DIR)/truncated_power/instances.tsv
	cp $(POWER_FOLDER)/clocks.log $(FAULTS_DIR)/truncated_power/
	cp $(POWER_FOLDER)/instances.tsv $(FAULTS_DIR)/no_clock_group/
	grep -v '^GROUP clock ' $(POWER_FOLDER)/clocks.log > $(FAULTS_DIR)/no_clock_group/clocks.log
	$(call must_fail,power_breakdown,truncated_power_run,\
	  POWER_FOLDER=$(FAULTS_DIR)/truncated_power,instances.tsv line [0-9]* has 3 fields, not 6)
	$(call must_fail,power_breakdown,no_clock_group_run,\
	  POWER_FOLDER=$(FAULTS_DIR)/no_clock_group,clocks.log has no GROUP clock section)

# =============================================================================
# Sign-off
# =============================================================================

# Sign-off judges the final layout, so the project checks and the
# equivalence check read its netlist and DEF.
PROJECT_CHECKS += clock_insertion decap
FINAL_NETLIST  := $(FLOW_RESULTS)/final.v
FINAL_DEF      := $(FLOW_RESULTS)/final.def
SIGNOFF_JOBS   ?= 8
SIGNOFF_RUN    ?= full
SIGNOFF_OUT    ?= $(BUILD_DIR)/signoff/$(SIGNOFF_RUN)
SIGNOFF_FLAGS  ?=
SIGNOFF_CHECKS  = $(PROJECT_CHECKS) $(addsuffix _test,$(PROJECT_CHECKS)) equivalence-final equivalence-final_test \
                  check_floorplan check_floorplan_test power_sources_test count_spares count_spares_test \
                  fill_cost fill_cost_test
ifeq ($(CONFIG),ppm_demapper)
SIGNOFF_CHECKS += release_sums_test
endif

.PHONY: signoff signoff-config decap decap_test

# Every configuration is signed off in its own build folder, the east-west
# block, the north-south derivative and the extended-temperature grade from
# their one synthesized netlist and the x8 derivative from its own, and the
# target fails if any does, once all have run. The sign-offs run in two
# lanes side by side, each lane one configuration after another.
SIDE_CONFIGS := ppm_demapper_xt ppm_demapper_ns
MAIN_CONFIGS := $(filter-out $(SIDE_CONFIGS),$(CONFIGS))

signoff:
	$(MAKE) --no-print-directory synth count count_test
	$(MAKE) --no-print-directory synth count count_test CONFIG=ppm_demapper_x8
	$(MAKE) --no-print-directory -j $(words $(CONFIGS)) $(addprefix layout-config-,$(CONFIGS))
	$(call in_two_lanes,signoff-config SIGNOFF_PREPARE="layout gds views",signoff)

# $(call in_two_lanes,TARGET,LOG) makes TARGET for the side configurations
# one after another in the background, each with its output in
# build/logs/LOG-CONFIG.log, and for the others in the foreground, then
# shows the side logs and fails if any configuration failed.
define in_two_lanes
	@mkdir -p build/logs
	@status=0; \
	( side=0; for config in $(SIDE_CONFIGS); do \
	    echo "$(2): $$config in the side lane, log in build/logs/$(2)-$$config.log"; \
	    $(MAKE) --no-print-directory $(1) CONFIG=$$config > build/logs/$(2)-$$config.log 2>&1 || side=1; \
	  done; exit $$side ) & lane=$$!; \
	for config in $(MAIN_CONFIGS); do \
	  $(MAKE) --no-print-directory $(1) CONFIG=$$config || status=1; \
	done; \
	wait $$lane || status=1; \
	for config in $(SIDE_CONFIGS); do cat build/logs/$(2)-$$config.log; done; \
	exit $$status
endef

# The layouts of the configurations are built side by side, each on the
# layout tool's pinned threads, with its output in a log of its own. Both
# netlists are synthesized first, so that no two makes build one file, and
# each layout takes its stages one at a time, since the views read the
# finished layout.
layout-config-%:
	@mkdir -p build/logs
	@echo "signoff: layout of $*, log in build/logs/layout-$*.log"
	@$(MAKE) --no-print-directory -j 1 layout gds views CONFIG=$* \
	    > build/logs/layout-$*.log 2>&1 || { tail -20 build/logs/layout-$*.log; exit 1; }

# Every check of one configuration runs, and the target fails if any of
# them or the verdict does. The worst paths and the power breakdown are
# reported last, from the sign-off's parasitics and power.
SIGNOFF_PREPARE ?= synth count count_test layout gds views

signoff-config:
	$(MAKE) --no-print-directory $(SIGNOFF_PREPARE)
	$(MAKE) --no-print-directory -k $(SIGNOFF_CHECKS) \
	    CHECKS_NETLIST=$(FINAL_NETLIST) CHECKS_DEF=$(FINAL_DEF); checks=$$?; \
	mkdir -p $(dir $(SIGNOFF_OUT)); \
	$(SIGNOFF) run $(SIGNOFF_CFG) $(SIGNOFF_FLAGS) -j $(SIGNOFF_JOBS) --out $(SIGNOFF_OUT) > $(SIGNOFF_OUT).log 2>&1; \
	verdict=$$?; cat $(SIGNOFF_OUT).log; \
	$(MAKE) --no-print-directory worst_paths power_breakdown power_breakdown_test \
	    SIGNOFF_OUT=$(SIGNOFF_OUT) POWER_FOLDER=$(SIGNOFF_OUT)/power; paths=$$?; \
	[ $$checks -eq 0 ] && [ $$verdict -eq 0 ] && [ $$paths -eq 0 ] && grep -q '^SIGNOFF PASS' $(SIGNOFF_OUT).log

# =============================================================================
# Release
# =============================================================================

# The release is built from a clean checkout into an empty build folder. The
# sign-off records the figures of each configuration in one run, since a
# release run may not, and the release run of each then compares with them
# and must pass with nothing open. release_sums, which holds a change to
# the netlists and layouts of an earlier release, is run apart.
RELEASE_OUT := $(BUILD_DIR)/signoff/release

.PHONY: release release-config

release:
	@test -z "$$(git status --porcelain)" || { echo "release: the checkout has local changes"; exit 1; }
	@test -z "$$(ls -A build/ 2>/dev/null)" || { echo "release: build/ is not empty"; exit 1; }
	$(MAKE) --no-print-directory signoff SIGNOFF_FLAGS=--record SIGNOFF_RUN=record
	$(call in_two_lanes,release-config,release)

release-config:
	$(SIGNOFF) run $(SIGNOFF_CFG) --release -j $(SIGNOFF_JOBS) --out $(RELEASE_OUT) > $(RELEASE_OUT).log 2>&1; \
	verdict=$$?; cat $(RELEASE_OUT).log; \
	[ $$verdict -eq 0 ] && grep -q '^SIGNOFF PASS' $(RELEASE_OUT).log

# -----------------------------------------------------------------------------
# Netlists and routed layouts against a release
# -----------------------------------------------------------------------------

# For a change that is meant to leave the netlists and layouts as a release
# had them, both synthesized netlists and the four routed DEFs must be that
# release's byte for byte. The GDS is left out, since its writer stamps the
# time. The release's commit (SUMS_REFERENCE) is unpacked into
# build/release_sums and built there from its own files, with the same tools
# and thread count, the four layouts side by side once both netlists stand,
# and the SHA-256 sums of the six files must be equal. The other layouts
# take the netlists and the memory list as they stand, so that one make
# alone checks their stamps there.
SUMS_REFERENCE ?= e34cdb8
SUMS_DIR       := build/release_sums
SUMS_TREE      := $(SUMS_DIR)/tree
SUMS_FILES     := build/synth/ppm_demapper.v build/x8/synth/ppm_demapper.v \
                  build/flow/final.def build/ns/flow/final.def build/x8/flow/final.def \
                  build/xt/flow/final.def

.PHONY: release_sums release_sums_test

release_sums:
	@for file in $(SUMS_FILES); do \
	  [ -r $$file ] || { echo "release_sums: $$file is missing, make synth and the four layouts first"; exit 1; }; \
	done
	@rm -rf $(SUMS_DIR)
	@mkdir -p $(SUMS_TREE)
	git archive -o $(SUMS_DIR)/release.tar $(SUMS_REFERENCE)
	tar -x -f $(SUMS_DIR)/release.tar -C $(SUMS_TREE)
	@echo "release_sums: building $(SUMS_REFERENCE) in $(SUMS_TREE), logs in $(SUMS_DIR)"
	@$(MAKE) --no-print-directory -C $(SUMS_TREE) synth > $(SUMS_DIR)/synth.log 2>&1 \
	  || { tail -20 $(SUMS_DIR)/synth.log; exit 1; }
	@$(MAKE) --no-print-directory -C $(SUMS_TREE) synth CONFIG=ppm_demapper_x8 > $(SUMS_DIR)/synth_x8.log 2>&1 \
	  || { tail -20 $(SUMS_DIR)/synth_x8.log; exit 1; }
	@$(MAKE) --no-print-directory -C $(SUMS_TREE) layout > $(SUMS_DIR)/layout.log 2>&1 & east_west=$$!; \
	  $(MAKE) --no-print-directory -C $(SUMS_TREE) layout CONFIG=ppm_demapper_ns \
	    -o build/synth/ppm_demapper.v -o build/memories/macros.list > $(SUMS_DIR)/layout_ns.log 2>&1 & north_south=$$!; \
	  $(MAKE) --no-print-directory -C $(SUMS_TREE) layout CONFIG=ppm_demapper_xt \
	    -o build/synth/ppm_demapper.v -o build/memories/macros.list > $(SUMS_DIR)/layout_xt.log 2>&1 & grade=$$!; \
	  $(MAKE) --no-print-directory -C $(SUMS_TREE) layout CONFIG=ppm_demapper_x8 \
	    -o build/x8/synth/ppm_demapper.v -o build/memories/macros.list > $(SUMS_DIR)/layout_x8.log 2>&1; \
	  x8=$$?; wait $$east_west; east_west=$$?; wait $$north_south; north_south=$$?; wait $$grade; grade=$$?; \
	  [ $$east_west -eq 0 ] || { tail -20 $(SUMS_DIR)/layout.log; exit 1; }; \
	  [ $$north_south -eq 0 ] || { tail -20 $(SUMS_DIR)/layout_ns.log; exit 1; }; \
	  [ $$x8 -eq 0 ] || { tail -20 $(SUMS_DIR)/layout_x8.log; exit 1; }; \
	  [ $$grade -eq 0 ] || { tail -20 $(SUMS_DIR)/layout_xt.log; exit 1; }
	@for file in $(SUMS_FILES); do \
	  $(PYTHON) scripts/compare_sums.py --label "$(SUMS_REFERENCE)" \
	      --reference $(SUMS_TREE)/$$file --present $$file || exit 1; \
	done

# A copy of the routed DEF with one placement moved by a database unit, and
# a DEF that is not there, must each fail the comparison.
release_sums_test:
	@test -r build/flow/final.def || { echo "release_sums_test: build/flow/final.def is missing"; exit 1; }
	@mkdir -p $(FAULTS_DIR)
	sed -e '0,/ + PLACED ( \([0-9]*\) /s// + PLACED ( \1 1 /' build/flow/final.def > $(FAULTS_DIR)/moved_cell.def
	@test "$$(cmp -l build/flow/final.def $(FAULTS_DIR)/moved_cell.def 2>/dev/null | wc -l)" -ge 1 \
	  || { echo "release_sums_test: no placement was moved"; exit 1; }
	@if $(PYTHON) scripts/compare_sums.py --label moved_cell --reference build/flow/final.def \
	    --present $(FAULTS_DIR)/moved_cell.def > $(FAULTS_DIR)/moved_cell.log 2>&1; then \
	  echo "release_sums_test: a moved cell passed"; exit 1; fi
	@grep -q 'compare_sums: FAIL' $(FAULTS_DIR)/moved_cell.log \
	  && sed -n 's/^compare_sums: FAIL/release_sums_test, bad input (moved cell), must fail: compare_sums: FAIL/p' \
	    $(FAULTS_DIR)/moved_cell.log
	@if $(PYTHON) scripts/compare_sums.py --label missing --reference $(FAULTS_DIR)/missing.def \
	    --present build/flow/final.def > $(FAULTS_DIR)/missing_def.log 2>&1; then \
	  echo "release_sums_test: a missing DEF passed"; exit 1; fi
	@grep -q 'compare_sums: FAIL' $(FAULTS_DIR)/missing_def.log \
	  && sed -n 's/^compare_sums: FAIL/release_sums_test, bad input (missing DEF), must fail: compare_sums: FAIL/p' \
	    $(FAULTS_DIR)/missing_def.log
	@echo "release_sums_test: refused the moved cell and the missing DEF, as it must"

include flow/views.mk
