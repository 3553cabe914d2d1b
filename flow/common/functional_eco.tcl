# Functional ECO on a routed and signed-off level
#
# Runs inside OpenROAD-flow-scripts (its "run" target) in a flow variant of
# its own, so the level's config.mk gives libraries, corners, layers and
# hooks. The start database is the released level's final one, copied into
# the variant as 6_eco_start.odb with its SDC. The logic change comes from
# ECO_EDIT, which adds cells and moves pins and places nothing. Every start
# cell stays where it is: new cells take free sites next to their loads, and
# where a site holds a filler or decap cell that cell is removed and named in
# the report. Only nets whose pins changed are routed again. A database is
# saved after each step (eco_1_edit.odb to eco_4_fill.odb).
#
# Environment beyond the flow's own:
#   ECO_EDIT    the logic change, a Tcl script of odb edits
#   ECO_REPORT  report of cells, nets and slack before and after

source $::env(SCRIPTS_DIR)/load.tcl
source $::env(SCRIPTS_DIR)/deleteRoutingObstructions.tcl
load_design 6_eco_start.odb 6_eco_start.sdc
source_step_tcl PRE FINAL_REPORT
set_propagated_clock [all_clocks]
if { [env_var_exists_and_non_empty DONT_USE_CELLS] } {
  set_dont_use $::env(DONT_USE_CELLS)
}
if { [env_var_exists_and_non_empty FASTROUTE_TCL] } {
  source $::env(FASTROUTE_TCL)
}
global_connect

set block [ord::get_db_block]
set corners $::env(CORNERS)
set report_lines {}
set results $::env(RESULTS_DIR)

proc eco_note { line } {
  global report_lines
  lappend report_lines $line
  puts "ECO: $line"
}

# ------------------------------------------------------------------------------
# Extraction and slack, as in the post-route ECO stage

define_process_corner -ext_model_index 0 X
proc eco_extract { spef } {
  global corners
  extract_parasitics -ext_model_file $::env(RCX_RULES)
  write_spef $spef
  foreach corner $corners {
    read_spef -corner $corner $spef
  }
}

proc eco_slack { corner min_max } {
  set paths [find_timing_paths -corner $corner -path_delay $min_max \
               -slack_max 0 -group_path_count 100000 -endpoint_path_count 1]
  set tns 0.0
  foreach path $paths {
    set tns [expr { $tns + [get_property $path slack] }]
  }
  set wns "none"
  foreach path [find_timing_paths -corner $corner -path_delay $min_max -group_path_count 1] {
    set slack [get_property $path slack]
    if { $wns == "none" || $slack < $wns } {
      set wns $slack
    }
  }
  return [list $wns $tns [llength $paths]]
}

proc eco_figures { when } {
  global corners
  foreach corner $corners {
    foreach {check min_max} {setup max hold min} {
      lassign [eco_slack $corner $min_max] wns tns count
      eco_note [format "%-6s %-5s %-5s worst %9s ps  total %10.1f ps  failing endpoints %d" \
                  $when $corner $check [expr { $wns == "none" ? "none" : [format %.1f $wns] }] $tns $count]
    }
  }
  eco_note [format "%-6s design rules: slew %d, capacitance %d, fanout %d violations" $when \
              [sta::max_slew_violation_count] [sta::max_capacitance_violation_count] \
              [sta::max_fanout_violation_count]]
}

# Worst setup and hold slack at the D pins of the registers that the change touches
proc eco_endpoints { when } {
  global corners
  foreach flop $::eco_registers {
    set pin [get_pins -quiet "[string map {\[ \\\[ \] \\\]} $flop]/D"]
    if { $pin == "" } {
      continue
    }
    set figures {}
    foreach corner $corners {
      set pair {}
      foreach min_max {max min} {
        set path [find_timing_paths -corner $corner -path_delay $min_max -to $pin]
        lappend pair [format %.1f [get_property $path slack]]
      }
      lappend figures "$corner [join $pair /]"
    }
    eco_note [format "%-9s %-45s setup/hold ps: %s" $when $flop [join $figures ", "]]
  }
}

# ------------------------------------------------------------------------------
# Cells and nets of a database, to count what the ECO changes

proc eco_snapshot { } {
  global block
  set cells [dict create]
  foreach inst [$block getInsts] {
    dict set cells [$inst getName] [list [[$inst getMaster] getName] [$inst getLocation] [$inst getOrient]]
  }
  set nets [dict create]
  foreach net [$block getNets] {
    if { [$net isSpecial] } {
      continue
    }
    set pins {}
    foreach iterm [$net getITerms] {
      lappend pins "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"
    }
    foreach bterm [$net getBTerms] {
      lappend pins [$bterm getName]
    }
    dict set nets [$net getName] [lsort $pins]
  }
  return [list $cells $nets]
}

