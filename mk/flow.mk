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
FAST_CELL_LIBS := $(subst _SS_,_FF_,$(CELL_LIBS))
CELL_LEFS := $(LEF_DIR)/asap7_tech_1x_201209.lef $(foreach vt,R L SL,$(LEF_DIR)/asap7sc7p5t_28_$(vt)_1x_220121a.lef)

MACROS_pbe_part := fakeram7_64x256 fakeregfile_128x64
MACROS_menorca_pbe := fakeram7_64x256 fakeram_256x128

# The partition is a hard macro at the top, seen through its placed abstract.
PART_VIEWS := $(B)/pbe_part/pbe_part.lef $(B)/pbe_part/pbe_part_slow.lib $(B)/pbe_part/pbe_part_fast.lib \
  $(B)/pbe_part/pbe_part_typical.lib

LIBS_pbe_part = $(CELL_LIBS) $(foreach m,$(MACROS_pbe_part),$(LIB_DIR)/$(m).lib)
LEFS_pbe_part = $(CELL_LEFS) $(foreach m,$(MACROS_pbe_part),$(LEF_DIR)/$(m).lef)
LIBS_menorca_pbe = $(CELL_LIBS) $(foreach m,$(MACROS_menorca_pbe),$(LIB_DIR)/$(m).lib) $(B)/pbe_part/pbe_part_slow.lib
LEFS_menorca_pbe = $(CELL_LEFS) $(foreach m,$(MACROS_menorca_pbe),$(LEF_DIR)/$(m).lef) $(B)/pbe_part/pbe_part.lef
FAST_LIBS_pbe_part = $(FAST_CELL_LIBS) $(foreach m,$(MACROS_pbe_part),$(LIB_DIR)/$(m).lib)
FAST_LIBS_menorca_pbe = $(FAST_CELL_LIBS) $(foreach m,$(MACROS_menorca_pbe),$(LIB_DIR)/$(m).lib) \
  $(B)/pbe_part/pbe_part_fast.lib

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

# THE DERIVATIVE IN TWO ROWS
# A configuration of the top with its own settings and build folder. Its top is the B stepping's
# patched RTL, and its partitions are the routed B partition, read through that partition's views.
TOP_menorca_pbe_2x2 := menorca_pbe
SETTINGS_menorca_pbe_2x2 := flow/menorca_pbe.cfg.tcl flow/menorca_pbe_2x2.cfg.tcl
MACROS_menorca_pbe_2x2 := $(MACROS_menorca_pbe)
BLACKBOXES_menorca_pbe_2x2 := $(BLACKBOXES_menorca_pbe)
RTL_menorca_pbe_2x2 = $(RTL_menorca_pbe_b)
SDC_menorca_pbe_2x2 := $(SDC_menorca_pbe)
CLOCKS_menorca_pbe_2x2 := $(CLOCKS_menorca_pbe)
LIBS_menorca_pbe_2x2 = $(LIBS_menorca_pbe_b)
FAST_LIBS_menorca_pbe_2x2 = $(FAST_LIBS_menorca_pbe_b)
LEFS_menorca_pbe_2x2 = $(LEFS_menorca_pbe_b)
PINMAPS_menorca_pbe_2x2 = $(PINMAPS_menorca_pbe)

LEVELS := pbe_part menorca_pbe menorca_pbe_2x2 pbe_part_rf menorca_pbe_rf
top_of = $(or $(TOP_$(1)),$(1))
settings_of = $(or $(SETTINGS_$(1)),flow/$(1).cfg.tcl)

FORCE:
.PHONY: FORCE

# A stage's hash file holds the sums of its inputs and is rewritten only when they change,
# so that a stage is redone on content, not on dates.
# The scratch file carries the shell's process number, since two makes may check one stage at once.
update_hash = mkdir -p $(@D); sha256sum $(filter-out FORCE,$^) > $@.$$$$; \
  if cmp -s $@.$$$$ $@; then rm $@.$$$$; else mv $@.$$$$ $@; fi
