# every step of the block, from the project's root; tool commands live in tools/
.DEFAULT_GOAL := all

include tools/tools.mk
include tools/bench.mk

SIGNOFF := signoff
CONFIG := signoff/dwo.toml
MUTANTS ?= mutants
PYTHON_EXE ?= python3

.PHONY: all test ci lint model route final handoff signoff early check-layout own-checks crossings flow-results \
	eco own-checks-eco eco-flow-results eco-equivalence

all: final

# the checks that CI runs on every landing
test: ci
ci:
	scripts/ci.sh

lint: $(SIM_BUILD)/files.f
	cd $(DWO_ROOT) && $(VERILATOR) --lint-only -Wall -Wno-DECLFILENAME -Wno-PINCONNECTEMPTY \
		--top-module dwo $(addprefix $(DWO_ROOT)/,$(RTL)) $(DWO_ROOT)/tb/sdlclkp_model.v $(SIM_BUILD)/sram.v

# protocol models, outside CI
model:
	$(MAKE) -f model/model.mk model

# layout to the routed database and GDS, of release 1.3 (VARIANT v13) unless
# VARIANT names another
route: grt
	$(ORFS) route

final: route
	$(ORFS) finish

# release 1.1's layout from its frozen RTL, the base of release 1.2
.PHONY: base-final
base-final:
	$(MAKE) VARIANT=base final

# hand-off views of release 1.3's layout in build/flow/handoff/v13, and of
# release 1.2's, the ECO on 1.1, in build/flow/handoff/eco: GDS with its pins
# on the drawing layers, abstract, timing views, netlist, parasitics and
# constraints by mode
.PHONY: handoff-1.2 handoff-copy drop-in
handoff: final
	$(MAKE) STAGE=6_final def
	$(MAKE) handoff-copy

handoff-1.2: eco
	$(MAKE) VARIANT=eco handoff-copy

handoff-copy: handoff-views
	cp $(RESULTS)/6_final.v $(HANDOFF)/dwo.v
	cp $(RESULTS)/6_final.spef $(HANDOFF)/dwo.spef
	$(PYTHON_EXE) scripts/gds_pins.py $(RESULTS)/6_final.gds $(HANDOFF)/dwo.gds
	ls -l $(HANDOFF)

# release 1.3 drops in for 1.2: the same abstract pins and macro places as
# release/1.2.pins, written from r23's views
drop-in:
	python3 scripts/drop_in_check.py check release/1.2.pins $(HANDOFF)/dwo.lef $(RESULTS)/6_final.def

# flat timing of the hand-off netlist and parasitics, one corner a session, with
# the written constraints of func and with the project's own (scripts/flat_timing.tcl)
.PHONY: flat-timing
flat-timing:
	mkdir -p $(BUILD)/flat_timing
	for sdc in $(HANDOFF)/dwo_func.sdc constraints/func.sdc; do \
		for corner in ss_100C_1v60 ff_n40C_1v95; do \
			log=$(BUILD)/flat_timing/$$(basename $$sdc .sdc)_$$corner.log; \
			echo "== $$sdc $$corner"; \
			NETLIST=$(HANDOFF)/dwo.v SPEF=$(HANDOFF)/dwo.spef SDC=$$sdc LIB_CORNER=$$corner \
				$(OPENROAD) -no_init -exit -threads $(THREADS) scripts/flat_timing.tcl > $$log 2>&1; \
			status=$$?; grep -E '^(set pins|reset bound|worst|PASS|FAIL)' $$log; \
			[ $$status -eq 0 ] || exit 1; \
		done; \
	done

# sign-off of release 1.3, outside CI: the layout from synthesis, then the
# whole command and the own checks side by side, each into its own log
# (SIGNOFF_FLAGS=--record writes the run's figures)
SIGNOFF_FLAGS ?=
signoff: final
	$(MAKE) STAGE=6_final def
	mkdir -p build/signoff_logs
	$(SIGNOFF) run $(CONFIG) $(SIGNOFF_FLAGS) > build/signoff_logs/signoff.log 2>&1 & command=$$!; \
		$(MAKE) own-checks > build/signoff_logs/own_checks.log 2>&1; own=$$?; \
		wait $$command; status=$$?; \
		tail -40 build/signoff_logs/signoff.log; tail -5 build/signoff_logs/own_checks.log; \
		[ $$status -eq 0 ] && [ $$own -eq 0 ]

