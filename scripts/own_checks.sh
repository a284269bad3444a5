#!/usr/bin/env bash
# The project's own checks on one signed database
# Usage: scripts/own_checks.sh [--clock-only] VARIANT SIGNOFF_RUN CONFIG [BEFORE_RUN]
# Runs each check on build/flow/results/asap7/addax_vwp/VARIANT with the parasitics of its sign-off run, keeps each
# log in build/checks/VARIANT, and writes build/checks/VARIANT/summary.txt with one line a check. A check that cannot
# run fails. With BEFORE_RUN (the sign-off run of the ECO's start database), it also draws the drop maps before and
# after on one scale, and checks the hand-off views. The checks run at the core clock period that CONFIG gives its
# modes. --clock-only runs only the checks whose result depends on that period, for a database whose other checks
# have run at another speed grade, and keeps its logs in build/checks/NAME, after CONFIG's file name. It exits 0 once
# the summary is written, so that the release chain goes on; scripts/release_verdicts.sh judges the summary.
set -u

clock_only=0
if [ "${1:-}" = --clock-only ]; then
  clock_only=1
  shift
fi
if [ $# -lt 3 ]; then
  echo "usage: $0 [--clock-only] VARIANT SIGNOFF_RUN CONFIG [BEFORE_RUN]"
  exit 2
fi
variant="$1"
run="$2"
config="$3"
before="${4:-}"
results="build/flow/results/asap7/addax_vwp/$variant"
if [ "$clock_only" -eq 1 ]; then
  label="$variant with $(basename "$config" .toml)"
  work="build/checks/$(basename "$config" .toml)"
else
  label="$variant"
  work="build/checks/$variant"
fi
summary="$work/summary.txt"
rm -rf "$work"
mkdir -p "$work"
lines=()
failed=0

# Draw the drop maps before and after the IR ECO on one scale, both under this configuration
eco_maps() {
  python3 scripts/ir_maps.py "$1" --config "$config" --pictures "$work/ir/eco/before" --scale-mv 25 \
    && python3 scripts/ir_maps.py "$2" --config "$config" --pictures "$work/ir/eco/after" --scale-mv 25
}

# Run one check, keep its log and count it
check() {
  local name="$1"
  shift
  echo "own check $label/$name: $*"
  if "$@" > "$work/$name.log" 2>&1; then
    lines+=("PASS $name")
  else
    lines+=("FAIL $name (see $work/$name.log)")
    failed=$((failed + 1))
  fi
  tail -n 3 "$work/$name.log" | sed 's/^/  /'
}

# The checks that depend on the clock (--clock-only) read the typical corner only
inputs=("$results/6_final.odb" "$results/6_final.v" "$results/6_final.spef" "$run/report.json" "$config")
if [ "$clock_only" -eq 0 ]; then
  inputs+=("$run/parasitics/SS.spef" "$run/parasitics/FF.spef")
fi
for file in "${inputs[@]}"; do
  if [ ! -f "$file" ]; then
    lines+=("FAIL inputs (no $file)")
    failed=$((failed + 1))
  fi
done

# Take the core clock period that the configuration gives its modes
# The constraints and the workload power check read it from CORE_PERIOD_PS. Modes that give different periods, or a
# configuration that cannot be read, fail here rather than leave the checks at the constraints' default.
if [ "$failed" -eq 0 ]; then
  period=$(python3 - "$config" <<'EOF'
import sys
import tomllib


def modes(path):
    with open(path, "rb") as file:
        config = tomllib.load(file)
    included = config.get("include", [])
    found = []
    for name in [included] if isinstance(included, str) else included:
        found += modes(name)
    return found + config.get("mode", [])


periods = {mode.get("vars", {}).get("CORE_PERIOD_PS") for mode in modes(sys.argv[1])}
if len(periods) != 1:
    sys.exit(f"the modes of {sys.argv[1]} give the core clock periods {sorted(map(str, periods))}")
print(periods.pop() or "")
EOF
  )
  if [ $? -ne 0 ]; then
    lines+=("FAIL period (the core clock period of $config cannot be read)")
    failed=$((failed + 1))
  elif [ -n "$period" ]; then
    export CORE_PERIOD_PS="$period"
    lines+=("NOTE core clock period $period ps, from the modes of $config")
    echo "own checks $label: core clock period $period ps"
  else
    unset CORE_PERIOD_PS
    lines+=("NOTE core clock period of the constraints' default, since $config gives its modes none")
    echo "own checks $label: the constraints' default core clock period"
  fi
fi

if [ "$failed" -eq 0 ] && [ "$clock_only" -eq 1 ]; then
  # Power and drop scale with the clock, so they are measured again at this period
  check workload-power python3 scripts/workload_power.py --odb "$results/6_final.odb" \
    --spef "$results/6_final.spef" --work "$work/power" --threads 4
  check ir-maps python3 scripts/ir_maps.py "$run" --config "$config" --pictures "$work/ir"
  if [ -n "$before" ]; then
    check ir-eco-maps eco_maps "$before" "$run"
  fi
  # The rest do not depend on the period: the placement, the cells and the clock tree are those of the database,
  # the scan, reset and BIST simulations are functional, and the timing models' arcs count from the clock pin.
  lines+=("NOTE floorplan, vt-share, skew, scan-sim, reset-sim, bist-faults and views-check do not depend on the core clock period and are not run again")
elif [ "$failed" -eq 0 ]; then
  # The tools are called directly, since the make targets of these checks would first rebuild the flow's stages
  CHECK_ODB="$results/6_final.odb" check floorplan openroad -no_splash -threads 4 -exit scripts/check_floorplan.tcl
  CHECK_ODB="$results/6_final.odb" check vt-share openroad -no_splash -threads 4 -exit scripts/vt_share.tcl
  check skew make --no-print-directory skew SKEW_ODB="$results/6_final.odb" SKEW_PARASITICS="$run/parasitics"
  check scan-sim python3 scripts/scan_shift_sim.py --odb "$results/6_final.odb" --work "$work/scan"
  check reset-sim python3 scripts/reset_x_sim.py --work "$work/reset" --netlist "$results/6_final.v"
  check bist-faults python3 scripts/bist_fault_sim.py --work "$work/bist_faults" --netlist "$results/6_final.v"
  check workload-power python3 scripts/workload_power.py --odb "$results/6_final.odb" \
    --spef "$results/6_final.spef" --work "$work/power" --threads 4
  check ir-maps python3 scripts/ir_maps.py "$run" --config "$config" --pictures "$work/ir"
  if [ -n "$before" ]; then
    check ir-eco-maps make --no-print-directory ir-eco-maps IR_ECO_BEFORE="$before" IR_ECO_AFTER="$run"
    # The signed database is taken as it is (-o): with a flow stage out of date, make would otherwise rebuild the
    # flow up to it first (run R9, where a deleted tree stage database made it start the base variant again)
    check views-check make --no-print-directory -o "$results/6_final.odb" views-check VIEWS_VARIANT="$variant"
    ECO_COMPARE_START=build/flow/results/asap7/addax_vwp/vt/6_final.odb ECO_COMPARE_ECO="$results/6_final.odb" \
      ECO_COMPARE_ROUTED=build/flow/reports/asap7/addax_vwp/eco/6_0_ir_eco_routed.txt \
      check eco-net-compare openroad -no_splash -threads 4 -exit scripts/eco_net_compare.tcl
  fi
  # Listings for the run record, which judge nothing
  make --no-print-directory slew-nearest SLEW_ODB="$results/6_final.odb" SLEW_PARASITICS="$run/parasitics" \
    > "$work/slew_nearest.txt" 2>&1 || lines+=("NOTE slew-nearest listing did not complete (see $work/slew_nearest.txt)")
  make --no-print-directory hold-buffers HOLD_ODB="$results/6_final.odb" \
    > "$work/hold_buffers.txt" 2>&1 || lines+=("NOTE hold-buffers listing did not complete (see $work/hold_buffers.txt)")
  CORE_PERIOD_PS=1176 make --no-print-directory setup-classes CLASSES_ODB="$results/6_final.odb" \
    CLASSES_PARASITICS="$run/parasitics" > "$work/setup_classes_850.txt" 2>&1 \
    || lines+=("NOTE setup-classes listing did not complete (see $work/setup_classes_850.txt)")
fi

{
  echo "# Own checks of variant $variant with sign-off run $run, written by scripts/own_checks.sh"
  printf '%s\n' "${lines[@]}"
  echo "OWN CHECKS $label: $failed failed"
} > "$summary"
cat "$summary"
