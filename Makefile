BUILD ?= build
SEED ?= 1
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

.PHONY: all ci test lint docs model-test sim coverage synth depth constraints pnr pnr-release ooc picture flow-test pack pack-ci mutants model detect watchdog-default full-length release clean
.PHONY: seu-classes seu seu-sample seu-datapath
.DELETE_ON_ERROR:

all: ci

# synthesis and the placement come first, so the long route runs beside the simulations
ci: synth pack-ci lint docs model-test constraints flow-test sim scrubber-test stop-test fourstate fifo-test seu-classes seu-sample mutants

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

TB_SOURCES = tb/tb_pkg.sv tb/pll_core.sv tb/sram_model.sv tb/front_end_model.sv tb/spi_host.sv tb/link_send_check.sv \
    tb/tb_top.sv
TB_INCLUDES = $(wildcard tb/seu/*.svh)
SCENARIOS ?= capture_short search_short r1_boundary stalls ecc spi_errors fe_clock_loss resets drift watchdog \
    capture_abort confirm_upset reset_release sram_directed scrub_code scrub_map map_clear_reset \
    corr_counter_reset rerun_upset sync_skew \
    confirm_limit sram_scrub sram_scrub_pass sram_reset_count spi_timing
VERILATOR_FLAGS = --binary --timing --assert -j 4 -Wno-fatal -Wno-lint -Wno-style --quiet-stats --timescale 1ns/1fs \
    --top-module tb_top -CFLAGS -O2 +incdir+tb

$(BUILD)/tb/Vtb_top: $(SIM_SOURCES) $(TB_SOURCES) $(TB_INCLUDES) tb/tb_dpi.cpp $(MODEL_LIBRARY)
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

# scrub engine unit test, both WAIT_FOR_IDLE settings side by side in one run a seed

.PHONY: scrubber-test

SCRUBBER_SOURCES = rtl/acq_pkg.sv rtl/common/secded_encode.sv rtl/common/secded_syndrome.sv \
    rtl/common/secded_correct.sv rtl/common/ram_scrubber.sv
SCRUBBER_BENCH = tb/scrubber/dual_port_ram.sv tb/scrubber/scrubber_bench.sv tb/scrubber/tb_scrubber.sv
SCRUBBER_SEEDS ?= 1 2 3

$(BUILD)/scrubber/Vtb_scrubber: $(SCRUBBER_SOURCES) $(SCRUBBER_BENCH)
	@mkdir -p $(dir $@)
	verilator --binary --timing -j 3 -Wno-fatal -Wno-lint -Wno-style --quiet-stats --timescale 1ns/1ps \
	    --top-module tb_scrubber -CFLAGS -O2 -Mdir $(dir $@) $^ > $(dir $@)build.txt 2>&1 \
	    || (tail -40 $(dir $@)build.txt; exit 1)

scrubber-test: $(BUILD)/scrubber/Vtb_scrubber
	@for seed in $(SCRUBBER_SEEDS); do \
	    $< +seed=$$seed > $(BUILD)/scrubber/seed$$seed.txt 2>&1; status=$$?; \
	    grep '^scrubber' $(BUILD)/scrubber/seed$$seed.txt; \
	    grep -q '^scrubber: passed' $(BUILD)/scrubber/seed$$seed.txt || status=1; \
	    if [ $$status -ne 0 ]; then exit 1; fi; \
	done

# sram subsystem alone, with commands and resets timed to the sram_clk cycle, one run a row

.PHONY: stop-test

STOP_SOURCES = rtl/acq_pkg.sv rtl/common/voted_register.sv rtl/common/reset_copies.sv rtl/common/secded_syndrome.sv \
    rtl/ecp5/io_out_reg.sv rtl/ecp5/io_bidir.sv rtl/ecp5/io_clock_out.sv rtl/io/sram_controller.sv rtl/io/sram_side.sv \
    rtl/io/sram_subsystem.sv
STOP_BENCH = tb/tb_pkg.sv tb/sram_model.sv tb/sram_stop/sram_stop_monitors.sv tb/sram_stop/tb_sram_stop.sv
STOP_ROWS ?= sram_stop_scrub_landing sram_stop_pass sram_stop_held_capture sram_capture_after_stop \
    sram_scrub_after_capture_end sram_scrub_vs_capture_start sram_scrub_read_cancel sram_reset_held_write

$(BUILD)/stop/Vtb_sram_stop: $(STOP_SOURCES) $(STOP_BENCH)
	@mkdir -p $(dir $@)
	verilator --binary --timing --assert -j 4 -Wno-fatal -Wno-lint -Wno-style --quiet-stats --timescale 1ns/1fs \
	    --top-module tb_sram_stop -CFLAGS -O2 -Mdir $(dir $@) $^ > $(dir $@)build.txt 2>&1 \
	    || (tail -40 $(dir $@)build.txt; exit 1)

stop-test: $(BUILD)/stop/Vtb_sram_stop
	@status=0; for row in $(STOP_ROWS); do \
	    timeout 120 $< +row=$$row > $(BUILD)/stop/$$row.txt 2>&1 || status=1; \
	    grep -E '^(FAIL|sram_stop )' $(BUILD)/stop/$$row.txt; \
	    grep -q "^sram_stop $$row: " $(BUILD)/stop/$$row.txt || tail -20 $(BUILD)/stop/$$row.txt; \
	    grep -q "^sram_stop $$row: passed" $(BUILD)/stop/$$row.txt || status=1; \
	done; exit $$status

# single-upset campaign: the testbench flips registers through VPI, named from a netlist that keeps them
# and is built with the testbench's parameters,
# and only those are opened to VPI, because an open variable is no longer optimized and the logic that reads
# it is evaluated at every time step.
# The symbol table that VPI needs is one large constructor, which g++ takes over a quarter of an hour to
# compile at -O2, so the code that runs once is compiled at -O0.
SEU_FLAGS = $(subst -CFLAGS -O2,-MAKEFLAGS OPT_FAST=-O2 -MAKEFLAGS OPT_SLOW=-O0 -MAKEFLAGS OPT_GLOBAL=-O2,\
    $(VERILATOR_FLAGS)) --vpi +define+SEU_CAMPAIGN
SEU_SOURCES = $(SIM_SOURCES) $(TB_SOURCES) $(TB_INCLUDES) tb/tb_dpi.cpp tb/seu/seu_vpi.cpp $(MODEL_LIBRARY)

$(BUILD)/tb-seu/Vtb_top: $(SEU_SOURCES) $(BUILD)/seu/public.vlt
	@mkdir -p $(dir $@)
	verilator $(SEU_FLAGS) -Mdir $(dir $@) $(BUILD)/seu/public.vlt $(SIM_SOURCES) $(TB_SOURCES) tb/tb_dpi.cpp \
	    tb/seu/seu_vpi.cpp $(abspath $(MODEL_LIBRARY)) > $(dir $@)build.txt 2>&1 || (tail -40 $(dir $@)build.txt; exit 1)

# a backslash inside the quoted script would reach yosys, so the script is built from variables
SEU_NETLIST_READ = read_slang -U SYNTHESIS -G WATCHDOG_TICK=5000 -G PASS_TIME_LIMIT=150000 --top acq_top \
    tb/seu/pll_blackbox.sv $(SIM_SOURCES)
SEU_NETLIST_STEPS = hierarchy -top acq_top; proc; opt_clean; memory -nomap; write_json

$(BUILD)/seu/flops.json: $(SIM_SOURCES) tb/seu/pll_blackbox.sv
	@mkdir -p $(dir $@)
	yosys -q -l $(BUILD)/seu/flops.log -p '$(SEU_NETLIST_READ); $(SEU_NETLIST_STEPS) $@'

$(BUILD)/seu/targets.txt $(BUILD)/seu/public.vlt &: $(BUILD)/seu/flops.json doc/protection_classes.csv \
    scripts/seu_flops.py
	python3 scripts/seu_flops.py $< --classes doc/protection_classes.csv --targets $(BUILD)/seu/targets.txt \
	    --public $(BUILD)/seu/public.vlt --public-classes triplicated,io_register,secded_ram

# the full campaign outside CI and a sample of it in CI, each failing on any mismatch, crash or time-out
SEU_JOBS ?= 12
SEU_SEED ?=
SEU_OPTIONS = --simulator $(BUILD)/tb-seu/Vtb_top --targets $(BUILD)/seu/targets.txt --netlist $(BUILD)/seu/flops.json \
    $(if $(SEU_SEED),--seed $(SEU_SEED))

seu: $(BUILD)/tb-seu/Vtb_top $(BUILD)/seu/targets.txt
	python3 scripts/seu_campaign.py $(SEU_OPTIONS) --build $(BUILD)/seu/full --jobs $(SEU_JOBS)

# the sample draws from the registers whose three copies are built, because the single-copy control
# block fails every draw that reaches it; make seu flips every protected bit
seu-sample: $(BUILD)/tb-seu/Vtb_top $(BUILD)/seu/targets.txt
	python3 scripts/seu_campaign.py $(SEU_OPTIONS) --build $(BUILD)/seu/sample --jobs 2 --sample 36 \
	    --flips-per-run 18 --timeout 2400 --with-copies

# The datapath sample has a testbench of its own, which flips the datapath registers and RAM words
# through their hierarchical names. Opened to VPI instead, they put the logic that reads them, the lane
# adders and the SECDED trees, into the logic that Verilator evaluates at every time step. The netlist
# keeps each memory at its declared words, because memory_share widens an array written a word at a time
# in one clock to a power of two (replica_source.phase [1:4] becomes eight words).
SEU_DATAPATH_STEPS = hierarchy -top acq_top; proc; opt_clean; memory -nomap -nowiden; write_json

$(BUILD)/seu/datapath.json: $(SIM_SOURCES) tb/seu/pll_blackbox.sv
	@mkdir -p $(dir $@)
	yosys -q -l $(BUILD)/seu/datapath.log -p '$(SEU_NETLIST_READ); $(SEU_DATAPATH_STEPS) $@'

$(BUILD)/seu/datapath.txt $(BUILD)/seu/datapath_flips.svh &: $(BUILD)/seu/datapath.json doc/protection_classes.csv \
    scripts/seu_flops.py
	python3 scripts/seu_flops.py $< --classes doc/protection_classes.csv --targets $(BUILD)/seu/datapath.txt \
	    --flips $(BUILD)/seu/datapath_flips.svh --driver-names

$(BUILD)/tb-seu-datapath/Vtb_top: $(SEU_SOURCES) $(BUILD)/seu/datapath_flips.svh
	@mkdir -p $(dir $@)
	verilator $(SEU_FLAGS) +define+SEU_DATAPATH +incdir+$(BUILD)/seu -Mdir $(dir $@) $(SIM_SOURCES) $(TB_SOURCES) \
	    tb/tb_dpi.cpp tb/seu/seu_vpi.cpp $(abspath $(MODEL_LIBRARY)) > $(dir $@)build.txt 2>&1 \
	    || (tail -40 $(dir $@)build.txt; exit 1)

# datapath bits drawn across the lanes, accumulators, transforms, NCOs and the rest, one a run, outside CI
SEU_DATAPATH ?= 200
seu-datapath: $(BUILD)/tb-seu-datapath/Vtb_top $(BUILD)/seu/datapath.txt
	python3 scripts/seu_campaign.py --simulator $(BUILD)/tb-seu-datapath/Vtb_top --targets $(BUILD)/seu/datapath.txt \
	    $(if $(SEU_SEED),--seed $(SEU_SEED)) --build $(BUILD)/seu/datapath --jobs $(SEU_JOBS) \
	    --datapath $(SEU_DATAPATH) --datapath-only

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

# full-length runs, outside CI: make -j3 full-length runs the three side by side
FULL_RUNS ?= full_capture full_passes full_worst
FULL_TIMEOUT ?= 14400
FULL_SOURCES = tb/full/full_monitor.sv tb/full/tb_full.sv

$(BUILD)/tb-full/Vtb_full: $(SIM_SOURCES) $(TB_SOURCES) $(FULL_SOURCES) tb/tb_dpi.cpp tb/full/full_dpi.cpp $(MODEL_LIBRARY)
	@mkdir -p $(BUILD)/tb-full
	verilator $(subst --top-module tb_top,--top-module tb_full,$(VERILATOR_FLAGS)) -Mdir $(BUILD)/tb-full \
	    $(SIM_SOURCES) $(TB_SOURCES) $(FULL_SOURCES) tb/tb_dpi.cpp tb/full/full_dpi.cpp \
	    $(abspath $(MODEL_LIBRARY)) > $(BUILD)/tb-full/build.txt 2>&1 || (tail -40 $(BUILD)/tb-full/build.txt; exit 1)

full-run-%: $(BUILD)/tb-full/Vtb_full tests/cases/%.cfg
	@mkdir -p $(BUILD)/full
	@timeout $(FULL_TIMEOUT) $< +scenario=$(if $(filter full_capture,$*),full_capture,full_passes) \
	    +cfg=tests/cases/$*.cfg +verilator+rand+reset+2 +verilator+seed+1 > $(BUILD)/full/$*.txt 2>&1; \
	    status=$$?; grep '^full:' $(BUILD)/full/$*.txt | grep -v ' speed ' | sed 's/^/$*: /'; \
	    grep FAIL $(BUILD)/full/$*.txt | head -20 | sed 's/^/$*: /'; tail -1 $(BUILD)/full/$*.txt | sed 's/^/$*: /'; \
	    exit $$status

full-length: $(addprefix full-run-,$(FULL_RUNS))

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

# register inputs with five or more LUT levels in front of them, by clock
depth: $(BUILD)/synth/acq.json
	python3 scripts/lut_depth.py $< --minimum 5

# every flip-flop of the synthesized netlist has exactly one protection class
seu-classes: $(BUILD)/synth/acq.json
	sh tests/cases/seu/run.sh $(BUILD)/seu-cases
	python3 scripts/seu_flops.py $(BUILD)/synth/acq.json --classes doc/protection_classes.csv

PNR_ROOT ?= $(BUILD)/pnr
PNR_DIR = $(PNR_ROOT)/seed$(SEED)
PNR_TIMEOUT ?= 3600
PNR_THREADS ?= 2
PLACEMENT ?= --placer static
# ROUTING="--router router2 --tmg-ripup" raised both clocks where the route ended (runs/pnr-17.md), but
# this nextpnr's rip-up never stops while an arc fails its slack, so far from timing it runs into
# PNR_TIMEOUT and leaves no routed design
ROUTING ?= --router router2
REGIONS ?= constraints/regions.csv
RAM_REGIONS ?= constraints/ram_regions.csv
FLOORPLAN ?=

# the placer keeps its placement from one netlist and seed, and keeps the cells of each region inside it
$(PNR_DIR)/acq.config: $(BUILD)/synth/acq.json constraints/acq.lpf scripts/floorplan.py scripts/fe_routes.py \
    scripts/nextpnr_containers.py $(wildcard $(REGIONS)) $(RAM_REGIONS) $(FLOORPLAN)
	@mkdir -p $(dir $@)
	@rm -f $(dir $@)routed.json $(dir $@)report.json $(dir $@)fe_routes.json
	FLOORPLAN="$(wildcard $(REGIONS)) $(RAM_REGIONS) $(FLOORPLAN)" FE_ROUTES=$(dir $@)fe_routes.json \
	    timeout $(PNR_TIMEOUT) nextpnr-ecp5 $(DEVICE) --json $< \
	    --lpf constraints/acq.lpf --textcfg $@ --seed $(SEED) $(PLACEMENT) --threads $(PNR_THREADS) \
	    --pre-place scripts/floorplan.py --pre-route scripts/floorplan.py --post-route scripts/fe_routes.py $(ROUTING) \
	    --report $(dir $@)report.json --detailed-timing-report --write $(dir $@)routed.json $(PNR_FLAGS) \
	    -l $(dir $@)nextpnr.log > $(dir $@)stdout.txt

# every check runs after a failed route too, and leaves its exit status for the release table
pnr: synth
	@mkdir -p $(PNR_DIR); rm -f $(PNR_DIR)/*.status
	@$(MAKE) --no-print-directory $(PNR_DIR)/acq.config; echo $$? > $(PNR_DIR)/nextpnr.status
	@python3 scripts/pnr_summary.py $(PNR_DIR) > $(PNR_DIR)/summary.md 2>&1; echo $$? > $(PNR_DIR)/summary.status; \
	    cat $(PNR_DIR)/summary.md
	@python3 scripts/check_crossings.py $(PNR_DIR)/routed.json $(PNR_DIR)/report.json > $(PNR_DIR)/crossings.txt 2>&1; \
	    echo $$? > $(PNR_DIR)/crossings.status; tail -5 $(PNR_DIR)/crossings.txt
	@python3 scripts/check_triplication.py $(BUILD)/synth/acq.json $(PNR_DIR)/routed.json $(REGIONS) \
	    > $(PNR_DIR)/triplication.txt 2>&1; echo $$? > $(PNR_DIR)/triplication.status; \
	    grep -E '^(Triplicated|FAIL|error)' $(PNR_DIR)/triplication.txt
	@python3 scripts/check_fe_budget.py $(PNR_DIR) constraints/fe_budget.csv > $(PNR_DIR)/fe_budget.txt 2>&1; \
	    echo $$? > $(PNR_DIR)/fe_budget.status; grep -E '^(Front-end|FAIL|error)' $(PNR_DIR)/fe_budget.txt
	@cat $(PNR_DIR)/*.status | awk '{ failed += $$1 != 0 } END { exit failed > 0 }'

picture: $(PNR_DIR)/acq.config
	python3 scripts/placement_picture.py --depth 3 $(PNR_DIR)/routed.json $(PNR_DIR)/placement.png

# one module placed and routed alone, its I/O cells replaced by the fabric stand-ins of scripts/ooc
TOP ?= control
FREQ ?= 100
OOC_THREADS ?= 2
OOC_TIMEOUT ?= 3600
OOC_SOURCES = $(filter-out $(wildcard rtl/ecp5/io_*.sv),$(RTL_SOURCES)) $(wildcard scripts/ooc/*.sv)
OOC_DIR = $(BUILD)/ooc/$(TOP)

$(OOC_DIR)/netlist.json: $(OOC_SOURCES) scripts/ooc/synth.tcl
	@mkdir -p $(dir $@)
	OOC_SOURCES="$(OOC_SOURCES)" TOP=$(TOP) OUTPUT=$@ yosys -q -l $(OOC_DIR)/yosys.log -c scripts/ooc/synth.tcl

# timing may fail so that the figures are printed, and the target then fails on the FAIL line
ooc: $(OOC_DIR)/netlist.json
	timeout $(OOC_TIMEOUT) nextpnr-ecp5 $(DEVICE) --out-of-context --json $< --freq $(FREQ) --seed $(SEED) \
	    --placer heap --threads $(OOC_THREADS) --router router2 --timing-allow-fail \
	    --report $(OOC_DIR)/report$(SEED).json -l $(OOC_DIR)/nextpnr$(SEED).log > /dev/null 2>&1 \
	    || (tail -20 $(OOC_DIR)/nextpnr$(SEED).log; exit 1)
	@awk '/Routing complete/ { routed = 1 } \
	    routed && /Critical path report for clock/ { show = 1 } \
	    routed && /Max frequency for clock/ { print; show = 0; found = 1; if (/FAIL/) failed = 1 } \
	    show { print } \
	    END { exit !found || failed }' $(OOC_DIR)/nextpnr$(SEED).log

flow-test:
	sh tests/cases/flow/run.sh $(BUILD)/flow-test

$(PNR_ROOT)/acq.bit: $(PNR_DIR)/acq.config
	ecppack --compress $< $@

pack: $(PNR_ROOT)/acq.bit

# CI packs the routed design and leaves the clock check to make pnr at a release. It places with the
# release's static placer, which repeats its placement from one netlist and seed, so a seed that routes
# at a release routes in CI too
CI_PNR_TIMEOUT ?= 5400
CI_PLACEMENT = PNR_ROOT=$(BUILD)/pnr-ci PNR_FLAGS=--timing-allow-fail PNR_TIMEOUT=$(CI_PNR_TIMEOUT)

pack-ci: synth
	$(MAKE) --no-print-directory pack $(CI_PLACEMENT)

# planted faults

mutants:
	python3 scripts/mutate.py run --table tests/mutants.csv --build $(BUILD)/mutants

# asynchronous FIFO alone, in Icarus for its unknowns and for deposits into single copies. A compile
# that skips a construct with a sorry message fails too. The reset test holds one synchronizer copy a
# clock late around one-sided resets and runs on seeds of its own

.PHONY: fifo-test

FIFO_SEED ?= 1
FIFO_RESET_SEEDS ?= 1 2 3
FIFO_SOURCES = rtl/common/sync_bit.sv rtl/common/async_fifo.sv tb/fifo/fifo_bench.sv tb/fifo/tb_async_fifo.sv
FIFO_RESET_SOURCES = rtl/common/sync_bit.sv rtl/common/async_fifo.sv tb/fifo/fifo_reset_bench.sv tb/fifo/tb_fifo_resets.sv

$(BUILD)/fifo/tb_async_fifo.vvp: $(FIFO_SOURCES)
	@mkdir -p $(dir $@)
	@iverilog -g2012 -s tb_async_fifo -o $@ $(FIFO_SOURCES) > $(BUILD)/fifo/compile.txt 2>&1; status=$$?; \
	    cat $(BUILD)/fifo/compile.txt; ! grep -qi 'sorry\|error:' $(BUILD)/fifo/compile.txt && exit $$status

$(BUILD)/fifo/tb_fifo_resets.vvp: $(FIFO_RESET_SOURCES)
	@mkdir -p $(dir $@)
	@iverilog -g2012 -s tb_fifo_resets -o $@ $(FIFO_RESET_SOURCES) > $(BUILD)/fifo/compile-resets.txt 2>&1; status=$$?; \
	    cat $(BUILD)/fifo/compile-resets.txt; ! grep -qi 'sorry\|error:' $(BUILD)/fifo/compile-resets.txt && exit $$status

fifo-test: $(BUILD)/fifo/tb_async_fifo.vvp $(BUILD)/fifo/tb_fifo_resets.vvp
	@vvp -n $< +seed=$(FIFO_SEED) > $(BUILD)/fifo/run.txt 2>&1; status=$$?; \
	    grep -E '^(ERROR|FATAL)' $(BUILD)/fifo/run.txt | head -20; grep '^fifo:' $(BUILD)/fifo/run.txt; \
	    grep -q '^fifo: passed' $(BUILD)/fifo/run.txt || status=1; \
	    for seed in $(FIFO_RESET_SEEDS); do \
	        vvp -n $(BUILD)/fifo/tb_fifo_resets.vvp +seed=$$seed > $(BUILD)/fifo/resets-$$seed.txt 2>&1 || status=1; \
	        grep -E '^(ERROR|FATAL)' $(BUILD)/fifo/resets-$$seed.txt | head -20; \
	        grep '^fifo resets:' $(BUILD)/fifo/resets-$$seed.txt; \
	        grep -q '^fifo resets: passed' $(BUILD)/fifo/resets-$$seed.txt || status=1; \
	    done; exit $$status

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
RELEASE_JOBS ?= 4

pnr-seed-%: synth
	$(MAKE) --no-print-directory pnr SEED=$*

# the committed seed and the others side by side, one table for all, the committed seed in its first row
pnr-release: synth constraints/acq.lpf
	@mkdir -p $(PNR_ROOT)
	-@$(MAKE) --no-print-directory -k -j$(RELEASE_JOBS) $(addprefix pnr-seed-,$(SEEDS)) > $(PNR_ROOT)/release.log 2>&1
	@python3 scripts/pnr_summary.py --release $(addprefix $(PNR_ROOT)/seed,$(SEED) $(filter-out $(SEED),$(SEEDS))) \
	    > $(PNR_ROOT)/release.md; status=$$?; cat $(PNR_ROOT)/release.md; exit $$status

release: model-test model detect coverage flow-test fourstate watchdog-default netlist-sim seu seu-datapath full-length \
    pnr-release

clean:
	rm -rf $(BUILD)/*

print-%:
	@echo $($*)
