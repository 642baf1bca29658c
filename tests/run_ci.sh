#!/usr/bin/env bash
# every step runs, and the run fails if any one fails.
# Two lanes run side by side: the function checks on four threads, and the
# layout flow with its checks on the rest.
set -uo pipefail
cd "$(dirname "$0")/.."

cores="${NUM_CORES:-8}"
function_cores=4
log_dir=build/ci
mkdir -p "$log_dir"

step() {
  local lane="$1"
  local name="$2"
  shift 2
  local start=$SECONDS
  if "$@" > "$log_dir/$name.log" 2>&1; then
    echo "PASS  $name ($((SECONDS - start)) s)" | tee -a "$log_dir/$lane.result"
  else
    {
      echo "FAIL  $name ($((SECONDS - start)) s), last lines of $log_dir/$name.log:"
      tail -15 "$log_dir/$name.log" | sed 's/^/      /'
    } | tee -a "$log_dir/$lane.result"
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

function_lane() {
  step function lock signoff lock
  step function docs docs
  step function test-lane make -f tests/lane.mk test-lane
  step function test-slice make -f tests/slice.mk test-slice
  step function test-apb make -f tests/apb.mk test-apb
  step function test-top make -f tests/top.mk test-top
  step function bench-long make -f tests/bench_long.mk test-bench-long LONG_JOBS="$function_cores"
  step function function-top signoff run signoff/inr_top.toml \
    --only "${CI_FUNCTION_CHECKS:-lock,design,bench,coverage,mutants}" -j "$function_cores" --out "$log_dir/function-top"
  step function function-slice signoff run signoff/inr_slice.toml \
    --only lock,design,bench,coverage,mutants -j "$function_cores" --out "$log_dir/function-slice"
}

# the layout checks of a routed level: supplies, macros, routing, parasitics
# and the timing checks that catch an unconstrained endpoint, an exception
# that matches nothing and slack that signoff/pending doesn't list
layout_checks=placement,macros,grid,routing,antenna,parasitics,corners,slack,clocks,electrical,sdc,constrained,exceptions
# at the top the early run above judges sdc, constrained and exceptions on the
# placed database, and the whole run judges clocks
layout_checks_top=placement,macros,grid,routing,antenna,parasitics,corners,slack,electrical

flow_lane() {
  step flow flow-slice make NUM_CORES="$cores" place-slice check-slice report-slice route-slice views-slice check-routed-slice
  step flow early-slice signoff run signoff/inr_slice.toml --early build/inr_slice/3_place.def -j "$cores" --out "$log_dir/early-slice"
  step flow layout-slice signoff run signoff/inr_slice.toml --only "$layout_checks" -j "$cores" --out "$log_dir/layout-slice"
  step flow equiv-slice make equiv-slice
  step flow equiv-slice-fault make equiv-slice-bad
  step flow flow-top make NUM_CORES="$cores" place-top check-top report-top route-top check-routed-top
  step flow early-top signoff run signoff/inr_top.toml --early build/inr_top/3_place.def -j "$cores" --out "$log_dir/early-top"
  step flow layout-top signoff run signoff/inr_top.toml --only "$layout_checks_top" -j "$cores" --out "$log_dir/layout-top"
  step flow equiv-top make equiv-top
  step flow test-layout-checks make test-layout-checks
  step flow flat-timing make flat-timing \
    FLAT_TOP_SPEF="$log_dir/layout-top/parasitics/SS.spef" FLAT_SLICE_SPEF="$log_dir/layout-slice/parasitics/SS.spef"
  step flow gate-sim make gate-sim
  step flow gate-sim-faults make gate-sim-bad
}

# a whole run holds about 7.5 GB under build/ at its peak; with less free
# space the layout steps stop part way with "No space left on device"
disk_need_gb="${CI_DISK_NEED_GB:-10}"
disk_free_gb=$(df -Pk "$log_dir" | awk 'NR == 2 { print int($4 / 1048576) }')
if [ -z "$disk_free_gb" ] || [ "$disk_free_gb" -lt "$disk_need_gb" ]; then
  echo "FAIL  disk: ${disk_free_gb:-unknown} GB free under build/, $disk_need_gb GB needed; no step was run"
  echo "ci: 0 passed, 23 not run"
  exit 1
fi
echo "disk: $disk_free_gb GB free under build/, $disk_need_gb GB needed"

rm -f "$log_dir/function.result" "$log_dir/flow.result"
step flow macro-views make macro-views
function_lane &
function_pid=$!
flow_lane
wait "$function_pid"

passed=$(cat "$log_dir/function.result" "$log_dir/flow.result" | grep -c '^PASS')
failed=$(cat "$log_dir/function.result" "$log_dir/flow.result" | grep -c '^FAIL')
if [ "$failed" -ne 0 ]; then
  echo "failed steps: $(grep -h '^FAIL' "$log_dir/function.result" "$log_dir/flow.result" | awk '{ print $2 }' | tr '\n' ' ')"
fi
echo "ci: $passed passed, $failed failed"
[ "$failed" -eq 0 ] && [ "$passed" -eq 23 ]
