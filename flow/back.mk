BUILD_DIR ?= build/sic
OPENROAD ?= openroad -no_init -exit
KLAYOUT ?= klayout

BACK_LOGS := $(BUILD_DIR)/logs
BACK_STAMPS := $(BUILD_DIR)/stamps
BACK_SDC := $(wildcard constraints/*.sdc)
BACK_COMMON := flow/common.tcl flow/settings.tcl flow/wire_rc.tcl flow/settings_back.tcl flow/back_common.tcl \
    flow/new_cells.tcl flow/obstruction_widths.tcl flow/report.tcl flow/checks.tcl $(BACK_SDC)
SRAM_LEF_DIR := $(PDK_ROOT)/sky130A/libs.ref/sky130_sram_macros/lef
SRAM_MASTERS := sky130_sram_2kbyte_1rw1r_32x512_8 sky130_sram_1kbyte_1rw1r_32x256_8
SRAM_ANTENNA_LEFS := $(foreach master,$(SRAM_MASTERS),$(BUILD_DIR)/lef/$(master).lef)
SIGNOFF_CORNERS := ss_100C_1v60 tt_025C_1v80 ff_n40C_1v95

# a stamp holds the digest of a stage's scripts and is rewritten only when that changes
define back_stamp_in
$(1)/$(2).stamp: back_force
	@mkdir -p $$(@D)
	@cat $(3) | md5sum > $$@.new
	@if cmp -s $$@.new $$@; then rm $$@.new; else mv $$@.new $$@; fi
endef
back_stamp = $(call back_stamp_in,$(BACK_STAMPS),$(1),$(2))
$(eval $(call back_stamp,cts,flow/cts.tcl $(BACK_COMMON)))
$(eval $(call back_stamp,shift_hold,flow/shift_hold.tcl $(BACK_COMMON)))
$(eval $(call back_stamp,route,flow/route.tcl $(BACK_COMMON)))
$(eval $(call back_stamp,droute,flow/droute.tcl $(BACK_COMMON)))
$(eval $(call back_stamp,droute_antenna,flow/droute_antenna.tcl $(BACK_COMMON)))
$(eval $(call back_stamp,droute_end,flow/droute_end.tcl flow/route_gate.tcl $(BACK_COMMON)))
$(eval $(call back_stamp,eco,flow/eco.tcl flow/route_gate.tcl flow/corner.tcl $(BACK_COMMON)))
$(eval $(call back_stamp,finish,flow/finish.tcl $(BACK_COMMON)))
$(eval $(call back_stamp,gds,flow/gds.py))
$(eval $(call back_stamp,views,flow/views.tcl flow/corner.tcl $(BACK_COMMON)))
$(eval $(call back_stamp,check_clocks,scripts/check_clocks.tcl $(BACK_COMMON)))

# every input pin of the SRAMs' run-time LEF copies carries a gate area, so that antenna checks see those nets;
# a copy whose content is unchanged keeps its date, so the stages that read it are not redone
$(BUILD_DIR)/lef/%.lef: $(SRAM_LEF_DIR)/%.lef flow/back.mk
	@mkdir -p $(@D)
	awk '{ print } /^ *DIRECTION INPUT *;/ { print "      ANTENNAGATEAREA 0.06 ;" }' $< > $@.new
	@test "$$(grep -c ANTENNAGATEAREA $@.new)" -eq "$$(grep -c 'DIRECTION INPUT' $<)"
	@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; fi

$(BUILD_DIR)/4_cts.odb: $(BUILD_DIR)/3_scan.odb $(BACK_STAMPS)/cts.stamp
	@mkdir -p $(BACK_LOGS)
	BUILD_DIR=$(BUILD_DIR) $(OPENROAD) flow/cts.tcl > $(BACK_LOGS)/4_cts.log 2>&1 || \
	    (tail -20 $(BACK_LOGS)/4_cts.log; exit 1)
	@grep '^runtime' $(BACK_LOGS)/4_cts.log | tail -1

# hold in the shift mode
$(BUILD_DIR)/4_shift.odb: $(BUILD_DIR)/4_cts.odb $(BACK_STAMPS)/shift_hold.stamp
	@mkdir -p $(BACK_LOGS)
	BUILD_DIR=$(BUILD_DIR) $(OPENROAD) flow/shift_hold.tcl > $(BACK_LOGS)/4_shift.log 2>&1 || \
	    (tail -20 $(BACK_LOGS)/4_shift.log; exit 1)
	@grep '^shift:' $(BACK_LOGS)/4_shift.log

# global route, repair and antennas, up to the gate of detailed routing
$(BUILD_DIR)/5_route_grt.odb: $(BUILD_DIR)/4_shift.odb $(SRAM_ANTENNA_LEFS) $(BACK_STAMPS)/route.stamp
	@mkdir -p $(BACK_LOGS)
	BUILD_DIR=$(BUILD_DIR) $(OPENROAD) flow/route.tcl > $(BACK_LOGS)/5_route.log 2>&1 || \
	    (tail -20 $(BACK_LOGS)/5_route.log; exit 1)
	@grep '^runtime' $(BACK_LOGS)/5_route.log | tail -1

# Detailed route in passes, one database each (route_pass_rounds in flow/settings_back.tcl), then the antennas'
# passes.
# ROUTE_ITERATIONS=N makes a first pass that stops after N rounds and keeps its violations.
ROUTE_PASSES := $(shell seq $$(sed -n 's/^set route_pass_rounds {\(.*\)}/\1/p' flow/settings_back.tcl | wc -w))
# the antennas in passes of their own database (antenna_pass_rounds in flow/droute_antenna.tcl)
ANTENNA_PASSES := $(shell seq $$(sed -n 's/^set antenna_pass_rounds {\(.*\)}/\1/p' flow/droute_antenna.tcl | wc -w))

# sessions of a routing stage after its first, each started when the one before stopped on a pin without access
# point (exit code 3, restart_or_raise in flow/back_common.tcl)
ROUTE_RESTARTS := 20
# $(1) the session's command and $(2) the log that every session appends to; the last exit code is left in code
route_sessions = restart=0; while :; do \
    ROUTE_RESTART=$$restart $(1) >> $(2) 2>&1; \
    code=$$?; [ $$code -eq 3 ] && [ $$restart -lt $(ROUTE_RESTARTS) ] || break; restart=$$((restart + 1)); \
done

# a stage of the detailed route: $(1) its database and log, $(2) its input, $(3) its script and stamp, $(4) the
# environment it runs with, $(5) the start of the log line it ends with
define droute_stage
$(BUILD_DIR)/$(1).odb: $(BUILD_DIR)/$(2).odb $(BACK_STAMPS)/$(3).stamp
	@mkdir -p $(BACK_LOGS)
	@rm -f $(BACK_LOGS)/$(1).log
	$$(call route_sessions,BUILD_DIR=$(BUILD_DIR) $(4) ROUTE_ITERATIONS=$(ROUTE_ITERATIONS) $(OPENROAD) flow/$(3).tcl,$(BACK_LOGS)/$(1).log); \
	[ $$$$code -eq 0 ] || (tail -20 $(BACK_LOGS)/$(1).log; cat $(BUILD_DIR)/reports/5_route_stopped.txt 2>/dev/null; exit 1)
	@grep '^$(5)' $(BACK_LOGS)/$(1).log | tail -1
endef
# a pass's input: the given stage for pass 1, else the pass before
pass_input = $(if $(filter 1,$(2)),$(1),$(3)_$(shell expr $(2) - 1))
$(foreach pass,$(ROUTE_PASSES),$(eval $(call droute_stage,5_droute_$(pass),$(call pass_input,5_route_grt,$(pass),5_droute),droute,ROUTE_PASS=$(pass),pass)))
$(foreach pass,$(ANTENNA_PASSES),$(eval $(call droute_stage,5_droute_ant_$(pass),$(call pass_input,5_droute_$(lastword $(ROUTE_PASSES)),$(pass),5_droute_ant),droute_antenna,ANTENNA_PASS=$(pass),antenna pass)))

$(BUILD_DIR)/5_route.odb: $(BUILD_DIR)/5_droute_ant_$(lastword $(ANTENNA_PASSES)).odb $(BACK_STAMPS)/droute_end.stamp
	@mkdir -p $(BACK_LOGS)
	@rm -f $(BACK_LOGS)/5_droute_end.log
	$(call route_sessions,BUILD_DIR=$(BUILD_DIR) ROUTE_ITERATIONS=$(ROUTE_ITERATIONS) $(OPENROAD) flow/droute_end.tcl,$(BACK_LOGS)/5_droute_end.log); \
	[ $$code -eq 0 ] || \
	    (tail -20 $(BACK_LOGS)/5_droute_end.log; cat $(BUILD_DIR)/reports/5_route_stopped.txt 2>/dev/null; exit 1)
	@grep '^runtime' $(BACK_LOGS)/5_droute_end.log | tail -1

# timing ECO on the extracted routed layout: repairs as a plan, then only the changed nets routed again
$(BUILD_DIR)/5_eco.odb: $(BUILD_DIR)/5_route.odb $(BACK_STAMPS)/eco.stamp
	@mkdir -p $(BACK_LOGS)
	@rm -f $(BACK_LOGS)/5_eco.log
	$(call route_sessions,BUILD_DIR=$(BUILD_DIR) ROUTE_ITERATIONS=$(ROUTE_ITERATIONS) $(OPENROAD) flow/eco.tcl,$(BACK_LOGS)/5_eco.log); \
	[ $$code -eq 0 ] || \
	    (tail -20 $(BACK_LOGS)/5_eco.log; exit 1)
	@grep '^eco:' $(BACK_LOGS)/5_eco.log | tail -1

$(BUILD_DIR)/final.odb $(BUILD_DIR)/final.def &: $(BUILD_DIR)/5_eco.odb $(BACK_STAMPS)/finish.stamp
	@mkdir -p $(BACK_LOGS)
	BUILD_DIR=$(BUILD_DIR) $(OPENROAD) flow/finish.tcl > $(BACK_LOGS)/6_finish.log 2>&1 || \
	    (tail -20 $(BACK_LOGS)/6_finish.log; exit 1)

# GDS and views of a final database in a folder: A0's here, B1's in flow/eco.mk
define gds_rule
$(1)/final.gds: $(1)/final.def $(BACK_STAMPS)/gds.stamp
	@mkdir -p $(1)/logs
	$(KLAYOUT) -b -r flow/gds.py -rd def_file=$(1)/final.def -rd out_file=$$@ \
	    -rd work_dir=$(1)/klayout -rd top=sic_top \
	    -rd lefs="$(PDK_ROOT)/sky130A/libs.ref/sky130_fd_sc_hd/techlef/sky130_fd_sc_hd__nom.tlef \
	        $(PDK_ROOT)/sky130A/libs.ref/sky130_fd_sc_hd/lef/sky130_fd_sc_hd.lef \
	        $(PDK_ROOT)/sky130A/libs.ref/sky130_fd_sc_hd/lef/sky130_ef_sc_hd.lef \
	        $(foreach master,$(SRAM_MASTERS),$(SRAM_LEF_DIR)/$(master).lef)" \
	    -rd gds_files="$(PDK_ROOT)/sky130A/libs.ref/sky130_fd_sc_hd/gds/sky130_fd_sc_hd.gds \
	        $(foreach master,$(SRAM_MASTERS),$(PDK_ROOT)/sky130A/libs.ref/sky130_sram_macros/gds/$(master).gds)" \
	    -rd kit_lyt=$(PDK_ROOT)/sky130A/libs.tech/klayout/tech/sky130A.lyt \
	    -rd kit_map=$(PDK_ROOT)/sky130A/libs.tech/klayout/tech/sky130A.map > $(1)/logs/7_gds.log 2>&1 || \
	    (tail -20 $(1)/logs/7_gds.log; exit 1)
endef
$(eval $(call gds_rule,$(BUILD_DIR)))

define views_rule
$(1)/views/sic_top.lef $(foreach corner,$(SIGNOFF_CORNERS),$(1)/spef/$(corner).spef) &: \
    $(1)/final.odb $(BACK_STAMPS)/views.stamp
	@mkdir -p $(1)/logs
	BUILD_DIR=$(1) $(OPENROAD) flow/views.tcl > $(1)/logs/8_views.log 2>&1 || \
	    (tail -20 $(1)/logs/8_views.log; exit 1)
endef
$(eval $(call views_rule,$(BUILD_DIR)))

cts: $(BUILD_DIR)/4_cts.odb
groute_back: $(BUILD_DIR)/5_route_grt.odb
route: $(BUILD_DIR)/5_route.odb
eco: $(BUILD_DIR)/5_eco.odb
finish: $(BUILD_DIR)/final.odb
gds: $(BUILD_DIR)/final.gds
views: $(BUILD_DIR)/views/sic_top.lef
sram_lefs: $(SRAM_ANTENNA_LEFS)

# tree skew, insertion delay and clock-path slew on the extracted final layout, every mode and corner
check_clocks: $(BUILD_DIR)/views/sic_top.lef $(BACK_STAMPS)/check_clocks.stamp
	BUILD_DIR=$(BUILD_DIR) $(OPENROAD) scripts/check_clocks.tcl

.PHONY: cts groute_back route eco finish gds views sram_lefs check_clocks back_force
