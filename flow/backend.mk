.PHONY: chains cts route eco sta gds clock-report clock-report-fault clock-slew-fault cts-check cts-check-fault

chains: $(FLOW_BUILD)/5_5_chains.odb
cts: $(FLOW_BUILD)/6_3_cts_shift.odb
route: $(FLOW_BUILD)/7_3_route.odb
eco: $(FLOW_BUILD)/7_6_antenna.odb
sta: $(FLOW_BUILD)/7_7_sta.log
gds: $(FLOW_BUILD)/8_pamir.gds

$(eval $(call stage_key,5_5_chains,$(FLOW_BUILD)/5_place.key flow/chains.tcl $(FLOW_COMMON)))
$(eval $(call stage_key,6_cts,$(FLOW_BUILD)/5_5_chains.key flow/cts.tcl $(FLOW_COMMON)))
$(eval $(call stage_key,7_route,$(FLOW_BUILD)/6_cts.key flow/route.tcl flow/clock_ndr.tcl $(FLOW_COMMON)))
$(eval $(call stage_key,7_eco,$(FLOW_BUILD)/7_route.key flow/eco.tcl flow/sta.tcl $(FLOW_COMMON)))
$(eval $(call stage_key,7_6_antenna,$(FLOW_BUILD)/7_eco.key flow/antenna_fix.tcl $(FLOW_COMMON)))
$(eval $(call stage_key,8_finish,$(FLOW_BUILD)/7_6_antenna.key flow/finish.tcl scripts/fill.py $(FLOW_COMMON)))

# scan chains by location
$(FLOW_BUILD)/5_5_chains.odb: $(FLOW_BUILD)/5_5_chains.key $(FLOW_BUILD)/5_2_place.odb
	$(call openroad_stage,flow/chains.tcl,5_5_chains)

# clock tree, then hold at the fast corner in each mode
$(FLOW_BUILD)/6_3_cts_shift.odb: $(FLOW_BUILD)/6_cts.key $(FLOW_BUILD)/5_5_chains.odb
	CTS_PASS=tree $(call openroad_stage,flow/cts.tcl,6_1_cts)
	CTS_PASS=fast $(call openroad_stage,flow/cts.tcl,6_2_cts_fast)
	CTS_PASS=shift $(call openroad_stage,flow/cts.tcl,6_3_cts_shift)

# global route, antennas, detailed route
$(FLOW_BUILD)/7_3_route.odb: $(FLOW_BUILD)/7_route.key $(FLOW_BUILD)/6_3_cts_shift.odb
	$(call openroad_stage,flow/route.tcl,7_route)

# repair on the routed database, one mode and corner a session
# Each pass extracts the database that it starts from in a session of its
# own. Setup, slew and capacitance are repaired at the slow corner with
# maximum RC first, then hold in each mode and corner, and the slow pass is
# repeated to take up what the hold buffers moved.
define eco_pass
	STA_MODE=$(3) STA_CORNER=$(4) ROUTE_ODB=$(FLOW_BUILD)/$(1).odb $(call openroad_stage,flow/sta.tcl,$(1)_sta)
	ECO_INPUT=$(1) ECO_OUTPUT=$(2) ECO_MODE=$(3) ECO_CORNER=$(4) ECO_REPAIR="$(5)" ECO_ANTENNA_ROUNDS=$(6) \
	  $(call openroad_stage,flow/eco.tcl,$(2))
endef

$(FLOW_BUILD)/7_6_eco.odb: $(FLOW_BUILD)/7_eco.key $(FLOW_BUILD)/7_3_route.odb flow/sta.tcl
	rm -f $(FLOW_BUILD)/7_3_route*.spef $(FLOW_BUILD)/7_5_eco_*.spef
	$(call eco_pass,7_3_route,7_5_eco_setup,func,slow,design setup hold,0)
	$(call eco_pass,7_5_eco_setup,7_5_eco_shift_slow,shift,slow,hold,0)
	$(call eco_pass,7_5_eco_shift_slow,7_5_eco_func_fast,func,fast,hold,0)
	$(call eco_pass,7_5_eco_func_fast,7_5_eco_shift_fast,shift,fast,hold,0)
	STA_MODE=func STA_CORNER=slow ROUTE_ODB=$(FLOW_BUILD)/7_5_eco_shift_fast.odb \
	  $(call openroad_stage,flow/sta.tcl,7_5_eco_shift_fast_sta)
	ECO_INPUT=7_5_eco_shift_fast ECO_OUTPUT=7_6_eco ECO_MODE=func ECO_CORNER=slow ECO_REPAIR="design setup hold" \
	  ECO_ANTENNA_ROUNDS=3 $(OPENROAD) flow/eco.tcl > $(FLOW_BUILD)/7_6_eco.log 2>&1 || \
	  grep "^eco 7_6_eco: 0 DRC markers, [1-9][0-9]* antenna nets after 3 antenna rounds" $(FLOW_BUILD)/7_6_eco.log || \
	  { tail -30 $(FLOW_BUILD)/7_6_eco.log; exit 1; }

