# -----------------------------------------------------------------------------
# tools.mk : synthesis, simulation and equivalence rules
# -----------------------------------------------------------------------------

# The default goal stays that of the including Makefile.
tools_default_goal := $(.DEFAULT_GOAL)

# -----------------------------------------------------------------------------
# Tools
# -----------------------------------------------------------------------------

GATESYN  ?= gatesyn
LAYPNR   ?= laypnr
POPPY    ?= poppy
EQCHECK  ?= eqcheck
TCLSH    ?= tclsh
PYTHON   ?= python3

# Every tool runs on four threads, whatever the machine has.
THREADS  := 4

# Layout stages are plain Tcl scripts: $(LAYOUT_TCL) SCRIPT.tcl
LAYOUT_TCL = $(LAYPNR) -no_init -no_splash -threads $(THREADS) -exit

# -----------------------------------------------------------------------------
# Design
# -----------------------------------------------------------------------------

# A derivative may name a design file of its own (flow/config.mk).
DESIGN_JSON ?= design.json

design_key = $(shell $(PYTHON) -c 'import json; d = json.load(open("$(DESIGN_JSON)")); print($(1))')

DESIGN_TOP    := $(call design_key,d["top"])
DESIGN_FILES  := $(call design_key," ".join(d["files"]))
DESIGN_CLOCKS := $(call design_key," ".join(c["port"] for c in d["clocks"]))
BENCH_TOP     := $(call design_key,d["bench"]["top"])
BENCH_FILES   := $(call design_key," ".join(d["bench"]["files"]))

KIT_CELLS     := $(PDK_ROOT)/sky130A/libs.ref/sky130_fd_sc_hd
KIT_SRAM      := $(PDK_ROOT)/sky130A/libs.ref/sky130_sram_macros
SLOW_LIB      := $(KIT_CELLS)/lib/sky130_fd_sc_hd__ss_100C_1v60.lib

# -----------------------------------------------------------------------------
# Content stamps
# -----------------------------------------------------------------------------

# $(call content_stamp,STAMP,FILES,TEXT) renews STAMP only when the hashes of
# FILES or TEXT change, so that a rule behind it runs on new content alone.
# The new hashes go to a file of the shell's own, since makes of several
# configurations can check a shared stamp at once.
define content_stamp
	@mkdir -p $(dir $(1))
	@{ sha256sum $(2) && echo '$(3)'; } > $(1).new.$$$$ \
	  && if cmp -s $(1).new.$$$$ $(1); then rm -f $(1).new.$$$$; else mv -f $(1).new.$$$$ $(1); fi
endef

.PHONY: FORCE
FORCE:

# -----------------------------------------------------------------------------
# Memory list
# -----------------------------------------------------------------------------

