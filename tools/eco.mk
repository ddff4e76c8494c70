# the ECO's synthesis and layout steps
ECO_SYNTH_NETLIST = $(ECO_DIR)/synth/yildun.v
ECO_FLOW_DIR = $(ECO_DIR)/flow

$(call stamp,eco_synth): $(ECO_DIR)/design.json $(ECO_RTL_FILES) tools/synth.tcl constraints/yildun_func.sdc
$(ECO_SYNTH_NETLIST): $(call stamp,eco_synth)
	mkdir -p $(@D)
	SYNTH_THREADS=$(TOOL_THREADS) $(GATESYN) tools/synth.tcl $@ constraints/yildun_func.sdc $(ECO_RTL_FILES) > $(@D)/synth.log 2>&1 \
		|| { tail -n 20 $(@D)/synth.log; exit 1; }

# an ECO step in the router's Tcl, on the ECO's own folder: $(call eco_step,SCRIPT,LOG)
eco_step = FLOW_DIR=$(ECO_FLOW_DIR) $(LAYPNR) -threads $(TOOL_THREADS) -exit $(1) > $(ECO_FLOW_DIR)/$(2).log 2>&1 \
	|| { tail -n 20 $(ECO_FLOW_DIR)/$(2).log; exit 1; }
eco_router = FLOW_DIR=$(ECO_FLOW_DIR) $(LAYPNR) -threads $(TOOL_THREADS) -exit