# Gates that the last pass leaves over the antenna limit are mended by the
# next stage, which fails if any is left.
$(FLOW_BUILD)/7_6_antenna.odb: $(FLOW_BUILD)/7_6_antenna.key $(FLOW_BUILD)/7_6_eco.odb
	$(call openroad_stage,flow/antenna_fix.tcl,7_6_antenna)

# timing of the final database, one corner and mode a session
$(FLOW_BUILD)/7_7_sta.log: $(FLOW_BUILD)/7_6_antenna.odb flow/sta.tcl
	rm -f $(FLOW_BUILD)/7_6_antenna*.spef
	STA_MODE=func STA_CORNER=slow ROUTE_ODB=$(FLOW_BUILD)/7_6_antenna.odb $(call openroad_stage,flow/sta.tcl,7_7_sta_func_slow)
	STA_MODE=func STA_CORNER=fast ROUTE_ODB=$(FLOW_BUILD)/7_6_antenna.odb $(call openroad_stage,flow/sta.tcl,7_7_sta_func_fast)
	STA_MODE=shift STA_CORNER=slow ROUTE_ODB=$(FLOW_BUILD)/7_6_antenna.odb $(call openroad_stage,flow/sta.tcl,7_7_sta_shift_slow)
	STA_MODE=shift STA_CORNER=fast ROUTE_ODB=$(FLOW_BUILD)/7_6_antenna.odb $(call openroad_stage,flow/sta.tcl,7_7_sta_shift_fast)
	grep -h "^func\|^shift" $(FLOW_BUILD)/7_7_sta_*.log > $@
	cat $@

# final database, seal ring, metal fill and the stream
$(FLOW_BUILD)/8_pamir.gds $(FLOW_BUILD)/8_pamir.odb &: $(FLOW_BUILD)/8_finish.key $(FLOW_BUILD)/7_6_antenna.odb
	ROUTE_ODB=$(FLOW_BUILD)/7_6_antenna.odb $(call openroad_stage,flow/finish.tcl,8_finish)

# The tree stage's own checks (leaf bounds, fanout, SRAM clocks below a
# register clock gate) on the finished tree, and their run on a copy with
# one SRAM clock pin moved below a gate, which must fail for that alone.
cts-check: $(FLOW_BUILD)/6_3_cts_shift.odb
	CTS_PASS=check CTS_ODB=$(FLOW_BUILD)/6_3_cts_shift.odb $(OPENROAD) flow/cts.tcl

cts-check-fault: $(FLOW_BUILD)/6_3_cts_shift.odb
	ODB=$(FLOW_BUILD)/6_3_cts_shift.odb FAULT_ODB=$(FLOW_BUILD)/cts_check_fault.odb \
	  $(OPENROAD) tests/cases/sram_clock_fault.tcl > $(FLOW_BUILD)/cts_check_fault_case.log 2>&1 || \
	  { tail -5 $(FLOW_BUILD)/cts_check_fault_case.log; exit 1; }
	@if CTS_PASS=check CTS_ODB=$(FLOW_BUILD)/cts_check_fault.odb $(OPENROAD) flow/cts.tcl \
	    > $(FLOW_BUILD)/cts_check_fault.log 2>&1; then \
	  echo "the tree check passed an SRAM clock below a clock gate"; exit 1; fi
	@grep "^FAIL sram clock .* below clock gate" $(FLOW_BUILD)/cts_check_fault.log && \
	  ! grep "^FAIL" $(FLOW_BUILD)/cts_check_fault.log | grep -v "^FAIL sram clock .* below clock gate" || \
	  { echo "the tree check failed for another reason"; tail -5 $(FLOW_BUILD)/cts_check_fault.log; exit 1; }

# insertion delay and skew per clock at both corners
clock-report: $(FLOW_BUILD)/6_3_cts_shift.odb
	CORNER=slow ODB=$(FLOW_BUILD)/6_3_cts_shift.odb $(OPENROAD) scripts/clock_report.tcl
	CORNER=fast ODB=$(FLOW_BUILD)/6_3_cts_shift.odb $(OPENROAD) scripts/clock_report.tcl

# The report must reject an RXCLK tree held to limits that it cannot meet.
clock-report-fault: $(FLOW_BUILD)/6_3_cts_shift.odb
	@if CLOCK_LIMITS="RXCLK 1.0 0.1" ODB=$(FLOW_BUILD)/6_3_cts_shift.odb \
	    $(OPENROAD) scripts/clock_report.tcl > $(FLOW_BUILD)/clock_report_fault.log 2>&1; then \
	  echo "clock_report passed RXCLK at 1.0 ns and 0.1 ns"; exit 1; \
	fi
	@grep "FAIL RXCLK" $(FLOW_BUILD)/clock_report_fault.log || \
	  { echo "clock_report failed for another reason"; tail -5 $(FLOW_BUILD)/clock_report_fault.log; exit 1; }

