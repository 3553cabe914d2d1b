# Top floorplan: scan flops, pins by edge and placement regions for the top's units
source [file join [file dirname [info script]] geometry.tcl]
source [file join [file dirname [info script]] scan.tcl]
set geometry [atc_geometry]
set block [ord::get_db_block]
set die_height [dict get $geometry die_height]
set slice_width [dict get $geometry slice_width]

# Scan flops in place of plain flops, so that placement times them; the regions
# below find them by the same names
top_scan_swap scan_en

# Port bits of each bus, lowest index first
proc atc_bits {block bus} {
  set single [$block findBTerm $bus]
  if {$single ne "NULL"} {
    return [list $bus]
  }
  set prefix "$bus\["
  set found {}
  foreach bterm [$block getBTerms] {
    set name [$bterm getName]
    if {[string first $prefix $name] == 0} {
      lappend found [list [string range $name [string length $prefix] end-1] $name]
    }
  }
  if {![llength $found]} {
    error "floorplan: no port $bus"
  }
  return [lmap pair [lsort -integer -index 0 $found] { lindex $pair 1 }]
}

proc atc_expand {block buses} {
  set names {}
  foreach bus $buses {
    lappend names {*}[atc_bits $block $bus]
  }
  return $names
}

# Spreads pins evenly from one end of an edge span to the other, each on a track
# of its layer. North and south pins use a vertical layer, west and east a horizontal one.
proc atc_spread_pins {names edge layer_name from to} {
  set block [ord::get_db_block]
  set tech [[ord::get_db] getTech]
  set dbu [$tech getDbUnitsPerMicron]
  set layer [$tech findLayer $layer_name]
  set tracks [$block findTrackGrid $layer]
  set width [expr {double([$layer getWidth]) / $dbu}]
  set depth 0.4
  if {$edge in {north south}} {
    lassign [$tracks getGridPatternX 0] origin count step
  } else {
    lassign [$tracks getGridPatternY 0] origin count step
  }
  set origin [expr {double($origin) / $dbu}]
  set step [expr {double($step) / $dbu}]
  set die [$block getDieArea]
  set die_x2 [expr {double([$die xMax]) / $dbu}]
  set die_y2 [expr {double([$die yMax]) / $dbu}]
  set spacing [expr {($to - $from) / [llength $names]}]
  if {$spacing < $step} {
    error "floorplan: [llength $names] pins do not fit between $from and $to on $layer_name"
  }
  set i 0
  foreach name $names {
    set along [expr {$from + ($i + 0.5) * $spacing}]
    set along [expr {$origin + round(($along - $origin) / $step) * $step}]
    switch $edge {
      north { set location [list $along [expr {$die_y2 - $depth / 2}]]; set size [list $width $depth] }
      south { set location [list $along [expr {$depth / 2}]]; set size [list $width $depth] }
      west { set location [list [expr {$depth / 2}] $along]; set size [list $depth $width] }
      east { set location [list [expr {$die_x2 - $depth / 2}] $along]; set size [list $depth $width] }
    }
    place_pin -pin_name $name -layer $layer_name -location $location -pin_size $size
    incr i
  }
}

# DMA ports of slice k in the west-to-east order of the slice pins they reach,
# so that the wires do not cross
proc atc_dma_order {block k names} {
  set master [[ord::get_db] findMaster atc_slice]
  set keyed {}
  foreach name $names {
    set pin [string range $name [string length "dma${k}_"] end]
    set mterm [$master findMTerm $pin]
    if {$mterm eq "NULL"} {
      error "floorplan: $name has no slice pin $pin"
    }
    lappend keyed [list [[$mterm getBBox] xMin] $name]
  }
  lmap entry [lsort -integer -index 0 $keyed] { lindex $entry 1 }
}

# DMA ports, north edge on M7, above their slice's column
# Slice 2c takes the west half of column c and slice 2c+1 the east half.
set dma_buses {req_valid req_ready req_va req_pasid req_type req_id rsp_valid rsp_ready rsp_pa rsp_size rsp_fault rsp_cause rsp_id}
for {set k 0} {$k < 8} {incr k} {
  set slice [dict get $geometry slices $k]
  set x [dict get $slice x]
  if {$k % 2 == 0} {
    set from $x
    set to [expr {$x + $slice_width / 2}]
  } else {
    set from [expr {$x + $slice_width / 2}]
    set to [expr {$x + $slice_width}]
  }
  atc_spread_pins [atc_dma_order $block $k [atc_expand $block [lmap bus $dma_buses { string cat dma$k _ $bus }]]] \
    north M7 $from $to
}

# Middle of the west and east edges: ATS and AXI ports beside the central channel
lassign [dict get $geometry channels central] - central_y1 - central_y2
set middle [expr {($central_y1 + $central_y2) / 2}]
set middle_half 28.0
set middle_low [expr {$middle - $middle_half}]
set middle_high [expr {$middle + $middle_half}]

# ATS ports, the message clock and its reset, west edge on M6
set ats_buses {ats_inv_valid ats_inv_ready ats_inv_addr ats_inv_s ats_inv_pasid ats_inv_global ats_inv_itag msg_clk msg_rst_n ats_cpl_valid ats_cpl_ready ats_cpl_itag ats_core_reset}
atc_spread_pins [atc_expand $block $ats_buses] west M6 $middle_low $middle_high

# AXI read master, east edge on M6
set axi_buses {m_axi_arvalid m_axi_arready m_axi_arid m_axi_araddr m_axi_arlen m_axi_arsize m_axi_arburst m_axi_arcache m_axi_arprot m_axi_rvalid m_axi_rready m_axi_rid m_axi_rdata m_axi_rresp m_axi_rlast}
atc_spread_pins [atc_expand $block $axi_buses] east M6 $middle_low $middle_high

