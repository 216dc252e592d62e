# ============================================================================
# Makefile  Build targets of the impulse canceller
# ============================================================================

DESIGN          := impulse_canceller
BUILD_DIR       ?= build/$(DESIGN)
THREADS         ?= 4
TRANSFORM_WIDTH ?= 12

PYTHON          ?= python3
YOSYS           ?= yosys
OPENROAD        ?= openroad
SIGNOFF         ?= signoff

KIT             := $(PDK_ROOT)/ihp-sg13g2
SLOW_LIBERTY    := $(KIT)/libs.ref/sg13g2_stdcell/lib/sg13g2_stdcell_slow_1p08V_125C.lib

# RTL files come from design.json once it lists them.
RTL_FILES       ?= $(or $(shell $(PYTHON) -c 'import json; print(" ".join(json.load(open("design.json"))["files"]))' 2>/dev/null),$(wildcard rtl/*.sv))

LOGS            := $(BUILD_DIR)/logs
REPORTS         := $(BUILD_DIR)/reports
CELLS           := $(BUILD_DIR)/cells/approved_cells.txt
SRAM_MASTERS    := $(shell sed -n '/^set sram_masters {/,/}/p' flow/settings.tcl | grep -o 'RM_IHPSG13_[A-Za-z0-9_]*')
TECH_LEF        := $(KIT)/libs.ref/sg13g2_stdcell/lef/sg13g2_tech.lef
KIT_SRAM_LEFS   := $(foreach master,$(SRAM_MASTERS),$(KIT)/libs.ref/sg13g2_sram/lef/$(master).lef)
SRAM_VIEWS      := $(BUILD_DIR)/views/views.done

export BUILD_DIR THREADS TRANSFORM_WIDTH RTL_FILES
export TMPDIR := /tmp

OPENROAD_RUN     = $(OPENROAD) -no_init -no_splash -threads $(THREADS) -exit

.PHONY: all cells views synth floorplan pdn place ci-flow check-cells check-floorplan \
        check-constraints test-checks signoff-early clean-flow FORCE

all: place

# ----------------------------------------------------------------------------
# Stage keys
# ----------------------------------------------------------------------------

# A stage runs again when the content of its inputs changes: its key holds
# a hash of them and is rewritten only when that hash differs, so that file
# dates from a fresh checkout do not matter.
define write_key
	@mkdir -p $(@D)
	@{ sha256sum $(1) | cut -d' ' -f1; echo '$(2)'; cat $(3) /dev/null; } | sha256sum > $@.new
	@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; fi
endef

# A stage reads the sections of flow/settings.tcl up to its own, so later
# sections leave it alone.
settings_before = $(shell sed '/^\# $(1)$$/,$$d' flow/settings.tcl | sha256sum | cut -c1-64)

OPENROAD_COMMON := flow/load.tcl constraints/func.sdc constraints/shift.sdc constraints/capture.sdc constraints/boundary.sdc

$(BUILD_DIR)/keys/cells: FORCE
	$(call write_key,scripts/approved_cells.py $(SLOW_LIBERTY),)

$(BUILD_DIR)/keys/synth: $(BUILD_DIR)/keys/cells FORCE
	$(call write_key,$(RTL_FILES) flow/synth.tcl flow/scan_flops.v,$(RTL_FILES) $(TRANSFORM_WIDTH) $(shell $(YOSYS) -V) $(call settings_before,Floorplan),$(BUILD_DIR)/keys/cells)

$(BUILD_DIR)/keys/views: FORCE
	$(call write_key,flow/sram_views.py $(TECH_LEF) $(KIT_SRAM_LEFS),$(SRAM_MASTERS))

$(BUILD_DIR)/keys/floorplan: $(BUILD_DIR)/keys/synth $(BUILD_DIR)/keys/views FORCE
	$(call write_key,flow/floorplan.tcl $(OPENROAD_COMMON),$(shell $(OPENROAD) -version) $(call settings_before,Power grid),$(BUILD_DIR)/keys/synth $(BUILD_DIR)/keys/views)

$(BUILD_DIR)/keys/pdn: $(BUILD_DIR)/keys/floorplan FORCE
	$(call write_key,flow/pdn.tcl $(OPENROAD_COMMON),$(call settings_before,Placement),$(BUILD_DIR)/keys/floorplan)

$(BUILD_DIR)/keys/place: $(BUILD_DIR)/keys/pdn FORCE
	$(call write_key,flow/place.tcl $(OPENROAD_COMMON),$(THREADS) $(call settings_before,Clock tree),$(BUILD_DIR)/keys/pdn)

# ----------------------------------------------------------------------------
# Stages
# ----------------------------------------------------------------------------

cells: $(CELLS)
$(CELLS): $(BUILD_DIR)/keys/cells
	@mkdir -p $(LOGS)
	$(PYTHON) scripts/approved_cells.py $(SLOW_LIBERTY) --out $(@D) > $(LOGS)/cells.log

synth: $(BUILD_DIR)/synth.v
$(BUILD_DIR)/synth.v: $(BUILD_DIR)/keys/synth $(CELLS)
	@mkdir -p $(LOGS)
	$(YOSYS) -c flow/synth.tcl > $(LOGS)/synth.log 2>&1 || { tail -20 $(LOGS)/synth.log; exit 1; }
	$(PYTHON) scripts/check_cells.py $@ --approved $(CELLS) $(addprefix --macro ,$(SRAM_MASTERS))

# Run-time SRAM views of the flow (see flow/sram_views.py)
views: $(SRAM_VIEWS)
$(SRAM_VIEWS): $(BUILD_DIR)/keys/views
	@mkdir -p $(LOGS)
	$(PYTHON) flow/sram_views.py --tech-lef $(TECH_LEF) --out $(@D) $(KIT_SRAM_LEFS) > $(LOGS)/views.log
	@cat $(LOGS)/views.log
	@touch $@

floorplan: $(BUILD_DIR)/2_floorplan.odb
$(BUILD_DIR)/2_floorplan.odb: $(BUILD_DIR)/keys/floorplan $(BUILD_DIR)/synth.v $(SRAM_VIEWS)
	@mkdir -p $(LOGS)
	$(OPENROAD_RUN) flow/floorplan.tcl > $(LOGS)/floorplan.log 2>&1 || { tail -20 $(LOGS)/floorplan.log; exit 1; }
	@cat $(REPORTS)/floorplan.rpt

pdn: $(BUILD_DIR)/3_pdn.odb
$(BUILD_DIR)/3_pdn.odb: $(BUILD_DIR)/keys/pdn $(BUILD_DIR)/2_floorplan.odb
	$(OPENROAD_RUN) flow/pdn.tcl > $(LOGS)/pdn.log 2>&1 || { tail -20 $(LOGS)/pdn.log; exit 1; }

place: $(BUILD_DIR)/4_place.odb
$(BUILD_DIR)/4_place.odb: $(BUILD_DIR)/keys/place $(BUILD_DIR)/3_pdn.odb
	$(OPENROAD_RUN) flow/place.tcl > $(LOGS)/place.log 2>&1 || { tail -20 $(LOGS)/place.log; exit 1; }
	@grep -h -e '^place' -e 'Percentage drop' $(LOGS)/place.log

# ----------------------------------------------------------------------------
# Checks
# ----------------------------------------------------------------------------

NETLIST ?= $(BUILD_DIR)/synth.v

check-cells: $(CELLS) $(NETLIST)
	$(PYTHON) scripts/check_cells.py $(NETLIST) --approved $(CELLS) $(addprefix --macro ,$(SRAM_MASTERS))

check-floorplan: $(BUILD_DIR)/4_place.odb
	CHECK_DATABASE=$< $(OPENROAD_RUN) scripts/check_floorplan.tcl > $(LOGS)/check_floorplan.log 2>&1 \
	    || { grep -E '^(FAIL|ERROR)' $(LOGS)/check_floorplan.log; tail -3 $(LOGS)/check_floorplan.log; exit 1; }
	@grep -E '^(PASS|FAIL)' $(LOGS)/check_floorplan.log

check-constraints: $(BUILD_DIR)/4_place.odb
	for mode in func shift capture; do \
	    CHECK_DATABASE=$< CHECK_SDC=constraints/$$mode.sdc $(OPENROAD_RUN) \
	        scripts/check_constraints.tcl > $(LOGS)/check_$$mode.log 2>&1 || { tail -20 $(LOGS)/check_$$mode.log; exit 1; }; \
	    grep -h '^check_constraints' $(LOGS)/check_$$mode.log; \
	done

# Every check must fail on its bad input under tests/cases.
test-checks: $(BUILD_DIR)/4_place.odb $(CELLS)
	BUILD_DIR=$(BUILD_DIR) OPENROAD="$(OPENROAD_RUN)" PYTHON=$(PYTHON) \
	    SRAM_MASTERS="$(SRAM_MASTERS)" tests/run_cases.sh

ci-flow: check-cells check-floorplan check-constraints test-checks signoff-early scan-sim reset-sim
	$(MAKE) check-cells NETLIST=$(BUILD_DIR)/4_place.odb
	$(MAKE) check-spares test-spare-checks SPARE_DATABASE=$(BUILD_DIR)/4_place.odb

signoff-early: $(BUILD_DIR)/4_place.odb
	$(SIGNOFF) run signoff/$(DESIGN).toml --early $<

# The landing checks: function checks beside the flow to placement
.PHONY: ci
ci:
	scripts/ci.sh

clean-flow:
	rm -rf $(BUILD_DIR)

# ----------------------------------------------------------------------------
# Clock tree, routing and finishing
# ----------------------------------------------------------------------------

# Detailed routing takes 8 threads on a free machine. ECO=0 passes the
# routed database through the ECO sessions untouched.
ROUTE_THREADS   ?= 8
ECO             ?= 1
PYTHON_EXE      ?= python3
SIGNOFF_CONFIG  := signoff/$(DESIGN).toml

.PHONY: cts route timing-eco fix finish gds signoff handoff check-clock-tree test-clock-tree-checks

$(BUILD_DIR)/keys/cts: $(BUILD_DIR)/keys/place FORCE
	$(call write_key,flow/cts.tcl flow/scan_hold.tcl $(OPENROAD_COMMON),$(THREADS) $(call settings_before,Routing),$(BUILD_DIR)/keys/place)

$(BUILD_DIR)/keys/route: $(BUILD_DIR)/keys/cts FORCE
	$(call write_key,flow/route.tcl $(OPENROAD_COMMON),$(ROUTE_THREADS) $(call settings_before,ECO and hand-off views),$(BUILD_DIR)/keys/cts)

$(BUILD_DIR)/keys/eco: $(BUILD_DIR)/keys/route FORCE
	$(call write_key,flow/eco.tcl flow/extract.tcl flow/settings.tcl $(OPENROAD_COMMON),$(ROUTE_THREADS) $(ECO),$(BUILD_DIR)/keys/route)

$(BUILD_DIR)/keys/fix: $(BUILD_DIR)/keys/eco FORCE
	$(call write_key,flow/last_fix.tcl flow/extract.tcl flow/settings.tcl $(OPENROAD_COMMON),$(ROUTE_THREADS),$(BUILD_DIR)/keys/eco)

$(BUILD_DIR)/keys/finish: $(BUILD_DIR)/keys/fix FORCE
	$(call write_key,flow/finish.tcl flow/extract.tcl flow/settings.tcl $(OPENROAD_COMMON),,$(BUILD_DIR)/keys/fix)

$(BUILD_DIR)/keys/gds: $(BUILD_DIR)/keys/finish FORCE
	$(call write_key,flow/gds.py,$(SRAM_MASTERS),$(BUILD_DIR)/keys/finish)

cts: $(BUILD_DIR)/5_cts.odb
$(BUILD_DIR)/5_cts.odb: $(BUILD_DIR)/keys/cts $(BUILD_DIR)/4_place.odb
	$(OPENROAD_RUN) flow/cts.tcl > $(LOGS)/cts.log 2>&1 || { tail -20 $(LOGS)/cts.log; exit 1; }
	$(OPENROAD_RUN) flow/scan_hold.tcl > $(LOGS)/scan_hold.log 2>&1 || { tail -20 $(LOGS)/scan_hold.log; exit 1; }
	@grep -h -e '^cts' -e '^scan_hold' $(LOGS)/cts.log $(LOGS)/scan_hold.log
	@cat $(REPORTS)/clock_tree.rpt

route: $(BUILD_DIR)/6_route.odb
$(BUILD_DIR)/6_route.odb: $(BUILD_DIR)/keys/route $(BUILD_DIR)/5_cts.odb
	THREADS=$(ROUTE_THREADS) $(OPENROAD) -no_init -no_splash -threads $(ROUTE_THREADS) -exit flow/route.tcl \
	    > $(LOGS)/route.log 2>&1 || { tail -20 $(LOGS)/route.log; exit 1; }
	@grep -h -e '^global_route' -e 'Total  ' -e 'Number of violations' -e 'violations = ' $(LOGS)/route.log | tail -6

# Extraction runs in a session of its own, which writes no database.
OPENROAD_ROUTE   = THREADS=$(ROUTE_THREADS) $(OPENROAD) -no_init -no_splash -threads $(ROUTE_THREADS) -exit
extract = EXTRACT_DATABASE=$(BUILD_DIR)/$(1).odb EXTRACT_PREFIX=$(BUILD_DIR)/$(1) $(OPENROAD_ROUTE) flow/extract.tcl \
	    > $(LOGS)/extract_$(1).log 2>&1 || { tail -20 $(LOGS)/extract_$(1).log; exit 1; }

# Each ECO session times the extraction of the database before it.
eco_session = ECO=$(ECO) ECO_MODE=$(1) ECO_IN=$(2) ECO_OUT=$(3) $(OPENROAD_ROUTE) flow/eco.tcl \
	    > $(LOGS)/eco_$(3).log 2>&1 || { tail -20 $(LOGS)/eco_$(3).log; exit 1; }

timing-eco: $(BUILD_DIR)/7_eco.odb
$(BUILD_DIR)/7_eco.odb: $(BUILD_DIR)/keys/eco $(BUILD_DIR)/6_route.odb
	$(call extract,6_route)
	$(call eco_session,func,6_route,7_1_eco)
	$(call extract,7_1_eco)
	$(call eco_session,func,7_1_eco,7_2_eco)
	$(call extract,7_2_eco)
	$(call eco_session,capture,7_2_eco,7_3_eco)
	$(call extract,7_3_eco)
	$(call eco_session,shift,7_3_eco,7_eco)
	@grep -h -e '^eco' $(LOGS)/eco_7_1_eco.log $(LOGS)/eco_7_2_eco.log $(LOGS)/eco_7_3_eco.log $(LOGS)/eco_7_eco.log

# Last slew fixes by rule and new wires for the ECO's leftover markers
fix: $(BUILD_DIR)/7_fix.odb
$(BUILD_DIR)/7_fix.odb: $(BUILD_DIR)/keys/fix $(BUILD_DIR)/7_eco.odb
	$(call extract,7_eco)
	$(OPENROAD_ROUTE) flow/last_fix.tcl > $(LOGS)/last_fix.log 2>&1 || { tail -20 $(LOGS)/last_fix.log; exit 1; }
	@grep -h -e '^last_fix' $(LOGS)/last_fix.log

finish: $(BUILD_DIR)/final.odb
$(BUILD_DIR)/final.odb: $(BUILD_DIR)/keys/finish $(BUILD_DIR)/7_fix.odb
	$(call extract,7_fix)
	$(OPENROAD_RUN) flow/finish.tcl > $(LOGS)/finish.log 2>&1 || { tail -20 $(LOGS)/finish.log; exit 1; }
	@grep -h -e '^final' $(LOGS)/finish.log

gds: $(BUILD_DIR)/final.gds
$(BUILD_DIR)/final.gds: $(BUILD_DIR)/keys/gds $(BUILD_DIR)/final.odb
	$(PYTHON_EXE) flow/gds.py $(BUILD_DIR)/final.def $@ --masters $(SRAM_MASTERS) --pictures $(REPORTS) \
	    > $(LOGS)/gds.log 2>&1 || { tail -20 $(LOGS)/gds.log; exit 1; }
	@cat $(LOGS)/gds.log

# ----------------------------------------------------------------------------
# Sign-off of the routed level
# ----------------------------------------------------------------------------

# The whole sign-off run, then the project's own checks of what it does not
# measure. Every part runs; the target fails if any part failed.
SIGNOFF_OUT     := build/signoff/$(DESIGN)
# SIGNOFF_FLAGS=--record renews runs/signoff.csv from the whole run.
SIGNOFF_FLAGS   ?=
IDLE_POWER_OUT  := build/signoff/$(DESIGN)_idle_power

.PHONY: check-final idle-power check-spares test-spare-checks

# The checks read the final files as they are, so that none starts a flow
# stage.
# The GDS antenna check runs beside the rest.
signoff: $(BUILD_DIR)/final.gds $(BUILD_DIR)/synth.v
	status=0; \
	$(MAKE) antenna-gds > $(ANTENNA_GDS_OUT).make.log 2>&1 & antenna=$$!; \
	$(SIGNOFF) run $(SIGNOFF_CONFIG) --out $(SIGNOFF_OUT) $(SIGNOFF_FLAGS) || status=1; \
	$(MAKE) idle-power || status=1; \
	$(MAKE) power-breakdown || status=1; \
	$(MAKE) check-final || status=1; \
	$(MAKE) check-clock-tree || status=1; \
	$(MAKE) check-spares || status=1; \
	$(MAKE) reset-sim || status=1; \
	wait $$antenna || status=1; \
	cat $(ANTENNA_GDS_OUT).make.log; \
	echo "make signoff: $$( [ $$status = 0 ] && echo PASS || echo FAIL )"; \
	exit $$status

# The kit's extra DRC rules, which a release of a block this size leaves
# out, on the final layout as it is
EXTRA_DRC_OUT   := build/signoff/$(DESIGN)_extra

.PHONY: drc-extra
drc-extra:
	@test -f $(BUILD_DIR)/final.gds || { echo "drc-extra: no $(BUILD_DIR)/final.gds"; exit 1; }
	$(SIGNOFF) run signoff/$(DESIGN)_extra.toml --only drc -j 4 --out $(EXTRA_DRC_OUT)

# Antenna rules on the final GDS, the SRAMs' drawn metal and gates
# included, a diode or driver counting only from the metal that joins it
# (scripts/check_antenna_gds.py); about ten minutes with four cores
ANTENNA_GDS_OUT ?= $(BUILD_DIR)/antenna_gds
ANTENNA_GDS     ?= $(BUILD_DIR)/final.gds
ANTENNA_DEF     ?= $(BUILD_DIR)/final.def

.PHONY: antenna-gds
antenna-gds:
	$(PYTHON) scripts/check_antenna_gds.py --gds $(ANTENNA_GDS) --top $(DESIGN) --def $(ANTENNA_DEF) \
	    --lef $(KIT)/libs.ref/sg13g2_stdcell/lef/sg13g2_stdcell.lef $(addprefix --lef ,$(KIT_SRAM_LEFS)) \
	    --out $(ANTENNA_GDS_OUT) --threads $(THREADS) > $(ANTENNA_GDS_OUT).log 2>&1; \
	status=$$?; cat $(ANTENNA_GDS_OUT).log; exit $$status

# Idle-to-load ratio of standard-cell power: the power check on the idle
# run beside the whole run's own on the sustained run
idle-power:
	$(SIGNOFF) run $(SIGNOFF_CONFIG) --only power --out $(IDLE_POWER_OUT) \
	    -D power_run=test=idle -D power_from=idle_start_ns -D power_to=idle_end_ns
	$(PYTHON) scripts/check_idle_power.py $(SIGNOFF_OUT)/report.json $(IDLE_POWER_OUT)/report.json

# Idle and sustained power by clock branch and cell group. The database is
# taken as it is, so that a report never starts a flow stage.
.PHONY: power-breakdown
power-breakdown:
	CHECK_DATABASE=$(BUILD_DIR)/final.odb CHECK_BRANCHES=$(REPORTS)/clock_branches.tsv \
	    $(OPENROAD_RUN) scripts/clock_branches.tcl > $(LOGS)/clock_branches.log 2>&1 \
	    || { grep -E '^(FAIL|clock_branches)' $(LOGS)/clock_branches.log; exit 1; }
	$(PYTHON) scripts/power_breakdown.py $(SIGNOFF_OUT)/power/instances.tsv $(IDLE_POWER_OUT)/power/instances.tsv \
	    $(REPORTS)/clock_branches.tsv --load-report $(SIGNOFF_OUT)/report.json \
	    --idle-report $(IDLE_POWER_OUT)/report.json --rst $(REPORTS)/power_breakdown.rst

# Sustained power by unit, class and activity from the whole sign-off run
# (RUN names the run in the tables)
RUN             ?= this build
.PHONY: power-analysis power-estimate
power-analysis:
	CHECK_DATABASE=$(BUILD_DIR)/final.odb CHECK_BRANCHES=$(REPORTS)/clock_branches.tsv \
	    $(OPENROAD_RUN) scripts/clock_branches.tcl > $(LOGS)/clock_branches.log 2>&1 \
	    || { grep -E '^(FAIL|clock_branches)' $(LOGS)/clock_branches.log; exit 1; }
	$(PYTHON) scripts/power_analysis.py $(BUILD_DIR)/final.v $(REPORTS)/clock_branches.tsv \
	    $(SIGNOFF_OUT)/power/instances.tsv $(SIGNOFF_OUT)/activity/activity.tcl \
	    --report $(SIGNOFF_OUT)/report.json --run "$(RUN)" --rst $(REPORTS)/power_analysis.rst \
	    --tsv $(REPORTS)/power_registers.tsv

# The same tables for an unrouted stage (STAGE=5_cts, say). Sign-off's power
# check stops at extraction there, after it has simulated the stage's own
# netlist, so its activity is taken and the power estimated on placement
# parasitics by scripts/power_estimate.tcl.
STAGE           ?= 5_cts
STAGE_OUT       := build/signoff/$(DESIGN)_$(STAGE)_power
power-estimate:
	-$(SIGNOFF) run $(SIGNOFF_CONFIG) --only power -D layout=$(STAGE) --out $(STAGE_OUT) > $(LOGS)/power_$(STAGE).log 2>&1
	@grep -q 'extraction found no routed net' $(LOGS)/power_$(STAGE).log && test -s $(STAGE_OUT)/activity/activity.tcl \
	    || { tail -5 $(LOGS)/power_$(STAGE).log; echo "power-estimate: FAIL, no activity for $(STAGE)"; exit 1; }
	ESTIMATE_DATABASE=$(BUILD_DIR)/$(STAGE).odb ESTIMATE_ACTIVITY=$(STAGE_OUT)/activity/activity.tcl \
	    ESTIMATE_INSTANCES=$(REPORTS)/power_$(STAGE).tsv ESTIMATE_NETLIST=$(REPORTS)/power_$(STAGE).v \
	    $(OPENROAD_RUN) scripts/power_estimate.tcl > $(LOGS)/power_estimate_$(STAGE).log 2>&1 \
	    || { grep -E '^(power_estimate|no activity|Error)' $(LOGS)/power_estimate_$(STAGE).log; exit 1; }
	@grep '^power_estimate' $(LOGS)/power_estimate_$(STAGE).log
	CHECK_DATABASE=$(BUILD_DIR)/$(STAGE).odb CHECK_BRANCHES=$(REPORTS)/clock_branches_$(STAGE).tsv \
	    $(OPENROAD_RUN) scripts/clock_branches.tcl > $(LOGS)/clock_branches_$(STAGE).log 2>&1 \
	    || { grep -E '^(FAIL|clock_branches)' $(LOGS)/clock_branches_$(STAGE).log; exit 1; }
	$(PYTHON) scripts/power_analysis.py $(REPORTS)/power_$(STAGE).v $(REPORTS)/clock_branches_$(STAGE).tsv \
	    $(REPORTS)/power_$(STAGE).tsv $(STAGE_OUT)/activity/activity.tcl \
	    --run "$(RUN)" --rst $(REPORTS)/power_analysis_$(STAGE).rst

# The routed netlist holds approved cells only; floorplan, pins, layers and
# scan chains hold on the final database, and every chain shifts.
check-final:
	$(PYTHON) scripts/check_cells.py $(BUILD_DIR)/final.v --approved $(CELLS) $(addprefix --macro ,$(SRAM_MASTERS))
	CHECK_DATABASE=$(BUILD_DIR)/final.odb $(OPENROAD_RUN) scripts/check_floorplan.tcl > $(LOGS)/check_floorplan_final.log 2>&1 \
	    || { grep -E '^(FAIL|ERROR)' $(LOGS)/check_floorplan_final.log; tail -3 $(LOGS)/check_floorplan_final.log; exit 1; }
	@grep -c '^PASS' $(LOGS)/check_floorplan_final.log | sed 's/^/check_floorplan: PASS, /; s/$$/ items on the final database/'
	$(MAKE) scan-sim SCAN_DATABASE=$(BUILD_DIR)/final.odb

# SRAM clock advance, skew and hold-buffer area on the extracted final
# database, one corner a session
check-clock-tree:
	status=0; \
	for corner in slow fast; do \
	    CHECK_DATABASE=$(BUILD_DIR)/final.odb CHECK_CORNER=$$corner CHECK_SPEF=$(BUILD_DIR)/final_$$corner.spef \
	        $(OPENROAD_RUN) scripts/check_clock_tree.tcl \
	        > $(LOGS)/check_clock_tree_$$corner.log 2>&1 \
	        || { grep -hE '^(FAIL|Error)' $(LOGS)/check_clock_tree_$$corner.log; status=1; }; \
	    grep -hE '^(clk|hclk|fe_clk|hold buffers|clock gates|clock nets|row crossings|check_clock_tree)' $(LOGS)/check_clock_tree_$$corner.log; \
	done; \
	exit $$status

# Picture of the final layout, cells coloured by unit, with each spare
# cluster ringed at its flop (PICTURE_MARK names another file of cells)
PICTURE_MARK    ?= $(REPORTS)/spare_names.txt
.PHONY: picture
picture:
	PICTURE_DATABASE=$(BUILD_DIR)/final.odb PICTURE_BOXES=$(REPORTS)/layout_final.boxes $(OPENROAD_RUN) scripts/layout_boxes.tcl \
	    > $(LOGS)/picture.log 2>&1 || { tail -5 $(LOGS)/picture.log; exit 1; }
	awk -F'\t' '$$4 == "flop" {print $$1}' $(REPORTS)/spare_cells.tsv > $(REPORTS)/spare_names.txt
	$(PYTHON) scripts/layout_picture.py $(REPORTS)/layout_final.boxes $(REPORTS)/layout_final.png \
	    $(if $(PICTURE_MARK),--mark $(PICTURE_MARK))


# Views for the chip, one corner at a time: the resolved constraints of
# each mode and OpenSTA's raw timing model of each model mode, each in a
# session of its own, then the late and early models with the block's
# derates, read back once for their margins and once more as the chip reads
# them, with the abstract's pins. The func models keep the plain names.
# The database is taken as it is, so that the views never start a flow
# stage. Both corners are checked before the target fails.
HANDOFF_MODES   := func shift $(if $(wildcard constraints/capture.sdc),capture)
MODEL_MODES     := func shift
HANDOFF_MODEL   := $(BUILD_DIR)/handoff_model

handoff:
	@for file in final.odb final.gds final_slow.spef final_fast.spef; do \
	    test -f $(BUILD_DIR)/$$file || { echo "handoff: no $(BUILD_DIR)/$$file"; exit 1; }; \
	done
	rm -rf $(BUILD_DIR)/handoff $(HANDOFF_MODEL) $(BUILD_DIR)/handoff_check
	@mkdir -p $(LOGS) $(REPORTS)
	status=0; \
	export HANDOFF_MODEL_MODES="$(MODEL_MODES)"; \
	for corner in slow fast; do \
	    for view in $(HANDOFF_MODES); do \
	        HANDOFF_CORNER=$$corner HANDOFF_VIEW=$$view $(OPENROAD_RUN) flow/handoff.tcl \
	            > $(LOGS)/handoff_$${view}_$$corner.log 2>&1 \
	            || { tail -20 $(LOGS)/handoff_$${view}_$$corner.log; exit 1; }; \
	    done; \
	    for mode in $(MODEL_MODES); do \
	        model=$(DESIGN)$$([ $$mode = func ] || echo _$$mode)_$$corner; \
	        raw=$(HANDOFF_MODEL)/$${model}_raw.lib; \
	        sdc=$(BUILD_DIR)/handoff/$(DESIGN)_$${mode}_$$corner.sdc; \
	        readback=$(HANDOFF_MODEL)/readback$$([ $$mode = func ] || echo _$$mode)_$$corner.txt; \
	        HANDOFF_CORNER=$$corner HANDOFF_VIEW=model HANDOFF_MODE=$$mode $(OPENROAD_RUN) flow/handoff.tcl \
	            > $(LOGS)/handoff_model_$${mode}_$$corner.log 2>&1 \
	            || { tail -20 $(LOGS)/handoff_model_$${mode}_$$corner.log; exit 1; }; \
	        $(PYTHON) scripts/model_margin.py $$raw --sdc $$sdc --late $(HANDOFF_MODEL)/$$model.lib \
	            --early $(HANDOFF_MODEL)/$${model}_early.lib || exit 1; \
	        HANDOFF_CORNER=$$corner HANDOFF_MODE=$$mode HANDOFF_MEASURE=1 $(OPENROAD_RUN) flow/handoff_check.tcl \
	            > $(LOGS)/handoff_measure_$${mode}_$$corner.log 2>&1 \
	            || { tail -20 $(LOGS)/handoff_measure_$${mode}_$$corner.log; exit 1; }; \
	        $(PYTHON) scripts/model_margin.py $$raw --sdc $$sdc --readback $$readback \
	            --late $(BUILD_DIR)/handoff/$$model.lib \
	            --early $(BUILD_DIR)/handoff/$${model}_early.lib || exit 1; \
	        HANDOFF_CORNER=$$corner HANDOFF_MODE=$$mode $(OPENROAD_RUN) flow/handoff_check.tcl \
	            > $(LOGS)/handoff_check_$${mode}_$$corner.log 2>&1 || status=1; \
	        grep -hE '^(FAIL|handoff_check|Error)' $(LOGS)/handoff_check_$${mode}_$$corner.log; \
	    done; \
	    for mode in $(HANDOFF_MODES); do \
	        HANDOFF_CORNER=$$corner HANDOFF_MODE=$$mode $(OPENROAD_RUN) scripts/handoff_flat.tcl \
	            > $(LOGS)/handoff_flat_$${mode}_$$corner.log 2>&1 || status=1; \
	        grep -hE '^(handoff_flat|Error)' $(LOGS)/handoff_flat_$${mode}_$$corner.log; \
	    done; \
	done; \
	exit $$status
	cp $(BUILD_DIR)/final.gds $(BUILD_DIR)/handoff/$(DESIGN).gds
	cp $(CELLS) scripts/approved_cells.py $(BUILD_DIR)/handoff/
	$(MAKE) check-spares SPARE_LIST=$(BUILD_DIR)/handoff/$(DESIGN)_spare_cells.tsv
	ls -l $(BUILD_DIR)/handoff

# The hand-off check must fail on each bad input under tests/cases/handoff,
# after make handoff.
.PHONY: test-handoff-checks
test-handoff-checks:
	BUILD_DIR=$(BUILD_DIR) OPENROAD="$(OPENROAD_RUN)" PYTHON=$(PYTHON) tests/cases/handoff/run_cases.sh

# The clock-tree check must fail on each bad input under tests/cases/clock_tree.
test-clock-tree-checks: $(BUILD_DIR)/5_cts.odb
	BUILD_DIR=$(BUILD_DIR) OPENROAD="$(OPENROAD_RUN)" tests/run_tree_cases.sh

# ----------------------------------------------------------------------------
# Spare cells
# ----------------------------------------------------------------------------

# The spares of a database against the record written at their insertion.
# The database is taken as it is, so that the check never starts a flow
# stage. SPARE_LIST receives the hand-off list of spares and feeders.
SPARE_DATABASE  ?= $(BUILD_DIR)/final.odb
SPARE_RECORD    ?= $(REPORTS)/spare_cells.tsv
SPARE_LIST      ?= $(REPORTS)/spare_cells_list.tsv

check-spares:
	@mkdir -p $(LOGS)
	CHECK_DATABASE=$(SPARE_DATABASE) CHECK_RECORD=$(SPARE_RECORD) CHECK_LIST=$(SPARE_LIST) \
	    $(OPENROAD_RUN) scripts/check_spares.tcl > $(LOGS)/check_spares.log 2>&1 \
	    || { grep -m 40 -E '^(FAIL|Error)' $(LOGS)/check_spares.log; tail -1 $(LOGS)/check_spares.log; exit 1; }
	@grep -E '^(spare area|check_spares)' $(LOGS)/check_spares.log

# The spare check must pass on SPARE_DATABASE and fail on each bad input
# under tests/cases/spares.
test-spare-checks:
	BUILD_DIR=$(BUILD_DIR) OPENROAD="$(OPENROAD_RUN)" CHECK_DATABASE=$(SPARE_DATABASE) \
	    CHECK_RECORD=$(SPARE_RECORD) tests/cases/spares/run_cases.sh

# A trial of a metal-only change on a copy of the final database: a spare
# buffer wired in front of a register input and routed incrementally, the
# layers that the router changed, and sign-off of the copy against the
# final database with base layers, placement, pins and outline frozen.
TRIAL_OUT       := build/signoff/$(DESIGN)_spare_trial

.PHONY: spare-trial
spare-trial:
	@test -f $(BUILD_DIR)/final.odb || { echo "spare-trial: no $(BUILD_DIR)/final.odb"; exit 1; }
	$(OPENROAD_ROUTE) scripts/spare_trial.tcl > $(LOGS)/spare_trial.log 2>&1 || { tail -20 $(LOGS)/spare_trial.log; exit 1; }
	@grep -h '^spare_trial' $(LOGS)/spare_trial.log
	@mkdir -p $(REPORTS)/spare_trial
	$(PYTHON_EXE) flow/gds.py $(BUILD_DIR)/spare_trial.def $(BUILD_DIR)/spare_trial.gds --masters $(SRAM_MASTERS) \
	    --pictures $(REPORTS)/spare_trial > $(LOGS)/spare_trial_gds.log 2>&1 || { tail -20 $(LOGS)/spare_trial_gds.log; exit 1; }
	$(PYTHON) scripts/compare_routes.py $(BUILD_DIR)/final.def $(BUILD_DIR)/spare_trial.def > $(REPORTS)/spare_trial_routes.txt; \
	    status=$$?; grep -v '^net ' $(REPORTS)/spare_trial_routes.txt; exit $$status
	$(SIGNOFF) run signoff/$(DESIGN)_spare_trial.toml -D layout=spare_trial -j 4 --out $(TRIAL_OUT)

# ----------------------------------------------------------------------------
# Scan shift and reset simulations
# ----------------------------------------------------------------------------

# The database is taken as it is, so that a check of the routed design
# never starts a flow stage.
SCAN_DATABASE   ?= $(BUILD_DIR)/4_place.odb

.PHONY: scan-sim reset-sim

scan-sim:
	BUILD_DIR=$(BUILD_DIR) SCAN_DATABASE=$(SCAN_DATABASE) OPENROAD="$(OPENROAD_RUN)" scripts/scan_shift_sim.sh

RESET_DESIGN    ?= design.json
reset-sim:
	BUILD_DIR=$(BUILD_DIR) PYTHON=$(PYTHON) RESET_DESIGN=$(RESET_DESIGN) scripts/reset_sim.sh

# ----------------------------------------------------------------------------
# Correlation with sign-off
# ----------------------------------------------------------------------------

# The flow's extraction and timing of the final database against the
# sign-off run in CORRELATE_SIGNOFF. Every input must exist already, so
# that the target never starts a flow stage or a sign-off run. An older
# run is timed with its own constraints, which CORRELATE_CONSTRAINTS names.
CORRELATE_SIGNOFF     ?= $(SIGNOFF_OUT)
CORRELATE_CONSTRAINTS ?= constraints
CORRELATE_OUT         := $(BUILD_DIR)/correlation
CORRELATE_COUNT       ?= 2000
CORRELATE_MODES       := func shift $(if $(wildcard $(CORRELATE_CONSTRAINTS)/capture.sdc),capture)
CORRELATE_CORNERS     := $(foreach corner,slow fast,$(corner):$(shell sed -n 's/^set stdcell_corner($(corner)) *//p' flow/settings.tcl))

.PHONY: correlate
correlate:
	@for file in $(BUILD_DIR)/final.odb $(BUILD_DIR)/final_slow.spef $(BUILD_DIR)/final_fast.spef \
	    $(CORRELATE_SIGNOFF)/report.json $(foreach pair,$(CORRELATE_CORNERS),$(CORRELATE_SIGNOFF)/parasitics/$(lastword $(subst :, ,$(pair))).spef); do \
	    [ -f $$file ] || { echo "correlate: FAIL, no $$file"; exit 1; }; \
	done
	rm -rf $(CORRELATE_OUT)
	@mkdir -p $(CORRELATE_OUT) $(LOGS) $(REPORTS)
	@status=0; \
	for pair in $(CORRELATE_CORNERS); do \
	    corner=$${pair%%:*}; library=$${pair#*:}; \
	    $(PYTHON) scripts/compare_extraction.py $(BUILD_DIR)/final_$$corner.spef \
	        $(CORRELATE_SIGNOFF)/parasitics/$$library.spef --summary $(CORRELATE_OUT)/extraction_$$corner.json \
	        > $(LOGS)/compare_extraction_$$corner.log 2>&1 || status=1; \
	    echo "$$corner: $$(tail -1 $(LOGS)/compare_extraction_$$corner.log)"; \
	    for views in kit signoff; do \
	        for mode in $(CORRELATE_MODES); do \
	            name=$${mode}_$${corner}_$$views; \
	            CORRELATE_DATABASE=$(BUILD_DIR)/final.odb CORRELATE_SPEF=$(BUILD_DIR)/final_$$corner.spef \
	                CORRELATE_CORNER=$$corner CORRELATE_VIEWS=$$views CORRELATE_MODE=$$mode \
	                CORRELATE_SIGNOFF=$(CORRELATE_SIGNOFF) \
	                CORRELATE_CONSTRAINTS=$(CORRELATE_CONSTRAINTS) \
	                CORRELATE_COUNT=$(CORRELATE_COUNT) CORRELATE_OUT=$(CORRELATE_OUT)/$$name.tsv \
	                $(OPENROAD_RUN) scripts/correlate_timing.tcl > $(LOGS)/correlate_$$name.log 2>&1 \
	                || { tail -5 $(LOGS)/correlate_$$name.log; status=1; }; \
	            grep -h '^correlate_timing: .* endpoints' $(LOGS)/correlate_$$name.log; \
	        done; \
	    done; \
	done; \
	$(PYTHON) scripts/correlate_timing.py $(CORRELATE_OUT)/*.tsv --signoff-report $(CORRELATE_SIGNOFF)/report.json \
	    --constraints $(CORRELATE_CONSTRAINTS) \
	    $(foreach pair,$(CORRELATE_CORNERS),--extraction $(firstword $(subst :, ,$(pair)))=$(CORRELATE_OUT)/extraction_$(firstword $(subst :, ,$(pair))).json) \
	    --rst $(REPORTS)/correlation.rst || status=1; \
	echo "make correlate: $$( [ $$status = 0 ] && echo PASS || echo FAIL ), $(REPORTS)/correlation.rst"; \
	exit $$status

# ----------------------------------------------------------------------------
# Clearing writes of ABANDON that meet an abandon
# ----------------------------------------------------------------------------

# The bench's resync run on the RTL, inside a wrapper that watches the
# register file. The ports cannot show a clearing write of
# ABANDON in the same core cycle as an abandon, so the target fails unless
# the bench's sweep reached that cycle at least once and ABANDON stayed set
# each time.
VERILATOR         ?= verilator
COINCIDENCE_OUT   ?= $(BUILD_DIR)/coincidence
COINCIDENCE_TEST  ?= resync
COINCIDENCE_BENCH ?= $(shell $(PYTHON) -c 'import json; print(" ".join(json.load(open("design.json"))["bench"]["files"]))' 2>/dev/null)
COINCIDENCE_CLOCK  = $(shell $(PYTHON) -c 'import json; print(json.load(open("design.json"))["clocks"][0]["period_ns"])')
COINCIDENCE_SRAMS := $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram/verilog

.PHONY: eco-coincidence
eco-coincidence:
	rm -rf $(COINCIDENCE_OUT)
	@mkdir -p $(COINCIDENCE_OUT)
	$(VERILATOR) --binary --timing --timescale 1ns/1ps -Wno-fatal -Wno-lint -Wno-style -Wno-UNOPTFLAT \
	    -Wno-MODDUP -Wno-TIMESCALEMOD -Wno-ZERODLY -DFUNCTIONAL -DUNIT_DELAY= --x-initial unique \
	    --x-assign unique -j $(THREADS) --Mdir $(COINCIDENCE_OUT)/obj --top-module eco_coincidence_tb \
	    -o coincidence $(COINCIDENCE_SRAMS)/RM_IHPSG13_1P_core_behavioral_bm_bist.v \
	    $(COINCIDENCE_SRAMS)/RM_IHPSG13_2P_core_behavioral_bm_bist_ideal.v \
	    $(foreach master,$(SRAM_MASTERS),$(COINCIDENCE_SRAMS)/$(master).v) \
	    $(RTL_FILES) $(COINCIDENCE_BENCH) tests/eco_coincidence_tb.sv \
	    > $(COINCIDENCE_OUT)/build.log 2>&1 || { grep -m 10 '%Error' $(COINCIDENCE_OUT)/build.log; exit 1; }
	$(COINCIDENCE_OUT)/obj/coincidence +verilator+seed+1 +test=$(COINCIDENCE_TEST) +period_ns=$(COINCIDENCE_CLOCK) \
	    > $(COINCIDENCE_OUT)/run.log 2>&1; \
	grep -h -e '^BENCH' -e 'abandon sweep' -e '^eco_coincidence' $(COINCIDENCE_OUT)/run.log; \
	grep -q '^BENCH PASS' $(COINCIDENCE_OUT)/run.log && grep -q '^eco_coincidence: PASS' $(COINCIDENCE_OUT)/run.log \
	    || { echo "eco-coincidence: FAIL, see $(COINCIDENCE_OUT)/run.log"; exit 1; }
	@echo "eco-coincidence: PASS"

# ----------------------------------------------------------------------------
# fe_rst_n at the capture of a symbol's last sample
# ----------------------------------------------------------------------------

# The bench's front_split run inside a wrapper that asserts fe_rst_n just
# before the clk edge that takes the 512th sample of symbol 2, then splits
# that edge's capture as an asynchronous reset can: target on the side
# before the reset, the write request on that side, or neither. RTL
# assertions are on. Each split must end BENCH PASS with no assertion
# failure. RTL_FILES selects the RTL under test.
SPLIT_OUT         ?= $(BUILD_DIR)/front_split
SPLIT_CASES       ?= target last none

.PHONY: front-split
front-split:
	rm -rf $(SPLIT_OUT)
	@mkdir -p $(SPLIT_OUT)
	$(VERILATOR) --binary --timing --timescale 1ns/1ps -Wno-fatal -Wno-lint -Wno-style -Wno-UNOPTFLAT \
	    -Wno-MODDUP -Wno-TIMESCALEMOD -Wno-ZERODLY -DFUNCTIONAL -DUNIT_DELAY= --x-initial unique \
	    --x-assign unique --assert -j $(THREADS) --Mdir $(SPLIT_OUT)/obj --top-module front_split_tb \
	    -o front_split $(COINCIDENCE_SRAMS)/RM_IHPSG13_1P_core_behavioral_bm_bist.v \
	    $(COINCIDENCE_SRAMS)/RM_IHPSG13_2P_core_behavioral_bm_bist_ideal.v \
	    $(foreach master,$(SRAM_MASTERS),$(COINCIDENCE_SRAMS)/$(master).v) \
	    $(RTL_FILES) $(COINCIDENCE_BENCH) tests/front_split_tb.sv \
	    > $(SPLIT_OUT)/build.log 2>&1 || { grep -m 10 '%Error' $(SPLIT_OUT)/build.log; exit 1; }
	@status=0; \
	for split in $(SPLIT_CASES); do \
	    log=$(SPLIT_OUT)/$$split.log; \
	    $(SPLIT_OUT)/obj/front_split +verilator+seed+1 +test=front_split +split=$$split \
	        +period_ns=$(COINCIDENCE_CLOCK) > $$log 2>&1; \
	    code=$$?; \
	    grep -h -e '^BENCH' -e '^front_split' -e 'Assertion failed' -e 'symbols output in order' $$log; \
	    if [ $$code = 0 ] && grep -q '^BENCH PASS' $$log && grep -q '^front_split: split' $$log \
	        && ! grep -q -e '^BENCH FAIL' -e '%Error' -e 'front_split: FAIL' $$log; then \
	        echo "front-split: $$split PASS"; \
	    else \
	        echo "front-split: $$split FAIL, see $$log"; status=1; \
	    fi; \
	done; \
	echo "front-split: $$( [ $$status = 0 ] && echo PASS || echo FAIL )"; \
	exit $$status
