# make -f tools/tools.mk TARGET, from the project's root

DWO_ROOT := $(abspath $(dir $(lastword $(MAKEFILE_LIST)))/..)
BUILD := $(shell readlink -f $(DWO_ROOT)/build)/flow
THREADS := 8

GATESYN := gatesyn
LAYPNR := /usr/local/bin/laypnr
EQCHECK := eqcheck
OPENROAD := openroad

# Variants: v13 is release 1.3 from the work tree's RTL, base is release
# 1.1's layout from its frozen RTL in release/1.1, and eco is release 1.2,
# the ECO on base. Any other name is a trial of the work tree's RTL beside
# v13. RTL_ROOT may name another copy of the sources.
VARIANT ?= v13
ifneq ($(filter base eco,$(VARIANT)),)
RTL_ROOT ?= $(DWO_ROOT)/release/1.1
SYNTH := $(BUILD)/synth
else
RTL_ROOT ?= $(DWO_ROOT)
SYNTH := $(BUILD)/synth_$(VARIANT)
endif
RTL := $(shell python3 -c 'import json; print(" ".join(json.load(open("$(RTL_ROOT)/design.json"))["files"]))')
NETLIST := $(SYNTH)/dwo.v
VIEWS := $(BUILD)/views
RESULTS := $(BUILD)/results/sky130hd/dwo/$(VARIANT)

ORFS = $(MAKE) -C $(BUILD) -f $(FLOW_HOME)/Makefile \
	DESIGN_CONFIG=$(DWO_ROOT)/flow/config.mk WORK_HOME=$(BUILD) \
	OPENROAD_EXE=$(LAYPNR) NUM_CORES=$(THREADS) FLOW_VARIANT=$(VARIANT) \
	SYNTH_NETLIST_FILES=$(NETLIST) DWO_VIEWS=$(VIEWS) \
	-o $(RESULTS)/1_2_yosys.v -o $(RESULTS)/1_2_yosys.sdc

.PHONY: synth views netlist floorplan place cts grt def check timing clocks outside eqcheck handoff-views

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

# a routed stage is read with its extracted parasitics, any other with estimates
STAGE_SPEF = $(wildcard $(RESULTS)/$(STAGE).spef)
clocks: def
	cd $(DWO_ROOT) && LAYOUT_DEF=$(RESULTS)/$(STAGE).def $(if $(STAGE_SPEF),SPEF_SLOW=$(STAGE_SPEF) SPEF_FAST=$(STAGE_SPEF)) \
		$(OPENROAD) -no_init -exit -threads $(THREADS) scripts/clock_report.tcl

outside: def
	cd $(DWO_ROOT) && LAYOUT_DEF=$(RESULTS)/$(STAGE).def $(if $(STAGE_SPEF),SPEF=$(STAGE_SPEF)) \
		$(OPENROAD) -no_init -exit -threads $(THREADS) scripts/target_timing.tcl

# equivalence with the RTL, of the synthesized netlist (eq) and of the routed
# one (eq_route)
EQ := $(BUILD)/eq
EQ_ROUTE := $(BUILD)/eq_route
CELL_LIB := $(PDK_ROOT)/sky130A/libs.ref/sky130_fd_sc_hd/lib/sky130_fd_sc_hd__ss_100C_1v60.lib
SRAM_TT_LIB := $(PDK_ROOT)/sky130A/libs.ref/sky130_sram_macros/lib/sky130_sram_2kbyte_1rw1r_32x512_8_TT_1p8V_25C.lib

# job folder, reference, netlist copy, extra job lines
define eq_job
	mkdir -p $(1)/in
	cd $(RTL_ROOT) && $(GATESYN) ref --top dwo --lib $(CELL_LIB) --lib $(SRAM_TT_LIB) $(3) \
		-o $(1)/in/ref.v $(RTL) > $(1)/ref.log 2>&1
	cp $(CELL_LIB) $(1)/in/cells.lib
	cp $(SRAM_TT_LIB) $(1)/in/sram.lib
	rm -rf $(1)/in/st && cp -r $(SYNTH)/stages $(1)/in/st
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
		$(4) \
		"hints: ['in/st']" \
		"threads: $(THREADS)" \
		"budget_wall_s: 3600" > $(1)/job.yaml
	cd $(1) && $(EQCHECK) --config job.yaml > eqcheck.log 2>&1; status=$$?; tail -n 1 eqcheck.log; exit $$status
endef

eqcheck: synth
	mkdir -p $(EQ)/in
	cp $(NETLIST) $(EQ)/in/net.v
	$(call eq_job,$(EQ),,,)

