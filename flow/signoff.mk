# Sign-off of every level, the project's own checks and the hand-off

SIGNOFF_OUT := $(BUILD)/signoff
SIGNOFF_CHECKS := $(SIGNOFF_OUT)/checks
SIGNOFF_SUMMARY := $(SIGNOFF_CHECKS)/summary.txt
SIGNOFF_ARGS ?= --record

# Open items, and the verdicts that let the target go on. A rehearsal of the recipe with --only also needs PARTIAL.
SIGNOFF_PENDING ?= signoff/pending
SIGNOFF_VERDICTS ?= PASS OPEN
CHECK_THREADS ?= 4

# Flat timing across the hierarchy, on the final netlists and parasitics that the script reads by default
FLAT_TIMING_CMD ?= env FLAT_THREADS=$(CHECK_THREADS) sta -no_splash -exit checks/flat_timing.tcl

summary_line = printf "%-22s %-16s %.100s\n" "$(1)" "$(2)" "$(3)"

# Each item of the target writes its own summary row, so that items run side by side under make -j.
# The rows are listed in this order; a missing row means that the item did not run to its end.
SIGNOFF_ROWS := $(SIGNOFF_CHECKS)/rows
SIGNOFF_ITEMS := ccs_pipe ccs_top ccs_pipe_b ccs_top_b slvt spares power_ratio port_skew_pipe port_skew_top \
  fourstate scan_pipe scan_top flat_timing handoff
summary_row = $(call summary_line,$(1),$(2),$(3)) >> $$summary_file
print_summary = echo; $(call summary_line,Check,Result,Figure); \
  for item in $(SIGNOFF_ITEMS); do cat $(SIGNOFF_ROWS)/$$item 2>/dev/null || $(call summary_line,$$item,NOT RUN,-); done

# Run signoff on one level, with the folders of this build (configuration, vars). OPEN passes on, since every
# miss then has its row in signoff/pending.
define signoff_level
summary_file=$(SIGNOFF_ROWS)/$(1); mkdir -p $(SIGNOFF_ROWS); rm -f $$summary_file; \
echo "signoff: signoff run signoff/$(1).toml $(SIGNOFF_ARGS) -j $(SIGNOFF_CORES)"; \
rm -f $(SIGNOFF_OUT)/$(1).status; \
(signoff run signoff/$(1).toml $(SIGNOFF_ARGS) -j $(SIGNOFF_CORES) $(addprefix -D ,$(2)) --out $(SIGNOFF_OUT)/$(1) 2>&1; \
  echo $$? > $(SIGNOFF_OUT)/$(1).status) | tee $(SIGNOFF_OUT)/$(1).log; \