# release 1.2 from its frozen sources: 1.1's layout rebuilt and the ECO applied
# to it, the rebuild check against the released files, then the whole command
# and the own checks on the ECO's database
ECO_CONFIG := signoff/dwo_eco.toml
.PHONY: signoff-1.2 rebuild-check-1.2
signoff-1.2: rebuild-check-1.2
	status=0; $(SIGNOFF) run $(ECO_CONFIG) || status=1; $(MAKE) own-checks-eco || status=1; exit $$status

rebuild-check-1.2: eco
	$(MAKE) VARIANT=eco STAGE=6_final def
	cd $(ECO_RESULTS) && sha256sum -c $(DWO_ROOT)/release/1.2.sha256

early:
	$(MAKE) STAGE=3_place def
	$(SIGNOFF) run $(CONFIG) --early $(RESULTS)/3_place.def

# clock-domain and reset-domain crossings against the specification's tables
LIBERTY_SS := $(PDK_ROOT)/sky130A/libs.ref/sky130_fd_sc_hd/lib/sky130_fd_sc_hd__ss_100C_1v60.lib
LIBERTY_SRAM := $(PDK_ROOT)/sky130A/libs.ref/sky130_sram_macros/lib/sky130_sram_2kbyte_1rw1r_32x512_8_TT_1p8V_25C.lib
CROSSING_NETLIST ?= $(NETLIST)
crossings:
	mkdir -p build/crossing
	python3 scripts/crossing_list.py $(CROSSING_NETLIST) $(LIBERTY_SS) doc/spec.rst \
		--liberty $(LIBERTY_SRAM) --report build/crossing/report.txt

# the project's own checks beside the sign-off command
# Every check runs, and the target fails if any one failed.
OWN_CHECKS := xcheck crossing-checks "CROSSING_NETLIST=$(RESULTS)/6_final.v crossings" scan-sim equivalence \
	"STAGE=6_final check" "STAGE=6_final clocks" "STAGE=6_final outside" flow-results sram-slew handoff drop-in
own-checks:
	failed=0; for check in $(OWN_CHECKS); do \
		$(MAKE) $$check || { echo "FAIL $$check"; failed=$$((failed + 1)); }; \
	done; echo "own checks: $$failed failed"; [ $$failed -eq 0 ]

flow-results:
	python3 scripts/flow_results.py build/flow --variant $(VARIANT)

.PHONY: flow-results-bad sram-slew sram-slew-bad
flow-results-bad:
	tests/flow/flow_results_bad.sh

# slew at the SRAMs' address and mask pins on the routed layout, slow corner
sram-slew: STAGE = 6_final
sram-slew: def
	cd $(DWO_ROOT) && LAYOUT_DEF=$(RESULTS)/6_final.def SPEF=$(RESULTS)/6_final.spef \
		$(OPENROAD) -no_init -exit -threads $(THREADS) scripts/sram_slew.tcl

sram-slew-bad: STAGE = 6_final
sram-slew-bad: def
	tests/flow/sram_slew_bad.sh $(RESULTS)

# the same checks on the ECO: the patched copy's RTL and bench, the ECO's
# routed netlist and database
OWN_CHECKS_ECO := "-C build/eco/src VARIANT=base RTL_ROOT=$(ECO_SRC) xcheck" \
	"-C build/eco/src VARIANT=base RTL_ROOT=$(ECO_SRC) crossing-checks" \
	"CROSSING_NETLIST=$(ECO_RESULTS)/6_final.v crossings" "VARIANT=eco scan-sim" eco-equivalence \
	"VARIANT=eco STAGE=6_final check" "VARIANT=eco STAGE=6_final clocks" "VARIANT=eco STAGE=6_final outside" \
	eco-flow-results
own-checks-eco: eco
	failed=0; for check in $(OWN_CHECKS_ECO); do \
		$(MAKE) $$check || { echo "FAIL $$check"; failed=$$((failed + 1)); }; \
	done; echo "own checks of the ECO: $$failed failed"; [ $$failed -eq 0 ]

eco-flow-results:
	python3 scripts/flow_results.py build/flow --variant eco

# the patched RTL against its synthesized netlist and the ECO's routed one
eco-equivalence: eco-synth
	$(ECO_MAKE) equivalence RESULTS=$(ECO_RESULTS)

