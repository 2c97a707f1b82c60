TOP_REPORTS := $(TOP_DIR)/reports
TOP_NETLIST ?= $(TOP_DIR)/1_synth.v
SLICE_VIEWS ?= $(SLICE_DIR)/views_cts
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

# top from placement to GDS
# Placement, the tree and routing use the slice's tree-stage views, and the
# ECO and final stages its final views.
TOP_LEVEL = LEVEL_KIT=flow/top/kit.tcl LEVEL_DIR=$(TOP_DIR) LEVEL_SDC=constraints/thurso_crx_func.sdc

# The top's ECO is routed afresh, so it repairs with margins, see flow/eco.tcl.
TOP_ECO_MARGINS := ECO_SETUP_MARGIN=10 ECO_HOLD_MARGIN=25 ECO_SLEW_MARGIN=30

# a repair session of the top's ECO, and the shift mode's constraints
TOP_ECO_SESSION = $(TOP_LEVEL) $(TOP_ECO_MARGINS) ECO_PRE_REPAIR=flow/top/eco_clock.tcl \
	SLICE_VIEWS=$(SLICE_DIR) ECO_REPAIR_ONLY=1 ECO_BEFORE_OUT=$(TOP_DIR)/5_3_eco_before.tcl
TOP_ECO_SHIFT = LEVEL_SDC=constraints/thurso_crx_shift.sdc ECO_MODE=shift
SLICE_FINAL_VIEWS := $(SLICE_DIR)/crx_slice.lef $(SLICE_DIR)/crx_slice_SS.lib $(SLICE_DIR)/crx_slice_FF.lib

.PHONY: top-scan top-cts top-grt top-route top-eco top-fix top-touch top-final top-gds

$(TOP_DIR)/3_2_scan.stamp: $(TOP_DIR)/3_place.odb FORCE
	$(call write_stamp,$< flow/scan_stitch.tcl flow/top/kit.tcl,$(TOOL_VERSIONS))

$(TOP_DIR)/3_2_scan.odb $(TOP_REPORTS)/scan_chains.rpt &: $(TOP_DIR)/3_2_scan.stamp
	SCAN_LEVEL=top SCAN_DB_IN=$(TOP_DIR)/3_place.odb SCAN_DB_OUT=$(TOP_DIR)/3_2_scan.odb \
	SCAN_REPORT=$(TOP_REPORTS)/scan_chains.rpt \
	$(OPENROAD_RUN) -log $(TOP_DIR)/3_2_scan.log flow/scan_stitch.tcl

top-scan: $(TOP_DIR)/3_2_scan.odb

# The tree and its repair are timed at SS alone, and hold is repaired again
# at FF alone, see flow/top/hold.tcl.
$(TOP_DIR)/4_cts.stamp: $(TOP_DIR)/3_2_scan.odb FORCE
	$(call write_stamp,$< $(SLICE_VIEW_FILES) flow/top/cts.tcl flow/top/ports.tcl flow/top/names.tcl flow/top/hold.tcl flow/top/kit.tcl flow/top/layers.tcl $(TOP_SDC),$(TOP_VT) $(TOOL_VERSIONS))

$(TOP_DIR)/4_cts.odb: $(TOP_DIR)/4_cts.stamp
	STA_CORNERS=SS CTS_DB_IN=$(TOP_DIR)/3_2_scan.odb CTS_DB_OUT=$(TOP_DIR)/4_cts_setup.odb \
	$(OPENROAD_RUN) -log $(TOP_DIR)/4_cts.log flow/top/cts.tcl
	STA_CORNERS=FF HOLD_DB_IN=$(TOP_DIR)/4_cts_setup.odb HOLD_DB_OUT=$@ \
	$(OPENROAD_RUN) -log $(TOP_DIR)/4_cts_hold.log flow/top/hold.tcl

top-cts: $(TOP_DIR)/4_cts.odb

$(TOP_DIR)/5_1_grt.stamp: $(TOP_DIR)/4_cts.odb FORCE
	$(call write_stamp,$< $(SLICE_VIEW_FILES) flow/global_route.tcl $(TOP_GRT_CLOCK_SCRIPTS) flow/top/kit.tcl flow/top/layers.tcl $(TOP_SDC),$(TOP_VT) STA_CORNERS=SS $(TOOL_VERSIONS))

# repair at SS alone; the tree stage repaired hold at FF with a margin
# Late branches of the top's trees are fed again first, on the global
# route's wires (flow/top/grt_clock.tcl).
TOP_GRT_CLOCK_SCRIPTS := flow/top/grt_clock.tcl flow/top/late_branches.tcl flow/top/feeds.tcl flow/top/ports.tcl
$(TOP_DIR)/5_1_grt.odb: $(TOP_DIR)/5_1_grt.stamp
	STA_CORNERS=SS GRT_CLOCK=flow/top/grt_clock.tcl $(TOP_LEVEL) $(OPENROAD_RUN) -log $(TOP_DIR)/5_1_grt.log flow/global_route.tcl

