# a step of the metal-only change in the router's Tcl, on the flow's folder: $(call metal_step,SCRIPT,LOG)
metal_step = FLOW_DIR=$(FLOW_DIR) $(LAYPNR) -threads $(TOOL_THREADS) -exit $(1) > $(FLOW_DIR)/$(2).log 2>&1 \
	|| { tail -n 20 $(FLOW_DIR)/$(2).log; exit 1; }
