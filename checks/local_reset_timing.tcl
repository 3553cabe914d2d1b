# Routed timing of the slice's local reset register local_rst_n, one corner a
# session, in OpenROAD. A report: it judges nothing, and exits 1 only where an
# input is missing or the register is not found.
#
# Session: the libraries of the corner, the routed slice's database, the SPEF
# of the corner, constraints/atc_slice.sdc in mode func, clocks propagated.
# The session is built as sign-off's slack check builds its own: SIGNOFF_MODE,
# SIGNOFF_CORNER and SIGNOFF_ROLE set, clock_tree_built set, the SDC sourced
# from the project's root, every real clock propagated, on-chip variation,
# recovery, removal and clock gating checks on, and the SPEF read before and
# again after the SDC.
#
# Reported:
#   - the slice's worst setup and hold path (slack, startpoint, endpoint), to
#     compare with sign-off's report of the same layout and corner;
#   - the register(s) named local_rst_n* and the net of each output;
#   - the buffer tree of that net: buffers and inverters, depth, leaf loads by
#     kind, the fan-out of each tree net, the largest slew on the tree;
#   - the worst setup and hold slack of every endpoint that a path from the
#     register's clock pin reaches, by class: (a) output ports,
#     (b) register and macro pins, by pin name;
#   - the full paths of the worst endpoint of each class and check.
#
# Environment: LRT_CORNER (SS or FF), LRT_LIBS (Liberty files, space
# separated), LRT_ODB, LRT_SPEF, LRT_SDC, LRT_ROOT (the project's root),
# LRT_REPORT (summary), LRT_ENDPOINTS (every endpoint, one line each),
# LRT_PATHS (full path reports).
#
# Times are in ps, capacitance in fF, the libraries' units.

# ------------------------------------------------------------------------------
# Inputs

proc lrt_abort {message} {
  puts "input: $message"
  puts "FAIL"
  exit 1
}

proc lrt_env {name} {
  if {![info exists ::env($name)] || $::env($name) eq ""} {
    lrt_abort "environment variable $name is not set"
  }
  return $::env($name)
}

proc lrt_file {path} {
  if {![file readable $path]} {
    lrt_abort "no file $path"
  }
  return $path
}

set corner [lrt_env LRT_CORNER]
if {$corner eq "SS"} {
  set role slow
} elseif {$corner eq "FF"} {
  set role fast
} else {
  lrt_abort "LRT_CORNER is $corner, not SS or FF"
}
set libs [lrt_env LRT_LIBS]
set odb [lrt_file [lrt_env LRT_ODB]]
set spef [lrt_file [lrt_env LRT_SPEF]]
set sdc [lrt_file [lrt_env LRT_SDC]]
set root [lrt_env LRT_ROOT]
set report_path [lrt_env LRT_REPORT]
set endpoints_path [lrt_env LRT_ENDPOINTS]
set paths_path [lrt_env LRT_PATHS]

# Register of the finding, by the name that synthesis keeps
set register_pattern {local_rst_n*}

# Endpoints listed by name under each class in the summary
set listed_count 10

# ------------------------------------------------------------------------------
# Report files, emptied first so that no earlier run's report stands; every
# summary line also goes to the log

set report [open $report_path w]
proc out {text} {
  puts $::report $text
  puts $text
}
set endpoints_file [open $endpoints_path w]
close [open $paths_path w]

# ------------------------------------------------------------------------------
# Design: libraries of the corner, routed database, parasitics

suppress_message STA 1212
foreach lib $libs {
  read_liberty [lrt_file $lib]
}
read_db $odb

# The SPEF names its own divider; the timer reads it with that one
proc lrt_read_spef {path} {
  set divider [lindex [exec grep -m1 DIVIDER $path] 1]
  sta::set_path_divider $divider
  read_spef $path
  sta::set_path_divider /
}
lrt_read_spef $spef

# ------------------------------------------------------------------------------
# Constraints of mode func, as sign-off reads them

set ::SIGNOFF_MODE func
set ::SIGNOFF_CORNER $corner
set ::SIGNOFF_ROLE $role
set ::env(SIGNOFF_MODE) func
set ::env(SIGNOFF_CORNER) $corner
set ::env(SIGNOFF_ROLE) $role
set ::clock_tree_built 1
set here [pwd]
cd $root
source $sdc
cd $here
foreach clock [all_clocks] {
  if {![$clock is_virtual]} {
    set_propagated_clock $clock
  }
}
sta::set_analysis_type_cmd on_chip_variation
sta::set_recovery_removal_checks_enabled 1
sta::set_gated_clk_checks_enabled 1

# A load set after an arrival was asked for reaches the timer only when the
# parasitics are read again
lrt_read_spef $spef

set_cmd_units -time ps -capacitance fF

# ------------------------------------------------------------------------------
# Procedures

proc name {object} {
  return [sta::get_full_name $object]
}

proc ps {seconds} {
  return [format %.1f [expr {$seconds * 1e12}]]
}

