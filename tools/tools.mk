# SYNTHESIS
# $(1) level, $(2) top, $(3) file list, $(4) SDC, $(5) output folder
SYNTH_EFFORT ?= high
SYNTH_LEAK_PRICE ?= 0.2
SYNTH_MEMORY_LIMIT ?= 262144
run_synthesis = SYNTH_TOP=$(2) SYNTH_FILE_LIST=$(3) SYNTH_SDC=$(4) SYNTH_SDC_DIR=$(SDC_HELPER_DIR) SYNTH_OUT_DIR=$(5) \
  SYNTH_NETLIST=$(5)/1_synth.v SYNTH_THREADS=$(THREADS) SYNTH_EFFORT=$(SYNTH_EFFORT) \
  SYNTH_LEAK_PRICE=$(SYNTH_LEAK_PRICE) SYNTH_MEMORY_LIMIT=$(SYNTH_MEMORY_LIMIT) SYNTH_LIBS="$(LIBS_$(1))" SYNTH_LEFS="$(LEFS_$(1))" \
  SYNTH_DONT_USE="$(DONT_USE)" SYNTH_BLACKBOXES="$(BLACKBOXES_$(1))" SYNTH_KEEP_MODULES="$(KEEP_MODULES_$(1))" \
  TMPDIR=/tmp gatesyn --run-record $(5)/1_synth.record.json tools/synth.tcl > $(5)/1_synth.log 2>&1 \
  || { tail -20 $(5)/1_synth.log; exit 1; }

# LAYOUT
# $(1) stage script, $(2) log file; the stage's settings come in the environment, and the
# hook holds the settings that only the layout tool has
run_layout = LAYOUT_HOOK=tools/layout_hook.tcl TMPDIR=/tmp laypnr -exit -no_init -no_splash -threads $(THREADS) -log $(2) $(1) > /dev/null 2>&1 \
  || { tail -20 $(2); exit 1; }

# Pictures are drawn by the open tool, which reads the layout as DEF.
run_picture = TMPDIR=/tmp QT_QPA_PLATFORM=offscreen openroad -no_init -no_splash -gui $(1) > $(2) 2>&1 \
  || { tail -20 $(2); exit 1; }

# EQUIVALENCE
# $(1) level, $(2) top, $(3) file list, $(4) work folder, $(5) outputs that the netlist lacks
run_reference = TMPDIR=/tmp gatesyn ref --top $(2) $(foreach lib,$(LIBS_$(1)),--lib $(lib)) \
  $(foreach box,$(BLACKBOXES_$(1)),--blackbox $(box)) $(foreach port,$(5),--remove-port $(port)) \
  --findings $(4)/in/ref.findings -o $(4)/in/ref.v -f $(3) > $(4)/ref.log 2>&1 \
  || { tail -20 $(4)/ref.log; exit 1; }
run_equivalence = cd $(4) && TMPDIR=/tmp eqcheck --config job.yaml > eqcheck.log 2>&1; status=$$?; \
  tail -5 eqcheck.log; python3 $(CURDIR)/tools/equiv_summary.py report.json $$status
EQUIV_WALL_S ?= 900
EQUIV_THREADS ?= $(THREADS)

# Exit status of a proof that found a difference, as opposed to one that gave no answer
EQUIV_DIFFERS := 1

# SIMULATION
# $(1) file list, $(2) top module, $(3) log file. Every run has four states and starts its
# registers from X. Netlists run on the kit's cell models without their timing.
SIM_THREADS ?= 3
run_simulation = TMPDIR=/tmp poppy sim -f $(1) --top $(2) --threads $(SIM_THREADS) > $(3) 2>&1
run_gate_simulation = TMPDIR=/tmp poppy sim -nospecify -f $(1) --top $(2) --threads $(SIM_THREADS) > $(3) 2>&1
