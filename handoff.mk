# hand-off views of the final layout, each read back once as a user would
HANDOFF_DIR ?= build/handoff
HANDOFF_DEF ?= $(FLOW_DIR)/12_eco.def
HANDOFF_GDS ?= $(FLOW_DIR)/yildun.gds
HANDOFF_SIGNOFF ?= build/signoff/yildun
HANDOFF_NETLIST ?= $(HANDOFF_SIGNOFF)/layout/final.v
# the checkout whose commit built the layout and ran the sign-off
HANDOFF_SOURCE ?= .
HANDOFF_COMMIT = $(shell git -C $(HANDOFF_SOURCE) rev-parse --short HEAD)
# slack of the read-back timing against the sign-off run's, in ns
HANDOFF_SLACK_TOLERANCE ?= 0.005
HANDOFF_CORNERS = slow_1p08V_125C typ_1p20V_25C fast_1p32V_m40C
HANDOFF_MODES = func shift
HANDOFF_WORK = $(HANDOFF_DIR)/readback
HANDOFF_MAP = $(FLOW_HOME)/platforms/ihp-sg13g2/sg13g2.map
HANDOFF_SUPPLIES = VDD VSS IOVDD IOVSS
STA ?= sta

HANDOFF_VIEWS = $(addprefix $(HANDOFF_DIR)/,yildun.gds yildun.lef yildun.v \
	$(foreach corner,$(HANDOFF_CORNERS),yildun_$(corner).lib yildun_$(corner).spef) \
	$(foreach mode,$(HANDOFF_MODES),yildun_$(mode).sdc))

.PHONY: handoff handoff-inputs handoff-read-model handoff-read-parasitics handoff-read-gds
handoff: handoff-read-model handoff-read-parasitics handoff-read-gds pad-list-check bonding-check scripts/handoff_manifest.py
	python3 scripts/handoff_manifest.py --source $(HANDOFF_SOURCE) --output $(HANDOFF_DIR)/MANIFEST \
		$(foreach mode,$(HANDOFF_MODES),--copied $(HANDOFF_DIR)/yildun_$(mode).sdc=constraints/yildun_$(mode).sdc) \
		$(foreach view,yildun.lef $(foreach corner,$(HANDOFF_CORNERS),yildun_$(corner).lib),--written $(HANDOFF_DIR)/$(view)) \
		$(HANDOFF_VIEWS)
	cat $(HANDOFF_DIR)/MANIFEST

# the layout, the sign-off run's netlist and parasitics, and the sign-off verdict's figures must all be there
handoff-inputs:
	@for file in $(HANDOFF_DEF) $(HANDOFF_GDS) $(HANDOFF_NETLIST) $(HANDOFF_SIGNOFF)/report.json \
		$(foreach corner,$(HANDOFF_CORNERS),$(HANDOFF_SIGNOFF)/parasitics/$(corner).spef); do \
		test -s $$file || { echo "missing $$file: run make signoff, or point HANDOFF_DEF, HANDOFF_GDS and HANDOFF_SIGNOFF at a finished run"; exit 1; }; \
	done
	mkdir -p $(HANDOFF_WORK)
$(HANDOFF_WORK):
	mkdir -p $@

# copies
$(HANDOFF_DIR)/yildun.gds: $(HANDOFF_GDS) | handoff-inputs
	cp $< $@
$(HANDOFF_DIR)/yildun.v: $(HANDOFF_NETLIST) | handoff-inputs
	cp $< $@
$(HANDOFF_DIR)/yildun_%.spef: $(HANDOFF_SIGNOFF)/parasitics/%.spef | handoff-inputs
	cp $< $@
$(HANDOFF_DIR)/yildun_%.sdc: constraints/yildun_%.sdc | handoff-inputs
	cp $< $@

# abstract: every layer in use blocked, the bond-pad pins cut out of TopMetal2
$(HANDOFF_DIR)/yildun.lef: $(HANDOFF_DEF) scripts/handoff_abstract.tcl scripts/lef_pin_openings.py | handoff-inputs
	HANDOFF_DEF=$(HANDOFF_DEF) HANDOFF_LEF=$(HANDOFF_WORK)/blocked.lef \
		$(call layout_session,scripts/handoff_abstract.tcl,$(HANDOFF_WORK)/abstract.log) \
		|| { tail -n 20 $(HANDOFF_WORK)/abstract.log; exit 1; }
	python3 scripts/lef_pin_openings.py $(HANDOFF_WORK)/blocked.lef --output $@

# timing models in func mode, one corner a session, from constraints without the board's driving cell, which
# would otherwise be counted into every arc
$(HANDOFF_WORK)/views_func.sdc: constraints/yildun_func.sdc | handoff-inputs
	grep -v "^set_driving_cell" $< > $@
