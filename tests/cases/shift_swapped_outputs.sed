# expect: chain 5 never shows its pattern
# Swap the drivers of scan_out[5] and scan_out[13], so that each port shows
# the chain of another tile and group
s/\.Y(scan_out\[5\])/.Y(scan_out_swap)/
s/\.Y(scan_out\[13\])/.Y(scan_out[5])/
s/\.Y(scan_out_swap)/.Y(scan_out[13])/
