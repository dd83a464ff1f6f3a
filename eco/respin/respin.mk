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
$(RESPIN_BUILD)/eco.key: FORCE
	@$(call respin_need,$(RESPIN_BASE_FILES),make final-partition builds it)
	@$(call content_key,,$(RESPIN_BASE_FILES) eco/respin/eco.tcl $(PARTITION_BACKEND_COMMON) $(partition_SDC))

#
# A run that stops on a pin without an access point has listed that pin's
# net for rerouting, and runs again, at most three times in all.
RESPIN_ECO_LOG = $(RESPIN_BUILD)/orfs/logs/asap7/mpa_partition/base/respin_eco.log

$(RESPIN_BUILD)/final.odb: $(RESPIN_BUILD)/eco.key
	@echo "respin ECO: eco/respin/eco.tcl on $(PARTITION_BUILD)/final.odb, log in $(RESPIN_ECO_LOG)"
	rm -f $(RESPIN_FILES)
	for attempt in 1 2 3; do \
	  if $(call openroad_stage,$(PARTITION_BACKEND),$(RESPIN_BUILD),eco/respin/eco.tcl,respin_eco) \
	      ECO_BASE=$(abspath $(PARTITION_BUILD)/final.odb); then \
	    exit 0; \
	  fi; \
	  grep -q "^RETRY:" $(RESPIN_ECO_LOG) || exit 1; \
	  echo "respin ECO: attempt $$attempt stopped on a pin without an access point"; \
	done; \
	exit 1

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
