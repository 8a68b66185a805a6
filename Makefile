# ============================================================================
# Makefile
# Build targets of the mie block
# ============================================================================

SHELL       := bash
.SHELLFLAGS := -eo pipefail -c
.DELETE_ON_ERROR:

FLOW_HOME ?= /opt/orfs/flow
# jobs of the sign-off command; the flow stages take flow/settings.tcl's count
THREADS   ?= 4
YOSYS     ?= yosys
OPENROAD  ?= openroad
export FLOW_HOME THREADS

FLOW_DIR ?= build/flow
export FLOW_DIR
STAMPS   := $(FLOW_DIR)/stamps
LOGS     := $(FLOW_DIR)/logs

# RTL as design.json lists it, else every file under rtl/
RTL_FILES ?= $(shell python3 -c 'import json; print(" ".join(json.load(open("design.json"))["files"]))' 2>/dev/null || echo rtl/*.sv)
export RTL_FILES

.PHONY: all flow-ci synth scan floorplan pdn place image ir check-floorplan check-negative clean-flow FORCE
all: place

# ============================================================================
# Physical flow
# ============================================================================

# ----------------------------------------------------------------------------
# Stage inputs
# ----------------------------------------------------------------------------

# A stage reruns when the content of its inputs changes, not their dates.
# Each stage sees the design section of flow/settings.tcl and its own
# sections, and every stage reads the technology file and its cell lists.
settings_sections = awk -v wanted='^(Design|$(1))$$' \
    'rule && /^\# [A-Z]/ { name = substr($$0, 3) } { rule = /^\# -+$$/ } name ~ wanted' flow/settings.tcl

KIT_INPUTS := flow/asap7.tcl $(sort $(wildcard flow/cells/*.txt))

INPUTS_synth     := $(RTL_FILES) flow/synth.tcl
INPUTS_scan      := flow/scan.tcl flow/load.tcl
INPUTS_floorplan := flow/floorplan.tcl flow/load.tcl
INPUTS_pdn       := flow/pdn.tcl flow/load.tcl
INPUTS_place     := flow/place.tcl flow/scan_stitch.tcl flow/scan_common.tcl flow/load.tcl constraints/mie_func.sdc

SECTIONS_synth     := Synthesis
SECTIONS_scan      := Scan
SECTIONS_floorplan := Floorplan|Power grid
SECTIONS_pdn       := Power grid
SECTIONS_place     := Scan|Placement and routing

$(STAMPS)/%.hash: FORCE
	@mkdir -p $(@D) $(LOGS)
	@{ echo $(INPUTS_$*) $(KIT_INPUTS); cat $(INPUTS_$*) $(KIT_INPUTS); $(call settings_sections,$(SECTIONS_$*)); } | md5sum > $@.new
	@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; fi

# ----------------------------------------------------------------------------
# Stages
# ----------------------------------------------------------------------------

run_stage = $(1) > $(LOGS)/$(2).log 2>&1 || { tail -n 30 $(LOGS)/$(2).log; exit 1; }

SYNTH_NETLIST := $(FLOW_DIR)/synth/mie_synth.v
SCAN_DB       := $(FLOW_DIR)/scan/mie_scan.odb
FLOORPLAN_DB  := $(FLOW_DIR)/floorplan/mie_floorplan.odb
PDN_DB        := $(FLOW_DIR)/pdn/mie_pdn.odb
PLACE_DB      := $(FLOW_DIR)/place/mie_place.odb

$(SYNTH_NETLIST): $(STAMPS)/synth.hash
	$(call run_stage,$(YOSYS) -c flow/synth.tcl,synth)

define openroad_stage
$(FLOW_DIR)/$(1)/mie_$(1).odb: $(STAMPS)/$(1).hash
	$$(call run_stage,$$(OPENROAD) -no_init -no_splash -exit flow/$(1).tcl,$(1))
endef
$(foreach stage,scan floorplan pdn place,$(eval $(call openroad_stage,$(stage))))

$(SCAN_DB):      $(SYNTH_NETLIST)
$(FLOORPLAN_DB): $(SCAN_DB)
$(PDN_DB):       $(FLOORPLAN_DB)
$(PLACE_DB):     $(PDN_DB)

synth:     $(SYNTH_NETLIST)
scan:      $(SCAN_DB)
floorplan: $(FLOORPLAN_DB)
pdn:       $(PDN_DB)
place:     $(PLACE_DB)

# ----------------------------------------------------------------------------
# Pictures and checks
# ----------------------------------------------------------------------------

image: $(FLOW_DIR)/reports/mie_place.png

$(FLOW_DIR)/reports/mie_place.png: $(PLACE_DB) flow/image.tcl
	$(call run_stage,QT_QPA_PLATFORM=offscreen $(OPENROAD) -no_init -no_splash -exit flow/image.tcl,image)

ir: $(PLACE_DB)
	$(call run_stage,$(OPENROAD) -no_init -no_splash -exit flow/ir.tcl,ir)

check-floorplan: $(PLACE_DB)
	$(OPENROAD) -no_init -no_splash -exit scripts/check_floorplan.tcl

# The check must refuse a placed database with one data macro turned round.
check-negative: $(PLACE_DB)
	mkdir -p $(FLOW_DIR)/tests
	$(OPENROAD) -no_init -no_splash -exit tests/cases/rotated_macro.tcl > $(LOGS)/rotated_macro.log 2>&1
	if CHECK_DB=$(FLOW_DIR)/tests/rotated_macro.odb $(OPENROAD) -no_init -no_splash -exit \
	    scripts/check_floorplan.tcl > $(LOGS)/check_rotated_macro.log 2>&1; then \
	    echo "floorplan check passed a rotated macro"; exit 1; fi
	grep "MISS: .*does not face its pair" $(LOGS)/check_rotated_macro.log

flow-ci: place image check-floorplan check-negative

include flow/backend.mk
include scripts/checks.mk

clean-flow:
	rm -rf $(FLOW_DIR)

# ============================================================================
# Bench, model and sign-off
# ============================================================================


SIGNOFF   ?= signoff
CONFIG    := signoff/mie.toml
CHECK_OUT := build/signoff

.PHONY: test early xcheck model units signoff

# The project's test command, as the README gives it.
test:
	$(SIGNOFF) run $(CONFIG) --only lock,design,bench,coverage,mutants --out $(CHECK_OUT)/test

# Constraints and taps of the placed database, in both modes.
early: $(PLACE_DB)
	$(SIGNOFF) run $(CONFIG) --early $(PLACE_DB) --out $(CHECK_OUT)/early

# No control output may be unknown after reset in a four-state simulation.
xcheck:
	bash tests/xcheck/run.sh
	$(MAKE) -C tests/cases/xcheck_undriven check

units:
	$(MAKE) -C tests/unit all four_state

include model/model.mk

# The whole sign-off from the layout up, then the project's own checks,
# which run even when sign-off fails so that every figure is written.
# RECORD=1 writes the run's figures to runs/signoff.csv, to be committed.
RECORD ?= 0
signoff: gds views
	status=0; \
	$(SIGNOFF) run $(CONFIG) -D flow=$(FLOW_DIR) -j $(THREADS) --out $(CHECK_OUT)/mie \
	    $(if $(filter 1,$(RECORD)),--record) || status=1; \
	$(MAKE) own-checks xcheck || status=1; \
	exit $$status
