# atc_top timing constraints (ps, fF)

# Mode: func, shift, or flow when SIGNOFF_MODE is unset
if {[info exists ::SIGNOFF_MODE]} {
    set mode $::SIGNOFF_MODE
} elseif {[info exists ::env(SIGNOFF_MODE)]} {
    set mode $::env(SIGNOFF_MODE)
} else {
    set mode flow
}
if {$mode ni {func shift flow}} {
    error "atc_top.sdc: unknown mode $mode"
}

# Clock periods
if {$mode eq "shift"} {
    set clk_period 10000
    set msg_clk_period 10000
} else {
    set clk_period 1250
    set msg_clk_period 2000
}

# Core clock
create_clock -name clk -period $clk_period [get_ports clk]
set_clock_uncertainty -setup 35 [get_clocks clk]
set_clock_uncertainty -hold 8 [get_clocks clk]

# PCIe message clock, asynchronous to clk
create_clock -name msg_clk -period $msg_clk_period [get_ports msg_clk]
set_clock_uncertainty -setup 60 [get_clocks msg_clk]
set_clock_uncertainty -hold 8 [get_clocks msg_clk]

# Propagated clocks once the tree is built
if {[info exists ::clock_tree_built] && $::clock_tree_built} {
    set_propagated_clock [all_clocks]
}

# On-chip variation
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late 1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late 1.05 -net_delay

# Scan enable
# The flow leaves scan_en free at the functional clocks, so that one run repairs
# setup in func and hold on the shift paths.
if {$mode eq "func"} {
    # Functional mode: scan_en is held low and the scan muxes pass functional data
    set_case_analysis 0 [get_ports scan_en]
} elseif {$mode eq "shift"} {
    # Shift mode: scan_en is held high and only the chains are timed
    set_case_analysis 1 [get_ports scan_en]
}

# Drivers and loads
set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y [all_inputs]
set_load 5 [all_outputs]

# Port budgets count from the mean clock arrival at the registers
source /opt/signoff/sdc.tcl
set core_clock [at_mean_arrival clk]
set message_clock [at_mean_arrival msg_clk]

# DMA request and response channels, north edge
set dma_inputs [get_ports {dma*_req_valid dma*_req_va dma*_req_pasid dma*_req_type dma*_req_id dma*_rsp_ready}]
set dma_outputs [get_ports {dma*_req_ready dma*_rsp_valid dma*_rsp_pa dma*_rsp_size dma*_rsp_fault dma*_rsp_cause dma*_rsp_id}]
set_input_delay {*}$core_clock -max 450 $dma_inputs
set_input_delay {*}$core_clock -min 0 $dma_inputs
set_output_delay {*}$core_clock -max 500 $dma_outputs
set_output_delay {*}$core_clock -min 0 $dma_outputs

# Pass-through bus, pt_in west and pt_out east
set_input_delay {*}$core_clock -max 600 [get_ports pt_in]
set_input_delay {*}$core_clock -min 0 [get_ports pt_in]
set_output_delay {*}$core_clock -max 550 [get_ports pt_out]
set_output_delay {*}$core_clock -min 0 [get_ports pt_out]

# AXI4 read master, east edge
set axi_inputs [get_ports {m_axi_arready m_axi_rvalid m_axi_rid m_axi_rdata m_axi_rresp m_axi_rlast}]
set axi_outputs [get_ports {m_axi_arvalid m_axi_arid m_axi_araddr m_axi_arlen m_axi_arsize m_axi_arburst m_axi_arcache m_axi_arprot m_axi_rready}]
set_input_delay {*}$core_clock -max 500 $axi_inputs
set_input_delay {*}$core_clock -min 0 $axi_inputs
set_output_delay {*}$core_clock -max 550 $axi_outputs
set_output_delay {*}$core_clock -min 0 $axi_outputs

