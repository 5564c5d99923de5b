#!/bin/bash
# Build and check the Murphi models of the command crossing, the replay pipeline and the issue wait
set -u

here=$(cd "$(dirname "$0")" && pwd)
build=${BUILD:-/var/cache/tonlesap/murphi}
threads=2
limit=300

if ! command -v rumur >/dev/null; then
  echo "FAIL rumur not found (Debian package rumur)"
  exit 1
fi
mkdir -p "$build"

# check NAME MODEL EXPECT [CONSTANT VALUE]...
# EXPECT is pass, or fail for a variant that must show its counterexample
failures=0
check() {
  local name=$1
  local model=$2
  local expect=$3
  shift 3
  local source="$build/$name.m"
  cp "$here/$model" "$source"
  while [ $# -ge 2 ]; do
    if ! grep -q "^const $1: " "$source"; then
      echo "FAIL $name: no constant $1 in $model"
      failures=$((failures + 1))
      return
    fi
    sed -i "s/^const $1: .*;/const $1: $2;/" "$source"
    shift 2
  done

  if ! rumur --threads $threads --pack-state off --colour off -o "$build/$name.c" "$source" >"$build/$name.gen.log" 2>&1; then
    echo "FAIL $name: rumur could not generate the verifier (see $build/$name.gen.log)"
    failures=$((failures + 1))
    return
  fi
  if ! cc -O2 -mcx16 -o "$build/$name" "$build/$name.c" -lpthread >"$build/$name.cc.log" 2>&1; then
    echo "FAIL $name: the verifier did not compile (see $build/$name.cc.log)"
    failures=$((failures + 1))
    return
  fi

  local start=$SECONDS
  timeout $limit "$build/$name" >"$build/$name.log" 2>&1
  local status=$?
  local seconds=$((SECONDS - start))
  local states
  states=$(grep -E '^[[:space:]]*[0-9]+ states, ' "$build/$name.log" | awk '{print $1}')
  local error
  error=$(sed -n '/error trace for the error/,$p' "$build/$name.log" | sed -n '2,4p' | grep -m1 . | sed 's/^[[:space:]]*//; s|^[^ ]*/||')

  # A time-out, a crash or a missing summary is never a result.
  if [ $status -eq 124 ] || [ -z "$states" ]; then
    echo "FAIL $name: no result (exit $status after ${seconds}s, see $build/$name.log)"
    failures=$((failures + 1))
    return
  fi
  if grep -q 'No error found' "$build/$name.log" && [ $status -eq 0 ]; then
    result=pass
  elif grep -q 'error(s) found' "$build/$name.log"; then
    result=fail
  else
    echo "FAIL $name: unrecognised verifier output (exit $status, see $build/$name.log)"
    failures=$((failures + 1))
    return
  fi

  if [ "$result" = "$expect" ]; then
    echo "ok   $name: $result as expected, $states states, ${seconds}s ${error:+($error)}"
  else
    echo "FAIL $name: $result, expected $expect, $states states, ${seconds}s ${error:+($error)}"
    failures=$((failures + 1))
  fi
}

check cdc_command cdc_command.m pass
check cdc_own_reset_only cdc_command.m fail VARIANT 1
check cdc_busy_cleared_by_apb cdc_command.m fail VARIANT 2
check cdc_two_rising_flops cdc_command.m fail VARIANT 3
check replay_pipeline replay_pipeline.m pass
check replay_raw_only replay_pipeline.m fail O2_FAULT true
check replay_forward_two replay_pipeline.m fail FORWARD_DEPTH 2
check replay_steal_ignores_writes replay_pipeline.m fail O5_FAULT true
check issue_wait issue_wait.m pass
check issue_wait_base issue_wait.m fail PASSED_LIMIT 0
check issue_wait_reads_only issue_wait.m fail MASK_READS_ONLY true
check issue_wait_exact issue_wait.m fail WAIT_BOUND 36

if [ $failures -ne 0 ]; then
  echo "model: $failures check(s) failed"
  exit 1
fi
echo "model: all checks as expected"
