# Scan shift simulation

SCAN_ODB ?= $(or $(BUILD_DIR),build/rua)/3_place.odb
SCAN_NAME := $(basename $(notdir $(SCAN_ODB)))
VERILATOR_VERSION := $(shell verilator --version 2>/dev/null)

.PHONY: scan-shift

# Shift a pattern through every chain of the placed database
# The stamp follows the stage that wrote the database, when the build made it.
SCAN_SHIFT_INPUTS := scripts/scan_shift.sh tb/rua_scan_tb.sv tb/models/fakeregfile_128x64.sv \
    $(wildcard tb/models/ICG*.sv)
SCAN_SHIFT_AFTER := $(if $(filter $(BUILD_DIR)/3_place.odb,$(SCAN_ODB)),$(PLACE_STAMP)) \
    $(if $(filter $(BUILD_DIR)/6_final.odb,$(SCAN_ODB)),$(FINAL_STAMP))
SCAN_SHIFT_STAMP := $(call stamp,scan_shift_$(SCAN_NAME),$(SCAN_SHIFT_INPUTS), \
    SCAN_ODB FLOW_HOME OPENROAD_VERSION YOSYS_VERSION VERILATOR_VERSION FLOW_VERSION,$(strip $(SCAN_SHIFT_AFTER)))

scan-shift: $(CHECK_DIR)/scan_shift_$(SCAN_NAME).log
	@echo "$$(tail -n 1 $<), log in $<"

$(CHECK_DIR)/scan_shift_$(SCAN_NAME).log: $(SCAN_SHIFT_STAMP) $(SCAN_ODB)
	@mkdir -p $(CHECK_DIR)
	scripts/scan_shift.sh $(SCAN_ODB) 2>&1 | tee $@.tmp
	@mv $@.tmp $@
