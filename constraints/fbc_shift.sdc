# hamartia-fbc scan shift mode (ps, fF)

source [file join [file dirname [info script]] fbc_grade.tcl]

# clocks
create_clock -name core_clk -period 10000 [get_ports core_clk]
create_clock -name ring_clk -period 10000 [get_ports ring_clk]

# Scan shift holds every scan mux on its scan input and every clock gate open.
set_case_analysis 1 [get_ports scan_en]

source [file join [file dirname [info script]] fbc_common.tcl]

# Port budgets count from the mean clock arrival at the registers once the tree is built.
source /opt/signoff/sdc.tcl

# ports on core_clk, 30% of the period
set outside [at_mean_arrival core_clk]
set core_inputs [get_ports {pix_valid pix_data* pix_tag* pix_last cmp_ready scan_in[0] scan_in[1] scan_in[2] scan_in[3] scan_in[4] scan_in[5] scan_in[6] scan_in[7]}]
set core_outputs [get_ports {pix_ready cmp_valid cmp_data* cmp_tag* scan_out[0] scan_out[1] scan_out[2] scan_out[3] scan_out[4] scan_out[5] scan_out[6] scan_out[7]}]
set_input_delay {*}$outside -max 3000 $core_inputs
set_input_delay {*}$outside -min 0 $core_inputs
set_output_delay {*}$outside -max 3000 $core_outputs
set_output_delay {*}$outside -min 0 $core_outputs

# ports on ring_clk, 30% of the period
set outside [at_mean_arrival ring_clk]
set ring_inputs [get_ports {ring_in_data* ring_in_frame scan_in[8]}]
set ring_outputs [get_ports {ring_out_data* ring_out_frame scan_out[8]}]
set_input_delay {*}$outside -max 3000 $ring_inputs
set_input_delay {*}$outside -min 0 $ring_inputs
set_output_delay {*}$outside -max 3000 $ring_outputs
set_output_delay {*}$outside -min 0 $ring_outputs

# The resets stay released while the chains shift, and their direct gating of the handshake outputs is
# timed in functional mode. With 3 ns of output delay the one-period bound could not hold here.
set_false_path -from [get_ports {core_rst_n ring_rst_n}] -to [get_ports {pix_ready cmp_valid ring_out_frame}]
