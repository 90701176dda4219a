#!/usr/bin/env bash
set -euo pipefail

root=$(cd "$(dirname "$0")/.." && pwd)
work=$root/build/models
mkdir -p "$work"

# TOOLS

if ! command -v rumur > /dev/null; then
  apt-get update
  apt-get install -y rumur
fi

# ONE CHECK

failures=0

figures() {
  sed -n 's/^[[:space:]]*\([0-9]*\) states, \([0-9]*\) rules fired in \([0-9]*\)s\./\1 states, \2 rules, \3 s/p' "$1"
}

reason() {
  grep -m 1 -E 'Assertion failed|invariant .* failed|liveness property .* violated|read of undefined|error' "$1" \
    | sed 's/^[[:space:]]*//'
}

# The verifier is cut at five minutes, and a model that passes must say so in its log.
check() {
  local name=$1 source=$2 expected=$3 threads=$4
  local log=$work/$name.log
  local status=0
  local result

  if ! rumur --quiet --threads "$threads" --deadlock-detection off --pack-state off \
         --output "$work/$name.c" "$source" > "$work/$name.build.log" 2>&1 \
     || ! cc -std=c11 -O2 -mcx16 -o "$work/$name" "$work/$name.c" -lpthread \
         >> "$work/$name.build.log" 2>&1; then
    cat "$work/$name.build.log"
    printf '%-36s %s\n' "$name" "does not build"
    failures=$((failures + 1))
    return
  fi

  timeout 300 "$work/$name" > "$log" 2>&1 || status=$?

  if [ "$status" -eq 124 ]; then
    result="ran past five minutes"
  elif [ -z "$expected" ]; then
    if [ "$status" -eq 0 ] && grep -q 'No error found' "$log"; then
      result=passed
    else
      result="failed: $(reason "$log")"
    fi
  elif [ "$status" -ne 0 ] && grep -qF "$expected" "$log"; then
    result="failed as expected"
  else
    result="did not fail with: $expected"
  fi

  case $result in
    passed|"failed as expected") ;;
    *) failures=$((failures + 1)) ;;
  esac
  printf '%-36s %-20s %s\n' "$name" "$result" "$(figures "$log")"
}

# The copy takes the other reading of one constant, which must stop the run with the message
# given. One thread keeps the search breadth first, so the trace is a shortest one.
flip() {
  local model=$1 constant=$2 expected=$3
  local copy=$work/${model}_$constant.m

  sed "s/^  $constant: true;/  $constant: false;/" "$root/model/$model.m" > "$copy"
  if [ "$(grep -c "^  $constant: false;" "$copy")" -ne 1 ]; then
    printf '%-36s %s\n' "${model}_$constant" "constant not found"
    failures=$((failures + 1))
    return
  fi
  check "${model}_$constant" "$copy" "$expected" 1
}

# MODELS

check credit_link "$root/model/credit_link.m" "" 4
check pipeline "$root/model/pipeline.m" "" 4

# OTHER READINGS

flip credit_link RESERVE_AT_TAIL "line-ring entry overwritten"
flip credit_link RESPONSE_AFTER_SEND "translation from before a core reset taken for a new page"
flip credit_link FLUSH_SENDS_BURST 'invariant "discarded entry has its line coming" failed'

flip pipeline FLUSH_FREES_ARRIVED 'invariant "no table holds an entry of a dropped load" failed'
flip pipeline RESPONSE_BYPASS 'invariant "unit drains to idle without a flush" failed'
flip pipeline FLUSH_CANCELS_READ "extract takes an entry of a dropped load"
flip pipeline FLUSH_MOVES_EXTRACT "extract reads a line of another burst"

if [ "$failures" -ne 0 ]; then
  echo "$failures check(s) failed, logs in $work"
  exit 1
fi
echo "all checks as expected, logs in $work"