update_text = mkdir -p $(@D); printf '%s\n' $(1) > $@.$$$$; \
  if cmp -s $@.$$$$ $@; then rm $@.$$$$; else mv $@.$$$$ $@; fi

layout_env = LEVEL=$(call top_of,$(1)) PLATFORM_DIR=$(PLATFORM_DIR) BUILD_DIR=$(B)/$(1) REPORT_DIR=$(B)/$(1)/reports \
  LEFS="$(LEFS_$(1))" LIBS="$(LIBS_$(1))" FAST_LIBS="$(FAST_LIBS_$(1))" SDC=$(SDC_$(1)) SETTINGS=$(lastword $(call settings_of,$(1))) \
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
	@$$(call run_synthesis,$(1),$(call top_of,$(1)),$(B)/$(1)/rtl.f,$(SDC_$(1)),$(B)/$(1))
endef

# LAYOUT STAGES
# $(1) level, $(2) stage, $(3) script, $(4) upstream product, $(5) further inputs
define layout_stage
$(B)/$(1)/$(2).hash: $(3) flow/load.tcl tools/layout_hook.tcl $(call settings_of,$(1)) $(SDC_$(1)) $(B)/$(1)/settings.txt $(4) $(5) FORCE
	@$$(update_hash)
$(B)/$(1)/$(2).odb: $(B)/$(1)/$(2).hash
	@echo "== $(1) $(2)"
	@mkdir -p $(B)/$(1)/reports
	@$(call layout_env,$(1)) IN_DB=$(4) OUT_DB=$$@ STAGE=$(2) $$(call run_layout,$(3),$(B)/$(1)/$(2).log)
endef

PINMAPS_menorca_pbe := flow/pinmap/shader_core.map flow/pinmap/l2_slice.map
FLOORPLAN_INPUTS_pbe_part := flow/part_pins.tcl
FLOORPLAN_INPUTS_menorca_pbe := flow/top_outline.tcl flow/top_macros.tcl flow/top_pins.tcl $(PINMAPS_menorca_pbe)
FLOORPLAN_INPUTS_menorca_pbe_2x2 := $(FLOORPLAN_INPUTS_menorca_pbe)

define level_rules
$(call synthesis_rules,$(1))
$(call layout_stage,$(1),2_floorplan,flow/floorplan.tcl,$(B)/$(1)/1_synth.v,$(FLOORPLAN_INPUTS_$(1)))
$(call layout_stage,$(1),3_pdn,flow/pdn.tcl,$(B)/$(1)/2_floorplan.odb)
$(call layout_stage,$(1),4_scan_swap,flow/scan_swap.tcl,$(B)/$(1)/3_pdn.odb)
$(call layout_stage,$(1),5_global_place,flow/global_place.tcl,$(B)/$(1)/4_scan_swap.odb,flow/report.tcl)
$(call layout_stage,$(1),5_1_spares,flow/spares.tcl,$(B)/$(1)/5_global_place.odb)
$(call layout_stage,$(1),6_scan_stitch,flow/scan_stitch.tcl,$(B)/$(1)/5_1_spares.odb)
$(call layout_stage,$(1),7_detail_place,flow/detail_place.tcl,$(B)/$(1)/6_scan_stitch.odb,flow/report.tcl)
$(call layout_stage,$(1),8_cts,flow/cts.tcl,$(B)/$(1)/7_detail_place.odb,flow/report.tcl flow/input_delay.tcl $(filter $(B)/%,$(FAST_LIBS_$(1))))
$(call layout_stage,$(1),9_global_route,flow/global_route.tcl,$(B)/$(1)/8_cts.odb,flow/report.tcl $(filter $(B)/%,$(FAST_LIBS_$(1))))
$(call layout_stage,$(1),10_detail_route,flow/detail_route.tcl,$(B)/$(1)/9_global_route.odb,flow/spare_topup.tcl flow/input_delay.tcl $(filter $(B)/%,$(FAST_LIBS_$(1))))
$(call layout_stage,$(1),11_finish,flow/finish.tcl,$(B)/$(1)/10_detail_route.odb,flow/report.tcl $(filter $(B)/%,$(FAST_LIBS_$(1))))

