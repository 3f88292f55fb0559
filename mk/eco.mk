B ?= build

# B STEPPING
# Each level's B stepping is a script on the routed base of that level. ECO_BASE holds the
# base's final products, one folder a level, and the B folders go under ECO_OUT.
# This file is read before flow.mk, so its rules name their inputs directly and take the flow's
# variables only in recipes.
ECO_BASE ?= $(B)
ECO_OUT ?= $(B)
ECO_LEVELS := pbe_part menorca_pbe
ECO_CORNERS := slow typical fast
ECO_DIR_pbe_part = $(ECO_OUT)/pbe_part_b
ECO_DIR_menorca_pbe = $(ECO_OUT)/menorca_pbe_b
ECO_MAX_GATES := 30

# The base's final products come from its finish stage.
ifeq ($(ECO_BASE),$(B))
$(foreach level,$(ECO_LEVELS),$(eval $(addprefix $(B)/$(level)/final.,odb v def): $(B)/$(level)/11_finish.odb ;))
endif

# LIBRARIES
# The top reads the B partition's views and layout in place of the base's. Its pins are the
# base's, so the top's database keeps the partition's master.
part_b_views = $(subst $(B)/pbe_part/,$(ECO_DIR_pbe_part)/,$(1))
LIBS_pbe_part_b = $(LIBS_pbe_part)
FAST_LIBS_pbe_part_b = $(FAST_LIBS_pbe_part)
LEFS_pbe_part_b = $(LEFS_pbe_part)
LIBS_menorca_pbe_b = $(call part_b_views,$(LIBS_menorca_pbe))
FAST_LIBS_menorca_pbe_b = $(call part_b_views,$(FAST_LIBS_menorca_pbe))
LEFS_menorca_pbe_b = $(call part_b_views,$(LEFS_menorca_pbe))
KEEP_MODULES_pbe_part_b = $(KEEP_MODULES_pbe_part)
BLACKBOXES_menorca_pbe_b = $(BLACKBOXES_menorca_pbe)
GDS_pbe_part_b = $(GDS_pbe_part)
GDS_menorca_pbe_b = $(call part_b_views,$(GDS_menorca_pbe))
$(foreach corner,$(ECO_CORNERS),$(eval VIEW_LIBS_pbe_part_b_$(corner) = $$(VIEW_LIBS_pbe_part_$(corner))))
$(foreach corner,$(ECO_CORNERS),$(eval VIEW_LIBS_menorca_pbe_b_$(corner) = \
  $$(call part_b_views,$$(VIEW_LIBS_menorca_pbe_$(corner)))))

# Inputs from the B partition that the top's stages read.
ECO_PART_INPUTS_pbe_part :=
ECO_PART_INPUTS_menorca_pbe = $(addprefix $(ECO_DIR_pbe_part)/pbe_part,_slow.lib _fast.lib _typical.lib .lef)
ECO_PART_GDS_menorca_pbe = $(ECO_DIR_pbe_part)/final.gds

# $(1) level, $(2) B folder
define eco_rules
# ECO STAGE
# The stage writes final.odb ahead of extraction, so a failed run removes it.
$(2)/eco.hash: eco/$(1)_b.tcl eco/spare_eco.tcl flow/load.tcl flow/report.tcl tools/layout_hook.tcl \
    flow/$(1).cfg.tcl constraints/$(1)_func.sdc $(ECO_BASE)/$(1)/final.odb $(ECO_PART_INPUTS_$(1)) FORCE
	@$$(update_hash)
$(2)/final.odb: $(2)/eco.hash
	@echo "== $(1) B stepping"
	@mkdir -p $(2)/reports && rm -f $$@
	@( $$(call layout_env,$(1)) LIBS="$$(LIBS_$(1)_b)" FAST_LIBS="$$(FAST_LIBS_$(1)_b)" BUILD_DIR=$(2) \
	  REPORT_DIR=$(2)/reports IN_DB=$(ECO_BASE)/$(1)/final.odb OUT_DB=$$@ STAGE=eco_b \
	  $$(call run_layout,eco/$(1)_b.tcl,$(2)/eco_b.log) ) || { rm -f $$@; exit 1; }

# VIEWS
$(2)/view.sdc: constraints/$(1)_func.sdc
	@mkdir -p $$(@D)
	@grep -v '^[[:space:]]*set_driving_cell' $$< > $$@

