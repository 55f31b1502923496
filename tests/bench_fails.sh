#!/usr/bin/env bash
# The bench must fail on a copy of the drops case with one seed energy, one dropped-event marker or
# one counter value changed, and on the unchanged case with the latency bound cut to 12 edges.
# tests/cases is only read.
set -uo pipefail

bench=$(realpath "${1:?usage: tests/bench_fails.sh PATH/Valbion_hsu_tb}")
[ -x "$bench" ] || { echo "no bench executable at $1"; exit 1; }
root=$(cd "$(dirname "$0")/.." && pwd)
run=drops
work=$(mktemp -d)
trap 'rm -rf "$work"' EXIT

fresh_copy() {
    rm -rf "$work/tests"
    mkdir -p "$work/tests/cases"
    cp "$root"/tests/cases/${run}_*.hex "$work/tests/cases/"
}

run_bench() {
    (cd "$work" && "$bench" +test=$run +period_ns=0.889 ${2:-}) > "$work/$1.log" 2>&1
    # Verilator prints its own report after the verdict
    if grep -q "^BENCH PASS$" "$work/$1.log" && ! grep -q "BENCH FAIL" "$work/$1.log"; then
        echo pass
    else
        echo fail
    fi
}

# seed energy: lowest energy bit of the first record
# marker: the first dropped-event marker taken out of the expected stream
# counter: DROPPED read back one higher
corrupt() {
    python3 - "$1" "$work/tests/cases" "$run" <<'PYTHON'
import sys
from pathlib import Path

kind, folder, run = sys.argv[1], Path(sys.argv[2]), sys.argv[3]
path = folder / f"{run}_{'regs' if kind == 'counter' else 'seeds'}.hex"
lines = path.read_text().splitlines()
for index, line in enumerate(lines):
    if line.startswith("//"):
        continue
    value = int(line, 16)
    if kind == "energy" and value >> 124 == 2 and value >> 64 & 1:
        lines[index] = f"{value ^ 1 << 13:032x}"
        break
    if kind == "marker" and value >> 124 == 3:
        del lines[index]
        break
    if kind == "counter" and value >> 248 == 2 and value >> 224 & 0xFFFF == 0x0101:
        lines[index] = f"{value + (1 << 160) + (1 << 128):064x}"
        break
else:
    sys.exit(f"no {kind} line in {path.name}")
path.write_text("\n".join(lines) + "\n")
PYTHON
}

status=0
fresh_copy
if [ "$(run_bench clean)" != pass ]; then
    echo "the bench fails on an unchanged copy of $run:"
    grep -m 5 ERROR "$work/clean.log"
    exit 1
fi
echo "$run, unchanged: BENCH PASS"

# NAME and WHAT: the run's log name and what was changed; further arguments go to the bench
expect_fail() {
    local name=$1 what=$2
    shift 2
    if [ "$(run_bench "$name" "$@")" = pass ] || ! grep -q "^BENCH FAIL$" "$work/$name.log"; then
        echo "$run with $what: the bench did not fail"
        status=1
        return
    fi
    echo "$run with $what:"
    grep -m 2 ERROR "$work/$name.log"
    grep "^BENCH FAIL$" "$work/$name.log"
}

for kind in energy marker counter; do
    fresh_copy
    corrupt $kind || { status=1; continue; }
    expect_fail $kind "a changed $kind"
done

fresh_copy
expect_fail latency "the latency bound at 12 edges" +latency_bound=12
exit $status
