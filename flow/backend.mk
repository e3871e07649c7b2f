# Scan stitching, clock tree, routing and layout

BACKEND_THREADS ?= 4
ROUTE_THREADS ?= 8
DRT_END_ITER ?= 20
BACKEND_OPENROAD := openroad -exit -no_splash -threads $(BACKEND_THREADS)
BACKEND_PYTHON := openroad -python -exit -no_splash -threads $(BACKEND_THREADS)
PYTHON_EXE ?= python3

# Chains start and end on a clock port's own net where they can (flow/scan_stitch.py), since sign-off takes the
# first and last flops as port registers of scan_in and scan_out
SCAN_END_UNGATED_ccs_pipe := 0
SCAN_END_UNGATED_ccs_top := 1

# Hold margin in ps, and how far setup may miss at global route before detailed routing is not started
HOLD_MARGIN_ccs_pipe := 10
# The top's 10 ps: flat timing of r36 read hold 2.4 ps (TT) and 3.5 ps (FF) short on paths out of u_pipe1 into the
# top's registers, and r35's 5.0 ps short into u_pipe0's inputs, where the top's own sign-off, on the pipe's
# timing views, passed them with the top's earlier 5 ps margin
HOLD_MARGIN_ccs_top := 10

# Setup slack that hold repair keeps at the tree and at global route (ps); empty lets hold repair break setup
HOLD_SETUP_MARGIN_ccs_pipe :=
HOLD_SETUP_MARGIN_ccs_top := 10

# Setup margin of the repair at global route (ps), and the signal layers' RC calibrated against r19's
# extraction (flow/route.tcl)
SETUP_MARGIN_ccs_pipe := 10
SETUP_MARGIN_ccs_top := 10
# Setup margin of the ECO stage's repair on the extracted wires (ps). The nets that a round changes are timed
# on placement estimates, which the routes that follow exceed where they detour: in a trial of the pipe with
# r36's placement, a round that ended at +10.1 ps on its estimate read -29.2 ps on its extraction.
ECO_SETUP_MARGIN_ccs_pipe := 25
ECO_SETUP_MARGIN_ccs_top := 10
GRT_RC_CALIBRATED := 1
SETUP_STOP ?= 150

# Longest wire that repair_design leaves unbuffered before the tree, in um (0: no limit). The pipe is
# 113 x 176 um; with 120 there its vote bank address lost 30 ps of setup after the tree.
MAX_WIRE_UM_ccs_pipe ?= 0
MAX_WIRE_UM_ccs_top ?= 120

# The first and last flops of the scan chains count as port registers when the tree balances them
# (flow/port_leaves.tcl)
PORT_SCAN_ccs_pipe := 0
PORT_SCAN_ccs_top := 1

# The top's strips below the band: registers a cluster and their span (half perimeter, um), a trunk buffer every
# STRIP_TAP_UM down the strip, and the clock slew at SS on the placement estimate up to which a cluster's
# buffer is kept small (the sign-off limit is 60 ps at TT)
STRIP_CLUSTER_SINKS := 16
STRIP_CLUSTER_UM := 20
STRIP_TAP_UM := 50
STRIP_SLEW_PS := 40

# Clock gates with at most this many registers drive them without a tree (0: every gate gets a tree)
SMALL_GATE_SINKS_ccs_pipe ?= 24
SMALL_GATE_SINKS_ccs_top ?= 0

# and only where its registers and the gate lie within this span (half perimeter, um; 0: any span)
SMALL_GATE_SPAN_UM_ccs_pipe ?= 12
SMALL_GATE_SPAN_UM_ccs_top ?= 0

# Global-route capacity margin, and whether to repair on the global routes and route globally again
GRT_ADJUSTMENT ?= 0.15
GRT_LAYER_ADJUSTMENTS_ccs_pipe :=
GRT_LAYER_ADJUSTMENTS_ccs_top :=
GRT_REPAIR ?= 1
# Global routes that put timing-critical nets on the low-resistance layers (flow/route.tcl gives r36's figures)
GRT_RESISTANCE_AWARE ?= 1

