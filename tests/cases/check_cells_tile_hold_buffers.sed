# expect: hold buffers
# Give the repair buffers hold repair's names and a large drive, as if hold
# repair had padded a thousand paths
s/^\(    - \)rebuffer\([0-9]*\) [A-Za-z0-9_]*/\1hold1\2 BUFx16f_ASAP7_75t_R/
s/( rebuffer\([0-9]*\) /( hold1\1 /g
