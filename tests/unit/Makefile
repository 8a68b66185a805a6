# ============================================================================
# Makefile
# Unit testbenches of the wrappers, hash, pad port and APB units
# ============================================================================

ROOT   := $(abspath ../..)
BUILD  := $(ROOT)/build/units
RTL    := $(ROOT)/rtl
MODELS := $(ROOT)/tb/models

VERILATOR := verilator --binary --timing -j 4 --timescale 1ps/1ps -Wno-fatal -Wno-lint -Wno-style
ICARUS    := iverilog -g2012

HASH_SOURCES     := hash_unit_tb.sv $(RTL)/mie_hash_unit.sv $(RTL)/mie_hash_lane.sv
PAD_SOURCES      := pad_port_tb.sv $(RTL)/mie_pad_port.sv
APB_SOURCES      := apb_regs_tb.sv $(RTL)/mie_apb_regs.sv $(RTL)/mie_sync.sv
WRAPPER_SOURCES  := wrappers_tb.sv $(wildcard $(RTL)/mie_sram_*.sv) $(RTL)/mie_clock_gate.sv \
                    $(RTL)/mie_sync.sv $(RTL)/mie_reset_sync.sv $(wildcard $(MODELS)/*.sv) \
                    models/ICGx1_ASAP7_75t_R.sv

TESTS      := hash_unit_2 hash_unit_3 pad_port apb_regs wrappers
FOUR_STATE := four_state_hash_unit four_state_pad_port four_state_apb_regs four_state_wrappers

.PHONY: all four_state $(TESTS) $(FOUR_STATE)

all: $(TESTS)

# Build, run, and fail unless the bench printed PASS
define run
	$(BUILD)/$@/sim > $(BUILD)/$@.log 2>&1
	grep -E "^(PASS|FAIL|ERROR)" $(BUILD)/$@.log
	grep -q "^PASS" $(BUILD)/$@.log
endef

hash_unit_2 hash_unit_3:
	mkdir -p $(BUILD)
	$(VERILATOR) -GHASH_LANES=$(lastword $(subst _, ,$@)) --top-module hash_unit_tb -Mdir $(BUILD)/$@ -o sim \
	  $(HASH_SOURCES) > $(BUILD)/$@.build.log 2>&1
	$(run)

pad_port:
	mkdir -p $(BUILD)
	$(VERILATOR) --top-module pad_port_tb -Mdir $(BUILD)/$@ -o sim $(PAD_SOURCES) > $(BUILD)/$@.build.log 2>&1
	$(run)

apb_regs:
	mkdir -p $(BUILD)
	$(VERILATOR) --top-module apb_regs_tb -Mdir $(BUILD)/$@ -o sim $(APB_SOURCES) > $(BUILD)/$@.build.log 2>&1
	$(run)

wrappers:
	mkdir -p $(BUILD)
	$(VERILATOR) --top-module wrappers_tb -Mdir $(BUILD)/$@ -o sim $(WRAPPER_SOURCES) > $(BUILD)/$@.build.log 2>&1
	$(run)

# Same benches in four-state simulation
four_state: $(FOUR_STATE)

define run_four_state
	vvp -n $(BUILD)/$@.vvp > $(BUILD)/$@.log 2>&1
	grep -E "^(PASS|FAIL|ERROR)" $(BUILD)/$@.log
	grep -q "^PASS" $(BUILD)/$@.log
endef

four_state_hash_unit:
	mkdir -p $(BUILD)
	$(ICARUS) -P hash_unit_tb.HASH_LANES=2 -o $(BUILD)/$@.vvp $(HASH_SOURCES)
	$(run_four_state)

four_state_pad_port:
	mkdir -p $(BUILD)
	$(ICARUS) -o $(BUILD)/$@.vvp $(PAD_SOURCES)
	$(run_four_state)

four_state_apb_regs:
	mkdir -p $(BUILD)
	$(ICARUS) -o $(BUILD)/$@.vvp $(APB_SOURCES)
	$(run_four_state)

four_state_wrappers:
	mkdir -p $(BUILD)
	$(ICARUS) -o $(BUILD)/$@.vvp $(WRAPPER_SOURCES)
	$(run_four_state)
