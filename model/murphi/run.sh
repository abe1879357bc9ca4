#!/bin/sh
# Protocol model check: each model as designed, then each broken variant, which must fail.
set -u

model_dir=$(cd "$(dirname "$0")" && pwd)
build_dir=${MODEL_BUILD_DIR:-$model_dir/../../build/murphi}
threads=${MODEL_THREADS:-2}
time_limit=${MODEL_TIME_LIMIT:-300}

passed=0
failed=0

report() {
  echo "$1 $2: $3"
  if [ "$1" = PASS ]; then
    passed=$((passed + 1))
  else
    failed=$((failed + 1))
  fi
}

# check MODEL FAULT MESSAGE
# FAULT 0 must finish with no error and every cover hit. Any other FAULT must stop with MESSAGE.
check() {
  name=$1
  fault=$2
  message=$3
  tag=${name}_fault$fault
  source=$build_dir/$tag.m
  log=$build_dir/$tag.log

  sed "s/^  FAULT: 0;\$/  FAULT: $fault;/" "$model_dir/$name.m" > "$source"
  if ! grep -q "^  FAULT: $fault;\$" "$source"; then
    report FAIL "$tag" "no FAULT constant to set"
    return
  fi
  if ! rumur --threads "$threads" --pack-state off --output "$build_dir/$tag.c" "$source" \
       > "$build_dir/$tag.rumur.log" 2>&1; then
    report FAIL "$tag" "rumur failed, see $build_dir/$tag.rumur.log"
    return
  fi
  if ! cc -O2 -mcx16 -pthread -o "$build_dir/$tag" "$build_dir/$tag.c" > "$build_dir/$tag.cc.log" 2>&1; then
    report FAIL "$tag" "cc failed, see $build_dir/$tag.cc.log"
    return
  fi

  start=$(date +%s)
  timeout "$time_limit" "$build_dir/$tag" > "$log" 2>&1
  status=$?
  seconds=$(($(date +%s) - start))
  states=$(sed -n 's/^[[:space:]]*\([0-9][0-9]*\) states, .*/\1/p' "$log" | tail -n 1)
  figures="${states:-no} states, $seconds s"

  if [ "$status" -eq 124 ]; then
    report FAIL "$tag" "time-out after $time_limit s ($figures)"
  elif [ "$fault" -eq 0 ]; then
    if [ "$status" -eq 0 ] && grep -q "No error found" "$log" && ! grep -q "not hit" "$log"; then
      report PASS "$tag" "no error ($figures)"
    else
      report FAIL "$tag" "exit $status, $(grep -m 1 -A 2 'error trace for\|not hit' "$log" | tr -s '\t\n' '  ')"
    fi
  else
    if [ "$status" -eq 1 ] && grep -qF "$message" "$log"; then
      report PASS "$tag" "fails as it must: $message ($figures)"
    else
      report FAIL "$tag" "exit $status without \"$message\" ($figures)"
    fi
  fi
}

for tool in rumur cc timeout; do
  if ! command -v "$tool" > /dev/null 2>&1; then
    echo "FAIL $tool is not installed (apt-get install rumur gcc coreutils)"
    echo "model check: 0 passed, 1 failed"
    exit 1
  fi
done
mkdir -p "$build_dir"

# designs
check cpd_msg 0 ""
check cpd_slice_cycle 0 ""

# broken variants of the message model
check cpd_msg 1 "entry names a beam not loaded for its O-RAN slot"
check cpd_msg 2 "entry of another symbol"
check cpd_msg 3 "wrong weights"
check cpd_msg 4 "load admitted whose weights did not reach the slices"
check cpd_msg 5 "wrong weights"
check cpd_msg 6 "later section took the PRB"

# broken variants of the cycle model
check cpd_slice_cycle 1 "clear waits for a read"
check cpd_slice_cycle 2 "write to a slot that is not writable"
check cpd_slice_cycle 3 "weight write starved by reads"
check cpd_slice_cycle 4 "weights of the watched beam are known once loaded"

echo "model check: $passed passed, $failed failed"
[ "$failed" -eq 0 ]
