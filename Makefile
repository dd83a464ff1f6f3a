# Pitta-MPA build

SHELL := /bin/bash
.SHELLFLAGS := -o pipefail -ec
.DELETE_ON_ERROR:
.SUFFIXES:

PROJECT_ROOT := $(abspath .)
FLOW_HOME ?= /opt/orfs/flow
NUM_CORES ?= 8
OPENROAD_EXE ?= $(shell command -v openroad)
YOSYS_EXE ?= $(shell command -v yosys)
TOOL_VERSIONS := $(shell $(OPENROAD_EXE) -version 2>/dev/null | tail -1) $(shell $(YOSYS_EXE) -V 2>/dev/null)

# The platform's list overwrites any setting in a design's config.mk, so the
# list is given on make's command line. DFFHQx4 has no scan twin.
DONT_USE_CELLS ?= *x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4_ASAP7*

# Settings that synthesis reads, so that the synthesis key holds their values
# and not the whole settings file. The netlist does not depend on the SDC,
# since ABC_CLOCK_PERIOD_IN_PS gives ABC its period.
SYNTH_SETTINGS = DESIGN_NAME PLATFORM CORNER ASAP7_USE_VT ADDER_MAP_FILE SYNTH_ARGS \
	SYNTH_HIERARCHICAL SYNTH_KEEP_MODULES SYNTH_MINIMUM_KEEP_SIZE SYNTH_MEMORY_MAX_BITS \
	SYNTH_HDL_FRONTEND ABC_AREA ABC_CLOCK_PERIOD_IN_PS ADDITIONAL_LIBS ADDITIONAL_LEFS SDC_FILE

# Stage helpers
#
# Each stage saves its database in build/LEVEL/ and reruns only when the
# content of its inputs changes. A key file per stage holds the hashes of its
# inputs and is rewritten only when they change, so that a fresh checkout
# with new file dates rebuilds nothing.
content_key = flow/scripts/content_key.sh $@ "$(strip $(1)) $(TOOL_VERSIONS)" $(2)

orfs = $(MAKE) --no-print-directory -C $(FLOW_HOME) \
	DESIGN_CONFIG=$(abspath $(1)) \
	WORK_HOME=$(abspath $(2))/orfs \
	PROJECT_ROOT=$(PROJECT_ROOT) \
	LEVEL_BUILD=$(abspath $(2)) \
	NUM_CORES=$(NUM_CORES) \
	OPENROAD_EXE=$(OPENROAD_EXE) \
	YOSYS_EXE=$(YOSYS_EXE) \
	DONT_USE_CELLS="$(DONT_USE_CELLS)"

# An own OpenROAD stage, run in the ORFS environment of the level
# (1 config, 2 build folder, 3 script, 4 log name)
openroad_stage = $(call orfs,$(1),$(2)) run \
	RUN_SCRIPT=$(PROJECT_ROOT)/$(3) \
	RUN_LOG_NAME_STEM=$(4)

# Write views at the three corners, each in a session of its own, side by
# side (1 config, 2 build folder, 3 script, 4 log name's prefix, 5 further
# settings); each session names its corner in ABSTRACT_CORNER.
each_corner = pids=""; for corner in slow fast typical; do \
		$(call openroad_stage,$(1),$(2),$(3),$(4)$$corner) ABSTRACT_CORNER=$$corner $(5) & pids="$$pids $$!"; \
	done; failed=0; for pid in $$pids; do wait $$pid || failed=1; done; exit $$failed

# A routed repair round (1 config, 2 build folder, 3 script, 4 output
# database's name, 5 further settings)
#
# A round that stops on a pin without an access point lists the pin in
# OUTPUT.access_pins, and the next attempt moves that pin's cell. The round
# is started again only while each attempt lists a new pin, five attempts
# at most, each with a log of its own.
eco_round = rm -f $(2)/$(4).access_pins; \
	for attempt in 1 2 3 4 5; do \
		if $(call openroad_stage,$(1),$(2),$(3),$(4)_attempt$$attempt) ECO_OUTPUT=$(4) ECO_ACCESS_SITES=8 $(5); then \
			break; \
		fi; \
		listed=$$(cat $(2)/$(4).access_pins 2>/dev/null | wc -l); \
		if [ "$$listed" -lt "$$attempt" ] || [ "$$attempt" -eq 5 ]; then \
			exit 1; \
		fi; \
		echo "$(4): attempt $$attempt stopped on a pin without an access point, starting again"; \
	done

