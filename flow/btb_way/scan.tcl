# SCAN SETTINGS
# The partition has no synchronizer, so every functional flop joins a chain.
set scan_enable_port scan_en
set scan_chain_count 8
set scan_in_format {scan_in[%d]}
set scan_out_format {scan_out[%d]}
set scan_exclude {}
