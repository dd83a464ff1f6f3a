# Respin views, top level and hand-off

RESPIN_VIEWS_BUILD ?= build/respin_views
RESPIN_TOP_BUILD ?= build/respin_top
RESPIN_TOP_VIEWS ?= $(RESPIN_TOP_BUILD)/views
RESPIN_HANDOFF_BUILD ?= $(HANDOFF_BUILD)/respin
RESPIN_CASES = build/respin/tree/tests/cases
RESPIN_VIEWS_FILES = $(addprefix $(RESPIN_VIEWS_BUILD)/,mpa_partition.lef mpa_partition_slow.lib mpa_partition_fast.lib mpa_partition_typical.lib)
RESPIN_TOP_VIEWS_FILES = $(addprefix $(RESPIN_TOP_VIEWS)/,pitta_mpa.lef pitta_mpa_slow.lib pitta_mpa_fast.lib pitta_mpa_typical.lib)

.PHONY: abstract-respin-partition respin-top views-respin-top handoff-respin \
	signoff-respin-partition signoff-respin-top

# Partition views
#
# abstract_partition.tcl reads final.odb and final.spef from its level build
# folder, which here is the respin's. Each corner has a session of its own,
# as for the base.
$(RESPIN_VIEWS_BUILD)/views.key: $(RESPIN_BUILD)/final.odb FORCE
	@$(call content_key,,$(RESPIN_BUILD)/final.odb $(RESPIN_BUILD)/final.spef flow/scripts/abstract_partition.tcl flow/scripts/views.tcl \
		$(PARTITION_BACKEND_COMMON) constraints/mpa_partition.func.sdc)

$(RESPIN_VIEWS_FILES) &: $(RESPIN_VIEWS_BUILD)/views.key
	@echo "abstract respin: views from $(RESPIN_BUILD)/final.odb, the three corners side by side"
	$(call each_corner,$(PARTITION_BACKEND),$(RESPIN_BUILD),flow/scripts/abstract_partition.tcl,abstract_,\
		VIEWS_BUILD=$(abspath $(RESPIN_VIEWS_BUILD)))

abstract-respin-partition: $(RESPIN_VIEWS_FILES)

# Top layout
#
# The top's own cells, wires and pins are the base revision's. Its DEF is
# copied as it stands and streamed again with the respin partition's GDS in
# place of the base's. The top's flow is never run from here, so a missing
# base top stops the rule.
$(RESPIN_TOP_BUILD)/gds.key: $(RESPIN_BUILD)/final.gds $(RESPIN_VIEWS_FILES) FORCE
	@$(call respin_need,$(TOP_BUILD)/final.def,make final-top builds it)
	@$(call content_key,,$(TOP_BUILD)/final.def $(RESPIN_BUILD)/final.gds $(RESPIN_VIEWS_BUILD)/mpa_partition.lef \
		eco/respin/top_gds.tcl flow/scripts/common.tcl $(TOP_CONFIG) $(TOP_BACKEND))

$(RESPIN_TOP_BUILD)/final.gds: $(RESPIN_TOP_BUILD)/gds.key
	@echo "respin top: $(TOP_BUILD)/final.def with $(RESPIN_BUILD)/final.gds, log in $(RESPIN_TOP_BUILD)/orfs/logs"
	rm -f $@ $(RESPIN_TOP_BUILD)/final.def
	cp $(TOP_BUILD)/final.def $(RESPIN_TOP_BUILD)/final.def
	$(call openroad_stage,$(TOP_BACKEND),$(RESPIN_TOP_BUILD),eco/respin/top_gds.tcl,respin_top_gds) \
		PARTITION_VIEWS=$(abspath $(RESPIN_VIEWS_BUILD)) PARTITION_GDS=$(abspath $(RESPIN_BUILD)/final.gds)

$(RESPIN_TOP_BUILD)/final.def: $(RESPIN_TOP_BUILD)/final.gds

# Build the respin top and compare the two revisions' layers
#
# Every layer from the wells through M1 must be identical, inside the
# partitions as well.
respin-top: $(RESPIN_TOP_BUILD)/final.gds
	@$(call respin_need,$(TOP_BUILD)/final.gds,make final-top builds it)
	python3 scripts/layer_xor.py $(TOP_BUILD)/final.gds $(RESPIN_TOP_BUILD)/final.gds \
		| tee $(RESPIN_TOP_BUILD)/layer_xor.txt

