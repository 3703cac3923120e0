# Flow settings for tarakihi_olc, by stage

DESIGN        ?= tarakihi_olc
THREADS       ?= 8

# Speed grades
# The constraints take the clk_core period in ps from CLK_CORE_PERIOD, the one
# figure that differs between the grades. The flow implements the 1.1 GHz
# grade, and the final layout is timed and signed off at each grade's period:
# GRADES lists each sign-off configuration's suffix with its period.
CLK_CORE_PERIOD ?= 909
GRADES          ?= 1000:1000 1100:909

# Kit and corner
FLOW_HOME     ?= /opt/orfs/flow
PLATFORM_DIR  ?= $(FLOW_HOME)/platforms/asap7
LIB_DIR       := $(PLATFORM_DIR)/lib/NLDM
LEF_DIR       := $(PLATFORM_DIR)/lef
VT_TAGS       := L R SL
MACROS        := fakeram_256x128 fakeram_256x64 fakeram7_64x256 fakeram7_256x256

CELL_GROUPS   = AO_$(1)VT_$(2)_nldm_211120.lib.gz INVBUF_$(1)VT_$(2)_nldm_220122.lib.gz \
                OA_$(1)VT_$(2)_nldm_211120.lib.gz SEQ_$(1)VT_$(2)_nldm_220123.lib \
                SIMPLE_$(1)VT_$(2)_nldm_211120.lib.gz
CELL_LIBS     = $(foreach vt,$(VT_TAGS),$(addprefix $(LIB_DIR)/asap7sc7p5t_,$(call CELL_GROUPS,$(vt),$(1))))
MACRO_LIBS    := $(foreach m,$(MACROS),$(LIB_DIR)/$(m).lib)

# Macro views go last, because the first library sets the time unit. The
# fakerams have one typical view, which serves every corner.
SLOW_LIBS     := $(call CELL_LIBS,SS) $(MACRO_LIBS)
TYPICAL_LIBS  := $(call CELL_LIBS,TT) $(MACRO_LIBS)
FAST_LIBS     := $(call CELL_LIBS,FF) $(MACRO_LIBS)

TECH_LEF      := $(LEF_DIR)/asap7_tech_1x_201209.lef
CELL_LEFS     := $(foreach vt,$(VT_TAGS),$(LEF_DIR)/asap7sc7p5t_28_$(vt)_1x_220121a.lef)
MACRO_LEFS    := $(foreach m,$(MACROS),$(LEF_DIR)/$(m).lef)

# Synthesis
# Flops may map only to DFFHQNx1-x3, whose SDFH twins hold the scan swap.
CLOCK_GATE_CELL := ICGx1_ASAP7_75t_R
DONT_USE_CELLS  := *x1p*_ASAP7* *xp*_ASAP7* DFFHQx4* DFFLQ* DFFASRHQN* SDF* DHL* DLL* \
                   ICGx2* ICGx3* ICGx4* ICGx5* ICGx6* ICGx8*
SYNTH_SEED    ?= 1

# Layout cells
# Scan flops may be sized in layout, so only the synthesis list bars them.
LAYOUT_DONT_USE := $(filter-out SDF*,$(DONT_USE_CELLS))

# Floorplan
PLACE_SITE       ?= asap7sc7p5t
CORE_UTIL        ?= 0.56
CORE_ASPECT      ?= 1.4
# Standard cell area of the scan netlist in um2, taps left out, measured at
# 2_3_scan_swap on 63,386 cells with 17,451 SDFH flops. With 15,705 um2 of
# macros, (11,748 + 15,705) / 0.56 = 49,023 um2, or 262.0 x 187.1 um at 1.4:1.
# Empty takes the netlist's area, which moves the outline with every change.
CORE_CELL_AREA   ?= 11748
CORE_MARGIN      ?= 2.16
EDGE_STRIP       ?= 15.0
RING_CHANNEL     ?= 20.0
STACK_GAP        ?= 3.0
MACRO_HALO       ?= 2.0
PIN_CHANNEL      ?= 6.0
PIN_CHANNEL_DENSITY ?= 40
TAP_CELL         ?= TAPCELL_ASAP7_75t_R
TAP_DISTANCE     ?= 24
ROW_MIN_WIDTH    ?= 14
MIN_CHANNEL      ?= 15
PIN_LAYER_H      ?= M4
PIN_LAYER_V      ?= M5

# Power grid
GRID_PITCH_CORE  ?= 5.4
GRID_PITCH_TOP   ?= 16.2

# Scan
SCAN_CHAINS_CORE ?= 30
SCAN_CHAINS_FAB  ?= 2
SCAN_MAX_LENGTH  ?= 600
SCAN_OUT_BUFFER  ?= BUFx2_ASAP7_75t_R
# Fanouts of a flop's QN above which its scan twin takes one more drive step
SCAN_DRIVE_FANOUT ?= 4 8

