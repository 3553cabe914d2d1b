# Static IR drop of one level (slice or top) on each rail, in OpenROAD
#
# Power is the workload's: each instance draws the total power that sign-off's
# power check wrote for it (power/instances.tsv of that level's run). Each SRAM
# draws 3 mW more than its row, as sign-off adds the requirements' 3 mW to the
# Liberty power. analyze_power_grid then solves VDD and VSS.
#
# Slice: fed at points 2 um apart along each VDD and VSS pin shape on its
# highest layer (M5), each a 2 um square. Each cell's power is also given to
# the nearest M5 strap of each rail, and each SRAM's shared over the straps
# that cross it, summed in 2.16 um lengths of strap, and written to IR_LOADS
# for the top.
#
# Top: fed at the bump points of flow/atc_top/power_sources.toml, each a square
# of the M9 strap's width under it, with M8 and M9 resistance from IR_LAYER_RC.
# A slice instance draws nothing itself. Its cells' power comes from the
# slice's IR_LOADS file: one small load on M5 at each length of strap, placed
# through the copy's origin and orientation, so each slice draws its current
# where its cells do, and not at the centre of each strap.
#
# Environment: IR_LEVEL (slice or top), IR_LIBS, IR_DB, IR_POWER, IR_REPORT;
# slice also IR_LOADS (written); top also IR_SOURCES, IR_LAYER_RC, IR_LOADS
# (read) and IR_SLICE_REPORT (the slice's report, for its power).
#
# Items: the power file covers the design, the loads add up to the slice's
# power, each net connected and solved. The limits are judged by
# checks/ir_sum.py. The last line is PASS or FAIL.

source [file join [file dirname [info script]] layout.tcl]

set level [check_env IR_LEVEL]
set report_path [check_env IR_REPORT]
if {$level ni {slice top}} {
  check_abort "IR_LEVEL is $level, not slice or top"
}

# Supply of the typical corner, V
set supply_v 0.7

# Power added to each SRAM's row, W
set sram_master fakeram_256x128
set sram_power_w 0.003

# Slice instances at the top
set slice_master atc_slice

# Source squares along the slice's pins, um
set slice_source_step 2.0

# Length of strap that one load stands for, um (eight rows)
set load_length 2.16

# Side of a load's pin square on M5, um (inside a 0.12 um strap)
set load_pin 0.08

# Loads must add up to the slice's power within this fraction
set load_tolerance 0.001

# ------------------------------------------------------------------------------
# Report file, emptied first so that no earlier run's report stands

set report [open $report_path w]
proc out {text} {
  puts $::report $text
  puts $text
}

set libs [check_env IR_LIBS]
set db_path [check_file [check_env IR_DB]]
set power_path [check_file [check_env IR_POWER]]
set loads_path [check_env IR_LOADS]

# ------------------------------------------------------------------------------
# Design

foreach lib $libs {
  if {[catch {read_liberty [check_file $lib]} message]} {
    check_abort "$lib: $message"
  }
}
# A routed database, or a DEF with the LEF files it needs (IR_LEFS)
if {[file extension $db_path] eq ".def"} {
  foreach lef [check_env IR_LEFS] {
    if {[catch {read_lef [check_file $lef]} message]} {
      check_abort "$lef: $message"
    }
  }
  if {[catch {read_def $db_path} message]} {
    check_abort "$db_path: $message"
  }
} elseif {[catch {read_db $db_path} message]} {
  check_abort "$db_path: $message"
}
set block [ord::get_db_block]
if {$block eq "NULL"} {
  check_abort "$db_path holds no design"
}
set tech [[ord::get_db] getTech]
set dbu [$block getDbUnitsPerMicron]
if {$level eq "top"} {
  source [check_file [check_env IR_LAYER_RC]]
}


out "ir drop: [$block getName] ($level), typical corner, supply $supply_v V"
out "inputs: $db_path, $power_path"
out "activity: the workload's, from sign-off's power check"