# ------------------------------------------------------------------------------
# Before: the released layout

set objects $::env(OBJECTS_DIR)
eco_extract $objects/eco_start.spef
eco_figures before
lassign [eco_snapshot] cells_before nets_before

# ------------------------------------------------------------------------------
# Logic change, inside an incremental global-route session

global_route -start_incremental
set eco_new_cells {}
source $::env(ECO_EDIT)

# Registers whose D input the new cells reach within two cells, for the
# endpoint report
proc eco_loads { inst } {
  set loads {}
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if { $net == "NULL" || [$iterm isInputSignal] || [$net getSigType] in {POWER GROUND} } {
      continue
    }
    foreach load [$net getITerms] {
      if { [$load isInputSignal] && [$load getInst] != $inst } {
        lappend loads $load
      }
    }
  }
  return $loads
}
set eco_registers {}
foreach name $eco_new_cells {
  set inst [$block findInst $name]
  foreach load [eco_loads $inst] {
    set cell [$load getInst]
    if { [[$cell getMaster] isSequential] } {
      if { [[$load getMTerm] getName] == "D" } {
        lappend eco_registers [$cell getName]
      }
      continue
    }
    foreach next [eco_loads $cell] {
      if { [[$next getMTerm] getName] == "D" && [[[$next getInst] getMaster] isSequential] } {
        lappend eco_registers [[$next getInst] getName]
      }
    }
  }
}
set eco_registers [lsort -unique $eco_registers]
orfs_write_db $results/eco_1_edit.odb

# ------------------------------------------------------------------------------
# Placement: each new cell takes the free sites nearest to the middle of the
# cells it connects to. A site is free when it is empty or holds a filler or
# decap cell; such cells under a new one are removed.

# Middle of the placed cells on a cell's nets. Nets of more than eight pins
# (an enable that goes to many cells) are left out, so that a gate sits by the
# data path that it joins rather than by the enable's source.
proc eco_target { inst wide } {
  set x 0
  set y 0
  set count 0
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if { $net == "NULL" || [$net getSigType] in {POWER GROUND CLOCK} } {
      continue
    }
    if { !$wide && [llength [$net getITerms]] > 8 } {
      continue
    }
    foreach other [$net getITerms] {
      set cell [$other getInst]
      if { $cell == $inst || [$cell getPlacementStatus] in {NONE UNPLACED} } {
        continue
      }
      lassign [$cell getLocation] cx cy
      set x [expr { $x + $cx }]
      set y [expr { $y + $cy }]
      incr count
    }
  }
  if { $count == 0 } {
    return {}
  }
  return [list [expr { $x / $count }] [expr { $y / $count }]]
}

# Cells of each row, as {x0 x1 inst filler} by the row's lower edge
proc eco_index_rows { } {
  global block row_cells rows_by_y
  set row_cells [dict create]
  set rows_by_y [dict create]
  foreach row [$block getRows] {
    set box [$row getBBox]
    dict lappend rows_by_y [$box yMin] $row
  }
  set row_height [[[lindex [$block getRows] 0] getSite] getHeight]
  foreach inst [$block getInsts] {
    if { [$inst getPlacementStatus] in {NONE UNPLACED} } {
      continue
    }
    set box [$inst getBBox]
    set filler [[$inst getMaster] isFiller]
    for {set y [$box yMin]} {$y < [$box yMax]} {incr y $row_height} {
      if { [dict exists $rows_by_y $y] } {
        dict lappend row_cells $y [list [$box xMin] [$box xMax] $inst $filler]
      }
    }
  }
}

