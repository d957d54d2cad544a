# Front end settings

dict set settings aca_frontend top_layer M6
dict set settings aca_frontend supply_layer M6

# Outline for 51% utilization of the frozen RTL, on the site grid (0.054 by 0.27 um)
dict set settings aca_frontend width 52.326
dict set settings aca_frontend height 96.12

# Row halo around the SRAMs, placement density and the utilization that placement may reach
dict set settings aca_frontend halo 2.0
dict set settings aca_frontend density 0.62
dict set settings aca_frontend max_utilization 0.62

# Pin edges by port pattern: side, then the span along it in um
dict set pin_sides aca_frontend [list \
  desc_* west 0 36.0 \
  row0_* east 0 31.0 \
  upd_* south 20.0 52.326 \
  row* south 20.0 52.326 \
  * south 0 21.0]
