# Top level flow
#
# Included by the root Makefile, whose stage helpers it uses. The top reads
# the partition's abstract views from TOP_VIEWS_BUILD.

TOP_CONFIG ?= flow/pitta_mpa/config.mk
TOP_BUILD ?= build/pitta_mpa
TOP_VIEWS_BUILD ?= build/views
TOP_SDC = constraints/pitta_mpa.func.sdc constraints/pitta_mpa.shift.sdc
TOP_COMMON = flow/scripts/common.tcl flow/scripts/top_setup.tcl $(TOP_CONFIG)
TOP_VIEWS = $(addprefix $(TOP_VIEWS_BUILD)/,mpa_partition.lef mpa_partition_slow.lib mpa_partition_fast.lib)

TOP_SOURCES = $(shell $(MAKE) --no-print-directory -s -C $(FLOW_HOME) \
	DESIGN_CONFIG=$(abspath $(TOP_CONFIG)) PROJECT_ROOT=$(PROJECT_ROOT) \
	WORK_HOME=$(abspath $(TOP_BUILD))/orfs print-VERILOG_FILES 2>/dev/null | sed -n "s/^VERILOG_FILES: //p")

.PHONY: synth-top floorplan-top pdn-top place-top

# Synthesis
#
# Only Yosys runs here: the netlist holds the partition as a black box, which
# has no physical view until the floorplan stage reads the partition's LEF.
$(TOP_BUILD)/synth.key: FORCE
	@$(call content_key,$(DONT_USE_CELLS),$(TOP_SOURCES) constraints/pitta_mpa.func.sdc $(TOP_CONFIG) flow/pitta_mpa/canonicalize.tcl)

$(TOP_BUILD)/1_synth.v: $(TOP_BUILD)/synth.key
	@echo "synth pitta_mpa: ORFS synthesis, log in $(TOP_BUILD)/orfs/logs"
	$(call orfs,$(TOP_CONFIG),$(TOP_BUILD)) clean_synth
	$(call orfs,$(TOP_CONFIG),$(TOP_BUILD)) do-yosys-canonicalize
	$(call orfs,$(TOP_CONFIG),$(TOP_BUILD)) do-yosys
	cp $(TOP_BUILD)/orfs/results/asap7/pitta_mpa/base/1_2_yosys.v $@
	cp $(TOP_BUILD)/orfs/reports/asap7/pitta_mpa/base/synth_stat.txt $(TOP_BUILD)/1_synth_stat.txt

# Floorplan: outline, macros, pins and taps
$(TOP_BUILD)/floorplan.key: $(TOP_BUILD)/1_synth.v FORCE
	@$(call content_key,,$(TOP_BUILD)/1_synth.v flow/scripts/top_floorplan.tcl $(TOP_COMMON) $(TOP_SDC) $(TOP_VIEWS))

$(TOP_BUILD)/2_floorplan.odb: $(TOP_BUILD)/floorplan.key
	@echo "floorplan pitta_mpa: log in $(TOP_BUILD)/orfs/logs"
	$(call openroad_stage,$(TOP_CONFIG),$(TOP_BUILD),flow/scripts/top_floorplan.tcl,2_floorplan) \
		PARTITION_VIEWS=$(abspath $(TOP_VIEWS_BUILD))

# Power grid
$(TOP_BUILD)/pdn.key: $(TOP_BUILD)/2_floorplan.odb FORCE
	@$(call content_key,,$(TOP_BUILD)/2_floorplan.odb flow/scripts/top_pdn.tcl $(TOP_COMMON))

$(TOP_BUILD)/3_pdn.odb: $(TOP_BUILD)/pdn.key
	@echo "power grid pitta_mpa: log in $(TOP_BUILD)/orfs/logs"
	$(call openroad_stage,$(TOP_CONFIG),$(TOP_BUILD),flow/scripts/top_pdn.tcl,3_pdn) \
		PARTITION_VIEWS=$(abspath $(TOP_VIEWS_BUILD))

