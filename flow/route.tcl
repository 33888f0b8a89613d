# ============================================================================
# route.tcl: global route, repair on routes, detailed route
# ============================================================================

source [file join [file dirname [info script]] setup.tcl]

set corners {slow fast}
load_corners $corners
read_db $results/3_cts.odb
read_built_sdc
set_design_rules
unset_dont_use {SDFH*}
set report_dir $results/reports
file mkdir $report_dir

# Global route
# Overflow stops the stage, so detailed routing starts only from a clean
# global route.
global_route -congestion_report_file $report_dir/4_route_congestion.rpt -verbose

# Repair on global routes
estimate_parasitics -global_routing
restate_reference_budgets
report_stage 4_groute_before $corners
global_route -start_incremental
repair_design
repair_timing -setup -setup_margin $setup_margin -repair_tns 100
repair_timing -hold -hold_margin $hold_margin
detailed_placement
check_placement
connect_supplies
global_route -end_incremental
estimate_parasitics -global_routing
restate_reference_budgets
report_stage 4_groute $corners

# Detailed routing starts only from a layout that nearly meets timing
if {[worst_slack -max] < -$route_setup_limit || [worst_slack -min] < -$route_hold_limit} {
  error [format "global route misses timing (setup %.1f ps, hold %.1f ps): detailed routing skipped" \
    [worst_slack -max] [worst_slack -min]]
}

# Detailed route
# Antenna violations are cured at the end of the route.
lassign [split $signal_layers -] bottom_layer top_layer
detailed_route \
  -bottom_routing_layer $bottom_layer \
  -top_routing_layer    $top_layer \
  -droute_time_limit    $route_time_limit \
  -output_drc           $report_dir/4_route_drc.rpt \
  -verbose 1
check_antennas -report_file $report_dir/4_route_antenna.rpt

save_stage 4_route
