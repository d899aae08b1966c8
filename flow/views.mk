# ------------------------------------------------------------------
# views.mk  Hand-off views of the final database
# ------------------------------------------------------------------

VIEWS_DB           ?= $(RESULTS_DIR)/6_final.odb
VIEWS_SPEF         ?= $(RESULTS_DIR)/6_final.spef
VIEWS_GDS          ?= $(RESULTS_DIR)/6_final.gds
VIEWS_CHAINS       ?= $(RESULTS_DIR)/scan_chains.txt
VIEWS_BUMP_SOURCES ?= $(RESULTS_DIR)/bump_sources.toml
VIEWS_DIR          ?= $(RESULTS_DIR)/views
VIEWS_LOG_DIR      ?= $(VIEWS_DIR)/logs
VIEWS_THREADS      ?= 4
VIEWS_COMMITTED    := views

VIEWS_MODES   := func shift
VIEWS_CORNERS := ss tt ff

# Views kept in the repository, equal to the built ones
VIEWS_KEPT := $(DESIGN_NAME).lef $(DESIGN_NAME)_bumps.csv \
  $(foreach mode,$(VIEWS_MODES),$(DESIGN_NAME)_$(mode).sdc \
    $(foreach corner,$(VIEWS_CORNERS),$(DESIGN_NAME)_$(mode)_$(corner).lib $(DESIGN_NAME)_$(mode)_$(corner)_min.lib))

VIEWS_BUILT := $(addprefix $(VIEWS_DIR)/,$(VIEWS_KEPT) $(DESIGN_NAME).gds $(DESIGN_NAME).spef \
  $(DESIGN_NAME).v $(DESIGN_NAME)_scan.txt)

# Text in a hand-off SDC that only this machine's sign-off provides
VIEWS_SDC_FOREIGN := /opt/signoff|at_mean_arrival|mean_clock_arrival|clock_arrival

.PHONY: views views-update views-selftest timing-model timing-model-selftest

views: $(VIEWS_BUILT)
	@echo "views: $(words $(VIEWS_BUILT)) views of $(VIEWS_DB) in $(VIEWS_DIR)"

# ------------------------------------------------------------------
# Content keys
# ------------------------------------------------------------------
# The final database is read as it stands, never rebuilt from here. Each
# view is made again only when the hash of its inputs differs from the
# key beside it, and its key is written only after its checks pass.

# $(call views_inputs,FILES): fails unless every input exists
views_inputs = for file in $(1); do test -s $$file || { echo "views: $$file missing"; exit 1; }; done

# $(call views_run,LOG,SCRIPT,INPUT_FILES,SETTINGS,ENVIRONMENT,CHECK)
define views_run
	@mkdir -p $(VIEWS_LOG_DIR)
	@$(call views_inputs,$(3))
	@key=$$($(call hash_files,$(3) $(PNR_SCRIPTS)/$(2).tcl $(PNR_COMMON),$(4))); \
	if $(call up_to_date,$@,$$key); then echo "$(1): up to date ($$key)"; exit 0; fi; \
	rm -f $@.key; echo "$(1): running (log $(VIEWS_LOG_DIR)/$(1).log)"; start=$$(date +%s); \
	$(5) $(OPENROAD) -no_init -no_splash -threads $(VIEWS_THREADS) -exit $(PNR_SCRIPTS)/$(2).tcl \
	  > $(VIEWS_LOG_DIR)/$(1).log 2>&1 || { grep -v STA-1212 $(VIEWS_LOG_DIR)/$(1).log | tail -n 30; exit 1; }; \
	grep -h '^views_' $(VIEWS_LOG_DIR)/$(1).log; \
	$(if $(6),{ $(6); } || exit 1;) \
	echo "$(1): $$(( $$(date +%s) - start )) s"; echo $$key > $@.key
endef

# $(call views_copy,LOG,SOURCE)
define views_copy
	@mkdir -p $(@D)
	@$(call views_inputs,$(2))
	@key=$$($(call hash_files,$(2),)); \
	if $(call up_to_date,$@,$$key); then echo "$(1): up to date ($$key)"; exit 0; fi; \
	rm -f $@.key; cp $(2) $@.new && mv -f $@.new $@ && echo "$(1): copied $(2)" && echo $$key > $@.key
