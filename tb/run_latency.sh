#!/usr/bin/env bash
# Read latency runs of the top-level testbench
set -uo pipefail

root=$(cd "$(dirname "$0")/.." && pwd)
mode=${1:-run}
design=${DESIGN_FILE:-design.json}
build=${BUILD_DIR:-$root/build/bench_latency}
jobs=${JOBS:-3}
case $mode in
  run | test) ;;
  *)
    echo "usage: run_latency.sh [run|test], with DESIGN_FILE, STATED_NS, BUILD_DIR and JOBS in the environment"
    exit 2
    ;;
esac
if [ -z "${STATED_NS:-}" ]; then
  echo "$mode: FAIL, STATED_NS gives no read latency to run"
  exit 2
fi
cd "$root"

# Take the sources, defines and core period of the level from its design file, as the sign-off does
settings=$(python3 - "$design" <<'EOF'
import glob, json, sys
design = json.load(open(sys.argv[1]))
bench = design["bench"]
files = [f for p in design["files"] for f in sorted(glob.glob(p))]
defines = design.get("defines", []) + bench.get("defines", [])
goal = [d.split("=", 1)[1] for d in defines if d.startswith("SRU_WINDOW_GOAL=")]
period = [c["period_ns"] for c in design["clocks"] if c["port"] == "core_clk"]
print("rtl=(%s)" % " ".join(dict.fromkeys(files)))
print("bench=(%s)" % " ".join(bench["files"]))
print("defines=(%s)" % " ".join("+define+" + d for d in defines))
print("goal=%s" % (goal[0] if goal else ""))
print("period=%s" % (period[0] if period else ""))
EOF
) || { echo "$mode: FAIL, $design cannot be read"; exit 1; }
eval "$settings"
if [ -z "$goal" ] || [ -z "$period" ]; then
  echo "$mode: FAIL, $design gives no SRU_WINDOW_GOAL or no core_clk period"
  exit 1
fi
models=(tb/macros/fakeram_256x64.sv tb/macros/fakeram_256x128.sv tb/macros/fakeregfile_64x64.sv tb/unit/cell_models.sv)

# Stated latency and 10% above it, and both in fabric cycles of 1.25 ns as the bench rounds them
above_ns=$(python3 -c "import sys; print(round(float(sys.argv[1]) * 1.1))" "$STATED_NS")
cycles_of() {
  python3 -c "import sys; print(round(float(sys.argv[1]) / 1.25))" "$1"
}

# Check one run's log: its name, the latency in ns, and keep (the rate must hold) or above (the rate is measured).
# Prints the result line and returns 1 when the run failed or its log cannot be read.
check_run() {
  local log=$1
  local latency=$2
  local kind=$3
  local status cycles figure fit errors others verdict

  if [ ! -s "$log" ] || [ ! -s "$log.status" ]; then
    echo "FAIL: $latency ns, no log or exit status in $log"
    return 1
  fi
  status=$(cat "$log.status")
  cycles=$(sed -n -E "s/^read latency ([0-9]+) fabric cycles \(${latency} ns\)$/\1/p" "$log")
  figure=$(sed -n -E "s/^FIGURE latency_window_cycles ([0-9]+)$/\1/p" "$log")
  fit=$(sed -n -E "s/^windows [0-9]+ to [0-9]+: ([0-9.]+) core cycles per window \(fit\), ([0-9.]+) \(first to last\)$/\1 fit, \2 first to last/p" "$log")
  if [ "$cycles" != "$(cycles_of "$latency")" ]; then
    echo "FAIL: $latency ns, the log gives no read latency of $(cycles_of "$latency") fabric cycles"
    return 1
  fi
  if [ "$(grep -c "^FIGURE latency_window_cycles " "$log")" -ne 1 ] || [ -z "$figure" ] || [ -z "$fit" ]; then
    echo "FAIL: $latency ns, no single FIGURE latency_window_cycles line or fit in the log (exit $status)"
    grep -m 3 "^ERROR" "$log"
    return 1
  fi
  if grep -q "^BENCH PASS$" "$log"; then
    errors=0
  else
    errors=$(sed -n -E "s/^BENCH FAIL: ([0-9]+) errors$/\1/p" "$log")
    if [ -z "$errors" ]; then
      echo "FAIL: $latency ns, the run did not end with BENCH PASS or BENCH FAIL (exit $status)"
      return 1
    fi
  fi

  # A run that keeps the rate passes the bench and gives exactly the goal
  if [ "$kind" = keep ]; then
    if [ "$status" -ne 0 ] || [ "$errors" -ne 0 ] || [ "$figure" -ne "$goal" ]; then
      echo "FAIL: $latency ns ($cycles fabric cycles): $figure core cycles per window ($fit), goal $goal," \
        "exit $status, $errors errors"
      grep -m 3 "^ERROR" "$log"
      return 1
    fi
    echo "pass: $latency ns ($cycles fabric cycles): $figure core cycles per window ($fit), goal $goal, rate kept"
    return 0
  fi

  # Above the stated latency the only error allowed is the bench's own report of the missed goal
  others=$(grep "^ERROR" "$log" | grep -v -c -E "\]: ${figure} core cycles per window at ${latency} ns read latency, goal ${goal}$")
  if [ "$figure" -gt "$goal" ] && [ "$errors" -eq 1 ] && [ "$others" -eq 0 ]; then
    verdict="rate falls"
  elif [ "$figure" -eq "$goal" ] && [ "$errors" -eq 0 ] && [ "$status" -eq 0 ]; then
    verdict="rate kept"
  else
    echo "FAIL: $latency ns ($cycles fabric cycles): $figure core cycles per window, goal $goal, exit $status," \
      "$errors errors besides or other than the missed goal"
    grep -m 3 "^ERROR" "$log"
    return 1
  fi
  echo "pass: $latency ns ($cycles fabric cycles): $figure core cycles per window ($fit), goal $goal, $verdict"
}

