#!/usr/bin/env bash
# The views check must fail on each broken copy of the views below.
# Usage: tests/views_fails.sh VIEWS_DIR MAKE [ARGUMENTS...]
set -uo pipefail

views=$1
shift
make_command=("$@")
work=$(dirname "$views")/views_fails
rm -rf "$work"
mkdir -p "$work"

# A case folder links every view and copies the one that it breaks
prepare() {
    local folder=$work/$1
    mkdir -p "$folder"
    for view in "$views"/albion_hsu*; do
        ln -s "$view" "$folder/"
    done
    if [ -n "${2:-}" ]; then
        rm "$folder/$2"
        cp "$views/$2" "$folder/$2"
    fi
}

status=0
expect_failure() {
    local name=$1 target=$2 message=$3
    local log=$work/$name.$target.log
    if "${make_command[@]}" --no-print-directory VIEWS_CHECKED="$work/$name" "$target" > "$log" 2>&1; then
        echo "$name: $target passed a broken view"
        status=1
    elif ! grep -qF "$message" "$log"; then
        echo "$name: $target failed without \"$message\""
        status=1
    else
        echo "$name: $target fails: $(grep -m 1 -F "$message" "$log")"
    fi
}

# ABSTRACT
prepare lef_pin albion_hsu.lef
sed -i '/^  PIN seed_last$/,/^  END seed_last$/d' "$work/lef_pin/albion_hsu.lef"
expect_failure lef_pin views-check-text "port seed_last has no pin in the LEF"

prepare lef_notch albion_hsu.lef
sed -i '0,/^    LAYER M3 ;$/s//    LAYER M3 ;\n      RECT 200 150 210 160 ;/' "$work/lef_notch/albion_hsu.lef"
expect_failure lef_notch views-check-lef "obstruction on M3 in the notch"

# TIMING MODEL
prepare lib_arc albion_hsu_SS.lib
sed -i 's/setup_rising/setup_falling/' "$work/lib_arc/albion_hsu_SS.lib"
expect_failure lib_arc views-check-text "has no setup_rising arc to core_clk"

# CONSTRAINTS
prepare sdc_port albion_hsu_func.sdc
sed -i 's/\[get_ports scan_en\]/[get_ports scan_enable]/' "$work/sdc_port/albion_hsu_func.sdc"
expect_failure sdc_port views-check-text "get_ports scan_enable matches no port"
expect_failure sdc_port views-check-sta-func "port 'scan_enable' not found"

# PARASITICS
prepare spef_missing
rm "$work/spef_missing/albion_hsu_FF.spef"
expect_failure spef_missing views-check-text "missing view albion_hsu_FF.spef"

[ $status -eq 0 ] && echo "the views check fails on every broken copy"
exit $status
