# Vyatka-CCS implementation flow

BUILD ?= build
THREADS ?= 8
PIPE_RTL := $(shell python3 -c "import json; print(' '.join(json.load(open('designs/ccs_pipe.json'))['files']))")
ALL_RTL := $(shell python3 -c "import json; print(' '.join(json.load(open('design.json'))['files']))")
TOP_RTL := $(filter-out $(PIPE_RTL),$(ALL_RTL)) rtl/ccs_pipe.sv

OPENROAD := openroad -exit -no_splash -threads $(THREADS)
OPENROAD_PYTHON := openroad -python -exit -no_splash -threads $(THREADS)

# Floorplan and routing settings by level
UTILIZATION := 0.54
PLACE_DENSITY := 0.60
MAX_LAYER_ccs_pipe := M6
MAX_LAYER_ccs_top := M7
PICTURE_SCALE_ccs_pipe := 5
PICTURE_SCALE_ccs_top := 2

# Spares as a share of the final cell area, and how much the other cells grow after placement (tree,
# strips, hold repair, ECO). r28's top grew 1.20 times (3,218.7 to 3,854.9 um2), so 3.3% keeps 3% until
# 1.32 times. The pipe keeps its share of 3.6% of the placed logic (flow/spares.py).
SPARE_FINAL_SHARE_ccs_pipe :=
SPARE_FINAL_SHARE_ccs_top := 0.033
SPARE_GROWTH_ccs_pipe :=
SPARE_GROWTH_ccs_top := 1.20

# Register arrays laid out as one block a clock gate (flow/array_place.tcl): the gates' names, the gate's
# cell, and the block as registers a row x blocks a grid row. The pipe's threshold array has 128 entries of
# 20 registers, one to each value of the queue's low three bits in a grid row.
ARRAY_GATES_ccs_pipe := *g_threshold*u_entry_gate*
ARRAY_GATES_ccs_top :=
ARRAY_GATE_CELL := ICGx4_ASAP7_75t_L
ARRAY_BLOCK := 3x8

# Registers placed beside the block pin that each drives (flow/gplace.tcl): the top's per-pipe resets
PIN_REGISTERS_ccs_pipe :=
PIN_REGISTERS_ccs_top := pipe_rst_n*_reg

export FLOW_HOME THREADS UTILIZATION PLACE_DENSITY
export BUILD_DIR := $(BUILD)

PIPE := $(BUILD)/ccs_pipe
TOP := $(BUILD)/ccs_top
PIPE_VIEWS := $(addprefix $(PIPE)/abstract/ccs_pipe, .lef _slow.lib _typical.lib _fast.lib)
CORNER_slow := ss
CORNER_typical := tt
CORNER_fast := ff

stage = DESIGN=$* OUT_DIR=$(BUILD)/$* MAX_LAYER=$(MAX_LAYER_$*) SDC_FILE=constraints/$*_func.sdc \
  ARRAY_GATES="$(ARRAY_GATES_$*)" ARRAY_GATE_CELL=$(ARRAY_GATE_CELL) ARRAY_BLOCK=$(ARRAY_BLOCK) \
  PIN_REGISTERS="$(PIN_REGISTERS_$*)" \
  SPARE_FINAL_SHARE=$(SPARE_FINAL_SHARE_$*) SPARE_GROWTH=$(SPARE_GROWTH_$*) \
  $(if $(filter ccs_top,$*),BUILD_DIR=$(TOP_VIEW_ROOT))

