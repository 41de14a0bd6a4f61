ROOT  := ../../..
BUILD := $(ROOT)/build/engine/log
RTL   := $(ROOT)/rtl/pkg/serenje_pkg.sv $(ROOT)/rtl/log/record_fifo.sv \
         $(ROOT)/rtl/log/log_builder.sv $(ROOT)/rtl/log/log_merge.sv $(ROOT)/rtl/stats/histogram_bins.sv $(ROOT)/rtl/stats/statistics.sv
TESTS := stream overload rate keep overwrite memory_reset trigger disabled pairs cap clear wrap trigger_storm \
         joint_keep joint_overwrite reset_in_write

# the package declares sizes that not every unit uses
LINT_FLAGS := --lint-only -Wall -Wno-UNUSEDPARAM

.PHONY: all lint sim ooc
all: lint sim

lint:
	verilator $(LINT_FLAGS) $(RTL) --top-module log_builder
	verilator $(LINT_FLAGS) $(RTL) --top-module log_merge

$(BUILD)/bench/Vlog_bench: $(RTL) log_bench.sv
	mkdir -p $(BUILD)
	verilator --binary --timing --assert -Wno-fatal -Wno-lint -Wno-style -O2 --Mdir $(BUILD)/bench \
	  --top-module log_bench $(RTL) log_bench.sv > $(BUILD)/bench.log 2>&1

$(BUILD)/registers/Vregister_bench: $(ROOT)/rtl/pkg/serenje_pkg.sv $(ROOT)/rtl/host/register_file.sv register_bench.sv
	mkdir -p $(BUILD)
	verilator --binary --timing -Wno-fatal -Wno-lint -Wno-style -O2 --Mdir $(BUILD)/registers \
	  --top-module register_bench $^ > $(BUILD)/registers.log 2>&1

sim: $(BUILD)/bench/Vlog_bench $(BUILD)/registers/Vregister_bench
	@fail=0; $(BUILD)/registers/Vregister_bench > $(BUILD)/register_bench.log 2>&1; \
	grep -E "^(PASS|FAIL|ERROR)" $(BUILD)/register_bench.log | head -8; \
	grep -q "^PASS" $(BUILD)/register_bench.log || fail=1; \
	for t in $(TESTS); do \
	  $(BUILD)/bench/Vlog_bench +test=$$t > $(BUILD)/$$t.log 2>&1; \
	  grep -E "^(PASS|FAIL|ERROR|kept|trigger|rate|commands|full|wraps|pairs|cap|clear|wrap|joint|reset_in_write)" $(BUILD)/$$t.log | head -8; \
	  grep -q "^PASS" $(BUILD)/$$t.log || fail=1; \
	done; exit $$fail

ooc:
	../engine_dev/ooc.sh log_builder $(BUILD) $(ROOT)/rtl/pkg/serenje_pkg.sv $(ROOT)/rtl/log/record_fifo.sv $(ROOT)/rtl/log/log_builder.sv
	../engine_dev/ooc.sh log_merge $(BUILD) $(ROOT)/rtl/pkg/serenje_pkg.sv $(ROOT)/rtl/log/log_merge.sv
