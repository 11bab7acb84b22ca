#!/usr/bin/env bash
# Landing checks
set -u
cd "$(dirname "$0")/.."

passed=0
failed=0
failures=()
mkdir -p build/ci

# count one finished step
tally() {
  local name=$1 status=$2 seconds=$3
  if [ "${status}" -eq 0 ]; then
    passed=$((passed + 1))
    echo "=== ${name}: PASS (${seconds} s)"
  else
    failed=$((failed + 1))
    failures+=("${name}")
    echo "=== ${name}: FAIL (${seconds} s)"
  fi
}

# run one step in the foreground
step() {
  local name=$1
  shift
  echo "=== ${name}: $*"
  local start=$SECONDS
  "$@"
  tally "${name}" $? $((SECONDS - start))
}

# judge a sign-off run by its exit and its verdict: PASS, PARTIAL or OPEN
signoff_step() {
  local log=$1
  shift
  "$@" > "${log}" 2>&1
  local status=$?
  cat "${log}"
  [ "${status}" -eq 0 ] && tail -n 1 "${log}" | grep -Eq '^SIGNOFF (PASS|PARTIAL|OPEN)'
}

# write the SRAM power views that sign-off reads
step sram_power make sram-power

# start the benches and mutants of both levels, which take longest
echo "=== bench and mutants of both levels, in the background"
start_benches=$SECONDS
signoff_step build/ci/shard_bench.log \
  signoff run signoff/rse_shard.toml --only lock,design,bench,mutants -j 5 --out build/signoff/rse_shard.ci \
  > /dev/null 2>&1 &
shard_job=$!
signoff_step build/ci/top_bench.log \
  signoff run signoff/rse_top.toml --only lock,design,bench,mutants -j 5 --out build/signoff/rse_top.ci \
  > /dev/null 2>&1 &
top_job=$!

# place the shard and hold it to its targets meanwhile
step place_shard make place-rse_shard THREADS=4
step equivalence_shard make equivalence-place-rse_shard THREADS=4
step floorplan_shard make check-floorplan-rse_shard
step early_shard signoff_step build/ci/shard_early.log \
  signoff run signoff/rse_shard.toml --early build/rse_shard/flow/placed.def -j 4 --out build/signoff/rse_shard.early
step shard_views make views-rse_shard views-typical-rse_shard THREADS=4
step synth_top make synth-rse_top THREADS=4
step early_top signoff_step build/ci/top_early.log \
  signoff run signoff/rse_top.toml --early build/rse_top/synth/synth.v -j 4 --out build/signoff/rse_top.early \
  -D shard_views=build/rse_shard/flow/results/asap7/rse_shard/base

# measure how much of each level's RTL the benches reach
step coverage_shard signoff_step build/ci/shard_coverage.log \
  signoff run signoff/rse_shard.toml --only coverage -j 4 --out build/signoff/rse_shard.coverage
step coverage_top signoff_step build/ci/top_coverage.log \
  signoff run signoff/rse_top.toml --only coverage -j 4 --out build/signoff/rse_top.coverage \
  -D shard_views=build/rse_shard/flow/results/asap7/rse_shard/base

# collect the benches
wait "${shard_job}"
shard_status=$?
cat build/ci/shard_bench.log
tally bench_mutants_shard "${shard_status}" $((SECONDS - start_benches))
wait "${top_job}"
top_status=$?
cat build/ci/top_bench.log
tally bench_mutants_top "${top_status}" $((SECONDS - start_benches))

echo
if [ "${failed}" -gt 0 ]; then
  echo "failed steps: ${failures[*]}"
fi
echo "ci: ${passed} passed, ${failed} failed"
[ "${failed}" -eq 0 ]
