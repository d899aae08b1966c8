# ------------------------------------------------------------------
# Makefile  Build flow of the mvbf_slice block
# ------------------------------------------------------------------

SHELL        := /bin/bash
.SHELLFLAGS  := -o pipefail -c
.DEFAULT_GOAL := synth

DESIGN_NAME  := mvbf_slice
RESULTS_DIR  := build/$(DESIGN_NAME)
NETLIST      := $(RESULTS_DIR)/synth.v
PLATFORM_DIR := build/platform/asap7_m7
FLOW_HOME    ?= /opt/orfs/flow
KIT_DIR      ?= $(FLOW_HOME)/platforms/asap7
PYTHON       ?= python3
NUM_CORES    ?= 4

export TMPDIR := /tmp

.PHONY: FORCE platform synth count synth-lengths count-lengths clean-synth
FORCE:

# ------------------------------------------------------------------
# Content keys
# ------------------------------------------------------------------
# A stage reruns only when the hash of its inputs differs from the one
# stored beside its output, so a restored build/ with other file dates
# redoes only what changed. Each key is computed when its recipe starts.
hash_files = { sha1sum $(1) | cut -c1-40 && echo "$(2)"; } | sha1sum | cut -c1-16

# $(call up_to_date,OUTPUT,KEY): true when OUTPUT exists and was built from KEY
up_to_date = [ -s $(1) ] && [ "$$(cat $(1).key 2>/dev/null)" = "$(2)" ]

# ------------------------------------------------------------------
# Platform: the seven-layer variant of the kit
# ------------------------------------------------------------------
PLATFORM_OUTPUTS := $(addprefix $(PLATFORM_DIR)/, \
  lef/asap7_tech_1x_201209.lef setRC.tcl openRoad/make_tracks.tcl \
  rcx_patterns.rules KLayout/asap7.lyt fastroute.tcl)

platform_key = $(shell { sha1sum flow/platform/reduce_stack.py | cut -c1-40; \
  cd $(KIT_DIR) && find . -type f -printf '%P %s\n' | sort; } | sha1sum | cut -c1-16)

platform: $(PLATFORM_DIR)/STACK

$(PLATFORM_DIR)/STACK: FORCE
	@key=$(platform_key); \
	if $(call up_to_date,$@,$$key); then echo "platform: up to date ($$key)"; exit 0; fi; \
	$(PYTHON) flow/platform/reduce_stack.py --source $(KIT_DIR) --dest $(PLATFORM_DIR) \
	  && echo $$key > $@.key

$(PLATFORM_OUTPUTS): $(PLATFORM_DIR)/STACK ;

# ------------------------------------------------------------------
# Synthesis
# ------------------------------------------------------------------
# Flops map to DFFHQN, which has a scan twin, and never to DFFHQx4. The
# platform assigns DONT_USE_CELLS after the design's config.mk, so the
# full list goes on the command line.
SYNTH_DONT_USE := *x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4*

LEFS := $(addprefix $(PLATFORM_DIR)/lef/, $(foreach vt,L R SL,asap7sc7p5t_28_$(vt)_1x_220121a.lef) \
  fakeram_256x128.lef)

design_files = $(shell $(PYTHON) -c "import json; print(' '.join(json.load(open('design.json'))['files']))")
# $(call subarray_len,RTL_DIR): shell words that print the include's SUBARRAY_LEN
subarray_len = $$(sed -n 's/^ *localparam integer SUBARRAY_LEN *= *\([0-9]*\);.*/\1/p' $(1)/mvbf_params.vh)

