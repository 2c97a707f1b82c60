# continuous integration: function, the slice through global placement, early sign-off
CI_DIR := $(BUILD)/ci
SIGNOFF ?= signoff

.PHONY: ci ci-model ci-function ci-early ci-floorplan

ci:
	@mkdir -p $(CI_DIR)
	@rm -f $(CI_DIR)/results.txt
	@$(MAKE) --no-print-directory ci-step STEP=ci-model
	@$(MAKE) --no-print-directory ci-step STEP=ci-function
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

ci-function:
	$(SIGNOFF) run signoff/thurso_crx.toml --only lock,design,bench,mutants --out $(CI_DIR)/thurso_crx_function
	$(SIGNOFF) run signoff/crx_slice.toml --only lock,design,bench --out $(CI_DIR)/crx_slice_function

ci-early: $(SLICE_CI_DIR)/3_1_global_place.odb $(TOP_DIR)/1_synth.v
	$(SIGNOFF) run signoff/crx_slice.toml --early $(SLICE_CI_DIR)/3_1_global_place.odb --out $(CI_DIR)/crx_slice_early
	$(SIGNOFF) run signoff/thurso_crx.toml --early $(TOP_DIR)/1_synth.v --out $(CI_DIR)/thurso_crx_early
