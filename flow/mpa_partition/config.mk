# Partition flow settings, by stage

export PLATFORM = asap7
export DESIGN_NAME = mpa_partition
export DESIGN_NICKNAME = mpa_partition

PROJECT_ROOT ?= $(abspath $(dir $(DESIGN_CONFIG))../..)

# Sources and constraints
export VERILOG_FILES = $(PROJECT_ROOT)/rtl/mpa_pkg.sv \
                       $(PROJECT_ROOT)/rtl/common/mpa_clock_gate.sv \
                       $(PROJECT_ROOT)/rtl/common/mpa_sram_64x256.sv \
                       $(sort $(wildcard $(PROJECT_ROOT)/rtl/partition/*.sv))
export SYNTH_HDL_FRONTEND = slang
export SDC_FILE = $(PROJECT_ROOT)/constraints/mpa_partition.func.sdc

# SRAM macro
export SRAM_MASTER = fakeram7_64x256
export ADDITIONAL_LEFS = $(PLATFORM_DIR)/lef/fakeram7_64x256.lef
export ADDITIONAL_LIBS = $(PLATFORM_DIR)/lib/NLDM/fakeram7_64x256.lib

# Synthesis
# Map for the slow corner with all three thresholds, without the kit's adder
# map, so that the critical paths get fast gates.
export CORNER = WC
export ASAP7_USE_VT = LVT RVT SLVT
export ADDER_MAP_FILE :=
export SYNTH_ARGS = -noabc
export SYNTH_HIERARCHICAL = 0
export ABC_CLOCK_PERIOD_IN_PS = 943

# The credit threshold compare stays one instance through its keep_hierarchy
# attribute. The slang front end names each module copy after its instance,
# so SYNTH_KEEP_MODULES cannot name it.

# Floorplan
# The outline holds the first synthesis at the planned utilization, and its
# width fits four partitions in a row on the 3.5:1 die. Placement added no
# area to the scan netlist, so the outline keeps no repair allowance.
# DIE_WIDTH and DIE_HEIGHT fix the outline as derived.
export TARGET_UTILIZATION = 50
export GROWTH_ALLOWANCE = 0
export DIE_WIDTH = 155.520
export DIE_HEIGHT = 91.260
export DIE_ASPECT = 3.5
export DIE_SOUTH_STRIP = 92.0
export DIE_NORTH_STRIP = 2.7
export DIE_END_STRIP = 5.0
export PARTITION_CHANNEL = 6.0
export PARTITIONS_IN_ROW = 4
export MACRO_HALO = 2.0
export TAP_DISTANCE = 25

# Keep a core margin of 2.16 um, so that the SRAMs, which sit on the core's
# south edge, lie on both the row grid and the M4 track grid of their pins.
export CORE_MARGIN = 2.16

# Width of the pass-through register column in channel 2
export PASS_THROUGH_COLUMN = 6.0

# Hold global placement to half density beside the SRAM pins, which need
# about five hold buffers an input after the clock tree.
export HOLD_BUFFER_BAND = 6.0
export HOLD_BUFFER_BAND_DENSITY = 50

# Power grid
# M6 pairs every 4.32 um, the first centred 3.6 um above the core edge. The
# top's M6 straps follow the same heights across the channels, and this
# offset also gives the top's 2.7 um north strip a pair of its own.
export PDN_PIN_LAYER = M6
export PDN_M6_WIDTH = 0.288
export PDN_M6_SPACING = 0.096
export PDN_M6_PITCH = 4.32
export PDN_M6_OFFSET = 3.6

# Placement
export MAX_ROUTING_LAYER = M6
export PLACE_DENSITY = 0.62
export SPARE_GRID = 30.0
export SPARE_REACH = 25.0
export SPARE_AREA_SHARE = 2.2
export RESPIN_SPARES = 1
export SCAN_CHAIN_LENGTH = 500

# Scan enable tree: leaf buffers on 12 um bins of at most 64 pins, branch
# buffers on 48 um bins, limb buffers on 96 um bins (the block's two
# halves), one trunk buffer
export SCAN_ENABLE_LEAF_BIN = 12
export SCAN_ENABLE_BRANCH_BIN = 48
export SCAN_ENABLE_LIMB_BIN = 96
export SCAN_ENABLE_MAX_LOADS = 64
