#!/usr/bin/env bash
# Bench runs of the metal revision
set -uo pipefail

usage="usage: eco/metal/bench_runs [--expect-fail RUN MESSAGE] LABEL BINARY LOGS RUN..."
expect_run=""
expect_message=""
if [ "${1:-}" = "--expect-fail" ]; then
  [ $# -ge 3 ] || { echo "$usage" >&2; exit 2; }
  expect_run=$2
  expect_message=$3
  shift 3
fi
if [ $# -lt 4 ]; then
  echo "$usage" >&2
  exit 2
fi
label=$1
binary=$2
logs=$3
shift 3
run_limit=${METAL_RUN_SECONDS:-300}

[ -x "$binary" ] || { echo "$label: FAIL, missing $binary"; exit 1; }
if [ -n "$expect_run" ] && ! printf '%s\n' "$@" | grep -qx "$expect_run"; then
  echo "$label: FAIL, $expect_run is not among the runs"
  exit 1
fi
mkdir -p "$logs"

# Run each, taking the verdict from the line before Verilator's trailer as tb/tb.mk does
unexpected=0
for run in "$@"; do
  log=$logs/$run.log
  start=$(date +%s.%N)
  stopped=0
  if [ "$run" = "$expect_run" ]; then
    # Stop the run that must fail once its first error line is complete, and judge that line
    # below. A netlist takes most of an hour to reach the end of such a run. The output is line
    # buffered, so that the line is in the log when the run is stopped.
    timeout "$run_limit" stdbuf -oL "$binary" +test="$run" +period_ns=1.0 > "$log" 2>&1 &
    pid=$!
    while kill -0 "$pid" 2>/dev/null; do
      error_line=$(grep -n -m 1 " ERROR " "$log" | cut -d: -f1)
      if [ -n "$error_line" ] && [ "$error_line" -le "$(wc -l < "$log")" ]; then
        kill "$pid" 2>/dev/null
        stopped=1
        break
      fi
      sleep 1
    done
    wait "$pid"
    code=$?
  else
    timeout "$run_limit" "$binary" +test="$run" +period_ns=1.0 > "$log" 2>&1
    code=$?
  fi
  seconds=$(echo "$start $(date +%s.%N)" | awk '{printf "%.1f", $2 - $1}')
  verdict=$(sed -n '/^- .*Verilog \$finish/q;/^- S i m u l/q;p' "$log" | tail -n 1)
  if [ $code -eq 0 ] && [ "$verdict" = "BENCH PASS" ] && ! grep -q "BENCH FAIL" "$log"; then
    passed=1
  else
    passed=0
  fi
  if [ $code -eq 124 ]; then
    note="no verdict within $run_limit s"
  else
    note="exit $code"
  fi

  if [ "$run" != "$expect_run" ]; then
    if [ $passed -eq 1 ]; then
      echo "PASS  $run  $seconds s"
    else
      echo "FAIL  $run  $seconds s  $note ($log)"
      unexpected=$((unexpected + 1))
    fi
    continue
  fi

  # The expected failure counts only when its message is the first error, and never on a
  # time-out or a crash
  first=$(grep -m 1 " ERROR " "$log")
  if [ $stopped -eq 1 ]; then
    note="stopped at its first error"
  fi
  if [ $passed -eq 1 ]; then
    echo "PASS  $run  $seconds s  but it must fail ($log)"
    unexpected=$((unexpected + 1))
  elif [ $code -ne 124 ] && [ -n "$first" ] && printf '%s\n' "$first" | grep -qF "$expect_message" \
      && { [ $stopped -eq 1 ] || grep -q "BENCH FAIL" "$log"; }; then
    if [ $stopped -eq 1 ]; then
      echo "FAIL  $run  $seconds s  as expected, stopped at its first error"
    else
      echo "FAIL  $run  $seconds s  as expected, at its end"
    fi
    echo "      first error: ${first#*ERROR }"
  else
    echo "FAIL  $run  $seconds s  $note, but not on \"$expect_message\" ($log)"
    [ -n "$first" ] && echo "      first error: ${first#*ERROR }"
    unexpected=$((unexpected + 1))
  fi
done

if [ $unexpected -ne 0 ]; then
  echo "$label: FAIL, $unexpected runs did not end as they must"
  exit 1
fi
if [ -n "$expect_run" ]; then
  echo "$label: PASS, $expect_run failed on its check and every other run passed"
else
  echo "$label: PASS, $# runs passed"
fi
