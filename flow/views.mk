VIEWS_DIR ?= $(FLOW_ROOT)/build/views
VIEW_CORNERS := SS TT FF
VIEW_MODES := func shift
VIEW_RUN = $(FLOW_ENV) VIEWS_DIR=$(VIEWS_DIR) LEVEL=$(LEVEL) openroad -no_init -no_splash -exit -threads $(FLOW_THREADS)

.PHONY: views views_clean check_views check_views_selftest release_view_names

VIEW_FILES := $(VIEWS_DIR)/$(LEVEL).gds $(VIEWS_DIR)/$(LEVEL).lef $(VIEWS_DIR)/$(LEVEL).v \
	$(VIEWS_DIR)/$(LEVEL)_scan_chains.txt \
	$(foreach corner,$(VIEW_CORNERS),$(VIEWS_DIR)/$(LEVEL)_$(corner).lib $(VIEWS_DIR)/$(LEVEL)_$(corner).spef) \
	$(foreach mode,$(VIEW_MODES),$(foreach corner,$(VIEW_CORNERS),$(VIEWS_DIR)/$(LEVEL)_$(mode)_$(corner).sdc))

views: $(VIEW_FILES)

# the top cell takes the level's name; the kit's cells and the SRAM keep theirs
$(VIEWS_DIR)/$(LEVEL).gds: $(FLOW_DIR)/final.gds $(FLOW_SCRIPTS)/gds_view.py
	mkdir -p $(VIEWS_DIR)
	$(PYTHON_EXE) $(FLOW_SCRIPTS)/gds_view.py $< $@ $(LEVEL)

$(VIEWS_DIR)/$(LEVEL)_scan_chains.txt: $(FLOW_DIR)/scan_chains.txt
	mkdir -p $(VIEWS_DIR)
	cp $< $@

$(VIEWS_DIR)/$(LEVEL).lef: $(FLOW_DIR)/final.odb $(FLOW_SCRIPTS)/views.tcl
	mkdir -p $(VIEWS_DIR)/logs
	VIEW=lef $(VIEW_RUN) $(FLOW_SCRIPTS)/views.tcl \
		> $(VIEWS_DIR)/logs/lef.log 2>&1 || (tail -40 $(VIEWS_DIR)/logs/lef.log; exit 1)

$(VIEWS_DIR)/$(LEVEL).v: $(FLOW_DIR)/final.odb $(FLOW_SCRIPTS)/views.tcl
	mkdir -p $(VIEWS_DIR)/logs
	VIEW=netlist $(VIEW_RUN) $(FLOW_SCRIPTS)/views.tcl \
		> $(VIEWS_DIR)/logs/netlist.log 2>&1 || (tail -40 $(VIEWS_DIR)/logs/netlist.log; exit 1)

# one extraction writes the file of every corner
$(foreach corner,$(VIEW_CORNERS),$(VIEWS_DIR)/$(LEVEL)_$(corner).spef) &: $(FLOW_DIR)/final.odb $(FLOW_SCRIPTS)/views.tcl
	mkdir -p $(VIEWS_DIR)/logs
	VIEW=spef $(VIEW_RUN) $(FLOW_SCRIPTS)/views.tcl \
		> $(VIEWS_DIR)/logs/spef.log 2>&1 || (tail -40 $(VIEWS_DIR)/logs/spef.log; exit 1)

$(VIEWS_DIR)/$(LEVEL)_%.lib: $(VIEWS_DIR)/$(LEVEL)_%.spef $(FLOW_DIR)/final.odb $(FLOW_SCRIPTS)/views.tcl \
		$(FLOW_ROOT)/flow/constraints/func.sdc
	mkdir -p $(VIEWS_DIR)/logs
	VIEW=lib VIEW_CORNER=$* $(VIEW_RUN) $(FLOW_SCRIPTS)/views.tcl \
		> $(VIEWS_DIR)/logs/lib_$*.log 2>&1 || (tail -40 $(VIEWS_DIR)/logs/lib_$*.log; exit 1)

# One session for each mode and corner, because the port delays carry the clock latency of
# their corner.
$(VIEWS_DIR)/$(LEVEL)_%.sdc: $(foreach corner,$(VIEW_CORNERS),$(VIEWS_DIR)/$(LEVEL)_$(corner).spef) \
		$(FLOW_DIR)/final.odb $(FLOW_SCRIPTS)/sdc_view.tcl $(foreach mode,$(VIEW_MODES),$(FLOW_ROOT)/flow/constraints/$(mode).sdc)
	mkdir -p $(VIEWS_DIR)/logs
	VIEW_MODE=$(firstword $(subst _, ,$*)) VIEW_CORNER=$(lastword $(subst _, ,$*)) $(VIEW_RUN) $(FLOW_SCRIPTS)/sdc_view.tcl \
		> $(VIEWS_DIR)/logs/sdc_$*.log 2>&1 || (tail -40 $(VIEWS_DIR)/logs/sdc_$*.log; exit 1)

