# Clock tree, routing and GDS, from the placed and repaired database. BACKEND_BUILD moves every output and the
# input database elsewhere (a copy of 3_4_repair_timing.odb must then be there).
BACKEND_BUILD ?= $(BUILD)
export BACKEND_BUILD
BACKEND_LOGS := $(BACKEND_BUILD)/logs

# CLOCK TREE
export CTS_ROOT_BUFFER = BUFx16f_ASAP7_75t_L
export TREE_BUFFER_TOLERANCE = 5
export CTS_BUFFERS = BUFx4_ASAP7_75t_L BUFx8_ASAP7_75t_L BUFx12f_ASAP7_75t_L
export CTS_CLUSTER_SIZE = 20
export CTS_CLUSTER_DIAMETER = 40
export CTS_GATE_MIN_SINKS = 16
export CTS_GATE_SPAN = 50
export PORT_GROUP_TOLERANCE = 10
export CTS_LEAF_SPAN = 30
export SRAM_CLOCK_BUFFER = BUFx12f_ASAP7_75t_L
export SRAM_CLOCK_BUFFER_PS = 85
export SRAM_CLOCK_LEAD = 40
export SRAM_CLOCK_TRIALS = 5
export SRAM_CLOCK_TOLERANCE = 5
export SRAM_CLOCK_PS_PER_UM = 0.5
export HOLD_MARGIN = 10
# Shift-mode hold is repaired once after the tree, with room for routing, and again in the ECO. With 15 ps, 5 ps
# over the func margin, the stage added 632 hold buffers on scan inputs that func mode had already mended to
# 10 ps (run expE).
export SHIFT_HOLD_MARGIN = 10
# The routed block's hold repair keeps this much over sign-off's zero. The block must keep 5 ps at FF for flat
# timing at the top, and the whole route after the repair moved hold by up to 3 ps (run close-320, margin 3 ps:
# +3.3 ps at sign-off). In run pass-320 a margin of 15 ps on a block 35 ps short brought 868 hold buffers.
export ECO_HOLD_MARGIN = 10
# Port registers further than this from the port registers' mean clock arrival, on the routed block's
# extraction, move to a leaf net of their clock domain within PORT_CLOCK_RADIUS um (sign-off's bound is 55.55).
export PORT_CLOCK_TOLERANCE = 35
export PORT_CLOCK_RADIUS = 20
# After the routes, port registers further than this share of sign-off's bound (5% of the period) from their mean
# move again (flow/port_clock_eco.tcl).
export PORT_CLOCK_ECO_SHARE = 0.9
export PORT_CLOCK_ECO_RADIUS = 50
# The slew ECO splits the loads of each net with a pin within SLEW_ECO_MARGIN percent of the kit's 320 ps limit
# on the shift ECO's extraction, SLEW_ECO_FANOUT loads a buffer at most.
export SLEW_LIMIT_PS = 320
export SLEW_ECO_MARGIN = 10
export SLEW_ECO_FANOUT = 16
export SLEW_ECO_BUFFER = BUFx6f_ASAP7_75t_R
# The clock slew ECO moves the leaf buffer of each register clock pin over this slew at SS, in ps: about 53 ps
# at TT against the specification's 60 ps there (flow/clock_slew_eco.tcl).
export CLOCK_SLEW_ECO_PS = 60
export VT_SWAP_ROUNDS = 3
export VT_SWAP_SETUP_MARGIN = 5
export VT_SWAP_HOLD_FLOOR = 5
export HOLD_BUFFER_PERCENT = 20
export CTS_MAX_DISPLACEMENT = 1000 200
export LEGALIZE_FREE_RADIUS = 3
# Site search of the fallback legalization after the tree (flow/legalize_fallback.tcl), in um.
export LEGALIZE_REACH = 60
export HOLD_CELLS = HB1xp67_ASAP7_75t_R HB2xp67_ASAP7_75t_R HB3xp67_ASAP7_75t_R HB4xp67_ASAP7_75t_R
# The trunk rule is off: under congestion over the west macros the global router dropped it net by net
# (GRT-0273), starting its 50 rip-up rounds again each time (run gr-320-channels).
export CTS_TRUNK_NDR = 0

