include = "signoff/dep_partition.limits.toml"
design = "designs/dep_partition.json"

# The flow variant whose results are judged: make signoff builds base; -D variant=run2 judges that run
[vars]
variant = "base"

[files]
synth = "build/flow/results/ihp-sg13g2/dep_partition/$variant/1_2_yosys.v"
odb = "build/flow/results/ihp-sg13g2/dep_partition/$variant/6_final.odb"
gds = "build/flow/results/ihp-sg13g2/dep_partition/$variant/6_final.gds"

# MODES
# Functional operation comes first, as the main mode
[[mode]]
name = "func"
sdc = ["constraints/dep_partition/func.sdc"]

# Scan shift at 40 ns, scan_en and test_mode at 1
[[mode]]
name = "shift"
sdc = ["constraints/dep_partition/shift.sdc"]

# Memory BIST at the functional clock, test_mode at 0
[[mode]]
name = "bist"
sdc = ["constraints/dep_partition/bist.sdc"]

# PORTS
# Every functional port has a register on both sides of the boundary and a spine stage outside, so the
# partition keeps 2 ns inside and gives the rest of the period to the outside
[[timing.port]]
name = ["bin_*", "ctl_*", "psum_*", "cfg_*", "bist_*"]
modes = ["func", "bist"]
input_ns = [0.0, 8.0]
output_ns = [0.0, 8.0]

[[timing.port]]
name = ["bin_*", "ctl_*", "psum_*", "cfg_*", "bist_*"]
modes = ["shift"]
input_ns = [0.0, 38.0]
output_ns = [0.0, 38.0]

# The reset, test and scan nets cross the boundary unregistered, so the period is split evenly
[[timing.port]]
name = ["rst_n", "test_mode", "scan_en", "scan_in*", "scan_out*"]
modes = ["func", "bist"]
input_ns = [0.0, 5.0]
output_ns = [0.0, 5.0]

[[timing.port]]
name = ["rst_n", "test_mode", "scan_en", "scan_in*", "scan_out*"]
modes = ["shift"]
input_ns = [0.0, 20.0]
output_ns = [0.0, 20.0]

# The top drives every partition input from a drive-4 buffer or flop, and each output sees a spine
# register's input over the wire to it, 20 fF in all
[[timing.port]]
name = ["*"]
driver = "sg13g2_buf_4"
load_ff = 20

# MACROS
[[macro]]
name = "RM_IHPSG13_1P_1024x64_c2_bm_bist"

# The crystal tables stand in the top's RTL, which the bench runs around the partition
[[macro]]
name = "RM_IHPSG13_1P_512x32_c2_bm_bist"

# SCAN
[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "the flow replaces the flops with scan flops at the floorplan and stitches four chains after global placement; the RTL ties scan_out low and leaves scan_in unread"

# STRUCTURE
[[allow]]
what = "unread_input"
names = ["test_mode"]
reason = "the partition's reset arrives already synchronized and its clock gates take scan_en, so nothing inside needs test_mode; the port keeps the partition's test interface equal to the top's"

# GOALS
# The specification keeps each partition rectangle within 1.6:1; the banks make it wider than tall
[[goal]]
figure = "aspect_ratio"
value = "die_width_um / die_height_um"
max = 1.6

# BANK OUTPUTS
# The kit's SRAM Liberty limits A_DOUT to 6.4e-14 pF (0.064 fF), which no load meets, so the SDC holds these
# pins to 64 fF with set_max_capacitance
[[timing.macro_pin]]
name = ["*/A_DOUT*"]
reason = "the SRAM Liberty limits A_DOUT to 6.4e-14 pF (0.064 fF), which no load meets; the SDC holds the pins to 64 fF"
