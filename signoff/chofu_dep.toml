include = "signoff/chofu_dep.limits.toml"
design = "designs/chofu_dep.json"

# The top carries four hardened partitions and six SRAMs on a die of 10.2 mm2, so every tool gets
# three times its usual time.
patience = 3

# make signoff builds both levels as variant base. Another run of the top is judged with -D variant=NAME, and
# the partition's views are taken from its final run, or from another with -D partition=FOLDER, whose own
# sign-off run is named with -D partition_signoff=FOLDER.
[vars]
variant = "base"
partition = "build/flow/results/ihp-sg13g2/dep_partition/base"
partition_signoff = "build/signoff/dep_partition"

[files]
synth = "build/flow/results/ihp-sg13g2/chofu_dep/$variant/1_2_yosys.v"
odb = "build/flow/results/ihp-sg13g2/chofu_dep/$variant/6_final.odb"
gds = "build/flow/results/ihp-sg13g2/chofu_dep/$variant/6_final.gds"

# MODES
# Functional operation comes first, as the main mode
[[mode]]
name = "func"
sdc = ["constraints/chofu_dep/func.sdc"]

# Scan shift at 40 ns on every clock, scan_en and test_mode at 1
[[mode]]
name = "shift"
sdc = ["constraints/chofu_dep/shift.sdc"]

# Memory BIST at the functional clocks, test_mode at 0
[[mode]]
name = "bist"
sdc = ["constraints/chofu_dep/bist.sdc"]

# PORTS
# The functional interfaces keep their functional budgets while the chains shift, as the SDC writes them
[[timing.port]]
name = ["evt_*"]
modes = ["shift"]
input_ns = [0.0, 5.6]
output_ns = [0.0, 5.6]

[[timing.port]]
name = ["img_*"]
modes = ["shift"]
input_ns = [0.0, 4.0]
output_ns = [0.0, 4.0]

[[timing.port]]
name = ["axil_*"]
modes = ["shift"]
input_ns = [0.0, 10.0]
output_ns = [0.0, 10.0]

# The tester drives and samples the scan ports 10 ns either side of its 40 ns clock edges
[[timing.port]]
name = ["scan_in*", "scan_out*"]
modes = ["shift"]
input_ns = [0.0, 10.0]
output_ns = [0.0, 10.0]

# In functional operation and BIST the scan ports carry nothing, and 2 ns keeps the chain ends timed
[[timing.port]]
name = ["scan_in*", "scan_out*"]
modes = ["func", "bist"]
input_ns = [0.0, 2.0]
output_ns = [0.0, 2.0]

# Clock ports come from drive-8 clock buffers of the chip's tree
[[timing.port]]
name = ["clk", "evt_clk"]
driver = "sg13g2_buf_8"

# Every other input comes from a drive-4 buffer at the neighbouring block's edge, and every output drives
# one such buffer's input (3.5 fF) over a short wire, 10 fF in all
[[timing.port]]
name = ["*"]
driver = "sg13g2_buf_4"
load_ff = 10

# MACROS
[[macro]]
name = "RM_IHPSG13_1P_512x32_c2_bm_bist"

[[macro]]
name = "RM_IHPSG13_1P_1024x64_c2_bm_bist"

# The partition enters the top as its abstract and its timing views, each corner written in a session of its own
[[macro]]
name = "dep_partition"
lef = "$partition/dep_partition.lef"
gds = "$partition/6_final.gds"
lib = { slow = "$partition/dep_partition_slow.lib", typical = "$partition/dep_partition_typ.lib", fast = "$partition/dep_partition_fast.lib" }
report = "$partition_signoff/report.json"