top-grt: $(TOP_DIR)/5_1_grt.odb

# The search stood at 29 markers from iteration 7 on, all of them shorts
# with the slices' outlines, and its stubborn-tile passes took 40 GB. The
# route and the ECO's route end after iteration 7.
TOP_DROUTE_END_ITER := 7

$(TOP_DIR)/5_2_route.stamp: $(TOP_DIR)/5_1_grt.odb FORCE
	$(call write_stamp,$< flow/detail_route.tcl flow/top/kit.tcl flow/top/layers.tcl,DROUTE_END_ITER=$(TOP_DROUTE_END_ITER) $(TOOL_VERSIONS))

$(TOP_DIR)/5_2_route.odb: $(TOP_DIR)/5_2_route.stamp
	$(TOP_LEVEL) DROUTE_END_ITER=$(TOP_DROUTE_END_ITER) $(OPENROAD_RUN) -log $(TOP_DIR)/5_2_route.log flow/detail_route.tcl

top-route: $(TOP_DIR)/5_2_route.odb

# The ECO repairs setup, slew and hold at SS in one session and hold at FF in
# a second, since with both corners in one session the divided clocks take
# the slow latency at FF as well. Two more sessions, at SS and at FF, repair
# the shift mode under its own constraints, where every register takes
# scan_clk and the scan ports have their budgets. The functional FF session
# comes last, so that its hold repair sees cfg_clk's final delay. Ahead of its
# repairs, a functional session balances the port register groups of clk_core
# again on the routed wires, and a shift session sets cfg_clk's delay (see
# flow/top/eco_clock.tcl). The changes are then routed into the routed
# database, see flow/top/eco_route.tcl; ECO_ROUTE_FRESH=1 routes it afresh.
# The last repairs follow in a stage of their own (5_4_fix).
$(TOP_DIR)/5_3_eco.stamp: $(TOP_DIR)/5_2_route.odb $(SLICE_FINAL_VIEWS) FORCE
	$(call write_stamp,$< $(SLICE_FINAL_VIEWS) flow/extract.tcl flow/eco.tcl flow/top/eco_clock.tcl flow/top/late_branches.tcl flow/top/feeds.tcl flow/top/groups.tcl flow/top/parasitics.tcl flow/top/ports.tcl flow/top/names.tcl flow/top/eco_route.tcl flow/top/guides.tcl flow/top/kit.tcl flow/top/layers.tcl $(TOP_SDC),$(TOP_VT) ECO_SESSIONS=SS,shift_SS,shift_FF,FF $(TOP_ECO_MARGINS) DROUTE_END_ITER=$(TOP_DROUTE_END_ITER) ECO_ROUTE_FRESH=$(ECO_ROUTE_FRESH) $(TOOL_VERSIONS))

$(TOP_DIR)/5_3_eco_route.odb: $(TOP_DIR)/5_3_eco.stamp
	$(TOP_LEVEL) SLICE_VIEWS=$(SLICE_DIR) EXTRACT_DB=$(TOP_DIR)/5_2_route.odb EXTRACT_SPEF=$(TOP_DIR)/5_3_eco_in.spef \
	$(OPENROAD_RUN) -log $(TOP_DIR)/5_3_extract.log flow/extract.tcl
	STA_CORNERS=SS $(TOP_ECO_SESSION) ECO_DB_IN=$(TOP_DIR)/5_2_route.odb ECO_DB_OUT=$(TOP_DIR)/5_3_eco_ss.odb \
	$(OPENROAD_RUN) -log $(TOP_DIR)/5_3_eco_ss.log flow/eco.tcl
	STA_CORNERS=SS $(TOP_ECO_SESSION) $(TOP_ECO_SHIFT) ECO_BEFORE_IN=$(TOP_DIR)/5_3_eco_before.tcl \
	ECO_DB_IN=$(TOP_DIR)/5_3_eco_ss.odb ECO_DB_OUT=$(TOP_DIR)/5_3_eco_shift_ss.odb \
	$(OPENROAD_RUN) -log $(TOP_DIR)/5_3_eco_shift_SS.log flow/eco.tcl
	STA_CORNERS=FF $(TOP_ECO_SESSION) $(TOP_ECO_SHIFT) ECO_BEFORE_IN=$(TOP_DIR)/5_3_eco_before.tcl \
	ECO_DB_IN=$(TOP_DIR)/5_3_eco_shift_ss.odb ECO_DB_OUT=$(TOP_DIR)/5_3_eco_shift_ff.odb \
	$(OPENROAD_RUN) -log $(TOP_DIR)/5_3_eco_shift_FF.log flow/eco.tcl
	STA_CORNERS=FF $(TOP_ECO_SESSION) ECO_BEFORE_IN=$(TOP_DIR)/5_3_eco_before.tcl \
	ECO_DB_IN=$(TOP_DIR)/5_3_eco_shift_ff.odb ECO_DB_OUT=$(TOP_DIR)/5_3_eco_ff.odb \
	$(OPENROAD_RUN) -log $(TOP_DIR)/5_3_eco_ff.log flow/eco.tcl
	$(TOP_LEVEL) SLICE_VIEWS=$(SLICE_DIR) ECO_DB_IN=$(TOP_DIR)/5_3_eco_ff.odb ECO_BEFORE_IN=$(TOP_DIR)/5_3_eco_before.tcl \
	DROUTE_END_ITER=$(TOP_DROUTE_END_ITER) ECO_ROUTE_FRESH=$(ECO_ROUTE_FRESH) ECO_ROUTE_OUT=$@ \
	$(OPENROAD_RUN) -log $(TOP_DIR)/5_3_eco.log flow/top/eco_route.tcl

