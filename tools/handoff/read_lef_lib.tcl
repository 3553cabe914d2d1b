# Read-back of a level's abstract LEF and its Liberty view of one corner, as
# the next level's place-and-route reads them: both must load, name the cell,
# and give it the same signal pins.
#   TECH_LEF, LEF, LIB, CELL
# The log's lines after "== hand-off views" must hold no warning
# (tools/handoff/check_log.sh).

# Kit
read_lef $::env(TECH_LEF)
puts "== hand-off views"

# Views
read_lef $::env(LEF)
read_liberty $::env(LIB)

# Abstract: a block of that name
set master [[ord::get_db] findMaster $::env(CELL)]
if {$master eq "NULL"} {
  error "read-back: $::env(LEF) holds no macro $::env(CELL)"
}
if {[$master getType] ne "BLOCK"} {
  error "read-back: $::env(CELL) in $::env(LEF) is of class [$master getType], not BLOCK"
}
set lef_pins {}
foreach term [$master getMTerms] {
  if {[$term getSigType] ni {POWER GROUND}} {
    lappend lef_pins [$term getName]
  }
}

# Timing view: one cell of that name
set cells [get_lib_cells -quiet */$::env(CELL)]
if {[llength $cells] != 1} {
  error "read-back: $::env(LIB) holds [llength $cells] cells named $::env(CELL)"
}
set lib_pins {}
set ports [[lindex $cells 0] liberty_port_iterator]
while {[$ports has_next]} {
  set port [$ports next]
  if {[$port is_pwr_gnd]} {
    continue
  }
  if {[$port is_bus]} {
    set bits [$port member_iterator]
    while {[$bits has_next]} {
      lappend lib_pins [get_name [$bits next]]
    }
    $bits finish
  } else {
    lappend lib_pins [get_name $port]
  }
}
$ports finish

# Same signal pins in both
set lef_only {}
foreach pin $lef_pins {
  if {$pin ni $lib_pins} {
    lappend lef_only $pin
  }
}
set lib_only {}
foreach pin $lib_pins {
  if {$pin ni $lef_pins} {
    lappend lib_only $pin
  }
}
if {[llength $lef_only] || [llength $lib_only]} {
  error "read-back: pins in the LEF alone: [lrange $lef_only 0 9] ([llength $lef_only]); in the Liberty alone: [lrange $lib_only 0 9] ([llength $lib_only])"
}

set width [expr {[$master getWidth] / double([[ord::get_db_tech] getDbUnitsPerMicron])}]
set height [expr {[$master getHeight] / double([[ord::get_db_tech] getDbUnitsPerMicron])}]
puts "read-back: $::env(CELL) $width x $height um, [llength $lef_pins] signal pins in the LEF and the Liberty"
puts "== read-back done"
