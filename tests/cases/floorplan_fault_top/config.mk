# Top settings with one fault: channels 14 um wide
#
# The floorplan check must fail on this file, since the channels between
# the partitions may be at most 12 um wide. Every other setting is the top's.

# Floorplan
export PARTITION_CHANNEL = 14.0
export MACRO_HALO = 0.54

# Power grid
export PDN_PIN_LAYER = M7

# Placement
export MIN_ROUTING_LAYER = M2
export MAX_ROUTING_LAYER = M7
export SPARE_GRID = 30.0
export SPARE_NORTH_PITCH = 45.0
export SPARE_REACH = 25.0
export SPARE_AREA_SHARE = 2.0
export TOP_SCAN_CHAINS = 16
export SCAN_CHAIN_LENGTH = 500

# Clock tree
export CTS_WIRE_LAYER = M5

# Routing
export MIN_CLK_ROUTING_LAYER = M4
