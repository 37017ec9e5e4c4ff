# CHECK SETTINGS
LANE_PLACED ?= $(BUILD)/wbl_lane/4_gpl.odb
TOP_PLACED ?= $(BUILD)/wbl_top/4_place.odb
FLOORPLAN_CHECK := openroad -no_init -exit scripts/check_floorplan.tcl
FLOORPLAN_CASE := tests/cases/floorplan_lane_swapped_pins.def

.PHONY: check-floorplan check-floorplan-lane check-floorplan-top check-floorplan-case \
	validate-signoff early-lane early-top

# FLOORPLAN AND SCAN TARGETS
check-floorplan: check-floorplan-lane check-floorplan-top

check-floorplan-lane:
	LEVEL=wbl_lane DATABASE=$(LANE_PLACED) $(FLOORPLAN_CHECK)

check-floorplan-top:
	LEVEL=wbl_top DATABASE=$(TOP_PLACED) $(FLOORPLAN_CHECK)

# The check must fail on a lane whose PHY pin sits on the north edge and whose bus bits leave at uneven heights.
check-floorplan-case:
	@mkdir -p $(BUILD)/checks
	@if LEVEL=wbl_lane DATABASE=$(FLOORPLAN_CASE) $(FLOORPLAN_CHECK) > $(BUILD)/checks/floorplan_case.log 2>&1; then \
	  echo "check_floorplan passed $(FLOORPLAN_CASE), which it must fail"; exit 1; \
	fi
	@grep "^FAIL pins/sides" $(BUILD)/checks/floorplan_case.log
	@grep "^FAIL pins/heights" $(BUILD)/checks/floorplan_case.log
	@echo "check_floorplan caught $(FLOORPLAN_CASE)"

# SIGNOFF CONFIGURATIONS
validate-signoff:
	signoff validate signoff/wbl_lane.toml
	signoff validate signoff/wbl_top.toml

early-lane:
	signoff run signoff/wbl_lane.toml --early $(LANE_PLACED) -j $(THREADS)

early-top:
	signoff run signoff/wbl_top.toml --early $(BUILD)/wbl_top/1_synth.v -j $(THREADS)
