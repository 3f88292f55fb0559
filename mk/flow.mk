include tools/tools.mk

B := build
THREADS := 8
PLATFORM_DIR ?= $(or $(FLOW_HOME),/opt/orfs/flow)/platforms/asap7
LIB_DIR := $(PLATFORM_DIR)/lib/NLDM
LEF_DIR := $(PLATFORM_DIR)/lef

# LIBRARIES
# Slow corner, RVT first. Macro views come last because the first file sets the units.
VTS := RVT LVT SLVT
CELL_LIBS := $(foreach vt,$(VTS),$(addprefix $(LIB_DIR)/asap7sc7p5t_,\
  AO_$(vt)_SS_nldm_211120.lib.gz INVBUF_$(vt)_SS_nldm_220122.lib.gz OA_$(vt)_SS_nldm_211120.lib.gz \
  SIMPLE_$(vt)_SS_nldm_211120.lib.gz SEQ_$(vt)_SS_nldm_220123.lib))
CELL_LEFS := $(LEF_DIR)/asap7_tech_1x_201209.lef $(foreach vt,R L SL,$(LEF_DIR)/asap7sc7p5t_28_$(vt)_1x_220121a.lef)

MACROS_pbe_part := fakeram7_64x256 fakeregfile_128x64
MACROS_menorca_pbe := fakeram7_64x256 fakeram_256x128

# The partition is a hard macro at the top, seen through its placed abstract.
PART_VIEWS := $(B)/pbe_part/pbe_part.lef $(B)/pbe_part/pbe_part_slow.lib

LIBS_pbe_part = $(CELL_LIBS) $(foreach m,$(MACROS_pbe_part),$(LIB_DIR)/$(m).lib)
LEFS_pbe_part = $(CELL_LEFS) $(foreach m,$(MACROS_pbe_part),$(LEF_DIR)/$(m).lef)
LIBS_menorca_pbe = $(CELL_LIBS) $(foreach m,$(MACROS_menorca_pbe),$(LIB_DIR)/$(m).lib) $(B)/pbe_part/pbe_part_slow.lib
LEFS_menorca_pbe = $(CELL_LEFS) $(foreach m,$(MACROS_menorca_pbe),$(LEF_DIR)/$(m).lef) $(B)/pbe_part/pbe_part.lef

# DFFHQx4 has no scan twin, scan flops are swapped in after the floorplan and clock gates
# come only from the RTL's wrapper.
DONT_USE := *x1p*_ASAP7* *xp*_ASAP7* DFFHQx4_* DFFLQ* SDF* ICG*

BLACKBOXES_menorca_pbe := pbe_part
KEEP_MODULES_pbe_part := bank_arbiter

