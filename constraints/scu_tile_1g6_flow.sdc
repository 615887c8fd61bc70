# scu_tile constraints, 1.6 GHz grade, for the layout flow
# The released grade's constraints with the core clock at 1.6 GHz

set core_clock_mhz 1600
source [file join [file dirname [info script]] scu_tile_flow.sdc]
