LANES ?= 4
ifeq ($(LANES),4)
BUILD_DIR ?= build/sic
else
BUILD_DIR ?= build/sic/lanes$(LANES)
endif
RTL_FILES ?= $(shell python3 -c 'import json; print(" ".join(json.load(open("design.json"))["files"]))' 2>/dev/null || \
	ls rtl/sic_pkg.sv; ls rtl/*.sv | grep -v sic_pkg.sv)
YOSYS ?= yosys
OPENROAD ?= openroad -no_init -exit
KLAYOUT ?= klayout
export LANES BUILD_DIR RTL_FILES

SRAM_LIB_DIR := $(PDK_ROOT)/sky130A/libs.ref/sky130_sram_macros/lib
SRAM_MASTERS := sky130_sram_2kbyte_1rw1r_32x512_8 sky130_sram_1kbyte_1rw1r_32x256_8
SDC_FILES := $(wildcard constraints/*.sdc)
FLOW_COMMON := flow/settings.tcl flow/wire_rc.tcl flow/common.tcl flow/checks.tcl flow/report.tcl

# A stage runs only when the content of its inputs differs from its last successful run: the hash of the inputs
# and the LANES value is kept in a stamp beside the outputs. Arguments: stage, inputs, output, command.
define stage
@mkdir -p $(BUILD_DIR)/stamps $(BUILD_DIR)/logs
@hash=$$( (echo "LANES=$(LANES)"; sha256sum $(2)) | sha256sum | cut -c1-32); \
	stamp=$(BUILD_DIR)/stamps/$(1); \
	if [ -f "$(3)" ] && [ -f $$stamp ] && [ "$$(cat $$stamp)" = "$$hash" ]; then \
		echo "$(1): inputs unchanged"; \
	else \
		rm -f $$stamp; start=$$(date +%s); echo "$(1): running, log in $(BUILD_DIR)/logs/$(1).log"; \
		if $(4) > $(BUILD_DIR)/logs/$(1).log 2>&1; then \
			echo $$hash > $$stamp; \
			echo "$(1): done in $$(( $$(date +%s) - start )) s" | tee $(BUILD_DIR)/logs/$(1).time; \
		else \
			tail -20 $(BUILD_DIR)/logs/$(1).log; echo "$(1): failed after $$(( $$(date +%s) - start )) s"; exit 1; \
		fi; \
	fi
endef

SYNTH_INPUTS = $(RTL_FILES) flow/synth.tcl flow/settings.tcl flow/scan_flops.v flow/abc.script $(BUILD_DIR)/lib/*.lib
FLOORPLAN_INPUTS = $(BUILD_DIR)/synth.v flow/floorplan.tcl flow/pdn.tcl $(FLOW_COMMON) $(SDC_FILES)
GPLACE_INPUTS = $(BUILD_DIR)/2_floorplan.odb flow/gplace.tcl $(FLOW_COMMON) $(SDC_FILES)
PLACE_INPUTS = $(BUILD_DIR)/3_gplace.odb flow/place.tcl flow/new_cells.tcl flow/settings_back.tcl flow/back_common.tcl \
	flow/obstruction_widths.tcl $(FLOW_COMMON) $(SDC_FILES)
GROUTE_INPUTS = $(BUILD_DIR)/3_place.odb flow/groute.tcl $(FLOW_COMMON) $(SDC_FILES)

.PHONY: libs synth floorplan gplace place groute picture check-floorplan check-sdc clean-flow

# run-time copy of the SRAM views without their 0.04 ns address and mask slew limit; it is cheap and its content
# is hashed by the stages that read it
libs:
	@mkdir -p $(BUILD_DIR)/lib
	@for master in $(SRAM_MASTERS); do \
		sed '/max_transition *: *0\.04 *;/d' $(SRAM_LIB_DIR)/$${master}_TT_1p8V_25C.lib > $(BUILD_DIR)/lib/$${master}_TT_1p8V_25C.lib; \
	done

synth: libs
	$(call stage,synth,$(SYNTH_INPUTS),$(BUILD_DIR)/synth.v,$(YOSYS) -c flow/synth.tcl)
	@cat $(BUILD_DIR)/reports/synth_cells.txt

floorplan: synth
	$(call stage,floorplan,$(FLOORPLAN_INPUTS),$(BUILD_DIR)/2_floorplan.odb,$(OPENROAD) flow/floorplan.tcl)
	@cat $(BUILD_DIR)/reports/floorplan.txt

gplace: floorplan
	$(call stage,gplace,$(GPLACE_INPUTS),$(BUILD_DIR)/3_gplace.odb,$(OPENROAD) flow/gplace.tcl)

place: gplace
	$(call stage,place,$(PLACE_INPUTS),$(BUILD_DIR)/3_place.odb,$(OPENROAD) flow/place.tcl)
	@cat $(BUILD_DIR)/reports/place.txt

groute: place
	$(call stage,groute,$(GROUTE_INPUTS),$(BUILD_DIR)/4_groute.odb,$(OPENROAD) flow/groute.tcl)
	@cat $(BUILD_DIR)/reports/groute.txt

# every mode's constraints on the placed design, each in a session of its own
check-sdc: place
	@for mode in func shift capture; do \
		SDC_FILE=constraints/sic_$$mode.sdc $(OPENROAD) flow/check_sdc.tcl > $(BUILD_DIR)/logs/check_sdc_$$mode.log 2>&1 \
			|| { tail -20 $(BUILD_DIR)/logs/check_sdc_$$mode.log; echo "check-sdc: $$mode failed"; exit 1; }; \
		echo "check-sdc: $$mode clean"; \
	done

# the floorplan and scan targets on the stitched database
check-floorplan: $(BUILD_DIR)/3_scan.odb
	$(OPENROAD) scripts/check_floorplan.tcl

picture: place
	$(KLAYOUT) -b -r flow/picture.py -rd dump_file=$(BUILD_DIR)/reports/3_place.boxes -rd image_file=runs/sic_place.png

clean-flow:
	rm -rf $(BUILD_DIR)/stamps $(BUILD_DIR)/logs $(BUILD_DIR)/reports $(BUILD_DIR)/lib $(BUILD_DIR)/abc.constr \
		$(BUILD_DIR)/synth.v $(BUILD_DIR)/2_floorplan.odb $(BUILD_DIR)/3_gplace.odb $(BUILD_DIR)/3_place.odb $(BUILD_DIR)/4_groute.odb \
		$(BUILD_DIR)/4_groute.guides
