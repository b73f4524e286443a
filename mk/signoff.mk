# Project sign-off checks

BUILD_DIR ?= build/rua
OWN_CHECKS_DIR := $(BUILD_DIR)/own

.PHONY: own-checks own-checks-selftest

# Clock trees, lane captures and SLVT share of the final layout
own-checks: $(BUILD_DIR)/6_final.odb
	FLOW_HOME=$(FLOW_HOME) scripts/own_checks.sh --out $(OWN_CHECKS_DIR) \
	    $(BUILD_DIR)/6_final.odb $(BUILD_DIR)/final.spef

# The same checks on faulty copies of the final layout, each of which must fail
own-checks-selftest: $(BUILD_DIR)/6_final.odb
	FLOW_HOME=$(FLOW_HOME) scripts/own_checks.sh --self-test --out $(OWN_CHECKS_DIR)/self_test \
	    $(BUILD_DIR)/6_final.odb
