#!/usr/bin/env bash
# Bad input for the last_read test: a copy of the RTL whose frame reader
# ignores issue_done, so it issues one more read in the grant cycle of a
# frame's last read. The run must pass on the RTL as it is and fail on the
# copy with a bench error.
set -uo pipefail
cd "$(dirname "$0")/../.."

source=${RTL_DIR:-rtl}
scratch=${BUILD_DIR:-build/tb}/last_read_fault
rm -rf "$scratch"
mkdir -p "$scratch/good" "$scratch/bad"
cp -r "$source" "$scratch/good/rtl"
cp -r "$source" "$scratch/bad/rtl"
if ! patch -s -p1 -d "$scratch/bad" < tests/cases/issue_done_stuck.patch; then
  echo "the fault no longer applies to $source/frame_reader.sv"
  exit 1
fi

# Control run on the RTL as it is
if ! BUILD_DIR=$scratch/good/tb RTL_DIR=$scratch/good/rtl tb/run.sh last_read; then
  echo "last_read fails on the RTL as it is, so the fault proves nothing"
  exit 1
fi

BUILD_DIR=$scratch/bad/tb RTL_DIR=$scratch/bad/rtl tb/run.sh last_read
log=$scratch/bad/tb/run.short_flush,last_read.log
if [[ ! -f $log ]]; then
  echo "the bench did not run on the faulty copy"
  exit 1
fi
if ! grep -q '^BENCH FAIL' "$log"; then
  echo "last_read passed with issue_done ignored"
  exit 1
fi
grep -m 3 '^error:' "$log"
grep -m 1 '^BENCH FAIL' "$log"
echo "last_read fails with issue_done ignored"
