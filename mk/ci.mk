B ?= build
# CI's sign-off runs take the machine's cores, at most eight: the mutants of the bench, which
# are most of CI's time, run side by side.
CI_JOBS ?= $(shell n=$$(nproc 2>/dev/null || echo 3); [ $$n -gt 8 ] && n=8; echo $$n)

# CI
# Every step runs even when an earlier one fails, so that one failure hides no other, and the
# last line counts them.
CI_STEPS := ci-signoff ci-flow ci-early-pbe_part ci-early-menorca_pbe ci-early-menorca_pbe_2x2 ci-early-pbe_part_rf \
  ci-early-menorca_pbe_rf check-floorplan check-floorplan-bad ci-b-bench scan-bench scan-bench-bad

.PHONY: ci ci-signoff ci-early-pbe_part ci-early-menorca_pbe ci-early-menorca_pbe_2x2 ci-early-pbe_part_rf \
  ci-early-menorca_pbe_rf
ci:
	@passed=0; failed=0; \
	for step in $(CI_STEPS); do \
	  start=$$(date +%s); \
	  if $(MAKE) --no-print-directory $$step; then passed=$$((passed + 1)); result=passed; \
	  else failed=$$((failed + 1)); result=failed; fi; \
	  echo "== $$step $$result in $$(($$(date +%s) - start)) s"; \
	done; \
	echo "$$passed passed, $$failed failed"; \
	test $$failed -eq 0

# Coverage and mutants hold the frozen RTL to the bench.
ci-signoff:
	signoff run signoff/menorca_pbe.toml -j $(CI_JOBS) --only lock,design,bench,coverage,mutants --out $(B)/signoff-c-ci

# Constraints of each level against its limits: the partition on its placed DEF, the top on
# its synthesized netlist.
ci-early-pbe_part: $(B)/c/pbe_part/$(FLOORPLAN_STAGE).def
	signoff run signoff/pbe_part.toml -j $(CI_JOBS) --early $< --out $(B)/signoff-c-early-pbe_part

# The top is synthesized for this run with the partition as a black box, so that CI needs no
# routed partition for it.
LIBS_top_early = $(filter-out $(B)/pbe_part/%,$(LIBS_menorca_pbe))
LEFS_top_early = $(filter-out $(B)/pbe_part/%,$(LEFS_menorca_pbe))
BLACKBOXES_top_early = pbe_part
KEEP_MODULES_top_early = $(KEEP_MODULES_menorca_pbe)

