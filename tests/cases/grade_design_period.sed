# The 1.6 GHz grade's top left at the released period
s/"period_ns": 0.625/"period_ns": 0.6667/