.PHONY: $(1)-synth $(1)-place $(1)-check
$(1)-synth: $(B)/$(1)/1_synth.v
$(1)-place: $(B)/$(1)/7_detail_place.odb
$(1)-check: $(B)/$(1)/6_scan_stitch.odb
	@tclsh flow/check_reports.tcl $(B)/$(1)/reports/6_scan_stitch
endef

$(foreach level,$(LEVELS),$(eval $(call level_rules,$(level))))

# VIEWS
# A timing view for each corner and the abstract, from the routed design without the SDC's
# driving cells. The top reads the partition's views as those of a macro.
VIEW_CORNERS := slow typical fast
TYPICAL_CELL_LIBS := $(subst _SS_,_TT_,$(CELL_LIBS))
VIEW_LIBS_pbe_part_slow = $(LIBS_pbe_part)
VIEW_LIBS_pbe_part_fast = $(FAST_LIBS_pbe_part)
VIEW_LIBS_pbe_part_typical = $(TYPICAL_CELL_LIBS) $(foreach m,$(MACROS_pbe_part),$(LIB_DIR)/$(m).lib)
VIEW_LIBS_menorca_pbe_slow = $(LIBS_menorca_pbe)
VIEW_LIBS_menorca_pbe_fast = $(FAST_LIBS_menorca_pbe)
VIEW_LIBS_menorca_pbe_typical = $(TYPICAL_CELL_LIBS) $(foreach m,$(MACROS_menorca_pbe),$(LIB_DIR)/$(m).lib) \
  $(B)/pbe_part/pbe_part_typical.lib

CELL_GDS := $(foreach vt,R L SL,$(PLATFORM_DIR)/gds/asap7sc7p5t_28_$(vt)_220121a.gds)
GDS_pbe_part := $(CELL_GDS)
GDS_menorca_pbe := $(CELL_GDS) $(B)/pbe_part/final.gds
$(foreach corner,$(VIEW_CORNERS),$(eval VIEW_LIBS_menorca_pbe_2x2_$(corner) = $$(VIEW_LIBS_menorca_pbe_b_$(corner))))
GDS_menorca_pbe_2x2 = $(GDS_menorca_pbe_b)

define view_rules
$(B)/$(1)/view.sdc: $(SDC_$(1))
	@mkdir -p $$(@D)
	@grep -v '^[[:space:]]*set_driving_cell' $$< > $$@

$(B)/$(1)/$(1)_%.lib: $(B)/$(1)/11_finish.odb $(B)/$(1)/view.sdc flow/abstract.tcl flow/load.tcl
	@echo "== $(1) $$* view"
	@$(call layout_env,$(1)) LIBS="$$(VIEW_LIBS_$(1)_$$*)" SDC=$(B)/$(1)/view.sdc IN_DB=$(B)/$(1)/final.odb \
	  VIEW_CORNER=$$* VIEW_NAME=$(1) STAGE=view_$$* $$(call run_layout,flow/abstract.tcl,$(B)/$(1)/view_$$*.log)

$(B)/$(1)/$(1).lef: $(B)/$(1)/$(1)_slow.lib

$(B)/$(1)/final.gds: $(B)/$(1)/11_finish.odb flow/stream_gds.py $(filter $(B)/%,$(GDS_$(1)))
	@echo "== $(1) GDS"
	@$$(call run_stream,$(B)/$(1)/final.def,$(LEFS_$(1)),$(GDS_$(1)),$$@,$(B)/$(1)/stream.log)

