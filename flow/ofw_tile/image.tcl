# Picture of a placed tile, cells and signal pins without the grid
read_db $::env(TILE_ODB)
save_image -width 800 -display_option {Nets/Power false} -display_option {Nets/Ground false} $::env(TILE_IMAGE)
