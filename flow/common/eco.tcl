# Post-route ECO of a routed level: repair, incremental routing, extraction.
#
# Runs inside OpenROAD-flow-scripts (its "run" target), so the level's
# config.mk gives libraries, corners, layers, margins and hooks. Input is the
# routed and filled database of the final stage (6_1_fill.odb); output takes
# the final stage's names (6_final.odb, .def, .v, .spef), so that the GDS,
# views and sign-off downstream read the ECO'd layout.
#
# Environment beyond the flow's own:
#   STAGE_MARGINS  technology set-up's stage margin table (route row is used)
#   ECO_REPORT     report of what the ECO changed, written at the end
#   ECO_HOLD_CELL  buffer inserted before each endpoint that still misses hold
#   ECO_HOLD_SETUP_ROOM  setup slack (ps) such an endpoint needs to take it
#   ECO_HOLD_LEFT  hold slack (ps) under which an endpoint counts as missing
#                  after repair_timing; 0 in the flow, higher only to test

source $::env(SCRIPTS_DIR)/load.tcl
source $::env(SCRIPTS_DIR)/deleteRoutingObstructions.tcl
# The ECO spans several stages' settings (repair, route, fill): none is erased
load_design 6_1_fill.odb 6_1_fill.sdc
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

proc eco_note { line } {
  global report_lines
  lappend report_lines $line
  puts "ECO: $line"
}

# ------------------------------------------------------------------------------
# Extraction, written as one SPEF and read back for each corner

define_process_corner -ext_model_index 0 X
proc eco_extract { spef } {
  global corners
  extract_parasitics -ext_model_file $::env(RCX_RULES)
  write_spef $spef
  foreach corner $corners {
    read_spef -corner $corner $spef
  }
}

# ------------------------------------------------------------------------------
# Timing and design-rule figures at each corner

