# ------------------------------------------------------------------
# pnr.mk  Floorplan, power grid and placement stages
# ------------------------------------------------------------------

DESIGN_NAME       ?= mvbf_slice
RESULTS_DIR       ?= build/$(DESIGN_NAME)
LOG_DIR           ?= $(RESULTS_DIR)/logs
NETLIST           ?= $(RESULTS_DIR)/synth.v
SDC_FILE          ?= flow/constraints/$(DESIGN_NAME).sdc
# Address randomization off: the func pass of global routing drew one of
# two guides for a clock net on equal input with it on
OPENROAD_BIN      ?= openroad
OPENROAD          ?= setarch $(shell uname -m) -R $(OPENROAD_BIN)
# Thread counts are pinned, since the placer, the tree builder and the
# router give another result with another count
PNR_THREADS       ?= 8
ROUTE_THREADS     ?= 12

# ------------------------------------------------------------------
# Platform
# ------------------------------------------------------------------

# The seven-layer variant of the kit holds every view the stages read
PLATFORM_DIR      ?= build/platform/asap7_m7
TECH_LEF          ?= $(PLATFORM_DIR)/lef/asap7_tech_1x_201209.lef
SC_LEF            ?= $(foreach vt,L R SL,$(PLATFORM_DIR)/lef/asap7sc7p5t_28_$(vt)_1x_220121a.lef)
MACRO_LEF         ?= $(PLATFORM_DIR)/lef/fakeram_256x128.lef
MACRO_LIB         ?= $(PLATFORM_DIR)/lib/NLDM/fakeram_256x128.lib
LIB_DIR           ?= $(PLATFORM_DIR)/lib/NLDM
SET_RC_TCL        ?= $(PLATFORM_DIR)/setRC.tcl
MAKE_TRACKS       ?= $(PLATFORM_DIR)/openRoad/make_tracks.tcl

# The kit's clock gates pass the clock from CLK to GCLK only "when (ENA) +
# (!ENA * SE)", and OpenSTA reads that condition as false once scan_en (SE)
# is held at 1, so in shift it left every flop behind a gate unclocked.
# The flow reads copies of the sequential views without that condition,
# as sign-off does. Before the tree scan_en is never held, so only the
# stages that time shift name these copies among their inputs.
ICG_LIB_DIR       ?= $(PLATFORM_DIR)/lib/clock_gate
seq_lib = $(ICG_LIB_DIR)/asap7sc7p5t_SEQ_$(1)_$(2)_nldm_220123.lib
SEQ_LIBS          := $(foreach vt,LVT RVT SLVT,$(foreach corner,SS TT FF,$(call seq_lib,$(vt),$(corner))))

$(ICG_LIB_DIR)/%.lib: $(LIB_DIR)/%.lib
	@mkdir -p $(ICG_LIB_DIR)
	@sed '/^ *when : "(ENA) + (!ENA \* SE)";$$/d' $< > $@.new
	@removed=$$(( $$(wc -l < $<) - $$(wc -l < $@.new) )); \
	gates=$$(grep -c '^ *cell (ICG' $<); \
	if [ $$removed -ne $$(( 4 * gates )) ] || [ $$gates -eq 0 ]; then \
	  echo "clock gate views: $$removed conditions removed from $$gates gates in $<"; rm -f $@.new; exit 1; fi
	@mv $@.new $@

kit_libs = $(foreach vt,LVT RVT SLVT, \
  $(LIB_DIR)/asap7sc7p5t_AO_$(vt)_$(1)_nldm_211120.lib.gz \
  $(LIB_DIR)/asap7sc7p5t_INVBUF_$(vt)_$(1)_nldm_220122.lib.gz \
  $(LIB_DIR)/asap7sc7p5t_OA_$(vt)_$(1)_nldm_211120.lib.gz \
  $(LIB_DIR)/asap7sc7p5t_SIMPLE_$(vt)_$(1)_nldm_211120.lib.gz \
  $(call seq_lib,$(vt),$(1)))

SLOW_LIB_FILES    ?= $(call kit_libs,SS) $(MACRO_LIB)
FAST_LIB_FILES    ?= $(call kit_libs,FF) $(MACRO_LIB)
TYPICAL_LIB_FILES ?= $(call kit_libs,TT) $(MACRO_LIB)

# Sequential cells and clock gates are excluded so that repair never
# changes the flavour of a flop, latch or gate.
DONT_USE_CELLS    ?= *x1p*_ASAP7* *xp*_ASAP7* DFFHQx4* DFFLQ* DFFASRHQN* \
                     SDF* DLL* DHL* ICG*

# ------------------------------------------------------------------
# Settings by stage
# ------------------------------------------------------------------

# Floorplan
PLACE_SITE        ?= asap7sc7p5t
CORE_UTILIZATION  ?= 0.52
ASPECT_RATIO      ?= 1.6
SOUTH_ARM_MIN     ?= 92
MACRO_CHANNEL     ?= 10
MACRO_HALO        ?= 2

