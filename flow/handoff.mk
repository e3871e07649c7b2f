# Hand-off views for chip integration

HANDOFF := $(BUILD)/handoff
HANDOFF_WORK := $(HANDOFF)/work
HANDOFF_THREADS ?= 4
HANDOFF_OPENROAD := openroad -exit -no_splash -threads $(HANDOFF_THREADS)
HANDOFF_CORNERS := slow typical fast

# Final layout of each level
HANDOFF_FROM_ccs_pipe ?= $(PIPE)
HANDOFF_FROM_ccs_top ?= $(TOP)
HANDOFF_STAGE ?= 6_final

handoff_files = $(addprefix $(HANDOFF)/$(1)/$(1),.gds .lef .v _func.sdc _shift.sdc \
  $(foreach view,$(HANDOFF_CORNERS),_$(view).lib _$(view).spef))

INPUTS_handoff_ccs_pipe := flow/views.tcl flow/platform.tcl constraints/ccs_pipe_func.sdc
INPUTS_handoff_ccs_top := flow/views.tcl flow/platform.tcl constraints/ccs_top_func.sdc

# One views.tcl session: level, view and corner. The top reads the pipe's hand-off views.
views_session = mkdir -p $(@D) $(HANDOFF_WORK) && \
  DESIGN=$(1) IN_DB=$(HANDOFF_FROM_$(1))/$(HANDOFF_STAGE).odb VIEW_DIR=$(@D) VIEW=$(2) \
  $(if $(3),CORNERS=$(3) SPEF_FILE=$(@D)/$(1)_$(2).spef) SDC_FILE=constraints/$(1)_func.sdc \
  BUILD_DIR=$(HANDOFF_WORK) THREADS=$(HANDOFF_THREADS) \
  $(HANDOFF_OPENROAD) flow/views.tcl > $(HANDOFF_WORK)/$(notdir $@).log 2>&1 \
  || (tail -20 $(HANDOFF_WORK)/$(notdir $@).log; exit 1)

# List each file of a level with its size, and fail on one that is empty or lacks its usual header
define list_handoff
for file in $(call handoff_files,$(1)); do \
  case $$file in \
    *.gds) mark="GDS header"; found=$$(od -An -tx1 -N4 $$file 2>/dev/null | grep -c "00 06 00 02");; \
    *.lef) mark="MACRO $(1)"; found=$$(grep -c "^MACRO $(1)$$" $$file 2>/dev/null);; \
    *.v) mark="module $(1)"; found=$$(grep -c "^module $(1) " $$file 2>/dev/null);; \
    *.lib) mark="cell $(1)"; found=$$(grep -c "cell (\"$(1)\")" $$file 2>/dev/null);; \
    *.spef) mark="D_NET"; found=$$(grep -c "^\*D_NET" $$file 2>/dev/null);; \
    *.sdc) mark="create_clock"; found=$$(grep -c "^create_clock" $$file 2>/dev/null);; \
  esac; \
  if [ ! -s $$file ] || [ "$${found:-0}" -eq 0 ]; then \
    echo "handoff: FAIL $$file is missing, empty or has no $$mark"; exit 1; \
  fi; \
  printf "handoff: %-30s %11s bytes  %6s %s\n" $${file#$(HANDOFF)/} $$(stat -c %s $$file) $$found "$$mark"; \
done
endef

.PHONY: handoff handoff-pipe handoff-top

handoff: handoff-pipe handoff-top

handoff-pipe: $(call handoff_files,ccs_pipe)
	@$(call list_handoff,ccs_pipe)

handoff-top: $(call handoff_files,ccs_top)
	@$(call list_handoff,ccs_top)

# Layout, as streamed by the finish stage. The top's holds the pipe's cells.
$(HANDOFF)/ccs_pipe/ccs_pipe.gds: $(HANDOFF_FROM_ccs_pipe)/6_final.gds
	mkdir -p $(@D)
	cp $< $@

$(HANDOFF)/ccs_top/ccs_top.gds: $(HANDOFF_FROM_ccs_top)/6_final.gds
	mkdir -p $(@D)
	cp $< $@

# Mode constraints as the level was signed off with
$(HANDOFF)/ccs_pipe/%.sdc: constraints/%.sdc
	mkdir -p $(@D)
	cp $< $@

$(HANDOFF)/ccs_top/%.sdc: constraints/%.sdc
	mkdir -p $(@D)
	cp $< $@

# Abstracts and netlists. The pipe's abstract must equal the one that the top was built with.
$(HANDOFF)/ccs_pipe/ccs_pipe.lef: $(HANDOFF_FROM_ccs_pipe)/$(HANDOFF_STAGE).odb $(STAMPS)/handoff_ccs_pipe.sha \
    $(PIPE_HANDOFF)/ccs_pipe.lef
	$(call views_session,ccs_pipe,lef)
	cmp $@ $(PIPE_HANDOFF)/ccs_pipe.lef

$(HANDOFF)/ccs_pipe/ccs_pipe.v: $(HANDOFF_FROM_ccs_pipe)/$(HANDOFF_STAGE).odb $(STAMPS)/handoff_ccs_pipe.sha
	$(call views_session,ccs_pipe,netlist)

$(HANDOFF)/ccs_top/ccs_top.lef: $(HANDOFF_FROM_ccs_top)/$(HANDOFF_STAGE).odb $(STAMPS)/handoff_ccs_top.sha
	$(call views_session,ccs_top,lef)

$(HANDOFF)/ccs_top/ccs_top.v: $(HANDOFF_FROM_ccs_top)/$(HANDOFF_STAGE).odb $(STAMPS)/handoff_ccs_top.sha
	$(call views_session,ccs_top,netlist)

# Timing model and parasitics, one corner a session. The pipe's must equal the views that the top
# was built against, so that the top's hand-off and sign-off rest on the delivered pipe model.
$(HANDOFF)/ccs_pipe/ccs_pipe_%.lib: $(HANDOFF_FROM_ccs_pipe)/$(HANDOFF_STAGE).odb $(STAMPS)/handoff_ccs_pipe.sha \
    $(PIPE_HANDOFF)/ccs_pipe_%.lib
	$(call views_session,ccs_pipe,$*,$(CORNER_$*))
	cmp $@ $(PIPE_HANDOFF)/ccs_pipe_$*.lib

$(HANDOFF)/ccs_top/ccs_top_%.lib: $(HANDOFF_FROM_ccs_top)/$(HANDOFF_STAGE).odb $(STAMPS)/handoff_ccs_top.sha \
    $(HANDOFF)/ccs_pipe/ccs_pipe_%.lib | $(HANDOFF_WORK)/ccs_pipe/abstract
	$(call views_session,ccs_top,$*,$(CORNER_$*))

$(HANDOFF)/ccs_pipe/ccs_pipe_%.spef: $(HANDOFF)/ccs_pipe/ccs_pipe_%.lib
	test -s $@

$(HANDOFF)/ccs_top/ccs_top_%.spef: $(HANDOFF)/ccs_top/ccs_top_%.lib
	test -s $@

# The top's sessions find the pipe's views where the floorplan expects them
$(HANDOFF_WORK)/ccs_pipe/abstract:
	mkdir -p $(@D)
	ln -sfn $(abspath $(HANDOFF)/ccs_pipe) $@
