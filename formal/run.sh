#!/usr/bin/env bash
set -euo pipefail

root="$(cd "$(dirname "${BASH_SOURCE[0]}")/.." && pwd)"
build="${FORMAL_BUILD:-$root/build/formal}"
mkdir -p "$build"

limit=300

for tool in rumur cc timeout; do
  if ! command -v "$tool" >/dev/null; then
    echo "FAIL: $tool is not installed (apt-get install -y rumur gcc coreutils)" >&2
    exit 1
  fi
done

failures=0

# the verifier's own report of the first error in a log
error_line() {
  grep -m 1 -E 'Assertion failed|Invariant .* failed|invariant .* failed|liveness property .* violated|^[[:space:]]*deadlock$|undefined value|out-of-range' "$1" \
    | sed -E 's/^[[:space:]]*//' || true
}

# run NAME MODEL EXPECT [CONSTANT=VALUE ...]
# EXPECT is "pass" or the text of the property that the variant must violate
run() {
  local name="$1" model="$2" expect="$3"
  shift 3
  local copy="$build/$name.m"
  local log="$build/$name.log"
  local threads=2

  cp "$root/formal/$model.m" "$copy"
  local setting constant value
  for setting in "$@"; do
    constant="${setting%%=*}"
    value="${setting#*=}"
    sed -i -E "s/^(  $constant :) [^;]+;/\1 $value;/" "$copy"
    if ! grep -q -E "^  $constant : $value;" "$copy"; then
      echo "FAIL $name: constant $constant not found in $model.m"
      failures=$((failures + 1))
      return
    fi
  done

  # one thread keeps the search breadth first, so a counterexample is shortest
  if [ "$expect" != pass ]; then
    threads=1
  fi

  if ! rumur --threads "$threads" --colour off --deadlock-detection stuck --max-errors 1 \
       --output "$build/$name.c" "$copy" >"$build/$name.rumur.log" 2>&1; then
    echo "FAIL $name: rumur could not translate the model (see $build/$name.rumur.log)"
    failures=$((failures + 1))
    return
  fi
  if ! cc -std=c11 -O2 -mcx16 -o "$build/$name" "$build/$name.c" -lpthread \
       >"$build/$name.cc.log" 2>&1; then
    echo "FAIL $name: the verifier did not compile (see $build/$name.cc.log)"
    failures=$((failures + 1))
    return
  fi

  local start end status=0
  start=$(date +%s)
  timeout "$limit" "$build/$name" >"$log" 2>&1 || status=$?
  end=$(date +%s)
  local states
  states=$(grep -E '^[[:space:]]*[0-9]+ states, [0-9]+ rules fired' "$log" | tail -n 1 | sed -E 's/^[[:space:]]*//' || true)

  if [ "$status" -eq 124 ]; then
    echo "FAIL $name: no result within $limit s"
    failures=$((failures + 1))
  elif [ "$expect" = pass ]; then
    if [ "$status" -eq 0 ] && grep -q 'No error found' "$log"; then
      echo "PASS $name: $states ($((end - start)) s)"
    else
      echo "FAIL $name: $(error_line "$log") (see $log)"
      failures=$((failures + 1))
    fi
  else
    local found
    found="$(error_line "$log")"
    if [ "$status" -ne 0 ] && [ -n "$found" ] && [[ "$found" == *"$expect"* ]]; then
      echo "PASS $name: fails as expected, $found, after $states"
    else
      echo "FAIL $name: expected a violation of \"$expect\", got \"$found\" (exit $status, see $log)"
      failures=$((failures + 1))
    fi
  fi
}