$(HANDOFF_DIR)/yildun_%.lib: $(HANDOFF_DIR)/yildun.v $(HANDOFF_DIR)/yildun_%.spef $(HANDOFF_WORK)/views_func.sdc \
		scripts/handoff_timing_model.tcl scripts/handoff_corner.tcl
	HANDOFF_CORNER=$* HANDOFF_NETLIST=$(HANDOFF_DIR)/yildun.v HANDOFF_SPEF=$(HANDOFF_DIR)/yildun_$*.spef \
		HANDOFF_SDC=$(HANDOFF_WORK)/views_func.sdc HANDOFF_LIBERTY=$@ \
		$(call layout_session,scripts/handoff_timing_model.tcl,$(HANDOFF_WORK)/model_$*.log) \
		|| { tail -n 20 $(HANDOFF_WORK)/model_$*.log; exit 1; }

# the netlist's ports, and a board netlist that instantiates the chip on them
$(HANDOFF_WORK)/ports.txt $(HANDOFF_WORK)/board.v: $(HANDOFF_DIR)/yildun.v scripts/handoff_ports.py
	python3 scripts/handoff_ports.py $< --ports $(HANDOFF_WORK)/ports.txt --board $(HANDOFF_WORK)/board.v

# the abstract and each corner's model read into the board netlist by the timing tool, their pins against the
# netlist's ports; once with a pin dropped from the abstract and once with one renamed in the model, which must fail
read_model = HANDOFF_LEF=$(1) HANDOFF_LIBERTY=$(2) HANDOFF_PORTS=$(HANDOFF_WORK)/ports.txt HANDOFF_BOARD=$(HANDOFF_WORK)/board.v \
	HANDOFF_SUPPLIES="$(HANDOFF_SUPPLIES)" $(OPENROAD) -exit scripts/handoff_read_model.tcl > $(3) 2>&1
handoff-read-model: $(HANDOFF_DIR)/yildun.lef $(foreach corner,$(HANDOFF_CORNERS),$(HANDOFF_DIR)/yildun_$(corner).lib) \
		$(HANDOFF_WORK)/ports.txt scripts/handoff_read_model.tcl tests/cases/handoff_lef_missing_pin.py tests/cases/handoff_liberty_renamed_pin.py
	python3 tests/cases/handoff_lef_missing_pin.py $(HANDOFF_DIR)/yildun.lef rx_data[3] $(HANDOFF_WORK)/missing_pin.lef
	! $(call read_model,$(HANDOFF_WORK)/missing_pin.lef,$(HANDOFF_DIR)/yildun_slow_1p08V_125C.lib,$(HANDOFF_WORK)/model_case_lef.log)
	grep -q "FAIL abstract has no pin rx_data\[3\]" $(HANDOFF_WORK)/model_case_lef.log
	python3 tests/cases/handoff_liberty_renamed_pin.py $(HANDOFF_DIR)/yildun_slow_1p08V_125C.lib spi_miso spi_miso_out \
		$(HANDOFF_WORK)/renamed_pin.lib
	! $(call read_model,$(HANDOFF_DIR)/yildun.lef,$(HANDOFF_WORK)/renamed_pin.lib,$(HANDOFF_WORK)/model_case_lib.log)
	grep -q "FAIL model has no pin spi_miso$$" $(HANDOFF_WORK)/model_case_lib.log
	for corner in $(HANDOFF_CORNERS); do \
		$(call read_model,$(HANDOFF_DIR)/yildun.lef,$(HANDOFF_DIR)/yildun_$$corner.lib,$(HANDOFF_WORK)/model_$$corner.readback.log) \
			|| { grep "FAIL\|Error" $(HANDOFF_WORK)/model_$$corner.readback.log; exit 1; }; \
		echo "$$corner:"; grep "pins\|worst slack" $(HANDOFF_WORK)/model_$$corner.readback.log; \
	done

# the netlist, each corner's parasitics and each mode's constraints give the sign-off run's worst setup and hold
# slack; once with the fast corner's parasitics at the slow corner, which must fail
read_parasitics = HANDOFF_MODE=$(1) HANDOFF_CORNER=$(2) HANDOFF_SPEF=$(3) HANDOFF_NETLIST=$(HANDOFF_DIR)/yildun.v \
	HANDOFF_SDC=$(HANDOFF_DIR)/yildun_$(1).sdc HANDOFF_REPORT=$(4) $(STA) -exit scripts/handoff_read_parasitics.tcl > $(4).log 2>&1
