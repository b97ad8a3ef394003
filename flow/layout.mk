# Layout stages

LAYOUT_DIR ?= build/layout
LAYOUT_LOGS = $(LAYOUT_DIR)/logs

# Floorplan
CORE_MARGIN ?= 20
# SRAM channel budget, derived in the plan (Floorplan, Channel budget): horizontal tracks per um of
# channel depth that global route leaves on Metal3 and Metal5, and the margin on the count of nets
# that leave a channel for its own clock, scan and enable nets
CHANNEL_TRACKS ?= 2.64
CHANNEL_NET_MARGIN ?= 1.1
# Placement density allowed in the SRAM channels and their mouths, in percent, and how far west
# of the SRAM column a mouth reaches, in um
CHANNEL_DENSITY ?= 50
CHANNEL_MOUTH ?= 80
MACRO_HALO ?= 4

# Scan
# Ports whose first flop is a synchronizer stage, which no chain may end on
SCAN_ASYNC_PORTS ?= rst_n aresetn
# Each chain goes from flop to nearest flop, counting a flop of another clock group (another clock
# gate's output, or the lanes' late product and result registers) SCAN_GROUP_PENALTY um further
# away than it lies; 0 orders the chain by placement alone, as a U in bands. On trial S6's clock
# tree, 370 of the 713 hold delay cells sat on scan inputs, nearly all on hops between flops of
# different clock gates, whose branches the tree leaves 0.17 to 0.47 ns apart at the fast corner.
SCAN_GROUP_PENALTY ?= 40

# Placement
# Target density of global placement. The channels keep all logic but the SRAM buses out, which
# leaves 1.18 mm2 for 0.69 mm2 of cells at global placement (a least density of 0.62). At 0.63
# (runs P9 to P11) the placer had no area to spare, packed the register file as densely as the
# rest, and the detailed router's tail lay in the register file (run P11). With the register file
# placed as copies 1.6 times as wide (REGISTER_FILE_INFLATION), the least density is 0.71: at
# 0.75 the register file's tiles were 46% full on average after the tree against 62%, the rest
# 65% against 57%, and global route converged without overflow in its first pass (run P12).
PLACE_DENSITY ?= 0.75
# Routability-driven global placement (-routability_driven) or not (empty). Without it the
# register file's reads overflowed global route by 16,000 where they sit (run P9 trials).
PLACE_ROUTABILITY ?= -routability_driven
PLACE_PAD ?= 0
# Sites of padding on each side of a register file cell
REGISTER_FILE_PAD ?= 1
# Width of the copies of the register file's cells that global placement places, relative to the
# cells (1 places the cells themselves); see PLACE_DENSITY
REGISTER_FILE_INFLATION ?= 1.6
# Wire capacitance of the estimates, fitted to the flow's extraction of run P12's routed database
# (see calibrate_wire_capacitance in flow/lib/common.tcl): per layer at the slow corner in pF/um
# for the global route's estimates, and a scale on the kit's average wire at the slow corner for
# the placement estimates (1.275 over all signal nets, 1.35 on the longer ones)
EXTRACTED_LAYER_CAPACITANCE ?= Metal2 2.08E-04 Metal3 1.98E-04 Metal4 2.24E-04 Metal5 2.11E-04
SLOW_WIRE_CAP_SCALE ?= 1.3
# Setup margin of the repairs at placement and after the tree, in ns
PLACE_SETUP_MARGIN ?= 0.3
LAYOUT_DONT_USE ?= sg13g2_lgcp_1 sg13g2_slgcp_1 sg13g2_sighold sg13g2_dfrbp_2 sg13g2_antennanp

# Spare cells
# Each group for a later metal-only ECO holds these cells, its tie first. Groups are placed after
# global placement so that every register lies within SPARE_REACH um (straight line) of a group's
# centre, and the registers whose names start with one of SPARE_DENSE_PREFIXES within
# SPARE_DENSE_REACH. The spare check allows 150 um on the final database, which leaves 20 um for
# the registers' later moves: run R2's moved up to 29 um from global placement to the final
# database (99.9%), and one by 166 um.
SPARE_CELLS ?= sg13g2_tiehi sg13g2_tiehi sg13g2_antennanp sg13g2_inv_1 sg13g2_nand2_1 sg13g2_nor2_1 sg13g2_a21oi_1 \
  sg13g2_mux2_1 sg13g2_buf_2 sg13g2_sdfrbpq_1
# A tie cell drives at most SPARE_TIE_LOADS of the group's 15 inputs
SPARE_TIE_LOADS ?= 8
SPARE_REACH ?= 130
SPARE_DENSE_REACH ?= 105
SPARE_DENSE_PREFIXES ?= u_sample_port. u_control_registers.
# Bin of the candidate sites, in um
SPARE_BIN ?= 20
SPARE_CLOCK ?= clk

# Scan enable and reset trees
# Buffers of each tree: leaf, inner levels and root. A leaf drives at most TREE_CLUSTER_SIZE pins
# (IHP's Liberty allows 8 loads a net) within TREE_CLUSTER_DIAMETER um of Manhattan span. At 80 um
# the span split a third of the leaves on the sparser reset pins (399 buffers for 1,885 pins
# against 282 at 300 um), so it only bounds the outliers. The scan enable is held in functional
# mode and has 40 ns in shift mode, so its leaves and inner levels stay small; the spares' area is
# taken from its tree and the reset trees.
TREE_CLUSTER_SIZE ?= 8
TREE_CLUSTER_DIAMETER ?= 300
SCAN_ENABLE_TREE_BUFFERS ?= sg13g2_buf_1 sg13g2_buf_2 sg13g2_buf_8
RESET_TREE_BUFFERS ?= sg13g2_buf_2 sg13g2_buf_8 sg13g2_buf_16
# Side of the squares in which up to eight constant inputs share a tie cell, in um. 40 um squares
# left 1,086 ties (7,882 um2) in run R2, against the 560 that 4,475 tied pins need at eight a tie.
TIE_SQUARE ?= 80

# Clock tree
# Clock buffers: the root takes the last of CTS_BUFFERS, the inner levels CTS_TREE_BUFFER and the
# leaf clusters (at most 8 flops within CTS_CLUSTER_DIAMETER) CTS_SINK_BUFFER. Left to itself the
# tree builder used sg13g2_buf_16 throughout: 83,221 um2 of tree, and each of the register file's
# 32 gated entry clocks got a tree of about fourteen of them at its clock gate, which took the
# register file's band from 62% to 91% of its area after the tree. With these, run P10's placement
# gave 40,770 um2 of tree, the band's peak at 82%, setup +0.281 ns against -0.029 ns and hold
# +0.015 ns after the tree, and a clock-pin slew of at most 62 ps (placement estimates).
CTS_BUFFERS ?= sg13g2_buf_4 sg13g2_buf_8
CTS_TREE_BUFFER ?= sg13g2_buf_8
CTS_SINK_BUFFER ?= sg13g2_buf_4
CTS_CLUSTER_SIZE ?= 8
CTS_CLUSTER_DIAMETER ?= 60
CTS_BUF_DISTANCE ?= 100
# Dummy loads that the tree builder adds for balance (1) or none (0). Run R2's tree held 385 of
# them, 3,538 um2 drawing 0.574 mW at 120 MHz, and trial S1's 369.
CTS_DUMMY_LOADS ?= 0
# Half-perimeter, in um, within which a tree buffer that drives only registers, at most
# CTS_CLUSTER_SIZE of them, is sized down to CTS_SINK_BUFFER. From one placement, 120 um sized
# 844 buffers down (trial S5: -0.474 ns after the tree, 831,913 um2 at global route) and 240 um
# 1,104 (trial S6: -0.436 ns, 829,477 um2, -0.164 ns at global route).
CTS_DOWNSIZE_SPAN ?= 240
# Register clock pins further than this from their clock net's driver, in um (Manhattan), get a
# sink buffer beside them (buffer_far_clock_sinks in flow/cts.tcl). Run P12's worst register file
# clock pins lay 241 to 321 um from their drivers and saw 144 to 149 ps at the typical corner,
# against the 150 ps limit.
CTS_SINK_REACH ?= 200
# Lead of the SRAM clock branch over the register clocks, in ns, at the slow and the fast corner
SRAM_CLOCK_LEAD ?= 1.1 0.6
# Sink buffers in series ahead of the lanes' product and result registers (0 for none)
LANE_CLOCK_DELAY_STAGES ?= 2

