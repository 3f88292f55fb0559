B ?= build

# THE DERIVATIVE WITH REGISTER-FILE PARK STORES
# Both levels are laid out again as their own configurations, pbe_part_rf and menorca_pbe_rf,
# with the modules pbe_part and menorca_pbe. Their RTL is a copy of rtl/ with the B stepping's
# patches and then the park store's patch applied, so the base's files do not change. This file
# is read before flow.mk, so the file lists are recursive and follow the base's lists and order.
RF_RTL_PATCHES := eco/pbe_part_b_rtl.patch eco/menorca_pbe_b_rtl.patch rf/park_ram_rtl.patch
RF_RTL_DIR := $(B)/rf/rtl
RF_RTL_STAMP := $(B)/rf/rtl.stamp

RTL_pbe_part_rf = $(patsubst rtl/%,$(RF_RTL_DIR)/%,$(RTL_pbe_part))
RTL_menorca_pbe_rf = $(patsubst rtl/%,$(RF_RTL_DIR)/%,$(RTL_menorca_pbe))

.PHONY: rf-rtl
rf-rtl: $(RF_RTL_STAMP)

$(B)/rf/rtl.hash: $(sort $(wildcard rtl/*/*.sv)) $(RF_RTL_PATCHES) mk/derivative_rf.mk FORCE
	@$(update_hash)

# Each patch must apply exactly, with no fuzz and no offset, or no copy is made. The copied
# files take the stamp's time, so that rules that read them by date see them as made with it.
$(RF_RTL_STAMP): $(B)/rf/rtl.hash
	@echo "== register-file derivative RTL"
	@rm -rf $(B)/rf/patching $(RF_RTL_DIR) $@
	@mkdir -p $(B)/rf/patching && cp -r rtl $(B)/rf/patching/
	@for patch in $(RF_RTL_PATCHES); do \
	  out=$$(patch --batch --fuzz=0 --no-backup-if-mismatch -p1 -d $(B)/rf/patching < $$patch 2>&1); \
	  status=$$?; \
	  if [ $$status -ne 0 ] || echo "$$out" | grep -qiE 'offset|fuzz|reject'; then \
	    echo "$$out"; echo "$$patch does not apply exactly"; rm -rf $(B)/rf/patching; exit 1; \
	  fi; \
	done
	@mv $(B)/rf/patching/rtl $(RF_RTL_DIR) && rmdir $(B)/rf/patching
	@touch $@
	@find $(RF_RTL_DIR) -type f -exec touch -r $@ {} +

$(RF_RTL_DIR)/%: $(RF_RTL_STAMP)
	@test -f $@ || { echo "$@ is not in the derivative's RTL"; exit 1; }

# THE PARTITION
# The park store's four files replace the 64x256 SRAM; the rest is the partition's.
TOP_pbe_part_rf := pbe_part
SETTINGS_pbe_part_rf := flow/pbe_part.cfg.tcl flow/pbe_part_rf.cfg.tcl
MACROS_pbe_part_rf := fakeregfile_64x64 fakeregfile_128x64
KEEP_MODULES_pbe_part_rf = $(KEEP_MODULES_pbe_part)
SDC_pbe_part_rf = $(SDC_pbe_part)
CLOCKS_pbe_part_rf = $(CLOCKS_pbe_part)
LIBS_pbe_part_rf = $(CELL_LIBS) $(foreach m,$(MACROS_pbe_part_rf),$(LIB_DIR)/$(m).lib)
FAST_LIBS_pbe_part_rf = $(FAST_CELL_LIBS) $(foreach m,$(MACROS_pbe_part_rf),$(LIB_DIR)/$(m).lib)
LEFS_pbe_part_rf = $(CELL_LEFS) $(foreach m,$(MACROS_pbe_part_rf),$(LEF_DIR)/$(m).lef)
FLOORPLAN_INPUTS_pbe_part_rf = $(FLOORPLAN_INPUTS_pbe_part)
VIEW_LIBS_pbe_part_rf_slow = $(LIBS_pbe_part_rf)
VIEW_LIBS_pbe_part_rf_fast = $(FAST_LIBS_pbe_part_rf)
VIEW_LIBS_pbe_part_rf_typical = $(TYPICAL_CELL_LIBS) $(foreach m,$(MACROS_pbe_part_rf),$(LIB_DIR)/$(m).lib)
GDS_pbe_part_rf = $(GDS_pbe_part)
IMAGE_WIDTH_pbe_part_rf := 400

# THE TOP
# The top's own macros and settings, around four copies of the derivative's partition, read
# through that partition's views: pbe_part_rf.lef and pbe_part_rf_<corner>.lib hold pbe_part.
part_rf_views = $(subst $(B)/pbe_part/pbe_part,$(B)/pbe_part_rf/pbe_part_rf,$(subst $(B)/pbe_part/final.gds,$(B)/pbe_part_rf/final.gds,$(1)))
TOP_menorca_pbe_rf := menorca_pbe
SETTINGS_menorca_pbe_rf := flow/menorca_pbe.cfg.tcl flow/menorca_pbe_rf.cfg.tcl
MACROS_menorca_pbe_rf = $(MACROS_menorca_pbe)
BLACKBOXES_menorca_pbe_rf = $(BLACKBOXES_menorca_pbe)
SDC_menorca_pbe_rf = $(SDC_menorca_pbe)
CLOCKS_menorca_pbe_rf = $(CLOCKS_menorca_pbe)
LIBS_menorca_pbe_rf = $(call part_rf_views,$(LIBS_menorca_pbe))
FAST_LIBS_menorca_pbe_rf = $(call part_rf_views,$(FAST_LIBS_menorca_pbe))
LEFS_menorca_pbe_rf = $(call part_rf_views,$(LEFS_menorca_pbe))
FLOORPLAN_INPUTS_menorca_pbe_rf = $(FLOORPLAN_INPUTS_menorca_pbe)
PINMAPS_menorca_pbe_rf = $(PINMAPS_menorca_pbe)
VIEW_LIBS_menorca_pbe_rf_slow = $(call part_rf_views,$(VIEW_LIBS_menorca_pbe_slow))
VIEW_LIBS_menorca_pbe_rf_fast = $(call part_rf_views,$(VIEW_LIBS_menorca_pbe_fast))
VIEW_LIBS_menorca_pbe_rf_typical = $(call part_rf_views,$(VIEW_LIBS_menorca_pbe_typical))
GDS_menorca_pbe_rf = $(call part_rf_views,$(GDS_menorca_pbe))
IMAGE_WIDTH_menorca_pbe_rf := 640

.PHONY: rf-route rf-handoff
rf-route: pbe_part_rf-route menorca_pbe_rf-route
rf-handoff: pbe_part_rf-handoff menorca_pbe_rf-handoff
handoff: rf-handoff
