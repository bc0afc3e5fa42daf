#!/usr/bin/env bash
# Stage stamp test
set -uo pipefail

cd "$(dirname "$0")/.."
work=${1:?usage: run_stamps.sh WORK [PATCH]}
patch=${2:-}
root=$PWD/$work/root
calls=$PWD/$work/calls.txt
logs=$PWD/$work/logs
targets="final-expt_slice final-expt_update final-expt_top b0"

passed=0
failed=0
pass() {
  echo "PASS $1"
  passed=$((passed + 1))
}
fail() {
  echo "FAIL $1"
  failed=$((failed + 1))
}
finish() {
  echo "$passed passed, $failed failed"
  [ "$failed" -eq 0 ]
  exit $?
}

# Stages of each level in flow order, as the stand-in logs them
partition_stages=(synth floorplan scan grid global_place detail_place scan_stitch cts global_route
  route slew final eco gds "views SS" "views TT" "views FF")
top_stages=(synth top_floorplan scan top_grid top_global_place detail_place top_scan_stitch top_cts
  top_global_route top_route top_final eco top_clock_vt gds)
b0_stages=("top_b0 route" "top_b0 final" gds)

# Print the stages of a level from the named one on
from() {
  local level=$1 first=$2 stage on=0
  shift 2
  for stage in "$@"; do
    [ "$stage" = "$first" ] && on=1
    [ "$on" = 1 ] && echo "$level $stage"
  done
}
slice_from() { from expt_slice "$1" "${partition_stages[@]}"; }
update_from() { from expt_update "$1" "${partition_stages[@]}"; }
top_from() { from expt_top "$1" "${top_stages[@]}"; }
b0_all() { from expt_top_b0 "top_b0 route" "${b0_stages[@]}"; }

# Run make in the scratch root with the stand-in, logging the stages it calls
run_make() {
  local name=$1
  shift
  : > "$calls"
  STAMPS_CALLS=$calls make -C "$root" --no-print-directory -j 2 \
    FLOW_RUN="$root/tests/cases/fake_stage.sh" "$@" > "$logs/$name.log" 2>&1
}

# Run the targets and compare the stages that ran with the expected list
check() {
  local name=$1 expected=$2 status
  shift 2
  echo "== $name"
  run_make "$name" "$@" $targets
  status=$?
  if [ "$status" -ne 0 ]; then
    tail -n 15 "$logs/$name.log"
    fail "$name: make stopped with status $status"
    return
  fi
  if diff <(printf '%s\n' "$expected" | sed '/^$/d' | sort) <(sort "$calls") > "$logs/$name.diff"; then
    pass "$name: $(wc -l < "$calls") stages ran"
  else
    sed -e 's/^</  expected, did not run:/' -e 's/^>/  ran, not expected:/' "$logs/$name.diff" | grep '^  '
    fail "$name: the stages that ran differ from the expected ones"
  fi
}

# Set a list of files to a date some seconds ago
date_files() {
  local seconds=$1
  shift
  xargs -0 -r touch -d "@$(($(date +%s) - seconds))"
}

# Check that every stamp has a record that matches it
check_records() {
  local name=$1 stamp stamps records=0
  stamps=$(find "$root/build" -name '*.hash' | wc -l)
  for stamp in $(find "$root/build" -name '*.hash'); do
    cmp -s "$stamp" "${stamp%.hash}.built" && records=$((records + 1))
  done
  if [ "$stamps" -gt 0 ] && [ "$records" -eq "$stamps" ]; then
    pass "$name: each of the $stamps stamps has its record"
  else
    fail "$name: $records of $stamps stamps have a matching record"
  fi
}

# Remove the stamps and records, and date the files as a fresh checkout
# beside a build from before the stamps would leave them
checkout_unstamped() {
  rm -rf "$root"/build/*/stamps "$root"/build/*/synth.built
  find "$root/build" -type f -print0 | date_files 30
  find "$root" -path "$root/build" -prune -o -type f -print0 | date_files 10
}

# Adopt the build and check the number of stages adopted. No tool may run.
# STAMPS_ADOPT_FLAGS adds make arguments to the adoption only.
adopt() {
  local name=$1 expected=$2 status count
  shift 2
  echo "== $name"
  # shellcheck disable=SC2086
  run_make "$name" stamps-adopt ${STAMPS_ADOPT_FLAGS:-} "$@"
  status=$?
  count=$(grep -c '^Adopted ' "$logs/$name.log")
  if [ "$status" -ne 0 ]; then
    tail -n 15 "$logs/$name.log"
    fail "$name: make stopped with status $status"
  elif [ -s "$calls" ]; then
    fail "$name: stamps-adopt ran $(paste -sd ',' "$calls")"
  elif [ "$count" -ne "$expected" ]; then
    fail "$name: $count stages adopted, expected $expected"
  else
    pass "$name: $count stages adopted, no tool ran"
  fi
}

