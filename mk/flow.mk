# FLOW SETTINGS
FLOW_HOME ?= /opt/orfs/flow
SIGNOFF_MODE ?= func
WBL_RTL ?= rtl/wbl_pkg.sv $(filter-out rtl/wbl_pkg.sv,$(sort $(wildcard rtl/*.sv))) macros/fakeregfile_128x64.sv
LANE_SDC ?= constraints/wbl_lane.sdc
TOP_SDC ?= constraints/wbl_top.sdc
EB_DEPTH ?=
EB_DEPTHS ?= 16 18 20 22 24
export FLOW_HOME SIGNOFF_MODE

LANE := $(BUILD)/wbl_lane
TOP := $(BUILD)/wbl_top
OPENROAD := openroad -no_init -exit
FLOW_COMMON := flow/platform.tcl flow/open.tcl flow/pins.tcl flow/supply.tcl

.PHONY: flow lane top synth floorplan pdn place force \
	lane-synth lane-floorplan lane-pdn lane-place lane-gpl lane-abstract lane-eb-sweep top-gpl \
	top-synth top-floorplan top-pdn top-place
.DELETE_ON_ERROR:

flow: lane top
lane: lane-place lane-abstract
top: top-place
synth: lane-synth top-synth
floorplan: lane-floorplan top-floorplan
pdn: lane-pdn top-pdn
place: lane-place top-place

# Each stage reruns only when the content of its inputs changes. A key file
# holds the hash of the inputs and is rewritten only when that hash differs.
define write_key
	@mkdir -p $(dir $@)
	@{ sha256sum $(1); echo '$(2)'; } | sha256sum > $@.new
	@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; fi
endef

# Runs one tool with its log in the stage folder, and shows the tail when it fails
define run_stage
	@echo "$(1): $(2)"
	@cd $(CURDIR) && env $(3) $(2) > $(4) 2>&1 || { grep -v STA-1212 $(4) | tail -40; exit 1; }
endef

# LEVEL RULES
# $(1) level, $(2) its folder, $(3) its SDC, $(4) extra inputs of the floorplan
define level_rules
$(2)/1_synth.key: force
	$$(call write_key,flow/synth.tcl flow/clock_gate_map.v flow/platform.tcl flow/$(1).cfg $$(WBL_RTL),$$(WBL_RTL) EB_DEPTH=$$(EB_DEPTH))

$(2)/1_synth.v: $(2)/1_synth.key
	$$(call run_stage,$(1) synth,yosys -c flow/synth.tcl,LEVEL=$(1) RESULT_DIR=$(2) RTL_FILES="$$(WBL_RTL)" EB_DEPTH=$$(EB_DEPTH) TMPDIR=/tmp,$(2)/1_synth.log)

$(2)/2_floorplan.key: $(2)/1_synth.v $(4) force
	$$(call write_key,$(2)/1_synth.v $(3) $(4) $$(FLOW_COMMON) flow/$(1).cfg flow/floorplan.tcl flow/floorplan_$(1).tcl flow/pins_$(1).tcl,$(3))

$(2)/2_floorplan.odb: $(2)/2_floorplan.key
	$$(call run_stage,$(1) floorplan,$$(OPENROAD) flow/floorplan.tcl,$$(call stage_env,$(1),$(2),$(3)),$(2)/2_floorplan.log)

$(2)/3_pdn.key: $(2)/2_floorplan.odb force
	$$(call write_key,$(2)/2_floorplan.odb $$(FLOW_COMMON) flow/$(1).cfg flow/pdn_$(1).tcl,pdn)

$(2)/3_pdn.odb: $(2)/3_pdn.key
	$$(call run_stage,$(1) pdn,$$(OPENROAD) flow/pdn_$(1).tcl,$$(call stage_env,$(1),$(2),$(3)),$(2)/3_pdn.log)

$(2)/4_place.key: $(2)/3_pdn.odb force
	$$(call write_key,$(2)/3_pdn.odb $(3) $$(FLOW_COMMON) flow/$(1).cfg flow/place.tcl flow/report.tcl $$(wildcard flow/place_$(1).tcl) flow/image.tcl,$$(THREADS) $(3))

$(2)/4_place.odb: $(2)/4_place.key
	$$(call run_stage,$(1) place,$$(OPENROAD) flow/place.tcl,$$(call stage_env,$(1),$(2),$(3)),$(2)/4_place.log)
	$$(call run_stage,$(1) image,$$(OPENROAD) flow/image.tcl,$$(call stage_env,$(1),$(2),$(3)) QT_QPA_PLATFORM=offscreen,$(2)/4_image.log)

$(2)/4_gpl.key: $(2)/3_pdn.odb force
	$$(call write_key,$(2)/3_pdn.odb $(3) $$(FLOW_COMMON) flow/$(1).cfg flow/place.tcl flow/gpl_checks.tcl $$(wildcard flow/place_$(1).tcl),$$(THREADS) $(3))

$(2)/4_gpl.odb: $(2)/4_gpl.key
	$$(call run_stage,$(1) global placement and checks,$$(OPENROAD) flow/place.tcl,$$(call stage_env,$(1),$(2),$(3)) STOP_AFTER=gpl,$(2)/4_gpl.log)
	@grep "GPL CHECKS" $(2)/4_gpl.log
endef

stage_env = LEVEL=$(1) RESULT_DIR=$(2) SDC_FILE=$(3) THREADS=$(THREADS) LANE_DIR=$(if $(filter wbl_top,$(1)),$(LANE))

LANE_VIEWS := $(LANE)/wbl_lane.lef $(LANE)/wbl_lane_SS.lib $(LANE)/wbl_lane_FF.lib

$(eval $(call level_rules,wbl_lane,$(LANE),$(LANE_SDC),))
$(eval $(call level_rules,wbl_top,$(TOP),$(TOP_SDC),$(LANE_VIEWS)))

# LANE ABSTRACT
# Each corner's timing view is written in a session of its own, so that the
# fast view never takes the slow clock-to-output.
$(LANE)/5_abstract.key: $(LANE)/4_place.odb force
	$(call write_key,$(LANE)/4_place.odb $(LANE_SDC) $(FLOW_COMMON) flow/abstract.tcl,$(THREADS) $(LANE_SDC))

$(LANE_VIEWS) &: $(LANE)/5_abstract.key
	$(call run_stage,wbl_lane abstract SS,$(OPENROAD) flow/abstract.tcl,$(call stage_env,wbl_lane,$(LANE),$(LANE_SDC)) CORNER=SS,$(LANE)/5_abstract_SS.log)
	$(call run_stage,wbl_lane abstract FF,$(OPENROAD) flow/abstract.tcl,$(call stage_env,wbl_lane,$(LANE),$(LANE_SDC)) CORNER=FF,$(LANE)/5_abstract_FF.log)

# STAGE TARGETS
lane-synth: $(LANE)/1_synth.v
lane-floorplan: $(LANE)/2_floorplan.odb
lane-pdn: $(LANE)/3_pdn.odb
lane-place: $(LANE)/4_place.odb
lane-gpl: $(LANE)/4_gpl.odb
top-gpl: $(TOP)/4_gpl.odb
lane-abstract: $(LANE_VIEWS)
top-synth: $(TOP)/1_synth.v
top-floorplan: $(TOP)/2_floorplan.odb
top-pdn: $(TOP)/3_pdn.odb
top-place: $(TOP)/4_place.odb

# Synthesizes the lane at each elastic buffer depth and lists the cell counts
lane-eb-sweep:
	@for depth in $(EB_DEPTHS); do \
	  $(MAKE) --no-print-directory $(BUILD)/eb_sweep/$$depth/1_synth.v LANE=$(BUILD)/eb_sweep/$$depth EB_DEPTH=$$depth || exit 1; \
	done
	@for depth in $(EB_DEPTHS); do \
	  echo "EB_DEPTH $$depth: $$(grep -h '^cells\|^vt_SL' $(BUILD)/eb_sweep/$$depth/1_synth_cells.txt | tr '\n' ' ')"; \
	done

force:
