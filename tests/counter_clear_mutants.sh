#!/usr/bin/env bash
# Every mutant of the counter clear logic in rtl/hsu_regs.sv must make a register run of the bench
# fail. A mutant is one or more exact line edits, separated by " @@ ". The list below is used
# unless a file of such lines is given. LANES=8 checks the eight-lane build.
set -uo pipefail

root=$(cd "$(dirname "$0")/.." && pwd)
lanes=${LANES:-6}
runs="core_reset cfg_reset framing tables dense kernel"
mkdir -p "$root/build"
work=$(mktemp -d "$root/build/counter_clear_mutants.XXXXXX") || exit 1
trap 'rm -rf "$work"' EXIT

if [ $# -gt 0 ]; then
    [ -f "$1" ] || { echo "no mutant list at $1"; exit 1; }
    cp "$1" "$work/mutants.txt"
else
    cat > "$work/mutants.txt" <<'LIST'
clear ignored @@ assign events_clear = table_write && target_q == TARGET_EVENTS; @@ assign events_clear = 1'b0; @@ assign dropped_clear = table_write && target_q == TARGET_DROPPED; @@ assign dropped_clear = 1'b0; @@ assign stray_clear = table_write && target_q == TARGET_STRAY; @@ assign stray_clear = 1'b0; @@ assign seeds_lost_clear = table_write && target_q == TARGET_SEEDS_LOST; @@ assign seeds_lost_clear = 1'b0;
EVENTS clear ignored @@ assign events_clear = table_write && target_q == TARGET_EVENTS; @@ assign events_clear = 1'b0;
DROPPED clear ignored @@ assign dropped_clear = table_write && target_q == TARGET_DROPPED; @@ assign dropped_clear = 1'b0;
STRAY clear ignored @@ assign stray_clear = table_write && target_q == TARGET_STRAY; @@ assign stray_clear = 1'b0;
SEEDS_LOST clear ignored @@ assign seeds_lost_clear = table_write && target_q == TARGET_SEEDS_LOST; @@ assign seeds_lost_clear = 1'b0;
STRAY count kept at the clear @@       stray_q <= '0; @@       stray_q <= core_rst ? '0 : {13'b0, stray_count};
SEEDS_LOST count kept at the clear @@       seeds_lost_q <= '0; @@       seeds_lost_q <= core_rst ? '0 : {12'b0, seed_lost_count};
DROPPED count kept at the clear @@       dropped_q <= '0; @@       dropped_q <= core_rst ? '0 : {15'b0, event_abort} + {15'b0, overrun_pulse};
STRAY write clears DROPPED @@ assign stray_clear = table_write && target_q == TARGET_STRAY; @@ assign stray_clear = table_write && target_q == TARGET_DROPPED;
EVENTS and SEEDS_LOST swapped @@ assign events_clear = table_write && target_q == TARGET_EVENTS; @@ assign events_clear = table_write && target_q == TARGET_SEEDS_LOST; @@ assign seeds_lost_clear = table_write && target_q == TARGET_SEEDS_LOST; @@ assign seeds_lost_clear = table_write && target_q == TARGET_EVENTS;
STRAY read clears too @@ assign stray_clear = table_write && target_q == TARGET_STRAY; @@ assign stray_clear = strobe && target_q == TARGET_STRAY;
clear only on core reset @@ assign events_clear = table_write && target_q == TARGET_EVENTS; @@ assign events_clear = core_rst; @@ assign dropped_clear = table_write && target_q == TARGET_DROPPED; @@ assign dropped_clear = core_rst; @@ assign stray_clear = table_write && target_q == TARGET_STRAY; @@ assign stray_clear = core_rst; @@ assign seeds_lost_clear = table_write && target_q == TARGET_SEEDS_LOST; @@ assign seeds_lost_clear = core_rst;
any counter write clears all four @@ assign events_clear = table_write && target_q == TARGET_EVENTS; @@ assign events_clear = table_write && target_q inside {TARGET_EVENTS, TARGET_DROPPED, TARGET_STRAY, TARGET_SEEDS_LOST}; @@ assign dropped_clear = table_write && target_q == TARGET_DROPPED; @@ assign dropped_clear = table_write && target_q inside {TARGET_EVENTS, TARGET_DROPPED, TARGET_STRAY, TARGET_SEEDS_LOST}; @@ assign stray_clear = table_write && target_q == TARGET_STRAY; @@ assign stray_clear = table_write && target_q inside {TARGET_EVENTS, TARGET_DROPPED, TARGET_STRAY, TARGET_SEEDS_LOST}; @@ assign seeds_lost_clear = table_write && target_q == TARGET_SEEDS_LOST; @@ assign seeds_lost_clear = table_write && target_q inside {TARGET_EVENTS, TARGET_DROPPED, TARGET_STRAY, TARGET_SEEDS_LOST};
STRAY clear one edge late @@ assign stray_clear = table_write && target_q == TARGET_STRAY; @@ logic stray_clear_q; always_ff @(posedge core_clk) stray_clear_q <= table_write && target_q == TARGET_STRAY; assign stray_clear = stray_clear_q;
DROPPED clear one edge late @@ assign dropped_clear = table_write && target_q == TARGET_DROPPED; @@ logic dropped_clear_q; always_ff @(posedge core_clk) dropped_clear_q <= table_write && target_q == TARGET_DROPPED; assign dropped_clear = dropped_clear_q;
STRAY clear not held back @@ assign stray_clear = table_write && target_q == TARGET_STRAY; @@ assign stray_clear = core_state_q == CORE_PENDING && request_s && core_write_q && target_q == TARGET_STRAY;
EVENTS clear not held back @@ assign events_clear = table_write && target_q == TARGET_EVENTS; @@ assign events_clear = core_state_q == CORE_PENDING && request_s && core_write_q && target_q == TARGET_EVENTS;
STRAY clear needs nonzero data @@ assign stray_clear = table_write && target_q == TARGET_STRAY; @@ assign stray_clear = table_write && target_q == TARGET_STRAY && core_data_q != '0;
LIST
fi

# BUILD AND RUN
if [ "$lanes" = 8 ]; then
    defines=-DHSU_LANES=8
    cases=$root/tests/cases/lanes8
else
    defines=
    cases=$root/tests/cases
fi
files=$(cd "$root" && python3 -c "import json; print(' '.join(json.load(open('design.json'))['files']))") || exit 1

# build RTL_FOLDER NAME: the bench with rtl/hsu_regs.sv taken from RTL_FOLDER
build() {
    local sources=()
    for file in $files; do
        if [ "$file" = rtl/hsu_regs.sv ]; then sources+=("$1/hsu_regs.sv"); else sources+=("$root/$file"); fi
    done
    verilator --binary --timing -Wno-fatal $defines -I"$root/rtl" "${sources[@]}" "$root"/tb/models/*.v \
        "$root/tb/albion_hsu_tb.sv" --top-module albion_hsu_tb -Mdir "$work/$2/obj" -j 4 \
        > "$work/$2/build.log" 2>&1 && [ -x "$work/$2/obj/Valbion_hsu_tb" ]
}

# verdict LOG: pass, fail, or none when the log has no verdict of the bench
verdict() {
    [ -s "$1" ] || { echo none; return; }
    if grep -q "BENCH FAIL" "$1"; then
        echo fail
    elif [ "$(grep -v '^- ' "$1" | tail -n 1)" = "BENCH PASS" ]; then
        echo pass
    else
        echo none
    fi
}

# runs NAME: prints the runs that failed, returns 1 if any run gave no verdict
runs() {
    local status=0 failed=()
    for run in $runs; do
        (cd "$root" && timeout 300 "$work/$1/obj/Valbion_hsu_tb" +test=$run +cases="$cases" +period_ns=0.889) \
            > "$work/$1/$run.log" 2>&1
    done
    for run in $runs; do
        case $(verdict "$work/$1/$run.log") in
            fail) failed+=("$run") ;;
            pass) ;;
            *) echo "  $run: no verdict in $work/$1/$run.log" >&2; status=1 ;;
        esac
    done
    echo "${failed[*]}"
    return $status
}

# MUTANTS
status=0
mkdir -p "$work/original"
if ! build "$root/rtl" original; then
    echo "original: build failed"
    tail -n 5 "$work/original/build.log"
    exit 1
fi
failed=$(runs original) || exit 1
if [ -n "$failed" ]; then
    echo "original: fails $failed"
    exit 1
fi
echo "original: every run passes ($runs, $lanes lanes)"

count=0
caught=0
while IFS= read -r line; do
    [ -z "$line" ] && continue
    count=$((count + 1))
    name=${line%% @@ *}
    folder=mutant$count
    mkdir -p "$work/$folder/rtl"
    if ! python3 - "$root/rtl/hsu_regs.sv" "$work/$folder/rtl/hsu_regs.sv" "$line" <<'PYTHON'
import sys
from pathlib import Path

source, target, line = sys.argv[1:]
parts = line.split(" @@ ")[1:]
if not parts or len(parts) % 2:
    sys.exit("a mutant needs pairs of original and changed text")
original = Path(source).read_text()
text = original
for find, replace in zip(parts[::2], parts[1::2]):
    if original.count(find) != 1:
        sys.exit(f"{find!r} is not exactly once in the RTL")
    text = text.replace(find, replace)
if text == original:
    sys.exit("the mutant changes nothing")
Path(target).write_text(text)
PYTHON
    then
        echo "$name: not applied"
        status=1
        continue
    fi
    if ! build "$work/$folder/rtl" "$folder"; then
        echo "$name: build failed"
        grep -m 3 "%Error" "$work/$folder/build.log"
        status=1
        continue
    fi
    if ! failed=$(runs "$folder"); then
        echo "$name: a run gave no verdict"
        status=1
        continue
    fi
    if [ -n "$failed" ]; then
        caught=$((caught + 1))
        echo "$name: caught by $failed"
    else
        echo "$name: SURVIVED"
        status=1
    fi
done < "$work/mutants.txt"

echo "$caught of $count mutants caught"
[ "$count" -gt 0 ] || status=1
exit $status
