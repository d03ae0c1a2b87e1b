# GRADE ECO
# The grade's own repair on the release ECO's routed database, ahead of the final stage.
FINAL_INPUT = $(BUILD_DIR)/5_eco_grade.odb

$(STAMPS)/eco_grade.inputs: $(BUILD_DIR)/5_eco.odb grade/csu_1100/eco.tcl flow/eco.tcl $(BACK_END_INPUTS) FORCE
	$(call stamp,$(BUILD_DIR)/5_eco_grade.odb,$(ROUTE_STAMP))

$(BUILD_DIR)/5_eco_grade.odb: $(STAMPS)/eco_grade.inputs
	@mkdir -p $(LOGS) $(REPORTS)
	ROUTE_THREADS=$(ROUTE_THREADS) $(OPENROAD) grade/csu_1100/eco.tcl 2>&1 | tee $(LOGS)/5_eco_grade.log
	$(finish)
