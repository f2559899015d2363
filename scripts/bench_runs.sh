#!/bin/bash
# Runs testbench cases one after another and judges each by its exit status and log. A case passes when the
# binary exits 0 within BENCH_TIMEOUT seconds (300 by default), the last line of its log is BENCH PASS, and no
# line reports BENCH FAIL, an %Error or a failed assertion. The simulator's own closing report (lines that begin
# with "- ") is not counted as the last line. Every case runs; the script then exits 1 if any failed.
# usage: bench_runs.sh BINARY LOG_DIR RUN...   (each run is given as +test=RUN +period_ns=1)
set -u
if [ $# -lt 3 ]; then
  echo "usage: $0 BINARY LOG_DIR RUN..." >&2
  exit 2
fi
binary=$1
log_dir=$2
shift 2
timeout_s=${BENCH_TIMEOUT:-300}
if [ ! -x "$binary" ]; then
  echo "BENCH RUNS FAILED: $binary is not an executable" >&2
  exit 1
fi
mkdir -p "$log_dir"
failed=0
total=0
for run in "$@"; do
  total=$((total + 1))
  log=$log_dir/$run.log
  timeout "$timeout_s" "$binary" +test="$run" +period_ns=1 > "$log" 2>&1
  status=$?
  last=$(grep -v -e '^[[:space:]]*$' -e '^- ' "$log" | tail -1)
  reason=""
  if [ $status -eq 124 ]; then
    reason="time-out after $timeout_s s"
  elif [ $status -ne 0 ]; then
    reason="exit status $status"
  elif grep -q '^BENCH FAIL' "$log"; then
    reason="BENCH FAIL reported"
  elif grep -qE '%Error|[Aa]ssertion failed' "$log"; then
    reason="error or failed assertion reported"
  elif [ "$last" != "BENCH PASS" ]; then
    reason="last line is not BENCH PASS"
  fi
  if [ -z "$reason" ]; then
    printf '%-14s BENCH PASS\n' "$run"
  else
    failed=$((failed + 1))
    printf '%-14s FAILED: %s; %s\n' "$run" "$reason" "$(grep -E '^BENCH FAIL' "$log" | head -1)"
  fi
done
echo "$((total - failed)) of $total runs pass"
[ $failed -eq 0 ]
