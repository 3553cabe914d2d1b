# Picture of a routed layout from its DEF
#
# VIEW selects what is drawn (default all):
#   all      cells, macros, signal and supply wires
#   signals  cells, macros and signal wires; supply wires hidden, so that
#            the macros' outlines, the channels and the signal routing show
#   grid     supply wires alone, with the macros' outlines
foreach lef $::env(LEFS) {
  read_lef $lef
}
read_def $::env(DEF_FILE)

set ::view all
if {[info exists ::env(VIEW)] && $::env(VIEW) ne ""} {
  set ::view $::env(VIEW)
}
if {$::view ni {all signals grid}} {
  error "draw_routed: unknown VIEW $::view"
}

proc draw_picture {} {
  gui::fit
  gui::set_display_controls "*" visible false
  gui::set_display_controls "Layers/*" visible true
  gui::set_display_controls "Shape Types/*" visible true
  gui::set_display_controls "Misc/Scale bar" visible true
  # Physical cells (taps, fill) hidden in every view
  gui::set_display_controls "Instances/*" visible true
  gui::set_display_controls "Instances/Physical/*" visible false
  gui::set_display_controls "Nets/*" visible true
  if {$::view eq "signals"} {
    # Supply wires hidden
    gui::set_display_controls "Nets/Power" visible false
    gui::set_display_controls "Nets/Ground" visible false
  }
  if {$::view eq "grid"} {
    # Supply wires and the macros' outlines alone
    gui::set_display_controls "Nets/*" visible false
    gui::set_display_controls "Nets/Power" visible true
    gui::set_display_controls "Nets/Ground" visible true
    gui::set_display_controls "Instances/StdCells/*" visible false
  }
  save_image -resolution $::env(RESOLUTION) $::env(IMAGE)
}
gui::show "draw_picture" false
