#!/usr/bin/env bash
# ============================================================================
# signoff_all.sh: sign-off and own checks of both revisions
# ============================================================================
set -uo pipefail

cd "$(dirname "$0")/.."

# Arguments
# Revisions to run, a then b by default. With --checks-only the layouts,
# views and sign-off runs are taken as they stand and only the own checks
# run.
checks_only=0
revisions=()
for argument in "$@"; do
  case $argument in
    --checks-only) checks_only=1 ;;
    a|b|b1)        revisions+=("$argument") ;;
    *)             echo "signoff_all: unknown argument '$argument'"; exit 2 ;;
  esac
done
[[ ${#revisions[@]} -eq 0 ]] && revisions=(a b)

out=build/signoff-all
mkdir -p "$out"
summary=$out/summary.txt
: > "$summary"
started=$(date +%s)

# Views and the hand-off constraints' sessions are single timing runs of a
# few minutes each, so make runs four at a time.

# One step: its log in build/signoff-all, one summary line
# A sign-off run passes only on its last line, SIGNOFF PASS.
step() {
  local revision=$1 level=$2 name=$3
  shift 3
  local log=$out/$revision.$level.$name.log
  local status=PASS
  if ! "$@" > "$log" 2>&1; then
    status=FAIL
  fi
  if [[ $status == PASS && $name == signoff ]]; then
    tail -n 1 "$log" | grep -q '^SIGNOFF PASS' || status=FAIL
  fi
  printf '%-4s %-13s %-18s %s\n' "$revision" "$level" "$name" "$status" | tee -a "$summary"
  if [[ $status == FAIL ]]; then
    tail -n 8 "$log" | sed 's/^/    /'
  fi
}

levels=(rob_bank rob_commit fumarole_rob)

# Layouts and views of one revision
build_revision() {
  local revision=$1
  if [[ $revision == b ]]; then
    step b block revb-source make revb-source
  fi
  step "$revision" block layout make REV=$revision layout
  step "$revision" block handoff make -j4 REV=$revision handoff
}

# The sign-off command on every level, both partitions side by side and the
# top after them, then every own check
judge_revision() {
  local revision=$1
  local config_dir=signoff
  [[ $revision == b ]] && config_dir=signoff/b
  local flags=(REV=$revision)

  if [[ $checks_only -eq 0 ]]; then
    step "$revision" rob_bank signoff signoff run $config_dir/rob_bank.toml &
    step "$revision" rob_commit signoff signoff run $config_dir/rob_commit.toml &
    wait
    step "$revision" fumarole_rob signoff signoff run $config_dir/fumarole_rob.toml
  fi

  # Own checks of the whole hierarchy
  step "$revision" block flat-timing make "${flags[@]}" flat-timing
  step "$revision" block clock-report make "${flags[@]}" clock-report
  step "$revision" block check-layout make "${flags[@]}" check-layout
  step "$revision" block reset-check make "${flags[@]}" reset-check
  step "$revision" fumarole_rob liberty-check make "${flags[@]}" liberty-check

  # Own checks of each level
  local level
  for level in "${levels[@]}"; do
    step "$revision" "$level" check-floorplan make "${flags[@]}" check-floorplan-$level
    step "$revision" "$level" scan-shift make "${flags[@]}" scan-shift SCAN_ARGS=levels=$level
    step "$revision" "$level" gds-repeat make "${flags[@]}" gds-repeat-$level
    step "$revision" "$level" handoff-sdc make -j4 "${flags[@]}" handoff-sdc-check-$level
    if [[ $revision == b ]]; then
      step b "$level" compare-revisions python3 scripts/compare_abstracts.py "$level" \
        build/handoff/$level build/b/handoff/$level
    fi
  done
}

# Revision B1: sources, synthesis of its RTL, the metal change of revision
# B's top, its proof against the RTL, sign-off and the own checks of the
# top, with revision B's partitions. The change's edits name the nets of
# release 1.3's revision B top, so this runs at commit 506229a only and is
# not part of the default run.
judge_metal_revision() {
  if [[ $checks_only -eq 0 ]]; then
    step b1 block revb1-source make revb1-source
    step b1 fumarole_rob synth make REV=b1 synth-fumarole_rob
    step b1 fumarole_rob metal-eco make REV=b metal-eco
    step b1 fumarole_rob equiv make REV=b1 equiv-metal-eco
    step b1 fumarole_rob signoff signoff run signoff/b1/fumarole_rob.toml
  fi
  local netlist=fumarole_rob=build/b1/pnr/fumarole_rob/5_final.v
  step b1 block flat-timing make REV=b1 flat-timing
  step b1 block reset-check make REV=b1 reset-check RESET_ARGS=$netlist
  step b1 fumarole_rob scan-shift make REV=b1 scan-shift "SCAN_ARGS=levels=fumarole_rob $netlist"
}

# Revision B starts from revision A's final layouts and views, so it is
# built once they stand; its sign-off then runs beside revision A's.
if [[ $checks_only -eq 1 ]]; then
  for revision in "${revisions[@]}"; do
    if [[ $revision == b1 ]]; then
      judge_metal_revision
    else
      judge_revision "$revision"
    fi
  done
elif [[ "${revisions[*]}" == "a b" ]]; then
  build_revision a
  judge_revision a &
  (build_revision b && judge_revision b) &
  wait
else
  for revision in "${revisions[@]}"; do
    if [[ $revision == b1 ]]; then
      judge_metal_revision
    else
      build_revision "$revision"
      judge_revision "$revision"
    fi
  done
fi

# Tally
passed=$(grep -c ' PASS$' "$summary")
failed=$(grep -c ' FAIL$' "$summary")
minutes=$(( ($(date +%s) - started + 59) / 60 ))
echo "signoff_all: $passed passed, $failed failed, $minutes minutes" | tee -a "$summary"
[[ $failed -eq 0 ]]
