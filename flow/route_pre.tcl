# Fill before detailed routing, so that the router sees the fill cells' rails
filler_placement $::env(FILL_CELLS)
check_placement
