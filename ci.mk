# Continuous integration targets

CI := $(BUILD)/ci
SIGNOFF_CORES ?= 8

.PHONY: ci ci-model ci-docs ci-function-pipe ci-function-top ci-coverage ci-flow ci-early-pipe ci-early-top ci-floorplan ci-checks

ci: ci-model ci-docs ci-function-pipe ci-function-top ci-coverage ci-flow ci-early-pipe ci-early-top ci-floorplan ci-checks
	@echo "ci: every step passed"

# Reference model self-tests
ci-model:
	python3 model/test_ccs_model.py

# Documents parse as reStructuredText
ci-docs:
	python3 flow/check_docs.py doc/*.rst checks/README.rst

# Lock, design, bench and mutants at each level
ci-function-pipe:
	signoff run signoff/ccs_pipe.toml --only lock,design,bench,mutants -j $(SIGNOFF_CORES) --out $(CI)/function_pipe

ci-function-top:
	signoff run signoff/ccs_top.toml --only lock,design,bench,mutants -j $(SIGNOFF_CORES) --out $(CI)/function_top

# Line and branch coverage of the bench at each level
ci-coverage:
	signoff run signoff/ccs_pipe.toml --only coverage -v -j $(SIGNOFF_CORES) --out $(CI)/coverage_pipe
	signoff run signoff/ccs_top.toml --only coverage -v -j $(SIGNOFF_CORES) --out $(CI)/coverage_top

# Flow through global placement of the pipe
ci-flow: $(PIPE)/4_gplace.odb

# Constraints and taps before routing
ci-early-pipe: $(PIPE)/4_gplace.odb
	signoff run signoff/ccs_pipe.toml --early $(PIPE)/4_gplace.odb -j $(SIGNOFF_CORES) --out $(CI)/early_pipe

ci-early-top: $(TOP)/1_synth.v
	signoff run signoff/ccs_top.toml --early $(TOP)/1_synth.v -j $(SIGNOFF_CORES) --out $(CI)/early_top

# Floorplan and scan targets on the placed pipe
ci-floorplan: $(PIPE)/4_gplace.odb
	$(OPENROAD_PYTHON) flow/check_floorplan.py $(PIPE)/4_gplace.odb ccs_pipe $(UTILIZATION) $(MAX_LAYER_ccs_pipe) global

# Own checks on a known bad input must fail
ci-checks:
	python3 tests/run_check_faults.py