# Lowest layer of the clock nets' routes, and the largest gated net (half perimeter, um) left to the signal layers
CLOCK_MIN_LAYER_ccs_pipe ?= M5
CLOCK_MIN_LAYER_ccs_top ?= M5
CLOCK_LOCAL_UM_ccs_pipe ?= 10
CLOCK_LOCAL_UM_ccs_top ?= 0

# How the timing ECO routes: the dropped nets only, or every net on the kept global routes. An incremental
# route that stops on a pin without access (DRT-1231) is tried again with that pin's net dropped too, up to
# four tries, and only then is every net routed again: both of r36's top rounds stopped on an untouched
# register's SE pin and routed all 23,000 nets again; the retry, tried on r36's top and pipe, routed after
# one more try with 0 violations. The pipe routed in full from r29 to r36, since its incremental route had
# stopped with DRT-1231 in both tries on r25's layout (r26, r29, before the retry). Each full route moved
# the pipe's I1 compare by tens of picoseconds (r36: -84.8 to -107 ps after rounds that each ended at +10
# ps on their estimate), so the pipe now routes only what the round drops, as the top does, on the
# extraction of the round before.
ECO_ROUTE_ccs_pipe := incremental
ECO_ROUTE_ccs_top := incremental

# The ECO stage's own repairs after the route, on the extracted wires (flow/eco.tcl): port registers further
# than PORT_ECO_PS (ps) from the mean moved to a leaf nearer it, clock leaves over CLOCK_SLEW_TT_PS (ps at TT)
# given buffers for the pins over it or a larger driver, clock gates whose loads see more than CLOCK_GATE_SLEW_PS
# (ps at SS) sized up, and design rules repaired with DRV_MARGIN (percent). Empty: not done. The pipe
# passed sign-off without them (r33), the top did not. The pipe's slew was marginal without DRV_MARGIN: 318.1 ps
# at SS against 320 in r34's sign-off, and 8 pins at up to 326.4 ps at FF in r35's, where repair_design without
# a margin had left them, so the pipe repairs with the top's 20% too.
# The top's port registers move only past 42 ps, sign-off's limit of 5% of the period (47.15 ps) less 5 ps:
# at 30 ps, round 1 of r46 moved 4 registers whose sign-off figure on the routed top was at most 37.7 ps
# (port skew passed there), and the moved registers' leaves were routed again with twice the resistance
# (strip_cluster_44_net, 1,430 to 3,106 ohm); time_base_q[6]_reg then missed hold by 24.9 ps at SS.
# Clock slew: sign-off's limit is 60 ps at TT, and the flow's TT figure on its own extraction equalled
# sign-off's on r46's routed top (68.6 ps at list_valid[7]_reg), so the step keeps 3 ps of margin.
# Clock gates: sign-off's electrical limit of 320 ps less the 20% of DRV_MARGIN.
PORT_ECO_PS_ccs_pipe :=
PORT_ECO_PS_ccs_top := 42
CLOCK_SLEW_TT_PS_ccs_pipe :=
CLOCK_SLEW_TT_PS_ccs_top := 57
CLOCK_GATE_SLEW_PS_ccs_pipe :=
CLOCK_GATE_SLEW_PS_ccs_top := 256
# 0: the macros' clock pins keep their leaves (flow/eco.tcl gives the pipe's reason for leaf buffers of their
# own). At the top the two history SRAMs' leaf buffers were fed from strip trunks (drop_1_net, strip_tap_3_net),
# which were then routed again, and sign-off's clock and electrical checks on r46's routed top listed no
# pin of those leaves.
ECO_MACRO_LEAVES_ccs_pipe :=
ECO_MACRO_LEAVES_ccs_top := 0
DRV_MARGIN_ccs_pipe := 20
DRV_MARGIN_ccs_top := 20
# 1: the ECO reads the SDC after the extracted wires, so that its port budgets count from the register that
# sign-off would choose (flow/eco.tcl gives r34's reason); the pipe passed sign-off reading it before them
ECO_SDC_ON_WIRES_ccs_pipe :=
ECO_SDC_ON_WIRES_ccs_top := 1
# 1: the clock nets that the ECO's clock steps change are routed again on the clock layers (CLOCK_MIN_LAYER up),
# in an incremental global route of their own (flow/eco.tcl gives r42's reason). The top sizes clock leaf
# drivers up; in r42 a leaf so changed went from M6 to M2 and failed sign-off's clock slew. The pipe's only
# clock step gives its macros' clock pins leaf buffers 6 um away, and its clock checks passed in r42
# without this; it is left off there so that the pipe's ECO runs as in r42.
ECO_CLOCK_LAYERS_ccs_pipe :=
ECO_CLOCK_LAYERS_ccs_top := 1

