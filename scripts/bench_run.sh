#!/bin/sh
# Run of the top's bench
# Usage: bench_run.sh BENCH LOG TEST CASE_DIR PERIOD_NS [PLUSARG...]

bench=$1
log=$2
test=$3
case_dir=$4
period=$5
shift 5

start=$(date +%s)
"$bench" +verilator+seed+1 +test="$test" +case_dir="$case_dir" "$@" +period_ns="$period" > "$log" 2>&1
seconds=$(( $(date +%s) - start ))

# Pass only on a BENCH PASS line with no BENCH FAIL
if grep -qx "BENCH PASS" "$log" && ! grep -q "BENCH FAIL" "$log"; then
    echo "$test: PASS in $seconds s"
    exit 0
fi
grep -m 8 "ERROR" "$log"
echo "$test: FAIL in $seconds s, log $log"
exit 1
