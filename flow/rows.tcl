# Rows around the macros

# Cut the rows within the macros' halo, so that no rail ends beside a macro without a via
cut_rows -halo_width_x [lindex $::env(MACRO_PLACE_HALO) 0] -halo_width_y [lindex $::env(MACRO_PLACE_HALO) 1]