# Nearest free start for a cell of a width, within reach of a point, as
# {distance row x}
proc eco_free_spot { x y width reach } {
  global row_cells rows_by_y
  set best {}
  dict for {row_y rows} $rows_by_y {
    if { abs($row_y - $y) > $reach } {
      continue
    }
    set blockers {}
    if { [dict exists $row_cells $row_y] } {
      foreach cell [dict get $row_cells $row_y] {
        if { ![lindex $cell 3] } {
          lappend blockers [lrange $cell 0 1]
        }
      }
    }
    set blockers [lsort -integer -index 0 $blockers]
    foreach row $rows {
      set box [$row getBBox]
      set site [[$row getSite] getWidth]
      set left [$box xMin]
      foreach blocker [concat $blockers [list [list [$box xMax] [$box xMax]]]] {
        lassign $blocker b0 b1
        set gap_end [expr { min($b0, [$box xMax]) }]
        if { $gap_end - $left >= $width } {
          # Site nearest the point within the gap
          set start [expr { $x - $width / 2 }]
          set start [expr { [$box xMin] + round(double($start - [$box xMin]) / $site) * $site }]
          set start [expr { max($left, min($start, $gap_end - $width)) }]
          set start [expr { [$box xMin] + int(ceil(double($start - [$box xMin]) / $site)) * $site }]
          if { $start + $width <= $gap_end && abs($start - $x) <= $reach } {
            set distance [expr { abs($start + $width / 2 - $x) + abs($row_y - $y) }]
            if { $best == {} || $distance < [lindex $best 0] } {
              set best [list $distance $row $start]
            }
          }
        }
        set left [expr { max($left, $b1) }]
        if { $left >= [$box xMax] } {
          break
        }
      }
    }
  }
  return $best
}

proc eco_place_cell { inst target } {
  global row_cells
  lassign $target x y
  set width [[$inst getMaster] getWidth]
  set spot {}
  foreach reach {5000 15000 40000} {
    set spot [eco_free_spot $x $y $width $reach]
    if { $spot != {} } {
      break
    }
  }
  if { $spot == {} } {
    error "functional_eco.tcl: no free sites near [$inst getName]"
  }
  lassign $spot distance row start
  set row_y [[$row getBBox] yMin]
  set kept {}
  foreach cell [dict get $row_cells $row_y] {
    lassign $cell c0 c1 other filler
    if { $filler && $c1 > $start && $c0 < $start + $width } {
      odb::dbInst_destroy $other
    } else {
      lappend kept $cell
    }
  }
  $inst setOrient [$row getOrient]
  $inst setLocation $start $row_y
  $inst setPlacementStatus PLACED
  lappend kept [list $start [expr { $start + $width }] $inst 0]
  dict set row_cells $row_y $kept
  eco_note [format "placed %-50s at %.3f %.3f, %.1f um from the middle of its pins" [$inst getName] \
              [expr { $start / 1000.0 }] [expr { $row_y / 1000.0 }] [expr { $distance / 1000.0 }]]
}

# Every cell that the start lacks and that has no place yet. A cell whose
# small nets reach no placed cell waits for its neighbours; when every cell
# left waits, the first takes its wide nets too.
proc eco_place_new { {targets {}} } {
  global block cells_before
  eco_index_rows
  dict for {name target} $targets {
    eco_place_cell [$block findInst $name] $target
  }
  set waiting {}
  foreach inst [$block getInsts] {
    if { ![dict exists $cells_before [$inst getName]] && [$inst getPlacementStatus] in {NONE UNPLACED} } {
      lappend waiting $inst
    }
  }
  while { [llength $waiting] > 0 } {
    set left {}
    foreach inst $waiting {
      set target [eco_target $inst 0]
      if { $target == {} } {
        lappend left $inst
      } else {
        eco_place_cell $inst $target
      }
    }
    if { [llength $left] == [llength $waiting] } {
      set inst [lindex $left 0]
      set target [eco_target $inst 1]
      if { $target == {} } {
        error "functional_eco.tcl: [$inst getName] connects to no placed cell"
      }
      eco_place_cell $inst $target
      set left [lrange $left 1 end]
    }
    set waiting $left
  }
}

eco_place_new
check_placement -verbose
orfs_write_db $results/eco_2_place.odb

# ------------------------------------------------------------------------------
# Repair of what the change needs: every start cell and every net that the
# change did not touch is dont_touch, so that design-rule and timing repair
# size and buffer only the new cells and the changed nets.

lassign [eco_snapshot] cells_edit nets_edit
set held_cells {}
set held_nets {}
dict for {name value} $cells_before {
  if { [dict exists $cells_edit $name] } {
    lappend held_cells $name
  }
}
dict for {name pins} $nets_edit {
  if { [dict exists $nets_before $name] && [dict get $nets_before $name] == $pins } {
    lappend held_nets $name
  }
}
foreach name $held_cells {
  set inst [$block findInst $name]
  if { ![[$inst getMaster] isFiller] } {
    $inst setDoNotTouch 1
  }
}
foreach name $held_nets {
  [$block findNet $name] setDoNotTouch 1
}
eco_note "repair: [llength $held_cells] start cells and [llength $held_nets] unchanged nets held"

estimate_parasitics -global_routing
eco_endpoints placement
source [file join [file dirname [info script]] stage_margins.tcl]
use_stage_margins route
repair_design_helper
repair_timing_helper

