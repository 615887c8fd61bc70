# expect: not equivalent
# Turn the first two-input AND of the netlist into an OR
0,/^ AND2x2_/s/^ AND2x2_/ OR2x2_/
