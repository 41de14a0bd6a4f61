ROOT  := ../../..
BUILD := $(ROOT)/build/engine/stats
RTL   := $(ROOT)/rtl/pkg/serenje_pkg.sv $(ROOT)/rtl/stats/histogram_bins.sv $(ROOT)/rtl/stats/statistics.sv
TESTS := random single_id_burst flush_with_reads overload clear counter_reads

# the package declares sizes that not every unit uses
LINT_FLAGS := --lint-only -Wall -Wno-UNUSEDPARAM

.PHONY: all lint sim ooc
all: lint sim

lint:
	verilator $(LINT_FLAGS) $(RTL) --top-module statistics

$(BUILD)/bench/Vstats_bench: $(RTL) stats_bench.sv
	mkdir -p $(BUILD)
	verilator --binary --timing --assert -Wno-fatal -Wno-lint -Wno-style -O2 --Mdir $(BUILD)/bench \
	  --top-module stats_bench $(RTL) stats_bench.sv > $(BUILD)/bench.log 2>&1

sim: $(BUILD)/bench/Vstats_bench
	@fail=0; for t in $(TESTS); do \
	  $(BUILD)/bench/Vstats_bench +test=$$t > $(BUILD)/$$t.log 2>&1; \
	  grep -E "^(PASS|FAIL|ERROR|lost)|%Error" $(BUILD)/$$t.log | head -5; \
	  grep -q "^PASS" $(BUILD)/$$t.log || fail=1; \
	done; exit $$fail

ooc:
	../engine_dev/ooc.sh statistics $(BUILD) $(RTL)
