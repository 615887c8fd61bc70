# expect: a synchronizer's first stage
# Name every register of the tile as the first stage of a synchronizer, so
# that each chain ends on one
s/\(- \|( \)u_/\1u_sync.stage\\[0\\].u_/g
