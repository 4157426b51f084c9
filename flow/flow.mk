FLOW_ROOT := $(abspath $(dir $(lastword $(MAKEFILE_LIST)))..)

FLOW_HOME ?= /opt/orfs/flow
FLOW_THREADS ?= 8
FLOW_DIR ?= $(FLOW_ROOT)/build/flow
RTL_DIR ?= $(FLOW_ROOT)/rtl

FLOW_CONFIG := $(FLOW_ROOT)/flow/config.mk
FLOW_SCRIPTS := $(FLOW_ROOT)/flow/scripts
SYNTH_VT := $(shell sed -n 's/^export ASAP7_USE_VT *= *//p' $(FLOW_CONFIG))
FLOW_VT ?= RVT LVT SLVT
FLOW_RTL := $(wildcard $(RTL_DIR)/*.sv)

# the platform list is repeated because a command-line value replaces it, and DFFHQx4
# is barred because it has no scan twin for scan.tcl to swap in
FLOW_DONT_USE := *x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4_ASAP7*

ORFS_WORK := $(FLOW_DIR)/orfs
ORFS_RESULTS := $(ORFS_WORK)/results/asap7/malbork_csf/base
ORFS_MAKE := $(MAKE) -f $(FLOW_HOME)/Makefile DESIGN_CONFIG=$(FLOW_CONFIG) \
	WORK_HOME=$(ORFS_WORK) FLOW_VARIANT=base RTL_DIR=$(RTL_DIR) \
	DONT_USE_CELLS="$(FLOW_DONT_USE)" ASAP7_USE_VT="$(SYNTH_VT)" NUM_CORES=$(FLOW_THREADS) \
	$(if $(FLOW_DEFINES),VERILOG_DEFINES="$(FLOW_DEFINES)")

FLOW_ENV := FLOW_DIR=$(FLOW_DIR) FLOW_ROOT=$(FLOW_ROOT) FLOW_VT="$(FLOW_VT)" \
	FLOW_DONT_USE="$(FLOW_DONT_USE)" FLOW_HOME=$(FLOW_HOME)
OPENROAD_RUN = $(FLOW_ENV) /usr/bin/time -f "wall %e s, peak memory %M kB" \
	openroad -no_init -no_splash -exit -threads $(FLOW_THREADS)
# detailed routing's own thread count, which the derivative pins below THREADS for memory
DRT_THREADS ?= $(FLOW_THREADS)
DRT_RUN = $(FLOW_ENV) /usr/bin/time -f "wall %e s, peak memory %M kB" \
	openroad -no_init -no_splash -exit -threads $(DRT_THREADS)

.PHONY: synth floorplan scan pdn place report check_floorplan check_floorplan_selftest check_floorplan_pads_selftest flow_clean FORCE

# A stage reruns when the content of its scripts and settings changes, not their dates.
# Each stage lists its inputs in STAMP_<stage>; the stamp file is rewritten only when
# their checksums differ from the last run.
STAMP_DIR := $(FLOW_DIR)/stamps
# synthesis takes only the clock period from the SDC, which the config names
STAMP_synth := $(FLOW_RTL) $(FLOW_CONFIG)
STAMP_floorplan := $(FLOW_SCRIPTS)/floorplan.tcl $(FLOW_SCRIPTS)/libraries.tcl
STAMP_scan := $(FLOW_SCRIPTS)/scan.tcl $(FLOW_SCRIPTS)/libraries.tcl $(FLOW_SCAN_HOOKS)
STAMP_pdn := $(FLOW_SCRIPTS)/pdn.tcl $(FLOW_SCRIPTS)/libraries.tcl
FLOW_PLACE_SCRIPT ?= $(FLOW_SCRIPTS)/place.tcl
# FLOW_PLACE_SOURCES names scripts that the placement script sources in turn
STAMP_place := $(FLOW_SCRIPTS)/place.tcl $(FLOW_SCRIPTS)/libraries.tcl $(FLOW_ROOT)/flow/constraints/func.sdc \
	$(filter-out $(FLOW_SCRIPTS)/place.tcl,$(FLOW_PLACE_SCRIPT)) $(FLOW_PLACE_SOURCES)
STAMP_resize := $(FLOW_SCRIPTS)/resize.tcl $(FLOW_SCRIPTS)/libraries.tcl
STAMP_report := $(FLOW_SCRIPTS)/report.tcl $(FLOW_SCRIPTS)/libraries.tcl

$(STAMP_DIR)/%.sum: FORCE
	@mkdir -p $(@D)
	@echo "$(FLOW_VT) $(FLOW_DONT_USE)$(if $(FLOW_DEFINES), $(FLOW_DEFINES))" | cat - $(STAMP_$*) | sha256sum > $@.new
	@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; fi

FORCE:

synth: $(FLOW_DIR)/synth.v
floorplan: $(FLOW_DIR)/floorplan.odb
scan: $(FLOW_DIR)/scan.odb
pdn: $(FLOW_DIR)/pdn.odb
place: $(FLOW_DIR)/place.odb
resize: $(FLOW_DIR)/resize.odb
report: $(FLOW_DIR)/reports/place_timing.rpt

# synth.v keeps its date when synthesis gives the same netlist again, so that no later
# stage reruns for it
$(FLOW_DIR)/synth.v: $(FLOW_DIR)/synth.done
	test -f $@ || cp $(ORFS_RESULTS)/1_2_yosys.v $@

$(FLOW_DIR)/synth.done: $(STAMP_DIR)/synth.sum
	mkdir -p $(FLOW_DIR)/logs
	$(ORFS_MAKE) clean_synth
	/usr/bin/time -f "wall %e s, peak memory %M kB" $(ORFS_MAKE) synth \
		> $(FLOW_DIR)/logs/synth.log 2>&1 || (tail -40 $(FLOW_DIR)/logs/synth.log; exit 1)
	tail -1 $(FLOW_DIR)/logs/synth.log
	cmp -s $(ORFS_RESULTS)/1_2_yosys.v $(FLOW_DIR)/synth.v || cp $(ORFS_RESULTS)/1_2_yosys.v $(FLOW_DIR)/synth.v
	touch $@

$(FLOW_DIR)/floorplan.odb: $(FLOW_DIR)/synth.v $(STAMP_DIR)/floorplan.sum
	$(OPENROAD_RUN) $(FLOW_SCRIPTS)/floorplan.tcl \
		> $(FLOW_DIR)/logs/floorplan.log 2>&1 || (tail -40 $(FLOW_DIR)/logs/floorplan.log; exit 1)
	tail -1 $(FLOW_DIR)/logs/floorplan.log

$(FLOW_DIR)/scan.odb: $(FLOW_DIR)/floorplan.odb $(STAMP_DIR)/scan.sum
	$(OPENROAD_RUN) $(FLOW_SCRIPTS)/scan.tcl \
		> $(FLOW_DIR)/logs/scan.log 2>&1 || (tail -40 $(FLOW_DIR)/logs/scan.log; exit 1)
	tail -1 $(FLOW_DIR)/logs/scan.log
	$(foreach hook,$(FLOW_SCAN_HOOKS),HOOK_ODB=$(FLOW_DIR)/scan.odb $(OPENROAD_RUN) $(hook) \
		> $(FLOW_DIR)/logs/$(basename $(notdir $(hook))).log 2>&1 || (tail -40 $(FLOW_DIR)/logs/$(basename $(notdir $(hook))).log; exit 1); \
		tail -1 $(FLOW_DIR)/logs/$(basename $(notdir $(hook))).log;)

# pdn.odb keeps its date when a changed script gives the same grid again, so that no
# later stage reruns for it (pdn.done marks the run)
$(FLOW_DIR)/pdn.odb: $(FLOW_DIR)/pdn.done
	test -f $@

$(FLOW_DIR)/pdn.done: $(FLOW_DIR)/scan.odb $(STAMP_DIR)/pdn.sum
	if [ -f $(FLOW_DIR)/pdn.odb ]; then mv $(FLOW_DIR)/pdn.odb $(FLOW_DIR)/pdn_previous.odb; fi
	$(OPENROAD_RUN) $(FLOW_SCRIPTS)/pdn.tcl \
		> $(FLOW_DIR)/logs/pdn.log 2>&1 || (tail -40 $(FLOW_DIR)/logs/pdn.log; exit 1)
	tail -1 $(FLOW_DIR)/logs/pdn.log
	if cmp -s $(FLOW_DIR)/pdn.odb $(FLOW_DIR)/pdn_previous.odb; then \
		mv $(FLOW_DIR)/pdn_previous.odb $(FLOW_DIR)/pdn.odb; echo "pdn: same grid as before, pdn.odb kept"; \
	else rm -f $(FLOW_DIR)/pdn_previous.odb; fi
	touch $@

$(FLOW_DIR)/place.odb: $(FLOW_DIR)/pdn.odb $(STAMP_DIR)/place.sum
	$(OPENROAD_RUN) $(FLOW_PLACE_SCRIPT) \
		> $(FLOW_DIR)/logs/place.log 2>&1 || (tail -40 $(FLOW_DIR)/logs/place.log; exit 1)
	tail -1 $(FLOW_DIR)/logs/place.log

$(FLOW_DIR)/resize.odb: $(FLOW_DIR)/place.odb $(STAMP_DIR)/resize.sum
	$(OPENROAD_RUN) $(FLOW_SCRIPTS)/resize.tcl \
		> $(FLOW_DIR)/logs/resize.log 2>&1 || (tail -40 $(FLOW_DIR)/logs/resize.log; exit 1)
	tail -1 $(FLOW_DIR)/logs/resize.log

$(FLOW_DIR)/reports/place_timing.rpt: $(FLOW_DIR)/resize.odb $(STAMP_DIR)/report.sum
	mkdir -p $(FLOW_DIR)/reports
	$(OPENROAD_RUN) $(FLOW_SCRIPTS)/report.tcl \
		> $(FLOW_DIR)/logs/report.log 2>&1 || (tail -40 $(FLOW_DIR)/logs/report.log; exit 1)
	tail -1 $(FLOW_DIR)/logs/report.log

check_floorplan: $(FLOW_DIR)/place.odb
	CHECK_ODB=$(FLOW_DIR)/place.odb CHECK_UTILIZATION=$(PLANNED_UTILIZATION) \
		$(if $(FLOW_REGIONS),CHECK_REGIONS="$(FLOW_REGIONS)") openroad -no_init -no_splash -exit $(FLOW_ROOT)/scripts/check_floorplan.tcl

# the check must fail on a copy of the placed design with one north SRAM turned to R0
check_floorplan_selftest: $(FLOW_DIR)/place.odb
	printf '%s\n' 'read_db $(FLOW_DIR)/place.odb' \
		'foreach inst [[ord::get_db_block] getInsts] {' \
		'  if {[[$$inst getMaster] getName] eq "fakeram_256x64" && [$$inst getOrient] eq "MX"} {' \
		'    $$inst setPlacementStatus PLACED' \
		'    $$inst setOrient R0' \
		'    $$inst setPlacementStatus FIRM' \
		'    break' \
		'  }' \
		'}' \
		'write_db $(FLOW_DIR)/turned_macro.odb' > $(FLOW_DIR)/turn_macro.tcl
	openroad -no_init -no_splash -exit $(FLOW_DIR)/turn_macro.tcl > /dev/null
	if CHECK_ODB=$(FLOW_DIR)/turned_macro.odb CHECK_UTILIZATION=$(PLANNED_UTILIZATION) openroad -no_init -no_splash -exit \
		$(FLOW_ROOT)/scripts/check_floorplan.tcl; then \
		echo "check_floorplan passed a turned SRAM"; exit 1; fi
	rm -f $(FLOW_DIR)/turned_macro.odb $(FLOW_DIR)/turn_macro.tcl

# the floorplan must stop when an SRAM's strap pair lies under no bump pad: on the compact
# outline with the pairs a quarter of the core width from the centre (the design review,
# R17), in a folder of its own so that the level's floorplan is left alone
check_floorplan_pads_selftest: $(FLOW_DIR)/synth.v
	rm -rf $(FLOW_DIR)/pads_selftest && mkdir -p $(FLOW_DIR)/pads_selftest
	ln -s $(FLOW_DIR)/synth.v $(FLOW_DIR)/pads_selftest/synth.v
	test "$(OUTLINE)" = compact
	if FLOORPLAN_PAIR_OFFSET=54.7695 $(FLOW_ENV) FLOW_DIR=$(FLOW_DIR)/pads_selftest openroad -no_init -no_splash -exit \
		$(FLOW_SCRIPTS)/floorplan.tcl > $(FLOW_DIR)/pads_selftest/floorplan.log 2>&1; then \
		echo "floorplan passed SRAM pairs under no bump pad"; exit 1; fi
	grep 'no bump pad reaches' $(FLOW_DIR)/pads_selftest/floorplan.log
	rm -rf $(FLOW_DIR)/pads_selftest

flow_clean:
	rm -rf $(FLOW_DIR)
