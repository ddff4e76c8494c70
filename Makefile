SHELL := /bin/bash
CONFIG := signoff/yildun.toml
.DEFAULT_GOAL := all

include tools/tools.mk
include tools/checks.mk

.PHONY: all test ci bench bench-long-gap gate-plants mutants early signoff

all: place

# function: lock, design and bench on the RTL
bench:
	signoff run $(CONFIG) --only lock,design,bench --out build/signoff_bench

mutants:
	signoff run $(CONFIG) --only lock,design,bench,coverage,mutants --out build/signoff_mutants

# the runs kept out of the sign-off runs for their length: the Doppler runs across a gap of 34 sequence spacings,
# schedule_error taken past 255, and the stretches of over 32,768 and 65,536 segments without an estimate
bench-long-gap:
	BENCH_RUNS=long tb/bench.sh

# every clock gate in turn closed in one cycle in which its enable rises, which the bench's runs must catch
gate-plants:
	tests/gate_plants.sh

# constraints and taps on the placed design, every mode and corner
early: $(FLOW_DIR)/8_detail_place.def
	signoff run $(CONFIG) --early $(FLOW_DIR)/8_detail_place.def --out build/signoff_early

ci: test

# SIGNOFF_FLAGS=--record writes the whole run's figures to runs/signoff.csv, for a run that sets the record
SIGNOFF_FLAGS ?=

# the whole sign-off: the routed layout's parasitics for the flow's last repair, the final layout and its GDS, every
# check of the sign-off command with SIGNOFF_FLAGS, then the project's checks, which also run when the verdict is
# not a pass, each one even after another fails. build/signoff/times.txt holds the time of each part
SIGNOFF_CORES ?= 8
# the routed layout's extraction feeds the last repair even where it finds a net that the router left open, since
# that repair routes such nets again and the sign-off run judges the final layout's own parasitics
route_parasitics_written = for corner in slow_1p08V_125C typ_1p20V_25C fast_1p32V_m40C; do \
	test -s build/signoff/route/parasitics/$$corner.spef || exit 1; done; \
	grep -q "have no or partial parasitics" build/signoff/route/report.json
signoff:
	mkdir -p build/signoff
	date +%s > build/signoff/start.txt
	echo "layout started $$(date -u +%H:%M:%S)" > build/signoff/times.txt
	$(MAKE) route
	signoff run $(CONFIG) -D layout=$(FLOW_DIR)/11_route --only parasitics --out build/signoff/route \
		|| { $(route_parasitics_written) && echo "the last repair routes the open nets again"; }
	ECO_PARASITICS=build/signoff/route/parasitics $(MAKE) eco gds
	echo "layout from an empty build: $$(( $$(date +%s) - $$(cat build/signoff/start.txt) )) s" > build/signoff/layout_times.txt
	echo "layout ended $$(date -u +%H:%M:%S)" >> build/signoff/times.txt
	$(MAKE) $(FLOW_DIR)/12_eco.v
	echo "sign-off started $$(date -u +%H:%M:%S)" >> build/signoff/times.txt
	signoff run $(CONFIG) -j $(SIGNOFF_CORES) $(SIGNOFF_FLAGS) --out build/signoff/yildun > build/signoff/yildun.log 2>&1; \
		echo $$? > build/signoff/yildun.status
	echo "sign-off ended $$(date -u +%H:%M:%S)" >> build/signoff/times.txt
	$(MAKE) -k checks > build/signoff/checks.log 2>&1; echo $$? > build/signoff/checks.status
	echo "checks ended $$(date -u +%H:%M:%S)" >> build/signoff/times.txt
	cat build/signoff/layout_times.txt build/signoff/times.txt
	tail -n 3 build/signoff/yildun.log
	grep -h "^make.*Error" build/signoff/checks.log || true
	for part in yildun checks; do echo "$$part: exit $$(cat build/signoff/$$part.status)"; done
	test "$$(cat build/signoff/yildun.status build/signoff/checks.status | sort -u)" = 0

# project checks beside the sign-off command
CHECKS_DIR ?= build/checks
KIT_REF = $(PDK_ROOT)/ihp-sg13g2/libs.ref
PLATFORM_LEF = $(FLOW_HOME)/platforms/ihp-sg13g2/lef
TECH_LEF = $(KIT_REF)/sg13g2_stdcell/lef/sg13g2_tech.lef
SRAM_MASTERS = RM_IHPSG13_1P_512x32_c2_bm_bist RM_IHPSG13_1P_512x64_c2_bm_bist RM_IHPSG13_1P_256x64_c2_bm_bist RM_IHPSG13_2P_512x32_c2_bm_bist
SRAM_MODELS = $(KIT_REF)/sg13g2_sram/verilog/RM_IHPSG13_1P_core_behavioral_bm_bist.v \
	$(KIT_REF)/sg13g2_sram/verilog/RM_IHPSG13_2P_core_behavioral_bm_bist_ideal.v \
	$(foreach master,$(SRAM_MASTERS),$(KIT_REF)/sg13g2_sram/verilog/$(master).v)
