#!/bin/bash
# Runs the whole top testbench in Verilator with HELM_BANKS set to each of BANK_COUNTS (default "1 3").
# Usage: scripts/bench_banks.sh [RTL_DIR]   (RTL_DIR defaults to rtl/, and is copied before the change)
set -u

root=$(cd "$(dirname "$0")/.." && pwd)
source_rtl=$(cd "${1:-$root/rtl}" && pwd) || exit 2
counts=${BANK_COUNTS:-"1 3"}
jobs=${JOBS:-4}
design=$root/designs/helm_cfg.json

mkdir -p "$root/build"
work=$(mktemp -d "$root/build/bench_banks.XXXXXX") || exit 2

# Sources, top, runs and period come from the design description, so the list stays the sign-off's
python3 - "$design" > "$work/design.txt" <<'PY' || { echo "cannot read $design"; exit 2; }
import json, sys
d = json.load(open(sys.argv[1]))
b = d["bench"]
print(" ".join(d["files"]))
print(" ".join(b["files"]))
print(b["top"])
print(d["clocks"][0]["period_ns"])
for p in b["plusargs"]:
    print(p)
PY
rtl_files=$(sed -n 1p "$work/design.txt")
bench_files=$(sed -n 2p "$work/design.txt")
top=$(sed -n 3p "$work/design.txt")
period=$(sed -n 4p "$work/design.txt")
mapfile -t runs < <(tail -n +5 "$work/design.txt")

failed=0
for banks in $counts; do
    dir=$work/banks$banks
    mkdir -p "$dir"
    cp -r "$source_rtl" "$dir/rtl"

    # Bank count
    sed -i "s/^\`define HELM_BANKS .*/\`define HELM_BANKS $banks/" "$dir/rtl/helm_config.vh"
    if ! grep -q "^\`define HELM_BANKS $banks\$" "$dir/rtl/helm_config.vh"; then
        echo "banks $banks: HELM_BANKS not found in helm_config.vh"
        failed=1
        continue
    fi

    # Build
    sources=""
    for f in $rtl_files; do
        sources="$sources $dir/rtl/${f#rtl/}"
    done
    for f in $bench_files; do
        sources="$sources $root/$f"
    done
    start=$(date +%s)
    if ! verilator --binary --timing --timescale 1ns/1ps -Wno-fatal -Wno-lint -Wno-style -Wno-UNOPTFLAT \
            -Wno-TIMESCALEMOD -Wno-ZERODLY --x-initial unique --x-assign unique -j "$jobs" \
            --top-module "$top" -I"$dir/rtl" -I"$root/tb/models" -I"$root/model" -I"$root/tb" \
            --Mdir "$dir/obj" -o bench $sources > "$dir/build.log" 2>&1; then
        echo "banks $banks: build failed, see $dir/build.log"
        failed=1
        continue
    fi
    echo "banks $banks: built in $(( $(date +%s) - start )) s"

    # Runs, a few at a time, from the project's root as the sign-off runs them
    index=0
    for run in "${runs[@]}"; do
        (
            cd "$root"
            log=$dir/run$index.log
            begin=$(date +%s.%N)
            timeout 300 "$dir/obj/bench" $run +period_ns=$period > "$log" 2>&1
            code=$?
            seconds=$(echo "$(date +%s.%N) - $begin" | bc)
            verdict=pass
            if [ $code -ne 0 ] || ! grep -q '^BENCH PASS' "$log" ||
                    grep -q 'BENCH FAIL\|%Error\|%Fatal\|Assertion failed' "$log"; then
                verdict=FAIL
            fi
            printf '%s|%.2f|%s\n' "$run" "$seconds" "$verdict" > "$dir/result$index"
        ) &
        index=$((index + 1))
        while [ "$(jobs -rp | wc -l)" -ge "$jobs" ]; do
            wait -n
        done
    done
    wait

    for ((i = 0; i < index; i++)); do
        IFS='|' read -r run seconds verdict < "$dir/result$i"
        printf 'banks %s  %-24s %6s s  %s\n' "$banks" "$run" "$seconds" "$verdict"
        if [ "$verdict" != pass ]; then
            failed=1
            grep '^ERROR\|BENCH FAIL\|%Error\|%Fatal' "$dir/run$i.log" | head -5 | sed 's/^/    /'
        fi
        grep '^FIGURE' "$dir/run$i.log" | sed "s/^/    banks $banks: /"
    done
done

if [ $failed -ne 0 ]; then
    echo "bench_banks: FAIL (logs in $work)"
    exit 1
fi
rm -rf "$work"
echo "bench_banks: PASS"
