# Abstract LEF and the timing view of one corner of the top, one corner a
# session, so that each view gets its own corner's clock-to-output.
#   LIB_FILES (kit cells and the slice view of the corner), ODB_FILE, SDC,
#   VIEW_SDC, SPEF_FILE, CORNER, LIB_OUT; LEF_OUT optional
foreach lib $::env(LIB_FILES) {
  read_liberty $lib
}
read_db $::env(ODB_FILE)

# Constraints without the input drivers
# write_timing_model counts an input's driving cell into every arc from it,
# the clock port's too, and the top's SDC sets one on every input. The view is
# therefore written from a copy without that line.
set sdc_in [open $::env(SDC) r]
set sdc_lines [split [read $sdc_in] "\n"]
close $sdc_in
set kept {}
set dropped 0
foreach line $sdc_lines {
  if {[regexp {^\s*set_driving_cell\s} $line]} {
    incr dropped
    continue
  }
  lappend kept $line
}
if {$dropped != 1} {
  error "write_views: expected one set_driving_cell line in $::env(SDC), found $dropped"
}
set sdc_out [open $::env(VIEW_SDC) w]
puts $sdc_out [join $kept "\n"]
close $sdc_out

# Functional mode, tree built, parasitics extracted
set ::env(SIGNOFF_MODE) func
set ::clock_tree_built 1
read_sdc $::env(VIEW_SDC)
read_spef $::env(SPEF_FILE)
set_propagated_clock [all_clocks]

# The next level's tree drives the clock ports, so the view holds no source latency
set_clock_latency -source 0 [all_clocks]
write_timing_model -library_name atc_top_$::env(CORNER) -cell_name atc_top $::env(LIB_OUT)

# Abstract, once
if {[info exists ::env(LEF_OUT)]} {
  write_abstract_lef -bloat_occupied_layers $::env(LEF_OUT)
}