endef

# ------------------------------------------------------------------
# Layout
# ------------------------------------------------------------------

$(VIEWS_DIR)/$(DESIGN_NAME).gds: FORCE
	$(call views_copy,views_gds,$(VIEWS_GDS))

# The abstract is read back on the seven-layer technology with an overlap
# layer added, and must read without a warning.
views_abstract_check = VIEWS_LEF=$@ VIEWS_EXPECT=$(VIEWS_LOG_DIR)/abstract_expect.tcl \
  VIEWS_CHECK_DIR=$(VIEWS_DIR)/check $(OPENROAD) -no_init -no_splash -threads 1 -exit \
  $(PNR_SCRIPTS)/views_abstract_check.tcl > $(VIEWS_LOG_DIR)/abstract_check.log 2>&1 \
  && ! grep -E '\[(WARNING|ERROR)' $(VIEWS_LOG_DIR)/abstract_check.log \
  && grep -h '^abstract_check: ' $(VIEWS_LOG_DIR)/abstract_check.log \
  || { tail -n 12 $(VIEWS_LOG_DIR)/abstract_check.log; false; }

$(VIEWS_DIR)/$(DESIGN_NAME).lef: FORCE
	$(call views_run,views_abstract,views_abstract,$(VIEWS_DB) $(TECH_LEF) scripts/bump_plan.tcl \
	  $(PNR_SCRIPTS)/views_abstract_check.tcl,$(DESIGN_NAME),VIEWS_DB=$(VIEWS_DB) VIEWS_OUTPUT=$@ \
	  VIEWS_EXPECT=$(VIEWS_LOG_DIR)/abstract_expect.tcl,$(views_abstract_check))

$(VIEWS_DIR)/$(DESIGN_NAME).v: FORCE
	$(call views_run,views_netlist,views_netlist,$(VIEWS_DB),,VIEWS_DB=$(VIEWS_DB) VIEWS_NETLIST=$@ \
	  VIEWS_NETLIST_PG=$(VIEWS_DIR)/$(DESIGN_NAME)_pg.v,test -s $(VIEWS_DIR)/$(DESIGN_NAME)_pg.v)

# Flops and the lockup latch of each chain, traced and held against stitching
$(VIEWS_DIR)/$(DESIGN_NAME)_scan.txt: FORCE
	$(call views_run,views_scan,views_scan,$(VIEWS_DB) $(VIEWS_CHAINS),$(SCAN_CHAINS) $(LOCKUP_CELL), \
	  VIEWS_DB=$(VIEWS_DB) VIEWS_OUTPUT=$@ VIEWS_STITCHED=$(VIEWS_CHAINS))

# Bump sites and feed points, which must agree with sign-off's include
$(VIEWS_DIR)/$(DESIGN_NAME)_bumps.csv: FORCE
	$(call views_run,views_bumps,views_bumps,$(VIEWS_DB) $(VIEWS_BUMP_SOURCES) scripts/bump_plan.tcl, \
	  $(BUMP_PITCH) $(BUMP_PAD) $(BUMP_EDGE_MAX),VIEWS_DB=$(VIEWS_DB) VIEWS_OUTPUT=$@ \
	  VIEWS_BUMP_SOURCES=$(VIEWS_BUMP_SOURCES))

# ------------------------------------------------------------------
# Parasitics
# ------------------------------------------------------------------
# The platform's extraction rules hold one RC corner, so the flow's one
# extraction of the final database serves SS, TT and FF alike.
$(VIEWS_DIR)/$(DESIGN_NAME).spef: FORCE
	$(call views_copy,views_spef,$(VIEWS_SPEF))

# ------------------------------------------------------------------
# Timing models
# ------------------------------------------------------------------
# Each model comes with an early copy (_min.lib) for hold. The data inputs
# are driven at the slew of the port buffer (PORT_BUFFER) when it is
# driven by a DFFHQNx1 and loads 1.5 fF, from the kit's tables (ps).

VIEWS_INPUT_SLEW_ss := 17.4 15.4
VIEWS_INPUT_SLEW_tt := 11.1 10.0
VIEWS_INPUT_SLEW_ff := 7.9  7.2

