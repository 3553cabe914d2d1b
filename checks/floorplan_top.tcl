# Floorplan and scan targets of the placed top
#
# Environment: CHECK_LEFS (technology LEF first, the slice abstract among
# them), CHECK_DEF (placed top), CHECK_CONFIG (the top's flow config.mk).

source [file join [file dirname [info script]] layout.tcl]

set lefs [check_env CHECK_LEFS]
set def [check_env CHECK_DEF]
set config [check_env CHECK_CONFIG]

# Widest channel or die-edge margin, um
set channel_limit 12.0

# Highest signal layer of the top
set top_signal_layer M7

# Scan chains: 32 through the slices, four of the top's own
set slice_chains 4
set top_chains 4

set survey [read_layout $lefs $def {COMPONENTS PINS NETS DIEAREA ROW}]
set block [ord::get_db_block]
set die [$block getDieArea]
puts "design [$block getName] from $def"
puts [format "die %.3f x %.3f um" [um [$die dx]] [um [$die dy]]]

# Slices by instance name, u_slice0 to u_slice7
set slices [dict create]
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock] && [regexp {^u_slice([0-9]+)$} [$inst getName] -> k]} {
    dict set slices $k $inst
  }
}
set slice_count [dict size $slices]
if {$slice_count != 8} {
  check_abort "$slice_count slice instances, not 8"
}

# Slice arrangement: slice k in column k/2, north row when k is even and
# mirrored about X there, R0 in the south row
set arrangement_ok 1
set lines {}
for {set k 0} {$k < 8} {incr k} {
  set box [[dict get $slices $k] getBBox]
  set orient [[dict get $slices $k] getOrient]
  set partner [[dict get $slices [expr {$k ^ 1}]] getBBox]
  if {$k % 2 == 0} {
    set row north
    set row_ok [expr {[$box yMin] >= [$partner yMax] && $orient eq "MX"}]
  } else {
    set row south
    set row_ok [expr {[$box yMax] <= [$partner yMin] && $orient eq "R0"}]
  }
  set column_ok [expr {[$box xMin] == [$partner xMin]}]
  if {$k >= 2} {
    set west [[dict get $slices [expr {$k - 2}]] getBBox]
    if {[$box xMin] <= [$west xMax]} {
      set column_ok 0
    }
  }
  if {!$row_ok || !$column_ok} {
    set arrangement_ok 0
  }
  lappend lines [format "u_slice%d %s row, column %d, %s, x %.3f y %.3f um" \
    $k $row [expr {$k / 2}] $orient [um [$box xMin]] [um [$box yMin]]]
}
check_item slice_arrangement $arrangement_ok "two rows of four in slice order, north row mirrored about X"
foreach line $lines {
  check_note $line
}

# Channels and margins between the slices and the die edge
set widths [list]
lappend widths "west margin" [um [expr {[[[dict get $slices 0] getBBox] xMin] - [$die xMin]}]]
for {set column 0} {$column < 3} {incr column} {
  set west_edge 0
  set east_edge [$die xMax]
  foreach k [list [expr {2 * $column}] [expr {2 * $column + 1}]] {
    set west_edge [expr {max($west_edge, [[[dict get $slices $k] getBBox] xMax])}]
  }
  foreach k [list [expr {2 * $column + 2}] [expr {2 * $column + 3}]] {
    set east_edge [expr {min($east_edge, [[[dict get $slices $k] getBBox] xMin])}]
  }
  lappend widths "vertical channel $column" [um [expr {$east_edge - $west_edge}]]
}
set east_most 0
set north_lowest [$die yMax]
set north_highest 0
set south_lowest [$die yMax]
set south_highest 0
for {set k 0} {$k < 8} {incr k} {
  set box [[dict get $slices $k] getBBox]
  set east_most [expr {max($east_most, [$box xMax])}]
  if {$k % 2 == 0} {
    set north_lowest [expr {min($north_lowest, [$box yMin])}]
    set north_highest [expr {max($north_highest, [$box yMax])}]
  } else {
    set south_lowest [expr {min($south_lowest, [$box yMin])}]
    set south_highest [expr {max($south_highest, [$box yMax])}]
  }
}
lappend widths "east margin" [um [expr {[$die xMax] - $east_most}]]
lappend widths "south margin" [um [expr {$south_lowest - [$die yMin]}]]
lappend widths "central channel" [um [expr {$north_lowest - $south_highest}]]
lappend widths "north margin" [um [expr {[$die yMax] - $north_highest}]]
set channels_ok 1
set widest 0.0
set lines {}
foreach {name width} $widths {
  if {$width > $channel_limit + 1e-6 || $width < 0} {
    set channels_ok 0
  }
  set widest [expr {max($widest, $width)}]
  lappend lines [format "%s %.3f um" $name $width]
}
check_item channels $channels_ok [format "widest %.3f um (limit %.1f um)" $widest $channel_limit]
foreach line $lines {
  check_note $line
}

