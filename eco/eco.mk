# Revision B: patches of the frozen RTL and bench, applied to a copy

REV_B := $(BUILD)/rev_b
REV_B_RTL_PATCHES := eco/rtl.patch
REV_B_TB_PATCHES := eco/tb.patch
REV_B_SIGNOFF := $(REV_B)/signoff
REV_B_CORES ?= 3
VERILATOR_VOTE := verilator --binary --timing -Wno-fatal -Wno-lint -Wno-style -j $(REV_B_CORES)

.PHONY: rev-b-rtl rev-b-bench rev-b-bench-pipe rev-b-a-tests rev-b-vote-unit rev-b-function

rev-b-rtl: $(REV_B)/design.json

# Copy rtl/ and tb/ and apply the patches. Any hunk that does not apply exactly stops the target. The copy is
# made again when a source, a patch or a design description changes.
INPUTS_rev_b_rtl = $(sort $(shell find rtl tb -type f)) $(REV_B_RTL_PATCHES) $(REV_B_TB_PATCHES) eco/rev_b_design.py \
  design.json designs/ccs_pipe.json

$(REV_B)/design.json: $(STAMPS)/rev_b_rtl.sha
	rm -rf $(REV_B)/rtl $(REV_B)/tb $(REV_B)/tb_a $@
	mkdir -p $(REV_B)
	cp -r rtl tb $(REV_B)/
	cp -r tb $(REV_B)/tb_a
	for patch in $(REV_B_RTL_PATCHES) $(REV_B_TB_PATCHES); do \
	  echo "rev-b: applying $$patch"; \
	  patch -p1 -d $(REV_B) --batch --forward --fuzz=0 --no-backup-if-mismatch -r - < $$patch || exit 1; \
	done
	python3 eco/rev_b_design.py designs/ccs_pipe.json $(REV_B) > $(REV_B)/ccs_pipe.json
	python3 eco/rev_b_design.py design.json $(REV_B) --bench $(REV_B)/tb_a --a-runs > $(REV_B)/design_a_tests.json
	python3 eco/rev_b_design.py design.json $(REV_B) > $@.tmp
	mv $@.tmp $@
	@echo "rev-b: patched copy in $(REV_B)"

# Revision B's bench on revision B's RTL, at the top and with the pipe as its instance
rev-b-bench: rev-b-rtl
	signoff run signoff/ccs_top_b_function.toml --only design,bench -j $(REV_B_CORES) \
	  -D rev_b=$(REV_B) --out $(REV_B_SIGNOFF)/bench_top

rev-b-bench-pipe: rev-b-rtl
	signoff run signoff/ccs_pipe_b_function.toml --only design,bench -j $(REV_B_CORES) \
	  -D rev_b=$(REV_B) --out $(REV_B_SIGNOFF)/bench_pipe

# Revision A's bench on revision B's RTL. The vote run checks a stale miss by revision A's rule, so
# it must fail here and every other run must pass. The verdict comes from the expected outcomes.
REV_B_A_FAILS := test=vote

rev-b-a-tests: rev-b-rtl
	-signoff run signoff/ccs_top_b_function.toml --only bench -j $(REV_B_CORES) \
	  -D rev_b=$(REV_B) -D design_file=design_a_tests.json --out $(REV_B_SIGNOFF)/a_tests
	python3 eco/expect_runs.py $(REV_B_SIGNOFF)/a_tests/report.json --fail $(REV_B_A_FAILS)

# Cycle-exact vote cases on the vote pipeline alone
rev-b-vote-unit: rev-b-rtl
	rm -rf $(REV_B)/vote_unit
	cd $(REV_B) && $(VERILATOR_VOTE) --top-module ccs_vote_tb -Mdir vote_unit \
	  tb/ccs_vote_tb.sv rtl/ccs_vote.sv rtl/ccs_hash.sv rtl/ccs_vote_bank.sv rtl/ccs_clock_gate.sv \
	  $(CURDIR)/rtl/macros/fakeregfile_128x64.sv > vote_unit.log 2>&1 || (tail -20 vote_unit.log; exit 1)
	$(REV_B)/vote_unit/Vccs_vote_tb | tee $(REV_B)/vote_unit_run.log
	grep -q "^BENCH PASS" $(REV_B)/vote_unit_run.log && ! grep -q "^MISMATCH" $(REV_B)/vote_unit_run.log

rev-b-function: rev-b-vote-unit rev-b-bench rev-b-bench-pipe rev-b-a-tests
	@echo "rev-b: vote pipeline bench, top and pipe bench runs, and revision A's runs on revision B as expected"

