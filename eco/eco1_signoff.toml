# ============================================================================
# ECO 1
# ============================================================================

# The start is release 1.0's final database, which the flow of this checkout
# rebuilds. The new gates go into free sites with every release cell locked.
[frozen]
start  = "build/flow/final/spey_gw.odb"
keep   = ["ports", "pins", "pin_order", "outline", "clock_tree", "placement"]

# Goals from the size of the fix. Each status bit takes an OR of its old next
# state and its event, bit 0 an XOR of link_up and link_up_seen and bit 1 an
# OR of the four lost-frame flags, so four gates are added and none is
# removed. The patch routes twelve nets: the two old next-state nets, four new
# nets and six event nets that gain a load. The detailed router also moves a
# few neighbours of those (two signal nets in the first trials), so four more
# are allowed.
[[goal]]
figure = "cells_added"
max = 4

[[goal]]
figure = "cells_removed"
max = 0

[[goal]]
figure = "cells_moved"
max = 0

[[goal]]
figure = "nets_rerouted"
max = 16