# Power grid and taps
M6_SHARE_MAX      ?= 0.15
M7_SHARE_MAX      ?= 0.25
TAP_CELL          ?= TAPCELL_ASAP7_75t_L
TAP_DISTANCE      ?= 25
TAP_REACH_MAX     ?= 30

# Placement
PORT_BUFFER       ?= BUFx2_ASAP7_75t_R
PLACE_DENSITY     ?= 0.62
GPL_TIMING_DRIVEN ?= 1
SLVT_SHARE_MAX    ?= 0.35

# Port trees buffered with a margin (percent of the slew and capacitance
# limits) for the gap between estimated and extracted wires
HIGH_FANOUT_PORTS ?= scan_en test_mode
HIGH_FANOUT_MARGIN ?= 30

# Scan
SCAN_CHAINS       ?= 8
LOCKUP_CELL       ?= DLLx1_ASAP7_75t_L

# Clock tree and repair
CTS_BUFFERS       ?= BUFx12_ASAP7_75t_L
CTS_ROOT_BUFFER   ?= BUFx24_ASAP7_75t_L
CTS_WIRE_LAYER    ?= M5
CTS_DELAY_DERATE  ?= 1
CTS_MAX_FANOUT    ?= 8
SRAM_CLOCK_LEAD   ?= 50
SRAM_CLOCK_PIN    ?= clk
SETUP_MARGIN      ?= 0
HOLD_MARGIN       ?= 10
# The kit's hold delay cells, freed for hold repair only (flow/scripts/hold.tcl)
HOLD_CELLS        ?= HB1xp67_ASAP7_75t_* HB2xp67_ASAP7_75t_* HB3xp67_ASAP7_75t_* HB4xp67_ASAP7_75t_*

# Routing
MIN_ROUTING_LAYER ?= M2
MAX_ROUTING_LAYER ?= M7
MIN_CLOCK_LAYER   ?= M4
ROUTING_ADJUSTMENT ?= 0.25
ROUTE_END_ITERATION ?= 64

# Fill, extraction and stream (the filler follows each row's threshold flavour)
FILL_CELLS        ?= $(foreach vt,L R SL,FILLERxp5_ASAP7_75t_$(vt) FILLER_ASAP7_75t_$(vt))
RCX_RULES         ?= $(PLATFORM_DIR)/rcx_patterns.rules

# ECO on the routed database (margins in ps, ECO_SLEW_MARGIN in percent of
# the limits). The hold repair judges the nets it does not touch on the
# previous extraction; in run full-2 the final extraction then read 3.7 ps
# less than the ECO's own figure at its end (10.0 -> 6.3 ps at FF, after the
# DRT-1231 reroute of about 280 nets). A margin of 13 keeps the final hold
# above the +8.0 ps that the closure keeps.
ECO_HOLD_MARGIN   ?= 13
ECO_SETUP_MARGIN  ?= 15
ECO_SETUP_PASSES  ?= 100
ECO_SLEW_MARGIN   ?= 30
# Threshold swap on the final route: the final setup must stay above the
# +15.1 ps kept from eco-2, on the flow's own extraction
ECO_VT_MARGIN     ?= 16
KLAYOUT_TEMPLATE  ?= $(PLATFORM_DIR)/KLayout/asap7.lyt
CELL_GDS          ?= $(foreach vt,L R SL,$(PLATFORM_DIR)/gds/asap7sc7p5t_28_$(vt)_220121a.gds)
GDS_EMPTY_CELLS   ?= fakeram.*

# Drop estimate
BUMP_PITCH        ?= 50
BUMP_PAD          ?= 16
BUMP_EDGE_MAX     ?= 25
SRAM_POWER_MW     ?= 3.0
IR_ACTIVITY       ?= 0.5
IR_DROP_MAX_PCT   ?= 3

export DESIGN_NAME RESULTS_DIR NETLIST SDC_FILE TECH_LEF SC_LEF MACRO_LEF
export SET_RC_TCL MAKE_TRACKS SLOW_LIB_FILES FAST_LIB_FILES TYPICAL_LIB_FILES
export DONT_USE_CELLS PLACE_SITE CORE_UTILIZATION ASPECT_RATIO SOUTH_ARM_MIN
export MACRO_CHANNEL MACRO_HALO M6_SHARE_MAX M7_SHARE_MAX TAP_CELL TAP_DISTANCE
export TAP_REACH_MAX PORT_BUFFER PLACE_DENSITY GPL_TIMING_DRIVEN SLVT_SHARE_MAX
export HIGH_FANOUT_PORTS HIGH_FANOUT_MARGIN
export SCAN_CHAINS LOCKUP_CELL BUMP_PITCH BUMP_PAD BUMP_EDGE_MAX SRAM_POWER_MW
export IR_ACTIVITY IR_DROP_MAX_PCT CTS_BUFFERS CTS_ROOT_BUFFER CTS_WIRE_LAYER
export CTS_DELAY_DERATE CTS_MAX_FANOUT SRAM_CLOCK_LEAD SRAM_CLOCK_PIN SETUP_MARGIN HOLD_MARGIN HOLD_CELLS MIN_ROUTING_LAYER MAX_ROUTING_LAYER
export MIN_CLOCK_LAYER ROUTING_ADJUSTMENT ROUTE_END_ITERATION FILL_CELLS RCX_RULES
export ECO_HOLD_MARGIN ECO_SETUP_MARGIN ECO_SETUP_PASSES ECO_SLEW_MARGIN ECO_VT_MARGIN

