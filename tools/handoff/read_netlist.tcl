# Read-back of a level's final netlist with the SPEF of one corner, as static
# timing reads them: the netlist must link on the corner's cell and macro
# views, and the SPEF must annotate every driven net.
#   LIB_FILES, NETLIST, TOP, SPEF
# The log's lines after "== hand-off views" must hold no warning
# (tools/handoff/check_log.sh).

# Kit and macro views
foreach lib $::env(LIB_FILES) {
  read_liberty $lib
}
puts "== hand-off views"

# Netlist, linked
read_verilog $::env(NETLIST)
link_design $::env(TOP)

# Parasitics, and the loaded nets they leave out
# A driver whose net has no load (an unread input bit, an unused output of a
# slice) has no wire, so extraction gives it nothing; only loaded nets count.
read_spef $::env(SPEF)
sta::redirect_string_begin
report_parasitic_annotation -report_unannotated
set annotation [sta::redirect_string_end]
if {![regexp {Found (\d+) unannotated drivers} $annotation -> unannotated]} {
  error "read-back: report_parasitic_annotation gave no count of unannotated drivers"
}
if {![regexp {Found (\d+) partially unannotated drivers} $annotation -> partial]} {
  error "read-back: report_parasitic_annotation gave no count of partially unannotated drivers"
}
set loaded {}
set unloaded 0
foreach line [split $annotation "\n"] {
  if {![regexp {^\s+(\S+)$} $line -> driver]} {
    continue
  }
  # An instance pin gives its net; an input port's net carries the port's name.
  # A driver whose net is not found counts as loaded, so that it fails.
  set driver_pin [get_pins -quiet $driver]
  if {[llength $driver_pin]} {
    set net [get_nets -quiet -of_objects $driver_pin]
  } else {
    set net [get_nets -quiet $driver]
  }
  set loads 1
  if {[llength $net]} {
    set loads [llength [get_pins -quiet -of_objects $net -filter "direction == input"]]
    incr loads [llength [get_ports -quiet -of_objects $net -filter "direction == output"]]
  }
  if {$loads == 0} {
    incr unloaded
  } else {
    lappend loaded $driver
  }
}
puts "read-back: $unannotated drivers without parasitics, $unloaded of them with no load; $partial partly without"
if {[llength $loaded] || $partial != 0} {
  error "read-back: [llength $loaded] loaded drivers without parasitics ([lrange $loaded 0 9]), $partial partly without"
}

puts "read-back: $::env(TOP) linked, [llength [get_cells *]] cells, [llength [get_nets *]] nets, every loaded driver annotated"
puts "== read-back done"