# Level rules
# (1 level, 2 short name, 3 config, 4 build folder, 5 floorplan script,
# 6 power grid script)
define level_rules
.PHONY: synth-$(2) floorplan-$(2) pdn-$(2) place-$(2) check-floorplan-$(2)

$(2)_SOURCES = $$(shell $(MAKE) --no-print-directory -s -C $(FLOW_HOME) \
	DESIGN_CONFIG=$(abspath $(3)) PROJECT_ROOT=$(PROJECT_ROOT) \
	WORK_HOME=$(abspath $(4))/orfs print-VERILOG_FILES 2>/dev/null | sed -n "s/^VERILOG_FILES: //p")
$(2)_SYNTH_SETTINGS = $$(shell $(MAKE) --no-print-directory -s -C $(FLOW_HOME) \
	DESIGN_CONFIG=$(abspath $(3)) PROJECT_ROOT=$(PROJECT_ROOT) \
	WORK_HOME=$(abspath $(4))/orfs $$(addprefix print-,$$(SYNTH_SETTINGS)) 2>/dev/null)
$(2)_SDC = $$(wildcard constraints/$(1).*.sdc)
$(2)_COMMON = flow/scripts/common.tcl $(3)

$(4)/synth.key: FORCE
	@$$(call content_key,$$(DONT_USE_CELLS) $$($(2)_SYNTH_SETTINGS),$$($(2)_SOURCES))

$(4)/1_synth.v: $(4)/synth.key
	@echo "synth $(1): ORFS synthesis, log in $(4)/orfs/logs"
	$$(call orfs,$(3),$(4)) clean_synth
	$$(call orfs,$(3),$(4)) synth
	cp $(4)/orfs/results/asap7/$(1)/base/1_2_yosys.v $$@
	cp $(4)/orfs/reports/asap7/$(1)/base/synth_stat.txt $(4)/1_synth_stat.txt

$(4)/floorplan.key: $(4)/1_synth.v FORCE
	@$$(call content_key,,$(4)/1_synth.v $(5) $$($(2)_COMMON) $$($(2)_SDC))

$(4)/2_floorplan.odb: $(4)/floorplan.key
	@echo "floorplan $(1): log in $(4)/orfs/logs"
	$$(call openroad_stage,$(3),$(4),$(5),2_floorplan)

$(4)/pdn.key: $(4)/2_floorplan.odb FORCE
	@$$(call content_key,,$(4)/2_floorplan.odb $(6) $$($(2)_COMMON))

$(4)/3_pdn.odb: $(4)/pdn.key
	@echo "power grid $(1): log in $(4)/orfs/logs"
	$$(call openroad_stage,$(3),$(4),$(6),3_pdn)

$(4)/place.key: $(4)/3_pdn.odb FORCE
	@$$(call content_key,,$(4)/3_pdn.odb flow/scripts/place.tcl flow/scripts/scan.tcl flow/scripts/spares.tcl flow/scripts/scan_enable_tree.tcl flow/scripts/respin_spares.tcl flow/scripts/pass_through_column.tcl $$($(2)_COMMON) $$($(2)_SDC))

$(4)/4_place.odb: $(4)/place.key
	@echo "placement $(1): log in $(4)/orfs/logs"
	$$(call openroad_stage,$(3),$(4),flow/scripts/place.tcl,4_place)

synth-$(2): $(4)/1_synth.v
floorplan-$(2): $(4)/2_floorplan.odb
pdn-$(2): $(4)/3_pdn.odb
place-$(2): $(4)/4_place.odb

check-floorplan-$(2): $(4)/4_place.odb
	$(OPENROAD_EXE) -python -no_splash -threads 1 -exit \
		scripts/check_floorplan.py $(1) $(3) $(4)/4_place.odb
