#!/usr/bin/env bash
# The project's own checks on one signed database
# Usage: scripts/own_checks.sh VARIANT SIGNOFF_RUN CONFIG [BEFORE_RUN]
# Runs each check on build/flow/results/asap7/addax_vwp/VARIANT with the parasitics of its sign-off run, keeps each
# log in build/checks/VARIANT, and writes build/checks/VARIANT/summary.txt with one line a check. A check that cannot
# run fails. With BEFORE_RUN (the sign-off run of the ECO's start database), it also draws the drop maps before and
# after on one scale, and checks the hand-off views. It exits 0 once the summary is written, so that the release
# chain goes on; scripts/release_verdicts.sh judges the summary.
set -u

if [ $# -lt 3 ]; then
  echo "usage: $0 VARIANT SIGNOFF_RUN CONFIG [BEFORE_RUN]"
  exit 2
fi
variant="$1"
run="$2"
config="$3"
before="${4:-}"
results="build/flow/results/asap7/addax_vwp/$variant"
work="build/checks/$variant"
summary="$work/summary.txt"
rm -rf "$work"
mkdir -p "$work"
lines=()
failed=0

# Run one check, keep its log and count it
check() {
  local name="$1"
  shift
  echo "own check $variant/$name: $*"
  if "$@" > "$work/$name.log" 2>&1; then
    lines+=("PASS $name")
  else
    lines+=("FAIL $name (see $work/$name.log)")
    failed=$((failed + 1))
  fi
  tail -n 3 "$work/$name.log" | sed 's/^/  /'
}

for file in "$results/6_final.odb" "$results/6_final.v" "$results/6_final.spef" "$run/parasitics/SS.spef" \
  "$run/parasitics/FF.spef" "$run/report.json"; do
  if [ ! -f "$file" ]; then
    lines+=("FAIL inputs (no $file)")
    failed=$((failed + 1))
  fi
done

if [ "$failed" -eq 0 ]; then
  # The tools are called directly, since the make targets of these checks would first rebuild the flow's stages
  CHECK_ODB="$results/6_final.odb" check floorplan openroad -no_splash -threads 4 -exit scripts/check_floorplan.tcl
  CHECK_ODB="$results/6_final.odb" check vt-share openroad -no_splash -threads 4 -exit scripts/vt_share.tcl
  check skew make --no-print-directory skew SKEW_ODB="$results/6_final.odb" SKEW_PARASITICS="$run/parasitics"
  check scan-sim python3 scripts/scan_shift_sim.py --odb "$results/6_final.odb" --work "$work/scan"
  check reset-sim python3 scripts/reset_x_sim.py --work "$work/reset" --netlist "$results/6_final.v"
  check workload-power python3 scripts/workload_power.py --odb "$results/6_final.odb" \
    --spef "$results/6_final.spef" --work "$work/power" --threads 4
  check ir-maps python3 scripts/ir_maps.py "$run" --config "$config" --pictures "$work/ir"
  if [ -n "$before" ]; then
    check ir-eco-maps make --no-print-directory ir-eco-maps IR_ECO_BEFORE="$before" IR_ECO_AFTER="$run"
    # The signed database is taken as it is (-o): with a flow stage out of date, make would otherwise rebuild the
    # flow up to it first (run R9, where a deleted tree stage database made it start the base variant again)
    check views-check make --no-print-directory -o "$results/6_final.odb" views-check VIEWS_VARIANT="$variant"
  fi
  # Listings for the run record, which judge nothing
  make --no-print-directory slew-nearest SLEW_ODB="$results/6_final.odb" SLEW_PARASITICS="$run/parasitics" \
    > "$work/slew_nearest.txt" 2>&1 || lines+=("NOTE slew-nearest listing did not complete (see $work/slew_nearest.txt)")
  make --no-print-directory hold-buffers HOLD_ODB="$results/6_final.odb" \
    > "$work/hold_buffers.txt" 2>&1 || lines+=("NOTE hold-buffers listing did not complete (see $work/hold_buffers.txt)")
fi

{
  echo "# Own checks of variant $variant with sign-off run $run, written by scripts/own_checks.sh"
  printf '%s\n' "${lines[@]}"
  echo "OWN CHECKS $variant: $failed failed"
} > "$summary"
cat "$summary"
