# Floorplan and scan targets of the placed slice
#
# Environment: CHECK_LEFS (technology LEF first), CHECK_DEF (placed slice),
# CHECK_CONFIG (the slice's flow config.mk).

source [file join [file dirname [info script]] layout.tcl]

set lefs [check_env CHECK_LEFS]
set def [check_env CHECK_DEF]
set config [check_env CHECK_CONFIG]

# Utilization limit before the clock tree and repair, percent
set utilization_limit 53.0

# Signal and supply layers of the slice
set slice_top_layer M5

# Scan chains of the slice
set chain_count 4

set survey [read_layout $lefs $def {COMPONENTS PINS NETS SPECIALNETS DIEAREA ROW}]
set block [ord::get_db_block]
puts "design [$block getName] from $def"

# Utilization: cells, taps and SRAMs over the core
# Fillers and decaps (class CORE SPACER) are not counted.
set core [$block getCoreArea]
set core_area [expr {[um [$core dx]] * [um [$core dy]]}]
set used_area 0.0
set srams {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master getType] eq "CORE_SPACER"} continue
  set used_area [expr {$used_area + [um [$master getWidth]] * [um [$master getHeight]]}]
  if {[$master isBlock]} {
    lappend srams $inst
  }
}
if {$core_area <= 0} {
  check_abort "the core has no area"
}
set utilization [expr {100.0 * $used_area / $core_area}]
check_item utilization [expr {$utilization <= $utilization_limit}] \
  [format "%.2f %% (%.1f um2 of cells, taps and SRAMs in a %.1f um2 core; limit %.1f %%)" \
     $utilization $used_area $core_area $utilization_limit]

# SRAMs: four in one row 1.08 um above the core's south edge (the plan's
# outline: the strip below the row carries wires between the pin channels).
# place_macro puts each SRAM's pins on tracks, which may lift it by less
# than 0.1 um more.
set sram_row_offset 1.08
set sram_row_snap 0.1
set sram_row_y ""
set srams [lsort -command {apply {{a b} {expr {[[$a getBBox] xMin] - [[$b getBBox] xMin]}}}} $srams]
set row_ok [expr {[llength $srams] == 4}]
set lines {}
set previous_right ""
foreach sram $srams {
  set box [$sram getBBox]
  set lift [um [expr {[$box yMin] - [$core yMin]}]]
  if {$lift < $sram_row_offset - 0.0005 || $lift > $sram_row_offset + $sram_row_snap} {
    set row_ok 0
  }
  if {$sram_row_y ne "" && [$box yMin] != $sram_row_y} {
    set row_ok 0
  }
  set sram_row_y [$box yMin]
  if {$previous_right ne "" && [$box xMin] < $previous_right} {
    set row_ok 0
  }
  set previous_right [$box xMax]
  lappend lines [format "%s %s x %.3f to %.3f um, y %.3f to %.3f um" [$sram getName] [$sram getOrient] \
    [um [$box xMin]] [um [$box xMax]] [um [$box yMin]] [um [$box yMax]]]
}
check_item sram_row $row_ok [format "%d SRAMs in one row %.2f to %.2f um above the core south edge at y %.3f um" [llength $srams] $sram_row_offset [expr {$sram_row_offset + $sram_row_snap}] [um [$core yMin]]]
foreach line $lines {
  check_note $line
}

# SRAM pins: in each pair (west to east) the west SRAM's signal pins lie on
# its east edge and the east SRAM's on its west edge, both facing the channel
# between them
proc pin_side {inst} {
  set box [$inst getBBox]
  set sides {}
  foreach iterm [$inst getITerms] {
    if {[[$iterm getMTerm] getSigType] in {POWER GROUND}} continue
    set pin [$iterm getBBox]
    if {[$pin xMax] == [$box xMax]} {
      dict incr sides east
    } elseif {[$pin xMin] == [$box xMin]} {
      dict incr sides west
    } else {
      dict incr sides inside
    }
  }
  return $sides
}

set pins_ok [expr {[llength $srams] == 4}]
set lines {}
foreach {west east} $srams {
  if {$east eq ""} break
  set west_sides [pin_side $west]
  set east_sides [pin_side $east]
  if {[dict keys $west_sides] ne {east} || [dict keys $east_sides] ne {west}} {
    set pins_ok 0
  }
  set channel [expr {[um [[$east getBBox] xMin]] - [um [[$west getBBox] xMax]]}]
  lappend lines [format "pair %s (%s, pins %s) and %s (%s, pins %s), channel %.3f um" \
    [$west getName] [$west getOrient] $west_sides [$east getName] [$east getOrient] $east_sides $channel]
}
check_item sram_pins $pins_ok "every SRAM's signal pins on the edge facing its pair's channel"
foreach line $lines {
  check_note $line
}