# DESIGN INPUTS
RTL_COMMON = rtl/common/pbe_pkg.sv $(filter-out rtl/common/pbe_pkg.sv,$(sort $(wildcard rtl/common/*.sv)))
RTL_pbe_part = $(RTL_COMMON) $(sort $(wildcard rtl/part/*.sv))
RTL_menorca_pbe = $(RTL_pbe_part) $(sort $(wildcard rtl/top/*.sv))
SDC_pbe_part = constraints/pbe_part_func.sdc
SDC_menorca_pbe = constraints/menorca_pbe_func.sdc
SDC_HELPER_DIR := /opt/signoff
CLOCKS_pbe_part := core_clk
CLOCKS_menorca_pbe := core_clk cfg_clk

LEVELS := pbe_part menorca_pbe

FORCE:
.PHONY: FORCE

# A stage's hash file holds the sums of its inputs and is rewritten only when they change,
# so that a stage is redone on content, not on dates.
update_hash = mkdir -p $(@D); sha256sum $(filter-out FORCE,$^) > $@.new; \
  if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; fi
update_text = mkdir -p $(@D); printf '%s\n' $(1) > $@.new; \
  if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; fi

layout_env = LEVEL=$(1) PLATFORM_DIR=$(PLATFORM_DIR) BUILD_DIR=$(B)/$(1) REPORT_DIR=$(B)/$(1)/reports \
  LEFS="$(LEFS_$(1))" LIBS="$(LIBS_$(1))" SDC=$(SDC_$(1)) SETTINGS=flow/$(1).cfg.tcl \
  DONT_USE="$(DONT_USE)" MACROS="$(MACROS_$(1))"

# SYNTHESIS
define synthesis_rules
$(B)/$(1)/rtl.f: FORCE
	@$$(call update_text,$(RTL_$(1)))
$(B)/$(1)/settings.txt: FORCE
	@$$(call update_text,$(LIBS_$(1)) $(LEFS_$(1)) $(DONT_USE) $(THREADS) $(SYNTH_EFFORT) $(SYNTH_LEAK_PRICE))
$(B)/$(1)/1_synth.hash: tools/synth.tcl $(B)/$(1)/rtl.f $(RTL_$(1)) $(SDC_$(1)) $(B)/$(1)/settings.txt \
    $(filter $(B)/%,$(LIBS_$(1))) FORCE
	@$$(update_hash)
$(B)/$(1)/1_synth.v: $(B)/$(1)/1_synth.hash
	@echo "== $(1) synthesis"
	@mkdir -p $(B)/$(1)/reports
	@$$(call run_synthesis,$(1),$(1),$(B)/$(1)/rtl.f,$(SDC_$(1)),$(B)/$(1))
endef

# LAYOUT STAGES
# $(1) level, $(2) stage, $(3) script, $(4) upstream product, $(5) further inputs
define layout_stage
$(B)/$(1)/$(2).hash: $(3) flow/load.tcl flow/$(1).cfg.tcl $(SDC_$(1)) $(B)/$(1)/settings.txt $(4) $(5) FORCE
	@$$(update_hash)
$(B)/$(1)/$(2).odb: $(B)/$(1)/$(2).hash
	@echo "== $(1) $(2)"
	@mkdir -p $(B)/$(1)/reports
	@$(call layout_env,$(1)) IN_DB=$(4) OUT_DB=$$@ STAGE=$(2) $$(call run_layout,$(3),$(B)/$(1)/$(2).log)
endef

PINMAPS_menorca_pbe := flow/pinmap/shader_core.map flow/pinmap/l2_slice.map

define level_rules
$(call synthesis_rules,$(1))
$(call layout_stage,$(1),2_floorplan,flow/floorplan.tcl,$(B)/$(1)/1_synth.v,$(PINMAPS_$(1)))
$(call layout_stage,$(1),3_pdn,flow/pdn.tcl,$(B)/$(1)/2_floorplan.odb)
$(call layout_stage,$(1),4_scan_swap,flow/scan_swap.tcl,$(B)/$(1)/3_pdn.odb)
$(call layout_stage,$(1),5_global_place,flow/global_place.tcl,$(B)/$(1)/4_scan_swap.odb,flow/report.tcl)
$(call layout_stage,$(1),6_scan_stitch,flow/scan_stitch.tcl,$(B)/$(1)/5_global_place.odb)
$(call layout_stage,$(1),7_detail_place,flow/detail_place.tcl,$(B)/$(1)/6_scan_stitch.odb,flow/report.tcl)

.PHONY: $(1)-synth $(1)-place $(1)-check
$(1)-synth: $(B)/$(1)/1_synth.v
$(1)-place: $(B)/$(1)/7_detail_place.odb
$(1)-check: $(B)/$(1)/6_scan_stitch.odb
	@tclsh flow/check_reports.tcl $(B)/$(1)/reports/6_scan_stitch
endef

$(foreach level,$(LEVELS),$(eval $(call level_rules,$(level))))

# PARTITION ABSTRACT
$(B)/pbe_part/abstract.hash: flow/abstract.tcl flow/load.tcl $(B)/pbe_part/7_detail_place.odb $(SDC_pbe_part) FORCE
	@$(update_hash)
$(PART_VIEWS) &: $(B)/pbe_part/abstract.hash
	@echo "== pbe_part abstract"
	@$(call layout_env,pbe_part) IN_DB=$(B)/pbe_part/7_detail_place.odb STAGE=abstract \
	  $(call run_layout,flow/abstract.tcl,$(B)/pbe_part/abstract.log)

# PICTURES
IMAGE_WIDTH_pbe_part := 400
IMAGE_WIDTH_menorca_pbe := 640
doc/images/%_placed.png: $(B)/%/7_detail_place.odb flow/picture.tcl $(B)/pbe_part/pbe_part.lef
	@echo "== $* picture"
	@LEVEL=$* BUILD_DIR=$(B)/$* LEFS="$(LEFS_$*)" IMAGE=$@ IMAGE_WIDTH=$(IMAGE_WIDTH_$*) \
	  $(call run_picture,flow/picture.tcl,$(B)/$*/picture.log)

# EQUIVALENCE
# The check runs in the real folder behind the build link, with its inputs one folder below.
EQUIV_DIR = $(realpath $(B))/$(1)/equiv
SCAN_OUTPUTS := scan_out

define equivalence_rules
$(B)/$(1)/equiv.hash: $(B)/$(1)/6_scan_stitch.odb $(B)/$(1)/rtl.f $(RTL_$(1)) tools/equiv_job.sh tools/strip_ports.py FORCE
	@$$(update_hash)
$(B)/$(1)/equiv.pass: $(B)/$(1)/equiv.hash
	@echo "== $(1) equivalence"
	@rm -rf $(B)/$(1)/equiv && mkdir -p $(B)/$(1)/equiv/in
	@cp -r $(B)/$(1)/stages $(B)/$(1)/equiv/in/stages
	@python3 tools/strip_ports.py $(B)/$(1)/6_scan_stitch.v $(B)/$(1)/equiv/in/net.v $(1) $(SCAN_OUTPUTS)
	@$$(call run_reference,$(1),$(1),$(B)/$(1)/rtl.f,$(B)/$(1)/equiv,$(SCAN_OUTPUTS))
	@cd $$(call EQUIV_DIR,$(1)) && sh $(CURDIR)/tools/equiv_job.sh $(1) "$(CLOCKS_$(1))" $(EQUIV_WALL_S) $(LIBS_$(1))
	@$$(call run_equivalence,$(1),$(1),,$$(call EQUIV_DIR,$(1)))
	@touch $$@
endef

$(eval $(call equivalence_rules,pbe_part))

# TARGETS
.PHONY: flow place images ci-flow
place: pbe_part-place menorca_pbe-place
images: doc/images/pbe_part_placed.png doc/images/menorca_pbe_placed.png
flow: place images

# CI runs the partition through global placement and scan stitching, holds it to the four
# checks and proves the stitched netlist against the RTL.
ci-flow: pbe_part-check $(B)/pbe_part/equiv.pass
	@echo "ci-flow passed"
