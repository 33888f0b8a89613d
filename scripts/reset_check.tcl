# ============================================================================
# reset_check.tcl: four-state reset simulation of the RTL and netlist
# ============================================================================

set root       [file normalize [file join [file dirname [info script]] ..]]
set build_dir  [file join $root [expr {[info exists env(BUILD_DIR)] ? $env(BUILD_DIR) : "build"}]]
set pnr_dir    [file join $build_dir pnr]
set out_dir    [file join $build_dir reset_check]
set flow_home  [expr {[info exists env(FLOW_HOME)] ? $env(FLOW_HOME) : "/opt/orfs/flow"}]
set cell_dir   [file join $flow_home platforms asap7 verilog stdcell]
set rtl_dir    [file join $root [expr {[info exists env(SOURCE_DIR)] ? $env(SOURCE_DIR) : ""}] rtl]
set time_limit 600
set failures   0

proc fail {message} {
  global failures
  puts "reset_check: FAIL $message"
  incr failures
}

proc read_file {path} {
  set channel [open $path r]
  set text    [read $channel]
  close $channel
  return $text
}

proc write_file {path text} {
  set channel [open $path w]
  puts -nonewline $channel $text
  close $channel
}

# SIM_CHECK comes from tools/tools.mk, with {files} and {top} in place of
# the file list and the top module
if {![info exists env(SIM_CHECK)] || [string first "{files}" $env(SIM_CHECK)] < 0
    || [string first "{top}" $env(SIM_CHECK)] < 0} {
  puts "reset_check: FAIL SIM_CHECK is not set to a simulator command with {files} and {top}"
  puts "RESET CHECK FAIL"
  exit 1
}

# Arguments: rtl=FOLDER takes the RTL from another folder and
# LEVEL=NETLIST replaces a level's netlist, as for a deliberately broken copy
set override [dict create]
foreach argument $argv {
  if {![regexp {^(\w+)=(.+)$} $argument -> name path]} {
    puts "reset_check: FAIL argument '$argument' is not NAME=PATH"
    exit 1
  }
  if {$name eq "rtl"} {
    set rtl_dir [file normalize $path]
  } else {
    dict set override $name [file normalize $path]
  }
}

# ----------------------------------------------------------------------------
# Sources
# ----------------------------------------------------------------------------

# The platform models one threshold voltage; the other two are copies with
# the cell names changed, made at run time under the build folder.
set model_dir [file join $out_dir cells]
file mkdir $model_dir
set cell_files {}
set sources [glob -nocomplain [file join $cell_dir asap7sc7p5t_*_RVT_*.v]]
lappend sources [file join $cell_dir empty.v]
if {[llength $sources] < 6} {
  puts "reset_check: FAIL cell models not found in $cell_dir"
  puts "RESET CHECK FAIL"
  exit 1
}
foreach source $sources {
  set text [read_file $source]
  foreach vt {R L SL} {
    set path [file join $model_dir "[file rootname [file tail $source]]_$vt.v"]
    write_file $path [regsub -all {_ASAP7_75t_R\M} $text "_ASAP7_75t_$vt"]
    lappend cell_files $path
  }
}
set memory_model [file join $root models fakeregfile_64x64.sv]
set package      [file join $rtl_dir rob_pkg.sv]
set bench        [file join $root tb reset_check_tb.sv]

# RTL: the package first; the clock gate wrapper's cell comes from the models
set rtl_files [list $package]
foreach path [lsort [glob -nocomplain [file join $rtl_dir *.sv]]] {
  if {$path ne $package} {
    lappend rtl_files $path
  }
}
if {[llength $rtl_files] < 2 || ![file exists $package]} {
  fail "no RTL in $rtl_dir"
}

# Netlist: the latest layout stage of every level that is not older than
# its placement, else its synthesized netlist where it has no layout yet;
# the top takes the partitions' netlists
proc latest_netlist {level} {
  global build_dir pnr_dir override
  if {[dict exists $override $level]} {
    return [dict get $override $level]
  }
  set placed [file join $pnr_dir $level 2_place.v]
  if {![file exists $placed]} {
    return [file join $build_dir synth $level netlist.v]
  }
  foreach stage {5_final 4_route 3_cts 2_place} {
    set path [file join $pnr_dir $level $stage.v]
    if {[file exists $path] && [file mtime $path] >= [file mtime $placed]} {
      return $path
    }
  }
  return {}
}

set netlist_files {}
foreach level {rob_bank rob_commit fumarole_rob} {
  set path [latest_netlist $level]
  if {$path eq {} || ![file exists $path]} {
    fail "$level has no netlist"
  } else {
    puts "reset_check: $level netlist $path"
    lappend netlist_files $path
  }
}

if {$failures > 0} {
  puts "RESET CHECK FAIL"
  exit 1
}

# ----------------------------------------------------------------------------
# Runs
# ----------------------------------------------------------------------------

set runs [dict create \
  rtl     [concat $rtl_files $memory_model $cell_files $bench] \
  netlist [concat $package $cell_files $memory_model $netlist_files $bench]]

dict for {name files} $runs {
  set run_dir [file join $out_dir $name]
  file mkdir $run_dir
  set list_file [file join $run_dir files.f]
  write_file $list_file "[join $files "\n"]\n"
  set command [string map [list "{files}" $list_file "{top}" reset_check_tb] $env(SIM_CHECK)]
  set log [file join $run_dir sim.log]
  puts "reset_check: $name"
  set status [catch {exec -ignorestderr timeout $time_limit {*}$command >& $log} result]
  set output [read_file $log]
  foreach line [split $output "\n"] {
    if {[string match "reset_check:*" $line]} {
      puts "  $line"
    }
  }
  set verdicts [regexp -all -line {^RESET CHECK (PASS|FAIL)$} $output]
  if {$status != 0} {
    fail "$name: the simulation ended with an error (see $log)"
  } elseif {$verdicts != 1 || ![regexp -line {^RESET CHECK PASS$} $output]} {
    fail "$name: no pass verdict (see $log)"
  }
}

if {$failures > 0} {
  puts "RESET CHECK FAIL"
  exit 1
}
puts "RESET CHECK PASS"
