# Top flow settings after placement, by stage

# The stages through placement hash config.mk into their keys, so the later
# stages keep their settings here, where a change reruns only them.
include $(dir $(lastword $(MAKEFILE_LIST)))config.mk

# Corners of the timing repair
export CORNERS = slow fast

# Clock tree
# Partition clock pins are driven by repeater chains of CTS_BUFFER placed
# every PARTITION_CLOCK_SPACING um, and trimmed with DELAY_BUFFER until the
# weighted sum of the two corners' errors is within
# PARTITION_CLOCK_TOLERANCE ps, about half of what one DELAY_BUFFER adds.
# The chains scale with the corner less than the partition's own tree, so
# the two errors differ by about 50 ps. The slow corner weighs more, since
# its error is taken straight off the setup of the ports that go into a
# partition (vtxK_ready), while at the fast corner the fill and
# configuration hops have about 40 ps of hold margin. Sinks farther than CTS_SINK_REACH um from
# their driver get a buffer of their own.
export CTS_BUFFER = BUFx12f
export CTS_WIRE_LAYER = M5
export CTS_CLUSTER_SIZE = 16
export CTS_CLUSTER_DIAMETER = 25
export CTS_SINK_REACH = 35
# A clock gate over more than CTS_GATE_GROUP registers is split into copies
# that clock at most that many each (top_clock.tcl, split_clock_gates).
export CTS_GATE_GROUP = 64
# Where the copies stand: group (at their registers' centre) or gate (where
# the gate stood)
export CTS_GATE_PLACE = gate
# Registers behind a clock gate whose mean comes more than
# GATE_CLOCK_TOLERANCE ps before the clock's mean get delay cells in front
# of the gate (top_clock.tcl, delay_early_gates).
export GATE_CLOCK_TOLERANCE = 12
export PARTITION_CLOCK_SPACING = 60
export PARTITION_CLOCK_TOLERANCE = 12
export PARTITION_CLOCK_WEIGHT_SLOW = 1.0
export PARTITION_CLOCK_WEIGHT_FAST = 0.25
export DELAY_BUFFER = BUFx2

# Timing repair margins in ps
export SETUP_SLACK_MARGIN = 10
export HOLD_SLACK_MARGIN = 6

# Routing
export MIN_CLK_ROUTING_LAYER = M4
# The top's wires take about 10% of the tracks, but crowd the gap under the
# partitions and the SRAM group, where the stock adjustment of 0.25 left
# overflow.
export ROUTING_LAYER_ADJUSTMENT = 0.10
export DETAILED_ROUTE_ITERATIONS = 64

# Fill without decaps, which can break spacing to routed wires
export ROUTED_FILL_CELLS = FILLER FILLERxp5