# Placement: scan flops, spares, placement, stitching and repair
$(TOP_BUILD)/place.key: $(TOP_BUILD)/3_pdn.odb FORCE
	@$(call content_key,,$(TOP_BUILD)/3_pdn.odb flow/scripts/top_place.tcl flow/scripts/backend.tcl flow/scripts/scan.tcl flow/scripts/spares.tcl flow/scripts/top_scan.tcl flow/scripts/top_spares.tcl $(TOP_COMMON) $(TOP_SDC) $(TOP_VIEWS))

$(TOP_BUILD)/4_place.odb: $(TOP_BUILD)/place.key
	@echo "placement pitta_mpa: log in $(TOP_BUILD)/orfs/logs"
	$(call openroad_stage,$(TOP_CONFIG),$(TOP_BUILD),flow/scripts/top_place.tcl,4_place) \
		PARTITION_VIEWS=$(abspath $(TOP_VIEWS_BUILD))

synth-top: $(TOP_BUILD)/1_synth.v
floorplan-top: $(TOP_BUILD)/2_floorplan.odb
pdn-top: $(TOP_BUILD)/3_pdn.odb
place-top: $(TOP_BUILD)/4_place.odb

# Floorplan and scan check of the placed top
#
# The check reads the settings after placement, which include the placement
# settings, so that the later stages' layers are held to the top's limit too.
.PHONY: check-floorplan-top check-floorplan-fault-top
check-floorplan-top: $(TOP_BUILD)/4_place.odb
	$(OPENROAD_EXE) -python -no_splash -threads 1 -exit \
		scripts/check_floorplan.py pitta_mpa $(TOP_BACKEND) $(TOP_BUILD)/4_place.odb

# Floorplan check fault of the top
# Holds a settings file with too wide a channel to the check, which must fail.
check-floorplan-fault-top: $(TOP_BUILD)/4_place.odb
	@echo "check-floorplan-fault-top: the check must fail on tests/cases/floorplan_fault_top/config.mk"
	@if $(OPENROAD_EXE) -python -no_splash -threads 1 -exit scripts/check_floorplan.py \
		pitta_mpa tests/cases/floorplan_fault_top/config.mk $(TOP_BUILD)/4_place.odb; then \
		echo "check-floorplan-fault-top: FAIL, the check passed a wrong settings file"; exit 1; \
	else \
		echo "check-floorplan-fault-top: PASS, the check failed as it must"; \
	fi

# Stages after placement
#
# Clock tree, global and detailed routing, and the final database, GDS,
# netlist and parasitics. The scan chains are stitched in placement. Their
# settings file includes the placement settings and adds its own.
TOP_BACKEND ?= flow/pitta_mpa/backend.mk
TOP_BACKEND_COMMON = flow/scripts/common.tcl flow/scripts/backend.tcl flow/scripts/top_setup.tcl \
	$(TOP_CONFIG) $(TOP_BACKEND)

.PHONY: cts-top global-route-top route-top route-eco-top route-fix-top port-skew-top final-top

$(TOP_BUILD)/cts.key: $(TOP_BUILD)/4_place.odb FORCE
	@$(call content_key,,$(TOP_BUILD)/4_place.odb flow/scripts/top_cts.tcl flow/scripts/top_clock.tcl scripts/clock_report.tcl \
		$(TOP_BACKEND_COMMON) $(TOP_SDC) $(TOP_VIEWS))

$(TOP_BUILD)/6_cts.odb: $(TOP_BUILD)/cts.key
	@echo "clock tree pitta_mpa: log in $(TOP_BUILD)/orfs/logs"
	$(call openroad_stage,$(TOP_BACKEND),$(TOP_BUILD),flow/scripts/top_cts.tcl,6_cts) \
		PARTITION_VIEWS=$(abspath $(TOP_VIEWS_BUILD))

$(TOP_BUILD)/global_route.key: $(TOP_BUILD)/6_cts.odb FORCE
	@$(call content_key,,$(TOP_BUILD)/6_cts.odb flow/scripts/top_global_route.tcl flow/scripts/top_clock.tcl $(TOP_BACKEND_COMMON) $(TOP_SDC) $(TOP_VIEWS))

$(TOP_BUILD)/7_global_route.odb: $(TOP_BUILD)/global_route.key
	@echo "global route pitta_mpa: log in $(TOP_BUILD)/orfs/logs"
	$(call openroad_stage,$(TOP_BACKEND),$(TOP_BUILD),flow/scripts/top_global_route.tcl,7_global_route) \
		PARTITION_VIEWS=$(abspath $(TOP_VIEWS_BUILD))

