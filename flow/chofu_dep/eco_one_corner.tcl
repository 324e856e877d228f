# HOLD ROOM ON THE CFG_CLK CROSSINGS, ONE-CORNER ECO PASSES
# Only the one-corner passes time hold between cfg_clk and clk/axil_aclk: the last pass loads both corners,
# where the timer gives cfg_clk the other corner's latency up to u_cfg_gate, and leaves those paths alone
# (repair_exceptions.tcl). That pass then routes every net again, which no pass times on these crossings. In
# the third rebuild of the top the fast pass left u_axil_slave.req_wdata[19] to
# u_evt_arith.g_rot[4].word_q[19] at its margin of 0.06 ns or more, and sign-off read -0.006 ns after the last
# reroute. Here the crossings get 0.08 ns of hold uncertainty over the clocks' 0.05 ns, so that the one-corner
# passes repair them to about 0.14 ns. It holds for the ECO's repairs only; the flow's and sign-off's
# constraints keep 0.05 ns.
foreach {from to} {cfg_clk clk cfg_clk axil_aclk clk cfg_clk axil_aclk cfg_clk} {
  set_clock_uncertainty -hold 0.13 -from [get_clocks $from] -to [get_clocks $to]
}

# HOLD ROOM ON THE INPUT PORTS, ONE-CORNER ECO PASSES
# The port budgets count from the register nearest the mean clock arrival. Timed alone, the top takes one of its
# own registers; the flat timing of both levels' netlists takes one of the partitions', whose clock arrives
# earlier. In the fourth rebuild img_tready to u_img_readout.img_tvalid passed sign-off and read -0.045 ns of hold
# at fast in the flat session, whose reference arrived 1.716 ns after the clock port. Here the functional and scan
# inputs get their earliest arrival 0.15 ns before the budget's, so that the one-corner passes repair their hold
# for either reference. It holds for the ECO's repairs only; the flow's and sign-off's constraints keep 0 ns.
source /opt/signoff/sdc.tcl
set port_hold_room 0.15
foreach {clock ports} {
  evt_clk {evt_tvalid evt_tdata[*] scan_in[19]}
  clk {img_tready scan_in[18:0]}
  axil_aclk {axil_awvalid axil_awaddr[*] axil_wvalid axil_wdata[*] axil_wstrb[*] axil_bready axil_arvalid
             axil_araddr[*] axil_rready}
} {
  set_input_delay {*}[at_mean_arrival $clock] -min -add_delay -$port_hold_room [get_ports $ports]
}
