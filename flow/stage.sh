#!/bin/bash
# Usage: flow/stage.sh BUILD_DIR STAGE OUTPUT INPUT... -- COMMAND...
set -euo pipefail

build_dir=$1
stage=$2
output=$3
shift 3
inputs=()
while [ "$1" != "--" ]; do
    inputs+=("$1")
    shift
done
shift

# A stage is keyed on the content of its inputs and on its command line, so
# a touched but unchanged file reruns nothing. An upstream stage enters
# through its own key file.
key=$(
    echo "$*"
    for input in "${inputs[@]}"; do
        echo "$input $(sha256sum < "$input" | cut -d' ' -f1)"
    done | sort
)
key=$(echo "$key" | sha256sum | cut -d' ' -f1)
key_file=$build_dir/$stage.key

if [ -f "$output" ] && [ -f "$key_file" ] && [ "$(cat "$key_file")" = "$key" ]; then
    echo "$stage: inputs unchanged, keeping $output"
    exit 0
fi

rm -f "$key_file"
mkdir -p "$build_dir/logs" "$build_dir/reports"
log=$build_dir/logs/$stage.log
echo "$stage: running, log in $log"
start=$(date +%s)
if ! "$@" > "$log" 2>&1; then
    tail -n 40 "$log"
    echo "$stage: FAILED"
    exit 1
fi
seconds=$(( $(date +%s) - start ))
echo "$key" > "$key_file"
echo "$stage $seconds" >> "$build_dir/reports/stage_times.txt"
echo "$stage: done in $seconds s"
