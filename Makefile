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

export BUILD_DIR THREADS TRANSFORM_WIDTH RTL_FILES
export TMPDIR := /tmp

OPENROAD_RUN     = $(OPENROAD) -no_init -no_splash -threads $(THREADS) -exit

.PHONY: all cells synth floorplan pdn place ci-flow check-cells check-floorplan \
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

FLOW_COMMON     := flow/settings.tcl
OPENROAD_COMMON := $(FLOW_COMMON) flow/load.tcl constraints/func.sdc constraints/shift.sdc \
                   constraints/boundary.sdc

$(BUILD_DIR)/keys/cells: FORCE
	$(call write_key,scripts/approved_cells.py $(SLOW_LIBERTY),)

$(BUILD_DIR)/keys/synth: $(BUILD_DIR)/keys/cells FORCE
	$(call write_key,$(RTL_FILES) flow/synth.tcl flow/scan_flops.v $(FLOW_COMMON),$(RTL_FILES) $(TRANSFORM_WIDTH) $(shell $(YOSYS) -V),$(BUILD_DIR)/keys/cells)

$(BUILD_DIR)/keys/floorplan: $(BUILD_DIR)/keys/synth FORCE
	$(call write_key,flow/floorplan.tcl $(OPENROAD_COMMON),$(shell $(OPENROAD) -version),$(BUILD_DIR)/keys/synth)

$(BUILD_DIR)/keys/pdn: $(BUILD_DIR)/keys/floorplan FORCE
	$(call write_key,flow/pdn.tcl $(OPENROAD_COMMON),,$(BUILD_DIR)/keys/floorplan)

$(BUILD_DIR)/keys/place: $(BUILD_DIR)/keys/pdn FORCE
	$(call write_key,flow/place.tcl $(OPENROAD_COMMON),$(THREADS),$(BUILD_DIR)/keys/pdn)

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

floorplan: $(BUILD_DIR)/2_floorplan.odb
$(BUILD_DIR)/2_floorplan.odb: $(BUILD_DIR)/keys/floorplan $(BUILD_DIR)/synth.v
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
	for mode in func shift; do \
	    CHECK_DATABASE=$< CHECK_SDC=constraints/$$mode.sdc $(OPENROAD_RUN) \
	        scripts/check_constraints.tcl > $(LOGS)/check_$$mode.log 2>&1 || { tail -20 $(LOGS)/check_$$mode.log; exit 1; }; \
	    grep -h '^check_constraints' $(LOGS)/check_$$mode.log; \
	done

# Every check must fail on its bad input under tests/cases.
test-checks: $(BUILD_DIR)/4_place.odb $(CELLS)
	BUILD_DIR=$(BUILD_DIR) OPENROAD="$(OPENROAD_RUN)" PYTHON=$(PYTHON) \
	    SRAM_MASTERS="$(SRAM_MASTERS)" tests/run_cases.sh

ci-flow: check-cells check-floorplan check-constraints test-checks signoff-early
	$(MAKE) check-cells NETLIST=$(BUILD_DIR)/4_place.odb

signoff-early: $(BUILD_DIR)/4_place.odb
	$(SIGNOFF) run signoff/$(DESIGN).toml --early $<

clean-flow:
	rm -rf $(BUILD_DIR)
