#!/usr/bin/env bash
set -u -o pipefail

cd "$(dirname "$0")/.."
lane=$HANDOFF_LANE
top=$HANDOFF_TOP
out=$HANDOFF_OUT
top_run=$HANDOFF_RUN
lane_run=$HANDOFF_LANE_RUN
corners="SS TT FF"
modes="func shift"
openroad_exit="openroad -no_init -exit"

fail() {
    echo "HANDOFF FAILED: $*"
    exit 1
}

# Runs one tool with its log in the hand-off's log folder
run() {
    local name=$1
    shift
    echo "handoff: $name"
    "$@" > "$logs/$name.log" 2>&1 || { tail -20 "$logs/$name.log"; fail "$name, see $logs/$name.log"; }
}

# INPUTS
[ -n "$top_run" ] && [ -n "$lane_run" ] || fail "name the runs: HANDOFF_RUN for the top and HANDOFF_LANE_RUN for the lane"
for file in "$lane"/6_final.{odb,spef,v} "$lane"/wbl_lane.lef "$lane"/wbl_lane_{SS,TT,FF}.lib "$top"/6_final.{odb,spef,v,gds}; do
    [ -s "$file" ] || fail "no $file"
done

# The hand-off is built beside the last one and replaces it only when complete.
# The logs stay beside it, so that the folder holds only what the manifest lists.
work=$out.new
logs=$out.logs
rm -rf "$work" "$logs"
mkdir -p "$work/corners" "$logs/readback"
entries=()

# $1 file, $2 level, $3 run, $4 corners, $5 modes, $6 note
entry() {
    entries+=("$1|$2|$3|$4|$5|$6")
}

# LAYOUT AND NETLISTS
cp "$top/6_final.gds" "$work/wbl_top.gds"
entry wbl_top.gds wbl_top "$top_run" - - "routed block with the eight lanes merged; the fakeregfile_128x64 macros have no GDS in the kit and stand as empty cells"
cp "$lane/6_final.v" "$work/wbl_lane.v"
entry wbl_lane.v wbl_lane "$lane_run" - - "routed lane netlist, fillers and taps included"
cp "$top/6_final.v" "$work/wbl_top.v"
entry wbl_top.v wbl_top "$top_run" - - "routed top netlist with the lanes as wbl_lane instances"
cat "$top/6_final.v" "$lane/6_final.v" > "$work/wbl_top_lanes.v"
entry wbl_top_lanes.v wbl_top+wbl_lane "$top_run+$lane_run" - - "the block with its lanes: wbl_top.v followed by wbl_lane.v"

# LANE VIEWS
# The views that the top was built and signed off with
cp "$lane/wbl_lane.lef" "$work/wbl_lane.lef"
entry wbl_lane.lef wbl_lane "$lane_run" - - "abstract of the routed lane (write_abstract_lef)"
for corner in $corners; do
    cp "$lane/wbl_lane_$corner.lib" "$work/wbl_lane_$corner.lib"
    entry "wbl_lane_$corner.lib" wbl_lane "$lane_run" "$corner" func+shift \
        "timing model written with only $corner loaded, merged mode (functional and scan_clk arcs), no port drivers; reset pins' checks typed as recovery and removal"
done

# TOP VIEWS
# The lane's approach, one corner a session, with the lanes timed by their views
top_env=(env LEVEL=wbl_top RESULT_DIR="$top" SDC_FILE=constraints/wbl_top.sdc LANE_DIR="$lane" VIEW_DIR="$work")
top_resets=(core_rst_n cfg_rst_n ptx_rst_n rx_rst_n\[{0..7}\])
for corner in $corners; do
    run "wbl_top_view_$corner" "${top_env[@]}" CORNER="$corner" $openroad_exit flow/abstract.tcl
    python3 scripts/lane_view_resets.py "$work/wbl_top_$corner.lib" "${top_resets[@]}" >> "$logs/wbl_top_view_$corner.log" \
        || fail "reset pins of wbl_top_$corner.lib"
    entry "wbl_top_$corner.lib" wbl_top "$top_run" "$corner" func+shift \
        "timing model of the block with the lanes by their views, written with only $corner loaded, merged mode (functional and scan_clk arcs), no port drivers; reset pins' checks typed as recovery and removal"
done
[ -s "$work/wbl_top.lef" ] || fail "no wbl_top.lef from the SS session"
entry wbl_top.lef wbl_top "$top_run" - - "abstract of the block (write_abstract_lef -bloat_occupied_layers), M7 supply straps as VDD and VSS pins"

# PARASITICS
# The kit's extraction rules hold one RC model, so an extraction for any corner
# gives the same SPEF, and one file a level serves all three.
rules=$FLOW_HOME/platforms/asap7/rcx_patterns.rules
models=$(grep -c '^DensityModel' "$rules")
[ "$models" -eq 1 ] || fail "$rules holds $models RC models, so each corner needs its own extraction"
for level in wbl_lane wbl_top; do
    folder=$([ $level = wbl_lane ] && echo "$lane" || echo "$top")
    level_run=$([ $level = wbl_lane ] && echo "$lane_run" || echo "$top_run")
    cp "$folder/6_final.spef" "$work/$level.spef"
    entry "$level.spef" $level "$level_run" "SS TT FF" - \
        "extracted once: the kit has a single RC rule set (rcx_patterns.rules), so the parasitics are the same at every corner"