# batch and drain protocol: three batches with resets, then five batches of
# up to two rows without resets so that a list half is handed on, with the
# third batch held back by the slice or by the spine
five="BATCHES=5 MAX_ROWS=2 RESETS=0"
overflow="overflow: a beat arrived without room"
credits="credit counts within zero and the receiver's room"
run batch_protocol batch_protocol pass
run batch_five_batches batch_protocol pass $five
run batch_link_takes_third batch_protocol "list half reused while a batch owns it" $five LINK_HOLDS_TWO=false
run batch_release_out_of_order batch_protocol "list half reused while a batch owns it" $five RELEASE_IN_ORDER=false
run batch_spine_waits_for_half batch_protocol pass $five LINK_HOLDS_TWO=false SPINE_WAITS_FOR_HALF=true
run batch_spine_waits_out_of_order batch_protocol pass $five LINK_HOLDS_TWO=false SPINE_WAITS_FOR_HALF=true RELEASE_IN_ORDER=false
run batch_spine_waits_for_codes batch_protocol "list half reused while a batch owns it" $five LINK_HOLDS_TWO=false SPINE_WAITS_FOR_HALF=true SPINE_WAIT_COVERS_VERTICES=false
run batch_vtx_skips_undecoded batch_protocol "vertex beat of another batch" VTX_WAITS_FOR_DECODE=false
run batch_ring_one_row batch_protocol "deadlock" RING_ROWS=1
run batch_queue_one_entry batch_protocol "deadlock" QUEUE_ENTRIES=1
run batch_credits_before_open batch_protocol "deadlock" FIRST_CREDITS_AT_OPEN=false
run batch_sret_credit_at_write batch_protocol "$overflow" SRET_CREDIT_AT_READ=false
run batch_vret_credit_at_arrival batch_protocol "$overflow" VRET_CREDIT_AT_LAUNCH=false
run batch_sret_without_credit batch_protocol "$credits" SRET_NEEDS_CREDIT=false
run batch_counts_kept_in_reset batch_protocol "$credits" COUNTS_CLEARED_IN_RESET=false
run batch_takes_in_reset batch_protocol "transfer accepted in reset" DROPS_IN_RESET=false

# bank pipeline: four lanes with batches of one beat, then of two beats, and
# two lanes with batches of two full beats
hit="false hit: a slot of another key or batch"
run bank_pipeline bank_pipeline pass
run bank_two_banks bank_pipeline pass BANKS=2
run bank_shared_entry bank_pipeline pass SHARED_ENTRY=true
run bank_two_beats bank_pipeline pass POSITIONS=5
run bank_two_lanes bank_pipeline pass LANES=2
run bank_two_lanes_shared_entry bank_pipeline pass LANES=2 SHARED_ENTRY=true

# either rule of DR5 alone is enough
run bank_no_other_clear bank_pipeline pass POSITIONS=5 CLEAR_OTHER_VALID=false
run bank_youngest_first_unchecked bank_pipeline pass LANES=2 GRANT_OLDEST_FIRST=false CHECK_REPLAY_ORDER=false

run bank_merge_across_batches bank_pipeline "$hit" MERGE_ACROSS_BATCHES=true
run bank_bypass_across_batches bank_pipeline "$hit" BYPASS_ACROSS_BATCHES=true
run bank_no_clear_at_start bank_pipeline "$hit" CLEAR_AT_BATCH_START=false
run bank_bypass_falls_through bank_pipeline "$hit" SHARED_ENTRY=true BYPASS_OVERRIDES_ENTRY=false
run bank_youngest_first bank_pipeline "replay order: a younger lookup won the bank" GRANT_OLDEST_FIRST=false
run bank_dr5 bank_pipeline "$hit" POSITIONS=5 GRANT_OLDEST_FIRST=false CLEAR_OTHER_VALID=false CHECK_REPLAY_ORDER=false
run bank_dr5_two_lanes bank_pipeline "$hit" LANES=2 GRANT_OLDEST_FIRST=false CLEAR_OTHER_VALID=false CHECK_REPLAY_ORDER=false
run bank_sret_holds_remainder bank_pipeline "violated" SRET_SENDS_REMAINDER=false

if [ "$failures" -ne 0 ]; then
  echo "$failures model run(s) failed"
  exit 1
fi
echo "all model runs passed"
