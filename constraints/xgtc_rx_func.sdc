source /opt/signoff/sdc.tcl

# UNITS
set_units -time ps -capacitance fF

# CLOCKS
create_clock -name core_clk -period 1000 [get_ports core_clk]
create_clock -name ring_clk -period 10000 [get_ports ring_clk]
set_clock_uncertainty -setup 30 [all_clocks]
set_clock_uncertainty -hold 8 [all_clocks]
if {[info exists ::clock_tree_built] && $::clock_tree_built} {
  set_propagated_clock [all_clocks]
}

# MODE
# Functional mode holds both test inputs low: every scan flop takes its
# functional input and the clock gates follow their enables alone.
set_case_analysis 0 [get_ports {scan_en scan_mode}]

# DRIVERS AND LOADS
set_driving_cell -lib_cell BUFx2_ASAP7_75t_R -pin Y [all_inputs]
set_load 4 [all_outputs]

# DERATES
set_timing_derate -early -cell_delay 0.95
set_timing_derate -late -cell_delay 1.05
set_timing_derate -early -net_delay 0.95
set_timing_derate -late -net_delay 1.05
# The SRAM macros have one typical view for every corner, so their delays
# carry twice the derate of the cells.
set macro_cells [get_lib_cells -quiet */fakeram*]
if {[llength $macro_cells]} {
  set_timing_derate -early -cell_delay 0.90 $macro_cells
  set_timing_derate -late -cell_delay 1.10 $macro_cells
}

# CORE_CLK: WEST EDGE, BURST WORDS
set core [at_mean_arrival core_clk]
set word_inputs [get_ports {in_valid in_data* in_port* in_sob in_eob}]
set_input_delay {*}$core -max 400 $word_inputs
set_input_delay {*}$core -min 0 $word_inputs

# CORE_CLK: NORTH EDGE, DESCRIPTORS AND DBRU REPORTS
set descriptor_inputs [get_ports {bwm_valid bwm_data*}]
set_input_delay {*}$core -max 450 $descriptor_inputs
set_input_delay {*}$core -min 0 $descriptor_inputs
set north_outputs [get_ports {bwm_ready bwm_room* bwm_time* dbru_valid dbru_data*}]
set_output_delay {*}$core -max 450 $north_outputs
set_output_delay {*}$core -min 0 $north_outputs

# CORE_CLK: EAST EDGE, PACKET BUFFER AND PLOAMU
set east_inputs [get_ports {pb_credit ploam_ready}]
set_input_delay {*}$core -max 500 $east_inputs
set_input_delay {*}$core -min 0 $east_inputs
set east_outputs [get_ports {pb_valid pb_sop pb_eop pb_err pb_data* pb_bytes* pb_handle* pb_key*
                             ploam_valid ploam_last ploam_data* ploam_port*}]
set_output_delay {*}$core -max 550 $east_outputs
set_output_delay {*}$core -min 0 $east_outputs

# RING_CLK: NORTH EDGE, REGISTER RING
set ring [at_mean_arrival ring_clk]
set ring_inputs [get_ports {ring_in_valid ring_in_data*}]
set_input_delay {*}$ring -max 4000 $ring_inputs
set_input_delay {*}$ring -min 0 $ring_inputs
set ring_outputs [get_ports {ring_out_valid ring_out_data*}]
set_output_delay {*}$ring -max 4000 $ring_outputs
set_output_delay {*}$ring -min 0 $ring_outputs

# SOUTH EDGE, SCAN CHAINS
# The chains are idle in this mode. Their ends keep half a period in the
# clock of their chain (0 to 14 core_clk, 15 ring_clk), so that they stay
# timed without an exception.
set core_chain_inputs [get_ports {scan_in[0] scan_in[1] scan_in[2] scan_in[3] scan_in[4] scan_in[5]
                                  scan_in[6] scan_in[7] scan_in[8] scan_in[9] scan_in[10] scan_in[11]
                                  scan_in[12] scan_in[13] scan_in[14]}]
set core_chain_outputs [get_ports {scan_out[0] scan_out[1] scan_out[2] scan_out[3] scan_out[4] scan_out[5]
                                   scan_out[6] scan_out[7] scan_out[8] scan_out[9] scan_out[10] scan_out[11]
                                   scan_out[12] scan_out[13] scan_out[14]}]
set_input_delay {*}$core -max 500 $core_chain_inputs
set_input_delay {*}$core -min 0 $core_chain_inputs
set_output_delay {*}$core -max 500 $core_chain_outputs
set_output_delay {*}$core -min 0 $core_chain_outputs
set_input_delay {*}$ring -max 5000 [get_ports {scan_in[15]}]
set_input_delay {*}$ring -min 0 [get_ports {scan_in[15]}]
set_output_delay {*}$ring -max 5000 [get_ports {scan_out[15]}]
set_output_delay {*}$ring -min 0 [get_ports {scan_out[15]}]

# RESETS
# core_rst_n and ring_rst_n are asynchronous and feed only reset
# synchronizers, one in each clock domain. The bound keeps the deassertion
# within one core cycle of the first stage, and hold has no meaning without
# a launching clock.
set reset_inputs [get_ports {core_rst_n ring_rst_n}]
set_max_delay 1000 -ignore_clock_latency -from $reset_inputs
set_false_path -hold -from $reset_inputs

# CLOCK DOMAIN CROSSINGS
# core_clk and ring_clk are asynchronous. The register ring bridge is the
# only path between them: its request and answer toggles end at synchronizer
# first stages, and its address, data and answer words are held stable until
# the toggle that qualifies them has been synchronized. The bound keeps each
# within one core cycle, and hold between unrelated edges has no meaning.
set_max_delay 1000 -ignore_clock_latency -from [get_clocks ring_clk] -to [get_clocks core_clk]
set_max_delay 1000 -ignore_clock_latency -from [get_clocks core_clk] -to [get_clocks ring_clk]
set_false_path -hold -from [get_clocks ring_clk] -to [get_clocks core_clk]
set_false_path -hold -from [get_clocks core_clk] -to [get_clocks ring_clk]