$(B)/c/menorca_pbe/1_synth.v: $(wildcard rtl/*/*.sv) constraints/menorca_pbe_func.sdc tools/synth.tcl
	@echo "== menorca_pbe synthesis for the early run"
	@mkdir -p $(@D)/reports
	@printf '%s\n' $(RTL_menorca_pbe) > $(@D)/rtl.f
	@$(call run_synthesis,top_early,menorca_pbe,$(@D)/rtl.f,$(SDC_menorca_pbe),$(@D))

# Until the partition has a timing view at every corner, the top's run leaves the partition's
# own paths out, and says so.
PART_CORNERS := slow typical fast

ci-early-menorca_pbe: $(B)/c/menorca_pbe/1_synth.v
	@timing=$(B)/pbe_part; \
	for corner in $(PART_CORNERS); do \
	  [ -f $(B)/pbe_part/pbe_part_$$corner.lib ] || timing=$(B)/c/no_views; \
	done; \
	[ $$timing = $(B)/pbe_part ] || echo "note: pbe_part lacks a timing view at some of $(PART_CORNERS), so its paths are left out"; \
	echo "signoff run signoff/menorca_pbe.toml -D part_timing=$$timing --early $<"; \
	signoff run signoff/menorca_pbe.toml -j $(CI_JOBS) -D part_timing=$$timing --early $< --out $(B)/signoff-c-early-menorca_pbe

# The derivative in two rows is held to its own limits on a synthesized netlist of the patched
# RTL, with the partition as a black box and the B partition's views where all three exist.
LIBS_top_2x2_early = $(LIBS_top_early)
LEFS_top_2x2_early = $(LEFS_top_early)
BLACKBOXES_top_2x2_early = pbe_part
KEEP_MODULES_top_2x2_early = $(KEEP_MODULES_menorca_pbe)

# The patched RTL's rules are read after this file, so the stamp is named here in full.
$(B)/c/menorca_pbe_2x2/1_synth.v: $(B)/b/rtl.stamp constraints/menorca_pbe_func.sdc tools/synth.tcl
	@echo "== menorca_pbe_2x2 synthesis of the patched RTL for the early run"
	@mkdir -p $(@D)/reports
	@printf '%s\n' $(RTL_menorca_pbe_2x2) > $(@D)/rtl.f
	@$(call run_synthesis,top_2x2_early,menorca_pbe,$(@D)/rtl.f,$(SDC_menorca_pbe),$(@D))

ci-early-menorca_pbe_2x2: $(B)/c/menorca_pbe_2x2/1_synth.v
	@timing=$(B)/pbe_part_b; \
	for corner in $(PART_CORNERS); do \
	  [ -f $(B)/pbe_part_b/pbe_part_$$corner.lib ] || timing=$(B)/c/no_views; \
	done; \
	[ $$timing = $(B)/pbe_part_b ] || echo "note: pbe_part_b lacks a timing view at some of $(PART_CORNERS), so its paths are left out"; \
	echo "signoff run signoff/menorca_pbe_2x2.toml -D part_timing=$$timing --early $<"; \
	signoff run signoff/menorca_pbe_2x2.toml -j $(CI_JOBS) -D part_timing=$$timing --early $< --out $(B)/signoff-c-early-menorca_pbe_2x2

# The derivative with register-file park stores is not placed in CI. Its partition is held to
# its own limits on a synthesized netlist of the derivative's RTL, and its top on a synthesized
# netlist with the partition as a black box and the derivative partition's views where all three
# exist. The derivative's RTL rules are read after this file, so its stamp is named here in full.
$(B)/c/pbe_part_rf/1_synth.v: $(B)/rf/rtl.stamp constraints/pbe_part_func.sdc tools/synth.tcl
	@echo "== pbe_part_rf synthesis of the derivative's RTL for the early run"
	@mkdir -p $(@D)/reports
	@printf '%s\n' $(RTL_pbe_part_rf) > $(@D)/rtl.f
	@$(call run_synthesis,pbe_part_rf,pbe_part,$(@D)/rtl.f,$(SDC_pbe_part_rf),$(@D))

ci-early-pbe_part_rf: $(B)/c/pbe_part_rf/1_synth.v
	signoff run signoff/pbe_part_rf.toml -j $(CI_JOBS) --early $< --out $(B)/signoff-c-early-pbe_part_rf

LIBS_top_rf_early = $(LIBS_top_early)
LEFS_top_rf_early = $(LEFS_top_early)
BLACKBOXES_top_rf_early = pbe_part
KEEP_MODULES_top_rf_early = $(KEEP_MODULES_menorca_pbe)

$(B)/c/menorca_pbe_rf/1_synth.v: $(B)/rf/rtl.stamp constraints/menorca_pbe_func.sdc tools/synth.tcl
	@echo "== menorca_pbe_rf synthesis of the derivative's RTL for the early run"
	@mkdir -p $(@D)/reports
	@printf '%s\n' $(RTL_menorca_pbe_rf) > $(@D)/rtl.f
	@$(call run_synthesis,top_rf_early,menorca_pbe,$(@D)/rtl.f,$(SDC_menorca_pbe),$(@D))

ci-early-menorca_pbe_rf: $(B)/c/menorca_pbe_rf/1_synth.v
	@timing=$(B)/pbe_part_rf; \
	for corner in $(PART_CORNERS); do \
	  [ -f $(B)/pbe_part_rf/pbe_part_rf_$$corner.lib ] || timing=$(B)/c/no_views; \
	done; \
	[ $$timing = $(B)/pbe_part_rf ] || echo "note: pbe_part_rf lacks a timing view at some of $(PART_CORNERS), so its paths are left out"; \
	echo "signoff run signoff/menorca_pbe_rf.toml -D part_timing=$$timing --early $<"; \
	signoff run signoff/menorca_pbe_rf.toml -j $(CI_JOBS) -D part_timing=$$timing --early $< --out $(B)/signoff-c-early-menorca_pbe_rf