top-eco: $(TOP_DIR)/5_3_eco_route.odb

# last repairs on the routed database
# The ECO's route moves every wire, so its database is extracted again and
# repaired in the same four sessions, with small margins. The first session
# takes out ECO delay buffers of port groups that came out late on the
# routed wires and resizes the drivers of nets over the slew limit
# (flow/top/fix_clock.tcl); there are no other clock changes.
# Only the nets around the changed cells are routed again (see
# flow/top/fix_route.tcl). Its result goes to one more repair on its own
# route (5_5_touch, below).
TOP_FIX_DIR := $(TOP_DIR)/fix
TOP_FIX_MARGINS := ECO_SETUP_MARGIN=5 ECO_HOLD_MARGIN=10 ECO_SLEW_MARGIN=10
# the environment of a repair-only session of the last repairs, in folder $(1)
top_repair_session = LEVEL_KIT=flow/top/kit.tcl LEVEL_DIR=$(1) LEVEL_SDC=constraints/thurso_crx_func.sdc \
	$(TOP_FIX_MARGINS) SLICE_VIEWS=$(SLICE_DIR) ECO_REPAIR_ONLY=1 ECO_BEFORE_OUT=$(1)/before.tcl
TOP_FIX_SESSION = $(call top_repair_session,$(TOP_FIX_DIR))

# the route of a last repair stage's folder $(1): the nets that lost their
# wires are routed with every other wire held, writing marker report $(2)
# (flow/held_route.py: its access step, then its route step, which is run
# again, up to TOP_HOLD_TRIES times in all, while it ends with status 3, a
# kept net taken off after the router stopped on its pin); their wiring is
# then copied into the stage's database $(2) of top_splice_route
# (flow/splice_route.py)
TOP_HOLD_TRIES := 4
top_held_env = HOLD_LEFS="$(RAM_LEF) $(SLICE_DIR)/crx_slice.lef" HOLD_DEF=$(1)/route_in.def \
	HOLD_GUIDES=$(1)/route_in.guide HOLD_NETS=$(1)/route_nets.txt HOLD_NEAR=$(TOP_HOLD_NEAR) \
	HOLD_NEAR_OUT=$(1)/route_kept.txt HOLD_DEF_FIXED=$(1)/route_fixed.def HOLD_LAYERS=flow/top/layers.tcl \
	HOLD_DB_MID=$(1)/route_hold.odb \
	HOLD_DRC=$(2) HOLD_DB_OUT=$(1)/route_held.odb DROUTE_END_ITER=$(TOP_DROUTE_END_ITER) HOLD_THREADS=$(THREADS)
define top_held_route
	$(top_held_env) HOLD_STEP=access $(OPENROAD_RUN) -log $(1)/route_access.log -python flow/held_route.py \
	  || { echo "held route: the access step failed, log in $(1)/route_access.log"; exit 1; }
	status=3; \
	for try in $$(seq $(TOP_HOLD_TRIES)); do \
	  $(top_held_env) HOLD_STEP=route $(OPENROAD_RUN) -log $(1)/route_$$try.log -python flow/held_route.py; \
	  status=$$?; \
	  [ $$status -eq 3 ] || break; \
	done; \
	[ $$status -eq 0 ] || { echo "held route: the route step ended with status $$status after $$try tries"; exit 1; }
endef
top_splice_route = SPLICE_DB_IN=$(1)/route_in.odb SPLICE_ROUTED=$(1)/route_held.odb SPLICE_NETS=$(1)/route_nets.txt \
	SPLICE_KEPT=$(1)/route_kept.txt \
	SPLICE_DB_OUT=$(2) $(OPENROAD_RUN) -log $(1)/splice.log -python flow/splice_route.py
# the result is then checked in full, every net, against the same check of
# the stage's input, report $(3) (flow/route_check.tcl); with $(3) empty,
# database $(2) is checked into the input report of folder $(1)
top_route_check = CHECK_DB=$(2) CHECK_DRC=$(1)/reports/route_check$(if $(3),,_in).rpt CHECK_BASE_DRC=$(3) \
	CHECK_LAYERS=flow/top/layers.tcl $(OPENROAD_RUN) -log $(1)/route_check$(if $(3),,_in).log flow/route_check.tcl
