# UNIT BENCHES
UNIT_OUT ?= $(BUILD)/unit
UNIT_SEED ?= 1
UNIT_TIMEOUT ?= 120
STATUS_SYNC_BENCH := tb/wbl_status_sync_tb.sv
STATUS_SYNC_CASE := tests/cases/status_sync_reset_in_flight.sv

.PHONY: unit unit-status-sync unit-status-sync-takes unit-case-status-sync unit-case-status-sync-takes

unit: unit-status-sync unit-status-sync-takes unit-case-status-sync unit-case-status-sync-takes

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

# Resets of 1 to 90 cycles, most shorter than the minimum, for every check but the timing of the takes.
unit-status-sync:
	$(call expect_pass,status_sync,rtl/wbl_lane_status_sync.sv)

# Each reset held for its minimum plus 0 to 40 cycles, and each take timed against the held word's last
# change: the target must never take a word as it changes.
unit-status-sync-takes:
	$(call expect_pass,status_sync_takes,rtl/wbl_lane_status_sync.sv,+check_takes +minimum_resets)

# The bench must catch the handshake whose source reset changes the held word with a request in flight.
unit-case-status-sync:
	$(call expect_failure,status_sync,$(call status_sync_bench,cases/status_sync,$(STATUS_SYNC_CASE)),^ERROR .* held word changed .* with a request in flight)

# With resets of their minimum length, the timed takes must catch the same handshake taking a word as it changes.
unit-case-status-sync-takes:
	$(call expect_failure,status_sync_takes,$(call status_sync_bench,cases/status_sync_takes,$(STATUS_SYNC_CASE),+check_takes +minimum_resets),^ERROR .* target took .* after the source changed it)