# Revision B's pipe: its RTL synthesized, and the metal-only ECO on revision A's routed pipe, finished to
# GDS, netlist and SPEF with revision A's fill, and its views for revision B's top
REV_B_PIPE := $(REV_B)/ccs_pipe
REV_B_PIPE_SYNTH := $(REV_B)/synth_ccs_pipe
REV_B_PIPE_VIEWS := $(REV_B_PIPE)/views
REV_B_PIPE_VIEW_FILES := $(addprefix $(REV_B_PIPE_VIEWS)/ccs_pipe, .lef _slow.lib _typical.lib _fast.lib)
REV_B_TOP := $(REV_B)/ccs_top
REV_B_TOP_VIEW_ROOT := $(BUILD)/backend/top_views_b
.PHONY: rev-b-synth-pipe eco-b-pipe final-b-pipe views-b-pipe

rev-b-synth-pipe: $(REV_B_PIPE_SYNTH)/1_synth.v
eco-b-pipe: $(REV_B_PIPE)/6_final.gds
final-b-pipe: $(REV_B_PIPE)/6_final.gds
views-b-pipe: $(REV_B_PIPE_VIEW_FILES)

INPUTS_rev_b_synth := flow/synth.tcl flow/clock_gate_map.v
INPUTS_eco_b_ccs_pipe := flow/eco_b_pipe.tcl flow/eco_b_route.tcl flow/eco_b_detail.tcl flow/access_nets.tcl flow/platform.tcl constraints/ccs_pipe_func.sdc
INPUTS_final_b := flow/finish.tcl flow/route_picture.py flow/platform.tcl
INPUTS_views_b := $(INPUTS_views)

$(REV_B)/synth_%/1_synth.v: $(REV_B)/design.json $(STAMPS)/rev_b_synth_%.sha
	mkdir -p $(@D)
	DESIGN=$* OUT_DIR=$(@D) RTL_DIR=$(REV_B)/rtl yosys -q -l $(@D)/synth.log -c flow/synth.tcl
	grep -A3 "Number of cells" $(@D)/synth_stat.rpt | head -4

# The detailed route of an ECO's touched nets, in sessions of its own (flow/eco_b_detail.tcl). A try that
# stops on pins without access (DRT-1231) is followed by one that also reroutes those pins' nets; any other
# stop, or a fourth such stop, fails the stage.
eco_b_detail = logs=; for try in 1 2 3 4; do \
	  DESIGN=$(1) OUT_DIR=$(@D) IN_DB=$(@D)/8_eco_b_edit.odb OUT_DB=$@ ACCESS_LOGS="$$logs" $(2) \
	    MAX_LAYER=$(MAX_LAYER_$(1)) CLOCK_MIN_LAYER=$(CLOCK_MIN_LAYER_$(1)) DRT_END_ITER=$(DRT_END_ITER) THREADS=$(ROUTE_THREADS) \
	    openroad -exit -no_splash -threads $(ROUTE_THREADS) flow/eco_b_detail.tcl > $(@D)/eco_b_detail_$$try.log 2>&1 \
	    && { grep "^eco_b:" $(@D)/eco_b_detail_$$try.log; break; }; \
	  grep "DRT-1231" $(@D)/eco_b_detail_$$try.log || { tail -20 $(@D)/eco_b_detail_$$try.log; exit 1; }; \
	  if [ $$try = 4 ]; then echo "eco_b: the detailed route stopped on pin access in 4 tries"; exit 1; fi; \
	  logs="$$logs $(@D)/eco_b_detail_$$try.log"; \
	done

# The pipe's ECO routes on the layers and margin of revision A's routing stage
$(REV_B_PIPE)/8_eco_b.odb: $(PIPE)/6_final.odb $(STAMPS)/eco_b_ccs_pipe.sha
	mkdir -p $(@D)
	DESIGN=ccs_pipe OUT_DIR=$(@D) IN_DB=$< OUT_DB=$(@D)/8_eco_b_edit.odb SDC_FILE=constraints/ccs_pipe_func.sdc \
	  MAX_LAYER=$(MAX_LAYER_ccs_pipe) CLOCK_MIN_LAYER=$(CLOCK_MIN_LAYER_ccs_pipe) GRT_ADJUSTMENT=$(GRT_ADJUSTMENT) \
	  THREADS=$(ROUTE_THREADS) openroad -exit -no_splash -threads $(ROUTE_THREADS) flow/eco_b_pipe.tcl > $(@D)/eco_b.log 2>&1 \
	  || (tail -20 $(@D)/eco_b.log; exit 1)
	grep "^eco_b:" $(@D)/eco_b.log
	@$(call eco_b_detail,ccs_pipe)

