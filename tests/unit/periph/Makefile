# unit benches of the periphery: make -C tests/unit/periph [all|ring|ring_icarus|symq|readout|intake]

ROOT := $(abspath ../../..)
BUILD ?= $(ROOT)/build/unit_periph
RTL ?= $(ROOT)/rtl
MODELS := models/cells.sv models/sram.sv
SEED ?= 1
THREADS ?= 4

VERILATOR := verilator --binary --timing -j $(THREADS) -Wno-fatal -Wno-lint -Wno-style -Wno-MULTIDRIVEN \
	--x-assign unique --x-initial unique -O2
IVERILOG := iverilog -g2012 -Wno-timescale

RING_RTL := $(RTL)/sic_rstsync.sv $(RTL)/sic_ring.sv
SYMQ_RTL := $(RTL)/sic_pkg.sv $(RTL)/sic_sync.sv $(RTL)/sic_rstsync.sv $(RTL)/sic_sram256.sv $(RTL)/sic_symq.sv
READOUT_RTL := $(RTL)/sic_pkg.sv $(RTL)/sic_clkgate.sv $(RTL)/sic_readout.sv
INTAKE_RTL := $(RTL)/sic_intake.sv

RUN_FLAGS := +verilator+seed+$(SEED) +verilator+rand+reset+2

.PHONY: all ring ring_icarus ring_sync symq readout intake rstsync

LOGS := $(addprefix $(BUILD)/,$(addsuffix .log,intake symq readout ring ring_sync ring_icarus rstsync))

all: intake symq readout ring ring_sync ring_icarus rstsync
	@passed=$$(grep -l "^PASS" $(LOGS) | wc -l); failed=$$(grep -L "^PASS" $(LOGS) | wc -l); \
	echo "$$passed passed, $$failed failed"; test $$failed -eq 0

$(BUILD):
	mkdir -p $@

# ring with the synchronizer model that resolves a changing bit at random
ring: | $(BUILD)
	rm -f $(BUILD)/ring.log
	$(VERILATOR) --top-module tb_ring -Mdir $(BUILD)/ring $(RING_RTL) models/sic_sync_model.sv $(MODELS) tb_ring.sv
	$(BUILD)/ring/Vtb_ring $(RUN_FLAGS) | tee $(BUILD)/ring.log

# ring with the synchronizer of the RTL
ring_sync: | $(BUILD)
	rm -f $(BUILD)/ring_sync.log
	$(VERILATOR) --top-module tb_ring -Mdir $(BUILD)/ring_sync $(RING_RTL) $(RTL)/sic_sync.sv $(MODELS) tb_ring.sv
	$(BUILD)/ring_sync/Vtb_ring $(RUN_FLAGS) +offsets=24 | tee $(BUILD)/ring_sync.log

# four-state: X start state, and an unknown first stage whenever a synchronized bit changes
ring_icarus: | $(BUILD)
	rm -f $(BUILD)/ring_icarus.log
	$(IVERILOG) -s tb_ring -o $(BUILD)/ring_icarus.vvp $(RING_RTL) models/sic_sync_model.sv $(MODELS) tb_ring.sv
	vvp -n $(BUILD)/ring_icarus.vvp +sync_unknown +offsets=72 | tee $(BUILD)/ring_icarus.log

rstsync: | $(BUILD)
	rm -f $(BUILD)/rstsync.log
	$(IVERILOG) -s tb_rstsync -o $(BUILD)/rstsync.vvp $(RTL)/sic_rstsync.sv $(RTL)/sic_sync.sv tb_rstsync.sv
	vvp -n $(BUILD)/rstsync.vvp | tee $(BUILD)/rstsync.log

symq: | $(BUILD)
	rm -f $(BUILD)/symq.log
	$(VERILATOR) --top-module tb_symq -Mdir $(BUILD)/symq $(SYMQ_RTL) $(MODELS) tb_symq.sv
	$(BUILD)/symq/Vtb_symq $(RUN_FLAGS) | tee $(BUILD)/symq.log

readout: | $(BUILD)
	rm -f $(BUILD)/readout.log
	$(VERILATOR) --top-module tb_readout -Mdir $(BUILD)/readout $(READOUT_RTL) $(MODELS) tb_readout.sv
	$(BUILD)/readout/Vtb_readout $(RUN_FLAGS) | tee $(BUILD)/readout.log

intake: | $(BUILD)
	rm -f $(BUILD)/intake.log
	$(VERILATOR) --top-module tb_intake -Mdir $(BUILD)/intake $(INTAKE_RTL) tb_intake.sv
	$(BUILD)/intake/Vtb_intake $(RUN_FLAGS) | tee $(BUILD)/intake.log
