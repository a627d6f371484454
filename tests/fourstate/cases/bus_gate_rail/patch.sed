s/\.enable     (!tiles_on || tile_pop),/.enable     (!rst_n || tile_pop),/