compare_slack = python3 scripts/handoff_compare_slack.py --report $(HANDOFF_SIGNOFF)/report.json --tolerance $(HANDOFF_SLACK_TOLERANCE)
handoff-read-parasitics: $(HANDOFF_DIR)/yildun.v $(foreach corner,$(HANDOFF_CORNERS),$(HANDOFF_DIR)/yildun_$(corner).spef) \
		$(foreach mode,$(HANDOFF_MODES),$(HANDOFF_DIR)/yildun_$(mode).sdc) scripts/handoff_read_parasitics.tcl scripts/handoff_compare_slack.py
	rm -f $(HANDOFF_WORK)/slack_*
	$(call read_parasitics,func,slow_1p08V_125C,$(HANDOFF_DIR)/yildun_fast_1p32V_m40C.spef,$(HANDOFF_WORK)/slack_case.txt) \
		|| { tail -n 20 $(HANDOFF_WORK)/slack_case.txt.log; exit 1; }
	! $(compare_slack) $(HANDOFF_WORK)/slack_case.txt > $(HANDOFF_WORK)/slack_case.compare
	grep -q "^FAIL func slow_1p08V_125C \(setup\|hold\) slack" $(HANDOFF_WORK)/slack_case.compare
	for mode in $(HANDOFF_MODES); do for corner in $(HANDOFF_CORNERS); do \
		$(call read_parasitics,$$mode,$$corner,$(HANDOFF_DIR)/yildun_$$corner.spef,$(HANDOFF_WORK)/slack_$${mode}_$$corner.txt) \
			|| { tail -n 20 $(HANDOFF_WORK)/slack_$${mode}_$$corner.txt.log; exit 1; } & \
	done; done; wait
	$(compare_slack) $(foreach mode,$(HANDOFF_MODES),$(foreach corner,$(HANDOFF_CORNERS),$(HANDOFF_WORK)/slack_$(mode)_$(corner).txt))

# top cell, size and pin labels of the GDS against the abstract; once with a label moved off its pin, which must fail
handoff-read-gds: $(HANDOFF_DIR)/yildun.gds $(HANDOFF_DIR)/yildun.lef scripts/handoff_read_gds.py tests/cases/handoff_gds_moved_label.py
	python3 tests/cases/handoff_gds_moved_label.py $(HANDOFF_DIR)/yildun.gds tx_valid $(HANDOFF_WORK)/moved_label.gds
	! python3 scripts/handoff_read_gds.py $(HANDOFF_WORK)/moved_label.gds --lef $(HANDOFF_DIR)/yildun.lef --map $(HANDOFF_MAP) \
		> $(HANDOFF_WORK)/gds_case.log 2>&1
	grep -q "FAIL pin tx_valid: no label" $(HANDOFF_WORK)/gds_case.log
	python3 scripts/handoff_read_gds.py $(HANDOFF_DIR)/yildun.gds --lef $(HANDOFF_DIR)/yildun.lef --map $(HANDOFF_MAP)

# the bonding plan's wire checks, and once with two pads swapped between pins, which must fail; bonding-diagram
# draws doc/bonding.png as well
BONDING_PINOUT ?=
bonding = python3 scripts/bonding_diagram.py --def $(HANDOFF_DEF) --run $(HANDOFF_COMMIT) $(if $(BONDING_PINOUT),--pinout $(BONDING_PINOUT))
bonding-check: scripts/bonding_diagram.py tests/cases/bonding_swapped_pins.csv | $(HANDOFF_WORK)
	! python3 scripts/bonding_diagram.py --def $(HANDOFF_DEF) --output $(HANDOFF_WORK)/bonding_case.png \
		--pinout tests/cases/bonding_swapped_pins.csv > $(HANDOFF_WORK)/bonding_case.txt 2>&1
	grep -q "^FAIL pins .*: wires cross" $(HANDOFF_WORK)/bonding_case.txt
	$(bonding) --output $(HANDOFF_WORK)/bonding.png > $(HANDOFF_WORK)/bonding.txt || { cat $(HANDOFF_WORK)/bonding.txt; exit 1; }
	sed -n '/^longest/,$$p' $(HANDOFF_WORK)/bonding.txt
bonding-diagram: bonding-check
	$(bonding) --output doc/bonding.png

# the pad table of doc/pads.rst from the final DEF and GDS; pad-list-check compares it with them, and fails once
# on the GDS with a label moved off its bond pad
pad_list = python3 scripts/pad_list.py --def $(HANDOFF_DEF) --map $(HANDOFF_MAP) --rst doc/pads.rst \
	$(if $(BONDING_PINOUT),--pinout $(BONDING_PINOUT))
pad-list: scripts/pad_list.py scripts/bonding_diagram.py
	$(pad_list) --gds $(HANDOFF_GDS)
pad-list-check: scripts/pad_list.py scripts/bonding_diagram.py tests/cases/handoff_gds_moved_label.py | $(HANDOFF_WORK)
	python3 tests/cases/handoff_gds_moved_label.py $(HANDOFF_GDS) rx_clk $(HANDOFF_WORK)/pads_moved_label.gds
	! $(pad_list) --gds $(HANDOFF_WORK)/pads_moved_label.gds --check > $(HANDOFF_WORK)/pads_case.txt 2>&1
	grep -q "^FAIL u_pad_rx_clk.u_pad: the DEF puts rx_clk on its bond pad, the GDS labels it nothing" $(HANDOFF_WORK)/pads_case.txt
	$(pad_list) --gds $(HANDOFF_GDS) --check
.PHONY: bonding-check bonding-diagram pad-list pad-list-check
