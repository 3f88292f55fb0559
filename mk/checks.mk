B ?= build

# FLOORPLAN AND SCAN CHECK
# The check runs in the open tool, which reads the placed design as DEF.
FLOORPLAN_STAGE := 7_detail_place
run_floorplan_check = TMPDIR=/tmp openroad -exit -no_init -no_splash checks/floorplan_check.tcl

$(B)/c/%/$(FLOORPLAN_STAGE).def: $(B)/%/$(FLOORPLAN_STAGE).odb checks/export_def.tcl
	@mkdir -p $(@D)
	@IN_DB=$< OUT_DEF=$@ $(call run_layout,checks/export_def.tcl,$(B)/c/$*/export_def.log)

.PHONY: check-floorplan check-floorplan-bad
check-floorplan: check-floorplan-pbe_part

check-floorplan-%: $(B)/c/%/$(FLOORPLAN_STAGE).def checks/floorplan_check.tcl
	@echo "== $* floorplan and scan check"
	@LEVEL=$* SETTINGS=flow/$*.cfg.tcl DEF=$< LEFS="$(LEFS_$*)" $(run_floorplan_check) > $(B)/c/$*/floorplan_check.log 2>&1; \
	  status=$$?; grep -E '^(PASS|FAIL|NOTE) |^floorplan check' $(B)/c/$*/floorplan_check.log; \
	  if [ $$status -ne 0 ]; then tail -3 $(B)/c/$*/floorplan_check.log; exit 1; fi

# The bad case breaks every rule once. The check must fail on each of them and on nothing else.
BAD_CASE := tests/cases/floorplan_bad
check-floorplan-bad: checks/floorplan_check.tcl $(BAD_CASE)/pbe_part.def $(BAD_CASE)/settings.tcl $(BAD_CASE)/expected
	@echo "== floorplan check on a bad case"
	@mkdir -p $(B)/c
	@LEVEL=pbe_part SETTINGS=$(BAD_CASE)/settings.tcl DEF=$(BAD_CASE)/pbe_part.def LEFS="$(LEFS_pbe_part)" \
	  $(run_floorplan_check) > $(B)/c/floorplan_bad.log 2>&1; \
	  status=$$?; grep -E '^(PASS|FAIL|NOTE) |^floorplan check' $(B)/c/floorplan_bad.log; \
	  if [ $$status -ne 1 ]; then echo "the check ended with $$status, not 1"; exit 1; fi; \
	  for rule in $$(cat $(BAD_CASE)/expected); do \
	    grep -q "^FAIL $$rule:" $(B)/c/floorplan_bad.log || { echo "the check passed $$rule on the bad case"; exit 1; }; \
	  done; \
	  grep -q "^floorplan check of pbe_part: 0 passed, $$(wc -l < $(BAD_CASE)/expected) failed" $(B)/c/floorplan_bad.log \
	    || { echo "the bad case failed other rules than expected"; exit 1; }; \
	  echo "the check failed the bad case as expected"

# The derivative's clock enters under its middle channel. The bad case moves it 60 um east.
CLOCK_SITE_BAD := tests/cases/floorplan_clock_site
.PHONY: check-floorplan-clock-bad
check-floorplan-clock-bad: $(B)/c/menorca_pbe_2x2/$(FLOORPLAN_STAGE).def checks/floorplan_check.tcl
	@echo "== menorca_pbe_2x2 floorplan check with the clock pin moved"
	@python3 $(CLOCK_SITE_BAD)/move_clock.py $< $(B)/c/clock_site_bad.def
	@LEVEL=menorca_pbe_2x2 SETTINGS=flow/menorca_pbe_2x2.cfg.tcl DEF=$(B)/c/clock_site_bad.def LEFS="$(LEFS_menorca_pbe_2x2)" \
	  $(run_floorplan_check) > $(B)/c/clock_site_bad.log 2>&1; \
	  status=$$?; grep -E '^FAIL ' $(B)/c/clock_site_bad.log; \
	  if [ $$status -ne 1 ]; then echo "the check ended with $$status, not 1"; exit 1; fi; \
	  grep -q '^FAIL pins: .*core_clk .* from the middle channel' $(B)/c/clock_site_bad.log \
	    || { echo "the check passed the moved clock pin"; exit 1; }; \
	  grep -q '^floorplan check of menorca_pbe_2x2: 4 passed, 1 failed' $(B)/c/clock_site_bad.log \
	    || { echo "the bad case failed other rules than expected"; exit 1; }; \
	  echo "the check failed the moved clock pin as expected"

