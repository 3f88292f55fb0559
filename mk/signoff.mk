B ?= build
SIGNOFF_JOBS ?= 4
SIGNOFF_FLAGS ?=

# WHOLE SIGN-OFF
# The partition runs first and whole, because the top's levels check reads its report from the
# default folder. The top is built meanwhile, since it needs only the partition's views. The B
# stepping follows in the same order, on the routed base. The routed netlists of both levels are
# proved against the RTL once the top is built. The derivative in two rows needs the B
# partition's views, so its layout is built while the B top is signed off, and it is signed off
# next. The derivative with register-file park stores follows in the base's order: its partition
# is built, then its top is built while the partition is signed off. Every step runs, and every
# check within a step, even when an earlier one fails, and the last line counts the steps.
SIGNOFF_STEPS := signoff-pbe_part signoff-menorca_pbe signoff-pbe_part_b signoff-menorca_pbe_b \
  signoff-menorca_pbe_2x2 signoff-pbe_part_rf signoff-menorca_pbe_rf own equiv-routed eco-check xor-pbe_part \
  xor-menorca_pbe b-bench scan-bench

.PHONY: signoff signoff-pbe_part signoff-menorca_pbe signoff-pbe_part_b signoff-menorca_pbe_b signoff-menorca_pbe_2x2 \
  signoff-pbe_part_rf signoff-menorca_pbe_rf
signoff: pbe_part-handoff
	@$(MAKE) --no-print-directory menorca_pbe-handoff > $(B)/menorca_pbe_build.log 2>&1 & build=$$!; \
	passed=0; failed=0; derivative=""; register_files=""; \
	for step in $(SIGNOFF_STEPS); do \
	  if [ $$step = signoff-menorca_pbe ] && ! wait $$build; then tail -20 $(B)/menorca_pbe_build.log; fi; \
	  if [ $$step = signoff-menorca_pbe_b ]; then \
	    $(MAKE) --no-print-directory menorca_pbe_2x2-handoff > $(B)/menorca_pbe_2x2_build.log 2>&1 & derivative=$$!; \
	  fi; \
	  if [ $$step = signoff-menorca_pbe_2x2 ] && [ -n "$$derivative" ] && ! wait $$derivative; then \
	    tail -20 $(B)/menorca_pbe_2x2_build.log; \
	  fi; \
	  if [ $$step = signoff-pbe_part_rf ]; then \
	    if $(MAKE) --no-print-directory pbe_part_rf-handoff > $(B)/pbe_part_rf_build.log 2>&1; then \
	      $(MAKE) --no-print-directory menorca_pbe_rf-handoff > $(B)/menorca_pbe_rf_build.log 2>&1 & register_files=$$!; \
	    else \
	      tail -20 $(B)/pbe_part_rf_build.log; \
	    fi; \
	  fi; \
	  if [ $$step = signoff-menorca_pbe_rf ] && [ -n "$$register_files" ] && ! wait $$register_files; then \
	    tail -20 $(B)/menorca_pbe_rf_build.log; \
	  fi; \
	  if $(MAKE) -k --no-print-directory $$step; then passed=$$((passed + 1)); result=passed; \
	  else failed=$$((failed + 1)); result=failed; fi; \
	  echo "== $$step $$result"; \
	done; \
	echo "$$passed passed, $$failed failed"; \
	test $$failed -eq 0

signoff-pbe_part: pbe_part-handoff
	signoff run signoff/pbe_part.toml -j $(SIGNOFF_JOBS) $(SIGNOFF_FLAGS)

signoff-menorca_pbe: menorca_pbe-handoff
	signoff run signoff/menorca_pbe.toml -j $(SIGNOFF_JOBS) $(SIGNOFF_FLAGS)

signoff-pbe_part_b: pbe_part_b-handoff $(ECO_PRODUCTS_pbe_part) b-tb
	signoff run signoff/pbe_part_b.toml -j $(SIGNOFF_JOBS) $(SIGNOFF_FLAGS)

signoff-menorca_pbe_b: menorca_pbe_b-handoff $(ECO_PRODUCTS_menorca_pbe) b-tb
	signoff run signoff/menorca_pbe_b.toml -j $(SIGNOFF_JOBS) $(SIGNOFF_FLAGS)

signoff-menorca_pbe_2x2: menorca_pbe_2x2-handoff $(ECO_PRODUCTS_pbe_part) b-rtl b-tb
	signoff run signoff/menorca_pbe_2x2.toml -j $(SIGNOFF_JOBS) $(SIGNOFF_FLAGS)

signoff-pbe_part_rf: pbe_part_rf-handoff rf-rtl b-tb
	signoff run signoff/pbe_part_rf.toml -j $(SIGNOFF_JOBS) $(SIGNOFF_FLAGS)

signoff-menorca_pbe_rf: menorca_pbe_rf-handoff rf-rtl b-tb
	signoff run signoff/menorca_pbe_rf.toml -j $(SIGNOFF_JOBS) $(SIGNOFF_FLAGS)
