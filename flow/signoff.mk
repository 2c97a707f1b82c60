# sign-off of every level from a clean checkout
# Each part runs on after a miss, so that one run lists every open item, and
# the target fails at the end if any part failed.
SIGNOFF_DIR := $(BUILD)/signoff_all
SIGNOFF_PARTS := signoff-slice signoff-top reset-sim scan-sim-slice scan-sim-top scan-sim-broken \
                 scan-stitch-renamed measure measure-fail-test check-bumps

.PHONY: signoff signoff-slice signoff-top signoff-layouts

signoff-layouts:
	$(MAKE) slice-gds slice-abstract
	$(MAKE) top-gds

signoff-slice: signoff-layouts
	$(SIGNOFF) run signoff/crx_slice.toml --out $(SIGNOFF_DIR)/crx_slice

signoff-top: signoff-layouts
	$(SIGNOFF) run signoff/thurso_crx.toml --out $(SIGNOFF_DIR)/thurso_crx

signoff: signoff-layouts
	@mkdir -p $(SIGNOFF_DIR)
	@rm -f $(SIGNOFF_DIR)/results.txt
	@for part in $(SIGNOFF_PARTS); do \
	  if $(MAKE) --no-print-directory $$part SCAN_SLICE_NETLIST=$(SLICE_DIR)/6_final.v \
	       SCAN_TOP_DB=$(TOP_DIR)/6_final.odb; then \
	    echo "pass $$part" >> $(SIGNOFF_DIR)/results.txt; \
	  else echo "fail $$part" >> $(SIGNOFF_DIR)/results.txt; fi; \
	done
	@cat $(SIGNOFF_DIR)/results.txt
	@! grep -q '^fail ' $(SIGNOFF_DIR)/results.txt
