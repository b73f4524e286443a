# Clock tree, routing and final layout

# Detailed routing runs for over an hour at this size and nothing else of the
# flow runs beside it, so these stages take twelve of the fifteen threads
ROUTE_THREADS := 12
RUN_ROUTE_STAGE = scripts/flow_vars.sh $(BUILD_DIR) && \
    $(STAGE_ENV) NUM_CORES=$(ROUTE_THREADS) $(OPENROAD) -exit -no_init -threads $(ROUTE_THREADS)
ROUTE_SETTINGS := $(STAGE_SETTINGS) ROUTE_THREADS

.PHONY: cts route extract repair eco final

cts: $(BUILD_DIR)/4_cts.odb

route: $(BUILD_DIR)/5_route.odb

extract: $(BUILD_DIR)/5_route.spef

repair: $(BUILD_DIR)/5_2_repair.odb

eco: $(BUILD_DIR)/5_eco_swaps.txt

final: $(BUILD_DIR)/6_final.odb

# Own stages, each from the database of the one before
CTS_INPUTS := flow/cts.tcl flow/common.tcl flow/scan_order.tcl $(CONSTRAINTS)
CTS_STAMP := $(call stamp,cts,$(CTS_INPUTS),$(ROUTE_SETTINGS),$(PLACE_STAMP))

$(BUILD_DIR)/4_cts.odb: $(CTS_STAMP) $(BUILD_DIR)/3_place.odb
	$(call run_stage,cts.tcl,4_cts,$(RUN_ROUTE_STAGE))

# The routing script stops after global routing when the environment sets
# STOP_AFTER_GLOBAL_ROUTE
ROUTE_INPUTS := flow/route.tcl flow/common.tcl $(CONSTRAINTS)
ROUTE_STAMP := $(call stamp,route,$(ROUTE_INPUTS),$(ROUTE_SETTINGS) STOP_AFTER_GLOBAL_ROUTE,$(CTS_STAMP))

$(BUILD_DIR)/5_route.odb: $(ROUTE_STAMP) $(BUILD_DIR)/4_cts.odb
	$(call run_stage,route.tcl,5_route,$(RUN_ROUTE_STAGE))

# Slew and shift hold repair on the extracted routed database, by local edits
# and incremental routing
EXTRACT_INPUTS := flow/extract.tcl flow/common.tcl $(CONSTRAINTS)
EXTRACT_STAMP := $(call stamp,extract,$(EXTRACT_INPUTS),$(ROUTE_SETTINGS),$(ROUTE_STAMP))

$(BUILD_DIR)/5_route.spef: $(EXTRACT_STAMP) $(BUILD_DIR)/5_route.odb
	$(call run_stage,extract.tcl,5_extract,$(RUN_ROUTE_STAGE))

REPAIR_INPUTS := flow/repair.tcl flow/common.tcl $(CONSTRAINTS)
REPAIR_STAMP := $(call stamp,repair,$(REPAIR_INPUTS),$(ROUTE_SETTINGS),$(EXTRACT_STAMP))

$(BUILD_DIR)/5_2_repair.odb: $(REPAIR_STAMP) $(BUILD_DIR)/5_route.odb $(BUILD_DIR)/5_route.spef
	$(call run_stage,repair.tcl,5_2_repair,$(RUN_ROUTE_STAGE))

# Timing ECO on the extracted repaired database: a list of swaps to SLVT twins
ECO_INPUTS := flow/eco.tcl flow/common.tcl $(CONSTRAINTS)
ECO_STAMP := $(call stamp,eco,$(ECO_INPUTS),$(ROUTE_SETTINGS),$(REPAIR_STAMP))

$(BUILD_DIR)/5_eco_swaps.txt: $(ECO_STAMP) $(BUILD_DIR)/5_2_repair.odb
	$(call run_stage,eco.tcl,5_eco,$(RUN_ROUTE_STAGE))

FINAL_INPUTS := flow/final.tcl flow/common.tcl $(CONSTRAINTS)
FINAL_STAMP := $(call stamp,final,$(FINAL_INPUTS),$(ROUTE_SETTINGS) KLAYOUT_VERSION,$(ECO_STAMP))

$(BUILD_DIR)/6_final.odb: $(FINAL_STAMP) $(BUILD_DIR)/5_2_repair.odb $(BUILD_DIR)/5_eco_swaps.txt
	$(call run_stage,final.tcl,6_final,$(RUN_ROUTE_STAGE))

# Picture of the final GDS, routing layers only
FINAL_PICTURE_INPUTS := scripts/gds_picture.py $(FLOW_HOME)/platforms/asap7/KLayout/asap7.lyp
FINAL_PICTURE_STAMP := $(call stamp,final_picture,$(FINAL_PICTURE_INPUTS),KLAYOUT_VERSION,$(FINAL_STAMP))

.PHONY: final-picture
final-picture: doc/img/rua_final.png

doc/img/rua_final.png: $(FINAL_PICTURE_STAMP) $(BUILD_DIR)/6_final.odb
	klayout -zz -r scripts/gds_picture.py -rd input=$(BUILD_DIR)/final.gds \
	    -rd layers=$(FLOW_HOME)/platforms/asap7/KLayout/asap7.lyp -rd width=900 \
	    -rd out=$@
