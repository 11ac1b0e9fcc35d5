# times in ps, loads in fF

# speed grade
# the grade's clk_core period in ps, 1250 for the 800 MHz block and 1000 for the 1 GHz grade; clk_cfg runs at half
# the rate, and each port budget is a fixed share of its clock's period
set core_period $::env(LMUS_CORE_PERIOD_PS)
set core_half [expr {$core_period / 2}]
set cfg_period [expr {2 * $core_period}]
set cfg_half [expr {$cfg_period / 2}]
set gram_budget [expr {2 * $core_period / 5}]

# clocks
create_clock -name clk_core -period $core_period -waveform [list 0 $core_half] [get_ports clk_core]
create_clock -name clk_cfg -period $cfg_period -waveform [list 0 $cfg_half] [get_ports clk_cfg]
set_clock_uncertainty -setup 38 [all_clocks]
set_clock_uncertainty -hold 8 [all_clocks]

# the two clock pins may arrive up to 25 ps apart at integration, which block timing cannot see
set_clock_uncertainty -setup 63 -from [get_clocks clk_core] -to [get_clocks clk_cfg]
set_clock_uncertainty -setup 63 -from [get_clocks clk_cfg] -to [get_clocks clk_core]
set_clock_uncertainty -hold 33 -from [get_clocks clk_core] -to [get_clocks clk_cfg]
set_clock_uncertainty -hold 33 -from [get_clocks clk_cfg] -to [get_clocks clk_core]

# scan shift off in functional mode
set_case_analysis 0 [get_ports scan_en]

# drivers and loads
set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y [all_inputs]
set_load 10 [all_outputs]

# derates
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late 1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late 1.05 -net_delay

# the SRAM models have only a typical view
set_timing_derate -early 0.90 -cell_delay [get_lib_cells */fakeram*]
set_timing_derate -late 1.10 -cell_delay [get_lib_cells */fakeram*]

# budgets from the mean clock arrival at the registers
source /opt/signoff/sdc.tcl
set core_outside [at_mean_arrival clk_core]
set cfg_outside [at_mean_arrival clk_cfg]

# gram stream
set gram_inputs [get_ports {gram_valid gram_data[*] gram_last}]
set_input_delay {*}$core_outside -max $gram_budget $gram_inputs
set_input_delay {*}$core_outside -min 0 $gram_inputs
set_output_delay {*}$core_outside -max $gram_budget [get_ports gram_ready]
set_output_delay {*}$core_outside -min 0 [get_ports gram_ready]

# group command and result
set command_inputs [get_ports {cmd_valid cmd_data[*] res_ready}]
set command_outputs [get_ports {cmd_ready res_valid res_data[*] res_last}]
set_input_delay {*}$core_outside -max $core_half $command_inputs
set_input_delay {*}$core_outside -min 0 $command_inputs
set_output_delay {*}$core_outside -max $core_half $command_outputs
set_output_delay {*}$core_outside -min 0 $command_outputs

# axi4-lite
set axi_inputs [get_ports axi_* -filter "direction == input"]
set axi_outputs [get_ports axi_* -filter "direction == output"]
set_input_delay {*}$cfg_outside -max $cfg_half $axi_inputs
set_input_delay {*}$cfg_outside -min 0 $axi_inputs
set_output_delay {*}$cfg_outside -max $cfg_half $axi_outputs
set_output_delay {*}$cfg_outside -min 0 $axi_outputs

# scan ports, half a period of their chain's clock
set core_scan_in [get_ports {scan_in[0] scan_in[1] scan_in[2] scan_in[3] scan_in[4] scan_in[5] scan_in[6] scan_in[7]
                             scan_in[8] scan_in[9] scan_in[10] scan_in[11] scan_in[12] scan_in[13] scan_in[14]}]
set core_scan_out [get_ports {scan_out[0] scan_out[1] scan_out[2] scan_out[3] scan_out[4] scan_out[5] scan_out[6] scan_out[7]
                              scan_out[8] scan_out[9] scan_out[10] scan_out[11] scan_out[12] scan_out[13] scan_out[14]}]
set_input_delay {*}$core_outside -max $core_half $core_scan_in
set_input_delay {*}$core_outside -min 0 $core_scan_in
set_output_delay {*}$core_outside -max $core_half $core_scan_out
set_output_delay {*}$core_outside -min 0 $core_scan_out
set_input_delay {*}$cfg_outside -max $cfg_half [get_ports {scan_in[15]}]
set_input_delay {*}$cfg_outside -min 0 [get_ports {scan_in[15]}]
set_output_delay {*}$cfg_outside -max $cfg_half [get_ports {scan_out[15]}]
set_output_delay {*}$cfg_outside -min 0 [get_ports {scan_out[15]}]

# resets
set_input_delay {*}$core_outside -max $core_half [get_ports rst_core_n]
set_input_delay {*}$core_outside -min 0 [get_ports rst_core_n]
set_input_delay {*}$cfg_outside -max $cfg_half [get_ports rst_cfg_n]
set_input_delay {*}$cfg_outside -min 0 [get_ports rst_cfg_n]
# rst_core_n is asynchronous and feeds only the first stage of its synchronizer, so its path is bounded by one
# clk_core period (half for the input delay above, half for the wire) instead of a budget
set_max_delay $core_period -ignore_clock_latency -from [get_ports rst_core_n]
# rst_cfg_n likewise, with one clk_cfg period
set_max_delay $cfg_period -ignore_clock_latency -from [get_ports rst_cfg_n]
# an asynchronous pin has no hold requirement, the synchronizer settles it
set_false_path -hold -from [get_ports {rst_core_n rst_cfg_n}]