$(TOP_BUILD)/route.key: $(TOP_BUILD)/7_global_route.odb FORCE
	@$(call content_key,,$(TOP_BUILD)/7_global_route.odb flow/scripts/top_route.tcl $(TOP_BACKEND_COMMON) $(TOP_VIEWS))

$(TOP_BUILD)/8_route.odb: $(TOP_BUILD)/route.key
	@echo "detailed route pitta_mpa: log in $(TOP_BUILD)/orfs/logs"
	$(call openroad_stage,$(TOP_BACKEND),$(TOP_BUILD),flow/scripts/top_route.tcl,8_route) \
		PARTITION_VIEWS=$(abspath $(TOP_VIEWS_BUILD))

# Repair on the routed top, from parasitics extracted in a session of its own
#
# Each round (1 its number, 2 its input, 3 its key, 4 the extraction's log
# name, 5 ECO_CLOCK_SPLIT, 6 its name in words) extracts its input and
# repairs on those parasitics. The second round times the first one's
# changes with their routed wires, and the third the second one's new nets;
# a clean round copies its input's database, and the copy keeps the
# input's date, so each round touches its output. A round that stops on a
# pin without an access point is started again with that pin's cell moved
# (eco_round in the Makefile).
#
# Every round splits clock nets (ECO_CLOCK_SPLIT 1), and so none runs the
# port skew step (top_route_eco.tcl). In run 043's second round that step
# put 21 delay cells in front of eleven register tree branches (up to 377
# registers each) to bring port registers from up to 65 ps before the
# mean into the 47.2 ps window. The axi_rdata input registers then missed
# hold, the repair put 1,137 hold buffers mostly beside the AXI pins
# (0.096 um apart on the south edge), and the detailed route there kept 39
# markers at x 304 to 309 um after 40 iterations, and 138 after the first
# retry. The port registers' window is left to the port skew stage after
# the fix stage (top_port_skew.tcl), which works leaf by leaf.
define top_route_eco_round
$(TOP_BUILD)/$(3).key: $(TOP_BUILD)/$(2).odb FORCE
	@$$(call content_key,,$(TOP_BUILD)/$(2).odb flow/scripts/top_extract.tcl flow/scripts/extraction.tcl flow/scripts/top_route_eco.tcl flow/scripts/eco_round.tcl flow/scripts/eco_reroute.tcl \
		flow/scripts/top_clock.tcl scripts/clock_report.tcl $$(TOP_BACKEND_COMMON) $$(TOP_SDC) $$(TOP_VIEWS))

$(TOP_BUILD)/8_$(1)_route_eco.odb: $(TOP_BUILD)/$(3).key
	@echo "routed repair pitta_mpa, $(6) round: log in $(TOP_BUILD)/orfs/logs"
	$$(call openroad_stage,$$(TOP_BACKEND),$(TOP_BUILD),flow/scripts/top_extract.tcl,$(4)) \
		PARTITION_VIEWS=$$(abspath $$(TOP_VIEWS_BUILD)) EXTRACT_INPUT=$(2)
	$$(call eco_round,$$(TOP_BACKEND),$(TOP_BUILD),flow/scripts/top_route_eco.tcl,8_$(1)_route_eco,\
		PARTITION_VIEWS=$$(abspath $$(TOP_VIEWS_BUILD)) ECO_INPUT=$(2) ECO_CLOCK_SPLIT=$(5) ECO_NEIGHBOUR_UM=0.2)
	touch $$@
endef
$(eval $(call top_route_eco_round,1,8_route,route_eco,8_0_extract,1,first))
$(eval $(call top_route_eco_round,2,8_1_route_eco,route_eco_2,8_1_extract,1,second))
$(eval $(call top_route_eco_round,3,8_2_route_eco,route_eco_3,8_2_extract,1,third))

