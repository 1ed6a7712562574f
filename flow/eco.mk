# release 1.1
# The routed database of release 1.0 (8_pamir.odb) is built from rtl/ as it
# was released. The RTL and bench changes of release 1.1 are a patch in eco/
# that is applied to a copy, the copy is synthesized, and flow/eco_rev.tcl
# brings the change into the routed database without moving a start cell.
ECO_TREE := build/eco/tree
ECO_PATCH := eco/rev_register.patch
ECO_SOURCES := $(RTL) $(sort $(wildcard tb/*.sv tests/cases/*)) model/pamir_model.py
ECO_RESULTS := $(FLOW_BUILD)/eco_synth/results/ihp-sg13g2/pamir/base
ECO_NETLIST := $(ECO_RESULTS)/1_2_yosys.v
ECO_ORFS := $(MAKE) --no-print-directory -f $(FLOW_HOME)/Makefile \
  DESIGN_CONFIG=$(PROJECT_ROOT)/flow/config.mk \
  WORK_HOME=$(PROJECT_ROOT)/$(FLOW_BUILD)/eco_synth \
  PROJECT_ROOT=$(PROJECT_ROOT) NUM_CORES=$(THREADS)
RELEASE_ODB := $(FLOW_BUILD)/8_pamir.odb

.PHONY: eco-tree eco-synth eco-patch eco-repair eco-finish eco-sta

eco-tree: $(ECO_TREE)/.applied
eco-synth: $(ECO_NETLIST)
eco-patch: $(FLOW_BUILD)/10_1_patch.odb
eco-repair: $(FLOW_BUILD)/10_3_eco.odb
eco-finish: $(FLOW_BUILD)/11_pamir.gds
eco-sta: $(FLOW_BUILD)/10_4_sta.log

$(eval $(call stage_key,10_0_tree,$(ECO_PATCH) $(ECO_SOURCES)))
$(eval $(call stage_key,10_0_synth,$(FLOW_BUILD)/10_0_tree.key flow/io_cells.v flow/config.mk $(SDC)))
$(eval $(call stage_key,10_1_patch,$(FLOW_BUILD)/8_finish.key $(FLOW_BUILD)/10_0_synth.key flow/eco_rev.tcl flow/spares.tcl $(FLOW_COMMON)))
$(eval $(call stage_key,10_3_eco,$(FLOW_BUILD)/10_1_patch.key flow/eco.tcl flow/eco_held.tcl flow/sta.tcl $(FLOW_COMMON)))
$(eval $(call stage_key,11_finish,$(FLOW_BUILD)/10_3_eco.key flow/finish.tcl scripts/fill.py $(FLOW_COMMON)))

# patched copy of the RTL, bench, cases and model
$(ECO_TREE)/.applied: $(FLOW_BUILD)/10_0_tree.key
	rm -rf $(ECO_TREE)
	mkdir -p $(ECO_TREE)/model
	cp -r rtl tb tests $(ECO_TREE)/
	cp model/pamir_model.py $(ECO_TREE)/model/
	patch -s -p1 -d $(ECO_TREE) < $(ECO_PATCH)
	touch $@

# synthesis of the patched RTL, the netlist that equiv and rtl compare
$(ECO_NETLIST): $(FLOW_BUILD)/10_0_synth.key $(ECO_TREE)/.applied
	rm -rf $(FLOW_BUILD)/eco_synth
	TMPDIR=/tmp $(ECO_ORFS) VERILOG_FILES="$$(LC_ALL=C ls $(ECO_TREE)/rtl/*.v | tr '\n' ' ') flow/io_cells.v" \
	  synth > $(FLOW_BUILD)/10_0_synth.log 2>&1 || { tail -30 $(FLOW_BUILD)/10_0_synth.log; exit 1; }

# patch and spare clusters on the release 1.0 database
$(FLOW_BUILD)/10_1_patch.odb: $(FLOW_BUILD)/10_1_patch.key $(RELEASE_ODB) $(ECO_NETLIST)
	ECO_NETLIST=$(ECO_NETLIST) $(call openroad_stage,flow/eco_rev.tcl,10_1_patch)

# repair on the patched database, start cells held
# The passes of the release 1.0 flow, with every cell that a pass starts
# from kept as it is: repair may add buffers and diodes but neither resize
# nor move a cell (flow/eco_held.tcl).
define eco_held_pass
	STA_MODE=$(3) STA_CORNER=$(4) ROUTE_ODB=$(FLOW_BUILD)/$(1).odb $(call openroad_stage,flow/sta.tcl,$(1)_sta)
	ECO_INPUT=$(1) ECO_OUTPUT=$(2) ECO_MODE=$(3) ECO_CORNER=$(4) ECO_REPAIR="$(5)" ECO_ANTENNA_ROUNDS=$(6) \
	  $(call openroad_stage,flow/eco_held.tcl,$(2))
endef

$(FLOW_BUILD)/10_3_eco.odb: $(FLOW_BUILD)/10_3_eco.key $(FLOW_BUILD)/10_1_patch.odb flow/sta.tcl
	rm -f $(FLOW_BUILD)/10_1_patch*.spef $(FLOW_BUILD)/10_2_eco_*.spef
	$(call eco_held_pass,10_1_patch,10_2_eco_setup,func,slow,design setup hold,0)
	$(call eco_held_pass,10_2_eco_setup,10_2_eco_shift_slow,shift,slow,hold,0)
	$(call eco_held_pass,10_2_eco_shift_slow,10_2_eco_func_fast,func,fast,hold,0)
	$(call eco_held_pass,10_2_eco_func_fast,10_2_eco_shift_fast,shift,fast,hold,0)
	$(call eco_held_pass,10_2_eco_shift_fast,10_3_eco,func,slow,design setup hold,3)

$(FLOW_BUILD)/10_4_sta.log: $(FLOW_BUILD)/10_3_eco.odb flow/sta.tcl
	rm -f $(FLOW_BUILD)/10_3_eco*.spef
	STA_MODE=func STA_CORNER=slow ROUTE_ODB=$(FLOW_BUILD)/10_3_eco.odb $(call openroad_stage,flow/sta.tcl,10_4_sta_func_slow)
	STA_MODE=func STA_CORNER=fast ROUTE_ODB=$(FLOW_BUILD)/10_3_eco.odb $(call openroad_stage,flow/sta.tcl,10_4_sta_func_fast)
	STA_MODE=shift STA_CORNER=slow ROUTE_ODB=$(FLOW_BUILD)/10_3_eco.odb $(call openroad_stage,flow/sta.tcl,10_4_sta_shift_slow)
	STA_MODE=shift STA_CORNER=fast ROUTE_ODB=$(FLOW_BUILD)/10_3_eco.odb $(call openroad_stage,flow/sta.tcl,10_4_sta_shift_fast)
	grep -h "^func\|^shift" $(FLOW_BUILD)/10_4_sta_*.log > $@
	cat $@

# final database of release 1.1, seal ring, fill and the stream
$(FLOW_BUILD)/11_pamir.gds $(FLOW_BUILD)/11_pamir.odb &: $(FLOW_BUILD)/11_finish.key $(FLOW_BUILD)/10_3_eco.odb
	ROUTE_ODB=$(FLOW_BUILD)/10_3_eco.odb FINISH_NAME=11_pamir $(call openroad_stage,flow/finish.tcl,11_finish)