# Supply vias at the SRAMs' pin edges: the M4 of every via from an M4 supply
# pin of an SRAM to an M5 strap stands at least 0.1 um from the SRAM's signal
# pins, the column 0.024 um wide along its pin edge, where the router's M4
# wires end. A via nearer than that breaks M4's end-to-end spacing with those
# wire ends.
set via_clearance 0.1
set pin_column 0.024
set near {}
set vias_seen 0
foreach net_name {VDD VSS} {
  set net [$block findNet $net_name]
  if {$net eq "NULL"} {
    check_abort "no supply net $net_name"
  }
  foreach swire [$net getSWires] {
    foreach box [$swire getWires] {
      if {![$box isVia]} continue
      foreach shape [$box getViaBoxes] {
        if {[[$shape getTechLayer] getName] ne "M4"} continue
        incr vias_seen
        set x1 [um [$shape xMin]]
        set x2 [um [$shape xMax]]
        set y1 [um [$shape yMin]]
        set y2 [um [$shape yMax]]
        foreach sram $srams {
          set sbox [$sram getBBox]
          if {$y2 <= [um [$sbox yMin]] || $y1 >= [um [$sbox yMax]]} continue
          set sides [pin_side $sram]
          if {[dict keys $sides] eq {east}} {
            set edge [um [$sbox xMax]]
            set gap [expr {($edge - $pin_column) - $x2}]
          } else {
            set edge [um [$sbox xMin]]
            set gap [expr {$x1 - ($edge + $pin_column)}]
          }
          # Only vias over the SRAM, inside its pin edge, are judged
          if {$x2 <= [um [$sbox xMin]] || $x1 >= [um [$sbox xMax]]} continue
          if {$gap < $via_clearance} {
            lappend near [format "%s via at x %.3f to %.3f, y %.3f: %.3f um from %s's signal pins" \
              $net_name $x1 $x2 $y1 $gap [$sram getName]]
          }
        }
      }
    }
  }
}
check_item sram_pin_vias [expr {$vias_seen > 0 && [llength $near] == 0}] \
  [format "%d of %d M4 supply vias within %.2f um of an SRAM's signal pins" [llength $near] $vias_seen $via_clearance]
foreach line [lrange $near 0 4] {
  check_note $line
}

# Slice pins: every signal pin on the north edge, the interface edge
set ports [signal_ports]
set off_edge {}
foreach bterm $ports {
  set edge [port_edge $bterm]
  if {$edge ne "north"} {
    lappend off_edge "[$bterm getName] ($edge)"
  }
}
check_item pin_edge [expr {[llength $ports] > 0 && [llength $off_edge] == 0}] \
  "[expr {[llength $ports] - [llength $off_edge]}] of [llength $ports] signal pins on the north edge"
foreach line [lrange $off_edge 0 9] {
  check_note "off the north edge: $line"
}

# Routing layers: the flow's setting, the pins, the supply and any signal wires
set limit_level [routing_level $slice_top_layer]
set min_layer [config_value $config MIN_ROUTING_LAYER]
set max_layer [config_value $config MAX_ROUTING_LAYER]
set max_level [routing_level $max_layer]
set pin_level 0
foreach bterm $ports {
  set level [port_top_level $bterm]
  if {$level > $pin_level} {
    set pin_level $level
  }
}
set supply_level [supply_top_level]
set wire_level [signal_wire_top_level $survey]
set layers_ok [expr {$max_level <= $limit_level && $pin_level <= $limit_level \
                     && $supply_level <= $limit_level && $wire_level <= $limit_level}]
if {$wire_level} {
  set wires "signal wires to M$wire_level"
} else {
  set wires "no signal wires yet"
}
check_item routing_layers $layers_ok \
  [format "flow setting %s to %s, pins to M%d, supply to M%d, %s (limit %s)" \
     $min_layer $max_layer $pin_level $supply_level $wires $slice_top_layer]

# Scan chains: scan_in[k] through scan flops to scan_out[k]
set scan_flops 0
foreach inst [$block getInsts] {
  if {[string match "SDF*" [[$inst getMaster] getName]]} {
    incr scan_flops
  }
}
set chained 0
set chains_ok 1
set lines {}
for {set k 0} {$k < $chain_count} {incr k} {
  set chain [trace_chain "scan_in\[$k\]"]
  set end [dict get $chain end]
  set flops [dict get $chain flops]
  incr chained $flops
  if {[dict get $chain fault] ne ""} {
    set chains_ok 0
    lappend lines "chain $k: [dict get $chain fault]"
  } elseif {$end ne "scan_out\[$k\]" || $flops == 0 || [llength [dict get $chain blocks]]} {
    set chains_ok 0
    lappend lines "chain $k: ends at $end after $flops flops"
  } else {
    lappend lines "chain $k: $flops flops to $end"
  }
}
if {$chained != $scan_flops} {
  set chains_ok 0
}
check_item scan_chains $chains_ok "$chained of $scan_flops scan flops on $chain_count chains"
foreach line $lines {
  check_note $line
}

check_finish floorplan_slice
