# LAYERS BELOW M1 AGAINST THE BASE
# The B stepping changes metal only, so its GDS must match the base's on every layer below
# M1. The top is compared with its partitions merged in.
XOR_DIR := $(B)/h_xor
XOR_LEVELS := pbe_part menorca_pbe
XOR_BASE_pbe_part ?= $(B)/pbe_part/final.gds
XOR_REVISED_pbe_part ?= $(B)/pbe_part_b/final.gds
XOR_BASE_menorca_pbe ?= $(B)/menorca_pbe/final.gds
XOR_REVISED_menorca_pbe ?= $(B)/menorca_pbe_b/final.gds
XOR_PARTITION_menorca_pbe := pbe_part

# $(1) base GDS, $(2) revised GDS, $(3) key, $(4) partition cell or nothing, $(5) log
run_xor = TMPDIR=/tmp klayout -zz -r checks/own/xor_base.py -rd base=$(1) -rd revised=$(2) -rd key=$(3) \
  -rd partition=$(4) > $(5) 2>&1

.PHONY: $(addprefix xor-,$(XOR_LEVELS)) xor-bad
define xor_rules
xor-$(1):
	@echo "== $(1) layers below M1 against the base"
	@mkdir -p $(XOR_DIR)/$(1)
	@status=0; $$(call run_xor,$$(XOR_BASE_$(1)),$$(XOR_REVISED_$(1)),xor_base_$(1),$(XOR_PARTITION_$(1)),$(XOR_DIR)/$(1)/check.log) \
	    || status=$$$$?; \
	  grep -vE '^(PASS|FAIL) ' $(XOR_DIR)/$(1)/check.log; \
	  $$(call own_verdict,xor_base_$(1),$(XOR_DIR)/$(1)/check.log,$$$$status)
endef
$(foreach level,$(XOR_LEVELS),$(eval $(call xor_rules,$(level))))

# One flop moved by one placement site, in the partition and inside the partition cells of
# the top, and a revised file that is missing.
XOR_BAD := tests/cases/xor_moved_cell
XOR_MOVE = TMPDIR=/tmp klayout -zz -r $(XOR_BAD)/move_instance.py -rd case=$(XOR_BAD)/move.txt \
  -rd def_file=$(B)/pbe_part/final.def

xor-bad:
	@mkdir -p $(XOR_DIR)/bad
	@echo "== pbe_part layers below M1 with one flop moved one site"
	@$(XOR_MOVE) -rd source=$(XOR_BASE_pbe_part) -rd out=$(XOR_DIR)/bad/pbe_part.gds
	@status=0; $(call run_xor,$(XOR_BASE_pbe_part),$(XOR_DIR)/bad/pbe_part.gds,xor_base_pbe_part,,$(XOR_DIR)/bad/pbe_part.log) \
	    || status=$$?; \
	  $(call own_expect_failure,xor_base_pbe_part,$(XOR_DIR)/bad/pbe_part.log,$$status,^FAIL xor_base_pbe_part: .*V0 18/0 [0-9]+)
	@echo "== menorca_pbe layers below M1 with one flop moved one site inside the partitions"
	@$(XOR_MOVE) -rd source=$(XOR_BASE_menorca_pbe) -rd out=$(XOR_DIR)/bad/menorca_pbe.gds
	@status=0; $(call run_xor,$(XOR_BASE_menorca_pbe),$(XOR_DIR)/bad/menorca_pbe.gds,xor_base_menorca_pbe,pbe_part,$(XOR_DIR)/bad/menorca_pbe.log) \
	    || status=$$?; \
	  $(call own_expect_failure,xor_base_menorca_pbe,$(XOR_DIR)/bad/menorca_pbe.log,$$status,^FAIL xor_base_menorca_pbe: .*V0 18/0 [0-9]+)
	@echo "== pbe_part layers below M1 against a missing file"
	@rm -f $(XOR_DIR)/bad/none.gds
	@status=0; $(call run_xor,$(XOR_BASE_pbe_part),$(XOR_DIR)/bad/none.gds,xor_base_pbe_part,,$(XOR_DIR)/bad/missing.log) \
	    || status=$$?; \
	  $(call own_expect_failure,xor_base_pbe_part,$(XOR_DIR)/bad/missing.log,$$status,^FAIL xor_base_pbe_part: missing GDS)