# Port sides. The DMA ports of slice k lie on the north edge over its column:
# slice 2c on the west half of column c, slice 2c+1 on the east half.
proc expected_side {name} {
  if {[regexp {^dma([0-9]+)_} $name]} { return north }
  if {[regexp {^(ats_|pt_in|msg_clk|msg_rst_n)} $name]} { return west }
  if {[regexp {^(pt_out|m_axi_)} $name]} { return east }
  if {[regexp {^(clk|rst_n|scan_en|scan_in|scan_out)} $name]} { return south }
  return unassigned
}

set wrong_side {}
set ports [signal_ports]
set side_counts [dict create]
foreach bterm $ports {
  set name [$bterm getName]
  set want [expected_side $name]
  set edge [port_edge $bterm]
  dict incr side_counts $want
  if {$want ne $edge} {
    lappend wrong_side "$name on $edge, wants $want"
  }
}
check_item pin_sides [expr {[llength $wrong_side] == 0}] \
  "[expr {[llength $ports] - [llength $wrong_side]}] of [llength $ports] signal pins on their edge ($side_counts)"
foreach line [lrange $wrong_side 0 9] {
  check_note $line
}

# DMA ports over their slice's column, in slice order
set dma_ok 1
set previous_east ""
set lines {}
for {set k 0} {$k < 8} {incr k} {
  set box [[dict get $slices $k] getBBox]
  set middle [expr {([$box xMin] + [$box xMax]) / 2}]
  if {$k % 2 == 0} {
    set low [$box xMin]
    set high $middle
    set half west
  } else {
    set low $middle
    set high [$box xMax]
    set half east
  }
  set count 0
  set outside 0
  set west_most ""
  set east_most ""
  foreach bterm $ports {
    if {![string match "dma${k}_*" [$bterm getName]]} continue
    incr count
    set pin [$bterm getBBox]
    if {[$pin xMin] < $low || [$pin xMax] > $high} {
      incr outside
    }
    if {$west_most eq "" || [$pin xMin] < $west_most} { set west_most [$pin xMin] }
    if {$east_most eq "" || [$pin xMax] > $east_most} { set east_most [$pin xMax] }
  }
  if {$count == 0 || $outside > 0} {
    set dma_ok 0
  }
  if {$previous_east ne "" && $west_most ne "" && $west_most <= $previous_east} {
    set dma_ok 0
  }
  set previous_east $east_most
  if {$count} {
    lappend lines [format "dma%d: %d pins at x %.3f to %.3f um, %d outside the %s half of column %d (%.3f to %.3f um)" \
      $k $count [um $west_most] [um $east_most] $outside $half [expr {$k / 2}] [um $low] [um $high]]
  } else {
    lappend lines "dma$k: no pins"
  }
}
check_item dma_pins $dma_ok "every DMA port over its slice's half column, west to east in slice order"
foreach line $lines {
  check_note $line
}

