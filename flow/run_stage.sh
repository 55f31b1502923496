#!/usr/bin/env bash
# Usage: run_stage.sh STAGE STAMP_DIR OUTPUT "INPUT FILES" "EARLIER STAGES" -- COMMAND...
# Runs COMMAND when OUTPUT is missing, or when the content of the inputs, the stamps of the
# earlier stages or the command itself differ from what the stage was last built from.
# With STAGE_ADOPT=1 the present output is taken as built from the present inputs.
set -euo pipefail

stage=$1
stamps=$2
output=$3
inputs=$4
earlier=$5
shift 5
[ "$1" = "--" ] && shift

mkdir -p "$stamps"
stamp="$stamps/$stage.sha256"

digest=$(
    {
        for file in $inputs; do
            [ -f "$file" ] || { echo "run_stage: missing input $file" >&2; exit 1; }
            printf '%s\n' "$file"
            sha256sum < "$file"
        done
        for name in $earlier; do
            [ -f "$stamps/$name.sha256" ] || { echo "run_stage: stage $name has not run" >&2; exit 1; }
            cat "$stamps/$name.sha256"
        done
        printf '%s\n' "$*"
    } | sha256sum | cut -d' ' -f1
)

if [ -f "$output" ] && [ -f "$stamp" ] && [ "$(cat "$stamp")" = "$digest" ]; then
    echo "$stage: up to date"
    exit 0
fi

if [ "${STAGE_ADOPT:-0}" = 1 ] && [ -f "$output" ]; then
    echo "$digest" > "$stamp"
    echo "$stage: adopted"
    exit 0
fi

rm -f "$stamp"
echo "$stage: running"
"$@"
echo "$digest" > "$stamp"
