#!/usr/bin/env bash
set -uo pipefail
root=$(cd "$(dirname "$0")/.." && pwd)
cd "$root"
out=${FLAT_OUT:-build/flat}
corners=${FLAT_CORNERS:-SS TT FF}
export FLAT_OUT=$out

error() {
  echo "FLAT ERROR: $*"
  exit 2
}

command -v sta > /dev/null || error "no sta on the path"
[ -n "${FLOW_HOME:-}" ] || error "FLOW_HOME is not set, so the kit's Liberty cannot be found"
mkdir -p "$out" || error "cannot write $out"

# one session for each corner, four threads each, one after the other
status=0
for corner in $corners; do
  rm -rf "${out:?}/$corner" "$out/$corner.log"
  FLAT_CORNER=$corner timeout 3600 sta -threads 4 -no_init -exit scripts/flat_timing.tcl > "$out/$corner.log" 2>&1
  code=$?
  grep '^FLAT ' "$out/$corner.log"
  if ! grep -q "^FLAT COMPLETE: $corner:" "$out/$corner.log"; then
    echo "FLAT ERROR: $corner: the session stopped with exit status $code, see $out/$corner.log"
    status=2
  elif [ $code -ne 0 ] && [ $status -eq 0 ]; then
    status=1
  fi
done
[ $status -eq 2 ] && exit 2

# budget against the worst actual of each slice port over the four contexts and every corner. The inside
# figures are the latest and earliest external delay that the slice side of each pin could take, for a rebudget
tables=()
for corner in $corners; do
  [ -s "$out/$corner/ports.tsv" ] || error "no port figures from $corner"
  tables+=("$out/$corner/ports.tsv")