# Routing and finish
FILL_CELLS ?= sg13g2_fill_1 sg13g2_fill_2 sg13g2_fill_4 sg13g2_fill_8
# Capacity that global route leaves free for the detailed router on each layer. With 0.65, 0.5,
# 0.15 and 0.15 the register file's reads overflowed by about 24,000 before the extra iterations,
# vertically where the register file sits (run P9 trials). Run P9 routed globally with Metal2 at
# 0.4, and its detailed router then met three quarters of its violations on Metal2 (19,293 after
# three iterations). At a placement density of 0.63, Metal2 at 0.5 leaves it more room, and
# global route converged with Metal3 at 0.4 and Metal5 at 0.05, where Metal4 and Metal5 were a
# third used (trial G2). The plan's channel budget counts with the tighter 0.5 on Metal3 and 0.15
# on Metal5.
ROUTE_LAYER_ADJUSTMENTS ?= Metal2 0.5 Metal3 0.4 Metal4 0.1 Metal5 0.05
# Slack that timing repair at global route aims for, in ns. Up to run P12 this was -1 ns, which
# left the global route's -0.565 ns unrepaired for the ECO stage; the routed block then read
# -2.551 ns on its extraction, and the ECO's repairs cost a route of 847 nets. With the estimates
# calibrated to the extraction at the slow corner (SLOW_WIRE_CAP_SCALE), global route repairs
# every failing path, before the detailed router has drawn a wire.
ROUTE_SETUP_MARGIN ?= 0.0
# Repair of slew, capacitance, fanout and timing at global route (1) or not (0)
ROUTE_REPAIR ?= 1
# Antenna repair at global route (1) or not (0), with diodes at a margin on the ratio
ROUTE_ANTENNA_REPAIR ?= 1
ROUTE_HOLD_MARGIN ?= 0.05
# Hold repair at global route (1) or not (0). Hold is repaired by the ECO stage on extracted
# parasitics, whose slack the sign-off reads.
ROUTE_HOLD_REPAIR ?= 0
# Clock nets keep the tree's non-default rule (1) or lose it (0)
ROUTE_CLOCK_NDR ?= 1
# Extra global route iterations against overflow. Overflow that remains fails the stage unless
# ROUTE_ALLOW_OVERFLOW is 1, so that detailed routing starts only from a global route without it.
ROUTE_CONGESTION_ITERATIONS ?= 50
ROUTE_ALLOW_OVERFLOW ?= 0
# Detailed routing iterations: the router's own default, which runs to convergence
DETAIL_ROUTE_ITERATIONS ?= 64
# Threads of the route stages and the ECO. Detailed routing is most of the run and runs alone at
# the end of it; 30 minutes an iteration at 8 threads in run P9.
ROUTE_THREADS ?= 12
# Threads of global route, which repeats its result only at the thread count it was judged at
GLOBAL_ROUTE_THREADS ?= 6
# ECO on the routed database: auto repairs when the extracted block fails timing or electrical
# limits, on repairs to the margins below in any case, off passes the database on
ECO ?= auto
# Setup margin of the ECO's repair, in ns: run P14's routes of the repaired nets took back 0.1 to
# 1.5 ns of what the repair gained on its estimates
ECO_SETUP_MARGIN ?= 0.2
# Margin on slew and capacitance of the ECO's repair_design, in percent
ECO_DESIGN_MARGIN ?= 30
ECO_HOLD_MARGIN ?= 0.05
# Overflow of the ECO's global route of the nets that it touched: 1 lets the detailed router take
# it, and the stage fails on violations left after it; 0 fails the stage. On a routed block the routed
# wires fill whole tiles, and run P14's first round found one net whose route crossed two tiles
# of no capacity left (overflow 1 each), next to its own pin.
ECO_ALLOW_OVERFLOW ?= 1
# Capacity that the ECO's global route of the touched nets leaves free on each layer. On a routed
# block the routed wires already hold their room, and the detailed router's reserve only takes
# capacity from the touched nets: run P14's first round, at the route's adjustments, overflowed
# on two tiles, and the antenna round after its route then stopped on the congested guides
# (DRT-0352).
ECO_LAYER_ADJUSTMENTS ?= Metal2 0 Metal3 0 Metal4 0 Metal5 0
# The last round's repair on the extraction (flow/lib/eco_repair.tcl): the buffer that it puts
# beside a driver without a larger size, and the slew at that driver's output, in ns, from which
# it tries one. Run P15's misses had 1.0 to 1.5 ns there (sg13g2_o21ai_1 and sg13g2_nand3_1 on
# 60 to 100 fF of routed wire); sg13g2_buf_4 drives the register file's longest routed nets
# (290 fF) at about 0.6 ns.
ECO_BUFFER_CELL ?= sg13g2_buf_4
ECO_BUFFER_SLEW ?= 0.6
# Clock slew at the slow corner, in ns, above which that round resizes a clock net's driver:
# sign-off's 150 ps at the typical corner, times run P15's ratio of slow to typical slew on its
# worst clock pin (232 / 148.85 ps), less 7% for the neighbours that an ECO route moves (run P14
# read 151.62 ps on the same pin).
ECO_CLOCK_SLEW_SLOW ?= 0.217
# Delay cells that the last round may put in place of the first buffer of a lane register chain
# whose registers miss the setup margin, smallest first. Over sg13g2_buf_4 they add about 0.07 and
# 0.15 ns at the slow corner and 0.03 and 0.065 ns at the fast one (Liberty, at the smallest load
# and input slew), within what the paths from those registers and into them spare (run R6's
# extraction: at least +0.60 ns of setup from lane 0's product registers, +0.167 ns of hold into
# them at the fast corner).
ECO_SKEW_CELLS ?= sg13g2_dlygate4sd1_1 sg13g2_dlygate4sd2_1

