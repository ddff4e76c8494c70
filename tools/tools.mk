GATESYN ?= gatesyn
LAYPNR ?= laypnr
OPENROAD ?= openroad
TOOL_THREADS ?= 8

FLOW_DIR ?= build/flow
RTL_FILES ?= $(sort $(wildcard rtl/*.sv))
SYNTH_DIR ?= build/synth
SYNTH_NETLIST = $(SYNTH_DIR)/yildun.v
FLOW_COMMON = flow/settings.tcl flow/common.tcl tools/stage.tcl $(wildcard constraints/*.sdc)

# the kit's IO and bond pad LEFs lack END LIBRARY and a pin direction, and read whole all the same
LAYPNR_ALLOW = ODB-9700,ODB-9709
LAYPNR_RUN = $(LAYPNR) --no-guess --allow $(LAYPNR_ALLOW) -threads $(TOOL_THREADS) -exit tools/stage.tcl

# synthesis
$(SYNTH_NETLIST): $(RTL_FILES) tools/synth.tcl constraints/yildun_func.sdc
	mkdir -p $(SYNTH_DIR) $(FLOW_DIR)
	$(GATESYN) tools/synth.tcl $@ constraints/yildun_func.sdc $(RTL_FILES) > $(SYNTH_DIR)/synth.log 2>&1 \
		|| { tail -n 20 $(SYNTH_DIR)/synth.log; exit 1; }

# layout stages
run_stage = FLOW_STAGE=$(1) FLOW_DIR=$(FLOW_DIR) FLOW_NETLIST=$(SYNTH_NETLIST) $(LAYPNR_RUN) > $(FLOW_DIR)/$(1).log 2>&1 \
	|| { tail -n 20 $(FLOW_DIR)/$(1).log; exit 1; }

$(FLOW_DIR)/1_floorplan.odb: $(SYNTH_NETLIST) $(FLOW_COMMON) flow/floorplan.tcl
	$(call run_stage,floorplan)
$(FLOW_DIR)/2_pad_ring.odb: $(FLOW_DIR)/1_floorplan.odb flow/pad_ring.tcl
	$(call run_stage,pad_ring)
$(FLOW_DIR)/3_macros.odb: $(FLOW_DIR)/2_pad_ring.odb flow/macros.tcl
	$(call run_stage,macros)
$(FLOW_DIR)/4_scan_swap.odb: $(FLOW_DIR)/3_macros.odb flow/scan_swap.tcl
	$(call run_stage,scan_swap)
$(FLOW_DIR)/5_power_grid.odb: $(FLOW_DIR)/4_scan_swap.odb flow/power_grid.tcl
	$(call run_stage,power_grid)
$(FLOW_DIR)/6_global_place.odb: $(FLOW_DIR)/5_power_grid.odb flow/global_place.tcl
	$(call run_stage,global_place)
$(FLOW_DIR)/7_scan_stitch.odb: $(FLOW_DIR)/6_global_place.odb flow/scan_stitch.tcl
	$(call run_stage,scan_stitch)
$(FLOW_DIR)/8_detail_place.odb: $(FLOW_DIR)/7_scan_stitch.odb flow/detail_place.tcl
	$(call run_stage,detail_place)

.PHONY: synth floorplan global-place place check-floorplan flow-cases
synth: $(SYNTH_NETLIST)
floorplan: $(FLOW_DIR)/5_power_grid.odb
global-place: $(FLOW_DIR)/6_global_place.odb
place: $(FLOW_DIR)/8_detail_place.odb

# the placed design against the floorplan and scan plan, and once against a turned macro, which must fail
check-floorplan: $(FLOW_DIR)/8_detail_place.odb
	! FLOW_DIR=$(FLOW_DIR) CHECK_EDIT=tests/cases/check_floorplan_turned_macro.tcl \
		$(OPENROAD) -exit scripts/check_floorplan.tcl > $(FLOW_DIR)/check_floorplan_case.log 2>&1
	grep -q "u_es1/u_mem is turned MY" $(FLOW_DIR)/check_floorplan_case.log
	FLOW_DIR=$(FLOW_DIR) $(OPENROAD) -exit scripts/check_floorplan.tcl

# each case must pass the stages before the named one and fail at it
FLOW_CASES = \
	flow_unmatched_constraint:floorplan \
	flow_unconstrained_endpoint:floorplan \
	flow_overlapping_macro:macros \
	flow_off_grid_macro:macros \
	flow_turned_macro:macros \
	flow_unconnected_supply:power_grid
FLOW_ORDER = floorplan pad_ring macros scan_swap power_grid global_place

flow-cases: $(SYNTH_NETLIST)
	@for entry in $(FLOW_CASES); do \
		case=$${entry%%:*}; stop=$${entry##*:}; folder=build/flow_cases/$$case; \
		rm -rf $$folder; mkdir -p $$folder; \
		for stage in $(FLOW_ORDER); do \
			FLOW_CASE=tests/cases/$$case.tcl FLOW_STAGE=$$stage FLOW_DIR=$$folder FLOW_NETLIST=$(SYNTH_NETLIST) \
				$(LAYPNR_RUN) > $$folder/$$stage.log 2>&1; status=$$?; \
			if [ $$stage = $$stop ]; then \
				if [ $$status -eq 0 ]; then echo "$$case: $$stage passed"; exit 1; fi; \
				echo "$$case: fails at $$stage as planned"; break; \
			fi; \
			if [ $$status -ne 0 ]; then echo "$$case: failed early, at $$stage"; exit 1; fi; \
		done; \
	done
