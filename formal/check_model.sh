#!/usr/bin/env bash
# Check one Murphi model with rumur. With a third argument the run must fail
# on a property of that class (ownership, data, order, message, deadlock).
set -euo pipefail

model=$1
work=$2
expect=${3:-}
name=$(basename "$model" .m)
time_limit=${FORMAL_TIMEOUT:-300}

fail() {
  echo "FAIL $name: $*"
  exit 1
}

command -v rumur > /dev/null || fail "rumur is not installed (Debian package rumur)"
command -v gcc > /dev/null || fail "gcc is not installed"
test -f "$model" || fail "$model does not exist"
mkdir -p "$work"

rumur --quiet "$model" --output "$work/$name.c" > "$work/rumur.log" 2>&1 \
  || { cat "$work/rumur.log"; fail "rumur could not translate $model"; }
gcc -std=c11 -O2 -mcx16 "$work/$name.c" -o "$work/$name" -lpthread > "$work/gcc.log" 2>&1 \
  || { tail -n 20 "$work/gcc.log"; fail "the verifier did not compile"; }

status=0
timeout "$time_limit" "$work/$name" > "$work/run.log" 2>&1 || status=$?
explored=$(grep -E "^[[:space:]]+[0-9]+ states, [0-9]+ rules fired in [0-9]+s" "$work/run.log" \
           | tail -n 1 | sed -E 's/^[[:space:]]+([0-9]+) states, [0-9]+ rules fired in ([0-9]+)s\./\1 states in \2 s/' || true)
(( status != 124 )) || fail "did not finish within $time_limit s"

# The first error the verifier reports, as it names it
found=$(grep -m 1 -E "Assertion failed: |invariant \".*\" failed|liveness property \".*\" violated|read of undefined|deadlock|overflow|out of range" \
        "$work/run.log" | sed -E 's/^[[:space:]]+//' || true)

if [[ -z $expect ]]; then
  if (( status == 0 )) && grep -q "No error found" "$work/run.log"; then
    echo "PASS $name: no error, $explored"
    exit 0
  fi
  fail "${found:-verifier exited with status $status}, see $work/run.log"
fi

classes=${expect//,/|}
if (( status != 0 )) && grep -qE "(Assertion failed: [^ ]+: |invariant \"|liveness property \")($classes):" "$work/run.log"; then
  echo "PASS $name: fails as it must, $found"
  exit 0
fi
if (( status == 0 )); then
  fail "the planted fault went unnoticed, $explored"
fi
fail "expected a failure of class $expect, got: ${found:-status $status}, see $work/run.log"
