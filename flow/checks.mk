CHECK_RUN = $(FLOW_ENV) openroad -no_init -no_splash -exit -threads 4

.PHONY: check_layout check_layout_selftest check_clocks check_clocks_selftest check_power_sources check_power_sources_selftest \
	unit_map eco_groups

check_layout: $(FLOW_DIR)/final.odb $(FLOW_DIR)/place.odb $(VIEWS_DIR)/$(LEVEL)_SS.spef
	CHECK_ODB=$(FLOW_DIR)/final.odb CHECK_START_ODB=$(FLOW_DIR)/place.odb \
		CHECK_SPEF=$(VIEWS_DIR)/$(LEVEL)_SS.spef $(CHECK_RUN) $(FLOW_ROOT)/scripts/check_layout.tcl

# the check must fail on a copy of the final design with one logic cell moved into the keep-out
check_layout_selftest: $(FLOW_DIR)/final.odb $(FLOW_DIR)/place.odb $(VIEWS_DIR)/$(LEVEL)_SS.spef
	printf '%s\n' 'read_db $(FLOW_DIR)/final.odb' \
		'set block [ord::get_db_block]' \
		'foreach blockage [$$block getBlockages] {' \
		'  if {![$$blockage isSoft]} {' \
		'    set box [$$blockage getBBox]' \
		'  }' \
		'}' \
		'foreach inst [$$block getInsts] {' \
		'  if {[[$$inst getMaster] getType] eq "CORE"} {' \
		'    $$inst setLocation [expr {([$$box xMin] + [$$box xMax]) / 2}] [expr {([$$box yMin] + [$$box yMax]) / 2}]' \
		'    break' \
		'  }' \
		'}' \
		'write_db $(FLOW_DIR)/moved_cell.odb' > $(FLOW_DIR)/move_cell.tcl
	openroad -no_init -no_splash -exit $(FLOW_DIR)/move_cell.tcl > /dev/null
	if CHECK_ODB=$(FLOW_DIR)/moved_cell.odb CHECK_START_ODB=$(FLOW_DIR)/place.odb \
		CHECK_SPEF=$(VIEWS_DIR)/$(LEVEL)_SS.spef $(CHECK_RUN) $(FLOW_ROOT)/scripts/check_layout.tcl \
		> $(FLOW_DIR)/moved_cell.log 2>&1; then \
		echo "check_layout passed a cell in the keep-out"; exit 1; fi
	grep '^FAIL keepout_cells' $(FLOW_DIR)/moved_cell.log
	rm -f $(FLOW_DIR)/moved_cell.odb $(FLOW_DIR)/move_cell.tcl $(FLOW_DIR)/moved_cell.log

check_clocks: $(FLOW_DIR)/final.odb $(foreach corner,SS TT FF,$(VIEWS_DIR)/$(LEVEL)_$(corner).spef)
	mkdir -p $(FLOW_DIR)/logs
	status=0; \
	for corner in SS TT FF; do \
		CHECK_ODB=$(FLOW_DIR)/final.odb CHECK_CORNER=$$corner CHECK_SPEF=$(VIEWS_DIR)/$(LEVEL)_$$corner.spef \
			$(CHECK_RUN) $(FLOW_ROOT)/scripts/check_clocks.tcl \
			> $(FLOW_DIR)/logs/check_clocks_$$corner.log 2>&1 || status=1; \
		grep -E '^(PASS|FAIL|check_clocks)' $(FLOW_DIR)/logs/check_clocks_$$corner.log; \
	done; \
	exit $$status

# the check must fail on the placed design, which has no clock tree yet
check_clocks_selftest: $(FLOW_DIR)/place.odb
	if CHECK_ODB=$(FLOW_DIR)/place.odb $(CHECK_RUN) $(FLOW_ROOT)/scripts/check_clocks.tcl \
		> $(FLOW_DIR)/untreed_clocks.log 2>&1; then \
		echo "check_clocks passed a design without a clock tree"; exit 1; fi
	grep '^FAIL tree_clk' $(FLOW_DIR)/untreed_clocks.log
	rm -f $(FLOW_DIR)/untreed_clocks.log

# the committed feed points must be those of the power grid just built
check_power_sources: $(FLOW_DIR)/pdn.odb
	SOURCES_ODB=$(FLOW_DIR)/pdn.odb SOURCES_OUT=$(FLOW_DIR)/sources.toml \
		openroad -no_init -no_splash -exit $(FLOW_ROOT)/scripts/power_sources.tcl
	diff $(FLOW_ROOT)/signoff/$(LEVEL).sources.toml $(FLOW_DIR)/sources.toml

# the comparison must fail on a copy of the feed points with one point moved
check_power_sources_selftest: $(FLOW_DIR)/pdn.odb
	sed '0,/\["M9", /s/\["M9", /["M9", 1/' $(FLOW_ROOT)/signoff/$(LEVEL).sources.toml > $(FLOW_DIR)/sources_moved.toml
	SOURCES_ODB=$(FLOW_DIR)/pdn.odb SOURCES_OUT=$(FLOW_DIR)/sources.toml \
		openroad -no_init -no_splash -exit $(FLOW_ROOT)/scripts/power_sources.tcl > /dev/null
	if diff -q $(FLOW_DIR)/sources_moved.toml $(FLOW_DIR)/sources.toml; then \
		echo "check_power_sources passed a moved feed point"; exit 1; fi
	rm -f $(FLOW_DIR)/sources_moved.toml

