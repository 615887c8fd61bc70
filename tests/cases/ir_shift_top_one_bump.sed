# expect: FAIL scu_top VDD
# Keep the first VDD bump's four feed points alone
/^VDD = \[/,/^\]/{
    /^    \[/{
        x
        s/^/+/
        /^+++++/{x;d}
        x
    }
}