MACRO_LEFS = $(PLATFORM_LEF)/sg13g2_stdcell.lef $(PLATFORM_LEF)/sg13g2_io.lef $(PLATFORM_LEF)/bondpad_70x70.lef \
	$(foreach master,$(SRAM_MASTERS),$(KIT_REF)/sg13g2_sram/lef/$(master).lef)
CELL_MODELS = $(CHECKS_DIR)/cells/cells.v
MODELS = $(CELL_MODELS) $(SRAM_MODELS)
BENCH_FILES ?= $(shell python3 -c 'import json; print(" ".join(json.load(open("design.json"))["bench"]["files"]))')
# the sources that the RTL checks simulate, the release's unless told
CHECK_RTL_DIR ?= rtl
CHECK_RTL_FILES ?= $(RTL_FILES)
LANES_SCRIPT ?= tb/bench_lanes.sh
scan_lengths = $$(awk '{printf "+length%s=%s +inverted%s=%s ", $$2, $$NF, $$2, $$(NF - 2)}' $(CHECKS_DIR)/scan/chains.txt)

# the latest layout unless told: the netlist and database that the scan, clock and utilization checks read
SCAN_NETLIST ?= $(FLOW_DIR)/8_detail_place.v
PLACED_DB ?= $(FLOW_DIR)/8_detail_place.def
LAYOUT_DB ?= $(firstword $(wildcard $(FLOW_DIR)/12_eco.def $(FLOW_DIR)/11_route.def $(FLOW_DIR)/9_cts.def) $(FLOW_DIR)/8_detail_place.def)
SIGNOFF_DIR ?= build/signoff/yildun
SIGNOFF_DEF ?= $(FLOW_DIR)/12_eco.def
# a routed layout's trees are timed on the sign-off run's extraction of that layout, which is given here for any other
CLOCK_SPEF_DIR ?= $(if $(filter $(SIGNOFF_DEF),$(LAYOUT_DB)),$(SIGNOFF_DIR)/parasitics)

# the detailed placement stage writes its netlist and DEF beside the database
$(FLOW_DIR)/8_detail_place.v $(FLOW_DIR)/8_detail_place.def: $(FLOW_DIR)/8_detail_place.odb ;

.PHONY: checks check-scan check-scan-capture check-xstate check-latency check-latency-netlist check-clock-tree check-data-slew check-utilization check-utilization-final check-em check-top-metal-space check-lanes
checks: check-scan check-scan-capture check-xstate check-latency check-latency-netlist check-clock-tree check-data-slew check-utilization check-utilization-final check-em check-top-metal-space check-signal-layers check-wire-reach spares check-lanes bench-long-gap

# cell models generated from the kit's Liberty functions, for netlists and for the kit cells in the RTL
$(CELL_MODELS): scripts/cell_models.py
	mkdir -p $(@D)
	python3 scripts/cell_models.py $@ $(KIT_REF)/sg13g2_stdcell/lib/sg13g2_stdcell_typ_1p20V_25C.lib \
		$(KIT_REF)/sg13g2_io/lib/sg13g2_io_typ_1p2V_3p3V_25C.lib \
		--lef $(PLATFORM_LEF)/sg13g2_io.lef --lef $(PLATFORM_LEF)/bondpad_70x70.lef

# scan shift through every chain of the stitched netlist, and once with the rx domain reset from its
# synchronizer during shift, which must fail
check-scan: $(CELL_MODELS) $(SCAN_NETLIST) tests/scan_shift_tb.sv scripts/scan_chains.py tests/cases/scan_reset_from_synchronizer.py
	mkdir -p $(CHECKS_DIR)/scan
	python3 scripts/scan_chains.py $(SCAN_NETLIST) $(foreach chain,0 1 2 3,--chain u_pad_rx_data_$(chain):u_scan_out_mux_$(chain)) \
		--output $(CHECKS_DIR)/scan/chains.txt
	python3 tests/cases/scan_reset_from_synchronizer.py $(SCAN_NETLIST) $(CHECKS_DIR)/scan/reset_in_shift.v
	! $(call simulate,scan_shift_tb,$(MODELS) $(CHECKS_DIR)/scan/reset_in_shift.v tests/scan_shift_tb.sv,$(scan_lengths),\
		$(CHECKS_DIR)/scan/reset_in_shift.log)
	grep -q "flop resets during shift, the first at .*u_rx_port" $(CHECKS_DIR)/scan/reset_in_shift.log
	$(call simulate,scan_shift_tb,$(MODELS) $(SCAN_NETLIST) tests/scan_shift_tb.sv,$(scan_lengths),\
		$(CHECKS_DIR)/scan/shift.log) \
		|| { grep -v warning $(CHECKS_DIR)/scan/shift.log | tail -n 20; exit 1; }
	grep "^chain" $(CHECKS_DIR)/scan/shift.log
	grep -q "^SCAN PASS" $(CHECKS_DIR)/scan/shift.log

