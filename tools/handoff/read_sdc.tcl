# Read-back of one mode's SDC on the level's final netlist, as static timing
# reads it: every object that it names must match.
#   LIB_FILES, NETLIST, TOP, SDC
# The log's lines after "== hand-off views" must hold no warning
# (tools/handoff/check_log.sh): an unmatched name is a warning in the reader.

# Kit and macro views
foreach lib $::env(LIB_FILES) {
  read_liberty $lib
}
puts "== hand-off views"

# Netlist, linked
read_verilog $::env(NETLIST)
link_design $::env(TOP)

# Constraints
read_sdc $::env(SDC)
set clocks [all_clocks]
if {[llength $clocks] == 0} {
  error "read-back: $::env(SDC) defines no clock"
}

set clock_names [lsort [lmap clock $clocks {get_name $clock}]]
puts "read-back: $::env(SDC) on $::env(TOP), clocks $clock_names"
puts "== read-back done"
