# CROSSINGS
# Gray pointers, hold flags and the accept level between evt_clk and the clk domains enter two-flop synchronizers.
# Each path is bounded to one clk period, so the pointer bits arrive in order, and has no hold check.
set synchronizer_inputs [get_pins *u_sync_*sync_meta*/D]
set_max_delay -ignore_clock_latency 10.0 -to $synchronizer_inputs
set_false_path -hold -to $synchronizer_inputs

# The event FIFO's words are written on evt_clk and read on clk only after the synchronized write pointer has
# passed them, two clk edges later at least. The read path is bounded to one clk period, with no hold check.
set fifo_entries [get_cells *entry_q*]
set_max_delay -ignore_clock_latency 10.0 -from $fifo_entries -to [get_clocks clk]
set_false_path -hold -from $fifo_entries -to [get_clocks clk]
