PYTHON ?= python3

SCAN_SETTINGS := flow/settings_scan.tcl
SPARES_INPUTS = $(BUILD_DIR)/3_place.odb flow/spares.tcl $(SCAN_SETTINGS) $(FLOW_COMMON) $(SDC_FILES)
SCAN_INPUTS = $(BUILD_DIR)/3_spares.odb flow/scan.tcl $(SCAN_SETTINGS) $(FLOW_COMMON) $(SDC_FILES)

.PHONY: spares scan check-scan check-spares

spares: place
	$(call stage,spares,$(SPARES_INPUTS),$(BUILD_DIR)/3_spares.odb,$(OPENROAD) flow/spares.tcl)
	@tail -1 $(BUILD_DIR)/reports/spares.txt

scan: spares
	$(call stage,scan,$(SCAN_INPUTS),$(BUILD_DIR)/3_scan.odb,$(OPENROAD) flow/scan.tcl)
	@cat $(BUILD_DIR)/reports/scan_summary.txt

# the stitched database and netlist for the stages that read them as files
$(BUILD_DIR)/3_scan.odb $(BUILD_DIR)/3_scan.v: scan
	@:

# both checks judge the final layout unless pointed elsewhere (SCAN_NETLIST=$(BUILD_DIR)/3_scan.v, for one)
SCAN_NETLIST ?= $(BUILD_DIR)/views/sic_top.v
SCAN_CHAINS ?= $(BUILD_DIR)/reports/scan_chains.txt
SPARE_DB ?= $(BUILD_DIR)/final.odb

$(BUILD_DIR)/views/sic_top.v: $(BUILD_DIR)/views/sic_top.lef
	@:

check-scan: $(SCAN_NETLIST)
	$(PYTHON) scripts/check_scan.py $(SCAN_NETLIST) --chains $(SCAN_CHAINS)

check-spares: $(SPARE_DB)
	ODB=$(SPARE_DB) SPARE_MAP=$(BUILD_DIR)/reports/spare_map_final.txt $(OPENROAD) scripts/check_spares.tcl
