# simulator commands for the testbench, included by the Makefile

POPPY := poppy
VERILATOR := verilator
SIM_BUILD := $(shell readlink -f $(DWO_ROOT)/build)/sim
SRAM_MODEL := $(PDK_ROOT)/sky130A/libs.ref/sky130_sram_macros/verilog/sky130_sram_2kbyte_1rw1r_32x512_8.v
BENCH_FILES := $(shell python3 -c 'import json; d=json.load(open("$(DWO_ROOT)/design.json")); print(" ".join(d["bench"]["files"]))')
TEST ?= workload
SEED ?= 1

# the macro model prints every access unless VERBOSE is 0
$(SIM_BUILD)/sram.v: $(SRAM_MODEL)
	mkdir -p $(SIM_BUILD)
	sed 's/parameter VERBOSE = 1\b/parameter VERBOSE = 0/' $< > $@

$(SIM_BUILD)/files.f: $(SIM_BUILD)/sram.v $(DWO_ROOT)/design.json
	printf '%s\n' $(SIM_BUILD)/sram.v $(DWO_ROOT)/tb/sdlclkp_model.v $(addprefix $(DWO_ROOT)/,$(RTL) $(BENCH_FILES)) > $@

.PHONY: sim sim-files xcheck bench-build
sim: $(SIM_BUILD)/files.f
	cd $(DWO_ROOT) && $(POPPY) sim --timescale 1ns/1ps --threads 4 -f $(SIM_BUILD)/files.f --top dwo_tb \
		+test=$(TEST) +seed=$(SEED) +period_ns=9.775 > $(SIM_BUILD)/$(TEST)_$(SEED).log 2>&1; \
		status=$$?; tail -3 $(SIM_BUILD)/$(TEST)_$(SEED).log; exit $$status

bench-build: $(SIM_BUILD)/files.f
	cd $(SIM_BUILD) && $(VERILATOR) --binary --timing --timescale 1ns/1ps -Wno-fatal -Wno-lint -Wno-style \
		-j 4 --build-jobs 4 --top-module dwo_tb -Mdir obj -f $(SIM_BUILD)/files.f -o dwo_tb > build.log 2>&1

sim-files: $(SIM_BUILD)/files.f

# four-state check: no control output is unknown after reset
xcheck: $(SIM_BUILD)/files.f
	grep -v -e dwo_ref.sv -e dwo_tb.sv $(SIM_BUILD)/files.f > $(SIM_BUILD)/xcheck.f
	echo $(DWO_ROOT)/tests/cases/dwo_xcheck_tb.sv >> $(SIM_BUILD)/xcheck.f
	cd $(DWO_ROOT) && $(POPPY) sim --timescale 1ns/1ps -f $(SIM_BUILD)/xcheck.f --top dwo_xcheck_tb \
		> $(SIM_BUILD)/xcheck.log 2>&1; status=$$?; tail -3 $(SIM_BUILD)/xcheck.log; \
		grep -q "XCHECK PASS" $(SIM_BUILD)/xcheck.log && [ $$status -eq 0 ]