endef

# Partition
PARTITION_CONFIG ?= flow/mpa_partition/config.mk
PARTITION_BUILD ?= build/mpa_partition
$(eval $(call level_rules,mpa_partition,partition,$(PARTITION_CONFIG),$(PARTITION_BUILD),flow/scripts/floorplan_partition.tcl,flow/scripts/pdn_partition.tcl))

# Partition stages after placement
#
# Scan stitching, clock tree, global and detailed routing, repair on the
# routed database, and the final database, GDS, netlist and parasitics. Their settings file includes the
# placement settings and adds its own.
PARTITION_BACKEND ?= flow/mpa_partition/backend.mk
PARTITION_BACKEND_COMMON = flow/scripts/common.tcl flow/scripts/backend.tcl $(PARTITION_CONFIG) $(PARTITION_BACKEND)

.PHONY: scan-partition cts-partition global-route-partition route-partition route-eco-partition final-partition \
	check-scan-partition clock-report-partition

$(PARTITION_BUILD)/scan.key: $(PARTITION_BUILD)/4_place.odb FORCE
	@$(call content_key,,$(PARTITION_BUILD)/4_place.odb flow/scripts/scan_stitch.tcl $(PARTITION_BACKEND_COMMON) $(partition_SDC))

$(PARTITION_BUILD)/5_scan.odb: $(PARTITION_BUILD)/scan.key
	@echo "scan mpa_partition: log in $(PARTITION_BUILD)/orfs/logs"
	$(call openroad_stage,$(PARTITION_BACKEND),$(PARTITION_BUILD),flow/scripts/scan_stitch.tcl,5_scan)

$(PARTITION_BUILD)/scan_chains.txt: $(PARTITION_BUILD)/5_scan.odb

$(PARTITION_BUILD)/cts.key: $(PARTITION_BUILD)/5_scan.odb FORCE
	@$(call content_key,,$(PARTITION_BUILD)/5_scan.odb flow/scripts/cts.tcl scripts/clock_report.tcl $(PARTITION_BACKEND_COMMON) $(partition_SDC))

$(PARTITION_BUILD)/6_cts.odb: $(PARTITION_BUILD)/cts.key
	@echo "clock tree mpa_partition: log in $(PARTITION_BUILD)/orfs/logs"
	$(call openroad_stage,$(PARTITION_BACKEND),$(PARTITION_BUILD),flow/scripts/cts.tcl,6_cts)

$(PARTITION_BUILD)/global_route.key: $(PARTITION_BUILD)/6_cts.odb FORCE
	@$(call content_key,,$(PARTITION_BUILD)/6_cts.odb flow/scripts/global_route.tcl $(PARTITION_BACKEND_COMMON) $(partition_SDC))

$(PARTITION_BUILD)/7_global_route.odb: $(PARTITION_BUILD)/global_route.key
	@echo "global route mpa_partition: log in $(PARTITION_BUILD)/orfs/logs"
	$(call openroad_stage,$(PARTITION_BACKEND),$(PARTITION_BUILD),flow/scripts/global_route.tcl,7_global_route)

$(PARTITION_BUILD)/route.key: $(PARTITION_BUILD)/7_global_route.odb FORCE
	@$(call content_key,,$(PARTITION_BUILD)/7_global_route.odb flow/scripts/detail_route.tcl $(PARTITION_BACKEND_COMMON))

$(PARTITION_BUILD)/8_route.odb: $(PARTITION_BUILD)/route.key
	@echo "detailed route mpa_partition: log in $(PARTITION_BUILD)/orfs/logs"
	$(call openroad_stage,$(PARTITION_BACKEND),$(PARTITION_BUILD),flow/scripts/detail_route.tcl,8_route)

$(PARTITION_BUILD)/route_eco.key: $(PARTITION_BUILD)/8_route.odb FORCE
	@$(call content_key,,$(PARTITION_BUILD)/8_route.odb flow/scripts/extract_routed.tcl flow/scripts/extraction.tcl flow/scripts/route_eco.tcl flow/scripts/eco_round.tcl flow/scripts/eco_reroute.tcl $(PARTITION_BACKEND_COMMON) $(partition_SDC))

