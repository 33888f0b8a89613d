#!/usr/bin/env bash
# ============================================================================
# ci.sh: integration checks of every landing and their tally
# ============================================================================
set -uo pipefail

cd "$(dirname "$0")/.."

out=build/ci
mkdir -p "$out"
rm -f "$out"/*.result

# One step: its log in build/ci, its verdict in a result file
# A sign-off step must also end on a verdict line, so a crash never passes.
step() {
  local name=$1
  shift
  local status=pass
  local start=$SECONDS
  if ! "$@" > "$out/$name.log" 2>&1; then
    status=fail
  fi
  if [[ $status == pass && $name == signoff-* ]]; then
    if ! tail -n 1 "$out/$name.log" | grep -Eq '^SIGNOFF (PASS|PARTIAL|OPEN) '; then
      status=fail
    fi
  fi
  echo "$status" > "$out/$name.result"
  echo "$name: $status, $((SECONDS - start)) s"
  if [[ $status == fail ]]; then
    tail -n 25 "$out/$name.log"
  fi
}

# Revision B's and B1's sources: the patches must apply to the checkout
step revb-source make revb-source
step revb1-source make revb1-source

# Function: lock, design, bench, mutants and coverage of every level of
# both revisions, and lock, design and bench of revision B1's top, in three
# lanes of about equal time beside the project tests and the layout steps
function_checks=lock,design,bench,mutants,coverage
lanes=()

(
  step signoff-function-b-fumarole_rob signoff run signoff/b/fumarole_rob.toml --only $function_checks --out build/ci/function-b-fumarole_rob
  step signoff-function-rob_bank       signoff run signoff/rob_bank.toml       --only $function_checks --out build/ci/function-rob_bank
) &
lanes+=($!)

(
  step signoff-function-fumarole_rob   signoff run signoff/fumarole_rob.toml   --only $function_checks --out build/ci/function-fumarole_rob
  step signoff-function-b-rob_commit   signoff run signoff/b/rob_commit.toml   --only $function_checks --out build/ci/function-b-rob_commit
) &
lanes+=($!)

(
  step signoff-function-b-rob_bank     signoff run signoff/b/rob_bank.toml     --only $function_checks --out build/ci/function-b-rob_bank
  step signoff-function-rob_commit     signoff run signoff/rob_commit.toml     --only $function_checks --out build/ci/function-rob_commit
  step signoff-function-b1-fumarole_rob signoff run signoff/b1/fumarole_rob.toml --only lock,design,bench --out build/ci/function-b1-fumarole_rob
) &
lanes+=($!)

# Project tests
(
  step depth40 tests/run_depth40.sh
  step sram-model tests/run_sram_model.sh
  step docs /usr/bin/python3 scripts/check_docs.py doc/*.rst tools/README.rst
) &
lanes+=($!)

# Main partition through placement, its equivalence and the floorplan check
step place-rob_bank make ci-place
step equiv-rob_bank-placed make equiv-rob_bank-placed

# Early sign-off of every level
step signoff-early-rob_bank signoff run signoff/rob_bank.toml --early build/pnr/rob_bank/2_place.def
step synth-rob_commit make synth-rob_commit
step signoff-early-rob_commit signoff run signoff/rob_commit.toml --early build/synth/rob_commit/netlist.v
step synth-fumarole_rob make synth-fumarole_rob
step signoff-early-fumarole_rob signoff run signoff/fumarole_rob.toml --early build/synth/fumarole_rob/netlist.v

# Revision B's levels: synthesis and early sign-off
step synth-b-rob_bank make REV=b synth-rob_bank
step signoff-early-b-rob_bank signoff run signoff/b/rob_bank.toml --early build/b/synth/rob_bank/netlist.v --out build/ci/early-b-rob_bank
step synth-b-rob_commit make REV=b synth-rob_commit
step signoff-early-b-rob_commit signoff run signoff/b/rob_commit.toml --early build/b/synth/rob_commit/netlist.v --out build/ci/early-b-rob_commit
step synth-b-fumarole_rob make REV=b synth-fumarole_rob
step signoff-early-b-fumarole_rob signoff run signoff/b/fumarole_rob.toml --early build/b/synth/fumarole_rob/netlist.v --out build/ci/early-b-fumarole_rob

# Revision B1's top: synthesis of its RTL and early sign-off
step synth-b1-fumarole_rob make REV=b1 synth-fumarole_rob
step signoff-early-b1-fumarole_rob signoff run signoff/b1/fumarole_rob.toml --early build/b1/synth/fumarole_rob/netlist.v --out build/ci/early-b1-fumarole_rob

# Scan shift of the placed main partition; reset check of the RTL and of
# the latest netlist of every level
step scan-shift-rob_bank make scan-shift SCAN_ARGS=levels=rob_bank
step reset-check make reset-check

# Tally
# A lane that is cut short leaves steps without a result, so it fails CI.
cut_short=0
for lane in "${lanes[@]}"; do
  if ! wait "$lane"; then
    cut_short=$((cut_short + 1))
  fi
done
passed=$(grep -l '^pass$' "$out"/*.result | wc -l)
failed=$(grep -l '^fail$' "$out"/*.result | wc -l)
echo "$passed passed, $failed failed, $cut_short lanes cut short"
[[ $failed -eq 0 && $cut_short -eq 0 ]]
