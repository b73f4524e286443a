# Physical flow through placement

FLOW_HOME  ?= /opt/orfs/flow
BUILD_DIR  ?= build/rua

# The machine is shared, so every tool takes the thread count that the flow
# settings pin
NUM_CORES  := $(shell sed -n 's/^export NUM_CORES *= *//p' flow/config.mk)
OPENROAD   ?= openroad

SHELL := /bin/bash
.SHELLFLAGS := -o pipefail -c

FLOW_CONFIG := $(abspath flow/config.mk)
ORFS_WORK   := $(abspath $(BUILD_DIR))/orfs
ORFS_RESULT := $(ORFS_WORK)/results/asap7/rua/base

# The platform overwrites DONT_USE_CELLS, so the list is given here. DFFHQx4 and
# DFFLQx4 are left out because no scan flop has their Q output.
DONT_USE_CELLS := *x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4* DFFLQx4*

ORFS_MAKE = $(MAKE) --no-print-directory -C $(FLOW_HOME) \
    DESIGN_CONFIG=$(FLOW_CONFIG) WORK_HOME=$(ORFS_WORK) \
    NUM_CORES=$(NUM_CORES) DONT_USE_CELLS="$(DONT_USE_CELLS)"

# Stage scripts take the flow settings from the variables that ORFS resolved,
# rewritten for this checkout before each run
STAGE_ENV = FLOW_HOME=$(FLOW_HOME) BUILD_DIR=$(abspath $(BUILD_DIR)) NUM_CORES=$(NUM_CORES)
RUN_STAGE = scripts/flow_vars.sh $(BUILD_DIR) && $(STAGE_ENV) $(OPENROAD) -exit -no_init -threads $(NUM_CORES)

# Checks read the database only, so they take fewer threads and can run side
# by side
CHECK_THREADS := 4
RUN_CHECK = scripts/flow_vars.sh $(BUILD_DIR) && $(STAGE_ENV) $(OPENROAD) -exit -no_init -threads $(CHECK_THREADS)
CHECK_DIR = $(BUILD_DIR)/checks

# Run a stage script into its log: script, log name and, if not the usual,
# the command that runs it
define run_stage
@echo "$$(date +%T) $(2): started"
$(or $(3),$(RUN_STAGE)) flow/$(1) 2>&1 | tee $(BUILD_DIR)/$(2).log
@test -f $@
endef

# Run a check into its log, which is kept only when the check passes
define run_check
@mkdir -p $(CHECK_DIR)
@echo "$$(date +%T) $(notdir $(basename $@)): started"
$(RUN_CHECK) $(1) 2>&1 | tee $@.tmp
@mv $@.tmp $@
endef

# Tool and flow versions
# ORFS carries no version, so its scripts and platform settings are hashed,
# with the library and LEF files by name and size only.
OPENROAD_VERSION := $(shell $(OPENROAD) -version 2>/dev/null)
YOSYS_VERSION    := $(shell yosys -V 2>/dev/null)
KLAYOUT_VERSION  := $(shell klayout -v 2>/dev/null)
FLOW_VERSION     := $(shell cd $(FLOW_HOME) 2>/dev/null && { \
    find Makefile scripts util platforms/asap7 -maxdepth 1 -type f -print0 | sort -z | xargs -0 sha256sum; \
    find platforms/asap7 -type f -printf '%P %s\n' | sort; } 2>/dev/null | sha256sum | cut -c1-16)

# Settings of every own stage
STAGE_SETTINGS := FLOW_HOME NUM_CORES DONT_USE_CELLS OPENROAD_VERSION FLOW_VERSION

CONSTRAINTS := constraints/rua_func.sdc constraints/rua_common.tcl /opt/signoff/sdc.tcl

.PHONY: synth floorplan pdn scan place place-global check-floorplan check-place picture clean-flow

synth: $(BUILD_DIR)/synth.v

floorplan: $(BUILD_DIR)/2_3_scan.odb

pdn: $(BUILD_DIR)/2_2_pdn.odb

scan: $(BUILD_DIR)/2_3_scan.odb

place: $(BUILD_DIR)/3_place.odb
place-global: $(BUILD_DIR)/3_1_global.odb

# Synthesis
SYNTH_INPUTS := flow/config.mk flow/rua_clock_gate_asap7.v design.json $(RTL_FILES) $(CONSTRAINTS)
SYNTH_STAMP := $(call stamp,synth,$(SYNTH_INPUTS),FLOW_HOME NUM_CORES DONT_USE_CELLS YOSYS_VERSION FLOW_VERSION)

$(BUILD_DIR)/synth.v: $(SYNTH_STAMP)
	@mkdir -p $(BUILD_DIR)
	@echo "$$(date +%T) synth: ORFS synthesis, logs in $(ORFS_WORK)/logs"
	$(ORFS_MAKE) clean_synth
	$(ORFS_MAKE) $(ORFS_RESULT)/1_2_yosys.v
	$(ORFS_MAKE) PRESERVE_PATHS=1 vars
	scripts/flow_vars.sh --save $(ORFS_WORK)/objects/asap7/rua/base/vars.tcl $(BUILD_DIR)
	cp $(ORFS_WORK)/reports/asap7/rua/base/synth_stat.txt $(BUILD_DIR)/synth_stat.txt
	cp $(ORFS_RESULT)/1_2_yosys.v $@

