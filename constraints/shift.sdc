# times in ps, loads in fF

# clocks, both pins at the shift rate
create_clock -name clk_core -period 10000 -waveform {0 5000} [get_ports clk_core]
create_clock -name clk_cfg -period 10000 -waveform {0 5000} [get_ports clk_cfg]
set_clock_uncertainty -setup 38 [all_clocks]
set_clock_uncertainty -hold 8 [all_clocks]

# the two clock pins may arrive up to 25 ps apart at integration, which block timing cannot see
set_clock_uncertainty -setup 63 -from [get_clocks clk_core] -to [get_clocks clk_cfg]
set_clock_uncertainty -setup 63 -from [get_clocks clk_cfg] -to [get_clocks clk_core]
set_clock_uncertainty -hold 33 -from [get_clocks clk_core] -to [get_clocks clk_cfg]
set_clock_uncertainty -hold 33 -from [get_clocks clk_cfg] -to [get_clocks clk_core]

# scan shift on, so the chains are timed
set_case_analysis 1 [get_ports scan_en]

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

# every port gets half a period of its clock
source /opt/signoff/sdc.tcl
set core_outside [at_mean_arrival clk_core]
set cfg_outside [at_mean_arrival clk_cfg]

# ports on clk_core
set core_inputs [get_ports {gram_valid gram_data[*] gram_last cmd_valid cmd_data[*] res_ready
                            scan_in[0] scan_in[1] scan_in[2] scan_in[3] scan_in[4] scan_in[5] scan_in[6] scan_in[7]
                            scan_in[8] scan_in[9] scan_in[10] scan_in[11] scan_in[12] scan_in[13] scan_in[14]}]
set core_outputs [get_ports {gram_ready cmd_ready res_valid res_data[*] res_last
                             scan_out[0] scan_out[1] scan_out[2] scan_out[3] scan_out[4] scan_out[5] scan_out[6] scan_out[7]
                             scan_out[8] scan_out[9] scan_out[10] scan_out[11] scan_out[12] scan_out[13] scan_out[14]}]
set_input_delay {*}$core_outside -max 5000 $core_inputs
set_input_delay {*}$core_outside -min 0 $core_inputs
set_output_delay {*}$core_outside -max 5000 $core_outputs
set_output_delay {*}$core_outside -min 0 $core_outputs

# ports on clk_cfg
set cfg_inputs [get_ports {axi_* scan_in[15]} -filter "direction == input"]
set cfg_outputs [get_ports {axi_* scan_out[15]} -filter "direction == output"]
set_input_delay {*}$cfg_outside -max 5000 $cfg_inputs
set_input_delay {*}$cfg_outside -min 0 $cfg_inputs
set_output_delay {*}$cfg_outside -max 5000 $cfg_outputs
set_output_delay {*}$cfg_outside -min 0 $cfg_outputs

# resets
set_input_delay {*}$core_outside -max 5000 [get_ports rst_core_n]
set_input_delay {*}$core_outside -min 0 [get_ports rst_core_n]
set_input_delay {*}$cfg_outside -max 5000 [get_ports rst_cfg_n]
set_input_delay {*}$cfg_outside -min 0 [get_ports rst_cfg_n]
# rst_core_n is asynchronous and feeds only the first stage of its synchronizer, so its path is bounded by one
# shift period (half for the input delay above, half for the wire) instead of a budget
set_max_delay 10000 -ignore_clock_latency -from [get_ports rst_core_n]
# rst_cfg_n likewise, bounded by one shift period
set_max_delay 10000 -ignore_clock_latency -from [get_ports rst_cfg_n]
# an asynchronous pin has no hold requirement, the synchronizer settles it
set_false_path -hold -from [get_ports {rst_core_n rst_cfg_n}]
