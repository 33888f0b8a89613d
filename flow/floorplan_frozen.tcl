# ============================================================================
# floorplan_frozen.tcl: floorplan inside a frozen earlier layout
# ============================================================================

# The outline comes from the frozen layout's DEF; pins, macros, taps and
# grid are then placed by the level's own procedures, as for the first
# layout, and compared with the frozen DEF before the stage is kept.

set frozen_def $::env(FROZEN_DEF)
if {$frozen_def eq {} || ![file readable $frozen_def]} {
  puts "floorplan_frozen: no frozen DEF ($frozen_def)"
  exit 1
}

# DEF sections
proc def_text {path} {
  set channel [open $path r]
  set text [read $channel]
  close $channel
  return $text
}

proc def_section {text name} {
  if {![regexp "\n$name \[0-9\]+ ;(.*?)\nEND $name" $text -> body]} {
    error "no $name section"
  }
  return $body
}

proc def_units {text} {
  if {![regexp {UNITS DISTANCE MICRONS ([0-9]+) ;} $text -> units]} {
    error "no units"
  }
  return $units
}

# Pins as name, layer, shape and place, one string each
proc def_pins {text} {
  set pins {}
  foreach record [split [def_section $text PINS] ";"] {
    set record [string trim [regsub -all {\s+} $record " "]]
    if {![regexp {^- (\S+) } $record -> name]} {
      continue
    }
    set shapes [regexp -all -inline {LAYER \S+ \( -?[0-9]+ -?[0-9]+ \) \( -?[0-9]+ -?[0-9]+ \)} $record]
    set places [regexp -all -inline {(?:PLACED|FIXED|COVER) \( -?[0-9]+ -?[0-9]+ \) \S+} $record]
    regsub -all {PLACED|FIXED|COVER} $places "AT" places
    dict set pins $name [list $shapes $places]
  }
  return $pins
}

# Components of the given masters as name, master, place and orientation
proc def_macros {text masters} {
  set macros {}
  foreach record [split [def_section $text COMPONENTS] ";"] {
    set record [string trim [regsub -all {\s+} $record " "]]
    if {![regexp {^- (\S+) (\S+) .*(?:PLACED|FIXED) \( (-?[0-9]+) (-?[0-9]+) \) (\S+)} $record -> name master x y orient]} {
      continue
    }
    if {$master in $masters} {
      dict set macros $name [list $master $x $y $orient]
    }
  }
  return $macros
}

set frozen_text [def_text $frozen_def]
if {![regexp {DIEAREA \( (-?[0-9]+) (-?[0-9]+) \) \( (-?[0-9]+) (-?[0-9]+) \) ;} $frozen_text -> fx1 fy1 fx2 fy2]} {
  puts "floorplan_frozen: no DIEAREA in $frozen_def"
  exit 1
}
set frozen_units [def_units $frozen_text]

# Outline
proc level_outline {} {
  return [list [expr {($::fx2 - $::fx1) / double($::frozen_units)}] \
               [expr {($::fy2 - $::fy1) / double($::frozen_units)}]]
}

source [file join [file dirname [info script]] floorplan.tcl]

# Comparison with the frozen layout
set new_text [def_text $results/1_floorplan.def]
set faults 0

if {![regexp {DIEAREA \( (-?[0-9]+) (-?[0-9]+) \) \( (-?[0-9]+) (-?[0-9]+) \) ;} $new_text -> nx1 ny1 nx2 ny2]
    || [list $nx1 $ny1 $nx2 $ny2] ne [list $fx1 $fy1 $fx2 $fy2]} {
  puts "floorplan_frozen: die differs from $frozen_def"
  incr faults
}

set frozen_pins [def_pins $frozen_text]
set new_pins    [def_pins $new_text]
if {[lsort [dict keys $frozen_pins]] ne [lsort [dict keys $new_pins]]} {
  puts "floorplan_frozen: pin names differ from $frozen_def"
  incr faults
}
dict for {name pin} $frozen_pins {
  if {[dict exists $new_pins $name] && [dict get $new_pins $name] ne $pin} {
    puts "floorplan_frozen: pin $name moved: [dict get $new_pins $name] against $pin"
    incr faults
  }
}

set masters {}
if {[info exists ::sram_master]} {
  lappend masters $::sram_master
}
if {[info exists ::env(BLOCK_VIEWS)]} {
  foreach stem [split [string trim $::env(BLOCK_VIEWS)]] {
    lappend masters [file tail $stem]
  }
}
set frozen_macros [def_macros $frozen_text $masters]
set new_macros    [def_macros $new_text $masters]
set placed_macros 0
foreach inst [[ord::get_db_block] getInsts] {
  if {[[$inst getMaster] getName] in $masters} {
    incr placed_macros
  }
}
if {[dict size $new_macros] != $placed_macros
    || [lsort [dict keys $frozen_macros]] ne [lsort [dict keys $new_macros]]} {
  puts "floorplan_frozen: macro names differ from $frozen_def"
  incr faults
}
dict for {name macro} $frozen_macros {
  if {[dict exists $new_macros $name] && [dict get $new_macros $name] ne $macro} {
    puts "floorplan_frozen: macro $name moved: [dict get $new_macros $name] against $macro"
    incr faults
  }
}

puts [format "floorplan_frozen: %d pins and %d macros compared, %d differ" \
  [dict size $frozen_pins] [dict size $frozen_macros] $faults]
if {$faults > 0} {
  exit 1
}

# Fences of the later revision, after the comparison
if {[llength [info procs place_level_fences]] > 0} {
  place_level_fences
  save_stage 1_floorplan
}

# Spare cells of the later revision, placed by plan ahead of the logic
if {[info exists ::spare_groups]} {
  source [file join $flow_dir spares.tcl]
  place_spares
  save_stage 1_floorplan
}