PIPE_LATENCY := $(PIPE)/clock_latency.tcl
PIPE_HANDOFF := $(PIPE)/views
PIPE_HANDOFF_VIEWS := $(addprefix $(PIPE_HANDOFF)/ccs_pipe, .lef _slow.lib _typical.lib _fast.lib)

# The top reads the routed pipe's views through a folder laid out as the floorplan expects
TOP_VIEW_ROOT := $(BUILD)/backend/top_views

export PYTHON_EXE

backend = DESIGN=$* OUT_DIR=$(BUILD)/$* MAX_LAYER=$(MAX_LAYER_$*) SDC_FILE=constraints/$*_func.sdc \
  THREADS=$(BACKEND_THREADS) HOLD_MARGIN=$(HOLD_MARGIN_$*) HOLD_SETUP_MARGIN=$(HOLD_SETUP_MARGIN_$*) SETUP_STOP=$(SETUP_STOP) MAX_WIRE_UM=$(MAX_WIRE_UM_$*) SMALL_GATE_SINKS=$(SMALL_GATE_SINKS_$*) SMALL_GATE_SPAN_UM=$(SMALL_GATE_SPAN_UM_$*) \
  GRT_ADJUSTMENT=$(GRT_ADJUSTMENT) GRT_LAYER_ADJUSTMENTS="$(GRT_LAYER_ADJUSTMENTS_$*)" GRT_REPAIR=$(GRT_REPAIR) GRT_RESISTANCE_AWARE=$(GRT_RESISTANCE_AWARE) SETUP_MARGIN=$(SETUP_MARGIN_$*) GRT_RC_CALIBRATED=$(GRT_RC_CALIBRATED) CLOCK_MIN_LAYER=$(CLOCK_MIN_LAYER_$*) CLOCK_LOCAL_UM=$(CLOCK_LOCAL_UM_$*) \
  SCAN_END_UNGATED=$(SCAN_END_UNGATED_$*) PORT_SCAN=$(PORT_SCAN_$*) \
  PORT_ECO_PS=$(PORT_ECO_PS_$*) CLOCK_SLEW_TT_PS=$(CLOCK_SLEW_TT_PS_$*) CLOCK_GATE_SLEW_PS=$(CLOCK_GATE_SLEW_PS_$*) ECO_MACRO_LEAVES=$(ECO_MACRO_LEAVES_$*) DRV_MARGIN=$(DRV_MARGIN_$*) ECO_SDC_ON_WIRES=$(ECO_SDC_ON_WIRES_$*) ECO_CLOCK_LAYERS=$(ECO_CLOCK_LAYERS_$*) \
  STRIP_CLUSTER_SINKS=$(STRIP_CLUSTER_SINKS) STRIP_CLUSTER_UM=$(STRIP_CLUSTER_UM) STRIP_TAP_UM=$(STRIP_TAP_UM) STRIP_SLEW_PS=$(STRIP_SLEW_PS) \
  PIPE_LATENCY=$(PIPE_LATENCY) PIPE_LEF=$(PIPE_HANDOFF)/ccs_pipe.lef PIPE_GDS=$(PIPE)/6_final.gds \
  $(if $(filter ccs_top,$*),BUILD_DIR=$(TOP_VIEW_ROOT))

