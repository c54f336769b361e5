#!/usr/bin/env bash
# The checks that run at every landing. Each step is run even when an earlier one failed, so that the log
# shows every miss; the last line counts them. The model, case and function steps need no layout, so they run
# beside the layout flow, and the early, layout and equivalence steps run side by side once the flow is done.
# The 625 ps grade's steps (grade-*) do the same for its own layout, which is built beside the 680 ps grade's. The
# routing checks run one at a time, beside the other layout checks. Each step's output is printed whole when it
# ends.
cd "$(dirname "$0")/.."
build=${FBC_BUILD:-build/fbc}
out=build/signoff
logs=$out/ci
rm -rf "$logs"
mkdir -p "$logs"

# one step, its output in its own log and its exit status beside it
step() {
  local name=$1
  shift
  local started=$SECONDS
  {
    echo "=== $name: $*"
    "$@"
  } > "$logs/$name.log" 2>&1
  local status=$?
  echo "$status $((SECONDS - started))" > "$logs/$name.status"
  return $status
}

steps=(bench-source model cases function gating-bench grade-function grade-bench flow grade-flow floorplan-targets
  grade-floorplan-targets early grade-early layout equivalence netlist-benches grade-layout grade-checks routing
  grade-routing)

# the copy of tb/ with the bench patch, which the gating bench and the sign-off configurations take
step bench-source make bench-src

# reference model, generated cases, sign-off's function checks and the gating bench with its white-box runs,
# beside the flow
(
  step model python3 model/test_fbc_model.py
  step cases sh -c 'python3 tests/cases/gen_cases.py && python3 tests/cases/gen_retable.py && git diff --exit-code -- tests/cases'
  step function signoff run signoff/fbc.toml --only lock,design,bench,coverage,mutants --out "$out/function"
  step gating-bench make bench-gating
) &
front=$!

# the 625 ps grade's function checks, and its gating bench with the saturation runs at its period
(
  step grade-function signoff run signoff/fbc_1600.toml --only lock,design,bench --out "$out/grade-function"
  step grade-bench make grade-bench-gating
) &
grade_front=$!

# Both flows at full size through detailed routing, side by side, and the placed designs' targets
step grade-flow make grade-final &
grade_flow=$!
step flow make final
wait $grade_flow
step floorplan-targets make check-floorplan
step grade-floorplan-targets make grade-check-floorplan

# the early check on the placed DEF, the routed design's constraints, macros, supplies, routes and slack against
# tb/pending, the last netlist of the flow against the RTL, and the white-box, gating and saturation benches on
# that netlist
step early signoff run signoff/fbc.toml --early "$build/3_place.def" --out "$out/early" &
early=$!
step grade-early signoff run signoff/fbc_1600.toml --early build/fbc_1600/3_place.def --out "$out/grade-early" &
grade_early=$!
step equivalence make equiv-final &
equivalence=$!
step netlist-benches make check-whitebox-netlist check-gating-netlist check-saturation-netlist &
netlist=$!
step grade-layout signoff run signoff/fbc_1600.toml \
  --only placement,macros,grid,sdc,constrained,exceptions,slack,frozen --out "$out/grade-layout" &
grade_layout=$!
step grade-checks make grade-ci-checks &
grade_checks=$!

# The routing checks one at a time: two side by side took the machine's memory once another sign-off run was going
(
  step routing signoff run signoff/fbc.toml --only routing --out "$out/routing"
  step grade-routing signoff run signoff/fbc_1600.toml --only routing --out "$out/grade-routing"
) &
routing=$!
step layout signoff run signoff/fbc.toml --only placement,macros,grid,sdc,constrained,exceptions,slack \
  --out "$out/layout"
wait $early $grade_early $equivalence $netlist $front $grade_front $grade_layout $grade_checks $routing

passed=0
failed=0
failures=""
for name in "${steps[@]}"; do
  cat "$logs/$name.log"
  if [ -f "$logs/$name.status" ]; then
    read -r status seconds < "$logs/$name.status"
  else
    status=1
    seconds=0
  fi
  if [ "$status" -eq 0 ]; then
    passed=$((passed + 1))
    echo "=== $name: passed in $seconds s"
  else
    failed=$((failed + 1))
    failures="$failures $name"
    echo "=== $name: FAILED in $seconds s"
  fi
done
echo "failed steps:${failures:- none}"
echo "$passed passed, $failed failed"
[ "$failed" -eq 0 ]