# ------------------------------------------------------------------------------
# Instance power from sign-off's power check: instance, cell, internal,
# switching, leakage and total power (W), tab-separated, names without escapes

set channel [open $power_path]
gets $channel header
if {[lindex [split $header "\t"] 0] ne "instance" || [lindex [split $header "\t"] end] ne "total_w"} {
  check_abort "$power_path does not start with the instance ... total_w header"
}
set power_of [dict create]
set bad_lines 0
while {[gets $channel line] >= 0} {
  set fields [split $line "\t"]
  if {[llength $fields] != 6 || ![string is double -strict [lindex $fields end]]} {
    incr bad_lines
    continue
  }
  dict set power_of [lindex $fields 0] [lindex $fields end]
}
close $channel
if {$bad_lines > 0} {
  check_abort "$power_path has $bad_lines lines that are not six fields ending in a number"
}

# Every instance takes its row; an instance with no row draws nothing, and one
# that has a Liberty cell fails the item.
set missing {}
set total_w 0.0
set srams 0
foreach inst [$block getInsts] {
  set name [string map {\\ {}} [$inst getName]]
  set master [$inst getMaster]
  set watts 0.0
  if {[dict exists $power_of $name]} {
    set watts [dict get $power_of $name]
  } elseif {[sta::find_liberty_cell [$master getName]] ne ""} {
    lappend missing $name
  }
  if {[$master getName] eq $sram_master} {
    incr srams
    set watts [expr {$watts + $sram_power_w}]
  }
  if {[$master getName] eq $slice_master} {
    set watts 0.0
  }
  set_pdnsim_inst_power -inst [$inst getName] -power $watts
  set total_w [expr {$total_w + $watts}]
}
check_item "power file" [expr {[llength $missing] == 0}] \
  [format "%d rows; instances with a Liberty cell and no row: %d %s" \
     [dict size $power_of] [llength $missing] [lrange $missing 0 4]]
out [format "cells: %.3f mW from %s; srams: %d, each %.1f mW over its row" \
  [expr {$total_w * 1000}] $power_path $srams [expr {$sram_power_w * 1000}]]

# ------------------------------------------------------------------------------
# Supply pin shapes of the block on one layer, as {x0 y0 x1 y1} in um

proc pin_boxes {block net layer_name} {
  set dbu [$block getDbUnitsPerMicron]
  set boxes {}
  foreach bterm [[$block findNet $net] getBTerms] {
    foreach bpin [$bterm getBPins] {
      foreach box [$bpin getBoxes] {
        if {[[$box getTechLayer] getName] ne $layer_name} {
          continue
        }
        lappend boxes [list [expr {[$box xMin] / double($dbu)}] [expr {[$box yMin] / double($dbu)}] \
                            [expr {[$box xMax] / double($dbu)}] [expr {[$box yMax] / double($dbu)}]]
      }
    }
  }
  return $boxes
}

# ------------------------------------------------------------------------------
# Slice: each instance's power onto the nearest strap of each rail, by lengths
# of strap. The file gives, for each load, the rail, the centre of its length
# of strap in the slice's own coordinates (um) and its power (W).