# The typical-corner report must reject clock pins held to 40 ps of slew.
clock-slew-fault: $(FLOW_BUILD)/6_3_cts_shift.odb
	@if CLOCK_SLEW=40 CORNER=typ ODB=$(FLOW_BUILD)/6_3_cts_shift.odb \
	    $(OPENROAD) scripts/clock_report.tcl > $(FLOW_BUILD)/clock_slew_fault.log 2>&1; then \
	  echo "clock_report passed a clock-pin slew limit of 40 ps"; exit 1; \
	fi
	@grep "FAIL slew" $(FLOW_BUILD)/clock_slew_fault.log || \
	  { echo "clock_report failed for another reason"; tail -5 $(FLOW_BUILD)/clock_slew_fault.log; exit 1; }

# sign-off
# signoff judges the final database and GDS. The project's own reports then
# read its extracted parasitics and supply currents. Every own report runs
# even after another has failed, and the target fails if any did. The strict
# antenna check runs beside them, since it takes over an hour on the chip.
SIGNOFF_OUT := build/signoff/pamir
FINAL_ODB := $(FLOW_BUILD)/8_pamir.odb
FINAL_GDS := $(FLOW_BUILD)/8_pamir.gds
STA_LOG := $(FLOW_BUILD)/7_7_sta.log
VIEWS := $(FLOW_BUILD)/views
OWN_REPORTS := clock-report-final lane-report utilization check-chains scan-shift current-density views pad-order \
  check-spares check-rev-ties path-wall reset-paths tm2-wide-spacing liberty-duplicates

# The views and the own reports read the parasitics that signoff extracts.
# A run of the parasitics check alone, in a folder of its own, writes them
# ahead of the full run, so that the views exist when the full run compares
# them with their committed copies under handoff/ ([[rebuilt]]).
SIGNOFF_EXTRACT := build/signoff/extract
SIGNOFF_SPEF := $(SIGNOFF_EXTRACT)/parasitics
SPEF_FILES := $(addprefix $(SIGNOFF_SPEF)/,slow_1p08V_125C.spef fast_1p32V_m40C.spef typ_1p20V_25C.spef)

$(SPEF_FILES) &: $(FINAL_GDS) $(FINAL_ODB) $(IO_PHYSICAL_LIB)
	@mkdir -p build/signoff
	signoff run signoff/pamir.toml --only parasitics --out $(SIGNOFF_EXTRACT) -j $(THREADS) > build/signoff/extract.log 2>&1 || \
	  { tail -20 build/signoff/extract.log; exit 1; }
	@tail -1 build/signoff/extract.log
	@for f in $(SPEF_FILES); do test -s $$f || { echo "$$f is missing after the extraction run"; exit 1; }; done

.PHONY: signoff signoff-run extract $(OWN_REPORTS) reset-paths-fault

extract: $(SPEF_FILES)

# The lane report and the pad order are written ahead of the full run too,
# since it compares them with their committed copies.
signoff: $(FINAL_GDS) $(STA_LOG) $(VIEWS)/check.log $(IO_PHYSICAL_LIB)
	@mkdir -p build/signoff
	@failed=""; \
	$(MAKE) --no-print-directory antenna-strict > build/signoff/antenna-strict.log 2>&1 & antenna=$$!; \
	for report in lane-report pad-order; do \
	  $(MAKE) --no-print-directory $$report > build/signoff/$$report.log 2>&1 || failed="$$failed $$report"; \
	  tail -3 build/signoff/$$report.log; \
	done; \
	signoff run signoff/pamir.toml -j $(THREADS) $(SIGNOFF_FLAGS) > build/signoff/pamir.log 2>&1 || failed="$$failed signoff"; \
	tail -1 build/signoff/pamir.log; \
	for report in $(filter-out lane-report pad-order,$(OWN_REPORTS)) reset-xcheck; do \
	  $(MAKE) --no-print-directory $$report > build/signoff/$$report.log 2>&1 || failed="$$failed $$report"; \
	  tail -3 build/signoff/$$report.log; \
	done; \
	wait $$antenna || failed="$$failed antenna-strict"; \
	tail -3 build/signoff/antenna-strict.log; \
	if [ -n "$$failed" ]; then echo "failed:$$failed"; exit 1; fi

# SIGNOFF_FLAGS=--record renews runs/signoff.csv after a change that moves
# the main figures.
SIGNOFF_FLAGS ?=
signoff-run: $(FINAL_GDS) $(VIEWS)/check.log $(IO_PHYSICAL_LIB)
	mkdir -p build/signoff
	signoff run signoff/pamir.toml -j $(THREADS) $(SIGNOFF_FLAGS) > build/signoff/pamir.log 2>&1; \
	  status=$$?; tail -1 build/signoff/pamir.log; exit $$status

