# Implementation checks that sign-off does not make: scan shift and four-state
# runs in Poppy, the Vt share, and clock figures from OpenROAD

CHECK_DIR     ?= build/checks
CHECK_THREADS ?= 4
POPPY_SIM     := poppy sim --threads $(CHECK_THREADS) --build-threads $(CHECK_THREADS)

# The newest layout that the flow has written
LAYOUT_STAGE  ?= $(firstword $(foreach stage,final 3_3_place,$(if $(wildcard $(BUILD_DIR)/$(stage).def),$(stage))) 3_3_place)
CHECK_NETLIST ?= $(BUILD_DIR)/$(LAYOUT_STAGE).v
CHECK_DEF     ?= $(BUILD_DIR)/$(LAYOUT_STAGE).def
SCAN_REPORT   ?= $(REPORT_DIR)/scan_chains.rpt

# Cell and macro models. The kit ships RVT models only, so the LVT and SLVT
# cells of a netlist get wrappers around them.
CELL_MODEL_DIR := $(PLATFORM_DIR)/verilog/stdcell
CELL_MODELS    := $(sort $(wildcard $(CELL_MODEL_DIR)/asap7sc7p5t_*_RVT_*.v))
MACRO_MODELS   := $(sort $(wildcard sim/fakeram*.sv))
CELL_WRAPPERS  := $(CHECK_DIR)/cells/lvt_slvt.v

.PHONY: checks scan-shift scan-shift-fault four-state four-state-netlist four-state-fault
.PHONY: vt-check vt-check-test clock-check clock-check-fault

checks: scan-shift scan-shift-fault four-state four-state-netlist four-state-fault vt-check vt-check-test

$(CELL_WRAPPERS): $(CHECK_NETLIST) scripts/gen_cell_wrappers.py
	python3 scripts/gen_cell_wrappers.py --models $(CELL_MODEL_DIR) --output $@ $(CHECK_NETLIST)

# Scan shift
# $(1) is the run folder, $(2) the netlist
SCAN_DIR       := $(CHECK_DIR)/scan
SCAN_FAULT_DIR := $(CHECK_DIR)/scan_fault
SCAN_FAULT_CHAIN ?= 7

define scan_files
mkdir -p $(1)
awk 'NR > 1 && $$1 ~ /^scan_in/ {printf "%x\n", $$4}' $(SCAN_REPORT) > $(1)/chain_lengths.hex
printf '%s\n' $(CELL_MODELS) $(CELL_WRAPPERS) $(MACRO_MODELS) $(2) tb/scan_shift_tb.sv > $(1)/files.f
endef

scan_shift_run = $(POPPY_SIM) -f $(1)/files.f --top scan_shift_tb -nospecify +lengths=$(1)/chain_lengths.hex > $(1)/run.log 2>&1

scan-shift: $(CELL_WRAPPERS) $(SCAN_REPORT) tb/scan_shift_tb.sv
	@$(call scan_files,$(SCAN_DIR),$(CHECK_NETLIST))
	$(call scan_shift_run,$(SCAN_DIR)) || (tail -40 $(SCAN_DIR)/run.log; false)
	@grep -E "^ *chain|^ *[0-9]+ +clk_|^scan shift" $(SCAN_DIR)/run.log

