# Top-level budgets of the scan capture mode

# Mode
set_case_analysis 1 [get_ports scan_mode]

# Test clock
create_clock -name clk -period 10000 [get_ports clk]
set_clock_uncertainty -setup 30 [get_clocks clk]
set_clock_uncertainty -hold 8 [get_clocks clk]

# Budgets count from the mean clock arrival at the block's registers
set core $::block_arrival(clk)

# Scan ports
# scan_en is free in this mode and has the budget of the scan inputs.
set scan_inputs [get_ports {scan_en scan_in*}]
set_input_delay -clock clk -max [expr {$core + 3000}] $scan_inputs
set_input_delay -clock clk -min $core $scan_inputs
set_output_delay -clock clk -max [expr {3000 - $core}] [get_ports scan_out*]
set_output_delay -clock clk -min [expr {-$core}] [get_ports scan_out*]