# ------------------------------------------------------------------
# Stage rules
# ------------------------------------------------------------------
# Each stage reads the database of the one before and reruns only when the
# hash of its inputs and settings differs from the key beside its output.

PNR_SCRIPTS := flow/scripts
PNR_COMMON  := $(PNR_SCRIPTS)/platform.tcl $(PLATFORM_DIR)/STACK
CHECK_FLOORPLAN = $(OPENROAD) -no_init -no_splash -exit -db $(1) scripts/check_floorplan.tcl

# $(call pnr_run,LOG,SCRIPT,INPUT_FILES,SETTINGS,ENVIRONMENT,THREADS)
define pnr_run
	@mkdir -p $(LOG_DIR)
	@key=$$($(call hash_files,$(3) $(PNR_SCRIPTS)/$(2).tcl $(PNR_COMMON),$(4) $(5))); \
	if $(call up_to_date,$@,$$key); then echo "$(1): up to date ($$key)"; exit 0; fi; \
	rm -f $@.key; echo "$(1): running (log $(LOG_DIR)/$(1).log)"; start=$$(date +%s); \
	$(5) $(OPENROAD) -no_init -no_splash -threads $(6) -exit $(PNR_SCRIPTS)/$(2).tcl \
	  > $(LOG_DIR)/$(1).log 2>&1 || { tail -n 30 $(LOG_DIR)/$(1).log; exit 1; }; \
	echo "$(1): $$(( $$(date +%s) - start )) s"; echo $$key > $@.key
endef

# $(call pnr_stage,STAGE,INPUT_FILES,SETTINGS)
pnr_stage = $(call pnr_run,$(1),$(1),$(2),$(3),,$(PNR_THREADS))

# $(call mode_stage,LOG,SCRIPT,MODE,INPUT,OUTPUT,EXTRA_INPUTS,SETTINGS)
mode_stage = $(call pnr_run,$(1),$(2),$(RESULTS_DIR)/$(4) $(6) $(SEQ_LIBS),$(7), \
  STAGE_MODE=$(3) STAGE_INPUT=$(4) STAGE_OUTPUT=$(5),$(PNR_THREADS))

.PHONY: floorplan pdn place cts global-route route eco final gds clock-report clock-split worst-paths cell-kinds slew-cause hold-links hold-slack ci-place \
  ir-estimate ir-final layout-metrics layout-checks check-floorplan layout-images

$(LIB_DIR)/asap7sc7p5t_SEQ_%.lib: $(PLATFORM_DIR)/STACK ;

$(RESULTS_DIR)/2_floorplan.odb: $(NETLIST) $(SEQ_LIBS) FORCE
	$(call pnr_stage,floorplan,$(NETLIST),$(PLACE_SITE) $(CORE_UTILIZATION) \
	  $(ASPECT_RATIO) $(SOUTH_ARM_MIN) $(MACRO_CHANNEL) $(MACRO_HALO))

$(RESULTS_DIR)/2_pdn.odb: $(RESULTS_DIR)/2_floorplan.odb FORCE
	$(call pnr_stage,pdn,$<,$(M6_SHARE_MAX) $(M7_SHARE_MAX) $(MACRO_HALO))

$(RESULTS_DIR)/3_taps.odb: $(RESULTS_DIR)/2_pdn.odb FORCE
	$(call pnr_stage,taps,$<,$(TAP_CELL) $(TAP_DISTANCE) $(TAP_REACH_MAX) $(MACRO_HALO))

$(RESULTS_DIR)/3_scan_swap.odb: $(RESULTS_DIR)/3_taps.odb FORCE
	$(call pnr_stage,scan_swap,$<,)

$(RESULTS_DIR)/3_gpl.odb: $(RESULTS_DIR)/3_scan_swap.odb $(SDC_FILE) FORCE
	$(call pnr_stage,global_place,$< $(SDC_FILE),$(PLACE_DENSITY) $(GPL_TIMING_DRIVEN) \
	  $(PORT_BUFFER) $(DONT_USE_CELLS))
	@! grep -E "\[WARNING STA-[0-9]+\] .* '[^']+' not found" $(LOG_DIR)/global_place.log \
	  || { echo "global_place: a constraint matches nothing"; rm -f $@.key; exit 1; }