# POWER
# Each rail enters at six TopMetal2 feeds, three from the south edge and three from the north, which run from the
# die edge to the rail's outermost strap over the partitions. The chip's grid meets a feed at the die edge, so
# each source is the middle of a feed's width, 5 um inside the edge. The feeds stand 25 um either side of a
# sixth, a half and five sixths of the die's width (3448.80 x 2967.30 um for a partition of 1618.56 x 1179.36 um),
# VDD to the west and VSS to the east, and move with the die.
[power]
sources.VDD = [["TopMetal2", 549.8, 5.0], ["TopMetal2", 1699.4, 5.0], ["TopMetal2", 2849.0, 5.0],
               ["TopMetal2", 549.8, 2962.3], ["TopMetal2", 1699.4, 2962.3], ["TopMetal2", 2849.0, 2962.3]]
sources.VSS = [["TopMetal2", 599.8, 5.0], ["TopMetal2", 1749.4, 5.0], ["TopMetal2", 2899.0, 5.0],
               ["TopMetal2", 599.8, 2962.3], ["TopMetal2", 1749.4, 2962.3], ["TopMetal2", 2899.0, 2962.3]]

# CROSSINGS
[[crossing]]
scheme = "synchroniser"
from = ["u_evt_fifo.wptr_gray_q*", "u_evt_fifo.rptr_gray_q*"]
reason = "FIFO pointers in Gray code, one bit changing per move, into two-flop synchronizers of the other domain"

[[crossing]]
scheme = "synchroniser"
from = ["u_evt_fifo.wr_hold_q*", "u_evt_fifo.rd_hold_q*"]
reason = "each side's hold flag, a registered level, tells the other side when both have stopped and the pointers may clear"

[[crossing]]
scheme = "synchroniser"
from = ["u_cfg_regs.accept_en*"]
reason = "registered accept level (tables loaded and no BIST) that lets the event side raise evt_tready"

[[crossing]]
scheme = "qualified"
from = ["u_evt_fifo.g_entry*.entry_q*"]
reason = "FIFO words written on evt_clk, read on clk only after the synchronized write pointer has passed them"

[[crossing]]
scheme = "reset"
from = ["rst_n", "evt_rst_n"]
modes = ["func", "bist"]
reason = "each reset asserts asynchronously and is released through a reset synchronizer of the domain it clears (rst_n also through one on evt_clk, for the event input's ready flag alone); the other domain's logic samples it only through a two-flop synchronizer, as a hold request"

# SCAN
[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "the flow replaces the top's flops with scan flops and stitches the chains after synthesis; the RTL ties scan_out[19:16] low and leaves scan_in[19:16] unread"

# STRUCTURE
[[allow]]
what = "unread_input"
names = ["evt_tdata[9]", "evt_tdata[10]", "evt_tdata[11]", "evt_tdata[12]", "evt_tdata[13]", "evt_tdata[14]", "evt_tdata[15]",
         "evt_tdata[25]", "evt_tdata[26]", "evt_tdata[27]", "evt_tdata[28]", "evt_tdata[29]", "evt_tdata[30]", "evt_tdata[31]",
         "evt_tdata[44]", "evt_tdata[45]", "evt_tdata[46]", "evt_tdata[47]", "evt_tdata[48]", "evt_tdata[49]", "evt_tdata[50]",
         "evt_tdata[51]", "evt_tdata[52]", "evt_tdata[53]", "evt_tdata[54]", "evt_tdata[55]", "evt_tdata[56]", "evt_tdata[57]",
         "evt_tdata[58]", "evt_tdata[59]", "evt_tdata[60]", "evt_tdata[61]", "evt_tdata[62]"]
reason = "the event word defines only crystal A (8:0), crystal B (24:16), the timing difference (43:32) and the frame marker (63); the other bits are ignored"

[[allow]]
what = "constant_output"
names = ["axil_bresp[0]", "axil_rresp[0]"]
reason = "the slave answers only OKAY (00) or SLVERR (10), so bit 0 of each response is always 0"

# GOALS
# The grouped stream gives each of two partitions exactly half of the events in runs, which the
# specification's one event per cycle still covers
[[goal]]
figure = "bench_deposit_rate_grouped_pct"
min = 99.9

# A random stream can give one partition more than half over a window, so its rate is recorded only
[[goal]]
figure = "deposit_rate_random_pct"
value = "bench_deposit_rate_random_pct"