HANDOFF_$(1) := $(addprefix $(B)/handoff/$(1)/,$(1).gds $(1).lef $(1).v $(1).spef \
  $(foreach corner,$(VIEW_CORNERS),$(1)_$(corner).lib $(1)_func_$(corner).sdc $(1)_shift_$(corner).sdc))
$(B)/handoff/$(1)/$(1).gds: $(B)/$(1)/final.gds
	@$$(copy_file)
$(B)/handoff/$(1)/$(1).lef: $(B)/$(1)/$(1).lef
	@$$(copy_file)
$(B)/handoff/$(1)/$(1)_%.lib: $(B)/$(1)/$(1)_%.lib
	@$$(copy_file)
$(B)/handoff/$(1)/$(1).v: $(B)/$(1)/11_finish.odb
	@mkdir -p $$(@D) && cp $(B)/$(1)/final.v $$@
$(B)/handoff/$(1)/$(1).spef: $(B)/$(1)/11_finish.odb
	@mkdir -p $$(@D) && cp $(B)/$(1)/final.spef $$@

.PHONY: $(1)-handoff $(1)-route
$(1)-route: $(B)/$(1)/11_finish.odb
$(1)-handoff: $$(HANDOFF_$(1))
endef

$(foreach level,$(LEVELS),$(eval $(call view_rules,$(level))))

# Views that pattern rules make are kept, since make would else delete them as intermediates
# at the end of a run and build them again at the next.
.SECONDARY: $(foreach level,$(LEVELS),$(foreach corner,$(VIEW_CORNERS),$(B)/$(level)/$(level)_$(corner).lib))

copy_file = mkdir -p $(@D) && cp $< $@

# The KLayout merge reads the DEF with the kit's layer map and puts in each cell's layout.
run_stream = TMPDIR=/tmp klayout -zz -r flow/stream_gds.py -rd design=$(1) -rd lefs="$(2)" -rd gds="$(3)" \
  -rd tech=$(PLATFORM_DIR)/KLayout/asap7.lyt -rd out=$(4) > $(5) 2>&1 || { tail -20 $(5); exit 1; }

# PICTURES
IMAGE_WIDTH_pbe_part := 400
IMAGE_WIDTH_menorca_pbe := 640
IMAGE_WIDTH_menorca_pbe_2x2 := 480
doc/images/%_placed.png: $(B)/%/7_detail_place.odb flow/picture.tcl $(B)/pbe_part/pbe_part.lef
	@echo "== $* picture"
	@LEVEL=$* DEF=$(B)/$*/7_detail_place.def LEFS="$(LEFS_$*)" IMAGE=$@ IMAGE_WIDTH=$(IMAGE_WIDTH_$*) \
	  $(call run_picture,flow/picture.tcl,$(B)/$*/picture.log)
doc/images/%_routed.png: $(B)/%/11_finish.odb flow/picture.tcl $(B)/pbe_part/pbe_part.lef
	@echo "== $* routed picture"
	@LEVEL=$* DEF=$(B)/$*/final.def LEFS="$(LEFS_$*)" IMAGE=$@ IMAGE_WIDTH=$(IMAGE_WIDTH_$*) \
	  $(call run_picture,flow/picture.tcl,$(B)/$*/picture_routed.log)

# EQUIVALENCE
# The check runs in the real folder behind the build link, with its inputs one folder below.
# Both the stitched and the routed netlist are proved against the RTL in one step, guided by
# synthesis's stages.
SCAN_OUTPUTS := scan_out

