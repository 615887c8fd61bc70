# Global routes of a saved top stage

read_db $::env(DB)
source $::env(FLOW_HOME)/platforms/asap7/fastroute.tcl
global_route -congestion_report_file $::env(REPORT) -allow_congestion -verbose
