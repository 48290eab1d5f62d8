# Rows around the macros

# Cut the rows 6 um clear of every SRAM
# The kit needs no tap cells; the gap matches the macro grids' halo, so no rail runs under a grid.
cut_rows -halo_width_x 6 -halo_width_y 6
