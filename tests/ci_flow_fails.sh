#!/usr/bin/env bash
# The CI flow check must fail on a constraint that matches nothing.
set -uo pipefail

database=$1
work=build/flow/ci_fails
logs=build/flow/logs/asap7/albion_hsu/base
rm -rf "$work"
mkdir -p "$work"
cp constraints/albion_hsu.sdc "$work/albion_hsu.sdc"
echo 'set_false_path -to [get_cells u_regs.no_such_register*]' >> "$work/albion_hsu.sdc"

SIGNOFF_MODE=func make -C "$FLOW_HOME" --no-print-directory DESIGN_CONFIG="$PWD/flow/config.mk" \
    WORK_HOME="$PWD/build/flow" NUM_CORES=8 CHECK_ODB="$database" CHECK_SDC="$PWD/$work/albion_hsu.sdc" \
    RUN_SCRIPT="$PWD/flow/ci_checks.tcl" RUN_LOG_NAME_STEM=ci_checks_fails run > "$work/run.log" 2>&1
if grep -E "STA-[0-9]+\] [a-z ]+ '.*' not found" "$logs/ci_checks_fails.log"; then
    echo "the CI flow check fails on a constraint that matches nothing"
    exit 0
fi
echo "the CI flow check passed a constraint that matches nothing"
exit 1
