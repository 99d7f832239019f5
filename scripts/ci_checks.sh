#!/usr/bin/env bash
# -----------------------------------------------------------------------------
# ci_checks.sh : landing checks, one line a step
# -----------------------------------------------------------------------------

set -u
mkdir -p build/ci
passed=0
failed=0
failures=""

step() {
  local name=$1
  shift
  local log=build/ci/$name.log
  local start=$SECONDS
  if "$@" > "$log" 2>&1; then
    passed=$((passed + 1))
    echo "PASS  $name ($((SECONDS - start)) s)"
  else
    failed=$((failed + 1))
    failures="$failures $name"
    echo "FAIL  $name ($((SECONDS - start)) s), end of $log:"
    tail -25 "$log" | sed 's/^/      /'
  fi
}

# A sign-off run passes only on its own verdict line.
signoff_step() {
  local log=$1
  shift
  "$@" > "$log.out" 2>&1
  local status=$?
  cat "$log.out"
  [ $status -eq 0 ] && grep -q '^SIGNOFF PARTIAL' "$log.out"
}

# function
step bench       signoff_step build/ci/bench make bench

# synthesis and layout through placement
step synth       make synth
step count       make count count_test
step place       make place_checks
step equivalence make equivalence-flow
step early       signoff_step build/ci/early make early

# the north-south derivative through placement, from the same netlist
step place_ns       make place_checks CONFIG=ppm_demapper_ns
step equivalence_ns make equivalence-flow CONFIG=ppm_demapper_ns
step early_ns       signoff_step build/ci/early_ns make early CONFIG=ppm_demapper_ns

# the x8 derivative, from its own RTL and netlist, through placement
step bench_x8       signoff_step build/ci/bench_x8 make bench CONFIG=ppm_demapper_x8
step synth_x8       make synth count CONFIG=ppm_demapper_x8
step place_x8       make place_checks CONFIG=ppm_demapper_x8
step equivalence_x8 make equivalence-flow CONFIG=ppm_demapper_x8
step early_x8       signoff_step build/ci/early_x8 make early CONFIG=ppm_demapper_x8

# the extended-temperature grade, from the same netlist, through placement
step design_xt      signoff_step build/ci/design_xt signoff run signoff/ppm_demapper_xt.toml --only lock,design --out build/xt/signoff/design
step place_xt       make place_checks CONFIG=ppm_demapper_xt
step equivalence_xt make equivalence-flow CONFIG=ppm_demapper_xt
step early_xt       signoff_step build/ci/early_xt make early CONFIG=ppm_demapper_xt
step margin_xt      make sram_margin sram_margin_test CONFIG=ppm_demapper_xt

# project checks on the placed netlist
step checks      make project-checks

echo "ci: $passed passed, $failed failed"
[ $failed -eq 0 ]
