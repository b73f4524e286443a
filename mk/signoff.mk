# Project sign-off checks

BUILD_DIR ?= build/rua
OWN_CHECKS_DIR := $(BUILD_DIR)/own

.PHONY: own-checks own-checks-selftest

OWN_CHECKS_INPUTS := scripts/own_checks.sh scripts/slvt_share.tcl scripts/clock_report.tcl \
    scripts/lane_report.tcl signoff/pending constraints/rua_shift.sdc $(CONSTRAINTS)
OWN_CHECKS_SETTINGS := FLOW_HOME OPENROAD_VERSION FLOW_VERSION

# Clock trees, lane captures and SLVT share of the final layout
OWN_CHECKS_STAMP := $(call stamp,own_checks,$(OWN_CHECKS_INPUTS),$(OWN_CHECKS_SETTINGS),$(FINAL_STAMP))

own-checks: $(CHECK_DIR)/own_checks.log
	@echo "$$(tail -n 1 $<), log in $<"

$(CHECK_DIR)/own_checks.log: $(OWN_CHECKS_STAMP) $(BUILD_DIR)/6_final.odb
	@mkdir -p $(CHECK_DIR)
	scripts/flow_vars.sh $(BUILD_DIR)
	FLOW_HOME=$(FLOW_HOME) scripts/own_checks.sh --out $(OWN_CHECKS_DIR) \
	    $(BUILD_DIR)/6_final.odb $(BUILD_DIR)/final.spef 2>&1 | tee $@.tmp
	@mv $@.tmp $@

# The same checks on faulty copies of the final layout, each of which must fail
OWN_CHECKS_SELFTEST_STAMP := $(call stamp,own_checks_selftest,$(OWN_CHECKS_INPUTS),$(OWN_CHECKS_SETTINGS),$(FINAL_STAMP))

own-checks-selftest: $(CHECK_DIR)/own_checks_selftest.log
	@echo "$$(tail -n 1 $<), log in $<"

$(CHECK_DIR)/own_checks_selftest.log: $(OWN_CHECKS_SELFTEST_STAMP) $(BUILD_DIR)/6_final.odb
	@mkdir -p $(CHECK_DIR)
	scripts/flow_vars.sh $(BUILD_DIR)
	FLOW_HOME=$(FLOW_HOME) scripts/own_checks.sh --self-test --out $(OWN_CHECKS_DIR)/self_test \
	    $(BUILD_DIR)/6_final.odb 2>&1 | tee $@.tmp
	@mv $@.tmp $@
