# Top level settings

dict set settings aca_top top_layer M7
dict set settings aca_top supply_layer M9

# Rows, channels and the top logic's own region, in um
dict set settings aca_top row_height 96.12
dict set settings aca_top channel 9.72
dict set settings aca_top seam 8.1
dict set settings aca_top strip 3.24
dict set settings aca_top top_logic_width 56.7
dict set settings aca_top tile_gap 8.1
dict set settings aca_top descriptor_span 36.0
dict set settings aca_top max_channel 10.0

# Row halo around the partitions, placement density, and the share of the free core that the own cells may fill
dict set settings aca_top halo 1.08
dict set settings aca_top density 0.45
dict set settings aca_top max_free_utilization 0.60

# Instances held to their orientation
dict set settings aca_top orientations {u_frontend R0 u_tile0 MX u_tile1 R0 u_tile2 R0 u_tile3 R0}

# Pin edges by port pattern: side, then the span along it in um
dict set pin_sides aca_top [list \
  desc_* west 108.0 145.0 \
  est_* west 58.0 98.3 \
  epoch_tick notch 145.0 315.0 \
  * south 0 57.0]
