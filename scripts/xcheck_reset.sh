#!/bin/bash
set -euo pipefail

root=$(cd "$(dirname "$0")/.." && pwd)
rtl_dir=${RTL_DIR:-$root/rtl}
work=${WORK_DIR:-$root/build/xcheck}
seconds=${XCHECK_SECONDS:-60}

fail() {
    echo "FAIL: $1"
    echo "xcheck_reset: FAIL"
    exit 1
}

# SOURCES
command -v iverilog > /dev/null || fail "iverilog is not installed"
command -v vvp > /dev/null || fail "vvp is not installed"
sources=()
for folder in "$rtl_dir/common" "$rtl_dir/slice" "$rtl_dir/nack" "$rtl_dir/top" "$root/tb/macros"; do
    files=("$folder"/*.v)
    [ -e "${files[0]}" ] || fail "no Verilog in $folder"
    sources+=("${files[@]}")
done
[ -f "$root/tb/xcheck_tb.v" ] || fail "no tb/xcheck_tb.v"

# BUILD AND RUN
mkdir -p "$work"
rm -f "$work/xcheck.vvp" "$work/iverilog.log" "$work/vvp.log"
if ! iverilog -g2012 -o "$work/xcheck.vvp" -s xcheck_tb "$root/tb/xcheck_tb.v" "${sources[@]}" \
        > "$work/iverilog.log" 2>&1; then
    tail -n 20 "$work/iverilog.log"
    fail "iverilog could not build the testbench, see $work/iverilog.log"
fi

start=$(date +%s)
status=0
timeout "$seconds" vvp -n "$work/xcheck.vvp" > "$work/vvp.log" 2>&1 || status=$?
elapsed=$(( $(date +%s) - start ))
grep '^XCHECK' "$work/vvp.log" || true
[ "$status" -ne 124 ] || fail "the simulation ran past $seconds s"
[ "$status" -eq 0 ] || fail "vvp exited with status $status, see $work/vvp.log"

# VERDICT
# The last XCHECK line decides. Any other ending counts as a failure.
verdict=$(grep '^XCHECK \(PASS\|FAIL\)' "$work/vvp.log" | tail -n 1 || true)
[ "$verdict" = "XCHECK PASS" ] || fail "${verdict:-no verdict line} after $elapsed s, see $work/vvp.log"
echo "xcheck_reset: PASS in $elapsed s"
