# ============================================================================
# synth.tcl: synthesis of one level with gatesyn
# ============================================================================

# Arguments
# Word pairs from tools.mk: level, out, sdc, rtl, libs, lefs, rc, threads,
# boxes and defines, and from the Makefile a revision's settings of the level.
set options [dict create boxes {} defines {} settings {}]
foreach {key value} $argv {
  dict set options $key $value
}
foreach key {level out sdc rtl libs lefs rc threads} {
  if {![dict exists $options $key]} {
    error "synth.tcl: missing argument $key"
  }
}
set level [dict get $options level]
set out   [dict get $options out]
file mkdir $out

set_thread_count [dict get $options threads]

# ----------------------------------------------------------------------------
# Libraries
# ----------------------------------------------------------------------------

# LVT comes first and sets the units, the SRAM last
read_liberty {*}[dict get $options libs]
read_lef {*}[dict get $options lefs]
flow_source [dict get $options rc]

# Cells kept out of synthesis
# DFFHQx4 has no scan twin, and scan flops come only from the scan swap
# after the floorplan. Flops stay LVT, and the platform's weak xp cells are
# barred as in the router's repair.
set_dont_use {
  DFFHQx4_ASAP7_75t_*
  SDF*
  DFFL*
  DHL*
  DLL*
  *x1p*_ASAP7*
  *xp*_ASAP7*
  DFF*_ASAP7_75t_R
  DFF*_ASAP7_75t_SL
}

# A revision's own cells and options, read over the above
set synthesize_options {}
if {[dict get $options settings] ne {}} {
  source [dict get $options settings]
}

# ----------------------------------------------------------------------------
# Design
# ----------------------------------------------------------------------------

set rtl_options [list -top $level]
foreach box [dict get $options boxes] {
  lappend rtl_options -blackbox $box
}
foreach define [dict get $options defines] {
  lappend rtl_options -define $define
}
read_rtl {*}$rtl_options {*}[dict get $options rtl]

# Register names survive for the equivalence check and the RTL check
set_register_policy keep
set_keep_registers
set_design_rules -same_polarity

read_sdc -read_dir /opt/signoff [dict get $options sdc]

# Port budgets count from the mean clock arrival at the registers, which
# gatesyn's estimate of the tree would shift, so the clocks arrive as given
set_clock_latency 0 [all_clocks]

# Clock gates of the RTL's wrapper stay as placed
set gates [get_cells -quiet *u_icg]
if {[llength $gates] > 0} {
  set_dont_touch $gates
}

# Tie cells of a metal-programmable field stay as instantiated, one a bit
set ties [get_cells -quiet *u_revision_tie]
if {[llength $ties] > 0} {
  set_dont_touch $ties
}

# ----------------------------------------------------------------------------
# Synthesis
# ----------------------------------------------------------------------------

synthesize {*}$synthesize_options -stages $out/stages

write_netlist $out/netlist.v

# ----------------------------------------------------------------------------
# Reports
# ----------------------------------------------------------------------------

report_results                                > $out/results.txt
report_estimate -path_count 4                 > $out/estimate.txt
report_cell_usage                             > $out/cell_usage.txt
report_checks -group_path_count 3             > $out/paths.txt
report_checks -group_path_count 50 -format end > $out/endpoints.txt

# Cell counts by kind and threshold voltage
set kinds {partition macro flop latch clock_gate tie buffer inverter logic}
set vts   {L R SL}
foreach name [concat $kinds $vts] {
  set count($name) 0
}
set area 0.0
foreach cell [get_cells *] {
  set master [get_property $cell ref_name]
  if {$master in {rob_bank rob_commit}} {
    incr count(partition)
    continue
  }
  set area [expr {$area + [get_property $cell area]}]
  switch -regexp -- $master {
    {^fakeregfile}     { set kind macro }
    {^(DFF|SDF|ASYNC)} { set kind flop }
    {^(DHL|DLL)}       { set kind latch }
    {^ICG}             { set kind clock_gate }
    {^TIE}             { set kind tie }
    {^(BUF|HB)}        { set kind buffer }
    {^INV}             { set kind inverter }
    default            { set kind logic }
  }
  incr count($kind)
  if {[regexp {_ASAP7_75t_(L|R|SL)$} $master -> vt]} {
    incr count($vt)
  }
}
set cells [expr {[llength [get_cells *]] - $count(partition) - $count(macro)}]
set slack [worst_slack -max]
set tns   [total_negative_slack -max]

set report [open $out/counts.txt w]
puts $report [format "%-16s %s" level $level]
puts $report [format "%-16s %d" cells $cells]
foreach kind $kinds {
  puts $report [format "%-16s %d" $kind $count($kind)]
}
foreach vt $vts {
  puts $report [format "%-16s %d" vt_$vt $count($vt)]
}
puts $report [format "%-16s %.1f" slvt_share_pct [expr {$cells ? 100.0 * $count(SL) / $cells : 0.0}]]
puts $report [format "%-16s %.1f" area_um2 $area]
puts $report [format "%-16s %.1f" worst_slack_ps [expr {$slack > 1e29 ? 0.0 : $slack}]]
puts $report [format "%-16s %.1f" tns_ps $tns]
close $report
