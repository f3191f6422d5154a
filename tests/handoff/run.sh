#!/usr/bin/env bash
set -uo pipefail
root=$(cd "$(dirname "$0")/../.." && pwd)
cd "$root"
level=${LEVEL:-vru_slice}
build=${BUILD:-build/$level}
corners=${CORNERS:-SS TT FF}
openroad_command=${OPENROAD:-openroad -threads 4 -no_init -exit}
views=build/handoff/$level
out=build/handoff-test/$level
failures=0

verdict() {
  local ok=$1
  shift
  if [ "$ok" = 1 ]; then
    echo "HANDOFF TEST PASS: $*"
  else
    echo "HANDOFF TEST FAIL: $*"
    failures=$((failures + 1))
  fi
}

if [ ! -d "$views" ]; then
  echo "HANDOFF TEST FAIL: no hand-off folder $views, run make handoff first"
  exit 1
fi
rm -rf "$out"
mkdir -p "$out"

# each case gets a copy of the hand-off folder, hard-linked file by file; a damaged file is written
# beside it and moved over its link, so the original views are never written through
copy_views() {
  cp -al "$views" "$out/$1"
  rm -f "$out/$1/check.txt" "$out/$1"/*.log
}

# the check on one copy, leaving its exit status in code and its error line in error
run_check() {
  LEVEL=$level BUILD=$build HANDOFF=$out/$1 CORNERS="$corners" $openroad_command -log "$out/$1.log" \
    scripts/handoff_check.tcl > /dev/null 2>&1
  code=$?
  error=$(grep '^error: ' "$out/$1/check.txt" 2> /dev/null | head -1)
}

# NAME DESCRIPTION PATTERN: the check must fail on the copy, with an error line that matches
expect_failure() {
  run_check "$1"
  local ok=0
  [ $code -ne 0 ] && [[ $error =~ $3 ]] && ok=1
  verdict $ok "$2: exit status $code, ${error:-no error line}"
}

# undamaged copy
copy_views good
run_check good
ok=0
[ $code -eq 0 ] && [ -z "$error" ] && grep -q '^result: pass$' "$out/good/check.txt" 2> /dev/null && ok=1
verdict $ok "undamaged copy: exit status $code, $(tail -1 "$out/good/check.txt" 2> /dev/null)"

# the first *D_NET block dropped from the TT parasitics
copy_views spef
spef=$out/spef/${level}_TT.spef
awk '/^\*D_NET / && !dropped {skip = 1; dropped = 1; next} skip && /^\*END/ {skip = 0; next} !skip' "$spef" > "$spef.new"
mv "$spef.new" "$spef"
before=$(grep -c '^\*D_NET ' "$views/${level}_TT.spef")
after=$(grep -c '^\*D_NET ' "$spef")
if [ "$after" -ne $((before - 1)) ]; then
  verdict 0 "dropped net: the SPEF holds $after nets against $before, so the damage did not take"
else
  expect_failure spef "TT SPEF without one *D_NET block" '^error: annotation at TT: 1 nets with loads have no parasitics'
fi

# the SS Liberty cut in half
copy_views liberty
liberty=$out/liberty/${level}_SS.lib
head -c $(($(stat -c %s "$liberty") / 2)) "$liberty" > "$liberty.new"
mv "$liberty.new" "$liberty"
expect_failure liberty "SS Liberty truncated" "^error: reading .*/${level}_SS.lib: "

# the FF parasitics missing
copy_views missing
rm "$out/missing/${level}_FF.spef"
expect_failure missing "FF SPEF missing" "^error: .*/${level}_FF.spef is missing or empty"

# the GDS without its last record
copy_views gds
gds=$out/gds/$level.gds
head -c -4 "$gds" > "$gds.new"
mv "$gds.new" "$gds"
expect_failure gds "GDS without ENDLIB" '^error: .* does not open with a HEADER record and close with ENDLIB'

# the slice's pin table with one pin moved by 0.1 um and one line that is not a row
if [ "$level" = vru_slice ]; then
  copy_views moved
  table=$out/moved/pin_order.rst
  awk -F, -v OFS=, 'NR == 11 {$6 = sprintf("%.3f", $6 + 0.1)} {print}' "$table" > "$table.new"
  mv "$table.new" "$table"
  expect_failure moved "pin table with a moved pin" '^error: pin order: rst_n at [0-9.]+ where the abstract gives'

  copy_views unparsed
  table=$out/unparsed/pin_order.rst
  { cat "$table"; echo "   clk on M4"; } > "$table.new"
  mv "$table.new" "$table"
  expect_failure unparsed "pin table with a stray line" "^error: pin order: unparsed line '   clk on M4'"
fi

if [ $failures -ne 0 ]; then
  echo "HANDOFF TEST FAIL: $failures cases of $level did not behave as expected, logs in $out"
  exit 1
fi
echo "HANDOFF TEST PASS: every case of $level behaved as expected"
