# Partition flow settings after placement, by stage

# The stages through placement hash config.mk into their keys, so the later
# stages keep their settings here, where a change reruns only them.
include $(dir $(lastword $(MAKEFILE_LIST)))config.mk

# Corners of the timing repair
export CORNERS = slow fast

# Scan chains
# Chains 0 to 10 carry the core_clk registers and chain 11 the fab_clk
# registers, as the constraints name them.
export SCAN_CORE_CHAINS = 11
export SCAN_FABRIC_CHAINS = 1
export SCAN_BAND_HEIGHT = 4.32
export SCAN_PORT_BUFFER = BUFx4

# Clock tree
# Clusters of at most 16 registers within 25 um keep each leaf's wire short
# enough that no routed leaf needs splitting. A clock gate whose registers
# are 20 ps or more before the mean gets a tree buffer per 20 ps.
export CTS_BUFFER = BUFx12f
export CTS_WIRE_LAYER = M5
export CTS_CLUSTER_SIZE = 16
export CTS_CLUSTER_DIAMETER = 25
export CTS_SINK_REACH = 30
export CTS_BALANCE_STEP = 20

# Timing repair margins in ps
export SETUP_SLACK_MARGIN = 10
export HOLD_SLACK_MARGIN = 8

# Routing
export MIN_ROUTING_LAYER = M2
export MIN_CLK_ROUTING_LAYER = M4
export ROUTING_LAYER_ADJUSTMENT = 0.25
export DETAILED_ROUTE_ITERATIONS = 64

# Fill without decaps, which can break spacing to routed wires
export ROUTED_FILL_CELLS = FILLER FILLERxp5