status=$$(cat $(SIGNOFF_OUT)/$(1).status 2>/dev/null || echo none); \
verdict=$$(grep "^SIGNOFF " $(SIGNOFF_OUT)/$(1).log | tail -1); \
figures=$$(grep -o "setup_slack_ns=[^ ]*\|hold_slack_ns=[^ ]*" $(SIGNOFF_OUT)/$(1).log | tr "\n" " "); \
word=$$(echo "$$verdict" | cut -d" " -f2 | tr -d :); \
$(call summary_row,signoff $(1),$${word:-none},$$figures$${verdict#*: }); \
if [ "$$status" != 0 ] || ! echo " $(SIGNOFF_VERDICTS) " | grep -q " $$word "; then \
  echo "signoff: stopped, $(1) gave '$${verdict:-no verdict}' with exit $$status"; exit 1; \
fi
endef

# Run one of the project's own checks (key, scope, command, summary item). A failure stops the target
# unless the pending list holds a row for the key, which is then printed.
define own_check
summary_file=$(SIGNOFF_ROWS)/$(4); mkdir -p $(SIGNOFF_ROWS); \
log=$(SIGNOFF_CHECKS)/$(1)_$(2).log; \
echo "signoff: $(1) on $(2), log in $$log"; \
$(3) > $$log 2>&1; status=$$?; \
verdict=$$(grep -E "^(CHECK|SCAN|FOURSTATE) (PASS|FAIL)" $$log | tail -1); \
figure=$$(echo "$$verdict" | awk '{first = ($$1 == "FOURSTATE") ? 3 : 4; for (i = first; i <= NF; i++) printf "%s ", $$i}'); \
row=$$(awk '$$1 == "$(1)"' $(SIGNOFF_PENDING)); \
echo "signoff: $${verdict:-no verdict line}, exit $$status"; \
if [ "$$status" = 0 ] && echo "$$verdict" | grep -q " PASS"; then \
  result=PASS; \
  if [ -n "$$row" ]; then echo "signoff: $(SIGNOFF_PENDING) still holds a row for $(1); remove it"; result="PASS, row stale"; fi; \
elif [ -n "$$row" ]; then \
  echo "signoff: pending $$row"; result="FAIL, pending"; \
else \
  tail -20 $$log; echo "signoff: stopped, $(1) failed and $(SIGNOFF_PENDING) has no row for it"; \
  $(call summary_row,$(1) $(2),FAIL,$${figure:-no verdict line}); exit 1; \
fi; \
$(call summary_row,$(1) $(2),$$result,$${figure:--})
endef

# Folders of each configuration's [vars]. Revision B's top is judged with revision B's pipe views and GDS.
SIGNOFF_VARS_ccs_pipe := netlist_dir=$(PIPE) layout_dir=$(PIPE)
SIGNOFF_VARS_ccs_top := netlist_dir=$(TOP) layout_dir=$(TOP) pipe_dir=$(PIPE)
SIGNOFF_VARS_ccs_pipe_b := rev_b=$(REV_B) netlist_dir=$(REV_B_PIPE_SYNTH) layout_dir=$(REV_B_PIPE) a_layout_dir=$(PIPE)
SIGNOFF_VARS_ccs_top_b := rev_b=$(REV_B) netlist_dir=$(REV_B_TOP_SYNTH) layout_dir=$(REV_B_TOP) a_layout_dir=$(TOP) \
  pipe_b_dir=$(REV_B_PIPE)

SIGNOFF_TARGETS := $(addprefix signoff-,$(SIGNOFF_ITEMS))
.PHONY: signoff signoff-summary $(SIGNOFF_TARGETS)

# Revision A's levels, then revision B's ECOs on them with revision B's synthesis for the proofs. Each
# sign-off run and own check is a target of its own, started as soon as its layouts exist, so that
# `make -j` runs them side by side; the summary lists every row, and NOT RUN for a missing one.
signoff: $(SIGNOFF_TARGETS)
	@($(print_summary)) | tee $(SIGNOFF_SUMMARY)
	@for item in $(SIGNOFF_ITEMS); do test -s $(SIGNOFF_ROWS)/$$item || { echo "signoff: $$item has no row"; exit 1; }; done

signoff-summary:
	@$(print_summary)

signoff-ccs_pipe: final-pipe views-pipe skew-pipe
	@$(call signoff_level,ccs_pipe,$(SIGNOFF_VARS_ccs_pipe))

signoff-ccs_top: final-top skew-top
	@$(call signoff_level,ccs_top,$(SIGNOFF_VARS_ccs_top))

signoff-ccs_pipe_b: final-b-pipe views-b-pipe $(REV_B_PIPE_SYNTH)/1_synth.v
	@$(call signoff_level,ccs_pipe_b,$(SIGNOFF_VARS_ccs_pipe_b))

signoff-ccs_top_b: final-b-top $(REV_B_TOP_SYNTH)/1_synth.v
	@$(call signoff_level,ccs_top_b,$(SIGNOFF_VARS_ccs_top_b))

signoff-slvt: final-pipe final-top
	@rm -f $(SIGNOFF_ROWS)/slvt
	@$(call own_check,slvt,both,openroad -python -exit -no_splash checks/slvt.py $(PIPE)/6_final.odb $(TOP)/6_final.odb,slvt)

signoff-spares: final-pipe final-top
	@rm -f $(SIGNOFF_ROWS)/spares
	@$(call own_check,spares,both,openroad -python -exit -no_splash checks/spares.py $(PIPE)/6_final.odb $(TOP)/6_final.odb,spares)

signoff-power_ratio: final-pipe final-top
	@rm -f $(SIGNOFF_ROWS)/power_ratio
	@$(call own_check,power_ratio,ccs_pipe,python3 checks/power_ratio.py --netlist $(PIPE)/6_final.v \
	  --top-netlist $(TOP)/6_final.v --threads $(CHECK_THREADS) --out $(SIGNOFF_CHECKS)/power_ratio,power_ratio)
	@$(call own_check,power_ratio,ccs_pipe_SS,python3 checks/power_ratio.py --netlist $(PIPE)/6_final.v \
	  --top-netlist $(TOP)/6_final.v --threads $(CHECK_THREADS) --out $(SIGNOFF_CHECKS)/power_ratio --reuse --corner SS,power_ratio)
	@$(call own_check,power_ratio,ccs_pipe_FF,python3 checks/power_ratio.py --netlist $(PIPE)/6_final.v \
	  --top-netlist $(TOP)/6_final.v --threads $(CHECK_THREADS) --out $(SIGNOFF_CHECKS)/power_ratio --reuse --corner FF,power_ratio)

signoff-port_skew_pipe: final-pipe
	@rm -f $(SIGNOFF_ROWS)/port_skew_pipe
	@$(call own_check,port_skew,ccs_pipe,env PORT_SKEW_DB=$(PIPE)/6_final.odb PORT_SKEW_SPEF=$(PIPE)/6_final.spef \
	  openroad -no_splash -exit -threads $(CHECK_THREADS) checks/port_skew.tcl,port_skew_pipe)

signoff-port_skew_top: final-top views-pipe skew-pipe
	@rm -f $(SIGNOFF_ROWS)/port_skew_top
	@$(call own_check,port_skew,ccs_top,env PORT_SKEW_DB=$(TOP)/6_final.odb PORT_SKEW_SPEF=$(TOP)/6_final.spef \
	  PORT_SKEW_LIBS=$(PIPE_HANDOFF)/ccs_pipe_slow.lib PORT_SKEW_PIPE_LATENCY=$(PIPE_LATENCY) \
	  openroad -no_splash -exit -threads $(CHECK_THREADS) checks/port_skew.tcl,port_skew_top)

signoff-fourstate:
	@rm -f $(SIGNOFF_ROWS)/fourstate
	@$(call own_check,fourstate,ccs_top,python3 tests/fourstate/run.py --out $(SIGNOFF_CHECKS)/fourstate,fourstate)

signoff-scan_pipe: final-pipe
	@rm -f $(SIGNOFF_ROWS)/scan_pipe
	@$(call own_check,scan_shift,ccs_pipe,python3 tests/scan/run.py $(PIPE)/6_final.odb --threads $(CHECK_THREADS) \
	  --out $(SIGNOFF_CHECKS)/scan_ccs_pipe,scan_pipe)

signoff-scan_top: final-top
	@rm -f $(SIGNOFF_ROWS)/scan_top
	@$(call own_check,scan_shift,ccs_top,python3 tests/scan/run.py $(TOP)/6_final.odb --threads $(CHECK_THREADS) \
	  --out $(SIGNOFF_CHECKS)/scan_ccs_top,scan_top)

signoff-flat_timing: final-pipe final-top
	@rm -f $(SIGNOFF_ROWS)/flat_timing
	@$(call own_check,flat_timing,both,$(FLAT_TIMING_CMD),flat_timing)

signoff-handoff: final-pipe views-pipe final-top final-b-pipe views-b-pipe final-b-top
	@rm -f $(SIGNOFF_ROWS)/handoff; mkdir -p $(SIGNOFF_ROWS)
	@summary_file=$(SIGNOFF_ROWS)/handoff; $(MAKE) --no-print-directory handoff \
	  && $(call summary_row,handoff,PASS,$(words $(HANDOFF_FILES)) files in $(HANDOFF)/rev_a and rev_b) \
	  || { $(call summary_row,handoff,FAIL,-); exit 1; }
