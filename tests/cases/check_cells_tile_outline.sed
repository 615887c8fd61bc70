# expect: utilization
# Add a placement row 1 mm north, which makes the core far larger than the cells need
/^DIEAREA/a ROW ROW_far asap7sc7p5t 0 1000000 N DO 10 BY 1 STEP 54 0 ;