HELD_ROUTE_SCRIPTS := flow/held_route.py flow/splice_route.py flow/route_check.tcl
# The router's own count can end at no marker while the route check of its
# database finds new ones. The nets of such markers are routed again, with
# every other wire kept or held, up to TOP_CLEAN_PASSES times
# (flow/clean_route.sh); database $(2) is checked against report $(3) and
# copied to $(4) once it has no new marker.
TOP_CLEAN_PASSES := 2
CLEAN_ROUTE_SCRIPTS := flow/clean_route.sh flow/marked_nets.tcl
top_clean_route = OPENROAD_RUN="$(OPENROAD_RUN)" CLEAN_PASSES=$(TOP_CLEAN_PASSES) HOLD_TRIES=$(TOP_HOLD_TRIES) \
	CHECK_LAYERS=flow/top/layers.tcl HOLD_LEFS="$(RAM_LEF) $(SLICE_DIR)/crx_slice.lef" HOLD_NEAR=$(TOP_HOLD_NEAR) \
	HOLD_LAYERS=flow/top/layers.tcl DROUTE_END_ITER=$(TOP_DROUTE_END_ITER) HOLD_THREADS=$(THREADS) \
	flow/clean_route.sh $(1) $(2) $(3) $(4)
# nets with a shape this near (um) a guide of a net to route stay as they are
TOP_HOLD_NEAR := 1.0

$(TOP_DIR)/5_4_fix.stamp: $(TOP_DIR)/5_3_eco_route.odb $(SLICE_FINAL_VIEWS) FORCE
	$(call write_stamp,$< $(TOP_REPORTS)/5_3_eco_drc.rpt $(SLICE_FINAL_VIEWS) flow/extract.tcl flow/eco.tcl flow/top/fix_clock.tcl flow/top/fix_tree.tcl flow/top/late_branches.tcl flow/top/feeds.tcl flow/top/groups.tcl flow/top/parasitics.tcl flow/top/ports.tcl flow/top/fix_route.tcl flow/top/pin_map.tcl flow/top/guides.tcl flow/top/kit.tcl flow/top/layers.tcl $(TOP_SDC),$(TOP_VT) $(TOP_FIX_MARGINS) $(TOOL_VERSIONS))

$(TOP_FIX_DIR)/route_in.odb: $(TOP_DIR)/5_4_fix.stamp
	mkdir -p $(TOP_FIX_DIR)/reports
	PIN_MAP_DB=$(TOP_DIR)/5_3_eco_route.odb PIN_MAP_OUT=$(TOP_FIX_DIR)/pins_before.tcl \
	$(OPENROAD_RUN) -log $(TOP_FIX_DIR)/pin_map.log flow/top/pin_map.tcl
	$(TOP_LEVEL) SLICE_VIEWS=$(SLICE_DIR) EXTRACT_DB=$(TOP_DIR)/5_3_eco_route.odb EXTRACT_SPEF=$(TOP_FIX_DIR)/5_3_eco_in.spef \
	$(OPENROAD_RUN) -log $(TOP_FIX_DIR)/extract.log flow/extract.tcl
	STA_CORNERS=SS $(TOP_FIX_SESSION) ECO_PRE_REPAIR=flow/top/fix_clock.tcl \
	ECO_DB_IN=$(TOP_DIR)/5_3_eco_route.odb ECO_DB_OUT=$(TOP_FIX_DIR)/ss.odb \
	$(OPENROAD_RUN) -log $(TOP_FIX_DIR)/ss.log flow/eco.tcl
	STA_CORNERS=SS $(TOP_FIX_SESSION) $(TOP_ECO_SHIFT) ECO_BEFORE_IN=$(TOP_FIX_DIR)/before.tcl \
	ECO_DB_IN=$(TOP_FIX_DIR)/ss.odb ECO_DB_OUT=$(TOP_FIX_DIR)/shift_ss.odb \
	$(OPENROAD_RUN) -log $(TOP_FIX_DIR)/shift_SS.log flow/eco.tcl
	STA_CORNERS=FF $(TOP_FIX_SESSION) $(TOP_ECO_SHIFT) ECO_BEFORE_IN=$(TOP_FIX_DIR)/before.tcl \
	ECO_DB_IN=$(TOP_FIX_DIR)/shift_ss.odb ECO_DB_OUT=$(TOP_FIX_DIR)/shift_ff.odb \
	$(OPENROAD_RUN) -log $(TOP_FIX_DIR)/shift_FF.log flow/eco.tcl
	STA_CORNERS=FF $(TOP_FIX_SESSION) ECO_BEFORE_IN=$(TOP_FIX_DIR)/before.tcl \
	ECO_DB_IN=$(TOP_FIX_DIR)/shift_ff.odb ECO_DB_OUT=$(TOP_FIX_DIR)/ff.odb \
	$(OPENROAD_RUN) -log $(TOP_FIX_DIR)/ff.log flow/eco.tcl
	$(TOP_LEVEL) LEVEL_DIR=$(TOP_FIX_DIR) SLICE_VIEWS=$(SLICE_DIR) FIX_DB_IN=$(TOP_FIX_DIR)/ff.odb FIX_ROUTE_DIR=$(TOP_FIX_DIR) \
	ECO_BEFORE_IN=$(TOP_FIX_DIR)/before.tcl FIX_PINS_BEFORE=$(TOP_FIX_DIR)/pins_before.tcl FIX_DRC_IN=$(TOP_REPORTS)/5_3_eco_drc.rpt \
	$(OPENROAD_RUN) -log $(TOP_FIX_DIR)/route_in.log flow/top/fix_route.tcl

