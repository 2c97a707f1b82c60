include flow/common.mk

SLICE_DIR := $(BUILD)/crx_slice
SLICE_REPORTS := $(SLICE_DIR)/reports
TOP_DIR := $(BUILD)/thurso_crx

# flavours that repair may use in the slice, SLVT only on paths that need it
SLICE_VT ?= LVT RVT SLVT

# settings the flow scripts read
export PLATFORM_DIR SLICE_DIR SS_LIBS FF_LIBS TT_LIBS TECH_LEF CELL_LEFS SLICE_VT

.PHONY: all slice-synth slice-floorplan slice-place slice-abstract ci-slice top-synth \
        slice-sizing clean-slice

all: slice-abstract

.DELETE_ON_ERROR:

# slice synthesis
$(SLICE_DIR)/1_synth.stamp: FORCE
	$(call write_stamp,$(SLICE_RTL) flow/synth_slice.tcl flow/synth_map.tcl,$(SYNTH_DELAY) $(SYNTH_VT) $(TOOL_VERSIONS))

$(SLICE_DIR)/1_synth.v: $(SLICE_DIR)/1_synth.stamp $(SYNTH_LIBS)
	@mkdir -p $(SLICE_REPORTS)
	RTL_FILES="$(SLICE_RTL)" SYNTH_LIBS="$(SYNTH_LIBS)" DFF_LIB=$(SYNTH_DFF_LIB) \
	SYNTH_DELAY=$(SYNTH_DELAY) OUT_DIR=$(SLICE_DIR) \
	$(YOSYS) -q -l $(SLICE_DIR)/1_synth.log -c flow/synth_slice.tcl

slice-synth: $(SLICE_DIR)/1_synth.v
	@cat $(SLICE_REPORTS)/1_synth_summary.rpt

# the same netlist at another NUM_TAPS, from a copy of the package, for sizing only
SIZING_TAPS ?= 3
SIZING_DIR := $(SLICE_DIR)/sizing_taps$(SIZING_TAPS)

$(SIZING_DIR)/rtl/crx_pkg.sv: rtl/crx_pkg.sv
	@mkdir -p $(@D)
	sed -E 's/(localparam int NUM_TAPS = )[0-9]+;/\1$(SIZING_TAPS);/' $< > $@
	grep -q 'NUM_TAPS = $(SIZING_TAPS);' $@

$(SIZING_DIR)/1_synth.v: $(SIZING_DIR)/rtl/crx_pkg.sv $(SLICE_DIR)/1_synth.stamp $(SYNTH_LIBS)
	@mkdir -p $(SIZING_DIR)/reports
	RTL_FILES="$< $(filter-out rtl/crx_pkg.sv,$(SLICE_RTL))" SYNTH_LIBS="$(SYNTH_LIBS)" \
	DFF_LIB=$(SYNTH_DFF_LIB) SYNTH_DELAY=$(SYNTH_DELAY) OUT_DIR=$(SIZING_DIR) \
	$(YOSYS) -q -l $(SIZING_DIR)/1_synth.log -c flow/synth_slice.tcl

slice-sizing: $(SLICE_DIR)/1_synth.v $(SIZING_DIR)/1_synth.v
	@for dir in $(SLICE_DIR) $(SIZING_DIR); do \
	  printf '%s: ' $$dir; grep -m1 'cells' $$dir/reports/1_synth_summary.rpt || exit 1; done

# slice floorplan
$(SLICE_DIR)/2_floorplan.stamp: $(SLICE_DIR)/1_synth.v FORCE
	$(call write_stamp,$< flow/slice/floorplan.tcl flow/slice/kit.tcl,$(TOOL_VERSIONS))

$(SLICE_DIR)/2_floorplan.odb: $(SLICE_DIR)/2_floorplan.stamp $(SS_LIBS)
	$(OPENROAD_RUN) -log $(SLICE_DIR)/2_floorplan.log flow/slice/floorplan.tcl

slice-floorplan: $(SLICE_DIR)/2_floorplan.odb

# slice global placement
$(SLICE_DIR)/3_1_global_place.stamp: $(SLICE_DIR)/2_floorplan.odb FORCE
	$(call write_stamp,$< flow/slice/global_place.tcl flow/slice/kit.tcl constraints/crx_slice_func.sdc,$(SLICE_VT) $(TOOL_VERSIONS))

$(SLICE_DIR)/3_1_global_place.odb: $(SLICE_DIR)/3_1_global_place.stamp
	GPL_TIMING_DRIVEN=1 GPL_DB=$@ \
	$(OPENROAD_RUN) -log $(SLICE_DIR)/3_1_global_place.log flow/slice/global_place.tcl

# slice repair and detailed placement
$(SLICE_DIR)/3_place.stamp: $(SLICE_DIR)/3_1_global_place.odb FORCE
	$(call write_stamp,$< flow/slice/place.tcl flow/slice/kit.tcl constraints/crx_slice_func.sdc,$(SLICE_VT) $(TOOL_VERSIONS))

$(SLICE_DIR)/3_place.odb: $(SLICE_DIR)/3_place.stamp
	$(OPENROAD_RUN) -log $(SLICE_DIR)/3_place.log flow/slice/place.tcl

$(SLICE_REPORTS)/3_place.png: $(SLICE_DIR)/3_place.odb flow/slice/image.tcl
	IMAGE_DB=$< IMAGE_FILE=$@ $(OPENROAD_GUI) -log $(SLICE_DIR)/3_place_image.log flow/slice/image.tcl
	test -s $@

slice-place: $(SLICE_DIR)/3_place.odb $(SLICE_REPORTS)/3_place.png
	@cat $(SLICE_REPORTS)/3_place_summary.rpt