clock-report-final:
	CORNER=slow ODB=$(FINAL_ODB) SPEF=$(SIGNOFF_SPEF)/slow_1p08V_125C.spef $(OPENROAD) scripts/clock_report.tcl
	CORNER=fast ODB=$(FINAL_ODB) SPEF=$(SIGNOFF_SPEF)/fast_1p32V_m40C.spef $(OPENROAD) scripts/clock_report.tcl
	CORNER=typ ODB=$(FINAL_ODB) SPEF=$(SIGNOFF_SPEF)/typ_1p20V_25C.spef $(OPENROAD) scripts/clock_report.tcl

lane-report:
	CORNER=slow MODE=func ODB=$(FINAL_ODB) SPEF=$(SIGNOFF_SPEF)/slow_1p08V_125C.spef REPORT=build/handoff/lanes_slow.txt \
	  $(OPENROAD) scripts/lane_report.tcl
	CORNER=fast MODE=func ODB=$(FINAL_ODB) SPEF=$(SIGNOFF_SPEF)/fast_1p32V_m40C.spef REPORT=build/handoff/lanes_fast.txt \
	  $(OPENROAD) scripts/lane_report.tcl

utilization:
	ODB=$(FINAL_ODB) FLOORPLAN_ODB=$(FLOW_BUILD)/2_1_floorplan.odb $(OPENROAD) scripts/utilization.tcl

check-chains:
	ODB=$(FINAL_ODB) $(OPENROAD) scripts/check_chains.tcl

scan-shift:
	ODB=$(FINAL_ODB) SCAN_SHIFT_DIR=$(FLOW_BUILD)/scan_shift_final scripts/scan_shift.sh

# chains on the placed design, for CI
.PHONY: check-chains-placed scan-shift-placed chains-fault

check-chains-placed: $(FLOW_BUILD)/5_5_chains.odb
	ODB=$(FLOW_BUILD)/5_5_chains.odb $(OPENROAD) scripts/check_chains.tcl > $(FLOW_BUILD)/check_chains.log 2>&1 || \
	  { grep FAIL $(FLOW_BUILD)/check_chains.log; exit 1; }
	@grep "^chain" $(FLOW_BUILD)/check_chains.log

scan-shift-placed: $(FLOW_BUILD)/5_5_chains.odb
	ODB=$(FLOW_BUILD)/5_5_chains.odb SCAN_SHIFT_DIR=$(FLOW_BUILD)/scan_shift scripts/scan_shift.sh

# Both checks must reject a chain database with swapped chain ends, a
# bypassed lockup, a split synchronizer and a cut scan enable.
chains-fault: check-chains-placed
	$(OPENROAD) tests/cases/chain_fault.tcl > $(FLOW_BUILD)/chain_fault.log 2>&1
	@if ODB=$(FLOW_BUILD)/chain_fault.odb $(OPENROAD) scripts/check_chains.tcl \
	    > $(FLOW_BUILD)/check_chains_fault.log 2>&1; then \
	  echo "check_chains passed a damaged design"; exit 1; \
	else \
	  grep FAIL $(FLOW_BUILD)/check_chains_fault.log; \
	fi
	@lengths=$$(sed -n 's/^chain *[0-9]*:.* \([0-9]*\) shift cycles.*/\1/p' $(FLOW_BUILD)/check_chains.log | tr '\n' ' '); \
	if CHAIN_LENGTHS="$$lengths" ODB=$(FLOW_BUILD)/chain_fault.odb SCAN_SHIFT_DIR=$(FLOW_BUILD)/scan_shift_fault \
	    scripts/scan_shift.sh > $(FLOW_BUILD)/scan_shift_fault.log 2>&1; then \
	  echo "scan_shift passed a damaged design"; exit 1; \
	else \
	  grep -E "^(chain .*bits checked|FAIL)" $(FLOW_BUILD)/scan_shift_fault.log; \
	fi

current-density:
	$(PYTHON_EXE) scripts/current_density.py $(SIGNOFF_OUT)

# soft resets against the registers that they keep
reset-paths:
	CORNER=slow SPEF=$(SIGNOFF_SPEF)/slow_1p08V_125C.spef REPORT_NAME=final_slow ODB=$(FINAL_ODB) \
	  $(OPENROAD) scripts/reset_paths.tcl
	CORNER=fast SPEF=$(SIGNOFF_SPEF)/fast_1p32V_m40C.spef REPORT_NAME=final_fast ODB=$(FINAL_ODB) \
	  $(OPENROAD) scripts/reset_paths.tcl

# The check must reject the design with the core reset's request taken
# from CTRL.enable, which holds none of its masks, and fail for that alone.
RESET_PATHS_ODB ?= $(FINAL_ODB)

