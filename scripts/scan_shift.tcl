# ============================================================================
# scan_shift.tcl: scan shift simulation of every level's latest netlist
# ============================================================================

set root       [file normalize [file join [file dirname [info script]] ..]]
set build_dir  [file join $root [expr {[info exists env(BUILD_DIR)] ? $env(BUILD_DIR) : "build"}]]
set pnr_dir    [file join $build_dir pnr]
set out_dir    [file join $build_dir scan_shift]
set flow_home  [expr {[info exists env(FLOW_HOME)] ? $env(FLOW_HOME) : "/opt/orfs/flow"}]
set cell_dir   [file join $flow_home platforms asap7 verilog stdcell]
set time_limit 600
set failures   0

proc fail {message} {
  global failures
  puts "scan_shift: FAIL $message"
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
  puts "scan_shift: FAIL SIM_CHECK is not set to a simulator command with {files} and {top}"
  puts "SCAN SHIFT FAIL"
  exit 1
}

# ----------------------------------------------------------------------------
# Netlists and chain files
# ----------------------------------------------------------------------------

# Arguments: levels=LEVEL,... shifts only those levels (the top also needs
# its partitions' netlists), and LEVEL=NETLIST replaces a level's netlist,
# as for a deliberately broken copy. Partitions come first, as the top
# takes their netlists.
set all_levels {rob_bank rob_commit fumarole_rob}
set levels     $all_levels
set stages     {5_final 4_route 3_cts 2_place}
set override   [dict create]
foreach argument $argv {
  if {[regexp {^levels=(.+)$} $argument -> names]} {
    set levels [split $names ,]
  } elseif {[regexp {^(\w+)=(.+)$} $argument -> level path]} {
    dict set override $level [file normalize $path]
  } else {
    puts "scan_shift: FAIL argument '$argument' is neither levels=LIST nor LEVEL=NETLIST"
    exit 1
  }
}
foreach level $levels {
  if {$level ni $all_levels} {
    puts "scan_shift: FAIL unknown level '$level'"
    exit 1
  }
}
set shifted $levels
if {"fumarole_rob" in $levels} {
  set levels $all_levels
}

# The latest stage whose netlist is not older than the placement, which
# writes the chain file; a later stage left from an earlier placement is
# stale and skipped.
proc latest_netlist {level} {
  global pnr_dir stages override
  if {[dict exists $override $level]} {
    return [dict get $override $level]
  }
  set placed [file join $pnr_dir $level 2_place.v]
  if {![file exists $placed]} {
    return {}
  }
  foreach stage $stages {
    set path [file join $pnr_dir $level $stage.v]
    if {[file exists $path]} {
      if {[file mtime $path] >= [file mtime $placed]} {
        return $path
      }
      puts "scan_shift: $level $stage.v is older than its placement, skipped"
    }
  }
  return {}
}

# chain file -> list of {bit clock length instances}
proc read_chains {path} {
  set chains {}
  set current {}
  foreach line [split [read_file $path] "\n"] {
    if {[regexp {^chain (\d+) clock (\S+) length (\d+)$} $line -> bit clock length]} {
      if {$current ne {}} {
        lappend chains $current
      }
      set current [list $bit $clock $length {}]
    } elseif {[regexp {^\s+(\S+)$} $line -> name] && $current ne {}} {
      lset current 3 [concat [lindex $current 3] [list [string map {\\ {}} $name]]]
    } elseif {[string trim $line] ne {}} {
      error "unparsed line in $path: $line"
    }
  }
  if {$current ne {}} {
    lappend chains $current
  }
  return $chains
}