# ATS invalidation requests and completions, west edge
set ats_inputs [get_ports {ats_inv_valid ats_inv_addr ats_inv_s ats_inv_pasid ats_inv_global ats_inv_itag ats_cpl_ready}]
set ats_outputs [get_ports {ats_inv_ready ats_cpl_valid ats_cpl_itag ats_core_reset}]
set_input_delay {*}$message_clock -max 900 $ats_inputs
set_input_delay {*}$message_clock -min 0 $ats_inputs
set_output_delay {*}$message_clock -max 900 $ats_outputs
set_output_delay {*}$message_clock -min 0 $ats_outputs

# Scan chains, south edge
# The specification gives no scan port budget. The tester is given a fifth of the
# period on each side. Chain 35 holds the message clock's flops, so its ports are
# timed to that clock.
set core_scan_inputs {}
set core_scan_outputs {}
for {set chain 0} {$chain < 35} {incr chain} {
    lappend core_scan_inputs "scan_in\[$chain\]"
    lappend core_scan_outputs "scan_out\[$chain\]"
}
set core_scan_budget [expr {$clk_period / 5}]
set_input_delay {*}$core_clock -max $core_scan_budget [get_ports $core_scan_inputs]
set_input_delay {*}$core_clock -min 0 [get_ports $core_scan_inputs]
set_output_delay {*}$core_clock -max $core_scan_budget [get_ports $core_scan_outputs]
set_output_delay {*}$core_clock -min 0 [get_ports $core_scan_outputs]
set message_scan_budget [expr {$msg_clk_period / 5}]
set_input_delay {*}$message_clock -max $message_scan_budget [get_ports {scan_in[35]}]
set_input_delay {*}$message_clock -min 0 [get_ports {scan_in[35]}]
set_output_delay {*}$message_clock -max $message_scan_budget [get_ports {scan_out[35]}]
set_output_delay {*}$message_clock -min 0 [get_ports {scan_out[35]}]
if {$mode eq "flow"} {
    set_input_delay {*}$core_clock -max $core_scan_budget [get_ports scan_en]
    set_input_delay {*}$core_clock -min 0 [get_ports scan_en]
    # The flow times scan_en to clk alone; the message clock's flops take it with no
    # relation to clk, and the sign-off modes hold it constant.
    set_false_path -from [get_ports scan_en] -to [get_clocks msg_clk]
}

# Asynchronous resets, one for each clock domain
# rst_n reaches the clk reset synchronizer and the msg_clk reset synchronizer that
# closes the message side of the FIFOs. Its assertion must reach both within one core
# clock period, so the two sides reset within one period of each other. The zero input delay only names a clock for the port; the bound below
# times it.
set_input_delay {*}$core_clock 0 [get_ports rst_n]
# Bound from the pin to both synchronizers
set_max_delay $clk_period -ignore_clock_latency -from [get_ports rst_n]
# Hold does not apply to an asynchronous input.
set_false_path -hold -from [get_ports rst_n]

# msg_rst_n comes from the PCIe controller and reaches only the msg_clk reset
# synchronizer. Its assertion must reach it within one message clock period.
set_input_delay {*}$message_clock 0 [get_ports msg_rst_n]
# Bound from the pin to the synchronizer
set_max_delay $msg_clk_period -ignore_clock_latency -from [get_ports msg_rst_n]
# Hold does not apply to an asynchronous input.
set_false_path -hold -from [get_ports msg_rst_n]

# Clock-domain crossings
# Only the two asynchronous FIFOs and their reset handshake cross between clk and
# msg_clk. Each crossing is
# bounded by the faster clock's period, less than the two destination cycles that
# the synchronizers take, so a Gray pointer changes one bit per sample and a word
# is settled before the pointer that shows it arrives. The clocks are asynchronous,
# so no crossing has a hold relation.
set crossing_bound [expr {min($clk_period, $msg_clk_period)}]

# Registers by unit path. Synthesis keeps the units and joins levels with '/',
# the layout's flat netlist joins them with '.'.
proc crossing_cells {pattern} {
    set flat [get_cells -quiet [string map {/ .} $pattern]]
    if {[llength $flat]} {
        return $flat
    }
    return [get_cells $pattern]
}

