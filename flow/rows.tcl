# IHP has no tap or end cells: only the rows under the macros and their
# halos go, so that no cell is placed within a halo of a macro.
lassign $::env(MACRO_PLACE_HALO) halo_x halo_y
cut_rows -halo_width_x $halo_x -halo_width_y $halo_y
