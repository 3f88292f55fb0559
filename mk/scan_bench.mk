B ?= build

# SCAN SHIFT BENCH
# One run on each RTL at a fixed seed, at which RTL whose checks stay on in shift fails the
# partitions' notice checks in five of the forty shifts.
SCAN_TOP := menorca_pbe_scan_tb
SCAN_SEED := 33
SCAN_OUT := $(B)/scan
SCAN_FILES = model/pbe_ref.sv tb/pbe_tb_pkg.sv tests/menorca_pbe_scan_tb.sv
SCAN_FILES_b = model/pbe_ref.sv $(B_TB_DIR)/pbe_tb_pkg.sv tests/menorca_pbe_scan_tb.sv

# $(1) run folder, $(2) RTL files, $(3) bench files, $(4) revision. A run passes only with exit
# status 0 and BENCH PASS as its last line, and each failed run counts in failed.
SCAN_RUN = mkdir -p $(SCAN_OUT)/$(1); list=$(SCAN_OUT)/$(1)/files.f; log=$(SCAN_OUT)/$(1)/sim.log; rm -f $$log; \
  $(call write_file_list,$$list,$(2) $(MACRO_MODELS) $(3)); \
  printf '%s\n' +seed=$(SCAN_SEED) +REVISION=$(4) >> $$list; \
  start=$$(date +%s); status=0; \
  $(call run_simulation,$$list,$(SCAN_TOP),$$log) < /dev/null || status=$$?; \
  last=$$(tail -1 $$log 2> /dev/null); \
  if [ $$status -eq 0 ] && [ "$$last" = "BENCH PASS" ]; then verdict=PASS; else verdict=FAIL; failed=$$((failed + 1)); fi; \
  echo "$$verdict $(1), seed $(SCAN_SEED), REVISION=$(4), $$(($$(date +%s) - start)) s, exit $$status: $${last:-no output}"

.PHONY: scan-bench scan-bench-bad
scan-bench: $(B_RTL_STAMP) $(RF_RTL_STAMP) $(B_TB_STAMP) $(OWN_MODELS)
	@echo "== scan shift bench on the base, B stepping and register-file RTL"
	@failed=0; \
	$(call SCAN_RUN,base,$(RTL_menorca_pbe),$(SCAN_FILES),base); \
	$(call SCAN_RUN,b,$(RTL_menorca_pbe_b),$(SCAN_FILES_b),B); \
	$(call SCAN_RUN,rf,$(RTL_menorca_pbe_rf),$(SCAN_FILES_b),B); \
	test $$failed -eq 0

# PLANTED FAULT
# A copy of the base RTL whose check_hold never holds the checks off, as before the mend. The
# patch must apply exactly, and the run must fail with an assertion that the case's expected
# file matches (an extended regular expression).
SCAN_BAD_CASE := tests/cases/scan_check_hold_inert
SCAN_BAD_PATCH := $(SCAN_BAD_CASE)/checks_off_zero.patch
SCAN_BAD_DIR := $(SCAN_OUT)/bad
SCAN_BAD_STAMP := $(SCAN_BAD_DIR)/rtl.stamp
SCAN_BAD_RTL = $(patsubst rtl/%,$(SCAN_BAD_DIR)/rtl/%,$(RTL_menorca_pbe))

$(SCAN_BAD_DIR)/rtl.hash: $(sort $(wildcard rtl/*/*.sv)) $(SCAN_BAD_PATCH) mk/scan_bench.mk FORCE
	@$(update_hash)

$(SCAN_BAD_STAMP): $(SCAN_BAD_DIR)/rtl.hash
	@echo "== base RTL with $(SCAN_BAD_PATCH)"
	@rm -rf $(SCAN_BAD_DIR)/patching $(SCAN_BAD_DIR)/rtl $@
	@mkdir -p $(SCAN_BAD_DIR)/patching && cp -r rtl $(SCAN_BAD_DIR)/patching/
	@out=$$(patch --batch --fuzz=0 --no-backup-if-mismatch -p1 -d $(SCAN_BAD_DIR)/patching < $(SCAN_BAD_PATCH) 2>&1); \
	  status=$$?; \
	  if [ $$status -ne 0 ] || echo "$$out" | grep -qiE 'offset|fuzz|reject' || diff -rq rtl $(SCAN_BAD_DIR)/patching/rtl > /dev/null; then \
	    echo "$$out"; echo "$(SCAN_BAD_PATCH) does not apply exactly to rtl/"; rm -rf $(SCAN_BAD_DIR)/patching; exit 1; \
	  fi
	@mv $(SCAN_BAD_DIR)/patching/rtl $(SCAN_BAD_DIR)/rtl && rmdir $(SCAN_BAD_DIR)/patching
	@touch $@

scan-bench-bad: $(SCAN_BAD_STAMP) $(SCAN_BAD_CASE)/expected $(OWN_MODELS)
	@echo "== scan shift bench on the base RTL with $(SCAN_BAD_PATCH), which must fail"
	@expected=$$(head -1 $(SCAN_BAD_CASE)/expected); \
	test -n "$$expected" || { echo "$(SCAN_BAD_CASE)/expected holds no pattern"; exit 1; }; \
	failed=0; \
	$(call SCAN_RUN,bad/run,$(SCAN_BAD_RTL),$(SCAN_FILES),base); \
	test $$failed -ne 0 || { echo "the bench passes with the planted fault"; exit 1; }; \
	grep -E -B1 "$$expected" $$log || { echo "the run failed, but not with '$$expected', see $$log"; exit 1; }; \
	echo "the bench failed on the planted fault as expected"