.PHONY: scan-pipe cts-pipe route-pipe final-pipe views-pipe skew-pipe
.PHONY: scan-top cts-top route-top final-top skew-top eco-pipe eco-top

eco-pipe: $(PIPE)/$(FINISH_FROM_ccs_pipe).odb
eco-top: $(TOP)/8_eco.odb

scan-pipe: $(PIPE)/6_scan.odb
cts-pipe: $(PIPE)/7_cts.odb
route-pipe: $(PIPE)/8_route.odb
final-pipe: $(PIPE)/6_final.gds
views-pipe: $(PIPE_HANDOFF_VIEWS)
skew-pipe: $(PIPE)/6_final_skew.rpt

scan-top: $(TOP)/6_scan.odb
cts-top: $(TOP)/7_cts.odb
route-top: $(TOP)/8_route.odb
final-top: $(TOP)/6_final.gds
skew-top: $(TOP)/6_final_skew.rpt

# Content stamps of the back-end stages, settings included
INPUTS_scan_ccs_pipe := flow/scan_stitch.py
INPUTS_scan_ccs_top := flow/scan_stitch.py setting:SCAN_END_UNGATED=$(SCAN_END_UNGATED_ccs_top)
INPUTS_cts_ccs_pipe := flow/cts.tcl flow/port_leaves.tcl flow/clock_util.tcl flow/skew.tcl flow/platform.tcl constraints/ccs_pipe_func.sdc setting:HOLD_MARGIN=$(HOLD_MARGIN_ccs_pipe) setting:GATE_CLONE=$(GATE_CLONE) setting:MAX_WIRE_UM=$(MAX_WIRE_UM_ccs_pipe) setting:SMALL_GATE_SINKS=$(SMALL_GATE_SINKS_ccs_pipe)/$(SMALL_GATE_SPAN_UM_ccs_pipe)
INPUTS_cts_ccs_top := flow/cts.tcl flow/port_leaves.tcl flow/clock_util.tcl flow/skew.tcl flow/platform.tcl constraints/ccs_top_func.sdc setting:HOLD_MARGIN=$(HOLD_MARGIN_ccs_top) setting:GATE_CLONE=$(GATE_CLONE) setting:MAX_WIRE_UM=$(MAX_WIRE_UM_ccs_top) setting:SMALL_GATE_SINKS=$(SMALL_GATE_SINKS_ccs_top)/$(SMALL_GATE_SPAN_UM_ccs_top) setting:PORT_SCAN=$(PORT_SCAN_ccs_top) setting:HOLD_SETUP_MARGIN=$(HOLD_SETUP_MARGIN_ccs_top) setting:STRIP=$(STRIP_CLUSTER_SINKS)/$(STRIP_CLUSTER_UM)/$(STRIP_TAP_UM)/$(STRIP_SLEW_PS)
INPUTS_route_ccs_pipe := flow/route.tcl flow/platform.tcl constraints/ccs_pipe_func.sdc setting:GRT=$(GRT_ADJUSTMENT)/$(GRT_LAYER_ADJUSTMENTS_ccs_pipe)/$(CLOCK_MIN_LAYER_ccs_pipe)/$(CLOCK_LOCAL_UM_ccs_pipe)/$(GRT_REPAIR)/$(SETUP_STOP)/$(ROUTE_THREADS)/$(DRT_END_ITER)/$(SETUP_MARGIN_ccs_pipe)/$(GRT_RC_CALIBRATED) setting:GRT_REPAIR_DRV=$(GRT_RESISTANCE_AWARE)/$(DRV_MARGIN_ccs_pipe)
INPUTS_route_ccs_top := flow/route.tcl flow/platform.tcl constraints/ccs_top_func.sdc setting:GRT=$(GRT_ADJUSTMENT)/$(GRT_LAYER_ADJUSTMENTS_ccs_top)/$(CLOCK_MIN_LAYER_ccs_top)/$(CLOCK_LOCAL_UM_ccs_top)/$(GRT_REPAIR)/$(SETUP_STOP)/$(ROUTE_THREADS)/$(DRT_END_ITER)/$(SETUP_MARGIN_ccs_top)/$(GRT_RC_CALIBRATED) setting:GRT_REPAIR_DRV=$(GRT_RESISTANCE_AWARE)/$(DRV_MARGIN_ccs_top) setting:HOLD_SETUP_MARGIN=$(HOLD_SETUP_MARGIN_ccs_top)
INPUTS_eco_ccs_pipe := flow/eco.tcl flow/eco_route.tcl flow/access_nets.tcl flow/platform.tcl flow/clock_util.tcl setting:ECO=$(ROUTE_THREADS)/$(DRT_END_ITER)/$(ECO_SETUP_MARGIN_ccs_pipe)/$(ECO_ROUTE_ccs_pipe) setting:ECO_REPAIR=$(DRV_MARGIN_ccs_pipe)/$(GRT_RESISTANCE_AWARE)
INPUTS_eco_ccs_top := flow/eco.tcl flow/eco_route.tcl flow/access_nets.tcl flow/platform.tcl flow/clock_util.tcl flow/port_leaves.tcl flow/clock_slew_tt.tcl setting:ECO=$(ROUTE_THREADS)/$(DRT_END_ITER)/$(ECO_SETUP_MARGIN_ccs_top)/$(ECO_ROUTE_ccs_top)/$(HOLD_SETUP_MARGIN_ccs_top) setting:ECO_REPAIR=$(PORT_ECO_PS_ccs_top)/$(CLOCK_SLEW_TT_PS_ccs_top)/$(CLOCK_GATE_SLEW_PS_ccs_top)/$(ECO_MACRO_LEAVES_ccs_top)/$(DRV_MARGIN_ccs_top)/$(ECO_SDC_ON_WIRES_ccs_top)/$(GRT_RESISTANCE_AWARE) setting:ECO_CLOCK_LAYERS=$(ECO_CLOCK_LAYERS_ccs_top)
INPUTS_final_ccs_pipe = flow/finish.tcl flow/route_picture.py flow/platform.tcl setting:FINISH_FROM=$(FINISH_FROM_ccs_pipe)
INPUTS_final_ccs_top = flow/finish.tcl flow/route_picture.py flow/platform.tcl setting:FINISH_FROM=$(FINISH_FROM_ccs_top)
INPUTS_skew := flow/skew.tcl flow/clock_util.tcl flow/platform.tcl
INPUTS_views := flow/views.tcl flow/platform.tcl constraints/ccs_pipe_func.sdc
GATE_CLONE ?= 0

