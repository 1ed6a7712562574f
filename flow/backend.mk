.PHONY: cts route gds clock-report clock-report-fault

cts: $(FLOW_BUILD)/6_3_cts_shift.odb
route: $(FLOW_BUILD)/7_3_route.odb
gds: $(FLOW_BUILD)/8_pamir.gds

$(eval $(call stage_key,6_cts,$(FLOW_BUILD)/5_place.key flow/cts.tcl $(FLOW_COMMON)))
$(eval $(call stage_key,7_route,$(FLOW_BUILD)/6_cts.key flow/route.tcl $(FLOW_COMMON)))
$(eval $(call stage_key,8_finish,$(FLOW_BUILD)/7_route.key flow/finish.tcl $(FLOW_COMMON)))

# clock tree, then hold at the fast corner in each mode
$(FLOW_BUILD)/6_3_cts_shift.odb: $(FLOW_BUILD)/6_cts.key $(FLOW_BUILD)/5_2_place.odb
	CTS_PASS=tree $(call openroad_stage,flow/cts.tcl,6_1_cts)
	CTS_PASS=fast $(call openroad_stage,flow/cts.tcl,6_2_cts_fast)
	CTS_PASS=shift $(call openroad_stage,flow/cts.tcl,6_3_cts_shift)

# global route, antennas, detailed route
$(FLOW_BUILD)/7_3_route.odb: $(FLOW_BUILD)/7_route.key $(FLOW_BUILD)/6_3_cts_shift.odb
	$(call openroad_stage,flow/route.tcl,7_route)

# seal ring, metal fill and the stream
$(FLOW_BUILD)/8_pamir.gds: $(FLOW_BUILD)/8_finish.key $(FLOW_BUILD)/7_3_route.odb
	$(call openroad_stage,flow/finish.tcl,8_finish)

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