views_upper = $(subst ss,SS,$(subst tt,TT,$(subst ff,FF,$(1))))
views_corner_libs = $(if $(filter ss,$(1)),$(SLOW_LIB_FILES),$(if $(filter tt,$(1)),$(TYPICAL_LIB_FILES),$(FAST_LIB_FILES)))

# $(call views_model,MODE,CORNER)
define views_model
$(VIEWS_DIR)/$(DESIGN_NAME)_$(1)_$(2).lib: FORCE
	@test -s $$(@:.lib=_min.lib) || rm -f $$@.key
	$$(call views_run,views_$(1)_$(2),views_timing,$$(VIEWS_DB) $$(VIEWS_SPEF) $$(SDC_FILE) \
	  $$(call views_corner_libs,$(2)),$(1) $(2) $$(VIEWS_INPUT_SLEW_$(2)),VIEWS_DB=$$(VIEWS_DB) \
	  VIEWS_SPEF=$$(VIEWS_SPEF) VIEWS_MODE=$(1) VIEWS_CORNER=$(call views_upper,$(2)) VIEWS_OUTPUT=$$@ \
	  VIEWS_INPUT_SLEW="$$(VIEWS_INPUT_SLEW_$(2))",test -s $$(@:.lib=_min.lib))

$(VIEWS_DIR)/$(DESIGN_NAME)_$(1)_$(2)_min.lib: $(VIEWS_DIR)/$(DESIGN_NAME)_$(1)_$(2).lib
	@test -s $$@ || { echo "views: $$@ missing"; exit 1; }
endef
$(foreach mode,$(VIEWS_MODES),$(foreach corner,$(VIEWS_CORNERS),$(eval $(call views_model,$(mode),$(corner)))))

# ------------------------------------------------------------------
# Timing model check
# ------------------------------------------------------------------
# The models of SS and FF, with their early copies, against the netlist
# and parasitics of the same views (Timing Model Check). The self-test
# plants faults in copies of the func model at SS and drops the core_clk
# port net from the wrapper SPEF. The clock gate copies
# of the sequential views are read, not made: a rule on them would remake
# them with the platform each time.

VIEWS_CHECK_DIR := $(VIEWS_DIR)/timing_model
views_checked = $(foreach mode,$(1),$(foreach corner,$(2), \
  $(VIEWS_DIR)/$(DESIGN_NAME)_$(mode)_$(corner).lib $(VIEWS_DIR)/$(DESIGN_NAME)_$(mode)_$(corner)_min.lib)) \
  $(VIEWS_DIR)/$(DESIGN_NAME).v $(VIEWS_DIR)/$(DESIGN_NAME).spef
views_check_run = OUT=$(VIEWS_CHECK_DIR) PLATFORM_DIR=$(PLATFORM_DIR) THREADS=2 JOBS=2 bash tests/cases/timing_model/run.sh \
  $(1) $(VIEWS_DIR) $(VIEWS_DIR)/$(DESIGN_NAME).v $(VIEWS_DIR)/$(DESIGN_NAME).spef

timing-model: $(call views_checked,$(VIEWS_MODES),ss ff)
	$(call views_check_run,)

timing-model-selftest: $(call views_checked,func,ss)
	$(call views_check_run,--selftest)

# ------------------------------------------------------------------
# Constraints
# ------------------------------------------------------------------
# Each mode's SDC is written at SS and must name nothing of sign-off's own
# Tcl. A fresh session then reads it back and must find every recorded
# slack within 0.5 ps.

# $(call views_sdc_check,MODE)
views_sdc_check = { ! grep -n -E '$(VIEWS_SDC_FOREIGN)' $@ \
  || { echo "views_sdc: $@ names sign-off's own Tcl"; false; }; } \
  && { VIEWS_DB=$(VIEWS_DB) VIEWS_SPEF=$(VIEWS_SPEF) VIEWS_MODE=$(1) VIEWS_SDC=$@ \
  VIEWS_SLACKS=$(VIEWS_LOG_DIR)/$(DESIGN_NAME)_$(1).slacks VIEWS_SDC_STEP=check \
  $(OPENROAD) -no_init -no_splash -threads $(VIEWS_THREADS) -exit $(PNR_SCRIPTS)/views_sdc.tcl \
  > $(VIEWS_LOG_DIR)/views_sdc_$(1)_check.log 2>&1 \
  && grep -h '^views_sdc' $(VIEWS_LOG_DIR)/views_sdc_$(1)_check.log \
  || { grep -v STA-1212 $(VIEWS_LOG_DIR)/views_sdc_$(1)_check.log | tail -n 25; false; }; }

