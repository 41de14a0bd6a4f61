ROOT  := ../../..
RTL_DIR ?= $(ROOT)/rtl
BUILD ?= $(ROOT)/build/unit/histogram
RTL   := $(RTL_DIR)/pkg/serenje_pkg.sv $(RTL_DIR)/stats/histogram_bins.sv $(RTL_DIR)/stats/statistics.sv
TESTS := random one_bin read_clear done_queue_bound edges saturation clears overload

.PHONY: all sim
all: sim

$(BUILD)/bench/Vhistogram_bench: $(RTL) histogram_bench.sv
	mkdir -p $(BUILD)
	verilator --binary --timing --assert -Wno-fatal -Wno-lint -Wno-style -O2 --Mdir $(BUILD)/bench \
	  --top-module histogram_bench $(RTL) histogram_bench.sv > $(BUILD)/bench.log 2>&1 || \
	  { grep -m 5 '%Error' $(BUILD)/bench.log; exit 1; }

# seeds are fixed so that a failure can be run again
sim: $(BUILD)/bench/Vhistogram_bench
	@passed=0; failed=0; for t in $(TESTS); do \
	  $(BUILD)/bench/Vhistogram_bench +test=$$t +verilator+seed+1 > $(BUILD)/$$t.log 2>&1; \
	  if grep -q "^PASS $$t$$" $(BUILD)/$$t.log; then echo "PASS $$t"; passed=$$((passed + 1)); \
	  else echo "FAIL $$t, log $(BUILD)/$$t.log"; grep -m 5 -E "^(ERROR|FAIL)|%Error" $(BUILD)/$$t.log; failed=$$((failed + 1)); fi; \
	done; echo "$$passed passed, $$failed failed"; [ $$failed -eq 0 ]