$(RESULTS_DIR)/3_scan_stitch.odb: $(RESULTS_DIR)/3_gpl.odb FORCE
	$(call pnr_stage,scan_stitch,$<,$(SCAN_CHAINS) $(LOCKUP_CELL) $(PORT_BUFFER))

$(RESULTS_DIR)/3_place.odb: $(RESULTS_DIR)/3_scan_stitch.odb $(SDC_FILE) FORCE
	$(call pnr_stage,place,$< $(SDC_FILE),$(DONT_USE_CELLS) $(SLVT_SHARE_MAX) $(HIGH_FANOUT_PORTS) \
	  $(HIGH_FANOUT_MARGIN))

$(RESULTS_DIR)/4_1_tree.odb: $(RESULTS_DIR)/3_place.odb $(SDC_FILE) FORCE
	$(call pnr_stage,cts,$< $(SDC_FILE),$(DONT_USE_CELLS) $(CTS_BUFFERS) $(CTS_ROOT_BUFFER) \
	  $(CTS_WIRE_LAYER) $(CTS_DELAY_DERATE) $(CTS_MAX_FANOUT) $(SRAM_CLOCK_PIN) $(SRAM_CLOCK_LEAD))

# After the tree the chains are stitched again by clock leaf, and each
# repair session times one sign-off mode at both corners: shift (hold
# only) first, then func.
$(RESULTS_DIR)/4_2_scan_order.odb: $(RESULTS_DIR)/4_1_tree.odb $(SDC_FILE) FORCE
	$(call pnr_stage,scan_order,$< $(SDC_FILE),$(SCAN_CHAINS) $(LOCKUP_CELL))

REPAIR_SETTINGS = $(DONT_USE_CELLS) $(SETUP_MARGIN) $(HOLD_MARGIN) $(HOLD_CELLS) $(CTS_WIRE_LAYER)
GRT_SETTINGS    = $(REPAIR_SETTINGS) $(MIN_ROUTING_LAYER) $(MAX_ROUTING_LAYER) $(MIN_CLOCK_LAYER) \
  $(ROUTING_ADJUSTMENT) $(HIGH_FANOUT_PORTS) $(HIGH_FANOUT_MARGIN)

$(RESULTS_DIR)/4_3_cts_shift.odb: $(RESULTS_DIR)/4_2_scan_order.odb $(SDC_FILE) FORCE
	$(call mode_stage,cts_repair_shift,cts_repair,shift,4_2_scan_order.odb,4_3_cts_shift.odb, \
	  $(SDC_FILE) $(PNR_SCRIPTS)/report.tcl $(PNR_SCRIPTS)/hold.tcl,$(REPAIR_SETTINGS))

$(RESULTS_DIR)/4_cts.odb: $(RESULTS_DIR)/4_3_cts_shift.odb $(SDC_FILE) FORCE
	$(call mode_stage,cts_repair_func,cts_repair,func,4_3_cts_shift.odb,4_cts.odb, \
	  $(SDC_FILE) $(PNR_SCRIPTS)/report.tcl $(PNR_SCRIPTS)/hold.tcl,$(REPAIR_SETTINGS))

$(RESULTS_DIR)/5_0_grt_shift.odb: $(RESULTS_DIR)/4_cts.odb $(SDC_FILE) FORCE
	$(call mode_stage,global_route_shift,global_route,shift,4_cts.odb,5_0_grt_shift.odb, \
	  $(SDC_FILE) $(PNR_SCRIPTS)/report.tcl $(PNR_SCRIPTS)/hold.tcl,$(GRT_SETTINGS))

$(RESULTS_DIR)/5_1_grt.odb: $(RESULTS_DIR)/5_0_grt_shift.odb $(SDC_FILE) FORCE
	$(call mode_stage,global_route_func,global_route,func,5_0_grt_shift.odb,5_1_grt.odb, \
	  $(SDC_FILE) $(PNR_SCRIPTS)/report.tcl $(PNR_SCRIPTS)/hold.tcl,$(GRT_SETTINGS))

$(RESULTS_DIR)/5_2_route.odb: $(RESULTS_DIR)/5_1_grt.odb FORCE
	$(call pnr_run,detailed_route,detailed_route,$< $(SDC_FILE),$(MIN_ROUTING_LAYER) $(MAX_ROUTING_LAYER) \
	  $(ROUTE_END_ITERATION),,$(ROUTE_THREADS))