# Last fixes after the rounds (top_route_fix.tcl): slew with scan_en free,
# and delay cells in front of the hold endpoints that repair leaves, from
# parasitics extracted in a session of its own
$(TOP_BUILD)/route_fix.key: $(TOP_BUILD)/8_3_route_eco.odb FORCE
	@$(call content_key,,$(TOP_BUILD)/8_3_route_eco.odb flow/scripts/top_extract.tcl flow/scripts/extraction.tcl flow/scripts/top_route_fix.tcl \
		flow/scripts/eco_round.tcl flow/scripts/eco_reroute.tcl flow/scripts/top_clock.tcl $(TOP_BACKEND_COMMON) $(TOP_SDC) $(TOP_VIEWS))

$(TOP_BUILD)/8_4_route_fix.odb: $(TOP_BUILD)/route_fix.key
	@echo "routed fixes pitta_mpa: log in $(TOP_BUILD)/orfs/logs"
	$(call openroad_stage,$(TOP_BACKEND),$(TOP_BUILD),flow/scripts/top_extract.tcl,8_3_extract) \
		PARTITION_VIEWS=$(abspath $(TOP_VIEWS_BUILD)) EXTRACT_INPUT=8_3_route_eco
	$(call eco_round,$(TOP_BACKEND),$(TOP_BUILD),flow/scripts/top_route_fix.tcl,8_4_route_fix,\
		PARTITION_VIEWS=$(abspath $(TOP_VIEWS_BUILD)) ECO_INPUT=8_3_route_eco ECO_NEIGHBOUR_UM=0.2)
	touch $@

# Port registers into sign-off's port skew window (top_port_skew.tcl), leaf
# by leaf, from parasitics extracted in a session of its own
$(TOP_BUILD)/port_skew.key: $(TOP_BUILD)/8_4_route_fix.odb FORCE
	@$(call content_key,,$(TOP_BUILD)/8_4_route_fix.odb flow/scripts/top_extract.tcl flow/scripts/extraction.tcl flow/scripts/top_port_skew.tcl \
		flow/scripts/top_eco.tcl flow/scripts/eco_round.tcl flow/scripts/eco_reroute.tcl flow/scripts/top_clock.tcl $(TOP_BACKEND_COMMON) $(TOP_SDC) $(TOP_VIEWS))

$(TOP_BUILD)/8_5_port_skew.odb: $(TOP_BUILD)/port_skew.key
	@echo "port skew pitta_mpa: log in $(TOP_BUILD)/orfs/logs"
	$(call openroad_stage,$(TOP_BACKEND),$(TOP_BUILD),flow/scripts/top_extract.tcl,8_4_extract) \
		PARTITION_VIEWS=$(abspath $(TOP_VIEWS_BUILD)) EXTRACT_INPUT=8_4_route_fix
	$(call eco_round,$(TOP_BACKEND),$(TOP_BUILD),flow/scripts/top_port_skew.tcl,8_5_port_skew,\
		PARTITION_VIEWS=$(abspath $(TOP_VIEWS_BUILD)) ECO_INPUT=8_4_route_fix ECO_NEIGHBOUR_UM=0.2)
	touch $@

# The final stage merges the partition's own layout into the GDS.
TOP_PARTITION_GDS ?= $(PARTITION_BUILD)/final.gds

$(TOP_BUILD)/final.key: $(TOP_BUILD)/8_5_port_skew.odb FORCE
	@$(call content_key,,$(TOP_BUILD)/8_5_port_skew.odb $(TOP_PARTITION_GDS) flow/scripts/top_final.tcl flow/scripts/extraction.tcl flow/scripts/top_clock.tcl \
		scripts/clock_report.tcl $(TOP_BACKEND_COMMON) $(TOP_SDC) $(TOP_VIEWS))

$(TOP_BUILD)/final.odb: $(TOP_BUILD)/final.key
	@echo "final pitta_mpa: log in $(TOP_BUILD)/orfs/logs"
	$(call openroad_stage,$(TOP_BACKEND),$(TOP_BUILD),flow/scripts/top_final.tcl,9_final) \
		PARTITION_VIEWS=$(abspath $(TOP_VIEWS_BUILD)) PARTITION_GDS=$(abspath $(TOP_PARTITION_GDS))

$(TOP_BUILD)/final.gds $(TOP_BUILD)/final.v $(TOP_BUILD)/final.spef: $(TOP_BUILD)/final.odb

