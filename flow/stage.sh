#!/usr/bin/env bash
set -euo pipefail

stage=$1
previous=$2
shift 2
level=${FLOW_LEVEL:-lilac_gc}
build=build/$level
threads=${FLOW_THREADS:-8}
mkdir -p "$build/logs"

# INPUT HASH
# A stage reruns when the content of its inputs or the hash of the stage
# before it differs from what its last run saw, whatever the file dates.
inputs_hash() {
  if [ "$previous" != "-" ]; then
    cat "$build/$previous.sha256"
  fi
  sha256sum "$@"
  openroad -version
  yosys -V
}
hash=$(inputs_hash "$@" | sha256sum | cut -d' ' -f1)
result=$build/$stage.odb
if [ -f "$result" ] && [ "$(cat "$build/$stage.sha256" 2>/dev/null)" = "$hash" ]; then
  echo "$stage: inputs unchanged, keeping $result"
  exit 0
fi
rm -f "$build/$stage.sha256" "$result"

# RUN
log=$build/logs/$stage.log
timing="%e s elapsed, %M kB peak"
if [ "$stage" = synth ] && [ -n "${FLOW_NETLIST:-}" ]; then
  mkdir -p "$build/synth"
  cp "$FLOW_NETLIST" "$build/synth/lilac_gc.v"
  cp "$FLOW_NETLIST_STAT" "$build/synth/synth_stat.txt"
elif [ "$stage" = synth ]; then
  rm -rf "$build/orfs"
  orfs=$PWD/$build/orfs
  /usr/bin/time -f "$timing" -o "$build/logs/yosys.time" \
    make --no-print-directory -C "$FLOW_HOME" DESIGN_CONFIG="$PWD/flow/config.mk" \
      WORK_HOME="$orfs" FLOW_VARIANT=base NUM_CORES="$threads" \
      "$orfs/results/ihp-sg13g2/lilac_gc/base/1_2_yosys.v" 2>&1 | tee "$build/logs/yosys.log"
  mkdir -p "$build/synth"
  cp "$orfs/results/ihp-sg13g2/lilac_gc/base/1_2_yosys.v" "$build/synth/lilac_gc.v"
  cp "$orfs/reports/ihp-sg13g2/lilac_gc/base/synth_stat.txt" "$build/synth/synth_stat.txt"
  cat "$build/logs/yosys.time"
fi
# Another level runs the same script with its own folder and settings
# (flow/level.tcl).
script=flow/$stage.tcl
if [ "$level" != lilac_gc ]; then
  export FLOW_SCRIPT=$script FLOW_BUILD=$build FLOW_THREADS=$threads
  script=flow/level.tcl
fi
FLOW_STAGE=$stage FLOW_PREVIOUS=$previous /usr/bin/time -f "$timing" -o "$build/logs/$stage.time" \
  openroad -exit -no_init -no_splash -threads "$threads" "$script" 2>&1 | tee "$log"
cat "$build/logs/$stage.time"

# CHECKS ON THE LOG
# A constraint that matches nothing is only a warning in OpenSTA.
if grep -E "\[(WARNING|ERROR) STA-[0-9]+\].* not found" "$log"; then
  echo "$stage: a constraint matches nothing"
  exit 1
fi
if [ ! -f "$result" ]; then
  echo "$stage: no database written"
  exit 1
fi

echo "$hash" > "$build/$stage.sha256"