# A copy of the netlist in which one flop of a chain takes its scan input from
# the flop before it. The run must fail on that chain and on no other.
scan-shift-fault: $(CELL_WRAPPERS) $(SCAN_REPORT) tb/scan_shift_tb.sv scripts/plant_fault.py
	python3 scripts/plant_fault.py skip-flop $(CHECK_NETLIST) $(SCAN_FAULT_DIR)/netlist.v --chain $(SCAN_FAULT_CHAIN) --position 300
	@$(call scan_files,$(SCAN_FAULT_DIR),$(SCAN_FAULT_DIR)/netlist.v)
	@if $(call scan_shift_run,$(SCAN_FAULT_DIR)); then echo "scan shift passed a broken chain"; false; fi
	@grep -E "^ *$(SCAN_FAULT_CHAIN) +clk_.*FAIL$$|^ERROR|scan shift" $(SCAN_FAULT_DIR)/run.log
	@test "$$(grep -cE "FAIL$$" $(SCAN_FAULT_DIR)/run.log)" = 1 && grep -qE "^ *$(SCAN_FAULT_CHAIN) +clk_.*FAIL$$" $(SCAN_FAULT_DIR)/run.log
	@echo "scan shift fails on chain $(SCAN_FAULT_CHAIN) alone, as planted"

# Four-state runs from an all-X start
# The RTL's concurrent assertions are left out. From X, several of them fire in
# the first cycles, while the reset synchronizers still hold X and their
# disable iff (rst) does not apply.
FOUR_STATE_DIR    := $(CHECK_DIR)/four_state
FOUR_STATE_WINDOW ?= 200
FOUR_STATE_ICG    := $(CELL_MODEL_DIR)/asap7sc7p5t_SEQ_RVT_TT_220101.v
FOUR_STATE_FAULT_FILE ?= ingress_fifo.sv
FOUR_STATE_FAULT_LINE ?= wr_bin_q <= '0;

# FOUR_STATE_ARGS=+sideband_when_valid counts the pixel sideband only while pix_valid is high
FOUR_STATE_ARGS   ?=

four_state_run = $(POPPY_SIM) -f $(1) --top four_state_tb +window=$(FOUR_STATE_WINDOW) $(3) > $(2) 2>&1

four-state: $(RTL_FILES) tb/four_state_tb.sv
	@mkdir -p $(FOUR_STATE_DIR)
	@printf '%s\n' $(RTL_FILES) $(MACRO_MODELS) $(FOUR_STATE_ICG) tb/four_state_tb.sv > $(FOUR_STATE_DIR)/rtl.f
	$(call four_state_run,$(FOUR_STATE_DIR)/rtl.f,$(FOUR_STATE_DIR)/rtl.log,$(FOUR_STATE_ARGS)) \
	  || (tail -14 $(FOUR_STATE_DIR)/rtl.log; false)
	@tail -11 $(FOUR_STATE_DIR)/rtl.log

four-state-netlist: $(CELL_WRAPPERS) tb/four_state_tb.sv
	@mkdir -p $(FOUR_STATE_DIR)
	@printf '%s\n' $(CELL_MODELS) $(CELL_WRAPPERS) $(MACRO_MODELS) $(CHECK_NETLIST) tb/four_state_tb.sv > $(FOUR_STATE_DIR)/netlist.f
	$(call four_state_run,$(FOUR_STATE_DIR)/netlist.f,$(FOUR_STATE_DIR)/netlist.log,-nospecify $(FOUR_STATE_ARGS)) \
	  || (tail -14 $(FOUR_STATE_DIR)/netlist.log; false)
	@tail -11 $(FOUR_STATE_DIR)/netlist.log

# An RTL copy without the reset of the FIFO write pointer, which leaves
# s_axis_tready unknown. The run must fail on it even with the sideband
# counted only while pix_valid is high.
four-state-fault: $(RTL_FILES) tb/four_state_tb.sv scripts/plant_fault.py
	python3 scripts/plant_fault.py drop-line rtl/$(FOUR_STATE_FAULT_FILE) $(FOUR_STATE_DIR)/fault/$(FOUR_STATE_FAULT_FILE) \
	  --pattern "$(FOUR_STATE_FAULT_LINE)"
	@printf '%s\n' $(filter-out rtl/$(FOUR_STATE_FAULT_FILE),$(RTL_FILES)) $(FOUR_STATE_DIR)/fault/$(FOUR_STATE_FAULT_FILE) \
	  $(MACRO_MODELS) $(FOUR_STATE_ICG) tb/four_state_tb.sv > $(FOUR_STATE_DIR)/fault.f
	@if $(call four_state_run,$(FOUR_STATE_DIR)/fault.f,$(FOUR_STATE_DIR)/fault.log,+sideband_when_valid); then \
	  echo "four-state run passed with a reset removed"; false; fi
	@grep -E "is unknown|^ERROR" $(FOUR_STATE_DIR)/fault.log
	@grep -q "^s_axis_tready is unknown" $(FOUR_STATE_DIR)/fault.log

