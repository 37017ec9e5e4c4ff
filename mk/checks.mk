# CHECK SETTINGS
LANE_PLACED ?= $(BUILD)/wbl_lane/4_scan.odb
TOP_PLACED ?= $(BUILD)/wbl_top/4_scan.odb
FLOORPLAN_CHECK := openroad -no_init -exit scripts/check_floorplan.tcl
FLOORPLAN_CASE := tests/cases/floorplan_lane_swapped_pins.def

# Runs of the final databases, named in the headers of the files made from them
TOP_RUN ?=
LANE_RUN ?=

.PHONY: check-floorplan check-floorplan-lane check-floorplan-top check-floorplan-case \
	validate-signoff early-lane early-top pin-orders gray-bus-report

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

# PIN ORDERS
# Each level's pins in the order of its pin plan, for the teams that connect to them. The lists are committed.
PIN_ORDER := openroad -python -no_splash -exit scripts/pin_order.py
PIN_ORDER_DIR ?= doc/pins

pin-orders:
	@[ -n "$(LANE_RUN)" ] && [ -n "$(TOP_RUN)" ] || { echo "pin-orders: name the runs, LANE_RUN=... TOP_RUN=..."; exit 1; }
	@mkdir -p $(CHECKS_OUT) $(PIN_ORDER_DIR)
	@status=0; \
	for level in wbl_lane wbl_top; do \
	  final=$$([ $$level = wbl_lane ] && echo $(LANE_FINAL) || echo $(TOP_FINAL)); \
	  run=$$([ $$level = wbl_lane ] && echo $(LANE_RUN) || echo $(TOP_RUN)); \
	  $(PIN_ORDER) $$level $$final.odb $$run $(PIN_ORDER_DIR)/$$level.txt > $(CHECKS_OUT)/pin_order_$$level.log 2>&1 || status=1; \
	  grep -v ORD-0039 $(CHECKS_OUT)/pin_order_$$level.log; \
	done; \
	exit $$status

# SIGNOFF CONFIGURATIONS
validate-signoff:
	signoff validate signoff/wbl_lane.toml
	signoff validate signoff/wbl_top.toml

early-lane:
	signoff run signoff/wbl_lane.toml --early $(LANE_PLACED) -j $(THREADS)

early-top:
	signoff run signoff/wbl_top.toml --early $(BUILD)/wbl_top/1_synth.v -j $(THREADS)

# SIGNOFF
# Both levels' flows and sign-off runs, the checks that sign-off does not make, the hand-off and the reports that
# are committed from a release (the Gray bus report and the pin orders). The steps run side by side where their
# inputs allow: the lane's sign-off run beside the top's flow (6 and 8 threads), the simulations of the final
# netlists beside the top's sign-off run. The top's run starts only after the lane's run has written its report,
# which it reads. Each step leaves its exit status in $(STEP_OUT); every step runs, and the target fails if any
# step failed or left no status.
SIGNOFF_OUT ?= $(BUILD)/signoff
CHECKS_OUT ?= $(BUILD)/checks
STEP_OUT ?= $(BUILD)/steps
LANE_OUT := $(SIGNOFF_OUT)/wbl_lane
TOP_OUT := $(SIGNOFF_OUT)/wbl_top
LANE_FINAL := $(BUILD)/wbl_lane/6_final
TOP_FINAL := $(BUILD)/wbl_top/6_final
LANE_SIGNOFF_THREADS ?= 6
SIGNOFF_JOBS ?= 8
# A release records its figures in runs/signoff.csv, to be committed with it.
SIGNOFF_FLAGS ?= --record
TIMED_CORNERS := SS FF
SLEW_CORNERS := SS TT FF
MODES := func shift
OWN_CHECKS := check-gray-bus check-clock-tree check-cells check-clock-slew check-reset-x check-scan-shift
OPENROAD_CHECK := openroad -no_init -exit
QUIET := grep -v -e STA-1212 -e STA-1010 -e ODB-0227 -e ODB-0394 -e '^OpenROAD' -e '^Features' -e '^This program' -e '^Components' -e '^\[INFO'

SIGNOFF_STEPS := step-signoff-lane step-signoff-top $(addprefix step-,$(OWN_CHECKS)) step-handoff \
	step-gray-bus-report step-pin-orders
SIMULATION_STEPS := step-check-reset-x step-check-scan-shift
LAYOUT_STEPS := step-check-cells step-handoff step-gray-bus-report step-pin-orders
PARASITICS_STEPS := step-check-gray-bus step-check-clock-tree step-check-clock-slew

