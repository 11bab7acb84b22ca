#!/usr/bin/env bash
# Landing checks
set -u
cd "$(dirname "$0")/.."

passed=0
failed=0
failures=()

# run one step and count it
step() {
  local name=$1
  shift
  echo "=== ${name}: $*"
  local start=$SECONDS
  if "$@"; then
    passed=$((passed + 1))
    echo "=== ${name}: PASS ($((SECONDS - start)) s)"
  else
    failed=$((failed + 1))
    failures+=("${name}")
    echo "=== ${name}: FAIL ($((SECONDS - start)) s)"
  fi
}

# judge a sign-off verdict line: PARTIAL or OPEN passes, FAIL and ERROR do not
signoff_step() {
  local log=$1
  shift
  "$@" 2>&1 | tee "${log}"
  local status=${PIPESTATUS[0]}
  [ "${status}" -eq 0 ] && tail -n 1 "${log}" | grep -Eq 'SIGNOFF (PASS|PARTIAL|OPEN)'
}

mkdir -p build/ci

step lock_design_bench_shard signoff_step build/ci/shard_bench.log \
  signoff run signoff/rse_shard.toml --only lock,design,bench,mutants --out build/signoff/rse_shard.ci
step lock_design_bench_top signoff_step build/ci/top_bench.log \
  signoff run signoff/rse_top.toml --only lock,design,bench,mutants --out build/signoff/rse_top.ci
step place_shard make place-rse_shard
step equivalence_shard make eqcheck-place-rse_shard
step floorplan_shard make check-floorplan-rse_shard
step early_shard signoff_step build/ci/shard_early.log \
  signoff run signoff/rse_shard.toml --early build/rse_shard/flow/placed.def --out build/signoff/rse_shard.early
step shard_views make views-rse_shard
step synth_top make synth-rse_top
step early_top signoff_step build/ci/top_early.log \
  signoff run signoff/rse_top.toml --early build/rse_top/synth/synth.v --out build/signoff/rse_top.early

echo
if [ "${failed}" -gt 0 ]; then
  echo "failed steps: ${failures[*]}"
fi
echo "ci: ${passed} passed, ${failed} failed"
[ "${failed}" -eq 0 ]