# Functional ECO on release 1.1. A copy of the project takes release 1.1's
# frozen RTL and design description in place of the work tree's, and the
# patches in eco/ are applied to it; its own build link points below
# build/eco. The bench, tests and scripts are the work tree's. The copy is
# refreshed by content, so that an unchanged patch redoes no later step.
ECO_BUILD := $(shell readlink -f build)/eco
ECO_SRC := $(ECO_BUILD)/src
ECO_MAKE := $(MAKE) -C $(ECO_SRC) VARIANT=base RTL_ROOT=$(ECO_SRC)
ECO_PATCHES := $(sort $(wildcard eco/*.patch))
RELEASE_BASE := release/1.1
.PHONY: eco-src eco-synth eco-design
eco-src:
	rm -rf $(ECO_BUILD)/src.new && mkdir -p $(ECO_BUILD)/src.new $(ECO_BUILD)/work
	git ls-files -z | grep -zv -e '^eco/' -e '^rtl/' | xargs -0 cp --parents -t $(ECO_BUILD)/src.new
	cp -r $(RELEASE_BASE)/rtl $(ECO_BUILD)/src.new/rtl
	cp $(RELEASE_BASE)/design.json $(ECO_BUILD)/src.new/design.json
	for p in $(ECO_PATCHES); do \
		patch -d $(ECO_BUILD)/src.new -p1 --no-backup-if-mismatch -s < $$p || exit 1; \
	done
	mkdir -p $(ECO_SRC) && rsync -rlc --delete --exclude /build $(ECO_BUILD)/src.new/ $(ECO_SRC)/
	ln -sfn $(ECO_BUILD)/work $(ECO_SRC)/build
	rm -rf $(ECO_BUILD)/src.new

# synthesis of the patched RTL, with the same script and constraints as 1.1
eco-synth: eco-src
	$(ECO_MAKE) -f tools/tools.mk synth

# design description of the patched copy for its sign-off configuration: the
# sources that a patch changed are read from the copy, the rest from release
# 1.1's frozen RTL, and the bench from this tree, so that a fault planted in
# either reaches the configuration
ECO_DESIGN := $(ECO_BUILD)/design.json
eco-design: eco-src
	python3 scripts/eco_design.py $(ECO_SRC) build/eco/src $(RELEASE_BASE) $(ECO_DESIGN)

# The ECO stage: the patch is computed from the patched copy's netlist and
# 1.1's routed one, and applied to 1.1's routed database. It is redone when
# the content of an input changes.
BASE_RESULTS := $(BUILD)/results/sky130hd/dwo/base
ECO_WORK := $(BUILD)/eco
ECO_INPUTS := $(ECO_BUILD)/work/flow/synth/dwo.v $(BASE_RESULTS)/6_final.v $(BASE_RESULTS)/6_final.odb \
	scripts/eco_patch.py flow/eco.tcl flow/config.mk tools/tools.mk
eco: base-final eco-synth eco-design
	mkdir -p $(ECO_WORK)
	sha256sum $(ECO_INPUTS) > $(ECO_WORK)/inputs.new
	if cmp -s $(ECO_WORK)/inputs.new $(ECO_WORK)/inputs.sha256 && test -s $(ECO_RESULTS)/6_final.gds; then \
		echo "ECO inputs unchanged"; \
	else \
		rm -f $(ECO_WORK)/inputs.sha256 && \
		$(MAKE) VARIANT=base STAGE=6_final def && \
		python3 scripts/eco_patch.py $(ECO_BUILD)/work/flow/synth/dwo.v $(BASE_RESULTS)/6_final.v $(BASE_RESULTS)/6_final.def \
			$(LIBERTY_SS) $(LIBERTY_SRAM) --inserted 'scan_out*' \
			--out $(ECO_WORK)/patch.tcl --report $(ECO_WORK)/patch.txt > $(ECO_WORK)/patch.log 2>&1 && \
		head -3 $(ECO_WORK)/patch.txt && \
		$(MAKE) -f tools/tools.mk VARIANT=base eco-route eco-final ECO_PATCH=$(ECO_WORK)/patch.tcl && \
		mv $(ECO_WORK)/inputs.new $(ECO_WORK)/inputs.sha256; \
	fi
	test -s $(ECO_WORK)/inputs.sha256
