# ============================================================================
# liberty_check.tcl: port timing of the top, flat or from its Liberty
# ============================================================================

set corner $::env(CORNER)
set source $::env(SOURCE)
set top    fumarole_rob

# Design
# The Liberty stands in a wrapper with the top's ports, taken from the
# routed netlist, so that the top's constraints read as they are. The
# buffer library holds their driving cell.
if {$source eq "flat"} {
  source [file join [file dirname [info script]] flat_design.tcl]
  load_flat_design 5_final $corner
} elseif {$source eq "liberty"} {
  set_thread_count $::env(THREADS)
  read_liberty $::env(LIBERTY)
  set code [dict get {slow SS typical TT fast FF} $corner]
  read_liberty [lindex [lsort [glob $::env(PLATFORM_DIR)/lib/NLDM/asap7sc7p5t_INVBUF_RVT_${code}_nldm_2*.lib*]] 0]

  set channel [open $::env(TOP_NETLIST)]
  set netlist [read $channel]
  close $channel
  if {![regexp "module $top\\s*\\(.*?\\);(.*?)endmodule" $netlist -> body]} {
    error "no module $top in $::env(TOP_NETLIST)"
  }
  set declarations [regexp -all -inline -line {^\s*(?:input|output|inout)\s[^;]*;} $body]
  set names [lmap declaration $declarations {string trim [lindex [split [string trim $declaration ";"]] end]}]
  if {[llength $names] == 0} {
    error "no port declarations in module $top"
  }
  set wrapper [file rootname $::env(OUTPUT)].v
  set channel [open $wrapper w]
  puts $channel "module ${top}_view ([join $names {, }]);"
  foreach declaration $declarations {
    puts $channel "  [string trim $declaration]"
  }
  puts $channel "  $top view ([join [lmap name $names {string cat ".$name" "($name)"}] {, }]);"
  puts $channel "endmodule"
  close $channel
  read_verilog $wrapper
  link_design ${top}_view
} else {
  error "source '$source' is neither flat nor liberty"
}

# Constraints of the top, with or without the driving cells
set ::clock_tree_built 1
read_sdc $::env(CHECK_SDC)
set_propagated_clock [all_clocks]

# A timing view has no path exceptions. The resets' set_max_delay, which
# is timed from the pin without clock latency, is taken off, so that both
# sources give their recovery check against the clock pin.
unset_path_exceptions -setup -from [all_inputs]

# The timing view is derated as every cell, by the top's constraints. Its
# setup and hold values already hold the derates, which leave checks
# alone, and its clock to output arcs take them here.

# Port delays from the clock pins
# A timing view gives each port's times from the edge at its clock pin and
# leaves uncertainty to its user. Every timed port therefore gets a delay of
# 0 on its own clock, and the clocks lose their uncertainty.
set clock_pins {}
foreach clock [all_clocks] {
  foreach pin [get_property $clock sources] {
    lappend clock_pins [get_full_name $pin]
  }
  if {[lindex [$clock waveform] 0] != 0} {
    error "clock [get_name $clock] does not rise at 0"
  }
}
set_clock_uncertainty 0 [all_clocks]

set inputs  [lsort [lmap port [all_inputs] {get_full_name $port}]]
set outputs [lsort [lmap port [all_outputs] {get_full_name $port}]]
set port_clocks {}
foreach name $inputs {
  if {$name in $clock_pins} {
    continue
  }
  set ends [find_timing_paths -from [get_ports $name] -path_delay max]
  if {[llength $ends] > 0} {
    dict set port_clocks $name input [get_name [get_property [lindex $ends 0] startpoint_clock]]
  }
}
foreach name $outputs {
  set ends [find_timing_paths -to [get_ports $name] -path_delay max]
  if {[llength $ends] > 0} {
    dict set port_clocks $name output [get_name [get_property [lindex $ends 0] endpoint_clock]]
  }
}
dict for {name entry} $port_clocks {
  dict for {direction clock} $entry {
    set_${direction}_delay 0 -clock $clock [get_ports $name]
  }
}

# Launch edge of an end, in ps
# Both clocks rise at 0, so a setup end is launched on the last source edge
# before its capture edge and a hold end on the first one from it.
proc launch_edge {end side} {
  set period  [get_property [$end source_clk] period]
  set capture [expr {[$end target_clk_time] * 1e12}]
  set edges   [expr {int(ceil($capture / $period - 1e-6))}]
  if {$side eq "max"} {
    incr edges -1
  }
  return [expr {$edges * $period}]
}

# Port times
# Inputs give setup and hold against their capture clock pin, outputs the
# latest and earliest delay from their launch clock pin. Feed-through paths
# are asked for apart, since in the flat hierarchy an input's many register
# ends can crowd them out of the worst twenty.
set rows {}
proc record {name kind edge clock value} {
  set key [list $name $kind $edge $clock]
  if {![dict exists $::rows $key]} {
    dict set ::rows $key $value
    return
  }
  set old [dict get $::rows $key]
  if {$kind eq "output_min" || $kind eq "through_min"} {
    dict set ::rows $key [expr {min($old, $value)}]
  } else {
    dict set ::rows $key [expr {max($old, $value)}]
  }
}

dict for {name entry} $port_clocks {
  dict for {direction clock} $entry {
    foreach side {max min} {
      foreach edge {rise fall} {
        if {$direction eq "input"} {
          set ends [concat \
            [find_timing_paths -${edge}_from [get_ports $name] -path_delay $side -group_path_count 20 -endpoint_path_count 1] \
            [find_timing_paths -${edge}_from [get_ports $name] -to [all_outputs] -path_delay $side -group_path_count 20 -endpoint_path_count 1]]
        } else {
          set ends [find_timing_paths -${edge}_to [get_ports $name] -path_delay $side]
        }
        foreach end $ends {
          set arrival  [expr {[$end data_arrival_time] * 1e12 - [launch_edge $end $side]}]
          set required [expr {([$end data_required_time] - [$end target_clk_time]) * 1e12}]
          if {$direction eq "output"} {
            if {![$end is_output_delay]} {
              error "end of $name at [get_full_name [get_property $end endpoint]] is no output delay"
            }
            record $name output_$side $edge [get_name [$end source_clk]] $arrival
          } elseif {[$end is_output_delay]} {
            record $name through_$side $edge [get_name [$end target_clk]] $arrival
          } elseif {[$end is_check] || [$end is_gated_clock]} {
            record $name [expr {$side eq "max" ? "setup" : "hold"}] $edge [get_name [$end target_clk]] \
              [expr {$side eq "max" ? $arrival - $required : $required - $arrival}]
          } else {
            error "end of $name at [get_full_name [get_property $end endpoint]] is of no known kind"
          }
        }
      }
    }
  }
}

# Table
# The last line counts the rows, so that a cut file is not read as whole.
set channel [open $::env(OUTPUT) w]
puts $channel "port,kind,edge,clock,ps"
dict for {key value} $rows {
  puts $channel [format "%s,%.2f" [join $key ,] $value]
}
puts $channel "# rows [dict size $rows]"
close $channel
puts "liberty_check: $source $corner, [dict size $port_clocks] timed ports, [dict size $rows] rows in $::env(OUTPUT)"
