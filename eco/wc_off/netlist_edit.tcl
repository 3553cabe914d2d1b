# Logic change of CTRL.wc_off on the top's routed netlist of release 1.3
#
# Sourced on the loaded database; it adds cells and nets and moves pins, and
# places nothing. The register walk_cache_off is new. Its QN, the lookup
# enable, gates the D input of the sixteen lookup_match registers and of
# insert_pending, and bit 1 of the configuration answer gains the register's
# value. The rest of each changed register's fan-in cone stays as it is, and
# the nets named here are those of the routed netlist of release 1.3.

set block [ord::get_db_block]
set db [ord::get_db]

proc find_net { name } {
  set net [$::block findNet $name]
  if { $net == "NULL" } {
    error "netlist_edit.tcl: no net $name"
  }
  return $net
}

proc find_pin { inst_name pin } {
  set inst [$::block findInst $inst_name]
  if { $inst == "NULL" } {
    error "netlist_edit.tcl: no instance $inst_name"
  }
  set iterm [$inst findITerm $pin]
  if { $iterm == "NULL" } {
    error "netlist_edit.tcl: no pin $inst_name/$pin"
  }
  return $iterm
}

proc new_net { name } {
  if { [$::block findNet $name] != "NULL" } {
    error "netlist_edit.tcl: net $name exists"
  }
  return [odb::dbNet_create $::block $name]
}

# New cell with its pins on nets, given as pin and net name pairs
proc new_cell { master_name name connections } {
  set master [$::db findMaster $master_name]
  if { $master == "NULL" } {
    error "netlist_edit.tcl: no cell $master_name"
  }
  if { [$::block findInst $name] != "NULL" } {
    error "netlist_edit.tcl: instance $name exists"
  }
  set inst [odb::dbInst_create $::block $master $name]
  foreach {pin net_name} $connections {
    [$inst findITerm $pin] connect [find_net $net_name]
  }
  lappend ::eco_new_cells $name
  return $inst
}

# Move one input pin to another net
proc move_pin { inst_name pin net_name } {
  set iterm [find_pin $inst_name $pin]
  $iterm disconnect
  $iterm connect [find_net $net_name]
}

set eco_new_cells {}

# Register walk_cache_off
# It sits with enable (translation_enable) on the settings clock gate, and
# takes its place in that register's scan chain, just ahead of it.
set enable_flop {u_cfg_regs.translation_enable$_DFFE_PP_}
set settings_clock [[[find_pin $enable_flop CLK] getNet] getName]
set settings_scan_en [[[find_pin $enable_flop SE] getNet] getName]
set chain_in [[[find_pin $enable_flop SI] getNet] getName]

new_net wc_off_d
new_net wc_off_n
new_net wc_off
new_net wc_off_wdata

new_cell SDFHx1_ASAP7_75t_R {u_cfg_regs.walk_cache_off$_DFFE_PP_} \
  [list CLK $settings_clock D wc_off_d SE $settings_scan_en SI $chain_in QN wc_off_n]
move_pin $enable_flop SI wc_off_n

# Next state as for enable: write data bit 1 on a write of CTRL, zero in reset,
# else held. u_cfg_regs._0149_ is the write of CTRL or reset, its inverse
# u_cfg_regs._0903_, and net9727 the core reset's release.
new_cell INVx1_ASAP7_75t_R u_cfg_regs.wc_off_wdata_inv {A net6211 Y wc_off_wdata}
new_cell INVx1_ASAP7_75t_R u_cfg_regs.wc_off_inv {A wc_off_n Y wc_off}
new_cell AO32x1_ASAP7_75t_R u_cfg_regs.wc_off_next \
  {A1 u_cfg_regs._0149_ A2 net9727 A3 wc_off_wdata B1 wc_off B2 u_cfg_regs._0903_ Y wc_off_d}

# Answer bit 1
# The answer register's D is AOI21(A1 _0265_, A2 _0268_, B _0260_), where the
# AND of _0265_ and _0268_ is the inverse of bit 1 of the value after the
# access. It gains CTRL's term: u_cfg_regs._0139_ is the decode of CTRL, and
# u_cfg_regs._0136_ and net17112 select write data or the held value.
new_net wc_off_value
new_net wc_off_term_n
new_net wc_off_answer_a1
new_cell AO22x1_ASAP7_75t_R u_cfg_regs.wc_off_value \
  {A1 u_cfg_regs._0136_ A2 wc_off_wdata B1 net17112 B2 wc_off Y wc_off_value}
new_cell NAND2x1_ASAP7_75t_R u_cfg_regs.wc_off_term \
  {A u_cfg_regs._0139_ B wc_off_value Y wc_off_term_n}
new_cell AND2x2_ASAP7_75t_R u_cfg_regs.wc_off_answer \
  {A u_cfg_regs._0265_ B wc_off_term_n Y wc_off_answer_a1}
move_pin u_cfg_regs._1048_ A1 wc_off_answer_a1

# Lookup enable on the walk cache's match registers and on insert_pending
proc gate_register { flop gate } {
  set d_pin [find_pin $flop D]
  set old_net [[$d_pin getNet] getName]
  set gated [new_net "${gate}_d"]
  $d_pin disconnect
  $d_pin connect $gated
  new_cell AND2x2_ASAP7_75t_R $gate [list A $old_net B wc_off_n Y "${gate}_d"]
}

for {set entry 0} {$entry < 16} {incr entry} {
  gate_register "u_walker.u_walk_cache.lookup_match\[$entry\]\$_DFF_P_" \
    "u_walker.u_walk_cache.wc_off_lookup_gate_$entry"
}
gate_register {u_walker.insert_pending$_DFF_P_} u_walker.wc_off_insert_gate

puts "netlist_edit.tcl: [llength $eco_new_cells] cells added: $eco_new_cells"