# Top abstract views for the chip, one corner in each session
TOP_HANDOFF_VIEWS ?= $(TOP_BUILD)/views
TOP_VIEWS_FILES = $(addprefix $(TOP_HANDOFF_VIEWS)/,pitta_mpa.lef pitta_mpa_slow.lib pitta_mpa_fast.lib pitta_mpa_typical.lib)

$(TOP_HANDOFF_VIEWS)/views.key: $(TOP_BUILD)/final.odb FORCE
	@$(call content_key,,$(TOP_BUILD)/final.odb $(TOP_BUILD)/final.spef flow/scripts/top_views.tcl flow/scripts/views.tcl \
		$(TOP_COMMON) constraints/pitta_mpa.func.sdc $(TOP_VIEWS_BUILD)/mpa_partition_typical.lib $(TOP_VIEWS))

$(TOP_VIEWS_FILES) &: $(TOP_HANDOFF_VIEWS)/views.key
	@echo "abstract pitta_mpa: views from $(TOP_BUILD)/final.odb, the three corners side by side"
	$(call each_corner,$(TOP_BACKEND),$(TOP_BUILD),flow/scripts/top_views.tcl,views_,\
		VIEWS_BUILD=$(abspath $(TOP_HANDOFF_VIEWS)) PARTITION_VIEWS=$(abspath $(TOP_VIEWS_BUILD)))

.PHONY: views-top
views-top: $(TOP_VIEWS_FILES)

cts-top: $(TOP_BUILD)/6_cts.odb
global-route-top: $(TOP_BUILD)/7_global_route.odb
route-top: $(TOP_BUILD)/8_route.odb
route-eco-top: $(TOP_BUILD)/8_3_route_eco.odb
route-fix-top: $(TOP_BUILD)/8_4_route_fix.odb
port-skew-top: $(TOP_BUILD)/8_5_port_skew.odb
final-top: $(TOP_BUILD)/final.odb

# Partition views from its placed database
#
# The root Makefile writes the partition's views from its routed database
# into build/views (make abstract-partition). Until the partition is routed,
# these early views from its placed and stitched database let the top start,
# with arcs to every scan output: give the top stages
# TOP_VIEWS_BUILD=$(EARLY_VIEWS_BUILD). The placed database is taken
# as it stands, and not rebuilt from here. Each corner is written in a
# session of its own, since with several corners loaded every view gets the
# slow corner's clock-to-output.
#
# Views from the stitched placement have no clock tree, and their clock
# pin carries every register's pin capacitance. The top's clock tree needs
# views from a database with the partition's tree, for example
# EARLY_SOURCE=$(PARTITION_BUILD)/7_global_route.odb
# EARLY_VIEWS_BUILD=$(TOP_BUILD)/tree_views.
EARLY_VIEWS_BUILD ?= $(TOP_BUILD)/placed_views
EARLY_VIEWS = $(addprefix $(EARLY_VIEWS_BUILD)/,mpa_partition.lef mpa_partition_slow.lib mpa_partition_fast.lib mpa_partition_typical.lib)
EARLY_SOURCE ?= $(PARTITION_BUILD)/5_scan.odb

.PHONY: abstract-partition-placed

$(EARLY_VIEWS_BUILD)/views.key: FORCE
	@$(call content_key,,$(EARLY_SOURCE) flow/scripts/top_abstract.tcl flow/scripts/views.tcl constraints/mpa_partition.func.sdc flow/scripts/common.tcl $(PARTITION_CONFIG))

$(EARLY_VIEWS) &: $(EARLY_VIEWS_BUILD)/views.key
	@echo "abstract mpa_partition: early views from $(EARLY_SOURCE)"
	for corner in slow fast typical; do \
		$(call openroad_stage,$(PARTITION_CONFIG),$(EARLY_VIEWS_BUILD),flow/scripts/top_abstract.tcl,abstract_$$corner) \
			ABSTRACT_CORNER=$$corner ABSTRACT_SOURCE=$(abspath $(EARLY_SOURCE)) VIEWS_BUILD=$(abspath $(EARLY_VIEWS_BUILD)); \
	done

abstract-partition-placed: $(EARLY_VIEWS)
