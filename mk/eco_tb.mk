B ?= build

# B STEPPING TESTBENCH
# The base bench stays as it is, and the B stepping's bench is a patch that make applies to a
# copy of tb/, made again when the content of tb/ or of the patch changes.
B_TB_PATCH := eco/tb_b.patch
B_TB_DIR := $(B)/b/tb
B_TB_STAMP := $(B)/b/tb.stamp
BENCH_FILES_b = model/pbe_ref.sv $(B_TB_DIR)/pbe_tb_pkg.sv $(B_TB_DIR)/menorca_pbe_tb.sv

.PHONY: b-tb
b-tb: $(B_TB_STAMP)

$(B)/b/tb.hash: $(sort $(wildcard tb/*.sv)) $(B_TB_PATCH) mk/eco_tb.mk FORCE
	@$(update_hash)

# The patch must apply exactly, with no fuzz and no offset, or no copy is made.
$(B_TB_STAMP): $(B)/b/tb.hash
	@echo "== B stepping testbench"
	@rm -rf $(B)/b/tb_patching $(B_TB_DIR) $@
	@mkdir -p $(B)/b/tb_patching && cp -r tb $(B)/b/tb_patching/
	@out=$$(patch --batch --fuzz=0 --no-backup-if-mismatch -p1 -d $(B)/b/tb_patching < $(B_TB_PATCH) 2>&1); \
	  status=$$?; \
	  if [ $$status -ne 0 ] || echo "$$out" | grep -qiE 'offset|fuzz|reject'; then \
	    echo "$$out"; echo "$(B_TB_PATCH) does not apply exactly to tb/"; rm -rf $(B)/b/tb_patching; exit 1; \
	  fi
	@mv $(B)/b/tb_patching/tb $(B_TB_DIR) && rmdir $(B)/b/tb_patching
	@touch $@
	@find $(B_TB_DIR) -type f -exec touch -r $@ {} +

# RUNS
# The new runs of the B stepping, then every run of the sign-off bench, taken from the design
# file so that a run added there is run here too.
B_NEW_RUNS := drain_turn:13 park_seen:14
B_BASE_RUNS := $(shell python3 -c 'import json; \
  print(" ".join(entry.replace("+test=", "").replace(" +seed=", ":") \
  for entry in json.load(open("designs/menorca_pbe.json"))["bench"]["plusargs"]))')
B_CI_RUNS := $(B_NEW_RUNS) csr:4 blocked:9 resets:6
B_BENCH_OUT := $(B)/b/bench

# The file lists name the cell models that the own checks make, and this file is read before theirs.
B_CELL_MODELS := $(B)/own/cells/asap7sc7p5t_L.v $(B)/own/cells/asap7sc7p5t_SL.v

# $(1) folder, $(2) RTL files, $(3) revision, $(4) runs as test:seed. Every run is compiled with
# its plusargs in its file list, and passes only with exit status 0 and BENCH PASS as its last
# line. Each run's verdict is printed, and the last line counts them.
run_b_bench = passed=0; failed=0; mkdir -p $(1); \
  for run in $(4); do \
    test=$${run%%:*}; seed=$${run\#\#*:}; list=$(1)/$$test.f; log=$(1)/$$test.log; \
    $(call write_file_list,$$list,$(2) $(MACRO_MODELS) $(BENCH_FILES_b)); \
    printf '%s\n' +test=$$test +seed=$$seed +REVISION=$(3) >> $$list; \
    start=$$(date +%s); status=0; \
    $(call run_simulation,$$list,menorca_pbe_tb,$$log) || status=$$?; \
    last=$$(grep -E '^BENCH (PASS|FAIL)' $$log | tail -1); \
    if [ $$status -eq 0 ] && [ "$$(tail -1 $$log)" = "BENCH PASS" ]; then passed=$$((passed + 1)); verdict=PASS; \
    else failed=$$((failed + 1)); verdict=FAIL; fi; \
    echo "$$verdict $$test seed $$seed, REVISION=$(3), $$(($$(date +%s) - start)) s: $${last:-no verdict, exit $$status}"; \
    grep -E '^CASE .* FAIL' $$log || true; \
  done; \
  echo "$$passed passed, $$failed failed"; \
  test $$failed -eq 0

.PHONY: b-bench b-bench-on-base ci-b-bench
b-bench: $(B_RTL_STAMP) $(B_TB_STAMP) $(B_CELL_MODELS)
	@echo "== B stepping bench on the B RTL"
	@test -n "$(B_BASE_RUNS)" || { echo "no runs read from the bench settings in designs/menorca_pbe.json"; exit 1; }
	@$(call run_b_bench,$(B_BENCH_OUT)/b,$(RTL_menorca_pbe_b),B,$(B_NEW_RUNS) $(B_BASE_RUNS))

# The new runs must fail on the base RTL, where the drain gets no slot while blends are ready
# and bit 9 never sets. Each must fail on its own check, not on a crash.
B_ON_BASE_drain_turn := drain slots in the stream, expected after quads
B_ON_BASE_park_seen := PARK_FULL_SEEN expected 1

b-bench-on-base: $(B_TB_STAMP) $(B_CELL_MODELS)
	@echo "== B stepping's new runs on the base RTL, which must fail"
	@$(call run_b_bench,$(B_BENCH_OUT)/base,$(RTL_menorca_pbe),B,$(B_NEW_RUNS)) \
	  && { echo "the new runs pass on the base RTL"; exit 1; }; \
	for run in $(B_NEW_RUNS); do \
	  test=$${run%%:*}; log=$(B_BENCH_OUT)/base/$$test.log; \
	  case $$test in \
	    drain_turn) expected='$(B_ON_BASE_drain_turn)';; \
	    park_seen) expected='$(B_ON_BASE_park_seen)';; \
	  esac; \
	  grep -q "$$expected" $$log || { echo "$$test did not fail with '$$expected', see $$log"; exit 1; }; \
	done; \
	echo "each new run failed on the base RTL as expected"

ci-b-bench: $(B_RTL_STAMP) $(B_TB_STAMP) $(B_CELL_MODELS)
	@echo "== B stepping bench on the B RTL, new runs and a subset of the base's"
	@$(call run_b_bench,$(B)/b/bench_ci,$(RTL_menorca_pbe_b),B,$(B_CI_RUNS))

# PARK_SEEN MUTANTS
# Hand-made faults of PARK_FULL_SEEN in the B RTL, each a patch that must apply exactly to a
# copy of the patched RTL. park_seen must fail on every one of them, in the case that the
# expected list names for it, and a run that passes, crashes or fails elsewhere fails the target.
B_MUTANT_DIR ?= tests/cases/park_seen_mutants
B_MUTANT_OUT := $(B)/b/mutants

.PHONY: b-bench-mutants
b-bench-mutants: $(B_RTL_STAMP) $(B_TB_STAMP) $(B_CELL_MODELS)
	@echo "== park_seen on hand-made mutants of the B RTL, each of which must fail"
	@test -n "$(wildcard $(B_MUTANT_DIR)/*.patch)" || { echo "no mutants in $(B_MUTANT_DIR)"; exit 1; }
	@caught=0; missed=0; \
	for patch in $(sort $(wildcard $(B_MUTANT_DIR)/*.patch)); do \
	  mutant=$$(basename $$patch .patch); out=$(B_MUTANT_OUT)/$$mutant; \
	  expected=$$(awk -v name=$$mutant '$$1 == name {print $$2}' $(B_MUTANT_DIR)/expected); \
	  test -n "$$expected" || { echo "$$mutant has no expected case in $(B_MUTANT_DIR)/expected"; exit 1; }; \
	  rm -rf $$out; mkdir -p $$out; cp -r $(B_RTL_DIR) $$out/rtl; \
	  result=$$(patch --batch --fuzz=0 --no-backup-if-mismatch -p1 -d $$out < $$patch 2>&1); \
	  status=$$?; \
	  if [ $$status -ne 0 ] || echo "$$result" | grep -qiE 'offset|fuzz|reject' || diff -rq $(B_RTL_DIR) $$out/rtl > /dev/null; then \
	    echo "$$result"; echo "$$patch does not apply exactly to the B RTL"; exit 1; \
	  fi; \
	  files=$$(for file in $(RTL_menorca_pbe_b); do echo $$out/rtl/$${file#$(B_RTL_DIR)/}; done); \
	  list=$$out/park_seen.f; log=$$out/park_seen.log; \
	  $(call write_file_list,$$list,$$files $(MACRO_MODELS) $(BENCH_FILES_b)); \
	  printf '%s\n' +test=park_seen +seed=14 +REVISION=B >> $$list; \
	  start=$$(date +%s); status=0; \
	  $(call run_simulation,$$list,menorca_pbe_tb,$$log) < /dev/null || status=$$?; \
	  seconds=$$(($$(date +%s) - start)); \
	  if [ $$status -eq 0 ] || grep -q '^BENCH PASS' $$log; then \
	    missed=$$((missed + 1)); echo "MISSED $$mutant, $$seconds s: park_seen passes"; \
	  elif grep -q "^CASE $$expected FAIL" $$log && grep -q '^BENCH FAIL (' $$log; then \
	    caught=$$((caught + 1)); echo "CAUGHT $$mutant, $$seconds s, in $$expected: $$(grep -m1 '^ERROR' $$log)"; \
	  else \
	    missed=$$((missed + 1)); echo "MISSED $$mutant, $$seconds s: no failed check in $$expected, see $$log"; \
	  fi; \
	done; \
	echo "$$caught caught, $$missed missed"; \
	test $$missed -eq 0