MEMORY_DIR    := build/memories
MEMORY_LIST   := $(MEMORY_DIR)/macros.list
MEMORY_VIEWS   = $(wildcard $(KIT_SRAM)/lef/*.lef $(KIT_SRAM)/lib/*.lib $(KIT_SRAM)/verilog/*.v)

# Liberty and LEF of the listed macros, read when a rule runs
memory_column  = $$(awk '!/^\#/ && NF { print "$(2)", $$$(1) }' $(MEMORY_LIST))

.PHONY: memories
memories: $(MEMORY_LIST)

$(MEMORY_DIR)/inputs.sha: FORCE
	$(call content_stamp,$@,scripts/memory_list.tcl $(MEMORY_VIEWS),)

$(MEMORY_LIST): $(MEMORY_DIR)/inputs.sha
	$(TCLSH) scripts/memory_list.tcl $(MEMORY_DIR)

# -----------------------------------------------------------------------------
# Synthesis
# -----------------------------------------------------------------------------

SYNTH_DIR     ?= build/synth
SYNTH_NETLIST := $(SYNTH_DIR)/$(DESIGN_TOP).v
SYNTH_STAGES  := $(SYNTH_DIR)/stages
# The func constraints come from the configuration (flow/config.mk).
SYNTH_SDC     ?=
SYNTH_SCRIPT  := tools/synthesis.tcl
SYNTH_LOG     := $(SYNTH_DIR)/synthesis.log
SYNTH_INPUTS   = $(SYNTH_SCRIPT) $(SYNTH_SDC) /opt/signoff/sdc.tcl $(MEMORY_LIST) \
                 $(DESIGN_JSON) $(DESIGN_FILES) $(SLOW_LIB)

.PHONY: synth
synth: $(SYNTH_NETLIST)

$(SYNTH_DIR)/inputs.sha: FORCE $(MEMORY_LIST)
	@test -n "$(SYNTH_SDC)" || { echo "synthesis: no func constraints, make synth CONFIG=NAME names them"; exit 1; }
	$(call content_stamp,$@,$(SYNTH_INPUTS),$(shell $(GATESYN) --version))

# The log keeps every message, and only errors and the closing figures are shown.
$(SYNTH_NETLIST): $(SYNTH_DIR)/inputs.sha
	@rm -rf $@ $(SYNTH_STAGES)
	@echo "synthesis: $(DESIGN_TOP) into $@, log in $(SYNTH_LOG)"
	@$(GATESYN) $(SYNTH_SCRIPT) $(DESIGN_TOP) $@ $(SYNTH_STAGES) $(SYNTH_SDC) $(MEMORY_LIST) \
	    $(DESIGN_FILES) > $(SYNTH_LOG) 2>&1 \
	  || { grep -E '^(ERROR|synthesis:)' $(SYNTH_LOG); exit 1; }
	@grep -E '^(synthesis:|Note: \[FLOW-04[0-6]\]|Note: \[PROOF-001\])' $(SYNTH_LOG)

# -----------------------------------------------------------------------------
# Cell count
# -----------------------------------------------------------------------------

# Planned size and tolerance of the block specification, section 9.5
PLANNED_CELLS  := 30506
CELL_TOLERANCE := 0.10
COUNT_NETLIST  ?= $(SYNTH_NETLIST)

.PHONY: count count_test
count: $(COUNT_NETLIST)
	$(PYTHON) scripts/count_cells.py --planned $(PLANNED_CELLS) --tolerance $(CELL_TOLERANCE) $(COUNT_NETLIST)

# The architecture's estimate of 36,000 lies 15% over the synthesis.
count_test: $(SYNTH_NETLIST)
	@if $(MAKE) --no-print-directory count PLANNED_CELLS=36000 > $(SYNTH_DIR)/count_test.log 2>&1; then \
	  echo "count passed a plan 15% off the netlist"; exit 1; fi
	@grep 'count: FAIL' $(SYNTH_DIR)/count_test.log
	@echo "count refused the plan of 36,000, as it must"

# -----------------------------------------------------------------------------
# Equivalence
# -----------------------------------------------------------------------------

EQ_DIR         ?= build/eq
EQ_BUDGET      := 1800
FLOW_RESULTS   ?= build/flow
PLACED_NETLIST ?= $(FLOW_RESULTS)/3_place.v
ROUTED_NETLIST ?= $(FLOW_RESULTS)/final.v
FLOW_NETLIST   ?= $(PLACED_NETLIST)
SCAN_ENABLE    := scan_en
SCAN_OUTPUTS   := scan_out
EQ_LIBRARIES    = -lib $(SLOW_LIB) $(call memory_column,3,-lib)
EQ_CLOCKS       = $(foreach clock,$(DESIGN_CLOCKS),-clock $(clock))

# $(call equivalence,NAME,NETLIST,REFERENCE_FLAGS,JOB_FLAGS[,RTL]) proves a
# netlist equal to the RTL, the design's own unless RTL names other files.
define equivalence
	@rm -rf $(EQ_DIR)/$(1).pass $(EQ_DIR)/$(1)
	@mkdir -p $(EQ_DIR)
	$(GATESYN) ref --top $(DESIGN_TOP) --lib $(SLOW_LIB) $(call memory_column,3,--lib) $(3) \
	    --threads $(THREADS) -o $(EQ_DIR)/$(1).reference.v --findings $(EQ_DIR)/$(1).reference.v.findings \
	    $(if $(5),$(5),$(DESIGN_FILES))
	$(TCLSH) tools/eqcheck_job.tcl -work $(EQ_DIR)/$(1) -top $(DESIGN_TOP) \
	    -reference $(EQ_DIR)/$(1).reference.v -netlist $(2) -stages $(SYNTH_STAGES) \
	    $(EQ_LIBRARIES) $(EQ_CLOCKS) -budget $(EQ_BUDGET) $(4)
	cd -P $(EQ_DIR)/$(1) && $(EQCHECK) --config job.yaml
	@echo "$(2) equals the RTL" > $(EQ_DIR)/$(1).pass
endef

# $(call layout_job,NAME,GOLDEN,NETLIST) lays out a job of one netlist of
# library cells against another.
define layout_job
	@rm -rf $(EQ_DIR)/$(1).pass $(EQ_DIR)/$(1)
	@mkdir -p $(EQ_DIR)
	$(TCLSH) tools/eqcheck_job.tcl -work $(EQ_DIR)/$(1) -top $(DESIGN_TOP) \
	    -reference $(2) -reference-form cells -netlist $(3) \
	    $(EQ_LIBRARIES) $(EQ_CLOCKS) -budget $(EQ_BUDGET)
endef

# $(call eq_prove,NAME) runs a laid-out job, which passes only on exit 0.
eq_prove = cd -P $(EQ_DIR)/$(1) && $(EQCHECK) --config job.yaml

# $(call eq_refuse,NAME,CHECK) runs a laid-out job on a bad input, which
# passes only on exit 1, since an undecided proof (exit 2) has found nothing.
define eq_refuse
	@cd -P $(EQ_DIR)/$(1) && $(EQCHECK) --config job.yaml > eqcheck.out 2>&1; status=$$?; \
	  grep -m 1 'suspect: ' eqcheck.out; grep 'Verdict:' eqcheck.out; \
	  if [ $$status -ne 1 ]; then \
	    echo "$(2): the bad input ended in exit $$status, log in $(EQ_DIR)/$(1)"; exit 1; \
	  fi
	@echo "$(2): refused the bad input, as it must"
endef

EQ_SYNTH_INPUTS  = $(SYNTH_NETLIST) $(SYNTH_STAGES)/ladder.txt $(DESIGN_FILES) $(MEMORY_LIST) tools/eqcheck_job.tcl
EQ_FLOW_INPUTS   = $(FLOW_NETLIST) $(EQ_SYNTH_INPUTS)
EQ_PLACED_INPUTS = $(PLACED_NETLIST) $(EQ_SYNTH_INPUTS)
EQ_FINAL_INPUTS  = $(PLACED_NETLIST) $(ROUTED_NETLIST) $(MEMORY_LIST) tools/eqcheck_job.tcl

# The layout adds scan, so the checks against the RTL hold the shift enable
# low and leave the chain outputs out on both sides.
EQ_SCAN_REFERENCE = $(foreach port,$(SCAN_OUTPUTS),--remove-port $(port))
EQ_SCAN_JOB       = -constant $(SCAN_ENABLE)=0 $(foreach port,$(SCAN_OUTPUTS),-remove-port $(port))

.PHONY: equivalence-synth equivalence-flow equivalence-final equivalence-final_test
equivalence-synth: $(EQ_DIR)/synth.pass
equivalence-flow: $(EQ_DIR)/flow.pass
equivalence-final: $(EQ_DIR)/final.pass

# RTL to synthesis netlist
$(EQ_DIR)/synth.sha: FORCE $(SYNTH_NETLIST)
	$(call content_stamp,$@,$(EQ_SYNTH_INPUTS),$(shell $(EQCHECK) --version))

$(EQ_DIR)/synth.pass: $(EQ_DIR)/synth.sha
	$(call equivalence,synth,$(SYNTH_NETLIST),,)

# RTL to layout netlist
$(EQ_DIR)/flow.sha: FORCE $(SYNTH_NETLIST)
	$(call content_stamp,$@,$(EQ_FLOW_INPUTS),$(shell $(EQCHECK) --version))

$(EQ_DIR)/flow.pass: $(EQ_DIR)/flow.sha
	$(call equivalence,flow,$(FLOW_NETLIST),$(EQ_SCAN_REFERENCE),$(EQ_SCAN_JOB))

# RTL to placed netlist
$(EQ_DIR)/placed.sha: FORCE $(SYNTH_NETLIST)
	$(call content_stamp,$@,$(EQ_PLACED_INPUTS),$(shell $(EQCHECK) --version))

$(EQ_DIR)/placed.pass: $(EQ_DIR)/placed.sha
	$(call equivalence,placed,$(PLACED_NETLIST),$(EQ_SCAN_REFERENCE),$(EQ_SCAN_JOB))

# Placed to routed netlist
$(EQ_DIR)/final.sha: FORCE
	$(call content_stamp,$@,$(EQ_FINAL_INPUTS),$(shell $(EQCHECK) --version))

# The routed netlist is proved against the placed one, because against the
# RTL its clock gate copies leave the synthesis stage hints unused and the
# adder cones stay undecided at the budget. Both layout netlists carry the
# same scan chains, so scan_en and test_mode stay free and scan_out is
# compared.
$(EQ_DIR)/final.pass: $(EQ_DIR)/final.sha $(EQ_DIR)/placed.pass
	$(call layout_job,final,$(PLACED_NETLIST),$(ROUTED_NETLIST))
	cd -P $(EQ_DIR)/final && $(EQCHECK) --config job.yaml
	@echo "$(ROUTED_NETLIST) equals $(PLACED_NETLIST), which equals the RTL" > $@

# One routed NAND becomes a NOR in a copy of the netlist. The target passes
# only on exit 1, since an undecided proof (exit 2) has found nothing.
EQ_FAULT_NETLIST := $(EQ_DIR)/final_fault.v

equivalence-final_test: $(PLACED_NETLIST) $(ROUTED_NETLIST) $(MEMORY_LIST)
	@mkdir -p $(EQ_DIR)
	sed -e '0,/ sky130_fd_sc_hd__nand2_1 /s// sky130_fd_sc_hd__nor2_1 /' $(ROUTED_NETLIST) > $(EQ_FAULT_NETLIST)
	@test "$$(diff $(ROUTED_NETLIST) $(EQ_FAULT_NETLIST) | grep -c '^>')" = 1 \
	  || { echo "equivalence-final_test: the routed netlist has no NAND gate to swap"; exit 1; }
	$(call layout_job,final_fault,$(PLACED_NETLIST),$(EQ_FAULT_NETLIST))
	@cd -P $(EQ_DIR)/final_fault && $(EQCHECK) --config job.yaml > eqcheck.out 2>&1; status=$$?; \
	  grep -m 1 'suspect: ' eqcheck.out; grep 'Verdict:' eqcheck.out; \
	  if [ $$status -ne 1 ]; then \
	    echo "equivalence-final_test: the swapped gate ended in exit $$status, log in $(EQ_DIR)/final_fault"; exit 1; \
	  fi
	@echo "equivalence-final_test: refused the swapped gate, as it must"

# -----------------------------------------------------------------------------
# Simulation
# -----------------------------------------------------------------------------

SIM_DIR       ?= build/sim
SIM_SEED      ?= 1
SIM_PLUSARGS  ?= +test=workload
SIM_MODELS     = $(KIT_CELLS)/verilog/primitives.v $(KIT_CELLS)/verilog/sky130_fd_sc_hd.v \
                 $$(awk '!/^\#/ && NF { print $$4 }' $(MEMORY_LIST))

.PHONY: sim sim-synth
sim: $(MEMORY_LIST)
	@mkdir -p $(SIM_DIR)
	@echo -DFUNCTIONAL -DUNIT_DELAY= $(SIM_MODELS) $(DESIGN_FILES) $(BENCH_FILES) | tr ' ' '\n' > $(SIM_DIR)/rtl.f
	$(POPPY) sim -f $(SIM_DIR)/rtl.f --top $(BENCH_TOP) --seed $(SIM_SEED) --threads $(THREADS) $(SIM_PLUSARGS)

sim-synth: $(SYNTH_NETLIST)
	@mkdir -p $(SIM_DIR)
	@echo -DFUNCTIONAL -DUNIT_DELAY= -nospecify $(SIM_MODELS) $(SYNTH_NETLIST) $(BENCH_FILES) | tr ' ' '\n' > $(SIM_DIR)/synth.f
	$(POPPY) sim -f $(SIM_DIR)/synth.f --top $(BENCH_TOP) --seed $(SIM_SEED) --threads $(THREADS) $(SIM_PLUSARGS)

# -----------------------------------------------------------------------------
# Simulation of own testbenches
# -----------------------------------------------------------------------------

# $(call sim_file_list,LIST,FILES) and $(call sim_netlist_list,LIST,FILES)
# write a file list for RTL or for a netlist, with the kit's models first.
# Both need $(MEMORY_LIST).
define sim_file_list
	@mkdir -p $(dir $(1))
	@echo -DFUNCTIONAL -DUNIT_DELAY= $(SIM_MODELS) $(2) | tr ' ' '\n' > $(1)
endef

define sim_netlist_list
	@mkdir -p $(dir $(1))
	@echo -DFUNCTIONAL -DUNIT_DELAY= -nospecify $(SIM_MODELS) $(2) | tr ' ' '\n' > $(1)
endef

# $(call simulate,LIST,TOP,PLUSARGS) runs a testbench in four states; it
# fails on $error.
simulate = $(POPPY) sim -f $(1) --top $(2) --seed $(SIM_SEED) --threads $(THREADS) $(3)

# $(call simulate_dump,LIST,TOP,PLUSARGS) runs a testbench as simulate does,
# and the value dump that the testbench opens also holds unpacked arrays.
simulate_dump = $(POPPY) sim -f $(1) --top $(2) --seed $(SIM_SEED) --threads $(THREADS) +vcd_arrays $(3)

.DEFAULT_GOAL := $(tools_default_goal)