# A clean round copies its input's database, and the copy keeps the
# input's date, so each round touches its output
$(PARTITION_BUILD)/8_1_route_eco.odb: $(PARTITION_BUILD)/route_eco.key
	@echo "routed repair mpa_partition, first round: log in $(PARTITION_BUILD)/orfs/logs"
	$(call openroad_stage,$(PARTITION_BACKEND),$(PARTITION_BUILD),flow/scripts/extract_routed.tcl,8_0_extract)
	$(call eco_round,$(PARTITION_BACKEND),$(PARTITION_BUILD),flow/scripts/route_eco.tcl,8_1_route_eco,\
		ECO_INPUT=8_route ECO_CLOCK_SPLIT=1 ECO_DATA_SPLIT=1 ECO_DATA_BUFFER=BUFx6f_ASAP7_75t_SL ECO_NEIGHBOUR_UM=0.2)
	touch $@

# A second round times the first one's changes with their routed wires
$(PARTITION_BUILD)/route_eco_2.key: $(PARTITION_BUILD)/8_1_route_eco.odb FORCE
	@$(call content_key,,$(PARTITION_BUILD)/8_1_route_eco.odb $(PARTITION_BUILD)/8_1_route_eco.spef flow/scripts/extraction.tcl flow/scripts/route_eco.tcl flow/scripts/eco_round.tcl flow/scripts/eco_reroute.tcl $(PARTITION_BACKEND_COMMON) $(partition_SDC))

$(PARTITION_BUILD)/8_2_route_eco.odb: $(PARTITION_BUILD)/route_eco_2.key
	@echo "routed repair mpa_partition, second round: log in $(PARTITION_BUILD)/orfs/logs"
	$(call eco_round,$(PARTITION_BACKEND),$(PARTITION_BUILD),flow/scripts/route_eco.tcl,8_2_route_eco,\
		ECO_INPUT=8_1_route_eco ECO_CLOCK_SPLIT=0 ECO_DATA_SPLIT=0 ECO_NEIGHBOUR_UM=0.2)
	touch $@

# Give every open spare output a V1 via and an M2 patch of its own, so that
# the respin changes nothing through M1
$(PARTITION_BUILD)/spare_landings.key: $(PARTITION_BUILD)/8_2_route_eco.odb FORCE
	@$(call content_key,,$(PARTITION_BUILD)/8_2_route_eco.odb flow/scripts/spare_landings.tcl flow/scripts/pin_shapes.tcl $(PARTITION_BACKEND_COMMON))

$(PARTITION_BUILD)/8_3_spare_landings.odb: $(PARTITION_BUILD)/spare_landings.key
	@echo "spare landings mpa_partition: log in $(PARTITION_BUILD)/orfs/logs"
	$(call openroad_stage,$(PARTITION_BACKEND),$(PARTITION_BUILD),flow/scripts/spare_landings.tcl,8_3_spare_landings)

$(PARTITION_BUILD)/final.key: $(PARTITION_BUILD)/8_3_spare_landings.odb FORCE
	@$(call content_key,,$(PARTITION_BUILD)/8_3_spare_landings.odb flow/scripts/final.tcl flow/scripts/extraction.tcl scripts/clock_report.tcl $(PARTITION_BACKEND_COMMON) $(partition_SDC))

$(PARTITION_BUILD)/final.odb: $(PARTITION_BUILD)/final.key
	@echo "final mpa_partition: log in $(PARTITION_BUILD)/orfs/logs"
	$(call openroad_stage,$(PARTITION_BACKEND),$(PARTITION_BUILD),flow/scripts/final.tcl,9_final)

$(PARTITION_BUILD)/final.gds $(PARTITION_BUILD)/final.v $(PARTITION_BUILD)/final.spef: $(PARTITION_BUILD)/final.odb