# Pass-through bus on M6: pt_in west and pt_out east at equal heights, so each bit
# crosses the die straight. The lower half of the bits lies below the middle ports.
set pt_gap 2.0
set lower_from $pt_gap
set lower_to [expr {$middle_low - $pt_gap}]
set upper_from [expr {$middle_high + $pt_gap}]
set upper_to [expr {$die_height - $pt_gap}]
foreach {bus edge} {pt_in west pt_out east} {
  set bits [atc_bits $block $bus]
  set half [expr {[llength $bits] / 2}]
  atc_spread_pins [lrange $bits 0 [expr {$half - 1}]] $edge M6 $lower_from $lower_to
  atc_spread_pins [lrange $bits $half end] $edge M6 $upper_from $upper_to
}

# Scan chains of slices 2c and 2c+1, south edge on M7, under column c
for {set column 0} {$column < 4} {incr column} {
  set x [dict get $geometry slices [expr {2 * $column}] x]
  set names {}
  for {set chain [expr {8 * $column}]} {$chain < 8 * $column + 8} {incr chain} {
    lappend names "scan_in\[$chain\]" "scan_out\[$chain\]"
  }
  atc_spread_pins $names south M7 [expr {$x + $slice_width / 3}] [expr {$x + 2 * $slice_width / 3}]
}

# Clock, reset, scan enable and the top's own chains, south edge under the middle channel
lassign [dict get $geometry channels vertical1] channel_x1 - channel_x2 -
set names {}
for {set chain 32} {$chain < 36} {incr chain} {
  lappend names "scan_in\[$chain\]" "scan_out\[$chain\]"
}
set names [concat [lrange $names 0 3] scan_en clk rst_n [lrange $names 4 end]]
atc_spread_pins $names south M7 $channel_x1 $channel_x2

# Every port placed
foreach bterm [$block getBTerms] {
  if {[$bterm getSigType] in {POWER GROUND}} {
    continue
  }
  if {[$bterm getFirstPinPlacementStatus] eq "NONE"} {
    error "floorplan: port [$bterm getName] has no place"
  }
}

# True when the name starts with one of the prefixes
proc atc_has_prefix {name prefixes} {
  foreach prefix $prefixes {
    if {[string first $prefix $name] == 0} {
      return 1
    }
  }
  return 0
}

# Placement regions, each a list of boxes {x1 y1 x2 y2} in um
# Members stay inside their region during global placement, and other cells
# stay out. The regions go after global placement, so that repair buffers and
# legalization may use every row.
proc atc_region {name boxes prefixes} {
  set block [ord::get_db_block]
  set dbu [[[ord::get_db] getTech] getDbUnitsPerMicron]
  set region [odb::dbRegion_create $block $name]
  $region setRegionType INCLUSIVE
  foreach box $boxes {
    lassign [lmap value $box { expr {round($value * $dbu)} }] x1 y1 x2 y2
    odb::dbBox_create $region $x1 $y1 $x2 $y2
  }
  set group [odb::dbGroup_create $region $name]
  set members 0
  foreach inst [$block getInsts] {
    if {[atc_has_prefix [$inst getName] $prefixes]} {
      $group addInst $inst
      incr members
    }
  }
  if {!$members} {
    error "floorplan: region $name has no members"
  }
  puts "floorplan: region $name holds $members cells"
}

# Walker, walk cache, invalidation controller and configuration registers in the
# middle of the central channel and of the middle vertical channel, where they cross.
# The core-clock halves of the message FIFOs stand there too, since their handshakes
# with the controller close within a core cycle, while a crossing has its whole bound.
lassign [dict get $geometry channels central] - central_y1 - central_y2
lassign [dict get $geometry channels vertical1] channel_x1 - channel_x2 -
set centre_x [expr {($channel_x1 + $channel_x2) / 2}]
set central_reach 110.0
set vertical_reach 60.0
set middle_boxes [list \
  [list [expr {$centre_x - $central_reach}] $central_y1 [expr {$centre_x + $central_reach}] $central_y2] \
  [list $channel_x1 [expr {$middle - $vertical_reach}] $channel_x2 [expr {$middle + $vertical_reach}]]]
atc_region middle $middle_boxes {u_walker. u_inv_ctrl. u_cfg_regs. \
  u_inv_fifo.read_ u_inv_fifo.u_write_gray_sync. u_cpl_fifo.write_ u_cpl_fifo.words u_cpl_fifo.u_read_gray_sync. \
  u_fifo_core_sync.}

# Core reset synchronizer where the two channels cross, so that its reset reaches
# every corner of the die and m_axi_rready within a cycle
atc_region reset [list [list $channel_x1 $central_y1 $channel_x2 $central_y2]] {u_core_reset_sync.}


# Message-clock halves of the FIFOs in the west margin beside the ATS ports
lassign [dict get $geometry channels west] west_x1 - west_x2 -
atc_region west [list [list $west_x1 $middle_low $west_x2 $middle_high]] \
  {u_inv_fifo.write_ u_inv_fifo.words u_inv_fifo.u_read_gray_sync. u_cpl_fifo.read_ \
  u_cpl_fifo.u_write_gray_sync. u_message_reset_sync. u_core_reset_message_sync. u_fifo_message_sync. \
  message_fifo_request message_fifo_close completion_held ats_cpl_}

# AXI interface flops in the east margin beside the AXI ports
lassign [dict get $geometry channels east] east_x1 - east_x2 -
atc_region east [list [list $east_x1 $middle_low $east_x2 $middle_high]] {u_axi_port.}