CHECK_VIEWS_DIR ?= $(FLOW_ROOT)/build/check_views
CHECK_VIEWS_RUN = $(FLOW_ENV) LEVEL=$(LEVEL) /usr/bin/time -f "wall %e s, peak memory %M kB" openroad -no_init -no_splash -exit -threads 1
CHECK_VIEWS_FLAT := $(foreach corner,$(VIEW_CORNERS),$(CHECK_VIEWS_DIR)/flat_$(corner).txt)

# The released levels' netlist modules and GDS cells with a digest of each, which the names
# of every other level's views are held to, so that a chip holding them gets no two different
# modules or cells of one name. Written from the views of runs 32 and 34 (release 1.2.1). A level is
# not held to its own earlier release, which its new views replace.
RELEASE_NAMES_malbork_csf := $(FLOW_ROOT)/flow/release_view_names.txt
RELEASE_NAMES_malbork_csf_x16 := $(FLOW_ROOT)/flow/release_view_names_x16.txt
ifeq ($(LEVEL),malbork_csf)
RELEASE_LEVEL := malbork_csf_x16
RELEASE_VIEW_NAMES := $(RELEASE_NAMES_malbork_csf_x16)
else ifeq ($(LEVEL),malbork_csf_x16)
RELEASE_LEVEL := malbork_csf
RELEASE_VIEW_NAMES := $(RELEASE_NAMES_malbork_csf)
else
RELEASE_LEVEL := malbork_csf
RELEASE_VIEW_NAMES := $(RELEASE_NAMES_malbork_csf) $(RELEASE_NAMES_malbork_csf_x16)
endif
VIEW_NAMES_RUN = $(PYTHON_EXE) $(FLOW_ROOT)/scripts/view_names.py

release_view_names: views
	test -n "$(RELEASE_NAMES_$(LEVEL))"
	$(VIEW_NAMES_RUN) list --level $(LEVEL) --views $(VIEWS_DIR) --output $(RELEASE_NAMES_$(LEVEL))

# flat timing of the final database, one corner a session and the three side by side
$(CHECK_VIEWS_FLAT) &: $(FLOW_DIR)/final.odb $(foreach corner,$(VIEW_CORNERS),$(VIEWS_DIR)/$(LEVEL)_$(corner).spef) \
		$(FLOW_ROOT)/flow/constraints/func.sdc $(FLOW_ROOT)/scripts/check_views_flat.tcl $(FLOW_SCRIPTS)/libraries.tcl
	mkdir -p $(CHECK_VIEWS_DIR)/logs
	set --; \
	for corner in $(VIEW_CORNERS); do \
		CHECK_CORNER=$$corner CHECK_FIGURES=$(CHECK_VIEWS_DIR)/flat_$$corner.txt VIEWS_DIR=$(VIEWS_DIR) \
			$(CHECK_VIEWS_RUN) $(FLOW_ROOT)/scripts/check_views_flat.tcl \
			> $(CHECK_VIEWS_DIR)/logs/flat_$$corner.log 2>&1 & \
		set -- "$$@" $$!; \
	done; \
	status=0; \
	for corner in $(VIEW_CORNERS); do \
		wait $$1 || { status=1; tail -20 $(CHECK_VIEWS_DIR)/logs/flat_$$corner.log; }; \
		tail -2 $(CHECK_VIEWS_DIR)/logs/flat_$$corner.log; \
		shift; \
	done; \
	exit $$status

# names once for the level, then each corner's Liberty and each mode's constraints in a
# session of their own
check_views: views $(CHECK_VIEWS_FLAT)
	status=0; \
	log=$(CHECK_VIEWS_DIR)/logs/view_names.log; \
	$(VIEW_NAMES_RUN) check --level $(LEVEL) --views $(VIEWS_DIR) --release-list $(RELEASE_VIEW_NAMES) \
		> $$log 2>&1 || status=1; \
	grep -E '^(PASS|FAIL|view_names)' $$log; \
	grep -q '^view_names' $$log || tail -20 $$log; \
	for corner in $(VIEW_CORNERS); do \
		for mode in $(VIEW_MODES); do \
			log=$(CHECK_VIEWS_DIR)/logs/views_$${corner}_$$mode.log; \
			CHECK_CORNER=$$corner CHECK_MODE=$$mode CHECK_DIR=$(CHECK_VIEWS_DIR) \
				CHECK_FIGURES=$(CHECK_VIEWS_DIR)/flat_$$corner.txt VIEWS_DIR=$(VIEWS_DIR) \
				$(CHECK_VIEWS_RUN) $(FLOW_ROOT)/scripts/check_views.tcl > $$log 2>&1 || status=1; \
			grep -E '^(PASS|FAIL|check_views)' $$log; \
			grep -q '^check_views' $$log || tail -20 $$log; \
		done; \
	done; \
	exit $$status

