# Top floorplan geometry, measured from the slice master

# Channel and die-edge margin limit, um
set ::atc_channel_limit 12.0

# Slice origins snap to sites (0.054 um) and M5 tracks (0.048 um) in x, to rows in y
set ::atc_grid_x 0.432
set ::atc_grid_y 0.27
set ::atc_site_width 0.054

proc atc_snap_down {value grid} {
  return [expr {floor($value / $grid + 1e-6) * $grid}]
}

# Returns a dict of the die, the slice origins and orientations, and the channels.
# Slice k sits in column k/2, in the north row when k is even; north-row slices
# are mirrored about X so that every slice's interface edge faces the central channel.
proc atc_geometry {} {
  set db [ord::get_db]
  set master [$db findMaster atc_slice]
  if {$master eq "NULL"} {
    error "atc_geometry: the atc_slice master is not loaded"
  }
  set dbu [[$db getTech] getDbUnitsPerMicron]
  set slice_width [expr {double([$master getWidth]) / $dbu}]
  set slice_height [expr {double([$master getHeight]) / $dbu}]

  # Margins and channel pitches within the limit
  set margin_x [atc_snap_down $::atc_channel_limit $::atc_grid_x]
  set margin_y [atc_snap_down $::atc_channel_limit $::atc_grid_y]
  set pitch_x [atc_snap_down [expr {$slice_width + $::atc_channel_limit}] $::atc_grid_x]
  set pitch_y [atc_snap_down [expr {$slice_height + $::atc_channel_limit}] $::atc_grid_y]

  # Die
  set east_edge [expr {$margin_x + 3 * $pitch_x + $slice_width}]
  set north_edge [expr {$margin_y + $pitch_y + $slice_height}]
  set die_width [atc_snap_down [expr {$east_edge + $::atc_channel_limit}] $::atc_site_width]
  set die_height [atc_snap_down [expr {$north_edge + $::atc_channel_limit}] $::atc_grid_y]

  # Slices
  set slices {}
  for {set k 0} {$k < 8} {incr k} {
    set column [expr {$k / 2}]
    set x [expr {$margin_x + $column * $pitch_x}]
    if {$k % 2 == 0} {
      set y [expr {$margin_y + $pitch_y}]
      set orientation MX
    } else {
      set y $margin_y
      set orientation R0
    }
    dict set slices $k [dict create x $x y $y orientation $orientation column $column]
  }

  # Channels and margins as {x1 y1 x2 y2}
  set south_top [expr {$margin_y + $slice_height}]
  set north_bottom [expr {$margin_y + $pitch_y}]
  set channels [dict create \
    central [list 0.0 $south_top $die_width $north_bottom] \
    west [list 0.0 0.0 $margin_x $die_height] \
    east [list $east_edge 0.0 $die_width $die_height] \
    south [list 0.0 0.0 $die_width $margin_y] \
    north [list 0.0 $north_edge $die_width $die_height]]
  for {set column 0} {$column < 3} {incr column} {
    set x1 [expr {$margin_x + $column * $pitch_x + $slice_width}]
    set x2 [expr {$margin_x + ($column + 1) * $pitch_x}]
    dict set channels vertical$column [list $x1 0.0 $x2 $die_height]
  }

  return [dict create \
    slice_width $slice_width slice_height $slice_height \
    die_width $die_width die_height $die_height \
    slices $slices channels $channels]
}

# Supply bumps: 16 um pads on M9 on a 25 um grid, VDD where the column and
# row numbers are both even and VSS where both are odd, so each rail's bumps
# stand 50 um apart both ways and the VSS grid is offset by 25 um in x and y
# from the VDD grid. Each column has its own rail's M9 straps, and no other.
set ::atc_bump_size 16.0
set ::atc_bump_pitch 50.0

proc atc_bump_columns {geometry} {
  set half_pitch [expr {$::atc_bump_pitch / 2}]
  set width [dict get $geometry die_width]
  set count [expr {int(floor(($width - $::atc_bump_size) / $half_pitch)) + 1}]
  set first [expr {($width - ($count - 1) * $half_pitch) / 2}]
  set columns {}
  for {set i 0} {$i < $count} {incr i} {
    lappend columns [list [expr {$i % 2 == 0 ? "VDD" : "VSS"}] [expr {$first + $i * $half_pitch}]]
  }
  return $columns
}

# Bump rows of one rail: the even rows of the 25 um grid for VDD, the odd ones for VSS
proc atc_bump_rows {geometry net} {
  set half_pitch [expr {$::atc_bump_pitch / 2}]
  set height [dict get $geometry die_height]
  set count [expr {int(floor(($height - $::atc_bump_size) / $half_pitch)) + 1}]
  set first [expr {($height - ($count - 1) * $half_pitch) / 2}]
  set parity [expr {$net eq "VDD" ? 0 : 1}]
  set rows {}
  for {set j $parity} {$j < $count} {incr j 2} {
    lappend rows [expr {$first + $j * $half_pitch}]
  }
  return $rows
}

# M9 straps of each bump column: centres relative to the column's centre, um.
# M9 is at most 2 um wide (kit rule M9.W.5), and the grid generator keeps 2 um
# straps 2.5 um apart but drops every other one at 2 um, so each column takes
# five 2 um straps at a 4.5 um pitch, 20 um in all, which leaves 5 um to the
# next column. The bump feeds the three straps that lie wholly under its pad.
set ::atc_m9_width 2.0
set ::atc_m9_offsets {-9.0 -4.5 0.0 4.5 9.0}