proc ps2 {seconds} {
  return [format %.2f [expr {$seconds * 1e12}]]
}

# Every item of an iterator
proc all {iterator} {
  set found {}
  while {[$iterator has_next]} {
    lappend found [$iterator next]
  }
  $iterator finish
  return $found
}

# Largest slew of a pin, rise or fall, late
proc pin_slew {pin} {
  set worst 0.0
  foreach vertex [$pin vertices] {
    foreach edge {rise fall} {
      set slew [$vertex slew $edge max]
      if {$slew > $worst} {
        set worst $slew
      }
    }
  }
  return $worst
}

# Load pins of a net: every pin on it but its drivers
proc net_loads {net} {
  set loads {}
  foreach pin [all [$net pin_iterator]] {
    if {[sta::pin_direction $pin] eq "input"} {
      lappend loads $pin
    }
  }
  return $loads
}

# Output pins of an instance
proc inst_outputs {inst} {
  set outputs {}
  foreach pin [all [$inst pin_iterator]] {
    if {[sta::pin_direction $pin] eq "output"} {
      lappend outputs $pin
    }
  }
  return $outputs
}

# An integrated clock gate, by the kit's cell name (ICGx*)
proc is_clock_gate {cell} {
  return [string match ICG* [$cell name]]
}

# Kind of a leaf load: register or macro pin by its name, logic otherwise
proc load_kind {pin} {
  set inst [$pin instance]
  set cell [$inst liberty_cell]
  set port [lindex [split [name $pin] /] end]
  set master [[sta::sta_to_db_inst $inst] getMaster]
  if {[$master isBlock]} {
    return "macro pin"
  }
  if {[is_clock_gate $cell]} {
    return "clock gate $port"
  }
  if {[dict exists $::register_insts [name $inst]]} {
    return "register $port"
  }
  return "logic"
}

# Class of a path's endpoint
proc end_class {pin} {
  if {[$pin is_top_level_port]} {
    return "(a) output port"
  }
  set inst [$pin instance]
  set master [[sta::sta_to_db_inst $inst] getMaster]
  set port [lindex [split [name $pin] /] end]
  if {[$master isBlock]} {
    return "(b) macro pin"
  }
  if {[is_clock_gate [$inst liberty_cell]]} {
    return "(b) clock gate $port"
  }
  return "(b) register $port"
}

# The registers, by instance name, for load kinds
set register_insts [dict create]
foreach inst [all_registers -cells] {
  dict set register_insts [name $inst] 1
}

# ------------------------------------------------------------------------------
# Session against sign-off: the slice's worst setup and hold path

out "local_rst_n routed timing, corner $corner, mode func"
out "layout: $odb"
out "parasitics: $spef"
out "libraries: [llength $libs] files"
out ""
out "Slice worst paths (all endpoints)"
foreach side {max min} check {setup hold} {
  set worst_ends [sta::find_timing_paths -path_delay $side -group_path_count 1 -endpoint_path_count 1]
  set end [lindex $worst_ends 0]
  set start [name [get_property $end startpoint]]
  out "  $check: [ps2 [$end slack]] ps, from $start to [name [$end pin]]"
}
out ""

# ------------------------------------------------------------------------------
# The register and its output nets

set registers {}
foreach inst [sta::network_leaf_instances] {
  if {[string match $register_pattern [name $inst]]} {
    lappend registers $inst
  }
}
if {[llength $registers] == 0} {
  lrt_abort "no instance matches $register_pattern"
}
out "Registers matching $register_pattern: [llength $registers]"
foreach inst $registers {
  out "  [name $inst] ([[$inst liberty_cell] name])"
}
out "Slice registers (all_registers): [dict size $register_insts]"
out ""

# ------------------------------------------------------------------------------
# Path into the register: the reset spine's end, worst setup and hold at its
# data pin

set data_pins {}
foreach inst $registers {
  foreach pin [all [$inst pin_iterator]] {
    if {[lindex [split [name $pin] /] end] eq "D"} {
      lappend data_pins $pin
    }
  }
}
out "Paths into the register"
foreach side {max min} check {setup hold} {
  foreach end [sta::find_timing_paths -to $data_pins -path_delay $side -group_path_count 1 -endpoint_path_count 1] {
    out "  $check: [ps2 [$end slack]] ps, from [name [get_property $end startpoint]] to [name [$end pin]]"
  }
}
out ""

# ------------------------------------------------------------------------------
# Buffer tree of each output net: walked through buffers and inverters, one
# level a buffer or inverter; every other load is a leaf. The inverters
# include those that synthesis made of the reset logic, not only repair's.

