#!/usr/bin/env bash
set -u
level=$LEVEL
database=$DATABASE
openroad=${OPENROAD:-openroad -threads 4 -no_init -exit}
out=$BUILD/tests/floorplan
mkdir -p "$out"

if [ "$level" = vru_slice ]; then
  cases="turned_sram|SRAM .* stands in R180
north_pin|port link_valid is on the north edge on M5
broken_chain|does not reach a scan output
short_chain|chain [0-9] \\(slice\\) holds .* flops, the stitching report gives
stale_pending|lists vru_slice_scan_chain_length, but nothing fails under it
far_register|boundary register .* of link_data\\[0\\] is .* um from its pin"
else
  cases="turned_sram|SRAM .* stands in R180
turned_slice|u_slice_se stands in R0
west_pin_astray|port draw_valid .* outside the west span
open_keepout|keep-out has no routing obstruction on M3"
fi

passed=0
failed=0
while IFS='|' read -r mutation expected; do
  mutant=$out/$mutation.odb
  pending=signoff/pending
  # a pending row under which nothing fails, on the database as it stands
  if [ "$mutation" = stale_pending ]; then
    pending=$out/stale_pending.txt
    echo "vru_slice_scan_chain_length  a row with no miss under it" > "$pending"
    cp "$database" "$mutant"
  elif ! DATABASE=$database MUTATION=$mutation OUTPUT=$mutant $openroad -log "$out/$mutation.mutate.log" \
      tests/floorplan/mutate.tcl > /dev/null 2>&1; then
    echo "FAIL $mutation: the mutant could not be written, see $out/$mutation.mutate.log"
    failed=$((failed + 1))
    continue
  fi
  PENDING=$pending LEVEL=$level DATABASE=$mutant $openroad scripts/check_floorplan.tcl > "$out/$mutation.check.log" 2>&1
  status=$?
  if [ $status -ne 0 ] && grep -E -q "FLOORPLAN FAIL: .*$expected" "$out/$mutation.check.log"; then
    echo "PASS $mutation: rejected with '$(grep -E -m1 "FLOORPLAN FAIL: .*$expected" "$out/$mutation.check.log" | sed 's/^FLOORPLAN FAIL: //')'"
    passed=$((passed + 1))
  else
    echo "FAIL $mutation: exit $status, no line matching '$expected' in $out/$mutation.check.log"
    failed=$((failed + 1))
  fi
done <<< "$cases"

echo "$passed passed, $failed failed"
[ $failed -eq 0 ]
