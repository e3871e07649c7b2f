# Hand-off views for chip integration, one folder a revision

HANDOFF := $(BUILD)/handoff
HANDOFF_WORK := $(HANDOFF)/work
HANDOFF_THREADS ?= 4
HANDOFF_OPENROAD := openroad -exit -no_splash -threads $(HANDOFF_THREADS)
HANDOFF_CORNERS := slow typical fast
HANDOFF_REVISIONS := a b
HANDOFF_STAGE ?= 6_final

# Final layout of each level, and the pipe views that each revision's top was built with
HANDOFF_FROM_a_ccs_pipe ?= $(PIPE)
HANDOFF_FROM_a_ccs_top ?= $(TOP)
HANDOFF_FROM_b_ccs_pipe ?= $(REV_B_PIPE)
HANDOFF_FROM_b_ccs_top ?= $(REV_B_TOP)
HANDOFF_PIPE_VIEWS_a := $(PIPE_HANDOFF)
HANDOFF_PIPE_VIEWS_b := $(REV_B_PIPE_VIEWS)

handoff_files = $(addprefix $(HANDOFF)/rev_$(1)/$(2)/$(2),.gds .lef .v _func.sdc _shift.sdc \
  $(foreach view,$(HANDOFF_CORNERS),_$(view).lib _$(view).spef))
HANDOFF_FILES := $(foreach revision,$(HANDOFF_REVISIONS),$(call handoff_files,$(revision),ccs_pipe) \
  $(call handoff_files,$(revision),ccs_top))

INPUTS_handoff_ccs_pipe := flow/views.tcl flow/platform.tcl constraints/ccs_pipe_func.sdc
INPUTS_handoff_ccs_top := flow/views.tcl flow/platform.tcl constraints/ccs_top_func.sdc

# One views.tcl session: revision, level, view and corner. The top reads its revision's pipe hand-off views.
views_session = mkdir -p $(@D) $(HANDOFF_WORK)/rev_$(1) && \
  DESIGN=$(2) IN_DB=$(HANDOFF_FROM_$(1)_$(2))/$(HANDOFF_STAGE).odb VIEW_DIR=$(@D) VIEW=$(3) \
  $(if $(4),CORNERS=$(4) SPEF_FILE=$(@D)/$(2)_$(3).spef) SDC_FILE=constraints/$(2)_func.sdc \
  BUILD_DIR=$(HANDOFF_WORK)/rev_$(1) THREADS=$(HANDOFF_THREADS) \
  $(HANDOFF_OPENROAD) flow/views.tcl > $(HANDOFF_WORK)/rev_$(1)/$(notdir $@).log 2>&1 \
  || (tail -20 $(HANDOFF_WORK)/rev_$(1)/$(notdir $@).log; exit 1)

