#!/bin/sh
# Usage: tests/bench_runs.sh BENCH FOLDER "TESTS" "SEEDS" "PERIODS" JOBS
set -u

bench=$1
folder=$2
tests=$3
seeds=$4
periods=$5
jobs=$6
limit=${BENCH_RUN_LIMIT_S:-300}

[ -x "$bench" ] || { echo "bench-runs: no bench at $bench"; exit 1; }
mkdir -p "$folder/logs" || exit 1

# one line a run: test, seed, period
list=$folder/runs.txt
: > "$list"
for test in $tests; do
  for seed in $seeds; do
    for period in $periods; do
      echo "$test $seed $period" >> "$list"
    done
  done
done

# each run passes only with BENCH PASS as its last verdict and exit status 0
export bench folder limit
xargs -P "$jobs" -L 1 sh -c '
  log=$folder/logs/$0.$1.$2.log
  timeout $limit $bench +verilator+seed+$1 +test=$0 +seed=$1 +period_ns=$2 > $log 2>&1
  status=$?
  verdict=$(grep -E "^BENCH (PASS|FAIL)" $log | tail -n 1)
  if [ $status -eq 0 ] && [ "$verdict" = "BENCH PASS" ] && ! grep -q "^BENCH FAIL" $log; then
    echo "$0 $1 $2 pass" > $log.result
  else
    error=$(grep -m 1 "^ERROR" $log)
    echo "$0 $1 $2 fail status $status ${error:-no error line}" > $log.result
  fi
' < "$list"

# a run without a result line counts as failed
summary=$folder/summary.txt
: > "$summary"
while read -r test seed period; do
  result=$folder/logs/$test.$seed.$period.log.result
  if [ -f "$result" ]; then
    cat "$result" >> "$summary"
  else
    echo "$test $seed $period fail no result" >> "$summary"
  fi
done < "$list"

runs=$(wc -l < "$list")
failed=$(grep -c " fail " "$summary")
grep " fail " "$summary"
echo "bench-runs: $runs runs, $failed failed"
[ "$runs" -gt 0 ] && [ "$failed" -eq 0 ]