# The routed netlist drives scan_out from the chains, which the RTL ties low,
# so both sides drop that port and scan_en is held at 0.
eqcheck-route: synth
	mkdir -p $(EQ_ROUTE)/in
	sed -e '/^module dwo (/,/);/{/^ *scan_out,$$/d}' -e 's/^ output \[23:0\] scan_out;/ wire [23:0] scan_out;/' \
		$(RESULTS)/6_final.v > $(EQ_ROUTE)/in/net.v
	! grep -q '^ *output .*scan_out' $(EQ_ROUTE)/in/net.v
	$(call eq_job,$(EQ_ROUTE),,--remove-port scan_out,"constants: {scan_en: 0}")

# timing views, one corner a session, and the abstract
HANDOFF := $(BUILD)/handoff/$(VARIANT)
VIEW_CORNERS := ss_100C_1v60 ff_n40C_1v95
handoff-views:
	mkdir -p $(HANDOFF)
	for corner in $(VIEW_CORNERS); do \
		DWO_VIEW_CORNER=$$corner DWO_RESULTS=$(RESULTS) DWO_HANDOFF=$(HANDOFF) \
		DWO_SDC=$(DWO_ROOT)/constraints/func.sdc \
		DWO_VIEW_LIBS="$(PDK_ROOT)/sky130A/libs.ref/sky130_fd_sc_hd/lib/sky130_fd_sc_hd__$$corner.lib $(VIEWS)/sky130_sram_2kbyte_1rw1r_32x512_8_TT_1p8V_25C.lib" \
		$(LAYPNR) -exit -threads $(THREADS) $(DWO_ROOT)/flow/handoff.tcl > $(HANDOFF)/views_$$corner.log 2>&1 || exit 1; \
		test -s $(HANDOFF)/dwo_$$corner.lib || exit 1; \
	done
	test -s $(HANDOFF)/dwo.lef
	for mode in func idle shift; do \
		DWO_MODE=$$mode DWO_RESULTS=$(RESULTS) DWO_HANDOFF=$(HANDOFF) DWO_ROOT=$(DWO_ROOT) \
		DWO_VIEW_LIBS="$(PDK_ROOT)/sky130A/libs.ref/sky130_fd_sc_hd/lib/sky130_fd_sc_hd__ss_100C_1v60.lib $(VIEWS)/sky130_sram_2kbyte_1rw1r_32x512_8_TT_1p8V_25C.lib" \
		$(LAYPNR) -exit -threads $(THREADS) $(DWO_ROOT)/flow/handoff_sdc.tcl > $(HANDOFF)/sdc_$$mode.log 2>&1 || exit 1; \
		test -s $(HANDOFF)/dwo_$$mode.sdc || exit 1; \
	done

# tool-neutral name for the equivalence step
.PHONY: equivalence eqcheck-route
equivalence: eqcheck eqcheck-route

# functional ECO on the routed database of the base variant (flow/eco.tcl),
# written as the variant eco, then the flow's final report and GDS for it
ECO_VARIANT := eco
ECO_RESULTS := $(BUILD)/results/sky130hd/dwo/$(ECO_VARIANT)
ECO_PATCH ?= $(BUILD)/eco/patch.tcl
ORFS_ECO = $(MAKE) -C $(BUILD) -f $(FLOW_HOME)/Makefile \
	DESIGN_CONFIG=$(DWO_ROOT)/flow/config.mk WORK_HOME=$(BUILD) \
	OPENROAD_EXE=$(LAYPNR) NUM_CORES=$(THREADS) FLOW_VARIANT=$(ECO_VARIANT) \
	SYNTH_NETLIST_FILES=$(NETLIST) DWO_VIEWS=$(VIEWS)
.PHONY: eco-route eco-final
eco-route:
	mkdir -p $(ECO_RESULTS)
	rm -f $(ECO_RESULTS)/6_1_fill.odb
	$(ORFS_ECO) run RUN_SCRIPT=$(DWO_ROOT)/flow/eco.tcl RUN_LOG_NAME_STEM=6_0_eco \
		ECO_START=../$(VARIANT)/6_final ECO_PATCH=$(ECO_PATCH)
	test -s $(ECO_RESULTS)/6_1_fill.odb

eco-final:
	cp $(ECO_RESULTS)/6_1_fill.sdc $(ECO_RESULTS)/6_final.sdc
	$(ORFS_ECO) do-6_report do-gds
	test -s $(ECO_RESULTS)/6_final.gds
