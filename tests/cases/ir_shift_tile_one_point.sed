# expect: FAIL scu_tile VDD
# Feed the tile's VDD at the first point of its list alone, as if a single
# via reached its straps
/^VDD = \[/,/^\]/{
    /^    \[/{
        x
        s/^/+/
        /^++/{x;d}
        x
    }
}