scan-partition: $(PARTITION_BUILD)/5_scan.odb
cts-partition: $(PARTITION_BUILD)/6_cts.odb
global-route-partition: $(PARTITION_BUILD)/7_global_route.odb
route-partition: $(PARTITION_BUILD)/8_route.odb
route-eco-partition: $(PARTITION_BUILD)/8_2_route_eco.odb
final-partition: $(PARTITION_BUILD)/final.odb

# Hold the stitched chains to the scan targets
check-scan-partition: $(PARTITION_BUILD)/5_scan.odb
	$(OPENROAD_EXE) -python -no_splash -threads 1 -exit \
		scripts/check_floorplan.py mpa_partition $(PARTITION_CONFIG) $(PARTITION_BUILD)/5_scan.odb

# Floorplan and scan checks on the routed databases
.PHONY: check-floorplan-routed
check-floorplan-routed: $(PARTITION_BUILD)/final.odb build/pitta_mpa/final.odb
	failed=""; \
	$(OPENROAD_EXE) -python -no_splash -threads 1 -exit scripts/check_floorplan.py \
		mpa_partition $(PARTITION_CONFIG) $(PARTITION_BUILD)/final.odb || failed="$$failed mpa_partition"; \
	$(OPENROAD_EXE) -python -no_splash -threads 1 -exit scripts/check_floorplan.py \
		pitta_mpa $(TOP_BACKEND) build/pitta_mpa/final.odb || failed="$$failed pitta_mpa"; \
	if [ -n "$$failed" ]; then echo "check-floorplan-routed: FAIL in$$failed"; exit 1; fi

# Skew and insertion delay of the routed partition at every corner
clock-report-partition: $(PARTITION_BUILD)/final.odb
	$(call openroad_stage,$(PARTITION_BACKEND),$(PARTITION_BUILD),scripts/clock_report.tcl,clock_report) \
		CLOCK_REPORT_DATABASE=final.odb CLOCK_REPORT_SPEF=final.spef CORNERS="slow fast typical"

# Floorplan check fault
# Holds a settings file with a wrong routing layer to the check, which must fail.
.PHONY: check-floorplan-fault
check-floorplan-fault: $(PARTITION_BUILD)/4_place.odb
	@echo "check-floorplan-fault: the check must fail on tests/cases/floorplan_fault/config.mk"
	@if $(OPENROAD_EXE) -python -no_splash -threads 1 -exit scripts/check_floorplan.py \
		mpa_partition tests/cases/floorplan_fault/config.mk $(PARTITION_BUILD)/4_place.odb; then \
		echo "check-floorplan-fault: FAIL, the check passed a wrong settings file"; exit 1; \
	else \
		echo "check-floorplan-fault: PASS, the check failed as it must"; \
	fi

# Models
.PHONY: model
model:
	bash model/murphi/run_models.sh

# Sign-off runs
# Each run gets a folder of its own, since a run empties its folder first.
# (1 level, 2 checks, 3 folder name)
SIGNOFF_CORES ?= 4
signoff_only = signoff run signoff/$(1).toml --only $(2) -j $(SIGNOFF_CORES) --out build/signoff/$(3)

.PHONY: function-partition function-top early-partition early-top
function-partition:
	$(call signoff_only,mpa_partition,lock$(comma)design$(comma)bench$(comma)coverage$(comma)mutants,function_partition)

function-top:
	$(call signoff_only,pitta_mpa,lock$(comma)design$(comma)bench$(comma)coverage$(comma)mutants,function_top)

early-partition: $(PARTITION_BUILD)/4_place.odb
	signoff run signoff/mpa_partition.toml --early $(PARTITION_BUILD)/4_place.odb -j $(SIGNOFF_CORES) --out build/signoff/early_partition

early-top: build/pitta_mpa/1_synth.v
	signoff run signoff/pitta_mpa.toml --early build/pitta_mpa/1_synth.v -j $(SIGNOFF_CORES) --out build/signoff/early_top

comma := ,

# Own checks
.PHONY: model-test fourstate reset-pulse respin-rtl boundary-check
model-test:
	python3 -m unittest -v model/test_model.py

# Registers on both sides of each partition's fill and configuration pins
boundary-check:
	scripts/boundary_check.py
	scripts/boundary_check.py --fault

