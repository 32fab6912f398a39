# CLOCKS
# The tester drives clk and ring_clk in phase at 25 MHz, so the two are timed
# together with no exception between them.
create_clock -name clk -period 40.0 [get_ports clk]
create_clock -name ring_clk -period 40.0 [get_ports ring_clk]
set_clock_uncertainty -setup 0.3 [get_clocks {clk ring_clk}]
set_clock_uncertainty -hold 0.05 [get_clocks {clk ring_clk}]

# ON-CHIP VARIATION
set_timing_derate -early -cell_delay 0.95
set_timing_derate -early -net_delay 0.95
set_timing_derate -late -cell_delay 1.05
set_timing_derate -late -net_delay 1.05

# MODE
# Shift mode holds scan shift and test mode on, so the flops take their scan
# inputs, clock gates pass the clock and the reset ports reach the flops
# directly.
set_case_analysis 1 [get_ports scan_en]
set_case_analysis 1 [get_ports scan_mode]

# DRIVERS AND LOADS
set_driving_cell -lib_cell sg13g2_buf_4 -pin X [all_inputs]
set_load 0.010 [all_outputs]
set_max_fanout 8 [current_design]

# Port budgets count from the mean clock arrival at the registers.
source /opt/signoff/sdc.tcl
set core_clock [at_mean_arrival clk]
set ring_clock [at_mean_arrival ring_clk]

# EVENT PORT
set_input_delay {*}$core_clock -max 4.3 [get_ports {evt_valid evt_data}]
set_input_delay {*}$core_clock -min 0.0 [get_ports {evt_valid evt_data}]
set_output_delay {*}$core_clock -max 4.3 [get_ports evt_ready]
set_output_delay {*}$core_clock -min 0.0 [get_ports evt_ready]

# DRAIN PORT
set_input_delay {*}$core_clock -max 5.2 [get_ports drn_ready]
set_input_delay {*}$core_clock -min 0.0 [get_ports drn_ready]
set_output_delay {*}$core_clock -max 5.2 [get_ports {drn_valid drn_data drn_last}]
set_output_delay {*}$core_clock -min 0.0 [get_ports {drn_valid drn_data drn_last}]

# RING PORTS
set_input_delay {*}$ring_clock -max 16.0 [get_ports ring_in]
set_input_delay {*}$ring_clock -min 0.0 [get_ports ring_in]
set_output_delay {*}$ring_clock -max 16.0 [get_ports ring_out]
set_output_delay {*}$ring_clock -min 0.0 [get_ports ring_out]

# PARTITION INPUTS
# The partition keeps its own part of each crossing from its pins, so the top
# must reach them that much before the capture edge and no earlier than the
# partition's hold share allows.
set partition_core_inputs [get_pins {u_part*/desc_valid u_part*/desc_last u_part*/desc_data* u_part*/drn_start u_part*/drn_credit}]
set_output_delay {*}$core_clock -max 4.7 $partition_core_inputs
set_output_delay {*}$core_clock -min -0.35 $partition_core_inputs
set partition_ring_inputs [get_pins u_part*/ring_in*]
set_output_delay {*}$ring_clock -max 16.7 $partition_ring_inputs
set_output_delay {*}$ring_clock -min -0.35 $partition_ring_inputs

# SCAN PORTS
# The last chain of each level opens with its ring_clk flops, so the inputs
# that feed one, the top's scan_in[11] and through scan_in[15], [19], [23]
# and [27] each partition's scan_in[3], are timed on ring_clk.
set core_scan_inputs [get_ports {scan_in[0] scan_in[1] scan_in[2] scan_in[3] scan_in[4] scan_in[5] scan_in[6] scan_in[7] scan_in[8] scan_in[9] scan_in[10] scan_in[12] scan_in[13] scan_in[14] scan_in[16] scan_in[17] scan_in[18] scan_in[20] scan_in[21] scan_in[22] scan_in[24] scan_in[25] scan_in[26]}]
set ring_scan_inputs [get_ports {scan_in[11] scan_in[15] scan_in[19] scan_in[23] scan_in[27]}]
set_input_delay {*}$core_clock -max 16.0 $core_scan_inputs
set_input_delay {*}$ring_clock -max 16.0 $ring_scan_inputs
set_input_delay {*}$core_clock -min 0.0 $core_scan_inputs
set_input_delay {*}$ring_clock -min 0.0 $ring_scan_inputs
set_output_delay {*}$core_clock -max 16.0 [get_ports scan_out]
set_output_delay {*}$core_clock -min 0.0 [get_ports scan_out]
set partition_scan_inputs [get_pins {u_part*/scan_in[0] u_part*/scan_in[1] u_part*/scan_in[2]}]
set partition_ring_scan_inputs [get_pins {u_part*/scan_in[3]}]
set_output_delay {*}$core_clock -max 16.7 $partition_scan_inputs
set_output_delay {*}$ring_clock -max 16.7 $partition_ring_scan_inputs
set_output_delay {*}$core_clock -min -0.35 $partition_scan_inputs
set_output_delay {*}$ring_clock -min -0.35 $partition_ring_scan_inputs

# RESETS
# Both resets are asynchronous, and in scan mode they reach every flop
# directly. The raw port is held to one core period with no clock latency and
# has no hold check.
set_max_delay 10.0 -ignore_clock_latency -from [get_ports {rst_n ring_rst_n}]
set_false_path -hold -from [get_ports {rst_n ring_rst_n}]

# CLOCK CROSSINGS
# clk and ring_clk are asynchronous. In shift mode every scan flop takes SCD,
# since scan_en is 1, so a functional crossing into a register's D pin
# captures nothing; the cells' Liberty times D whatever SCE is. Those paths
# lose their hold check, as in function mode, and keep their setup check at
# the shift period. A chain's own change of clock ends on an SCD pin behind a
# lockup latch and keeps its hold check. Flat timing across both levels
# (make flat-timing, variant close) read these crossings in the partitions'
# ring stations at up to -0.41 ns of hold, once the top's ring_clk tree came
# 0.7 ns after its clk tree.
set ring_clk_d_pins [get_pins -of_objects [all_registers -clock ring_clk] -filter "lib_pin_name == D"]
set clk_d_pins [get_pins -of_objects [all_registers -clock clk] -filter "lib_pin_name == D"]
set_false_path -hold -from [get_clocks clk] -to $ring_clk_d_pins
set_false_path -hold -from [get_clocks ring_clk] -to $clk_d_pins
