# cbr_top global routing settings

# Keep the clock on M5 to M7
set_routing_layers -clock M5-M7
