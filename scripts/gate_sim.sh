#!/usr/bin/env bash
set -u -o pipefail

if [ $# -lt 4 ]; then
    echo "usage: gate_sim.sh WORK_DIR TESTBENCH PASS_LINE NETLIST... [-- PLUSARG...]"
    exit 1
fi

work=$1
testbench=$2
pass_line=$3
shift 3
netlists=()
while [ $# -gt 0 ] && [ "$1" != "--" ]; do
    netlists+=("$1")
    shift
done
[ $# -gt 0 ] && shift
plusargs=("$@")

models=${FLOW_HOME:-/opt/orfs/flow}/platforms/asap7/verilog/stdcell
if [ ! -d "$models" ]; then
    echo "FAIL: no ASAP7 cell models at $models"
    exit 1
fi
for netlist in "${netlists[@]}"; do
    if [ ! -s "$netlist" ]; then
        echo "FAIL: netlist $netlist is missing"
        exit 1
    fi
done
mkdir -p "$work"

# FLAVOURS AND PHYSICAL CELLS
# The kit ships Verilog for the RVT cells only. The L and SL cells have the same functions, so they are
# simulated by the RVT models under their names. Taps, fillers and decaps have no model and no pins, and are dropped.
flavoured=()
for netlist in "${netlists[@]}"; do
    copy=$work/$(basename "$(dirname "$netlist")")_$(basename "$netlist")
    sed -E -e '/^\s*(TAPCELL|FILLER|DECAP)[A-Za-z0-9]*_ASAP7_75t_[A-Z]+\s.*\(\);\s*$/d' \
        -e 's/\b([A-Za-z0-9]+)_ASAP7_75t_(L|SL)\b/\1_ASAP7_75t_R/g' "$netlist" > "$copy"
    flavoured+=("$copy")
done

# COMPILE AND RUN
if ! iverilog -g2012 -o "$work/sim.vvp" -s "$(basename "$testbench" .sv)" \
        "$models"/asap7sc7p5t_*_RVT_TT_*.v macros/fakeregfile_128x64.sv "${flavoured[@]}" "$testbench" \
        > "$work/compile.log" 2>&1; then
    grep -v "sorry: constant selects" "$work/compile.log" | tail -20
    echo "FAIL: Icarus could not compile $testbench with ${netlists[*]}"
    exit 1
fi
timeout "${SIM_SECONDS:-1200}" vvp -n "$work/sim.vvp" "${plusargs[@]}" > "$work/sim.log" 2>&1
status=$?
if [ $status -eq 124 ]; then
    echo "FAIL: the simulation ran out of its ${SIM_SECONDS:-1200} s"
    exit 1
fi
grep -E "UNKNOWN|CHAIN|PASSED|FAILED" "$work/sim.log" | head -40
if [ $status -ne 0 ] || ! grep -q "^$pass_line" "$work/sim.log"; then
    tail -2 "$work/sim.log"
    echo "FAIL: $testbench did not print $pass_line (exit $status)"
    exit 1
fi
