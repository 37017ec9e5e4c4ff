# UNIT BENCHES
UNIT_OUT ?= $(BUILD)/unit
UNIT_SEED ?= 1
UNIT_TIMEOUT ?= 120
STATUS_SYNC_BENCH := tb/wbl_status_sync_tb.sv
STATUS_SYNC_CASE := tests/cases/status_sync_reset_in_flight.sv

.PHONY: unit unit-status-sync unit-case-status-sync unit-misses

unit: unit-status-sync unit-case-status-sync unit-misses

# $(1) run name, $(2) module file, $(3) plusargs. A bench that does not build or run to its verdict fails.
define status_sync_bench
	mkdir -p $(UNIT_OUT)/$(1) && \
	iverilog -g2012 -o $(UNIT_OUT)/$(1)/bench.vvp rtl/wbl_sync.sv $(2) $(STATUS_SYNC_BENCH) && \
	timeout $(UNIT_TIMEOUT) vvp -n $(UNIT_OUT)/$(1)/bench.vvp +seed=$(UNIT_SEED) $(3)
endef

define expect_pass
	@mkdir -p $(UNIT_OUT)
	@$(call status_sync_bench,$(1),$(2),$(3)) > $(UNIT_OUT)/$(1).log 2>&1; status=$$?; \
	grep -e "^ERROR" -e "^UNIT" $(UNIT_OUT)/$(1).log | head -12; \
	grep -q "^UNIT" $(UNIT_OUT)/$(1).log || tail -5 $(UNIT_OUT)/$(1).log; \
	[ $$status -eq 0 ] && grep -q "^UNIT PASS" $(UNIT_OUT)/$(1).log
endef

unit-status-sync:
	$(call expect_pass,status_sync,rtl/wbl_lane_status_sync.sv)

# The bench must catch the handshake whose source reset changes the held word with a request in flight.
unit-case-status-sync:
	$(call expect_failure,status_sync,$(call status_sync_bench,cases/status_sync,$(STATUS_SYNC_CASE)),^ERROR .* held word changed .* with a request in flight)

# LISTED MISS
# Each take is timed against the held word's last change. A target reset alone can leave two toggles in the
# handshake, and the target then takes words as they change. The step passes only while the bench fails in that way.
unit-misses:
	@mkdir -p $(UNIT_OUT)
	@if $(call status_sync_bench,status_sync_takes,rtl/wbl_lane_status_sync.sv,+check_takes) > $(UNIT_OUT)/status_sync_takes.log 2>&1; then \
	  echo "unit-misses: the timed takes pass, so the miss is gone and must be taken off unit-misses in mk/unit.mk"; exit 1; fi
	@grep -q "^ERROR .* target took .* after the source changed it" $(UNIT_OUT)/status_sync_takes.log || { \
	  tail -5 $(UNIT_OUT)/status_sync_takes.log; echo "unit-misses: the timed takes did not fail in their known way"; exit 1; }
	@echo "unit-misses: listed miss still fails ($$(grep -m1 '^UNIT FAIL' $(UNIT_OUT)/status_sync_takes.log))"