LAYOUT_EXPORTS = DESIGN_NAME PLATFORM_DIR TECH_LEF SC_LEF MACRO_LEFS LIBS_SLOW LIBS_FAST \
  FLOW_SDC SYNTH_NETLIST LAYOUT_DIR LAYOUT_THREADS PYTHON_EXE FLOW_HOME \
  CORE_UTILIZATION DIE_ASPECT_RATIO DIE_AREA_LIMIT CORE_SIZE CORE_MARGIN CHANNEL_TRACKS CHANNEL_NET_MARGIN CHANNEL_DENSITY CHANNEL_MOUTH MACRO_HALO \
  SRAM_SMALL SRAM_LARGE SCAN_CHAINS SCAN_CHAINS_ACLK SCAN_ASYNC_PORTS \
  PLACE_DENSITY PLACE_ROUTABILITY PLACE_PAD REGISTER_FILE_PAD REGISTER_FILE_INFLATION PLACE_SETUP_MARGIN LAYOUT_DONT_USE \
  SRAM_CLOCK_LEAD FILL_CELLS SC_GDS MACRO_GDS SLOW_WIRE_CAP_SCALE \
  EXTRACTED_LAYER_CAPACITANCE
LAYOUT_ENV = $(foreach name,$(LAYOUT_EXPORTS),$(name)='$($(name))')
LAYOUT_SCRIPTS = flow/lib/common.tcl flow/lib/checks.tcl flow/lib/picture.tcl $(FLOW_SDC) $(FUNC_SDC)
# The build folder's own name is left out, so that it can be moved without rebuilding
LAYOUT_SETTINGS = $(foreach name,$(filter-out LAYOUT_DIR,$(LAYOUT_EXPORTS)),$($(name)))
OPENROAD_RUN = openroad -no_init -no_splash -exit -threads $(LAYOUT_THREADS)