# ECO on the routed database, one sign-off mode a pass: shift first (ties,
# hold), then func (slew, hold), whose hold repair guards the functional
# setup.
# $(call eco_pass,MODE,INPUT,OUTPUT)
define eco_pass
	@mkdir -p $(LOG_DIR)
	@key=$$($(call hash_files,$(RESULTS_DIR)/$(2) $(SDC_FILE) $(RCX_RULES) $(PNR_SCRIPTS)/eco.tcl \
	  $(PNR_SCRIPTS)/eco_extract.tcl \
	  $(PNR_SCRIPTS)/report.tcl $(PNR_SCRIPTS)/hold.tcl $(PNR_COMMON),$(1) $(ECO_HOLD_MARGIN) $(HOLD_CELLS) \
	  $(ECO_SETUP_MARGIN) $(ECO_SETUP_PASSES) $(ECO_SLEW_MARGIN) $(DONT_USE_CELLS) $(MIN_ROUTING_LAYER) $(MAX_ROUTING_LAYER) \
	  $(MIN_CLOCK_LAYER) $(ROUTING_ADJUSTMENT) \
	  $(ROUTE_END_ITERATION))); \
	if $(call up_to_date,$@,$$key); then echo "eco $(1): up to date ($$key)"; exit 0; fi; \
	rm -f $@.key; echo "eco $(1): running (log $(LOG_DIR)/eco_$(1).log)"; start=$$(date +%s); \
	ECO_INPUT=$(2) ECO_SPEF=$(RESULTS_DIR)/eco_$(1).spef \
	$(OPENROAD) -no_init -no_splash -threads $(ROUTE_THREADS) -exit $(PNR_SCRIPTS)/eco_extract.tcl \
	  > $(LOG_DIR)/eco_$(1)_extract.log 2>&1 || { tail -n 30 $(LOG_DIR)/eco_$(1)_extract.log; exit 1; }; \
	ECO_MODE=$(1) ECO_INPUT=$(2) ECO_OUTPUT=$(3) ECO_SPEF=$(RESULTS_DIR)/eco_$(1).spef \
	$(OPENROAD) -no_init -no_splash -threads $(ROUTE_THREADS) -exit $(PNR_SCRIPTS)/eco.tcl \
	  > $(LOG_DIR)/eco_$(1).log 2>&1 || { tail -n 30 $(LOG_DIR)/eco_$(1).log; exit 1; }; \
	echo "eco $(1): $$(( $$(date +%s) - start )) s"; echo $$key > $@.key
endef

$(RESULTS_DIR)/5_3_eco_shift.odb: $(RESULTS_DIR)/5_2_route.odb $(SDC_FILE) FORCE
	$(call eco_pass,shift,5_2_route.odb,5_3_eco_shift.odb)

$(RESULTS_DIR)/5_4_eco_func.odb: $(RESULTS_DIR)/5_3_eco_shift.odb $(SDC_FILE) FORCE
	$(call eco_pass,func,5_3_eco_shift.odb,5_4_eco_func.odb)

# Setup by threshold swap on the extraction of the ECO func pass's route;
# no cell moves and no wire changes
$(RESULTS_DIR)/5_5_eco_vt.odb: $(RESULTS_DIR)/5_4_eco_func.odb $(SDC_FILE) FORCE
	@mkdir -p $(LOG_DIR)
	@key=$$($(call hash_files,$< $(SDC_FILE) $(RCX_RULES) $(PNR_SCRIPTS)/eco_vt.tcl \
	  $(PNR_SCRIPTS)/eco_extract.tcl $(PNR_SCRIPTS)/report.tcl $(PNR_COMMON),$(ECO_VT_MARGIN) \
	  $(ECO_HOLD_MARGIN) $(DONT_USE_CELLS) $(MIN_ROUTING_LAYER) $(MAX_ROUTING_LAYER) $(MIN_CLOCK_LAYER))); \
	if $(call up_to_date,$@,$$key); then echo "eco vt: up to date ($$key)"; exit 0; fi; \
	rm -f $@.key; echo "eco vt: running (logs $(LOG_DIR)/eco_vt_choose.log, eco_vt_apply.log)"; start=$$(date +%s); \
	ECO_INPUT=5_4_eco_func.odb ECO_SPEF=$(RESULTS_DIR)/eco_vt.spef \
	$(OPENROAD) -no_init -no_splash -threads $(ROUTE_THREADS) -exit $(PNR_SCRIPTS)/eco_extract.tcl \
	  > $(LOG_DIR)/eco_vt_extract.log 2>&1 || { tail -n 30 $(LOG_DIR)/eco_vt_extract.log; exit 1; }; \
	for step in choose apply; do \
	  ECO_VT_STEP=$$step ECO_INPUT=5_4_eco_func.odb ECO_OUTPUT=5_5_eco_vt.odb ECO_SPEF=$(RESULTS_DIR)/eco_vt.spef \
	  $(OPENROAD) -no_init -no_splash -threads $(ROUTE_THREADS) -exit $(PNR_SCRIPTS)/eco_vt.tcl \
	    > $(LOG_DIR)/eco_vt_$$step.log 2>&1 || { tail -n 30 $(LOG_DIR)/eco_vt_$$step.log; exit 1; }; \
	done; \
	echo "eco vt: $$(( $$(date +%s) - start )) s"; echo $$key > $@.key

