#!/usr/bin/env bash
# every step runs, and the run fails if any one fails
set -uo pipefail
cd "$(dirname "$0")/.."

cores="${NUM_CORES:-8}"
log_dir=build/ci
mkdir -p "$log_dir"
passed=0
failed=0
failed_steps=()

step() {
  local name="$1"
  shift
  local start=$SECONDS
  if "$@" > "$log_dir/$name.log" 2>&1; then
    passed=$((passed + 1))
    echo "PASS  $name ($((SECONDS - start)) s)"
  else
    failed=$((failed + 1))
    failed_steps+=("$name")
    echo "FAIL  $name ($((SECONDS - start)) s), last lines of $log_dir/$name.log:"
    tail -15 "$log_dir/$name.log" | sed 's/^/      /'
  fi
}

docs() {
  local file
  for file in doc/*.rst README.md runs/*.rst; do
    [ -e "$file" ] || continue
    case "$file" in
      *.rst) python3 -m docutils --halt=warning "$file" /dev/null || return 1 ;;
    esac
  done
}

step lock signoff lock
step docs docs
step test-lane make -f tests/lane.mk test-lane
step test-slice make -f tests/slice.mk test-slice
step test-apb make -f tests/apb.mk test-apb
step test-top make -f tests/top.mk test-top
step function-top signoff run signoff/inr_top.toml --only "${CI_FUNCTION_CHECKS:-lock,design,bench,mutants}" -j "$cores" --out "$log_dir/function-top"
step function-slice signoff run signoff/inr_slice.toml --only lock,design,bench -j "$cores" --out "$log_dir/function-slice"
step flow-slice make NUM_CORES="$cores" place-slice check-slice views-slice report-slice
step early-slice signoff run signoff/inr_slice.toml --early build/inr_slice/3_place.def -j "$cores" --out "$log_dir/early-slice"
step flow-top make NUM_CORES="$cores" place-top check-top report-top
step early-top signoff run signoff/inr_top.toml --early build/inr_top/3_place.def -j "$cores" --out "$log_dir/early-top"

if [ "$failed" -ne 0 ]; then
  echo "failed steps: ${failed_steps[*]}"
fi
echo "ci: $passed passed, $failed failed"
[ "$failed" -eq 0 ]
