#!/usr/bin/env bash
# Runs of the top's testbench in poppy, in four states from power-up
#   tools/bench_x.sh OUT_DIR RUNS_FILE PROJECT FILE...
# RUNS_FILE holds one run a line, its name and its plusargs separated by a
# tab (scripts/bench_runs.py). A run passes on exit 0 with its BENCH PASS
# line. A crash, a time-out or a missing line fails it.
set -u
out=$1 runs=$2 project=$3
shift 3
jobs=${BENCH_X_JOBS:-6}
threads=${BENCH_X_THREADS:-2}
limit=${BENCH_X_TIMEOUT:-900}

mkdir -p "$out"
printf '%s\n' "$@" > "$out/files.f"

# $1 name, $2 plusargs
run_one() {
  local dir=$out/$1
  rm -rf "$dir" && mkdir -p "$dir" && ln -s "$project/tests" "$dir/tests"
  ( cd "$dir" && timeout "$limit" poppy sim -f ../files.f --top tnr_tb --seed 1 \
      --threads "$threads" --build-threads "$threads" $2 > sim.log 2>&1 )
  local status=$?
  echo "$status" > "$dir/exit_status"
  if [ "$status" -eq 0 ] && grep -q '^BENCH PASS' "$dir/sim.log"; then
    echo "PASS  bench-x $1 $(grep -m1 '^FIGURE cycles' "$dir/sim.log" | sed 's/^FIGURE //')" > "$dir/result"
  else
    {
      echo "FAIL  bench-x $1 simulator exit $status, log $dir/sim.log"
      grep -m5 'BENCH ERROR\|BENCH FAIL\|Error\|error:' "$dir/sim.log"
    } > "$dir/result"
  fi
}

names=()
while IFS=$'\t' read -r name plusargs; do
  [ -n "$name" ] || continue
  names+=("$name")
  run_one "$name" "$plusargs" &
  while [ "$(jobs -rp | wc -l)" -ge "$jobs" ]; do
    wait -n
  done
done < "$runs"
wait

passed=0
for name in "${names[@]}"; do
  if [ -f "$out/$name/result" ]; then
    cat "$out/$name/result"
    grep -q '^PASS' "$out/$name/result" && passed=$((passed + 1))
  else
    echo "FAIL  bench-x $name no result"
  fi
done

if [ "${#names[@]}" -gt 0 ] && [ "$passed" -eq "${#names[@]}" ]; then
  echo "PASS  bench-x $passed of ${#names[@]} runs"
else
  echo "FAIL  bench-x $passed of ${#names[@]} runs passed"
  exit 1
fi