reset-paths-fault:
	@if RESET_HOLDS="core {u_core/u_spi_regs/ctrl[3]}" REPORT_NAME=fault ODB=$(RESET_PATHS_ODB) \
	    $(OPENROAD) scripts/reset_paths.tcl > $(FLOW_BUILD)/reset_paths_fault.log 2>&1; then \
	  echo "reset_paths passed the core reset held by CTRL.enable"; exit 1; fi
	@grep -m 3 "^FAIL core: .* takes data from a register that the reset clears at an untimed moment" \
	    $(FLOW_BUILD)/reset_paths_fault.log && \
	  ! grep "^FAIL" $(FLOW_BUILD)/reset_paths_fault.log | grep -v "^FAIL core: .* takes data from a register that the reset clears" || \
	  { echo "reset_paths failed for another reason"; tail -5 $(FLOW_BUILD)/reset_paths_fault.log; exit 1; }

# power breakdown
# Not an own report: it judges nothing and writes the tables of a power
# record from a finished sign-off run.
.PHONY: power-breakdown
power-breakdown:
	python3 scripts/power_breakdown.py $(SIGNOFF_OUT) -o $(FLOW_BUILD)/power_breakdown.rst

# fault tests
# Each own report must fail on a bad input: a tightened limit or a damaged
# copy of its input.
OWN_FAULTS := lane-report-fault utilization-fault current-density-fault

.PHONY: own-faults $(OWN_FAULTS)

own-faults: clock-report-fault clock-slew-fault $(OWN_FAULTS) views-fault views-tx-fault pad-order-fault known-risks-fault \
  antenna-strict-fault check-spares-fault check-rev-ties-fault cts-check-fault reset-paths-fault \
  tm2-wide-spacing-fault liberty-duplicates-fault

# The report must reject TX lanes held to no skew at all, and fail for that alone.
lane-report-fault:
	@if LANE_LIMITS="tx 0.0" CORNER=slow MODE=func ODB=$(FINAL_ODB) SPEF=$(SIGNOFF_SPEF)/slow_1p08V_125C.spef \
	    REPORT=$(FLOW_BUILD)/lane_report_fault.txt $(OPENROAD) scripts/lane_report.tcl > $(FLOW_BUILD)/lane_report_fault.log 2>&1; then \
	  echo "lane_report passed a TX skew limit of 0 ns"; exit 1; fi
	@grep "^FAIL tx" $(FLOW_BUILD)/lane_report_fault.txt && ! grep "^FAIL" $(FLOW_BUILD)/lane_report_fault.txt | grep -v "^FAIL tx" || \
	  { echo "lane_report failed for another reason"; tail -5 $(FLOW_BUILD)/lane_report_fault.log; exit 1; }

# The check must reject a core grown by two rows and sixteen sites, half a
# point under the target, which rounding to rows and sites cannot give.
utilization-fault:
	ODB=$(FINAL_ODB) FAULT_ODB=$(FLOW_BUILD)/utilization_fault.odb $(OPENROAD) tests/cases/utilization_fault.tcl \
	  > $(FLOW_BUILD)/utilization_fault_case.log 2>&1 || { tail -5 $(FLOW_BUILD)/utilization_fault_case.log; exit 1; }
	@if ODB=$(FLOW_BUILD)/utilization_fault.odb FLOORPLAN_ODB=$(FLOW_BUILD)/2_1_floorplan.odb \
	    $(OPENROAD) scripts/utilization.tcl > $(FLOW_BUILD)/utilization_fault.log 2>&1; then \
	  echo "utilization passed a core grown by two rows and sixteen sites"; exit 1; fi
	@grep "FAIL utilization" $(FLOW_BUILD)/utilization_fault.log && ! grep "FAIL core" $(FLOW_BUILD)/utilization_fault.log || \
	  { echo "utilization failed for another reason"; tail -5 $(FLOW_BUILD)/utilization_fault.log; exit 1; }

current-density-fault:
	@if $(PYTHON_EXE) scripts/current_density.py $(SIGNOFF_OUT) --limit-scale 0.01 \
	    > $(FLOW_BUILD)/current_density_fault.log 2>&1; then \
	  echo "current_density passed at 1% of the limits"; exit 1; fi
	@grep "over the limit" $(FLOW_BUILD)/current_density_fault.log || \
	  { echo "current_density failed for another reason"; tail -5 $(FLOW_BUILD)/current_density_fault.log; exit 1; }

# hand-off views
# One session for each corner and mode, the shift mode for its constraints
# only. The views are read back before the target is complete.
VIEW_FILES := $(addprefix $(VIEWS)/pamir_chip,.lef .v _pg.v .gds _func.sdc _shift.sdc \
  _slow.lib _fast.lib _slow.spef _fast.spef) $(VIEWS)/pamir_tx_outputs_slow.txt $(VIEWS)/pamir_tx_outputs_fast.txt

.PHONY: views views-fault views-tx-fault

views: $(VIEWS)/check.log

