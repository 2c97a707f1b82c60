# sign-off of every level from a clean checkout
# Each part runs on after a miss, so that one run lists every open item, and
# the target fails at the end if any part failed. Both levels' layouts are
# built first, the slice's and then the top's; the slice's parts run
# whatever becomes of the top's layout. A part that reads a layout which
# could not be built is listed as failed, not run, so that a stage that
# failed is not started again.
SIGNOFF_DIR := $(BUILD)/signoff_all
# the parts that read the slice's layout, those that read the top's too, and
# the rest
SIGNOFF_SLICE_PARTS := signoff-slice scan-sim-slice scan-sim-broken measure-slice measure-fail-test
SIGNOFF_TOP_PARTS := signoff-top scan-sim-top scan-stitch-renamed measure-flat check-bumps
SIGNOFF_OTHER_PARTS := reset-sim

.PHONY: signoff signoff-slice signoff-top signoff-layouts signoff-slice-layouts

signoff-slice-layouts:
	$(MAKE) slice-gds slice-abstract

signoff-layouts: signoff-slice-layouts
	$(MAKE) top-gds

signoff-slice: signoff-slice-layouts
	$(SIGNOFF) run signoff/crx_slice.toml --out $(SIGNOFF_DIR)/crx_slice

signoff-top: signoff-layouts
	$(SIGNOFF) run signoff/thurso_crx.toml --out $(SIGNOFF_DIR)/thurso_crx

signoff:
	@mkdir -p $(SIGNOFF_DIR)
	@rm -f $(SIGNOFF_DIR)/results.txt
	@results=$(SIGNOFF_DIR)/results.txt; \
	part() { \
	  if $(MAKE) --no-print-directory $$1 SCAN_SLICE_NETLIST=$(SLICE_DIR)/6_final.v \
	       SCAN_TOP_DB=$(TOP_DIR)/6_final.odb; then echo "pass $$1" >> $$results; \
	  else echo "fail $$1" >> $$results; fi; }; \
	not_run() { reason=$$1; shift; for name in "$$@"; do echo "fail $$name (not run: $$reason)" >> $$results; done; }; \
	if $(MAKE) --no-print-directory signoff-slice-layouts; then \
	  echo "pass slice-layout" >> $$results; \
	  if $(MAKE) --no-print-directory top-gds; then top=1; echo "pass top-layout" >> $$results; \
	  else top=0; echo "fail top-layout" >> $$results; fi; \
	  for name in $(SIGNOFF_SLICE_PARTS); do part $$name; done; \
	  if [ $$top = 1 ]; then for name in $(SIGNOFF_TOP_PARTS); do part $$name; done; \
	  else not_run "no top layout" $(SIGNOFF_TOP_PARTS); fi; \
	else echo "fail slice-layout" >> $$results; \
	  not_run "no slice layout" top-layout $(SIGNOFF_SLICE_PARTS) $(SIGNOFF_TOP_PARTS); fi; \
	for name in $(SIGNOFF_OTHER_PARTS); do part $$name; done
	@cat $(SIGNOFF_DIR)/results.txt
	@! grep -q '^fail ' $(SIGNOFF_DIR)/results.txt
