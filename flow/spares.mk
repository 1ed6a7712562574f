.PHONY: check-spares check-spares-fault spare-table

# The check reads the release database once the ECO stage has placed the
# spare clusters in it.
SPARES_ODB ?= $(FINAL_ODB)

# every placed cell within 250 um of a complete, tied cluster
check-spares:
	ODB=$(SPARES_ODB) $(OPENROAD) scripts/check_spares.tcl

# The check must reject a copy without the cluster whose cells lie farthest
# from the next one, and fail for the reach alone.
check-spares-fault: check-spares
	ODB=$(SPARES_ODB) FAULT_ODB=$(FLOW_BUILD)/spares_fault.odb $(OPENROAD) tests/cases/spares_fault.tcl \
	  > $(FLOW_BUILD)/spares_fault.log 2>&1 || { tail -5 $(FLOW_BUILD)/spares_fault.log; exit 1; }
	@grep "^removed" $(FLOW_BUILD)/spares_fault.log
	@if ODB=$(FLOW_BUILD)/spares_fault.odb $(OPENROAD) scripts/check_spares.tcl \
	    > $(FLOW_BUILD)/check_spares_fault.log 2>&1; then \
	  echo "check_spares passed a database without a corner cluster"; exit 1; fi
	@grep "^FAIL spares: .* over 250.0 um from a cluster" $(FLOW_BUILD)/check_spares_fault.log && \
	  ! grep "^FAIL" $(FLOW_BUILD)/check_spares_fault.log | grep -v "over 250.0 um from a cluster" || \
	  { echo "check_spares failed for another reason"; tail -5 $(FLOW_BUILD)/check_spares_fault.log; exit 1; }

# table of the clusters for the documents, committed after a release run
spare-table:
	ODB=$(SPARES_ODB) $(OPENROAD) scripts/spare_table.tcl
