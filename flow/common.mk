FLOW_HOME ?= /opt/orfs/flow
PLATFORM_DIR := $(FLOW_HOME)/platforms/asap7
KIT_LIB_DIR := $(PLATFORM_DIR)/lib/NLDM
KIT_LEF_DIR := $(PLATFORM_DIR)/lef

YOSYS ?= yosys
OPENROAD ?= openroad
PYTHON ?= python3

# at most four threads a run, because the machine is shared
THREADS := 4
OPENROAD_RUN = $(OPENROAD) -threads $(THREADS) -no_init -no_splash -exit
OPENROAD_GUI = QT_QPA_PLATFORM=offscreen $(OPENROAD) -threads $(THREADS) -no_init -no_splash -gui -exit

BUILD := build
KIT_CACHE := $(BUILD)/kit

# liberty by corner and flavour
liberty_names = asap7sc7p5t_AO_$(1)_$(2)_nldm_211120 \
                asap7sc7p5t_INVBUF_$(1)_$(2)_nldm_220122 \
                asap7sc7p5t_OA_$(1)_$(2)_nldm_211120 \
                asap7sc7p5t_SIMPLE_$(1)_$(2)_nldm_211120
liberty_files = $(foreach vt,$(2),$(addprefix $(KIT_CACHE)/,$(addsuffix .lib,$(call liberty_names,$(vt),$(1)))) \
                $(KIT_LIB_DIR)/asap7sc7p5t_SEQ_$(vt)_$(1)_nldm_220123.lib)

ALL_VT := LVT RVT SLVT
SYNTH_VT := LVT RVT
SS_LIBS := $(call liberty_files,SS,$(ALL_VT))
FF_LIBS := $(call liberty_files,FF,$(ALL_VT))
TT_LIBS := $(call liberty_files,TT,$(ALL_VT))
SYNTH_LIBS := $(call liberty_files,SS,$(SYNTH_VT))
SYNTH_DFF_LIB := $(KIT_LIB_DIR)/asap7sc7p5t_SEQ_LVT_SS_nldm_220123.lib

TECH_LEF := $(KIT_LEF_DIR)/asap7_tech_1x_201209.lef
CELL_LEFS := $(KIT_LEF_DIR)/asap7sc7p5t_28_L_1x_220121a.lef \
             $(KIT_LEF_DIR)/asap7sc7p5t_28_R_1x_220121a.lef \
             $(KIT_LEF_DIR)/asap7sc7p5t_28_SL_1x_220121a.lef

RAM_LIB := $(KIT_LIB_DIR)/fakeram_256x64.lib
RAM_LEF := $(KIT_LEF_DIR)/fakeram_256x64.lef

# the kit ships most liberty compressed, which abc can't read
$(KIT_CACHE)/%.lib: $(KIT_LIB_DIR)/%.lib.gz
	@mkdir -p $(@D)
	zcat $< > $@.tmp && mv $@.tmp $@

# clock periods in ps
CORE_PERIOD := 941.2
SYNTH_DELAY := 941

SLICE_RTL := rtl/crx_pkg.sv rtl/crx_clock_gate.sv rtl/crx_cmul.sv rtl/crx_mimo_eq.sv \
             rtl/crx_derotate.sv rtl/crx_decide.sv rtl/crx_gradient.sv rtl/crx_tap_hold.sv \
             rtl/crx_slice.sv
TOP_RTL := rtl/crx_clock_mux.sv rtl/crx_reset_sync.sv rtl/crx_sync.sv rtl/crx_history_ram.sv \
           rtl/crx_clock_gen.sv rtl/crx_input_dist.sv rtl/crx_decision_out.sv rtl/crx_tap_update.sv \
           rtl/crx_phase_loop.sv rtl/crx_lock_detect.sv rtl/crx_config.sv rtl/crx_tap_history.sv \
           rtl/thurso_crx.sv

SLICE_SDC := constraints/crx_slice_func.sdc constraints/crx_slice_shift.sdc

# hash stamps
# A stamp holds the hash of a stage's inputs and is rewritten only when that
# hash changes, so a fresh checkout with new file dates reruns nothing.
# Checkpoints depend on stamps, never on sources directly.
define write_stamp
	@mkdir -p $(@D)
	@sha256sum $(1) > $@.new
	@printf '%s\n' '$(2)' >> $@.new
	@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; echo "inputs of $(@F) changed"; fi
endef

TOOL_VERSIONS = $(shell $(YOSYS) -V 2>/dev/null | tr ' ' _) $(shell $(OPENROAD) -version 2>/dev/null | tr ' ' _)

.PHONY: FORCE
FORCE:
