# Bad input for make handoff-cases: an SDC for atc_slice that names a port
# the slice does not have, which the SDC read-back must refuse
create_clock -name clk -period 1250 [get_ports clk]
set_input_delay 500 -clock clk [get_ports req_valid]
set_input_delay 500 -clock clk [get_ports req_address]
