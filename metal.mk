# release 2.1.1: the metal-only change on release 2.1's final database, its GDS, its report and its masks
METAL_DB = $(FLOW_DIR)/13_metal_eco.odb
METAL_DEF = $(FLOW_DIR)/13_metal_eco.def
METAL_GDS = $(FLOW_DIR)/yildun-metal.gds
METAL_LIBERTY = $(KIT_REF)/sg13g2_stdcell/lib/sg13g2_stdcell_typ_1p20V_25C.lib
METAL_HELD = Metal5
# the ECO level's sign-off folder, and the base's GDS that its masks are compared with
METAL_SIGNOFF_DIR ?= build/signoff/yildun-metal
METAL_BASE_GDS ?= $(FLOW_DIR)/yildun.gds

.PHONY: metal-eco metal-gds metal-report metal-masks

# nets found by their function in the base's final netlist, then the change in spare cells, its nets without wires
$(call stamp,metal_connect): $(FLOW_DIR)/12_eco.odb $(FLOW_DIR)/12_eco.v $(BACK_COMMON) flow/metal_eco.tcl \
	eco/metal_delta.tcl eco/metal_anchors.txt scripts/eco_anchors.py scripts/cell_models.py
$(FLOW_DIR)/13_metal_connect.odb: $(call stamp,metal_connect)
	python3 scripts/eco_anchors.py $(FLOW_DIR)/12_eco.v eco/metal_anchors.txt --liberty $(METAL_LIBERTY) \
		--output $(FLOW_DIR)/metal_anchors.tcl > $(FLOW_DIR)/metal_anchors.log 2>&1 || { cat $(FLOW_DIR)/metal_anchors.log; exit 1; }
	cat $(FLOW_DIR)/metal_anchors.log
	$(call run_back_stage,metal_eco)
$(FLOW_DIR)/13_metal_connect.def: $(FLOW_DIR)/13_metal_connect.odb ;

# the changed nets alone, below the held layers, with every other net's wires held as fixed metal
$(call stamp,metal_route): $(FLOW_DIR)/13_metal_connect.def flow/route_held.tcl scripts/splice_nets.py $(BACK_COMMON)
$(FLOW_DIR)/13_metal_route.def: $(call stamp,metal_route)
	ECO_DEF_IN=$(FLOW_DIR)/13_metal_connect.def ECO_NETS=$(FLOW_DIR)/13_metal_eco.nets.txt ECO_DEF_OUT=$@ \
		ECO_WORK=$(FLOW_DIR)/metal_route $(call metal_step,flow/route_held.tcl,metal_route)

$(call stamp,metal_final): $(FLOW_DIR)/13_metal_route.def flow/metal_final.tcl $(BACK_COMMON)
$(METAL_DB): $(call stamp,metal_final)
	$(call metal_step,flow/metal_final.tcl,metal_final)
$(METAL_DEF): $(METAL_DB) ;
metal-eco: $(METAL_DB)

$(call stamp,metal_gds): $(METAL_DEF) flow/gds.py
$(METAL_GDS): $(call stamp,metal_gds)
	PDK=ihp-sg13g2 KLAYOUT_PATH=$(PDK_ROOT)/ihp-sg13g2/libs.tech/klayout klayout -n sg13g2 -zz -r flow/gds.py \
		-rd def_file=$(METAL_DEF) -rd design=yildun -rd output_file=$@ -rd threads=$(TOOL_THREADS) > $(FLOW_DIR)/metal_gds.log 2>&1 \
		|| { tail -n 20 $(FLOW_DIR)/metal_gds.log; exit 1; }
metal-gds: $(METAL_GDS)

# spares used, and every net whose wires changed, by layer; no cell may change and the held layers' wires stay
metal-report: $(METAL_DEF) scripts/metal_eco_report.py scripts/bus_plan.py
	mkdir -p $(CHECKS_DIR)
	python3 scripts/metal_eco_report.py $(FLOW_DIR)/12_eco.def $(METAL_DEF) --spares $(FLOW_DIR)/13_metal_eco.spares.txt \
		--held $(METAL_HELD) --report $(CHECKS_DIR)/metal_eco.txt

