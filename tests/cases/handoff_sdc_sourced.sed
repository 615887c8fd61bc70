# Leave the shift constraints sourcing the helper of the machine they were written on
# view: scu_tile_shift.sdc
# expect: scu_tile_shift.sdc sources no other file
1a\
source /opt/signoff/sdc.tcl
