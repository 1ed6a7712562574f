FAULT_TREE := build/rtl_faults/release_2_1
FAULT_PATCH := tests/faults/release_2_1.patch

.PHONY: rtl-faults fault-rtl fault-patch table-read-race table-read-race-fault dec-reset-frame dec-reset-frame-fault \
  two-lane-room two-lane-room-fault

rtl-faults: table-read-race table-read-race-fault dec-reset-frame dec-reset-frame-fault two-lane-room \
  two-lane-room-fault

# RTL of release 2.1, before the mends, for the fault runs
# a fault run passes only when the bench fails there with the line that names
# the fault, so a build error or a time-out is never taken for the fault
fault-rtl:
	rm -rf $(FAULT_TREE)/rtl
	mkdir -p $(FAULT_TREE)
	cp -r rtl $(FAULT_TREE)/
	patch -s -p1 -d $(FAULT_TREE) < $(FAULT_PATCH)
	grep -q "REVISION = 16'h0201" $(FAULT_TREE)/rtl/spi_regs.v

# The patch takes rtl/ to the RTL of release 2.1 (commit fafe6de). It is
# generated from git by this target and committed, so that a checkout
# without history can build the fault tree.
FAULT_COMMIT := fafe6de

fault-patch:
	rm -rf build/fault_patch
	mkdir -p build/fault_patch/a build/fault_patch/b/rtl
	cp -r rtl build/fault_patch/a/
	for file in $$(git ls-tree --name-only $(FAULT_COMMIT) rtl/); do \
	  git show $(FAULT_COMMIT):$$file > build/fault_patch/b/$$file || exit 1; done
	cd build/fault_patch && diff -ruN a b > patch; test $$? -eq 1
	sed -E 's/^(---|\+\+\+) ([^\t]*)\t.*/\1 \2/' build/fault_patch/patch > $(FAULT_PATCH)

# host table read while the scheduler reads the table, at chip level
table-read-race:
	scripts/table_read_race.sh

table-read-race-fault: fault-rtl
	@if scripts/table_read_race.sh --rtl $(FAULT_TREE)/rtl --out $(FAULT_TREE)/table_read_race \
	    > $(FAULT_TREE)/table_read_race.log 2>&1; then \
	  echo "table_read_race passed the RTL of release 2.1"; exit 1; \
	fi
	@grep -m 1 -E "^FAIL read .* entry [0-9]+'s word" $(FAULT_TREE)/table_read_race.log || \
	  { tail -5 $(FAULT_TREE)/table_read_race.log; echo "table_read_race failed on release 2.1 without another entry's word"; exit 1; }
	@echo "table-read-race-fault: PASS, the RTL of release 2.1 returns another entry's word"

# DEC reset against the dec_last of a frame, at chip level
dec-reset-frame:
	scripts/dec_reset_frame.sh

dec-reset-frame-fault: fault-rtl
	@if scripts/dec_reset_frame.sh --rtl $(FAULT_TREE)/rtl --out $(FAULT_TREE)/dec_reset_frame \
	    > $(FAULT_TREE)/dec_reset_frame.log 2>&1; then \
	  echo "dec_reset_frame passed the RTL of release 2.1"; exit 1; \
	fi
	@grep -m 1 -E "^FAIL .*neither outcome, ENTRY state 1, CNT_DECODED \+1, CNT_DEC_DROPPED \+0, slot [0-3] held" \
	    $(FAULT_TREE)/dec_reset_frame.log || \
	  { tail -5 $(FAULT_TREE)/dec_reset_frame.log; echo "dec_reset_frame failed on release 2.1 without a PENDING entry counted decoded"; exit 1; }
	@echo "dec-reset-frame-fault: PASS, the RTL of release 2.1 counts a frame decoded and leaves its entry PENDING"

# cancellation and combine room at two lanes, at pamir_core level
two-lane-room:
	scripts/two_lane_room.sh

two-lane-room-fault: fault-rtl
	@if scripts/two_lane_room.sh --rtl $(FAULT_TREE)/rtl --out $(FAULT_TREE)/two_lane_room \
	    > $(FAULT_TREE)/two_lane_room.log 2>&1; then \
	  echo "two_lane_room passed the RTL of release 2.1"; exit 1; \
	fi
	@grep -m 1 -E "^FAIL epoch [0-9]+: CNT_CANCELLED rose by [1-9][0-9]* after the swap" $(FAULT_TREE)/two_lane_room.log && \
	  grep -m 1 -E "^FAIL epoch [0-9]+: [0-9]+ of 512 LLRs .* differ from the samples as received" $(FAULT_TREE)/two_lane_room.log || \
	  { tail -5 $(FAULT_TREE)/two_lane_room.log; echo "two_lane_room failed on release 2.1 without a cancellation past the swap"; exit 1; }
	@echo "two-lane-room-fault: PASS, on the RTL of release 2.1 a cancellation runs past the swap and overwrites new samples"