# List each file of a level with its size, and fail on one that is empty or lacks its usual header
define list_handoff
for file in $(call handoff_files,$(1),$(2)); do \
  case $$file in \
    *.gds) mark="GDS header"; found=$$(od -An -tx1 -N4 $$file 2>/dev/null | grep -c "00 06 00 02");; \
    *.lef) mark="MACRO $(2)"; found=$$(grep -c "^MACRO $(2)$$" $$file 2>/dev/null);; \
    *.v) mark="module $(2)"; found=$$(grep -c "^module $(2) " $$file 2>/dev/null);; \
    *.lib) mark="cell $(2)"; found=$$(grep -c "cell (\"$(2)\")" $$file 2>/dev/null);; \
    *.spef) mark="D_NET"; found=$$(grep -c "^\*D_NET" $$file 2>/dev/null);; \
    *.sdc) mark="create_clock"; found=$$(grep -c "^create_clock" $$file 2>/dev/null);; \
  esac; \
  if [ ! -s $$file ] || [ "$${found:-0}" -eq 0 ]; then \
    echo "handoff: FAIL $$file is missing, empty or has no $$mark"; exit 1; \
  fi; \
  printf "handoff: %-38s %11s bytes  %6s %s\n" $${file#$(HANDOFF)/} $$(stat -c %s $$file) $$found "$$mark"; \
done
endef

.PHONY: handoff $(foreach revision,$(HANDOFF_REVISIONS),handoff-$(revision) handoff-$(revision)-pipe handoff-$(revision)-top)

handoff: $(foreach revision,$(HANDOFF_REVISIONS),handoff-$(revision))

# Rules of one revision's hand-off
define handoff_revision
handoff-$(1): handoff-$(1)-pipe handoff-$(1)-top

handoff-$(1)-pipe: $(call handoff_files,$(1),ccs_pipe)
	@$$(call list_handoff,$(1),ccs_pipe)

handoff-$(1)-top: $(call handoff_files,$(1),ccs_top)
	@$$(call list_handoff,$(1),ccs_top)

# Layout, as streamed by the finish stage. The top's holds the pipe's cells.
$(HANDOFF)/rev_$(1)/ccs_pipe/ccs_pipe.gds: $(HANDOFF_FROM_$(1)_ccs_pipe)/6_final.gds
	mkdir -p $$(@D)
	cp $$< $$@

$(HANDOFF)/rev_$(1)/ccs_top/ccs_top.gds: $(HANDOFF_FROM_$(1)_ccs_top)/6_final.gds
	mkdir -p $$(@D)
	cp $$< $$@

# Mode constraints as the level was signed off with
$(HANDOFF)/rev_$(1)/ccs_pipe/%.sdc: constraints/%.sdc
	mkdir -p $$(@D)
	cp $$< $$@

$(HANDOFF)/rev_$(1)/ccs_top/%.sdc: constraints/%.sdc
	mkdir -p $$(@D)
	cp $$< $$@

# Abstracts and netlists. The pipe's abstract must equal the one that the top was built with.
$(HANDOFF)/rev_$(1)/ccs_pipe/ccs_pipe.lef: $(HANDOFF_FROM_$(1)_ccs_pipe)/$(HANDOFF_STAGE).odb \
    $(STAMPS)/handoff_ccs_pipe.sha $(HANDOFF_PIPE_VIEWS_$(1))/ccs_pipe.lef
	$$(call views_session,$(1),ccs_pipe,lef)
	cmp $$@ $(HANDOFF_PIPE_VIEWS_$(1))/ccs_pipe.lef

$(HANDOFF)/rev_$(1)/ccs_top/ccs_top.lef: $(HANDOFF_FROM_$(1)_ccs_top)/$(HANDOFF_STAGE).odb $(STAMPS)/handoff_ccs_top.sha
	$$(call views_session,$(1),ccs_top,lef)

$(HANDOFF)/rev_$(1)/ccs_pipe/ccs_pipe.v: $(HANDOFF_FROM_$(1)_ccs_pipe)/$(HANDOFF_STAGE).odb $(STAMPS)/handoff_ccs_pipe.sha
	$$(call views_session,$(1),ccs_pipe,netlist)

$(HANDOFF)/rev_$(1)/ccs_top/ccs_top.v: $(HANDOFF_FROM_$(1)_ccs_top)/$(HANDOFF_STAGE).odb $(STAMPS)/handoff_ccs_top.sha
	$$(call views_session,$(1),ccs_top,netlist)

# Timing model and parasitics, one corner a session. The pipe's must equal the views that the top
# was built against, so that the top's hand-off and sign-off rest on the delivered pipe model.
$(HANDOFF)/rev_$(1)/ccs_pipe/ccs_pipe_%.lib: $(HANDOFF_FROM_$(1)_ccs_pipe)/$(HANDOFF_STAGE).odb \
    $(STAMPS)/handoff_ccs_pipe.sha $(HANDOFF_PIPE_VIEWS_$(1))/ccs_pipe_%.lib
	$$(call views_session,$(1),ccs_pipe,$$*,$$(CORNER_$$*))
	cmp $$@ $(HANDOFF_PIPE_VIEWS_$(1))/ccs_pipe_$$*.lib

$(HANDOFF)/rev_$(1)/ccs_top/ccs_top_%.lib: $(HANDOFF_FROM_$(1)_ccs_top)/$(HANDOFF_STAGE).odb \
    $(STAMPS)/handoff_ccs_top.sha $(HANDOFF)/rev_$(1)/ccs_pipe/ccs_pipe_%.lib | $(HANDOFF_WORK)/rev_$(1)/ccs_pipe/abstract
	$$(call views_session,$(1),ccs_top,$$*,$$(CORNER_$$*))

$(HANDOFF)/rev_$(1)/%.spef: $(HANDOFF)/rev_$(1)/%.lib
	test -s $$@

# The top's sessions find the pipe's views where the floorplan expects them
$(HANDOFF_WORK)/rev_$(1)/ccs_pipe/abstract:
	mkdir -p $$(@D)
	ln -sfn $(abspath $(HANDOFF)/rev_$(1)/ccs_pipe) $$@
endef

$(foreach revision,$(HANDOFF_REVISIONS),$(eval $(call handoff_revision,$(revision))))
