# release 2.1.1: the queue_overflow change as patches to a copy of release 2.1's sources, whose own files stay as
# they are so that make still rebuilds release 2.1
ECO_DIR ?= build/eco
ECO_SRC = $(ECO_DIR)/src
ECO_PATCHES = eco/rtl.patch eco/model.patch eco/bench.patch
ECO_CONFIG = eco/yildun-metal.toml
ECO_CORES ?= 4

# the copy, patched, and a design file that names the copy's sources
$(call stamp,eco_source): $(RTL_FILES) $(wildcard tb/* model/*) design.json $(ECO_PATCHES) eco/design_file.py
$(ECO_SRC)/design.json: $(call stamp,eco_source)
	rm -rf $(ECO_SRC)
	mkdir -p $(ECO_SRC)
	cp -r rtl tb model design.json $(ECO_SRC)/
	for patch in $(ECO_PATCHES); do patch -s -p1 --no-backup-if-mismatch -d $(ECO_SRC) < $$patch || exit 1; done
	python3 eco/design_file.py $(ECO_SRC)/design.json $(ECO_SRC) > $(ECO_SRC)/design.json.new
	mv $(ECO_SRC)/design.json.new $@

.PHONY: eco-source eco-bench eco-mutants
eco-source: $(ECO_SRC)/design.json

# the patched bench on the patched RTL
eco-bench: $(ECO_SRC)/design.json
	signoff run $(ECO_CONFIG) -j $(ECO_CORES) --only lock,design,bench --out build/signoff_eco_bench

eco-mutants: $(ECO_SRC)/design.json
	signoff run $(ECO_CONFIG) -j $(ECO_CORES) --only lock,design,bench,coverage,mutants --out build/signoff_eco_mutants
