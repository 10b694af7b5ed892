# Top-level budgets of the functional mode

# Mode
set_case_analysis 0 [get_ports scan_mode]
set_case_analysis 0 [get_ports scan_en]

# Core clock
create_clock -name clk -period 1000 [get_ports clk]
set_clock_uncertainty -setup 30 [get_clocks clk]
set_clock_uncertainty -hold 8 [get_clocks clk]

# Ring clock
create_clock -name ring_clk -period 10000 [get_ports ring_clk]
set_clock_uncertainty -setup 200 [get_clocks ring_clk]
set_clock_uncertainty -hold 200 [get_clocks ring_clk]

# Budgets count from the mean clock arrival at the block's registers
# The top's own registers are taken to be balanced to that arrival, so each
# budget is moved by it against the ideal edge at the block's clock pin.
set core $::block_arrival(clk)
set ring $::block_arrival(ring_clk)

# Request port
set request_inputs [get_ports {req_valid req_key* req_op* req_tag*}]
set_input_delay -clock clk -max [expr {$core + 400}] $request_inputs
set_input_delay -clock clk -min $core $request_inputs
set_output_delay -clock clk -max [expr {400 - $core}] [get_ports req_ready]
set_output_delay -clock clk -min [expr {-$core}] [get_ports req_ready]

# Response and eviction ports
set merge_inputs [get_ports {rsp_ready evict_ready}]
set_input_delay -clock clk -max [expr {$core + 500}] $merge_inputs
set_input_delay -clock clk -min $core $merge_inputs
set merge_outputs [get_ports {rsp_valid rsp_handle* rsp_status* rsp_tag* evict_valid evict_handle* evict_key*}]
set_output_delay -clock clk -max [expr {500 - $core}] $merge_outputs
set_output_delay -clock clk -min [expr {-$core}] $merge_outputs

# Ring ports
set_input_delay -clock ring_clk -max [expr {$ring + 4500}] [get_ports ring_in_*]
set_input_delay -clock ring_clk -min $ring [get_ports ring_in_*]
set_output_delay -clock ring_clk -max [expr {4500 - $ring}] [get_ports ring_out_*]
set_output_delay -clock ring_clk -min [expr {-$ring}] [get_ports ring_out_*]
