# Functional mode

# Mode
# Hold the ring domain on ring_clk through u_ring_clock_mux
set_case_analysis 0 [get_ports scan_mode]
# Hold every scan flop and clock gate on its functional input
set_case_analysis 0 [get_ports scan_en]

# Core clock
create_clock -name clk -period 1000 [get_ports clk]
set_clock_uncertainty -setup 30 [get_clocks clk]
set_clock_uncertainty -hold 8 [get_clocks clk]

# Ring clock
create_clock -name ring_clk -period 10000 [get_ports ring_clk]
set_clock_uncertainty -setup 200 [get_clocks ring_clk]
set_clock_uncertainty -hold 200 [get_clocks ring_clk]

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
set ring [at_mean_arrival ring_clk]

# Request port
set request_inputs [get_ports {req_valid req_key* req_op* req_tag*}]
set_input_delay {*}$core -max 400 $request_inputs
set_input_delay {*}$core -min 0 $request_inputs
set_output_delay {*}$core -max 400 [get_ports req_ready]
set_output_delay {*}$core -min 0 [get_ports req_ready]

# Response port
set_input_delay {*}$core -max 500 [get_ports rsp_ready]
set_input_delay {*}$core -min 0 [get_ports rsp_ready]
set response_outputs [get_ports {rsp_valid rsp_handle* rsp_status* rsp_tag*}]
set_output_delay {*}$core -max 500 $response_outputs
set_output_delay {*}$core -min 0 $response_outputs

# Eviction port
set_input_delay {*}$core -max 500 [get_ports evict_ready]
set_input_delay {*}$core -min 0 [get_ports evict_ready]
set eviction_outputs [get_ports {evict_valid evict_handle* evict_key*}]
set_output_delay {*}$core -max 500 $eviction_outputs
set_output_delay {*}$core -min 0 $eviction_outputs

# Ring ports
set_input_delay {*}$ring -max 4500 [get_ports ring_in_*]
set_input_delay {*}$ring -min 0 [get_ports ring_in_*]
set_output_delay {*}$ring -max 4500 [get_ports ring_out_*]
set_output_delay {*}$ring -min 0 [get_ports ring_out_*]

# Scan inputs of the flops
# The case analysis above holds scan_en at 0, and scan_en reaches the SE pin
# of every scan flop through buffers alone, so every scan flop captures D and
# none ever samples SI in this mode. The flops' Liberty still carries a hold
# check on SI that no condition on SE qualifies, and timed here it would pad
# every scan link like a data path, the ring segment's against the ring
# clock's hold uncertainty. Shift mode times the links' hold where they carry
# data. The cut covers the paths from registers only, so that the scan_in
# ports keep both their checks, and hold only, so that the setup checks on SI
# stay, and with them the bound on the two links that cross between the
# clocks through a lock-up latch. The timing record (make timing-record)
# proves the premise on the routed netlist: it finds SE held at 0 on the flop
# of every endpoint that this exception covers inside one clock, and fails on
# any endpoint that is not such an SI pin. Before the scan flops are swapped
# in, no SI pin exists and nothing is cut.
set scan_data_inputs [get_pins -quiet -hierarchical */SI]
if {[llength $scan_data_inputs]} {
  # Cut the hold checks on SI from registers, which this mode never samples (see above)
  set_false_path -hold -from [all_registers] -to $scan_data_inputs
}

# Scan ports
# The chains carry no data in this mode, but their ends stay timed on the
# core clock, with the share of the period that they have in shift.
set_input_delay {*}$core -max 300 [get_ports scan_in*]
set_input_delay {*}$core -min 0 [get_ports scan_in*]
set_output_delay {*}$core -max 300 [get_ports scan_out*]
set_output_delay {*}$core -min 0 [get_ports scan_out*]

# Clock crossings
# Both handshakes move data only behind a two-flop synchronizer, so the
# crossing paths need a bounded skew, not a phase relation. Bound them to one
# core period and drop their hold checks.
set_max_delay 1000 -ignore_clock_latency -from [get_clocks clk] -to [get_clocks ring_clk]
set_max_delay 1000 -ignore_clock_latency -from [get_clocks ring_clk] -to [get_clocks clk]
set_false_path -hold -from [get_clocks clk] -to [get_clocks ring_clk]
set_false_path -hold -from [get_clocks ring_clk] -to [get_clocks clk]

# Asynchronous resets
# rst_n and ring_rst_n reach only first stages of two-flop synchronizers: their
# own domain's reset synchronizer, and the sampler in the other domain that
# lets a transfer be captured. They get the same bound as a crossing and no
# hold check.
set_max_delay 1000 -ignore_clock_latency -from [get_ports {rst_n ring_rst_n}]
set_false_path -hold -from [get_ports {rst_n ring_rst_n}]