# the masks that the change remakes, each with its reason, and once against a GDS whose cells moved, which must fail
metal-masks: $(METAL_BASE_GDS) $(METAL_GDS) scripts/mask_diff.py eco/masks.txt tests/cases/masks_moved_cell.py
	mkdir -p $(HANDOFF_DIR)/masks_case
	$(PYTHON_EXE) tests/cases/masks_moved_cell.py $(METAL_GDS) $(HANDOFF_DIR)/masks_case/moved.gds
	! $(PYTHON_EXE) scripts/mask_diff.py $(METAL_BASE_GDS) $(HANDOFF_DIR)/masks_case/moved.gds --reasons eco/masks.txt \
		--report $(HANDOFF_DIR)/masks_case/masks.txt > /dev/null
	grep -q "^FAIL Activ changed with no reason given" $(HANDOFF_DIR)/masks_case/masks.txt
	$(PYTHON_EXE) scripts/mask_diff.py $(METAL_BASE_GDS) $(METAL_GDS) --reasons eco/masks.txt --report $(HANDOFF_DIR)/masks.txt

# the patched copy, synthesized with the release's script, which equivalence holds the metal change to
ECO_SYNTH_NETLIST = $(ECO_DIR)/synth/yildun.v
$(call stamp,eco_synth): $(RTL_FILES) $(ECO_PATCHES) tools/synth.tcl constraints/yildun_func.sdc
$(ECO_SYNTH_NETLIST): $(call stamp,eco_synth) | $(ECO_SRC)/design.json
	$(call copy_synthesis,$@,$(addprefix $(ECO_SRC)/,$(RTL_FILES)))
.PHONY: eco-synth
eco-synth: $(ECO_SYNTH_NETLIST)

# the metal level's sign-off on the change's layout, then its own checks, each even after another fails
.PHONY: signoff-metal metal-checks
signoff-metal:
	mkdir -p build/signoff
	echo "metal change started $$(date -u +%H:%M:%S)" >> build/signoff/times.txt
	$(MAKE) eco-synth metal-eco metal-gds
	echo "metal change ended $$(date -u +%H:%M:%S)" >> build/signoff/times.txt
	signoff run $(ECO_CONFIG) -j $(SIGNOFF_CORES) $(SIGNOFF_FLAGS) --out $(METAL_SIGNOFF_DIR) > build/signoff/yildun-metal.log 2>&1; \
		echo $$? > build/signoff/yildun-metal.status
	echo "metal sign-off ended $$(date -u +%H:%M:%S)" >> build/signoff/times.txt
	tail -n 3 build/signoff/yildun-metal.log
	{ $(MAKE) -k metal-checks > build/signoff/metal-checks.log 2>&1; echo $$? > build/signoff/metal-checks.status; }
	echo "metal checks ended $$(date -u +%H:%M:%S)" >> build/signoff/times.txt
	grep -h "^make.*Error" build/signoff/metal-checks.log || true
	for part in yildun-metal metal-checks; do echo "$$part: exit $$(cat build/signoff/$$part.status)"; done
	test "$$(cat build/signoff/yildun-metal.status build/signoff/metal-checks.status | sort -u)" = 0

# the project's checks that read a layout, on the change's: its spares, nets and masks, the clock tree, data slew,
# final utilization, electromigration and wire reach
metal-checks: metal-report metal-masks
	$(MAKE) spares check-clock-tree check-data-slew check-utilization-final check-em check-signal-layers check-wire-reach \
		SIGNOFF_DEF=$(METAL_DEF) LAYOUT_DB=$(METAL_DEF) SIGNOFF_DIR=$(METAL_SIGNOFF_DIR) CHECKS_DIR=build/checks_metal
