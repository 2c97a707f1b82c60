# continuous integration: function, the slice through global placement, early sign-off
CI_DIR := $(BUILD)/ci
SIGNOFF ?= signoff

.PHONY: ci ci-model ci-function ci-early ci-floorplan reset-sim

ci:
	@mkdir -p $(CI_DIR)
	@rm -f $(CI_DIR)/results.txt
	@$(MAKE) --no-print-directory ci-step STEP=ci-model
	@$(MAKE) --no-print-directory ci-step STEP=ci-function
	@$(MAKE) --no-print-directory ci-step STEP=reset-sim
	@$(MAKE) --no-print-directory ci-step STEP=ci-slice
	@$(MAKE) --no-print-directory ci-step STEP=ci-early
	@$(MAKE) --no-print-directory ci-step STEP=ci-floorplan
	@cat $(CI_DIR)/results.txt
	@passed=$$(grep -c '^pass ' $(CI_DIR)/results.txt); failed=$$(grep -c '^fail ' $(CI_DIR)/results.txt); \
	  echo "$$passed passed, $$failed failed"; test $$failed -eq 0

# each step runs on, so that one miss does not hide the rest
ci-step:
	@start=$$(date +%s); \
	if $(MAKE) --no-print-directory $(STEP); then verdict=pass; else verdict=fail; fi; \
	echo "$$verdict $(STEP) $$(( $$(date +%s) - start )) s" >> $(CI_DIR)/results.txt

ci-model:
	$(PYTHON) model/crx_model.py

# Both levels at once, since each builds the whole bench. The top runs the
# coverage and the mutants of the whole design, the slice its own coverage.
ci-function:
	@mkdir -p $(CI_DIR)
	$(SIGNOFF) run signoff/thurso_crx.toml --only lock,design,bench,coverage,mutants --out $(CI_DIR)/thurso_crx_function \
	  > $(CI_DIR)/thurso_crx_function.log 2>&1 & top=$$!; \
	$(SIGNOFF) run signoff/crx_slice.toml --only lock,design,bench,coverage --out $(CI_DIR)/crx_slice_function \
	  > $(CI_DIR)/crx_slice_function.log 2>&1 & slice=$$!; \
	wait $$top; top_status=$$?; wait $$slice; slice_status=$$?; \
	cat $(CI_DIR)/thurso_crx_function.log $(CI_DIR)/crx_slice_function.log; \
	test $$top_status -eq 0 && test $$slice_status -eq 0

# views of the slice from its CI placement, so that the top's early run has arcs
CI_VIEWS := $(SLICE_CI_DIR)/views

ci-views: $(SLICE_CI_DIR)/3_1_global_place.odb $(SS_LIBS) $(TT_LIBS) $(FF_LIBS)
	@mkdir -p $(CI_VIEWS)
	for corner in SS TT FF; do \
	  ABSTRACT_CLOCKS=ideal ABSTRACT_DB=$< ABSTRACT_DIR=$(CI_VIEWS) VIEW_CORNER=$$corner \
	  $(OPENROAD_RUN) -log $(CI_VIEWS)/$$corner.log flow/slice/abstract.tcl || exit 1; \
	done

ci-early: ci-views $(TOP_DIR)/1_synth.v
	$(SIGNOFF) run signoff/crx_slice.toml --early $(SLICE_CI_DIR)/3_1_global_place.odb --out $(CI_DIR)/crx_slice_early
	$(SIGNOFF) run signoff/thurso_crx.toml --early $(TOP_DIR)/1_synth.v -D slice_views=$(CI_VIEWS) --out $(CI_DIR)/thurso_crx_early

# The top's floorplan, pins and grid are built on the CI views in a folder of
# their own, so that a layout build beside it keeps its stages.
CI_TOP_DIR := $(CI_DIR)/thurso_crx

ci-floorplan: $(SLICE_CI_DIR)/3_1_global_place.odb ci-views $(TOP_DIR)/1_synth.v
	$(MAKE) --no-print-directory check-floorplan-slice
	$(MAKE) --no-print-directory check-floorplan-top TOP_DIR=$(CI_TOP_DIR) TOP_NETLIST=$(TOP_DIR)/1_synth.v \
	  SLICE_VIEWS=$(CI_VIEWS) TOP_CHECK_DB=$(CI_TOP_DIR)/2_3_pdn.odb TOP_CHECK_STAGE=floorplan

# four-state reset simulation
# Each run must end in RESET PASS. The run with the core reset left out must
# end in RESET FAIL, to show that the check sees an unknown control output.
RESET_DIR := $(BUILD)/reset_sim
RESET_MODELS := tb/reset/ICGx1_ASAP7_75t_R.v tb/reset/fakeram_256x64.v
RESET_RUNS := minimum:+core_periods=4 together:+core_periods=8 core_last:+core_periods=12 \
              clock_low:+assert_ns=3.05 clock_high:+assert_ns=3.6

$(RESET_DIR)/reset_tb.vvp: $(SLICE_RTL) $(TOP_RTL) $(RESET_MODELS) tb/reset/thurso_crx_reset_tb.sv tb/reset/timescale.f
	@mkdir -p $(RESET_DIR)
	iverilog -g2012 -Wall -Wno-sensitivity-entire-array -s thurso_crx_reset_tb -c tb/reset/timescale.f \
	  -o $@ $(SLICE_RTL) $(TOP_RTL) $(RESET_MODELS) tb/reset/thurso_crx_reset_tb.sv

reset-sim: $(RESET_DIR)/reset_tb.vvp
	@status=0; \
	for run in $(RESET_RUNS); do \
	  name=$${run%%:*}; plusargs=$$(echo $${run#*:} | tr ',' ' '); \
	  vvp -n $< $$plusargs > $(RESET_DIR)/$$name.log 2>&1; \
	  if grep -q '^RESET PASS' $(RESET_DIR)/$$name.log && ! grep -q 'RESET FAIL' $(RESET_DIR)/$$name.log; then \
	    echo "reset $$name: pass"; else echo "reset $$name: FAIL"; status=1; fi; \
	done; \
	vvp -n $< +core_periods=8 +skip_core > $(RESET_DIR)/skip_core.log 2>&1; \
	if grep -q 'RESET FAIL' $(RESET_DIR)/skip_core.log; then echo "reset skip_core: fails as it must"; \
	else echo "reset skip_core: the check did not see the missing core reset"; status=1; fi; \
	exit $$status