# Scan cells of a netlist: instance name without escapes -> cell
proc scan_cells {text} {
  set cells [dict create]
  foreach {match cell name} [regexp -all -inline -line {^\s*(SDF\w+)\s+\\?(\S+)\s*\(} $text] {
    dict set cells $name $cell
  }
  return $cells
}

# Module ports of a netlist: list of {direction range name}
proc module_ports {text module} {
  if {![regexp -indices "module $module\\s*\\(" $text start]} {
    error "no module $module"
  }
  set ports {}
  set body [string range $text [lindex $start 1] end]
  foreach line [split $body "\n"] {
    if {[regexp {^\s*(input|output)\s+(\[\d+:\d+\])?\s*(\w+)\s*;} $line -> direction range name]} {
      lappend ports [list $direction $range $name]
    } elseif {[regexp {^\s*(wire|endmodule)\M} $line] || [regexp {_ASAP7_75t_} $line]} {
      break
    }
  }
  return $ports
}

# ----------------------------------------------------------------------------
# Cell models
# ----------------------------------------------------------------------------

# The platform models one threshold voltage; the other two are copies with
# the cell names changed, made at run time under the build folder.
set model_dir [file join $out_dir cells]
file mkdir $model_dir
set model_files {}
set sources [glob -nocomplain [file join $cell_dir asap7sc7p5t_*_RVT_*.v]]
lappend sources [file join $cell_dir empty.v]
if {[llength $sources] < 6} {
  puts "scan_shift: FAIL cell models not found in $cell_dir"
  puts "SCAN SHIFT FAIL"
  exit 1
}
foreach source $sources {
  set text [read_file $source]
  foreach vt {R L SL} {
    set path [file join $model_dir "[file rootname [file tail $source]]_$vt.v"]
    write_file $path [regsub -all {_ASAP7_75t_R\M} $text "_ASAP7_75t_$vt"]
    lappend model_files $path
  }
}
lappend model_files [file join $root models fakeregfile_64x64.sv]

# ----------------------------------------------------------------------------
# Chains expected at each level's scan ports
# ----------------------------------------------------------------------------

set netlist [dict create]
set chains  [dict create]
foreach level $levels {
  set path [latest_netlist $level]
  set chain_file [file join $pnr_dir $level scan_chains.txt]
  if {$path eq {} || ![file exists $path]} {
    fail "$level has no netlist"
    continue
  }
  if {![file exists $chain_file]} {
    fail "$level has no chain file $chain_file"
    continue
  }
  puts "scan_shift: $level netlist $path"
  dict set netlist $level $path
  if {[catch {read_chains $chain_file} level_chains]} {
    fail "$level: $level_chains"
    continue
  }

  # Every listed flop is a scan cell of the netlist; each one inverts,
  # since the ASAP7 scan flop has only QN
  set cells [scan_cells [read_file $path]]
  set listed 0
  foreach chain $level_chains {
    lassign $chain bit clock length instances
    if {[llength $instances] != $length} {
      fail "$level chain $bit lists [llength $instances] flops, not $length"
    }
    foreach name $instances {
      if {![dict exists $cells $name]} {
        fail "$level chain $bit: $name is not a scan cell of the netlist"
      } elseif {![string match SDFH* [dict get $cells $name]]} {
        fail "$level chain $bit: $name is a [dict get $cells $name], of unknown polarity"
      }
    }
    incr listed $length
  }
  if {$listed != [dict size $cells]} {
    fail "$level: the chains hold $listed flops, the netlist [dict size $cells] scan cells"
  }
  dict set chains $level $level_chains
}

if {$failures > 0} {
  puts "SCAN SHIFT FAIL"
  exit 1
}

# Local chain k of a partition is top-level bit 4p+k of rob_bank copy p and
# 16+k of rob_commit; the top's own file numbers its chains globally.
proc expected {level} {
  global chains
  set result [dict create]
  if {$level eq "fumarole_rob"} {
    for {set copy 0} {$copy < 4} {incr copy} {
      foreach chain [dict get $chains rob_bank] {
        dict set result [expr {4 * $copy + [lindex $chain 0]}] [lindex $chain 2]
      }
    }
    foreach chain [dict get $chains rob_commit] {
      dict set result [expr {16 + [lindex $chain 0]}] [lindex $chain 2]
    }
  }
  foreach chain [dict get $chains $level] {
    dict set result [lindex $chain 0] [lindex $chain 2]
  }
  return $result
}

# ----------------------------------------------------------------------------
# Simulation of each level
# ----------------------------------------------------------------------------

foreach level $shifted {
  set level_dir [file join $out_dir $level]
  file mkdir $level_dir
  set text  [read_file [dict get $netlist $level]]
  set ports [module_ports $text $level]

  # Instance with every functional input at 0, both clocks on the scan clock
  set lines {}
  set width 0
  foreach port $ports {
    lassign $port direction range name
    switch -- $name {
      clk - aclk                             { set signal clk }
      scan_en - scan_mode - scan_in          { set signal $name }
      scan_out                               { set signal scan_out }
      default {
        set signal [expr {$direction eq "input" ? "'0" : ""}]
      }
    }
    if {$name eq "scan_in"} {
      regexp {\[(\d+):0\]} $range -> top_bit
      set width [expr {$top_bit + 1}]
    }
    lappend lines "    .$name ($signal)"
  }
  if {$width == 0} {
    fail "$level has no scan_in port"
    continue
  }
  write_file [file join $level_dir scan_dut.svh] \
    "  $level dut (\n[join $lines ",\n"]\n  );\n"

  # Plusargs; a top-level bit with no chain stops the run
  set lengths  [expected $level]
  set plusargs {}
  for {set k 0} {$k < $width} {incr k} {
    if {![dict exists $lengths $k]} {
      fail "$level scan bit $k has no chain"
      continue
    }
    set length [dict get $lengths $k]
    lappend plusargs "+length$k=$length" "+invert$k=[expr {$length % 2}]"
  }

  # File list: models, partitions under the top, the level, the bench
  set files $model_files
  if {$level eq "fumarole_rob"} {
    lappend files [dict get $netlist rob_bank] [dict get $netlist rob_commit]
  }
  lappend files [dict get $netlist $level] [file join $root tb scan_shift_tb.sv]
  set list_file [file join $level_dir files.f]
  write_file $list_file "+incdir+$level_dir\n+define+CHAINS=$width\n[join $files "\n"]\n"

  set command [string map [list "{files}" $list_file "{top}" scan_shift_tb] $env(SIM_CHECK)]
  set log [file join $level_dir sim.log]
  puts "scan_shift: $level, $width chains"
  set status [catch {exec -ignorestderr timeout $time_limit {*}$command {*}$plusargs >& $log} result]
  set output [read_file $log]
  foreach line [split $output "\n"] {
    if {[string match "scan_shift:*" $line]} {
      puts "  $line"
    }
  }
  set verdicts [regexp -all -line {^SCAN SHIFT (PASS|FAIL)$} $output]
  if {$status != 0} {
    fail "$level: the simulation ended with an error (see $log)"
  } elseif {$verdicts != 1 || ![regexp -line {^SCAN SHIFT PASS$} $output]} {
    fail "$level: no pass verdict (see $log)"
  }
}

if {$failures > 0} {
  puts "SCAN SHIFT FAIL"
  exit 1
}
puts "SCAN SHIFT PASS"
