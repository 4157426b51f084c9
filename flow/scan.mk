SCAN_NETLIST ?= $(FLOW_DIR)/final.v
SCAN_CHAINS := $(FLOW_DIR)/scan_chains.txt

.PHONY: stitch scan_shift scan_shift_selftest

stitch: $(FLOW_DIR)/stitch.odb

STAMP_stitch := $(FLOW_SCRIPTS)/stitch.tcl $(FLOW_SCRIPTS)/libraries.tcl

$(FLOW_DIR)/stitch.odb: $(FLOW_DIR)/resize.odb $(STAMP_DIR)/stitch.sum
	mkdir -p $(FLOW_DIR)/logs
	$(OPENROAD_RUN) $(FLOW_SCRIPTS)/stitch.tcl \
		> $(FLOW_DIR)/logs/stitch.log 2>&1 || (tail -40 $(FLOW_DIR)/logs/stitch.log; exit 1)
	grep '^stitch:' $(FLOW_DIR)/logs/stitch.log
	tail -1 $(FLOW_DIR)/logs/stitch.log

$(SCAN_CHAINS): $(FLOW_DIR)/stitch.odb

$(FLOW_DIR)/stitch.v: $(FLOW_DIR)/stitch.odb
	printf '%s\n' 'read_db $<' 'write_verilog $@' > $(FLOW_DIR)/write_stitch_netlist.tcl
	openroad -no_init -no_splash -exit $(FLOW_DIR)/write_stitch_netlist.tcl > /dev/null
	rm -f $(FLOW_DIR)/write_stitch_netlist.tcl

scan_shift: $(SCAN_NETLIST) $(SCAN_CHAINS)
	bash $(FLOW_ROOT)/scripts/scan_shift.sh $(SCAN_NETLIST) $(SCAN_CHAINS) $(FLOW_DIR)/scan_shift

# the simulation must fail on a copy of the netlist with the scan input of the 200th flop
# of chain 7 tied low, and must name that chain
scan_shift_selftest: $(SCAN_NETLIST) $(SCAN_CHAINS)
	name=$$(awk '/^chain 7 / {found = 1; next} found && ++count == 200 {gsub(/\\/, ""); print; exit}' \
		$(SCAN_CHAINS)); \
	awk -v name="$$name" 'index($$0, " \\" name " ") {cut = 1} \
		cut && /\.SI\(/ {sub(/\.SI\([^)]*\)/, ".SI(1'\''b0)"); cut = 0} {print}' \
		$(SCAN_NETLIST) > $(FLOW_DIR)/scan_cut.v
	if [ $$(grep -c "\.SI(1'b0)" $(FLOW_DIR)/scan_cut.v) -ne 1 ]; then \
		echo "scan_shift_selftest could not cut chain 7"; exit 1; fi
	if bash $(FLOW_ROOT)/scripts/scan_shift.sh $(FLOW_DIR)/scan_cut.v $(SCAN_CHAINS) \
		$(FLOW_DIR)/scan_shift_cut > $(FLOW_DIR)/scan_shift_cut.log; then \
		cat $(FLOW_DIR)/scan_shift_cut.log; echo "scan_shift passed a cut chain"; exit 1; fi
	cat $(FLOW_DIR)/scan_shift_cut.log
	grep -q 'SCAN SHIFT FAIL chain 7 ' $(FLOW_DIR)/scan_shift_cut.log || \
		(echo "scan_shift failed without naming chain 7"; exit 1)
	rm -rf $(FLOW_DIR)/scan_cut.v $(FLOW_DIR)/scan_shift_cut $(FLOW_DIR)/scan_shift_cut.log