# the held route of the last repairs, a stage of its own so that it can run
# again without the repair sessions
$(TOP_DIR)/5_4_fix_route.stamp: $(TOP_FIX_DIR)/route_in.odb FORCE
	$(call write_stamp,$< $(TOP_FIX_DIR)/route_in.def $(TOP_FIX_DIR)/route_in.guide $(TOP_FIX_DIR)/route_nets.txt $(TOP_DIR)/5_3_eco_route.odb $(SLICE_DIR)/crx_slice.lef $(HELD_ROUTE_SCRIPTS) flow/top/layers.tcl,DROUTE_END_ITER=$(TOP_DROUTE_END_ITER) HOLD_NEAR=$(TOP_HOLD_NEAR) HOLD_TRIES=$(TOP_HOLD_TRIES) $(TOOL_VERSIONS))

$(TOP_FIX_DIR)/route_held.odb: $(TOP_DIR)/5_4_fix_route.stamp
	$(call top_held_route,$(TOP_FIX_DIR),$(TOP_FIX_DIR)/reports/5_4_fix_drc.rpt)

$(TOP_DIR)/5_4_fix_clean.stamp: $(TOP_FIX_DIR)/route_held.odb FORCE
	$(call write_stamp,$< $(TOP_FIX_DIR)/route_in.odb $(TOP_FIX_DIR)/route_nets.txt $(TOP_FIX_DIR)/route_kept.txt $(TOP_DIR)/5_3_eco_route.odb $(SLICE_DIR)/crx_slice.lef $(HELD_ROUTE_SCRIPTS) $(CLEAN_ROUTE_SCRIPTS) flow/top/layers.tcl,DROUTE_END_ITER=$(TOP_DROUTE_END_ITER) HOLD_NEAR=$(TOP_HOLD_NEAR) HOLD_TRIES=$(TOP_HOLD_TRIES) CLEAN_PASSES=$(TOP_CLEAN_PASSES) $(TOOL_VERSIONS))

$(TOP_FIX_DIR)/fix.odb: $(TOP_DIR)/5_4_fix_clean.stamp
	$(call top_splice_route,$(TOP_FIX_DIR),$(TOP_FIX_DIR)/route_spliced.odb)
	$(call top_route_check,$(TOP_FIX_DIR),$(TOP_DIR)/5_3_eco_route.odb,)
	$(call top_clean_route,$(TOP_FIX_DIR),$(TOP_FIX_DIR)/route_spliced.odb,$(TOP_FIX_DIR)/reports/route_check_in.rpt,$@)

top-fix: $(TOP_FIX_DIR)/fix.odb

# hold on the last repairs' route
# The last repair stage times the clock nets that it changes on placement
# estimates. Routed, the late branches that it feeds from an earlier level
# came out earlier at FF than its sessions had read, and flat timing found
# two hold misses at FF from them (slice_in_samples[479] to
# u_input_dist.extended_word[333]/SI, -1.9 ps, and slice_in_index[6] into
# slice 3, -0.8 ps; final top of bb960ca). Its routed database is extracted
# again and repaired at FF, in both modes, with the same margins, and only
# the nets around the changed cells are routed again. The result keeps the
# name that the final stage reads.
TOP_TOUCH_DIR := $(TOP_DIR)/touch
TOP_TOUCH_SESSION = $(call top_repair_session,$(TOP_TOUCH_DIR))

$(TOP_DIR)/5_5_touch.stamp: $(TOP_FIX_DIR)/fix.odb $(SLICE_FINAL_VIEWS) FORCE
	$(call write_stamp,$< $(TOP_FIX_DIR)/reports/5_4_fix_drc.rpt $(SLICE_FINAL_VIEWS) flow/extract.tcl flow/eco.tcl flow/top/fix_route.tcl flow/top/pin_map.tcl flow/top/guides.tcl flow/top/kit.tcl flow/top/layers.tcl $(TOP_SDC),$(TOP_VT) $(TOP_FIX_MARGINS) $(TOOL_VERSIONS))

