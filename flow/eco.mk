# release 2.1
# rtl/, tb/ and tests/ stay as release 2.0 left them, so that the flow
# rebuilds the routed database of release 2.0 (8_pamir.odb). The RTL and test
# changes of release 2.1 are a patch in eco/, applied to a copy that
# design.json, the bench, the reset simulation and the ECO's synthesis read.
ECO_TREE := build/eco/tree
ECO_PATCH := eco/table_reset.patch
ECO_SOURCES := $(RTL) $(sort $(wildcard tb/*.sv tests/cases/* tests/*.v)) model/pamir_model.py

.PHONY: eco-tree

eco-tree: $(ECO_TREE)/.applied

$(eval $(call stage_key,10_0_tree,$(ECO_PATCH) $(ECO_SOURCES)))

# patched copy of the RTL, bench, cases and model
$(ECO_TREE)/.applied: $(FLOW_BUILD)/10_0_tree.key
	rm -rf $(ECO_TREE)
	mkdir -p $(ECO_TREE)/model
	cp -r rtl tb tests $(ECO_TREE)/
	cp model/pamir_model.py $(ECO_TREE)/model/
	patch -s -p1 -d $(ECO_TREE) < $(ECO_PATCH)
	touch $@
