# Rows cut back by the macro halo, so that no cell is placed within it
cut_rows -halo_width_x $::env(FLOORPLAN_HALO) -halo_width_y $::env(FLOORPLAN_HALO)
