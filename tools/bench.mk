# simulator commands for the testbench, included by the Makefile

POPPY := poppy
VERILATOR := verilator
SIM_BUILD := $(shell readlink -f $(DWO_ROOT)/build)/sim
SRAM_MODEL := $(PDK_ROOT)/sky130A/libs.ref/sky130_sram_macros/verilog/sky130_sram_2kbyte_1rw1r_32x512_8.v
BENCH_FILES := $(shell python3 -c 'import json; d=json.load(open("$(DWO_ROOT)/design.json")); print(" ".join(d["bench"]["files"]))')
TEST ?= workload
SEED ?= 1

# Runs of the same file list share one compiled image through the cache,
# which recompiles when a file's content changes.
SIM_CACHE := $(SIM_BUILD)/cache

# the macro model prints every access unless VERBOSE is 0
$(SIM_BUILD)/sram.v: $(SRAM_MODEL)
	mkdir -p $(SIM_BUILD)
	sed 's/parameter VERBOSE = 1\b/parameter VERBOSE = 0/' $< > $@

$(SIM_BUILD)/files.f: $(SIM_BUILD)/sram.v $(DWO_ROOT)/design.json
	printf '%s\n' $(SIM_BUILD)/sram.v $(DWO_ROOT)/tb/sdlclkp_model.v $(addprefix $(DWO_ROOT)/,$(RTL) $(BENCH_FILES)) > $@

.PHONY: sim sim-files xcheck bench-build
sim: $(SIM_BUILD)/files.f
	mkdir -p $(SIM_CACHE)
	cd $(DWO_ROOT) && $(POPPY) sim --cache $(SIM_CACHE) --timescale 1ns/1ps --threads 4 -f $(SIM_BUILD)/files.f --top dwo_tb \
		+test=$(TEST) +seed=$(SEED) +period_ns=9.775 > $(SIM_BUILD)/$(TEST)_$(SEED).log 2>&1; \
		status=$$?; tail -3 $(SIM_BUILD)/$(TEST)_$(SEED).log; \
		[ $$status -eq 0 ] && grep -q '^BENCH PASS' $(SIM_BUILD)/$(TEST)_$(SEED).log

# The testbench's main initial block becomes one coroutine of some 230,000
# lines, which can't be split and took 35 minutes to compile at -Os. Generated
# files over 4 MB are compiled with the flags and header of the slow code
# (-O0) instead, in about 80 s, and the design's code keeps -Os.
$(SIM_BUILD)/large.mk: $(DWO_ROOT)/tools/bench.mk
	mkdir -p $(SIM_BUILD)
	printf '%s\n' 'LARGE := $$(patsubst %.cpp,%.o,$$(shell find . -maxdepth 1 -name "*.cpp" -size +4M))' \
		'$$(LARGE): private OPT_FAST := $$(OPT_SLOW)' '$$(LARGE): private VK_PCH_I_FAST := $$(VK_PCH_I_SLOW)' \
		'$$(LARGE): $$(VK_PCH_H).slow.gch' > $@

bench-build: $(SIM_BUILD)/files.f $(SIM_BUILD)/large.mk
	cd $(SIM_BUILD) && $(VERILATOR) --binary --timing --timescale 1ns/1ps -Wno-fatal -Wno-lint -Wno-style \
		-j 4 --build-jobs 4 -MAKEFLAGS "-f $(SIM_BUILD)/large.mk" --top-module dwo_tb -Mdir obj \
		-f $(SIM_BUILD)/files.f -o dwo_tb > build.log 2>&1

sim-files: $(SIM_BUILD)/files.f

# four-state check: no control output is unknown after reset
xcheck: $(SIM_BUILD)/files.f
	grep -v -e dwo_ref.sv -e dwo_tb.sv $(SIM_BUILD)/files.f > $(SIM_BUILD)/xcheck.f
	echo $(DWO_ROOT)/tests/cases/dwo_xcheck_tb.sv >> $(SIM_BUILD)/xcheck.f
	cd $(DWO_ROOT) && $(POPPY) sim --timescale 1ns/1ps -f $(SIM_BUILD)/xcheck.f --top dwo_xcheck_tb \
		> $(SIM_BUILD)/xcheck.log 2>&1; status=$$?; tail -3 $(SIM_BUILD)/xcheck.log; \
		grep -q "XCHECK PASS" $(SIM_BUILD)/xcheck.log && [ $$status -eq 0 ]

# scan shift through every chain of the routed netlist, on the kit's cell models
SCAN_BUILD := $(shell readlink -f $(DWO_ROOT)/build)/scan
SCAN_BAD := $(SCAN_BUILD)/bad
NETLIST_FINAL ?= $(RESULTS)/6_final.v
CELL_MODELS := $(PDK_ROOT)/sky130A/libs.ref/sky130_fd_sc_hd/verilog
SCAN_DOMAINS := clk_smp=0-15 clk_msg=16-21 pclk=22-23
SCAN_TIMEOUT := 900

# The flops get a clock-to-output delay of 1 ns and every other cell none, so
# scan data can't overtake a clock that arrives late through the tree or a
# clock gate. Callers add +incdir+ of the chain include and the netlist.
SCAN_SIM = cd $(DWO_ROOT) && timeout $(SCAN_TIMEOUT) $(POPPY) sim --timescale 1ns/1ps --threads 4 --build-threads 4 -nospecify \
	-DFUNCTIONAL -DUNIT_DELAY=\#1 $(CELL_MODELS)/primitives.v $(CELL_MODELS)/sky130_fd_sc_hd.v $(SCAN_BUILD)/sram.v \
	tests/scan/dwo_scan_tb.sv --top dwo_scan_tb +seed=$(SEED)

