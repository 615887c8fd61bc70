flat_1: first flat timing across the hierarchy
==============================================

``make flat-timing`` timed both finished netlists together, the tile's SPEF
read once for each of the eight instances, on the layouts of tile_route_1 and
top_route_1. Sign-off times the top with the tile's Liberty model, so this
was the first look at paths that cross a tile's pins with both sides' real
trees, and at the core clock over every register.

::

    session          setup        tns  fail     hold       tns  fail clk min clk max   skew
    func_slow        -47.2    -8151.1   723    -24.3     -34.3     3   599.0   647.3   48.3
    func_fast        114.3        0.0     0    -23.8    -479.4   113   391.4   433.0   41.5
    shift_slow      1472.9        0.0     0    -85.4  -14936.3   706       -       -      -
    shift_fast      1963.7        0.0     0    -51.8  -17577.0  1669       -       -      -

Three kinds of miss showed. The shift hold misses inside the tiles, at the
crossings from the core tree into the ring tree, came from the skew between
a tile's two clock pins in shift (tile_route_2). The port paths of the top
failed because flat timing counts the ports' budgets from the mean clock
arrival over every register, tiles included (613.8 ps at SS), against
637.8 ps over the top's registers alone. The data into the tiles missed as
at the top.

The same check on the layouts of tile_route_2 and top_eco_1:

::

    session          setup        tns  fail     hold       tns  fail clk min clk max   skew
    func_slow        -28.2    -2997.1   278     20.6       0.0     0   534.9   598.7   63.8
    func_fast        107.5        0.0     0      7.1       0.0     0   350.3   394.8   44.6
    shift_slow      1626.3        0.0     0      5.0       0.0     0       -       -      -
    shift_fast      2034.3        0.0     0     -1.8     -26.8    31       -       -      -
    func_typical      58.7        0.0     0     12.1       0.0     0   414.2   463.0   48.8

The core clock meets its targets at every corner (insertion at most 598.7 ps
against 650, skew at most 63.8 ps against 120). What is left is the top's
``result_ready`` input: setup into the output register at SS, and in shift at
FF a hold miss of 1.8 ps on the same path, which the top alone meets by
1.8 ps. Both stand in ``signoff/pending`` under ``flat-timing``.
