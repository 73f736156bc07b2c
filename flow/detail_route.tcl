# fillers placed before the wires are drawn route clean, because the router then sees their rails
filler_placement $::env(FILL_CELLS)
check_placement
