GATESYN ?= gatesyn
LAYPNR ?= laypnr
OPENROAD ?= openroad
TOOL_THREADS ?= 8

FLOW_DIR ?= build/flow
RTL_FILES ?= $(sort $(wildcard rtl/*.sv))
SYNTH_DIR ?= build/synth
SYNTH_NETLIST = $(SYNTH_DIR)/yildun.v
FLOW_COMMON = flow/settings.tcl flow/common.tcl tools/stage.tcl $(wildcard constraints/*.sdc)
STAMP_DIR ?= build/stamps

# a stage whose closing checks fail has already written its database
.DELETE_ON_ERROR:

# content stamps, so that a stage is redone when its inputs change and never for a new date alone
stamp = $(STAMP_DIR)/$(1).sha

$(STAMP_DIR)/%.sha: FORCE
	@mkdir -p $(@D)
	@sha256sum $(filter-out FORCE,$^) > $@.new
	@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; echo "$*: inputs changed"; fi

# the kit's IO and bond pad LEFs lack END LIBRARY and a pin direction, and read whole all the same
LAYPNR_ALLOW = ODB-9700,ODB-9709
LAYPNR_RUN = $(LAYPNR) --no-guess --allow $(LAYPNR_ALLOW) -threads $(TOOL_THREADS) -exit tools/stage.tcl

# synthesis, with its inner stages for the equivalence check
$(call stamp,synth): $(RTL_FILES) tools/synth.tcl constraints/yildun_func.sdc
$(SYNTH_NETLIST): $(call stamp,synth)
	mkdir -p $(SYNTH_DIR) $(FLOW_DIR)
	SYNTH_THREADS=$(TOOL_THREADS) $(GATESYN) tools/synth.tcl $@ constraints/yildun_func.sdc $(RTL_FILES) > $(SYNTH_DIR)/synth.log 2>&1 \
		|| { tail -n 20 $(SYNTH_DIR)/synth.log; exit 1; }

# layout stages
run_stage = FLOW_STAGE=$(1) FLOW_DIR=$(FLOW_DIR) FLOW_NETLIST=$(SYNTH_NETLIST) $(LAYPNR_RUN) > $(FLOW_DIR)/$(1).log 2>&1 \
	|| { tail -n 20 $(FLOW_DIR)/$(1).log; exit 1; }

# every stage reads the settings, so each stamp holds them beside the stage's own script and the database before it
$(call stamp,floorplan): $(SYNTH_NETLIST) $(FLOW_COMMON) flow/floorplan.tcl
$(FLOW_DIR)/1_floorplan.odb: $(call stamp,floorplan)
	$(call run_stage,floorplan)
$(call stamp,pad_ring): $(FLOW_DIR)/1_floorplan.odb $(FLOW_COMMON) flow/pad_ring.tcl
$(FLOW_DIR)/2_pad_ring.odb: $(call stamp,pad_ring)
	$(call run_stage,pad_ring)
$(call stamp,macros): $(FLOW_DIR)/2_pad_ring.odb $(FLOW_COMMON) flow/macros.tcl
$(FLOW_DIR)/3_macros.odb: $(call stamp,macros)
	$(call run_stage,macros)
$(call stamp,scan_swap): $(FLOW_DIR)/3_macros.odb $(FLOW_COMMON) flow/scan_swap.tcl
$(FLOW_DIR)/4_scan_swap.odb: $(call stamp,scan_swap)
	$(call run_stage,scan_swap)
$(call stamp,power_grid): $(FLOW_DIR)/4_scan_swap.odb $(FLOW_COMMON) flow/power_grid.tcl
$(FLOW_DIR)/5_power_grid.odb: $(call stamp,power_grid)
	$(call run_stage,power_grid)
$(call stamp,global_place): $(FLOW_DIR)/5_power_grid.odb $(FLOW_COMMON) flow/global_place.tcl
$(FLOW_DIR)/6_global_place.odb: $(call stamp,global_place)
	$(call run_stage,global_place)
$(call stamp,spares): $(FLOW_DIR)/6_global_place.odb $(FLOW_COMMON) flow/spares.tcl
$(FLOW_DIR)/6_1_spares.odb: $(call stamp,spares)
	$(call run_stage,spares)
$(FLOW_DIR)/spares.txt: $(FLOW_DIR)/6_1_spares.odb ;
$(call stamp,scan_stitch): $(FLOW_DIR)/6_1_spares.odb $(FLOW_COMMON) flow/scan_stitch.tcl
$(FLOW_DIR)/7_scan_stitch.odb: $(call stamp,scan_stitch)
	$(call run_stage,scan_stitch)
$(call stamp,detail_place): $(FLOW_DIR)/7_scan_stitch.odb $(FLOW_COMMON) flow/detail_place.tcl
$(FLOW_DIR)/8_detail_place.odb: $(call stamp,detail_place)
	$(call run_stage,detail_place)

# clock trees, routing and the ECO: two modes' timing scenes stay loaded, so these stages run without --no-guess
LAYPNR_BACK = $(LAYPNR) -threads $(TOOL_THREADS) -exit tools/stage.tcl
run_back_stage = FLOW_STAGE=$(1) FLOW_DIR=$(FLOW_DIR) $(LAYPNR_BACK) > $(FLOW_DIR)/$(1).log 2>&1 \
	|| { tail -n 20 $(FLOW_DIR)/$(1).log; exit 1; }
BACK_COMMON = $(FLOW_COMMON) flow/scenes.tcl

$(call stamp,cts): $(FLOW_DIR)/8_detail_place.odb $(BACK_COMMON) flow/cts.tcl
$(FLOW_DIR)/9_cts.odb: $(call stamp,cts)
	$(call run_back_stage,cts)
$(call stamp,global_route): $(FLOW_DIR)/9_cts.odb $(BACK_COMMON) flow/global_route.tcl
$(FLOW_DIR)/10_global_route.odb: $(call stamp,global_route)
	$(call run_back_stage,global_route)
$(call stamp,route): $(FLOW_DIR)/10_global_route.odb $(BACK_COMMON) flow/route.tcl
$(FLOW_DIR)/11_route.odb: $(call stamp,route)
	$(call run_back_stage,route)
$(FLOW_DIR)/11_route.def: $(FLOW_DIR)/11_route.odb ;

# the ECO reads the sign-off run's parasitics of the routed database
$(call stamp,eco): $(FLOW_DIR)/11_route.odb $(BACK_COMMON) flow/eco.tcl
$(FLOW_DIR)/12_eco.odb: $(call stamp,eco)
	$(call run_back_stage,eco)

.PHONY: cts route eco
cts: $(FLOW_DIR)/9_cts.odb
route: $(FLOW_DIR)/11_route.odb
eco: $(FLOW_DIR)/12_eco.odb
$(FLOW_DIR)/12_eco.def: $(FLOW_DIR)/12_eco.odb ;

.PHONY: synth floorplan global-place place check-floorplan flow-cases eq-inputs equivalence-case equivalence FORCE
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

# equivalence of the placed netlist with the RTL
EQCHECK ?= eqcheck
PYTHON ?= python3
EQ_DIR ?= build/eq
PLATFORM = $(FLOW_HOME)/platforms/ihp-sg13g2
SRAM_LIBERTY = $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram/lib
REFERENCE_LIBERTY = $(PLATFORM)/lib/sg13g2_stdcell_slow_1p08V_125C.lib $(PLATFORM)/lib/sg13g2_io_slow_1p08V_3p0V_125C.lib \
	$(foreach macro,1P_512x32 1P_512x64 1P_256x64 2P_512x32,$(SRAM_LIBERTY)/RM_IHPSG13_$(macro)_c2_bm_bist_slow_1p08V_125C.lib)

$(call stamp,reference): $(RTL_FILES)
$(EQ_DIR)/in/yildun.ref.v: $(call stamp,reference)
	mkdir -p $(@D)
	$(GATESYN) ref --top yildun $(addprefix --lib ,$(REFERENCE_LIBERTY)) --threads $(TOOL_THREADS) \
		--findings $(EQ_DIR)/reference.findings -o $@ $(RTL_FILES) > $(EQ_DIR)/reference.log 2>&1 \
		|| { tail -n 20 $(EQ_DIR)/reference.log; exit 1; }

eq-inputs: $(FLOW_DIR)/8_detail_place.odb $(EQ_DIR)/in/yildun.ref.v
	rm -rf $(EQ_DIR)/in/stages
	cp -r $(SYNTH_DIR)/stages $(EQ_DIR)/in/stages
	cp $(FLOW_DIR)/8_detail_place.v $(EQ_DIR)/in/placed.v
	cp tools/eqcheck_pads.lib $(EQ_DIR)/in/pads.lib

# eqcheck refuses a path through a link and inputs beside its job, so it runs in the real folder with them in in/
eq_run = (cd "$$(realpath $(EQ_DIR))" && sed -e 's|@NETLIST@|$(1).v|; s|@NAME@|$(1)|g; s|@THREADS@|$(TOOL_THREADS)|' \
	-e 's|@PLATFORM@|$(realpath $(PLATFORM))|; s|@SRAM@|$(realpath $(SRAM_LIBERTY))|g' $(CURDIR)/tools/eqcheck.yaml > $(1).yaml \
	&& $(EQCHECK) --config $(1).yaml > $(1).out 2>&1)

# one gate changed must end as a difference (exit 1), not as no answer or a refused job
equivalence-case: eq-inputs
	$(PYTHON) tests/cases/equivalence_changed_gate.py $(EQ_DIR)/in/placed.v $(EQ_DIR)/in/changed.v
	rm -f $(EQ_DIR)/changed.out
	$(call eq_run,changed); test $$? -eq 1 || { tail -n 5 $(EQ_DIR)/changed.out; exit 1; }
	grep "Verdict: NOT-EQUIVALENT" $(EQ_DIR)/changed.out

equivalence: equivalence-case
	$(call eq_run,placed) || { tail -n 5 $(EQ_DIR)/placed.out; exit 1; }
	grep "Verdict: EQUIVALENT" $(EQ_DIR)/placed.out
