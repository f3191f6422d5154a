#!/usr/bin/env bash
# scan shift simulation of one level in Icarus: every chain must return its pattern after exactly its flop count
set -uo pipefail
root=$(cd "$(dirname "$0")/../.." && pwd)
cd "$root"
threads=${THREADS:-4}
stage=${SCAN_STAGE:-5_place}
margin=128

fail() {
  echo "SCAN FAIL: $*"
  exit 1
}

self_test=0
if [ "${1:-}" = --self-test ]; then
  self_test=1
  shift
fi
level=${1:-vru_slice}
case $level in
  vru_slice|vru) ;;
  *) fail "unknown level $level, vru_slice or vru" ;;
esac

# tools and the kit's cell models
for tool in openroad iverilog vvp timeout; do
  command -v $tool > /dev/null || fail "no $tool on the path"
done
[ -n "${FLOW_HOME:-}" ] || fail "FLOW_HOME is not set, so the kit's cell models cannot be found"
cells=$FLOW_HOME/platforms/asap7/verilog/stdcell
cell_models=()
for group in SEQ_RVT_TT_220101 INVBUF_RVT_TT_201020 SIMPLE_RVT_TT_201020 AO_RVT_TT_201020 OA_RVT_TT_201020; do
  [ -f "$cells/asap7sc7p5t_$group.v" ] || fail "no cell model $cells/asap7sc7p5t_$group.v"
  cell_models+=(-l "$cells/asap7sc7p5t_$group.v")
done

# chain lengths from a stitching report, one per line in chain order
chain_lengths() {
  local report=$1
  [ -f "$report" ] || return 1
  sed -n 's/^chain \([0-9][0-9]*\) .* flops \([0-9][0-9]*\) .*/\1 \2/p' "$report" |
    awk '$1 != NR - 1 {exit 1} {print $2}'
}

# netlist, cell models and port list of one database: DATABASE FOLDER [BYPASS]
write_netlist() {
  local database=$1 folder=$2 bypass=${3:-}
  [ -f "$database" ] || fail "no database $database"
  mkdir -p "$folder"
  local name
  name=$(basename "$(dirname "$database")")
  DATABASE=$database NETLIST=$folder/$name.v MODELS=$folder/models.v PORTS=$folder/ports.svh BYPASS=$bypass \
    openroad -threads "$threads" -no_init -exit tests/scan/netlist.tcl > "$folder/netlist.log" 2>&1 ||
    fail "the netlist of $database could not be written, see $folder/netlist.log"
  [ -s "$folder/$name.v" ] || fail "no netlist in $folder/$name.v"
}

# simulation of a level: LEVEL FOLDER SLICE_NETLIST, leaves run.log in FOLDER
simulate() {
  local level=$1 folder=$2 slice_netlist=${3:-}
  local slice_lengths top_lengths length slice index
  slice_lengths=$(chain_lengths build/vru_slice/reports/5_scan_chains.txt) ||
    fail "no chains in order in build/vru_slice/reports/5_scan_chains.txt"
  [ "$(wc -l <<< "$slice_lengths")" -eq 4 ] || fail "build/vru_slice/reports/5_scan_chains.txt lists no four chains"

  # chains in order with their owners; at the top chain 4k+4+j is chain j of slice k
  local owners=() lengths=()
  if [ "$level" = vru_slice ]; then
    for length in $slice_lengths; do
      owners+=(slice)
      lengths+=("$length")
    done
  else
    top_lengths=$(chain_lengths build/vru/reports/5_scan_chains.txt) ||
      fail "no chains in order in build/vru/reports/5_scan_chains.txt"
    [ "$(wc -l <<< "$top_lengths")" -eq 4 ] || fail "build/vru/reports/5_scan_chains.txt lists no four chains"
    for length in $top_lengths; do
      owners+=(spine)
      lengths+=("$length")
    done
    for slice in u_slice_nw u_slice_ne u_slice_sw u_slice_se; do
      index=0
      for length in $slice_lengths; do
        owners+=("$slice $index")
        lengths+=("$length")
        index=$((index + 1))
      done
    done
  fi
  local longest=0
  for length in "${lengths[@]}"; do
    [ "$length" -gt "$longest" ] && longest=$length
  done

  {
    echo "localparam CHAINS = ${#lengths[@]};"
    echo "localparam LONGEST = $longest;"
    echo "localparam MARGIN = $margin;"
    echo "localparam CYCLES = $((longest + 2 * margin));"
    echo "function automatic integer chain_length(input integer chain);"
    echo "  case (chain)"
    for index in "${!lengths[@]}"; do
      echo "    $index: chain_length = ${lengths[$index]};"
    done
    echo "    default: chain_length = 0;"
    echo "  endcase"
    echo "endfunction"
    echo "function automatic string chain_owner(input integer chain);"
    echo "  case (chain)"
    for index in "${!owners[@]}"; do
      echo "    $index: chain_owner = \"${owners[$index]}\";"
    done
    echo "    default: chain_owner = \"none\";"
    echo "  endcase"
    echo "endfunction"
  } > "$folder/chains.svh"

  local sources=("$folder/$level.v")
  [ -n "$slice_netlist" ] && sources+=("$slice_netlist")
  local started=$SECONDS
  iverilog -g2012 -o "$folder/scan_tb" -s scan_tb -I "$folder" tests/scan/scan_tb.sv "${sources[@]}" \
    tb/models/vru_regfile_model.sv tb/models/fakeregfile_*.sv -l "$folder/models.v" "${cell_models[@]}" \
    > "$folder/build.log" 2>&1 || { tail -20 "$folder/build.log"; fail "the simulation of $level does not build"; }
  local built=$SECONDS
  timeout 1800 vvp -n "$folder/scan_tb" > "$folder/run.log" 2>&1
  echo "exit $?" >> "$folder/run.log"
  echo "$folder ($stage): build $((built - started)) s, simulation $((SECONDS - built)) s"
}

