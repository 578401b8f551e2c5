BUILD ?= build
SEED ?= 3
JOBS ?= 8
CXX ?= g++
CXXFLAGS ?= -std=c++17 -O2 -Wall -Wextra
DEVICE = --85k --package CABGA554 --speed 7

RTL_PACKAGES = rtl/acq_pkg.sv $(sort $(filter-out rtl/acq_pkg.sv,$(wildcard rtl/*_pkg.sv rtl/*/*_pkg.sv)))
RTL_SOURCES = $(RTL_PACKAGES) $(sort $(filter-out $(RTL_PACKAGES),$(wildcard rtl/*.sv rtl/*/*.sv)))
SIM_SOURCES = $(filter-out rtl/ecp5/pll_core.sv,$(RTL_SOURCES))

MODEL_SOURCES = $(wildcard model/src/*.cpp)
MODEL_OBJECTS = $(patsubst model/src/%.cpp,$(BUILD)/model/%.o,$(MODEL_SOURCES))
MODEL_LIBRARY = $(BUILD)/model/libacqmodel.a
MODEL_TOOLS = $(patsubst model/tools/%.cpp,$(BUILD)/model/%,$(wildcard model/tools/*.cpp))
MODEL_TESTS = $(wildcard model/tests/*.cpp)

.PHONY: all ci test lint docs model-test sim coverage synth constraints pnr picture flow-test pack pack-ci mutants model detect watchdog-default release clean
.DELETE_ON_ERROR:

all: ci

ci: lint docs model-test constraints flow-test sim fourstate synth pack-ci mutants

test: ci

# model library and tools

$(BUILD)/model/%.o: model/src/%.cpp $(wildcard model/include/*.h model/include/*.hpp)
	@mkdir -p $(dir $@)
	$(CXX) $(CXXFLAGS) -fPIC -Imodel/include -c $< -o $@

$(MODEL_LIBRARY): $(MODEL_OBJECTS)
	rm -f $@
	ar rcs $@ $^

$(BUILD)/model/%: model/tools/%.cpp $(MODEL_LIBRARY)
	$(CXX) $(CXXFLAGS) -Imodel/include $< $(MODEL_LIBRARY) -lpthread -o $@

$(BUILD)/model/unit_tests: $(MODEL_TESTS) $(MODEL_LIBRARY)
	$(CXX) $(CXXFLAGS) -Imodel/include -Imodel/tests $(MODEL_TESTS) $(MODEL_LIBRARY) -lpthread -o $@

model-test: $(BUILD)/model/unit_tests $(BUILD)/model/selfcheck
	$(BUILD)/model/unit_tests
	$(BUILD)/model/selfcheck

# lint

lint:
	@mkdir -p $(BUILD)/lint
	verilator --lint-only -Wall -Wno-TIMESCALEMOD -Wno-ZERODLY -Wno-WAITCONST --timing --top-module acq_top \
	    -Mdir $(BUILD)/lint scripts/lint.vlt $(SIM_SOURCES) tb/tb_pkg.sv tb/pll_core.sv

# documents

docs:
	python3 scripts/check_docs.py doc

# constraints

constraints/acq.lpf: constraints/pins.csv constraints/clocks.csv scripts/gen_lpf.py
	python3 scripts/gen_lpf.py $@

constraints:
	python3 scripts/gen_lpf.py $(BUILD)/acq_regenerated.lpf
	diff -u constraints/acq.lpf $(BUILD)/acq_regenerated.lpf
	python3 scripts/check_constraints.py --lpf constraints/acq.lpf

# simulation

TB_SOURCES = tb/tb_pkg.sv tb/pll_core.sv tb/sram_model.sv tb/front_end_model.sv tb/spi_host.sv tb/tb_top.sv
SCENARIOS ?= capture_short search_short r1_boundary stalls ecc spi_errors fe_clock_loss resets drift watchdog \
    capture_abort confirm_upset reset_release sram_directed scrub_code sram_scrub sram_scrub_pass
VERILATOR_FLAGS = --binary --timing -j 4 -Wno-fatal -Wno-lint -Wno-style --quiet-stats --timescale 1ns/1fs \
    --top-module tb_top -CFLAGS -O2

$(BUILD)/tb/Vtb_top: $(SIM_SOURCES) $(TB_SOURCES) tb/tb_dpi.cpp $(MODEL_LIBRARY)
	@mkdir -p $(BUILD)/tb
	verilator $(VERILATOR_FLAGS) -Mdir $(BUILD)/tb $(SIM_SOURCES) $(TB_SOURCES) tb/tb_dpi.cpp \
	    $(abspath $(MODEL_LIBRARY)) > $(BUILD)/tb/build.txt 2>&1 || (tail -40 $(BUILD)/tb/build.txt; exit 1)

$(BUILD)/tb-coverage/Vtb_top: $(SIM_SOURCES) $(TB_SOURCES) tb/tb_dpi.cpp $(MODEL_LIBRARY)
	@mkdir -p $(BUILD)/tb-coverage
	verilator $(VERILATOR_FLAGS) --coverage-line -Mdir $(BUILD)/tb-coverage $(SIM_SOURCES) $(TB_SOURCES) \
	    tb/tb_dpi.cpp $(abspath $(MODEL_LIBRARY)) > $(BUILD)/tb-coverage/build.txt 2>&1 \
	    || (tail -40 $(BUILD)/tb-coverage/build.txt; exit 1)

sim-%: $(BUILD)/tb/Vtb_top tests/cases/%.cfg
	@mkdir -p $(BUILD)/sim
	@$< +scenario=$* +verilator+rand+reset+2 +verilator+seed+1 > $(BUILD)/sim/$*.txt 2>&1; \
	    status=$$?; tail -1 $(BUILD)/sim/$*.txt | sed 's/^/$*: /'; \
	    if [ $$status -ne 0 ]; then tail -30 $(BUILD)/sim/$*.txt; exit 1; fi

sim: $(addprefix sim-,$(SCENARIOS))

# the default watchdog timeout at the real millisecond tick, about an hour, outside CI
$(BUILD)/tb-watchdog/Vtb_top: $(SIM_SOURCES) $(TB_SOURCES) tb/tb_dpi.cpp $(MODEL_LIBRARY)
	@mkdir -p $(BUILD)/tb-watchdog
	verilator $(VERILATOR_FLAGS) -GWATCHDOG_TICK=50000 -Mdir $(BUILD)/tb-watchdog $(SIM_SOURCES) $(TB_SOURCES) \
	    tb/tb_dpi.cpp $(abspath $(MODEL_LIBRARY)) > $(BUILD)/tb-watchdog/build.txt 2>&1 \
	    || (tail -40 $(BUILD)/tb-watchdog/build.txt; exit 1)

watchdog-default: $(BUILD)/tb-watchdog/Vtb_top tests/cases/watchdog_default.cfg
	@mkdir -p $(BUILD)/sim
	@$< +scenario=watchdog_default +verilator+rand+reset+2 +verilator+seed+1 > $(BUILD)/sim/watchdog_default.txt 2>&1; \
	    status=$$?; tail -1 $(BUILD)/sim/watchdog_default.txt | sed 's/^/watchdog_default: /'; \
	    if [ $$status -ne 0 ]; then tail -30 $(BUILD)/sim/watchdog_default.txt; exit 1; fi

coverage-%: $(BUILD)/tb-coverage/Vtb_top tests/cases/%.cfg
	@mkdir -p $(BUILD)/coverage
	@$< +scenario=$* +verilator+rand+reset+2 +verilator+seed+1 \
	    +verilator+coverage+file+$(BUILD)/coverage/$*.dat > $(BUILD)/coverage/$*.txt 2>&1; \
	    status=$$?; tail -1 $(BUILD)/coverage/$*.txt | sed 's/^/$*: /'; exit $$status

coverage: $(addprefix coverage-,$(SCENARIOS))
	python3 scripts/coverage_report.py --minimum 90 $(BUILD)/coverage/*.dat

# synthesis, place and route, packing

$(BUILD)/synth/acq.json: $(RTL_SOURCES) scripts/synth.tcl
	@mkdir -p $(BUILD)/synth
	RTL_SOURCES="$(RTL_SOURCES)" OUTPUT=$@ yosys -q -l $(BUILD)/synth/yosys.log -c scripts/synth.tcl
	python3 scripts/check_constraints.py --lpf constraints/acq.lpf --netlist $@

synth: $(BUILD)/synth/acq.json

PNR_DIR = $(BUILD)/pnr/seed$(SEED)
PNR_TIMEOUT ?= 5400

$(BUILD)/pnr/seed$(SEED)/acq.config: $(BUILD)/synth/acq.json constraints/acq.lpf
	@mkdir -p $(dir $@)
	timeout $(PNR_TIMEOUT) nextpnr-ecp5 $(DEVICE) --json $< --lpf constraints/acq.lpf --textcfg $@ \
	    --seed $(SEED) --placer heap --threads 3 --parallel-refine --router router2 \
	    --report $(dir $@)report.json --detailed-timing-report \
	    --write $(dir $@)routed.json $(PNR_FLAGS) -l $(dir $@)nextpnr.log > /dev/null

pnr: $(BUILD)/pnr/seed$(SEED)/acq.config
	@python3 scripts/pnr_summary.py $(PNR_DIR) > $(PNR_DIR)/summary.md; summary=$$?; cat $(PNR_DIR)/summary.md; \
	    python3 scripts/check_crossings.py $(PNR_DIR)/routed.json $(PNR_DIR)/report.json > $(PNR_DIR)/crossings.txt; \
	    crossings=$$?; tail -5 $(PNR_DIR)/crossings.txt; test $$summary -eq 0 && test $$crossings -eq 0

picture: $(BUILD)/pnr/seed$(SEED)/acq.config
	python3 scripts/placement_picture.py --depth 3 $(BUILD)/pnr/seed$(SEED)/routed.json $(BUILD)/pnr/seed$(SEED)/placement.png

flow-test:
	sh tests/cases/flow/run.sh $(BUILD)/flow-test

$(BUILD)/acq.bit: $(BUILD)/pnr/seed$(SEED)/acq.config
	ecppack --compress $< $@

pack: $(BUILD)/acq.bit

# CI packs the routed design and leaves the clock check to make pnr at a release. The parallel
# refinement does not repeat its placement, so a committed seed that does not route within the time
# limit is followed by seed 1, which routed too.
CI_PNR_TIMEOUT ?= 2100

pack-ci: synth
	$(MAKE) --no-print-directory pack PNR_FLAGS=--timing-allow-fail PNR_TIMEOUT=$(CI_PNR_TIMEOUT) \
	    || $(MAKE) --no-print-directory pack SEED=1 PNR_FLAGS=--timing-allow-fail PNR_TIMEOUT=$(CI_PNR_TIMEOUT)

# planted faults

mutants:
	python3 scripts/mutate.py run --table tests/mutants.csv --build $(BUILD)/mutants

# four-state run, also in CI, and netlist smoke test, outside it

.PHONY: fourstate netlist-sim

FOURSTATE_SOURCES = tb/fourstate/tb_pkg.sv $(SIM_SOURCES) tb/pll_core.sv tb/sram_model.sv tb/fourstate/tb_fourstate.sv

$(BUILD)/fourstate/tb_fourstate.vvp: $(FOURSTATE_SOURCES)
	@mkdir -p $(dir $@)
	iverilog -g2012 -s tb_fourstate -o $@ $(FOURSTATE_SOURCES) > $(BUILD)/fourstate/compile.txt 2>&1 \
	    || (grep -v 'sorry: constant selects' $(BUILD)/fourstate/compile.txt | tail -40; exit 1)

# an assertion of the design counts from the bench's check start, since before it some enables are
# still unknown, and Icarus gives its time in femtoseconds, the bench's precision
fourstate: $(BUILD)/fourstate/tb_fourstate.vvp
	@vvp -n $< > $(BUILD)/fourstate/run.txt 2>&1; status=$$?; \
	    grep '^fourstate:' $(BUILD)/fourstate/run.txt | tail -4; \
	    awk '/^ERROR:/ { error = $$0 } \
	        /^ *Time: / && error != "" { count++; times[count] = $$2; errors[count] = error; error = "" } \
	        /^fourstate: outputs checked from/ { start = $$5 * 1000000000 } \
	        END { for (i = 1; i <= count; i++) if (times[i] >= start) { print errors[i]; late++ } \
	              exit start == 0 || late > 0 }' $(BUILD)/fourstate/run.txt || status=1; \
	    grep -q '^fourstate: passed' $(BUILD)/fourstate/run.txt || status=1; \
	    exit $$status

NETLIST_SCENARIO ?= search_short
YOSYS_LATTICE = $(shell yosys-config --datdir)/lattice
NETLIST_SOURCES = tb/tb_pkg.sv tb/netlist/ehxplll.sv $(BUILD)/netlist/acq_netlist.v \
    tb/netlist/acq_top.sv tb/sram_model.sv tb/front_end_model.sv tb/spi_host.sv tb/tb_top.sv

$(BUILD)/netlist/acq_netlist.v: $(BUILD)/synth/acq.json
	@mkdir -p $(dir $@)
	yosys -q -p 'read_json $<; rename acq_top acq_netlist; write_verilog -noattr $@'

# the stand-ins in ecp5_cells.sv come first, so they replace the library's black boxes
$(BUILD)/netlist/obj/Vtb_top: tb/netlist/ecp5_cells.sv $(NETLIST_SOURCES) tb/tb_dpi.cpp $(MODEL_LIBRARY)
	verilator $(VERILATOR_FLAGS) +define+NETLIST_SIM -Wno-MODDUP -Wno-MULTIDRIVEN -Wno-SPECIFYIGN +incdir+$(YOSYS_LATTICE) \
	    -Mdir $(BUILD)/netlist/obj tb/netlist/ecp5_cells.sv $(YOSYS_LATTICE)/cells_sim_ecp5.v \
	    $(NETLIST_SOURCES) tb/tb_dpi.cpp $(abspath $(MODEL_LIBRARY)) > $(BUILD)/netlist/build.txt 2>&1 \
	    || (tail -40 $(BUILD)/netlist/build.txt; exit 1)

netlist-sim: $(BUILD)/netlist/obj/Vtb_top tests/cases/$(NETLIST_SCENARIO).cfg
	@$< +scenario=$(NETLIST_SCENARIO) +verilator+rand+reset+2 +verilator+seed+1 \
	    > $(BUILD)/netlist/$(NETLIST_SCENARIO).txt 2>&1; \
	    status=$$?; tail -1 $(BUILD)/netlist/$(NETLIST_SCENARIO).txt | sed 's/^/netlist $(NETLIST_SCENARIO): /'; \
	    if [ $$status -ne 0 ]; then tail -30 $(BUILD)/netlist/$(NETLIST_SCENARIO).txt; exit 1; fi

# release runs, outside CI

model:
	$(MAKE) -C model/murphi BUILD=$(abspath $(BUILD))/murphi

DETECT_SEED ?= 4

detect: $(MODEL_TOOLS)
	@mkdir -p $(BUILD)/detect
	$(BUILD)/model/noise_stats --captures 16 --passes 12 --threads 12 --seed $(DETECT_SEED) \
	    | tee $(BUILD)/detect/false_alarm.txt
	$(BUILD)/model/detect --count 200 --threads 12 --seed $(DETECT_SEED) | tee $(BUILD)/detect/detect.txt

SEEDS ?= 1 2 3 4

pnr-seed-%: synth
	$(MAKE) --no-print-directory pnr SEED=$*

release: model-test model detect coverage flow-test fourstate watchdog-default netlist-sim $(addprefix pnr-seed-,$(SEEDS))

clean:
	rm -rf $(BUILD)/*

print-%:
	@echo $($*)
