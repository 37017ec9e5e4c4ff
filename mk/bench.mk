# BENCH MISSES
# Runs of the top's bench that fail on the RTL as it stands. They stay out of the sign-off plusargs. Each must
# fail with its own error and nothing else, and one that passes has been fixed and comes off the list.
BENCH_MISSES :=
BENCH_MISSES_OUT ?= $(BUILD)/bench_misses
BENCH_MISS_TIMEOUT ?= 600

# Each listed run names its error, reason and summary line, for example
#   MISS_ERROR_name := the text of its ERROR line, as an extended regular expression
#   MISS_REASON_name := what is wrong
#   MISS_SUMMARY_name := the line that counts the misses

BENCH_DESIGN := designs/wbl_top.json
BENCH_FILES := $(shell python3 -c "import glob, json; d = json.load(open('$(BENCH_DESIGN)')); \
	print(' '.join(f for p in d['files'] + d['bench']['files'] for f in sorted(glob.glob(p))))")
BENCH_PERIOD := $(shell python3 -c "import json; print(json.load(open('$(BENCH_DESIGN)'))['clocks'][0]['period_ns'])")
BENCH_MODELS := macros/fakeregfile_128x64.sv
BENCH_VERILATOR := verilator --binary --timing --timescale 1ns/1ps -Wno-fatal -Wno-lint -Wno-style -Wno-UNOPTFLAT \
	-Wno-MODDUP -Wno-TIMESCALEMOD -Wno-ZERODLY --x-initial unique --x-assign unique --top-module wbl_tb \
	-MAKEFLAGS "OPT_FAST=-O1 OPT_GLOBAL=-O1"

.PHONY: bench-misses

bench-misses: $(BENCH_MISSES:%=bench-miss-%)
	@$(if $(BENCH_MISSES),true,echo "bench-misses: no bench run is listed as a miss")

$(BENCH_MISSES_OUT)/obj/bench: $(BENCH_MODELS) $(BENCH_FILES) mk/bench.mk
	@mkdir -p $(BENCH_MISSES_OUT)
	@$(BENCH_VERILATOR) -j $(THREADS) --Mdir $(BENCH_MISSES_OUT)/obj -o bench $(BENCH_MODELS) $(BENCH_FILES) \
	  > $(BENCH_MISSES_OUT)/build.log 2>&1 || { \
	  echo "bench-misses: the bench did not build, so no listed miss could be checked; see $(BENCH_MISSES_OUT)/build.log"; exit 1; }

# A pass means the miss is gone, and any other failure is a new one. Both stop the target.
bench-miss-%: $(BENCH_MISSES_OUT)/obj/bench
	@log=$(BENCH_MISSES_OUT)/$*.log; \
	timeout $(BENCH_MISS_TIMEOUT) $< +verilator+seed+1 +test=$* +period_ns=$(BENCH_PERIOD) > $$log 2>&1; \
	if grep -q '^BENCH PASS' $$log; then \
	  echo "bench-misses: $* passes, so the miss is gone and must be taken off BENCH_MISSES in mk/bench.mk"; exit 1; \
	fi; \
	if ! grep -q '^BENCH FAIL' $$log || ! grep -Eq 'ERROR $(MISS_ERROR_$*)' $$log \
	   || grep 'ERROR ' $$log | grep -Evq '$(MISS_ERROR_$*)'; then \
	  echo "bench-misses: $* did not fail in its known way; see $$log"; exit 1; \
	fi; \
	echo "KNOWN MISS $*: $(MISS_REASON_$*) ($$(grep -Em1 '$(MISS_SUMMARY_$*)' $$log))"