# Routing layers: the flow's setting, the pins and any signal wires
set limit_level [routing_level $top_signal_layer]
set min_layer [config_value $config MIN_ROUTING_LAYER]
set max_layer [config_value $config MAX_ROUTING_LAYER]
set max_level [routing_level $max_layer]
set pin_level 0
foreach bterm $ports {
  set pin_level [expr {max($pin_level, [port_top_level $bterm])}]
}
set wire_level [signal_wire_top_level $survey]
if {$wire_level} {
  set wires "signal wires to M$wire_level"
} else {
  set wires "no signal wires yet"
}
check_item routing_layers \
  [expr {$max_level <= $limit_level && $pin_level <= $limit_level && $wire_level <= $limit_level}] \
  [format "flow setting %s to %s, pins to M%d, %s, supply to M%d (signal limit %s)" \
     $min_layer $max_layer $pin_level $wires [supply_top_level] $top_signal_layer]

# Taps: every row segment holds at least one tap cell
set taps [dict create]
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getType] eq "CORE_WELLTAP"} {
    set box [$inst getBBox]
    dict lappend taps [$box yMin] [list [$box xMin] [$box xMax]]
  }
}
set rows [$block getRows]
set bare {}
foreach row $rows {
  set box [$row getBBox]
  set found 0
  if {[dict exists $taps [$box yMin]]} {
    foreach span [dict get $taps [$box yMin]] {
      lassign $span x1 x2
      if {$x1 >= [$box xMin] && $x2 <= [$box xMax]} {
        set found 1
        break
      }
    }
  }
  if {!$found} {
    lappend bare [format "%s at x %.3f to %.3f um, y %.3f um" [$row getName] \
      [um [$box xMin]] [um [$box xMax]] [um [$box yMin]]]
  }
}
check_item row_taps [expr {[llength $rows] > 0 && [llength $bare] == 0}] \
  "[expr {[llength $rows] - [llength $bare]}] of [llength $rows] row segments hold a tap"
foreach line [lrange $bare 0 9] {
  check_note "no tap: $line"
}

# Scan chain ends: scan_in[4s+j] and scan_out[4s+j] on slice s's chain j,
# and the top's own chains through its scan flops
set top_scan_flops 0
foreach inst [$block getInsts] {
  if {[string match "SDF*" [[$inst getMaster] getName]]} {
    incr top_scan_flops
  }
}
set connected 0
set chained 0
set chain_total [expr {8 * $slice_chains + $top_chains}]
set lines {}
for {set chain 0} {$chain < $chain_total} {incr chain} {
  set trace [trace_chain "scan_in\[$chain\]"]
  set end [dict get $trace end]
  set blocks [dict get $trace blocks]
  set flops [dict get $trace flops]
  if {$chain < 8 * $slice_chains} {
    set slice [expr {$chain / $slice_chains}]
    set want_blocks [list "u_slice$slice/scan_in\[[expr {$chain % $slice_chains}]\]"]
    set good [expr {$blocks eq $want_blocks && $flops == 0}]
  } else {
    set want_blocks "none"
    set good [expr {[llength $blocks] == 0 && $flops > 0}]
    incr chained $flops
  }
  if {[dict get $trace fault] ne ""} {
    lappend lines "chain $chain: [dict get $trace fault]"
  } elseif {$end ne "scan_out\[$chain\]" || !$good} {
    lappend lines "chain $chain: through $blocks and $flops top flops to $end, wants $want_blocks"
  } else {
    incr connected
  }
}
set scan_ok [expr {$connected == $chain_total && $chained == $top_scan_flops}]
check_item scan_chains $scan_ok \
  "$connected of $chain_total chains connected end to end, $chained of $top_scan_flops top scan flops on the top's chains"
foreach line $lines {
  check_note $line
}

check_finish floorplan_top