# Every new cell is placed again, since the repair may have sized it up or
# added buffers beside it; each goes to the free sites nearest to where the
# repair left it
set targets [dict create]
foreach inst [$block getInsts] {
  if { ![dict exists $cells_before [$inst getName]] } {
    dict set targets [$inst getName] [$inst getLocation]
    $inst setPlacementStatus UNPLACED
  }
}
eco_place_new $targets
foreach name $held_cells {
  set inst [$block findInst $name]
  if { $inst != "NULL" } {
    $inst setDoNotTouch 0
  }
}
foreach name $held_nets {
  [$block findNet $name] setDoNotTouch 0
}
check_placement -verbose
orfs_write_db $results/eco_3_repair.odb

# ------------------------------------------------------------------------------
# Routing of the nets whose pins changed; all other wires stay

lassign [eco_snapshot] cells_after nets_after
set reroute {}
dict for {name pins} $nets_after {
  if { ![dict exists $nets_before $name] || [dict get $nets_before $name] != $pins } {
    lappend reroute $name
  }
}
foreach name $reroute {
  set wire [[$block findNet $name] getWire]
  if { $wire != "NULL" } {
    odb::dbWire_destroy $wire
  }
}
global_route -end_incremental

set route_args [list -output_drc $::env(REPORTS_DIR)/eco_route_drc.rpt -verbose 1]
if { [env_var_exists_and_non_empty DETAILED_ROUTE_ARGS] } {
  set route_args [concat $route_args $::env(DETAILED_ROUTE_ARGS)]
}
if { [env_var_exists_and_non_empty OR_SEED] } {
  lappend route_args -or_seed $::env(OR_SEED)
}
detailed_route {*}$route_args
set rounds 0
while { $rounds < 3 && [check_antennas -report_file $::env(REPORTS_DIR)/eco_antennas.log] } {
  incr rounds
  repair_antennas
  detailed_route {*}$route_args
}
eco_note "antenna repair rounds after the route: $rounds"

# Gaps that the new cells left in the filler runs
filler_placement -prefix ECO_FILLER_ $::env(FILL_CELLS)
global_connect
check_placement -verbose
orfs_write_db $results/eco_4_fill.odb

# ------------------------------------------------------------------------------
# Results under the final stage's names

lassign [eco_snapshot] cells_final nets_final
orfs_write_db $results/6_final.odb
deleteRoutingObstructions
write_def $results/6_final.def
write_verilog $results/6_final.v -remove_cells [find_physical_only_masters]
eco_extract $results/6_final.spef
eco_figures after
eco_endpoints after

# ------------------------------------------------------------------------------
# Report

set added {}
set removed {}
set resized {}
set moved {}
dict for {name value} $cells_final {
  if { ![dict exists $cells_before $name] } {
    lappend added "$name [lindex $value 0]"
    continue
  }
  set old [dict get $cells_before $name]
  if { [lindex $old 0] != [lindex $value 0] } {
    lappend resized "$name [lindex $old 0] -> [lindex $value 0]"
  }
  if { [lrange $old 1 2] != [lrange $value 1 2] } {
    lappend moved "$name [lindex $old 1] -> [lindex $value 1]"
  }
}
dict for {name value} $cells_before {
  if { ![dict exists $cells_final $name] } {
    lappend removed "$name [lindex $value 0]"
  }
}

# A start cell that is gone must be a filler or decap cell
foreach item $removed {
  if { ![[[ord::get_db] findMaster [lindex $item 1]] isFiller] } {
    error "functional_eco.tcl: start cell [lindex $item 0] was removed, and it is no filler"
  }
}

set out [open $::env(ECO_REPORT) w]
puts $out "# Functional ECO of $::env(DESIGN_NAME): flow/common/functional_eco.tcl with $::env(ECO_EDIT)"
puts $out "# Start: 6_eco_start.odb; slack in ps from extraction (rcx_patterns.rules), SPEF read for each corner: $corners"
puts $out ""
puts $out "cells added    [llength $added]"
puts $out "cells removed  [llength $removed] (filler and decap cells, removed for room)"
puts $out "cells resized  [llength $resized]"
puts $out "cells moved    [llength $moved]"
puts $out "nets rerouted  [llength $reroute]"
puts $out ""
foreach line $report_lines {
  puts $out $line
}
foreach {title items} [list added $added removed $removed resized $resized moved $moved] {
  puts $out ""
  puts $out "== cells $title"
  foreach item [lsort $items] {
    puts $out $item
  }
}
puts $out ""
puts $out "== nets rerouted"
foreach name [lsort $reroute] {
  puts $out $name
}
close $out
