# The top's power grid rebuilt on a routed top, for a prediction of the
# static drop before a layout run (runs/ir.rst, section Slice straps at a
# 2.7 um pitch). The drop analysis itself is run on the written database with
# the inputs of a sign-off run's ir step (resistances, instance powers, bump
# points); this script only builds the layout.
#
# env: LEFS (list, the slice abstract last, possibly from ir_variant_lef.py),
#      DEF (a routed top), PDN (a grid script), OUT (database to write)
# Layout
foreach lef $::env(LEFS) { read_lef $lef }
read_def $::env(DEF)
# Signal wires are not part of the drop analysis; removed so that the grid
# generator sees the same obstructions as in the flow's grid step
foreach net [[ord::get_db_block] getNets] {
  if {[$net isSpecial]} { continue }
  set wire [$net getWire]
  if {$wire ne "NULL"} { odb::dbWire_destroy $wire }
}
# Signal ports likewise
foreach term [[ord::get_db_block] getBTerms] {
  if {[[$term getNet] isSpecial]} { continue }
  foreach pin [$term getBPins] { odb::dbBPin_destroy $pin }
}
# The grid anew from the grid script; no supply pins, since the analysis
# feeds the grid at the bump points that it is given
pdngen -ripup
source $::env(PDN)
pdngen -dont_add_pins
# On the routed database the grid generator drops the VSS vias of the
# bottom rail (PDN-0195 at y 0.001 um), which the flow's grid step keeps;
# the cells of the bottom row are left out of the analysis (566 fillers,
# 27 taps and 7 logic cells in run 8's top)
set removed 0
foreach inst [[ord::get_db_block] getInsts] {
  if {[[$inst getMaster] isBlock]} { continue }
  if {[[$inst getBBox] yMin] == 0} { odb::dbInst_destroy $inst; incr removed }
}
puts "bottom-row cells removed: $removed"
# and the bottom rail itself, which has lost its vias (M1 and M2 shapes
# that end 0.009 um above the die's edge; database units of 1 nm)
set rails 0
foreach wire [[[ord::get_db_block] findNet VSS] getSWires] {
  foreach box [$wire getWires] {
    if {![$box isVia] && [$box yMax] <= 9 && [[$box getTechLayer] getName] in {M1 M2}} { odb::dbSBox_destroy $box; incr rails }
  }
}
puts "bottom rail shapes removed: $rails"
write_db $::env(OUT)
