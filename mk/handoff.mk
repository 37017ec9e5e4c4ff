# HAND-OFF
# The views for chip integration, from the final databases of both levels. MANIFEST.txt names each file's run,
# so both runs must be given, as HANDOFF_RUN and HANDOFF_LANE_RUN or as TOP_RUN and LANE_RUN.
HANDOFF_LANE ?= $(BUILD)/wbl_lane
HANDOFF_TOP ?= $(BUILD)/wbl_top
HANDOFF_OUT ?= $(BUILD)/handoff
HANDOFF_RUN ?= $(TOP_RUN)
HANDOFF_LANE_RUN ?= $(LANE_RUN)

.PHONY: handoff

# The inputs are not prerequisites, so that a hand-off never starts the flow.
handoff:
	@HANDOFF_LANE=$(HANDOFF_LANE) HANDOFF_TOP=$(HANDOFF_TOP) HANDOFF_OUT=$(HANDOFF_OUT) HANDOFF_RUN=$(HANDOFF_RUN) \
	  HANDOFF_LANE_RUN=$(HANDOFF_LANE_RUN) scripts/handoff.sh
