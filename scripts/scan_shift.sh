#!/usr/bin/env bash
# Scan shift simulation of a stitched level
set -u

cd "$(dirname "$0")/.."
level=${1:?usage: scan_shift.sh LEVEL [NETLIST_OR_ODB [CHAIN_FILE [WORK]]]}
input=${2:-build/$level/7_scan_stitch.odb}
chain_file=${3:-build/$level/reports/scan_chains.txt}
work=${4:-build/checks/scan_shift/$level}
flow_home=${FLOW_HOME:-/opt/orfs/flow}
cells=build/checks/scan_shift/cells.v
driver=tests/cases/scan_shift_tb.sv
mkdir -p "$work" "$(dirname "$cells")"
start=$(date +%s)

fail() {
  echo "FAIL scan_shift $level: $*"
  exit 1
}

# Check tools and inputs
for tool in yosys iverilog vvp timeout awk; do
  command -v "$tool" > /dev/null || fail "$tool not found"
done
[ -f "$input" ] || fail "no stitched netlist or database $input"
[ -f "$chain_file" ] || fail "no chain list $chain_file"

# Model the kit's cells from their Liberty functions
if [ ! -s "$cells" ]; then
  echo "Writing cell models to $cells"
  script=build/checks/scan_shift/cells.ys
  : > "$script"
  for group in AO INVBUF OA SIMPLE SEQ; do
    for vt in LVT RVT SLVT; do
      for library in "$flow_home"/platforms/asap7/lib/NLDM/asap7sc7p5t_${group}_${vt}_TT_nldm_2*.lib*; do
        echo "read_liberty -ignore_miss_func -ignore_miss_dir $library" >> "$script"
      done
    done
  done
  echo "write_verilog -noattr $cells.tmp" >> "$script"
  yosys -q -s "$script" > build/checks/scan_shift/cells.log 2>&1 || fail "yosys could not model the cells"
  mv "$cells.tmp" "$cells"
fi

# Read the netlists, writing them from databases where needed
# Drop the fill and tap cells of a routed netlist. They connect nothing, and
# a routed top holds about half a million of them.
write_netlist() {
  local source=$1 netlist=$2
  case "$source" in
    *.odb)
      command -v openroad > /dev/null || fail "openroad not found"
      echo "Writing $netlist from $source"
      echo "read_db $source; write_verilog $netlist" > "$work/write_netlist.tcl"
      openroad -exit -no_init -no_splash "$work/write_netlist.tcl" > "$work/write_netlist.log" 2>&1 ||
        fail "openroad could not write a netlist from $source"
      ;;
    *)
      echo "Reading $source"
      cp "$source" "$netlist" || fail "could not copy $source"
      ;;
  esac
  local before after
  before=$(wc -l < "$netlist")
  awk '!/^ *[A-Za-z_][A-Za-z0-9_]* +[^ ]+ +\( *\) *; *$/' "$netlist" > "$netlist.tmp" && mv "$netlist.tmp" "$netlist" ||
    fail "could not filter $netlist"
  after=$(wc -l < "$netlist")
  [ "$before" -ne "$after" ] && echo "  dropped $((before - after)) unconnected cells"
  return 0
}

netlists=("$work/$level.v")
write_netlist "$input" "$work/$level.v"

# Chain lengths by scan port, as listed
read_lengths() {
  awk -v offset="${2:-0}" '
    $1 == "chain" && $5 == "length" {
      polarity = ($6 % 2) ? "inverted" : "true"
      if ($8 != polarity) { printf "error chain %d lists %d flops as %s\n", $2, $6, $8; next }
      flops[$2] = $6
      port[$2] = $3
      gsub(/[^0-9]/, "", port[$2])
    }
    $1 ~ /^[0-9]+$/ && $2 ~ /^[0-9]+$/ { listed[$1]++ }
    END {
      for (chain in flops) {
        if (listed[chain] != flops[chain]) printf "error chain %d has %d flops listed for length %d\n", chain, listed[chain], flops[chain]
        else printf "%d %d\n", port[chain] + offset, flops[chain]
      }
    }' "$1"
}

