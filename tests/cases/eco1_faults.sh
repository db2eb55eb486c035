#!/usr/bin/env bash
# Bad inputs for the error log tests of ECO 1: copies of the RTL and bench
# with the ECO's patches and one deliberate bug each. The bench run that
# holds the test a bug breaks must fail on it, in that test, and every run
# concerned must pass on the copy without a bug.
set -uo pipefail
cd "$(dirname "$0")/../.."

scratch=$(realpath -m "${BUILD_DIR:-build/tb}/eco1_faults")
rm -rf "$scratch"
mkdir -p "$scratch"

# Bug and the test that must report it; the bugs named on the command line
# only, if any
faults=(
  "eco1_reader_word log_words"
  "eco1_log_overwrite log_words"
  "eco1_clear_drops_event log_meet"
  "eco1_tie_reader log_meet"
  "eco1_abort_queue log_abort"
  "eco1_cfg_reset_keeps_log log_reset"
  "eco1_reset_late log_reset"
  "eco1_version axi"
)
if [[ $# -gt 0 ]]; then
  chosen=()
  for entry in "${faults[@]}"; do
    for wanted in "$@"; do
      [[ ${entry%% *} == "$wanted" ]] && chosen+=("$entry")
    done
  done
  if [[ ${#chosen[@]} -ne $# ]]; then
    echo "unknown bug among: $*"
    exit 1
  fi
  faults=("${chosen[@]}")
fi

# Copy of the release's rtl and tb with the ECO's patches and a bug, if named
make_copy() {
  local root=$1
  local fault=${2:-}
  mkdir -p "$root"
  cp -r rtl tb "$root/"
  for patch in eco/eco1/rtl.patch eco/eco1/tb.patch ${fault:+tests/cases/$fault.patch}; do
    if ! patch -s -p1 -d "$root" < "$patch"; then
      echo "$patch does not apply"
      return 1
    fi
  done
}

# Build a copy and run the tests named, each in its own run
bench() {
  local root=$1
  shift
  JOBS=2 BUILD_DIR=$root/build "$root/tb/run.sh" "$@" > "$root/bench.log" 2>&1
}

status=0
make_copy "$scratch/good" || exit 1
if ! bench "$scratch/good" log_words log_meet log_abort log_reset axi; then
  cat "$scratch/good/bench.log"
  echo "the error log tests fail on the ECO without a bug, so the bugs prove nothing"
  exit 1
fi

# Two copies at a time, each built with two threads
for entry in "${faults[@]}"; do
  read -r fault test <<< "$entry"
  make_copy "$scratch/$fault" "$fault" || exit 1
  bench "$scratch/$fault" "$test" &
  while [[ $(jobs -r | wc -l) -ge 2 ]]; do sleep 5; done
done
wait

for entry in "${faults[@]}"; do
  read -r fault test <<< "$entry"
  log=$(ls "$scratch/$fault"/build/run.*.log 2> /dev/null | grep -E "[.,]$test[.,]" | head -n 1)
  if [[ -z $log ]]; then
    echo "$fault: the run of $test did not start"
    status=1
  elif ! grep -q "^BENCH FAIL $test at" "$log"; then
    echo "$fault: $(basename "$log" .log | sed 's/^run\.//') did not fail in $test"
    grep -m 1 "^BENCH " "$log"
    status=1
  else
    echo "$fault: $(basename "$log" .log | sed 's/^run\.//') fails in $test"
    grep -m 1 "^BENCH FAIL" "$log"
  fi
done
if [[ $status -ne 0 ]]; then
  echo "the error log tests pass on some of their bugs"
  exit 1
fi
echo "the error log tests fail on each of their ${#faults[@]} bugs"