# Vt share
VT_MAX_SLVT ?= 35

vt-check:
	python3 scripts/check_vt.py $(CHECK_DEF) --max-slvt $(VT_MAX_SLVT)

vt-check-test:
	VT_DEF=$(CHECK_DEF) python3 -m pytest -q -p no:cacheprovider scripts/test_check_vt.py

# Clock figures, one OpenROAD session a corner as sign-off reads them
CLOCK_STAGE   ?= $(firstword $(foreach stage,final 5_route 4_cts,$(if $(wildcard $(BUILD_DIR)/$(stage).def),$(stage))) 3_3_place)
CLOCK_DEF     ?= $(BUILD_DIR)/$(CLOCK_STAGE).def
CLOCK_SDC     ?= constraints/func.sdc
CLOCK_SPEF    ?= $(wildcard $(BUILD_DIR)/$(CLOCK_STAGE).spef)
CLOCK_TREE_BUILT ?= $(if $(filter 3_%,$(CLOCK_STAGE)),0,1)
CLOCK_MAX_SLEW_PS  ?= 60
CLOCK_PORT_SKEW_PS ?= 30
CLOCK_WIRE_LAYER   ?= M5
CLOCK_DIR     := $(CHECK_DIR)/clocks
RUN_CLOCK_CHECK ?= openroad -threads 1 -no_splash -exit

clock_libs = $(foreach vt,$(VT_TAGS),$(addprefix $(LIB_DIR)/asap7sc7p5t_,AO_$(vt)VT_$(1)_nldm_211120.lib.gz \
  INVBUF_$(vt)VT_$(1)_nldm_220122.lib.gz OA_$(vt)VT_$(1)_nldm_211120.lib.gz SEQ_$(vt)VT_$(1)_nldm_220123.lib \
  SIMPLE_$(vt)VT_$(1)_nldm_211120.lib.gz)) $(MACRO_LIBS)

# $(1) corner, $(2) DEF, $(3) SPEF or nothing, $(4) 1 once the tree is built, $(5) log
clock_run = CLOCK_CORNER=$(1) CLOCK_LIBS="$(call clock_libs,$(shell echo $(1) | tr a-z A-Z))" CLOCK_DEF=$(2) \
  CLOCK_SPEF="$(3)" CLOCK_TREE_BUILT=$(4) CLOCK_SDC=$(CLOCK_SDC) CLOCK_MAX_SLEW_PS=$(CLOCK_MAX_SLEW_PS) \
  CLOCK_PORT_SKEW_PS=$(CLOCK_PORT_SKEW_PS) CLOCK_WIRE_LAYER=$(CLOCK_WIRE_LAYER) $(RUN_CLOCK_CHECK) scripts/check_clocks.tcl > $(5) 2>&1

CLOCK_CORNERS := ss tt ff
.PHONY: $(addprefix clock-check-,$(CLOCK_CORNERS))

clock-check: $(addprefix clock-check-,$(CLOCK_CORNERS))