# the netlist of the final layout, which the capture check simulates
$(FLOW_DIR)/12_eco.v: $(FLOW_DIR)/12_eco.odb scripts/final_netlist.tcl
	CHECK_DB=$(FLOW_DIR)/12_eco.odb CHECK_NETLIST=$@ $(call layout_session,scripts/final_netlist.tcl,$(FLOW_DIR)/final_netlist.log) \
		|| { tail -n 5 $(FLOW_DIR)/final_netlist.log; exit 1; }

# one capture cycle in test mode between a load and an unload of the final netlist's chains, each unloaded bit
# against the next state of the netlist before scan from the same state, bits fed by SRAM reads masked; once with
# a gate of the reference turned into its complement, which must fail at the flop behind it
CAPTURE_NETLIST ?= $(FLOW_DIR)/12_eco.v
CAPTURE_REFERENCE ?= $(SYNTH_NETLIST)
CAPTURE_PATTERNS ?= 4
CAPTURE_DIR = $(CHECKS_DIR)/scan_capture
scan_capture = python3 scripts/scan_capture.py $(CAPTURE_NETLIST) $(foreach chain,0 1 2 3,--chain u_pad_rx_data_$(chain):u_scan_out_mux_$(chain))
capture_sim = $(call simulate,scan_capture_tb,$(MODELS) $(CAPTURE_NETLIST) $(CAPTURE_DIR)/$(1)/reference.v +incdir+$(CAPTURE_DIR)/$(1) \
	tests/scan_capture_tb.sv,+map=$(CAPTURE_DIR)/$(1)/scan_capture.map +patterns=$(CAPTURE_PATTERNS),$(CAPTURE_DIR)/$(1).log)
check-scan-capture: $(CELL_MODELS) $(CAPTURE_NETLIST) $(CAPTURE_REFERENCE) tests/scan_capture_tb.sv scripts/scan_capture.py \
		scripts/scan_chains.py tests/cases/scan_capture_changed_gate.py
	rm -rf $(CAPTURE_DIR)
	mkdir -p $(CAPTURE_DIR)
	python3 tests/cases/scan_capture_changed_gate.py $(CAPTURE_REFERENCE) $(CAPTURE_DIR)/changed_reference.v > $(CAPTURE_DIR)/changed_gate.txt
	$(scan_capture) --reference $(CAPTURE_DIR)/changed_reference.v --output $(CAPTURE_DIR)/changed > $(CAPTURE_DIR)/changed_map.log
	! $(call capture_sim,changed)
	flop=$$(cut -d " " -f 1 $(CAPTURE_DIR)/changed_gate.txt); grep -qF "differ from the reference, the first at $$flop in pattern" $(CAPTURE_DIR)/changed.log
	$(scan_capture) --reference $(CAPTURE_REFERENCE) --output $(CAPTURE_DIR)/real
	$(call capture_sim,real) || { grep -v warning $(CAPTURE_DIR)/real.log | tail -n 20; exit 1; }
	grep "^chain\|^capture" $(CAPTURE_DIR)/real.log
	grep -q "^CAPTURE PASS" $(CAPTURE_DIR)/real.log

# no control output unknown after reset, from unknown registers and memories, and once with the tracker
# primed at reset, so that it reads tap state never written, which must fail
check-xstate: $(CELL_MODELS) $(CHECK_RTL_FILES) tests/xstate_tb.sv tests/cases/xstate_primed_at_reset.patch
	rm -rf $(CHECKS_DIR)/xstate/primed
	mkdir -p $(CHECKS_DIR)/xstate/primed
	cp -r $(CHECK_RTL_DIR) $(CHECKS_DIR)/xstate/primed/
	patch -s -d $(CHECKS_DIR)/xstate/primed -p1 < tests/cases/xstate_primed_at_reset.patch
	! $(call simulate,xstate_tb,$(MODELS) $(addprefix $(CHECKS_DIR)/xstate/primed/,$(RTL_FILES)) tests/xstate_tb.sv,,$(CHECKS_DIR)/xstate/primed.log)
	grep -q "tx_data xxxxxxxxxxxx" $(CHECKS_DIR)/xstate/primed.log
	$(call simulate,xstate_tb,$(MODELS) $(CHECK_RTL_FILES) tests/xstate_tb.sv,,$(CHECKS_DIR)/xstate/reset.log) \
		|| { grep -v warning $(CHECKS_DIR)/xstate/reset.log | tail -n 20; exit 1; }
	grep "^xstate" $(CHECKS_DIR)/xstate/reset.log
	grep -q "^XSTATE PASS" $(CHECKS_DIR)/xstate/reset.log