.PHONY: signoff signoff-runs $(SIGNOFF_STEPS) $(OWN_CHECKS) check-cases check-case-gray-bus check-case-clock-tree \
	check-case-cells check-case-clock-slew check-case-reset-x check-case-scan-shift check-case-pin-order

# $(1) step, $(2) command. The status file is written only when the command has ended.
define run_step
	@mkdir -p $(STEP_OUT)
	@rm -f $(STEP_OUT)/$(1)
	@echo "$(1): started $$(date -u +%H:%M:%S)"
	@$(2); status=$$?; echo $$status > $(STEP_OUT)/$(1); echo "$(1): ended $$(date -u +%H:%M:%S), exit $$status"
endef

signoff:
	@rm -rf $(STEP_OUT)
	@$(MAKE) --no-print-directory -k -j $(SIGNOFF_JOBS) $(SIGNOFF_STEPS) || true
	@status=0; \
	for step in $(SIGNOFF_STEPS); do \
	  result=$$(cat $(STEP_OUT)/$$step 2>/dev/null || echo "no status"); \
	  echo "$$step: $$result"; [ "$$result" = 0 ] || status=1; \
	done; \
	if [ $$status -ne 0 ]; then echo "SIGNOFF TARGET FAILED"; else echo "SIGNOFF TARGET PASSED"; fi; \
	exit $$status

signoff-runs:
	@rm -f $(STEP_OUT)/step-signoff-lane $(STEP_OUT)/step-signoff-top
	@$(MAKE) --no-print-directory -k -j $(SIGNOFF_JOBS) step-signoff-lane step-signoff-top || true
	@for step in step-signoff-lane step-signoff-top; do [ "$$(cat $(STEP_OUT)/$$step 2>/dev/null)" = 0 ] || exit 1; done

step-signoff-lane: lane
	$(call run_step,$@,signoff run signoff/wbl_lane.toml -D build=$(BUILD) -j $(LANE_SIGNOFF_THREADS) $(SIGNOFF_FLAGS) --out $(LANE_OUT))

step-signoff-top: top step-signoff-lane
	$(call run_step,$@,signoff run signoff/wbl_top.toml -D build=$(BUILD) -j $(THREADS) $(SIGNOFF_FLAGS) --out $(TOP_OUT))

$(SIMULATION_STEPS) $(LAYOUT_STEPS): lane top
$(PARASITICS_STEPS): step-signoff-lane step-signoff-top

$(addprefix step-,$(OWN_CHECKS)):
	$(call run_step,$@,$(MAKE) --no-print-directory $(patsubst step-%,%,$@))

step-handoff step-gray-bus-report step-pin-orders:
	$(call run_step,$@,$(MAKE) --no-print-directory $(patsubst step-%,%,$@))

# GRAY POINTER BUSES
check-gray-bus:
	@mkdir -p $(CHECKS_OUT)
	@status=0; \
	for corner in $(TIMED_CORNERS); do \
	  CORNER=$$corner LANE_DATABASE=$(LANE_FINAL).odb LANE_SPEF=$(LANE_OUT)/parasitics/$$corner.spef \
	    TOP_NETLIST=$(TOP_FINAL).v $(OPENROAD_CHECK) scripts/gray_bus.tcl > $(CHECKS_OUT)/gray_bus_$$corner.log 2>&1; \
	  $(QUIET) $(CHECKS_OUT)/gray_bus_$$corner.log; \
	  grep -q "^GRAY BUS CHECK PASSED" $(CHECKS_OUT)/gray_bus_$$corner.log || status=1; \
	done; \
	exit $$status

# Every bus of the eight lanes, timed flat in the block. The report is written only when each corner gives a row
# for each of the 32 buses and every row parses, and the target fails as well where a bus misses its limits.
GRAY_BUS_REPORT ?= runs/gray_bus_report.txt
GRAY_BUS_ROW := '^g_lane\[[0-7]\]\.u_lane/u_[a-z_]+\.u_[a-z_]+ +(SS|FF) +[0-9]+ +-?[0-9.]+ +-?[0-9.]+ (PASS|FAIL)$$'

