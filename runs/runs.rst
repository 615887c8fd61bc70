Runs
====

One row for each run of the flow that decided something. Slack is at the
SS corner with 5% OCV and 20 ps of setup uncertainty, from the flow's own
timer on the stage named, with ideal clocks before the clock tree. Hold
needs a built tree and is given from then on. Overflow is the global
router's total, and DRC the detailed router's violations. Area is standard
cell area without macros. Each run's record is the file of its name.

.. list-table::
   :header-rows: 1

   * - Run
     - Level
     - Stage reached
     - WNS func (ps)
     - TNS func (ps)
     - WNS shift (ps)
     - Hold (ps)
     - Overflow
     - DRC
     - Cell area (um2)
   * - tile_place_1
     - scu_tile
     - placement
     - -23.4
     - -23.4
     - met
     - n/a
     - n/a
     - n/a
     - 2,664 (synthesis)
   * - top_place_1
     - scu_top
     - placement
     - -1,224
     - -124,000
     - +1,667
     - n/a
     - 2,227
     - n/a
     - 4,071
   * - tile_route_1
     - scu_tile
     - GDS
     - +18.2
     - 0
     - about +5,500
     - +6.8 (shift, FF)
     - 3 edges
     - 0
     - 3,974
   * - top_place_2
     - scu_top
     - placement
     - +11.1
     - 0
     - +1,821
     - n/a
     - n/a
     - n/a
     - 4,113
   * - top_route_1
     - scu_top
     - GDS
     - -55.9
     - -4,223
     - +1,471
     - -68.0 (shift, FF)
     - 652
     - 0
     - 5,140
   * - tile_route_2
     - scu_tile
     - GDS
     - +44.3 (sign-off)
     - 0
     - met
     - +3.9 (sign-off)
     - 1
     - 0
     - 4,042
   * - top_eco_1
     - scu_top
     - GDS, after the ECO
     - -26.0 (sign-off)
     - -2,433
     - +1,627
     - +1.9 (shift, FF)
     - 524
     - 0
     - 5,266
   * - top_closure_1
     - scu_top
     - GDS, after the ECO
     - +4.6 (sign-off)
     - 0
     - +1,732
     - +7.0 (sign-off)
     - 50
     - 0
     - 4,557
   * - release_1
     - scu_tile
     - GDS, whole sign-off: PASS
     - +44.3 (sign-off)
     - 0
     - met
     - +3.9 (sign-off)
     - 1
     - 0
     - 4,042
   * - release_1
     - scu_top
     - GDS, whole sign-off: FAIL (ir), mutants open
     - +4.6 (sign-off)
     - 0
     - +1,732
     - +7.0 (sign-off)
     - 50
     - 0
     - 4,557
   * - top_drop_1
     - scu_top
     - GDS, after the ECO
     - +8.5 (sign-off)
     - 0
     - +1,741
     - +7.4 (sign-off)
     - 50
     - 0
     - 4,628
   * - release_2
     - scu_tile
     - GDS, whole sign-off: PASS
     - +44.3 (sign-off)
     - 0
     - met
     - +3.9 (sign-off)
     - 1
     - 0
     - 4,042
   * - release_2
     - scu_top
     - GDS, whole sign-off: OPEN (mutants)
     - +8.5 (sign-off)
     - 0
     - +1,741
     - +7.4 (sign-off)
     - 50
     - 0
     - 4,628
   * - xtalk_1
     - scu_top
     - GDS, after the ECO with the crosstalk bound
     - +10.8 (sign-off)
     - 0
     - +1,756 (sign-off)
     - +7.1 (sign-off)
     - 50
     - 0
     - 4,738
   * - top_overflow_1
     - scu_top
     - GDS, after the ECO
     - +6.9 (sign-off)
     - 0
     - +1,756 (sign-off)
     - +7.9 (sign-off)
     - 8
     - 0
     - not read
   * - release_3
     - scu_tile
     - GDS, whole sign-off: PASS
     - +44.3 (sign-off)
     - 0
     - met
     - +3.9 (sign-off)
     - 1
     - 0
     - 4,042
   * - release_3
     - scu_top
     - GDS, whole sign-off: PASS
     - +11.7 (sign-off)
     - 0
     - +1,756
     - +7.2 (sign-off)
     - 9
     - 0
     - 4,686
   * - xtalk_2
     - scu_tile
     - GDS, after the tile's crosstalk ECO
     - +44.3 (sign-off)
     - 0
     - met
     - +4.2 (sign-off)
     - as release_3
     - 0
     - 4,043
   * - xtalk_3
     - scu_top
     - GDS, after the ECO, on release_3's layout
     - +12.4 (sign-off)
     - 0
     - met
     - +7.0 (sign-off)
     - 9
     - 0
     - not read
   * - xtalk_4
     - scu_top
     - GDS, after the ECO, on the new tile's views
     - +1.5 (sign-off)
     - 0
     - +1,716 (ECO)
     - +4.6 (sign-off)
     - 14
     - 0
     - 4,582
   * - release_4
     - scu_tile
     - GDS, whole sign-off: PASS
     - +44.3 (sign-off)
     - 0
     - met
     - +4.2 (sign-off)
     - as release_3
     - 0
     - 4,043
   * - release_4
     - scu_top
     - GDS, whole sign-off: PASS
     - +1.5 (sign-off)
     - 0
     - +1,716 (ECO)
     - +4.6 (sign-off)
     - 14
     - 0
     - 4,582
   * - grade_1
     - scu_tile
     - release_4's GDS timed at 625 ps
     - +2.6 (sign-off)
     - 0
     - met
     - +4.2 (sign-off)
     - as release_3
     - 0
     - 4,043
   * - grade_1
     - scu_top
     - release_4's GDS timed at 625 ps, scan steps bounded (ec538bf)
     - -30.0 (sign-off)
     - -3,961
     - +1,722 (sign-off)
     - +4.6 (sign-off)
     - 14
     - 0
     - 4,582
   * - grade_2
     - scu_tile_1g6
     - crosstalk ECO with area recovery, sign-off
     - +43.2 (sign-off)
     - 0
     - +5,643.1 (sign-off)
     - +5.6 (sign-off)
     - 1
     - 0
     - 3,970
   * - grade_2
     - scu_top_1g6
     - ECO, sign-off
     - -36.9 (sign-off)
     - -1,109
     - +1,830.0 (sign-off)
     - +2.1 (sign-off)
     - 30
     - 0
     - 4,962
   * - release_5
     - scu_tile_1g6
     - GDS, whole sign-off: FAIL (drop, chain-end crossings)
     - +43.2 (sign-off)
     - 0
     - +5,643.1 (sign-off)
     - +5.6 (sign-off)
     - 1
     - 0
     - 3,970
   * - release_5
     - scu_top_1g6
     - GDS, whole sign-off: FAIL (levels), setup open
     - -36.9 (sign-off)
     - -1,109
     - +1,830.0 (sign-off)
     - +2.1 (sign-off)
     - 30
     - 0
     - 4,962
   * - grade_3
     - scu_tile_1g6
     - ECO, sign-off electrical and slack
     - +38.5 (sign-off)
     - 0
     - +5,732.9 (sign-off)
     - +6.1 (sign-off)
     - 3
     - 0
     - 3,978
   * - release_6
     - scu_tile_1g6
     - GDS, whole sign-off: PASS
     - +38.5 (sign-off)
     - 0
     - +5,732.9 (sign-off)
     - +6.1 (sign-off)
     - 3
     - 0
     - 3,978
   * - release_6
     - scu_top_1g6
     - GDS, whole sign-off: OPEN (setup)
     - -42.0 (sign-off)
     - -2,530
     - +1,846.2 (sign-off)
     - +4.8 (sign-off)
     - 30
     - 0
     - 5,022
   * - release_7
     - scu_tile
     - GDS, whole sign-off: FAIL (drop on VDD)
     - +34.1 (sign-off)
     - 0
     - +5,744.2 (sign-off)
     - +5.6 (sign-off)
     - 5
     - 0
     - 4,016
   * - release_7
     - scu_top
     - GDS, whole sign-off: FAIL (setup, tile)
     - -0.4 (sign-off)
     - -0.4
     - +1,702.2 (sign-off)
     - +6.7 (sign-off)
     - 32
     - 0
     - 4,771
   * - release_7
     - scu_tile_1g6
     - GDS, whole sign-off: PASS
     - +39.5 (sign-off)
     - 0
     - +5,745.2 (sign-off)
     - +0.01 (sign-off)
     - 5
     - 0
     - 4,046
   * - release_7
     - scu_top_1g6
     - GDS, whole sign-off: OPEN (setup)
     - -38.1 (sign-off)
     - -2,573
     - +1,843.4 (sign-off)
     - +5.6 (sign-off)
     - 22
     - 0
     - 4,956
   * - release_8
     - scu_tile
     - GDS, whole sign-off: PASS
     - +23.5 (sign-off)
     - 0
     - +5,436.9 (sign-off)
     - +4.3 (sign-off)
     - 9 edges
     - 0
     - 4,035
   * - release_8
     - scu_top
     - GDS, whole sign-off: PASS
     - +14.0 (sign-off)
     - 0
     - not kept
     - +5.9 (sign-off)
     - 29 edges
     - 0
     - 4,682
   * - release_9
     - scu_top
     - GDS, whole sign-off: PASS
     - +13.3 (sign-off)
     - 0
     - +1,681.8 (sign-off)
     - +5.8 (sign-off)
     - 29 edges
     - 0
     - 4,686
   * - release_10
     - scu_top
     - GDS, whole sign-off: PASS
     - +12.8 (sign-off)
     - 0
     - +1,681.8 (sign-off)
     - +5.8 (sign-off)
     - 29 edges
     - 0
     - 4,684
   * - release_10
     - scu_tile_1g6
     - whole sign-off: PASS (release_7's layout)
     - +39.5 (sign-off)
     - 0
     - +5,583.0 (sign-off)
     - +0.01 (sign-off)
     - 5
     - 0
     - 4,046
   * - release_10
     - scu_top_1g6
     - GDS, whole sign-off: OPEN (setup)
     - -34.3 (sign-off)
     - -2,774
     - +1,834.9 (sign-off)
     - +5.9 (sign-off)
     - 22
     - 0
     - 4,961