if {$level eq "slice"} {
  set pin_layer M5
  set loads [dict create]
  foreach net {VDD VSS} {
    set straps [pin_boxes $block $net $pin_layer]
    if {[llength $straps] == 0} {
      check_abort "no $net pin shapes on $pin_layer"
    }
    dict set loads $net [dict create]
    foreach inst [$block getInsts] {
      set name [string map {\\ {}} [$inst getName]]
      if {![dict exists $power_of $name]} {
        continue
      }
      set watts [dict get $power_of $name]
      if {[[$inst getMaster] getName] eq $sram_master} {
        set watts [expr {$watts + $sram_power_w}]
      }
      if {$watts <= 0.0} {
        continue
      }
      set box [$inst getBBox]
      set x0 [expr {[$box xMin] / double($dbu)}]
      set x1 [expr {[$box xMax] / double($dbu)}]
      set y0 [expr {[$box yMin] / double($dbu)}]
      set y1 [expr {[$box yMax] / double($dbu)}]

      # An SRAM draws through its M4 pins under every strap that crosses it:
      # its power is shared equally over those straps and its height. A cell
      # draws from the nearest strap at its centre.
      if {[[$inst getMaster] isBlock]} {
        set places {}
        foreach strap $straps {
          set strap_x [expr {([lindex $strap 0] + [lindex $strap 2]) / 2}]
          if {$strap_x < $x0 || $strap_x > $x1} {
            continue
          }
          for {set y [expr {$y0 + $load_length / 2}]} {$y < $y1} {set y [expr {$y + $load_length}]} {
            lappend places [list $strap $y]
          }
        }
        if {[llength $places] == 0} {
          check_abort "no $net strap crosses $name"
        }
      } else {
        set x [expr {($x0 + $x1) / 2}]
        set y [expr {($y0 + $y1) / 2}]
        set best ""
        foreach strap $straps {
          lassign $strap sx0 sy0 sx1 sy1
          if {$y < $sy0 || $y > $sy1} {
            continue
          }
          set distance [expr {abs($x - ($sx0 + $sx1) / 2)}]
          if {$best eq "" || $distance < $best_distance} {
            set best $strap
            set best_distance $distance
          }
        }
        if {$best eq ""} {
          check_abort "$name at ($x, $y) lies beside every $net strap"
        }
        set places [list [list $best $y]]
      }

      # Length of strap that holds each place
      set share [expr {$watts / [llength $places]}]
      foreach place $places {
        lassign $place strap y
        lassign $strap sx0 sy0 sx1 sy1
        set index [expr {int(floor(($y - $sy0) / $load_length))}]
        set load_y [expr {min($sy0 + ($index + 0.5) * $load_length, $sy1 - $load_length / 2)}]
        set key [format "%.4f %.4f" [expr {($sx0 + $sx1) / 2}] $load_y]
        dict set loads $net $key [expr {[dict exists $loads $net $key] ? [dict get $loads $net $key] + $share : $share}]
      }
    }
  }

  set channel [open $loads_path w]
  puts $channel "# Loads of [$block getName] on its M5 straps, written by checks/ir_drop.tcl from $power_path"
  puts $channel "# net x_um y_um power_w, in the slice's own coordinates"
  set die [$block getDieArea]
  puts $channel [format "die %.4f %.4f" [expr {[$die dx] / double($dbu)}] [expr {[$die dy] / double($dbu)}]]
  foreach net {VDD VSS} {
    set sum 0.0
    dict for {key watts} [dict get $loads $net] {
      puts $channel "$net $key $watts"
      set sum [expr {$sum + $watts}]
    }
    puts $channel [format "total %s %.9e" $net $sum]
    out [format "loads %s: %d lengths of strap, %.3f mW (%s)" $net [dict size [dict get $loads $net]] \
      [expr {$sum * 1000}] $loads_path]
  }
  puts $channel "end of loads"
  close $channel
}

# ------------------------------------------------------------------------------
# Top: the slice's loads under each slice instance

# Load file as {net x y watts} rows and the total of each rail as written
proc read_loads {path} {
  set channel [open [check_file $path]]
  set rows {}
  set totals [dict create]
  set ended 0
  while {[gets $channel line] >= 0} {
    if {[string match "#*" $line] || [string match "die *" $line]} {
      continue
    }
    if {$line eq "end of loads"} {
      set ended 1
      continue
    }
    if {[regexp {^total (VDD|VSS) (\S+)$} $line -> net watts]} {
      dict set totals $net $watts
      continue
    }
    if {![regexp {^(VDD|VSS) (\S+) (\S+) (\S+)$} $line -> net x y watts]
        || ![string is double -strict $x] || ![string is double -strict $y] || ![string is double -strict $watts]} {
      close $channel
      check_abort "$path: unreadable line '$line'"
    }
    lappend rows [list $net $x $y $watts]
  }
  close $channel
  if {!$ended} {
    check_abort "$path has no 'end of loads' line: it was cut short"
  }
  return [list $rows $totals]
}

