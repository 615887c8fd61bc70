# Move scan_in[1] one M5 track east of where the pin file puts it
# expect: every pin stands exactly where flow/scu_tile/pins.tsv puts it
/^    - scan_in\[1\] + NET/,/FIXED/s/FIXED ( 47340 96 )/FIXED ( 47388 96 )/
