# HAND-OFF SDC
# Each mode's SDC is written once for every view corner, with the port delays as numbers from
# that corner's mean clock arrival, so that the copy needs nothing of the sign-off command.
HANDOFF_MODES := func shift

# A revision's partition views stand in for the base's at the top.
revision_files = $(subst $(B)/pbe_part/,$(B)/pbe_part$(2)/,$(1))

# A plain session reads the hand-off SDC with the routed netlist and SPEF at one corner. It fails
# on a sourced file, a sign-off procedure, a warning in the read or an unconstrained endpoint,
# and prints the worst setup and hold slack.
# $(1) level, $(2) mode, $(3) corner, $(4) SDC, $(5) layout folder, $(6) libraries, $(7) LEFs,
# $(8) work folder
run_handoff_check = LEVEL=$(1) MODE=$(2) CORNER=$(3) HANDOFF_SDC=$(4) NETLIST=$(5)/final.v SPEF=$(5)/final.spef \
  LIBS="$(6)" LEFS="$(7)" WORK_DIR=$(8) $(call run_layout,flow/handoff_sdc_check.tcl,$(8)/$(2)_$(3).log)

# $(1) configuration, $(2) revision suffix (empty for the base, _b for the B stepping), $(3) the
# target that makes the routed database (default final.odb). The revision's layout is in
# $(B)/$(1)$(2) and its hand-off goes to $(B)/handoff/$(1)$(2), in files named by the
# configuration. The constraints and the design are those of its top module.
define handoff_sdc_rules
HANDOFF_SDC_$(1)$(2) := $(foreach mode,$(HANDOFF_MODES),$(foreach corner,$(VIEW_CORNERS),$(B)/handoff/$(1)$(2)/$(1)_$(mode)_$(corner).sdc))
HANDOFF_DB_$(1)$(2) := $(or $(3),$(B)/$(1)$(2)/final.odb)
HANDOFF_LEFS_$(1)$(2) := $(call revision_files,$(LEFS_$(1)),$(2))
$(foreach corner,$(VIEW_CORNERS),
HANDOFF_LIBS_$(1)$(2)_$(corner) := $(call revision_files,$(VIEW_LIBS_$(1)_$(corner)),$(2)))

$(foreach corner,$(VIEW_CORNERS),$(B)/handoff/$(1)$(2)/$(1)_%_$(corner).sdc): $$(HANDOFF_DB_$(1)$(2)) \
    constraints/$(call top_of,$(1))_%.sdc flow/handoff_sdc.tcl $$(filter $(B)/%,$(foreach corner,$(VIEW_CORNERS),$$(HANDOFF_LIBS_$(1)$(2)_$(corner))))
	@echo "== $(1)$(2) $$* hand-off SDC"
	@mkdir -p $$(@D) $(B)/handoff_sdc/$(1)$(2)
	@LEVEL=$(call top_of,$(1)) SDC=constraints/$(call top_of,$(1))_$$*.sdc BUILD_DIR=$(B)/$(1)$(2) SIGNOFF_SDC=$(SDC_HELPER_DIR)/sdc.tcl \
	  LIBS="$$(HANDOFF_LIBS_$(1)$(2)_slow)" TYPICAL_LIBS="$$(HANDOFF_LIBS_$(1)$(2)_typical)" \
	  FAST_LIBS="$$(HANDOFF_LIBS_$(1)$(2)_fast)" OUT_PREFIX=$$(@D)/$(1)_$$* \
	  $$(call run_layout,flow/handoff_sdc.tcl,$(B)/handoff_sdc/$(1)$(2)/$$*.log)

$(foreach mode,$(HANDOFF_MODES),$(foreach corner,$(VIEW_CORNERS),$(call handoff_sdc_check_rule,$(1),$(2),$(mode),$(corner))))

.PHONY: $(1)$(2)-handoff-sdc $(1)$(2)-handoff-sdc-check
$(1)$(2)-handoff-sdc: $$(HANDOFF_SDC_$(1)$(2))
$(1)$(2)-handoff-sdc-check: $(foreach mode,$(HANDOFF_MODES),$(foreach corner,$(VIEW_CORNERS),$(1)$(2)-handoff-sdc-check-$(mode)-$(corner)))
endef

# $(1) level, $(2) revision suffix, $(3) mode, $(4) corner
define handoff_sdc_check_rule

.PHONY: $(1)$(2)-handoff-sdc-check-$(3)-$(4)
$(1)$(2)-handoff-sdc-check-$(3)-$(4): $(B)/handoff/$(1)$(2)/$(1)_$(3)_$(4).sdc flow/handoff_sdc_check.tcl $$(HANDOFF_DB_$(1)$(2))
	@mkdir -p $(B)/handoff_sdc/$(1)$(2)
	@$$(call run_handoff_check,$(call top_of,$(1)),$(3),$(4),$$<,$(B)/$(1)$(2),$$(HANDOFF_LIBS_$(1)$(2)_$(4)),$$(HANDOFF_LEFS_$(1)$(2)),$(B)/handoff_sdc/$(1)$(2))
	@grep -E '^(SLACK|PASS|FAIL) ' $(B)/handoff_sdc/$(1)$(2)/$(3)_$(4).log
endef

$(foreach level,$(LEVELS),$(eval $(call handoff_sdc_rules,$(level),,$(B)/$(level)/11_finish.odb)))

.PHONY: handoff-sdc handoff-sdc-check handoff-sdc-check-bad
handoff-sdc: $(foreach level,$(LEVELS),$(level)-handoff-sdc)
handoff-sdc-check: $(foreach level,$(LEVELS),$(level)-handoff-sdc-check)

# Each bad case must fail for its own reason when read against the partition's routed netlist
# at the slow corner. Each line of the expected file gives a case and a word of its failure.
HANDOFF_BAD := tests/cases/handoff_sdc_bad
handoff-sdc-check-bad: flow/handoff_sdc_check.tcl $(wildcard $(HANDOFF_BAD)/*) $(B)/pbe_part/11_finish.odb
	@echo "== hand-off SDC check on bad cases"
	@while read -r case reason; do \
	  mkdir -p $(B)/handoff_sdc/bad/$$case; \
	  if ( $(call run_handoff_check,pbe_part,func,slow,$(HANDOFF_BAD)/$$case.sdc,$(B)/pbe_part,$(VIEW_LIBS_pbe_part_slow),$(LEFS_pbe_part),$(B)/handoff_sdc/bad/$$case) ) > /dev/null 2>&1; then \
	    echo "the check passed $$case"; exit 1; \
	  fi; \
	  grep -E '^FAIL ' $(B)/handoff_sdc/bad/$$case/func_slow.log | head -3; \
	  grep -q "^FAIL pbe_part func slow: .*$$reason" $(B)/handoff_sdc/bad/$$case/func_slow.log \
	    || { echo "$$case did not fail on: $$reason"; exit 1; }; \
	done < $(HANDOFF_BAD)/expected
	@echo "the check failed every bad case as expected"