# Worst slack, total negative slack and failing endpoints of one corner
proc eco_slack { corner min_max } {
  set paths [find_timing_paths -corner $corner -path_delay $min_max \
               -slack_max 0 -group_path_count 100000 -endpoint_path_count 1]
  set tns 0.0
  foreach path $paths {
    set tns [expr { $tns + [get_property $path slack] }]
  }
  set worst [find_timing_paths -corner $corner -path_delay $min_max -group_path_count 1]
  set wns "none"
  foreach path $worst {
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

# ------------------------------------------------------------------------------
# Snapshot of cells and net connections, to count what the ECO changes

proc eco_snapshot { } {
  global block
  set cells [dict create]
  foreach inst [$block getInsts] {
    if { [[$inst getMaster] isFiller] } {
      continue
    }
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
# Before: the routed layout as the final stage left it

set objects $::env(OBJECTS_DIR)
eco_extract $objects/eco_before.spef
eco_figures before
lassign [eco_snapshot] cells_before nets_before

# ------------------------------------------------------------------------------
# Repair: design rules, then setup and hold with the route stage's margins


source [file join [file dirname [info script]] stage_margins.tcl]
use_stage_margins route
eco_note "margins: setup $::env(SETUP_SLACK_MARGIN) ps, hold $::env(HOLD_SLACK_MARGIN) ps (route row of the stage margin table)"

# Setup kept: repair_design buffers and resizes without regard to timing, and
# the routed layout's setup slack is not given back for it. Setup repair aims
# at the worst setup slack that the routed layout had before the ECO, less
# 1 ps, where that is above the route row's margin; only endpoints that the
# ECO's own changes slowed fall below it. ECO_SETUP_KEEP caps the aim (ps).
if { ![env_var_exists_and_non_empty ECO_SETUP_KEEP] } {
  set ::env(ECO_SETUP_KEEP) 100
}
set setup_before "none"
foreach corner $corners {
  lassign [eco_slack $corner max] wns tns count
  if { $wns != "none" && ($setup_before == "none" || $wns < $setup_before) } {
    set setup_before $wns
  }
}
if { $setup_before != "none" } {
  set setup_aim [expr { min($setup_before - 1.0, $::env(ECO_SETUP_KEEP)) }]
  if { $setup_aim > $::env(SETUP_SLACK_MARGIN) } {
    set ::env(SETUP_SLACK_MARGIN) [format %.1f $setup_aim]
  }
}
eco_note "setup repair aims at $::env(SETUP_SLACK_MARGIN) ps (worst setup before the ECO [expr { $setup_before == "none" ? "none" : [format %.1f $setup_before] }] ps, less 1 ps, at most $::env(ECO_SETUP_KEEP) ps)"

remove_fillers
global_route -start_incremental
repair_design_helper
repair_timing_helper

# ------------------------------------------------------------------------------
# Hold leftovers: one buffer before each endpoint pin that still misses hold,
# where its setup slack can take the buffer's delay

if { ![env_var_exists_and_non_empty ECO_HOLD_SETUP_ROOM] } {
  set ::env(ECO_HOLD_SETUP_ROOM) 30
}
if { ![env_var_exists_and_non_empty ECO_HOLD_LEFT] } {
  set ::env(ECO_HOLD_LEFT) 0
}
set hold_buffers 0
set hold_skipped {}
set hold_done [dict create]
foreach corner $corners {
  set paths [find_timing_paths -corner $corner -path_delay min \
               -slack_max $::env(ECO_HOLD_LEFT) -group_path_count 100000 -endpoint_path_count 1]
  foreach path $paths {
    set pin [get_property $path endpoint]
    set name [get_full_name $pin]
    if { [dict exists $hold_done $name] } {
      continue
    }
    dict set hold_done $name 1
    # Output ports keep their budget; only cell pins get a buffer
    if { [string first / $name] < 0 } {
      lappend hold_skipped "$name (port)"
      continue
    }
    set setup [get_property $pin slack_max]
    if { ![string is double -strict $setup] || $setup < $::env(ECO_HOLD_SETUP_ROOM) } {
      lappend hold_skipped "$name (setup slack $setup ps)"
      continue
    }
    incr hold_buffers
    insert_buffer -buffer_cell $::env(ECO_HOLD_CELL) -load_pins $pin \
      -buffer_name eco_hold_$hold_buffers -net_name eco_hold_net_$hold_buffers
  }
}
eco_note "hold buffers inserted by insert_buffer: $hold_buffers ($::env(ECO_HOLD_CELL))"
foreach item [lsort -unique $hold_skipped] {
  eco_note "hold endpoint left: $item"
}

# ------------------------------------------------------------------------------
# Legalise: unchanged cells locked, so that only new and resized cells move

lassign [eco_snapshot] cells_repaired nets_repaired
set locked {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  if { [$inst getPlacementStatus] != "PLACED" || ![dict exists $cells_before $name] } {
    continue
  }
  if { [lindex [dict get $cells_before $name] 0] != [[$inst getMaster] getName] } {
    continue
  }
  $inst setPlacementStatus LOCKED
  lappend locked $inst
}
if { [env_var_exists_and_non_empty CELL_PAD_IN_SITES_DETAIL_PLACEMENT] } {
  set_placement_padding -global \
    -left $::env(CELL_PAD_IN_SITES_DETAIL_PLACEMENT) \
    -right $::env(CELL_PAD_IN_SITES_DETAIL_PLACEMENT)
}
set placed_locked [expr { [catch { detailed_placement } message] == 0 }]
foreach inst $locked {
  $inst setPlacementStatus PLACED
}
if { !$placed_locked } {
  # No room beside the locked cells: neighbours may move too
  eco_note "detailed_placement with unchanged cells locked failed ($message); run again unlocked"
  detailed_placement
}
check_placement -verbose

# ------------------------------------------------------------------------------
# What changed: cells added, removed, resized, moved; nets whose pins changed

lassign [eco_snapshot] cells_after nets_after
set added {}
set removed {}
set resized {}
set moved {}
dict for {name value} $cells_after {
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
  if { ![dict exists $cells_after $name] } {
    lappend removed "$name [lindex $value 0]"
  }
}

# Instances whose pins changed place or shape: new, resized or moved
set touched [dict create]
foreach item [concat $added $resized $moved] {
  dict set touched [lindex $item 0] 1
}
set reroute [dict create]
dict for {name pins} $nets_after {
  if { ![dict exists $nets_before $name] || [dict get $nets_before $name] != $pins } {
    dict set reroute $name 1
    continue
  }
  foreach pin $pins {
    if { [dict exists $touched [file dirname $pin]] } {
      dict set reroute $name 1
      break
    }
  }
}
set removed_nets 0
dict for {name pins} $nets_before {
  if { ![dict exists $nets_after $name] } {
    incr removed_nets
  }
}

# Wires of the nets to reroute are destroyed; the router draws them anew
proc eco_destroy_wire { net } {
  set wire [$net getWire]
  if { $wire != "NULL" } {
    odb::dbWire_destroy $wire
  }
}
dict for {name value} $reroute {
  eco_destroy_wire [$block findNet $name]
}
global_route -end_incremental

# ------------------------------------------------------------------------------
# Incremental detailed route of the nets without wires, with the flow's
# settings. A pin without access point (DRT-1231), also on an untouched net,
# has that net's wires destroyed too, and the route runs again.

set route_args [list -output_drc $::env(REPORTS_DIR)/eco_route_drc.rpt -verbose 1]
if { [env_var_exists_and_non_empty DETAILED_ROUTE_ARGS] } {
  set route_args [concat $route_args $::env(DETAILED_ROUTE_ARGS)]
}
if { [env_var_exists_and_non_empty OR_SEED] } {
  lappend route_args -or_seed $::env(OR_SEED)
}
set extra_nets {}
if { [dict size $reroute] > 0 } {
  set tries 0
  while { [catch { detailed_route {*}$route_args } message] } {
    incr tries
    set pins [regexp -all -inline {Pin (\S+) does not have access point} $message]
    if { $tries > 3 || [llength $pins] == 0 } {
      error "ECO detailed_route failed: $message"
    }
    foreach {match pin} $pins {
      set iterm [$block findITerm $pin]
      set net [$iterm getNet]
      lappend extra_nets [$net getName]
      eco_destroy_wire $net
    }
    eco_note "detailed_route stopped on pin access ($tries); wires of [llength $extra_nets] more nets destroyed"
  }
  # Antennas of rerouted long nets: repair and route again, up to three rounds
  set rounds 0
  while { $rounds < 3 && [check_antennas -report_file $::env(REPORTS_DIR)/eco_antennas.log] } {
    incr rounds
    repair_antennas
    detailed_route {*}$route_args
  }
  eco_note "antenna repair rounds after the route: $rounds"
} else {
  eco_note "no net changed: detailed_route not run"
}
filler_placement $::env(FILL_CELLS)
global_connect
check_placement -verbose

# ------------------------------------------------------------------------------
# Results under the final stage's names; database and DEF before extraction

orfs_write_db $::env(RESULTS_DIR)/6_final.odb
deleteRoutingObstructions
write_def $::env(RESULTS_DIR)/6_final.def
write_verilog $::env(RESULTS_DIR)/6_final.v -remove_cells [find_physical_only_masters]
eco_extract $::env(RESULTS_DIR)/6_final.spef
eco_figures after

# ------------------------------------------------------------------------------
# Report

set out [open $::env(ECO_REPORT) w]
puts $out "# Post-route ECO of $::env(DESIGN_NAME): flow/common/eco.tcl on $::env(RESULTS_DIR)/6_1_fill.odb"
puts $out "# Slack in ps from extraction (rcx_patterns.rules), SPEF read for each corner: $corners"
puts $out ""
puts $out "cells added    [llength $added]"
puts $out "cells removed  [llength $removed]"
puts $out "cells resized  [llength $resized]"
puts $out "cells moved    [llength $moved]"
puts $out "nets rerouted  [expr { [dict size $reroute] + [llength [lsort -unique $extra_nets]] }] ([dict size $reroute] changed, [llength [lsort -unique $extra_nets]] for pin access; $removed_nets nets removed)"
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
close $out