$(VIEW_FILES) &: $(FINAL_GDS) $(FINAL_ODB) \
    $(SIGNOFF_SPEF)/slow_1p08V_125C.spef $(SIGNOFF_SPEF)/fast_1p32V_m40C.spef flow/views.tcl $(FLOW_COMMON)
	ODB=$(FINAL_ODB) VIEW_CORNER=slow VIEW_MODE=func SPEF=$(SIGNOFF_SPEF)/slow_1p08V_125C.spef \
	  $(call openroad_stage,flow/views.tcl,9_views_func_slow)
	ODB=$(FINAL_ODB) VIEW_CORNER=fast VIEW_MODE=func SPEF=$(SIGNOFF_SPEF)/fast_1p32V_m40C.spef \
	  $(call openroad_stage,flow/views.tcl,9_views_func_fast)
	ODB=$(FINAL_ODB) VIEW_CORNER=slow VIEW_MODE=shift SPEF=$(SIGNOFF_SPEF)/slow_1p08V_125C.spef \
	  $(call openroad_stage,flow/views.tcl,9_views_shift_slow)

$(VIEWS)/check.log: $(VIEW_FILES) scripts/check_views.tcl
	VIEW_MODE=func $(call openroad_stage,scripts/check_views.tcl,9_views_check_func)
	VIEW_MODE=shift $(call openroad_stage,scripts/check_views.tcl,9_views_check_shift)
	grep -h "^PASS\|^FAIL" $(FLOW_BUILD)/9_views_check_func.log $(FLOW_BUILD)/9_views_check_shift.log > $@

# The check must reject a timing model that is cut short.
views-fault: $(VIEWS)/check.log
	rm -rf build/views_test
	mkdir -p build/views_test
	ln -s $(addprefix $(CURDIR)/,$(VIEW_FILES)) build/views_test/
	rm build/views_test/pamir_chip_slow.lib
	head -c 10000 $(VIEWS)/pamir_chip_slow.lib > build/views_test/pamir_chip_slow.lib
	@if VIEW_DIR=build/views_test VIEW_MODE=func $(OPENROAD) scripts/check_views.tcl \
	    > $(FLOW_BUILD)/views_fault.log 2>&1; then \
	  echo "check_views passed a truncated timing model"; exit 1; fi
	@grep "FAIL pamir_chip_slow.lib" $(FLOW_BUILD)/views_fault.log || \
	  { echo "check_views failed for another reason"; tail -5 $(FLOW_BUILD)/views_fault.log; exit 1; }

# The check must reject a TX table that lacks a pin.
views-tx-fault: $(VIEWS)/check.log
	rm -rf build/views_tx_test
	mkdir -p build/views_tx_test
	ln -s $(addprefix $(CURDIR)/,$(VIEW_FILES)) build/views_tx_test/
	rm build/views_tx_test/pamir_tx_outputs_slow.txt
	grep -v '^tx_b_data\[3\] ' $(VIEWS)/pamir_tx_outputs_slow.txt > build/views_tx_test/pamir_tx_outputs_slow.txt
	@if VIEW_DIR=build/views_tx_test VIEW_MODE=func $(OPENROAD) scripts/check_views.tcl \
	    > $(FLOW_BUILD)/views_tx_fault.log 2>&1; then \
	  echo "check_views passed a TX table without tx_b_data[3]"; exit 1; fi
	@grep "FAIL pamir_tx_outputs_slow.txt: no row for tx_b_data\[3\]" $(FLOW_BUILD)/views_tx_fault.log || \
	  { echo "check_views failed for another reason"; tail -5 $(FLOW_BUILD)/views_tx_fault.log; exit 1; }

# hand-off
# The pad order is checked against the pin list and the pad order of the
# documents, the lanes against their budgets, and the checksums come last.
HANDOFF := build/handoff

.PHONY: handoff pad-order pad-order-fault

handoff: views pad-order lane-report
	VIEW_DIR=$(VIEWS) HANDOFF_DIR=$(HANDOFF) scripts/checksums.sh

# Committed copies of the views and reports that a receiving team reads as
# text, renewed from a release run. signoff compares each with the one that
# its run built ([[rebuilt]] in signoff/pamir.toml); the checksums are the
# release run's record and are not compared.
COMMITTED_HANDOFF := $(addprefix $(VIEWS)/,pamir_chip.lef pamir_chip_slow.lib pamir_chip_fast.lib \
  pamir_chip_func.sdc pamir_chip_shift.sdc pamir_tx_outputs_slow.txt pamir_tx_outputs_fast.txt) \
  $(addprefix $(HANDOFF)/,lanes_slow.txt lanes_fast.txt pad_order.csv checksums.txt)

.PHONY: handoff-update
handoff-update: handoff
	mkdir -p handoff
	cp $(COMMITTED_HANDOFF) handoff/

pad-order: $(FINAL_ODB)
	PAD_ORDER_DIR=$(HANDOFF) ODB=$(FINAL_ODB) $(OPENROAD) scripts/pad_order.tcl

