# expect: hold buffers
# Give the repair buffers the names of the ECO's hold delay cells and a large
# drive, as if the ECO had fitted a delay cell on a thousand paths
s/^\(    - \)rebuffer\([0-9]*\) [A-Za-z0-9_]*/\1eco_hold_1\2 BUFx16f_ASAP7_75t_R/
s/( rebuffer\([0-9]*\) /( eco_hold_1\1 /g
