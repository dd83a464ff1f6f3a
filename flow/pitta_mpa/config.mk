# Top flow settings, by stage

export PLATFORM = asap7
export DESIGN_NAME = pitta_mpa
export DESIGN_NICKNAME = pitta_mpa

PROJECT_ROOT ?= $(abspath $(dir $(DESIGN_CONFIG))../..)

# Sources and constraints
export VERILOG_FILES = $(PROJECT_ROOT)/rtl/mpa_pkg.sv \
                       $(sort $(wildcard $(PROJECT_ROOT)/rtl/common/*.sv)) \
                       $(sort $(wildcard $(PROJECT_ROOT)/rtl/partition/*.sv)) \
                       $(sort $(wildcard $(PROJECT_ROOT)/rtl/top/*.sv))
export SYNTH_HDL_FRONTEND = slang
export SDC_FILE = $(PROJECT_ROOT)/constraints/pitta_mpa.func.sdc

# Top SRAMs
export TOP_SRAMS = fakeram_256x128 fakeram_256x64
export ADDITIONAL_LEFS = $(foreach sram,$(TOP_SRAMS),$(PLATFORM_DIR)/lef/$(sram).lef)
export ADDITIONAL_LIBS = $(foreach sram,$(TOP_SRAMS),$(PLATFORM_DIR)/lib/NLDM/$(sram).lib)

# Partition views, from its placed database
export PARTITION_VIEWS ?= $(PROJECT_ROOT)/build/views
export PARTITION_LEF = $(PARTITION_VIEWS)/mpa_partition.lef
export PARTITION_SLOW_LIB = $(PARTITION_VIEWS)/mpa_partition_slow.lib
export PARTITION_FAST_LIB = $(PARTITION_VIEWS)/mpa_partition_fast.lib

# Synthesis
# Map for the slow corner with all three thresholds, without the kit's adder
# map. The partition is hardened once and placed four times, so the top sees
# only its ports. Its SRAM's view is read only so that its RTL elaborates.
export CORNER = WC
export ASAP7_USE_VT = LVT RVT SLVT
export ADDER_MAP_FILE :=
export SYNTH_ARGS = -noabc
export SYNTH_HIERARCHICAL = 0
export ABC_CLOCK_PERIOD_IN_PS = 943.3
export SYNTH_BLACKBOXES = mpa_partition
export LIB_FILES = $(PLATFORM_DIR)/lib/NLDM/fakeram7_64x256.lib
export SYNTH_CANONICALIZE_TCL = $(PROJECT_ROOT)/flow/pitta_mpa/canonicalize.tcl

# Corners of the physical stages
export SLOW_LIB_FILES = $(WC_NLDM_LIB_FILES) $(ADDITIONAL_LIBS) $(PARTITION_SLOW_LIB)
export FAST_LIB_FILES = $(BC_NLDM_LIB_FILES) $(ADDITIONAL_LIBS) $(PARTITION_FAST_LIB)

# Floorplan
# Strips around the partition row, and the SRAM group at the centre of the
# south edge. Macro origins snap to grids that keep partition pins on the
# top's tracks and on the rows.
export DIE_SOUTH_STRIP = 92.0
export DIE_NORTH_STRIP = 2.7
export DIE_END_STRIP = 5.0
export PARTITION_CHANNEL = 6.0
export SRAM_GAP = 72.0
export SRAM_CHANNEL = 10.0
export MACRO_X_GRID = 0.432
export MACRO_Y_GRID = 8.64
export CORE_MARGIN = 0.54
export MACRO_HALO = 0.54
export TAP_DISTANCE = 25

# Power grid
export PDN_TOP_PITCH = 5.4
export PDN_TOP_WIDTH = 0.288
export PDN_PIN_LAYER = M7

# Placement
export MIN_ROUTING_LAYER = M2
export MAX_ROUTING_LAYER = M7
export PLACE_DENSITY = 0.55

# Fill buffer fences under the partitions' fill pins: 40 um wide, at half
# density
export FILL_FENCE_WIDTH = 40.0
export FILL_FENCE_DENSITY = 0.5

# Fill buffer entry fences by the SRAMs: 40 um wide, at half density, 8 um
# from the SRAM and below the fill fences
export ENTRY_FENCE_WIDTH = 40.0
export ENTRY_FENCE_DENSITY = 0.5
export ENTRY_FENCE_GAP = 8.0

# List walker fence between the mask and low descriptor SRAMs, 30 um wide
# from 45 um up. At the clock tree stage of run 038 such a fence gave setup
# -53.0 ps (TNS -427 ps) at the slow corner, against -24.2 ps (TNS -72 ps)
# without it (and -118.7 ps from 20 um up), on the paths from the
# partitions' fill_ready to the fill buffers' clock gates, which the RTL no
# longer has. Without it, run 045's placement put the walker's centre at
# x 167 um, west of both SRAMs whose pins face it.
export WALKER_FENCE_WIDTH = 30.0
export WALKER_FENCE_Y = 45.0
export SPARE_GRID = 30.0
export SPARE_NORTH_PITCH = 45.0
export SPARE_REACH = 25.0
export SPARE_AREA_SHARE = 2.0
export TOP_SCAN_CHAINS = 24
export SCAN_CHAIN_LENGTH = 500
export SCAN_BAND_HEIGHT = 4.32
