# Tool commands for the flow; the Makefile and flow/ name none of them.

SYNTH_TOOL   := gatesyn
LAYOUT_TOOL  := laypnr
EQUIV_TOOL   := eqcheck

# Synthesis: tools/synth.tcl, reading the settings from the environment
RUN_SYNTH     = $(SYNTH_TOOL) tools/synth.tcl

# Summary lines of the synthesis log: cells, registers and the estimated slack
SYNTH_SUMMARY = FLOW-040|FLOW-046|Error

# Layout: one session a stage, each script in OpenROAD's Tcl
RUN_LAYOUT    = $(LAYOUT_TOOL) -threads $(THREADS) -no_splash -no_init -exit

# Warnings of read_sdc for a constraint that matches nothing or the wrong kind of object
CONSTRAINT_WARNINGS = not found|does nothing|is left out

# Placement seed, passed to global_placement
PLACE_SEED_ARGS = -random_seed $(PLACE_SEED)

# Equivalence of a netlist against the RTL, and of one with a planted difference
RUN_EQUIV         = tools/eqcheck.sh
RUN_EQUIV_PLANTED = tools/eqcheck_planted.sh
RUN_EQUIV_RTL     = tools/eqcheck_rtl.sh
EQUIV_SCRIPTS     = tools/eqcheck.sh tools/eqcheck_planted.sh tools/eqcheck_rtl.sh

# Hold repair of the clock tree, global route and ECO stages: the repair pads
# only the ends under the stage's margin. By default it also pads ends that meet
# the margin narrowly, which gave run 007 540 delay cells at the ECO stage where
# five ends missed, and run 008 1,101 at global route where 110 ends missed.
HOLD_REPAIR_ARGS = -hold_missed_only

# Summary lines of the detailed router's log
ROUTE_SUMMARY = Number of violations|ANT-000

# Metal-only ECO: the new logic of a changed cone, mapped onto the spare kinds
# (the cone finder fills in the three file names)
METAL_ECO_REMAP = $(SYNTH_TOOL) tools/eco_remap.tcl {cone} {netlist} {cells}