# Listed flops by chain, index, instance and the netlist that holds them
read_flops() {
  local list=$1 offset=$2 path=$3 netlist=$4
  awk -v offset="$offset" -v path="$path" -v netlist="$netlist" '
    $1 == "chain" && $5 == "length" { port[$2] = $3; gsub(/[^0-9]/, "", port[$2]) }
    $1 ~ /^[0-9]+$/ && $2 ~ /^[0-9]+$/ && NF == 5 {
      name = $5
      gsub(/\\/, "", name)
      print port[$1] + offset, $2, path, name, netlist
    }' "$list"
}

read_lengths "$chain_file" > "$work/lengths.txt"
read_flops "$chain_file" 0 dut. "$work/$level.v" > "$work/flops.txt"

# The top passes chains 0 to 9 through the partitions, slice s on chains 2s and 2s + 1
if [ "$level" = expt_top ]; then
  slice_netlist=${SCAN_SLICE_NETLIST:-build/expt_slice/$(basename "$input")}
  update_netlist=${SCAN_UPDATE_NETLIST:-build/expt_update/$(basename "$input")}
  slice_chains=${SCAN_SLICE_CHAINS:-build/expt_slice/reports/scan_chains.txt}
  update_chains=${SCAN_UPDATE_CHAINS:-build/expt_update/reports/scan_chains.txt}
  [ -f "$slice_netlist" ] || fail "no stitched expt_slice at $slice_netlist"
  [ -f "$update_netlist" ] || fail "no stitched expt_update at $update_netlist"
  write_netlist "$slice_netlist" "$work/expt_slice.v"
  write_netlist "$update_netlist" "$work/expt_update.v"
  netlists+=("$work/expt_slice.v" "$work/expt_update.v")

  for part in u_slice0:0 u_slice1:2 u_slice2:4 u_slice3:6 u_update:8; do
    instance=${part%:*}
    offset=${part#*:}
    case "$instance" in
      u_slice*) part_chains=$slice_chains part_netlist=$work/expt_slice.v ;;
      *) part_chains=$update_chains part_netlist=$work/expt_update.v ;;
    esac
    [ -f "$part_chains" ] || fail "no chain list $part_chains"
    read_lengths "$part_chains" "$offset" | while read -r chain length; do
      grep -q "^$chain " "$work/lengths.txt" || echo "$chain $length"
    done >> "$work/lengths.txt"
    read_flops "$part_chains" "$offset" "dut.$instance." "$part_netlist" >> "$work/flops.txt"
  done
fi
if grep -q '^error' "$work/lengths.txt"; then
  sed -n 's/^error /  /p' "$work/lengths.txt"
  fail "the chain list does not add up"
fi
[ -s "$work/lengths.txt" ] || fail "no chains in $chain_file"
plusargs=$(sort -n "$work/lengths.txt" | awk '{printf "+length%d=%d ", $1, $2}')
echo "Chains: $(sort -n "$work/lengths.txt" | awk '{printf "%d (%d flops) ", $1, $2}')"

# Match the listed flops with the scan flops of each netlist
# A partition's list is read once for every instance of the partition, so
# each netlist flop must be listed exactly once per instance.
awk -v level="$level" '
  FNR == 1 { file = FILENAME }
  file !~ /flops\.txt$/ && $1 ~ /^SDF/ && $3 ~ /^\(/ {
    name = $2
    sub(/^\\/, "", name)
    scan[file, name] = 1
    count[file]++
    next
  }
  file ~ /flops\.txt$/ {
    netlist = $5
    uses[netlist, $3]++
    where = substr($3, 5)
    if (!((netlist, $4) in scan)) { missing++; if (missing <= 5) printf "  chain %d index %d: no scan flop %s%s\n", $1, $2, where, $4 }
    else if (++listed[netlist, $3, $4] > 1) { repeated++; if (repeated <= 5) printf "  %s%s is listed twice\n", where, $4 }
    else found[netlist, $3]++
  }
  END {
    for (key in uses) {
      split(key, part, SUBSEP)
      if (found[key] + 0 != count[part[1]]) {
        printf "  %s: %d of %d scan flops listed\n", (part[2] == "dut." ? level : substr(part[2], 5, length(part[2]) - 5)), found[key], count[part[1]]
        unlisted++
      }
    }
    if (missing) printf "error %d listed flops not in the netlists\n", missing
    if (repeated) printf "error %d flops listed twice\n", repeated
    if (unlisted) printf "error scan flops outside the listed chains\n"
  }' "${netlists[@]}" "$work/flops.txt" > "$work/match.txt"
if grep -q '^error' "$work/match.txt"; then
  grep -v '^error' "$work/match.txt"
  sed -n 's/^error /  /p' "$work/match.txt"
  fail "the netlists do not carry the chains as listed"
fi
echo "Listed flops: $(wc -l < "$work/flops.txt"), every one a scan flop of its netlist"

# Give the testbench a check of every listed flop's state
awk '{ printf "      check_flop(%d, %d, %s\\%s .QN, \"%s%s\");\n", $1, $2, $3, $4, substr($3, 5), $4 }' "$work/flops.txt" > "$work/flops.svh"

# Give physical-only cells an empty model
awk '/^module / { sub(/\(.*/, "", $2); print $2 }' "$cells" sim/*.v "${netlists[@]}" | sort -u > "$work/defined.txt"
awk '/^ *[A-Za-z_][A-Za-z0-9_]* +[^ ]+ +\(/ && $1 != "module" && $1 != "input" && $1 != "output" && $1 != "wire" {
       empty = ($0 ~ /\( *\) *;/)
       used[$1] = 1
       if (!empty) connected[$1] = 1
     }
     END { for (type in used) print type, (type in connected) ? "connected" : "empty" }' "${netlists[@]}" |
  sort > "$work/used.txt"
: > "$work/stubs.v"
while read -r type state; do
  grep -qx "$type" "$work/defined.txt" && continue
  [ "$state" = empty ] || fail "no model for $type"
  echo "module $type; endmodule" >> "$work/stubs.v"
done < "$work/used.txt"

# Ports of the level
body=$(awk -v top="$level" '$1 == "module" { name = $2; sub(/\(.*/, "", name); inside = (name == top) }
                            inside { print } inside && /^endmodule/ { exit }' "$work/$level.v")
chains=$(echo "$body" | sed -n 's/^ *input *\[\([0-9]*\):0\] *scan_in *;.*/\1/p' | head -1)
[ -n "$chains" ] || fail "no scan_in bus on module $level"
chains=$((chains + 1))
last_chain=$(sort -n "$work/lengths.txt" | tail -1 | cut -d' ' -f1)
[ "$last_chain" -lt "$chains" ] || fail "chain $last_chain is listed, but $level has $chains scan inputs"
defines=(-DDUT="$level" -DCHAINS="$chains")
echo "$body" | grep -q '^ *input *ring_clk *;' && defines+=(-DRING_CLK)

# Compile and shift
echo "Compiling ${netlists[*]} with $chains scan inputs"
iverilog -g2012 "${defines[@]}" -I "$work" -o "$work/shift.vvp" "$driver" "${netlists[@]}" "$work/stubs.v" "$cells" \
  sim/ICGx1_ASAP7_75t_R.v sim/fakeram_256x128.v > "$work/compile.log" 2>&1
status=$?
if [ $status -ne 0 ]; then
  head -20 "$work/compile.log" | sed 's/^/  /'
  fail "compile failed, see $work/compile.log"
fi
time_limit=${SCAN_TIME_LIMIT:-1800}
echo "Simulating, at most $time_limit s"
# shellcheck disable=SC2086
timeout "$time_limit" vvp -n "$work/shift.vvp" $plusargs 2>&1 | tee "$work/sim.log" | sed 's/^/  /'
status=${PIPESTATUS[0]}
[ "$status" -eq 124 ] && fail "simulation timed out after $time_limit s"
[ "$status" -ne 0 ] && fail "vvp exited with $status"
echo "Took $(($(date +%s) - start)) s"

case "$(grep -E '^SHIFT (PASS|FAIL)$' "$work/sim.log" | tail -1)" in
  "SHIFT PASS") echo "PASS scan_shift $level: every listed chain shifts its length through its listed flops" ;;
  "SHIFT FAIL") fail "see $work/sim.log" ;;
  *) fail "the testbench gave no verdict" ;;
esac