# Invalidation FIFO, msg_clk to clk: write pointer into the clk synchronizer
set_max_delay $crossing_bound -ignore_clock_latency \
    -from [crossing_cells u_inv_fifo/write_gray*] -to [crossing_cells u_inv_fifo/u_write_gray_sync/stage1*]
# Invalidation FIFO: no hold relation for the write pointer
set_false_path -hold \
    -from [crossing_cells u_inv_fifo/write_gray*] -to [crossing_cells u_inv_fifo/u_write_gray_sync/stage1*]
# Invalidation FIFO: read pointer into the msg_clk synchronizer
set_max_delay $crossing_bound -ignore_clock_latency \
    -from [crossing_cells u_inv_fifo/read_gray*] -to [crossing_cells u_inv_fifo/u_read_gray_sync/stage1*]
# Invalidation FIFO: no hold relation for the read pointer
set_false_path -hold \
    -from [crossing_cells u_inv_fifo/read_gray*] -to [crossing_cells u_inv_fifo/u_read_gray_sync/stage1*]
# Invalidation FIFO: words held in msg_clk flops, read in the clk domain
set_max_delay $crossing_bound -ignore_clock_latency \
    -from [crossing_cells u_inv_fifo/words*] -to [get_clocks clk]
# Invalidation FIFO: no hold relation for the words
set_false_path -hold -from [crossing_cells u_inv_fifo/words*] -to [get_clocks clk]

# Completion FIFO, clk to msg_clk: write pointer into the msg_clk synchronizer
set_max_delay $crossing_bound -ignore_clock_latency \
    -from [crossing_cells u_cpl_fifo/write_gray*] -to [crossing_cells u_cpl_fifo/u_write_gray_sync/stage1*]
# Completion FIFO: no hold relation for the write pointer
set_false_path -hold \
    -from [crossing_cells u_cpl_fifo/write_gray*] -to [crossing_cells u_cpl_fifo/u_write_gray_sync/stage1*]
# Completion FIFO: read pointer into the clk synchronizer
set_max_delay $crossing_bound -ignore_clock_latency \
    -from [crossing_cells u_cpl_fifo/read_gray*] -to [crossing_cells u_cpl_fifo/u_read_gray_sync/stage1*]
# Completion FIFO: no hold relation for the read pointer
set_false_path -hold \
    -from [crossing_cells u_cpl_fifo/read_gray*] -to [crossing_cells u_cpl_fifo/u_read_gray_sync/stage1*]
# Completion FIFO: words held in clk flops, read in the msg_clk domain
set_max_delay $crossing_bound -ignore_clock_latency \
    -from [crossing_cells u_cpl_fifo/words*] -to [get_clocks msg_clk]
# Completion FIFO: no hold relation for the words
set_false_path -hold -from [crossing_cells u_cpl_fifo/words*] -to [get_clocks msg_clk]

# FIFO reset handshake, msg_clk to clk: the message side's request into the clk synchronizer
set_max_delay $crossing_bound -ignore_clock_latency \
    -from [crossing_cells message_fifo_request*] -to [crossing_cells u_fifo_core_sync/stage1*]
# FIFO reset handshake: no hold relation for the message side's request
set_false_path -hold \
    -from [crossing_cells message_fifo_request*] -to [crossing_cells u_fifo_core_sync/stage1*]
# FIFO reset handshake, clk to msg_clk: the clk side's acknowledge into the msg_clk synchronizer
set_max_delay $crossing_bound -ignore_clock_latency \
    -from [crossing_cells u_fifo_core_sync/sync_out*] -to [crossing_cells u_fifo_message_sync/stage1*]
# FIFO reset handshake: no hold relation for the clk side's acknowledge
set_false_path -hold \
    -from [crossing_cells u_fifo_core_sync/sync_out*] -to [crossing_cells u_fifo_message_sync/stage1*]
