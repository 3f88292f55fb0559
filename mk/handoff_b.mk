# B STEPPING HAND-OFF
# The same views as the base's, from the ECO's products, in a folder of each level's own, with
# the ECO scripts and the patches that make them.
ECO_SCRIPTS_pbe_part := eco/pbe_part_b.tcl eco/spare_eco.tcl
ECO_SCRIPTS_menorca_pbe := eco/menorca_pbe_b.tcl eco/spare_eco.tcl

define handoff_b_rules
HANDOFF_$(1)_b := $(addprefix $(B)/handoff/$(1)_b/,$(1).gds $(1).lef $(1).v $(1).spef \
  $(foreach corner,$(VIEW_CORNERS),$(1)_$(corner).lib)) \
  $(addprefix $(B)/handoff/$(1)_b/eco/,$(notdir $(ECO_SCRIPTS_$(1)) $(wildcard eco/*.patch)))
$(B)/handoff/$(1)_b/$(1).gds: $(B)/$(1)_b/final.gds
	@$$(copy_file)
$(B)/handoff/$(1)_b/$(1).lef: $(B)/$(1)_b/$(1).lef
	@$$(copy_file)
$(B)/handoff/$(1)_b/$(1)_%.lib: $(B)/$(1)_b/$(1)_%.lib
	@$$(copy_file)
$(B)/handoff/$(1)_b/$(1).v: $(B)/$(1)_b/final.odb
	@mkdir -p $$(@D) && cp $(B)/$(1)_b/final.v $$@
$(B)/handoff/$(1)_b/$(1).spef: $(B)/$(1)_b/final.odb
	@mkdir -p $$(@D) && cp $(B)/$(1)_b/final.spef $$@
$(B)/handoff/$(1)_b/eco/%: eco/%
	@$$(copy_file)

$(call handoff_sdc_rules,$(1),_b)

.PHONY: $(1)_b-handoff
$(1)_b-handoff: $$(HANDOFF_$(1)_b) $$(HANDOFF_SDC_$(1)_b)
endef

$(foreach level,$(ECO_LEVELS),$(eval $(call handoff_b_rules,$(level))))

.PHONY: handoff-b
handoff-b: pbe_part_b-handoff menorca_pbe_b-handoff
handoff: handoff-b
