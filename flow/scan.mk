# scan shift simulation
SCAN_SLICE_DB ?= $(SLICE_DIR)/3_2_scan.odb
SCAN_TOP_DB ?= $(TOP_DIR)/3_2_scan.odb
SCAN_SLICE_SIM := $(SLICE_DIR)/scan_sim
SCAN_TOP_SIM := $(TOP_DIR)/scan_sim
SCAN_SLICE_NETLIST ?= $(SCAN_SLICE_SIM)/shift.v
SCAN_TOP_NETLIST ?= $(SCAN_TOP_SIM)/shift.v
SCAN_BROKEN := $(SLICE_DIR)/scan_broken

.PHONY: scan-sim-slice scan-sim-top scan-sim-broken scan-stitch-renamed

$(SCAN_SLICE_SIM)/shift.v: $(SCAN_SLICE_DB) tb/scan/write_netlist.tcl
	@mkdir -p $(@D)
	NETLIST_VIEW=shift NETLIST_DB=$< NETLIST_FILE=$@ \
	$(OPENROAD_RUN) -log $(@D)/shift_netlist.log tb/scan/write_netlist.tcl

$(SCAN_TOP_SIM)/shift.v: $(SCAN_TOP_DB) tb/scan/write_netlist.tcl
	@mkdir -p $(@D)
	NETLIST_VIEW=shift NETLIST_DB=$< NETLIST_FILE=$@ \
	$(OPENROAD_RUN) -log $(@D)/shift_netlist.log tb/scan/write_netlist.tcl

scan-sim-slice: $(SCAN_SLICE_NETLIST) $(SLICE_REPORTS)/scan_chains.rpt
	tclsh tb/scan/run.tcl level=slice work=$(SCAN_SLICE_SIM) \
	  slice_netlist=$(SCAN_SLICE_NETLIST) slice_report=$(SLICE_REPORTS)/scan_chains.rpt

# the eight slices are the shift view of the one slice netlist
scan-sim-top: $(SCAN_TOP_NETLIST) $(TOP_REPORTS)/scan_chains.rpt \
              $(SCAN_SLICE_SIM)/shift.v $(SLICE_REPORTS)/scan_chains.rpt
	tclsh tb/scan/run.tcl level=top work=$(SCAN_TOP_SIM) \
	  slice_netlist=$(SCAN_SLICE_SIM)/shift.v slice_report=$(SLICE_REPORTS)/scan_chains.rpt \
	  top_netlist=$(SCAN_TOP_NETLIST) top_report=$(TOP_REPORTS)/scan_chains.rpt

# Chain 0 of the broken slice has two SI pins swapped and chain 3 is cut, so
# the bench must fail on those two chains and pass the other two.
scan-sim-broken: $(SLICE_DIR)/3_2_scan.odb $(SLICE_REPORTS)/scan_chains.rpt
	@mkdir -p $(SCAN_BROKEN)
	SCAN_DB_IN=$< SCAN_DB_OUT=$(SCAN_BROKEN)/3_2_scan.odb \
	$(OPENROAD_RUN) -log $(SCAN_BROKEN)/mutate.log tests/cases/scan_broken_chain.tcl
	NETLIST_VIEW=shift NETLIST_DB=$(SCAN_BROKEN)/3_2_scan.odb NETLIST_FILE=$(SCAN_BROKEN)/shift.v \
	$(OPENROAD_RUN) -log $(SCAN_BROKEN)/shift_netlist.log tb/scan/write_netlist.tcl
	! tclsh tb/scan/run.tcl level=slice work=$(SCAN_BROKEN) slice_netlist=$(SCAN_BROKEN)/shift.v \
	  slice_report=$(SLICE_REPORTS)/scan_chains.rpt > $(SCAN_BROKEN)/run.log
	grep -q '^SCAN FAIL chain 0 ' $(SCAN_BROKEN)/run.log
	grep -q '^SCAN FAIL chain 3 ' $(SCAN_BROKEN)/run.log
	grep -q ': 4 chains, 2 passed, 2 failed$$' $(SCAN_BROKEN)/run.log
	@echo "scan bench fails chains 0 and 3 of the broken slice"

# The stitch must stop on a top whose request synchronizer was renamed,
# because it would otherwise put that synchronizer on a chain.
SCAN_RENAMED := $(TOP_DIR)/scan_renamed

scan-stitch-renamed: $(TOP_DIR)/3_place.odb
	@mkdir -p $(SCAN_RENAMED)
	SCAN_DB_IN=$< SCAN_DB_OUT=$(SCAN_RENAMED)/3_place.odb \
	$(OPENROAD_RUN) -log $(SCAN_RENAMED)/mutate.log tests/cases/scan_renamed_sync.tcl
	! SCAN_LEVEL=top SCAN_DB_IN=$(SCAN_RENAMED)/3_place.odb SCAN_DB_OUT=$(SCAN_RENAMED)/3_2_scan.odb \
	  SCAN_REPORT=$(SCAN_RENAMED)/scan_chains.rpt \
	  $(OPENROAD_RUN) flow/scan_stitch.tcl > $(SCAN_RENAMED)/stitch.log 2>&1
	grep -q 'no flops of the synchronizer u_div2_request' $(SCAN_RENAMED)/stitch.log
	@echo "scan stitch stops on the renamed synchronizer"
