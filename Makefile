PROJECT_ROOT := $(CURDIR)
export FLOW_HOME ?= /opt/orfs/flow
export PDK_ROOT ?= /opt/pdk
export FLOW_BUILD := build/flow
# Runs repeat exactly at a fixed thread count. Seven threads let two builds
# run side by side on the 15 cores of the build machine.
THREADS := 7
PYTHON_EXE ?= /opt/eda/bin/python3

ORFS_RESULTS := $(FLOW_BUILD)/orfs/results/ihp-sg13g2/pamir/base
ORFS := $(MAKE) --no-print-directory -f $(FLOW_HOME)/Makefile \
  DESIGN_CONFIG=$(PROJECT_ROOT)/flow/config.mk \
  WORK_HOME=$(PROJECT_ROOT)/$(FLOW_BUILD)/orfs \
  PROJECT_ROOT=$(PROJECT_ROOT) NUM_CORES=$(THREADS)
OPENROAD := openroad -no_init -threads $(THREADS) -exit

RTL := $(sort $(wildcard rtl/*.v))
SDC := $(sort $(wildcard constraints/*.sdc))
FLOW_COMMON := flow/settings.tcl flow/common.tcl $(SDC)

.PHONY: synth floorplan pdn place report-place check-floorplan check-floorplan-fault \
  early ci-flow ci function reset-xcheck table-reset-block table-reset-block-fault model picture FORCE

synth: $(ORFS_RESULTS)/1_synth.odb
floorplan: $(FLOW_BUILD)/3_scan.odb
pdn: $(FLOW_BUILD)/4_pdn.odb
place: $(FLOW_BUILD)/5_3_checks.log

# content keys
# A stage runs again only when the content of its inputs changes. Each key is
# the checksum of its scripts and of the key of the stage before it, and it is
# rewritten only when that checksum changes.
# A make started beside another one in the same build (make signoff runs
# the strict antenna check so) keeps its own temporary file.
define stage_key
$(FLOW_BUILD)/$(1).key: $(2) FORCE
	@mkdir -p $(FLOW_BUILD)
	@new=$$$$(mktemp $$@.XXXXXX) && cat $(2) | md5sum > $$$$new && \
	  if cmp -s $$$$new $$@; then rm -f $$$$new; else mv -f $$$$new $$@; fi
endef

define openroad_stage
	$(OPENROAD) $(1) > $(FLOW_BUILD)/$(2).log 2>&1 || { tail -30 $(FLOW_BUILD)/$(2).log; exit 1; }
endef

$(eval $(call stage_key,1_synth,$(RTL) flow/io_cells.v flow/config.mk $(SDC)))
$(eval $(call stage_key,2_1_floorplan,$(ORFS_RESULTS)/1_2_yosys.v flow/floorplan.tcl $(FLOW_COMMON)))
$(eval $(call stage_key,2_2_macros,$(FLOW_BUILD)/2_1_floorplan.key flow/macros.tcl $(FLOW_COMMON)))
$(eval $(call stage_key,3_scan,$(FLOW_BUILD)/2_2_macros.key flow/scan.tcl $(FLOW_COMMON)))
$(eval $(call stage_key,4_pdn,$(FLOW_BUILD)/3_scan.key flow/pdn.tcl $(FLOW_COMMON)))
$(eval $(call stage_key,5_place,$(FLOW_BUILD)/4_pdn.key flow/place.tcl flow/spares.tcl $(FLOW_COMMON)))

# synthesis
$(ORFS_RESULTS)/1_2_yosys.v $(ORFS_RESULTS)/1_synth.odb &: $(FLOW_BUILD)/1_synth.key
	rm -rf $(FLOW_BUILD)/orfs
	TMPDIR=/tmp $(ORFS) synth > $(FLOW_BUILD)/1_synth.log 2>&1 || { tail -30 $(FLOW_BUILD)/1_synth.log; exit 1; }

# floorplan, macros and scan flops
$(FLOW_BUILD)/2_1_floorplan.odb: $(FLOW_BUILD)/2_1_floorplan.key $(ORFS_RESULTS)/1_synth.odb
	$(call openroad_stage,flow/floorplan.tcl,2_1_floorplan)

$(FLOW_BUILD)/2_2_macros.odb: $(FLOW_BUILD)/2_2_macros.key $(FLOW_BUILD)/2_1_floorplan.odb
	$(call openroad_stage,flow/macros.tcl,2_2_macros)

$(FLOW_BUILD)/3_scan.odb: $(FLOW_BUILD)/3_scan.key $(FLOW_BUILD)/2_2_macros.odb
	$(call openroad_stage,flow/scan.tcl,3_scan)

# power grid
$(FLOW_BUILD)/4_pdn.odb: $(FLOW_BUILD)/4_pdn.key $(FLOW_BUILD)/3_scan.odb
	$(call openroad_stage,flow/pdn.tcl,4_pdn)

# global placement, repair and legalization, then the flow's own checks
$(FLOW_BUILD)/5_2_place.odb: $(FLOW_BUILD)/5_place.key $(FLOW_BUILD)/4_pdn.odb
	$(call openroad_stage,flow/place.tcl,5_place)

$(FLOW_BUILD)/5_3_checks.log: $(FLOW_BUILD)/5_2_place.odb flow/checks.tcl
	MODE=func $(call openroad_stage,flow/checks.tcl,5_3_checks_func)
	MODE=shift $(call openroad_stage,flow/checks.tcl,5_3_checks_shift)
	cat $(FLOW_BUILD)/5_3_checks_func.log $(FLOW_BUILD)/5_3_checks_shift.log > $@

report-place: $(FLOW_BUILD)/5_2_place.odb
	$(call openroad_stage,flow/report_place.tcl,5_4_report)
	@grep -E "^(worst slack|tns)" $(FLOW_BUILD)/5_4_report.log

# floorplan and scan targets on the placed design
check-floorplan: $(FLOW_BUILD)/5_2_place.odb
	ODB=$(FLOW_BUILD)/5_2_place.odb $(OPENROAD) scripts/check_floorplan.tcl

# The check must reject a placed design with a flipped bank and a stray
# interface flop.
check-floorplan-fault: $(FLOW_BUILD)/5_2_place.odb
	$(OPENROAD) tests/cases/floorplan_fault.tcl > $(FLOW_BUILD)/floorplan_fault.log 2>&1
	@if ODB=$(FLOW_BUILD)/floorplan_fault.odb $(OPENROAD) scripts/check_floorplan.tcl \
	    > $(FLOW_BUILD)/check_floorplan_fault.log 2>&1; then \
	  echo "check_floorplan passed a damaged design"; exit 1; \
	else \
	  grep FAIL $(FLOW_BUILD)/check_floorplan_fault.log; \
	fi

early: $(FLOW_BUILD)/5_2_place.odb $(IO_PHYSICAL_LIB)
	signoff run signoff/pamir.toml --early $(FLOW_BUILD)/5_2_place.odb --out build/signoff/early -j $(THREADS)

# spare clusters and REV tie pairs on the placed design, with their faults
.PHONY: spares-placed
spares-placed: $(FLOW_BUILD)/5_2_place.odb
	$(MAKE) --no-print-directory check-spares-fault check-rev-ties-fault ODB=$(FLOW_BUILD)/5_2_place.odb

# soft resets against the registers that they keep, on the placed design,
# with the fault
.PHONY: reset-paths-placed
reset-paths-placed: $(FLOW_BUILD)/5_2_place.odb
	ODB=$(FLOW_BUILD)/5_2_place.odb REPORT_NAME=placed $(OPENROAD) scripts/reset_paths.tcl
	$(MAKE) --no-print-directory reset-paths-fault RESET_PATHS_ODB=$(FLOW_BUILD)/5_2_place.odb

ci-flow: place early check-floorplan check-floorplan-fault spares-placed check-chains-placed scan-shift-placed chains-fault \
  reset-paths-placed

# Liberty of the kit's physical-only I/O cells (corner and fillers), which
# every sign-off run reads ($io_physical in signoff/pamir.toml), written at
# run time from the kit's dummy I/O Liberty without the pads that each
# corner's own I/O Liberty defines.
IO_LIB_DIR := $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_io/lib
IO_PHYSICAL_LIB := build/lib/sg13g2_io_physical.lib

$(IO_PHYSICAL_LIB): scripts/io_physical_lib.py
	python3 scripts/io_physical_lib.py $(IO_LIB_DIR)/sg13g2_io_dummy.lib $@ \
	  $(addprefix $(IO_LIB_DIR)/,sg13g2_io_slow_1p08V_3p0V_125C.lib sg13g2_io_typ_1p2V_3p3V_25C.lib \
	  sg13g2_io_fast_1p32V_3p6V_m40C.lib)

# function: bench, coverage and mutants on the RTL
function: $(IO_PHYSICAL_LIB)
	signoff run signoff/pamir.toml --only lock,design,bench,coverage,mutants --out build/signoff/function -j $(THREADS)

# four-state reset simulation
reset-xcheck:
	scripts/reset_xcheck.sh

# replica table commands around the datapath reset, at block level
table-reset-block:
	scripts/table_reset_block.sh

# Release 2.0's replica_table, kept under tests/faults, given a stub
# dp_reset_request input, must fail in the bench itself and not in the build.
TABLE_20 := build/table_reset_block/release_2_0

table-reset-block-fault:
	mkdir -p $(TABLE_20)
	sed 's/^  input  *rst_dp_n,$$/&\n  input              dp_reset_request,/' tests/faults/replica_table_2_0.v > $(TABLE_20)/replica_table.v
	grep -q dp_reset_request $(TABLE_20)/replica_table.v
	@if scripts/table_reset_block.sh --table $(TABLE_20)/replica_table.v --out $(TABLE_20) \
	    > $(TABLE_20)/fault.log 2>&1; then \
	  echo "table_reset_block passed release 2.0's replica_table"; exit 1; \
	fi
	@grep "^TABLE RESET BLOCK FAIL" $(TABLE_20)/fault.log || { tail -5 $(TABLE_20)/fault.log; exit 1; }

# protocol models, outside CI
model:
	model/murphi/run.sh

ci: function reset-xcheck table-reset-block table-reset-block-fault mutant-proved mutant-equiv-fault bench-directed rtl-faults ci-flow \
  antenna-strict-fault tm2-wide-spacing-fault liberty-duplicates liberty-duplicates-fault

-include flow/backend.mk
include tests/rules.mk

# directed cases beside the sign-off bench, whose twelve runs are all taken
.PHONY: bench-directed
bench-directed:
	scripts/bench_case.sh build/bench_directed late_cancel
	scripts/bench_case.sh build/bench_directed table_after_reset

# equivalence proofs of mutants that no output can show, with the fault case
# that must fail
# bank_read has no verdict yet, so mutant-equiv fails and CI runs the other
# four alone.
MUTANT_PROVED := read_reset cancel_last max_estimate result_slot
MUTANT_PROOFS := $(MUTANT_PROVED) bank_read

.PHONY: mutant-equiv mutant-proved mutant-equiv-fault
mutant-equiv:
	@for case in $(MUTANT_PROOFS); do scripts/mutant_equiv.sh tests/formal/$$case.patch || exit 1; done

mutant-proved:
	@for case in $(MUTANT_PROVED); do scripts/mutant_equiv.sh tests/formal/$$case.patch || exit 1; done

# the fault case must end in a counterexample, not in a pass or no verdict
mutant-equiv-fault:
	@scripts/mutant_equiv.sh tests/formal/read_reset_shift.patch 2>&1 | tee build/mutant_equiv_fault.log; \
	grep -q "FAIL, an output differs" build/mutant_equiv_fault.log || \
	  { echo "mutant_equiv did not show the fault case's difference"; exit 1; }

# layout picture for the README, from the placed database
picture: $(FLOW_BUILD)/5_2_place.odb scripts/layout_picture.py
	mkdir -p build/picture
	ODB=$(FLOW_BUILD)/5_2_place.odb DEF=build/picture/placed.def $(OPENROAD) scripts/write_def.tcl > build/picture/def.log 2>&1
	$(PYTHON_EXE) scripts/layout_picture.py build/picture/placed.def doc/images/placed.png 480