# unit map of the database of UNIT_MAP_STAGE or UNIT_MAP_ODB (default the placed one),
# which is only read and never built
UNIT_MAP_STAGE ?= place
UNIT_MAP_ODB ?= $(FLOW_DIR)/$(UNIT_MAP_STAGE).odb
ifeq ($(UNIT_MAP_STAGE),final)
UNIT_MAP_SWAPS ?= $(dir $(UNIT_MAP_ODB))reports/eco_swaps.txt
UNIT_MAP_DRAW ?= --fill-cells --outline-sram
endif
UNIT_MAP_PARTS ?= {SRAM pin registers} {^g_bank.*/(addr|ce|we|wdata)_q} \
	{read-data registers} {^g_bank.*/rdata_q} {read-data NW pair} {^g_bank\[[01]\].*/rdata_q} \
	{read-data NE pair} {^g_bank\[[23]\].*/rdata_q} {read-data SW pair} {^g_bank\[[45]\].*/rdata_q} \
	{read-data SE pair} {^g_bank\[[67]\].*/rdata_q} {fill registers} {^u_tile_tags/fill_q_}
UNIT_MAP_TITLE ?= $(LEVEL), $(UNIT_MAP_ODB)
UNIT_MAP_OUT = $(FLOW_DIR)/reports/unit_map_$(basename $(notdir $(UNIT_MAP_ODB)))

unit_map:
	mkdir -p $(FLOW_DIR)/reports
	CHECK_ODB=$(UNIT_MAP_ODB) UNIT_MAP_CSV=$(UNIT_MAP_OUT).csv UNIT_MAP_PARTS='$(UNIT_MAP_PARTS)' \
		UNIT_MAP_SWAPS=$(UNIT_MAP_SWAPS) \
		openroad -no_init -no_splash -exit -threads 1 $(FLOW_ROOT)/scripts/unit_map.tcl \
		> $(UNIT_MAP_OUT).txt 2>&1 || (cat $(UNIT_MAP_OUT).txt; exit 1)
	cat $(UNIT_MAP_OUT).txt
	$(PYTHON) $(FLOW_ROOT)/scripts/unit_map.py $(UNIT_MAP_OUT).csv $(UNIT_MAP_OUT).png 900 "$(UNIT_MAP_TITLE)" \
		$(UNIT_MAP_DRAW)

# ECO swaps by path group, a report on the routed database that builds nothing
ECO_TARGET := $(shell sed -n 's/^set eco_setup_target *//p' $(FLOW_SCRIPTS)/eco.tcl)
eco_groups:
	ECO_TARGET=$(ECO_TARGET) $(FLOW_ENV) openroad -no_init -no_splash -exit -threads 2 \
		$(FLOW_ROOT)/scripts/eco_groups.tcl > $(FLOW_DIR)/reports/eco_groups.log 2>&1 \
		|| (tail -20 $(FLOW_DIR)/reports/eco_groups.log; exit 1)
	grep '^eco_groups:' $(FLOW_DIR)/reports/eco_groups.log | tee $(FLOW_DIR)/reports/eco_groups.txt

# The compact level's synthesized netlist is malbork_csf_x16's byte for byte. The digest of
# malbork_csf_x16's netlist is committed, written by make netlist_digest LANES=16 from that
# level's build, and the check compares the compact level's netlist with it.
NETLIST_DIGEST := $(FLOW_ROOT)/flow/malbork_csf_x16_synth.sha256
NETLIST_DIGEST_RUN = $(PYTHON_EXE) $(FLOW_ROOT)/scripts/netlist_digest.py

.PHONY: netlist_digest check_netlist check_netlist_selftest

netlist_digest: $(FLOW_DIR)/synth.v
	test "$(LEVEL)" = malbork_csf_x16
	$(NETLIST_DIGEST_RUN) write $< $(NETLIST_DIGEST)

check_netlist: $(FLOW_DIR)/synth.v
	$(NETLIST_DIGEST_RUN) check $< $(NETLIST_DIGEST)

# the check must fail on a copy of the netlist with one cell's name changed
check_netlist_selftest: $(FLOW_DIR)/synth.v
	sed '0,/ INVx1_ASAP7_75t_R / s// INVx2_ASAP7_75t_R /' $< > $(FLOW_DIR)/synth_changed.v
	! cmp -s $< $(FLOW_DIR)/synth_changed.v
	if $(NETLIST_DIGEST_RUN) check $(FLOW_DIR)/synth_changed.v $(NETLIST_DIGEST); then \
		echo "check_netlist passed a changed netlist"; exit 1; fi
	rm -f $(FLOW_DIR)/synth_changed.v