# The check must fail on a LEF without fill_data[17], on a Liberty whose req_valid setup
# and hold are 20 ps over the flat figures, and on a netlist whose top module takes release
# 1.0's name with other content.
CHECK_VIEWS_FAULT := $(CHECK_VIEWS_DIR)/selftest

check_views_selftest: views $(CHECK_VIEWS_FLAT)
	rm -rf $(CHECK_VIEWS_FAULT) && mkdir -p $(CHECK_VIEWS_FAULT)/views $(CHECK_VIEWS_FAULT)/names
	for view in $(LEVEL).gds $(LEVEL).v $(LEVEL)_SS.spef $(LEVEL)_func_SS.sdc; do \
		ln -s $(VIEWS_DIR)/$$view $(CHECK_VIEWS_FAULT)/views/$$view; \
	done
	awk '/^  PIN fill_data\[17\]$$/ {skip = 1} !skip {print} /^  END fill_data\[17\]$$/ {skip = 0}' \
		$(VIEWS_DIR)/$(LEVEL).lef > $(CHECK_VIEWS_FAULT)/views/$(LEVEL).lef
	awk 'index($$0, "pin(\"req_valid\")") {pin = 1} pin && /(setup|hold)_rising/ {check = 1} \
		check && /rise_constraint/ {rise = 1} \
		rise && /values\(/ {match($$0, /[-0-9.]+/); \
			$$0 = substr($$0, 1, RSTART - 1) sprintf("%.5f", substr($$0, RSTART, RLENGTH) + 20) substr($$0, RSTART + RLENGTH); \
			check = 0; rise = 0} /^    }$$/ {pin = 0} {print}' \
		$(VIEWS_DIR)/$(LEVEL)_SS.lib > $(CHECK_VIEWS_FAULT)/views/$(LEVEL)_SS.lib
	if CHECK_CORNER=SS CHECK_MODE=func CHECK_DIR=$(CHECK_VIEWS_FAULT) CHECK_FIGURES=$(CHECK_VIEWS_DIR)/flat_SS.txt \
		VIEWS_DIR=$(CHECK_VIEWS_FAULT)/views $(CHECK_VIEWS_RUN) $(FLOW_ROOT)/scripts/check_views.tcl \
		> $(CHECK_VIEWS_FAULT)/check_views.log 2>&1; then \
		echo "check_views passed a LEF without a pin and a Liberty 20 ps off"; exit 1; fi
	grep -E '^(FAIL|check_views)' $(CHECK_VIEWS_FAULT)/check_views.log
	grep -q '^FAIL pin_names_SS: .*fill_data\[17\] not in the LEF' $(CHECK_VIEWS_FAULT)/check_views.log
	grep -q '^FAIL setup_SS: .*req_valid rise differs by 20.00 ps' $(CHECK_VIEWS_FAULT)/check_views.log
	grep -q '^FAIL hold_SS: .*req_valid rise differs by 20.00 ps' $(CHECK_VIEWS_FAULT)/check_views.log
	for view in $(filter-out $(LEVEL).v,$(notdir $(filter $(VIEWS_DIR)/%,$(VIEW_FILES)))); do \
		ln -s $(VIEWS_DIR)/$$view $(CHECK_VIEWS_FAULT)/names/$$view; \
	done
	awk 'NR == 1 {sub(/^module [^ ]+ /, "module $(RELEASE_LEVEL) ")} !added && /^ *wire / {print " wire selftest_wire;"; added = 1} \
		{print}' $(VIEWS_DIR)/$(LEVEL).v > $(CHECK_VIEWS_FAULT)/names/$(LEVEL).v
	if $(VIEW_NAMES_RUN) check --level $(LEVEL) --views $(CHECK_VIEWS_FAULT)/names --release-list $(RELEASE_VIEW_NAMES) \
		> $(CHECK_VIEWS_FAULT)/view_names.log 2>&1; then \
		echo "view_names passed a netlist module of $(RELEASE_LEVEL)'s name with other content"; exit 1; fi
	grep -E '^(FAIL|view_names)' $(CHECK_VIEWS_FAULT)/view_names.log
	grep -q '^FAIL module_names: .*other content: $(RELEASE_LEVEL)$$' $(CHECK_VIEWS_FAULT)/view_names.log

views_clean:
	rm -rf $(VIEWS_DIR)
