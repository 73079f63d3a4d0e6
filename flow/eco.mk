# revision B1: the frozen rtl/ and tb/ copied under build/b1 with eco/b1.patch applied
B1_DIR := build/b1

.PHONY: b1-src b1-bench

# Hunks must apply without fuzz, so that a patch that no longer matches A0 stops here instead of landing offset.
b1-src:
	rm -rf $(B1_DIR)/rtl $(B1_DIR)/tb
	mkdir -p $(B1_DIR)
	cp -R rtl tb $(B1_DIR)/
	cd $(B1_DIR) && patch -p1 --forward --fuzz=0 --no-backup-if-mismatch < $(CURDIR)/eco/b1.patch

# the B1 bench on the patched copy
b1-bench: b1-src
	signoff run signoff/sic_b1.toml -j $(SIGNOFF_JOBS) --only lock,design,bench --out build/signoff/b1-bench

# B1's synthesis for the sign-off's equivalence, and the ECO on A0's final database
B1_RTL = $(shell python3 -c 'import json; print(" ".join(json.load(open("eco/design_b1.json"))["files"]))')
B1_STAMPS := $(B1_DIR)/stamps
$(eval $(call back_stamp_in,$(B1_STAMPS),b1_eco,flow/b1_eco.tcl flow/b1_route.tcl flow/b1_join.tcl flow/b1_wires.tcl \
    $(BACK_COMMON)))

b1-synth: b1-src
	$(MAKE) --no-print-directory synth BUILD_DIR=$(B1_DIR) RTL_FILES="$(B1_RTL)"

# the synthesis runs in a make of its own with BUILD_DIR at $(B1_DIR), where the B1 rules stay out
ifneq ($(BUILD_DIR),$(B1_DIR))
# the ECO's stage reads the SRAMs' run-time LEF copies from its own folder
B1_LEFS := $(foreach master,$(SRAM_MASTERS),$(B1_DIR)/lef/$(master).lef)
$(B1_LEFS): $(B1_DIR)/lef/%.lef: $(BUILD_DIR)/lef/%.lef
	@mkdir -p $(@D)
	cp $< $@

# the rewiring on A0's database, the joins routed in a scratch session on its DEF, and the joins drawn back
$(B1_DIR)/final.odb $(B1_DIR)/final.def &: $(BUILD_DIR)/final.odb $(B1_LEFS) $(B1_STAMPS)/b1_eco.stamp
	@mkdir -p $(B1_DIR)/logs
	BUILD_DIR=$(B1_DIR) A0_DIR=$(BUILD_DIR) $(OPENROAD) flow/b1_eco.tcl > $(B1_DIR)/logs/b1_eco.log 2>&1 || \
	    (tail -20 $(B1_DIR)/logs/b1_eco.log; exit 1)
	@rm -f $(B1_DIR)/logs/b1_route.log
	$(call route_sessions,BUILD_DIR=$(B1_DIR) $(OPENROAD) flow/b1_route.tcl,$(B1_DIR)/logs/b1_route.log); \
	[ $$code -eq 0 ] || (tail -20 $(B1_DIR)/logs/b1_route.log; exit 1)
	BUILD_DIR=$(B1_DIR) $(OPENROAD) flow/b1_join.tcl > $(B1_DIR)/logs/b1_join.log 2>&1 || \
	    (tail -20 $(B1_DIR)/logs/b1_join.log; exit 1)
	@grep '^b1: .* nets joined' $(B1_DIR)/logs/b1_route.log $(B1_DIR)/logs/b1_join.log

$(eval $(call gds_rule,$(B1_DIR)))
$(eval $(call views_rule,$(B1_DIR)))
endif

b1: b1-synth $(B1_DIR)/final.gds $(B1_DIR)/views/sic_top.lef

# B1 against A0 through li1
check-layers: $(BUILD_DIR)/final.gds $(B1_DIR)/final.gds
	@mkdir -p $(B1_DIR)/reports
	$(KLAYOUT) -b -r scripts/compare_layers.py -rd a=$(BUILD_DIR)/final.gds -rd b=$(B1_DIR)/final.gds \
	    -rd report=$(B1_DIR)/reports/layer_compare.txt

.PHONY: b1-synth b1 check-layers
