# ============================================================================
# rob_commit.tcl: commit column outline, pins and scan
# ============================================================================

# Outline
# As tall as the two banks and their channel; the width follows from the
# synthesized area at the planned utilization.
set core_utilization  0.49
set utilization_slack 0.01
set die_height        $commit_height
set core_margin       0.552
set width_step        0.432
set width_offset      0.024
set place_density     0.60

# Routing layers
set signal_layers     M2-M6
set clock_layers      M4-M6

# Clock tree and repair
# LVT buffers, as the flops, in the tree, and SLVT buffers at the ports,
# whose paths have the tightest budgets. The skew bound keeps port registers inside
# sign-off's 30 ps of the mean arrival, and the slew aim stays under its
# 60 ps at the typical corner. Placement's repair leaves scan_en as a
# buffer tree; a net of it with more loads than the bound stops the stage.
# The hold margin is 5 ps here, not 10: at 10 ps every head-row and
# read-row output took a hold buffer of about 43 ps at SS, which the 100 ps
# left by the pins' budget cannot carry.
set port_buffer         BUFx4_ASAP7_75t_SL
set cts_buffers         {BUFx4_ASAP7_75t_L BUFx8_ASAP7_75t_L BUFx12_ASAP7_75t_L}
set cts_root_buffer     BUFx12_ASAP7_75t_L
set cts_cluster_size    24
set cts_max_skew        25
set cts_max_slew        60
set scan_enable_fanout  64
set setup_margin        15
set hold_margin         5

# Routing stage
# Detailed routing starts only within these misses at global route, and
# stops with violations left after the time limit, in seconds.
set route_setup_limit   20
set route_hold_limit    5
set route_time_limit    2400

# ECO on the routed database
# Hold ends under the aim at either corner get one buffer each, in up to
# three rounds, if their setup slack can carry it. Sign-off's extraction
# agrees with the flow's to a fraction of a picosecond, so a small aim
# covers the rounding.
set eco_hold_margin     2
set eco_hold_buffer     BUFx2_ASAP7_75t_R
set eco_setup_reserve   40
set eco_rounds          3

# Power grid
set grid_kind         partition
set pdn_pin_layers    M6

# Macros
set macro_halo_x      2.16
set macro_halo_y      1.08
set macro_orients     {}

proc place_level_macros {} {
}

# Pins
# Each bank group faces its bank's commit edge: u_bank0 (banks 0 and 1) to
# the north-west, u_bank1 (2, 3) mirrored to the south-west, u_bank2 (4, 5)
# to the north-east and u_bank3 (6, 7) mirrored to the south-east. Retire,
# free-list and pointer pins leave north, the flush group east through the
# channel between the east banks, and clock, reset, scan and the retire
# count south.
proc commit_pin_name {bank_pin partition} {
  set widths {read_word 64 read_cause 6 read_row 6 head_row 6 head_triple 3 head_parity_err 1}
  regexp {^(\w+)\[(\d+)\]$} $bank_pin -> bus index
  return "$bus\[[expr {$index + 2 * $partition * [dict get $widths $bus]}]\]"
}

proc place_level_pins {} {
  set die    [[ord::get_db_block] getDieArea]
  set width  [expr {[$die xMax] / 1000.0}]
  set north_offset [expr {$::bank_height + $::bank_channel}]

  # Bank groups
  foreach partition {0 1 2 3} {
    set edge [expr {$partition < 2 ? "west" : "east"}]
    set mirrored [expr {$partition % 2 == 1}]
    set pins {}
    set positions {}
    foreach pin [bank_commit_edge] offset [commit_edge_offsets $::bank_height] {
      lappend pins [commit_pin_name $pin $partition]
      if {$mirrored} {
        lappend positions [expr {$::bank_height - $offset}]
      } else {
        lappend positions [expr {$north_offset + $offset}]
      }
    }
    place_pins_at $pins $::commit_edge_layer $edge $positions
  }

  # Flush group
  set flush [concat [port_bits flush_valid] [port_bits flush_fault] [port_bits flush_cause*] \
    [port_bits flush_index*] [port_bits flush_pc_offset*]]
  set middle [expr {$::bank_height + $::bank_channel / 2}]
  set span   [expr {([llength $flush] - 1) * 0.192}]
  place_pin_row $flush M4 east [expr {$middle - $span / 2}] [expr {$middle + $span / 2}] 0.048

  # Pointers, retire and free list
  # Over 350 pins on a narrow edge alternate between M3 and M5.
  set north {}
  foreach pin [concat [port_bits tail*] [port_bits head*] [port_bits ret_*] [port_bits fl_*]] {
    if {![string match head_* $pin]} {
      lappend north $pin
    }
  }
  place_alternating_row $north {M3 M5} north 0.5 [expr {$width - 0.5}]

  # Clock, reset, scan and retire count
  # The middle chain's scan pins take the centre of the edge, so clock and
  # reset sit west of them and the scan controls east.
  place_scan_pins M5 south $width
  place_pin_row {clk rst_n} M5 south [expr {$width / 2 - 1.2}] [expr {$width / 2 - 0.72}] 0.48
  place_pin_row {scan_en scan_mode} M5 south [expr {$width / 2 + 0.72}] [expr {$width / 2 + 1.2}] 0.48
  set count [port_bits retired_count*]
  place_alternating_row [lrange $count 0 15]  {M3 M5} south 0.5 [expr {$width / 2 - 1.5}]
  place_alternating_row [lrange $count 16 31] {M3 M5} south [expr {$width / 2 + 1.5}] [expr {$width - 0.5}]
}

# Scan chains per clock port, with their first scan_in and scan_out bit
set scan_plan {clk {chains 5 first 0}}