$(RESULTS_DIR)/6_final.odb: $(RESULTS_DIR)/5_5_eco_vt.odb $(SDC_FILE) FORCE
	$(call pnr_run,final,final,$< $(SDC_FILE) $(RCX_RULES) $(PNR_SCRIPTS)/report.tcl,$(FILL_CELLS),,$(ROUTE_THREADS))

# The stream's technology file names the LEFs relative to the DEF's
# folder, so it is made beside the DEF.
$(RESULTS_DIR)/6_final.gds: $(RESULTS_DIR)/6_final.odb FORCE
	@key=$$($(call hash_files,$< $(KLAYOUT_TEMPLATE) $(CELL_GDS),$(GDS_EMPTY_CELLS))); \
	if $(call up_to_date,$@,$$key); then echo "gds: up to date ($$key)"; exit 0; fi; \
	rm -f $@.key; echo "gds: streaming (log $(LOG_DIR)/gds.log)"; \
	$(PYTHON) $(FLOW_HOME)/util/generate_klayout_tech.py --template $(KLAYOUT_TEMPLATE) \
	  --output $(RESULTS_DIR)/klayout.lyt --lef-files $(TECH_LEF) $(SC_LEF) $(MACRO_LEF) \
	  --reference-dir $(RESULTS_DIR) > $(LOG_DIR)/gds.log 2>&1 \
	&& GDS_ALLOW_EMPTY='$(GDS_EMPTY_CELLS)' klayout -zz -rd design_name=$(DESIGN_NAME) \
	  -rd in_def=$(RESULTS_DIR)/6_final.def -rd in_files="$(CELL_GDS)" -rd seal_file="" \
	  -rd out_file=$@ -rd tech_file=$(RESULTS_DIR)/klayout.lyt -rd layer_map="" \
	  -r $(FLOW_HOME)/util/def2stream.py >> $(LOG_DIR)/gds.log 2>&1 \
	  || { tail -n 30 $(LOG_DIR)/gds.log; exit 1; }; \
	! grep -i "warn" $(LOG_DIR)/gds.log | grep -i "via" \
	  || { echo "gds: the stream lost vias"; exit 1; }; \
	echo $$key > $@.key

floorplan: $(RESULTS_DIR)/2_floorplan.odb
pdn: $(RESULTS_DIR)/2_pdn.odb
place: $(RESULTS_DIR)/3_place.odb
cts: $(RESULTS_DIR)/4_cts.odb
global-route: $(RESULTS_DIR)/5_1_grt.odb
route: $(RESULTS_DIR)/5_2_route.odb
eco: $(RESULTS_DIR)/5_5_eco_vt.odb
final: $(RESULTS_DIR)/6_final.odb
gds: $(RESULTS_DIR)/6_final.gds

# CI stops after global placement and stitching, where the checker can
# already see the floorplan, the grid and the chains.
ci-place: $(RESULTS_DIR)/3_scan_stitch.odb
	$(call CHECK_FLOORPLAN,$<)

check-floorplan: $(RESULTS_DIR)/3_place.odb
	$(call CHECK_FLOORPLAN,$<)

# Sign-off feeds the drop at the bump plan's points on the final database
$(RESULTS_DIR)/bump_sources.toml: $(RESULTS_DIR)/6_final.odb
	@mkdir -p $(LOG_DIR)
	@$(OPENROAD) -no_init -no_splash -threads 1 -exit scripts/bump_sources.tcl \
	  > $(LOG_DIR)/bump_sources.log 2>&1 || { tail -n 30 $(LOG_DIR)/bump_sources.log; exit 1; }
	@grep '^bump_sources:' $(LOG_DIR)/bump_sources.log

# Insertion and spread at the flops and SRAM clock pins, one corner a session
CLOCK_DB ?= 6_final.odb
clock-report: $(RESULTS_DIR)/$(CLOCK_DB)
	@mkdir -p $(LOG_DIR)
	@for corner in slow typical fast; do \
	  CLOCK_CORNER=$$corner CLOCK_DB=$(CLOCK_DB) $(OPENROAD) -no_init -no_splash -threads $(PNR_THREADS) \
	    -exit scripts/clock_report.tcl > $(LOG_DIR)/clock_report_$$corner.log 2>&1 \
	    || { tail -n 20 $(LOG_DIR)/clock_report_$$corner.log; exit 1; }; \
	  grep '^clock_report:' $(LOG_DIR)/clock_report_$$corner.log; \
	done

