B ?= build

# B STEPPING BENCH ON THE DERIVATIVE
# A few runs of the B stepping's bench, unchanged, on the RTL of the derivative with
# register-file park stores and the files' model.
RF_BENCH_RUNS := workload:1 overlap:2 ordering:11 age_pairs:12 drain_turn:13 park_seen:14

.PHONY: rf-bench
rf-bench: $(RF_RTL_STAMP) $(B_TB_STAMP) $(B_CELL_MODELS)
	@echo "== B stepping bench on the register-file derivative's RTL"
	@$(call run_b_bench,$(B)/rf/bench,$(RTL_menorca_pbe_rf),B,$(RF_BENCH_RUNS))