# the two fixed latencies on every access of the sign-off bench's workload and bracket runs, and once with a
# station added to each path, which must fail
LATENCY_TESTS = workload brackets
check-latency: $(CELL_MODELS) $(CHECK_RTL_FILES) $(BENCH_FILES) tests/latency_tb.sv tests/cases/latency_extra_station.patch
	rm -rf $(CHECKS_DIR)/latency/extra_station
	mkdir -p $(CHECKS_DIR)/latency/extra_station
	cp -r $(CHECK_RTL_DIR) $(CHECKS_DIR)/latency/extra_station/
	patch -s -d $(CHECKS_DIR)/latency/extra_station -p1 < tests/cases/latency_extra_station.patch
	$(call simulate,latency_tb,$(MODELS) $(addprefix $(CHECKS_DIR)/latency/extra_station/,$(RTL_FILES)) $(BENCH_FILES) tests/latency_tb.sv,\
		+test=workload,$(CHECKS_DIR)/latency/extra_station.log) || true
	grep -q "^LATENCY FAIL" $(CHECKS_DIR)/latency/extra_station.log
	grep -q "lane window: 5 to [0-9]* cycles" $(CHECKS_DIR)/latency/extra_station.log
	grep -q "even taps 9 to 9 cycles over [1-9][0-9]*, odd taps 9 to 9" $(CHECKS_DIR)/latency/extra_station.log
	for test in $(LATENCY_TESTS); do \
		$(call simulate,latency_tb,$(MODELS) $(CHECK_RTL_FILES) $(BENCH_FILES) tests/latency_tb.sv,+test=$$test,$(CHECKS_DIR)/latency/$$test.log) \
			|| { grep -v warning $(CHECKS_DIR)/latency/$$test.log | tail -n 20; exit 1; }; \
		grep "^FIGURE\|^sample-buffer\|^estimate-store\|^LATENCY" $(CHECKS_DIR)/latency/$$test.log; \
		grep -q "^BENCH PASS" $(CHECKS_DIR)/latency/$$test.log && grep -q "^LATENCY PASS" $(CHECKS_DIR)/latency/$$test.log || exit 1; \
	done

# the sign-off bench on the RTL built at 16, 20 and 24 lanes
check-lanes: $(CHECK_RTL_FILES) $(BENCH_FILES) $(LANES_SCRIPT)
	$(LANES_SCRIPT)

# the same latencies on the netlist that the sign-off run wrote of the final layout, and once with port A of the
# output buffer taking its enables and address a cycle late, which must fail
LATENCY_NETLIST ?= $(SIGNOFF_DIR)/layout/final.v
check-latency-netlist: $(CELL_MODELS) $(LATENCY_NETLIST) $(BENCH_FILES) tests/latency_netlist_tb.sv tests/cases/latency_netlist_late_write.py
	mkdir -p $(CHECKS_DIR)/latency_netlist
	python3 tests/cases/latency_netlist_late_write.py $(LATENCY_NETLIST) $(CHECKS_DIR)/latency_netlist/late_write.v
	$(call simulate,latency_netlist_tb,$(MODELS) $(CHECKS_DIR)/latency_netlist/late_write.v $(BENCH_FILES) tests/latency_netlist_tb.sv,\
		+test=workload,$(CHECKS_DIR)/latency_netlist/late_write.log) || true
	grep -q "^LATENCY FAIL" $(CHECKS_DIR)/latency_netlist/late_write.log
	grep -q "even taps 9 to 9 cycles over [1-9][0-9]*, odd taps 9 to 9" $(CHECKS_DIR)/latency_netlist/late_write.log
	for test in $(LATENCY_TESTS); do \
		$(call simulate,latency_netlist_tb,$(MODELS) $(LATENCY_NETLIST) $(BENCH_FILES) tests/latency_netlist_tb.sv,+test=$$test,$(CHECKS_DIR)/latency_netlist/$$test.log) \
			|| { grep -v warning $(CHECKS_DIR)/latency_netlist/$$test.log | tail -n 20; exit 1; }; \
		grep "^FIGURE\|^sample-buffer\|^estimate-store\|^LATENCY" $(CHECKS_DIR)/latency_netlist/$$test.log; \
		grep -q "^BENCH PASS" $(CHECKS_DIR)/latency_netlist/$$test.log && grep -q "^LATENCY PASS" $(CHECKS_DIR)/latency_netlist/$$test.log || exit 1; \
	done