$(TOP_TOUCH_DIR)/route_in.odb: $(TOP_DIR)/5_5_touch.stamp
	mkdir -p $(TOP_TOUCH_DIR)/reports
	PIN_MAP_DB=$(TOP_FIX_DIR)/fix.odb PIN_MAP_OUT=$(TOP_TOUCH_DIR)/pins_before.tcl \
	$(OPENROAD_RUN) -log $(TOP_TOUCH_DIR)/pin_map.log flow/top/pin_map.tcl
	$(TOP_LEVEL) SLICE_VIEWS=$(SLICE_DIR) EXTRACT_DB=$(TOP_FIX_DIR)/fix.odb EXTRACT_SPEF=$(TOP_TOUCH_DIR)/5_3_eco_in.spef \
	$(OPENROAD_RUN) -log $(TOP_TOUCH_DIR)/extract.log flow/extract.tcl
	STA_CORNERS=FF $(TOP_TOUCH_SESSION) $(TOP_ECO_SHIFT) \
	ECO_DB_IN=$(TOP_FIX_DIR)/fix.odb ECO_DB_OUT=$(TOP_TOUCH_DIR)/shift_ff.odb \
	$(OPENROAD_RUN) -log $(TOP_TOUCH_DIR)/shift_FF.log flow/eco.tcl
	STA_CORNERS=FF $(TOP_TOUCH_SESSION) ECO_BEFORE_IN=$(TOP_TOUCH_DIR)/before.tcl \
	ECO_DB_IN=$(TOP_TOUCH_DIR)/shift_ff.odb ECO_DB_OUT=$(TOP_TOUCH_DIR)/ff.odb \
	$(OPENROAD_RUN) -log $(TOP_TOUCH_DIR)/ff.log flow/eco.tcl
	$(TOP_LEVEL) LEVEL_DIR=$(TOP_TOUCH_DIR) SLICE_VIEWS=$(SLICE_DIR) FIX_DB_IN=$(TOP_TOUCH_DIR)/ff.odb FIX_ROUTE_DIR=$(TOP_TOUCH_DIR) \
	ECO_BEFORE_IN=$(TOP_TOUCH_DIR)/before.tcl FIX_PINS_BEFORE=$(TOP_TOUCH_DIR)/pins_before.tcl FIX_DRC_IN=$(TOP_FIX_DIR)/reports/5_4_fix_drc.rpt \
	$(OPENROAD_RUN) -log $(TOP_TOUCH_DIR)/route_in.log flow/top/fix_route.tcl

$(TOP_DIR)/5_5_touch_route.stamp: $(TOP_TOUCH_DIR)/route_in.odb FORCE
	$(call write_stamp,$< $(TOP_TOUCH_DIR)/route_in.def $(TOP_TOUCH_DIR)/route_in.guide $(TOP_TOUCH_DIR)/route_nets.txt $(TOP_FIX_DIR)/reports/route_check.rpt $(SLICE_DIR)/crx_slice.lef $(HELD_ROUTE_SCRIPTS) flow/top/layers.tcl,DROUTE_END_ITER=$(TOP_DROUTE_END_ITER) HOLD_NEAR=$(TOP_HOLD_NEAR) HOLD_TRIES=$(TOP_HOLD_TRIES) $(TOOL_VERSIONS))

$(TOP_TOUCH_DIR)/route_held.odb: $(TOP_DIR)/5_5_touch_route.stamp
	$(call top_held_route,$(TOP_TOUCH_DIR),$(TOP_TOUCH_DIR)/reports/5_5_touch_drc.rpt)

$(TOP_DIR)/5_5_touch_clean.stamp: $(TOP_TOUCH_DIR)/route_held.odb FORCE
	$(call write_stamp,$< $(TOP_TOUCH_DIR)/route_in.odb $(TOP_TOUCH_DIR)/route_nets.txt $(TOP_TOUCH_DIR)/route_kept.txt $(TOP_FIX_DIR)/reports/route_check.rpt $(SLICE_DIR)/crx_slice.lef $(HELD_ROUTE_SCRIPTS) $(CLEAN_ROUTE_SCRIPTS) flow/top/layers.tcl,DROUTE_END_ITER=$(TOP_DROUTE_END_ITER) HOLD_NEAR=$(TOP_HOLD_NEAR) HOLD_TRIES=$(TOP_HOLD_TRIES) CLEAN_PASSES=$(TOP_CLEAN_PASSES) $(TOOL_VERSIONS))

$(TOP_DIR)/5_3_eco.odb: $(TOP_DIR)/5_5_touch_clean.stamp
	$(call top_splice_route,$(TOP_TOUCH_DIR),$(TOP_TOUCH_DIR)/route_spliced.odb)
	$(call top_clean_route,$(TOP_TOUCH_DIR),$(TOP_TOUCH_DIR)/route_spliced.odb,$(TOP_FIX_DIR)/reports/route_check.rpt,$@)

