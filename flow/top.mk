TOP_REPORTS := $(TOP_DIR)/reports
TOP_NETLIST ?= $(TOP_DIR)/1_synth.v
SLICE_VIEWS ?= $(SLICE_DIR)
SLICE_VIEW_FILES = $(SLICE_VIEWS)/crx_slice.lef $(SLICE_VIEWS)/crx_slice_SS.lib $(SLICE_VIEWS)/crx_slice_FF.lib
TOP_SDC := constraints/thurso_crx_func.sdc constraints/thurso_crx_shift.sdc

# flavours that repair may use at the top; SLVT only where timing needs it
TOP_VT ?= LVT RVT

# settings the top scripts read
export TOP_DIR TOP_NETLIST SLICE_VIEWS RAM_LEF RAM_LIB TOP_SDC TOP_VT

.PHONY: top-floorplan top-pins top-notch-order top-pdn top-place check-floorplan \
        check-floorplan-top check-floorplan-slice clean-top

# top floorplan
$(TOP_DIR)/2_1_floorplan.stamp: $(TOP_NETLIST) $(SLICE_VIEW_FILES) FORCE
	$(call write_stamp,$(TOP_NETLIST) $(SLICE_VIEW_FILES) flow/top/floorplan.tcl,$(TOOL_VERSIONS))

$(TOP_DIR)/2_1_floorplan.odb: $(TOP_DIR)/2_1_floorplan.stamp $(SS_LIBS)
	$(OPENROAD_RUN) -log $(TOP_DIR)/2_1_floorplan.log flow/top/floorplan.tcl

top-floorplan: $(TOP_DIR)/2_1_floorplan.odb

# top pins and the notch pin order
$(TOP_DIR)/2_2_pins.stamp: $(TOP_DIR)/2_1_floorplan.odb FORCE
	$(call write_stamp,$< flow/top/pins.tcl,$(TOOL_VERSIONS))

$(TOP_DIR)/2_2_pins.odb $(TOP_DIR)/notch_pin_order.txt &: $(TOP_DIR)/2_2_pins.stamp
	$(OPENROAD_RUN) -log $(TOP_DIR)/2_2_pins.log flow/top/pins.tcl

top-pins: $(TOP_DIR)/2_2_pins.odb

top-notch-order: $(TOP_DIR)/notch_pin_order.txt
	@echo "$< holds $$(wc -l < $<) pins"

# top power grid
$(TOP_DIR)/2_3_pdn.stamp: $(TOP_DIR)/2_2_pins.odb FORCE
	$(call write_stamp,$< flow/top/pdn.tcl,$(TOOL_VERSIONS))

$(TOP_DIR)/2_3_pdn.odb: $(TOP_DIR)/2_3_pdn.stamp
	$(OPENROAD_RUN) -log $(TOP_DIR)/2_3_pdn.log flow/top/pdn.tcl

top-pdn: $(TOP_DIR)/2_3_pdn.odb

# top placement
$(TOP_DIR)/3_place.stamp: $(TOP_DIR)/2_3_pdn.odb FORCE
	$(call write_stamp,$< $(SLICE_VIEW_FILES) $(TOP_SDC) flow/top/place.tcl flow/top/image.py,$(TOP_VT) $(TOOL_VERSIONS))

$(TOP_DIR)/3_place.odb: $(TOP_DIR)/3_place.stamp $(SS_LIBS)
	@mkdir -p $(TOP_REPORTS)
	$(OPENROAD_RUN) -log $(TOP_DIR)/3_place.log flow/top/place.tcl
	$(PYTHON) flow/top/image.py $(TOP_DIR)/3_place.def $(TOP_REPORTS)/3_place.png \
	  $(TECH_LEF) $(CELL_LEFS) $(RAM_LEF) $(SLICE_VIEWS)/crx_slice.lef

top-place: $(TOP_DIR)/3_place.odb
	@cat $(TOP_REPORTS)/3_place_summary.rpt

# floorplan and scan targets
# CI holds the slice at its global placement and the top at its power grid,
# where every cell but the fixed ones is still unplaced.
TOP_CHECK_DB ?= $(TOP_DIR)/3_place.odb
TOP_CHECK_STAGE ?= placement

check-floorplan-top: $(TOP_CHECK_DB)
	CHECK_LEVEL=top CHECK_STAGE=$(TOP_CHECK_STAGE) CHECK_DB=$< \
	$(OPENROAD_RUN) -log $(TOP_DIR)/check_floorplan.log flow/check_floorplan.tcl

check-floorplan-slice: $(SLICE_CI_DIR)/3_1_global_place.odb
	CHECK_LEVEL=slice CHECK_STAGE=placement CHECK_DB=$< \
	$(OPENROAD_RUN) -log $(SLICE_CI_DIR)/check_floorplan.log flow/check_floorplan.tcl

check-floorplan: check-floorplan-slice
	$(MAKE) check-floorplan-top TOP_CHECK_DB=$(TOP_DIR)/2_3_pdn.odb TOP_CHECK_STAGE=floorplan

clean-top:
	rm -f $(TOP_DIR)/2_* $(TOP_DIR)/3_* $(TOP_DIR)/notch_pin_order.txt
	rm -f $(TOP_REPORTS)/2_* $(TOP_REPORTS)/3_*
