# atc_slice timing constraints (ps, fF)

# Mode: func (1250 ps), shift (10000 ps), or flow when SIGNOFF_MODE is unset
if {[info exists ::SIGNOFF_MODE]} {
  set slice_mode $::SIGNOFF_MODE
} elseif {[info exists ::env(SIGNOFF_MODE)]} {
  set slice_mode $::env(SIGNOFF_MODE)
} else {
  set slice_mode flow
}

# Clock
if {$slice_mode eq "shift"} {
  set slice_period 10000.0
} else {
  set slice_period 1250.0
}
create_clock -name clk -period $slice_period [get_ports clk]
set_clock_uncertainty -setup 35 [get_clocks clk]
set_clock_uncertainty -hold 8 [get_clocks clk]
if {[info exists ::clock_tree_built] && $::clock_tree_built} {
  set_propagated_clock [get_clocks clk]
}

# Scan enable by mode
# The flow leaves scan_en free, so that one run repairs setup in func and hold on the shift paths.
if {$slice_mode eq "func"} {
  # Functional mode: scan shift is off
  set_case_analysis 0 [get_ports scan_en]
} elseif {$slice_mode eq "shift"} {
  # Shift mode: every scan flop takes its scan input
  set_case_analysis 1 [get_ports scan_en]
}

# On-chip variation, 5% early and late on cells and nets
set_timing_derate -early 0.95
set_timing_derate -late 1.05

# The SRAM has one timing view for every corner, so it takes 10%
set_timing_derate -early -cell_delay 0.90 [get_lib_cells */fakeram_256x128]
set_timing_derate -late -cell_delay 1.10 [get_lib_cells */fakeram_256x128]

# Drivers and loads as at the top's ports
# Timing views leave the drivers out, or every arc would count the clock port's driver.
if {![info exists ::env(SLICE_VIEW_SDC)]} {
  set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y [all_inputs]
}
set_load 5 [all_outputs]
# DMA outputs drive the top's wire to the north edge, about 200 um on M6 and M7
set_load 40 [get_ports {rsp_valid rsp_pa* rsp_size* rsp_fault rsp_cause* rsp_id* req_ready}]

# Electrical limits, below the libraries' 320 ps and the SRAM's 227 ps
set_max_transition 200 [current_design]
set_max_fanout 32 [current_design]

# Port budgets, counted from the mean clock arrival at the slice's registers.
# Near ports meet a top register in the channel beside the slice's interface
# edge: clock to output 60 ps, up to 140 um of wire with one repeater 90 ps,
# skew between the levels 30 ps, about 180 ps of a 500 ps budget.
# Broadcast ports meet one in the middle of the central channel, up to 300 um
# away: clock to output 60 ps, 300 um of repeated wire on M6/M7 300 ps,
# fan-out to eight slices 40 ps, skew 30 ps, about 430 ps of a 700 ps budget.
# DMA ports meet the top's pins: the top's port budget (450 ps in, 500 ps
# out) plus 200 ps for about 150 um of M7 from the north edge.
# rst_n comes from the top's reset synchronizer in the central channel over a
# buffer spine, and ends at the slice's reset register, so it takes the
# broadcast budget. req_ready and rsp_valid start at registers.
# Inside the slice a port path is a port buffer, up to 130 um of wire and
# the port register, about 200 ps, against at least 515 ps.
source /opt/signoff/sdc.tcl
set outside [at_mean_arrival clk]

# Near inputs: walk handshake, configuration answers
set near_inputs [get_ports {mreq_ready cfg_rvalid cfg_rdata cfg_rfault}]
set_input_delay {*}$outside -max 500 $near_inputs
set_input_delay {*}$outside -min 0 $near_inputs

# Near outputs: walk requests, configuration accesses
set near_outputs [get_ports {mreq_valid mreq_pasid mreq_vpn mreq_entry cfg_valid cfg_write cfg_index cfg_wdata}]
set_output_delay {*}$outside -max 500 $near_outputs
set_output_delay {*}$outside -min 0 $near_outputs

# DMA inputs: requests and response ready
set dma_inputs [get_ports {req_valid req_va req_pasid req_type req_id rsp_ready}]
set_input_delay {*}$outside -max 650 $dma_inputs
set_input_delay {*}$outside -min 0 $dma_inputs

# DMA outputs: request ready and responses
set dma_outputs [get_ports {req_ready rsp_valid rsp_pa rsp_size rsp_fault rsp_cause rsp_id}]
set_output_delay {*}$outside -max 700 $dma_outputs
set_output_delay {*}$outside -min 0 $dma_outputs

# Broadcast inputs: reset, fills, invalidations, slice number and scan
set broadcast_inputs [get_ports {rst_n fill_valid fill_slice fill_entry fill_ppn fill_size fill_w fill_x fill_fault fill_cause inv_valid inv_seq inv_addr inv_s inv_pasid inv_global slice_id scan_en scan_in}]
set_input_delay {*}$outside -max 700 $broadcast_inputs
set_input_delay {*}$outside -min 0 $broadcast_inputs

# Broadcast outputs: invalidation pulses to the controller, scan outputs
set broadcast_outputs [get_ports {inv_done inv_done_seq inv_drained inv_drained_seq scan_out}]
set_output_delay {*}$outside -max 700 $broadcast_outputs
set_output_delay {*}$outside -min 0 $broadcast_outputs