# slice abstract for the top, one corner a session
$(SLICE_DIR)/4_abstract.stamp: $(SLICE_DIR)/6_final.odb FORCE
	$(call write_stamp,$< $(SLICE_DIR)/6_final.spef flow/slice/abstract.tcl flow/slice/kit.tcl constraints/crx_slice_func.sdc,$(TOOL_VERSIONS))

SLICE_ABSTRACT = ABSTRACT_CLOCKS=propagated ABSTRACT_DB=$(SLICE_DIR)/6_final.odb ABSTRACT_SPEF=$(SLICE_DIR)/6_final.spef ABSTRACT_DIR=$(SLICE_DIR)

$(SLICE_DIR)/crx_slice.lef $(SLICE_DIR)/crx_slice_SS.lib &: $(SLICE_DIR)/4_abstract.stamp
	$(SLICE_ABSTRACT) VIEW_CORNER=SS $(OPENROAD_RUN) -log $(SLICE_DIR)/4_abstract_SS.log flow/slice/abstract.tcl

$(SLICE_DIR)/crx_slice_TT.lib: $(SLICE_DIR)/4_abstract.stamp $(TT_LIBS)
	$(SLICE_ABSTRACT) VIEW_CORNER=TT $(OPENROAD_RUN) -log $(SLICE_DIR)/4_abstract_TT.log flow/slice/abstract.tcl

$(SLICE_DIR)/crx_slice_FF.lib: $(SLICE_DIR)/4_abstract.stamp $(FF_LIBS)
	$(SLICE_ABSTRACT) VIEW_CORNER=FF $(OPENROAD_RUN) -log $(SLICE_DIR)/4_abstract_FF.log flow/slice/abstract.tcl

slice-abstract: $(SLICE_DIR)/crx_slice.lef $(SLICE_DIR)/crx_slice_SS.lib $(SLICE_DIR)/crx_slice_TT.lib \
                $(SLICE_DIR)/crx_slice_FF.lib

# ci: synthesis, floorplan and a global placement without timing, then the flow checks
SLICE_CI_DIR := $(SLICE_DIR)/ci

$(SLICE_CI_DIR)/3_1_global_place.odb: $(SLICE_DIR)/3_1_global_place.stamp
	@mkdir -p $(@D)
	GPL_TIMING_DRIVEN=0 GPL_DB=$@ \
	$(OPENROAD_RUN) -log $(SLICE_CI_DIR)/3_1_global_place.log flow/slice/global_place.tcl

ci-slice: $(SLICE_CI_DIR)/3_1_global_place.odb
	@for sdc in $(SLICE_SDC); do \
	  mode=$$(basename $$sdc .sdc); \
	  CHECK_DB=$< CHECK_SDC=$$sdc \
	  $(OPENROAD_RUN) -log $(SLICE_CI_DIR)/$$mode.log flow/slice/checks.tcl > /dev/null \
	  || { grep 'CHECK FAILED' $(SLICE_CI_DIR)/$$mode.log; \
	       echo "ci-slice failed for $$sdc, log in $(SLICE_CI_DIR)/$$mode.log"; exit 1; }; \
	  grep 'CHECKS PASSED' $(SLICE_CI_DIR)/$$mode.log || exit 1; \
	done

# top synthesis with the slice as a black box
# Its logic is on clk_div2 and clk_div4, and its clk_core paths are register
# to register, so the mapping aims at one clk_div2 period.
TOP_SYNTH_DELAY := 1882

$(TOP_DIR)/1_synth.stamp: FORCE
	$(call write_stamp,$(SLICE_RTL) $(TOP_RTL) flow/synth_top.tcl flow/synth_map.tcl,$(TOP_SYNTH_DELAY) $(SYNTH_VT) $(TOOL_VERSIONS))

$(TOP_DIR)/1_synth.v: $(TOP_DIR)/1_synth.stamp $(SYNTH_LIBS)
	@mkdir -p $(TOP_DIR)/reports
	RTL_FILES="$(SLICE_RTL) $(TOP_RTL)" SYNTH_LIBS="$(SYNTH_LIBS)" DFF_LIB=$(SYNTH_DFF_LIB) \
	RAM_LIB=$(RAM_LIB) SYNTH_DELAY=$(TOP_SYNTH_DELAY) OUT_DIR=$(TOP_DIR) \
	$(YOSYS) -q -l $(TOP_DIR)/1_synth.log -c flow/synth_top.tcl

top-synth: $(TOP_DIR)/1_synth.v

clean-slice:
	rm -rf $(SLICE_DIR)

-include flow/slice.mk
-include flow/top.mk
-include flow/scan.mk

# The kit's liberty is unpacked before any layout stage, since a stage may
# read every corner.
LAYOUT_STAMPS := $(addprefix $(SLICE_DIR)/,3_2_scan.stamp 4_cts.stamp 5_1_grt.stamp 5_2_route.stamp \
                   5_3_eco.stamp 6_final.stamp 4_abstract.stamp) $(SLICE_CTS_VIEWS)/views.stamp \
                 $(addprefix $(TOP_DIR)/,2_1_floorplan.stamp 2_2_pins.stamp 2_3_pdn.stamp 3_place.stamp \
                   3_2_scan.stamp 4_cts.stamp 5_1_grt.stamp 5_2_route.stamp 5_3_eco.stamp 5_4_fix.stamp \
                   5_5_touch.stamp 6_final.stamp) $(TOP_UNREPAIRED)/6_final.stamp $(TOP_ECO_ONLY)/6_final.stamp \
                 $(TOP_VIEWS)/views.stamp

$(LAYOUT_STAMPS): | $(SS_LIBS) $(FF_LIBS) $(TT_LIBS)
-include flow/measure/measure.mk
-include flow/signoff.mk
-include flow/ci.mk
