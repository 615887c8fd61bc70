# expect: is whole: pin SI
# Take the first scan input in the net list off its net, which opens a chain
/^NETS/,/^END NETS/{
    / SI )/{
        x
        /opened/{
            x
            b
        }
        s/.*/opened/
        x
        s/ ( [^ ]* SI )//
    }
}
