#!/bin/bash
# Usage: scripts/build_fingerprint.sh BUILD_ROOT OUTPUT
# Writes the machine and tool versions of a build, and the SHA-256 of each
# stage's output in stage order, for every level and the B0 levels, so that
# two builds of one commit can be compared stage by stage with
# scripts/compare_builds.sh. The stage databases are written in the same
# bytes by the same tools and inputs, so equal hashes mean equal stages.
set -euo pipefail
root=$1
output=$2
stages="synth.v floorplan.odb scan.odb pdn.odb global_place.odb place.odb stitch.odb cts.odb
    global_route.odb detail_route.odb a0.odb eco.odb final.odb final.v final.gds
    abstract/rrt_slice_ss.lib abstract/rrt_slice_tt.lib abstract/rrt_slice_ff.lib
    abstract/rrt_nack_ss.lib abstract/rrt_nack_tt.lib abstract/rrt_nack_ff.lib"
{
    echo "# Build fingerprint of $root, written $(date -u +%Y-%m-%dT%H:%M:%SZ) by scripts/build_fingerprint.sh"
    echo "machine cpu $(grep -m1 '^model name' /proc/cpuinfo | cut -d: -f2- | sed 's/^ *//')"
    echo "machine cpu_family_model $(grep -m1 '^cpu family' /proc/cpuinfo | cut -d: -f2 | tr -d ' ')/$(grep -m1 '^model[[:space:]]*:' /proc/cpuinfo | cut -d: -f2 | tr -d ' ')"
    echo "machine cpu_vector_flags $(grep -m1 '^flags' /proc/cpuinfo | tr ' ' '\n' | grep -E '^(avx|avx2|fma|avx512[a-z]*)$' | sort | tr '\n' ' ')"
    echo "machine cores $(nproc)"
    echo "machine kernel $(uname -r)"
    echo "machine glibc $(ldd --version | head -n 1 | awk '{print $NF}')"
    echo "tool openroad $(openroad -version 2>/dev/null | tail -n 1)"
    echo "tool yosys $(yosys -V)"
    echo "tool sta $(sta -version 2>/dev/null | tail -n 1)"
    for level in rrt_slice rrt_nack rrt_top b0/rrt_slice b0/rrt_nack b0/rrt_top; do
        for stage in $stages; do
            file=$root/$level/$stage
            [ -f "$file" ] || continue
            echo "stage $level $stage $(sha256sum < "$file" | cut -c1-16)"
        done
    done
} > "$output"
echo "fingerprint: $(grep -c '^stage' "$output") stage outputs in $output"