# One stage: $(1) database, $(2) input files, the first of them the previous stage's, $(3) script,
# $(4) extra environment.
# Each stage reruns when the content of its input, scripts or settings changes.
define layout_stage
$(LAYOUT_DIR)/$(1).inputs: $(2) FORCE
	$$(call content_stamp,$$@,$(2) flow/$(3).tcl $$(LAYOUT_SCRIPTS),$$(LAYOUT_SETTINGS) $(4))

$(LAYOUT_DIR)/$(1).odb: $(LAYOUT_DIR)/$(1).inputs
	@mkdir -p $(LAYOUT_LOGS)
	@echo "layout: $(1) (log in $(LAYOUT_LOGS)/$(1).log)"
	@env $$(LAYOUT_ENV) $(4) $$(OPENROAD_RUN) flow/$(3).tcl > $(LAYOUT_LOGS)/$(1).log 2>&1 || \
	  { grep -v '^\[INFO' $(LAYOUT_LOGS)/$(1).log | tail -n 30; exit 1; }
	@grep '^layout:' $(LAYOUT_LOGS)/$(1).log || true
endef

# Floorplan
$(eval $(call layout_stage,1_1_floorplan,$(SYNTH_NETLIST),floorplan))
$(eval $(call layout_stage,1_2_pins,$(LAYOUT_DIR)/1_1_floorplan.odb,pins))
$(eval $(call layout_stage,1_3_macros,$(LAYOUT_DIR)/1_2_pins.odb,macros))
$(eval $(call layout_stage,1_4_scan,$(LAYOUT_DIR)/1_3_macros.odb,scan,SCAN_STEP=replace))
$(eval $(call layout_stage,1_floorplan,$(LAYOUT_DIR)/1_4_scan.odb,pdn))

# Placement
# The spare and tree settings reach only their own stages
SPARE_ENV = SPARE_CELLS='$(SPARE_CELLS)' SPARE_REACH=$(SPARE_REACH) SPARE_DENSE_REACH=$(SPARE_DENSE_REACH) \
  SPARE_DENSE_PREFIXES='$(SPARE_DENSE_PREFIXES)' SPARE_BIN=$(SPARE_BIN) SPARE_CLOCK=$(SPARE_CLOCK) \
  SPARE_TIE_LOADS=$(SPARE_TIE_LOADS)
TREE_ENV = TREE_CLUSTER_SIZE=$(TREE_CLUSTER_SIZE) TREE_CLUSTER_DIAMETER=$(TREE_CLUSTER_DIAMETER) \
  SCAN_ENABLE_TREE_BUFFERS='$(SCAN_ENABLE_TREE_BUFFERS)' RESET_TREE_BUFFERS='$(RESET_TREE_BUFFERS)' TIE_SQUARE=$(TIE_SQUARE)
$(eval $(call layout_stage,2_1_global,$(LAYOUT_DIR)/1_floorplan.odb flow/lib/spares.tcl,place,PLACE_STEP=global $(SPARE_ENV)))
$(eval $(call layout_stage,2_2_stitched,$(LAYOUT_DIR)/2_1_global.odb,scan,SCAN_STEP=stitch SCAN_GROUP_PENALTY=$(SCAN_GROUP_PENALTY)))
$(eval $(call layout_stage,2_place,$(LAYOUT_DIR)/2_2_stitched.odb flow/lib/trees.tcl,place,PLACE_STEP=optimize $(TREE_ENV)))

# Clock tree
# The tree's settings reach only this stage, so that a change to them leaves the earlier stages' stamps
CTS_ENV = CTS_BUFFERS='$(CTS_BUFFERS)' CTS_TREE_BUFFER=$(CTS_TREE_BUFFER) CTS_SINK_BUFFER=$(CTS_SINK_BUFFER) \
  CTS_CLUSTER_SIZE=$(CTS_CLUSTER_SIZE) CTS_CLUSTER_DIAMETER=$(CTS_CLUSTER_DIAMETER) CTS_BUF_DISTANCE=$(CTS_BUF_DISTANCE) \
  CTS_SINK_REACH=$(CTS_SINK_REACH) LANE_CLOCK_DELAY_STAGES=$(LANE_CLOCK_DELAY_STAGES) \
  CTS_DUMMY_LOADS=$(CTS_DUMMY_LOADS) CTS_DOWNSIZE_SPAN=$(CTS_DOWNSIZE_SPAN)