gray-bus-report:
	@[ -n "$(LANE_RUN)" ] && [ -n "$(TOP_RUN)" ] || { echo "gray-bus-report: name the runs, LANE_RUN=... TOP_RUN=..."; exit 1; }
	@mkdir -p $(CHECKS_OUT)
	@status=0; \
	for corner in $(TIMED_CORNERS); do \
	  log=$(CHECKS_OUT)/gray_bus_flat_$$corner.log; \
	  CORNER=$$corner TOP_NETLIST=$(TOP_FINAL).v TOP_SPEF=$(TOP_FINAL).spef LANE_NETLIST=$(LANE_FINAL).v \
	    LANE_SPEF=$(LANE_FINAL).spef sta -no_init -exit scripts/gray_bus.tcl > $$log 2>&1; \
	  grep "GRAY BUS CHECK" $$log || { tail -5 $$log; echo "gray-bus-report: no verdict at $$corner"; exit 1; }; \
	  grep -q "^GRAY BUS CHECK PASSED" $$log || status=1; \
	  rows=$$(grep -cE $(GRAY_BUS_ROW) $$log); \
	  unparsed=$$(grep '^g_lane' $$log | grep -cvE $(GRAY_BUS_ROW)); \
	  [ $$rows -eq 32 ] && [ $$unparsed -eq 0 ] || { echo "gray-bus-report: $$rows rows and $$unparsed unparsed lines at $$corner"; exit 1; }; \
	done; \
	{ echo "# Generated by make gray-bus-report (scripts/gray_bus.tcl) from the final netlists and parasitics of runs $(TOP_RUN) (wbl_top) and $(LANE_RUN) (wbl_lane), timed flat. Do not edit."; \
	  echo "# Skew: spread of the bits' latest arrivals at their first synchronizer stages. Delay: from the launch flop's clock pin to the first stage."; \
	  grep -m1 '^bus ' $(CHECKS_OUT)/gray_bus_flat_$(firstword $(TIMED_CORNERS)).log; \
	  for corner in $(TIMED_CORNERS); do grep -E $(GRAY_BUS_ROW) $(CHECKS_OUT)/gray_bus_flat_$$corner.log; done; \
	  for corner in $(TIMED_CORNERS); do grep "^GRAY BUS CHECK" $(CHECKS_OUT)/gray_bus_flat_$$corner.log; done; \
	} > $(GRAY_BUS_REPORT); \
	echo "wrote $(GRAY_BUS_REPORT)"; \
	exit $$status

# CLOCK TREES AND FLAT TIMING
check-clock-tree:
	@mkdir -p $(CHECKS_OUT)
	@status=0; \
	for mode in $(MODES); do for corner in $(TIMED_CORNERS); do \
	  MODE=$$mode CORNER=$$corner LANE_NETLIST=$(LANE_FINAL).v TOP_NETLIST=$(TOP_FINAL).v \
	    LANE_SPEF=$(LANE_OUT)/parasitics/$$corner.spef TOP_SPEF=$(TOP_OUT)/parasitics/$$corner.spef \
	    sta -no_init -exit scripts/clock_tree.tcl > $(CHECKS_OUT)/clock_tree_$${mode}_$$corner.log 2>&1; \
	  grep -e "^[a-z].* \(PASS\|FAIL\|INFO\)$$" -e "CLOCK TREE CHECK" $(CHECKS_OUT)/clock_tree_$${mode}_$$corner.log; \
	  grep -q "^CLOCK TREE CHECK PASSED" $(CHECKS_OUT)/clock_tree_$${mode}_$$corner.log || status=1; \
	done; done; \
	exit $$status

# SLVT SHARE AND STARTING UTILIZATION
check-cells:
	@mkdir -p $(CHECKS_OUT)
	@LANE_FLOORPLAN=$(BUILD)/wbl_lane/2_floorplan.odb TOP_FLOORPLAN=$(BUILD)/wbl_top/2_floorplan.odb \
	  LANE_FINAL=$(LANE_FINAL).odb TOP_FINAL=$(TOP_FINAL).odb \
	  $(OPENROAD_CHECK) scripts/cells.tcl > $(CHECKS_OUT)/cells.log 2>&1; \
	$(QUIET) $(CHECKS_OUT)/cells.log; \
	grep -q "^CELL CHECK PASSED" $(CHECKS_OUT)/cells.log

# CLOCK PATH SLEW
check-clock-slew:
	@mkdir -p $(CHECKS_OUT)
	@status=0; \
	for level in wbl_lane wbl_top; do for mode in $(MODES); do for corner in $(SLEW_CORNERS); do \
	  out=$(SIGNOFF_OUT)/$$level; log=$(CHECKS_OUT)/clock_slew_$${level}_$${mode}_$$corner.log; \
	  LEVEL=$$level MODE=$$mode CORNER=$$corner DATABASE=$(BUILD)/$$level/6_final.odb SPEF=$$out/parasitics/$$corner.spef \
	    LANE_LEF=$(BUILD)/wbl_lane/wbl_lane.lef LANE_LIB=$(BUILD)/wbl_lane/wbl_lane_$$corner.lib \
	    $(OPENROAD_CHECK) scripts/clock_slew.tcl > $$log 2>&1; \
	  grep -e "clock pins" -e "CLOCK SLEW CHECK" $$log; \
	  grep -q "^CLOCK SLEW CHECK PASSED" $$log || status=1; \
	done; done; done; \
	exit $$status

