# every step of the block, from the project's root; tool commands live in tools/
.DEFAULT_GOAL := all

include tools/tools.mk
include tools/bench.mk

SIGNOFF := signoff
CONFIG := signoff/dwo.toml
MUTANTS ?= mutants
PYTHON_EXE ?= python3

.PHONY: all test ci lint model route final handoff signoff early check-layout own-checks crossings flow-results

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

# layout to the routed database and GDS
route: grt
	$(ORFS) route

final: route
	$(ORFS) finish

# hand-off views of the routed block: GDS with its pins on the drawing layers,
# abstract, timing views, netlist, parasitics and constraints by mode
handoff: final
	$(MAKE) handoff-views
	cp $(RESULTS)/6_final.v $(HANDOFF)/dwo.v
	cp $(RESULTS)/6_final.spef $(HANDOFF)/dwo.spef
	$(PYTHON_EXE) scripts/gds_pins.py $(RESULTS)/6_final.gds $(HANDOFF)/dwo.gds
	ls -l $(HANDOFF)

# sign-off, outside CI: the whole command on the routed block, then the own checks
signoff: final
	$(MAKE) STAGE=6_final def
	status=0; $(SIGNOFF) run $(CONFIG) || status=1; $(MAKE) own-checks || status=1; exit $$status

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
	"STAGE=6_final check" "STAGE=6_final clocks" "STAGE=6_final outside" flow-results
own-checks:
	failed=0; for check in $(OWN_CHECKS); do \
		$(MAKE) $$check || { echo "FAIL $$check"; failed=$$((failed + 1)); }; \
	done; echo "own checks: $$failed failed"; [ $$failed -eq 0 ]

flow-results:
	python3 scripts/flow_results.py build/flow

# Functional ECO on release 1.1. The patches in eco/ are applied to a copy of
# the project, whose own build link points below build/eco. The copy is
# refreshed by content, so that an unchanged patch redoes no later step.
ECO_BUILD := $(shell readlink -f build)/eco
ECO_SRC := $(ECO_BUILD)/src
ECO_PATCHES := $(sort $(wildcard eco/*.patch))
.PHONY: eco-src eco-synth
eco-src:
	rm -rf $(ECO_BUILD)/src.new && mkdir -p $(ECO_BUILD)/src.new $(ECO_BUILD)/work
	git ls-files -z | grep -zv '^eco/' | xargs -0 cp --parents -t $(ECO_BUILD)/src.new
	for p in $(ECO_PATCHES); do \
		patch -d $(ECO_BUILD)/src.new -p1 --no-backup-if-mismatch -s < $$p || exit 1; \
	done
	mkdir -p $(ECO_SRC) && rsync -rlc --delete --exclude /build $(ECO_BUILD)/src.new/ $(ECO_SRC)/
	ln -sfn $(ECO_BUILD)/work $(ECO_SRC)/build
	rm -rf $(ECO_BUILD)/src.new

# synthesis of the patched RTL, with the same script and constraints as 1.1
eco-synth: eco-src
	$(MAKE) -C $(ECO_SRC) -f tools/tools.mk synth
