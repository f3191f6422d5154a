#!/usr/bin/env bash
set -uo pipefail
root=$(cd "$(dirname "$0")/../.." && pwd)
cd "$root"
out=build/flat/test
corner=${FLAT_TEST_CORNER:-SS}
failures=0

verdict() {
  local ok=$1
  shift
  if [ "$ok" = 1 ]; then
    echo "FLAT TEST PASS: $*"
  else
    echo "FLAT TEST FAIL: $*"
    failures=$((failures + 1))
  fi
}

# one run of the check at one corner: NAME [VARIABLE=VALUE ...], leaves NAME.log and the exit status in code
run_case() {
  local name=$1
  shift
  env "$@" FLAT_OUT=$out/$name FLAT_CORNERS=$corner bash scripts/flat_timing.sh > "$out/$name.log" 2>&1
  code=$?
  grep '^FLAT \(FAIL\|ERROR\)' "$out/$name.log" | sed 's/^/  /' | cut -c1-200
}

rm -rf "$out"
mkdir -p "$out"

# good input: every step runs and the table holds every slice port, whatever the limits say
run_case good
log=$out/good.log
complete=0
grep -q "^FLAT COMPLETE: $corner:" "$log" && ! grep -q '^FLAT ERROR' "$log" && [ $code -le 1 ] && complete=1
for step in 'hold WNS' 'clk arrival spread' 'mean clk arrival' 'slice pins over budget' 'port budgets'; do
  grep -q "^FLAT \(PASS\|FAIL\): .*$step" "$log" || complete=0
done
if [ "$corner" = SS ]; then
  grep -q '^FLAT \(PASS\|FAIL\): SS: setup WNS' "$log" || complete=0
  grep -q '^FLAT \(PASS\|FAIL\): SS: latest clk arrival' "$log" || complete=0
fi
[ "$(grep -c "^FLAT INFO: $corner: clk pin of " "$log")" -eq 4 ] || complete=0
groups=0
tabled=0
if [ -s "$out/good/$corner/ports.tsv" ] && [ -s "$out/good/port_budgets.tsv" ]; then
  groups=$(awk -F'\t' 'NR > 1 {sub(/\[[0-9]+\]$/, "", $3); print $3}' "$out/good/$corner/ports.tsv" | sort -u | wc -l)
  tabled=$(awk 'NR > 1' "$out/good/port_budgets.tsv" | wc -l)
fi
[ "$groups" -gt 0 ] && [ "$groups" -eq "$tabled" ] || complete=0
verdict $complete "good input: $corner ran to the end with exit status $code, $tabled of $groups slice port groups tabled"

# tightened budget: the first port group that meets both its budgets gets one of them 5 ps inside its worst actual
pick=$(awk -F'\t' 'NR > 1 && $7 != "-" && $7 >= 0 && $11 >= 0 {print $1, $2, "max", $5; exit}' "$out/good/port_budgets.tsv" 2> /dev/null)
if [ -z "$pick" ]; then
  verdict 0 "tightened budget: no slice port meets its budgets on the good input, so none can be pushed over"
else
  read -r port direction side actual <<< "$pick"
  budget=$(awk -v value="$actual" 'BEGIN {printf "%d", value - 5}')
  slice_sdc=${FLAT_SLICE_SDC:-constraints/vru_slice.func.sdc}
  sed "s/^\(set_${direction}_delay .* -$side \)[-0-9.]*\( .*\)$/\1$budget\2/" "$slice_sdc" > "$out/tight.sdc"
  changed=$(diff "$slice_sdc" "$out/tight.sdc" | grep -c '^>')
  run_case tight FLAT_SLICE_SDC=$out/tight.sdc
  over=0
  awk -F'\t' -v port="$port" '$1 == port && $7 < 0 {found = 1} END {exit !found}' "$out/tight/port_budgets.tsv" 2> /dev/null && over=1
  before=$(awk -F'\t' '$10 == "over"' "$out/good/$corner/ports.tsv" | wc -l)
  after=$(awk -F'\t' '$10 == "over"' "$out/tight/$corner/ports.tsv" 2> /dev/null | wc -l)
  ok=0
  [ "$changed" -eq 1 ] && [ $code -eq 1 ] && [ $over -eq 1 ] && [ "$after" -gt "$before" ] && grep -q '^FLAT FAIL: port budgets' "$out/tight.log" && ok=1
  verdict $ok "tightened budget: $direction max delay $budget ps against $port at $actual ps gives exit status $code, pins over budget $before before and $after after"
fi

# slice constraints without the clock latency, which the rebudget must carry
slice_sdc=${FLAT_SLICE_SDC:-constraints/vru_slice.func.sdc}
sed '/set_clock_latency -source/d' "$slice_sdc" > "$out/no_latency.sdc"
run_case no_latency FLAT_SLICE_SDC=$out/no_latency.sdc
ok=0
[ $code -eq 2 ] && grep -q "^FLAT ERROR: $corner: .*no source latency of clk" "$out/no_latency.log" && ! grep -q '^FLAT COMPLETE' "$out/no_latency.log" && ok=1
verdict $ok "slice constraints without the clock latency give exit status $code"

# missing parasitics of the slice
run_case missing FLAT_SLICE_SPEF=$out/no_such_%s.spef
ok=0
[ $code -eq 2 ] && grep -q "^FLAT ERROR: $corner: FLAT_SLICE_SPEF names" "$out/missing.log" && ! grep -q '^FLAT COMPLETE' "$out/missing.log" && ok=1
verdict $ok "missing slice SPEF gives exit status $code"

# a slice SPEF cut after its first net, which leaves the rest of the slices without parasitics
template=${FLAT_SLICE_SPEF:-build/vru_slice/8_final_%s.spef}
awk '{print} /^\*END/ {exit}' "${template//%s/$corner}" > "$out/cut.spef"
run_case cut FLAT_SLICE_SPEF=$out/cut.spef
ok=0
[ $code -eq 2 ] && grep -q "^FLAT ERROR: $corner: .*lack parasitics" "$out/cut.log" && ! grep -q '^FLAT COMPLETE' "$out/cut.log" && ok=1
verdict $ok "slice SPEF cut after one net gives exit status $code"

if [ $failures -ne 0 ]; then
  echo "FLAT TEST: $failures cases misbehaved"
  exit 1
fi
echo "FLAT TEST: the check ran on the good input and rejected every bad one"
