# Scan shift mode of memtable_engine (ps, fF)

# Core clock
create_clock -name clk -period 10000 [get_ports clk]
set_clock_uncertainty -setup 32 [get_clocks clk]
set_clock_uncertainty -hold 10 [get_clocks clk]

# APB clock
create_clock -name apb_clk -period 10000 [get_ports apb_clk]
set_clock_uncertainty -setup 32 [get_clocks apb_clk]
set_clock_uncertainty -hold 10 [get_clocks apb_clk]

# The tester holds scan_en high while it shifts, so every scan flop takes SI and every clock gate stays open.
set_case_analysis 1 [get_ports scan_en]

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

# Core ports and the scan chains on clk
set core_inputs [get_ports {cmd_valid cmd_data[*] rsp_ready flush_tready scan_in[0] scan_in[1] scan_in[2] scan_in[3]
    scan_in[4] scan_in[5] scan_in[6] scan_in[7] scan_in[8]}]
set core_outputs [get_ports {cmd_ready rsp_valid rsp_data[*] flush_tvalid flush_tdata[*] flush_tlast scan_out[0]
    scan_out[1] scan_out[2] scan_out[3] scan_out[4] scan_out[5] scan_out[6] scan_out[7] scan_out[8]}]
set_input_delay {*}$core -max 4000 $core_inputs
set_input_delay {*}$core -min 0 $core_inputs
set_output_delay {*}$core -max 4000 $core_outputs
set_output_delay {*}$core -min 0 $core_outputs

# APB ports and the scan chain on apb_clk
set apb_inputs [get_ports {apb_psel apb_penable apb_pwrite apb_paddr[*] apb_pwdata[*] scan_in[9]}]
set apb_outputs [get_ports {apb_prdata[*] apb_pready apb_pslverr scan_out[9]}]
set_input_delay {*}$apb -max 4000 $apb_inputs
set_input_delay {*}$apb -min 0 $apb_inputs
set_output_delay {*}$apb -max 4000 $apb_outputs
set_output_delay {*}$apb -min 0 $apb_outputs

# Resets, each on its own clock
set_input_delay {*}$core 0 [get_ports rst_n]
set_input_delay {*}$apb 0 [get_ports apb_rst_n]

# Both resets assert asynchronously and release through a two-stage synchronizer in their own clock. One core period
# bounds the release at the synchronizer, and removal is left to the synchronizer.
set_max_delay 937.5 -ignore_clock_latency -from [get_ports {rst_n apb_rst_n}]
set_false_path -hold -from [get_ports {rst_n apb_rst_n}]

# The APB bridge's request and acknowledge cross between the clocks through two-flop synchronizers. While scan_en
# is high every flop takes SI, so these functional paths carry nothing; they keep the functional mode's bound of one
# core period, and hold is left to the handshake as there.
set_max_delay 937.5 -ignore_clock_latency -from [get_clocks apb_clk] -to [get_clocks clk]
set_max_delay 937.5 -ignore_clock_latency -from [get_clocks clk] -to [get_clocks apb_clk]
set_false_path -hold -from [get_clocks apb_clk] -to [get_clocks clk]
set_false_path -hold -from [get_clocks clk] -to [get_clocks apb_clk]