done

# CONSTRAINTS
# Each mode's SDC is written at each corner as sign-off reads it, and kept
# once where the three agree.
for level in wbl_lane wbl_top; do
    folder=$([ $level = wbl_lane ] && echo "$lane" || echo "$top")
    level_run=$([ $level = wbl_lane ] && echo "$lane_run" || echo "$top_run")
    lane_dir=$([ $level = wbl_top ] && echo "$lane")
    for mode in $modes; do
        for corner in $corners; do
            run "${level}_sdc_${mode}_$corner" env LEVEL=$level RESULT_DIR="$folder" SDC_FILE=constraints/$level.sdc LANE_DIR="$lane_dir" \
                CORNER=$corner MODE=$mode OUTPUT="$work/corners/${level}_${mode}_$corner.sdc" $openroad_exit scripts/handoff_sdc.tcl
        done
        if cmp -s "$work/corners/${level}_${mode}_SS.sdc" "$work/corners/${level}_${mode}_TT.sdc" \
            && cmp -s "$work/corners/${level}_${mode}_SS.sdc" "$work/corners/${level}_${mode}_FF.sdc"; then
            mv "$work/corners/${level}_${mode}_SS.sdc" "$work/${level}_$mode.sdc"
            entry "${level}_$mode.sdc" $level "$level_run" "SS TT FF" $mode \
                "constraints/$level.sdc in mode $mode as written by write_sdc, the same at every corner; times in ps and loads in fF, as in the kit's Liberty"
        else
            for corner in $corners; do
                mv "$work/corners/${level}_${mode}_$corner.sdc" "$work/${level}_${mode}_$corner.sdc"
                entry "${level}_${mode}_$corner.sdc" $level "$level_run" $corner $mode \
                    "constraints/$level.sdc in mode $mode as written by write_sdc at $corner, whose tree gives its own reference registers (and at the top the lanes' receive latencies); times in ps and loads in fF, as in the kit's Liberty"
            done
        fi
    done
done
rm -rf "$work/corners"

# READ BACK
# Each SDC on its level's netlist, the top with the lane views of its corner,
# and the block with its lanes linked flat beside every view
for sdc in "$work"/wbl_*.sdc; do
    name=$(basename "$sdc" .sdc)
    level=${name%%_func*}
    level=${level%%_shift*}
    corner=SS
    [[ $name =~ _(SS|TT|FF)$ ]] && corner=${BASH_REMATCH[1]}
    lane_lib=$([ "$level" = wbl_top ] && echo "$work/wbl_lane_$corner.lib")
    run "readback_$name" env CORNER=$corner DESIGN=$level NETLISTS="$work/$level.v" LANE_LIB="$lane_lib" SDC="$sdc" \
        COPY_DIR="$logs/readback" sta -no_init -exit scripts/handoff_check.tcl
    grep -q "^HANDOFF CHECK PASSED" "$logs/readback_$name.log" || fail "$name.sdc does not read back cleanly"
done
run link_wbl_top_lanes env CORNER=SS DESIGN=wbl_top NETLISTS="$work/wbl_top_lanes.v" VIEWS="$(echo "$work"/wbl_*.lib)" \
    sta -no_init -exit scripts/handoff_check.tcl
grep -q "^HANDOFF CHECK PASSED" "$logs/link_wbl_top_lanes.log" || fail "wbl_top_lanes.v does not link"

# MANIFEST
commit=$(git rev-parse HEAD)
state=$(git status --porcelain --untracked-files=no | grep -q . && echo ", with uncommitted changes to tracked files" || true)
{
    echo "# Generated by make handoff (scripts/handoff.sh) from runs $top_run (wbl_top) and $lane_run (wbl_lane) at commit $commit$state. Do not edit."
    printf "# %-22s %-17s %-17s %-9s %-10s %-40s %-64s %s\n" file level run corners modes commit sha256 note
    for line in "${entries[@]}"; do
        IFS='|' read -r file level run_name entry_corners entry_modes note <<< "$line"
        [ -s "$work/$file" ] || fail "no $file"
        sum=$(sha256sum "$work/$file" | cut -d' ' -f1)
        printf "%-24s %-17s %-17s %-9s %-10s %-40s %-64s %s\n" "$file" "$level" "$run_name" "${entry_corners// /,}" "$entry_modes" \
            "$commit" "$sum" "$note"
    done
} > "$work/MANIFEST.txt"
listed=$(grep -vc '^#' "$work/MANIFEST.txt")
present=$(find "$work" -type f ! -name MANIFEST.txt | wc -l)
[ "$listed" -eq "$present" ] || fail "MANIFEST.txt lists $listed files and the hand-off holds $present"

rm -rf "$out"
mv "$work" "$out"
echo "HANDOFF WRITTEN: $listed files in $out, runs $top_run and $lane_run"
