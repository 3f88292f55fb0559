B ?= build

# CELL ACCOUNT
# Placed cells of each level's routed DEF by class, written to runs/ beside the run records.
# Any DEF can be accounted with DEF and OUT given, such as a copy of an earlier run's.
CELL_ACCOUNT := checks/own/cell_account.py
CELL_ACCOUNT_BAD := tests/cases/cell_account_bad
CELL_ACCOUNT_LEVELS := pbe_part menorca_pbe menorca_pbe_2x2 pbe_part_rf menorca_pbe_rf

# A top's partitions take their size from the abstract of the partition that it places. Both
# partitions' abstracts name the module pbe_part, so only one of them is read for a level.
CELL_ACCOUNT_PART_LEF_menorca_pbe_rf = $(B)/pbe_part_rf/pbe_part_rf.lef
cell_account_lefs = $(sort $(CELL_LEFS) $(foreach level,$(CELL_ACCOUNT_LEVELS),$(filter-out $(B)/%,$(LEFS_$(level)))) \
  $(or $(CELL_ACCOUNT_PART_LEF_$(1)),$(wildcard $(B)/pbe_part/pbe_part.lef)))

# $(1) DEF, $(2) output, $(3) level or configuration, which chooses the partition's abstract
run_cell_account = python3 $(CELL_ACCOUNT) $(1) $(2) $(addprefix --lef ,$(call cell_account_lefs,$(3)))

# The routed DEF is read where it lies. As a prerequisite it would make the flow run up to it,
# since its rule depends on the finishing stage.
.PHONY: cell-account cell-account-def cell-account-bad $(addprefix cell-account-,$(CELL_ACCOUNT_LEVELS))
cell-account: $(addprefix cell-account-,$(CELL_ACCOUNT_LEVELS))

$(addprefix cell-account-,$(CELL_ACCOUNT_LEVELS)): cell-account-%:
	@echo "== $* cell account"
	@test -f $(B)/$*/final.def || { echo "no $(B)/$*/final.def, route the level first"; exit 1; }
	@$(call run_cell_account,$(B)/$*/final.def,runs/cells_$*.txt,$*)

cell-account-def:
	@test -n "$(DEF)" -a -n "$(OUT)" || { echo "give DEF=routed.def and OUT=file"; exit 1; }
	@$(call run_cell_account,$(DEF),$(OUT))

# Each bad case must end the script with an error that names its fault.
CELL_ACCOUNT_CASES := unclassified:'2 instances match no rule' wrong_count:'declares 7 instances, the section holds 6'

cell-account-bad:
	@mkdir -p $(B)/cells_bad
	@for case in $(CELL_ACCOUNT_CASES); do \
	  name=$${case%%:*}; message=$${case#*:}; log=$(B)/cells_bad/$$name.log; \
	  echo "== cell account of $(CELL_ACCOUNT_BAD)/$$name.def"; \
	  if $(call run_cell_account,$(CELL_ACCOUNT_BAD)/$$name.def,$(B)/cells_bad/$$name.txt) > $$log 2>&1; then \
	    echo "the script accepted $$name.def, see $$log"; exit 1; \
	  fi; \
	  cat $$log; \
	  grep -q "$$message" $$log || { echo "the script failed, but not with '$$message'"; exit 1; }; \
	done; \
	echo "the script failed on every bad case as expected"
