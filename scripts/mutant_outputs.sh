#!/usr/bin/env bash
# ============================================================================
# mutant_outputs.sh: does a surviving mutant change any defined output?
# ============================================================================

# Usage: scripts/mutant_outputs.sh RUN_DIR MUTANT TB_DIR "RUNS" [SEEDS]
#
# RUN_DIR is the folder of a sign-off run whose mutants item ran (its
# mutants/ folder holds the mutated design and the bench's build command),
# MUTANT the survivor's number in mutants/mutants.csv, TB_DIR the folder of
# the bench and reference model of that revision, RUNS the bench's runs
# separated by '|', and SEEDS the bench seeds of each run (1 2 3).
#
# The mutated design is built once with tests/cases/output_monitor.sv bound
# into the bench, and every run is made with no mutant and with MUTANT on,
# from the same seeds. Every line of the monitor is compared. The script
# prints one line a run and seed and exits 0 only when every run printed
# monitor lines and none differs; a missing file, a failed build or a run
# with no lines fails.

set -uo pipefail
cd "$(dirname "$0")/.."
root=$PWD

[[ $# -ge 4 ]] || { echo "mutant_outputs: usage: RUN_DIR MUTANT TB_DIR RUNS [SEEDS]"; exit 2; }
run_dir=$(readlink -f "$1"); mutant=$2; tb_dir=$(readlink -f "$3"); runs=$4; seeds=${5:-1 2 3}
command_file=$run_dir/mutants/bench0/build.log.cmd
for file in "$command_file" "$run_dir/mutants/mutants.csv" "$tb_dir/fumarole_rob_tb.sv" "$tb_dir/rob_model.sv"; do
  [[ -f $file ]] || { echo "mutant_outputs: FAIL: no $file"; exit 1; }
done
grep -q "^$mutant,.*,survived," "$run_dir/mutants/mutants.csv" \
  || echo "mutant_outputs: note: mutant $mutant is not a survivor in $run_dir/mutants/mutants.csv"

out=$run_dir/outputs.$mutant
rm -rf "$out"; mkdir -p "$out"

# The sign-off bench's build, with this bench and the monitor
command=$(sed -E "s#--Mdir [^ ]+#--Mdir $out/obj#; s#[^ ]+/tb/rob_model.sv#$tb_dir/rob_model.sv#; s#[^ ]+/tb/fumarole_rob_tb.sv#$tb_dir/fumarole_rob_tb.sv $root/tests/cases/output_monitor.sv#; s#-I[^ ]+/tb #-I$tb_dir #" "$command_file")
if ! { bash -c "$command" && make -s -C "$out/obj" -f Vbench.mk -j 4 OPT_FAST=-O1 OPT_GLOBAL=-O1 OBJCACHE=; } > "$out/build.log" 2>&1; then
  tail -n 20 "$out/build.log"; echo "mutant_outputs: FAIL: the bench did not build"; exit 1
fi

# No mutant is number 999, which selects none
status=0; compared=0; differ=0
IFS='|' read -ra run_list <<< "$runs"
for run in "${run_list[@]}"; do
  for seed in $seeds; do
    for number in 999 "$mutant"; do
      # shellcheck disable=SC2086
      timeout 300 "$out/obj/bench" +verilator+seed+$seed +verilator+rand+reset+2 $run +seed=$seed +period_ns=1.111 \
        +signoff_mutant=$number > "$out/run.$number.log" 2>&1
      grep '^MON ' "$out/run.$number.log" > "$out/lines.$number"
    done
    lines=$(wc -l < "$out/lines.999")
    if [[ $lines -eq 0 || $(wc -l < "$out/lines.$mutant") -eq 0 ]]; then
      echo "mutant_outputs: FAIL: $run seed $seed printed no monitor lines"; status=1; continue
    fi
    compared=$((compared + lines))
    if cmp -s "$out/lines.999" "$out/lines.$mutant"; then
      echo "mutant_outputs: same    $run seed $seed, $lines cycles"
    else
      differ=$((differ + 1)); status=1
      echo "mutant_outputs: DIFFERS $run seed $seed: $(diff "$out/lines.999" "$out/lines.$mutant" | sed -n 2p | cut -c1-200)"
    fi
  done
done
echo "mutant_outputs: mutant $mutant, $compared cycles compared, $differ runs differ"
[[ $status -eq 0 ]] && echo "mutant_outputs: PASS" || echo "mutant_outputs: FAIL"
exit $status