top-touch: $(TOP_DIR)/5_3_eco.odb

$(TOP_DIR)/6_final.stamp: $(TOP_DIR)/5_3_eco.odb FORCE
	$(call write_stamp,$< flow/final.tcl flow/top/kit.tcl flow/top/layers.tcl,$(TOOL_VERSIONS))

$(TOP_DIR)/6_final.odb $(TOP_DIR)/6_final.def $(TOP_DIR)/6_final.v $(TOP_DIR)/6_final.spef &: $(TOP_DIR)/6_final.stamp
	$(TOP_LEVEL) SLICE_VIEWS=$(SLICE_DIR) $(OPENROAD_RUN) -log $(TOP_DIR)/6_final.log flow/final.tcl

top-final: $(TOP_DIR)/6_final.odb

# the history macro has no layout in the kit, so its cell stays empty
$(TOP_DIR)/6_final_gds.stamp: $(TOP_DIR)/6_final.def $(SLICE_DIR)/6_final.gds FORCE
	$(call write_stamp,$< $(SLICE_DIR)/6_final.gds flow/stream_gds.py,$(TOOL_VERSIONS))

# stream of a top layout folder, with the slice's layout merged in
top_stream = $(PYTHON) flow/stream_gds.py --def $(1)/6_final.def --top thurso_crx \
	  --tech $(PLATFORM_DIR)/KLayout/asap7.lyt --lef $(TECH_LEF) $(CELL_LEFS) $(RAM_LEF) $(SLICE_DIR)/crx_slice.lef \
	  --gds $(SLICE_GDS_FILES) $(SLICE_DIR)/6_final.gds --allow-empty fakeram_256x64 \
	  --out $(1)/6_final.tmp.gds > $(1)/6_final_gds.log && mv $(1)/6_final.tmp.gds $(1)/6_final.gds

$(TOP_DIR)/6_final.gds: $(TOP_DIR)/6_final_gds.stamp
	$(call top_stream,$(TOP_DIR))

top-gds: $(TOP_DIR)/6_final.gds

# routed picture; the offscreen display can abort on exit after the image is saved
$(TOP_REPORTS)/6_final_route.png: $(TOP_DIR)/6_final.odb flow/slice/image.tcl
	-IMAGE_DB=$(TOP_DIR)/6_final.odb IMAGE_FILE=$@ IMAGE_VIEW=routing $(OPENROAD_GUI) -log $(TOP_DIR)/6_final_image.log flow/slice/image.tcl
	test -s $@

top-picture: $(TOP_REPORTS)/6_final_route.png

.PHONY: top-picture

# the routed top without the ECO
# The fill, netlist, extraction and stream of the routed database, in a
# folder of its own, so that the top can be signed off (-D top=...) while
# the ECO's route is still being made.
TOP_UNREPAIRED := $(TOP_DIR)/unrepaired

$(TOP_UNREPAIRED)/6_final.stamp: $(TOP_DIR)/5_2_route.odb $(SLICE_FINAL_VIEWS) FORCE
	$(call write_stamp,$< $(SLICE_FINAL_VIEWS) $(SLICE_DIR)/6_final.gds flow/final.tcl flow/stream_gds.py flow/top/kit.tcl flow/top/layers.tcl,$(TOOL_VERSIONS))

$(TOP_UNREPAIRED)/6_final.gds: $(TOP_UNREPAIRED)/6_final.stamp
	mkdir -p $(TOP_UNREPAIRED)/reports
	cp $(TOP_DIR)/5_2_route.odb $(TOP_UNREPAIRED)/5_3_eco.odb
	cp $(TOP_NETLIST) $(TOP_UNREPAIRED)/1_synth.v
	$(TOP_LEVEL) LEVEL_DIR=$(TOP_UNREPAIRED) SLICE_VIEWS=$(SLICE_DIR) $(OPENROAD_RUN) -log $(TOP_UNREPAIRED)/6_final.log flow/final.tcl
	$(call top_stream,$(TOP_UNREPAIRED))

# routed picture; the offscreen display can abort on exit after the image is saved
$(TOP_UNREPAIRED)/6_final_route.png: $(TOP_UNREPAIRED)/6_final.gds flow/slice/image.tcl
	-IMAGE_DB=$(TOP_UNREPAIRED)/6_final.odb IMAGE_FILE=$@ IMAGE_VIEW=routing $(OPENROAD_GUI) -log $(TOP_UNREPAIRED)/6_final_image.log flow/slice/image.tcl
	test -s $@

top-unrepaired: $(TOP_UNREPAIRED)/6_final.gds $(TOP_UNREPAIRED)/6_final_route.png

.PHONY: top-unrepaired

# the ECO's route without the last repair stages
# The same fill, netlist, extraction and stream of the ECO's routed database,
# in a folder of its own, so that it can be signed off (-D top=...) while
# the last repair stages run, and compared with their result.
TOP_ECO_ONLY := $(TOP_DIR)/eco_only