$(eval $(call layout_stage,3_cts,$(LAYOUT_DIR)/2_place.odb flow/lib/clocks.tcl,cts,$(CTS_ENV)))

# Routing
# These stages take their own settings as extra environment, so the earlier stages' stamps stay put.
ROUTE_ENV = ROUTE_LAYER_ADJUSTMENTS='$(ROUTE_LAYER_ADJUSTMENTS)' ROUTE_SETUP_MARGIN=$(ROUTE_SETUP_MARGIN) ROUTE_HOLD_MARGIN=$(ROUTE_HOLD_MARGIN) \
  DETAIL_ROUTE_ITERATIONS=$(DETAIL_ROUTE_ITERATIONS) ROUTE_CONGESTION_ITERATIONS=$(ROUTE_CONGESTION_ITERATIONS) \
  ROUTE_ALLOW_OVERFLOW=$(ROUTE_ALLOW_OVERFLOW) ROUTE_REPAIR=$(ROUTE_REPAIR) ROUTE_ANTENNA_REPAIR=$(ROUTE_ANTENNA_REPAIR) \
  ROUTE_CLOCK_NDR=$(ROUTE_CLOCK_NDR) ROUTE_HOLD_REPAIR=$(ROUTE_HOLD_REPAIR) LAYOUT_THREADS=$(ROUTE_THREADS)
ECO_ENV = ROUTE_LAYER_ADJUSTMENTS='$(ECO_LAYER_ADJUSTMENTS)' ECO=$(ECO) ECO_SETUP_MARGIN=$(ECO_SETUP_MARGIN) ECO_HOLD_MARGIN=$(ECO_HOLD_MARGIN) ECO_DESIGN_MARGIN=$(ECO_DESIGN_MARGIN) \
  ECO_BUFFER_CELL=$(ECO_BUFFER_CELL) ECO_BUFFER_SLEW=$(ECO_BUFFER_SLEW) ECO_CLOCK_SLEW_SLOW=$(ECO_CLOCK_SLEW_SLOW) \
  ECO_SKEW_CELLS='$(ECO_SKEW_CELLS)' \
  DETAIL_ROUTE_ITERATIONS=$(DETAIL_ROUTE_ITERATIONS) RCX_RULES=$(RCX_RULES) \
  ROUTE_CONGESTION_ITERATIONS=$(ROUTE_CONGESTION_ITERATIONS) ROUTE_ALLOW_OVERFLOW=$(ECO_ALLOW_OVERFLOW) \
  LAYOUT_THREADS=$(ROUTE_THREADS)
$(eval $(call layout_stage,4_1_global_route,$(LAYOUT_DIR)/3_cts.odb flow/lib/routing.tcl,route,ROUTE_STEP=global $(ROUTE_ENV) LAYOUT_THREADS=$(GLOBAL_ROUTE_THREADS)))
$(eval $(call layout_stage,4_route,$(LAYOUT_DIR)/4_1_global_route.odb flow/lib/routing.tcl,route,ROUTE_STEP=detail $(ROUTE_ENV)))