# $(1) level or configuration, $(2) work folder, $(3) netlist. The proof's top is the
# configuration's top module, against its own RTL list and synthesis stages.
prepare_equivalence = rm -rf $(2) && mkdir -p $(2)/in && cp -r $(B)/$(1)/stages $(2)/in/stages \
  && python3 tools/strip_ports.py $(3) $(2)/in/net.v $(call top_of,$(1)) $(SCAN_OUTPUTS) \
  && { $(call run_reference,$(1),$(call top_of,$(1)),$(B)/$(1)/rtl.f,$(2),$(SCAN_OUTPUTS)); } \
  && cd "$$(realpath $(2))" && EQUIV_THREADS=$(EQUIV_THREADS) \
  sh $(CURDIR)/tools/equiv_job.sh $(call top_of,$(1)) "$(CLOCKS_$(1))" $(EQUIV_WALL_S) $(abspath $(LIBS_$(1)))

# $(1) level, $(2) work folder name, $(3) stage, $(4) netlist that the stage writes
define equivalence_rules
$(B)/$(1)/$(2).hash: $(B)/$(1)/$(3).odb $(B)/$(1)/rtl.f $(RTL_$(1)) $(filter $(B)/%,$(LIBS_$(1))) \
    tools/equiv_job.sh tools/strip_ports.py FORCE
	@$$(update_hash)
$(B)/$(1)/$(2).pass: $(B)/$(1)/$(2).hash
	@echo "== $(1) equivalence of $(4) against the RTL"
	@rm -f $$@
	@$$(call prepare_equivalence,$(1),$(B)/$(1)/$(2),$(B)/$(1)/$(4))
	@$$(call run_equivalence,$(1),$(call top_of,$(1)),,$$$$(realpath $(B)/$(1)/$(2)))
	@touch $$@
endef

$(eval $(call equivalence_rules,pbe_part,equiv,6_scan_stitch,6_scan_stitch.v))
$(foreach level,$(LEVELS),$(eval $(call equivalence_rules,$(level),equiv_routed,11_finish,final.v)))

.PHONY: equiv-routed $(addprefix equiv-routed-,$(LEVELS)) equiv-routed-bad
$(foreach level,$(LEVELS),$(eval equiv-routed-$(level): $(B)/$(level)/equiv_routed.pass))
equiv-routed: $(addprefix equiv-routed-,$(LEVELS))

# One gate in the cone of a blend multiplier register of the routed partition is given the
# opposite function. The target passes only when the proof finds the difference.
EQUIV_BAD := tests/cases/equiv_routed_bad
EQUIV_BAD_DIR := $(B)/pbe_part/equiv_routed_bad

equiv-routed-bad: $(B)/pbe_part/11_finish.odb $(B)/pbe_part/rtl.f
	@echo "== pbe_part equivalence of a routed netlist with one gate changed"
	@mkdir -p $(B)/pbe_part/changed
	@python3 $(EQUIV_BAD)/change_gate.py $(B)/pbe_part/final.v $(B)/pbe_part/changed/final.v
	@$(call prepare_equivalence,pbe_part,$(EQUIV_BAD_DIR),$(B)/pbe_part/changed/final.v)
	@status=0; ( $(call run_equivalence,pbe_part,pbe_part,,$$(realpath $(EQUIV_BAD_DIR))) ) || status=$$?; \
	  if [ $$status -ne $(EQUIV_DIFFERS) ]; then \
	    echo "the proof did not find the changed gate (exit status $$status), see $(EQUIV_BAD_DIR)"; exit 1; fi; \
	  echo "the proof rejected the changed netlist as expected"

# The base top's routed netlist lacks the B stepping's status bit, so proved against the
# derivative's patched RTL it must be found different.
EQUIV_BAD_2X2_DIR := $(B)/menorca_pbe_2x2/equiv_routed_bad

