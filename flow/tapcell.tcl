# IHP needs no tap cells; rows stop 10 um short of every macro, as its halo
cut_rows -halo_width_x 10 -halo_width_y 10