# ROUTING
# Clock nets may use M4 to M7. Held to M5 and M6, the 3,600 clock nets (most of them behind clock gates) left
# 1,065 gcells of overflow on those two layers after layer assignment; on M4 to M7, 107.
export CLOCK_ROUTING_LAYERS = M4-M7
# The global router keeps 25% of each layer's tracks back. With 10% a placement that overflowed at 25% routed
# globally, but the detailed router still had 7,831 violations after eight optimization iterations (run
# repair-900); the placement density (flow/config.mk) is the cure.
export ROUTING_ADJUSTMENT = 0.25
# This pass routes on with the overflow left after GR_CONGESTION_ITERATIONS rip-up rounds, which the global
# route log states and the run record lists as a miss; with GR_ALLOW_CONGESTION = 0 overflow stops the flow.
export GR_ALLOW_CONGESTION ?= 1
export GR_CONGESTION_ITERATIONS ?= 30
# Repair rounds at global route, and the setup margin there. On one netlist of run pass-320 the extraction read
# 109 ps worse than the global route estimate, and 42 ps worse than the estimate with flow/rc.tcl's correlation.
export GR_REPAIR_ROUNDS = 3
export GR_SETUP_MARGIN = 40
# Slew and capacitance are repaired with this margin (percent) before each route, since the routed wires load
# the long bias table nets more than their estimate: 5 pins at SS broke the slew limit after the ECO's route in
# run close-320, on a 56-load write data net and on a net whose buffer sat 60 um from its loads.
export ROUTE_SLEW_MARGIN = 20
export ROUTE_CAP_MARGIN = 20
export ANTENNA_ITERATIONS = 5
export DETAILED_ROUTE_ITERATIONS = 64

# FILL AND STREAM
export FILL_CELLS = $(foreach vt,R L SL,FILLER_ASAP7_75t_$(vt) FILLERxp5_ASAP7_75t_$(vt))
export RCX_RULES = $(PLATFORM_DIR)/rcx_patterns.rules
export KLAYOUT_TECH = $(PLATFORM_DIR)/KLayout/asap7.lyt
export CELL_GDS = $(foreach vt,R L SL,$(PLATFORM_DIR)/gds/asap7sc7p5t_28_$(vt)_220121a.gds)
export GDS_ALLOW_EMPTY = fakeregfile_.*
PYTHON_EXE ?= python3

.PHONY: cts shift_hold global_route detail_route eco fill final gds backend backend_reports

cts: $(BACKEND_BUILD)/4_1_cts.odb
shift_hold: $(BACKEND_BUILD)/4_2_shift_hold.odb
global_route: $(BACKEND_BUILD)/5_1_global_route.odb
detail_route: $(BACKEND_BUILD)/5_2_detail_route.odb
eco: $(BACKEND_BUILD)/5_3_eco_shift.odb
fill: $(BACKEND_BUILD)/5_4_fill.odb
final: $(BACKEND_BUILD)/6_final.odb
gds: $(BACKEND_BUILD)/6_final.gds
backend: gds

$(BACKEND_BUILD)/4_1_cts.odb:
	mkdir -p $(BACKEND_LOGS)
	$(call begin,4_1_cts) $(OPENROAD) flow/cts.tcl |& tee $(BACKEND_LOGS)/4_1_cts.log
	$(call end,4_1_cts)

$(BACKEND_BUILD)/4_2_shift_hold.odb:
	mkdir -p $(BACKEND_LOGS)
	$(call begin,4_2_shift_hold) $(OPENROAD) flow/shift_hold.tcl |& tee $(BACKEND_LOGS)/4_2_shift_hold.log
	$(call end,4_2_shift_hold)

$(BACKEND_BUILD)/5_1_global_route.odb:
	mkdir -p $(BACKEND_LOGS)
	$(call begin,5_1_global_route) $(OPENROAD) flow/global_route.tcl |& tee $(BACKEND_LOGS)/5_1_global_route.log
	$(call end,5_1_global_route)

