source /opt/signoff/sdc.tcl

# CLOCK
create_clock -name clk -period $clk_period [get_ports clk]
set_clock_uncertainty -setup 0.3 [get_clocks clk]
set_clock_uncertainty -hold 0.05 [get_clocks clk]

set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late 1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late 1.05 -net_delay

# PORT ENVIRONMENT
# The timing views for the top are written without the clock port's driving cell (views.sdc), because it
# would enter every arc of the views while the top's own tree drives that pin.
set_driving_cell -lib_cell sg13g2_buf_4 -pin X [all_inputs -no_clocks]
if { ![info exists timing_views] } {
  set_driving_cell -lib_cell sg13g2_buf_4 -pin X [get_ports clk]
}
set_load 0.02 [all_outputs]

# BANK OUTPUTS
# The SRAM Liberty limits A_DOUT to 6.4e-14 pF, which reads as 64 fF written in farads and which no
# load meets. The outputs are held to 64 fF here instead.
set_max_capacitance 0.064 [get_pins -hierarchical */A_DOUT*]

# PORT BUDGETS
# Every functional port has a register on both sides, and the spine stage sits outside, so the
# partition keeps 2 ns from a pin to its first register and from its last register to a pin.
set inside_budget 2.0
set outside_budget [expr {$clk_period - $inside_budget}]
set outside [at_mean_arrival clk]

# CREDIT LINK
set_input_delay {*}$outside -max $outside_budget [get_ports {bin_valid bin_data[*]}]
set_input_delay {*}$outside -min 0.0 [get_ports {bin_valid bin_data[*]}]
set_output_delay {*}$outside -max $outside_budget [get_ports bin_credit]
set_output_delay {*}$outside -min 0.0 [get_ports bin_credit]

# FRAME CONTROL
set_input_delay {*}$outside -max $outside_budget [get_ports {ctl_frame_start ctl_bp_start}]
set_input_delay {*}$outside -min 0.0 [get_ports {ctl_frame_start ctl_bp_start}]
set_output_delay {*}$outside -max $outside_budget [get_ports {ctl_conv_done ctl_idle}]
set_output_delay {*}$outside -min 0.0 [get_ports {ctl_conv_done ctl_idle}]

# PARTIAL SUMS
set_output_delay {*}$outside -max $outside_budget [get_ports {psum_valid psum_data[*]}]
set_output_delay {*}$outside -min 0.0 [get_ports {psum_valid psum_data[*]}]

# REGISTER BUS
set_input_delay {*}$outside -max $outside_budget [get_ports {cfg_valid cfg_write cfg_addr[*] cfg_wdata[*]}]
set_input_delay {*}$outside -min 0.0 [get_ports {cfg_valid cfg_write cfg_addr[*] cfg_wdata[*]}]
set_output_delay {*}$outside -max $outside_budget [get_ports {cfg_rvalid cfg_rdata[*]}]
set_output_delay {*}$outside -min 0.0 [get_ports {cfg_rvalid cfg_rdata[*]}]

# MEMORY BIST
set_input_delay {*}$outside -max $outside_budget [get_ports {bist_en bist_men bist_wen bist_ren bist_addr[*] bist_data bist_cmp bist_clr}]
set_input_delay {*}$outside -min 0.0 [get_ports {bist_en bist_men bist_wen bist_ren bist_addr[*] bist_data bist_cmp bist_clr}]
set_output_delay {*}$outside -max $outside_budget [get_ports {bist_fail[*]}]
set_output_delay {*}$outside -min 0.0 [get_ports {bist_fail[*]}]

# RESET AND TEST
# These nets cross the boundary without port registers and fan out to every register, so the
# period is split evenly between the top and the partition.
set direct_budget [expr {$clk_period / 2.0}]
set_input_delay {*}$outside -max $direct_budget [get_ports {rst_n test_mode scan_en scan_in[*]}]
set_input_delay {*}$outside -min 0.0 [get_ports {rst_n test_mode scan_en scan_in[*]}]
set_output_delay {*}$outside -max $direct_budget [get_ports {scan_out[*]}]
set_output_delay {*}$outside -min 0.0 [get_ports {scan_out[*]}]
