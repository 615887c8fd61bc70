# expect: no register clock pin of clk
# Define the core clock on a data input instead of port clk
create_clock -name clk -period 666.67 [get_ports result_ready]