# insertion from the core_clk port and skew of core_clk and scan_clk at every corner, and the clock slew where the
# constraints limit it; once with an SRAM clock pin hung late and a slew limit of 0.05 ns, which must fail
check-clock-tree: $(LAYOUT_DB) scripts/clock_tree.tcl scripts/timing_session.tcl tests/cases/clock_tree_late_sram.tcl tests/cases/clock_slew_limit.sdc
	mkdir -p $(CHECKS_DIR)
	! CHECK_DB=$(LAYOUT_DB) CHECK_EDIT=tests/cases/clock_tree_late_sram.tcl CHECK_REPORT=$(CHECKS_DIR)/clock_tree_case.txt \
		CHECK_CONSTRAINTS="func tests/cases/clock_slew_limit.sdc shift constraints/yildun_shift.sdc" \
		$(if $(CLOCK_SPEF_DIR),CHECK_SPEF_DIR=$(CLOCK_SPEF_DIR)) \
		$(call layout_check,scripts/clock_tree.tcl,$(CHECKS_DIR)/clock_tree_case.log)
	grep -q "^FAIL core_clk typical_func: insertion .* from the port .* latest u_estimate_store.u_es1.u_mem/A_CLK" $(CHECKS_DIR)/clock_tree_case.txt
	grep -q "^FAIL clock slew slow_func: .*(limit 0.05)" $(CHECKS_DIR)/clock_tree_case.txt
	CHECK_DB=$(LAYOUT_DB) CHECK_REPORT=$(CHECKS_DIR)/clock_tree.txt $(if $(CLOCK_SPEF_DIR),CHECK_SPEF_DIR=$(CLOCK_SPEF_DIR)) \
		$(call layout_check,scripts/clock_tree.tcl,$(CHECKS_DIR)/clock_tree.log) \
		|| { grep -v "^    " $(CHECKS_DIR)/clock_tree.txt; tail -n 5 $(CHECKS_DIR)/clock_tree.log; exit 1; }
	grep -v "^    " $(CHECKS_DIR)/clock_tree.txt

# no pin inside the pad ring over the constraints' data slew limit in either mode at any corner, the outputs' pins
# that face the board aside; once with a limit of 0.2 ns, which must fail
check-data-slew: $(SIGNOFF_DEF) scripts/data_slew.tcl scripts/timing_session.tcl tests/cases/data_slew_limit.sdc
	mkdir -p $(CHECKS_DIR)
	! CHECK_DB=$(SIGNOFF_DEF) CHECK_REPORT=$(CHECKS_DIR)/data_slew_case.txt CHECK_CONSTRAINTS="func tests/cases/data_slew_limit.sdc" \
		CHECK_SPEF_DIR=$(SIGNOFF_DIR)/parasitics $(call layout_check,scripts/data_slew.tcl,$(CHECKS_DIR)/data_slew_case.log)
	grep -q "^FAIL slow_func: [0-9]* pins inside the pad ring over the slew limit (0.2)" $(CHECKS_DIR)/data_slew_case.txt
	CHECK_DB=$(SIGNOFF_DEF) CHECK_REPORT=$(CHECKS_DIR)/data_slew.txt CHECK_SPEF_DIR=$(SIGNOFF_DIR)/parasitics \
		$(call layout_check,scripts/data_slew.tcl,$(CHECKS_DIR)/data_slew.log) \
		|| { cat $(CHECKS_DIR)/data_slew.txt; tail -n 5 $(CHECKS_DIR)/data_slew.log; exit 1; }
	cat $(CHECKS_DIR)/data_slew.txt

# cells and macros over the square core at placement, where the core is sized, and once on a core cut to four fifths of its width, which must fail
check-utilization: $(PLACED_DB) scripts/utilization.tcl tests/cases/utilization_narrow_core.tcl
	mkdir -p $(CHECKS_DIR)
	! CHECK_DB=$(PLACED_DB) CHECK_EDIT=tests/cases/utilization_narrow_core.tcl $(OPENROAD) -exit scripts/utilization.tcl \
		> $(CHECKS_DIR)/utilization_case.log 2>&1
	grep -q "FAIL the core is not square" $(CHECKS_DIR)/utilization_case.log
	CHECK_DB=$(PLACED_DB) $(OPENROAD) -exit scripts/utilization.tcl > $(CHECKS_DIR)/utilization.log 2>&1 \
		|| { grep "FAIL\|^core\|^util" $(CHECKS_DIR)/utilization.log; exit 1; }
	grep "^core\|^utilization" $(CHECKS_DIR)/utilization.log

