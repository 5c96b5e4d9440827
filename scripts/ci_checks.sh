#!/usr/bin/env bash
# Project checks run on every landing
set -u
cd "$(dirname "$0")/.."

passed=0
failed=0
failures=()

# run one named step and count it
step() {
  local name=$1
  shift
  echo "=== ${name}: $*"
  local start=$SECONDS
  if "$@"; then
    passed=$((passed + 1))
    echo "=== ${name}: passed in $((SECONDS - start)) s"
  else
    failed=$((failed + 1))
    failures+=("${name}")
    echo "=== ${name}: FAILED in $((SECONDS - start)) s"
  fi
}

# judge a sign-off run by its verdict line
signoff_step() {
  local log=$1
  shift
  mkdir -p "$(dirname "${log}")"
  signoff run "$@" 2>&1 | tee "${log}"
  local status=${PIPESTATUS[0]}
  local verdict
  verdict=$(grep -E '^SIGNOFF (PASS|OPEN|PARTIAL|FAIL|ERROR)' "${log}" | tail -n 1)
  echo "verdict: ${verdict:-none}"
  [ "${status}" -eq 0 ] && [ -n "${verdict}" ] && ! grep -qE '^SIGNOFF (FAIL|ERROR)' <<<"${verdict}"
}

ci_logs=build/ci
mkdir -p "${ci_logs}"

# specification documents build cleanly
step docs make -s docs

# reference model tests
step model_tests python3 -m pytest -q tests

# unit bench of the descriptor cache's register words
step cache_words_bench make -s cache-words-bench

# function checks at both levels, side by side
function_level() {
  signoff_step "${ci_logs}/function_$1.log" "signoff/$1.toml" \
    --only "${SIGNOFF_FUNCTION_CHECKS:-lock,design,bench,coverage,mutants}" -j "${SIGNOFF_CORES:-7}" \
    --out "build/signoff/$1.function" > "${ci_logs}/function_$1.out" 2>&1
}
function_level tx_port &
slice_job=$!
function_level tsn_tx &
top_job=$!
step function_tx_port wait "${slice_job}"
cat "${ci_logs}/function_tx_port.out"
step function_tsn_tx wait "${top_job}"
cat "${ci_logs}/function_tsn_tx.out"

# proofs of the mutation survivors, each beside a control that has to differ
step mutant_proofs make -s mutant-proofs

# layout flow at full size, as far as it reaches
step flow make -s ci-flow

# routed netlists against the RTL
for level in tx_port tsn_tx; do
  step "equivalence_${level}" make -s "equivalence-${level}"
done

# constraints and taps on the placed layouts
for level in tx_port tsn_tx; do
  step "early_${level}" signoff_step "${ci_logs}/early_${level}.log" \
    "signoff/${level}.toml" --early "build/${level}/placed.def" --out "build/signoff/${level}.early"
done

# floorplan and scan targets on the placed layouts
step floorplan make -s check-floorplan

# stepping B: the patched sources, their tests, the metal-only change and its proofs
step stepb_tests make -s stepb-tests
step stepb_bench make -s stepb-bench
step stepb make -s stepb
step equivalence_tx_port_b make -s equivalence-tx_port_b
step frozen_tx_port_b signoff_step "${ci_logs}/frozen_tx_port_b.log" \
  signoff/tx_port_b.toml --only frozen --out build/signoff/tx_port_b.frozen
step xor_front make -s xor-front
step mutant_proofs_b make -s mutant-proofs-b

echo
if [ "${failed}" -gt 0 ]; then
  echo "failed steps: ${failures[*]}"
fi
echo "${passed} passed, ${failed} failed"
[ "${failed}" -eq 0 ]