$(BACKEND_BUILD)/5_2_detail_route.odb:
	$(call begin,5_2_detail_route) $(OPENROAD) flow/detail_route.tcl |& tee $(BACKEND_LOGS)/5_2_detail_route.log
	$(call end,5_2_detail_route)

# The last setup and hold misses are repaired on the routed block's extraction in func mode, then in shift mode,
# where the reset bypass and the paths between the clocks are timed. The block is routed again once, after both.
# The variables set on these command lines are stage settings in flow/stamps.py as well, and must be changed in
# both places.
$(BACKEND_BUILD)/5_3_eco.odb:
	$(call begin,5_3_eco) \
	ECO_FROM=5_2_detail_route ECO_STAGE=5_3_eco ECO_SPEF=5_2_detail_route ECO_ROUTE=0 $(OPENROAD) flow/eco.tcl |& \
	    tee $(BACKEND_LOGS)/5_3_eco.log
	$(call end,5_3_eco)

$(BACKEND_BUILD)/5_3_eco_shift.odb:
	$(call begin,5_3_eco_shift) \
	ECO_FROM=5_3_eco ECO_STAGE=5_3_eco_shift ECO_SPEF=5_2_detail_route ECO_ROUTE=1 FLOW_MODE=shift \
	    $(OPENROAD) flow/eco.tcl |& tee $(BACKEND_LOGS)/5_3_eco_shift.log
	$(call end,5_3_eco_shift)

# Nets that the shift ECO's whole route left near the slew limit are split among new buffers, and the block is
# routed again (flow/slew_eco.tcl).
$(BACKEND_BUILD)/5_3_slew.odb:
	$(call begin,5_3_slew) $(OPENROAD) flow/slew_eco.tcl |& tee $(BACKEND_LOGS)/5_3_slew.log
	$(call end,5_3_slew)

# Leaf clock buffers whose register clock pins stand over CLOCK_SLEW_ECO_PS at SS go to the centre of their
# sinks, and the block is routed again (flow/clock_slew_eco.tcl).
$(BACKEND_BUILD)/5_3_clock.odb:
	$(call begin,5_3_clock) $(OPENROAD) flow/clock_slew_eco.tcl |& tee $(BACKEND_LOGS)/5_3_clock.log
	$(call end,5_3_clock)

# Port registers that the routes took too far from the port registers' mean arrival move to another leaf net,
# and the block is routed again (flow/port_clock_eco.tcl).
$(BACKEND_BUILD)/5_3_port.odb:
	$(call begin,5_3_port) $(OPENROAD) flow/port_clock_eco.tcl |& tee $(BACKEND_LOGS)/5_3_port.log
	$(call end,5_3_port)

# The last setup and slew misses are mended by threshold voltage alone, with no wire changed.
$(BACKEND_BUILD)/5_3_vt_swap.odb:
	$(call begin,5_3_vt_swap) $(OPENROAD) flow/vt_swap.tcl |& tee $(BACKEND_LOGS)/5_3_vt_swap.log
	$(call end,5_3_vt_swap)

$(BACKEND_BUILD)/5_4_fill.odb:
	$(call begin,5_4_fill) $(OPENROAD) flow/fill.tcl |& tee $(BACKEND_LOGS)/5_4_fill.log
	$(call end,5_4_fill)

# The DEF and the netlist come from the same session as the final database.
$(BACKEND_BUILD)/6_final.odb:
	$(call begin,6_final) $(OPENROAD) flow/final.tcl |& tee $(BACKEND_LOGS)/6_final.log
	$(call end,6_final)

$(BACKEND_BUILD)/6_final.def $(BACKEND_BUILD)/6_final.v: $(BACKEND_BUILD)/6_final.odb

$(BACKEND_BUILD)/6_final.gds:
	$(call begin,6_gds) $(PYTHON_EXE) flow/gds.py $(BACKEND_BUILD)/6_final.def $@ |& tee $(BACKEND_LOGS)/6_gds.log
	$(call end,6_gds)