# Top views
#
# The top's timing views carry the partition's arcs, so they are written
# again from the base top's database with the respin partition's views.
# LEVEL_BUILD, given last, points top_views.tcl at the base top's database
# and parasitics, while the logs stay in the respin top's folder.
$(RESPIN_TOP_VIEWS)/views.key: $(RESPIN_VIEWS_FILES) FORCE
	@$(call respin_need,$(TOP_BUILD)/final.odb $(TOP_BUILD)/final.spef,make final-top builds it)
	@$(call content_key,,$(TOP_BUILD)/final.odb $(TOP_BUILD)/final.spef flow/scripts/top_views.tcl flow/scripts/views.tcl \
		$(TOP_BACKEND_COMMON) constraints/pitta_mpa.func.sdc $(RESPIN_VIEWS_FILES))

$(RESPIN_TOP_VIEWS_FILES) &: $(RESPIN_TOP_VIEWS)/views.key
	@echo "abstract respin top: views from $(TOP_BUILD)/final.odb with the views in $(RESPIN_VIEWS_BUILD)"
	$(call each_corner,$(TOP_BACKEND),$(RESPIN_TOP_BUILD),flow/scripts/top_views.tcl,views_,\
		VIEWS_BUILD=$(abspath $(RESPIN_TOP_VIEWS)) PARTITION_VIEWS=$(abspath $(RESPIN_VIEWS_BUILD)) LEVEL_BUILD=$(abspath $(TOP_BUILD)))

views-respin-top: $(RESPIN_TOP_VIEWS_FILES)

# Hand-off views
#
# The top's netlist and parasitics are the base revision's, since only the
# partition's inside changes.
handoff-respin: $(RESPIN_VIEWS_FILES) $(RESPIN_TOP_BUILD)/final.gds $(RESPIN_TOP_VIEWS_FILES)
	@$(call respin_need,$(TOP_BUILD)/final.v $(TOP_BUILD)/final.spef,make final-top builds it)
	rm -rf $(RESPIN_HANDOFF_BUILD)
	mkdir -p $(RESPIN_HANDOFF_BUILD)/mpa_partition $(RESPIN_HANDOFF_BUILD)/pitta_mpa
	cp $(RESPIN_BUILD)/final.gds $(RESPIN_BUILD)/final.v $(RESPIN_BUILD)/final.spef \
		$(RESPIN_VIEWS_FILES) constraints/mpa_partition.func.sdc constraints/mpa_partition.shift.sdc \
		$(RESPIN_HANDOFF_BUILD)/mpa_partition/
	cp $(RESPIN_TOP_BUILD)/final.gds $(TOP_BUILD)/final.v $(TOP_BUILD)/final.spef \
		$(RESPIN_TOP_VIEWS_FILES) constraints/pitta_mpa.func.sdc constraints/pitta_mpa.shift.sdc \
		$(RESPIN_HANDOFF_BUILD)/pitta_mpa/
	@echo "handoff-respin: views of both levels in $(RESPIN_HANDOFF_BUILD)"

# Sign-off runs
#
# Both benches read the respin cases that scripts/respin_rtl.sh writes
# (make respin-rtl), which a run cannot make for itself. The top's run
# judges the partition by the report of the partition's run, so that run
# must come first.
signoff-respin-partition: $(RESPIN_BUILD)/final.odb $(RESPIN_BUILD)/1_synth.v
	@$(call respin_need,$(RESPIN_CASES)/workload/counts.hex,make respin-rtl writes the respin cases)
	signoff run signoff/mpa_partition-respin.toml -j $(SIGNOFF_CORES) --record --out build/signoff/partition-respin

signoff-respin-top: $(RESPIN_TOP_BUILD)/final.gds $(RESPIN_VIEWS_FILES) $(RESPIN_BUILD)/rtl/patched
	@$(call respin_need,$(TOP_BUILD)/final.odb $(TOP_BUILD)/1_synth.v,make final-top builds it)
	@$(call respin_need,$(RESPIN_CASES)/workload/counts.hex,make respin-rtl writes the respin cases)
	signoff run signoff/pitta_mpa-respin.toml -j $(SIGNOFF_CORES) --record --out build/signoff/top-respin