# Finish an ECO level as revision A's finish does, with the start's fill kept
$(REV_B)/%/6_final.gds: $(REV_B)/%/8_eco_b.odb $(STAMPS)/final_b_%.sha
	$(backend_b) IN_DB=$< KEEP_FILL=1 $(BACKEND_OPENROAD) flow/finish.tcl > $(@D)/finish.log 2>&1 \
	  || (tail -20 $(@D)/finish.log; exit 1)
	grep "^finish:" $(@D)/finish.log
	QT_QPA_PLATFORM=offscreen klayout -zz -r flow/route_picture.py -rd def_file=$(@D)/6_final.def -rd png_file=$(@D)/6_final.png \
	  | grep "^picture:"

$(REV_B)/%/6_final.odb $(REV_B)/%/6_final.v $(REV_B)/%/6_final.spef: $(REV_B)/%/6_final.gds
	test -f $@

backend_b = DESIGN=$* OUT_DIR=$(REV_B)/$* MAX_LAYER=$(MAX_LAYER_$*) SDC_FILE=constraints/$*_func.sdc THREADS=$(BACKEND_THREADS) \
  $(if $(filter ccs_top,$*),BUILD_DIR=$(REV_B_TOP_VIEW_ROOT) PIPE_LEF=$(REV_B_PIPE_VIEWS)/ccs_pipe.lef PIPE_GDS=$(REV_B_PIPE)/6_final.gds)

$(REV_B_TOP)/6_final.gds: $(REV_B_PIPE)/6_final.gds

# Views of revision B's pipe for revision B's top, as revision A's are made: one corner a session, from the
# SDC without its driving cells (flow/views.tcl)
$(REV_B_PIPE_VIEWS)/ccs_pipe.lef: $(REV_B_PIPE)/6_final.odb $(STAMPS)/views_b_ccs_pipe.sha
	$(call pipe_view,$(REV_B_PIPE),lef)

$(REV_B_PIPE_VIEWS)/ccs_pipe_%.lib: $(REV_B_PIPE)/6_final.odb $(STAMPS)/views_b_ccs_pipe.sha
	$(call pipe_view,$(REV_B_PIPE),$*,$(CORNER_$*))
	grep "^views: .* corner" $(REV_B_PIPE)/views_$*.log

# Revision B's top: its RTL synthesized, with the pipes as blackboxes as in revision A's top
REV_B_TOP_SYNTH := $(REV_B)/synth_ccs_top
.PHONY: rev-b-synth-top

rev-b-synth-top: $(REV_B_TOP_SYNTH)/1_synth.v

# The top's ECO without routing on a database with its tree, proved equal to revision B's synthesis. The
# same edit with two connections swapped must fail. Registers and macros are cut, and the spare flop is
# compared with the synthesized flag register, inverted (tests/cases/eco_b_top_equiv.tcl).
ECO_B_TOP_START ?= $(TOP)/7_cts.odb
REV_B_TOP_EQUIV := $(REV_B)/equiv_top
rev_b_top_equiv = RTL_DIR=$(REV_B)/rtl GOLD=$(REV_B_TOP_SYNTH)/1_synth.v FLAG_REGISTER=u_regfile.history_overrun_reg
.PHONY: rev-b-equiv-top