foreach inst $registers {
  foreach driver [inst_outputs $inst] {
    set root_net [$driver net]
    if {$root_net eq "NULL"} {
      continue
    }
    out "Tree of [name $driver], net [name $root_net]"
    set level_nets [list $root_net]
    set depth 0
    set buffers 0
    set inverters 0
    set leaves 0
    set kinds [dict create]
    set worst_slew [pin_slew $driver]
    set worst_slew_pin [name $driver]
    set net_lines {}
    while {[llength $level_nets]} {
      set next_nets {}
      foreach net $level_nets {
        set loads [net_loads $net]
        set net_buffers 0
        foreach pin $loads {
          set slew [pin_slew $pin]
          if {$slew > $worst_slew} {
            set worst_slew $slew
            set worst_slew_pin [name $pin]
          }
          set cell [[$pin instance] liberty_cell]
          if {[$cell is_buffer] || [$cell is_inverter]} {
            if {[$cell is_buffer]} {
              incr buffers
            } else {
              incr inverters
            }
            incr net_buffers
            foreach output [inst_outputs [$pin instance]] {
              set slew [pin_slew $output]
              if {$slew > $worst_slew} {
                set worst_slew $slew
                set worst_slew_pin [name $output]
              }
              lappend next_nets [$output net]
            }
          } else {
            incr leaves
            dict incr kinds [load_kind $pin]
          }
        }
        lappend net_lines "    level $depth net [name $net]: fan-out [llength $loads], of which $net_buffers buffers"
      }
      set level_nets $next_nets
      if {[llength $next_nets]} {
        incr depth
      }
    }
    out "  fan-out of [name $root_net]: [llength [net_loads $root_net]] pins"
    out "  buffers: $buffers, inverters: $inverters, depth: $depth levels of buffers and inverters"
    out "  leaf loads: $leaves"
    foreach kind [lsort [dict keys $kinds]] {
      out "    $kind: [dict get $kinds $kind]"
    }
    out "  largest slew on the tree: [ps $worst_slew] ps at $worst_slew_pin"
    out "  nets of the tree:"
    foreach line $net_lines {
      out $line
    }
    out ""
  }
}

# ------------------------------------------------------------------------------
# Paths from the register's clock pin: the worst setup and hold path to every
# endpoint, grouped by class

set clock_pins {}
foreach inst $registers {
  foreach pin [all [$inst pin_iterator]] {
    if {[sta::pin_direction $pin] eq "input" && [sta::is_clock $pin]} {
      lappend clock_pins $pin
    }
  }
}
if {[llength $clock_pins] == 0} {
  lrt_abort "no clock pin on [join [lmap inst $registers { name $inst }]]"
}

puts $endpoints_file "# Every endpoint of a path from [join [lmap pin $clock_pins { name $pin }]], corner $corner, mode func"
puts $endpoints_file "# check, class, check role, slack in ps, endpoint"
set worst [dict create]
set worst_pin [dict create]
set counts [dict create]
set all_slacks [dict create]
foreach side {max min} check {setup hold} {
  set ends [sta::find_timing_paths -from $clock_pins -path_delay $side \
    -group_path_count 10000000 -endpoint_path_count 1]
  foreach end $ends {
    set pin [$end pin]
    set class [end_class $pin]
    set slack [$end slack]
    set key [list $check $class]
    puts $endpoints_file "$check\t$class\t[$end check_role]\t[ps2 $slack]\t[name $pin]"
    dict incr counts $key
    dict lappend all_slacks $key [list $slack [name $pin]]
    if {![dict exists $worst $key] || $slack < [dict get $worst $key]} {
      dict set worst $key $slack
      dict set worst_pin $key $pin
    }
  }
}
close $endpoints_file

out "Endpoints of paths from [join [lmap pin $clock_pins { name $pin }]]"
foreach key [lsort [dict keys $worst]] {
  lassign $key check class
  out "  $check, $class: [dict get $counts $key] endpoints, worst [ps2 [dict get $worst $key]] ps at [name [dict get $worst_pin $key]]"
}
out ""

# Output ports one by one, and the worst few endpoints of the other classes
out "Worst endpoints by class (up to $listed_count each)"
foreach key [lsort [dict keys $all_slacks]] {
  lassign $key check class
  out "  $check, $class:"
  set sorted [lsort -real -index 0 [dict get $all_slacks $key]]
  foreach item [lrange $sorted 0 [expr {$listed_count - 1}]] {
    lassign $item slack pin_name
    out "    [ps2 $slack] ps  $pin_name"
  }
}
out ""

# ------------------------------------------------------------------------------
# Full paths of each class's worst endpoint, setup and hold

foreach key [lsort [dict keys $worst_pin]] {
  lassign $key check class
  set side [expr {$check eq "setup" ? "max" : "min"}]
  set pin [dict get $worst_pin $key]
  sta::redirect_string_begin
  report_checks -path_delay $side -from $clock_pins -to $pin -format full_clock_expanded \
    -fields {slew cap fanout} -digits 2
  set text [sta::redirect_string_end]
  set paths [open $paths_path a]
  puts $paths "==== $check, $class, [name $pin]"
  puts $paths $text
  close $paths
}

out "Full paths: $paths_path"
out "Every endpoint: $endpoints_path"
close $report
puts "SCRIPT FINISHED"
