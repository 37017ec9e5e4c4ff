# FLOW SETTINGS
FLOW_HOME ?= /opt/orfs/flow
SIGNOFF_MODE ?= func
WBL_RTL ?= rtl/wbl_pkg.sv $(filter-out rtl/wbl_pkg.sv,$(sort $(wildcard rtl/*.sv))) macros/fakeregfile_128x64.sv
LANE_RTL ?= rtl/wbl_pkg.sv $(sort $(wildcard rtl/wbl_sync.sv rtl/wbl_reset_sync.sv rtl/wbl_clock_mux.sv \
	rtl/wbl_clock_gate.sv rtl/wbl_elastic_buffer.sv rtl/wbl_lane*.sv))
LANE_SDC ?= constraints/wbl_lane.sdc
TOP_SDC ?= constraints/wbl_top.sdc
EB_DEPTH ?=
EB_DEPTHS ?= 16 18 20 22 24
export FLOW_HOME SIGNOFF_MODE

# Each level's thread count is fixed here and keys its stages, since placement
# and the repairs give a different result at another count. A make call with
# another THREADS then reruns nothing. The lane's flow runs alone (the top's
# flow waits for its views), so it takes 12 of the machine's 15 cores and
# leaves the rest to the top's synthesis and the simulations; the top's 8
# leave 6 to the lane's sign-off run beside it.
wbl_lane_THREADS := 12
wbl_top_THREADS := 8

# The lane's last hold miss (0.17 ps in shift at FF, run lane-r10) was on a path
# of slowest-flavour cells. The top's flit inputs are held against the lanes'
# clock arrival as well as its own (eco_hold.tcl), which the swaps can't give.
ECO_HOLD_LEVELS := wbl_lane wbl_top

LANE := $(BUILD)/wbl_lane
TOP := $(BUILD)/wbl_top
OPENROAD := openroad -no_init -exit
FLOW_COMMON := flow/platform.tcl flow/open.tcl flow/pins.tcl flow/supply.tcl

.PHONY: flow lane top synth floorplan pdn place force \
	lane-synth lane-floorplan lane-pdn lane-place lane-gpl lane-abstract lane-eb-sweep top-gpl \
	top-synth top-floorplan top-pdn top-place \
	lane-abstract-early lane-arrivals lane-scan lane-cts lane-groute lane-route lane-eco lane-final lane-gds lane-image \
	top-scan top-cts top-groute top-route top-eco top-final top-gds top-image
.DELETE_ON_ERROR:

flow: lane top
lane: lane-gds lane-abstract lane-arrivals lane-image
top: top-gds top-image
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
# $(1) level, $(2) its folder, $(3) its SDC, $(4) extra inputs of the floorplan,
# $(5) its RTL. The lane reads only its own files, so that work on the top's
# RTL leaves the lane's layout standing.
define level_rules
$(2)/1_synth.key: force
	$$(call write_key,flow/synth.tcl flow/clock_gate_map.v flow/platform.tcl flow/$(1).cfg $(5),$(5) EB_DEPTH=$$(EB_DEPTH))

$(2)/1_synth.v: $(2)/1_synth.key
	$$(call run_stage,$(1) synth,yosys -c flow/synth.tcl,LEVEL=$(1) RESULT_DIR=$(2) RTL_FILES="$(5)" EB_DEPTH=$$(EB_DEPTH) TMPDIR=/tmp,$(2)/1_synth.log)

$(2)/2_floorplan.key: $(2)/1_synth.v $(4) force
	$$(call write_key,$(2)/1_synth.v $(3) $(4) $$(FLOW_COMMON) flow/$(1).cfg flow/floorplan.tcl flow/floorplan_$(1).tcl flow/pins_$(1).tcl,$(3))

$(2)/2_floorplan.odb: $(2)/2_floorplan.key
	$$(call run_stage,$(1) floorplan,$$(OPENROAD) flow/floorplan.tcl,$$(call stage_env,$(1),$(2),$(3)),$(2)/2_floorplan.log)

$(2)/3_pdn.key: $(2)/2_floorplan.odb force
	$$(call write_key,$(2)/2_floorplan.odb $$(FLOW_COMMON) flow/$(1).cfg flow/pdn_$(1).tcl,pdn)

$(2)/3_pdn.odb: $(2)/3_pdn.key
	$$(call run_stage,$(1) pdn,$$(OPENROAD) flow/pdn_$(1).tcl,$$(call stage_env,$(1),$(2),$(3)),$(2)/3_pdn.log)

$(2)/4_place.key: $(2)/3_pdn.odb force
	$$(call write_key,$(2)/3_pdn.odb $(3) $$(FLOW_COMMON) flow/$(1).cfg flow/place.tcl flow/port_buffers.tcl flow/report.tcl $$(wildcard flow/place_$(1).tcl),$$($(1)_THREADS) $(3))

$(2)/4_place.odb: $(2)/4_place.key
	$$(call run_stage,$(1) place,$$(OPENROAD) flow/place.tcl,$$(call stage_env,$(1),$(2),$(3)),$(2)/4_place.log)
	$$(call run_stage,$(1) image,$$(OPENROAD) flow/image.tcl,$$(call stage_env,$(1),$(2),$(3)) IMAGE_STAGE=4_place QT_QPA_PLATFORM=offscreen,$(2)/4_image.log)

$(2)/4_gpl.key: $(2)/3_pdn.odb force
	$$(call write_key,$(2)/3_pdn.odb $(3) $$(FLOW_COMMON) flow/$(1).cfg flow/place.tcl flow/gpl_checks.tcl $$(wildcard flow/place_$(1).tcl),$$($(1)_THREADS) $(3))

$(2)/4_gpl.odb: $(2)/4_gpl.key
	$$(call run_stage,$(1) global placement and checks,$$(OPENROAD) flow/place.tcl,$$(call stage_env,$(1),$(2),$(3)) STOP_AFTER=gpl,$(2)/4_gpl.log)
	@grep "GPL CHECKS" $(2)/4_gpl.log
endef

stage_env = LEVEL=$(1) RESULT_DIR=$(2) SDC_FILE=$(3) THREADS=$($(1)_THREADS) LANE_DIR=$(if $(filter wbl_top,$(1)),$(LANE_VIEW_DIR))
layout_env = $(call stage_env,$(1),$(2),$(3))
# The top's ECO and final stages read the routed lane's views (the later LANE_DIR wins in env)
routed_env = $(call stage_env,$(1),$(2),$(3))$(if $(filter wbl_top,$(1)), LANE_DIR=$(LANE))
routed_views = $(if $(filter wbl_top,$(1)),$(LANE_VIEWS) $(LANE_ARRIVALS))

# LAYOUT RULES
# $(1) level, $(2) its folder, $(3) its SDC, $(4) its extra LEFs and GDS files
# for the stream. Scan chains are stitched on the legal placement, and every
# later stage reads the database that the one before wrote.
PLATFORM_DIR := $(FLOW_HOME)/platforms/asap7
STREAM_LEFS := $(PLATFORM_DIR)/lef/asap7_tech_1x_201209.lef \
	$(foreach vt,L R SL,$(PLATFORM_DIR)/lef/asap7sc7p5t_28_$(vt)_1x_220121a.lef) \
	$(PLATFORM_DIR)/lef/fakeregfile_128x64.lef
STREAM_GDS := $(foreach vt,L R SL,$(PLATFORM_DIR)/gds/asap7sc7p5t_28_$(vt)_220121a.gds)

define layout_rules
$(2)/4_scan.key: $(2)/4_place.odb force
	$$(call write_key,$(2)/4_place.odb $(3) $$(FLOW_COMMON) flow/$(1).cfg flow/$(1)_layout.cfg flow/scan.tcl flow/port_buffers.tcl flow/report.tcl,$$($(1)_THREADS) $(3))

$(2)/4_scan.odb: $(2)/4_scan.key
	$$(call run_stage,$(1) scan,$$(OPENROAD) flow/scan.tcl,$$(call layout_env,$(1),$(2),$(3)),$(2)/4_scan.log)

$(2)/5_cts.key: $(2)/4_scan.odb force
	$$(call write_key,$(2)/4_scan.odb $(3) $$(FLOW_COMMON) flow/$(1).cfg flow/$(1)_layout.cfg flow/cts.tcl flow/cts_scan.tcl $$(wildcard flow/cts_balance_$(1).tcl) $$(if $$(wildcard flow/cts_balance_$(1).tcl),flow/swaps.tcl) flow/cts_repair.tcl flow/report.tcl,$$($(1)_THREADS) $(3))

# A level may balance its tree further in a session of its own, on the same
# database.
$(2)/5_cts.odb: $(2)/5_cts.key
	$$(call run_stage,$(1) clock tree,$$(OPENROAD) flow/cts.tcl,$$(call layout_env,$(1),$(2),$(3)),$(2)/5_1_cts_tree.log)
	$$(call run_stage,$(1) scan clock tree,$$(OPENROAD) flow/cts_scan.tcl,$$(call layout_env,$(1),$(2),$(3)),$(2)/5_1_cts_scan.log)
	$$(if $$(wildcard flow/cts_balance_$(1).tcl),$$(call run_stage,$(1) clock balance,$$(OPENROAD) flow/cts_balance_$(1).tcl,$$(call layout_env,$(1),$(2),$(3)),$(2)/5_1_cts_balance.log))
	$$(call run_stage,$(1) clock tree repair,$$(OPENROAD) flow/cts_repair.tcl,$$(call layout_env,$(1),$(2),$(3)),$(2)/5_cts.log)

$(2)/5_1_groute.key: $(2)/5_cts.odb force
	$$(call write_key,$(2)/5_cts.odb $(3) $$(FLOW_COMMON) flow/$(1).cfg flow/$(1)_layout.cfg flow/groute.tcl $$(wildcard flow/groute_$(1).tcl) flow/report.tcl,$$($(1)_THREADS) $(3))

$(2)/5_1_groute.odb: $(2)/5_1_groute.key
	$$(call run_stage,$(1) global route,$$(OPENROAD) flow/groute.tcl,$$(call layout_env,$(1),$(2),$(3)),$(2)/5_1_groute.log)
	@grep -h "Total" $(2)/5_1_groute.log | tail -2

$(2)/5_2_route.key: $(2)/5_1_groute.odb force
	$$(call write_key,$(2)/5_1_groute.odb $$(FLOW_COMMON) flow/$(1).cfg flow/$(1)_layout.cfg flow/route.tcl,$$($(1)_THREADS))

$(2)/5_2_route.odb: $(2)/5_2_route.key
	$$(call run_stage,$(1) detailed route,$$(OPENROAD) flow/route.tcl,$$(call layout_env,$(1),$(2),$(3)),$(2)/5_2_route.log)

# The ECO repairs the last misses on the extracted routes with flavour swaps.
# A level may then mend the router's last markers in a session of its own.
# On the levels in ECO_HOLD_LEVELS, delay cells then mend the hold misses that
# the swaps leave, and only their nets are routed again.
$(2)/5_3_eco.key: $(2)/5_2_route.odb $$(call routed_views,$(1)) force
	$$(call write_key,$(2)/5_2_route.odb $$(call routed_views,$(1)) $(3) $$(FLOW_COMMON) flow/$(1).cfg flow/$(1)_layout.cfg flow/eco.tcl flow/eco_apply.tcl $$(wildcard flow/eco_strap_ends_$(1).tcl) $$(wildcard flow/eco_clock_$(1).tcl) $$(if $$(filter $(1),$$(ECO_HOLD_LEVELS)),flow/eco_hold.tcl flow/icg_views.tcl) flow/swaps.tcl flow/report.tcl,$$($(1)_THREADS) $(3))

$(2)/5_3_eco.odb: $(2)/5_3_eco.key
	$$(call run_stage,$(1) eco,$$(OPENROAD) flow/eco.tcl,$$(call routed_env,$(1),$(2),$(3)),$(2)/5_3_eco.log)
	$$(call run_stage,$(1) eco swaps,$$(OPENROAD) flow/eco_apply.tcl,$$(call routed_env,$(1),$(2),$(3)),$(2)/5_3_eco_apply.log)
	$$(if $$(wildcard flow/eco_strap_ends_$(1).tcl),$$(call run_stage,$(1) eco strap ends,$$(OPENROAD) flow/eco_strap_ends_$(1).tcl,$$(call routed_env,$(1),$(2),$(3)),$(2)/5_3_eco_strap_ends.log))
	$$(if $$(filter $(1),$$(ECO_HOLD_LEVELS)),$$(call run_stage,$(1) eco hold cells,$$(OPENROAD) flow/eco_hold.tcl,$$(call routed_env,$(1),$(2),$(3)),$(2)/5_3_eco_hold.log))
	$$(if $$(filter $(1),$$(ECO_HOLD_LEVELS)),$$(call run_stage,$(1) eco hold cells round 2,$$(OPENROAD) flow/eco_hold.tcl,$$(call routed_env,$(1),$(2),$(3)) ECO_HOLD_ROUND=2,$(2)/5_3_eco_hold_r2.log))
	$$(if $$(filter $(1),$$(ECO_HOLD_LEVELS)),$$(call run_stage,$(1) eco hold cells round 3,$$(OPENROAD) flow/eco_hold.tcl,$$(call routed_env,$(1),$(2),$(3)) ECO_HOLD_ROUND=3,$(2)/5_3_eco_hold_r3.log))

$(2)/6_final.key: $(2)/5_3_eco.odb force
	$$(call write_key,$(2)/5_3_eco.odb $(3) $$(FLOW_COMMON) flow/$(1).cfg flow/$(1)_layout.cfg flow/final.tcl flow/report.tcl,$$($(1)_THREADS) $(3))

$(2)/6_final.odb: $(2)/6_final.key
	$$(call run_stage,$(1) final,$$(OPENROAD) flow/final.tcl,$$(call routed_env,$(1),$(2),$(3)),$(2)/6_final.log)

# The .lyt names its LEFs relative to the DEF's folder, as KLayout reads them
# from there. The register files have no GDS and stay empty.
$(2)/6_final.gds: $(2)/6_final.odb $(4)
	@echo "$(1) stream"
	@python3 $$(FLOW_HOME)/util/generate_klayout_tech.py --template $$(PLATFORM_DIR)/KLayout/asap7.lyt \
	  --output $(2)/6_final.lyt --reference-dir $(2) --lef-files $$(STREAM_LEFS) $$(filter %.lef,$(4))
	@cd $$(CURDIR) && GDS_ALLOW_EMPTY='fake.*' klayout -zz -rd design_name=$(1) -rd in_def=$(2)/6_final.def \
	  -rd in_files="$$(STREAM_GDS) $$(filter %.gds,$(4))" -rd seal_file="" -rd out_file=$(2)/6_final.gds \
	  -rd tech_file=$(2)/6_final.lyt -rd layer_map="" -r $$(FLOW_HOME)/util/def2stream.py > $(2)/6_gds.log 2>&1 \
	  || { tail -20 $(2)/6_gds.log; rm -f $(2)/6_final.gds; exit 1; }
	@grep -h "ERROR\|WARNING" $(2)/6_gds.log | sort | uniq -c | head -20 || true
endef

LANE_VIEWS := $(LANE)/wbl_lane.lef $(LANE)/wbl_lane_SS.lib $(LANE)/wbl_lane_TT.lib $(LANE)/wbl_lane_FF.lib
# The mean clock arrival at the routed lane's registers at the ECO's corners
LANE_ARRIVALS := $(LANE)/wbl_lane_SS.arrivals $(LANE)/wbl_lane_FF.arrivals

# The top starts from the lane's global route: its stages up to detailed route
# read the early views, written from that database on placement estimates, and
# its ECO and final stages read the routed lane's views, against which the ECO
# repairs setup and hold. The lane's detailed route and ECO then run beside the
# top's clock tree, global and detailed route. The two sets have the same LEF.
# LANE_VIEW_DIR=$(LANE) makes every stage of the top wait for the routed views.
LANE_EARLY := $(BUILD)/wbl_lane_early
LANE_EARLY_VIEWS := $(patsubst $(LANE)/%,$(LANE_EARLY)/%,$(LANE_VIEWS))
LANE_VIEW_DIR ?= $(LANE_EARLY)
TOP_LANE_VIEWS := $(patsubst $(LANE)/%,$(LANE_VIEW_DIR)/%,$(LANE_VIEWS))

$(eval $(call level_rules,wbl_lane,$(LANE),$(LANE_SDC),,$(LANE_RTL)))
$(eval $(call level_rules,wbl_top,$(TOP),$(TOP_SDC),$(TOP_LANE_VIEWS),$(WBL_RTL)))
$(eval $(call layout_rules,wbl_lane,$(LANE),$(LANE_SDC),))
$(eval $(call layout_rules,wbl_top,$(TOP),$(TOP_SDC),$(LANE)/wbl_lane.lef $(LANE)/6_final.gds))

# LANE ABSTRACT
# The top reads the routed lane. Each corner's timing view is written in a
# session of its own, so that the fast view never takes the slow
# clock-to-output.
$(LANE)/6_abstract.key: $(LANE)/6_final.odb force
	$(call write_key,$(LANE)/6_final.odb $(LANE)/6_final.spef $(LANE_SDC) $(FLOW_COMMON) flow/abstract.tcl scripts/lane_view_resets.py,$(wbl_lane_THREADS) $(LANE_SDC))

# The reset pins' checks are retyped as recovery and removal in each view.
LANE_RESETS := core_rst_n rx_rst_n ptx_rst_n
$(LANE_VIEWS) &: $(LANE)/6_abstract.key
	$(call run_stage,wbl_lane abstract SS,$(OPENROAD) flow/abstract.tcl,$(call stage_env,wbl_lane,$(LANE),$(LANE_SDC)) CORNER=SS,$(LANE)/6_abstract_SS.log)
	$(call run_stage,wbl_lane abstract TT,$(OPENROAD) flow/abstract.tcl,$(call stage_env,wbl_lane,$(LANE),$(LANE_SDC)) CORNER=TT,$(LANE)/6_abstract_TT.log)
	$(call run_stage,wbl_lane abstract FF,$(OPENROAD) flow/abstract.tcl,$(call stage_env,wbl_lane,$(LANE),$(LANE_SDC)) CORNER=FF,$(LANE)/6_abstract_FF.log)
	@for corner in SS TT FF; do python3 scripts/lane_view_resets.py $(LANE)/wbl_lane_$$corner.lib $(LANE_RESETS) || exit 1; done

# REGISTER ARRIVALS
$(LANE)/6_arrivals.key: $(LANE)/6_final.odb force
	$(call write_key,$(LANE)/6_final.odb $(LANE)/6_final.spef $(LANE_SDC) $(FLOW_COMMON) flow/lane_arrivals.tcl,$(wbl_lane_THREADS) $(LANE_SDC))

$(LANE_ARRIVALS) &: $(LANE)/6_arrivals.key
	$(call run_stage,wbl_lane register arrivals SS,$(OPENROAD) flow/lane_arrivals.tcl,$(call stage_env,wbl_lane,$(LANE),$(LANE_SDC)) CORNER=SS,$(LANE)/6_arrivals_SS.log)
	$(call run_stage,wbl_lane register arrivals FF,$(OPENROAD) flow/lane_arrivals.tcl,$(call stage_env,wbl_lane,$(LANE),$(LANE_SDC)) CORNER=FF,$(LANE)/6_arrivals_FF.log)

# EARLY LANE VIEWS
# From the lane's global route on placement estimates, one corner a session
$(LANE_EARLY)/6_abstract.key: $(LANE)/5_1_groute.odb force
	$(call write_key,$(LANE)/5_1_groute.odb $(LANE_SDC) $(FLOW_COMMON) flow/abstract.tcl scripts/lane_view_resets.py,$(wbl_lane_THREADS) $(LANE_SDC))

$(LANE_EARLY_VIEWS) &: $(LANE_EARLY)/6_abstract.key
	@for corner in SS TT FF; do \
	  echo "wbl_lane early abstract $$corner"; \
	  env $(call stage_env,wbl_lane,$(LANE),$(LANE_SDC)) CORNER=$$corner ABSTRACT_STAGE=5_1_groute VIEW_DIR=$(LANE_EARLY) \
	    $(OPENROAD) flow/abstract.tcl > $(LANE)/6_abstract_early_$$corner.log 2>&1 \
	    || { tail -20 $(LANE)/6_abstract_early_$$corner.log; exit 1; }; \
	  python3 scripts/lane_view_resets.py $(LANE_EARLY)/wbl_lane_$$corner.lib $(LANE_RESETS) || exit 1; \
	done

# ROUTED LANE PICTURE
$(LANE)/6_image.log: $(LANE)/6_final.odb
	$(call run_stage,wbl_lane image,$(OPENROAD) flow/image.tcl,$(call stage_env,wbl_lane,$(LANE),$(LANE_SDC)) IMAGE_STAGE=6_final QT_QPA_PLATFORM=offscreen,$(LANE)/6_image.log)

$(TOP)/6_image.log: $(TOP)/6_final.odb
	$(call run_stage,wbl_top image,$(OPENROAD) flow/image.tcl,$(call routed_env,wbl_top,$(TOP),$(TOP_SDC)) IMAGE_STAGE=6_final QT_QPA_PLATFORM=offscreen,$(TOP)/6_image.log)

# STAGE TARGETS
lane-synth: $(LANE)/1_synth.v
lane-floorplan: $(LANE)/2_floorplan.odb
lane-pdn: $(LANE)/3_pdn.odb
lane-place: $(LANE)/4_place.odb
lane-gpl: $(LANE)/4_gpl.odb
top-gpl: $(TOP)/4_gpl.odb
lane-abstract: $(LANE_VIEWS)
lane-abstract-early: $(LANE_EARLY_VIEWS)
lane-arrivals: $(LANE_ARRIVALS)
top-synth: $(TOP)/1_synth.v
top-floorplan: $(TOP)/2_floorplan.odb
top-pdn: $(TOP)/3_pdn.odb
top-place: $(TOP)/4_place.odb
lane-scan: $(LANE)/4_scan.odb
lane-cts: $(LANE)/5_cts.odb
lane-groute: $(LANE)/5_1_groute.odb
lane-route: $(LANE)/5_2_route.odb
lane-eco: $(LANE)/5_3_eco.odb
lane-final: $(LANE)/6_final.odb
lane-gds: $(LANE)/6_final.gds
lane-image: $(LANE)/6_image.log
top-image: $(TOP)/6_image.log

# PICTURES
# The layout pictures of both levels that the build holds, copied into runs/ to be committed. The README
# shows a copy of the top's routed picture 1800 pixels wide, made with ImageMagick.
.PHONY: pictures
pictures:
	@for picture in $(wildcard $(LANE)/wbl_lane_*.png $(TOP)/wbl_top_*.png); do cp -v $$picture runs/; done
	@if [ -f runs/wbl_top_routed.png ]; then convert runs/wbl_top_routed.png -resize 1800x runs/wbl_top_routed_small.png; fi
top-scan: $(TOP)/4_scan.odb
top-cts: $(TOP)/5_cts.odb
top-groute: $(TOP)/5_1_groute.odb
top-route: $(TOP)/5_2_route.odb
top-eco: $(TOP)/5_3_eco.odb
top-final: $(TOP)/6_final.odb
top-gds: $(TOP)/6_final.gds

# Synthesizes the lane at each elastic buffer depth and lists the cell counts
lane-eb-sweep:
	@for depth in $(EB_DEPTHS); do \
	  $(MAKE) --no-print-directory $(BUILD)/eb_sweep/$$depth/1_synth.v LANE=$(BUILD)/eb_sweep/$$depth EB_DEPTH=$$depth || exit 1; \
	done
	@for depth in $(EB_DEPTHS); do \
	  echo "EB_DEPTH $$depth: $$(grep -h '^cells\|^vt_SL' $(BUILD)/eb_sweep/$$depth/1_synth_cells.txt | tr '\n' ' ')"; \
	done

force:
