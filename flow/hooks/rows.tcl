# ROWS
# IHP has no tap or end cells. Rows are cut around each macro with its keep-out.
lassign $::env(MACRO_KEEPOUT) halo_x halo_y
cut_rows -halo_width_x $halo_x -halo_width_y $halo_y
