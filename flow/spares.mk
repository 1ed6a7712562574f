.PHONY: check-spares check-spares-fault spare-table check-rev-ties check-rev-ties-fault

# The placement stage places the spare clusters and the REV tie pairs, and
# both checks judge the final database unless ODB names another.
ODB ?= $(FINAL_ODB)
SPARES_ODB ?= $(ODB)

# every placed cell within 250 um of an unused spare of each kind
check-spares:
	ODB=$(SPARES_ODB) $(OPENROAD) scripts/check_spares.tcl

# The check must reject a copy in which the NAND2s of a cluster and of its
# neighbours are used, and fail for the NAND2 reach alone.
check-spares-fault: check-spares
	ODB=$(SPARES_ODB) FAULT_ODB=$(FLOW_BUILD)/spares_fault.odb $(OPENROAD) tests/cases/spares_fault.tcl \
	  > $(FLOW_BUILD)/spares_fault.log 2>&1 || { tail -5 $(FLOW_BUILD)/spares_fault.log; exit 1; }
	@grep "^used " $(FLOW_BUILD)/spares_fault.log
	@if ODB=$(FLOW_BUILD)/spares_fault.odb $(OPENROAD) scripts/check_spares.tcl \
	    > $(FLOW_BUILD)/check_spares_fault.log 2>&1; then \
	  echo "check_spares passed a database without an unused NAND2 near one cluster"; exit 1; fi
	@grep "^FAIL spares: .* over 250.0 um from a cluster with an unused sg13g2_nand2_1," $(FLOW_BUILD)/check_spares_fault.log && \
	  ! grep "^FAIL" $(FLOW_BUILD)/check_spares_fault.log | grep -v "over 250.0 um from a cluster with an unused sg13g2_nand2_1," || \
	  { echo "check_spares failed for another reason"; tail -5 $(FLOW_BUILD)/check_spares_fault.log; exit 1; }

# table of the clusters for the documents, committed after a release run
spare-table:
	ODB=$(SPARES_ODB) $(OPENROAD) scripts/spare_table.tcl

# REVISION comes from the register file that design.json lists unless
# SPI_REGS names another. REV_OTHER is a copy of it with bit 0 of REVISION
# flipped, which the database must fail.
SPI_REGS ?=
REV_OTHER := build/rev_other/spi_regs.v

$(REV_OTHER): rtl/spi_regs.v
	mkdir -p $(dir $@)
	python3 -c "import re, sys; text = open('rtl/spi_regs.v').read(); \
	  value = re.search(r\"REVISION = 16'h([0-9A-Fa-f]{4});\", text); \
	  value or sys.exit('no REVISION in rtl/spi_regs.v'); \
	  other = '%04X' % (int(value.group(1), 16) ^ 1); \
	  open('$@', 'w').write(text.replace(value.group(0), \"REVISION = 16'h\" + other + ';'))"
	! cmp -s rtl/spi_regs.v $@

# sixteen REV tie pairs, each driving the bit of REVISION with the other tie open
check-rev-ties:
	SPI_REGS=$(SPI_REGS) ODB=$(ODB) $(OPENROAD) scripts/check_rev_ties.tcl

# The check must reject a copy without the open tie beside REV bit 9, and
# fail for that bit alone. It must also reject the database against the
# REVISION of the other release (REV_OTHER), which differs in bit 0 alone.
check-rev-ties-fault: check-rev-ties $(REV_OTHER)
	ODB=$(ODB) FAULT_ODB=$(FLOW_BUILD)/rev_ties_fault.odb $(OPENROAD) tests/cases/rev_ties_fault.tcl \
	  > $(FLOW_BUILD)/rev_ties_fault.log 2>&1 || { tail -5 $(FLOW_BUILD)/rev_ties_fault.log; exit 1; }
	@grep "^removed" $(FLOW_BUILD)/rev_ties_fault.log
	@if SPI_REGS=$(SPI_REGS) ODB=$(FLOW_BUILD)/rev_ties_fault.odb $(OPENROAD) scripts/check_rev_ties.tcl \
	    > $(FLOW_BUILD)/check_rev_ties_fault.log 2>&1; then \
	  echo "check_rev_ties passed a database without the tie beside bit 9"; exit 1; fi
	@grep "^FAIL rev ties: bit 9 has no open" $(FLOW_BUILD)/check_rev_ties_fault.log && \
	  ! grep "^FAIL rev ties: bit" $(FLOW_BUILD)/check_rev_ties_fault.log | grep -v "bit 9 " || \
	  { echo "check_rev_ties failed for another reason"; tail -5 $(FLOW_BUILD)/check_rev_ties_fault.log; exit 1; }
	@if SPI_REGS=$(REV_OTHER) ODB=$(ODB) $(OPENROAD) scripts/check_rev_ties.tcl \
	    > $(FLOW_BUILD)/check_rev_ties_other.log 2>&1; then \
	  echo "check_rev_ties passed the database against $(REV_OTHER)"; exit 1; fi
	@grep "^FAIL rev ties: bit 0 is driven by" $(FLOW_BUILD)/check_rev_ties_other.log && \
	  ! grep "^FAIL rev ties: bit" $(FLOW_BUILD)/check_rev_ties_other.log | grep -v "bit 0 " || \
	  { echo "check_rev_ties failed for another reason"; tail -5 $(FLOW_BUILD)/check_rev_ties_other.log; exit 1; }