# ECO on the routed database, in three rounds, each of which passes the database on unchanged when
# nothing fails. The second judges the nets that the first routed again on their own extraction.
# The first two repair with the resizer; the third repairs on the extraction itself, resizing and
# buffering only what it can judge there (a third resizer round on run P15's second, -0.339 ns on
# 1 endpoint, stopped with a crash of the resizer, signal 11 in repair_timing).
ECO_INPUTS = flow/lib/routing.tcl flow/lib/eco_repair.tcl
$(eval $(call layout_stage,4_2_eco,$(LAYOUT_DIR)/4_route.odb $(ECO_INPUTS),eco,$(ECO_ENV) ECO_FROM=4_route ECO_TO=4_2_eco ECO_REPAIR=resizer))
$(eval $(call layout_stage,4_3_eco,$(LAYOUT_DIR)/4_2_eco.odb $(ECO_INPUTS),eco,$(ECO_ENV) ECO_FROM=4_2_eco ECO_TO=4_3_eco ECO_REPAIR=resizer))
$(eval $(call layout_stage,4_4_eco,$(LAYOUT_DIR)/4_3_eco.odb $(ECO_INPUTS),eco,$(ECO_ENV) ECO_FROM=4_3_eco ECO_TO=4_4_eco ECO_REPAIR=extracted))

# Finish
FINISH_OUTPUTS = $(LAYOUT_DIR)/5_final.def $(LAYOUT_DIR)/5_final.v $(LAYOUT_DIR)/$(DESIGN_NAME).gds \
  $(LAYOUT_DIR)/5_final.slow.spef $(LAYOUT_DIR)/5_final.fast.spef
$(eval $(call layout_stage,5_final,$(LAYOUT_DIR)/4_4_eco.odb flow/lib/routing.tcl flow/lib/clocks.tcl,finish,RCX_RULES=$(RCX_RULES)))

$(FINISH_OUTPUTS): $(LAYOUT_DIR)/5_final.odb
	@test -f $@ || { echo "layout: $@ is missing; remove $(LAYOUT_DIR)/5_final.inputs to finish again"; exit 1; }

# Hand-off views
# Each Liberty model and each constraint file is written in a session with only its own corner
# loaded. The port budgets count from the registers' clock arrival, which differs by corner, so
# every mode has one constraint file for each corner.
VIEW_DIR ?= build/views
VIEW_CORNERS := slow typ fast
VIEW_MODES := func shift
# The plain names are the specification's 120 MHz grade, on which the Liberty models are written,
# and the 130 MHz grade's SDC files carry its name.
VIEW_FILES = $(VIEW_DIR)/$(DESIGN_NAME).gds $(VIEW_DIR)/$(DESIGN_NAME).lef $(VIEW_DIR)/$(DESIGN_NAME).v \
  $(foreach corner,$(VIEW_CORNERS),$(VIEW_DIR)/$(DESIGN_NAME)_$(corner).lib $(VIEW_DIR)/$(DESIGN_NAME)_$(corner).spef \
    $(foreach mode,$(VIEW_MODES),$(VIEW_DIR)/$(DESIGN_NAME).$(mode).$(corner).sdc \
      $(VIEW_DIR)/$(DESIGN_NAME)_130.$(mode).$(corner).sdc))
VIEW_ENV = env $(LAYOUT_ENV) LIBS_TYP='$(LIBS_TYP)' VIEW_DIR=$(VIEW_DIR) FUNC_SDC=$(FUNC_SDC_120) SHIFT_SDC=$(SHIFT_SDC_120)
# The finish stage scales the extracted capacitance by this factor for the slow corner's SPEF
SLOW_CAPACITANCE_SCALE := 1.12

# Run one view session: $(1) log name, $(2) environment
define view_session
	@mkdir -p $(VIEW_DIR) $(LAYOUT_LOGS)
	@echo "views: $(notdir $@) (log in $(LAYOUT_LOGS)/views_$(1).log)"
	@$(VIEW_ENV) $(2) $(OPENROAD_RUN) flow/views.tcl > $(LAYOUT_LOGS)/views_$(1).log 2>&1 || \
	  { grep -v '^\[INFO' $(LAYOUT_LOGS)/views_$(1).log | tail -n 30; exit 1; }
	@grep '^views: wrote' $(LAYOUT_LOGS)/views_$(1).log
endef

$(VIEW_DIR)/$(DESIGN_NAME).lef: $(LAYOUT_DIR)/5_final.odb flow/views.tcl
	$(call view_session,abstract,VIEW_STEP=abstract)