# The partition with register-file park stores keeps its park files in MY on the west edge. Its
# check runs with the own checks, and the bad case turns one file to R0 and moves another 1 um
# west, out of the core.
PARK_FILE_BAD := tests/cases/floorplan_rf_park_file
.PHONY: check-floorplan-park-bad
own: check-floorplan-pbe_part_rf
own-bad: check-floorplan-park-bad
check-floorplan-park-bad: $(B)/c/pbe_part_rf/$(FLOORPLAN_STAGE).def checks/floorplan_check.tcl
	@echo "== pbe_part_rf floorplan check with two park files misplaced"
	@python3 $(PARK_FILE_BAD)/move_files.py $< $(B)/c/park_file_bad.def
	@LEVEL=pbe_part_rf SETTINGS=flow/pbe_part_rf.cfg.tcl DEF=$(B)/c/park_file_bad.def LEFS="$(LEFS_pbe_part_rf)" \
	  $(run_floorplan_check) > $(B)/c/park_file_bad.log 2>&1; \
	  status=$$?; grep -E '^FAIL ' $(B)/c/park_file_bad.log; \
	  if [ $$status -ne 1 ]; then echo "the check ended with $$status, not 1"; exit 1; fi; \
	  grep -q '^FAIL orientation: 8 macros, 2 wrong .*g_file..1..\.u_macro R0, not MY.*g_file..2..\.u_macro -1.0 um off the west edge' \
	    $(B)/c/park_file_bad.log || { echo "the check passed a misplaced park file"; exit 1; }; \
	  grep -q '^floorplan check of pbe_part_rf: 6 passed, 1 failed' $(B)/c/park_file_bad.log \
	    || { echo "the bad case failed other rules than expected"; exit 1; }; \
	  echo "the check failed the misplaced park files as expected"

# The clock tree stage reorders every chain and must stop on a chain that is cut in the placed
# design, where it once kept the part that it followed and left the rest on no chain.
SCAN_ORDER_BAD := tests/cases/scan_order_bad
SCAN_ORDER_BAD_DIR := $(B)/pbe_part/scan_order_bad
.PHONY: scan-order-bad
scan-order-bad: $(B)/pbe_part/7_detail_place.odb flow/cts.tcl $(SCAN_ORDER_BAD)/cut_chain.tcl
	@echo "== pbe_part clock tree stage on a cut chain"
	@rm -rf $(SCAN_ORDER_BAD_DIR) && mkdir -p $(SCAN_ORDER_BAD_DIR)/reports
	@IN_DB=$< OUT_DB=$(SCAN_ORDER_BAD_DIR)/7_detail_place.odb \
	  $(call run_layout,$(SCAN_ORDER_BAD)/cut_chain.tcl,$(SCAN_ORDER_BAD_DIR)/cut_chain.log)
	@grep '^scan input' $(SCAN_ORDER_BAD_DIR)/cut_chain.log
	@status=0; ( $(call layout_env,pbe_part) BUILD_DIR=$(SCAN_ORDER_BAD_DIR) REPORT_DIR=$(SCAN_ORDER_BAD_DIR)/reports \
	  IN_DB=$(SCAN_ORDER_BAD_DIR)/7_detail_place.odb OUT_DB=$(SCAN_ORDER_BAD_DIR)/8_cts.odb STAGE=8_cts \
	  $(call run_layout,flow/cts.tcl,$(SCAN_ORDER_BAD_DIR)/8_cts.log) ) > /dev/null 2>&1 || status=$$?; \
	  grep -E '^Error: .*chain [0-9]+ splits or stops after' $(SCAN_ORDER_BAD_DIR)/8_cts.log; \
	  if [ $$status -eq 0 ]; then echo "the clock tree stage passed the cut chain"; exit 1; fi; \
	  grep -qE '^Error: .*chain [0-9]+ splits or stops after flop [0-9]+' $(SCAN_ORDER_BAD_DIR)/8_cts.log \
	    || { echo "the clock tree stage failed for another reason, see $(SCAN_ORDER_BAD_DIR)/8_cts.log"; exit 1; }; \
	  echo "the clock tree stage stopped on the cut chain as expected"
own-bad: scan-order-bad