# $(call views_constraints,MODE)
define views_constraints
$(VIEWS_DIR)/$(DESIGN_NAME)_$(1).sdc: FORCE
	$$(call views_run,views_sdc_$(1),views_sdc,$$(VIEWS_DB) $$(VIEWS_SPEF) $$(SDC_FILE) \
	  /opt/signoff/sdc.tcl $$(SLOW_LIB_FILES),$(1),VIEWS_DB=$$(VIEWS_DB) VIEWS_SPEF=$$(VIEWS_SPEF) \
	  VIEWS_MODE=$(1) VIEWS_SDC=$$@ VIEWS_SLACKS=$$(VIEWS_LOG_DIR)/$$(DESIGN_NAME)_$(1).slacks \
	  VIEWS_SDC_STEP=write,$$(call views_sdc_check,$(1)))
endef
$(foreach mode,$(VIEWS_MODES),$(eval $(call views_constraints,$(mode))))

# ------------------------------------------------------------------
# Repository copies
# ------------------------------------------------------------------

views-update: $(addprefix $(VIEWS_DIR)/,$(VIEWS_KEPT))
	@mkdir -p $(VIEWS_COMMITTED)
	@for view in $(VIEWS_KEPT); do \
	  cmp -s $(VIEWS_DIR)/$$view $(VIEWS_COMMITTED)/$$view && continue; \
	  cp $(VIEWS_DIR)/$$view $(VIEWS_COMMITTED)/$$view && echo "views-update: $(VIEWS_COMMITTED)/$$view"; \
	done

# ------------------------------------------------------------------
# Self-test
# ------------------------------------------------------------------
# Each check of the views must fail on a fault planted in a copy of its
# input: an obstruction over the notch, sign-off's Tcl in an SDC, a wider
# setup uncertainty, a driving cell the model session cannot drop, a
# dropped feed point, and (in the scan session) a cut link and a flop on
# no chain. The read-back of an SDC takes a few minutes.

VIEWS_SELFTEST_DIR := $(VIEWS_DIR)/selftest

# $(call views_expect_fail,CHECK,COMMAND,LOG,REASON)
views_expect_fail = if $(2) > $(3) 2>&1; then echo "views-selftest: FAIL $(1) passed a planted fault"; exit 1; fi; \
  grep -q '$(4)' $(3) || { echo "views-selftest: FAIL $(1) stopped for another reason"; \
    grep -v STA-1212 $(3) | tail -n 8; exit 1; }; \
  echo "views-selftest: $(1) caught the planted fault ($(4))"

