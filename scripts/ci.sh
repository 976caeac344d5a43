#!/usr/bin/env bash
# Checks run on every landing; prints one line a check and a closing count
set -uo pipefail
cd "$(dirname "$0")/.."

build=${BUILD:-build}
log_dir=$build/ci
mkdir -p "$log_dir"
passed=0
failed=0
failed_names=()

step() {
  local name=$1
  shift
  local started=$SECONDS
  if "$@" > "$log_dir/$name.log" 2>&1; then
    passed=$((passed + 1))
    echo "PASS $name ($((SECONDS - started)) s)"
  else
    failed=$((failed + 1))
    failed_names+=("$name")
    echo "FAIL $name ($((SECONDS - started)) s); last lines of $log_dir/$name.log:"
    tail -25 "$log_dir/$name.log" | sed 's/^/    /'
  fi
}


# Reference model
step model_selftest python3 -m pytest -q model/test_model.py
design_cases=$(find tests/cases -mindepth 1 -maxdepth 1 -type d ! -name m16 | sort)
step cases_current python3 model/echidna_me_model.py $design_cases
step cases_base_table python3 model/echidna_me_model.py --vertical-step 2 $design_cases
step cases_m16 python3 model/echidna_me_model.py --match-pixels 16 tests/cases/m16/*/

# Release checks: design descriptions of the base and the grade, GDS comparison
step design_variants python3 scripts/check_design_variants.py
step release_checks python3 -m pytest -q tests/test_release_checks.py

# Function: bench on the RTL, with coverage and mutants
step signoff_function signoff run signoff/echidna_me.toml --only lock,design,bench,coverage,mutants --out "$build/ci/function"
step signoff_base_bench signoff run signoff/echidna_me_base.toml --only design,bench --out "$build/ci/base_bench"

# Flow through global placement, its equivalence proof and the early sign-off
step flow_global_place make ci-flow
step equivalence make equivalence-ci
step signoff_early make signoff-early
step floorplan_rules make check-floorplan
step own_targets make check-targets

# The 1.2 GHz grade through global placement and its early sign-off
step grade_global_place make LAYOUT=1200 ci-flow
step grade_signoff_early make LAYOUT=1200 signoff-early

# The 32-pixel netlists of the design and the base as released in 1.2
step netlists_as_released make compare-netlists

# The 4K 120 Hz derivative: its bench at 16 pixels a cycle, global placement and early sign-off
step m16_bench signoff run signoff/echidna_me_m16.toml --only lock,design,bench --out "$build/ci/m16_bench"
step m16_global_place make LAYOUT=m16 ci-flow
step m16_signoff_early make LAYOUT=m16 signoff-early

# Revision B0 of the 4K 240 Hz product: its bench with the SRAM clock gates, the equivalence of its
# netlist, global placement and early sign-off
step b0_bench signoff run signoff/echidna_me_b0.toml --only lock,design,bench --out "$build/ci/b0_bench"
step b0_equivalence make equivalence-synth-b0
step b0_global_place make LAYOUT=b0 ci-flow
step b0_signoff_early make LAYOUT=b0 signoff-early

echo "ci: $passed passed, $failed failed"
if [ "$failed" -ne 0 ]; then
  echo "failed: ${failed_names[*]}"
  exit 1
fi
