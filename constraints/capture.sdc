# Scan capture mode
# The step of a stuck-at test between shift and capture: scan_en falls before
# the one capture edge of clk and rises after it, at the shift clock's period.
# scan_en is free here, so both of its edges are timed at the SE pin of every
# scan flop and at the test enable of every clock gate. The D and SI paths at
# the test clock are the same as in shift mode, since the scan flops' Liberty
# checks both pins whatever SE is.

# Mode
# Put the ring domain on clk through u_ring_clock_mux, so that every flop
# is tested on the one clock below
set_case_analysis 1 [get_ports scan_mode]

# Test clock
create_clock -name clk -period 10000 [get_ports clk]
set_clock_uncertainty -setup 30 [get_clocks clk]
set_clock_uncertainty -hold 8 [get_clocks clk]

# Drivers and loads
set_driving_cell -lib_cell BUFx4_ASAP7_75t_L -pin Y [all_inputs]
set_load 4 [get_ports req_ready]
set_load 8 [get_ports {rsp_valid rsp_handle* rsp_status* rsp_tag*}]
set_load 8 [get_ports {evict_valid evict_handle* evict_key*}]
set_load 4 [get_ports ring_out_*]
set_load 4 [get_ports scan_out*]

# On-chip variation
# The macros have a typical view only, so they take twice the cells' derate,
# on their setup and hold times too.
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late 1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late 1.05 -net_delay
set macros [get_lib_cells {*/fakeram7_256x256 */fakeram_256x128 */fakeram_256x64 */fakeram7_256x32}]
set_timing_derate -early 0.90 -cell_delay $macros
set_timing_derate -late 1.10 -cell_delay $macros
set_timing_derate -early 1.10 -cell_check $macros
set_timing_derate -late 1.10 -cell_check $macros

# Port budgets count from the mean clock arrival at the registers
source /opt/signoff/sdc.tcl
set core [at_mean_arrival clk]

# Scan ports
# scan_en has the budget of the other scan inputs, on the test clock
set_input_delay {*}$core -max 3000 [get_ports {scan_en scan_in*}]
set_input_delay {*}$core -min 0 [get_ports {scan_en scan_in*}]
set_output_delay {*}$core -max 3000 [get_ports scan_out*]
set_output_delay {*}$core -min 0 [get_ports scan_out*]

# Functional ports
# As in shift mode, they keep their functional budgets on the test clock.
set request_inputs [get_ports {req_valid req_key* req_op* req_tag*}]
set_input_delay {*}$core -max 400 $request_inputs
set_input_delay {*}$core -min 0 $request_inputs
set_output_delay {*}$core -max 400 [get_ports req_ready]
set_output_delay {*}$core -min 0 [get_ports req_ready]
set_input_delay {*}$core -max 500 [get_ports {rsp_ready evict_ready}]
set_input_delay {*}$core -min 0 [get_ports {rsp_ready evict_ready}]
set merge_outputs [get_ports {rsp_valid rsp_handle* rsp_status* rsp_tag* evict_valid evict_handle* evict_key*}]
set_output_delay {*}$core -max 500 $merge_outputs
set_output_delay {*}$core -min 0 $merge_outputs
set_input_delay {*}$core -max 4500 [get_ports ring_in_*]
set_input_delay {*}$core -min 0 [get_ports ring_in_*]
set_output_delay {*}$core -max 4500 [get_ports ring_out_*]
set_output_delay {*}$core -min 0 [get_ports ring_out_*]

# Asynchronous resets
# rst_n and ring_rst_n reach only first stages of two-flop synchronizers: their
# own domain's reset synchronizer, and the sampler in the other domain that
# lets a transfer be captured. They get the bound of a crossing and
# no hold check.
set_max_delay 1000 -ignore_clock_latency -from [get_ports {rst_n ring_rst_n}]
set_false_path -hold -from [get_ports {rst_n ring_rst_n}]