# the same on the final layout, with the clock trees, repair, hold buffers and diodes, but without fill
check-utilization-final: $(SIGNOFF_DEF) scripts/utilization.tcl
	mkdir -p $(CHECKS_DIR)
	CHECK_DB=$(SIGNOFF_DEF) $(OPENROAD) -exit scripts/utilization.tcl > $(CHECKS_DIR)/utilization_final.log 2>&1 \
		|| { grep "FAIL\|^core\|^util" $(CHECKS_DIR)/utilization_final.log; exit 1; }
	grep "^core\|^utilization" $(CHECKS_DIR)/utilization_final.log

# pairs of TopMetal2 lines of the final GDS that are both wider than 5.0 um and closer than 5.0 um over a run of more
# than 50 um, which the kit's TM2.bR in the sign-off run does not find; and once on a test layout with one such
# pair, which must fail
check-top-metal-space: $(FLOW_DIR)/yildun.gds scripts/top_metal_space.py scripts/top_metal_wide_pairs.drc \
		tests/cases/top_metal_wide_space.py
	mkdir -p $(CHECKS_DIR)/top_metal_space
	$(PYTHON_EXE) tests/cases/top_metal_wide_space.py $(CHECKS_DIR)/top_metal_space/case.gds
	! python3 scripts/top_metal_space.py --gds $(CHECKS_DIR)/top_metal_space/case.gds --topcell wide_space_case \
		--run-dir $(CHECKS_DIR)/top_metal_space/case --report $(CHECKS_DIR)/top_metal_space/case.txt \
		> $(CHECKS_DIR)/top_metal_space/case.log 2>&1
	grep -q "^TM2.bR between wide lines: 1 markers in wide_space_case" $(CHECKS_DIR)/top_metal_space/case.txt
	grep -q "^TM2.bR between wide lines at (50.00, 111.00), 100.00 by 2.00 um" $(CHECKS_DIR)/top_metal_space/case.txt
	python3 scripts/top_metal_space.py --gds $(FLOW_DIR)/yildun.gds --topcell yildun \
		--run-dir $(CHECKS_DIR)/top_metal_space/yildun --report $(CHECKS_DIR)/top_metal_space.txt

# DC current of every supply segment and via from the sign-off run's power grid analysis against the LEF's
# limits, and once on a strap and via carrying more than their limits, which must fail
check-em: scripts/electromigration.py tests/cases/em_strap.def tests/cases/em_strap.current.csv
	mkdir -p $(CHECKS_DIR)
	! python3 scripts/electromigration.py --lef $(TECH_LEF) --def tests/cases/em_strap.def \
		--current VDD=tests/cases/em_strap.current.csv --report $(CHECKS_DIR)/electromigration_case.txt > /dev/null
	grep -q "VDD Via4 array of 2 cuts at (50, 50): 1.000 mA over its limit of 0.800 mA" $(CHECKS_DIR)/electromigration_case.txt
	python3 scripts/electromigration.py --lef $(TECH_LEF) --def $(SIGNOFF_DEF) --macros $(MACRO_LEFS) \
		--current VDD=$(SIGNOFF_DIR)/ir/VDD.current.csv --current VSS=$(SIGNOFF_DIR)/ir/VSS.current.csv \
		--report $(CHECKS_DIR)/electromigration.txt

