# expect: not on the grid's top layer
# Move one VDD feed point down onto M5, which the solver would not see as
# a source
0,/^    \["M6"/s/^    \["M6"/    ["M5"/
