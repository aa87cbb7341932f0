# barrage-mimo baseband image

PYTHON ?= python3
YOSYS ?= yosys
NEXTPNR ?= nextpnr-ecp5
ECPPACK ?= ecppack
VERILATOR ?= verilator

TOP ?= barrage_top
LPF ?= constraints/barrage.lpf
CLOCKS ?= flow/clocks.csv
BUDGET ?= flow/budget.csv
BUILD ?= build

DEVICE := --85k --package CABGA554 --speed 7
PLACER ?= static
NEXTPNR_THREADS ?= 1
RTL = $(sort $(wildcard rtl/*/*.v))
RTL_DATA = $(sort $(wildcard rtl/*/*.vh rtl/*/*.hex rtl/*/*.mem))
MODELS = $(sort $(wildcard sim/ecp5/*.v))
STAMPS := $(BUILD)/stamps
STAMP = $(PYTHON) tools/stamp.py

.DELETE_ON_ERROR:
.PHONY: test lint synth pack ooc ooc-all pnr sweep results clean FORCE

# Tests

# pytest-xdist spreads the test files over TEST_WORKERS processes, each file in
# one of them because its tests share one Verilator build and run. The slowest
# files are named first so that they start first, and pytest drops the repeats.
TEST_WORKERS ?= 8
SLOW_TESTS = tests/test_top.py tests/test_top_resets.py tests/test_top_calibration.py tests/test_unit_rx.py tests/test_flow.py tests/test_top_bench.py

test:
	@mkdir -p $(BUILD)/test
	@rm -f $(BUILD)/test/junit.xml
	@status=0; $(PYTHON) -m pytest $(SLOW_TESTS) tests -n $(TEST_WORKERS) --dist loadfile \
	    --junitxml=$(BUILD)/test/junit.xml -rs || status=$$?; \
	$(PYTHON) tools/test_summary.py $(BUILD)/test/junit.xml --pytest-status $$status

# Lint

lint: $(BUILD)/lint/passed

$(BUILD)/lint/passed: $(STAMPS)/lint.sha
	@mkdir -p $(@D)
	@rm -f $@
	$(PYTHON) tools/lint.py --out $(BUILD)/lint --verilator $(VERILATOR)
	@touch $@

$(STAMPS)/lint.sha: FORCE
	@$(STAMP) $@ --tool "$(VERILATOR) --version" --tool "$(YOSYS) -V" $(RTL) $(RTL_DATA) $(MODELS) tools/lint.py

# Synthesis

SYNTH_DIR := $(BUILD)/synth

synth: $(SYNTH_DIR)/$(TOP).json

$(SYNTH_DIR)/$(TOP).json: $(STAMPS)/synth-$(TOP).sha
	@mkdir -p $(@D)
	TMPDIR=/tmp TOP=$(TOP) OUT=$(SYNTH_DIR) $(YOSYS) -q -l $(SYNTH_DIR)/yosys.log -c flow/synth.tcl
	$(PYTHON) tools/synth_report.py $(SYNTH_DIR)/stat.json --top $(TOP) --budget $(BUDGET) \
	    --out $(SYNTH_DIR)/utilization.md --json $(SYNTH_DIR)/utilization.json

$(STAMPS)/synth-$(TOP).sha: FORCE
	@$(STAMP) $@ --tool "$(YOSYS) -V" $(RTL) $(RTL_DATA) flow/synth.tcl $(BUDGET) tools/synth_report.py

# The flattened netlist for place and route
FLAT_DIR := $(BUILD)/synth_flat

$(FLAT_DIR)/$(TOP).json: $(STAMPS)/synth-flat-$(TOP).sha
	@mkdir -p $(@D)
	TMPDIR=/tmp TOP=$(TOP) OUT=$(FLAT_DIR) FLATTEN=1 $(YOSYS) -q -l $(FLAT_DIR)/yosys.log -c flow/synth.tcl

$(STAMPS)/synth-flat-$(TOP).sha: FORCE
	@$(STAMP) $@ --tool "$(YOSYS) -V" $(RTL) $(RTL_DATA) flow/synth.tcl

# Packing

PACK_DIR := $(BUILD)/pack

pack: $(PACK_DIR)/passed

# Reports are kept when a run fails; only the passed marker depends on the result.
$(PACK_DIR)/passed: $(SYNTH_DIR)/$(TOP).json $(STAMPS)/pack.sha $(STAMPS)/reports.sha
	@mkdir -p $(@D)
	@rm -f $@ $(PACK_DIR)/report.json
	@status=0; $(NEXTPNR) $(DEVICE) --json $< --lpf $(LPF) --pack-only \
	    --report $(PACK_DIR)/report.json --log $(PACK_DIR)/nextpnr.log -q || status=$$?; \
	echo $$status > $(PACK_DIR)/exit_code
	$(PYTHON) tools/pnr_report.py $(PACK_DIR) --mode pack --title "Pack of $(TOP)" --out $(PACK_DIR)/report.md
	@touch $@

$(STAMPS)/pack.sha: FORCE
	@$(STAMP) $@ --tool "$(NEXTPNR) --version" --value="$(DEVICE)" $(LPF)

# Out-of-context timing of one unit

UNIT ?=
OOC_SEEDS ?= 1 2
OOC_CLOCKS ?=
OOC_DIR := $(BUILD)/ooc/$(UNIT)
OOC_RUNS := $(foreach seed,$(OOC_SEEDS),$(OOC_DIR)/seed_$(seed))

ooc:
ifeq ($(UNIT),)
	$(error make ooc needs UNIT=<module>)
endif
ooc: $(OOC_DIR)/passed

$(OOC_DIR)/$(UNIT).json: $(STAMPS)/ooc-synth-$(UNIT).sha
	@mkdir -p $(@D)
	TMPDIR=/tmp UNIT=$(UNIT) OUT=$(OOC_DIR) $(YOSYS) -q -l $(OOC_DIR)/yosys.log -c flow/ooc.tcl

$(OOC_DIR)/seed_%/exit_code: $(OOC_DIR)/$(UNIT).json $(STAMPS)/ooc-pnr-$(UNIT).sha
	@mkdir -p $(@D)
	@rm -f $(@D)/report.json
	@status=0; CLOCKS=$(CLOCKS) OOC_CLOCKS="$(OOC_CLOCKS)" $(NEXTPNR) $(DEVICE) --json $< --out-of-context \
	    --pre-pack flow/ooc_clocks.py --placer $(PLACER) --threads $(NEXTPNR_THREADS) --seed $* \
	    --report $(@D)/report.json --log $(@D)/nextpnr.log -q || status=$$?; \
	echo $$status > $@

$(OOC_DIR)/passed: $(addsuffix /exit_code,$(OOC_RUNS)) $(STAMPS)/reports.sha
	@rm -f $@
	$(PYTHON) tools/pnr_report.py $(OOC_RUNS) --mode ooc --clocks $(CLOCKS) --aliases "$(OOC_CLOCKS)" \
	    --title "Out-of-context $(UNIT)" --out $(OOC_DIR)/report.md
	@touch $@

$(STAMPS)/ooc-synth-$(UNIT).sha: FORCE
	@$(STAMP) $@ --tool "$(YOSYS) -V" $(RTL) $(RTL_DATA) flow/ooc.tcl

$(STAMPS)/ooc-pnr-$(UNIT).sha: FORCE
	@$(STAMP) $@ --tool "$(NEXTPNR) --version" --value="$(DEVICE) $(OOC_CLOCKS) $(PLACER) $(NEXTPNR_THREADS)" \
	    $(CLOCKS) flow/ooc_clocks.py \
	    tools/clock_table.py

# Each budget row gives a module and the clock names of any inputs not named after their clock.
ooc-all:
	@status=0; for row in $$(tail -n +2 $(BUDGET) | cut -d, -f2,6); do \
	    $(MAKE) ooc UNIT=$${row%%,*} OOC_CLOCKS="$${row#*,}" || status=1; \
	done; exit $$status

# Full-size place and route

PNR_SEED ?= 1
PNR_OTHER_SEEDS ?= 2 3 4
PNR_DIR := $(BUILD)/pnr
PNR_RUNS := $(foreach seed,$(PNR_SEED) $(PNR_OTHER_SEEDS),$(PNR_DIR)/seed_$(seed))

pnr: $(PNR_DIR)/passed $(PNR_DIR)/seed_$(PNR_SEED)/$(TOP).bit

# nextpnr exits non-zero when timing fails but still writes its report and netlist, so
# the exit code is kept and judged with the reports.
$(PNR_DIR)/seed_%/exit_code: $(FLAT_DIR)/$(TOP).json $(STAMPS)/pnr.sha
	@mkdir -p $(@D)
	@rm -f $(@D)/report.json $(@D)/routed.json $(@D)/$(TOP).config
	@status=0; $(NEXTPNR) $(DEVICE) --json $< --lpf $(LPF) --placer $(PLACER) --threads $(NEXTPNR_THREADS) --seed $* \
	    --report $(@D)/report.json --write $(@D)/routed.json --textcfg $(@D)/$(TOP).config \
	    --log $(@D)/nextpnr.log -q || status=$$?; \
	echo $$status > $@

$(PNR_DIR)/seed_%/placement.png: $(PNR_DIR)/seed_%/exit_code $(STAMPS)/reports.sha
	$(PYTHON) tools/placement_png.py $(@D)/routed.json $@ --key $(@D)/colour_key.md --depth 2

$(PNR_DIR)/seed_%/$(TOP).bit: $(PNR_DIR)/seed_%/exit_code
	$(ECPPACK) --compress $(@D)/$(TOP).config $@

$(PNR_DIR)/passed: $(addsuffix /exit_code,$(PNR_RUNS)) $(addsuffix /placement.png,$(PNR_RUNS)) $(STAMPS)/reports.sha
	@rm -f $@
	$(PYTHON) tools/pnr_report.py $(PNR_RUNS) --clocks $(CLOCKS) --title "Place and route of $(TOP)" \
	    --out $(PNR_DIR)/report.md
	@touch $@

$(STAMPS)/pnr.sha: FORCE
	@$(STAMP) $@ --tool "$(NEXTPNR) --version" --value="$(DEVICE) $(PLACER) $(NEXTPNR_THREADS)" $(LPF)

$(STAMPS)/reports.sha: FORCE
	@$(STAMP) $@ $(CLOCKS) tools/pnr_report.py tools/clock_table.py tools/placement_png.py

# Model sweep

sweep: $(BUILD)/sweep/done

$(BUILD)/sweep/done: $(STAMPS)/sweep.sha
	@mkdir -p $(@D)
	@rm -f $@
	$(PYTHON) -m model.sweep --draws 1000 --seed 1 --jobs 6 --out $(BUILD)/sweep/
	@touch $@

$(STAMPS)/sweep.sha: FORCE
	@$(STAMP) $@ --tool "$(PYTHON) -c 'import sys, numpy; print(sys.version, numpy.__version__)'" $(wildcard model/*.py)

# Everything behind runs/

results: sweep pack pnr ooc-all

clean:
	rm -rf $(addprefix $(BUILD)/,stamps lint synth synth_flat pack ooc pnr sweep test mutation flow)

FORCE:
