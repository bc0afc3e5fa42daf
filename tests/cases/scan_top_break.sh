#!/usr/bin/env bash
# Top netlist with one broken scan link
set -eu

cd "$(dirname "$0")/../.."
netlist=${1:?usage: scan_top_break.sh NETLIST CHAIN_FILE OUT [CHAIN [INDEX]]}
chain_file=${2:?usage: scan_top_break.sh NETLIST CHAIN_FILE OUT [CHAIN [INDEX]]}
out=${3:?usage: scan_top_break.sh NETLIST CHAIN_FILE OUT [CHAIN [INDEX]]}
chain=${4:-10}
index=${5:-600}
mkdir -p "$out"

# Find the flop to skip and the one after it
[ "$index" -ge 1 ] || { echo "the broken link needs a flop before index $index"; exit 1; }
found=$(awk -v chain="$chain" -v position="$index" '
  $1 == "chain" && $2 == chain && $5 == "length" { flops = $6 }
  $1 == chain && $2 == position - 1 { skipped = $5 }
  $1 == chain && $2 == position { target = $5 }
  END {
    if (flops == "" || skipped == "" || target == "") exit 1
    gsub(/\\/, "", skipped)
    gsub(/\\/, "", target)
    print flops, skipped, target
  }' "$chain_file") || { echo "chain $chain has no flop at index $index in $chain_file"; exit 1; }
read -r length skipped target <<< "$found"

# Read the scan input net of the skipped flop
instance_name='$1 ~ /^[A-Za-z_]/ && $3 ~ /^\(/ { name = $2; sub(/^\\/, "", name) }'
net=$(awk "$instance_name"' name == skipped && match($0, /\.SI\([^)]*\)/) {
         print substr($0, RSTART + 4, RLENGTH - 5); exit }' skipped="$skipped" "$netlist")
[ -n "$net" ] || { echo "no SI connection of $skipped in $netlist"; exit 1; }

# Connect the next flop to that net, so that the chain bypasses one flop
echo "Breaking chain $chain: $target (index $index) takes SI from $net, beside $skipped"
awk "$instance_name"' name == target && /\.SI\(/ { sub(/\.SI\([^)]*\)/, ".SI(" net ")"); changed++ }
     { print }
     END { if (changed != 1) exit 1 }' target="$target" net="$net" "$netlist" > "$out/expt_top.v" ||
  { echo "could not reconnect $target"; exit 1; }

# Write what the check must report
cat > "$out/expect.txt" << EOF
chain $chain: the pattern comes out after $((length - 1)) edges
flop states wrong, the first at index $index ($target)
EOF
echo "Wrote $out/expt_top.v and $out/expect.txt"