# Content stamps, so that a stage is redone when its inputs change and not when their dates do
STAMPS := $(BUILD)/stamps
INPUTS_synth_ccs_pipe := $(PIPE_RTL) flow/synth.tcl flow/clock_gate_map.v
INPUTS_synth_ccs_top := $(TOP_RTL) flow/synth.tcl flow/clock_gate_map.v
INPUTS_floorplan := flow/floorplan.py flow/scan.py flow/platform.tcl
INPUTS_pdn := flow/pdn.tcl flow/platform.tcl
INPUTS_gplace_ccs_pipe := flow/gplace.tcl flow/array_place.tcl flow/platform.tcl constraints/ccs_pipe_func.sdc setting:ARRAY=$(ARRAY_GATES_ccs_pipe)/$(ARRAY_GATE_CELL)/$(ARRAY_BLOCK) setting:PIN_REGISTERS=$(PIN_REGISTERS_ccs_pipe)
INPUTS_gplace_ccs_top := flow/gplace.tcl flow/array_place.tcl flow/platform.tcl constraints/ccs_top_func.sdc setting:ARRAY=$(ARRAY_GATES_ccs_top) setting:PIN_REGISTERS=$(PIN_REGISTERS_ccs_top)
INPUTS_place_ccs_pipe := flow/place.py flow/spares.py flow/report.tcl flow/platform.tcl flow/unit_picture.py flow/picture_png.py constraints/ccs_pipe_func.sdc
INPUTS_place_ccs_top := flow/place.py flow/spares.py flow/report.tcl flow/platform.tcl flow/unit_picture.py flow/picture_png.py constraints/ccs_top_func.sdc setting:SPARES=$(SPARE_FINAL_SHARE_ccs_top)/$(SPARE_GROWTH_ccs_top)
INPUTS_abstract := flow/abstract_lef.tcl flow/timing_model.tcl flow/platform.tcl constraints/ccs_pipe_func.sdc

$(STAMPS)/%.sha: FORCE
	@python3 flow/stamp.py $@ $(or $(INPUTS_$*),$(INPUTS_$(firstword $(subst _ccs, ccs,$*))))

.PHONY: FORCE
FORCE:

.PHONY: synth-pipe floorplan-pipe pdn-pipe gplace-pipe place-pipe abstract-pipe
.PHONY: synth-top floorplan-top pdn-top gplace-top place-top check-floorplan clean

synth-pipe: $(PIPE)/1_synth.v
floorplan-pipe: $(PIPE)/2_floorplan.odb
pdn-pipe: $(PIPE)/3_pdn.odb
gplace-pipe: $(PIPE)/4_gplace.odb
place-pipe: $(PIPE)/5_place.odb
abstract-pipe: $(PIPE_VIEWS)

synth-top: $(TOP)/1_synth.v
floorplan-top: $(TOP)/2_floorplan.odb
pdn-top: $(TOP)/3_pdn.odb
gplace-top: $(TOP)/4_gplace.odb
place-top: $(TOP)/5_place.odb

# Synthesis
$(BUILD)/%/1_synth.v: $(STAMPS)/synth_%.sha
	mkdir -p $(@D)
	$(stage) RTL_DIR=rtl yosys -q -l $(@D)/synth.log -c flow/synth.tcl
	grep -A3 "Number of cells" $(@D)/synth_stat.rpt | head -4

# Floorplan, scan flops and pins
$(BUILD)/%/2_floorplan.odb: $(BUILD)/%/1_synth.v $(STAMPS)/floorplan_%.sha
	$(stage) $(OPENROAD_PYTHON) flow/floorplan.py > $(@D)/floorplan.log 2>&1 || (tail -20 $(@D)/floorplan.log; exit 1)
	grep "^floorplan:\|^scan:" $(@D)/floorplan.log

# The top is floorplanned, placed and routed round the routed pipe's views (flow/backend.mk)

# Taps and power grid
$(BUILD)/%/3_pdn.odb: $(BUILD)/%/2_floorplan.odb $(STAMPS)/pdn_%.sha
	$(stage) $(OPENROAD) flow/pdn.tcl > $(@D)/pdn.log 2>&1 || (tail -20 $(@D)/pdn.log; exit 1)
	grep "TAP-\|PSM-" $(@D)/pdn.log