# Flop clock arrivals split into clock-gate subtrees and leaf nets, one
# corner a session. CLOCK_SPLIT_PARASITICS is placement (the estimate with
# clock wires on CTS_WIRE_LAYER), route (a global route made in the
# session) or guides (the route saved in the database, or
# CLOCK_SPLIT_GUIDES). CLOCK_SPLIT_UNTAP=1 takes the SRAM drivers off the
# tree.
CLOCK_SPLIT_DB ?= 4_1_tree.odb
CLOCK_SPLIT_PARASITICS ?= placement
CLOCK_SPLIT_GUIDES ?=
CLOCK_SPLIT_UNTAP ?= 0
clock_split_label = $(if $(filter placement,$(CLOCK_SPLIT_PARASITICS)),placement,global_route)
clock-split: $(RESULTS_DIR)/$(CLOCK_SPLIT_DB)
	@mkdir -p $(LOG_DIR) $(RESULTS_DIR)/reports
	@for corner in slow typical fast; do \
	  out=$(RESULTS_DIR)/reports/clock_split_$(basename $(CLOCK_SPLIT_DB))_$$corner; \
	  PROBE_DB=$< PROBE_CORNER=$$corner PROBE_PARASITICS=$(CLOCK_SPLIT_PARASITICS) PROBE_OUT=$$out \
	  PROBE_SPEF=$$out.spef PROBE_GUIDES=$(CLOCK_SPLIT_GUIDES) PROBE_UNTAP=$(CLOCK_SPLIT_UNTAP) $(OPENROAD) -no_init -no_splash -threads $(PNR_THREADS) \
	    -exit scripts/clock_probe.tcl > $(LOG_DIR)/clock_split_$$corner.log 2>&1 \
	    || { tail -n 20 $(LOG_DIR)/clock_split_$$corner.log; exit 1; }; \
	  python3 scripts/clock_split.py --leaves 5 $$out.$(clock_split_label).tsv | tee $$out.txt || exit 1; \
	done

# Instances by kind: synthesized logic, repair, hold and clock buffers, ties, fill
KINDS_DB ?= 6_final.odb
cell-kinds: $(RESULTS_DIR)/$(KINDS_DB)
	@KINDS_DB=$(KINDS_DB) $(OPENROAD) -no_init -no_splash -threads 1 -exit scripts/cell_kinds.tcl \
	  2>&1 | grep '^cell_kinds:' | tee $(RESULTS_DIR)/reports/cell_kinds_$(basename $(KINDS_DB)).txt \
	  | grep -q 'cell_kinds: total' || { echo "cell-kinds: no count"; exit 1; }
	@cat $(RESULTS_DIR)/reports/cell_kinds_$(basename $(KINDS_DB)).txt

# Worst setup and hold paths of each mode and corner, one a session, and
# the PATHS_COUNT worst of each over all path groups (reports/worst_paths.txt)
PATHS_DB    ?= 6_final.odb
PATHS_SPEF  ?= $(RESULTS_DIR)/6_final.spef
PATHS_COUNT ?= 10
worst-paths: $(RESULTS_DIR)/$(PATHS_DB)
	@mkdir -p $(RESULTS_DIR)/reports
	@for mode in func shift; do for corner in slow typical fast; do \
	  PATHS_MODE=$$mode PATHS_CORNER=$$corner PATHS_DB=$(PATHS_DB) PATHS_SPEF=$(PATHS_SPEF) \
	  PATHS_COUNT=$(PATHS_COUNT) $(OPENROAD) -no_init -no_splash -threads $(PNR_THREADS) \
	    -exit scripts/worst_paths.tcl > $(RESULTS_DIR)/reports/worst_paths_$${mode}_$$corner.rpt 2>&1 \
	    || { tail -n 20 $(RESULTS_DIR)/reports/worst_paths_$${mode}_$$corner.rpt; exit 1; }; \
	  grep -q '^worst_paths: hold' $(RESULTS_DIR)/reports/worst_paths_$${mode}_$$corner.rpt \
	    || { echo "worst-paths: $$mode $$corner has no report"; exit 1; }; \
	done; done
	@python3 scripts/worst_paths_summary.py $(RESULTS_DIR)/reports $(PATHS_COUNT) \
	  | tee $(RESULTS_DIR)/reports/worst_paths.txt

# Scan and data inputs under the hold margin after the tree, by clock leaf
# of the path's two registers, one corner a session
HOLD_DB ?= 4_2_scan_order.odb
hold-links: $(RESULTS_DIR)/$(HOLD_DB)
	@mkdir -p $(RESULTS_DIR)/reports
	@for corner in slow fast; do \
	  HOLD_DB=$(HOLD_DB) HOLD_MODE=shift HOLD_CORNER=$$corner $(OPENROAD) -no_init -no_splash \
	    -threads $(PNR_THREADS) -exit scripts/hold_links.tcl > $(RESULTS_DIR)/reports/hold_links_$$corner.log 2>&1 \
	    || { tail -n 20 $(RESULTS_DIR)/reports/hold_links_$$corner.log; exit 1; }; \
	  grep '^hold_links:' $(RESULTS_DIR)/reports/hold_links_$$corner.log; \
	  grep -q '^hold_links: D   same' $(RESULTS_DIR)/reports/hold_links_$$corner.log \
	    || { echo "hold-links: $$corner has no count"; exit 1; }; \
	done

