# Functional mode of memtable_engine (ps, fF)

# Core clock
create_clock -name clk -period 937.5 [get_ports clk]
set_clock_uncertainty -setup 32 [get_clocks clk]
set_clock_uncertainty -hold 10 [get_clocks clk]

# APB clock
create_clock -name apb_clk -period 10000 [get_ports apb_clk]
set_clock_uncertainty -setup 32 [get_clocks apb_clk]
set_clock_uncertainty -hold 10 [get_clocks apb_clk]

# Scan shift is off in functional operation, so the scan flops take D and the clock gates follow their enables.
set_case_analysis 0 [get_ports scan_en]

# Drivers and loads
set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y [all_inputs]
set_load 4 [all_outputs]
set_load 10 [get_ports {flush_tvalid flush_tdata[*] flush_tlast}]

# On-chip variation
set_timing_derate -early 0.95
set_timing_derate -late 1.05

# The SRAM macros have a typical view only, so their delays get 10% each way.
set_timing_derate -cell_delay -early 0.90 [get_lib_cells {*/fakeram_256x128 */fakeram7_64x256}]
set_timing_derate -cell_delay -late 1.10 [get_lib_cells {*/fakeram_256x128 */fakeram7_64x256}]

# Port budgets count from the mean clock arrival at the registers
source /opt/signoff/sdc.tcl
set core [at_mean_arrival clk]
set apb [at_mean_arrival apb_clk]

# Command port, west edge
set_input_delay {*}$core -max 420 [get_ports {cmd_valid cmd_data[*]}]
set_input_delay {*}$core -min 0 [get_ports {cmd_valid cmd_data[*]}]
set_output_delay {*}$core -max 420 [get_ports cmd_ready]
set_output_delay {*}$core -min 0 [get_ports cmd_ready]

# Response port, west edge
set_input_delay {*}$core -max 420 [get_ports rsp_ready]
set_input_delay {*}$core -min 0 [get_ports rsp_ready]
set_output_delay {*}$core -max 420 [get_ports {rsp_valid rsp_data[*]}]
set_output_delay {*}$core -min 0 [get_ports {rsp_valid rsp_data[*]}]

# Flush stream, east edge
set_input_delay {*}$core -max 472.5 [get_ports flush_tready]
set_input_delay {*}$core -min 0 [get_ports flush_tready]
set_output_delay {*}$core -max 472.5 [get_ports {flush_tvalid flush_tdata[*] flush_tlast}]
set_output_delay {*}$core -min 0 [get_ports {flush_tvalid flush_tdata[*] flush_tlast}]

# APB completer, south edge
set_input_delay {*}$apb -max 4000 [get_ports {apb_psel apb_penable apb_pwrite apb_paddr[*] apb_pwdata[*]}]
set_input_delay {*}$apb -min 0 [get_ports {apb_psel apb_penable apb_pwrite apb_paddr[*] apb_pwdata[*]}]
set_output_delay {*}$apb -max 4000 [get_ports {apb_prdata[*] apb_pready apb_pslverr}]
set_output_delay {*}$apb -min 0 [get_ports {apb_prdata[*] apb_pready apb_pslverr}]

# Scan ports, at the shift mode's share of the period. Here scan_en holds the chains off; the flow, which leaves
# scan_en free, times them with these budgets.
set_input_delay {*}$core -max 375 [get_ports {scan_in[0] scan_in[1] scan_in[2] scan_in[3] scan_in[4] scan_in[5]
    scan_in[6] scan_in[7] scan_in[8]}]
set_input_delay {*}$core -min 0 [get_ports {scan_in[0] scan_in[1] scan_in[2] scan_in[3] scan_in[4] scan_in[5]
    scan_in[6] scan_in[7] scan_in[8]}]
set_output_delay {*}$core -max 375 [get_ports {scan_out[0] scan_out[1] scan_out[2] scan_out[3] scan_out[4]
    scan_out[5] scan_out[6] scan_out[7] scan_out[8]}]
set_output_delay {*}$core -min 0 [get_ports {scan_out[0] scan_out[1] scan_out[2] scan_out[3] scan_out[4]
    scan_out[5] scan_out[6] scan_out[7] scan_out[8]}]
set_input_delay {*}$apb -max 4000 [get_ports scan_in[9]]
set_input_delay {*}$apb -min 0 [get_ports scan_in[9]]
set_output_delay {*}$apb -max 4000 [get_ports scan_out[9]]
set_output_delay {*}$apb -min 0 [get_ports scan_out[9]]

# Scan chain outputs are not observed in functional operation; they only carry the last flop of each chain to the
# tester.
set_false_path -to [get_ports {scan_out[*]}]

# Resets, each on its own clock
set_input_delay {*}$core 0 [get_ports rst_n]
set_input_delay {*}$apb 0 [get_ports apb_rst_n]

# Both resets assert asynchronously and release through a two-stage synchronizer in their own clock. One core period
# bounds the release at the synchronizer, and removal is left to the synchronizer.
set_max_delay 937.5 -ignore_clock_latency -from [get_ports {rst_n apb_rst_n}]
set_false_path -hold -from [get_ports {rst_n apb_rst_n}]

# The APB bridge hands requests to the core and acknowledges back over two-flop synchronizers in a four-phase
# handshake, and holds address and data stable while a request is up. Every path between the clocks is bounded
# by one core period, and hold is left to the handshake.
set_max_delay 937.5 -ignore_clock_latency -from [get_clocks apb_clk] -to [get_clocks clk]
set_max_delay 937.5 -ignore_clock_latency -from [get_clocks clk] -to [get_clocks apb_clk]
set_false_path -hold -from [get_clocks apb_clk] -to [get_clocks clk]
set_false_path -hold -from [get_clocks clk] -to [get_clocks apb_clk]