# $(call synth_key,RTL_DIR)
synth_key = $(call hash_files, \
  $(patsubst rtl/%,$(1)/%,$(design_files)) $(wildcard $(1)/*.vh) design.json flow/config.mk \
  $(PLATFORM_DIR)/STACK $(wildcard $(FLOW_HOME)/scripts/synth*.tcl), \
  $(SYNTH_DONT_USE) $(SYNTH_NETLIST_PATHS) $$(yosys -V))

# ORFS sees only a clean environment, so that settings exported for the
# later stages (SC_LEF, PLACE_DENSITY and others) cannot leak into it. It is
# called as plain make, so that make -n here never starts it.
# $(call orfs,WORK_HOME,RTL_DIR,TARGETS)
orfs = env -i PATH="$$PATH" HOME="$$HOME" TMPDIR=/tmp LANG=C.UTF-8 \
  FLOW_HOME=$(FLOW_HOME) PDK_ROOT="$$PDK_ROOT" PYTHON_EXE="$${PYTHON_EXE:-$$(command -v python3)}" \
  make --no-print-directory -C $(FLOW_HOME) \
  DESIGN_CONFIG=$(CURDIR)/flow/config.mk WORK_HOME=$(CURDIR)/$(1) RTL_DIR=$(CURDIR)/$(2) \
  NUM_CORES=$(NUM_CORES) DONT_USE_CELLS="$(SYNTH_DONT_USE)" $(3)

# Yosys writes the absolute path of each source into net names and source
# attributes. They are cut to the path inside the checkout, so that the
# netlist, and every stage key after it, is the same in any checkout folder.
SYNTH_NETLIST_PATHS := relative

# $(call run_synth,OUTPUT_DIR,RTL_DIR): ORFS synthesis from scratch, then
# the netlist, its statistics and its count in OUTPUT_DIR
run_synth = rm -rf $(1)/orfs && mkdir -p $(1)/logs \
  && echo "synth: ORFS synthesis of $(2) into $(1) (log $(1)/logs/synth.log)" \
  && start=$$(date +%s) \
  && { $(call orfs,$(1)/orfs,$(2),synth) > $(1)/logs/synth.log 2>&1 \
       || { tail -n 40 $(1)/logs/synth.log; false; }; } \
  && echo "synth: $$(( $$(date +%s) - start )) s" | tee $(1)/logs/synth_time.txt \
  && sed 's|$(CURDIR)/||g' $(1)/orfs/results/asap7/$(DESIGN_NAME)/base/1_2_yosys.v > $(1)/synth.v.new \
  && { ! grep -qF '$(CURDIR)/' $(1)/synth.v.new || { echo "synth: checkout path left in the netlist"; false; }; } \
  && cp $(1)/orfs/reports/asap7/$(DESIGN_NAME)/base/synth_stat.txt $(1)/synth_stat.txt \
  && $(PYTHON) scripts/count_cells.py $(foreach lef,$(LEFS),--lef $(lef)) \
       --out $(1)/cell_count.txt SUBARRAY_LEN=$(call subarray_len,$(2))=$(1)/synth.v.new \
  && mv -f $(1)/synth.v.new $(1)/synth.v

# $(call check_sources,RTL_DIR)
check_sources = for file in design.json $(patsubst rtl/%,$(1)/%,$(design_files)); do \
  test -f $$file || { echo "synth: $$file missing"; exit 1; }; done

synth: $(NETLIST)

$(NETLIST): FORCE | $(PLATFORM_DIR)/STACK
	@$(call check_sources,rtl)
	@key=$$($(call synth_key,rtl)); \
	if $(call up_to_date,$@,$$key); then echo "synth: up to date ($$key)"; exit 0; fi; \
	rm -f $@.key; \
	$(call run_synth,$(RESULTS_DIR),rtl) && echo $$key > $@.key

clean-synth:
	rm -rf $(RESULTS_DIR)/orfs $(NETLIST) $(NETLIST).key

# ------------------------------------------------------------------
# Trial synthesis at other subarray lengths
# ------------------------------------------------------------------
# Each length gets a copy of rtl/ with its own mvbf_params.vh; the
# committed include is never edited.
SUBARRAY_LENGTHS := 3 4 5
LENGTH_DIR       := $(RESULTS_DIR)/subarray

.PRECIOUS: $(LENGTH_DIR)/L%/rtl/mvbf_params.vh

synth-lengths: $(foreach length,$(SUBARRAY_LENGTHS),$(LENGTH_DIR)/L$(length)/synth.v)

$(LENGTH_DIR)/L%/rtl/mvbf_params.vh: FORCE
	@rm -rf $(@D).new && mkdir -p $(@D).new && cp rtl/* $(@D).new/
	@sed -i 's/^\( *localparam integer SUBARRAY_LEN *= *\)[0-9]*;/\1$*;/' $(@D).new/mvbf_params.vh
	@test "$(call subarray_len,$(@D).new)" = "$*" \
	  || { echo "synth: SUBARRAY_LEN not found in mvbf_params.vh"; exit 1; }
	@if diff -rq $(@D).new $(@D) > /dev/null 2>&1; then rm -rf $(@D).new; \
	  else rm -rf $(@D) && mv $(@D).new $(@D); fi

$(LENGTH_DIR)/L%/synth.v: $(LENGTH_DIR)/L%/rtl/mvbf_params.vh FORCE | $(PLATFORM_DIR)/STACK
	@$(call check_sources,$(LENGTH_DIR)/L$*/rtl)
	@key=$$($(call synth_key,$(LENGTH_DIR)/L$*/rtl)); \
	if $(call up_to_date,$@,$$key); then echo "synth L$*: up to date ($$key)"; exit 0; fi; \
	rm -f $@.key; \
	$(call run_synth,$(LENGTH_DIR)/L$*,$(LENGTH_DIR)/L$*/rtl) && echo $$key > $@.key

# ------------------------------------------------------------------
# Cell counts
# ------------------------------------------------------------------
# One line a setting: the committed RTL, then every trial length built
count_command = $(PYTHON) scripts/count_cells.py $(foreach lef,$(LEFS),--lef $(lef)) \
  --out $(RESULTS_DIR)/cell_count_all.txt \
  SUBARRAY_LEN=$(call subarray_len,rtl)=$(NETLIST) \
  $(foreach length,$(SUBARRAY_LENGTHS),$(if $(wildcard $(LENGTH_DIR)/L$(length)/synth.v), \
    trial_L$(length)=$(LENGTH_DIR)/L$(length)/synth.v))

count: $(NETLIST)
	@$(count_command)

count-lengths: synth-lengths $(NETLIST)
	@$(count_command)

# ------------------------------------------------------------------
# Floorplan to placement
# ------------------------------------------------------------------
include flow/pnr.mk
include flow/views.mk

# ------------------------------------------------------------------
# Continuous integration
# ------------------------------------------------------------------
# Model and schedule self-tests, the function checks of sign-off, the flow
# through global placement and scan stitching with the floorplan check, and
# the early sign-off of the placed database. Each step records its result,
# and the last line counts them.

SIGNOFF_CONFIG := signoff/$(DESIGN_NAME).toml
CI_DIR         := build/ci
CI_JOBS        ?= 8

.PHONY: ci ci-model ci-function ci-flow ci-early

ci:
	@mkdir -p $(CI_DIR); rm -f $(CI_DIR)/results
	@for step in ci-model ci-function ci-flow ci-early ci-scan-flush ci-layout-checks; do \
	  if $(MAKE) --no-print-directory $$step; then echo "$$step pass" >> $(CI_DIR)/results; \
	  else echo "$$step fail" >> $(CI_DIR)/results; fi; \
	done
	@cat $(CI_DIR)/results
	@passed=$$(grep -c ' pass$$' $(CI_DIR)/results); failed=$$(grep -c ' fail$$' $(CI_DIR)/results); \
	echo "ci: $$passed passed, $$failed failed"; test $$failed -eq 0

ci-model:
	$(PYTHON) -m pytest -q -p no:cacheprovider tests/cases/test_model.py tests/cases/test_reduce_stack.py
	$(PYTHON) scripts/engine_schedule.py --check rtl/engine_schedule.vh
	$(PYTHON) scripts/engine_schedule.py --selftest
	sh tests/cases/four_state/run.sh

ci-function:
	signoff run $(SIGNOFF_CONFIG) --only lock,design,bench,mutants,coverage -j $(CI_JOBS) \
	  -D bump_sources=/dev/null --out build/signoff/ci_function

# CI places without timing to stay near twenty minutes: its checks judge the
# floorplan, grid, chains and constraints, not slack. make place is timing-driven.
CI_PLACE := GPL_TIMING_DRIVEN=0

ci-flow: synth
	$(MAKE) --no-print-directory ci-place $(CI_PLACE)

ci-early:
	$(MAKE) --no-print-directory $(RESULTS_DIR)/3_scan_stitch.odb $(CI_PLACE)
	signoff run $(SIGNOFF_CONFIG) --early $(RESULTS_DIR)/3_scan_stitch.odb -D bump_sources=/dev/null \
	  --out build/signoff/ci_early

# ------------------------------------------------------------------
# Scan flush
# ------------------------------------------------------------------
.PHONY: scan-flush scan-flush-selftest ci-scan-flush ci-layout-checks

SCAN_FLUSH := tests/cases/scan_flush

scan-flush: $(RESULTS_DIR)/6_final.odb
	bash $(SCAN_FLUSH)/run.sh $(RESULTS_DIR)/6_final.v $(RESULTS_DIR)/scan_chains.txt

scan-flush-selftest: $(RESULTS_DIR)/6_final.odb
	bash $(SCAN_FLUSH)/run.sh --selftest $(RESULTS_DIR)/6_final.v $(RESULTS_DIR)/scan_chains.txt

# CI has no final netlist, so it flushes the stitched placement that
# ci-early leaves, and shows the check failing on its edited copies.
ci-scan-flush:
	@mkdir -p build/scanflush/ci
	SCAN_FLUSH_DB=$(RESULTS_DIR)/3_scan_stitch.odb SCAN_FLUSH_NETLIST=build/scanflush/ci/stitch.v \
	  $(OPENROAD) -no_init -no_splash -exit $(SCAN_FLUSH)/write_netlist.tcl \
	  > build/scanflush/ci/write_netlist.log 2>&1 || { tail -n 20 build/scanflush/ci/write_netlist.log; exit 1; }
	OUT=build/scanflush/ci bash $(SCAN_FLUSH)/run.sh --selftest build/scanflush/ci/stitch.v \
	  $(RESULTS_DIR)/scan_chains.txt

# The layout measurements and their planted faults, on the stitched placement
ci-layout-checks:
	$(MAKE) --no-print-directory layout-checks LAYOUT_CHECK_DB=3_scan_stitch.odb $(CI_PLACE)

# ------------------------------------------------------------------
# Full sign-off
# ------------------------------------------------------------------
# The layout is built from synthesis to GDS, then the project's own checks
# and sign-off judge it, sign-off in both modes. Every own check runs even
# when one fails, and the target fails if any own check or sign-off failed.
# SIGNOFF_ARGS=--record renews runs/signoff.csv.
SIGNOFF_JOBS ?= 8
SIGNOFF_ARGS ?=
SIGNOFF_DIR  := build/signoff/$(DESIGN_NAME)
OWN_DIR      := build/signoff/own
OWN_CHECKS   := clock-report layout-metrics ir-final scan-flush four-state timing-model

.PHONY: signoff own-checks

own-checks: $(RESULTS_DIR)/6_final.gds
	@mkdir -p $(OWN_DIR); rm -f $(OWN_DIR)/results
	@for check in $(OWN_CHECKS); do \
	  if $(MAKE) --no-print-directory $$check > $(OWN_DIR)/$$check.log 2>&1; then \
	    echo "$$check pass" >> $(OWN_DIR)/results; \
	  else echo "$$check fail" >> $(OWN_DIR)/results; tail -n 20 $(OWN_DIR)/$$check.log; fi; \
	done
	@cat $(OWN_DIR)/results

# The own checks run beside sign-off, which takes the longer
signoff: $(RESULTS_DIR)/6_final.gds $(RESULTS_DIR)/bump_sources.toml views
	@mkdir -p $(OWN_DIR)
	@$(MAKE) --no-print-directory own-checks > $(OWN_DIR)/own_checks.log 2>&1 & own=$$!; \
	status=0; signoff run $(SIGNOFF_CONFIG) -j $(SIGNOFF_JOBS) $(SIGNOFF_ARGS) --out $(SIGNOFF_DIR) \
	  | tee $(OWN_DIR)/signoff.log || status=1; \
	wait $$own; cat $(OWN_DIR)/own_checks.log; \
	failed=$$(grep -c ' fail$$' $(OWN_DIR)/results); \
	echo "signoff: own checks $$(grep -c ' pass$$' $(OWN_DIR)/results) passed, $$failed failed; $$(tail -n 1 $(OWN_DIR)/signoff.log)"; \
	test $$status -eq 0 -a $$failed -eq 0

# ------------------------------------------------------------------
# Four-state simulation
# ------------------------------------------------------------------
.PHONY: four-state

four-state:
	sh tests/cases/four_state/run.sh

# ------------------------------------------------------------------
# Mutant equivalence
# ------------------------------------------------------------------
.PHONY: mutant-equivalence mutant-equivalence-selftest

mutant-equivalence:
	bash tests/cases/mutant_equivalence/run.sh

mutant-equivalence-selftest:
	bash tests/cases/mutant_equivalence/run.sh --selftest