# Hold slack at FF by band and input pin on a database's global route
HOLD_SLACK_DB   ?= 5_1_grt.odb
HOLD_SLACK_MODE ?= shift
hold-slack: $(RESULTS_DIR)/$(HOLD_SLACK_DB)
	@mkdir -p $(RESULTS_DIR)/reports
	@out=$(RESULTS_DIR)/reports/hold_slack_$(basename $(HOLD_SLACK_DB))_$(HOLD_SLACK_MODE).log; \
	HOLD_SLACK_DB=$(HOLD_SLACK_DB) HOLD_SLACK_MODE=$(HOLD_SLACK_MODE) $(OPENROAD) -no_init -no_splash \
	  -threads 1 -exit scripts/hold_slack.tcl > $$out 2>&1 || { tail -n 20 $$out; exit 1; }; \
	grep '^hold_slack:' $$out; grep -q '^hold_slack: .* endpoints under' $$out \
	  || { echo "hold-slack: no count"; exit 1; }

# Pins nearest the slew limit on extracted wires, beside their placement
# estimates, routed length and vias
SLEW_DB    ?= 5_3_eco_shift.odb
SLEW_SPEF  ?= $(RESULTS_DIR)/eco_func.spef
SLEW_MODE  ?= func
SLEW_COUNT ?= 20
slew-cause: $(RESULTS_DIR)/$(SLEW_DB)
	@mkdir -p $(RESULTS_DIR)/reports
	@SLEW_DB=$(SLEW_DB) SLEW_SPEF=$(SLEW_SPEF) SLEW_MODE=$(SLEW_MODE) SLEW_COUNT=$(SLEW_COUNT) \
	  $(OPENROAD) -no_init -no_splash -threads $(PNR_THREADS) -exit scripts/slew_cause.tcl \
	  > $(RESULTS_DIR)/reports/slew_cause.log 2>&1 || { tail -n 20 $(RESULTS_DIR)/reports/slew_cause.log; exit 1; }
	@grep '^slew_cause:' $(RESULTS_DIR)/reports/slew_cause.log | tee $(RESULTS_DIR)/reports/slew_cause.txt \
	  | grep -q 'slew_cause: [0-9]' || { echo "slew-cause: no pins reported"; exit 1; }
	@cat $(RESULTS_DIR)/reports/slew_cause.txt

# $(call ir_estimate,DATABASE,LOG): drop estimate and map in RESULTS_DIR/ir/STAGE.
# The map needs the GUI, which runs offscreen.
define ir_estimate
	@mkdir -p $(LOG_DIR)
	@LAYOUT_DB=$(1) QT_QPA_PLATFORM=offscreen $(OPENROAD) -gui -no_init -no_splash \
	  -threads $(PNR_THREADS) -exit scripts/ir_estimate.tcl > $(LOG_DIR)/$(2).log 2>&1 \
	  || { grep '^ir_estimate:' $(LOG_DIR)/$(2).log; tail -n 5 $(LOG_DIR)/$(2).log; exit 1; }
	@grep '^ir_estimate:' $(LOG_DIR)/$(2).log
endef

ir-estimate: $(RESULTS_DIR)/3_place.odb
	$(call ir_estimate,3_place.odb,ir_estimate)

# The VDD map of the final database is the README's drop map
ir-final: $(RESULTS_DIR)/6_final.odb
	$(call ir_estimate,6_final.odb,ir_final)
	@cp $(RESULTS_DIR)/ir/6_final/map_VDD.png doc/ir_map_vdd.png

layout-metrics: $(RESULTS_DIR)/6_final.odb
	LAYOUT_DB=6_final.odb $(OPENROAD) -no_init -no_splash -exit scripts/layout_metrics.tcl

# README pictures, committed with this rule as their generator
layout-images: $(RESULTS_DIR)/3_place.odb $(RESULTS_DIR)/6_final.odb
	LAYOUT_DB=$(RESULTS_DIR)/3_place.odb LAYOUT_IMAGE=doc/layout_placed.png LAYOUT_VIEW=placed \
	  QT_QPA_PLATFORM=offscreen $(OPENROAD) -gui -no_init -no_splash -exit scripts/layout_image.tcl
	LAYOUT_DB=$(RESULTS_DIR)/6_final.odb LAYOUT_IMAGE=doc/layout_routed.png LAYOUT_VIEW=routed \
	  QT_QPA_PLATFORM=offscreen $(OPENROAD) -gui -no_init -no_splash -exit scripts/layout_image.tcl

# Planted faults on copies of a database take about a minute.
# LAYOUT_CHECKS=ir adds the drop case, several minutes a rail.
LAYOUT_CHECK_DB ?= 6_final.odb
layout-checks: $(RESULTS_DIR)/$(LAYOUT_CHECK_DB)
	OPENROAD=$(OPENROAD_BIN) LAYOUT_DB=$(LAYOUT_CHECK_DB) sh tests/cases/layout_checks/run.sh $(LAYOUT_CHECKS)
