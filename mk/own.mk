B ?= build
OWN := $(B)/own
OWN_RESULTS := $(OWN)/results.txt

# The project's own checks of what sign-off does not measure. Each prints its figures and a
# PASS or FAIL line, and its normal run writes them to the results file.
.PHONY: own own-bad
own: own-latency own-scan own-reset-x own-physical own-flat-timing own-ir-drop own-view-corners
own-bad: own-latency-bad own-scan-bad own-reset-x-bad own-physical-bad own-flat-timing-bad own-ir-drop-bad \
  cell-account-bad own-physical-menorca_pbe_2x2-bad own-view-corners-bad

# $(1) key, $(2) log, $(3) exit status of the run. Prints the verdict and records it.
own_verdict = sh checks/own/verdict.sh $(2) $(1) $(3) $(OWN_RESULTS)

# $(1) key, $(2) log, $(3) exit status, $(4) a line that the log must hold. A bad input passes
# this only when the check failed on it, for the expected reason.
own_expect_failure = if sh checks/own/verdict.sh $(2) $(1) $(3) > /dev/null; then \
    echo "the check passed a bad input, see $(2)"; exit 1; fi; \
  grep -E '^FAIL ' $(2); \
  grep -qE '$(4)' $(2) || { echo "the check failed, but not with '$(4)', see $(2)"; exit 1; }; \
  echo "the check failed the bad input as expected"

