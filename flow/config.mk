# -----------------------------------------------------------------------------
# config.mk : the two configurations of the block and their build folders
# -----------------------------------------------------------------------------

# ppm_demapper is the east-west block of releases 1.0 to 1.4, in its 3:2
# outline, built in build/. ppm_demapper_ns is the north-south derivative of
# release 1.5, in a 2:3 outline, built in build/ns/ from the same synthesized
# netlist. Each has its own layout, views, project checks and sign-off run
# (block specification, section 14).
CONFIGS := ppm_demapper ppm_demapper_ns
CONFIG  ?= ppm_demapper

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
else
$(error CONFIG is '$(CONFIG)', not one of $(CONFIGS))
endif

FLOW_RESULTS := $(BUILD_DIR)/flow
VIEWS_DIR    := $(BUILD_DIR)/views
EQ_DIR       := $(BUILD_DIR)/eq
SIGNOFF_CFG  := signoff/$(CONFIG).toml
