#!/usr/bin/env bash
# Ordering and replay model checks

set -u

root=$(cd "$(dirname "$0")/../.." && pwd)
source_dir=$root/model/murphi
build_dir=$root/build/model
threads=4
time_limit=300
failures=0

mkdir -p "$build_dir"

if ! command -v rumur > /dev/null; then
  echo "FAIL rumur is not installed (apt package rumur)"
  exit 1
fi

# Generate, compile and run one model, then compare its verdict with the one expected
check() {
  local name=$1
  local model=$2
  local expect=$3
  local log=$build_dir/$name.log

  echo "[$name] generating C with rumur"
  if ! rumur --quiet --threads "$threads" --pack-state off \
      --deadlock-detection stuck --output "$build_dir/$name.c" "$model" > "$log" 2>&1; then
    echo "[$name] FAIL rumur rejected the model, see $log"
    failures=$((failures + 1))
    return
  fi

  echo "[$name] compiling"
  if ! cc -O2 -mcx16 -o "$build_dir/$name" "$build_dir/$name.c" -lpthread >> "$log" 2>&1; then
    echo "[$name] FAIL compile error, see $log"
    failures=$((failures + 1))
    return
  fi

  echo "[$name] checking, limit ${time_limit} s"
  local start=$SECONDS
  timeout "$time_limit" "$build_dir/$name" > "$log" 2>&1
  local status=$?
  local seconds=$((SECONDS - start))
  local states
  states=$(grep -Eo '[0-9]+ states, [0-9]+ rules fired' "$log" | tail -n 1)

  if [ "$status" -eq 124 ]; then
    echo "[$name] FAIL did not finish in ${time_limit} s"
    failures=$((failures + 1))
  elif [ "$expect" = pass ]; then
    if [ "$status" -eq 0 ] && grep -q 'No error found' "$log"; then
      echo "[$name] PASS ${states:-no state count} in ${seconds} s"
    else
      echo "[$name] FAIL exit $status, see $log"
      grep -A 2 'error trace for' "$log" | sed -n 3p
      failures=$((failures + 1))
    fi
  else
    local found
    found=$(grep -A 2 'error trace for' "$log" | sed -n 3p | sed 's/^[[:space:]]*//')
    if [ "$status" -ne 0 ] && echo "$found" | grep -qE "$expect"; then
      echo "[$name] PASS counterexample as expected: $found (${states:-no state count})"
    else
      echo "[$name] FAIL the broken variant did not give \"$expect\" (exit $status), see $log"
      failures=$((failures + 1))
    fi
  fi
}

# Write a broken variant with one constant set to true
variant() {
  local model=$1
  local constant=$2
  local output=$build_dir/$(basename "$model" .m)_$constant.m
  sed "s/^  $constant: false;/  $constant: true;/" "$source_dir/$model" > "$output"
  if ! grep -q "^  $constant: true;" "$output"; then
    echo "[$constant] FAIL constant not found in $model" >&2
    return 1
  fi
  echo "$output"
}

# Check the clean models
check lsu_messages "$source_dir/lsu_messages.m" pass
check lsu_pick "$source_dir/lsu_pick.m" pass

# Check that each broken variant is caught
while read -r model constant expect; do
  name=$(basename "$model" .m)_$constant
  if file=$(variant "$model" "$constant"); then
    check "$name" "$file" "$expect"
  else
    failures=$((failures + 1))
  fi
done <<'EOF'
lsu_messages.m BUG_DROP_REPLAY_WHILE_ASLEEP replay credit conserved|logged order|logged one|deadlock
lsu_messages.m BUG_MODE_IGNORES_STORES not outstanding|not the one returned|no store outstanding
lsu_messages.m BUG_ARBITER_FIXED_PRIORITY passed over twice
lsu_messages.m BUG_MODE_WAITS_FOR_SKID deadlock
lsu_messages.m BUG_REWRITE_KEEPS_REPLAY_QUEUES tag of the old loop
lsu_messages.m BUG_STORE_STAGE_IGNORES_LOADS store grants in a row
lsu_pick.m BUG_OUTPUT_WAITS_FOR_EMPTY release rate fell below
lsu_pick.m BUG_STOP_LEVEL_SHORT tag FIFO overflow
lsu_pick.m BUG_JOINT_RELEASE_CHECKS_ONE_OUTPUT overwrote an output word
EOF

if [ "$failures" -ne 0 ]; then
  echo "model checks: $failures failed"
  exit 1
fi
echo "model checks: all passed"
