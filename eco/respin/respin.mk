# Respin ECO of the partition

RESPIN_BUILD ?= build/respin_eco
RESPIN_CONFIG = eco/respin/config.mk
RESPIN_PATCH = eco/respin/rtl.patch
RESPIN_RTL_SOURCES = rtl/mpa_pkg.sv rtl/common/mpa_clock_gate.sv rtl/common/mpa_sram_64x256.sv \
	$(sort $(wildcard rtl/partition/*.sv))
RESPIN_BASE_FILES = $(addprefix $(PARTITION_BUILD)/,final.odb final.gds)
RESPIN_FILES = $(addprefix $(RESPIN_BUILD)/,final.odb final.def final.v final.gds final.spef)

.PHONY: respin-partition layer-xor-fault

# Check that the base revision is built
#
# The respin starts from the routed partition as it stands. It never
# rebuilds a partition stage, so a missing base stops it here.
respin_need = for file in $(1); do \
	  if [ ! -s $$file ]; then \
	    echo "respin: FAIL, $$file is missing; $(2)"; \
	    exit 1; \
	  fi; \
	done

# Copy the RTL and apply the patch
#
# The copy stands where designs/mpa_partition-respin.json reads it. A patch
# that needs fuzz was made against other RTL, so none is allowed.
$(RESPIN_BUILD)/rtl.key: FORCE
	@$(call content_key,,$(RESPIN_RTL_SOURCES) $(RESPIN_PATCH))

$(RESPIN_BUILD)/rtl/patched: $(RESPIN_BUILD)/rtl.key
	@echo "respin rtl: copying rtl/ into $(RESPIN_BUILD)/rtl and applying $(RESPIN_PATCH)"
	rm -rf $(RESPIN_BUILD)/rtl
	cp -r rtl $(RESPIN_BUILD)/rtl
	patch -p1 -d $(RESPIN_BUILD) --batch --forward --fuzz=0 --no-backup-if-mismatch < $(RESPIN_PATCH)
	touch $@

# Synthesize the patched copy
#
# The netlist is the reference of the respin's equivalence check, and is
# never placed.
$(RESPIN_BUILD)/synth.key: FORCE
	@$(call content_key,$(DONT_USE_CELLS) $(partition_SYNTH_SETTINGS),$(RESPIN_RTL_SOURCES) $(RESPIN_PATCH) $(RESPIN_CONFIG) $(PARTITION_CONFIG))

$(RESPIN_BUILD)/1_synth.v: $(RESPIN_BUILD)/synth.key $(RESPIN_BUILD)/rtl/patched
	@echo "synth respin: ORFS synthesis of $(RESPIN_BUILD)/rtl, log in $(RESPIN_BUILD)/orfs/logs"
	$(call orfs,$(RESPIN_CONFIG),$(RESPIN_BUILD)) RESPIN_RTL=$(abspath $(RESPIN_BUILD)/rtl) clean_synth
	$(call orfs,$(RESPIN_CONFIG),$(RESPIN_BUILD)) RESPIN_RTL=$(abspath $(RESPIN_BUILD)/rtl) synth
	cp $(RESPIN_BUILD)/orfs/results/asap7/mpa_partition/base/1_2_yosys.v $@
	cp $(RESPIN_BUILD)/orfs/reports/asap7/mpa_partition/base/synth_stat.txt $(RESPIN_BUILD)/1_synth_stat.txt

# Run the ECO on the base database
#
# eco.tcl makes the edits and writes the patched DEF with the touched nets
# unrouted, and the V1 vias of their pins in landings.txt. hold_nets.py
# turns every other net's wiring into special wiring and each landing into
# a block pin on M2, route_held.tcl routes the touched nets around them, and
# the routed nets are spliced back into the patched DEF with their landings.
# respin_check.tcl then checks the touched nets with every net regular, since
# the held session's router skips some rules against special wiring. Each
# marker on a touched net becomes a keep-out for the next routing round.
# compare_wires.py then shows every untouched net's wiring as in the base,
# and eco_finish.tcl checks and writes the respin.
RESPIN_SCRIPTS = flow/scripts/pin_shapes.tcl eco/respin/eco.tcl eco/respin/placement.tcl eco/respin/route_held.tcl eco/respin/respin_check.tcl eco/respin/eco_finish.tcl \
	eco/respin/hold_nets.py eco/respin/compare_wires.py
RESPIN_LEFS = $(shell $(MAKE) --no-print-directory -s -C $(FLOW_HOME) DESIGN_CONFIG=$(abspath $(PARTITION_BACKEND)) \
	PROJECT_ROOT=$(PROJECT_ROOT) WORK_HOME=$(abspath $(PARTITION_BUILD))/orfs print-TECH_LEF print-SC_LEF print-ADDITIONAL_LEFS 2>/dev/null \
	| sed -n "s/^[A-Z_]*: //p")

$(RESPIN_BUILD)/eco.key: FORCE
	@$(call respin_need,$(RESPIN_BASE_FILES) $(PARTITION_BUILD)/final.def,make final-partition builds it)
	@$(call content_key,,$(RESPIN_BASE_FILES) $(RESPIN_SCRIPTS) $(PARTITION_BACKEND_COMMON) $(partition_SDC))

$(RESPIN_BUILD)/final.odb: $(RESPIN_BUILD)/eco.key
	@echo "respin ECO: eco/respin/eco.tcl on $(PARTITION_BUILD)/final.odb, logs in $(RESPIN_BUILD)/orfs/logs"
	rm -f $(RESPIN_FILES)
	$(call openroad_stage,$(PARTITION_BACKEND),$(RESPIN_BUILD),eco/respin/eco.tcl,respin_eco) \
		ECO_BASE=$(abspath $(PARTITION_BUILD)/final.odb)
	python3 eco/respin/hold_nets.py hold $(RESPIN_BUILD)/patched.def $(RESPIN_LEFS) \
		--route $(RESPIN_BUILD)/touched_nets.txt --landings $(RESPIN_BUILD)/landings.txt --out $(RESPIN_BUILD)/held.def
	rm -f $(RESPIN_BUILD)/respin_keepouts.txt $(RESPIN_BUILD)/respin_markers.txt
	for round in 1 2 3 4; do \
		$(call openroad_stage,$(PARTITION_BACKEND),$(RESPIN_BUILD),eco/respin/route_held.tcl,respin_route_round$$round); \
		python3 eco/respin/hold_nets.py splice $(RESPIN_BUILD)/patched.def $(RESPIN_BUILD)/routed.def \
			--route $(RESPIN_BUILD)/touched_nets.txt --landings $(RESPIN_BUILD)/landings.txt --out $(RESPIN_BUILD)/spliced.def; \
		$(call openroad_stage,$(PARTITION_BACKEND),$(RESPIN_BUILD),eco/respin/respin_check.tcl,respin_check_round$$round); \
		markers=$$(grep -c . $(RESPIN_BUILD)/respin_markers.txt || true); \
		if [ "$$markers" -eq 0 ]; then \
			echo "respin: round $$round leaves no marker on a touched net"; \
			break; \
		fi; \
		if [ $$round -eq 4 ]; then \
			echo "respin: FAIL, $$markers markers on touched nets after $$round rounds, see $(RESPIN_BUILD)/respin_markers.txt"; \
			exit 1; \
		fi; \
		cat $(RESPIN_BUILD)/respin_markers.txt >> $(RESPIN_BUILD)/respin_keepouts.txt; \
		echo "respin: round $$round leaves $$markers markers on touched nets, routing again around them"; \
	done
	$(OPENROAD_EXE) -python -no_splash -exit eco/respin/compare_wires.py $(PARTITION_BUILD)/final.def \
		$(RESPIN_BUILD)/spliced.def --lef $(RESPIN_LEFS) --skip $(RESPIN_BUILD)/touched_nets.txt $(RESPIN_BUILD)/removed_nets.txt \
		| tee $(RESPIN_BUILD)/compare_wires.txt
	$(call openroad_stage,$(PARTITION_BACKEND),$(RESPIN_BUILD),eco/respin/eco_finish.tcl,respin_finish)

$(filter-out %.odb,$(RESPIN_FILES)): $(RESPIN_BUILD)/final.odb

# Build the respin and compare the two revisions' layers
#
# Every layer from the wells through M1 must be identical.
respin-partition: $(RESPIN_BUILD)/1_synth.v $(RESPIN_BUILD)/final.odb
	@$(call respin_need,$(RESPIN_FILES),the ECO did not write it)
	python3 scripts/layer_xor.py $(PARTITION_BUILD)/final.gds $(RESPIN_BUILD)/final.gds \
		| tee $(RESPIN_BUILD)/layer_xor.txt

# Layer XOR fault
# Plants one M1 shape in the respin, which the comparison must find.
layer-xor-fault:
	@$(call respin_need,$(PARTITION_BUILD)/final.gds $(RESPIN_BUILD)/final.gds,make respin-partition builds both)
	python3 scripts/layer_xor.py --fault $(PARTITION_BUILD)/final.gds $(RESPIN_BUILD)/final.gds \
		| tee $(RESPIN_BUILD)/layer_xor_fault.txt