$(addprefix clock-check-,$(CLOCK_CORNERS)): clock-check-%: $(CLOCK_DEF) $(CLOCK_SDC) scripts/check_clocks.tcl
	@mkdir -p $(CLOCK_DIR)
	@$(call clock_run,$*,$(CLOCK_DEF),$(CLOCK_SPEF),$(CLOCK_TREE_BUILT),$(CLOCK_DIR)/$(CLOCK_STAGE)_$*.log) \
	  || (grep -E "^(Clock|PASS|FAIL)|Error" $(CLOCK_DIR)/$(CLOCK_STAGE)_$*.log; false)
	@grep -E "^(Clock|PASS|FAIL)" $(CLOCK_DIR)/$(CLOCK_STAGE)_$*.log

# The placed design read as if its tree were built, so that the untreed clock
# nets are timed as propagated. The check must fail on it.
clock-check-fault: $(BUILD_DIR)/3_3_place.def $(CLOCK_SDC) scripts/check_clocks.tcl
	@mkdir -p $(CLOCK_DIR)
	@if $(call clock_run,tt,$(BUILD_DIR)/3_3_place.def,,1,$(CLOCK_DIR)/untreed_tt.log); then \
	  echo "clock check passed an untreed design"; false; fi
	@grep -E "^(Clock|PASS|FAIL)" $(CLOCK_DIR)/untreed_tt.log

# Metal-only ECO trial: the locked bench on the ECO netlist, the patched RTL
# and the released netlist, whose logs eco/check_strip_parity.py compares
METAL_ECO_SIM_DIR  := $(METAL_ECO_DIR)/sim
METAL_ECO_SIM_TEST ?= strips
METAL_ECO_SIM_ARGS := --top $(TB_TOP) +test=$(METAL_ECO_SIM_TEST) +period_ns=1

.PHONY: metal-eco-sim
metal-eco-sim: $(METAL_ECO_DIR)/final.v $(METAL_ECO_RTL)/.patched $(BUILD_DIR)/final.v eco/check_strip_parity.py
	@mkdir -p $(METAL_ECO_SIM_DIR)
	python3 scripts/gen_cell_wrappers.py --models $(CELL_MODEL_DIR) --output $(METAL_ECO_SIM_DIR)/lvt_slvt.v $(METAL_ECO_DIR)/final.v
	@printf '%s\n' $(CELL_MODELS) $(METAL_ECO_SIM_DIR)/lvt_slvt.v $(MACRO_MODELS) $(METAL_ECO_DIR)/final.v \
	  tb/$(TB_TOP).sv > $(METAL_ECO_SIM_DIR)/eco.f
	@printf '%s\n' $(CELL_MODELS) $(METAL_ECO_SIM_DIR)/lvt_slvt.v $(MACRO_MODELS) $(BUILD_DIR)/final.v \
	  tb/$(TB_TOP).sv > $(METAL_ECO_SIM_DIR)/released.f
	@printf '%s\n' $(METAL_ECO_RTL)/olc_pkg.sv $(filter-out $(METAL_ECO_RTL)/olc_pkg.sv,$(wildcard $(METAL_ECO_RTL)/*.sv)) \
	  $(MACRO_MODELS) $(FOUR_STATE_ICG) tb/$(TB_TOP).sv > $(METAL_ECO_SIM_DIR)/rtl.f
	-$(POPPY_SIM) -f $(METAL_ECO_SIM_DIR)/eco.f -nospecify $(METAL_ECO_SIM_ARGS) > $(METAL_ECO_SIM_DIR)/eco.log 2>&1
	-$(POPPY_SIM) -f $(METAL_ECO_SIM_DIR)/rtl.f $(METAL_ECO_SIM_ARGS) > $(METAL_ECO_SIM_DIR)/rtl.log 2>&1
	-$(POPPY_SIM) -f $(METAL_ECO_SIM_DIR)/released.f -nospecify $(METAL_ECO_SIM_ARGS) > $(METAL_ECO_SIM_DIR)/released.log 2>&1
	python3 eco/check_strip_parity.py $(METAL_ECO_SIM_DIR)/eco.log $(METAL_ECO_SIM_DIR)/rtl.log $(METAL_ECO_SIM_DIR)/released.log
