# -----------------------------------------------------------------------------
# config.mk : the two configurations of the block and their build folders
# -----------------------------------------------------------------------------

# ppm_demapper is the east-west block of releases 1.0 to 1.4, in its 3:2
# outline, built in build/. ppm_demapper_ns is the north-south derivative of
# release 1.5, in a 2:3 outline, built in build/ns/ from the same synthesized
# netlist. ppm_demapper_x8 is the derivative of release 1.6 with its kernel
# table in four 1024x8 macros, from a design file and a netlist of its own,
# built in build/x8/. ppm_demapper_xt is the extended-temperature grade of
# release 1.7, the east-west block's netlist and floorplan laid out again at
# 80 MHz for -40 to 100 C, with constraints and settings of its own, built in
# build/xt/. Each has its own layout, views, project checks and sign-off run
# (block specification, sections 14 to 16).
CONFIGS := ppm_demapper ppm_demapper_ns ppm_demapper_x8 ppm_demapper_xt
CONFIG  ?= ppm_demapper

# $(call mode_sdc,TOML,MODE) is the constraint file of one sign-off mode, as
# the [[mode]] entry of the configuration's sign-off file names it
mode_sdc = $(shell $(or $(PYTHON),python3) scripts/mode_sdc.py $(1) $(2))

ifeq ($(CONFIG),ppm_demapper)
BUILD_DIR            := build
FLOORPLAN_SCRIPT     := floorplan
FLOORPLAN_INPUTS     := lib/release-1.3/ppm_demapper.lef
FLOW_CONFIG_SETTINGS :=
VIEW_MODELS          := lib
VIEW_DOCS            := doc
else ifeq ($(CONFIG),ppm_demapper_ns)
BUILD_DIR            := build/ns
FLOORPLAN_SCRIPT     := ns/floorplan
FLOORPLAN_INPUTS     := flow/ns/settings.tcl flow/ns/pin_plan.tsv
FLOW_CONFIG_SETTINGS := flow/ns/settings.tcl
VIEW_MODELS          := lib/ns
VIEW_DOCS            := doc/ns
PIN_PLAN             := flow/ns/pin_plan.tsv
else ifeq ($(CONFIG),ppm_demapper_x8)
BUILD_DIR            := build/x8
DESIGN_JSON          := design_x8.json
SYNTH_DIR            := build/x8/synth
NETLIST_CONFIG       := ppm_demapper_x8
NETLIST              := build/x8/synth/ppm_demapper.v
FLOORPLAN_SCRIPT     := x8/floorplan
FLOORPLAN_INPUTS     := flow/x8/settings.tcl flow/x8/pin_plan.tsv
FLOW_CONFIG_SETTINGS := flow/x8/settings.tcl
VIEW_MODELS          := lib/x8
VIEW_DOCS            := doc/x8
PIN_PLAN             := flow/x8/pin_plan.tsv
LANE_NAME            := sky130_sram_1kbyte_1rw1r_8x1024_8
else ifeq ($(CONFIG),ppm_demapper_xt)
BUILD_DIR            := build/xt
FLOORPLAN_SCRIPT     := floorplan
FLOORPLAN_INPUTS     := lib/release-1.3/ppm_demapper.lef
FLOW_CONFIG_SETTINGS := flow/xt/settings.tcl
VIEW_MODELS          := lib/xt
VIEW_DOCS            := doc/xt
VIEW_CORNERS         := ss_100C_1v60 ss_n40C_1v60 tt_025C_1v80 ff_n40C_1v95 ff_100C_1v95
SRAM_CORNERS         := --slow ss_100C_1v60 ss_n40C_1v60 --fast ff_n40C_1v95 ff_100C_1v95
WORST_PATHS_CORNERS  := $(VIEW_CORNERS)
else
$(error CONFIG is '$(CONFIG)', not one of $(CONFIGS))
endif

FLOW_RESULTS := $(BUILD_DIR)/flow
VIEWS_DIR    := $(BUILD_DIR)/views
EQ_DIR       := $(BUILD_DIR)/eq
SIGNOFF_CFG  := signoff/$(CONFIG).toml

# =============================================================================
# Constraints
# =============================================================================

# The func and shift files are named once, by the sign-off modes of the
# configuration, and every stage of the flow, the views and the reports takes
# them from here. Synthesis reads the func file of the configuration whose
# netlist it writes.
NETLIST_CONFIG ?= ppm_demapper
SDC            := $(call mode_sdc,$(SIGNOFF_CFG),func)
SHIFT_SDC      := $(call mode_sdc,$(SIGNOFF_CFG),shift)
SYNTH_SDC      := $(call mode_sdc,signoff/$(NETLIST_CONFIG).toml,func)
ifeq ($(and $(SDC),$(SHIFT_SDC),$(SYNTH_SDC)),)
$(error the modes of $(SIGNOFF_CFG) or signoff/$(NETLIST_CONFIG).toml name no func and shift file)
endif
