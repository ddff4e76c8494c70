# a step of the metal-only change in the router's Tcl, on the flow's folder: $(call metal_step,SCRIPT,LOG)
metal_step = FLOW_DIR=$(FLOW_DIR) $(LAYPNR) -threads $(TOOL_THREADS) -exit $(1) > $(FLOW_DIR)/$(2).log 2>&1 \
	|| { tail -n 20 $(FLOW_DIR)/$(2).log; exit 1; }

# synthesis of a patched copy with the release's own script: $(call copy_synthesis,NETLIST,SOURCES)
copy_synthesis = mkdir -p $(dir $(1)) && SYNTH_THREADS=$(TOOL_THREADS) $(GATESYN) tools/synth.tcl $(1) constraints/yildun_func.sdc $(2) \
	> $(dir $(1))synth.log 2>&1 || { tail -n 20 $(dir $(1))synth.log; exit 1; }
