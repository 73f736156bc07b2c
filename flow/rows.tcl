# a few um of halo keep cells off the macro edges, so that the pins on Metal2 stay reachable; strips of rows
# under 20 um (beside the keep-out) would get no TopMetal1 strap and are dropped
cut_rows -halo_width_x 4 -halo_width_y 4 -row_min_width 20