$(TOP_ECO_ONLY)/6_final.stamp: $(TOP_DIR)/5_3_eco_route.odb $(SLICE_FINAL_VIEWS) FORCE
	$(call write_stamp,$< $(SLICE_FINAL_VIEWS) $(SLICE_DIR)/6_final.gds flow/final.tcl flow/stream_gds.py flow/top/kit.tcl flow/top/layers.tcl,$(TOOL_VERSIONS))

$(TOP_ECO_ONLY)/6_final.gds: $(TOP_ECO_ONLY)/6_final.stamp
	mkdir -p $(TOP_ECO_ONLY)/reports
	cp $(TOP_DIR)/5_3_eco_route.odb $(TOP_ECO_ONLY)/5_3_eco.odb
	cp $(TOP_NETLIST) $(TOP_ECO_ONLY)/1_synth.v
	$(TOP_LEVEL) LEVEL_DIR=$(TOP_ECO_ONLY) SLICE_VIEWS=$(SLICE_DIR) $(OPENROAD_RUN) -log $(TOP_ECO_ONLY)/6_final.log flow/final.tcl
	$(call top_stream,$(TOP_ECO_ONLY))

top-eco-only: $(TOP_ECO_ONLY)/6_final.gds

.PHONY: top-eco-only

# hand-off views
# The Liberty views come one corner a session, from the final database and
# its extraction. The constraints of both modes go with them as they stand.
TOP_VIEWS := $(TOP_DIR)/views
TOP_VIEW_CORNERS := SS TT FF

$(TOP_VIEWS)/views.stamp: $(TOP_DIR)/6_final.odb $(TOP_DIR)/6_final.spef $(SLICE_FINAL_VIEWS) FORCE
	$(call write_stamp,$< $(TOP_DIR)/6_final.spef $(SLICE_FINAL_VIEWS) $(SLICE_DIR)/crx_slice_TT.lib flow/top/views.tcl flow/top/kit.tcl constraints/thurso_crx_func.sdc,$(TOOL_VERSIONS))

$(TOP_VIEWS)/thurso_crx.lef $(addprefix $(TOP_VIEWS)/thurso_crx_,$(addsuffix .lib,$(TOP_VIEW_CORNERS))) &: $(TOP_VIEWS)/views.stamp
	for corner in $(TOP_VIEW_CORNERS); do \
	  SLICE_VIEWS=$(SLICE_DIR) STA_CORNERS=$$corner VIEW_DB=$(TOP_DIR)/6_final.odb VIEW_SPEF=$(TOP_DIR)/6_final.spef \
	  VIEW_DIR=$(TOP_VIEWS) $(OPENROAD_RUN) -log $(TOP_VIEWS)/$$corner.log flow/top/views.tcl || exit 1; \
	done

top-views: $(TOP_VIEWS)/thurso_crx.lef $(TOP_DIR)/6_final.gds $(TOP_DIR)/notch_pin_order.txt
	cp $(TOP_DIR)/6_final.gds $(TOP_VIEWS)/thurso_crx.gds
	cp $(TOP_DIR)/6_final.v $(TOP_VIEWS)/thurso_crx.v
	cp $(TOP_DIR)/6_final.spef $(TOP_VIEWS)/thurso_crx.spef
	cp constraints/thurso_crx_func.sdc constraints/thurso_crx_shift.sdc $(TOP_DIR)/notch_pin_order.txt $(TOP_VIEWS)/
	ls -l $(TOP_VIEWS)

.PHONY: top-views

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

# bumps for the IR analysis
# The sources in signoff/thurso_crx.toml must be the ones that the power grid
# gives, so check-bumps compares them with a fresh copy.
BUMP_CONFIG ?= signoff/thurso_crx.toml

$(TOP_DIR)/bumps.toml $(TOP_DIR)/bump_map.txt &: $(TOP_DIR)/2_3_pdn.odb flow/top/bumps.tcl
	BUMP_DB=$< BUMP_MAP=$(TOP_DIR)/bump_map.txt BUMP_TOML=$(TOP_DIR)/bumps.toml \
	$(OPENROAD_RUN) -log $(TOP_DIR)/bumps.log flow/top/bumps.tcl

top-bumps: $(TOP_DIR)/bumps.toml

check-bumps: $(TOP_DIR)/bumps.toml
	@grep '^sources\.' $< > $(TOP_DIR)/bumps_expected.txt
	@grep '^sources\.' $(BUMP_CONFIG) > $(TOP_DIR)/bumps_config.txt || true
	@if cmp -s $(TOP_DIR)/bumps_expected.txt $(TOP_DIR)/bumps_config.txt; then \
	  echo "bumps: $(BUMP_CONFIG) holds the sources of the power grid"; \
	else echo "bumps: $(BUMP_CONFIG) differs from $<"; exit 1; fi

.PHONY: top-bumps check-bumps
