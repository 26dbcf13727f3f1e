#!/usr/bin/env bash
set -euo pipefail
cd "$(dirname "$0")/.."

build=${BENCH_BUILD:-build/bench}
runs=("$@")
if [ ${#runs[@]} -eq 0 ]; then
  runs=(workload covered_link covered_local random_1 random_2 resets resets_2 credits registers malformed review link_resets)
fi

sources=(rtl/common/cmp_pkg.sv)
while IFS= read -r file; do
  [ "$file" = rtl/common/cmp_pkg.sv ] || sources+=("$file")
done < <(find rtl -name '*.sv' | sort)
sources+=(tb/cells/*.v tb/*.sv)

verilator --binary --timing --timescale 1ns/1ps -Wno-fatal -Wno-lint -Wno-style -j 4 \
  --top-module currant_cmp_tb -Mdir "$build" -o currant_cmp_tb "${sources[@]}" > "$build.log" 2>&1 \
  || { tail -20 "$build.log"; exit 1; }

status=0
for run in "${runs[@]}"; do
  case $run in
    random_1) args=(+test=random +case=random_1 +seed=1 +link_clocks=drifting) ;;
    random_2) args=(+test=random +case=random_2 +seed=2) ;;
    resets) args=(+test=resets +seed=3) ;;

    # every flip-flop starts at random, so that the valids are judged from a random state at power-up
    resets_2) args=(+test=resets +seed=4 +rx_channel=5 +verilator+rand+reset+2 +verilator+seed+7) ;;

    # Every flip-flop starts at 1, so that a forwarded clock stopped from power-up leaves the rx side of the
    # receive buffer holding a stale write pointer.
    link_resets) args=(+test=link_resets +verilator+rand+reset+1) ;;
    *) args=(+test=$run) ;;
  esac
  start=$(date +%s.%N)
  "$build/currant_cmp_tb" "${args[@]}" +period_ns=1 > "$build.$run.log" 2>&1 || true
  seconds=$(echo "$(date +%s.%N) - $start" | bc)
  verdict=$(grep -v '^- ' "$build.$run.log" | tail -1)
  grep -h '^FIGURE' "$build.$run.log" || true
  printf '%-14s %6.1f s  %s\n' "$run" "$seconds" "$verdict"
  [ "$verdict" = "BENCH PASS" ] || status=1
done
exit $status