$(VIEW_DIR)/$(DESIGN_NAME)_%.lib: $(LAYOUT_DIR)/5_final.odb $(VIEW_DIR)/$(DESIGN_NAME)_%.spef \
  $(VIEW_DIR)/$(DESIGN_NAME).func.%.sdc flow/views.tcl
	$(call view_session,model_$*,VIEW_STEP=model VIEW_CORNER=$*)

$(VIEW_DIR)/$(DESIGN_NAME).func.%.sdc: $(LAYOUT_DIR)/5_final.odb $(VIEW_DIR)/$(DESIGN_NAME)_%.spef flow/views.tcl $(FUNC_SDC_120)
	$(call view_session,func_$*,VIEW_STEP=sdc VIEW_MODE=func VIEW_CORNER=$*)

$(VIEW_DIR)/$(DESIGN_NAME).shift.%.sdc: $(LAYOUT_DIR)/5_final.odb $(VIEW_DIR)/$(DESIGN_NAME)_%.spef flow/views.tcl $(SHIFT_SDC_120)
	$(call view_session,shift_$*,VIEW_STEP=sdc VIEW_MODE=shift VIEW_CORNER=$*)

$(VIEW_DIR)/$(DESIGN_NAME)_130.func.%.sdc: $(LAYOUT_DIR)/5_final.odb $(VIEW_DIR)/$(DESIGN_NAME)_%.spef flow/views.tcl $(FUNC_SDC)
	$(call view_session,func_130_$*,VIEW_STEP=sdc VIEW_MODE=func VIEW_CORNER=$* VIEW_NAME=$(DESIGN_NAME)_130 FUNC_SDC=$(FUNC_SDC))

$(VIEW_DIR)/$(DESIGN_NAME)_130.shift.%.sdc: $(LAYOUT_DIR)/5_final.odb $(VIEW_DIR)/$(DESIGN_NAME)_%.spef flow/views.tcl $(SHIFT_SDC)
	$(call view_session,shift_130_$*,VIEW_STEP=sdc VIEW_MODE=shift VIEW_CORNER=$* VIEW_NAME=$(DESIGN_NAME)_130 SHIFT_SDC=$(SHIFT_SDC))

$(VIEW_DIR)/$(DESIGN_NAME)_%.spef: $(LAYOUT_DIR)/5_final.%.spef
	@mkdir -p $(VIEW_DIR)
	cp $< $@

# Take the typical SPEF, at nominal RC, from the slow one by undoing its capacitance scale
$(VIEW_DIR)/$(DESIGN_NAME)_typ.spef: $(LAYOUT_DIR)/5_final.slow.spef
	@mkdir -p $(VIEW_DIR)
	@grep -q '^\*C_UNIT $(SLOW_CAPACITANCE_SCALE) PF$$' $< || \
	  { echo "views: $< does not scale capacitance by $(SLOW_CAPACITANCE_SCALE)"; exit 1; }
	sed 's/^\*C_UNIT $(SLOW_CAPACITANCE_SCALE) PF$$/*C_UNIT 1 PF/' $< > $@.new
	mv $@.new $@

$(VIEW_DIR)/$(DESIGN_NAME).gds: $(LAYOUT_DIR)/$(DESIGN_NAME).gds
	@mkdir -p $(VIEW_DIR)
	cp $< $@

$(VIEW_DIR)/$(DESIGN_NAME).v: $(LAYOUT_DIR)/5_final.v
	@mkdir -p $(VIEW_DIR)
	cp $< $@

.PHONY: floorplan place place-check cts route eco finish layout-clean
floorplan: $(LAYOUT_DIR)/1_floorplan.odb
place-check: $(LAYOUT_DIR)/2_2_stitched.odb
place: $(LAYOUT_DIR)/2_place.odb
cts: $(LAYOUT_DIR)/3_cts.odb
route: $(LAYOUT_DIR)/4_route.odb
eco: $(LAYOUT_DIR)/4_4_eco.odb
finish: $(LAYOUT_DIR)/5_final.odb

layout-clean:
	rm -rf $(LAYOUT_DIR)
