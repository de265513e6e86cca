# make -f tools/tools.mk TARGET, from the project's root

DWO_ROOT := $(abspath $(dir $(lastword $(MAKEFILE_LIST)))/..)
BUILD := $(shell readlink -f $(DWO_ROOT)/build)/flow
THREADS := 8

GATESYN := gatesyn
LAYPNR := /usr/local/bin/laypnr
EQCHECK := eqcheck
OPENROAD := openroad

# RTL_ROOT may name an exported commit in place of the work tree
RTL_ROOT ?= $(DWO_ROOT)
RTL := $(shell python3 -c 'import json; print(" ".join(json.load(open("$(RTL_ROOT)/design.json"))["files"]))')
SYNTH := $(BUILD)/synth
NETLIST := $(SYNTH)/dwo.v
VIEWS := $(BUILD)/views
VARIANT ?= base
RESULTS := $(BUILD)/results/sky130hd/dwo/$(VARIANT)

ORFS = $(MAKE) -C $(BUILD) -f $(FLOW_HOME)/Makefile \
	DESIGN_CONFIG=$(DWO_ROOT)/flow/config.mk WORK_HOME=$(BUILD) \
	OPENROAD_EXE=$(LAYPNR) NUM_CORES=$(THREADS) FLOW_VARIANT=$(VARIANT) \
	SYNTH_NETLIST_FILES=$(NETLIST) DWO_VIEWS=$(VIEWS) \
	-o $(RESULTS)/1_2_yosys.v -o $(RESULTS)/1_2_yosys.sdc

.PHONY: synth views netlist floorplan place cts grt def check timing clocks outside eqcheck

# synthesis
synth: $(NETLIST)
$(NETLIST): $(addprefix $(RTL_ROOT)/,$(RTL)) $(DWO_ROOT)/constraints/func.sdc $(DWO_ROOT)/tools/synth.tcl
	mkdir -p $(SYNTH)
	cd $(RTL_ROOT) && $(GATESYN) $(DWO_ROOT)/tools/synth.tcl $(SYNTH) $(DWO_ROOT)/constraints/func.sdc $(RTL) > $(SYNTH)/synth.log 2>&1
	grep -E "FLOW-040|^cells|^area|^registers|worst slack" $(SYNTH)/synth.log

views:
	$(DWO_ROOT)/flow/sram_views.sh $(VIEWS)

# The flow takes the netlist as given: 1_2_yosys.v is copied in, and -o keeps
# make from redoing every stage behind it, so a new netlist or SDC removes the
# flow's first stage instead.
netlist: synth views
	mkdir -p $(RESULTS)
	cmp -s $(NETLIST) $(RESULTS)/1_2_yosys.v && cmp -s $(DWO_ROOT)/constraints/func.sdc $(RESULTS)/1_2_yosys.sdc \
		|| rm -f $(RESULTS)/1_synth.odb $(RESULTS)/1_synth.sdc
	cp -p $(NETLIST) $(RESULTS)/1_2_yosys.v
	cp -p $(DWO_ROOT)/constraints/func.sdc $(RESULTS)/1_2_yosys.sdc

floorplan: netlist
	$(ORFS) floorplan

place: floorplan
	$(ORFS) place

cts: place
	$(ORFS) cts

grt: cts
	$(ORFS) grt

# DEF of a stage for the open tools, which can't read this flow's .odb
STAGE ?= 3_place
def:
	printf 'read_db %s\nwrite_def %s\n' $(RESULTS)/$(STAGE).odb $(RESULTS)/$(STAGE).def > $(BUILD)/write_def.tcl
	$(LAYPNR) -exit $(BUILD)/write_def.tcl

PICTURE ?= $(RESULTS)/$(STAGE).png
check: def
	cd $(DWO_ROOT) && LAYOUT_DEF=$(RESULTS)/$(STAGE).def PICTURE=$(PICTURE) QT_QPA_PLATFORM=offscreen \
		$(OPENROAD) -no_init -exit -threads $(THREADS) scripts/check_floorplan.tcl

timing: def
	cd $(DWO_ROOT) && LAYOUT_DEF=$(RESULTS)/$(STAGE).def \
		$(OPENROAD) -no_init -exit -threads $(THREADS) scripts/timing_report.tcl

clocks: def
	cd $(DWO_ROOT) && LAYOUT_DEF=$(RESULTS)/$(STAGE).def \
		$(OPENROAD) -no_init -exit -threads $(THREADS) scripts/clock_report.tcl

outside: def
	cd $(DWO_ROOT) && LAYOUT_DEF=$(RESULTS)/$(STAGE).def \
		$(OPENROAD) -no_init -exit -threads $(THREADS) scripts/target_timing.tcl

# equivalence of the synthesized netlist with the RTL
EQ := $(BUILD)/eq
eqcheck: synth
	mkdir -p $(EQ)/in
	cp $(NETLIST) $(EQ)/in/net.v
	rm -rf $(EQ)/in/st && cp -r $(SYNTH)/stages $(EQ)/in/st
	cd $(RTL_ROOT) && $(GATESYN) ref --top dwo \
		--lib $(PDK_ROOT)/sky130A/libs.ref/sky130_fd_sc_hd/lib/sky130_fd_sc_hd__ss_100C_1v60.lib \
		--lib $(PDK_ROOT)/sky130A/libs.ref/sky130_sram_macros/lib/sky130_sram_2kbyte_1rw1r_32x512_8_TT_1p8V_25C.lib \
		-o $(EQ)/in/ref.v $(RTL) > $(EQ)/ref.log 2>&1
	cp $(PDK_ROOT)/sky130A/libs.ref/sky130_fd_sc_hd/lib/sky130_fd_sc_hd__ss_100C_1v60.lib $(EQ)/in/cells.lib
	cp $(PDK_ROOT)/sky130A/libs.ref/sky130_sram_macros/lib/sky130_sram_2kbyte_1rw1r_32x512_8_TT_1p8V_25C.lib $(EQ)/in/sram.lib
	# The RTL leaves a few reads past the end of an array open, so an x of the
	# reference may take any value.
	printf '%s\n' \
		"input_paths:" \
		"  - ['in/ref.v', 'in/ref.v.boxes']" \
		"  - ['in/net.v', 'in/ref.v.boxes']" \
		"verilog_design1_top: 'dwo'" \
		"verilog_design2_top: 'dwo'" \
		"liberty_files: ['in/cells.lib', 'in/sram.lib']" \
		"mode: replace" \
		"golden_x: dont_care" \
		"coarse_cells: true" \
		"clock: ['clk_smp', 'clk_msg', 'pclk']" \
		"control_rule: off" \
		"hints: ['in/st']" \
		"threads: $(THREADS)" \
		"budget_wall_s: 3600" > $(EQ)/job.yaml
	cd $(EQ) && $(EQCHECK) --config job.yaml > eqcheck.log 2>&1; status=$$?; tail -n 1 eqcheck.log; exit $$status

# tool-neutral name for the equivalence step
.PHONY: equivalence
equivalence: eqcheck