.PHONY: equiv-routed-menorca_pbe_2x2-bad
equiv-routed-bad: equiv-routed-menorca_pbe_2x2-bad
equiv-routed-menorca_pbe_2x2-bad: $(B)/menorca_pbe/11_finish.odb $(B)/menorca_pbe_2x2/rtl.f
	@echo "== menorca_pbe_2x2 equivalence of the base top's routed netlist against the patched RTL"
	@$(call prepare_equivalence,menorca_pbe_2x2,$(EQUIV_BAD_2X2_DIR),$(B)/menorca_pbe/final.v)
	@status=0; ( $(call run_equivalence,menorca_pbe_2x2,menorca_pbe,,$$(realpath $(EQUIV_BAD_2X2_DIR))) ) || status=$$?; \
	  if [ $$status -ne $(EQUIV_DIFFERS) ]; then \
	    echo "the proof did not find the missing status bit (exit status $$status), see $(EQUIV_BAD_2X2_DIR)"; exit 1; fi; \
	  echo "the proof rejected the base top's netlist as expected"

# TARGETS
.PHONY: flow place route handoff images ci-flow
place: pbe_part-place menorca_pbe-place
route: pbe_part-route menorca_pbe-route
handoff: pbe_part-handoff menorca_pbe-handoff menorca_pbe_2x2-handoff
images: doc/images/pbe_part_placed.png doc/images/menorca_pbe_placed.png
flow: place images

# CI runs the partition through global placement and scan stitching, holds it to the four
# checks and proves the stitched netlist against the RTL.
ci-flow: pbe_part-check $(B)/pbe_part/equiv.pass
	@echo "ci-flow passed"

# PATH CLASSES
# The worst ends of a stage's database grouped by class, for closure work.
CLASS_STAGE ?= 7_detail_place
PATH_COUNT ?= 200
.PHONY: $(addsuffix -path-classes,$(LEVELS))
$(addsuffix -path-classes,$(LEVELS)): %-path-classes:
	@$(call layout_env,$*) IN_DB=$(B)/$*/$(CLASS_STAGE).odb STAGE=$(CLASS_STAGE) PATH_COUNT=$(PATH_COUNT) \
	  $(call run_layout,flow/path_classes.tcl,$(B)/$*/reports/$(CLASS_STAGE).classes.log)

# ROUTE ESTIMATE
# A global route of the placed design, with overflow by region, to judge a floorplan before the tree.
.PHONY: $(addsuffix -route-estimate,$(LEVELS))
$(addsuffix -route-estimate,$(LEVELS)): %-route-estimate: $(B)/%/7_detail_place.odb
	@$(call layout_env,$*) IN_DB=$(B)/$*/7_detail_place.odb STAGE=7_detail_place \
	  $(call run_layout,flow/route_estimate.tcl,$(B)/$*/reports/7_detail_place.estimate.log)

# HOLD CORRELATION
# Clock arrivals by branch and hold slack by end, read once with the flow's parasitics and once
# with sign-off's, from the routed database. Sign-off's come from a run of the level's whole
# sign-off or of its timing.
CORRELATION_SPEF ?= $(B)/signoff/$*/parasitics/FF.spef
.PHONY: $(addsuffix -hold-correlation,$(LEVELS))
$(addsuffix -hold-correlation,$(LEVELS)): %-hold-correlation: $(B)/%/11_finish.odb
	@test -f $(CORRELATION_SPEF) || { echo "no sign-off parasitics at $(CORRELATION_SPEF)"; exit 1; }
	@for source in flow signoff; do \
	  spef=$(B)/$*/final.spef; [ $$source = flow ] || spef=$(CORRELATION_SPEF); \
	  $(call layout_env,$*) IN_DB=$(B)/$*/11_finish.odb STAGE=correlation_$$source SPEF=$$spef \
	    OUT=$(B)/$*/reports/correlation_$$source.tsv \
	    $(call run_layout,flow/hold_correlation.tcl,$(B)/$*/reports/correlation_$$source.log) || exit 1; \
	done
	@python3 flow/hold_correlation.py $(B)/$*/reports/correlation_flow.tsv $(B)/$*/reports/correlation_signoff.tsv \
	  $(B)/$*/final.spef $(CORRELATION_SPEF) $(dir $(CORRELATION_SPEF))../timing/func \
	  | tee $(B)/$*/reports/hold_correlation.rpt
