#!/usr/bin/env bash
# Timing views with one clock tree arc moved
set -eu

usage="usage: clock_arc_bad.sh SOURCE OUT LIBERTY PIN TIMING_TYPE EDGE DELTA"
source=${1:?$usage}
out=${2:?$usage}
liberty=${3:?$usage}
pin=${4:?$usage}
type=${5:?$usage}
edge=${6:?$usage}
delta=${7:?$usage}
source=$(cd "$source" && pwd)
rm -rf "$out"
mkdir -p "$out"

# Link every view but the one spoiled
for file in "$source"/*; do
  [ "$(basename "$file")" = "$liberty" ] || ln -s "$file" "$out/$(basename "$file")"
done

# Move the arc by DELTA ps
awk -v pin="$pin" -v type="$type" -v edge="$edge" -v delta="$delta" '
  /^ *pin\("/ {current = $0; timing = ""}
  /timing_type :/ {timing = $3}
  /cell_(rise|fall)\(/ {cell = $1}
  current ~ "pin\\(\"" pin "\"\\)" && timing == type ";" && cell ~ "^cell_" edge && /values\(/ {
    match($0, /"[-0-9.]+"/)
    value = substr($0, RSTART + 1, RLENGTH - 2)
    $0 = substr($0, 1, RSTART) sprintf("%.5f", value + delta) substr($0, RSTART + RLENGTH - 1)
    cell = ""
    moved++
  }
  {print}
  END {if (moved != 1) {print "moved " moved + 0 " arcs, not one" > "/dev/stderr"; exit 1}}' \
  "$source/$liberty" > "$out/$liberty"
echo "Moved the $type $edge arc of $pin by $delta ps in $out/$liberty:"
diff "$source/$liberty" "$out/$liberty" | grep '^[<>]' || { echo "FAIL clock_arc_bad: the Liberty is unchanged"; exit 1; }
