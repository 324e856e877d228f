source /opt/signoff/sdc.tcl

# DRIVERS AND LOADS
# Every input is driven by a drive-4 buffer at the neighbouring block's edge, and every output drives one such
# buffer's input (3.5 fF) over a short wire, 10 fF in all. The clock ports come from drive-8 clock buffers.
set_driving_cell -lib_cell sg13g2_buf_4 -pin X [all_inputs -no_clocks]
# The timing views for hand-off leave the clock ports' driving cells out, since write_timing_model counts a clock
# port's driving cell into every arc (views.sdc sets timing_views).
if { ![info exists timing_views] } {
  set_driving_cell -lib_cell sg13g2_buf_8 -pin X [get_ports {clk evt_clk}]
}
set_load 0.010 [all_outputs]

# EVENT STREAM
set event_clock [at_mean_arrival evt_clk]
set event_inputs [get_ports {evt_tvalid evt_tdata[*]}]
set_input_delay {*}$event_clock -max 5.6 $event_inputs
set_input_delay {*}$event_clock -min 0.0 $event_inputs
set_output_delay {*}$event_clock -max 5.6 [get_ports evt_tready]
set_output_delay {*}$event_clock -min 0.0 [get_ports evt_tready]

# IMAGE STREAM
set core_clock [at_mean_arrival clk]
set image_outputs [get_ports {img_tvalid img_tdata[*] img_tlast}]
set_input_delay {*}$core_clock -max 4.0 [get_ports img_tready]
set_input_delay {*}$core_clock -min 0.0 [get_ports img_tready]
set_output_delay {*}$core_clock -max 4.0 $image_outputs
set_output_delay {*}$core_clock -min 0.0 $image_outputs

# AXI4-LITE
# The master runs on axil_aclk as it leaves the port, so both directions count from that pin
set axil_clock [at_mean_arrival axil_aclk]
set axil_inputs [get_ports {axil_awvalid axil_awaddr[*] axil_wvalid axil_wdata[*] axil_wstrb[*] axil_bready
                            axil_arvalid axil_araddr[*] axil_rready}]
set axil_outputs [get_ports {axil_awready axil_wready axil_bvalid axil_bresp[*] axil_arready axil_rvalid
                             axil_rdata[*] axil_rresp[*]}]
set_input_delay {*}$axil_clock -max 10.0 $axil_inputs
set_input_delay {*}$axil_clock -min 0.0 $axil_inputs
set_output_delay {*}$axil_clock -max 10.0 $axil_outputs
set_output_delay {*}$axil_clock -min 0.0 $axil_outputs

# SCAN
# Chains 0 to 18 shift on clk (partition p owns 4p to 4p+3) and chain 19 on evt_clk
set core_scan_in [get_ports {scan_in[18:0]}]
set core_scan_out [get_ports {scan_out[18:0]}]
set_input_delay {*}$core_clock -max $scan_budget $core_scan_in
set_input_delay {*}$core_clock -min 0.0 $core_scan_in
set_output_delay {*}$core_clock -max $scan_budget $core_scan_out
set_output_delay {*}$core_clock -min 0.0 $core_scan_out
set_input_delay {*}$event_clock -max $scan_budget [get_ports {scan_in[19]}]
set_input_delay {*}$event_clock -min 0.0 [get_ports {scan_in[19]}]
set_output_delay {*}$event_clock -max $scan_budget [get_ports {scan_out[19]}]
set_output_delay {*}$event_clock -min 0.0 [get_ports {scan_out[19]}]

# RESETS
# rst_n and evt_rst_n assert asynchronously and reach only the reset synchronizers and the other domain's reset
# flags. Their release is timed by those synchronizers, so the ports are bounded to one core period with no hold check.
set reset_ports [get_ports {rst_n evt_rst_n}]
set_input_delay {*}$core_clock 0.0 [get_ports rst_n]
set_input_delay {*}$event_clock 0.0 [get_ports evt_rst_n]
set_max_delay -ignore_clock_latency 10.0 -from $reset_ports
set_false_path -hold -from $reset_ports