# Print the name, date and content of every stamp and record
stamp_state() {
  find "$root/build" \( -name '*.hash' -o -name '*.built' \) -printf '%p %T@\n' | sort
  find "$root/build" \( -name '*.hash' -o -name '*.built' \) -print0 | sort -z | xargs -0 -r sha256sum
}

# A missing tool is a failure, never a skip
for tool in make sha256sum tar patch find xargs; do
  if ! command -v "$tool" > /dev/null; then
    fail "tool/$tool"
    finish
  fi
done

echo "Copying the flow into $work/root"
rm -rf "$root" "$logs"
mkdir -p "$root/build" "$logs"
if ! tar -c Makefile flow constraints rtl scripts tests/cases | tar -x -C "$root"; then
  fail "setup: the copy failed"
  finish
fi
if [ -n "$patch" ]; then
  echo "Applying $patch"
  if ! patch -s -d "$root" -p1 < "$patch"; then
    fail "setup: $patch does not apply"
    finish
  fi
fi

# (a) every stage once, from an empty build
check full-run "$(slice_from synth; update_from synth; top_from synth; b0_all)"
check_records records

# (b) nothing to do
check second-run ""

# (c) repository files newer than the build, and every stamp newer than
# every output, as a checkout and a copy of build/ may leave them
find "$root/build" -type f ! -name '*.hash' -print0 | date_files 30
find "$root/build" -type f -name '*.hash' -print0 | date_files 20
find "$root" -path "$root/build" -prune -o -type f -print0 | date_files 10
check touch-all ""

# (d) a content change to the clock tree script
echo "# stamp test edit" >> "$root/flow/scripts/cts.tcl"
check cts-edit "$(slice_from cts; update_from cts; top_from top_floorplan; b0_all)"

# (e) a content change to a level's settings
echo "# stamp test edit" >> "$root/flow/expt_update/settings.tcl"
check update-settings-edit "$(update_from floorplan; top_from top_floorplan; b0_all)"
echo "# stamp test edit" >> "$root/flow/expt_top/settings.tcl"
check top-settings-edit "$(top_from top_floorplan; b0_all)"

# A removed database comes back with the same content, so the next stage stays
rm "$root/build/expt_slice/9_global_route.odb"
check removed-database "expt_slice global_route"

# A stage that failed after writing its output runs again
echo "# stamp test edit" >> "$root/flow/scripts/route.tcl"
echo "== failed-stage"
run_make failed-stage STAMPS_FAIL="expt_slice route" route-expt_slice
status=$?
if [ "$status" -ne 0 ] && [ "$(cat "$calls")" = "expt_slice route" ]; then
  pass "failed-stage: make stopped with status $status after expt_slice route"
else
  fail "failed-stage: status $status, stages $(tr '\n' ',' < "$calls")"
fi
check failed-stage-rerun "$(slice_from route; update_from route; top_from top_floorplan; b0_all)"

# A stage that fails on a removed database, after writing a new one, runs again
rm "$root/build/expt_update/8_cts.odb"
echo "== failed-removed-database"
run_make failed-removed-database STAMPS_FAIL="expt_update cts" cts-expt_update
status=$?
if [ "$status" -ne 0 ] && [ "$(cat "$calls")" = "expt_update cts" ]; then
  pass "failed-removed-database: make stopped with status $status after expt_update cts"
else
  fail "failed-removed-database: status $status, stages $(tr '\n' ',' < "$calls")"
fi
check failed-removed-database-rerun "expt_update cts"

# A build from before the stamps has a synthesis stamp only. It is kept
# where it is newer than its inputs, and the records are written.
rm -rf "$root"/build/*/stamps "$root"/build/*/synth.built
find "$root" -path "$root/build" -prune -o -type f -print0 | date_files 30
find "$root/build" -type f -name synth.hash -print0 | date_files 20
find "$root/build" -type f ! -name synth.hash -print0 | date_files 10
check unstamped-build ""

# Without records a newer script reruns by the dates, as before the stamps
rm -rf "$root"/build/*/stamps "$root"/build/*/synth.built
touch "$root/flow/scripts/grid.tcl"
check unstamped-touch "$(slice_from grid; update_from grid; top_from top_floorplan; b0_all)"