# Scan chains by location
$(BUILD)/%/6_scan.odb: $(BUILD)/%/5_place.odb $(STAMPS)/scan_%.sha
	$(backend) IN_DB=$< OUT_DB=$@ $(BACKEND_PYTHON) flow/scan_stitch.py > $(@D)/scan_stitch.log 2>&1 \
	  || (tail -20 $(@D)/scan_stitch.log; exit 1)
	grep "^scan:" $(@D)/scan_stitch.log

# Clock tree, repair and skew
$(BUILD)/%/7_cts.odb: $(BUILD)/%/6_scan.odb $(STAMPS)/cts_%.sha
	$(backend) GATE_CLONE=$(GATE_CLONE) IN_DB=$< OUT_DB=$@ $(BACKEND_OPENROAD) flow/cts.tcl > $(@D)/cts.log 2>&1 \
	  || (tail -20 $(@D)/cts.log; exit 1)
	grep "^cts:" $(@D)/cts.log | grep -v " on leaf "
	$(backend) IN_DB=$@ SKEW_REPORT=$(@D)/7_cts_skew.rpt $(BACKEND_OPENROAD) flow/skew.tcl > $(@D)/7_cts_skew.log 2>&1 \
	  || (tail -20 $(@D)/7_cts_skew.log; exit 1)