# Global placement
$(BUILD)/%/4_gplace.odb: $(BUILD)/%/3_pdn.odb $(STAMPS)/gplace_%.sha
	$(stage) $(OPENROAD) flow/gplace.tcl > $(@D)/gplace.log 2>&1 || (tail -20 $(@D)/gplace.log; exit 1)
	grep "^constraints:\|GPL-1001\|GPL-1014" $(@D)/gplace.log

# Repair, spares, detailed placement and placed timing
$(BUILD)/%/5_place.odb: $(BUILD)/%/4_gplace.odb $(STAMPS)/place_%.sha
	$(stage) $(OPENROAD_PYTHON) flow/place.py > $(@D)/place.log 2>&1 || (tail -20 $(@D)/place.log; exit 1)
	grep "^constraints:\|^spares:\|^place:\|^timing:" $(@D)/place.log
	PIXELS_PER_UM=$(PICTURE_SCALE_$*) $(OPENROAD_PYTHON) flow/unit_picture.py $@ $(@D)/5_place.png | grep "^picture:"

# Pipe abstract for the top, one Liberty view per corner in a session of its own
$(PIPE)/abstract/ccs_pipe.lef: $(PIPE)/5_place.odb $(STAMPS)/abstract_ccs_pipe.sha
	DESIGN=ccs_pipe OUT_DIR=$(PIPE) $(OPENROAD) flow/abstract_lef.tcl > $(PIPE)/abstract_lef.log 2>&1 || (tail -20 $(PIPE)/abstract_lef.log; exit 1)

$(PIPE)/abstract/ccs_pipe_%.lib: $(PIPE)/5_place.odb $(STAMPS)/abstract_ccs_pipe.sha
	mkdir -p $(@D)
	DESIGN=ccs_pipe OUT_DIR=$(PIPE) CORNERS=$(CORNER_$*) SDC_FILE=constraints/ccs_pipe_func.sdc \
	  $(OPENROAD) flow/timing_model.tcl > $(PIPE)/timing_model_$*.log 2>&1 || (tail -20 $(PIPE)/timing_model_$*.log; exit 1)

# Floorplan and scan targets on the placed levels
check-floorplan: $(PIPE)/5_place.odb
	$(OPENROAD_PYTHON) flow/check_floorplan.py $(PIPE)/5_place.odb ccs_pipe $(UTILIZATION) $(MAX_LAYER_ccs_pipe)
	if [ -f $(TOP)/5_place.odb ]; then \
	  $(OPENROAD_PYTHON) flow/check_floorplan.py $(TOP)/5_place.odb ccs_top $(UTILIZATION) $(MAX_LAYER_ccs_top); \
	fi

# Pictures for the documents: each level placed by unit with its pins, and routed without its supply routing.
# doc/images holds copies, named by the run that made them.
PICTURES := $(BUILD)/pictures
.PHONY: pictures
pictures:
	test -f $(PIPE)/6_final.odb || (echo "pictures: build the routed pipe first (make final-pipe)"; exit 1)
	mkdir -p $(PICTURES)
	for level in ccs_pipe ccs_top; do \
	  if [ -f $(BUILD)/$$level/6_final.odb ]; then \
	    PIXELS_PER_UM=$$(test $$level = ccs_pipe && echo 4 || echo 1.5) $(OPENROAD_PYTHON) flow/unit_picture.py \
	      $(BUILD)/$$level/6_final.odb $(PICTURES)/$${level}_units.png | grep "^picture:" || exit 1; \
	    QT_QPA_PLATFORM=offscreen klayout -zz -r flow/route_picture.py -rd def_file=$(BUILD)/$$level/6_final.def \
	      -rd png_file=$(PICTURES)/$${level}_signal_routes.png -rd width=900 | grep "^picture:" || exit 1; \
	  fi; \
	done

clean:
	rm -rf $(PIPE) $(TOP)

include flow/backend.mk
include eco/eco.mk
include flow/handoff.mk
include flow/signoff.mk
include ci.mk

.SECONDARY:
.DELETE_ON_ERROR:
