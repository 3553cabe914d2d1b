# Die and core from the slice size, and the floorplan step's repair margins
# The channels and margins are the core, so the rows fill the die.
source [file join [file dirname [info script]] geometry.tcl]
set geometry [atc_geometry]
set ::env(DIE_AREA) [list 0 0 [dict get $geometry die_width] [dict get $geometry die_height]]
set ::env(CORE_AREA) $::env(DIE_AREA)
puts "atc_top die [dict get $geometry die_width] x [dict get $geometry die_height] um"

# Placement-stage margins for the repair in the floorplan step
source [file join [file dirname [info script]] .. common stage_margins.tcl]
use_stage_margins place
