# ============================================================================
# finish.tcl: fill, final checks, final database and parasitics
# ============================================================================

source [file join [file dirname [info script]] setup.tcl]

set corners {slow typical fast}
load_corners $corners
read_db $results/4_eco.odb
read_built_sdc
set_design_rules
set report_dir $results/reports
file mkdir $report_dir

# Fill
# Filler cells carry only the M1 rails, so they go in after routing. Each
# threshold voltage has its own, so the implant layers stay continuous.
set fill_cells {FILLER_ASAP7_75t_R FILLERxp5_ASAP7_75t_R FILLER_ASAP7_75t_L FILLERxp5_ASAP7_75t_L FILLER_ASAP7_75t_SL FILLERxp5_ASAP7_75t_SL}
filler_placement $fill_cells
connect_supplies

# Final checks
check_placement -verbose
check_macros [planned_orients]
check_supplies
set antenna_count [check_antennas -report_file $report_dir/5_final_antenna.rpt]
detailed_route -check_only -output_drc $report_dir/5_final_drc.rpt -verbose 1
puts "final: $antenna_count antenna violations"

# Final database
# Written before extraction, which drops the router's patches.
save_stage 5_final
write_verilog -remove_cells $fill_cells $results/5_final.v

# Parasitics and final timing at three corners
extract_parasitics -ext_model_file $platform/rcx_patterns.rules
write_spef $results/5_final.spef
read_spef $results/5_final.spef
restate_reference_budgets
report_stage 5_final $corners
