# expect: chain 2 never shows its pattern
# Tie the end of the top's chain 2 low at its output gate
/gen_top_chain\[2\]\.u_scan_out_gate  (/s/\.A1([^)]*)/.A1(1'b0)/
