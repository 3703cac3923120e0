# Testbench runs: Verilator for the bench, Poppy for four-state and random-start runs

TB_TOP      := tb_tarakihi_olc
TB_BUILD    ?= build/tb
TB_THREADS  ?= 4
TB_SEED     ?= 1
TB_DUT      ?= rtl/tarakihi_olc.sv

ICG_MODEL   := $(FLOW_HOME)/platforms/asap7/verilog/stdcell/asap7sc7p5t_SEQ_RVT_TT_220101.v
TB_RTL      := rtl/olc_pkg.sv $(filter-out rtl/olc_pkg.sv rtl/tarakihi_olc.sv,$(wildcard rtl/*.sv)) $(TB_DUT)
TB_FILES    := $(TB_RTL) $(wildcard sim/fakeram*.sv) $(ICG_MODEL) tb/$(TB_TOP).sv

# One run per entry; extra plusargs after a colon
TB_RUNS     := workload rate edges strips frames transparent \
               reset_core reset_fab:+fab_phase=0.12 reset_both:+fab_ratio=2.53 \
               malformed culling transform
TB_NAMES    := $(foreach run,$(TB_RUNS),$(firstword $(subst :, ,$(run))))


.PHONY: tb-cases tb-build tb-run tb-four-state tb-random-start

tb-cases:
	python3 tests/gen_cases.py

# Verilator
$(TB_BUILD)/verilator/V$(TB_TOP): $(TB_FILES)
	@mkdir -p $(TB_BUILD)/verilator
	verilator --binary --timing -j $(TB_THREADS) --top-module $(TB_TOP) -Wno-fatal -Wno-lint -Wno-style \
	  --Mdir $(TB_BUILD)/verilator -o V$(TB_TOP) $(TB_FILES)

tb-build: $(TB_BUILD)/verilator/V$(TB_TOP)

tb-run: tb-build
	@for run in $(TB_RUNS); do \
	  args="+test=$${run%%:*} $$(echo $$run | cut -s -d: -f2- | tr ':' ' ') +period_ns=1"; \
	  $(TB_BUILD)/verilator/V$(TB_TOP) $$args > $(TB_BUILD)/$${run%%:*}.log 2>&1; \
	  printf '%-12s %s\n' "$${run%%:*}" "$$(grep -v "^- " $(TB_BUILD)/$${run%%:*}.log | tail -n 1)"; \
	done

# Poppy, four states from X
$(TB_BUILD)/files.f: $(TB_FILES)
	@mkdir -p $(TB_BUILD)
	@printf '%s\n' $(TB_FILES) > $@

tb-four-state: $(TB_BUILD)/files.f
	@for run in $(TB_RUNS); do \
	  args="+test=$${run%%:*} $$(echo $$run | cut -s -d: -f2- | tr ':' ' ') +period_ns=1"; \
	  poppy sim -f $(TB_BUILD)/files.f --top $(TB_TOP) --seed $(TB_SEED) --threads $(TB_THREADS) $$args \
	    > $(TB_BUILD)/$${run%%:*}.four_state.log 2>&1; \
	  printf '%-12s exit %s  %s\n' "$${run%%:*}" "$$?" "$$(tail -n 1 $(TB_BUILD)/$${run%%:*}.four_state.log)"; \
	done

# Poppy, the design from a random two-state start
tb-random-start: $(TB_BUILD)/files.f
	@for run in $(TB_RUNS); do \
	  args="+test=$${run%%:*} $$(echo $$run | cut -s -d: -f2- | tr ':' ' ') +period_ns=1"; \
	  poppy sim -f $(TB_BUILD)/files.f --top $(TB_TOP) --seed $(TB_SEED) --threads $(TB_THREADS) \
	    --two-state=random:$(TB_SEED) --two-state-module tarakihi_olc $$args \
	    > $(TB_BUILD)/$${run%%:*}.random_start.log 2>&1; \
	  printf '%-12s exit %s  %s\n' "$${run%%:*}" "$$?" "$$(tail -n 1 $(TB_BUILD)/$${run%%:*}.random_start.log)"; \
	done
