# Clock tree, routing and final layout

# Detailed routing runs for about an hour at this size, so these stages take
# eight threads
ROUTE_THREADS := 8
RUN_ROUTE_STAGE = $(STAGE_ENV) NUM_CORES=$(ROUTE_THREADS) $(OPENROAD) -exit -no_init -threads $(ROUTE_THREADS)

.PHONY: cts route repair eco final

cts: $(BUILD_DIR)/4_cts.odb

route: $(BUILD_DIR)/5_route.odb

repair: $(BUILD_DIR)/5_2_repair.odb

eco: $(BUILD_DIR)/5_eco_swaps.txt

final: $(BUILD_DIR)/6_final.odb

# Own stages, each from the database of the one before
$(BUILD_DIR)/4_cts.odb: $(BUILD_DIR)/3_place.odb flow/cts.tcl flow/common.tcl \
    constraints/rua_func.sdc constraints/rua_common.tcl
	$(RUN_ROUTE_STAGE) flow/cts.tcl 2>&1 | tee $(BUILD_DIR)/4_cts.log
	@test -f $@

$(BUILD_DIR)/5_route.odb: $(BUILD_DIR)/4_cts.odb flow/route.tcl flow/common.tcl
	$(RUN_ROUTE_STAGE) flow/route.tcl 2>&1 | tee $(BUILD_DIR)/5_route.log
	@test -f $@

# Slew and shift hold repair on the extracted routed database, by local edits
# and incremental routing
$(BUILD_DIR)/5_route.spef: $(BUILD_DIR)/5_route.odb flow/extract.tcl flow/common.tcl
	$(RUN_ROUTE_STAGE) flow/extract.tcl 2>&1 | tee $(BUILD_DIR)/5_extract.log
	@test -f $@

$(BUILD_DIR)/5_2_repair.odb: $(BUILD_DIR)/5_route.odb $(BUILD_DIR)/5_route.spef flow/repair.tcl \
    flow/common.tcl constraints/rua_func.sdc constraints/rua_common.tcl
	$(RUN_ROUTE_STAGE) flow/repair.tcl 2>&1 | tee $(BUILD_DIR)/5_2_repair.log
	@test -f $@

# Timing ECO on the extracted repaired database: a list of swaps to SLVT twins
$(BUILD_DIR)/5_eco_swaps.txt: $(BUILD_DIR)/5_2_repair.odb flow/eco.tcl flow/common.tcl \
    constraints/rua_func.sdc constraints/rua_common.tcl
	$(RUN_ROUTE_STAGE) flow/eco.tcl 2>&1 | tee $(BUILD_DIR)/5_eco.log
	@test -f $@

$(BUILD_DIR)/6_final.odb: $(BUILD_DIR)/5_2_repair.odb $(BUILD_DIR)/5_eco_swaps.txt flow/final.tcl flow/common.tcl
	$(RUN_ROUTE_STAGE) flow/final.tcl 2>&1 | tee $(BUILD_DIR)/6_final.log
	@test -f $@

# Picture of the final GDS, routing layers only
.PHONY: final-picture
final-picture: $(BUILD_DIR)/6_final.odb
	klayout -zz -r scripts/gds_picture.py -rd input=$(BUILD_DIR)/final.gds \
	    -rd layers=$(FLOW_HOME)/platforms/asap7/KLayout/asap7.lyp -rd width=900 \
	    -rd out=doc/img/rua_final.png