# Placement
SIGNAL_LAYERS    ?= M2-M7
CLOCK_LAYERS     ?= M4-M7
PLACE_DENSITY_MARGIN ?= 0.10
PLACE_SEED       ?= 1
MAX_FANOUT       ?= 24

# Spare cells
# Clusters of SPARE_CELLS stand on a lattice of SPARE_PITCH um centred on the
# core, with more sites until every clk_core register lies within
# SPARE_SITE_REACH um of one, and within SPARE_DENSE_REACH um in the units that
# most often change. A cluster's ends keep SPARE_CLEARANCE um (the halo) from
# macros and the core edge, and PIN_CHANNEL um more in front of macro pins.
# The check allows SPARE_REACH um to the nearest spare of each kind, the
# site's reach and the cluster's half length. Each cluster ties its inputs low
# through SPARE_TIES ties.
SPARE_PREFIX      ?= spare_
SPARE_CELLS       ?= DFFHQNx1_ASAP7_75t_L 2 INVx1_ASAP7_75t_L 4 \
                     NAND2x1_ASAP7_75t_L 1 NOR2x1_ASAP7_75t_L 1 AND2x2_ASAP7_75t_L 1 OR2x2_ASAP7_75t_L 1 \
                     AOI21x1_ASAP7_75t_L 1 OAI21x1_ASAP7_75t_L 1 AO21x1_ASAP7_75t_L 1 OA21x2_ASAP7_75t_L 1 \
                     AO22x1_ASAP7_75t_L 1 OA22x2_ASAP7_75t_L 1 AO32x1_ASAP7_75t_L 1 \
                     XOR2x1_ASAP7_75t_L 1 XNOR2x1_ASAP7_75t_L 1 BUFx2_ASAP7_75t_L 1
SPARE_TIE_CELL    ?= TIELOx1_ASAP7_75t_L
SPARE_TIE_PIN     ?= L
SPARE_TIES        ?= 2
SPARE_PITCH       ?= 36
SPARE_CLEARANCE   ?= 2
SPARE_SITE_REACH  ?= 34
SPARE_DENSE_REACH ?= 20
SPARE_DENSE_UNITS ?= u_back.u_compositor u_geometry.u_transform u_back.u_rasterizer u_ctrl u_pose
SPARE_REACH       ?= 40

# Clock tree
# Each SRAM clock pin is driven by a buffer of its own, fed from the register
# tree so that the pin switches SRAM_CLOCK_LEAD ahead of the register mean at
# SS, within SRAM_TAP_TOLERANCE. The feed is a tree net within SRAM_TAP_REACH
# um, and a micron of distance weighs as much as SRAM_TAP_COST ps of arrival.
# SRAM_TAP_TRIES feeds are timed in each of up to three rounds, aiming
# SRAM_TAP_FEED_EARLY ps earlier than the lead. The feed and
# tap buffers then take the cells of SRAM_TAP_TRIM_CELLS that bring the pin
# closest to the lead, again on global routes and on the extracted routed
# layout, without a clock slew over SRAM_TAP_MAX_SLEW ps at SS. A pin that
# still comes early gets up to SRAM_TAP_DELAYS more buffers ahead of its gate.
CTS_ROOT_BUFFER  ?= BUFx12f_ASAP7_75t_L
CTS_BUFFERS      ?= BUFx12f_ASAP7_75t_L BUFx8_ASAP7_75t_L BUFx4_ASAP7_75t_L
SRAM_CLOCK_PIN   ?= clk
SRAM_CLOCK_LEAD  ?= 40
SRAM_TAP_BUFFER  ?= BUFx4_ASAP7_75t_L
SRAM_TAP_DELAY   ?= 20
SRAM_TAP_TOLERANCE ?= 4
SRAM_TAP_TRIES   ?= 4
SRAM_TAP_REACH   ?= 200
SRAM_TAP_COST    ?= 0.1
SRAM_TAP_TRIM_CELLS ?= $(foreach size,2 3 4 5 6f 8 10 12f,$(foreach vt,R L SL,BUFx$(size)_ASAP7_75t_$(vt)))
SRAM_TAP_MAX_SLEW ?= 50
SRAM_TAP_DELAYS   ?= 3
SRAM_TAP_FEED_EARLY ?= 15
SETUP_MARGIN     ?= 0
HOLD_MARGIN      ?= 10
# Each hold repair logs the ends that it pads with their slack before, read
# up to HOLD_TRACE_WINDOW ps over the stage's margin.
HOLD_TRACE_WINDOW ?= 50

# Compositor loop (specification, Timing)
# Synthesis builds the loop for LOOP_SYNTH_RESERVE ps less than the period.
# In layout the cells on the loop's paths to a D pin within LOOP_HOLD_WINDOW
# ps of its worst slack (up to LOOP_HOLD_PATHS an end) stay at LVT or faster
# and keep their drive.
LOOP_SYNTH_RESERVE ?= 110
LOOP_HOLD_PATHS    ?= 16
LOOP_HOLD_WINDOW   ?= 80