# Own stages, each from the database of the one before
FLOORPLAN_INPUTS := flow/floorplan.tcl flow/common.tcl
FLOORPLAN_STAMP := $(call stamp,floorplan,$(FLOORPLAN_INPUTS),$(STAGE_SETTINGS),$(SYNTH_STAMP))

$(BUILD_DIR)/2_1_floorplan.odb: $(FLOORPLAN_STAMP) $(BUILD_DIR)/synth.v
	$(call run_stage,floorplan.tcl,2_1_floorplan)

PDN_INPUTS := flow/pdn.tcl flow/common.tcl
PDN_STAMP := $(call stamp,pdn,$(PDN_INPUTS),$(STAGE_SETTINGS),$(FLOORPLAN_STAMP))

$(BUILD_DIR)/2_2_pdn.odb: $(PDN_STAMP) $(BUILD_DIR)/2_1_floorplan.odb
	$(call run_stage,pdn.tcl,2_2_pdn)

SCAN_INPUTS := flow/scan.tcl flow/common.tcl
SCAN_STAMP := $(call stamp,scan,$(SCAN_INPUTS),$(STAGE_SETTINGS),$(PDN_STAMP))

$(BUILD_DIR)/2_3_scan.odb: $(SCAN_STAMP) $(BUILD_DIR)/2_2_pdn.odb
	$(call run_stage,scan.tcl,2_3_scan)

PLACE_INPUTS := flow/place.tcl flow/common.tcl $(CONSTRAINTS)
PLACE_STAMP := $(call stamp,place,$(PLACE_INPUTS),$(STAGE_SETTINGS),$(SCAN_STAMP))

$(BUILD_DIR)/3_place.odb: $(PLACE_STAMP) $(BUILD_DIR)/2_3_scan.odb
	$(call run_stage,place.tcl,3_place)

# Placement through legalization, without timing-driven rounds or timing
# repair, for CI's checks
PLACE_GLOBAL_STAMP := $(call stamp,place_global,$(PLACE_INPUTS),$(STAGE_SETTINGS),$(SCAN_STAMP))
RUN_PLACE_GLOBAL = scripts/flow_vars.sh $(BUILD_DIR) && PLACE_GLOBAL_ONLY=1 $(STAGE_ENV) \
    $(OPENROAD) -exit -no_init -threads $(NUM_CORES)
$(BUILD_DIR)/3_1_global.odb: $(PLACE_GLOBAL_STAMP) $(BUILD_DIR)/2_3_scan.odb
	$(call run_stage,place.tcl,3_1_global,$(RUN_PLACE_GLOBAL))

# Floorplan and scan targets on the placed design
CHECK_FLOORPLAN_INPUTS := scripts/check_floorplan.tcl flow/common.tcl
CHECK_FLOORPLAN_STAMP := $(call stamp,check_floorplan,$(CHECK_FLOORPLAN_INPUTS),$(STAGE_SETTINGS),$(PLACE_GLOBAL_STAMP))

check-floorplan: $(CHECK_DIR)/check_floorplan.log
	@echo "check-floorplan: passed, log in $<"

$(CHECK_DIR)/check_floorplan.log: $(CHECK_FLOORPLAN_STAMP) $(BUILD_DIR)/3_1_global.odb
	$(call run_check,scripts/check_floorplan.tcl)

clean-flow:
	rm -rf $(BUILD_DIR)

# Constraints, macros and supplies of the placed design
CHECK_PLACE_INPUTS := flow/check_place.tcl flow/common.tcl $(CONSTRAINTS)
CHECK_PLACE_STAMP := $(call stamp,check_place,$(CHECK_PLACE_INPUTS),$(STAGE_SETTINGS),$(PLACE_GLOBAL_STAMP))

check-place: $(CHECK_DIR)/check_place.log
	@echo "check-place: passed, log in $<"

$(CHECK_DIR)/check_place.log: $(CHECK_PLACE_STAMP) $(BUILD_DIR)/3_1_global.odb
	$(call run_check,flow/check_place.tcl)

# Layout picture of the placed design, cells coloured by band
PICTURE_INPUTS := scripts/dump_instances.tcl scripts/layout_picture.py flow/common.tcl
PICTURE_STAMP := $(call stamp,picture,$(PICTURE_INPUTS),$(STAGE_SETTINGS) KLAYOUT_VERSION,$(PLACE_STAMP))

picture: doc/img/rua_placed.png

doc/img/rua_placed.png: $(PICTURE_STAMP) $(BUILD_DIR)/3_place.odb
	scripts/flow_vars.sh $(BUILD_DIR)
	$(STAGE_ENV) ODB=$(BUILD_DIR)/3_place.odb CSV=$(BUILD_DIR)/reports/3_place_instances.csv \
	    $(OPENROAD) -exit -no_init scripts/dump_instances.tcl
	klayout -zz -r scripts/layout_picture.py -rd input=$(BUILD_DIR)/reports/3_place_instances.csv \
	    -rd out=$@
