#!/usr/bin/env bash
# Spoiled copy of the hand-off views
set -eu

source=${1:?usage: handoff_bad.sh SOURCE OUT}
out=${2:?usage: handoff_bad.sh SOURCE OUT}
source=$(cd "$source" && pwd)
rm -rf "$out"
mkdir -p "$out"

# Link the views that stay as they are
for file in expt_top.v expt_top.spef expt_top.gds expt_top_func.sdc expt_top_common.sdc expt_top_shift.sdc \
  expt_top_TT.lib expt_top_FF.lib; do
  ln -s "$source/$file" "$out/$file"
done

# Move res_hit 0.96 um north in the abstract
awk '$1 == "PIN" {pin = $2}
     pin == "res_hit" && $1 == "RECT" {$3 = sprintf("%.3f", $3 + 0.96); $5 = sprintf("%.3f", $5 + 0.96); $0 = "        " $0}
     {print}' "$source/expt_top.lef" > "$out/expt_top.lef"
echo "Moved res_hit in $out/expt_top.lef:"
grep -A6 'PIN res_hit' "$out/expt_top.lef" | grep -w RECT

# Make the SS setup of key_valid to clk 50 ps later, rise and fall
awk '/^    pin\("/ {pin = $0}
     /timing_type/ {type = $3}
     pin ~ /"key_valid"/ && type == "setup_rising;" && /values\(/ {
       match($0, /"[-0-9.]+"/)
       value = substr($0, RSTART + 1, RLENGTH - 2)
       $0 = substr($0, 1, RSTART) sprintf("%.5f", value + 50) substr($0, RSTART + RLENGTH - 1)
     }
     {print}' "$source/expt_top_SS.lib" > "$out/expt_top_SS.lib"
echo "Changed key_valid in $out/expt_top_SS.lib:"
diff "$source/expt_top_SS.lib" "$out/expt_top_SS.lib" | grep '^[<>]' || { echo "FAIL handoff_bad: the Liberty is unchanged"; exit 1; }
