# worst paths by group
# One session for each mode and corner, all four even after a failure.
PATH_WALL_DIR := build/handoff
PATH_WALL_SPEF_slow := $(SIGNOFF_SPEF)/slow_1p08V_125C.spef
PATH_WALL_SPEF_fast := $(SIGNOFF_SPEF)/fast_1p32V_m40C.spef

.PHONY: path-wall path-wall-fault

path-wall:
	@mkdir -p $(PATH_WALL_DIR)
	@failed=""; \
	for mode in func shift; do \
	  for corner in slow fast; do \
	    if [ $$corner = slow ]; then spef=$(PATH_WALL_SPEF_slow); else spef=$(PATH_WALL_SPEF_fast); fi; \
	    log=$(FLOW_BUILD)/path_wall_$${mode}_$$corner.log; \
	    CORNER=$$corner MODE=$$mode ODB=$(FINAL_ODB) SPEF=$$spef \
	      REPORT=$(PATH_WALL_DIR)/path_wall_$${mode}_$$corner.txt \
	      $(OPENROAD) scripts/path_wall.tcl > $$log 2>&1 || failed="$$failed $$mode/$$corner"; \
	    echo "$$mode $$corner:"; \
	    grep -E "^(FAIL|CORE_CLK setup endpoints|path_wall:)" $$log || tail -3 $$log; \
	  done; \
	done; \
	if [ -n "$$failed" ]; then echo "path_wall failed:$$failed"; exit 1; fi

# The report must fail when the parasitics it is given are missing, and when
# the SRAM clock pins are cut, so that the SRAM groups find no path.
path-wall-fault:
	@mkdir -p $(FLOW_BUILD)
	@if CORNER=slow MODE=func ODB=$(FINAL_ODB) SPEF=$(FLOW_BUILD)/path_wall_fault/missing.spef \
	    REPORT=$(FLOW_BUILD)/path_wall_fault_spef.txt $(OPENROAD) scripts/path_wall.tcl \
	    > $(FLOW_BUILD)/path_wall_fault_spef.log 2>&1; then \
	  echo "path_wall passed without its parasitics"; exit 1; fi
	@grep "^FAIL parasitics .* are missing" $(FLOW_BUILD)/path_wall_fault_spef.log || \
	  { echo "path_wall failed for another reason"; tail -5 $(FLOW_BUILD)/path_wall_fault_spef.log; exit 1; }
	ODB=$(FINAL_ODB) FAULT_ODB=$(FLOW_BUILD)/path_wall_fault.odb $(OPENROAD) tests/cases/path_wall_fault.tcl \
	  > $(FLOW_BUILD)/path_wall_fault_case.log 2>&1 || { tail -5 $(FLOW_BUILD)/path_wall_fault_case.log; exit 1; }
	@if CORNER=slow MODE=func ODB=$(FLOW_BUILD)/path_wall_fault.odb SPEF=$(PATH_WALL_SPEF_slow) \
	    REPORT=$(FLOW_BUILD)/path_wall_fault_sram.txt $(OPENROAD) scripts/path_wall.tcl \
	    > $(FLOW_BUILD)/path_wall_fault_sram.log 2>&1; then \
	  echo "path_wall passed with the SRAM clock pins cut"; exit 1; fi
	@grep "^FAIL setup sram_to_reg: no path" $(FLOW_BUILD)/path_wall_fault_sram.log && \
	  ! grep "^FAIL" $(FLOW_BUILD)/path_wall_fault_sram.log | grep -v "sram: no path\|sram_to_reg: no path" || \
	  { echo "path_wall failed for another reason"; tail -5 $(FLOW_BUILD)/path_wall_fault_sram.log; exit 1; }

own-faults: path-wall-fault
