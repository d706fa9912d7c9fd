#!/bin/bash
# Usage: scripts/compare_builds.sh FINGERPRINT_A FINGERPRINT_B
# Compares two fingerprints written by scripts/build_fingerprint.sh: the
# machine and tool lines that differ, and for each level the first stage
# whose output differs, in stage order. Exits 1 if any stage that both
# builds hold differs, or if either file holds no stage line.
set -euo pipefail
a=$1
b=$2
for file in "$a" "$b"; do
    if ! grep -q '^stage ' "$file"; then
        echo "compare_builds: FAIL, $file holds no stage line"
        exit 1
    fi
done
diff <(grep -E '^(machine|tool) ' "$a") <(grep -E '^(machine|tool) ' "$b") | sed 's/^/setting: /' || true
status=0
for level in $(grep '^stage ' "$a" | awk '{print $2}' | awk '!seen[$0]++'); do
    first=""
    same=0
    while read -r _ lvl stage hash; do
        [ "$lvl" = "$level" ] || continue
        other=$(awk -v l="$lvl" -v s="$stage" '$1 == "stage" && $2 == l && $3 == s {print $4}' "$b")
        [ -n "$other" ] || continue
        if [ "$other" = "$hash" ]; then
            same=$((same + 1))
        elif [ -z "$first" ]; then
            first=$stage
        fi
    done < "$a"
    if [ -n "$first" ]; then
        echo "$level: $same stages equal, first that differs: $first"
        status=1
    elif [ "$same" -eq 0 ]; then
        echo "$level: no stage that both builds hold"
    else
        echo "$level: $same stages equal, none differs"
    fi
done
exit $status