if {$level eq "top"} {
  set slice_report [check_file [check_env IR_SLICE_REPORT]]
  set channel [open $slice_report]
  set slice_text [read $channel]
  close $channel
  if {![regexp -line {^power_w (\S+)$} $slice_text -> slice_power_w]} {
    check_abort "$slice_report gives no power_w line"
  }
  lassign [read_loads $loads_path] load_rows load_totals

  # The loads of each rail add up to the slice's power
  foreach net {VDD VSS} {
    set sum 0.0
    foreach row $load_rows {
      if {[lindex $row 0] eq $net} {
        set sum [expr {$sum + [lindex $row 3]}]
      }
    }
    set written [expr {[dict exists $load_totals $net] ? [dict get $load_totals $net] : 0.0}]
    set error [expr {abs($sum - $slice_power_w) / $slice_power_w}]
    check_item "$net loads" [expr {$error <= $load_tolerance && abs($sum - $written) <= $load_tolerance * $slice_power_w}] \
      [format "%.4f mW in %s, file's total %.4f mW, slice's power %.4f mW" \
         [expr {$sum * 1000}] $loads_path [expr {$written * 1000}] [expr {$slice_power_w * 1000}]]
  }

  # IR_SLICE_MODEL=centre gives each slice instance the slice's power instead,
  # as sign-off does, and places no loads: its current then enters at the
  # middle of each strap. It serves to compare grids under sign-off's model.
  set slice_model [expr {[info exists ::env(IR_SLICE_MODEL)] ? $::env(IR_SLICE_MODEL) : "loads"}]
  if {$slice_model ni {loads centre}} {
    check_abort "IR_SLICE_MODEL is $slice_model, not loads or centre"
  }
  if {$slice_model eq "centre"} {
    set load_rows {}
    foreach inst [$block getInsts] {
      if {[[$inst getMaster] getName] eq $slice_master} {
        set_pdnsim_inst_power -inst [$inst getName] -power $slice_power_w
      }
    }
    out "slice model: centre (each slice instance draws the slice's power; no loads)"
  }

  # One master a rail: a block with its supply pin as a small square on M5,
  # written as LEF so that the timer knows it too
  set lef_path "[file rootname $report_path]_loads.lef"
  set channel [open $lef_path w]
  puts $channel "VERSION 5.8 ;\nBUSBITCHARS \"\[\]\" ;\nDIVIDERCHAR \"/\" ;"
  foreach net {VDD VSS} use {POWER GROUND} {
    puts $channel "MACRO ir_load_$net\n  CLASS BLOCK ;\n  ORIGIN 0 0 ;\n  SIZE $load_pin BY $load_pin ;"
    puts $channel "  PIN $net\n    DIRECTION INOUT ;\n    USE $use ;\n    PORT\n      LAYER M5 ;\n        RECT 0 0 $load_pin $load_pin ;\n    END\n  END $net"
    puts $channel "END ir_load_$net"
  }
  puts $channel "END LIBRARY"
  close $channel
  if {[catch {read_lef -library $lef_path} message]} {
    check_abort "$lef_path: $message"
  }

  # Loads through each slice copy's placement
  set half [expr {$load_pin / 2}]
  set load_count 0
  set slices 0
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] ne $slice_master} {
      continue
    }
    incr slices
    set box [$inst getBBox]
    set x_min [expr {[$box xMin] / double($dbu)}]
    set x_max [expr {[$box xMax] / double($dbu)}]
    set y_min [expr {[$box yMin] / double($dbu)}]
    set y_max [expr {[$box yMax] / double($dbu)}]
    set orient [$inst getOrient]
    set index 0
    foreach row $load_rows {
      lassign $row net x y watts
      switch $orient {
        R0   { set load_x [expr {$x_min + $x}]; set load_y [expr {$y_min + $y}] }
        MX   { set load_x [expr {$x_min + $x}]; set load_y [expr {$y_max - $y}] }
        MY   { set load_x [expr {$x_max - $x}]; set load_y [expr {$y_min + $y}] }
        R180 { set load_x [expr {$x_max - $x}]; set load_y [expr {$y_max - $y}] }
        default { check_abort "[$inst getName] is placed $orient, which the loads do not follow" }
      }
      set master [[ord::get_db] findMaster ir_load_$net]
      set name "ir_load_[$inst getName]_$index"
      set load [odb::dbInst_create $block $master $name]
      $load setLocation [expr {round(($load_x - $half) * $dbu)}] [expr {round(($load_y - $half) * $dbu)}]
      $load setPlacementStatus FIRM
      [$load findITerm $net] connect [$block findNet $net]
      set_pdnsim_inst_power -inst $name -power $watts
      incr index
      incr load_count
    }
  }
  if {$slices == 0} {
    check_abort "$db_path has no instance of $slice_master"
  }
  out [format "slices: %d, each drawing %.3f mW as %d loads on its M5 straps, from %s" \
    $slices [expr {$slice_power_w * 1000}] [llength $load_rows] $loads_path]
  set total_w [expr {$total_w + $slices * $slice_power_w}]
}