# Routing
# Signals stay within SIGNAL_LAYERS (above), and M8 and M9 carry the supply
# alone. Fill cells hold only the rails.
GRT_ITERATIONS   ?= 100
ROUTE_SEED       ?= 1
FILL_CELLS       ?= $(foreach vt,$(VT_TAGS),FILLER_ASAP7_75t_$(vt) FILLERxp5_ASAP7_75t_$(vt))

# GDS
# The fakerams come with LEF and Liberty views only, so they stay empty in the
# GDS and sign-off takes them as black boxes.
KLAYOUT_TECH     ?= $(PLATFORM_DIR)/KLayout/asap7.lyt
CELL_GDS         := $(foreach vt,$(VT_TAGS),$(PLATFORM_DIR)/gds/asap7sc7p5t_28_$(vt)_220121a.gds)
GDS_ALLOW_EMPTY  ?= fakeram.*

# Sign-off
# A whole run of about 90,000 ASAP7 cells needs some 36 GB on all cores, so it
# gets four.
# One configuration for each speed grade, signoff/NAME.toml, each with its
# report in SIGNOFF_DIR/NAME
SIGNOFF_NAMES    ?= $(DESIGN) $(DESIGN)_1100
SIGNOFF_DIR      ?= build/signoff
SIGNOFF_JOBS     ?= 4
# --record writes the run's figures to runs/signoff.csv; --release applies the
# release bars, which compare them with that file.
SIGNOFF_FLAGS    ?=

# Equivalence
EQUIV_STAGE      ?= 3_3_place
EQUIV_BUDGET     ?= 900

# Final timing
# Each mode is timed with its own sign-off SDC, one corner per session, on
# parasitics extracted from final.def as sign-off extracts them.
TIMING_MODES     ?= func shift
TIMING_CORNERS   ?= ss tt ff
# Ohms per cut, from the platform's setRC.tcl (given there in kohm for
# estimates only). V9 takes V8's value.
VIA_RESISTANCE   ?= V1 17.2 V2 17.2 V3 17.2 V4 11.8 V5 11.8 V6 8.2 V7 8.2 V8 6.3 V9 6.3

# Hold on extracted wires
# HOLD_MARGIN covers the step from estimated to extracted wires, so the repair
# after detailed routing aims at zero. With the margin there, 25 endpoints
# between 8 and 10 ps took 2,202 buffers.
ROUTED_HOLD_MARGIN ?= 0

# ECO
# Setup slack that the ECO stage aims for on the routed layout, in ps, over
# the flow's own timing of OpenROAD's parasitics (the final timing and
# sign-off read the same parasitics, with each mode's own constraints).
ECO_SETUP_MARGIN ?= 3
# Hold slack that it leaves at FF, in ps. A top level's flat timing can read
# hold inside a block a few ps worse than the block alone, so the few ends
# under this margin get a delay cell here.
ECO_HOLD_MARGIN  ?= 6
# Inputs whose loads lie beyond PORT_BUFFER_REACH um of their pin get a
# PORT_BUFFER_CELL placed PORT_BUFFER_INSET um inside the pin. The clocks
# keep their trees.
PORT_BUFFER_REACH ?= 30
PORT_BUFFER_INSET ?= 4
PORT_BUFFER_CELL  ?= BUFx4_ASAP7_75t_R
PORT_BUFFER_SKIP  ?= clk_core clk_fab

# Metal-only ECO
# The ECO stage applies METAL_ECO_PATCH to a copy of the RTL, synthesizes it
# and maps its changed cones onto the spares of the released routed layout in
# METAL_ECO_DIR. METAL_ECO_SCOPE names the instances of the modules that the
# patch changes. The patch in eco/ is a trial of the flow and never released.
METAL_ECO_PATCH  ?= eco/strip_parity.patch
METAL_ECO_SCOPE  ?= u_back.u_compositor
METAL_ECO_DIR    ?= build/$(DESIGN)_eco

# Pictures
# The unit picture shows the placed design, before the clock tree and fill.
PICTURE_UNITS       ?= doc/layout_units.png
PICTURE_UNITS_STAGE ?= 3_3_place

# Hand-off views
# One Liberty view per mode and corner, each written with that mode's sign-off
# constraints, and one SPEF per corner. Obstructions are kept on the signal
# layers only. The via resistances, in ohms per cut, are those that sign-off
# sets before its extraction.
VIEWS_CORNERS        ?= ss tt ff
VIEWS_OBS_LAYERS     ?= M1 M2 M3 M4 M5 M6 M7
VIEWS_CUT_RESISTANCE ?= V0 0.0 $(VIA_RESISTANCE)
VIEWS_MODES          ?= func shift
# Early and late derates of the constraints, applied to the clock-to-output arcs
VIEWS_OUTPUT_DERATE  ?= 0.95 1.05
