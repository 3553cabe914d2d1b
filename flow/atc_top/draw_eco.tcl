# Picture of a functional ECO's area: the placed cells of the routed layout
# from its DEF, zoomed on the cells that the ECO added, which are highlighted
# with their nets; no other wire is drawn

foreach lef $::env(LEFS) {
  read_lef $lef
}
read_def $::env(DEF_FILE)
set block [ord::get_db_block]

# Cells of the change, by name pattern, and the box around them
set cells {}
foreach pattern $::env(ECO_CELLS) {
  foreach inst [$block getInsts] {
    if { [string match $pattern [$inst getName]] } {
      lappend cells $inst
    }
  }
}
if { [llength $cells] == 0 } {
  error "draw_eco.tcl: no cell matches $::env(ECO_CELLS)"
}
set x0 1e12
set y0 1e12
set x1 -1e12
set y1 -1e12
foreach inst $cells {
  set box [$inst getBBox]
  set x0 [expr { min($x0, [$box xMin]) }]
  set y0 [expr { min($y0, [$box yMin]) }]
  set x1 [expr { max($x1, [$box xMax]) }]
  set y1 [expr { max($y1, [$box yMax]) }]
}
set dbu [$block getDbUnitsPerMicron]
set margin [expr { 10 * $dbu }]
set area [list [expr { ($x0 - $margin) / double($dbu) }] [expr { ($y0 - $margin) / double($dbu) }] \
              [expr { ($x1 + $margin) / double($dbu) }] [expr { ($y1 + $margin) / double($dbu) }]]
puts "draw_eco.tcl: [llength $cells] cells in $area um"

proc draw_picture {} {
  global cells area
  gui::set_display_controls "*" visible false
  gui::set_display_controls "Layers/*" visible true
  gui::set_display_controls "Shape Types/*" visible true
  gui::set_display_controls "Misc/Scale bar" visible true
  gui::set_display_controls "Instances/*" visible true
  gui::set_display_controls "Instances/Physical/*" visible false
  # Only the highlighted nets are drawn, over the cells
  gui::set_display_controls "Nets/*" visible false
  foreach inst $cells {
    gui::highlight_inst [$inst getName] 0
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if { $net != "NULL" && [$net getSigType] eq "SIGNAL" } {
        gui::highlight_net [$net getName] 1
      }
    }
  }
  save_image -area $area -resolution $::env(RESOLUTION) $::env(IMAGE)
}
gui::show "draw_picture" false
