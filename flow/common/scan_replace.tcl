# SCAN REPLACEMENT
# The kit's scan_replace crashes once the power grid exists, so flops are swapped first.
scan_replace
