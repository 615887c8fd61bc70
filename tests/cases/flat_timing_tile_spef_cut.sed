# expect: spef_unannotated
# Drop the parasitics of every tenth net of the tile
/^\*D_NET \*[0-9]*7 /,/^\*END/d