fourstate:
	scripts/fourstate.sh
	scripts/fourstate.sh --fault

# One-cycle core resets in mid-traffic, each position in a run of its own so
# that a fault at one position does not hide the next.
RESET_PULSE_BUILD = build/reset_pulse
RESET_PULSE_POSITIONS = launch raster read
reset-pulse:
	@mkdir -p $(RESET_PULSE_BUILD)
	@echo "reset-pulse: building the testbench with Verilator, log in $(RESET_PULSE_BUILD)/build.log"
	@if ! verilator --binary --timing --assert -Wno-fatal -j 2 --top-module pitta_mpa_tb \
		--Mdir $(RESET_PULSE_BUILD)/obj_dir -o pitta_mpa_tb tests/fourstate/icg_model.v \
		rtl/mpa_pkg.sv rtl/common/*.sv rtl/models/*.sv rtl/partition/*.sv rtl/top/*.sv tb/*.sv \
		> $(RESET_PULSE_BUILD)/build.log 2>&1; then \
		tail -n 20 $(RESET_PULSE_BUILD)/build.log; \
		echo "RESET PULSE FAIL"; \
		exit 1; \
	fi
	@failed=""; \
	for position in $(RESET_PULSE_POSITIONS); do \
	  log=$(RESET_PULSE_BUILD)/$$position.log; \
	  case $$position in launch) case_name=full_references ;; *) case_name=reset_before ;; esac; \
	  echo "reset-pulse: +test=reset_pulse +case=$$case_name +pulse=$$position, log in $$log"; \
	  status=0; \
	  $(RESET_PULSE_BUILD)/obj_dir/pitta_mpa_tb +test=reset_pulse +case=$$case_name +pulse=$$position \
	    +period_ns=0.9433 > $$log 2>&1 || status=$$?; \
	  grep -E 'one-cycle core reset|core reset released|first command word after|BENCH (PASS|FAIL)|%Error' $$log \
	    | awk '!seen[$$0]++' || true; \
	  if [ $$status -eq 0 ] && grep -q '^BENCH PASS' $$log && ! grep -qE 'BENCH FAIL|%Error' $$log; then \
	    echo "reset-pulse: $$position passed"; \
	  else \
	    echo "reset-pulse: $$position failed"; \
	    failed="$$failed $$position"; \
	  fi; \
	done; \
	if [ -n "$$failed" ]; then \
	  echo "reset-pulse: failed at$$failed"; \
	  echo "RESET PULSE FAIL"; \
	  exit 1; \
	fi; \
	echo "RESET PULSE PASS"

respin-rtl:
	scripts/respin_rtl.sh

# Workload rate with two and four resident contexts, outside the test list
.PHONY: context-rate
context-rate:
	scripts/context_rate.sh $(NUM_CORES)

# Scan shift through every chain of a level's final netlist
.PHONY: scan-shift-partition scan-shift-top flat-timing
scan-shift-partition: $(PARTITION_BUILD)/final.odb
	scripts/scan_shift.sh mpa_partition $(PARTITION_BUILD)/final.v
	scripts/scan_shift.sh --fault mpa_partition $(PARTITION_BUILD)/final.v

scan-shift-top: build/pitta_mpa/final.v $(PARTITION_BUILD)/final.odb
	scripts/scan_shift.sh pitta_mpa build/pitta_mpa/final.v --partition $(PARTITION_BUILD)/final.v

# Flat timing across the hierarchy, each mode and corner in a session of its own
flat-timing: build/pitta_mpa/final.v $(PARTITION_BUILD)/final.odb
	failed=""; \
	for mode in func shift; do \
	  for corner in slow fast; do \
	    FLAT_TIMING="$$mode $$corner" sta -no_splash -threads 2 -exit scripts/flat_timing.tcl || failed="$$failed $$mode/$$corner"; \
	  done; \
	done; \
	if [ -n "$$failed" ]; then echo "flat-timing: FAIL in$$failed"; exit 1; fi

# Each link's worst path, timed flat and with the partition's views, in the
# functional mode at both corners, side by side in build/link_timing
.PHONY: link-timing
link-timing: build/pitta_mpa/final.v $(PARTITION_BUILD)/final.odb $(PARTITION_VIEWS_FILES)
	mkdir -p build/link_timing
	for corner in slow fast; do \
	  FLAT_TIMING="func $$corner" sta -no_splash -threads 2 -exit scripts/flat_timing.tcl > build/link_timing/flat_$$corner.txt || true; \
	  FLAT_TIMING="func $$corner --views" sta -no_splash -threads 2 -exit scripts/flat_timing.tcl > build/link_timing/views_$$corner.txt; \
	  grep -q "^FLAT TIMING \(PASS\|FAIL\)" build/link_timing/flat_$$corner.txt; \
	  for kind in flat views; do \
	    echo "== $$kind, $$corner"; sed -n '/worst path of each link/,/^$$/p' build/link_timing/$${kind}_$$corner.txt; \
	  done; \
	done | tee build/link_timing/links.txt

# Full sign-off
#
# make signoff rebuilds both levels to GDS from the committed files, runs
# every check of the signoff command at both levels, and the project's own
# scripts. Each step runs even when an earlier one fails, and the run fails
# if any did. It takes hours and runs outside CI.
#
# Once the partition's views are written, three lanes share the machine:
# the partition's checks and its respin on 4 threads beside the top's build
# on SIGNOFF_TOP_CORES, then, once both are done, the base top's checks
# beside the respin top's build and checks, each sign-off run there on 7
# threads. Every step's log is in build/signoff/steps.
SIGNOFF_TOP_CORES ?= 10
SIGNOFF_PARTITION_STEPS = signoff-partition clock-report-partition scan-shift-partition fourstate reset-pulse \
	respin-partition respin-rtl signoff-respin-partition
SIGNOFF_TOP_STEPS = signoff-top check-floorplan-routed scan-shift-top flat-timing handoff
SIGNOFF_RESPIN_TOP_STEPS = respin-top handoff-respin signoff-respin-top
SIGNOFF_STEPS = $(SIGNOFF_PARTITION_STEPS) final-top $(SIGNOFF_TOP_STEPS) $(SIGNOFF_RESPIN_TOP_STEPS)

# Run some steps one after another, each whatever the last gave, and list
# the failed ones in a file (1 steps, 2 list, 3 further settings)
signoff_lane = failed=""; \
	for step in $(1); do \
		echo "signoff: $$step started $$(date -u +%H:%M)"; \
		if $(MAKE) --no-print-directory $$step $(3) > build/signoff/steps/$$step.log 2>&1; then \
			echo "signoff: $$step passed $$(date -u +%H:%M)"; \
		else \
			echo "signoff: $$step FAILED $$(date -u +%H:%M), log in build/signoff/steps/$$step.log"; failed="$$failed $$step"; \
		fi; \
	done; \
	echo "$$failed" > $(2)

.PHONY: signoff signoff-partition signoff-top
signoff-partition: $(PARTITION_BUILD)/final.odb
	signoff run signoff/mpa_partition.toml -j $(SIGNOFF_CORES) --record --out build/signoff/partition

signoff-top: build/pitta_mpa/final.odb
	signoff run signoff/pitta_mpa.toml -j $(SIGNOFF_CORES) --record --out build/signoff/top

signoff:
	$(MAKE) final-partition
	$(MAKE) abstract-partition
	rm -rf build/signoff/steps && mkdir -p build/signoff/steps
	( $(call signoff_lane,$(SIGNOFF_PARTITION_STEPS),build/signoff/steps/partition.failed,NUM_CORES=4) ) & \
	( $(call signoff_lane,final-top,build/signoff/steps/build.failed,NUM_CORES=$(SIGNOFF_TOP_CORES)) ) & \
	wait
	if [ -n "$$(cat build/signoff/steps/build.failed)" ]; then \
		echo "signoff: the top's steps are not run, since its build failed"; \
		echo " $(SIGNOFF_TOP_STEPS) $(SIGNOFF_RESPIN_TOP_STEPS) (not run)" > build/signoff/steps/top.failed; \
	else \
		( $(call signoff_lane,$(SIGNOFF_TOP_STEPS),build/signoff/steps/top.failed,SIGNOFF_CORES=7) ) & \
		( $(call signoff_lane,$(SIGNOFF_RESPIN_TOP_STEPS),build/signoff/steps/respin_top.failed,SIGNOFF_CORES=7) ) & \
		wait; \
	fi
	@failed=$$(cat build/signoff/steps/*.failed | tr -s ' \n' '  '); \
	if [ -n "$$(echo $$failed)" ]; then echo "signoff: FAIL in $$failed"; exit 1; fi; \
	echo "signoff: every step passed"

# Tests
# make test needs only the sources. make ci adds the partition's flow
# through placement, the early sign-off runs and the floorplan check.
.PHONY: test ci
test: model-test fourstate reset-pulse boundary-check function-partition function-top

ci: test early-partition early-top check-floorplan-partition check-floorplan-fault

.PHONY: FORCE
FORCE:

# Partition abstract views
#
# The top reads the partition's LEF and one Liberty view for each corner
# (make abstract-partition). They come from the routed database and its
# extracted parasitics, one corner in each session. The rule follows the
# top's settings, whose rule from the placed database it replaces.
VIEWS_BUILD ?= build/views
ABSTRACT_SOURCE := $(PARTITION_BUILD)/final.odb
PARTITION_VIEWS_FILES = $(addprefix $(VIEWS_BUILD)/,mpa_partition.lef mpa_partition_slow.lib mpa_partition_fast.lib mpa_partition_typical.lib)

-include flow/top.mk

$(VIEWS_BUILD)/views.key: $(PARTITION_BUILD)/final.odb FORCE
	@$(call content_key,,$(PARTITION_BUILD)/final.odb $(PARTITION_BUILD)/final.spef flow/scripts/abstract_partition.tcl flow/scripts/views.tcl $(PARTITION_BACKEND_COMMON) constraints/mpa_partition.func.sdc)

$(PARTITION_VIEWS_FILES) &: $(VIEWS_BUILD)/views.key
	@echo "abstract mpa_partition: views from $(PARTITION_BUILD)/final.odb, the three corners side by side"
	$(call each_corner,$(PARTITION_BACKEND),$(PARTITION_BUILD),flow/scripts/abstract_partition.tcl,abstract_,VIEWS_BUILD=$(abspath $(VIEWS_BUILD)))

.PHONY: abstract-partition
abstract-partition: $(PARTITION_VIEWS_FILES)

# Hand-off views
#
# make handoff gathers each level's GDS, LEF, Liberty at every corner,
# netlist, SPEF and constraints in build/handoff/LEVEL.
HANDOFF_BUILD ?= build/handoff
.PHONY: handoff
handoff: $(PARTITION_VIEWS_FILES) $(TOP_VIEWS_FILES)
	rm -rf $(HANDOFF_BUILD)/mpa_partition $(HANDOFF_BUILD)/pitta_mpa
	mkdir -p $(HANDOFF_BUILD)/mpa_partition $(HANDOFF_BUILD)/pitta_mpa
	cp $(PARTITION_BUILD)/final.gds $(PARTITION_BUILD)/final.v $(PARTITION_BUILD)/final.spef \
		$(PARTITION_VIEWS_FILES) constraints/mpa_partition.func.sdc constraints/mpa_partition.shift.sdc \
		$(HANDOFF_BUILD)/mpa_partition/
	cp $(TOP_BUILD)/final.gds $(TOP_BUILD)/final.v $(TOP_BUILD)/final.spef \
		$(TOP_VIEWS_FILES) constraints/pitta_mpa.func.sdc constraints/pitta_mpa.shift.sdc \
		$(HANDOFF_BUILD)/pitta_mpa/
	@echo "handoff: views of both levels in $(HANDOFF_BUILD)"

# Respin ECO of the partition
-include eco/respin/respin.mk

# Respin views, top level and hand-off
-include eco/respin/respin_top.mk