# The top is floorplanned round the routed pipe's views, and its tree needs the routed pipe's insertion. The
# placed pipe's abstract differs from the routed pipe's LEF in its obstructions (r17), so a top placed on it
# does not match the pipe that it holds.
$(TOP)/2_floorplan.odb: $(PIPE_HANDOFF_VIEWS) | $(TOP_VIEW_ROOT)/ccs_pipe/abstract
$(TOP)/7_cts.odb: $(PIPE_LATENCY) $(PIPE_HANDOFF_VIEWS) | $(TOP_VIEW_ROOT)/ccs_pipe/abstract

$(TOP_VIEW_ROOT)/ccs_pipe/abstract:
	mkdir -p $(@D)
	ln -sfn $(abspath $(PIPE_HANDOFF)) $@

# Global and detailed routing
$(BUILD)/%/8_route.odb: $(BUILD)/%/7_cts.odb $(STAMPS)/route_%.sha
	$(backend) THREADS=$(ROUTE_THREADS) DRT_END_ITER=$(DRT_END_ITER) IN_DB=$< OUT_DB=$@ openroad -exit -no_splash -threads $(ROUTE_THREADS) flow/route.tcl > $(@D)/route.log 2>&1 \
	  || (tail -20 $(@D)/route.log; exit 1)
	grep "^route:\|GRT-0096\|DRT-0198" $(@D)/route.log

# Timing ECO on the routed database, for the last violations. The repair and the detailed route run in
# sessions of their own. The route reroutes the touched nets and their neighbours, and if that stops on a pin
# without access (DRT-1231) it routes every net again on the kept global routes.

# A repair session stopped by a signal (r40: a segmentation fault in buffer removal) runs once more without
# buffer removal; its first log is kept as NAME_signal.log.
eco_round = rm -f $(@D)/$(1)_route_*.log $(@D)/$(1)_signal.log; \
	repair() { $(backend) SETUP_MARGIN=$(ECO_SETUP_MARGIN_$*) THREADS=$(ROUTE_THREADS) DRT_END_ITER=$(DRT_END_ITER) IN_DB=$< OUT_DB=$@ \
	  REPAIRED_DB=$(@D)/$(1)_repaired.odb ECO_SKIP_BUFFER_REMOVAL=$$1 openroad -exit -no_splash -threads $(ROUTE_THREADS) flow/eco.tcl \
	  > $(@D)/$(1).log 2>&1; }; \
	repair 0 || { status=$$?; tail -20 $(@D)/$(1).log; [ $$status -gt 128 ] || exit 1; \
	  mv $(@D)/$(1).log $(@D)/$(1)_signal.log; \
	  echo "eco: repair stopped by signal $$((status - 128)), run again without buffer removal"; \
	  repair 1 || { tail -20 $(@D)/$(1).log; exit 1; }; }; \
	grep "^eco:" $(@D)/$(1).log; \
	route() { $(backend) THREADS=$(ROUTE_THREADS) DRT_END_ITER=$(DRT_END_ITER) IN_DB=$(@D)/$(1)_repaired.odb OUT_DB=$@ \
	  ECO_ROUTE=$$1 ACCESS_LOGS="$$2" openroad -exit -no_splash -threads $(ROUTE_THREADS) flow/eco_route.tcl > $$3 2>&1; }; \
	log=; \
	if [ $(ECO_ROUTE_$*) = incremental ]; then \
	  logs=; for try in 1 2 3 4; do \
	    try_log=$(@D)/$(1)_route_incremental_$$try.log; \
	    if route incremental "$$logs" $$try_log; then log=$$try_log; break; fi; \
	    grep "DRT-1231" $$try_log || { tail -20 $$try_log; exit 1; }; \
	    logs="$$logs $$try_log"; \
	  done; \
	  [ -n "$$log" ] || echo "eco: 4 incremental tries stopped on pin access, every net routed again"; \
	fi; \
	if [ -z "$$log" ]; then \
	  route full "" $(@D)/$(1)_route_full.log || { tail -20 $(@D)/$(1)_route_full.log; exit 1; }; \
	  log=$(@D)/$(1)_route_full.log; \
	fi; \
	grep "^eco:" $$log

