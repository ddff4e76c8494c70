# the ERROR_COUNT change: the release's sources patched in a copy, built and signed off beside the frozen design
ECO_DIR ?= build/eco
ECO_SRC = $(ECO_DIR)/src
ECO_PATCHES = eco/rtl.patch eco/model.patch eco/bench.patch
ECO_CONFIG = signoff/yildun-eco.toml
ECO_RTL_FILES = $(addprefix $(ECO_SRC)/,$(RTL_FILES))

# the copy, patched, and a design file that names it
$(call stamp,eco_source): $(RTL_FILES) $(wildcard tb/* model/*) design.json $(ECO_PATCHES) eco/design_file.py
$(ECO_DIR)/design.json: $(call stamp,eco_source)
	rm -rf $(ECO_SRC)
	mkdir -p $(ECO_SRC)
	cp -r rtl tb model design.json $(ECO_SRC)/
	for patch in $(ECO_PATCHES); do patch -s -p1 -d $(ECO_SRC) < $$patch || exit 1; done
	python3 eco/design_file.py $(ECO_SRC)/design.json $(ECO_SRC) > $@
$(ECO_RTL_FILES): $(ECO_DIR)/design.json ;

.PHONY: eco-source eco-bench
eco-source: $(ECO_DIR)/design.json

# the patched bench and coverage on the patched RTL
eco-bench: $(ECO_DIR)/design.json
	signoff run $(ECO_CONFIG) --only lock,design,bench,coverage --out build/signoff_eco_bench

# the long runs on the patched copy, schedule_error past 255 among them, kept out of sign-off for their length
eco-bench-long: $(ECO_DIR)/design.json
	cd $(ECO_SRC) && BENCH_RUNS=long tb/bench.sh
.PHONY: eco-bench-long

eco-mutants: $(ECO_DIR)/design.json
	signoff run $(ECO_CONFIG) --only lock,design,bench,coverage,mutants --out build/signoff_eco_mutants
.PHONY: eco-mutants

# the ECO on the release's final database, a database for each step
include tools/eco.mk
ECO_START = $(FLOW_DIR)/12_eco.odb
ECO_LIBERTY = $(PLATFORM)/lib/sg13g2_stdcell_slow_1p08V_125C.lib

$(call stamp,eco_start): $(ECO_START) eco/start.tcl flow/common.tcl flow/settings.tcl
$(ECO_FLOW_DIR)/0_start.odb: $(call stamp,eco_start)
	mkdir -p $(@D)
	ECO_START=$(ECO_START) $(call eco_step,eco/start.tcl,start)
$(ECO_FLOW_DIR)/0_start.v: $(ECO_FLOW_DIR)/0_start.odb ;

$(ECO_FLOW_DIR)/cones.edits: $(ECO_SYNTH_NETLIST) $(ECO_FLOW_DIR)/0_start.v eco/cones.py
	python3 eco/cones.py $(ECO_SYNTH_NETLIST) $(ECO_FLOW_DIR)/0_start.v --liberty $(ECO_LIBERTY) \
		--scan-swap sg13g2_dfrbp_1=sg13g2_sdfrbp_1 --scan-swap sg13g2_dfrbpq_1=sg13g2_sdfrbpq_1 \
		--scan-swap sg13g2_dfrbpq_2=sg13g2_sdfrbpq_2 --edits $@ --report $(ECO_FLOW_DIR)/cones.txt

$(call stamp,eco_cones): $(ECO_FLOW_DIR)/0_start.odb $(ECO_FLOW_DIR)/cones.edits eco/cones.tcl $(BACK_COMMON)
$(ECO_FLOW_DIR)/1_cones.odb: $(call stamp,eco_cones)
	ECO_EDITS=$(ECO_FLOW_DIR)/cones.edits $(call eco_step,eco/cones.tcl,cones)

$(call stamp,eco_place): $(ECO_FLOW_DIR)/1_cones.odb eco/place.tcl eco/held.tcl eco/leaf_clock.tcl $(BACK_COMMON)
$(ECO_FLOW_DIR)/2_place.odb: $(call stamp,eco_place)
	$(call eco_step,eco/place.tcl,place)

$(call stamp,eco_repair): $(ECO_FLOW_DIR)/2_place.odb eco/repair.tcl eco/held.tcl $(BACK_COMMON)
$(ECO_FLOW_DIR)/3_repair.odb: $(call stamp,eco_repair)
	$(call eco_step,eco/repair.tcl,repair)

# the changed nets lose their wires and are routed around every held net. Where the router cannot reach a changed
# pin without a held net's metal, the held nets in its violations are released to the next pass, and a net that
# breaks an antenna rule gets a diode at each gate input before it. A violation between changed nets alone releases
# the held nets of the cells around it. Two passes at most
ECO_ROUTE_PASSES = 1 2
$(call stamp,eco_route): $(ECO_FLOW_DIR)/3_repair.odb eco/antenna.tcl eco/changed_nets.py eco/released_nets.py eco/route_held.tcl \
		eco/splice_nets.py $(BACK_COMMON)
$(ECO_FLOW_DIR)/4_route.def: $(call stamp,eco_route)
	rm -rf $(ECO_FLOW_DIR)/route_work* $(ECO_FLOW_DIR)/4_route.* $(ECO_FLOW_DIR)/route_*.log
	touch $(ECO_FLOW_DIR)/4_route.released.txt $(ECO_FLOW_DIR)/4_route.antenna.txt
	for pass in $(ECO_ROUTE_PASSES); do \
		rm -f $@; \
		ECO_ANTENNA_NETS=$(ECO_FLOW_DIR)/4_route.antenna.txt $(eco_router) eco/antenna.tcl > $(ECO_FLOW_DIR)/antenna_$$pass.log 2>&1 \
			|| { tail -n 5 $(ECO_FLOW_DIR)/antenna_$$pass.log; exit 1; }; \
		python3 eco/changed_nets.py $(ECO_FLOW_DIR)/0_start.def $(ECO_FLOW_DIR)/3_antenna.def --nets $(ECO_FLOW_DIR)/4_route.nets.txt \
			--removed $(ECO_FLOW_DIR)/4_route.removed.txt --release $(ECO_FLOW_DIR)/4_route.released.txt \
			--output $(ECO_FLOW_DIR)/4_unrouted.def | sed "s/^/pass $$pass: /" | tee -a $(ECO_FLOW_DIR)/4_route.passes.txt; \
		test -s $(ECO_FLOW_DIR)/4_unrouted.def || exit 1; \
		if ECO_DEF_IN=$(ECO_FLOW_DIR)/4_unrouted.def ECO_NETS=$(ECO_FLOW_DIR)/4_route.nets.txt ECO_DEF_OUT=$@ \
			ECO_WORK=$(ECO_FLOW_DIR)/route_work_$$pass $(eco_router) eco/route_held.tcl > $(ECO_FLOW_DIR)/route_$$pass.log 2>&1; then \
			echo "pass $$pass: routed" | tee -a $(ECO_FLOW_DIR)/4_route.passes.txt; \
			echo $$pass > $(ECO_FLOW_DIR)/4_route.last.txt; exit 0; \
		fi; \
		echo $$pass > $(ECO_FLOW_DIR)/4_route.last.txt; \
		grep "^eco:\|^Error" $(ECO_FLOW_DIR)/route_$$pass.log | sed "s/^/pass $$pass: /" | tee -a $(ECO_FLOW_DIR)/4_route.passes.txt; \
		cat $(ECO_FLOW_DIR)/4_route.released.txt $(ECO_FLOW_DIR)/4_route.antenna.txt > $(ECO_FLOW_DIR)/4_route.before.txt; \
		sed -n 's/^Error: .* antenna {\([^}]*\)}.*/\1/p' $(ECO_FLOW_DIR)/route_$$pass.log | tr -d '{}' | tr ' ' '\n' | sed '/^$$/d' \
			>> $(ECO_FLOW_DIR)/4_route.antenna.txt; \
		test -f $(ECO_FLOW_DIR)/route_work_$$pass/detailed_route.drc.rpt || exit 1; \
		python3 eco/released_nets.py $(ECO_FLOW_DIR)/route_work_$$pass/detailed_route.drc.rpt $(ECO_FLOW_DIR)/4_route.nets.txt \
			--def $(ECO_FLOW_DIR)/4_unrouted.def --lef $(PLATFORM_LEF)/sg13g2_stdcell.lef \
			>> $(ECO_FLOW_DIR)/4_route.released.txt || exit 1; \
		sort -u -o $(ECO_FLOW_DIR)/4_route.released.txt $(ECO_FLOW_DIR)/4_route.released.txt; \
		if cat $(ECO_FLOW_DIR)/4_route.released.txt $(ECO_FLOW_DIR)/4_route.antenna.txt | cmp -s - $(ECO_FLOW_DIR)/4_route.before.txt; then \
			echo "pass $$pass: nothing more to release" | tee -a $(ECO_FLOW_DIR)/4_route.passes.txt; break; \
		fi; \
	done; \
	test -f $@ && echo "the markers of pass $$(cat $(ECO_FLOW_DIR)/4_route.last.txt) are left to the cleanup" \
		| tee -a $(ECO_FLOW_DIR)/4_route.passes.txt

# the last markers and antenna violations: those nets, with diodes where an antenna rule broke, and the neighbours
# that the router moves are routed again with nothing held
$(call stamp,eco_cleanup): $(ECO_FLOW_DIR)/4_route.def eco/cleanup.tcl $(BACK_COMMON)
$(ECO_FLOW_DIR)/4_cleanup.def: $(call stamp,eco_cleanup)
	last=$$(cat $(ECO_FLOW_DIR)/4_route.last.txt); \
	sed -n 's/^Error: .* antenna {\([^}]*\)}.*/\1/p' $(ECO_FLOW_DIR)/route_$$last.log | tr -d '{}' | tr ' ' '\n' | sed '/^$$/d' \
		> $(ECO_FLOW_DIR)/4_cleanup.antenna.txt; \
	ECO_MARKERS=$(ECO_FLOW_DIR)/route_work_$$last/detailed_route.drc.rpt ECO_ANTENNA_NETS=$(ECO_FLOW_DIR)/4_cleanup.antenna.txt \
		$(call eco_step,eco/cleanup.tcl,cleanup)

# setup and hold repaired on sign-off's parasitics of the routed wires, new cells only, and their nets routed again
ECO_ROUTE_PARASITICS = build/signoff/eco_route/parasitics
$(ECO_ROUTE_PARASITICS)/slow_1p08V_125C.spef: $(ECO_FLOW_DIR)/4_cleanup.def
	signoff run $(ECO_CONFIG) -D layout=$(ECO_FLOW_DIR)/4_cleanup --only parasitics --out build/signoff/eco_route
$(call stamp,eco_timing): $(ECO_FLOW_DIR)/4_cleanup.def $(ECO_ROUTE_PARASITICS)/slow_1p08V_125C.spef eco/timing.tcl eco/leaf_clock.tcl $(BACK_COMMON)
$(ECO_FLOW_DIR)/4_timing.def: $(call stamp,eco_timing)
	ECO_PARASITICS=$(ECO_ROUTE_PARASITICS) $(call eco_step,eco/timing.tcl,timing)

$(call stamp,eco_final): $(ECO_FLOW_DIR)/4_timing.def eco/final.tcl $(BACK_COMMON)
$(ECO_FLOW_DIR)/5_final.odb: $(call stamp,eco_final)
	$(call eco_step,eco/final.tcl,final)
$(ECO_FLOW_DIR)/5_final.def: $(ECO_FLOW_DIR)/5_final.odb ;

# the GDS of the ECO's layout, with seal ring and fill, by KLayout as for the frozen layout
$(ECO_FLOW_DIR)/yildun.gds: $(ECO_FLOW_DIR)/5_final.def flow/gds.py
	PDK=ihp-sg13g2 KLAYOUT_PATH=$(PDK_ROOT)/ihp-sg13g2/libs.tech/klayout klayout -n sg13g2 -zz -r flow/gds.py \
		-rd def_file=$(ECO_FLOW_DIR)/5_final.def -rd design=yildun -rd output_file=$@ -rd threads=$(TOOL_THREADS) \
		> $(ECO_FLOW_DIR)/gds.log 2>&1 || { tail -n 20 $(ECO_FLOW_DIR)/gds.log; exit 1; }

.PHONY: eco-layout eco-gds
eco-layout: $(ECO_FLOW_DIR)/5_final.odb
eco-gds: $(ECO_FLOW_DIR)/yildun.gds

# the netlist of the ECO's final layout, which the scan and capture checks simulate
$(ECO_FLOW_DIR)/5_final.v: $(ECO_FLOW_DIR)/5_final.odb scripts/final_netlist.tcl
	CHECK_DB=$(ECO_FLOW_DIR)/5_final.odb CHECK_NETLIST=$@ $(call layout_session,scripts/final_netlist.tcl,$(ECO_FLOW_DIR)/final_netlist.log) \
		|| { tail -n 5 $(ECO_FLOW_DIR)/final_netlist.log; exit 1; }

# the project's checks that read a layout, a final netlist or the RTL, on the ECO's: the scan chains and the capture
# cycle on its final netlist against the patched synthesis, four-state reset, both latencies and the three lane
# counts on the patched sources, and the clock tree, slew, utilization, current, layers and reach of its layout
ECO_SIGNOFF_DIR = build/signoff/yildun-eco
ECO_CHECKS = check-eco-held eco-leaves eco-bench-long check-scan check-scan-capture check-xstate check-latency check-latency-netlist check-clock-tree check-data-slew \
	check-utilization-final check-em check-signal-layers check-wire-reach check-lanes
eco-checks: $(ECO_DIR)/design.json $(ECO_FLOW_DIR)/5_final.v $(ECO_SYNTH_NETLIST)
	$(MAKE) -k $(ECO_CHECKS) CHECKS_DIR=$(ECO_DIR)/checks SIGNOFF_DIR=$(ECO_SIGNOFF_DIR) \
		SIGNOFF_DEF=$(ECO_FLOW_DIR)/5_final.def LAYOUT_DB=$(ECO_FLOW_DIR)/5_final.def \
		SCAN_NETLIST=$(ECO_FLOW_DIR)/5_final.v CAPTURE_NETLIST=$(ECO_FLOW_DIR)/5_final.v CAPTURE_REFERENCE=$(ECO_SYNTH_NETLIST) \
		CHECK_RTL_DIR=$(ECO_SRC)/rtl CHECK_RTL_FILES="$(ECO_RTL_FILES)" LANES_SCRIPT=$(ECO_SRC)/tb/bench_lanes.sh \
		BENCH_FILES="$$(python3 -c 'import json; print(" ".join(json.load(open("$(ECO_DIR)/design.json"))["bench"]["files"]))')"
.PHONY: eco-checks

# each new clock leaf's slew at every corner and its sinks' insertion beside the register file's leaves, on the
# sign-off run's parasitics of the layout, failing on a new leaf over the tree's aim at the slow corner; once with
# the first new leaf's buffer weakened, which must fail
ECO_LEAVES_DB ?= $(ECO_FLOW_DIR)/5_final.def
ECO_LEAVES_SPEF_DIR ?= $(ECO_SIGNOFF_DIR)/parasitics
ECO_LEAVES_DIR ?= $(ECO_DIR)/checks
eco-leaves: $(ECO_LEAVES_DB) eco/leaves.tcl eco/leaf_clock.tcl scripts/timing_session.tcl tests/cases/eco_leaf_weak_buffer.tcl
	mkdir -p $(ECO_LEAVES_DIR)
	! CHECK_DB=$(ECO_LEAVES_DB) CHECK_SPEF_DIR=$(ECO_LEAVES_SPEF_DIR) CHECK_EDIT=tests/cases/eco_leaf_weak_buffer.tcl \
		CHECK_REPORT=$(ECO_LEAVES_DIR)/leaves_case.txt $(call layout_check,eco/leaves.tcl,$(ECO_LEAVES_DIR)/leaves_case.log)
	grep -q "^FAIL new leaf eco_clknet_leaf_0 sg13g2_buf_1 " $(ECO_LEAVES_DIR)/leaves_case.txt
	CHECK_DB=$(ECO_LEAVES_DB) CHECK_SPEF_DIR=$(ECO_LEAVES_SPEF_DIR) CHECK_REPORT=$(ECO_LEAVES_DIR)/leaves.txt \
		$(call layout_check,eco/leaves.tcl,$(ECO_LEAVES_DIR)/leaves.log) \
		|| { grep -v "^regfile leaf" $(ECO_LEAVES_DIR)/leaves.txt; tail -n 5 $(ECO_LEAVES_DIR)/leaves.log; exit 1; }
	grep -v "^regfile leaf" $(ECO_LEAVES_DIR)/leaves.txt
.PHONY: eco-leaves

# the ECO sign-off's list of removed and added cells, written from the ECO's build and committed beside its generator
eco-except: $(ECO_FLOW_DIR)/2_place.odb eco/frozen_except.py
	python3 eco/frozen_except.py $(ECO_FLOW_DIR)/1_cones.removed.txt $(ECO_FLOW_DIR)/2_place.added.txt \
		--output signoff/yildun-eco.except.toml
.PHONY: eco-except

# the held routing's comparison of every held net, once on the ECO's routed layout, and once on a copy with one
# segment of a held net moved, which must fail
check-eco-held: $(ECO_FLOW_DIR)/4_route.def eco/splice_nets.py tests/cases/eco_route_held_case.py
	mkdir -p $(ECO_DIR)/checks
	python3 eco/splice_nets.py --compare $(ECO_FLOW_DIR)/4_unrouted.def $(ECO_FLOW_DIR)/4_route.def $(ECO_FLOW_DIR)/4_route.nets.txt
	python3 tests/cases/eco_route_held_case.py alter $(ECO_FLOW_DIR)/4_route.def $(ECO_DIR)/checks/held_case.def \
		$(ECO_FLOW_DIR)/4_route.nets.txt > $(ECO_DIR)/checks/held_case.txt
	! python3 eco/splice_nets.py --compare $(ECO_FLOW_DIR)/4_unrouted.def $(ECO_DIR)/checks/held_case.def \
		$(ECO_FLOW_DIR)/4_route.nets.txt > $(ECO_DIR)/checks/held_case.log 2>&1
	grep -q "lines outside the listed nets differ" $(ECO_DIR)/checks/held_case.log
.PHONY: check-eco-held
