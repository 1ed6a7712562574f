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

# synthesis of the patched RTL
# The key reads the patched RTL itself, so a change to the bench, the cases
# or the model remakes the tree but neither this synthesis nor the ECO.
ECO_RESULTS := $(FLOW_BUILD)/eco_synth/results/ihp-sg13g2/pamir/base
ECO_NETLIST := $(ECO_RESULTS)/1_2_yosys.v
ECO_ORFS := $(MAKE) --no-print-directory -f $(FLOW_HOME)/Makefile \
  DESIGN_CONFIG=$(PROJECT_ROOT)/flow/config.mk \
  WORK_HOME=$(PROJECT_ROOT)/$(FLOW_BUILD)/eco_synth \
  PROJECT_ROOT=$(PROJECT_ROOT) NUM_CORES=$(THREADS)

.PHONY: eco-synth
eco-synth: $(ECO_NETLIST)

$(FLOW_BUILD)/10_1_synth.key: $(ECO_TREE)/.applied flow/io_cells.v flow/config.mk $(SDC) FORCE
	@cat $$(LC_ALL=C ls $(ECO_TREE)/rtl/*.v) flow/io_cells.v flow/config.mk $(SDC) | md5sum > $@.new
	@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; fi

$(ECO_NETLIST): $(FLOW_BUILD)/10_1_synth.key | $(ECO_TREE)/.applied
	rm -rf $(FLOW_BUILD)/eco_synth
	TMPDIR=/tmp $(ECO_ORFS) VERILOG_FILES="$$(LC_ALL=C ls $(ECO_TREE)/rtl/*.v | tr '\n' ' ') flow/io_cells.v" \
	  synth > $(FLOW_BUILD)/10_1_synth.log 2>&1 || { tail -30 $(FLOW_BUILD)/10_1_synth.log; exit 1; }

# ECO on the routed database of release 2.0
# The stage starts from sign-off's parasitics of that database, extracted in
# a folder of its own with final_odb pointed at it. Only spare cells and the
# nets that reach them change, and finish streams the result as 11_pamir.
RELEASE_ODB := $(FLOW_BUILD)/8_pamir.odb
RELEASE_GDS := $(FLOW_BUILD)/8_pamir.gds
ECO_START := build/signoff/eco_start
ECO_START_SPEF := $(addprefix $(ECO_START)/parasitics/,slow_1p08V_125C.spef fast_1p32V_m40C.spef)

.PHONY: eco-table eco-sta eco-finish
eco-table: $(FLOW_BUILD)/10_2_eco.odb
eco-sta: $(ECO_STA_LOG)
eco-finish: $(FINAL_GDS)

$(eval $(call stage_key,10_2_eco,$(FLOW_BUILD)/8_finish.key $(FLOW_BUILD)/10_1_synth.key flow/eco_table.tcl $(FLOW_COMMON)))
$(eval $(call stage_key,11_finish,$(FLOW_BUILD)/10_2_eco.key flow/finish.tcl scripts/fill.py $(FLOW_COMMON)))

$(ECO_START_SPEF) &: $(RELEASE_ODB)
	@mkdir -p build/signoff
	signoff run signoff/pamir.toml --only parasitics -D final_odb=$(RELEASE_ODB) -D final_gds=$(RELEASE_GDS) \
	  --out $(ECO_START) -j $(THREADS) > build/signoff/eco_start.log 2>&1 || { tail -20 build/signoff/eco_start.log; exit 1; }
	@for f in $(ECO_START_SPEF); do test -s $$f || { echo "$$f is missing after the extraction run"; exit 1; }; done

$(FLOW_BUILD)/10_2_eco.odb: $(FLOW_BUILD)/10_2_eco.key $(RELEASE_ODB) $(ECO_NETLIST) $(ECO_START_SPEF) | $(ECO_TREE)/.applied
	ECO_NETLIST=$(ECO_NETLIST) ECO_TREE=$(ECO_TREE) ECO_SPEF_DIR=$(ECO_START)/parasitics \
	  $(call openroad_stage,flow/eco_table.tcl,10_2_eco)

# timing of the ECO database, one corner and mode a session
$(ECO_STA_LOG): $(FLOW_BUILD)/10_2_eco.odb flow/sta.tcl
	rm -f $(FLOW_BUILD)/10_2_eco*.spef
	STA_MODE=func STA_CORNER=slow ROUTE_ODB=$(FLOW_BUILD)/10_2_eco.odb $(call openroad_stage,flow/sta.tcl,10_3_sta_func_slow)
	STA_MODE=func STA_CORNER=fast ROUTE_ODB=$(FLOW_BUILD)/10_2_eco.odb $(call openroad_stage,flow/sta.tcl,10_3_sta_func_fast)
	STA_MODE=shift STA_CORNER=slow ROUTE_ODB=$(FLOW_BUILD)/10_2_eco.odb $(call openroad_stage,flow/sta.tcl,10_3_sta_shift_slow)
	STA_MODE=shift STA_CORNER=fast ROUTE_ODB=$(FLOW_BUILD)/10_2_eco.odb $(call openroad_stage,flow/sta.tcl,10_3_sta_shift_fast)
	grep -h "^func\|^shift" $(FLOW_BUILD)/10_3_sta_*.log > $@
	cat $@

# final database of release 2.1, seal ring, fill and the stream
$(FINAL_GDS) $(FINAL_ODB) &: $(FLOW_BUILD)/11_finish.key $(FLOW_BUILD)/10_2_eco.odb
	ROUTE_ODB=$(FLOW_BUILD)/10_2_eco.odb FINISH_NAME=11_pamir $(call openroad_stage,flow/finish.tcl,11_finish)
