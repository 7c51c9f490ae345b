#!/usr/bin/env bash
# Run every unit testbench, a few at a time.
set -uo pipefail

root=$(cd "$(dirname "$0")/../.." && pwd)
cd "$root"
jobs=${UNIT_JOBS:-4}
logs=build/unit_logs
mkdir -p "$logs"

# run the benches in parallel
names=()
for bench in tests/unit/*_tb.sv; do
  names+=("$(basename "$bench" _tb.sv)")
done
if ((${#names[@]} == 0)); then
  echo "run_all.sh: no unit benches found"
  echo "0 passed, 1 failed"
  exit 1
fi
printf '%s\n' "${names[@]}" | xargs -P "$jobs" -I{} bash -c \
  'tests/unit/run.sh {} > '"$logs"'/{}.log 2>&1; echo "run_all.sh: {} finished"'

# count the results
passed=0
failed=0
for name in "${names[@]}"; do
  if grep -q "UNIT PASS" "$logs/$name.log" && ! grep -q "UNIT FAIL" "$logs/$name.log"; then
    echo "PASS $name"
    passed=$((passed + 1))
  else
    echo "FAIL $name (see $logs/$name.log)"
    failed=$((failed + 1))
  fi
done
echo "$passed passed, $failed failed"
((failed == 0))
