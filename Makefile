# Tarakihi-OLC implementation flow
SHELL := /bin/bash
.SHELLFLAGS := -eo pipefail -c
.DELETE_ON_ERROR:

include flow/settings.mk
include tools/tools.mk

BUILD_DIR ?= build/$(DESIGN)
FLOW_DIR  := flow
SDC_DIR   ?= /opt/signoff
SDC_FILE  ?= constraints/$(DESIGN).sdc
RTL_DIR   ?= rtl
RTL_FILES ?= $(RTL_DIR)/olc_pkg.sv $(sort $(filter-out $(RTL_DIR)/olc_pkg.sv,$(wildcard $(RTL_DIR)/*.sv)))

SYNTH_DIR := $(BUILD_DIR)/synth
NETLIST   := $(SYNTH_DIR)/$(DESIGN).v
LOG_DIR   := $(BUILD_DIR)/logs
REPORT_DIR := $(BUILD_DIR)/reports

export CLK_CORE_PERIOD DESIGN THREADS PLATFORM_DIR TECH_LEF CELL_LEFS MACRO_LEFS SLOW_LIBS MACRO_LIBS
export DONT_USE_CELLS LAYOUT_DONT_USE CLOCK_GATE_CELL SYNTH_SEED
export PLACE_SITE CORE_UTIL CORE_ASPECT CORE_CELL_AREA CORE_MARGIN EDGE_STRIP RING_CHANNEL
export STACK_GAP MACRO_HALO PIN_CHANNEL PIN_CHANNEL_DENSITY TAP_CELL TAP_DISTANCE ROW_MIN_WIDTH
export MIN_CHANNEL PIN_LAYER_H PIN_LAYER_V GRID_PITCH_CORE GRID_PITCH_TOP
export SIGNAL_LAYERS CLOCK_LAYERS
export SCAN_CHAINS_CORE SCAN_CHAINS_FAB SCAN_MAX_LENGTH SCAN_OUT_BUFFER SCAN_DRIVE_FANOUT PLACE_DENSITY_MARGIN PLACE_SEED_ARGS MAX_FANOUT
export EQUIV_STAGE EQUIV_BUDGET CONSTRAINT_WARNINGS ECO_SETUP_MARGIN ECO_HOLD_MARGIN
export PORT_BUFFER_REACH PORT_BUFFER_INSET PORT_BUFFER_CELL PORT_BUFFER_SKIP
export TYPICAL_LIBS FAST_LIBS CTS_ROOT_BUFFER CTS_BUFFERS SETUP_MARGIN HOLD_MARGIN
export SRAM_CLOCK_PIN SRAM_CLOCK_LEAD SRAM_TAP_BUFFER SRAM_TAP_DELAY SRAM_TAP_TOLERANCE SRAM_TAP_TRIES
export SRAM_TAP_REACH SRAM_TAP_COST GRT_ITERATIONS ROUTE_SEED FILL_CELLS
export HOLD_TRACE_WINDOW HOLD_REPAIR_ARGS LOOP_SYNTH_RESERVE LOOP_HOLD_PATHS LOOP_HOLD_WINDOW SRAM_TAP_TRIM_CELLS SRAM_TAP_MAX_SLEW SRAM_TAP_DELAYS SRAM_TAP_FEED_EARLY
export METAL_ECO_DIR
export SPARE_PREFIX SPARE_CELLS SPARE_TIE_CELL SPARE_TIE_PIN SPARE_TIES SPARE_PITCH SPARE_CLEARANCE SPARE_SITE_REACH SPARE_DENSE_REACH SPARE_DENSE_UNITS SPARE_REACH
export BUILD_DIR FLOW_DIR SDC_DIR SDC_FILE RTL_FILES SYNTH_DIR NETLIST REPORT_DIR

COMMON        := $(FLOW_DIR)/load.tcl $(FLOW_DIR)/settings.mk
PIN_SCRIPTS   := $(FLOW_DIR)/io_place.tcl $(FLOW_DIR)/pin_locations.tcl
FLOOR_SCRIPTS := $(COMMON) $(FLOW_DIR)/floorplan.tcl $(FLOW_DIR)/macro_place.tcl $(PIN_SCRIPTS)

.PHONY: all synth synth-units floorplan place cts route eco final gds flow-ci equivalence picture signoff clean
all: flow-ci

# Synthesis
# The list of sources is kept in a file that changes only with the list, so that
# another RTL_FILES, SDC_FILE or CLK_CORE_PERIOD also starts synthesis again.
SOURCE_LIST := $(SYNTH_DIR)/sources.txt
# The clk_core period is part of it, since the constraints read it.
SOURCE_KEY  := $(RTL_FILES) $(SDC_FILE) CLK_CORE_PERIOD=$(CLK_CORE_PERIOD)
$(shell mkdir -p $(SYNTH_DIR); echo "$(SOURCE_KEY)" | cmp -s - $(SOURCE_LIST) || echo "$(SOURCE_KEY)" > $(SOURCE_LIST))

synth: $(NETLIST)
$(NETLIST): $(RTL_FILES) $(SDC_FILE) $(SOURCE_LIST) tools/synth.tcl flow/settings.mk
	@mkdir -p $(SYNTH_DIR) $(LOG_DIR)
	rm -rf $(SYNTH_DIR)/stages
	$(RUN_SYNTH) > $(LOG_DIR)/1_synth.log 2>&1 || (tail -20 $(LOG_DIR)/1_synth.log; false)
	@grep -E "$(SYNTH_SUMMARY)" $(LOG_DIR)/1_synth.log || true

# Cells by unit, from a run that keeps the unit tops
UNIT_MODULES ?= ingress_fifo packet_parser frame_store pose_latch strip_control geometry raster_back
synth-units: $(RTL_FILES) $(SDC_FILE) tools/synth.tcl
	@mkdir -p $(BUILD_DIR)/synth_units/stages $(LOG_DIR)
	SYNTH_DIR=$(BUILD_DIR)/synth_units SYNTH_KEEP_UNITS="$(UNIT_MODULES)" \
	  $(RUN_SYNTH) > $(LOG_DIR)/1_synth_units.log 2>&1 || (tail -20 $(LOG_DIR)/1_synth_units.log; false)
	@grep -E "^=== |cells$$" $(BUILD_DIR)/synth_units/cells.rpt

# Floorplan, power grid and scan flops
floorplan: $(BUILD_DIR)/2_3_scan_swap.odb

$(BUILD_DIR)/2_1_floorplan.odb: $(NETLIST) $(FLOOR_SCRIPTS)
	@mkdir -p $(LOG_DIR) $(REPORT_DIR)
	$(RUN_LAYOUT) $(FLOW_DIR)/floorplan.tcl > $(LOG_DIR)/2_1_floorplan.log 2>&1 || (tail -20 $(LOG_DIR)/2_1_floorplan.log; false)
	@grep -E "^Floorplan" $(LOG_DIR)/2_1_floorplan.log

$(BUILD_DIR)/2_2_pdn.odb: $(BUILD_DIR)/2_1_floorplan.odb $(FLOW_DIR)/pdn.tcl $(COMMON)
	$(RUN_LAYOUT) $(FLOW_DIR)/pdn.tcl > $(LOG_DIR)/2_2_pdn.log 2>&1 || (tail -20 $(LOG_DIR)/2_2_pdn.log; false)

$(BUILD_DIR)/2_3_scan_swap.odb: $(BUILD_DIR)/2_2_pdn.odb $(FLOW_DIR)/scan_swap.tcl $(COMMON)
	$(RUN_LAYOUT) $(FLOW_DIR)/scan_swap.tcl > $(LOG_DIR)/2_3_scan_swap.log 2>&1 || (tail -20 $(LOG_DIR)/2_3_scan_swap.log; false)
	@grep -E "^Scan" $(LOG_DIR)/2_3_scan_swap.log

# Global placement, scan stitching, placement again
place: $(BUILD_DIR)/3_3_place.odb

$(BUILD_DIR)/3_1_place_gp.odb: $(BUILD_DIR)/2_3_scan_swap.odb $(FLOW_DIR)/place_gp.tcl $(COMMON)
	$(RUN_LAYOUT) $(FLOW_DIR)/place_gp.tcl > $(LOG_DIR)/3_1_place_gp.log 2>&1 || (tail -20 $(LOG_DIR)/3_1_place_gp.log; false)

$(BUILD_DIR)/3_2_scan_stitch.odb: $(BUILD_DIR)/3_1_place_gp.odb $(FLOW_DIR)/scan_stitch.tcl $(PIN_SCRIPTS) $(COMMON)
	$(RUN_LAYOUT) $(FLOW_DIR)/scan_stitch.tcl > $(LOG_DIR)/3_2_scan_stitch.log 2>&1 || (tail -20 $(LOG_DIR)/3_2_scan_stitch.log; false)
	@grep -E "^Scan" $(LOG_DIR)/3_2_scan_stitch.log

$(BUILD_DIR)/3_3_place.odb: $(BUILD_DIR)/3_2_scan_stitch.odb $(FLOW_DIR)/place.tcl $(FLOW_DIR)/spares.tcl scripts/spares.py $(FLOW_DIR)/reports.tcl $(COMMON)
	$(RUN_LAYOUT) $(FLOW_DIR)/place.tcl > $(LOG_DIR)/3_3_place.log 2>&1 || (tail -20 $(LOG_DIR)/3_3_place.log; false)
	@grep -E "^(Place|Spares)" $(LOG_DIR)/3_3_place.log

# Clock tree, scan chains in tree order, SRAM clock taps, repair at both corners
cts: $(BUILD_DIR)/4_cts.odb

$(BUILD_DIR)/4_cts.odb: $(BUILD_DIR)/3_3_place.odb $(FLOW_DIR)/cts.tcl $(FLOW_DIR)/scan_order.tcl $(FLOW_DIR)/sram_taps.tcl $(FLOW_DIR)/reports.tcl $(COMMON)
	$(RUN_LAYOUT) $(FLOW_DIR)/cts.tcl > $(LOG_DIR)/4_cts.log 2>&1 || (tail -20 $(LOG_DIR)/4_cts.log; false)
	@grep -E "^Scan:" $(LOG_DIR)/4_cts.log
	@grep -E "^(Clock|Hold):" $(LOG_DIR)/4_cts.log | grep -v "tapped\|fed from" | grep "4_cts"

# Global route with repair, then detailed route and fill
route: $(BUILD_DIR)/5_2_route.odb

$(BUILD_DIR)/5_1_grt.odb: $(BUILD_DIR)/4_cts.odb $(FLOW_DIR)/global_route.tcl $(FLOW_DIR)/sram_taps.tcl $(FLOW_DIR)/reports.tcl $(COMMON)
	$(RUN_LAYOUT) $(FLOW_DIR)/global_route.tcl > $(LOG_DIR)/5_1_grt.log 2>&1 || (tail -20 $(LOG_DIR)/5_1_grt.log; false)
	@grep -E "^(Route|Hold):" $(LOG_DIR)/5_1_grt.log | grep "5_1_grt "

$(BUILD_DIR)/5_2_route.odb: $(BUILD_DIR)/5_1_grt.odb $(FLOW_DIR)/route.tcl $(COMMON)
	$(RUN_LAYOUT) $(FLOW_DIR)/route.tcl > $(LOG_DIR)/5_2_route.log 2>&1 || (tail -20 $(LOG_DIR)/5_2_route.log; false)
	@grep -E "$(ROUTE_SUMMARY)" $(LOG_DIR)/5_2_route.log | tail -3

# ECO on the routed database
# OpenROAD extracts the routed layout as sign-off does, and the ECO stage
# repairs what still misses on those parasitics: threshold swaps first, then
# sizing, buffering and hold with incremental routing.
eco: $(BUILD_DIR)/5_3_eco.odb

$(BUILD_DIR)/5_2_route_openroad.spef: $(BUILD_DIR)/5_2_route.odb $(FLOW_DIR)/extract.tcl
	EXTRACT_STAGE=5_2_route $(RUN_OPENROAD) -threads $(THREADS) -exit $(FLOW_DIR)/extract.tcl > $(LOG_DIR)/5_3_extract.log 2>&1 \
	  || (tail -20 $(LOG_DIR)/5_3_extract.log; false)

$(BUILD_DIR)/5_3_eco.odb: $(BUILD_DIR)/5_2_route.odb $(BUILD_DIR)/5_2_route_openroad.spef $(FLOW_DIR)/eco.tcl $(FLOW_DIR)/sram_taps.tcl $(FLOW_DIR)/reports.tcl $(COMMON)
	$(RUN_LAYOUT) $(FLOW_DIR)/eco.tcl > $(LOG_DIR)/5_3_eco.log 2>&1 || (tail -20 $(LOG_DIR)/5_3_eco.log; false)
	@grep -E "^ECO:" $(LOG_DIR)/5_3_eco.log

# Final database, netlist and parasitics, then timing in each sign-off mode and
# corner; the GDS from the final DEF
# OpenROAD extracts and times the final layout, as sign-off does. The layout
# tool's extraction reads about 8% more wire capacitance, and its port budgets
# can count from another register than sign-off's (20 ps on strip_ready at TT).
# Each timing session takes one thread, so -j spreads them over THREADS.
export VIA_RESISTANCE TIMING_MODES ROUTED_HOLD_MARGIN
RUN_OPENROAD ?= openroad -no_splash -no_init
TIMING_SDCS  := $(foreach mode,$(TIMING_MODES),constraints/$(mode).sdc)
# Each speed grade is timed at its own period: MODE_CORNER_GRADE.
GRADE_NAMES  := $(foreach grade,$(GRADES),$(word 1,$(subst :, ,$(grade))))
grade_period  = $(word 2,$(subst :, ,$(filter $(1):%,$(GRADES))))
TIMING_LOGS  := $(foreach grade,$(GRADE_NAMES),$(foreach mode,$(TIMING_MODES),$(foreach corner,$(TIMING_CORNERS),$(LOG_DIR)/6_final_$(mode)_$(corner)_$(grade).log)))

final: $(BUILD_DIR)/final.def $(REPORT_DIR)/6_final_timing.rpt

$(BUILD_DIR)/final.def $(BUILD_DIR)/final.odb $(BUILD_DIR)/final.v &: $(BUILD_DIR)/5_3_eco.odb $(FLOW_DIR)/final.tcl $(FLOW_DIR)/reports.tcl $(COMMON)
	$(RUN_LAYOUT) $(FLOW_DIR)/final.tcl > $(LOG_DIR)/6_final.log 2>&1 || (tail -20 $(LOG_DIR)/6_final.log; false)
	@grep -E "^Final:" $(LOG_DIR)/6_final.log

$(BUILD_DIR)/final.spef $(BUILD_DIR)/final_openroad.odb &: $(BUILD_DIR)/final.def $(FLOW_DIR)/extract.tcl
	$(RUN_OPENROAD) -threads $(THREADS) -exit $(FLOW_DIR)/extract.tcl > $(LOG_DIR)/6_extract.log 2>&1 || (tail -20 $(LOG_DIR)/6_extract.log; false)

# Clock gates for timing
# The kit's ICG passes its falling output edge only under a condition on ENA
# and SE, and a timer that holds SE at 1 by case analysis (shift mode) then
# stops the clock at every gate. The copies drop that condition, as sign-off's
# own copies do, so that the registers behind the gates stay clocked.
TIMING_LIB_DIR  := $(BUILD_DIR)/liberty
TIMING_SEQ_LIBS := $(addprefix $(TIMING_LIB_DIR)/,$(notdir $(foreach lib,$(SLOW_LIBS) $(TYPICAL_LIBS) $(FAST_LIBS),$(if $(findstring _SEQ_,$(lib)),$(lib)))))
export TIMING_LIB_DIR

$(TIMING_LIB_DIR)/%.lib: $(LIB_DIR)/%.lib
	@mkdir -p $(@D)
	awk '/timing_type : combinational_fall;/ {fall = NR} \
	  /when : "\(ENA\) \+ \(!ENA \* SE\)";/ && fall == NR - 1 {sub(/when : .*/, ""); dropped++} \
	  {print} END {exit dropped == 0}' $< > $@.part || (echo "no gate condition found in $<"; false)
	mv $@.part $@

$(LOG_DIR)/6_final_%.log: $(BUILD_DIR)/final.spef $(BUILD_DIR)/final_openroad.odb $(FLOW_DIR)/final_timing.tcl $(FLOW_DIR)/reports.tcl $(COMMON) $(TIMING_SDCS) $(TIMING_SEQ_LIBS)
	THREADS=1 TIMING_MODE=$(word 1,$(subst _, ,$*)) TIMING_CORNER=$(word 2,$(subst _, ,$*)) TIMING_GRADE=$(word 3,$(subst _, ,$*)) \
	  CLK_CORE_PERIOD=$(call grade_period,$(word 3,$(subst _, ,$*))) \
	  $(RUN_OPENROAD) -threads 1 -exit $(FLOW_DIR)/final_timing.tcl > $@.part 2>&1 || (tail -20 $@.part; false)
	mv $@.part $@

$(REPORT_DIR)/6_final_timing.rpt: $(TIMING_LOGS)
	grep -hE "^(Final|Hold):" $^ > $@
	@cat $@

# Spare cells of the final layout: count, area, power, the distance from
# every clk_core register to the nearest spare of each kind, and whether each
# spare is where, and as, stage 3_3_place left it
SPARES_ODB   ?= $(BUILD_DIR)/final.odb
SPARES_LIST  ?= $(REPORT_DIR)/3_3_place_spares.tsv
SPARES_OUT   ?= $(REPORT_DIR)/spares
SPARES_FLAGS ?=
export SPARES_ODB SPARES_OUT

.PHONY: spares
spares: $(FLOW_DIR)/spares_check.tcl $(FLOW_DIR)/spares.tcl scripts/spares.py
	@mkdir -p $(LOG_DIR) $(REPORT_DIR)
	$(RUN_LAYOUT) $(FLOW_DIR)/spares_check.tcl > $(LOG_DIR)/spares.log 2>&1 || (tail -20 $(LOG_DIR)/spares.log; false)
	@grep -E "^Spares:" $(LOG_DIR)/spares.log
	python3 scripts/spares.py check $(SPARES_OUT)_objects.tsv $(SPARES_LIST) --reach $(SPARE_REACH) \
	  --ties $(SPARE_TIE_CELL) --power $(SPARES_OUT)_power_tt.rpt $(SPARES_OUT)_power_ss.rpt $(SPARES_FLAGS) \
	  | tee $(SPARES_OUT).txt

# The same check on a copy of the layout's dump and list without one cluster,
# as if it had never been placed: the check must fail on the distance alone.
SPARES_FAULT_CLUSTER ?= 20

.PHONY: spares-fault
spares-fault: scripts/spares.py
	awk -F'\t' -v cluster=$(SPARES_FAULT_CLUSTER) '!($$1 == "spare" && $$8 == cluster)' $(SPARES_OUT)_objects.tsv \
	  > $(SPARES_OUT)_fault_objects.tsv
	grep -v "^$(SPARE_PREFIX)$(SPARES_FAULT_CLUSTER)_" $(SPARES_LIST) > $(SPARES_OUT)_fault_list.tsv
	@if python3 scripts/spares.py check $(SPARES_OUT)_fault_objects.tsv $(SPARES_OUT)_fault_list.tsv \
	  --reach $(SPARE_REACH) --ties $(SPARE_TIE_CELL) > $(SPARES_OUT)_fault.txt; then \
	  echo "the spare check passed a layout without cluster $(SPARES_FAULT_CLUSTER)"; false; fi
	@grep -E "FAIL" $(SPARES_OUT)_fault.txt | head -5
	@! grep -vE "FAIL .* um from the nearest .* over|FAIL and [0-9]+ more" $(SPARES_OUT)_fault.txt | grep -q FAIL
	@echo "the spare check fails on the distance alone without cluster $(SPARES_FAULT_CLUSTER)"

# Metal-only ECO on the released routed layout
# The patched RTL is synthesized like the release, and its new logic goes onto
# spare cells with every cell in its place; only the changed nets are routed
# again. Its own sign-off configurations hold the base layers with [frozen].
METAL_ECO_RTL     := $(METAL_ECO_DIR)/rtl
METAL_ECO_NETLIST := $(METAL_ECO_DIR)/synth/$(DESIGN).v
export METAL_ECO_SCOPE METAL_ECO_REMAP

# The stage's own synthesis and GDS run as the flow's, in METAL_ECO_DIR.
ifneq ($(BUILD_DIR),$(METAL_ECO_DIR))
.PHONY: metal-eco
metal-eco: $(METAL_ECO_DIR)/final.def $(METAL_ECO_DIR)/final.gds

$(METAL_ECO_RTL)/.patched: $(RTL_FILES) $(METAL_ECO_PATCH)
	rm -rf $(METAL_ECO_RTL)
	mkdir -p $(METAL_ECO_RTL)
	cp $(RTL_FILES) $(METAL_ECO_RTL)/
	patch -p1 -d $(METAL_ECO_DIR) --no-backup-if-mismatch < $(METAL_ECO_PATCH)
	touch $@

$(METAL_ECO_NETLIST): $(METAL_ECO_RTL)/.patched tools/synth.tcl $(SDC_FILE) flow/settings.mk
	$(MAKE) --no-print-directory BUILD_DIR=$(METAL_ECO_DIR) RTL_DIR=$(METAL_ECO_RTL) \
	  RTL_FILES="$(patsubst $(RTL_DIR)/%,$(METAL_ECO_RTL)/%,$(RTL_FILES))" synth

$(METAL_ECO_DIR)/final.def: $(BUILD_DIR)/final.odb $(BUILD_DIR)/final.v $(NETLIST) $(METAL_ECO_NETLIST) \
                            $(FLOW_DIR)/metal_eco.tcl scripts/eco_cones.py tools/eco_remap.tcl $(COMMON)
	@mkdir -p $(METAL_ECO_DIR)/reports $(METAL_ECO_DIR)/logs
	METAL_ECO_START=$(BUILD_DIR)/final.odb METAL_ECO_ROUTED=$(BUILD_DIR)/final.v METAL_ECO_RELEASED=$(NETLIST) \
	  METAL_ECO_CHANGED=$(METAL_ECO_NETLIST) BUILD_DIR=$(METAL_ECO_DIR) REPORT_DIR=$(METAL_ECO_DIR)/reports \
	  $(RUN_LAYOUT) $(FLOW_DIR)/metal_eco.tcl > $(METAL_ECO_DIR)/logs/metal_eco.log 2>&1 \
	  || (grep -E "^ECO" $(METAL_ECO_DIR)/logs/metal_eco.log; tail -20 $(METAL_ECO_DIR)/logs/metal_eco.log; false)
	@grep -E "^ECO:" $(METAL_ECO_DIR)/logs/metal_eco.log

$(METAL_ECO_DIR)/final.gds: $(METAL_ECO_DIR)/final.def $(FLOW_DIR)/gds.py
	$(MAKE) --no-print-directory BUILD_DIR=$(METAL_ECO_DIR) -o $(METAL_ECO_DIR)/final.def $(METAL_ECO_DIR)/final.gds

# Sign-off of the ECO layout at both grades. The trial changes pixel data on
# purpose, so the locked bench, and the checks that run it, would fail by
# design: the function and project groups are left out, and make
# metal-eco-sim shows the change on the bench instead.
METAL_ECO_SIGNOFF_NAMES ?= $(DESIGN)_eco $(DESIGN)_eco_1100
METAL_ECO_SIGNOFF_ONLY  ?= logic,timing,layout,decks

.PHONY: metal-eco-signoff
metal-eco-signoff: $(METAL_ECO_DIR)/final.def $(METAL_ECO_DIR)/final.gds
	@mkdir -p $(SIGNOFF_DIR)
	status=0; \
	for name in $(METAL_ECO_SIGNOFF_NAMES); do \
	  signoff run signoff/$$name.toml -j $(SIGNOFF_JOBS) --only $(METAL_ECO_SIGNOFF_ONLY) --out $(SIGNOFF_DIR)/$$name 2>&1 \
	    | tee $(METAL_ECO_DIR)/logs/signoff_$$name.log || status=1; \
	done; \
	exit $$status
endif

# Path report of the compositor loop at each speed grade, from that grade's
# sign-off layout and parasitics: doc/compositor_loop.rpt at 1.0 GHz and
# doc/compositor_loop_GRADE.rpt at the others
LOOP_REPORT_DIR ?= doc

.PHONY: loop-report
loop-report: $(TIMING_SEQ_LIBS) $(FLOW_DIR)/loop_report.tcl constraints/func.sdc
	@mkdir -p $(LOG_DIR)
	$(foreach grade,$(GRADE_NAMES),\
	  CLK_CORE_PERIOD=$(call grade_period,$(grade)) SIGNOFF_OUT=$(SIGNOFF_DIR)/$(DESIGN)$(call grade_suffix,$(grade)) \
	  LOOP_REPORT=$(LOOP_REPORT_DIR)/compositor_loop$(call grade_suffix,$(grade)).rpt \
	  $(RUN_OPENROAD) -threads $(THREADS) -exit $(FLOW_DIR)/loop_report.tcl > $(LOG_DIR)/loop_report_$(grade).log 2>&1 \
	  || (tail -20 $(LOG_DIR)/loop_report_$(grade).log; false); \
	  grep -E "^Loop:" $(LOG_DIR)/loop_report_$(grade).log;)

# Lead of each SRAM clock pin over the clk_core register mean at SS, from each
# grade's sign-off layout and parasitics; fails where a pin lands more than
# SRAM_TAP_CHECK_TOLERANCE ps off SRAM_CLOCK_LEAD (run make signoff first)
SRAM_TAP_CHECK_TOLERANCE ?= 15
export SRAM_TAP_CHECK_TOLERANCE

.PHONY: sram-taps
sram-taps: $(TIMING_SEQ_LIBS) $(FLOW_DIR)/sram_taps_check.tcl $(FLOW_DIR)/reports.tcl constraints/func.sdc
	@mkdir -p $(LOG_DIR) $(REPORT_DIR)
	$(foreach grade,$(GRADE_NAMES),$(foreach corner,ff ss,\
	  CLK_CORE_PERIOD=$(call grade_period,$(grade)) SIGNOFF_OUT=$(SIGNOFF_DIR)/$(DESIGN)$(call grade_suffix,$(grade)) \
	  SRAM_TAP_CHECK_CORNER=$(corner) SRAM_TAP_CHECK_OUT=$(REPORT_DIR)/sram_taps_$(corner)_$(grade).tsv \
	  $(RUN_OPENROAD) -threads $(THREADS) -exit $(FLOW_DIR)/sram_taps_check.tcl > $(LOG_DIR)/sram_taps_$(corner)_$(grade).log 2>&1 \
	  || (cat $(REPORT_DIR)/sram_taps_$(corner)_$(grade).tsv; tail -5 $(LOG_DIR)/sram_taps_$(corner)_$(grade).log; false); \
	  grep -E "^SRAM taps:" $(LOG_DIR)/sram_taps_$(corner)_$(grade).log; column -t $(REPORT_DIR)/sram_taps_$(corner)_$(grade).tsv;))

# Setup slack of every clk_core endpoint at SS in func mode, sorted into path
# classes, at each speed grade's period (one OpenROAD session a grade)
PATH_CLASS_DIR := $(REPORT_DIR)/path_classes
PATH_CLASS_ODB  ?= $(BUILD_DIR)/final_openroad.odb
PATH_CLASS_SPEF ?= $(BUILD_DIR)/final.spef

.PHONY: path-classes
path-classes: $(foreach grade,$(GRADE_NAMES),$(PATH_CLASS_DIR)/func_ss_$(grade).tsv) scripts/path_classes.py
	python3 scripts/path_classes.py $(filter %.tsv,$^) | tee $(PATH_CLASS_DIR)/path_classes.txt

$(PATH_CLASS_DIR)/func_ss_%.tsv: $(PATH_CLASS_ODB) $(PATH_CLASS_SPEF) $(FLOW_DIR)/path_classes.tcl constraints/func.sdc $(TIMING_SEQ_LIBS)
	@mkdir -p $(@D) $(LOG_DIR)
	CLK_CORE_PERIOD=$(call grade_period,$*) PATH_CLASS_ODB=$(PATH_CLASS_ODB) PATH_CLASS_SPEF=$(PATH_CLASS_SPEF) PATH_CLASS_OUT=$@.part \
	  $(RUN_OPENROAD) -threads $(THREADS) -exit $(FLOW_DIR)/path_classes.tcl > $(LOG_DIR)/path_classes_$*.log 2>&1 \
	  || (tail -20 $(LOG_DIR)/path_classes_$*.log; false)
	mv $@.part $@

# Routed wire, slew and slack of every output port of the final layout. Setup
# is timed at SS at each grade's period in func mode. Hold at FF and the shift
# mode do not depend on the clk_core period, so they are timed at one grade.
OUTPUT_WIRES_DIR        := $(REPORT_DIR)/output_wires
OUTPUT_WIRES_GRADE      ?= 1100
OUTPUT_WIRES_MIN_LENGTH ?= 100
OUTPUT_WIRES_CASES      := $(foreach grade,$(GRADE_NAMES),func_ss_$(grade)) func_ff_$(OUTPUT_WIRES_GRADE) \
                           shift_ss_$(OUTPUT_WIRES_GRADE) shift_ff_$(OUTPUT_WIRES_GRADE)
OUTPUT_WIRES_TSVS       := $(foreach case,$(OUTPUT_WIRES_CASES),$(OUTPUT_WIRES_DIR)/$(case).tsv)

.PHONY: output-wires
output-wires: $(OUTPUT_WIRES_DIR)/output_wires.txt $(OUTPUT_WIRES_DIR)/output_wires.rst

$(OUTPUT_WIRES_DIR)/output_wires.txt: $(OUTPUT_WIRES_TSVS) scripts/output_wires.py
	python3 scripts/output_wires.py $(OUTPUT_WIRES_TSVS) > $@.part
	mv $@.part $@
	@head -1 $@

$(OUTPUT_WIRES_DIR)/output_wires.rst: $(OUTPUT_WIRES_TSVS) scripts/output_wires.py
	python3 scripts/output_wires.py --rst --min-length $(OUTPUT_WIRES_MIN_LENGTH) $(OUTPUT_WIRES_TSVS) > $@.part
	mv $@.part $@

$(OUTPUT_WIRES_DIR)/%.tsv: $(BUILD_DIR)/final_openroad.odb $(BUILD_DIR)/final.spef $(FLOW_DIR)/output_wires.tcl $(FLOW_DIR)/reports.tcl $(TIMING_SDCS) $(TIMING_SEQ_LIBS)
	@mkdir -p $(@D) $(LOG_DIR)
	OUTPUT_WIRES_MODE=$(word 1,$(subst _, ,$*)) OUTPUT_WIRES_CORNER=$(word 2,$(subst _, ,$*)) \
	  CLK_CORE_PERIOD=$(call grade_period,$(word 3,$(subst _, ,$*))) OUTPUT_WIRES_OUT=$@.part \
	  $(RUN_OPENROAD) -threads 1 -exit $(FLOW_DIR)/output_wires.tcl > $(LOG_DIR)/output_wires_$*.log 2>&1 \
	  || (tail -20 $(LOG_DIR)/output_wires_$*.log; false)
	mv $@.part $@

# Breakdown of each grade's sign-off power figure by power group, from the
# activity that its power check annotated (run make signoff first)
POWER_DIR := $(REPORT_DIR)/power
POWER_LIMITS = signoff/$(DESIGN)$(call grade_suffix,$(1)).limits.toml

.PHONY: power-breakdown
power-breakdown: $(foreach grade,$(GRADE_NAMES),$(POWER_DIR)/breakdown_$(grade).txt)

.PRECIOUS: $(POWER_DIR)/split_%.tsv
$(POWER_DIR)/split_%.tsv: $(BUILD_DIR)/final_openroad.odb $(BUILD_DIR)/final.spef $(FLOW_DIR)/power_split.tcl constraints/func.sdc
	@mkdir -p $(@D) $(LOG_DIR)
	CLK_CORE_PERIOD=$(call grade_period,$*) POWER_ACTIVITY=$(SIGNOFF_DIR)/$(DESIGN)$(call grade_suffix,$*)/activity/activity.tcl \
	  POWER_OUT=$@.part $(RUN_OPENROAD) -threads 1 -exit $(FLOW_DIR)/power_split.tcl > $(LOG_DIR)/power_split_$*.log 2>&1 \
	  || (tail -20 $(LOG_DIR)/power_split_$*.log; false)
	mv $@.part $@

$(POWER_DIR)/breakdown_%.txt: $(POWER_DIR)/split_%.tsv scripts/power_breakdown.py $(BUILD_DIR)/final.v
	python3 scripts/power_breakdown.py --split $< --signoff $(SIGNOFF_DIR)/$(DESIGN)$(call grade_suffix,$*) \
	  --netlist $(BUILD_DIR)/final.v --route-def $(BUILD_DIR)/5_2_route.def --final-def $(BUILD_DIR)/final.def \
	  --limits $(call POWER_LIMITS,$*) --spare-prefix $(SPARE_PREFIX) --title "$* MHz: " \
	  --json $(POWER_DIR)/breakdown_$*.json > $@.part
	mv $@.part $@
	@cat $@

gds: $(BUILD_DIR)/final.gds

$(BUILD_DIR)/final.gds: $(BUILD_DIR)/final.def $(FLOW_DIR)/gds.py
	klayout -zz -r $(FLOW_DIR)/gds.py -rd def_file=$(BUILD_DIR)/final.def -rd gds_file=$@ -rd top=$(DESIGN) \
	  -rd tech=$(KLAYOUT_TECH) -rd lefs="$(TECH_LEF) $(CELL_LEFS) $(MACRO_LEFS)" -rd cells="$(CELL_GDS)" \
	  -rd empty='$(GDS_ALLOW_EMPTY)' > $(LOG_DIR)/6_gds.log 2>&1 || (tail -20 $(LOG_DIR)/6_gds.log; false)
	@grep -E "^GDS:" $(LOG_DIR)/6_gds.log

# CI: the flow through global placement, then the checks on its result
flow-ci: $(BUILD_DIR)/3_3_place.odb $(FLOW_DIR)/checks.tcl
	CHECK_STAGE=3_3_place $(RUN_LAYOUT) $(FLOW_DIR)/checks.tcl > $(LOG_DIR)/3_4_checks.log 2>&1 || (tail -40 $(LOG_DIR)/3_4_checks.log; false)
	@grep -E "^Check" $(LOG_DIR)/3_4_checks.log

# The same checks on a copy of the SDC without the pose inputs' delays must fail on them alone
CHECKS_FAULT_SDC := $(BUILD_DIR)/checks_fault.sdc
.PHONY: flow-ci-fault
flow-ci-fault: $(BUILD_DIR)/3_3_place.odb $(FLOW_DIR)/checks.tcl
	grep -v "get_ports pose_\*" $(SDC_FILE) > $(CHECKS_FAULT_SDC)
	@test $$(($$(wc -l < $(SDC_FILE)) - $$(wc -l < $(CHECKS_FAULT_SDC)))) -eq 2
	@if SDC_FILE=$(CHECKS_FAULT_SDC) CHECK_STAGE=3_3_place $(RUN_LAYOUT) $(FLOW_DIR)/checks.tcl \
	  > $(LOG_DIR)/3_4_checks_fault.log 2>&1; then \
	  echo "the checks passed an SDC without the pose input delays"; false; fi
	@grep -q "input ports missing set_input_delay" $(LOG_DIR)/3_4_checks_fault.log
	@test "$$(grep -E '^Check: ' $(LOG_DIR)/3_4_checks_fault.log | grep -v '^Check: [0-9]* macros$$')" \
	  = "Check: check_setup found gaps in the constraints" || (grep -E "^Check: " $(LOG_DIR)/3_4_checks_fault.log; false)
	@grep -E "^ *pose_" $(LOG_DIR)/3_4_checks_fault.log | wc -l | xargs printf "the checks fail without the pose input delays (%s ports listed)\n"

# Equivalence with the RTL: the placed netlist in CI, the routed one at sign-off
equivalence: $(BUILD_DIR)/$(EQUIV_STAGE).odb $(RTL_FILES) $(EQUIV_SCRIPTS)
	$(RUN_EQUIV) $(BUILD_DIR)/$(EQUIV_STAGE).v equivalence > $(LOG_DIR)/equivalence.log 2>&1 || (tail -30 $(LOG_DIR)/equivalence.log; false)
	@tail -5 $(LOG_DIR)/equivalence.log

.PHONY: equivalence-final equivalence-planted
equivalence-final: $(BUILD_DIR)/final.v $(RTL_FILES) $(EQUIV_SCRIPTS)
	$(RUN_EQUIV) $(BUILD_DIR)/final.v equivalence_final > $(LOG_DIR)/equivalence_final.log 2>&1 || (tail -30 $(LOG_DIR)/equivalence_final.log; false)
	@tail -5 $(LOG_DIR)/equivalence_final.log

# The synthesized netlist against the RTL of an earlier commit (by default
# the RTL of versions 1.0 to 1.2), which with make equivalence shows the two
# RTLs equal apart from the SRAM clock gates
EQUIV_RTL_BASE ?= 8b719ce
.PHONY: equivalence-rtl
equivalence-rtl: $(NETLIST) $(EQUIV_SCRIPTS)
	@mkdir -p $(LOG_DIR)
	$(RUN_EQUIV_RTL) $(EQUIV_RTL_BASE) $(NETLIST) equivalence_rtl > $(LOG_DIR)/equivalence_rtl.log 2>&1 || (tail -30 $(LOG_DIR)/equivalence_rtl.log; false)
	@tail -5 $(LOG_DIR)/equivalence_rtl.log

# The same check on a copy of the placed netlist with one inverter planted in
# the compositor loop. It passes only when the check finds the difference.
equivalence-planted: $(BUILD_DIR)/$(EQUIV_STAGE).odb $(RTL_FILES) $(EQUIV_SCRIPTS)
	$(RUN_EQUIV_PLANTED) $(BUILD_DIR)/$(EQUIV_STAGE).v > $(LOG_DIR)/equivalence_planted.log 2>&1 || (tail -30 $(LOG_DIR)/equivalence_planted.log; false)
	@tail -5 $(LOG_DIR)/equivalence_planted.log

# Picture of the routed block, drawn by OpenROAD from the final DEF
RUN_PICTURE   ?= openroad -threads $(THREADS) -no_splash -exit
PICTURE       ?= doc/layout.png
PICTURE_WIDTH ?= 800
PICTURE_DEF   ?= $(BUILD_DIR)/final.def
export PICTURE PICTURE_WIDTH PICTURE_DEF

picture: $(PICTURE)
$(PICTURE): $(PICTURE_DEF) $(FLOW_DIR)/picture.tcl
	QT_QPA_PLATFORM=offscreen $(RUN_PICTURE) $(FLOW_DIR)/picture.tcl > $(LOG_DIR)/picture.log 2>&1 || (tail -20 $(LOG_DIR)/picture.log; false)

# Outline and pin tables of the integration notes
# They come from the abstract LEF once the views are built, and from the final
# DEF until then.
PIN_SOURCE ?= $(firstword $(wildcard views/$(DESIGN).lef) $(BUILD_DIR)/final.def)

.PHONY: pins pins-test
pins: doc/pins.rst
doc/pins.rst: $(PIN_SOURCE) scripts/pin_table.py
	python3 scripts/pin_table.py $(PIN_SOURCE) --top $(DESIGN) -o $@

pins-test:
	python3 -m pytest -q -p no:cacheprovider scripts/test_pin_table.py

# Placed block with the standard cells coloured by unit, drawn by KLayout
.PHONY: picture-units
picture-units: $(PICTURE_UNITS)
$(PICTURE_UNITS): $(BUILD_DIR)/$(PICTURE_UNITS_STAGE).odb $(NETLIST) $(FLOW_DIR)/picture_units.py
	klayout -zz -r $(FLOW_DIR)/picture_units.py -rd def_file=$(BUILD_DIR)/$(PICTURE_UNITS_STAGE).def \
	  -rd netlist=$(NETLIST) -rd lefs="$(TECH_LEF) $(CELL_LEFS) $(MACRO_LEFS)" -rd picture=$@ -rd width=$(PICTURE_WIDTH) \
	  -rd spare_prefix=$(SPARE_PREFIX) \
	  > $(LOG_DIR)/picture_units.log 2>&1 || (tail -20 $(LOG_DIR)/picture_units.log; false)
	@grep -E "^Picture:" $(LOG_DIR)/picture_units.log

# Sign-off of the final layout, then the project's own checks on it: floorplan
# and scan, equivalence of the routed netlist, the hand-off views against the
# flat layout. All run, and any failing fails the target.
# Each speed grade's configuration is run in turn on the one layout.
signoff: $(BUILD_DIR)/final.def $(BUILD_DIR)/final.gds $(NETLIST) $(REPORT_DIR)/6_final_timing.rpt
	@mkdir -p $(SIGNOFF_DIR)
	status=0; \
	for name in $(SIGNOFF_NAMES); do \
	  signoff run signoff/$$name.toml -j $(SIGNOFF_JOBS) $(SIGNOFF_FLAGS) --out $(SIGNOFF_DIR)/$$name 2>&1 \
	    | tee $(LOG_DIR)/signoff_$$name.log || status=1; \
	done; \
	python3 scripts/check_floorplan.py $(BUILD_DIR)/final.def 2>&1 | tee $(LOG_DIR)/check_floorplan.log || status=1; \
	$(MAKE) --no-print-directory equivalence-final || status=1; \
	$(MAKE) --no-print-directory views-check || status=1; \
	$(MAKE) --no-print-directory spares spares-fault || status=1; \
	exit $$status

# Hand-off views of the signed-off layout, built in VIEWS_DIR. The text views
# that the top level reads are committed in views/, and make views-update
# copies them there.
VIEWS_DIR    := $(BUILD_DIR)/views
VIEWS_HEADER := Generated by make views from the signed-off layout. Do not edit.
export VIEWS_DIR VIEWS_HEADER VIEWS_CORNERS VIEWS_OBS_LAYERS VIEWS_CUT_RESISTANCE VIEWS_OUTPUT_DERATE

# Cell libraries of a corner, with the clock gates' timing copies in place of
# the kit's sequential files, so that a mode that holds scan_en at 1 still
# clocks the registers behind the gates, as sign-off does.
timing_libs = $(foreach lib,$(1),$(if $(findstring _SEQ_,$(lib)),$(TIMING_LIB_DIR)/$(notdir $(lib)),$(lib)))
VIEWS_LIBS_ss := $(call timing_libs,$(SLOW_LIBS))
VIEWS_LIBS_tt := $(call timing_libs,$(TYPICAL_LIBS))
VIEWS_LIBS_ff := $(call timing_libs,$(FAST_LIBS))

# A Liberty view and its clock arrivals are named MODE_CORNER.
view_mode   = $(word 1,$(subst _, ,$(1)))
view_corner = $(word 2,$(subst _, ,$(1)))
VIEWS_CASES    := $(foreach mode,$(VIEWS_MODES),$(foreach corner,$(VIEWS_CORNERS),$(mode)_$(corner)))
VIEWS_SPEF     := $(foreach corner,$(VIEWS_CORNERS),$(VIEWS_DIR)/$(DESIGN)_$(corner).spef)
VIEWS_LIBERTY  := $(foreach case,$(VIEWS_CASES),$(VIEWS_DIR)/$(DESIGN)_$(case).lib)
VIEWS_ARRIVALS := $(foreach case,$(VIEWS_CASES),$(VIEWS_DIR)/clock_arrival_$(case).tsv)
# Hand-off constraints for each mode and speed grade: DESIGN_MODE.sdc at
# 1.0 GHz, DESIGN_MODE_GRADE.sdc at the others.
grade_suffix    = $(if $(filter 1000,$(1)),,_$(1))
VIEWS_SDC_CASES := $(foreach mode,$(VIEWS_MODES),$(foreach grade,$(GRADE_NAMES),$(mode)$(call grade_suffix,$(grade))))
VIEWS_SDC      := $(foreach case,$(VIEWS_SDC_CASES),$(VIEWS_DIR)/$(DESIGN)_$(case).sdc)
VIEWS_TEXT     := $(VIEWS_DIR)/$(DESIGN).lef $(VIEWS_LIBERTY) $(VIEWS_SDC)
VIEWS_BUILT    := $(VIEWS_DIR)/$(DESIGN).gds $(VIEWS_DIR)/$(DESIGN).v $(VIEWS_DIR)/$(DESIGN)_physical.v $(VIEWS_SPEF)

.PHONY: views views-update
views: $(VIEWS_DIR)/manifest.txt
.SECONDARY: $(VIEWS_ARRIVALS)

# Sign-off compares the committed text views with these.
signoff: views

$(VIEWS_DIR)/$(DESIGN).lef $(VIEWS_DIR)/$(DESIGN).v $(VIEWS_DIR)/$(DESIGN)_physical.v &: \
    $(BUILD_DIR)/final.odb $(FLOW_DIR)/views_layout.tcl $(COMMON)
	@mkdir -p $(VIEWS_DIR) $(LOG_DIR)
	$(RUN_LAYOUT) $(FLOW_DIR)/views_layout.tcl > $(LOG_DIR)/views_layout.log 2>&1 || (tail -20 $(LOG_DIR)/views_layout.log; false)

# The layout tool's own extraction put port slacks up to 11 ps away from
# sign-off's, so the parasitics come from OpenROAD on the final DEF, as in
# sign-off.
$(VIEWS_SPEF) &: $(BUILD_DIR)/final.def $(FLOW_DIR)/views_spef.tcl
	@mkdir -p $(VIEWS_DIR) $(LOG_DIR)
	$(RUN_OPENROAD) -threads $(THREADS) -exit $(FLOW_DIR)/views_spef.tcl > $(LOG_DIR)/views_spef.log 2>&1 || (tail -20 $(LOG_DIR)/views_spef.log; false)

# One session for each mode and corner
$(VIEWS_DIR)/$(DESIGN)_%.lib $(VIEWS_DIR)/clock_arrival_%.tsv &: $(BUILD_DIR)/final.odb $(VIEWS_SPEF) $(TIMING_SEQ_LIBS) \
    $(FLOW_DIR)/views_liberty.tcl $(TIMING_SDCS) $(COMMON)
	VIEWS_MODE=$(call view_mode,$*) VIEWS_CORNER=$(call view_corner,$*) VIEWS_LIBS="$(VIEWS_LIBS_$(call view_corner,$*))" \
	  $(RUN_LAYOUT) $(FLOW_DIR)/views_liberty.tcl > $(LOG_DIR)/views_liberty_$*.log 2>&1 || (tail -20 $(LOG_DIR)/views_liberty_$*.log; false)
	@grep -E "^Views:" $(LOG_DIR)/views_liberty_$*.log

# Each mode's constraints carry the register arrivals measured in that mode,
# with clk_core at the grade's period.
define views_sdc_rule
$(VIEWS_DIR)/$(DESIGN)_$(1)$(call grade_suffix,$(2)).sdc: constraints/$(1).sdc $(FLOW_DIR)/views_sdc.tcl \
    $(foreach corner,$(VIEWS_CORNERS),$(VIEWS_DIR)/clock_arrival_$(1)_$(corner).tsv)
	CLK_CORE_PERIOD=$(call grade_period,$(2)) tclsh $(FLOW_DIR)/views_sdc.tcl $$< $$@ "$(VIEWS_HEADER)" $$(filter %.tsv,$$^)
endef
$(foreach mode,$(VIEWS_MODES),$(foreach grade,$(GRADE_NAMES),$(eval $(call views_sdc_rule,$(mode),$(grade)))))

$(VIEWS_DIR)/$(DESIGN).gds: $(BUILD_DIR)/final.gds
	@mkdir -p $(VIEWS_DIR)
	cp $< $@

$(VIEWS_DIR)/manifest.txt: $(VIEWS_TEXT) $(VIEWS_BUILT)
	cd $(VIEWS_DIR) && for file in $(notdir $^); do \
	  printf "%s  %s  %s\n" "$$(sha256sum $$file | cut -d' ' -f1)" "$$(stat -c %s $$file)" $$file; \
	done > $(notdir $@)
	@cat $@

views-update: $(VIEWS_TEXT)
	@mkdir -p views
	cp $^ views/

# Checks of the views, on the routed layout, so they run with sign-off and not
# in CI. Each has a fault run that must fail on a planted bad view.
CHECK_DIR          := $(VIEWS_DIR)/check
CHECK_TOLERANCE_PS ?= 5
CHECK_FAULT_PIN    ?= pose_valid
export CHECK_TOLERANCE_PS

.PHONY: views-check views-check-lef views-check-lef-fault views-check-timing views-check-timing-fault
.PHONY: views-check-pins views-check-pins-fault
views-check: views-check-lef views-check-lef-fault views-check-pins views-check-pins-fault views-check-timing views-check-timing-fault

# Pins frozen at version 1.1's locations: the new LEF must have every pin
# there, and version 1.0's LEF, whose pins lie elsewhere, must fail.
PINS_FAULT_LEF ?= 57bd9e7:views/$(DESIGN).lef

views-check-pins: $(VIEWS_DIR)/$(DESIGN).lef $(FLOW_DIR)/pin_locations.tcl scripts/freeze_pins.py
	python3 scripts/freeze_pins.py $< --check $(FLOW_DIR)/pin_locations.tcl

views-check-pins-fault: $(FLOW_DIR)/pin_locations.tcl scripts/freeze_pins.py
	@if python3 scripts/freeze_pins.py $(PINS_FAULT_LEF) --check $(FLOW_DIR)/pin_locations.tcl > $(LOG_DIR)/pins_fault.log 2>&1; then \
	  cat $(LOG_DIR)/pins_fault.log; echo "pin check passed on $(PINS_FAULT_LEF)"; false; fi
	tail -1 $(LOG_DIR)/pins_fault.log

views-check-lef: $(VIEWS_DIR)/$(DESIGN).lef $(BUILD_DIR)/final.def scripts/check_views_lef.py
	python3 scripts/check_views_lef.py $(VIEWS_DIR)/$(DESIGN).lef $(BUILD_DIR)/final.def

views-check-lef-fault: $(VIEWS_DIR)/$(DESIGN).lef $(BUILD_DIR)/final.def scripts/check_views_lef.py scripts/plant_view_fault.py
	@mkdir -p $(CHECK_DIR)
	python3 scripts/plant_view_fault.py lef $< $(CHECK_DIR)/fault.lef --pin $(CHECK_FAULT_PIN)
	@if python3 scripts/check_views_lef.py $(CHECK_DIR)/fault.lef $(BUILD_DIR)/final.def > $(CHECK_DIR)/fault_lef.log; then \
	  cat $(CHECK_DIR)/fault_lef.log; echo "LEF check passed with $(CHECK_FAULT_PIN) moved north"; false; fi
	grep -E "$(CHECK_FAULT_PIN): on the north" $(CHECK_DIR)/fault_lef.log

# The layout tool takes the early arrival of a budget's reference register for
# output delays, where sign-off takes the late one (strip_ready had 146 ps
# against 175 ps with the same parasitics), so the flat port slack is timed in
# OpenROAD as in sign-off, with the clock gates' timing copies.
# Each file is one mode at one corner: flat_MODE_CORNER.tsv at 1.0 GHz, and
# flat_MODE_CORNER_GRADE.tsv at another grade's period.
view_grade = $(or $(word 3,$(subst _, ,$(1))),1000)
$(CHECK_DIR)/flat_%.tsv: $(VIEWS_SPEF) $(BUILD_DIR)/final.def $(TIMING_SDCS) $(TIMING_SEQ_LIBS) \
    scripts/check_views_flat.tcl scripts/views_port_slack.tcl
	@mkdir -p $(CHECK_DIR)
	CLK_CORE_PERIOD=$(call grade_period,$(call view_grade,$*)) \
	CHECK_LIBS="$(VIEWS_LIBS_$(call view_corner,$*))" CHECK_SPEF=$(VIEWS_DIR)/$(DESIGN)_$(call view_corner,$*).spef \
	  CHECK_FLAT_SDC=constraints/$(call view_mode,$*).sdc CHECK_FLAT_SLACK=$@.part \
	  $(RUN_OPENROAD) -threads $(THREADS) -exit scripts/check_views_flat.tcl > $(LOG_DIR)/views_flat_$*.log 2>&1 || (tail -20 $(LOG_DIR)/views_flat_$*.log; false)
	mv $@.part $@

# Timing through the views at one corner in one mode, against the flat slack
# $(1) mode, $(2) corner, $(3) Liberty view, $(4) log, $(5) grade
view_timing = CHECK_MODE=$(1) CHECK_CORNER=$(2) CHECK_LIBERTY=$(3) CHECK_LIBS="$(VIEWS_LIBS_$(2))" CHECK_LEF=$(VIEWS_DIR)/$(DESIGN).lef \
  CHECK_SDC=$(VIEWS_DIR)/$(DESIGN)_$(1)$(call grade_suffix,$(5)).sdc \
  CHECK_FLAT_SLACK=$(CHECK_DIR)/flat_$(1)_$(2)$(call grade_suffix,$(5)).tsv CHECK_WORK=$(CHECK_DIR) \
  $(RUN_LAYOUT) scripts/check_views_timing.tcl > $(4) 2>&1

# Every mode at every corner at 1.0 GHz, each through its own view, and func
# at SS at each other grade's period
VIEWS_CHECK_CASES ?= $(VIEWS_CASES) $(foreach grade,$(filter-out 1000,$(GRADE_NAMES)),func_ss_$(grade))
views-check-timing: $(VIEWS_TEXT) $(foreach case,$(VIEWS_CHECK_CASES),$(CHECK_DIR)/flat_$(case).tsv) \
    scripts/check_views_timing.tcl scripts/views_port_slack.tcl
	@status=0; \
	$(foreach case,$(VIEWS_CHECK_CASES),\
	  $(call view_timing,$(call view_mode,$(case)),$(call view_corner,$(case)),$(VIEWS_DIR)/$(DESIGN)_$(call view_mode,$(case))_$(call view_corner,$(case)).lib,$(LOG_DIR)/views_timing_$(case).log,$(call view_grade,$(case))) || status=1; \
	  grep -E "^Views|Error" $(LOG_DIR)/views_timing_$(case).log;) \
	exit $$status

# A setup arc 40 ps too long must fail in each mode, here at SS.
CHECK_FAULT_CASES ?= func_ss shift_ss
views-check-timing-fault: $(VIEWS_TEXT) $(foreach case,$(CHECK_FAULT_CASES),$(CHECK_DIR)/flat_$(case).tsv) \
    scripts/check_views_timing.tcl scripts/plant_view_fault.py
	@status=0; \
	$(foreach case,$(CHECK_FAULT_CASES),\
	  python3 scripts/plant_view_fault.py liberty $(VIEWS_DIR)/$(DESIGN)_$(case).lib $(CHECK_DIR)/fault_$(case).lib --pin $(CHECK_FAULT_PIN) || status=1; \
	  if $(call view_timing,$(call view_mode,$(case)),$(call view_corner,$(case)),$(CHECK_DIR)/fault_$(case).lib,$(CHECK_DIR)/fault_timing_$(case).log,1000); then \
	    grep -E "^Views" $(CHECK_DIR)/fault_timing_$(case).log; echo "timing check passed on $(case) with a setup arc 40 ps too long"; status=1; \
	  else \
	    grep -E "^Views: $(call view_mode,$(case)) +$(call view_corner,$(case)) .* setup .*MISS" $(CHECK_DIR)/fault_timing_$(case).log || status=1; \
	  fi;) \
	exit $$status

clean:
	rm -rf $(BUILD_DIR)

# Landing checks, as CI runs them
.PHONY: ci
ci:
	scripts/ci.sh

# Testbench targets
-include tools/sim.mk
-include tools/scan.mk