# RESET IN FOUR STATES
RESET_X_NETLISTS ?= $(TOP_FINAL).v $(LANE_FINAL).v

check-reset-x:
	@scripts/gate_sim.sh $(CHECKS_OUT)/reset_x scripts/reset_x_tb.sv "RESET X CHECK PASSED" $(RESET_X_NETLISTS)

# SCAN SHIFT
# No chain can be longer than its level's scan flops, so the larger count bounds the shift. Icarus shifts the
# whole top at about seven cycles a second, so the simulation is given two hours.
check-scan-shift:
	@for netlist in $(TOP_FINAL).v $(LANE_FINAL).v; do \
	  [ -s $$netlist ] || { echo "FAIL: no stitched netlist $$netlist"; exit 1; }; \
	done
	@longest=$$(for netlist in $(TOP_FINAL).v $(LANE_FINAL).v; do grep -c "^ *SDF[HL]x" $$netlist; done | sort -n | tail -1); \
	SIM_SECONDS=7200 scripts/gate_sim.sh $(CHECKS_OUT)/scan_shift scripts/scan_shift_tb.sv "SCAN SHIFT CHECK PASSED" \
	  $(TOP_FINAL).v $(LANE_FINAL).v -- +longest=$$longest

# BAD INPUTS
# Each own check must fail on its case in tests/cases, with the failure it is meant to catch.
check-cases: check-case-gray-bus check-case-clock-tree check-case-cells check-case-clock-slew check-case-reset-x \
	check-case-scan-shift check-case-pin-order

define expect_failure
	@mkdir -p $(CHECKS_OUT)/cases
	@if $(2) > $(CHECKS_OUT)/cases/$(1).log 2>&1; then echo "$(1): the check passed its bad input"; exit 1; fi
	@grep -q -e "$(3)" $(CHECKS_OUT)/cases/$(1).log || { tail -5 $(CHECKS_OUT)/cases/$(1).log; echo "$(1): failed without '$(3)'"; exit 1; }
	@echo "$(1): caught ($$(grep -m1 -e "$(3)" $(CHECKS_OUT)/cases/$(1).log))"
endef

check-case-gray-bus:
	$(call expect_failure,gray_bus,CORNER=SS NETLIST=tests/cases/gray_bus_late_bit.v SDC=tests/cases/gray_bus_late_bit.sdc \
	  $(OPENROAD_CHECK) scripts/gray_bus.tcl,u_receive_buffer.u_write_pointer_sync .* FAIL)

check-case-clock-tree:
	$(call expect_failure,clock_tree,MODE=func CORNER=SS NETLIST=tests/cases/clock_tree_late_branch.v \
	  SDC=tests/cases/clock_tree_late_branch.sdc sta -no_init -exit scripts/clock_tree.tcl,^core_clk .* FAIL)

check-case-cells:
	$(call expect_failure,cells,LANE_FLOORPLAN=tests/cases/cells_slvt_heavy.def TOP_FLOORPLAN=tests/cases/cells_slvt_heavy.def \
	  LANE_FINAL=tests/cases/cells_slvt_heavy.def TOP_FINAL=tests/cases/cells_slvt_heavy.def \
	  $(OPENROAD_CHECK) scripts/cells.tcl,^SLVT share wbl_lane .* FAIL)

check-case-clock-slew:
	$(call expect_failure,clock_slew,LEVEL=wbl_lane MODE=func CORNER=SS NETLIST=tests/cases/clock_slew_no_tree.v \
	  SDC=tests/cases/clock_slew_no_tree.sdc $(OPENROAD_CHECK) scripts/clock_slew.tcl,clock pin(s) over 90.0 ps)

check-case-reset-x:
	$(call expect_failure,reset_x,scripts/gate_sim.sh $(CHECKS_OUT)/cases/reset_x scripts/reset_x_tb.sv \
	  "RESET X CHECK PASSED" tests/cases/reset_x_unreset_bvalid.v,UNKNOWN s_axi_bvalid)

check-case-scan-shift:
	$(call expect_failure,scan_shift,scripts/gate_sim.sh $(CHECKS_OUT)/cases/scan_shift scripts/scan_shift_tb.sv \
	  "SCAN SHIFT CHECK PASSED" tests/cases/scan_chain_broken.v -- +longest=10,CHAIN 5: a single 1 never reached)

check-case-pin-order:
	$(call expect_failure,pin_order,$(PIN_ORDER) wbl_lane tests/cases/pin_order_lane_swapped.def,south edge out of order: place 3 holds rx_data.2.)