# CELL MODELS
# The kit's models are RVT only. LVT and SLVT cells behave alike, so they get run-time copies
# under their own names, without the primitives, which the RVT files already define.
KIT_MODELS := $(sort $(wildcard $(PLATFORM_DIR)/verilog/stdcell/asap7sc7p5t_*.v))
OWN_MODELS := $(OWN)/cells/asap7sc7p5t_L.v $(OWN)/cells/asap7sc7p5t_SL.v
MACRO_MODELS := $(sort $(wildcard models/*.sv))

$(OWN)/cells/asap7sc7p5t_%.v: $(KIT_MODELS)
	@mkdir -p $(@D)
	@test -n "$(KIT_MODELS)" || { echo "no cell models in $(PLATFORM_DIR)/verilog/stdcell"; exit 1; }
	@cat $(KIT_MODELS) | awk '/^primitive/ {skip = 1} !skip {print} /^endprimitive/ {skip = 0}' \
	  | sed 's/_ASAP7_75t_R\b/_ASAP7_75t_$*/g' > $@

# $(1) file list, then the files
write_file_list = mkdir -p $(dir $(1)); \
  { for model in $(KIT_MODELS) $(OWN_MODELS); do echo "-v $$model"; done; \
    for file in $(2); do echo $$file; done; } > $(1)

# RETURN-TO-WRITE LATENCY
LATENCY_FILES = $(RTL_menorca_pbe) $(MACRO_MODELS) checks/own/return_latency_tb.sv
LATENCY_BAD := tests/cases/own_latency_slow_bank

.PHONY: own-latency own-latency-bad
own-latency: $(OWN_MODELS)
	@echo "== return-to-write latency"
	@$(call write_file_list,$(OWN)/latency/files.f,$(LATENCY_FILES))
	@status=0; $(call run_simulation,$(OWN)/latency/files.f,return_latency_tb,$(OWN)/latency/sim.log) || status=$$?; \
	  grep -E '^  lane' $(OWN)/latency/sim.log; \
	  $(call own_verdict,return_to_write,$(OWN)/latency/sim.log,$$status)

# The derivative in two rows on the patched RTL.
LATENCY_FILES_menorca_pbe_2x2 = $(RTL_menorca_pbe_2x2) $(MACRO_MODELS) checks/own/return_latency_tb.sv

.PHONY: own-latency-menorca_pbe_2x2
own-latency: own-latency-menorca_pbe_2x2
own-latency-menorca_pbe_2x2: $(OWN_MODELS) $(B_RTL_STAMP)
	@echo "== menorca_pbe_2x2 return-to-write latency on the patched RTL"
	@$(call write_file_list,$(OWN)/latency_menorca_pbe_2x2/files.f,$(LATENCY_FILES_menorca_pbe_2x2))
	@status=0; $(call run_simulation,$(OWN)/latency_menorca_pbe_2x2/files.f,return_latency_tb,$(OWN)/latency_menorca_pbe_2x2/sim.log) || status=$$?; \
	  sed -i 's/^\(PASS\|FAIL\) return_to_write:/\1 return_to_write_menorca_pbe_2x2:/' $(OWN)/latency_menorca_pbe_2x2/sim.log; \
	  grep -E '^  lane' $(OWN)/latency_menorca_pbe_2x2/sim.log; \
	  $(call own_verdict,return_to_write_menorca_pbe_2x2,$(OWN)/latency_menorca_pbe_2x2/sim.log,$$status)

# The same slow bank in the patched RTL.
.PHONY: own-latency-menorca_pbe_2x2-bad
own-latency-bad: own-latency-menorca_pbe_2x2-bad
own-latency-menorca_pbe_2x2-bad: $(OWN_MODELS) $(B_RTL_STAMP)
	@echo "== menorca_pbe_2x2 return-to-write latency on the patched RTL with bank writes two edges late"
	@$(call write_file_list,$(OWN)/latency_bad_2x2/files.f,$(subst $(B_RTL_DIR)/common/tile_bank.sv,$(LATENCY_BAD)/tile_bank.sv,$(LATENCY_FILES_menorca_pbe_2x2)))
	@status=0; $(call run_simulation,$(OWN)/latency_bad_2x2/files.f,return_latency_tb,$(OWN)/latency_bad_2x2/sim.log) || status=$$?; \
	  $(call own_expect_failure,return_to_write,$(OWN)/latency_bad_2x2/sim.log,$$status,^FAIL return_to_write: worst bank write at edge 15)

# The derivative with register-file park stores on its own RTL.
LATENCY_FILES_menorca_pbe_rf = $(RTL_menorca_pbe_rf) $(MACRO_MODELS) checks/own/return_latency_tb.sv

.PHONY: own-latency-menorca_pbe_rf
own-latency: own-latency-menorca_pbe_rf
own-latency-menorca_pbe_rf: $(OWN_MODELS) $(RF_RTL_STAMP)
	@echo "== menorca_pbe_rf return-to-write latency on the derivative's RTL"
	@$(call write_file_list,$(OWN)/latency_menorca_pbe_rf/files.f,$(LATENCY_FILES_menorca_pbe_rf))
	@status=0; $(call run_simulation,$(OWN)/latency_menorca_pbe_rf/files.f,return_latency_tb,$(OWN)/latency_menorca_pbe_rf/sim.log) || status=$$?; \
	  sed -i 's/^\(PASS\|FAIL\) return_to_write:/\1 return_to_write_menorca_pbe_rf:/' $(OWN)/latency_menorca_pbe_rf/sim.log; \
	  grep -E '^  lane' $(OWN)/latency_menorca_pbe_rf/sim.log; \
	  $(call own_verdict,return_to_write_menorca_pbe_rf,$(OWN)/latency_menorca_pbe_rf/sim.log,$$status)

# The same slow bank in the derivative's RTL.
.PHONY: own-latency-menorca_pbe_rf-bad
own-latency-bad: own-latency-menorca_pbe_rf-bad
own-latency-menorca_pbe_rf-bad: $(OWN_MODELS) $(RF_RTL_STAMP)
	@echo "== menorca_pbe_rf return-to-write latency on the derivative's RTL with bank writes two edges late"
	@$(call write_file_list,$(OWN)/latency_bad_rf/files.f,$(subst $(RF_RTL_DIR)/common/tile_bank.sv,$(LATENCY_BAD)/tile_bank.sv,$(LATENCY_FILES_menorca_pbe_rf)))
	@status=0; $(call run_simulation,$(OWN)/latency_bad_rf/files.f,return_latency_tb,$(OWN)/latency_bad_rf/sim.log) || status=$$?; \
	  $(call own_expect_failure,return_to_write,$(OWN)/latency_bad_rf/sim.log,$$status,^FAIL return_to_write: worst bank write at edge 15)

own-latency-bad: $(OWN_MODELS)
	@echo "== return-to-write latency with bank writes two edges late"
	@$(call write_file_list,$(OWN)/latency_bad/files.f,$(subst rtl/common/tile_bank.sv,$(LATENCY_BAD)/tile_bank.sv,$(LATENCY_FILES)))
	@status=0; $(call run_simulation,$(OWN)/latency_bad/files.f,return_latency_tb,$(OWN)/latency_bad/sim.log) || status=$$?; \
	  $(call own_expect_failure,return_to_write,$(OWN)/latency_bad/sim.log,$$status,^FAIL return_to_write: worst bank write at edge 15)

# SCAN SHIFT
# Each level's latest stitched netlist: the routed one once it is newer than the stitched one.
# A top's chains run through its partition's netlist, which for the derivative in two rows is the
# B partition's and for the derivative with register-file park stores its own partition's. The B
# stepping adds no flop and keeps every chain, so its chain list is the base's.
latest_netlist = $$(if [ $(B)/$(1)/final.v -nt $(B)/$(1)/6_scan_stitch.v ]; then echo $(B)/$(1)/final.v; \
  else echo $(B)/$(1)/6_scan_stitch.v; fi)
SCAN_BLOCK_pbe_part :=
SCAN_BLOCK_menorca_pbe := pbe_part
SCAN_BLOCK_menorca_pbe_2x2 := pbe_part_b
SCAN_BLOCK_pbe_part_rf :=
SCAN_BLOCK_menorca_pbe_rf := pbe_part_rf
SCAN_CHAINS_pbe_part := $(B)/pbe_part/scan_chains.txt
SCAN_CHAINS_pbe_part_b := $(B)/pbe_part/scan_chains.txt
SCAN_CHAINS_pbe_part_rf := $(B)/pbe_part_rf/scan_chains.txt

.PHONY: own-scan own-scan-bad
own-scan: own-scan-pbe_part own-scan-menorca_pbe own-scan-menorca_pbe_2x2 own-scan-pbe_part_rf own-scan-menorca_pbe_rf

own-scan-%: $(OWN_MODELS)
	@echo "== $* scan shift"
	@mkdir -p $(OWN)/scan/$* && rm -f $(OWN)/scan/$*/scan_shift_tb.sv
	@status=0; netlist=$(call latest_netlist,$*); block_netlist=""; block=""; \
	  if [ -n "$(SCAN_BLOCK_$*)" ]; then \
	    block_netlist=$(call latest_netlist,$(SCAN_BLOCK_$*)); \
	    block="--block pbe_part:$$block_netlist:$(SCAN_CHAINS_$(SCAN_BLOCK_$*))"; \
	  fi; \
	  echo "netlists: $$netlist $$block_netlist"; \
	  python3 checks/own/scan_shift.py --top $(call top_of,$*) --key $* --netlist $$netlist --chains $(B)/$*/scan_chains.txt $$block \
	    --out $(OWN)/scan/$* > $(OWN)/scan/$*/check.log 2>&1 || status=1; \
	  $(call write_file_list,$(OWN)/scan/$*/files.f,$(MACRO_MODELS) $$block_netlist $$netlist $(OWN)/scan/$*/scan_shift_tb.sv); \
	  if [ -f $(OWN)/scan/$*/scan_shift_tb.sv ]; then \
	    $(call run_gate_simulation,$(OWN)/scan/$*/files.f,scan_shift_tb,$(OWN)/scan/$*/sim.log) || status=$$?; \
	    cat $(OWN)/scan/$*/sim.log >> $(OWN)/scan/$*/check.log; \
	  fi; \
	  $(call own_verdict,scan_shift_$*,$(OWN)/scan/$*/check.log,$$status)

# The bad netlist skips one flop of partition chain 3.
SCAN_BAD := tests/cases/own_scan_broken
own-scan-bad: $(OWN_MODELS)
	@echo "== pbe_part scan shift on a netlist with one scan input reconnected"
	@mkdir -p $(OWN)/scan_bad
	@status=0; python3 $(SCAN_BAD)/reconnect.py $(call latest_netlist,pbe_part) $(B)/pbe_part/scan_chains.txt \
	    $(OWN)/scan_bad/pbe_part.v; \
	  python3 checks/own/scan_shift.py --top pbe_part --netlist $(OWN)/scan_bad/pbe_part.v \
	    --chains $(B)/pbe_part/scan_chains.txt --out $(OWN)/scan_bad > $(OWN)/scan_bad/check.log 2>&1 || status=1; \
	  $(call write_file_list,$(OWN)/scan_bad/files.f,$(MACRO_MODELS) $(OWN)/scan_bad/pbe_part.v $(OWN)/scan_bad/scan_shift_tb.sv); \
	  $(call run_gate_simulation,$(OWN)/scan_bad/files.f,scan_shift_tb,$(OWN)/scan_bad/sim.log) || status=$$?; \
	  cat $(OWN)/scan_bad/sim.log >> $(OWN)/scan_bad/check.log; \
	  $(call own_expect_failure,scan_shift_pbe_part,$(OWN)/scan_bad/check.log,$$status,^FAIL chain 3: [0-9]+ of 64 bits)

# The same fault in chain 3 of the derivative's partition.
.PHONY: own-scan-pbe_part_rf-bad
own-scan-bad: own-scan-pbe_part_rf-bad
own-scan-pbe_part_rf-bad: $(OWN_MODELS)
	@echo "== pbe_part_rf scan shift on a netlist with one scan input reconnected"
	@mkdir -p $(OWN)/scan_bad_rf
	@status=0; python3 $(SCAN_BAD)/reconnect.py $(call latest_netlist,pbe_part_rf) $(SCAN_CHAINS_pbe_part_rf) \
	    $(OWN)/scan_bad_rf/pbe_part.v; \
	  python3 checks/own/scan_shift.py --top pbe_part --key pbe_part_rf --netlist $(OWN)/scan_bad_rf/pbe_part.v \
	    --chains $(SCAN_CHAINS_pbe_part_rf) --out $(OWN)/scan_bad_rf > $(OWN)/scan_bad_rf/check.log 2>&1 || status=1; \
	  $(call write_file_list,$(OWN)/scan_bad_rf/files.f,$(MACRO_MODELS) $(OWN)/scan_bad_rf/pbe_part.v $(OWN)/scan_bad_rf/scan_shift_tb.sv); \
	  $(call run_gate_simulation,$(OWN)/scan_bad_rf/files.f,scan_shift_tb,$(OWN)/scan_bad_rf/sim.log) || status=$$?; \
	  cat $(OWN)/scan_bad_rf/sim.log >> $(OWN)/scan_bad_rf/check.log; \
	  $(call own_expect_failure,scan_shift_pbe_part_rf,$(OWN)/scan_bad_rf/check.log,$$status,^FAIL chain 3: [0-9]+ of 64 bits)

# FOUR-STATE RESET
# The top's RTL, and the synthesized netlists of the partition and of the top with the
# partition's netlist inside.
RESET_X_RUNS := menorca_pbe_rtl pbe_part_netlist menorca_pbe_netlist menorca_pbe_2x2_netlist \
  pbe_part_rf_netlist menorca_pbe_rf_netlist
RESET_X_FILES_menorca_pbe_rtl = $(RTL_menorca_pbe) $(MACRO_MODELS) checks/own/reset_x_top_tb.sv
RESET_X_FILES_pbe_part_netlist = $(MACRO_MODELS) $(B)/pbe_part/1_synth.v checks/own/reset_x_part_tb.sv
RESET_X_FILES_menorca_pbe_netlist = $(MACRO_MODELS) $(B)/pbe_part/1_synth.v $(B)/menorca_pbe/1_synth.v \
  checks/own/reset_x_top_tb.sv
# The derivative's routed netlist with the B partition's inside.
RESET_X_FILES_menorca_pbe_2x2_netlist = $(MACRO_MODELS) $(B)/pbe_part_b/final.v $(B)/menorca_pbe_2x2/final.v \
  checks/own/reset_x_top_tb.sv
RESET_X_TOP_menorca_pbe_2x2_netlist := reset_x_top_tb
RESET_X_SIM_menorca_pbe_2x2_netlist := run_gate_simulation
# The derivative with register-file park stores: its routed partition alone, and its routed top
# with that partition inside.
RESET_X_FILES_pbe_part_rf_netlist = $(MACRO_MODELS) $(B)/pbe_part_rf/final.v checks/own/reset_x_part_tb.sv
RESET_X_FILES_menorca_pbe_rf_netlist = $(MACRO_MODELS) $(B)/pbe_part_rf/final.v $(B)/menorca_pbe_rf/final.v \
  checks/own/reset_x_top_tb.sv
RESET_X_TOP_pbe_part_rf_netlist := reset_x_part_tb
RESET_X_TOP_menorca_pbe_rf_netlist := reset_x_top_tb
RESET_X_SIM_pbe_part_rf_netlist := run_gate_simulation
RESET_X_SIM_menorca_pbe_rf_netlist := run_gate_simulation
RESET_X_TOP_menorca_pbe_rtl := reset_x_top_tb
RESET_X_TOP_pbe_part_netlist := reset_x_part_tb
RESET_X_TOP_menorca_pbe_netlist := reset_x_top_tb
RESET_X_SIM_menorca_pbe_rtl := run_simulation
RESET_X_SIM_pbe_part_netlist := run_gate_simulation
RESET_X_SIM_menorca_pbe_netlist := run_gate_simulation
RESET_X_BAD := tests/cases/own_reset_x_dead_sync

.PHONY: own-reset-x own-reset-x-bad
own-reset-x: $(addprefix own-reset-x-,$(RESET_X_RUNS))

own-reset-x-%: $(OWN_MODELS)
	@echo "== $* four-state reset"
	@$(call write_file_list,$(OWN)/reset_x/$*/files.f,$(RESET_X_FILES_$*))
	@status=0; for file in $(RESET_X_FILES_$*); do \
	    [ -f $$file ] || { echo "FAIL reset_x_$*: $$file is missing"; status=1; }; \
	  done > $(OWN)/reset_x/$*/sim.log; \
	  if [ $$status -eq 0 ]; then \
	    $(call $(RESET_X_SIM_$*),$(OWN)/reset_x/$*/files.f,$(RESET_X_TOP_$*),$(OWN)/reset_x/$*/sim.log) || status=$$?; \
	  fi; \
	  sed -i 's/^\(PASS\|FAIL\) reset_x:/\1 reset_x_$*:/; s/^FIGURE unknown_control_outputs/FIGURE unknown_control_outputs_$*/' \
	    $(OWN)/reset_x/$*/sim.log; \
	  $(call own_verdict,reset_x_$*,$(OWN)/reset_x/$*/sim.log,$$status)

# The derivative's routed netlist with both synchronizers' first stages tied high.
.PHONY: own-reset-x-menorca_pbe_2x2-bad
own-reset-x-bad: own-reset-x-menorca_pbe_2x2-bad
own-reset-x-menorca_pbe_2x2-bad: $(OWN_MODELS)
	@echo "== menorca_pbe_2x2 four-state reset on a netlist whose synchronizers never assert"
	@mkdir -p $(OWN)/reset_x_bad_2x2
	@python3 $(RESET_X_BAD)/tie_netlist.py $(B)/menorca_pbe_2x2/final.v $(OWN)/reset_x_bad_2x2/menorca_pbe.v
	@$(call write_file_list,$(OWN)/reset_x_bad_2x2/files.f,$(subst $(B)/menorca_pbe_2x2/final.v,$(OWN)/reset_x_bad_2x2/menorca_pbe.v,$(RESET_X_FILES_menorca_pbe_2x2_netlist)))
	@status=0; $(call run_gate_simulation,$(OWN)/reset_x_bad_2x2/files.f,reset_x_top_tb,$(OWN)/reset_x_bad_2x2/sim.log) || status=$$?; \
	  $(call own_expect_failure,reset_x,$(OWN)/reset_x_bad_2x2/sim.log,$$status,^FAIL disp_ready unknown)

# The same synchronizers tied high in the routed top with register-file park stores.
.PHONY: own-reset-x-menorca_pbe_rf-bad
own-reset-x-bad: own-reset-x-menorca_pbe_rf-bad
own-reset-x-menorca_pbe_rf-bad: $(OWN_MODELS)
	@echo "== menorca_pbe_rf four-state reset on a netlist whose synchronizers never assert"
	@mkdir -p $(OWN)/reset_x_bad_rf
	@python3 $(RESET_X_BAD)/tie_netlist.py $(B)/menorca_pbe_rf/final.v $(OWN)/reset_x_bad_rf/menorca_pbe.v
	@$(call write_file_list,$(OWN)/reset_x_bad_rf/files.f,$(subst $(B)/menorca_pbe_rf/final.v,$(OWN)/reset_x_bad_rf/menorca_pbe.v,$(RESET_X_FILES_menorca_pbe_rf_netlist)))
	@status=0; $(call run_gate_simulation,$(OWN)/reset_x_bad_rf/files.f,reset_x_top_tb,$(OWN)/reset_x_bad_rf/sim.log) || status=$$?; \
	  $(call own_expect_failure,reset_x,$(OWN)/reset_x_bad_rf/sim.log,$$status,^FAIL disp_ready unknown)

own-reset-x-bad: $(OWN_MODELS)
	@echo "== menorca_pbe four-state reset with a synchronizer that never asserts"
	@$(call write_file_list,$(OWN)/reset_x_bad/files.f,$(subst rtl/common/reset_sync.sv,$(RESET_X_BAD)/reset_sync.sv,$(RESET_X_FILES_menorca_pbe_rtl)))
	@status=0; $(call run_simulation,$(OWN)/reset_x_bad/files.f,reset_x_top_tb,$(OWN)/reset_x_bad/sim.log) || status=$$?; \
	  $(call own_expect_failure,reset_x,$(OWN)/reset_x_bad/sim.log,$$status,^FAIL disp_ready unknown)

# PHYSICAL CHECKS
# SLVT share, spare cells, channels and pin order, on each level's latest placed or routed DEF.
# The open tool reads the DEF.
latest_def = $$(if [ $(B)/$(1)/final.def -nt $(B)/$(1)/7_detail_place.def ]; then echo $(B)/$(1)/final.def; \
  else echo $(B)/$(1)/7_detail_place.def; fi)
run_physical_check = TMPDIR=/tmp openroad -exit -no_init -no_splash -threads 3 checks/own/physical.tcl
PHYSICAL_KEYS_pbe_part := slvt_share spare_area spare_flops spare_spread spare_banks
PHYSICAL_KEYS_menorca_pbe := slvt_share spare_area spare_flops spare_spread channels pin_order
PHYSICAL_KEYS_menorca_pbe_2x2 := slvt_share spare_area spare_flops spare_spread spare_srams channels pin_order outline
PHYSICAL_KEYS_pbe_part_rf := slvt_share spare_area spare_flops spare_spread spare_banks spare_macros
PHYSICAL_KEYS_menorca_pbe_rf := slvt_share spare_area spare_flops spare_spread spare_srams channels pin_order outline
PHYSICAL_BAD := tests/cases/own_physical_bad

# The top's AXI4-Lite pins stand on the west edge. The derivative's spares must stand beside its
# SRAMs too, and its outline is held to the die area of its limits file and to sides of at most
# 1.5:1.
WEST_PINS_menorca_pbe := csr_*
WEST_PINS_menorca_pbe_2x2 := csr_*
SRAMS_menorca_pbe_2x2 := $(MACROS_menorca_pbe_2x2)
LIMITS_menorca_pbe_2x2 := signoff/menorca_pbe_2x2.limits.toml
DIE_ASPECT_menorca_pbe_2x2 := 1.5

# The partition with register-file park stores keeps a cluster beside each of its eight macros.
# Its top is held to the top's rules and to the die area of its limits file, which sets no
# limit on the sides.
SPARE_MACROS_pbe_part_rf = $(MACROS_pbe_part_rf)
WEST_PINS_menorca_pbe_rf := csr_*
SRAMS_menorca_pbe_rf = $(MACROS_menorca_pbe_rf)
LIMITS_menorca_pbe_rf := signoff/menorca_pbe_rf.limits.toml

# $(1) level or configuration, $(2) DEF
physical_env = LEVEL=$(1) DEF=$(2) LEFS="$(LEFS_$(1))" PINMAPS="$(PINMAPS_$(1))" WEST_PINS="$(WEST_PINS_$(1))" \
  SRAMS="$(SRAMS_$(1))" SPARE_MACROS="$(SPARE_MACROS_$(1))" LIMITS=$(LIMITS_$(1)) DIE_ASPECT=$(DIE_ASPECT_$(1))

.PHONY: own-physical own-physical-bad
own-physical: own-physical-pbe_part own-physical-menorca_pbe own-physical-menorca_pbe_2x2 own-physical-pbe_part_rf \
  own-physical-menorca_pbe_rf

own-physical-%:
	@echo "== $* physical checks"
	@mkdir -p $(OWN)/physical/$*
	@def=$(call latest_def,$*); echo "$$def"; \
	  $(call physical_env,$*,$$def) $(run_physical_check) \
	    > $(OWN)/physical/$*/check.log 2>&1; \
	  status=0; grep -q '^physical checks of $*:' $(OWN)/physical/$*/check.log || status=1; \
	  failed=0; for key in $(PHYSICAL_KEYS_$*); do \
	    $(call own_verdict,$${key}_$*,$(OWN)/physical/$*/check.log,$$status) || failed=1; \
	  done; \
	  [ $$failed -eq 0 ] || { grep '^physical checks of' $(OWN)/physical/$*/check.log; exit 1; }

# The bad top keeps five spare clusters in one corner, one of them with an unclocked flop, has
# two cells in five in SLVT, u_part1 5 um east of its place and two pins swapped.
own-physical-bad:
	@echo "== menorca_pbe physical checks on a broken copy"
	@mkdir -p $(OWN)/physical_bad
	@python3 $(PHYSICAL_BAD)/break_def.py $(call latest_def,menorca_pbe) $(OWN)/physical_bad/menorca_pbe.def
	@status=0; $(call physical_env,menorca_pbe,$(OWN)/physical_bad/menorca_pbe.def) $(run_physical_check) \
	    > $(OWN)/physical_bad/check.log 2>&1 || status=$$?; \
	  for key in $(PHYSICAL_KEYS_menorca_pbe); do \
	    grep -q "^FAIL $${key}_menorca_pbe:" $(OWN)/physical_bad/check.log \
	      || { echo "the check passed $$key on the bad case, see $(OWN)/physical_bad/check.log"; exit 1; }; \
	  done; \
	  grep -E '^FAIL ' $(OWN)/physical_bad/check.log; \
	  [ $$status -ne 0 ] || { echo "the check ended with 0 on the bad case"; exit 1; }; \
	  echo "the check failed every rule of the bad case as expected"

# The bad derivative has its die stretched north to 1.6 times its width, u_part2 5 um further
# north, one AXI4-Lite pin 50 um off the west edge, and no spare cluster within 30 um of its
# SRAMs. Each of its new rules must fail.
PHYSICAL_BAD_2X2 := tests/cases/own_physical_2x2_bad
PHYSICAL_BAD_KEYS_2X2 := spare_srams channels pin_order outline

.PHONY: own-physical-menorca_pbe_2x2-bad
own-physical-menorca_pbe_2x2-bad:
	@echo "== menorca_pbe_2x2 physical checks on a broken copy"
	@mkdir -p $(OWN)/physical_bad_2x2
	@python3 $(PHYSICAL_BAD_2X2)/break_def.py $(call latest_def,menorca_pbe_2x2) $(OWN)/physical_bad_2x2/menorca_pbe_2x2.def \
	  $(foreach macro,$(MACROS_menorca_pbe_2x2),$(LEF_DIR)/$(macro).lef)
	@status=0; $(call physical_env,menorca_pbe_2x2,$(OWN)/physical_bad_2x2/menorca_pbe_2x2.def) $(run_physical_check) \
	    > $(OWN)/physical_bad_2x2/check.log 2>&1 || status=$$?; \
	  for key in $(PHYSICAL_BAD_KEYS_2X2); do \
	    grep -q "^FAIL $${key}_menorca_pbe_2x2:" $(OWN)/physical_bad_2x2/check.log \
	      || { echo "the check passed $$key on the bad case, see $(OWN)/physical_bad_2x2/check.log"; exit 1; }; \
	  done; \
	  grep -E '^FAIL ' $(OWN)/physical_bad_2x2/check.log; \
	  [ $$status -ne 0 ] || { echo "the check ended with 0 on the bad case"; exit 1; }; \
	  echo "the check failed every new rule of the bad case as expected"

# The bad partition with register-file park stores has no spare cluster within 12 um of its park
# files, and the bad top is broken as the bad derivative in two rows is, which takes it over the
# die area of its limits file.
PHYSICAL_BAD_RF := tests/cases/own_physical_rf_bad

.PHONY: own-physical-pbe_part_rf-bad own-physical-menorca_pbe_rf-bad
own-physical-bad: own-physical-pbe_part_rf-bad own-physical-menorca_pbe_rf-bad
own-physical-pbe_part_rf-bad:
	@echo "== pbe_part_rf physical checks on a copy without spares beside the park files"
	@mkdir -p $(OWN)/physical_bad_rf
	@python3 $(PHYSICAL_BAD_RF)/break_def.py $(call latest_def,pbe_part_rf) $(OWN)/physical_bad_rf/pbe_part_rf.def \
	  $(LEF_DIR)/fakeregfile_64x64.lef
	@status=0; $(call physical_env,pbe_part_rf,$(OWN)/physical_bad_rf/pbe_part_rf.def) $(run_physical_check) \
	    > $(OWN)/physical_bad_rf/check.log 2>&1 || status=$$?; \
	  $(call own_expect_failure,spare_macros_pbe_part_rf,$(OWN)/physical_bad_rf/check.log,$$status,^FAIL spare_macros_pbe_part_rf: 8 macros .* [1-8] without)

own-physical-menorca_pbe_rf-bad:
	@echo "== menorca_pbe_rf physical checks on a broken copy"
	@mkdir -p $(OWN)/physical_bad_top_rf
	@python3 $(PHYSICAL_BAD_2X2)/break_def.py $(call latest_def,menorca_pbe_rf) $(OWN)/physical_bad_top_rf/menorca_pbe_rf.def \
	  $(foreach macro,$(MACROS_menorca_pbe_rf),$(LEF_DIR)/$(macro).lef)
	@status=0; $(call physical_env,menorca_pbe_rf,$(OWN)/physical_bad_top_rf/menorca_pbe_rf.def) $(run_physical_check) \
	    > $(OWN)/physical_bad_top_rf/check.log 2>&1 || status=$$?; \
	  for key in $(PHYSICAL_BAD_KEYS_2X2); do \
	    grep -q "^FAIL $${key}_menorca_pbe_rf:" $(OWN)/physical_bad_top_rf/check.log \
	      || { echo "the check passed $$key on the bad case, see $(OWN)/physical_bad_top_rf/check.log"; exit 1; }; \
	  done; \
	  grep -E '^FAIL ' $(OWN)/physical_bad_top_rf/check.log; \
	  [ $$status -ne 0 ] || { echo "the check ended with 0 on the bad case"; exit 1; }; \
	  echo "the check failed every rule of the bad case as expected"

# FLAT TIMING
# Both levels' routed netlists and parasitics, each partition's under its instance, in every
# mode and corner, one session a mode. The tile banks' view comes from the partition's list.
FLAT_MODES := func shift
FLAT_NETLISTS = $(B)/pbe_part/final.v $(B)/menorca_pbe/final.v
FLAT_SPEFS = $(B)/menorca_pbe/final.spef:top $(foreach part,0 1 2 3,$(B)/pbe_part/final.spef:u_part$(part))
FLAT_BAD := tests/cases/own_flat_timing
flat_libs = $(sort $(filter-out $(B)/pbe_part/% $(B)/pbe_part_b/% $(B)/pbe_part_rf/%,$(1)))

# $(1) top, $(2) netlists, $(3) parasitics, $(4) modes, $(5) SDC with MODE for the mode,
# $(6) slow libraries, $(7) fast libraries, $(8) folder. Writes $(8)/check.log.
run_flat_timing = mkdir -p $(8); status=0; : > $(8)/check.log; \
  for mode in $(4); do \
    ( TOP=$(1) NETLISTS="$(2)" SPEFS="$(3)" MODE=$$mode SDC=$$(echo $(5) | sed "s/MODE/$$mode/") \
      FLAT_DIR=$(8) SIGNOFF_SDC=$(SDC_HELPER_DIR)/sdc.tcl \
      SLOW_LIBS="$(call flat_libs,$(6))" FAST_LIBS="$(call flat_libs,$(7))" \
      $(call run_layout,checks/own/flat_timing.tcl,$(8)/$$mode.log) ) > /dev/null || status=1; \
    grep -E '^(PASS|FAIL|slack|boundary|reference|ports) ' $(8)/$$mode.log >> $(8)/check.log \
      || echo "FAIL flat_timing: no result in $(8)/$$mode.log" >> $(8)/check.log; \
  done; \
  if [ $$status -eq 0 ] && ! grep -q '^FAIL ' $(8)/check.log; then \
    awk '/^slack / { if (setup == "" || $$5 < setup) setup = $$5; if (hold == "" || $$7 < hold) hold = $$7 } \
      END { printf "PASS flat_timing: worst setup %s ns, hold %s ns over modes $(4) at slow and fast\n", setup, hold }' \
      $(8)/check.log >> $(8)/check.log; \
  fi

.PHONY: own-flat-timing own-flat-timing-bad
own-flat-timing: THREADS := 3
own-flat-timing:
	@echo "== flat timing of menorca_pbe"
	@$(call run_flat_timing,menorca_pbe,$(FLAT_NETLISTS),$(FLAT_SPEFS),$(FLAT_MODES),constraints/menorca_pbe_MODE.sdc,$(LIBS_menorca_pbe) $(LIBS_pbe_part),$(FAST_LIBS_menorca_pbe) $(FAST_LIBS_pbe_part),$(OWN)/flat_timing); \
	  grep -E '^(slack|boundary|reference|ports) ' $(OWN)/flat_timing/check.log; \
	  $(call own_verdict,flat_timing,$(OWN)/flat_timing/check.log,$$status)

# The derivative in two rows, with the B partition's netlist and parasitics under each instance.
FLAT_NETLISTS_menorca_pbe_2x2 = $(B)/pbe_part_b/final.v $(B)/menorca_pbe_2x2/final.v
FLAT_SPEFS_menorca_pbe_2x2 = $(B)/menorca_pbe_2x2/final.spef:top $(foreach part,0 1 2 3,$(B)/pbe_part_b/final.spef:u_part$(part))

.PHONY: own-flat-timing-menorca_pbe_2x2
own-flat-timing: own-flat-timing-menorca_pbe_2x2
own-flat-timing-menorca_pbe_2x2: THREADS := 3
own-flat-timing-menorca_pbe_2x2:
	@echo "== flat timing of menorca_pbe_2x2"
	@$(call run_flat_timing,menorca_pbe,$(FLAT_NETLISTS_menorca_pbe_2x2),$(FLAT_SPEFS_menorca_pbe_2x2),$(FLAT_MODES),constraints/menorca_pbe_MODE.sdc,$(LIBS_menorca_pbe_2x2) $(LIBS_pbe_part_b),$(FAST_LIBS_menorca_pbe_2x2) $(FAST_LIBS_pbe_part_b),$(OWN)/flat_timing_menorca_pbe_2x2); \
	  sed -i 's/^\(PASS\|FAIL\) flat_timing:/\1 flat_timing_menorca_pbe_2x2:/' $(OWN)/flat_timing_menorca_pbe_2x2/check.log; \
	  grep -E '^(slack|boundary|reference|ports) ' $(OWN)/flat_timing_menorca_pbe_2x2/check.log; \
	  $(call own_verdict,flat_timing_menorca_pbe_2x2,$(OWN)/flat_timing_menorca_pbe_2x2/check.log,$$status)

# The derivative with register-file park stores, with its own partition's netlist and parasitics
# under each instance.
FLAT_NETLISTS_menorca_pbe_rf = $(B)/pbe_part_rf/final.v $(B)/menorca_pbe_rf/final.v
FLAT_SPEFS_menorca_pbe_rf = $(B)/menorca_pbe_rf/final.spef:top $(foreach part,0 1 2 3,$(B)/pbe_part_rf/final.spef:u_part$(part))

.PHONY: own-flat-timing-menorca_pbe_rf
own-flat-timing: own-flat-timing-menorca_pbe_rf
own-flat-timing-menorca_pbe_rf: THREADS := 3
own-flat-timing-menorca_pbe_rf:
	@echo "== flat timing of menorca_pbe_rf"
	@$(call run_flat_timing,menorca_pbe,$(FLAT_NETLISTS_menorca_pbe_rf),$(FLAT_SPEFS_menorca_pbe_rf),$(FLAT_MODES),constraints/menorca_pbe_MODE.sdc,$(LIBS_menorca_pbe_rf) $(LIBS_pbe_part_rf),$(FAST_LIBS_menorca_pbe_rf) $(FAST_LIBS_pbe_part_rf),$(OWN)/flat_timing_menorca_pbe_rf); \
	  sed -i 's/^\(PASS\|FAIL\) flat_timing:/\1 flat_timing_menorca_pbe_rf:/' $(OWN)/flat_timing_menorca_pbe_rf/check.log; \
	  grep -E '^(slack|boundary|reference|ports) ' $(OWN)/flat_timing_menorca_pbe_rf/check.log; \
	  $(call own_verdict,flat_timing_menorca_pbe_rf,$(OWN)/flat_timing_menorca_pbe_rf/check.log,$$status)

# Three bad inputs: a missing parasitics file, the routed partition alone under a 300 ps clock,
# and an SDC that takes a number from a sign-off procedure that flat timing does not replace.
own-flat-timing-bad: THREADS := 3
own-flat-timing-bad:
	@echo "== flat timing with a missing parasitics file"
	@$(call run_flat_timing,pbe_part,$(B)/pbe_part/final.v,$(FLAT_BAD)/missing.spef:top,func,$(FLAT_BAD)/fast_clock.sdc,$(LIBS_pbe_part),$(FAST_LIBS_pbe_part),$(OWN)/flat_timing_bad/missing); \
	  $(call own_expect_failure,flat_timing,$(OWN)/flat_timing_bad/missing/check.log,$$status,^FAIL flat_timing: missing .*missing.spef)
	@echo "== flat timing of the partition under a 300 ps clock"
	@$(call run_flat_timing,pbe_part,$(B)/pbe_part/final.v,$(B)/pbe_part/final.spef:top,func,$(FLAT_BAD)/fast_clock.sdc,$(LIBS_pbe_part),$(FAST_LIBS_pbe_part),$(OWN)/flat_timing_bad/fast_clock); \
	  $(call own_expect_failure,flat_timing,$(OWN)/flat_timing_bad/fast_clock/check.log,$$status,^FAIL flat_timing: .*negative)
	@echo "== flat timing with a mean arrival taken as a number"
	@$(call run_flat_timing,pbe_part,$(B)/pbe_part/final.v,$(B)/pbe_part/final.spef:top,func,$(FLAT_BAD)/mean_number.sdc,$(LIBS_pbe_part),$(FAST_LIBS_pbe_part),$(OWN)/flat_timing_bad/mean_number); \
	  $(call own_expect_failure,flat_timing,$(OWN)/flat_timing_bad/mean_number/check.log,$$status,^FAIL flat_timing: .*sign-off procedure)

# IR DROP OVER BOTH LEVELS
IR_REPORTS := $(B)/signoff/pbe_part/report.json $(B)/signoff/menorca_pbe/report.json
IR_BAD := tests/cases/own_ir_drop

.PHONY: own-ir-drop own-ir-drop-bad
own-ir-drop:
	@echo "== IR drop over both levels"
	@mkdir -p $(OWN)/ir_drop
	@status=0; python3 checks/own/ir_drop_sum.py $(IR_REPORTS) > $(OWN)/ir_drop/check.log 2>&1 || status=$$?; \
	  grep -v '^FIGURE' $(OWN)/ir_drop/check.log; \
	  $(call own_verdict,ir_drop_sum,$(OWN)/ir_drop/check.log,$$status)

# The derivative's drop over the B partition's.
IR_REPORTS_menorca_pbe_2x2 := $(B)/signoff/pbe_part_b/report.json $(B)/signoff/menorca_pbe_2x2/report.json

.PHONY: own-ir-drop-menorca_pbe_2x2
own-ir-drop: own-ir-drop-menorca_pbe_2x2
own-ir-drop-menorca_pbe_2x2:
	@echo "== IR drop of menorca_pbe_2x2 over both levels"
	@mkdir -p $(OWN)/ir_drop_menorca_pbe_2x2
	@status=0; python3 checks/own/ir_drop_sum.py --key ir_drop_sum_menorca_pbe_2x2 $(IR_REPORTS_menorca_pbe_2x2) \
	    > $(OWN)/ir_drop_menorca_pbe_2x2/check.log 2>&1 || status=$$?; \
	  grep -v '^FIGURE' $(OWN)/ir_drop_menorca_pbe_2x2/check.log; \
	  $(call own_verdict,ir_drop_sum_menorca_pbe_2x2,$(OWN)/ir_drop_menorca_pbe_2x2/check.log,$$status)

# The derivative with register-file park stores over its own partition's.
IR_REPORTS_menorca_pbe_rf := $(B)/signoff/pbe_part_rf/report.json $(B)/signoff/menorca_pbe_rf/report.json

.PHONY: own-ir-drop-menorca_pbe_rf
own-ir-drop: own-ir-drop-menorca_pbe_rf
own-ir-drop-menorca_pbe_rf:
	@echo "== IR drop of menorca_pbe_rf over both levels"
	@mkdir -p $(OWN)/ir_drop_menorca_pbe_rf
	@status=0; python3 checks/own/ir_drop_sum.py --key ir_drop_sum_menorca_pbe_rf $(IR_REPORTS_menorca_pbe_rf) \
	    > $(OWN)/ir_drop_menorca_pbe_rf/check.log 2>&1 || status=$$?; \
	  grep -v '^FIGURE' $(OWN)/ir_drop_menorca_pbe_rf/check.log; \
	  $(call own_verdict,ir_drop_sum_menorca_pbe_rf,$(OWN)/ir_drop_menorca_pbe_rf/check.log,$$status)

own-ir-drop-bad:
	@echo "== IR drop over both levels from reports that add up to more than the limit"
	@mkdir -p $(OWN)/ir_drop_bad
	@status=0; python3 checks/own/ir_drop_sum.py $(IR_BAD)/pbe_part.json $(IR_BAD)/menorca_pbe.json \
	    > $(OWN)/ir_drop_bad/over.log 2>&1 || status=$$?; \
	  $(call own_expect_failure,ir_drop_sum,$(OWN)/ir_drop_bad/over.log,$$status,^FAIL ir_drop_sum: .*VSS)
	@echo "== IR drop over both levels with a report missing"
	@status=0; python3 checks/own/ir_drop_sum.py $(IR_BAD)/pbe_part.json $(IR_BAD)/none.json \
	    > $(OWN)/ir_drop_bad/missing.log 2>&1 || status=$$?; \
	  $(call own_expect_failure,ir_drop_sum,$(OWN)/ir_drop_bad/missing.log,$$status,^FAIL ir_drop_sum: .*none.json)

# TIMING VIEWS BY CORNER
# Each level's views, as the level above and the hand-off read them: $(1) key, $(2) views' stem.
VIEW_SETS := pbe_part:$(B)/pbe_part/pbe_part pbe_part_b:$(ECO_DIR_pbe_part)/pbe_part \
  menorca_pbe:$(B)/menorca_pbe/menorca_pbe menorca_pbe_b:$(ECO_DIR_menorca_pbe)/menorca_pbe \
  menorca_pbe_2x2:$(B)/menorca_pbe_2x2/menorca_pbe_2x2 pbe_part_rf:$(B)/pbe_part_rf/pbe_part_rf \
  menorca_pbe_rf:$(B)/menorca_pbe_rf/menorca_pbe_rf
run_view_corners = python3 checks/own/view_corners.py $(1) $(2)_slow.lib $(2)_typical.lib $(2)_fast.lib

.PHONY: own-view-corners own-view-corners-bad
own-view-corners:
	@mkdir -p $(OWN)/view_corners
	@failed=0; for set in $(VIEW_SETS); do \
	  name=$${set%%:*}; stem=$${set#*:}; log=$(OWN)/view_corners/$$name.log; \
	  echo "== timing views of $$name by corner"; \
	  status=0; $(call run_view_corners,$$name,$${stem}) > $$log 2>&1 || status=$$?; \
	  grep -v '^  ' $$log | grep -v '^[PF]A[SI][SL] '; \
	  $(call own_verdict,view_corners_$$name,$$log,$$status) || failed=1; \
	done; test $$failed -eq 0

# The slow view given as the fast one, as a session with several corners loaded can write it,
# and a fast view cut off in the middle.
own-view-corners-bad:
	@mkdir -p $(OWN)/view_corners_bad
	@echo "== timing views of pbe_part with the slow view as the fast one"
	@status=0; python3 checks/own/view_corners.py bad $(B)/pbe_part/pbe_part_slow.lib $(B)/pbe_part/pbe_part_typical.lib \
	    $(B)/pbe_part/pbe_part_slow.lib > $(OWN)/view_corners_bad/slow_as_fast.log 2>&1 || status=$$?; \
	  $(call own_expect_failure,view_corners_bad,$(OWN)/view_corners_bad/slow_as_fast.log,$$status,^FAIL view_corners_bad: [1-9][0-9]* of)
	@echo "== timing views of pbe_part with the fast view cut off"
	@head -c 100000 $(B)/pbe_part/pbe_part_fast.lib > $(OWN)/view_corners_bad/cut_fast.lib
	@status=0; python3 checks/own/view_corners.py bad $(B)/pbe_part/pbe_part_slow.lib $(B)/pbe_part/pbe_part_typical.lib \
	    $(OWN)/view_corners_bad/cut_fast.lib > $(OWN)/view_corners_bad/cut_fast.log 2>&1 || status=$$?; \
	  $(call own_expect_failure,view_corners_bad,$(OWN)/view_corners_bad/cut_fast.log,$$status,groups are not closed)
