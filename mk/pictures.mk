# LAYOUT PICTURES
# The routed GDS, drawn with a magnified window of cell rows below the die.
LAYOUT_PICTURE_LOGS := $(B)/h_xor
LAYOUT_WIDTH_pbe_part := 400
LAYOUT_WIDTH_menorca_pbe := 800
LAYOUT_WIDTH_menorca_pbe_2x2 := 520
LAYOUT_ZOOM_pbe_part := 98,60,106,63
LAYOUT_ZOOM_menorca_pbe := 100,20,116,22.4
LAYOUT_ZOOM_menorca_pbe_2x2 := 100,20,116,22.4
LAYOUT_LEFS_pbe_part = $(foreach macro,$(MACROS_pbe_part),$(LEF_DIR)/$(macro).lef)
LAYOUT_LEFS_menorca_pbe = $(foreach macro,$(sort $(MACROS_pbe_part) $(MACROS_menorca_pbe)),$(LEF_DIR)/$(macro).lef)
LAYOUT_LEFS_menorca_pbe_2x2 = $(LAYOUT_LEFS_menorca_pbe)
LAYOUT_WIDTH_pbe_part_rf := 400
LAYOUT_WIDTH_menorca_pbe_rf := 800
LAYOUT_ZOOM_pbe_part_rf := $(LAYOUT_ZOOM_pbe_part)
LAYOUT_ZOOM_menorca_pbe_rf := $(LAYOUT_ZOOM_menorca_pbe)
LAYOUT_LEFS_pbe_part_rf = $(foreach macro,$(MACROS_pbe_part_rf),$(LEF_DIR)/$(macro).lef)
LAYOUT_LEFS_menorca_pbe_rf = $(foreach macro,$(sort $(MACROS_pbe_part_rf) $(MACROS_menorca_pbe)),$(LEF_DIR)/$(macro).lef)

.PHONY: layout-pictures
layout-pictures: doc/images/menorca_pbe_layout.png doc/images/pbe_part_layout.png doc/images/menorca_pbe_2x2_layout.png \
  doc/images/pbe_part_rf_layout.png doc/images/menorca_pbe_rf_layout.png

doc/images/%_layout.png: $(B)/%/final.gds flow/layout_picture.py
	@echo "== $* layout picture"
	@mkdir -p $(LAYOUT_PICTURE_LOGS)
	@TMPDIR=/tmp klayout -zz -r flow/layout_picture.py -rd gds=$< \
	  -rd lefs="$(LAYOUT_LEFS_$*)" -rd out=$@ -rd width=$(LAYOUT_WIDTH_$*) -rd zoom=$(LAYOUT_ZOOM_$*) \
	  > $(LAYOUT_PICTURE_LOGS)/$*_layout.log 2>&1 || { tail -20 $(LAYOUT_PICTURE_LOGS)/$*_layout.log; exit 1; }
