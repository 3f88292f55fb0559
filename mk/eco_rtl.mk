B ?= build

# B STEPPING RTL
# The base RTL stays frozen, and the B stepping's changes are patches that make applies to a
# copy of rtl/ with the same layout. The copy is made again when the content of the base RTL or
# of a patch changes. This file is read before flow.mk, so the file lists are recursive and
# follow the base's lists and order.
B_RTL_PATCHES := eco/pbe_part_b_rtl.patch eco/menorca_pbe_b_rtl.patch
B_RTL_DIR := $(B)/b/rtl
B_RTL_STAMP := $(B)/b/rtl.stamp

RTL_pbe_part_b = $(patsubst rtl/%,$(B_RTL_DIR)/%,$(RTL_pbe_part))
RTL_menorca_pbe_b = $(patsubst rtl/%,$(B_RTL_DIR)/%,$(RTL_menorca_pbe))

.PHONY: b-rtl
b-rtl: $(B_RTL_STAMP)

$(B)/b/rtl.hash: $(sort $(wildcard rtl/*/*.sv)) $(B_RTL_PATCHES) mk/eco_rtl.mk FORCE
	@$(update_hash)

# A patch must apply exactly, with no fuzz and no offset, or no copy is made. The copied files
# take the stamp's time, so that rules that read them by date see them as made with it.
$(B_RTL_STAMP): $(B)/b/rtl.hash
	@echo "== B stepping RTL"
	@rm -rf $(B)/b/patching $(B_RTL_DIR) $@
	@mkdir -p $(B)/b/patching && cp -r rtl $(B)/b/patching/
	@for patch in $(B_RTL_PATCHES); do \
	  out=$$(patch --batch --fuzz=0 --no-backup-if-mismatch -p1 -d $(B)/b/patching < $$patch 2>&1); \
	  status=$$?; \
	  if [ $$status -ne 0 ] || echo "$$out" | grep -qiE 'offset|fuzz|reject'; then \
	    echo "$$out"; echo "$$patch does not apply exactly to rtl/"; rm -rf $(B)/b/patching; exit 1; \
	  fi; \
	done
	@mv $(B)/b/patching/rtl $(B_RTL_DIR) && rmdir $(B)/b/patching
	@touch $@
	@find $(B_RTL_DIR) -type f -exec touch -r $@ {} +

$(B_RTL_DIR)/%: $(B_RTL_STAMP)
	@test -f $@ || { echo "$@ is not in the patched RTL"; exit 1; }
