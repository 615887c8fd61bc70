# expect: no tile power map in
# Leave the tile's outline out of its power map
/^# die /d
