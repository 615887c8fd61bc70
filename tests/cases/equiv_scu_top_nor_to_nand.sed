# expect: not equivalent
# Turn the first two-input NOR of the netlist into a NAND
0,/^ NOR2x1_/s/^ NOR2x1_/ NAND2x1_/
