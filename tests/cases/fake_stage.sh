#!/usr/bin/env bash
# Stand-in for the flow's tools
set -euo pipefail

calls=${STAMPS_CALLS:?STAMPS_CALLS must name the call log}
tool=$1
shift

# Hash the inputs, so that equal inputs give equal outputs
digest() {
  for file in "$@"; do
    [ -f "$file" ] || { echo "fake_stage: missing input $file" >&2; exit 1; }
  done
  { printf '%s\n' "$label"; cat "$@"; } | sha256sum | cut -c1-64
}

# Write one output
write() {
  mkdir -p "$(dirname "$1")"
  echo "fake $label $2" > "$1"
}

# Log the call for the test
log_call() {
  echo "$label" >> "$calls"
  call=$label
}

# Fail on request once the outputs are written, as a tool may after saving
finish_call() {
  if [ "${STAMPS_FAIL:-}" = "$call" ]; then
    echo "fake_stage: $call fails as asked" >&2
    exit 1
  fi
}

case $tool in
  openroad)
    threads=
    log=
    while [ $# -gt 1 ]; do
      case $1 in
        -threads) threads=$2; shift ;;
        -log) log=$2; shift ;;
      esac
      shift
    done
    script=$1
    stage=$(basename "$script" .tcl)
    level=$FLOW_LEVEL
    build=build/$level

    # inputs and outputs of each stage, in the level's build folder
    case $stage in
      floorplan|top_floorplan) reads=1_synth.v; writes=2_floorplan.odb ;;
      scan) reads=2_floorplan.odb; writes=3_scan.odb ;;
      grid|top_grid) reads=3_scan.odb; writes=4_grid.odb ;;
      global_place|top_global_place) reads=4_grid.odb; writes=5_global_place.odb ;;
      detail_place) reads=5_global_place.odb; writes=6_detail_place.odb ;;
      scan_stitch|top_scan_stitch) reads=6_detail_place.odb; writes="7_scan_stitch.odb reports/scan_chains.txt" ;;
      cts|top_cts) reads=7_scan_stitch.odb; writes=8_cts.odb ;;
      global_route|top_global_route) reads=8_cts.odb; writes=9_global_route.odb ;;
      route|top_route) reads=9_global_route.odb; writes=10_route.odb ;;
      slew) reads=10_route.odb; writes="slew_swaps.tcl 10_route.spef" ;;
      final) reads="10_route.odb slew_swaps.tcl"; writes="6_final.odb 6_final.def 6_final.v 6_final.spef" ;;
      top_final) reads=10_route.odb; writes="6_final.odb 6_final.def 6_final.v 6_final.spef" ;;
      eco) reads="6_final_preeco.odb 6_final_preeco.spef"; writes="6_final.odb 6_final.def 6_final.v 6_final.spef" ;;
      top_clock_vt) reads="6_final_eco.odb 6_final_eco.spef"; writes="6_final.odb 6_final.def 6_final.v 6_final.spef" ;;
      views)
        reads="6_final.odb 6_final.spef"
        writes=views/${level}_$VIEW_CORNER.lib
        [ "$VIEW_CORNER" = SS ] && writes="$writes views/$level.lef"
        stage="views $VIEW_CORNER"
        ;;
      top_b0)
        build=$B0_BUILD
        stage="top_b0 $B0_STEP"
        if [ "$B0_STEP" = route ]; then
          reads="$B0_SOURCE/6_final.odb $B0_SOURCE/6_final.spef"
          writes="b0_route.odb b0_route.spef a0_cells.txt"
        else
          reads="$B0_BUILD/b0_route.odb $B0_BUILD/b0_route.spef $B0_BUILD/a0_cells.txt"
          writes="6_final.odb 6_final.def 6_final.v 6_final.spef"
        fi
        ;;
      *) echo "fake_stage: no stand-in for $script" >&2; exit 1 ;;
    esac

    label="$(basename "$build") $stage"
    log_call
    inputs=()
    for file in $reads; do
      case $file in
        */*) inputs+=("$file") ;;
        *) inputs+=("$build/$file") ;;
      esac
    done
    label="$label threads $threads"
    sum=$(digest "$script" "flow/$level/settings.tcl" "${inputs[@]}")
    for file in $writes; do
      write "$build/$file" "$sum"
    done
    mkdir -p "$(dirname "$log")"
    for file in $writes; do
      echo "Wrote $build/$file"
    done > "$log"
    cat "$log"
    finish_call
    ;;

  make)
    # ORFS synthesis: VARIABLE=VALUE pairs, then the netlist to make
    config=
    work=
    target=
    for argument in "$@"; do
      case $argument in
        DESIGN_CONFIG=*) config=${argument#*=} ;;
        WORK_HOME=*) work=${argument#*=} ;;
        -*|*=*) ;;
        *) target=$argument ;;
      esac
    done
    level=$(basename "$(dirname "$config")")
    label="$level synth"
    log_call
    sum=$(digest "$config")
    write "$target" "$sum"
    write "$work/reports/asap7/$level/base/synth_stat.txt" "$sum"
    echo "Wrote $target"
    finish_call
    ;;

  python3)
    # KLayout technology file
    output=
    while [ $# -gt 0 ]; do
      [ "$1" = --output ] && output=$2
      shift
    done
    label="$(basename "$PWD") klayout_tech"
    write "$output" tech
    ;;

  klayout)
    # GDS stream from the DEF, with the partitions' GDS found in the build
    definition=
    output=
    files=
    while [ $# -gt 0 ]; do
      if [ "$1" = -rd ]; then
        case $2 in
          in_def=*) definition=${2#*=} ;;
          out_file=*) output=${2#*=} ;;
          in_files=*) files=${2#*=} ;;
        esac
        shift
      fi
      shift
    done
    label="$(basename "$PWD") gds"
    log_call
    inputs=("$definition")
    for file in $files; do
      case $file in
        */build/*) inputs+=("$file") ;;
      esac
    done
    sum=$(digest "${inputs[@]}")
    write "$output" "$sum"
    echo "[INFO] fake stream of ${#inputs[@]} files"
    finish_call
    ;;

  *)
    echo "fake_stage: no stand-in for $tool" >&2
    exit 1
    ;;
esac