# a run passes only on its closing line, with every chain passing and vvp ending cleanly
verdict() {
  local log=$1
  grep -E '^(chain|SCAN)' "$log"
  grep -q '^exit 0$' "$log" || fail "vvp ended with $(grep '^exit' "$log")"
  grep -q '^SCAN PASS$' "$log" || { grep -q '^SCAN FAIL' "$log" || echo "SCAN FAIL: the simulation gave no verdict"; exit 1; }
  grep -q 'FAIL$' "$log" && fail "a chain failed"
  exit 0
}

if [ "$self_test" = 0 ]; then
  out=build/scan/$level
  write_netlist build/$level/$stage.odb "$out"
  slice_netlist=
  if [ "$level" = vru ]; then
    write_netlist build/vru_slice/$stage.odb build/scan/vru/slice
    slice_netlist=build/scan/vru/slice/vru_slice.v
  fi
  simulate "$level" "$out" "$slice_netlist"
  verdict "$out/run.log"
fi

# bad input: the slice netlist with the first flop of chain 1 bypassed, one SI pin moved onto the net before it,
# must fail on chain 1 with the pattern one clock early and give the same lines as the clean netlist elsewhere.
# Every flop shifts through its inverting output, so the shorter chain may also turn the pattern over
out=build/scan/self_test
rm -rf "$out"
first=$(sed -n 's/^chain 1 .* first \([^ ]*\) last .*/\1/p' build/vru_slice/reports/5_scan_chains.txt)
length=$(sed -n 's/^chain 1 .* flops \([0-9][0-9]*\) .*/\1/p' build/vru_slice/reports/5_scan_chains.txt)
[ -n "$first" ] && [ -n "$length" ] || fail "no chain 1 in build/vru_slice/reports/5_scan_chains.txt"
write_netlist build/vru_slice/$stage.odb "$out/clean"
simulate vru_slice "$out/clean"
write_netlist build/vru_slice/$stage.odb "$out/bypass" "$first"
grep '^bypass' "$out/bypass/netlist.log"
simulate vru_slice "$out/bypass"
grep -E '^(chain|SCAN)' "$out/bypass/run.log"

others_clean=$(grep -E '^chain [0-9]+ ' "$out/clean/run.log" | grep -v '^chain 1 ')
others_bypass=$(grep -E '^chain [0-9]+ ' "$out/bypass/run.log" | grep -v '^chain 1 ')
if grep -q '^exit 0$' "$out/bypass/run.log" && grep -q '^SCAN FAIL' "$out/bypass/run.log" && ! grep -q '^SCAN PASS' "$out/bypass/run.log" &&
  grep -E -q "^chain 1 \\(slice\\) .*pattern out after $((length - 1)) clocks( inverted)?, FAIL$" "$out/bypass/run.log" &&
  [ -n "$others_clean" ] && [ "$others_clean" = "$others_bypass" ]; then
  echo "SCAN SELF-TEST PASS: the slice with chain 1 one flop short fails on chain 1, the other chains read as on the clean netlist"
  exit 0
fi
echo "SCAN SELF-TEST FAIL: the slice with chain 1 one flop short was not rejected on chain 1 alone"
exit 1
