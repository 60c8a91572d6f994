# IHP needs no tap cells; rows stop 10 um short of every macro, as its halo
cut_rows -halo_width_x 10 -halo_width_y 10

# clock mux
# It is placed once the rows are cut, because rows that hold fixed cells keep
# their length and would carry rails across the macros.
source $::env(FLOW_DIR)/clock_mux_place.tcl
