# The 1.6 GHz grade's flow pointed at the released grade's constraints
s|constraints/scu_top_1g6_flow.sdc|constraints/scu_top_flow.sdc|