$(SCAN_BUILD)/sram.v: $(SRAM_MODEL)
	mkdir -p $(SCAN_BUILD)
	sed 's/parameter VERBOSE = 1\b/parameter VERBOSE = 0/' $< > $@

# The chain include is written whenever every chain shifts, so the simulation
# still runs where only an ordering rule of the chains fails.
.PHONY: scan-sim scan-sim-bad
scan-sim: $(SCAN_BUILD)/sram.v
	rm -f $(SCAN_BUILD)/scan_chains.svh $(SCAN_BUILD)/scan_sim.log
	cd $(DWO_ROOT) && python3 scripts/scan_chains.py $(NETLIST_FINAL) --include $(SCAN_BUILD)/scan_chains.svh \
		--expect $(SCAN_DOMAINS) > $(SCAN_BUILD)/scan_chains.log 2>&1; chains=$$?; \
		cat $(SCAN_BUILD)/scan_chains.log; test -f $(SCAN_BUILD)/scan_chains.svh || exit 1; \
		$(SCAN_SIM) +incdir+$(SCAN_BUILD) $(NETLIST_FINAL) > $(SCAN_BUILD)/scan_sim.log 2>&1; sim=$$?; \
		grep -E '^chain|^SCAN' $(SCAN_BUILD)/scan_sim.log | tail -26; echo "simulator exit $$sim"; \
		grep -q '^SCAN PASS' $(SCAN_BUILD)/scan_sim.log && [ $$sim -eq 0 ] && [ $$chains -eq 0 ]

# faulty copies of the netlist and of the chain include, each of which must fail
scan-sim-bad: $(SCAN_BUILD)/sram.v
	cd $(DWO_ROOT) && python3 scripts/scan_chains.py $(NETLIST_FINAL) --include $(SCAN_BUILD)/scan_chains.svh \
		> $(SCAN_BUILD)/scan_chains.log 2>&1; test -f $(SCAN_BUILD)/scan_chains.svh
	cd $(DWO_ROOT) && python3 tests/scan/bad_inputs.py $(NETLIST_FINAL) $(SCAN_BUILD)/scan_chains.svh $(SCAN_BAD)
	for name in swap cut tie; do \
		if python3 $(DWO_ROOT)/scripts/scan_chains.py $(SCAN_BAD)/$$name.v > $(SCAN_BAD)/$$name.log 2>&1; then \
			echo "$$name.v: the chains pass"; exit 1; fi; \
		echo "$$name.v: $$(grep -v -e '^chain' -e 'synchronizer first stage' $(SCAN_BAD)/$$name.log | head -3)"; \
	done
	$(SCAN_SIM) +incdir+$(SCAN_BUILD) $(SCAN_BAD)/tie.v > $(SCAN_BAD)/tie_sim.log 2>&1; \
		status=$$?; grep -m 2 '^ERROR' $(SCAN_BAD)/tie_sim.log; grep '^SCAN' $(SCAN_BAD)/tie_sim.log; \
		[ $$status -ne 0 ] && grep -q '^SCAN FAIL' $(SCAN_BAD)/tie_sim.log
	$(SCAN_SIM) +incdir+$(SCAN_BAD)/length $(NETLIST_FINAL) > $(SCAN_BAD)/length_sim.log 2>&1; \
		status=$$?; grep -m 2 '^ERROR' $(SCAN_BAD)/length_sim.log; grep '^SCAN' $(SCAN_BAD)/length_sim.log; \
		[ $$status -ne 0 ] && grep -q '^SCAN FAIL' $(SCAN_BAD)/length_sim.log

# the testbench with the crossing-end checks bound in, over every run of design.json
CROSSING_SIM := $(SIM_BUILD)/crossing
BENCH_RUNS := $(shell python3 -c 'import json; d=json.load(open("$(DWO_ROOT)/design.json")); print(" ".join(a.replace(" ", ",") for a in d["bench"]["plusargs"]))')
.PHONY: crossing-checks
crossing-checks: $(SIM_BUILD)/files.f
	mkdir -p $(CROSSING_SIM) $(SIM_CACHE)
	{ cat $(SIM_BUILD)/files.f; echo $(DWO_ROOT)/tb/dwo_crossing_checks.sv; } > $(CROSSING_SIM)/files.f
	cd $(DWO_ROOT) && failed=0; for run in $(BENCH_RUNS); do \
		log=$(CROSSING_SIM)/$$(echo $$run | tr -c 'a-z0-9=_\n' '_').log; \
		$(POPPY) sim --cache $(SIM_CACHE) --timescale 1ns/1ps --threads 4 -f $(CROSSING_SIM)/files.f --top dwo_tb \
			$$(echo $$run | tr ',' ' ') +period_ns=9.775 > $$log 2>&1; status=$$?; \
		verdict=$$(grep -E '^CROSSING CHECKS' $$log | tail -1); \
		if [ $$status -ne 0 ] || ! grep -q '^BENCH PASS' $$log || ! grep -q '^CROSSING CHECKS PASS' $$log; then \
			echo "FAIL $$run: $${verdict:-no crossing check verdict} (exit $$status, $$log)"; failed=$$((failed + 1)); \
		else echo "PASS $$run: $$verdict"; fi; \
	done; echo "crossing checks: $$failed runs failed"; [ $$failed -eq 0 ]

# one run of the testbench with the crossing-end checks, from a given file list
# (TOP names another harness)
TOP ?= dwo_tb
.PHONY: crossing-sim
crossing-sim:
	mkdir -p $(SIM_CACHE)
	cd $(DWO_ROOT) && $(POPPY) sim --cache $(SIM_CACHE) --timescale 1ns/1ps --threads 4 -f $(FILES) --top $(TOP) $(RUN) +period_ns=9.775 > $(LOG) 2>&1
