#!/usr/bin/env bash
# The checks that run at every landing. Each step is run even when an earlier one failed, so that the log
# shows every miss; the last line counts them.
cd "$(dirname "$0")/.."
build=${FBC_BUILD:-build/fbc}
out=build/signoff
mkdir -p "$out"
passed=0
failed=0
failures=""

step() {
  local name=$1
  shift
  echo "=== $name: $*"
  local started=$SECONDS
  if "$@"; then
    passed=$((passed + 1))
    echo "=== $name: passed in $((SECONDS - started)) s"
  else
    failed=$((failed + 1))
    failures="$failures $name"
    echo "=== $name: FAILED in $((SECONDS - started)) s"
  fi
}

# reference model and the generated cases
step model python3 model/test_fbc_model.py
step cases sh -c 'python3 tests/cases/gen_cases.py && git diff --exit-code -- tests/cases'

# function: design, bench, coverage and mutants
step function signoff run signoff/fbc.toml --only lock,design,bench,coverage,mutants --out "$out/function"

# the flow at full size through detailed routing
step flow make final
step floorplan-targets make check-floorplan
step early signoff run signoff/fbc.toml --early "$build/3_place.def" --out "$out/early"

# the routed design: constraints, macros, supplies, routes and slack, against signoff/pending
step layout signoff run signoff/fbc.toml --only placement,macros,grid,routing,sdc,constrained,exceptions,slack \
  --out "$out/layout"

# the last netlist of the flow against the RTL
step equivalence make equiv-final

echo "failed steps:${failures:- none}"
echo "$passed passed, $failed failed"
[ "$failed" -eq 0 ]
