# Placement unit test. FORM selects the wrapper form (asic or fpga).
ROOT  := $(abspath ../../..)
FORM  ?= asic
OUT   := $(ROOT)/build/unit/place/$(FORM)
WRAP  := $(wildcard $(ROOT)/rtl/wrap/$(FORM)/mem_sdp.v $(ROOT)/rtl/wrap/$(FORM)/mem_tdp.v)
PRIM  := $(if $(filter fpga,$(FORM)),$(ROOT)/rtl/wrap/fpga/ebr_tile.v $(ROOT)/tb/primitives/DP16KD.v)
RTL   := $(ROOT)/rtl/ddp_place.v $(ROOT)/rtl/place_write.v $(ROOT)/rtl/rq_table.v
SRC   := tb_place.v $(RTL) $(WRAP) $(PRIM)
TESTS := 16

.PHONY: test planted

include $(ROOT)/tb/common/stamp.mk

BUILD := iverilog -g2005 -Wall -Wno-timescale -I . -o $(OUT)/sim $(SRC)

$(OUT)/sim: $(OUT)/sim.stamp
	@test "$(words $(WRAP))" = 2 || { echo "rtl/wrap/$(FORM) memory wrappers missing"; echo "0 passed, 1 failed"; exit 1; }
	$(BUILD)

$(OUT)/sim.stamp: FORCE
	$(call stamp,$(SRC) place_tasks.vh,BUILD)

test: $(OUT)/sim
	cd $(OUT) && vvp -n sim >sim.log 2>&1; status=$$?; \
	    grep -E '^(FAIL|MEASURE)' $(OUT)/sim.log; grep -E '^[0-9]+ passed, [0-9]+ failed$$' $(OUT)/sim.log || \
	    { echo "0 passed, 1 failed"; exit 1; }; \
	    [ $$status -eq 0 ] && grep -Eq '^[0-9]+ passed, 0 failed$$' $(OUT)/sim.log

# Each test run once with its expectation corrupted; each must report its failure
planted: $(OUT)/sim
	@passed=0; failed=0; \
	for n in $$(seq 1 $(TESTS)); do \
	    (cd $(OUT) && vvp -n sim +plant=$$n >planted_$$n.log 2>&1); status=$$?; \
	    if [ $$status -ne 0 ] && grep -q '^FAIL' $(OUT)/planted_$$n.log && \
	       grep -Eq '^[0-9]+ passed, [1-9][0-9]* failed$$' $(OUT)/planted_$$n.log; then \
	        passed=$$((passed + 1)); grep -m1 '^FAIL' $(OUT)/planted_$$n.log; \
	    else failed=$$((failed + 1)); echo "planted test $$n not caught"; fi; \
	done; \
	echo "$$passed passed, $$failed failed"; [ $$failed -eq 0 ]