$(BUILD)/%/8_eco.odb: $(BUILD)/%/8_route.odb $(STAMPS)/eco_%.sha
	@$(call eco_round,eco)

# A second round of the ECO on the first one's extraction. The first round times the nets that it reroutes
# on their global routes, which read 23 ps better than sign-off's extraction on the I1 compare of r23.
$(BUILD)/%/8_eco2.odb: $(BUILD)/%/8_eco.odb $(STAMPS)/eco_%.sha
	@$(call eco_round,eco2)

# Fill, final database, DEF, GDS and the routed picture without the supply routing, from the routed database
# or its ECO
# A third round on the second one's extraction. r34's pipe, the flow of r33 rebuilt on another machine, left
# its second round at -3.7 ps on the I1 compare (r33: +6.7 ps), since each round routes every net again.
$(BUILD)/%/8_eco3.odb: $(BUILD)/%/8_eco2.odb $(STAMPS)/eco_%.sha
	@$(call eco_round,eco3)

FINISH_FROM_ccs_pipe ?= 8_eco3
# The top takes a third round too: in a trial of the top of r36 with the flow of 7292e92, round 2 left 4 pins
# of a 29-load net (load_slew9948, rerouted as a neighbour) at up to 322.1 ps of slew at SS against 320 ps,
# where round 1 had left 297.1 ps
FINISH_FROM_ccs_top ?= 8_eco3
.SECONDEXPANSION:
$(BUILD)/%/6_final.gds: $(BUILD)/%/$$(FINISH_FROM_$$*).odb $(STAMPS)/final_%.sha
	$(backend) IN_DB=$< $(BACKEND_OPENROAD) flow/finish.tcl > $(@D)/finish.log 2>&1 \
	  || (tail -20 $(@D)/finish.log; exit 1)
	grep "^finish:" $(@D)/finish.log
	QT_QPA_PLATFORM=offscreen klayout -zz -r flow/route_picture.py -rd def_file=$(@D)/6_final.def -rd png_file=$(@D)/6_final.png \
	  | grep "^picture:"

$(BUILD)/%/6_final.odb: $(BUILD)/%/6_final.gds
	test -f $@

$(TOP)/6_final.gds: $(PIPE)/6_final.gds

# Skew and insertion of the final layout; the pipe's also gives the top its insertion
$(BUILD)/%/6_final_skew.rpt: $(BUILD)/%/6_final.odb $(STAMPS)/skew_%.sha
	$(backend) IN_DB=$< SKEW_REPORT=$@ LATENCY_FILE=$(PIPE_LATENCY) $(BACKEND_OPENROAD) flow/skew.tcl > $(@D)/6_final_skew.log 2>&1 \
	  || (tail -20 $(@D)/6_final_skew.log; exit 1)

$(PIPE_LATENCY): $(PIPE)/6_final_skew.rpt
	test -f $@

# Hand-off views of the routed pipe, one corner a session (folder of the level, view, corner)
pipe_view = mkdir -p $(@D) && DESIGN=ccs_pipe OUT_DIR=$(1) VIEW_DIR=$(@D) VIEW=$(2) $(if $(3),CORNERS=$(3)) \
  SDC_FILE=constraints/ccs_pipe_func.sdc THREADS=$(BACKEND_THREADS) $(BACKEND_OPENROAD) flow/views.tcl \
  > $(1)/views_$(2).log 2>&1 || (tail -20 $(1)/views_$(2).log; exit 1)

$(PIPE_HANDOFF)/ccs_pipe.lef: $(PIPE)/6_final.odb $(STAMPS)/views_ccs_pipe.sha
	$(call pipe_view,$(PIPE),lef)

$(PIPE_HANDOFF)/ccs_pipe_%.lib: $(PIPE)/6_final.odb $(STAMPS)/views_ccs_pipe.sha
	$(call pipe_view,$(PIPE),$*,$(CORNER_$*))