# Damaged copies of the last run's logs, each of which the check must fail
if [ "$mode" = test ]; then
  stated_log=$build/latency_${STATED_NS}.log
  if [ ! -s "$stated_log" ]; then
    echo "test: FAIL, no log of the stated latency in $build (make bench-latency writes it)"
    exit 1
  fi
  mkdir -p "$build/damaged"
  damaged=$build/damaged/latency_${STATED_NS}.log
  failed=0
  expect_failure() {
    local what=$1
    local latency=${2:-$STATED_NS}
    local kind=${3:-keep}
    local output
    if output=$(check_run "$damaged" "$latency" "$kind"); then
      echo "test: FAIL, the check passes $what: $output"
      failed=$((failed + 1))
    else
      echo "test: $what fails as it must: $(echo "$output" | head -n 1)"
    fi
  }

  sed -E "s/^FIGURE latency_window_cycles .*/FIGURE latency_window_cycles $((goal + 64))/" "$stated_log" > "$damaged"
  cp "$stated_log.status" "$damaged.status"
  expect_failure "a figure 64 cycles above the goal"

  grep -v "^FIGURE latency_window_cycles " "$stated_log" > "$damaged"
  expect_failure "a log without its figure"

  head -n 20 "$stated_log" > "$damaged"
  expect_failure "a log cut off after 20 lines"

  cp "$stated_log" "$damaged"
  echo 124 > "$damaged.status"
  expect_failure "a passing log with the exit status of a time-out"

  sed -E "s/^read latency [0-9]+ fabric cycles/read latency 480 fabric cycles/" "$stated_log" > "$damaged"
  echo 0 > "$damaged.status"
  expect_failure "a run at another read latency"

  # The run above the stated latency with a tile word wrong besides the missed goal
  above_log=$build/latency_${above_ns}.log
  damaged=$build/damaged/latency_${above_ns}.log
  if [ ! -s "$above_log" ]; then
    echo "test: FAIL, no log of the latency above the stated one in $build"
    exit 1
  fi
  sed -E -e "s/^BENCH FAIL: ([0-9]+) errors$/BENCH FAIL: 2 errors/" -e "s/^BENCH PASS$/BENCH FAIL: 1 errors/" \
    -e "s/^(FIGURE latency_window_cycles .*)/ERROR 1.000 ns [latency]: word 100 differs\n\1/" "$above_log" > "$damaged"
  echo 1 > "$damaged.status"
  expect_failure "a run above the stated latency with a wrong word" "$above_ns" above

  echo "test: 6 damaged logs, $failed passed the check"
  [ "$failed" -eq 0 ] || exit 1
  exit 0
fi

# Build the bench for the level
mkdir -p "$build"
commit=$(git rev-parse --short HEAD)
if [ -n "$(git status --porcelain -- tb rtl "$design")" ]; then
  commit="$commit with local changes in tb, rtl or $design"
fi
echo "run: $design, core_clk $period ns, goal $goal core cycles a window, commit $commit"
echo "run: building the bench in $build/bench"
start=$(date +%s)
rm -rf "$build/bench"
if ! timeout 1800 verilator --binary --timing --timescale 1ns/1ps -Wno-fatal -Wno-lint -Wno-style -j "$jobs" \
    -MAKEFLAGS "OPT_FAST=-O0 OPT_SLOW=-O0 OPT_GLOBAL=-O0" "${defines[@]}" --top-module tuxford_sru_tb \
    -Mdir "$build/bench" "${rtl[@]}" "${models[@]}" "${bench[@]}" > "$build/bench.build.log" 2>&1; then
  tail -n 20 "$build/bench.build.log"
  echo "run: FAIL, the bench did not build (log in $build/bench.build.log)"
  exit 1
fi
echo "run: built in $(( $(date +%s) - start )) s"

# Run both latencies side by side, each with a time limit
run_bench() {
  local latency=$1
  local log=$build/latency_${latency}.log
  local status=0
  local begin
  begin=$(date +%s.%N)
  timeout 600 "$build/bench/Vtuxford_sru_tb" +test=latency "+period_ns=$period" "+read_latency_ns=$latency" \
    > "$log" 2>&1 || status=$?
  echo "$status" > "$log.status"
  python3 -c "import sys; print('%.1f' % (float(sys.argv[2]) - float(sys.argv[1])))" "$begin" "$(date +%s.%N)" \
    > "$log.seconds"
}
echo "run: latency runs at $STATED_NS ns and $above_ns ns"
for latency in "$STATED_NS" "$above_ns"; do
  rm -f "$build/latency_${latency}.log" "$build/latency_${latency}.log.status" "$build/latency_${latency}.log.seconds"
  run_bench "$latency" &
done
wait

# Check both runs
failed=0
for latency in "$STATED_NS" "$above_ns"; do
  kind=above
  [ "$latency" = "$STATED_NS" ] && kind=keep
  log=$build/latency_${latency}.log
  echo "$latency ns: run took $(cat "$log.seconds") s, exit $(cat "$log.status")"
  grep -E "^desc_done intervals after the fill" "$log" | sed "s/^/$latency ns: /"
  check_run "$log" "$latency" "$kind" || failed=$((failed + 1))
done
echo "run: 2 runs, $failed failed, logs in $build"
[ "$failed" -eq 0 ] || exit 1
exit 0
