BUILD   ?= build
TOP     ?= serenje_top
SEED    ?= $(shell cat flow/seed)
SEEDS   ?= $(SEED) $(wordlist 1,3,$(filter-out $(SEED),1 2 3 4))
DEVICE  := --85k --package CABGA381 --speed 8
PLACER  ?= static
ROUTER  ?= router2
FLOORPLAN_UNITS ?= link judge engine log stats
# 1 builds the field upgrade, 0 the release 1.0 configuration
FIELD_UPGRADE ?= 1

PACKAGES := rtl/pkg/serenje_pkg.sv $(filter-out rtl/pkg/serenje_pkg.sv,$(sort $(shell find rtl -name '*_pkg.sv')))
RTL      := $(PACKAGES) $(filter-out $(PACKAGES),$(sort $(shell find rtl -name '*.sv')))
LPF     := flow/serenje.lpf
SYNTH   := $(BUILD)/synth/$(TOP).json

.PHONY: print-rtl all lint model test host-test test-full coverage netlist-smoke four-state synth pack pnr seeds bitstream golden-pnr golden-seeds golden-crossings golden-io-budget golden-netlist-smoke golden-four-state pack-release1 check-unchanged flash-image ooc crossings io-budget mutants ci release clean

all: lint test synth pack

lint:
	verilator --lint-only -Wall --timing --top-module $(TOP) flow/lint.vlt sim/ecp5/models.vlt $(sort $(wildcard sim/ecp5/*.sv)) $(RTL)

model:
	model/run
	model/run --variants

test:
	tests/run --ci

host-test:
	tests/host/run --full

test-full:
	tests/run --full; status=$$?; tests/cases/sum_shards.py $${BENCH_DIR:-build/bench}/logs || status=1; exit $$status

coverage:
	flow/coverage $(BUILD)/coverage

netlist-smoke: $(SYNTH)
	flow/netlist_smoke $(SYNTH) $(BUILD)/netlist

four-state:
	env FIELD_UPGRADE=$(FIELD_UPGRADE) $(if $(GOLDEN),GOLDEN=$(GOLDEN)) flow/four_state $(BUILD)/four_state

synth: $(SYNTH)
$(SYNTH): FORCE
	flow/stage synth $@ -- $(RTL) flow/synth.tcl -- \
	  env TOP=$(TOP) OUTPUT=$@ SOURCES="$(RTL)" FIELD_UPGRADE=$(FIELD_UPGRADE) $(if $(GOLDEN),GOLDEN=$(GOLDEN)) \
	  yosys -q -l $(BUILD)/synth/yosys.log -c flow/synth.tcl

pack: $(SYNTH)
	mkdir -p $(BUILD)/pack
	nextpnr-ecp5 $(DEVICE) --json $(SYNTH) --lpf $(LPF) --pack-only \
	  --report $(BUILD)/pack/report.json -l $(BUILD)/pack/nextpnr.log -q
	flow/check_pack.py $(BUILD)/pack/report.json $(BUILD)/pack/nextpnr.log

pnr: $(BUILD)/pnr/seed$(SEED)/routed.json
$(BUILD)/pnr/seed%/routed.json: $(SYNTH) FORCE
	flow/stage pnr-$* $@ -- $(SYNTH) $(LPF) flow/floorplan.py -- \
	  env FLOORPLAN_UNITS="$(FLOORPLAN_UNITS)" \
	  nextpnr-ecp5 $(DEVICE) --json $(SYNTH) --lpf $(LPF) --seed $* --placer $(PLACER) --router $(ROUTER) \
	    --pre-place flow/floorplan.py \
	    --write $@ --textcfg $(BUILD)/pnr/seed$*/routed.config \
	    --report $(BUILD)/pnr/seed$*/report.json --detailed-timing-report \
	    --placed-svg $(BUILD)/pnr/seed$*/placed.svg -l $(BUILD)/pnr/seed$*/nextpnr.log
	flow/timing_report.py $(BUILD)/pnr/seed$*

# a seed that misses stops only its own run; the summary then judges the committed seed and the others
seeds:
	-$(MAKE) -k -j4 $(foreach s,$(SEEDS),$(BUILD)/pnr/seed$(s)/routed.json)
	flow/timing_report.py --summary $(foreach s,$(SEEDS),$(BUILD)/pnr/seed$(s))

bitstream: pnr
	ecppack --compress $(BUILD)/pnr/seed$(SEED)/routed.config $(BUILD)/$(TOP).bit

# the images are uncompressed because the slots are sized for a whole bitstream, and the pages of the
# flash update test must match them
flash-image: pnr golden-pnr
	mkdir -p $(BUILD)/flash
	ecppack $(BUILD)/pnr/seed$(SEED)/routed.config $(BUILD)/flash/upgrade.bit
	ecppack $(BUILD)/golden/pnr/seed$(GOLDEN_SEED)/routed.config $(BUILD)/flash/golden.bit
	flow/flash_image.py $(BUILD)/flash/upgrade.bit $(BUILD)/flash/golden.bit $(BUILD)/flash \
	  --case $(BUILD)/flash/flash_update.txt --compare tests/cases/flash_update.txt

# the golden build is its own synthesis and place and route of the release 1.0 configuration, on its own seed
GOLDEN_SEED ?= $(shell cat flow/golden_seed)
golden-pnr:
	$(MAKE) BUILD=$(BUILD)/golden GOLDEN=1 FIELD_UPGRADE=0 SEED=$(GOLDEN_SEED) pnr

# the golden build on its own seed and three others, judged by the same rule as the upgrade
golden-seeds:
	$(MAKE) BUILD=$(BUILD)/golden GOLDEN=1 FIELD_UPGRADE=0 SEED=$(GOLDEN_SEED) seeds

# the golden build's own routing, netlist and configuration through the checks of the upgrade
golden-crossings golden-io-budget golden-netlist-smoke golden-four-state:
	$(MAKE) BUILD=$(BUILD)/golden GOLDEN=1 FIELD_UPGRADE=0 SEED=$(GOLDEN_SEED) $(@:golden-%=%)

# the release 1.0 configuration as it goes into CI, without the golden setting
pack-release1:
	$(MAKE) BUILD=$(BUILD)/release1 FIELD_UPGRADE=0 pack

# pins, I/O standards and PLL settings against the release commit
RELEASE_COMMIT ?= 34d7fe5
check-unchanged:
	flow/check_unchanged.py $(RELEASE_COMMIT)

ooc:
	flow/ooc $(BUILD)/ooc

crossings: pnr
	flow/crossings.py $(BUILD)/pnr/seed$(SEED)

io-budget: pnr
	flow/io_budget.py $(BUILD)/pnr/seed$(SEED)

mutants:
	flow/mutants.py run $(BUILD)/mutants

ci:
	flow/ci $(BUILD)/ci

release:
	flow/release $(BUILD)/release

clean:
	rm -rf $(BUILD)/*

FORCE:

print-rtl:
	@echo $(RTL)
