# SDRAM unit test: both lanes' crossings, the arbiter and the controller against the SDRAM model.
# FORM selects the wrapper form (asic or fpga). Tests run in parallel, one directory each.
ROOT  := $(abspath ../../..)
FORM  ?= asic
SEED  ?= 1
OUT   := $(ROOT)/build/unit/sdram/$(FORM)
WRAP  := $(wildcard $(ROOT)/rtl/wrap/$(FORM)/mem_sdp.v)
PRIM  := $(if $(filter fpga,$(FORM)),$(ROOT)/rtl/wrap/fpga/ebr_tile.v $(ROOT)/tb/primitives/DP16KD.v)
RTL   := $(ROOT)/rtl/sync_bit.v $(ROOT)/rtl/rst_sync.v $(ROOT)/rtl/wr_cross.v \
         $(ROOT)/rtl/shell/wr_arbiter.v $(ROOT)/rtl/shell/wr_head.v $(ROOT)/rtl/shell/sdram_ctrl.v
SRC   := $(RTL) $(WRAP) $(PRIM) $(ROOT)/tb/primitives/ODDRX1F.v $(ROOT)/tb/primitives/BB.v $(ROOT)/tb/models/sdram_model.v \
         lane_driver.v tb_sdram.v

# name: plusargs. PLANT adds plusargs to every test, for example PLANT=+flip_expected
# to watch the suite fail.
PLANT ?=
TESTS := random scattered scattered_bank bulk srst srst_hold host random_fast random_slow planted_flip planted_burst
ARGS_random         := +test=random
ARGS_random_fast    := +test=random +d_out=2.8 +d_in=0.8 +seed=5
ARGS_random_slow    := +test=random +d_out=4.5 +d_in=1.5 +seed=6
ARGS_scattered      := +test=scattered
ARGS_scattered_bank := +test=scattered_bank
ARGS_bulk           := +test=bulk
ARGS_srst           := +test=srst +seed=3
ARGS_srst_hold      := +test=srst_hold +seed=7
ARGS_host           := +test=host +seed=4
ARGS_planted_flip   := +test=random +seed=2 +flip_expected
ARGS_planted_burst  := +test=random +seed=2 +plant_burst_gap

MAKEFLAGS += -j9

.PHONY: test $(TESTS)

include $(ROOT)/tb/common/stamp.mk

test: $(TESTS)
	@passed=0; failed=0; \
	for t in $(TESTS); do \
	    if grep -q '^PASS' $(OUT)/$$t/result 2>/dev/null; then passed=$$((passed + 1)); \
	    else failed=$$((failed + 1)); echo "failed: $$t"; fi; \
	done; \
	grep -h '^MEASURE' $(OUT)/*/sim.log 2>/dev/null; \
	echo "$$passed passed, $$failed failed"; \
	[ $$failed -eq 0 ]

BUILD := iverilog -g2005 -Wall -Wno-timescale -Wno-implicit-dimensions -s tb_sdram -o $(OUT)/sim $(SRC)

$(OUT)/sim: $(OUT)/sim.stamp
	@test -n "$(WRAP)" || { echo "rtl/wrap/$(FORM)/mem_sdp.v missing"; exit 1; }
	$(BUILD)

$(OUT)/sim.stamp: FORCE
	$(call stamp,$(SRC),BUILD)

# Each test directory ends with a result line. A planted test passes only when the
# testbench reports the planted mismatch, or the crossing the planted break of the burst
# rule.
$(TESTS): %: $(OUT)/sim
	@mkdir -p $(OUT)/$@
	@rm -f $(OUT)/$@/result
	@cd $(OUT)/$@ && vvp -n $(OUT)/sim $(ARGS_$@) $(PLANT) >sim.log 2>&1; status=$$?; \
	    if [ "$@" = planted_flip ]; then \
	        if grep -q '^FAIL' sim.log && grep -q 'image has' sim.log; then \
	            echo "PASS $@ (planted mismatch reported)" >result; \
	        else echo "FAIL $@ (planted mismatch not reported)" >result; fi; \
	    elif [ "$@" = planted_burst ]; then \
	        if grep -q 'ERROR .*not the next word of the row' sim.log && ! grep -q '^PASS' sim.log; then \
	            echo "PASS $@ (planted burst gap reported)" >result; \
	        else echo "FAIL $@ (planted burst gap not reported)" >result; fi; \
	    elif [ $$status -eq 0 ] && grep -q '^PASS' sim.log; then \
	        echo "PASS $@" >result; \
	    else echo "FAIL $@" >result; fi; \
	    cat result; grep -E 'ERROR|SUMMARY' sim.log | head -20