# The check must reject a pin list that gives rst_n as an output and a pad
# order with tx_clk and tx_b_sob swapped.
pad-order-fault: $(FINAL_ODB)
	mkdir -p build/pads
	sed '/^   \* - ``rst_n``$$/,+1 s/^     - in$$/     - out/' doc/interface.rst > build/pads/interface_fault.rst
	sed '/^   \* - 10$$/,+1 s/``tx_clk``/``tx_b_sob``/; /^   \* - 11$$/,+1 s/``tx_b_sob``/``tx_clk``/' \
	  doc/integration.rst > build/pads/integration_fault.rst
	@if cmp -s doc/interface.rst build/pads/interface_fault.rst || \
	    cmp -s doc/integration.rst build/pads/integration_fault.rst; then \
	  echo "a damaged copy is the same as its source"; exit 1; fi
	@if PIN_LIST=build/pads/interface_fault.rst PAD_ORDER_DIR=build/pads/fault ODB=$(FINAL_ODB) \
	    $(OPENROAD) scripts/pad_order.tcl > build/pads/pin_list_fault.log 2>&1; then \
	  echo "pad_order passed a pin list with rst_n as an output"; exit 1; fi
	@grep "FAIL rst_n is output in the pin list" build/pads/pin_list_fault.log || \
	  { echo "pad_order failed for another reason"; tail -5 build/pads/pin_list_fault.log; exit 1; }
	@if PAD_ORDER_LIST=build/pads/integration_fault.rst PAD_ORDER_DIR=build/pads/fault ODB=$(FINAL_ODB) \
	    $(OPENROAD) scripts/pad_order.tcl > build/pads/pad_order_fault.log 2>&1; then \
	  echo "pad_order passed a pad order with tx_clk and tx_b_sob swapped"; exit 1; fi
	@grep "FAIL east side position 10" build/pads/pad_order_fault.log || \
	  { echo "pad_order failed for another reason"; tail -5 build/pads/pad_order_fault.log; exit 1; }

# known risks
# SRAM insertion, interface flops, routing use and the write-back assertion,
# at both corners even if the first fails
.PHONY: known-risks known-risks-fault

known-risks:
	CORNER=slow MODE=func ODB=$(FINAL_ODB) SPEF=$(SIGNOFF_SPEF)/slow_1p08V_125C.spef $(OPENROAD) scripts/known_risks.tcl; \
	  slow=$$?; \
	  CORNER=fast MODE=func ODB=$(FINAL_ODB) SPEF=$(SIGNOFF_SPEF)/fast_1p32V_m40C.spef $(OPENROAD) scripts/known_risks.tcl; \
	  fast=$$?; \
	  test $$slow -eq 0 -a $$fast -eq 0

# The report must reject SRAM clock pins held to a 1.0 ns insertion cap.
known-risks-fault:
	@if KNOWN_RISKS_SRAM_CAP=1.0 CORNER=slow MODE=func ODB=$(FINAL_ODB) SPEF=$(SIGNOFF_SPEF)/slow_1p08V_125C.spef \
	    REPORT=$(FLOW_BUILD)/known_risks_fault.txt PICTURE=$(FLOW_BUILD)/known_risks_fault.png \
	    $(OPENROAD) scripts/known_risks.tcl > $(FLOW_BUILD)/known_risks_fault.log 2>&1; then \
	  echo "known_risks passed an SRAM insertion cap of 1.0 ns"; exit 1; fi
	@grep "failures by part: a [1-9]" $(FLOW_BUILD)/known_risks_fault.log || \
	  { echo "known_risks failed for another reason"; tail -5 $(FLOW_BUILD)/known_risks_fault.log; exit 1; }

# antenna check of the final GDS with a stricter copy of the kit's deck, in
# which a diode counts only where it is joined below the metal judged
.PHONY: antenna-strict antenna-strict-fault
# The check runs again only when the stream or the script changes, since it
# takes over an hour on the chip.
ANTENNA_STRICT := build/antenna_strict/check.log

antenna-strict: $(ANTENNA_STRICT)
	@tail -3 $(ANTENNA_STRICT)

$(ANTENNA_STRICT): $(FINAL_GDS) scripts/antenna_strict.sh
	@mkdir -p build/antenna_strict
	sh scripts/antenna_strict.sh $(FINAL_GDS) build/antenna_strict > $@.new 2>&1 || { tail -5 $@.new; exit 1; }
	mv $@.new $@

# The check must reject one gate on a Metal1 wire 1,000 um long.
antenna-strict-fault:
	mkdir -p build/antenna_fault
	$(PYTHON_EXE) tests/cases/antenna_fault.py build/antenna_fault/fault.gds
	@if sh scripts/antenna_strict.sh build/antenna_fault/fault.gds build/antenna_fault/out \
	    > build/antenna_fault/check.log 2>&1; then \
	  echo "antenna_strict passed a gate on a 1,000 um wire"; exit 1; fi
	@grep "FAIL Ant.b_Metal1: 1 markers" build/antenna_fault/check.log || \
	  { echo "antenna_strict failed for another reason"; tail -5 build/antenna_fault/check.log; exit 1; }