# ------------------------------------------------------------------------------
# Sources, one CSV file a net: x, y, size (um), volts

proc source_file {net} {
  return "[file rootname $::report_path]_sources_$net.csv"
}

# Width (um) of the net's special wire on a layer that holds a point, or ""
proc strap_width_at {block net layer_name x y} {
  set dbu [$block getDbUnitsPerMicron]
  set px [expr {round($x * $dbu)}]
  set py [expr {round($y * $dbu)}]
  foreach swire [[$block findNet $net] getSWires] {
    foreach box [$swire getWires] {
      if {[$box isVia] || [[$box getTechLayer] getName] ne $layer_name} {
        continue
      }
      if {$px >= [$box xMin] && $px <= [$box xMax] && $py >= [$box yMin] && $py <= [$box yMax]} {
        return [expr {min([$box xMax] - [$box xMin], [$box yMax] - [$box yMin]) / double($dbu)}]
      }
    }
  }
  return ""
}

foreach net {VDD VSS} {
  set volts [expr {$net eq "VDD" ? $supply_v : 0.0}]
  set points {}
  if {$level eq "slice"} {
    foreach box [pin_boxes $block $net M5] {
      lassign $box x0 y0 x1 y1
      # Points along the longer side of the shape
      if {$y1 - $y0 >= $x1 - $x0} {
        set x [expr {($x0 + $x1) / 2}]
        for {set y [expr {$y0 + $slice_source_step / 2}]} {$y < $y1} {set y [expr {$y + $slice_source_step}]} {
          lappend points [list $x $y $slice_source_step]
        }
      } else {
        set y [expr {($y0 + $y1) / 2}]
        for {set x [expr {$x0 + $slice_source_step / 2}]} {$x < $x1} {set x [expr {$x + $slice_source_step}]} {
          lappend points [list $x $y $slice_source_step]
        }
      }
    }
  } else {
    set sources_path [check_file [check_env IR_SOURCES]]
    set channel [open $sources_path]
    set text [read $channel]
    close $channel
    if {![regexp "sources\\.$net = \\\[(.*?)\\n\\\]" $text -> body]} {
      check_abort "$sources_path has no sources.$net list"
    }
    foreach {match x y} [regexp -all -inline {\[\s*"M9"\s*,\s*([-0-9.]+)\s*,\s*([-0-9.]+)\s*\]} $body] {
      # A square as wide as the strap under the point
      set width [strap_width_at $block $net M9 $x $y]
      if {$width eq ""} {
        check_abort "$sources_path: no $net M9 strap under ($x, $y)"
      }
      lappend points [list $x $y $width]
    }
  }
  if {[llength $points] == 0} {
    check_abort "no sources for $net"
  }
  set channel [open [source_file $net] w]
  foreach point $points {
    lassign $point x y size
    puts $channel [format "%.3f, %.3f, %.3f, %.3f" $x $y $size $volts]
  }
  close $channel
  out [format "sources %s: %d squares of %.3f um (%s)" $net [llength $points] [lindex $points 0 2] [source_file $net]]
}