views-selftest: $(VIEWS_DIR)/$(DESIGN_NAME).lef $(VIEWS_DIR)/$(DESIGN_NAME)_func.sdc \
  $(VIEWS_DIR)/$(DESIGN_NAME)_bumps.csv
	@mkdir -p $(VIEWS_SELFTEST_DIR)
	@awk '{ print } /^    LAYER M3 ;$$/ && !done { print "      RECT 200.000 150.000 210.000 160.000 ;"; done = 1 }' \
	  $(VIEWS_DIR)/$(DESIGN_NAME).lef > $(VIEWS_SELFTEST_DIR)/notch.lef
	@$(call views_expect_fail,abstract check,VIEWS_LEF=$(VIEWS_SELFTEST_DIR)/notch.lef \
	  VIEWS_EXPECT=$(VIEWS_LOG_DIR)/abstract_expect.tcl VIEWS_CHECK_DIR=$(VIEWS_SELFTEST_DIR) \
	  $(OPENROAD) -no_init -no_splash -threads 1 -exit $(PNR_SCRIPTS)/views_abstract_check.tcl, \
	  $(VIEWS_SELFTEST_DIR)/abstract_check.log,FAIL notch)
	@{ cat $(VIEWS_DIR)/$(DESIGN_NAME)_func.sdc; echo "source /opt/signoff/sdc.tcl"; } \
	  > $(VIEWS_SELFTEST_DIR)/foreign.sdc
	@$(call views_expect_fail,SDC text check,! grep -n -E '$(VIEWS_SDC_FOREIGN)' \
	  $(VIEWS_SELFTEST_DIR)/foreign.sdc,$(VIEWS_SELFTEST_DIR)/foreign.log,/opt/signoff)
	@sed 's/^set_clock_uncertainty -setup 34.0000 core_clk$$/set_clock_uncertainty -setup 44.0000 core_clk/' \
	  $(VIEWS_DIR)/$(DESIGN_NAME)_func.sdc > $(VIEWS_SELFTEST_DIR)/uncertainty.sdc
	@! cmp -s $(VIEWS_DIR)/$(DESIGN_NAME)_func.sdc $(VIEWS_SELFTEST_DIR)/uncertainty.sdc \
	  || { echo "views-selftest: FAIL no setup uncertainty line to plant"; exit 1; }
	@$(call views_expect_fail,SDC read-back,VIEWS_DB=$(VIEWS_DB) VIEWS_SPEF=$(VIEWS_SPEF) VIEWS_MODE=func \
	  VIEWS_SDC=$(VIEWS_SELFTEST_DIR)/uncertainty.sdc VIEWS_SLACKS=$(VIEWS_LOG_DIR)/$(DESIGN_NAME)_func.slacks \
	  VIEWS_SDC_STEP=check $(OPENROAD) -no_init -no_splash -threads $(VIEWS_THREADS) -exit \
	  $(PNR_SCRIPTS)/views_sdc.tcl,$(VIEWS_SELFTEST_DIR)/sdc_check.log,slacks differ)
	@{ cat $(SDC_FILE); echo "sta::set_driving_cell -lib_cell $(PORT_BUFFER) -pin Y [get_ports core_clk]"; } \
	  > $(VIEWS_SELFTEST_DIR)/driven.sdc
	@$(call views_expect_fail,model driver check,SDC_FILE=$(VIEWS_SELFTEST_DIR)/driven.sdc \
	  VIEWS_DB=$(VIEWS_DB) VIEWS_SPEF=$(VIEWS_SPEF) VIEWS_MODE=func VIEWS_CORNER=SS \
	  VIEWS_INPUT_SLEW="$(VIEWS_INPUT_SLEW_ss)" VIEWS_OUTPUT=$(VIEWS_SELFTEST_DIR)/driven.lib $(OPENROAD) -no_init -no_splash -threads $(VIEWS_THREADS) \
	  -exit $(PNR_SCRIPTS)/views_timing.tcl,$(VIEWS_SELFTEST_DIR)/timing.log,a driving cell is left)
	@sed '0,/\["M7", [0-9.]*, [0-9.]*\], /s///' $(VIEWS_BUMP_SOURCES) > $(VIEWS_SELFTEST_DIR)/dropped.toml
	@! cmp -s $(VIEWS_BUMP_SOURCES) $(VIEWS_SELFTEST_DIR)/dropped.toml \
	  || { echo "views-selftest: FAIL no feed point to drop"; exit 1; }
	@$(call views_expect_fail,bump check,VIEWS_DB=$(VIEWS_DB) VIEWS_OUTPUT=$(VIEWS_SELFTEST_DIR)/dropped.csv \
	  VIEWS_BUMP_SOURCES=$(VIEWS_SELFTEST_DIR)/dropped.toml $(OPENROAD) -no_init -no_splash -threads 1 \
	  -exit $(PNR_SCRIPTS)/views_bumps.tcl,$(VIEWS_SELFTEST_DIR)/bumps.log,differ from)
	@VIEWS_DB=$(VIEWS_DB) VIEWS_OUTPUT=$(VIEWS_SELFTEST_DIR)/scan.txt VIEWS_STITCHED=$(VIEWS_CHAINS) \
	  VIEWS_SELFTEST=1 $(OPENROAD) -no_init -no_splash -threads 1 -exit $(PNR_SCRIPTS)/views_scan.tcl \
	  > $(VIEWS_SELFTEST_DIR)/scan.log 2>&1 || { tail -n 8 $(VIEWS_SELFTEST_DIR)/scan.log; exit 1; }
	@grep '^views_scan: \(cut\|flop\|self\)' $(VIEWS_SELFTEST_DIR)/scan.log