rev-b-equiv-top: $(REV_B_TOP_SYNTH)/1_synth.v
	rm -rf $(REV_B_TOP_EQUIV)
	mkdir -p $(REV_B_TOP_EQUIV)/edit $(REV_B_TOP_EQUIV)/swapped
	DESIGN=ccs_top ECO_B_LOGIC_ONLY=1 IN_DB=$(ECO_B_TOP_START) OUT_DB=$(REV_B_TOP_EQUIV)/eco_b_logic.odb \
	  OUT_VERILOG=$(REV_B_TOP_EQUIV)/eco_b_logic.v openroad -exit -no_splash -threads 4 flow/eco_b_top.tcl \
	  > $(REV_B_TOP_EQUIV)/eco_b.log 2>&1 || (tail -20 $(REV_B_TOP_EQUIV)/eco_b.log; exit 1)
	grep "^eco_b:" $(REV_B_TOP_EQUIV)/eco_b.log
	flop=$$(sed -n 's/^eco_b: flag flop \([^,]*\),.*/\1/p' $(REV_B_TOP_EQUIV)/eco_b.log); \
	$(rev_b_top_equiv) FLAG_FLOP=$$flop GATE=$(REV_B_TOP_EQUIV)/eco_b_logic.v WORK_DIR=$(REV_B_TOP_EQUIV)/edit \
	  yosys -q -l $(REV_B_TOP_EQUIV)/edit/yosys.log -c tests/cases/eco_b_top_equiv.tcl \
	  || (tail -20 $(REV_B_TOP_EQUIV)/edit/yosys.log; exit 1)
	IN_DB=$(REV_B_TOP_EQUIV)/eco_b_logic.odb OUT_VERILOG=$(REV_B_TOP_EQUIV)/swapped.v \
	  openroad -exit -no_splash -threads 4 tests/cases/eco_b_top_swap.tcl > $(REV_B_TOP_EQUIV)/swap.log 2>&1 \
	  || (tail -20 $(REV_B_TOP_EQUIV)/swap.log; exit 1)
	grep "^swap:" $(REV_B_TOP_EQUIV)/swap.log
	flop=$$(sed -n 's/^eco_b: flag flop \([^,]*\),.*/\1/p' $(REV_B_TOP_EQUIV)/eco_b.log); \
	if $(rev_b_top_equiv) FLAG_FLOP=$$flop GATE=$(REV_B_TOP_EQUIV)/swapped.v WORK_DIR=$(REV_B_TOP_EQUIV)/swapped \
	  yosys -q -l $(REV_B_TOP_EQUIV)/swapped/yosys.log -c tests/cases/eco_b_top_equiv.tcl; then \
	  echo "rev-b: the swapped edit was proved equal"; exit 1; fi
	grep -q "unproven \$$equiv cells in 'equiv_status -assert'" $(REV_B_TOP_EQUIV)/swapped/yosys.log \
	  || (echo "rev-b: the swapped edit failed for another reason"; tail -20 $(REV_B_TOP_EQUIV)/swapped/yosys.log; exit 1)
	@echo "rev-b: the edit is equal to revision B's synthesis and the swapped edit is not"

# Revision B's top: the metal-only ECO on revision A's routed top, finished with revision A's fill around
# revision B's pipe. The top's database holds revision A's pipe abstract, so revision B's must equal it.
.PHONY: eco-b-top final-b-top

eco-b-top: $(REV_B_TOP)/6_final.gds
final-b-top: $(REV_B_TOP)/6_final.gds

INPUTS_eco_b_ccs_top := flow/eco_b_top.tcl flow/eco_b_route.tcl flow/eco_b_detail.tcl flow/access_nets.tcl flow/platform.tcl constraints/ccs_top_func.sdc \
  setting:ROUTE=$(GRT_ADJUSTMENT)/$(CLOCK_MIN_LAYER_ccs_top)/$(DRT_END_ITER)

$(REV_B_TOP)/8_eco_b.odb: $(TOP)/6_final.odb $(REV_B_PIPE_VIEW_FILES) $(STAMPS)/eco_b_ccs_top.sha | $(REV_B_TOP_VIEW_ROOT)/ccs_pipe/abstract
	cmp $(REV_B_PIPE_VIEWS)/ccs_pipe.lef $(PIPE_HANDOFF)/ccs_pipe.lef
	mkdir -p $(@D)
	DESIGN=ccs_top OUT_DIR=$(@D) IN_DB=$< OUT_DB=$(@D)/8_eco_b_edit.odb SDC_FILE=constraints/ccs_top_func.sdc \
	  BUILD_DIR=$(REV_B_TOP_VIEW_ROOT) \
	  MAX_LAYER=$(MAX_LAYER_ccs_top) CLOCK_MIN_LAYER=$(CLOCK_MIN_LAYER_ccs_top) GRT_ADJUSTMENT=$(GRT_ADJUSTMENT) \
	  DRT_END_ITER=$(DRT_END_ITER) THREADS=$(ROUTE_THREADS) \
	  openroad -exit -no_splash -threads $(ROUTE_THREADS) flow/eco_b_top.tcl > $(@D)/eco_b.log 2>&1 \
	  || (tail -20 $(@D)/eco_b.log; exit 1)
	grep "^eco_b:" $(@D)/eco_b.log
	@$(call eco_b_detail,ccs_top,BUILD_DIR=$(REV_B_TOP_VIEW_ROOT))

$(REV_B_TOP_VIEW_ROOT)/ccs_pipe/abstract:
	mkdir -p $(@D)
	ln -sfn $(abspath $(REV_B_PIPE_VIEWS)) $@
