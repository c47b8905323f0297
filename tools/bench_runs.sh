#!/usr/bin/env bash
# Bench runs from a list, in the simulator
#
# usage: tools/bench_runs.sh LIST OUT_DIR JOBS SIMULATOR_ARGUMENTS...
# Each line of LIST gives lanes, clk_pix period, start state (reset: the simulator's own start,
# random: every flip-flop of the design random), verdict (pass or fail) and the run's plusargs.
set -uo pipefail

list=$1
out=$2
jobs=$3
shift 3
mkdir -p "$out"
rm -f "$out"/*.log "$out"/*.cmd "$out"/*.rc "$out"/summary.txt

# write one command file per run
count=0
while read -r lanes period start verdict plusargs; do
  case "$lanes" in ''|'#'*) continue ;; esac
  if [[ ! "$lanes" =~ ^[5-8]$ || ! "$period" =~ ^[0-9.]+$ || ! "$start" =~ ^(reset|random)$ || \
        ! "$verdict" =~ ^(pass|fail)$ || -z "$plusargs" ]]; then
    echo "bench_runs: unreadable line in $list: $lanes $period $start $verdict $plusargs" >&2
    exit 1
  fi
  count=$((count + 1))
  name=$(printf '%02d' "$count")
  start_args=""
  if [ "$start" = random ]; then start_args="--two-state=random:$count --two-state-module ${BENCH_TOP:-dde}"; fi
  echo "poppy sim $* -G LANES=$lanes $start_args $plusargs +period_ns=$period" >"$out/$name.cmd"
  echo "$name $lanes $period $start $verdict $plusargs" >>"$out/summary.txt"
done <"$list"
if [ "$count" -eq 0 ]; then
  echo "bench_runs: no run in $list" >&2
  exit 1
fi

# run them side by side, one thread each
echo "bench_runs: $count runs from $list, $jobs at a time"
ls "$out"/*.cmd | xargs -P "$jobs" -I{} sh -c 'sh "$1" >"${1%.cmd}.log" 2>&1; echo $? >"${1%.cmd}.rc"' _ {}

# judge each run by its exit and its last verdict line
failed=0
while read -r name lanes period start verdict plusargs; do
  log="$out/$name.log"
  rc=$(cat "$out/$name.rc" 2>/dev/null || echo missing)
  last=$(grep -E '^BENCH (PASS|FAIL)' "$log" | tail -1)
  if [ "$verdict" = pass ] && [ "$rc" = 0 ] && [ "$last" = "BENCH PASS" ]; then
    result=PASS
  elif [ "$verdict" = fail ] && [ "$rc" != 0 ] && [ "$rc" != missing ] && [[ "$last" == "BENCH FAIL"* ]]; then
    result="PASS (failed as it must)"
  else
    result="FAIL (exit $rc, ${last:-no verdict})"
    failed=$((failed + 1))
  fi
  printf 'bench_runs: %s  %s lanes  %s ns  %-6s  %-40s  %s\n' "$name" "$lanes" "$period" "$start" "$plusargs" "$result"
done <"$out/summary.txt"

if [ "$failed" -ne 0 ]; then
  echo "bench_runs: $failed of $count runs failed"
  exit 1
fi
echo "bench_runs: all $count runs as expected"
