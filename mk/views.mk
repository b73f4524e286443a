# Hand-off views of the final layout

VIEWS_DIR := $(BUILD_DIR)/views
VIEWS_CHECK_DIR := $(VIEWS_DIR)/check

# The machine is shared, so the view sessions take four threads
VIEWS_THREADS := 4
VIEWS_ENV = FLOW_HOME=$(FLOW_HOME) BUILD_DIR=$(abspath $(BUILD_DIR)) NUM_CORES=$(VIEWS_THREADS) \
    VIEWS_DIR=$(abspath $(VIEWS_DIR))
VIEWS_RUN = $(OPENROAD) -exit -no_init -threads $(VIEWS_THREADS)

FINAL_ODB := $(BUILD_DIR)/6_final.odb
FLOW_VARS := $(BUILD_DIR)/flow_vars.tcl
SOURCE_CONSTRAINTS := constraints/rua_func.sdc constraints/rua_shift.sdc constraints/rua_common.tcl

VIEW_FILES := $(addprefix $(VIEWS_DIR)/, rua.gds rua.v rua_physical.v rua.lef rua.spef \
    rua_func.sdc rua_shift.sdc rua_func_model.sdc rua_func_ss.lib rua_func_ff.lib \
    rua_lane_report.txt) \
    $(addprefix $(VIEWS_DIR)/,$(SOURCE_CONSTRAINTS))

.PHONY: views views-selftest views-pin-map

# Each session reads the whole layout, so they run one at a time even under -j
.NOTPARALLEL: views

# Every view, then the check of the views against the layout
views: $(VIEW_FILES) $(VIEWS_DIR)/check_views.txt

# Layout
# The final stage streams the GDS beside its database.
$(VIEWS_DIR)/rua.gds: $(FINAL_ODB)
	@mkdir -p $(VIEWS_DIR)
	cp $(BUILD_DIR)/final.gds $@

# Netlists, abstract and parasitics
$(VIEWS_DIR)/rua.v $(VIEWS_DIR)/rua_physical.v $(VIEWS_DIR)/rua.lef $(VIEWS_DIR)/rua.spef &: \
    $(FINAL_ODB) $(FLOW_VARS) flow/views/views_layout.tcl
	@mkdir -p $(VIEWS_DIR)
	$(VIEWS_ENV) $(VIEWS_RUN) flow/views/views_layout.tcl 2>&1 | tee $(VIEWS_DIR)/views_layout.log

# Constraints of each mode as written from the layout
$(VIEWS_DIR)/rua_func.sdc $(VIEWS_DIR)/rua_func_model.sdc &: $(FINAL_ODB) $(FLOW_VARS) \
    $(VIEWS_DIR)/rua.spef $(SOURCE_CONSTRAINTS) flow/views/views_sdc.tcl
	$(VIEWS_ENV) VIEWS_MODE=func VIEWS_MODEL_SDC=$(abspath $(VIEWS_DIR))/rua_func_model.sdc \
	    $(VIEWS_RUN) flow/views/views_sdc.tcl 2>&1 | tee $(VIEWS_DIR)/views_sdc_func.log

$(VIEWS_DIR)/rua_shift.sdc: $(FINAL_ODB) $(FLOW_VARS) $(VIEWS_DIR)/rua.spef $(SOURCE_CONSTRAINTS) \
    flow/views/views_sdc.tcl
	$(VIEWS_ENV) VIEWS_MODE=shift $(VIEWS_RUN) flow/views/views_sdc.tcl 2>&1 | tee $(VIEWS_DIR)/views_sdc_shift.log

# Source constraints
$(VIEWS_DIR)/constraints/%: constraints/%
	@mkdir -p $(dir $@)
	cp $< $@

# Timing models of the functional mode, one corner a session
$(VIEWS_DIR)/rua_func_%.lib: $(FINAL_ODB) $(FLOW_VARS) $(VIEWS_DIR)/rua.spef \
    $(VIEWS_DIR)/rua_func_model.sdc flow/views/views_model.tcl
	$(VIEWS_ENV) VIEWS_CORNER=$* $(VIEWS_RUN) flow/views/views_model.tcl 2>&1 | tee $(VIEWS_DIR)/views_model_$*.log

# Lane report, measured as the project's own checks measure it
$(VIEWS_DIR)/lane/lane_%.tsv: $(FINAL_ODB) $(FLOW_VARS) $(VIEWS_DIR)/rua.spef scripts/lane_report.tcl \
    constraints/rua_func.sdc constraints/rua_common.tcl
	@mkdir -p $(dir $@)
	CHECK_ODB=$(abspath $(FINAL_ODB)) CHECK_SPEF=$(abspath $(VIEWS_DIR))/rua.spef \
	    CHECK_VARS=$(abspath $(FLOW_VARS)) CHECK_DIR=$(abspath $(dir $@)) CHECK_CORNER=$* \
	    FLOW_HOME=$(FLOW_HOME) $(VIEWS_RUN) scripts/lane_report.tcl > $(dir $@)lane_$*.log 2>&1 \
	    || { tail -5 $(dir $@)lane_$*.log; exit 1; }

$(VIEWS_DIR)/rua_lane_report.txt: $(VIEWS_DIR)/lane/lane_ss.tsv $(VIEWS_DIR)/lane/lane_ff.tsv
	tclsh scripts/lane_report.tcl $(VIEWS_DIR)/lane
	cp $(VIEWS_DIR)/lane/lane_report.txt $@

# Flat port timing and placed pins, for the check of the views
$(VIEWS_CHECK_DIR)/flat_%.tsv: $(FINAL_ODB) $(FLOW_VARS) $(VIEWS_DIR)/rua.spef \
    $(VIEWS_DIR)/rua_func.sdc flow/views/views_measure.tcl
	@mkdir -p $(dir $@)
	$(VIEWS_ENV) VIEWS_CORNER=$* VIEWS_CHECK_DIR=$(abspath $(VIEWS_CHECK_DIR)) \
	    $(VIEWS_RUN) flow/views/views_measure.tcl > $(VIEWS_CHECK_DIR)/flat_$*.log 2>&1 \
	    || { tail -5 $(VIEWS_CHECK_DIR)/flat_$*.log; exit 1; }

# Check the views
CHECK_VIEWS = python3 scripts/check_views.py --rtl rtl/rua.sv \
    --flat-ss $(VIEWS_CHECK_DIR)/flat_ss.tsv --flat-ff $(VIEWS_CHECK_DIR)/flat_ff.tsv \
    --pins $(VIEWS_CHECK_DIR)/pins_ss.tsv

$(VIEWS_DIR)/check_views.txt: $(VIEW_FILES) $(VIEWS_CHECK_DIR)/flat_ss.tsv $(VIEWS_CHECK_DIR)/flat_ff.tsv \
    scripts/check_views.py rtl/rua.sv
	$(CHECK_VIEWS) --views $(VIEWS_DIR) | tee $@.tmp
	mv $@.tmp $@

# The check on the faulty views in tests/cases, each of which must fail
views-selftest: $(VIEW_FILES) $(VIEWS_CHECK_DIR)/flat_ss.tsv $(VIEWS_CHECK_DIR)/flat_ff.tsv
	$(CHECK_VIEWS) --views $(VIEWS_DIR) --self-test tests/cases/views

# Pin table of the integration notes, from the abstract
views-pin-map: $(VIEWS_DIR)/rua.lef
	python3 scripts/check_views.py --views $(VIEWS_DIR) --pin-map doc/integration_pins.inc