done
awk -F'\t' -v OFS='\t' -v summary="$out/port_budgets.txt" '
  FNR == 1 {
    if ($0 != "corner\tinstance\tpin\tdirection\tmean_ps\tbudget_max_ps\tbudget_min_ps\tactual_max_ps\tactual_min_ps\tstatus\tinside_max_ps\tinside_min_ps") {
      print "FLAT ERROR: unexpected header in " FILENAME > "/dev/stderr"
      broken = 1
      exit
    }
    next
  }
  {
    port = $3
    sub(/\[[0-9]+\]$/, "", port)
    key = port SUBSEP $4
    if (!(key in name)) {
      order[++ports] = key
      name[key] = port
      direction[key] = $4
      budget_max[key] = $6
      budget_min[key] = $7
    }
    if (!((key, $3) in seen)) { seen[key, $3] = 1; bits[key]++ }
    context = $2 " " $1 " " $3
    if ($10 == "ok" || $10 == "over") {
      timed[key]++
      if (!(key in worst_max) || $8 + 0 > worst_max[key]) { worst_max[key] = $8 + 0; where_max[key] = context }
      if (!(key in worst_min) || $9 + 0 < worst_min[key]) { worst_min[key] = $9 + 0; where_min[key] = context }
      if ($11 == "-" || $12 == "-") {
        print "FLAT ERROR: no inside figure for a timed pin in " FILENAME > "/dev/stderr"
        broken = 1
        exit
      }
      if (!(key in inside_max) || $11 + 0 < inside_max[key]) inside_max[key] = $11 + 0
      if (!(key in inside_min) || $12 + 0 > inside_min[key]) inside_min[key] = $12 + 0
    } else if ($10 == "constant" || $10 == "unloaded" || $10 == "untimed") {
      count[key, $10]++
    } else {
      print "FLAT ERROR: unparsed status " $10 " in " FILENAME > "/dev/stderr"
      broken = 1
      exit
    }
  }
  END {
    if (broken) exit 2
    if (!ports) { print "FLAT ERROR: no slice pin in the port figures" > "/dev/stderr"; exit 2 }
    print "port", "direction", "pins", "budget_max_ps", "actual_max_ps", "max_context", "margin_max_ps",
      "budget_min_ps", "actual_min_ps", "min_context", "margin_min_ps", "constant", "unloaded", "untimed",
      "inside_max_ps", "inside_min_ps"
    format = "%-12s %-9s %5s %7s %9s %-34s %8s %7s %9s %-34s %8s %7s %7s  %s\n"
    printf format, "port", "direction", "pins", "max", "actual", "where", "margin", "min", "actual", "where", "margin",
      "in_max", "in_min", "note" > summary
    failed = 0
    for (i = 1; i <= ports; i++) {
      key = order[i]
      note = ""
      split("constant unloaded untimed", kinds, " ")
      for (k = 1; k <= 3; k++) {
        kinds_count[k] = count[key, kinds[k]] + 0
        if (kinds_count[k]) note = note kinds_count[k] " " kinds[k] " "
      }
      if (kinds_count[3]) failed++
      if (key in worst_max) {
        margin_max = budget_max[key] - worst_max[key]
        margin_min = worst_min[key] - budget_min[key]
        if (margin_max < 0 || margin_min < 0) { failed++; note = note "OVER" }
        print name[key], direction[key], bits[key], budget_max[key], sprintf("%.1f", worst_max[key]), where_max[key],
          sprintf("%.1f", margin_max), budget_min[key], sprintf("%.1f", worst_min[key]), where_min[key], sprintf("%.1f", margin_min),
          kinds_count[1], kinds_count[2], kinds_count[3], sprintf("%.1f", inside_max[key]), sprintf("%.1f", inside_min[key])
        printf format, name[key], direction[key], bits[key], budget_max[key], sprintf("%.1f", worst_max[key]), where_max[key],
          sprintf("%.1f", margin_max), budget_min[key], sprintf("%.1f", worst_min[key]), where_min[key], sprintf("%.1f", margin_min),
          sprintf("%.1f", inside_max[key]), sprintf("%.1f", inside_min[key]), note > summary
      } else {
        print name[key], direction[key], bits[key], budget_max[key], "-", "-", "-", budget_min[key], "-", "-", "-",
          kinds_count[1], kinds_count[2], kinds_count[3], "-", "-"
        printf format, name[key], direction[key], bits[key], budget_max[key], "-", "not timed", "-", budget_min[key], "-", "not timed", "-",
          "-", "-", note > summary
      }
    }
    exit failed ? 1 : 0
  }
' "${tables[@]}" > "$out/port_budgets.tsv"
code=$?
[ $code -eq 2 ] && exit 2

# arrival at the four slice clock pins, for the rebudget of the slice's clock latency
latency_tables=()
for corner in $corners; do
  [ "$(awk 'NR > 1' "$out/$corner/slice_clocks.tsv" 2> /dev/null | wc -l)" -eq 4 ] || error "no clock pin figures from $corner"
  latency_tables+=("$out/$corner/slice_clocks.tsv")
done
awk 'FNR > 1 || NR == 1' "${latency_tables[@]}" > "$out/slice_clocks.tsv"
awk -F'\t' 'NR > 1 && (!($1 in late) || $5 + 0 > late[$1]) {late[$1] = $5 + 0; where[$1] = $2; budget = $3}
  END {for (corner in late) printf "FLAT INFO: slice clock pins: latest arrival %.1f ps at %s (%s), %s ps in the slice constraints\n", late[corner], corner, where[corner], budget}' \
  "$out/slice_clocks.tsv"
cat "$out/port_budgets.txt"
if [ $code -ne 0 ]; then
  echo "FLAT FAIL: port budgets: a slice pin is over budget or untimed in some context, see $out/port_budgets.txt"
  status=1
else
  echo "FLAT PASS: port budgets: every timed slice pin within budget in all four contexts at $corners"
fi

if [ $status -eq 0 ]; then
  echo "FLAT PASS: every check passed at $corners"
else
  echo "FLAT FAIL: a limit was violated, see the FAIL lines above"
fi
exit $status
