.PHONY: check-spares check-spares-fault spare-table check-rev-ties check-rev-ties-fault

# The placement stage places the spare clusters and the REV tie pairs, and
# both checks judge the final database unless ODB names another.
ODB ?= $(FINAL_ODB)
SPARES_ODB ?= $(ODB)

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

# The check must also reject a copy in which a cluster has given both of
# its NAND2s to the logic, and fail for that alone.
check-spares-fault: check-spares-taken-fault
.PHONY: check-spares-taken-fault
check-spares-taken-fault:
	ODB=$(SPARES_ODB) FAULT_ODB=$(FLOW_BUILD)/spares_taken_fault.odb $(OPENROAD) tests/cases/spares_taken_fault.tcl \
	  > $(FLOW_BUILD)/spares_taken_fault.log 2>&1 || { tail -5 $(FLOW_BUILD)/spares_taken_fault.log; exit 1; }
	@grep "^taken" $(FLOW_BUILD)/spares_taken_fault.log
	@if ODB=$(FLOW_BUILD)/spares_taken_fault.odb $(OPENROAD) scripts/check_spares.tcl \
	    > $(FLOW_BUILD)/check_spares_taken_fault.log 2>&1; then \
	  echo "check_spares passed a cluster without a free NAND2"; exit 1; fi
	@grep "^FAIL spares: .* holds no free sg13g2_nand2_1" $(FLOW_BUILD)/check_spares_taken_fault.log && \
	  ! grep "^FAIL" $(FLOW_BUILD)/check_spares_taken_fault.log | grep -v "holds no free sg13g2_nand2_1" || \
	  { echo "check_spares failed for another reason"; tail -5 $(FLOW_BUILD)/check_spares_taken_fault.log; exit 1; }

# table of the clusters for the documents, committed after a release run
spare-table:
	ODB=$(SPARES_ODB) $(OPENROAD) scripts/spare_table.tcl

# sixteen REV tie cells, each with an open tie of the other value beside it
# The ECO's database carries the REV of the patched RTL.
REV_SOURCE ?= $(if $(filter $(FINAL_ODB),$(ODB)),$(ECO_TREE)/rtl/spi_regs.v,rtl/spi_regs.v)
check-rev-ties:
	REV_SOURCE=$(REV_SOURCE) ODB=$(ODB) $(OPENROAD) scripts/check_rev_ties.tcl

# The check must reject a copy without the open tie beside REV bit 9, and
# fail for that bit alone.
check-rev-ties-fault: check-rev-ties
	ODB=$(ODB) FAULT_ODB=$(FLOW_BUILD)/rev_ties_fault.odb $(OPENROAD) tests/cases/rev_ties_fault.tcl \
	  > $(FLOW_BUILD)/rev_ties_fault.log 2>&1 || { tail -5 $(FLOW_BUILD)/rev_ties_fault.log; exit 1; }
	@grep "^removed" $(FLOW_BUILD)/rev_ties_fault.log
	@if REV_SOURCE=$(REV_SOURCE) ODB=$(FLOW_BUILD)/rev_ties_fault.odb $(OPENROAD) scripts/check_rev_ties.tcl \
	    > $(FLOW_BUILD)/check_rev_ties_fault.log 2>&1; then \
	  echo "check_rev_ties passed a database without the tie beside bit 9"; exit 1; fi
	@grep "^FAIL rev ties: bit 9 has no open" $(FLOW_BUILD)/check_rev_ties_fault.log && \
	  ! grep "^FAIL rev ties: bit" $(FLOW_BUILD)/check_rev_ties_fault.log | grep -v "bit 9 " || \
	  { echo "check_rev_ties failed for another reason"; tail -5 $(FLOW_BUILD)/check_rev_ties_fault.log; exit 1; }