$(2)/$(1)_%.lib: $(2)/final.odb $(2)/view.sdc flow/abstract.tcl flow/load.tcl
	@echo "== $(1) B $$* view"
	@$$(call layout_env,$(1)) LIBS="$$(VIEW_LIBS_$(1)_b_$$*)" SDC=$(2)/view.sdc BUILD_DIR=$(2) REPORT_DIR=$(2)/reports \
	  IN_DB=$(2)/final.odb VIEW_CORNER=$$* STAGE=view_$$* $$(call run_layout,flow/abstract.tcl,$(2)/view_$$*.log)

$(2)/$(1).lef: $(2)/$(1)_slow.lib

$(2)/final.gds: $(2)/final.odb flow/stream_gds.py $(ECO_PART_GDS_$(1))
	@echo "== $(1) B GDS"
	@$$(call run_stream,$(2)/final.def,$$(LEFS_$(1)_b),$$(GDS_$(1)_b),$$@,$(2)/stream.log)

ECO_PRODUCTS_$(1) := $(2)/final.gds $(2)/$(1).lef $(foreach corner,$(ECO_CORNERS),$(2)/$(1)_$(corner).lib) \
  $(2)/synth/1_synth.v

# PATCHED RTL
# Synthesized for the sign-off's netlist check, which compares the ECO's netlist with it, and
# for the hints of the equivalence check. The file list comes from the patch's own make file,
# which is read after this one, so the copy is made by a call of make and the sources are
# summed from the list when the rule runs.
$(2)/rtl.f: FORCE
	@test -n "$$(RTL_$(1)_b)" || { echo "no patched RTL for $(1): RTL_$(1)_b is empty"; exit 1; }
	@$$(MAKE) --no-print-directory $$(RTL_$(1)_b)
	@$$(call update_text,$$(RTL_$(1)_b))
$(2)/synth/1_synth.hash: tools/synth.tcl $(2)/rtl.f constraints/$(1)_func.sdc $(ECO_PART_INPUTS_$(1)) FORCE
	@mkdir -p $$(@D)
	@{ sha256sum $$(filter-out FORCE,$$^) $$$$(cat $(2)/rtl.f); \
	  echo $$(LIBS_$(1)_b) $$(LEFS_$(1)_b) $$(DONT_USE) $$(SYNTH_EFFORT) $$(SYNTH_LEAK_PRICE); } > $$@.new; \
	  if cmp -s $$@.new $$@; then rm $$@.new; else mv $$@.new $$@; fi
$(2)/synth/1_synth.v: $(2)/synth/1_synth.hash
	@echo "== $(1) B synthesis"
	@mkdir -p $(2)/synth/reports
	@$$(call run_synthesis,$(1)_b,$(1),$(2)/rtl.f,$$(SDC_$(1)),$(2)/synth)

# EQUIVALENCE
# Two proofs: the synthesized patched RTL against the RTL, with synthesis's hints, then the
# routed ECO netlist against that synthesized netlist. A proof straight from the RTL found no
# relation between the registers, because the hints describe another netlist than the ECO's.
# The spare flops take their registers' names in the proof's copy of the netlist, and scan is
# held as in the base's proof.
$(2)/equiv.hash: $(2)/final.odb $(2)/synth/1_synth.v $(2)/synth/1_synth.hash tools/equiv_job.sh tools/strip_ports.py FORCE
	@$$(update_hash)
$(2)/equiv.pass: $(2)/equiv.hash
	@echo "== $(1) B equivalence, synthesized netlist against the patched RTL"
	@rm -rf $(2)/equiv $(2)/equiv_eco && mkdir -p $(2)/equiv/in $(2)/equiv_eco/in
	@cp -r $(2)/synth/stages $(2)/equiv/in/stages
	@python3 tools/strip_ports.py $(2)/synth/1_synth.v $(2)/equiv/in/net.v $(1) $$(SCAN_OUTPUTS)
	@$$(call run_reference,$(1)_b,$(1),$(2)/rtl.f,$(2)/equiv,$$(SCAN_OUTPUTS))
	@cd $$$$(realpath $(2)/equiv) && EQUIV_THREADS=$$(THREADS) \
	  sh $$(CURDIR)/tools/equiv_job.sh $(1) "$$(CLOCKS_$(1))" $$(EQUIV_WALL_S) $$(abspath $$(LIBS_$(1)_b))
	@$$(call run_equivalence,$(1),$(1),,$$$$(realpath $(2)/equiv))
	@echo "== $(1) B equivalence, ECO netlist against the synthesized netlist"
	@cp $(2)/equiv/in/net.v $(2)/equiv_eco/in/ref.v && cp $(2)/equiv/in/ref.v.boxes $(2)/equiv_eco/in/
	@python3 tools/strip_ports.py $(2)/final.v $(2)/equiv_eco/in/spares.v $(1) $$(SCAN_OUTPUTS)
	@awk 'NR == FNR {name[$$$$1] = $$$$2; next} ($$$$2 in name) && $$$$3 ~ /^\(/ {$$$$2 = "\\" name[$$$$2] " "} {print}' \
	  $(2)/register_names.txt $(2)/equiv_eco/in/spares.v > $(2)/equiv_eco/in/net.v && rm $(2)/equiv_eco/in/spares.v
	@cd $$$$(realpath $(2)/equiv_eco) && EQUIV_THREADS=$$(THREADS) EQUIV_GOLDEN=netlist \
	  sh $$(CURDIR)/tools/equiv_job.sh $(1) "$$(CLOCKS_$(1))" $$(EQUIV_WALL_S) $$(abspath $$(LIBS_$(1)_b))
	@$$(call run_equivalence,$(1),$(1),,$$$$(realpath $(2)/equiv_eco))
	@touch $$@

