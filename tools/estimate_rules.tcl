# Global-route estimates from the kit's extraction rules.
#
# laypnr's guide sets the wire values and then names the kit's OpenRCX rules
# with set_extraction_rules_file; estimate_parasitics -global_routing then
# foretells extraction from the rules. This file does the same, in this order:
#
#   1. source each file of ESTIMATE_FIRST (the layer values, and in the
#      global-route stage the block's own hook, which may set wire values)
#   2. set_extraction_rules_file $PLATFORM_DIR/rcx_patterns.rules
#
# The rules come last because a later set_wire_rc or set_layer_rc from a file
# outside PLATFORM_DIR puts estimates back on the layer values (EST-0324).
# The rules also change placement estimates, so only sessions that estimate
# from global routes source this file:
#   - the global-route stage of both levels, as PRE_GLOBAL_ROUTE_TCL, with the
#     block's hook in ESTIMATE_FIRST (tools/slice.mk, tools/top.mk)
#   - timing reports of stages 5 and 6 and the correlation's estimate, as
#     LAYER_RC, with the layer values in ESTIMATE_FIRST
#
# Environment:
#   ESTIMATE_FIRST  Tcl files sourced first, in order
#   PLATFORM_DIR    the kit's platform folder; its rcx_patterns.rules is read

# Step 1: the wire values and hooks that come first
if {![info exists ::env(ESTIMATE_FIRST)] || $::env(ESTIMATE_FIRST) eq ""} {
  error "estimate_rules.tcl: ESTIMATE_FIRST names no file"
}
foreach first_file $::env(ESTIMATE_FIRST) {
  if {![file exists $first_file]} {
    error "estimate_rules.tcl: $first_file does not exist"
  }
  source $first_file
}

# Step 2: the kit's extraction rules, named from the platform at run time
if {![info exists ::env(PLATFORM_DIR)]} {
  error "estimate_rules.tcl: PLATFORM_DIR is not set"
}
set estimate_rules_file [file join $::env(PLATFORM_DIR) rcx_patterns.rules]
if {![file exists $estimate_rules_file]} {
  error "estimate_rules.tcl: $estimate_rules_file does not exist"
}
set_extraction_rules_file $estimate_rules_file
puts "Global-route estimates follow $estimate_rules_file"