# The kit's recommended rule TM2.bR on the final GDS, judged from its text.
# signoff's drc runs the kit's deck with the recommended rules on, but the
# deck's TM2.bR reports nothing where two TopMetal2 lines 10 um wide stand
# 3 um apart over 100 um (tests/cases/tm2_spacing_fault.py).
.PHONY: tm2-wide-spacing tm2-wide-spacing-fault liberty-duplicates liberty-duplicates-fault
TM2_WIDE_SPACING := build/tm2_wide_spacing/check.log

tm2-wide-spacing: $(TM2_WIDE_SPACING)
	@tail -2 $(TM2_WIDE_SPACING)

$(TM2_WIDE_SPACING): $(FINAL_GDS) scripts/tm2_wide_spacing.py
	@mkdir -p build/tm2_wide_spacing
	$(PYTHON_EXE) scripts/tm2_wide_spacing.py $(FINAL_GDS) pamir_chip > $@.new 2>&1 || { tail -8 $@.new; exit 1; }
	mv $@.new $@

# The check must reject two TopMetal2 lines 10 um wide, 3 um apart over
# 100 um, as the core ring's lines stood before, and fail for that alone.
tm2-wide-spacing-fault:
	mkdir -p build/tm2_wide_spacing_fault
	$(PYTHON_EXE) tests/cases/tm2_spacing_fault.py build/tm2_wide_spacing_fault/fault.gds
	@if $(PYTHON_EXE) scripts/tm2_wide_spacing.py build/tm2_wide_spacing_fault/fault.gds pamir_chip \
	    > build/tm2_wide_spacing_fault/check.log 2>&1; then \
	  echo "tm2_wide_spacing passed two 10 um TopMetal2 lines 3 um apart"; exit 1; fi
	@grep "^FAIL TM2.bR: 1 markers" build/tm2_wide_spacing_fault/check.log && \
	  ! grep "^FAIL" build/tm2_wide_spacing_fault/check.log | grep -v "^FAIL TM2.bR: 1 markers" || \
	  { echo "tm2_wide_spacing failed for another reason"; tail -8 build/tm2_wide_spacing_fault/check.log; exit 1; }

# Cells that two Liberty files of a sign-off corner define: the kit's
# standard cells, the SRAMs and each corner's extra_lib.
liberty-duplicates: $(IO_PHYSICAL_LIB)
	python3 scripts/liberty_duplicates.py signoff/pamir.toml

# The check must reject the configuration with the kit's dummy I/O Liberty
# read beside each corner's own, and fail for the cells that the dummy
# library defines again alone.
liberty-duplicates-fault: $(IO_PHYSICAL_LIB)
	mkdir -p build/liberty_fault
	sed 's|^extra_lib = \["|extra_lib = ["$$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_io/lib/sg13g2_io_dummy.lib", "|' \
	  signoff/pamir.toml > build/liberty_fault/pamir.toml
	@if python3 scripts/liberty_duplicates.py build/liberty_fault/pamir.toml > build/liberty_fault/check.log 2>&1; then \
	  echo "liberty_duplicates passed the dummy I/O Liberty beside each corner's own"; exit 1; fi
	@grep "^FAIL corner slow_1p08V_125C: sg13g2_IOPadIn is defined in sg13g2_io_dummy.lib, sg13g2_io_slow_1p08V_3p0V_125C.lib" \
	    build/liberty_fault/check.log && \
	  ! grep "^FAIL" build/liberty_fault/check.log | \
	    grep -v " is defined in sg13g2_io_dummy.lib, sg13g2_io_\(physical\|[a-z]*_1p[0-9]*V_[0-9a-zA-Z]*_[0-9a-zA-Z]*\)\.lib$$" || \
	  { echo "liberty_duplicates failed for another reason"; tail -5 build/liberty_fault/check.log; exit 1; }

# tables of doc/known_risks.rst from the two reports of make known-risks,
# committed after a release run
.PHONY: known-risks-doc
known-risks-doc:
	python3 scripts/known_risks_rst.py build/handoff doc/generated

.PHONY: picture-routed

# layout picture of the routed chip and its clock nets, for the README
picture-routed: $(FINAL_ODB) scripts/routed_picture.tcl
	mkdir -p build/picture
	QT_QPA_PLATFORM=offscreen ODB=$(FINAL_ODB) PNG=doc/images/routed.png \
	  $(OPENROAD) -gui scripts/routed_picture.tcl > build/picture/routed.log 2>&1 || { tail -20 build/picture/routed.log; exit 1; }

include flow/spares.mk
include flow/paths.mk
