# cbr_top detailed routing settings

# Stop signals at M7, which leaves M8 and M9 to the supply
set_routing_layers -signal M2-M7