# the test command: the bench, coverage and mutants need only the sources, so they run beside the flow's chain;
# each target's output is printed when it ends, and every target must report a verdict
TEST_LANES = mutants "place check-floorplan flow-cases equivalence early"
TEST_COUNT = $(words $(subst ",,$(TEST_LANES)))
TEST_LOGS = build/test
test:
	@rm -rf $(TEST_LOGS); mkdir -p $(TEST_LOGS); \
	for lane in $(TEST_LANES); do \
		( for target in $$lane; do \
			start=$$(date +%s); \
			if $(MAKE) --no-print-directory $$target > $(TEST_LOGS)/$$target.log 2>&1; then verdict=passed; else verdict=failed; fi; \
			{ echo "== $$target: $$verdict after $$(( $$(date +%s) - start )) s"; cat $(TEST_LOGS)/$$target.log; } > $(TEST_LOGS)/$$target.out; \
			cat $(TEST_LOGS)/$$target.out; echo "$$target $$verdict" >> $(TEST_LOGS)/verdicts; \
		done ) & \
	done; wait; \
	passed=$$(grep -c " passed$$" $(TEST_LOGS)/verdicts); failed=$$(grep -c " failed$$" $(TEST_LOGS)/verdicts); \
	grep " failed$$" $(TEST_LOGS)/verdicts | sed 's/^/failed: /; s/ failed$$//'; \
	echo "$$passed passed, $$failed failed"; \
	test $$passed -eq $(TEST_COUNT)

# the GDS of the final layout, with seal ring and fill, by KLayout
FINAL_DEF ?= $(FLOW_DIR)/12_eco.def
$(call stamp,gds): $(FINAL_DEF) flow/gds.py
$(FLOW_DIR)/yildun.gds: $(call stamp,gds)
	PDK=ihp-sg13g2 KLAYOUT_PATH=$(PDK_ROOT)/ihp-sg13g2/libs.tech/klayout klayout -n sg13g2 -zz -r flow/gds.py \
		-rd def_file=$(FINAL_DEF) -rd design=yildun -rd output_file=$@ -rd threads=$(TOOL_THREADS) > $(FLOW_DIR)/gds.log 2>&1 \
		|| { tail -n 20 $(FLOW_DIR)/gds.log; exit 1; }
gds: $(FLOW_DIR)/yildun.gds
.PHONY: gds

# the README's picture and the bus plan's figures, from the finished layout
layout-image: $(FLOW_DIR)/yildun.gds $(FLOW_DIR)/spares.txt scripts/layout_image.py
	$(PYTHON_EXE) scripts/layout_image.py $(FLOW_DIR)/yildun.gds doc/layout.png $(FLOW_DIR)/spares.txt
# a close view of the core ring's south-west corner, with the gap between the VDD and VSS rings
ring-corner-image: $(FLOW_DIR)/yildun.gds scripts/ring_corner_image.py
	$(PYTHON_EXE) scripts/ring_corner_image.py $(FLOW_DIR)/yildun.gds doc/ring_corner.png
# metal coverage in every 800 um density window of the finished GDS
density-windows: $(FLOW_DIR)/yildun.gds scripts/density_windows.py
	mkdir -p $(CHECKS_DIR)
	$(PYTHON_EXE) scripts/density_windows.py $(FLOW_DIR)/yildun.gds --layers Metal1,Metal2,Metal3,Metal4,Metal5 \
		--output $(CHECKS_DIR)/density_windows.txt
# each span's worst slack and slew at the slow corner, on the sign-off run's parasitics of that layout
BUS_SPEF ?= $(SIGNOFF_DIR)/parasitics/slow_1p08V_125C.spef
bus_plan = python3 scripts/bus_plan.py --def $(SIGNOFF_DEF) --lef $(TECH_LEF) $(MACRO_LEFS)
bus-plan: scripts/bus_plan.py scripts/bus_timing.tcl
	mkdir -p build/docs
	$(bus_plan) --spans build/docs/bus_spans.txt > build/docs/bus_plan.txt || { cat build/docs/bus_plan.txt; exit 1; }
	CHECK_DB=$(SIGNOFF_DEF) CHECK_SPANS=build/docs/bus_spans.txt CHECK_SPEF=$(BUS_SPEF) CHECK_REPORT=build/docs/bus_timing.txt \
		$(call layout_check,scripts/bus_timing.tcl,build/docs/bus_timing.log) || { grep FAIL build/docs/bus_timing.log; exit 1; }
	$(bus_plan) --timing build/docs/bus_timing.txt > build/docs/bus_plan.txt || { cat build/docs/bus_plan.txt; exit 1; }
	cat build/docs/bus_plan.txt
# cell area of the placed and final layouts by the class that put each cell there
area-by-class: scripts/area_by_class.py
	mkdir -p build/docs
	python3 scripts/area_by_class.py --lef $(MACRO_LEFS) --stitched $(FLOW_DIR)/7_scan_stitch.def \
		--placed $(FLOW_DIR)/8_detail_place.def --repeaters $$(sed -n 's/^repeaters: \([0-9]*\) cells$$/\1/p' $(FLOW_DIR)/detail_place.log) \
		--label placed --label final $(FLOW_DIR)/8_detail_place.def $(SIGNOFF_DEF) > build/docs/area_by_class.txt
	column -t -s "$$(printf '\t')" build/docs/area_by_class.txt
# hold buffers of the final layout by the pin that each chain of them ends on
hold-by-sink: scripts/hold_by_sink.py scripts/area_by_class.py
	mkdir -p build/docs
	python3 scripts/hold_by_sink.py $(SIGNOFF_DEF) --lef $(MACRO_LEFS) > build/docs/hold_by_sink.txt
	column -t -s "$$(printf '\t')" build/docs/hold_by_sink.txt
.PHONY: layout-image ring-corner-image density-windows bus-plan area-by-class hold-by-sink

# no routed signal wire above Metal5, and once with a wire moved onto TopMetal1, which must fail
check-signal-layers:
	mkdir -p $(CHECKS_DIR)
	python3 tests/cases/signal_layers_topmetal.py $(SIGNOFF_DEF) $(CHECKS_DIR)/signal_layers_case.def
	! python3 scripts/signal_layers.py --def $(CHECKS_DIR)/signal_layers_case.def > $(CHECKS_DIR)/signal_layers_case.log
	grep -q "on TopMetal1" $(CHECKS_DIR)/signal_layers_case.log
	python3 scripts/signal_layers.py --def $(SIGNOFF_DEF)
.PHONY: check-signal-layers

# no signal wire of the final layout reaches further than the flow's 500 um repeater length from its driver to a
# sink, and once with a long-wire repeater moved to the far corner of the core, which must fail
check-wire-reach: scripts/wire_reach.py scripts/bus_plan.py tests/cases/wire_reach_moved_repeater.py
	mkdir -p $(CHECKS_DIR)
	moved=$$(python3 tests/cases/wire_reach_moved_repeater.py $(SIGNOFF_DEF) $(CHECKS_DIR)/wire_reach_case.def) \
		&& ! python3 scripts/wire_reach.py --def $(CHECKS_DIR)/wire_reach_case.def --lef $(TECH_LEF) $(MACRO_LEFS) \
			> $(CHECKS_DIR)/wire_reach_case.log \
		&& grep -q "^FAIL .* from $$moved to .*over 500 um\|^FAIL .* to $$moved, over 500 um" $(CHECKS_DIR)/wire_reach_case.log
	python3 scripts/wire_reach.py --def $(SIGNOFF_DEF) --lef $(TECH_LEF) $(MACRO_LEFS)
.PHONY: check-wire-reach

# spare clusters of the latest layout against the list that the flow wrote when it placed them: every cluster with
# its place and cells, the spare area, and the route from the logic to the nearest free spare of each kind; once
# without spares, once with a cluster tie net split and once with spares moved, resized and removed, which must fail
SPARES_DEF ?= $(LAYOUT_DB)
SPARES_DIR = $(CHECKS_DIR)/spares
spares_check = python3 scripts/spares.py --lef $(TECH_LEF) $(MACRO_LEFS) --list $(FLOW_DIR)/spares.txt \
	--halo $$(sed -n 's/^set macro_halo {\(.*\)}$$/\1/p' flow/settings.tcl)
spares: $(SPARES_DEF) $(FLOW_DIR)/spares.txt scripts/spares.py tests/cases/spares_removed.py tests/cases/spares_split_tie.py \
		tests/cases/spares_changed.py
	mkdir -p $(SPARES_DIR)
	python3 tests/cases/spares_removed.py $(SPARES_DEF) $(SPARES_DIR)/removed.def > /dev/null
	! $(spares_check) --def $(SPARES_DIR)/removed.def > $(SPARES_DIR)/removed.log
	grep -q "^FAIL no spare cell in the layout" $(SPARES_DIR)/removed.log
	pin=$$(python3 tests/cases/spares_split_tie.py $(SPARES_DEF) $(SPARES_DIR)/split_tie.def) \
		&& ! $(spares_check) --def $(SPARES_DIR)/split_tie.def > $(SPARES_DIR)/split_tie.log \
		&& grep -q "^FAIL $$pin is tied by spare_case_tie, not by a tie cell of spare[0-9]*: a split cluster tie net" \
			$(SPARES_DIR)/split_tie.log
	names=($$(python3 tests/cases/spares_changed.py $(SPARES_DEF) $(SPARES_DIR)/changed.def)) \
		&& ! $(spares_check) --def $(SPARES_DIR)/changed.def > $(SPARES_DIR)/changed.log \
		&& grep -q "^FAIL $${names[0]} moved from" $(SPARES_DIR)/changed.log \
		&& grep -q "^FAIL $${names[1]} is resized from sg13g2_buf_4 to sg13g2_buf_8" $(SPARES_DIR)/changed.log \
		&& grep -q "^FAIL $${names[2]} is removed" $(SPARES_DIR)/changed.log
	$(spares_check) --def $(SPARES_DEF) > $(SPARES_DIR)/spares.txt || { grep -v "^  spare" $(SPARES_DIR)/spares.txt; exit 1; }
	cat $(SPARES_DIR)/spares.txt
.PHONY: spares

# hand-off views
include handoff.mk