# SPARE GATES
# Every instance whose pins changed must be a spare, at most ECO_MAX_GATES of them, and the
# abstract's pins must be the base's.
.PHONY: eco-gates-$(1) eco-equiv-$(1)
eco-gates-$(1): $(2)/final.odb $(2)/$(1).lef $(ECO_BASE)/$(1)/final.v $(ECO_BASE)/$(1)/final.def
	@echo "== $(1) B spare gates"
	@status=0; python3 checks/own/eco_gates.py --key eco_gates_$(1) --top $(1) --max-gates $(ECO_MAX_GATES) \
	    --base-netlist $(ECO_BASE)/$(1)/final.v --netlist $(2)/final.v \
	    --base-def $(ECO_BASE)/$(1)/final.def --def $(2)/final.def \
	    --base-lef $(ECO_BASE)/$(1)/$(1).lef --lef $(2)/$(1).lef $$(addprefix --cell-lef ,$$(CELL_LEFS)) \
	    > $(2)/gates.log 2>&1 || status=$$$$?; \
	  grep -E '^(cells|spares|base drivers|abstract)' $(2)/gates.log; \
	  $$(call own_verdict,eco_gates_$(1),$(2)/gates.log,$$$$status)

eco-equiv-$(1): $(2)/equiv.pass
endef

$(foreach level,$(ECO_LEVELS),$(eval $(call eco_rules,$(level),$(ECO_DIR_$(level)))))
.SECONDARY: $(foreach level,$(ECO_LEVELS),$(foreach corner,$(ECO_CORNERS),$(ECO_DIR_$(level))/$(level)_$(corner).lib))

# A made-up change that reconnects a gate that is no spare, uses 31 spares and moves a cell.
ECO_GATES_BAD := tests/cases/eco_gates_bad

.PHONY: eco eco-check eco-gates eco-equiv eco-gates-bad
eco: $(ECO_PRODUCTS_pbe_part) $(ECO_PRODUCTS_menorca_pbe)
eco-gates: eco-gates-pbe_part eco-gates-menorca_pbe
eco-equiv: eco-equiv-pbe_part eco-equiv-menorca_pbe
eco-check: eco-gates eco-equiv

eco-gates-bad:
	@echo "== spare gates of a bad change"
	@mkdir -p $(OWN)/eco_gates_bad
	@status=0; python3 checks/own/eco_gates.py --key eco_gates_bad --top pbe_part --max-gates $(ECO_MAX_GATES) \
	    --base-netlist $(ECO_GATES_BAD)/base.v --netlist $(ECO_GATES_BAD)/b.v \
	    --base-def $(ECO_GATES_BAD)/base.def --def $(ECO_GATES_BAD)/b.def --cell-lef $(ECO_GATES_BAD)/cells.lef \
	    > $(OWN)/eco_gates_bad/check.log 2>&1 || status=$$?; \
	  for fault in 'cells moved' 'is no spare and was reconnected' '31 spares used'; do \
	    grep -q "$$fault" $(OWN)/eco_gates_bad/check.log \
	      || { echo "the check missed '$$fault', see $(OWN)/eco_gates_bad/check.log"; exit 1; }; \
	  done; \
	  $(call own_expect_failure,eco_gates_bad,$(OWN)/eco_gates_bad/check.log,$$status,^FAIL eco_gates_bad: )