# REPORTS
# The project's own checks on the final database: clock arrivals at SS, TT and FF from the extracted parasitics,
# core utilization and the Vt mix. The Vt mix fails the target when it misses.
backend_reports: $(BACKEND_BUILD)/6_final.odb
	status=0; \
	for corner in SS TT FF; do \
	    CLOCK_REPORT_DB=$< CLOCK_REPORT_CORNER=$$corner CLOCK_REPORT_SPEF=$(BACKEND_BUILD)/6_final.spef \
	        $(OPENROAD) flow/clock_report.tcl |& tee $(BACKEND_BUILD)/reports/6_clock_$$corner.rpt || status=1; \
	done; \
	$(MAKE) check_utilization || status=1; \
	VT_MIX_DB=$< $(OPENROAD) flow/vt_mix.tcl |& tee $(BACKEND_BUILD)/reports/6_vt_mix.rpt || status=1; \
	exit $$status

# Core utilization of the final database against the floorplan's bound. No prerequisite, so that it reads the
# database as it stands.
.PHONY: check_utilization
check_utilization:
	UTILIZATION_DB=$(BACKEND_BUILD)/6_final.odb $(OPENROAD) flow/utilization.tcl |& \
	    tee $(BACKEND_BUILD)/reports/6_utilization.rpt

# SIGN-OFF
# The block from the committed files to GDS, every check of the sign-off command in both modes at every corner,
# then the project's own checks: scan shift through every chain of the final netlist and its reset pulse case,
# the four-state run, the clock, utilization and Vt reports, the timing record on sign-off's extraction, the power
# report and the test of the views' timing models. The hand-off views are built first, since sign-off compares
# the committed ones with them. Each verdict goes to build/signoff/verdicts.txt.
# Anything short of SIGNOFF PASS, or any own check that fails, fails the target once all have run.
.PHONY: signoff
SIGNOFF_ARGS ?=
# The grade's sign-off runs and own checks go under SIGNOFF_DIR.
SIGNOFF_DIR := $(GRADE_BUILD)/signoff
SIGNOFF_OUT := $(SIGNOFF_DIR)/$(SIGNOFF_NAME)
signoff: gds
	mkdir -p $(SIGNOFF_DIR)
	: > $(SIGNOFF_DIR)/verdicts.txt
	status=0; \
	check() { name=$$1; log=$(SIGNOFF_DIR)/$$1.log; shift; \
	    if "$$@" > $$log 2>&1; then echo "PASS $$name"; else echo "FAIL $$name (see $$log)"; status=1; fi \
	        >> $(SIGNOFF_DIR)/verdicts.txt; }; \
	check views $(MAKE) views; \
	signoff run $(SIGNOFF_CONFIG) --out $(SIGNOFF_OUT) $(SIGNOFF_ARGS) > $(SIGNOFF_DIR)/signoff.log 2>&1 || true; \
	verdict=$$(tail -1 $(SIGNOFF_DIR)/signoff.log); \
	echo "$$verdict (see $(SIGNOFF_DIR)/signoff.log)" >> $(SIGNOFF_DIR)/verdicts.txt; \
	[[ "$$verdict" == "SIGNOFF PASS "* ]] || status=1; \
	check scan_shift tests/scan/run_scan_shift.sh $(BACKEND_BUILD)/6_final.v $(BUILD)/reports/scan_chains.txt \
	    $(SIGNOFF_DIR)/scan_shift; \
	check scan_shift_reset_fault tests/scan/run_scan_shift.sh --reset-fault tests/cases/scan_reset_pulse.txt \
	    $(BACKEND_BUILD)/6_final.v $(BUILD)/reports/scan_chains.txt $(SIGNOFF_DIR)/scan_shift_reset_fault; \
	check four_state tests/four_state/run_four_state.sh $(SIGNOFF_DIR)/four_state; \
	check handshake tests/handshake/run_handshake.sh $(SIGNOFF_DIR)/handshake; \
	check backend_reports $(MAKE) backend_reports; \
	check record $(MAKE) record RECORD_SPEF=$(SIGNOFF_OUT)/parasitics/%.spef; \
	check views_power $(MAKE) views_power; \
	check model_test $(MAKE) model_test; \
	cat $(SIGNOFF_DIR)/verdicts.txt; \
	exit $$status
