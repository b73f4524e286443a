# Skalica-RUA build

SHELL := /bin/bash
export TMPDIR := /tmp

BUILD ?= build
TOP := rua
SIGNOFF_CONFIG := signoff/rua.toml
# Further arguments of the whole sign-off run, such as --record
SIGNOFF_ARGS ?=
THREADS ?= 8

RTL_FILES := $(shell python3 -c "import json;print(' '.join(json.load(open('design.json'))['files']))")
BENCH_FILES := $(shell python3 -c "import json;print(' '.join(json.load(open('design.json'))['bench']['files']))")
MACRO_MODELS := tb/models/fakeregfile_128x64.sv

# A stage that fails leaves no output behind to be taken as done
.DELETE_ON_ERROR:

# Content stamps
# A target depends on the stamp of what it reads: its files, the settings
# named, and the stamp of the stage before it. The stamps are made when make
# reads this file and are rewritten only when their content changes, so make's
# date logic follows content and a fresh checkout redoes nothing. Arguments are
# the stamp name, the files, the names of the settings and the earlier stamp.
STAMP_DIR = $(BUILD_DIR)/stamps
stamp = $(shell scripts/stamp.sh $(STAMP_DIR)/$(1) $(foreach name,$(3),'$(name)=$($(name))') \
    $(addprefix @,$(4)) -- $(2) >&2)$(STAMP_DIR)/$(1)$(if $(filter-out 0,$(.SHELLSTATUS)),.failed)

# Stop every target whose stamp could not be made
%.failed:
	@echo "stamp: the inputs of $(notdir $*) could not be hashed, see the messages above"
	@exit 1

.PHONY: all test ci lint bench xcheck check-design stamp-test flow-tests early signoff clean

all: place

# Lint the RTL with Verilator
lint:
	verilator --lint-only -Wall -Wno-DECLFILENAME -Wno-UNUSEDSIGNAL --top-module $(TOP) $(RTL_FILES) $(MACRO_MODELS)

# Build and run every bench run with Verilator
bench:
	scripts/run_bench.sh $(BUILD)/bench

# Four-state reset check in Icarus
xcheck:
	scripts/xcheck.sh $(BUILD)/xcheck

# Check the lock, design description and bench with the sign-off command
check-design:
	signoff run $(SIGNOFF_CONFIG) --only lock,design,bench,coverage,mutants

# Content stamps on stand-ins for the flow tools
stamp-test:
	scripts/stamp_selftest.sh $(BUILD)/stamp_test

# Lane report and the time units of the timing commands on small cases
flow-tests:
	scripts/flow_tests.sh $(BUILD)/flow_tests

# Everything CI runs
# CI takes the flow through legalization, without the timing-driven rounds of
# global placement or timing repair. Only the checks of the placed database
# wait for it, so .ci/run starts the targets with make -j3. Placement comes
# first to start synthesis at once, and each tool keeps its pinned thread
# count.
ci: place-global check-design xcheck stamp-test flow-tests check-place early check-floorplan

test: ci

clean:
	rm -rf $(BUILD)/*

# Take the stage outputs of a build folder made before the content stamps as
# built from the inputs of this checkout. The outputs are touched in stage
# order, after the stamps. Use it only on a folder known to match the checkout.
STAGE_OUTPUTS := synth.v 2_1_floorplan.odb 2_2_pdn.odb 2_3_scan.odb 3_1_global.odb 3_place.odb 4_cts.odb \
    5_route.odb 5_route.spef 5_2_repair.odb 5_eco_swaps.txt 6_final.odb

.PHONY: adopt-build
adopt-build:
	@for output in $(STAGE_OUTPUTS); do \
	  if [ -f $(BUILD_DIR)/$$output ]; then touch $(BUILD_DIR)/$$output; echo "adopt: $$output"; fi; \
	done
	scripts/flow_vars.sh --save $(BUILD_DIR)/flow_vars.tcl $(BUILD_DIR)

include $(wildcard mk/*.mk)

# Constraints and taps on the placed database
early: $(BUILD_DIR)/3_1_global.odb
	signoff run $(SIGNOFF_CONFIG) --early $(BUILD_DIR)/3_1_global.odb

# Whole sign-off of the final layout, the project's own checks and the views
# The sign-off run, the own checks and the views run side by side, and every
# step runs even when another fails; the target fails if any did.
signoff: $(BUILD_DIR)/6_final.odb
	$(MAKE) --no-print-directory -k -j3 --output-sync=target signoff-run own-checks views

.PHONY: signoff-run
signoff-run: $(BUILD_DIR)/6_final.odb
	status=0; \
	signoff run $(SIGNOFF_CONFIG) $(SIGNOFF_ARGS) || status=1; \
	scripts/scan_shift.sh $(BUILD_DIR)/6_final.odb || status=1; \
	scripts/xcheck.sh $(BUILD)/xcheck || status=1; \
	exit $$status