# ------------------------------------------------------------------------------
# Solve each rail

# Worst drop (V) over the pins of a voltage file, over those of the slices'
# loads, and the pin count; empty if the file lists no pin
proc voltage_file_drops {path net supply_v} {
  set channel [open [check_file $path]]
  gets $channel header
  set worst ""
  set load_worst ""
  set count 0
  while {[gets $channel line] >= 0} {
    set fields [split $line ,]
    if {[llength $fields] < 6} continue
    set volts [lindex $fields end]
    set drop [expr {$net eq "VDD" ? $supply_v - $volts : $volts}]
    incr count
    if {$worst eq "" || $drop > $worst} {
      set worst $drop
    }
    if {[string match "ir_load_*" [lindex $fields 0]]} {
      if {$load_worst eq "" || $drop > $load_worst} {
        set load_worst $drop
      }
    }
  }
  close $channel
  if {$count == 0} {
    return ""
  }
  return [list $worst $load_worst $count]
}

set_pdnsim_net_voltage -net VDD -voltage $supply_v
set_pdnsim_net_voltage -net VSS -voltage 0.0

foreach net {VDD VSS} {
  set voltage_file "[file rootname $report_path]_voltage_$net.csv"
  file delete $voltage_file
  if {[catch {with_output_to_variable solved \
                {analyze_power_grid -net $net -vsrc [source_file $net] -voltage_file $voltage_file}} message]} {
    check_item "$net solved" 0 "analyze_power_grid: $message"
    continue
  }
  check_item "$net connected" [regexp "All shapes on net $net are connected" $solved] \
    "analyze_power_grid's connectivity check"
  if {![regexp {Total power\s*:\s*(\S+) W} $solved -> solved_w]
      || ![regexp {Worstcase IR drop\s*:\s*(\S+) V} $solved -> worst_v]
      || ![regexp {Average IR drop\s*:\s*(\S+) V} $solved -> average_v]} {
    check_item "$net solved" 0 "no IR report in the output: $solved"
    continue
  }

  # Worst drop at the instance pins, from the voltage file (six places, where
  # the printed report keeps three figures); at the top also at the slices' loads
  set pin_drops [voltage_file_drops $voltage_file $net $supply_v]
  if {$pin_drops eq ""} {
    check_item "$net solved" 0 "no instance pin in $voltage_file"
    continue
  }
  lassign $pin_drops pin_worst_v load_worst_v pin_count
  check_item "$net solved" [expr {abs($solved_w - $total_w) <= 0.01 * $total_w}] \
    [format "worst %.3f mV at %d pins (report: %.3f mV), average %.3f mV, solved with %.2f mW of %.2f mW set" \
      [expr {$pin_worst_v * 1000}] $pin_count [expr {$worst_v * 1000}] [expr {$average_v * 1000}] \
      [expr {$solved_w * 1000}] [expr {$total_w * 1000}]]
  out [format "rail %s: worst_mv %.4f average_mv %.4f percent %.3f" $net \
    [expr {$pin_worst_v * 1000}] [expr {$average_v * 1000}] [expr {100.0 * $pin_worst_v / $supply_v}]]
  if {$load_worst_v ne ""} {
    out [format "rail %s at slice straps: worst_mv %.4f" $net [expr {$load_worst_v * 1000}]]
  }
}

# Power drawn through the grid; the top reads the slice's
out "power_w $total_w"
out "end of report"
close $report
check_finish "ir drop $level"
