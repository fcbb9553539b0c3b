#!/usr/bin/env bash
# Checks of every landing, each counted; the last line gives the totals
set -u
cd "$(dirname "$0")/.."
out=build/ci
mkdir -p "$out"
passed=0
failed=0

step() {
  local name=$1
  shift
  echo "=== $name"
  if "$@" > "$out/$name.log" 2>&1; then
    passed=$((passed + 1))
    tail -3 "$out/$name.log"
    echo "pass  $name"
  else
    failed=$((failed + 1))
    tail -40 "$out/$name.log"
    echo "FAIL  $name"
  fi
}

# sign-off verdicts pass as PASS, OPEN or PARTIAL (exit 0)
verdict() {
  signoff run "$@"
}

step model python3 model/tnr_model.py --selftest
step cases bash -c "python3 tests/gen_cases.py && git diff --quiet --exit-code -- tests/cases"
step sram-model make check-sram-model check-sram-model-bad
step signoff-stripe verdict signoff/tnr_stripe.toml --only lock,design,bench,coverage,mutants --out build/signoff/ci_stripe
step signoff-top verdict signoff/tnr_top.toml --only lock,design,bench,coverage,mutants --out build/signoff/ci_top
step reset-x make check-reset-x check-reset-x-bad
step bench-x make check-bench-x check-bench-x-bad
step flow make ci-flow
step equivalence make equiv-stripe
step early-stripe verdict signoff/tnr_stripe.toml --early build/tnr_stripe/placed.def --out build/signoff/ci_early_stripe
step synth-top make synth-top
step early-top verdict signoff/tnr_top.toml --early build/tnr_top/synth.v --out build/signoff/ci_early_top

echo "$passed passed, $failed failed"
test "$failed" -eq 0
