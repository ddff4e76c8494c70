POPPY ?= poppy
CHECK_THREADS ?= 4

# zero-delay simulation in four states, with the memory models' timing checks off: $(call simulate,TOP,FILES,PLUSARGS,LOG)
simulate = $(POPPY) sim -nospecify --threads $(CHECK_THREADS) --build-threads $(CHECK_THREADS) --seed 1 --top $(1) $(2) $(3) > $(4) 2>&1

# a layout check in the router's timing session, which defines a scene for each corner and mode: $(call layout_check,SCRIPT,LOG)
layout_check = $(LAYPNR) -threads $(CHECK_THREADS) -exit $(1) > $(2) 2>&1

# a session of the router's Tcl that writes views: $(call layout_session,SCRIPT,LOG)
layout_session = $(LAYPNR) -threads $(TOOL_THREADS) -exit $(1) > $(2) 2>&1