# (f) adoption of a build without records after a fresh checkout. With
# the partitions adopted, the top and B0 are still redone by their dates.
checkout_unstamped
adopt adopt-partitions 30 LEVELS="expt_slice expt_update"
check adopt-partitions-run "$(top_from top_floorplan; b0_all)"

# Every level adopted, nothing is redone
checkout_unstamped
adopt adopt-all 46
check_records adopt-all-records
check adopt-all-run ""

# A missing database and the stage that reads it are skipped
checkout_unstamped
rm "$root/build/expt_slice/9_global_route.odb"
adopt adopt-missing 44
for line in "Skipped build/expt_slice/9_global_route.odb, which is missing" \
    "Skipped build/expt_slice/10_route.odb, missing input: build/expt_slice/9_global_route.odb"; do
  if grep -qxF "$line" "$logs/adopt-missing.log"; then
    pass "adopt-missing: $line"
  else
    fail "adopt-missing: no line '$line'"
  fi
done
check adopt-missing-run "expt_slice global_route
expt_slice route"

# An edit made before the adoption can't be seen, so the clock trees stay
checkout_unstamped
echo "# stamp test edit" >> "$root/flow/scripts/cts.tcl"
adopt adopt-hides-edit 46
check adopt-hides-edit-run ""

# A stage that did not finish stops the adoption before anything is written
echo "# stamp test edit" >> "$root/flow/scripts/grid.tcl"
echo "== adopt-unfinished"
run_make adopt-unfinished-fail STAMPS_FAIL="expt_update grid" global-place-expt_update
status=$?
if [ "$status" -ne 0 ] && [ "$(cat "$calls")" = "expt_update grid" ]; then
  pass "adopt-unfinished: make stopped with status $status after expt_update grid"
else
  fail "adopt-unfinished: status $status, stages $(paste -sd ',' "$calls")"
fi
before=$(stamp_state)
run_make adopt-unfinished stamps-adopt
status=$?
if [ "$status" -eq 0 ]; then
  fail "adopt-unfinished: stamps-adopt passed on a stage that did not finish"
elif [ -s "$calls" ]; then
  fail "adopt-unfinished: stamps-adopt ran $(paste -sd ',' "$calls")"
elif ! grep -q '^build/expt_update/4_grid.odb is from a run that did not finish' "$logs/adopt-unfinished.log"; then
  fail "adopt-unfinished: the unfinished grid stage of expt_update is not named"
elif [ "$(stamp_state)" != "$before" ]; then
  fail "adopt-unfinished: stamps or records changed"
else
  pass "adopt-unfinished: stamps-adopt stopped with status $status and left the stamps as they were"
fi
check adopt-unfinished-run "$(slice_from grid; update_from grid; top_from top_floorplan; b0_all)"

# (g) another thread count
check threads "$(slice_from floorplan; update_from floorplan; top_from top_floorplan; b0_all)" FLOW_THREADS=8
check threads-again "" FLOW_THREADS=8

# flow.mk alone under /bin/sh, as the CI flow check calls it
echo "# stamp test edit" >> "$root/flow/scripts/global_place.tcl"
targets="synth-expt_slice global-place-expt_slice" check flow-mk-alone "expt_slice global_place" \
  -f flow/flow.mk FLOW_THREADS=8

# Every target name still resolves
echo "== target-names"
names=()
for level in expt_slice expt_update; do
  for target in synth floorplan global-place place check-floorplan cts global-route route final views \
      clean-place clean-route; do
    names+=("$target-$level")
  done
done
names+=(synth-expt_top floorplan-expt_top global-place-expt_top place-expt_top scan-expt_top
  cts-expt_top global-route-expt_top route-expt_top preeco-expt_top eco-expt_top gds-expt_top
  final-expt_top clean-place-expt_top clean-route-expt_top b0 clean-b0 handoff handoff-b0
  flow-partitions route-partitions signoff-layouts stamps-adopt)
unresolved=0
for target in "${names[@]}"; do
  if ! run_make "names-$target" -n FLOW_THREADS=8 "$target" || grep -q 'No rule to make target' "$logs/names-$target.log"; then
    echo "  make -n $target failed, see $logs/names-$target.log"
    unresolved=$((unresolved + 1))
  fi
done
if [ "$unresolved" -eq 0 ]; then
  pass "target-names: make -n ran on ${#names[@]} targets"
else
  fail "target-names: $unresolved of ${#names[@]} targets did not resolve"
fi

finish
