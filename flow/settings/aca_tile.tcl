# Row tile settings

dict set settings aca_tile top_layer M6
dict set settings aca_tile supply_layer M6

# Outline for 51% utilization, on the site grid (0.054 by 0.27 um)
dict set settings aca_tile width 85.644
dict set settings aca_tile height 96.12

# Row halo around the SRAMs, placement density and the utilization that placement may reach
dict set settings aca_tile halo 2.0
dict set settings aca_tile density 0.62
dict set settings aca_tile max_utilization 0.62

# Pin edges by port pattern: side, then the span along it in um
dict set pin_sides aca_tile [list * west [expr {96.12 - 24.0}] 96.12]
