ROOT := $(abspath ../../../..)
BUILD := $(ROOT)/build/soc/selftest
TB_PKG := $(ROOT)/tests/tb/tb_pkg.sv
JOBS ?= 3

SOURCES := $(ROOT)/rtl/pkg/serenje_pkg.sv $(TB_PKG) ../soc_pkg.sv ../soc_port_model.sv \
           selftest_pkg.sv selftest_tester.sv selftest_top.sv

# width warnings are left on in the rtl lint, not in this bench
VERILATOR_FLAGS := --binary --timing -O3 -j $(JOBS) --top-module selftest_top -Wno-WIDTH -Wno-DECLFILENAME \
                   -Wno-TIMESCALEMOD -Wno-ZERODLY -Wno-IMPLICITSTATIC -Wno-SYMRSVDWORD

TESTS := training traffic rate faults credits held resync

# the interop run puts the model against the card's own link port and the project's cell models
INTEROP_SOURCES := $(ROOT)/rtl/pkg/serenje_pkg.sv $(ROOT)/rtl/link/link_pkg.sv $(TB_PKG) ../soc_pkg.sv \
                   ../soc_port_model.sv selftest_pkg.sv $(wildcard $(ROOT)/sim/ecp5/*.sv) $(wildcard $(ROOT)/rtl/cdc/*.sv) \
                   $(filter-out %_pkg.sv,$(wildcard $(ROOT)/rtl/link/*.sv)) interop_top.sv

.PHONY: all build $(TESTS) interop

all: $(TESTS) interop

build: $(BUILD)/Vselftest_top

$(BUILD)/Vselftest_top: $(SOURCES)
	mkdir -p $(BUILD)
	verilator $(VERILATOR_FLAGS) -Mdir $(BUILD) $(SOURCES)

training traffic faults credits held resync: build
	$(BUILD)/Vselftest_top +test=$@ +run_us=$(or $(RUN_US),200) | tee $(BUILD)/$@.log
	grep -q "selftest $@: PASS" $(BUILD)/$@.log

rate: build
	$(BUILD)/Vselftest_top +test=$@ +run_us=$(or $(RUN_US),300) | tee $(BUILD)/$@.log
	grep -q "selftest $@: PASS" $(BUILD)/$@.log

$(BUILD)/interop/Vinterop_top: $(INTEROP_SOURCES)
	mkdir -p $(BUILD)/interop
	verilator $(subst selftest_top,interop_top,$(VERILATOR_FLAGS)) -Wno-UNUSED -Wno-PINCONNECTEMPTY -Wno-MULTIDRIVEN -Wno-LATCH -Wno-PINMISSING \
	  -Mdir $(BUILD)/interop $(INTEROP_SOURCES)

interop: $(BUILD)/interop/Vinterop_top
	$(BUILD)/interop/Vinterop_top | tee $(BUILD)/$@.log
	grep -q "selftest $@: PASS" $(BUILD)/$@.log
	$(BUILD)/interop/Vinterop_top +wide_skew | tee $(BUILD)/$@_wide_skew.log
	grep -q "selftest $@: PASS" $(BUILD)/$@_wide_skew.log
