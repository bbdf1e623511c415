# ----------------------------------------------------------------------------
# Makefile  Build and checks of the bgc block
# ----------------------------------------------------------------------------

SHELL       := /bin/bash
.SHELLFLAGS := -o pipefail -c
.DELETE_ON_ERROR:
.SUFFIXES:

PYTHON   ?= python3
KLAYOUT_PYTHON ?= $(or $(PYTHON_EXE),python3)
THREADS  := 8
DESIGN   ?= design.json
FLOW     := build/flow
KIT      := build/kit
STAMPS   := $(FLOW)/stamps
LOGS     := $(FLOW)/logs
PLATFORM := $(FLOW_HOME)/platforms/asap7

design_field = $(shell $(PYTHON) -c 'import json, sys; value = json.load(open(sys.argv[1])).get("$(1)") or ""; print(value if isinstance(value, str) else " ".join(value))' $(DESIGN))

export BGC_TOP       := $(call design_field,top)
export BGC_RTL_FILES := $(call design_field,files)
export BGC_RTL_INC   := $(call design_field,inc)

OPENROAD := openroad -no_splash -exit -threads $(THREADS)
YOSYS    := yosys

.PHONY: all stack synth floorplan scan pins macros pdn place \
        check-floorplan check-floorplan-selftest early ci-flow clean-flow FORCE

all: place

include verify.mk

# ----------------------------------------------------------------------------
# Content stamps
# ----------------------------------------------------------------------------
# A stage reruns when the content of one of its inputs changes, not its date:
# its stamp is rewritten only when the hashes of its inputs differ.
$(STAMPS)/%.sha256: FORCE
	@mkdir -p $(STAMPS) $(LOGS)
	@sha256sum $(INPUTS_$*) > $@.new
	@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; echo "inputs of $* changed"; fi

# Runs a stage's command into its log, and prints the log's end if it fails.
define run_stage
	@echo "== $(1)"
	@start=$$(date +%s); \
	if ! $(2) > $(LOGS)/$(1).log 2>&1; then tail -40 $(LOGS)/$(1).log; echo "== $(1) failed, see $(LOGS)/$(1).log"; exit 1; fi; \
	echo "== $(1) took $$(( $$(date +%s) - start )) s" | tee -a $(LOGS)/$(1).log
endef

# Constraint checks of the shift mode, which a stage's own session cannot read.
define check_shift
	@CHECK_INPUT=$(1) CHECK_MODE=shift $(OPENROAD) flow/check.tcl 2>&1 | tee $(LOGS)/$(2)_shift.log | grep -E "ERROR|checked"
endef

COMMON := flow/kit.tcl flow/settings.tcl flow/common.tcl constraints/bgc_func.sdc constraints/bgc_shift.sdc

# ----------------------------------------------------------------------------
# Stack
# ----------------------------------------------------------------------------
INPUTS_stack := scripts/stack.py $(PLATFORM)/lef/asap7_tech_1x_201209.lef \
                $(PLATFORM)/KLayout/asap7.lyt $(PLATFORM)/KLayout/asap7.lyp

stack: $(KIT)/asap7_tech_7m.lef

$(KIT)/asap7_tech_7m.lef: $(STAMPS)/stack.sha256
	$(call run_stage,stack,$(PYTHON) scripts/stack.py --out $(KIT))

# ----------------------------------------------------------------------------
# Synthesis
# ----------------------------------------------------------------------------
INPUTS_synth := flow/synth.tcl flow/kit.tcl $(DESIGN) $(BGC_RTL_FILES)

synth: $(FLOW)/synth.v $(FLOW)/reports/synth_gating.txt

$(STAMPS)/synth.sha256: $(KIT)/asap7_tech_7m.lef

$(FLOW)/synth.v: $(STAMPS)/synth.sha256
	$(call run_stage,synth,$(YOSYS) -c flow/synth.tcl)
	@CHECK_INPUT=$@ CHECK_MODE=func $(OPENROAD) flow/check.tcl 2>&1 | tee $(LOGS)/synth_func.log | grep -E "ERROR|checked"
	$(call check_shift,$@,synth)

# Share of flip-flops behind the RTL's clock gates, by unit
$(FLOW)/reports/synth_gating.txt: $(FLOW)/synth.v scripts/report_gating.py
	$(PYTHON) scripts/report_gating.py --netlist $< --out $@

# ----------------------------------------------------------------------------
# Floorplan, scan swap, pins, macros and power grid
# ----------------------------------------------------------------------------
INPUTS_floorplan := flow/floorplan.tcl $(COMMON) $(KIT)/asap7_tech_7m.lef $(FLOW)/synth.v
INPUTS_scan      := flow/scan.tcl $(COMMON) $(FLOW)/floorplan.odb
INPUTS_pins      := flow/pins.tcl $(COMMON) $(FLOW)/scan.odb
INPUTS_macros    := flow/macros.tcl $(COMMON) $(FLOW)/pins.odb
INPUTS_pdn       := flow/pdn.tcl $(COMMON) $(FLOW)/macros.odb

floorplan: $(FLOW)/floorplan.odb
scan:      $(FLOW)/scan.odb
pins:      $(FLOW)/pins.odb
macros:    $(FLOW)/macros.odb
pdn:       $(FLOW)/pdn.odb

$(STAMPS)/floorplan.sha256: $(FLOW)/synth.v
$(STAMPS)/scan.sha256: $(FLOW)/floorplan.odb
$(STAMPS)/pins.sha256: $(FLOW)/scan.odb
$(STAMPS)/macros.sha256: $(FLOW)/pins.odb
$(STAMPS)/pdn.sha256: $(FLOW)/macros.odb

$(FLOW)/floorplan.odb: $(STAMPS)/floorplan.sha256
	$(call run_stage,floorplan,$(OPENROAD) flow/floorplan.tcl)

$(FLOW)/scan.odb: $(STAMPS)/scan.sha256
	$(call run_stage,scan,$(OPENROAD) flow/scan.tcl)
	$(call check_shift,$@,scan)

$(FLOW)/pins.odb: $(STAMPS)/pins.sha256
	$(call run_stage,pins,$(OPENROAD) flow/pins.tcl)

$(FLOW)/macros.odb: $(STAMPS)/macros.sha256
	$(call run_stage,macros,$(OPENROAD) flow/macros.tcl)

$(FLOW)/pdn.odb: $(STAMPS)/pdn.sha256
	$(call run_stage,pdn,$(OPENROAD) flow/pdn.tcl)

# ----------------------------------------------------------------------------
# Placement
# ----------------------------------------------------------------------------
INPUTS_place := flow/place.tcl $(COMMON) $(FLOW)/pdn.odb

place: $(FLOW)/place.odb

$(STAMPS)/place.sha256: $(FLOW)/pdn.odb

$(FLOW)/place.odb: $(STAMPS)/place.sha256
	$(call run_stage,place,$(OPENROAD) flow/place.tcl)
	@CHECK_INPUT=$@ CHECK_MODE=shift CHECK_REPORT=$(FLOW)/reports/place_timing_shift.txt \
	  $(OPENROAD) flow/check.tcl 2>&1 | tee $(LOGS)/place_shift.log | grep -E "ERROR|checked"
	@mkdir -p runs
	$(KLAYOUT_PYTHON) flow/image.py $(FLOW)/place.def runs/bgc_place.png

# ----------------------------------------------------------------------------
# Floorplan and scan targets
# ----------------------------------------------------------------------------
# The core outline was fixed at RTL freeze (commit 52d11ab's RTL, run R06).
FROZEN_CORE     := 313.632x207.360
CHECK_FLOORPLAN := $(PYTHON) scripts/check_floorplan.py --settings flow/settings.tcl \
                   --floorplan $(FLOW)/macros.def --lef $(KIT)/asap7_tech_7m.lef

check-floorplan: $(FLOW)/place.odb
	$(CHECK_FLOORPLAN) --frozen-core $(FROZEN_CORE) --placed $(FLOW)/place.def

# A macro flipped to MX and a west pin moved east must both be caught.
check-floorplan-selftest: $(FLOW)/place.odb
	@mkdir -p $(FLOW)/selftest
	$(PYTHON) scripts/check_floorplan.py --damage $(FLOW)/place.def $(FLOW)/selftest/damaged.def
	@if $(CHECK_FLOORPLAN) --placed $(FLOW)/selftest/damaged.def > $(FLOW)/selftest/check.log 2>&1; then \
	  cat $(FLOW)/selftest/check.log; echo "check_floorplan.py passed a damaged layout"; exit 1; fi
	@grep -E "FAIL" $(FLOW)/selftest/check.log
	@echo "check_floorplan.py failed the damaged layout, as it must"
	@if $(CHECK_FLOORPLAN) --frozen-core 313.200x207.360 --placed $(FLOW)/place.def > $(FLOW)/selftest/frozen.log 2>&1; then \
	  cat $(FLOW)/selftest/frozen.log; echo "check_floorplan.py passed an outline off the frozen one"; exit 1; fi
	@grep -E "FAIL.*frozen" $(FLOW)/selftest/frozen.log
	@echo "check_floorplan.py failed an outline off the frozen one, as it must"

# ----------------------------------------------------------------------------
# CI
# ----------------------------------------------------------------------------
SIGNOFF_CONFIG ?= signoff/bgc.toml

early: $(FLOW)/place.odb
	signoff run $(SIGNOFF_CONFIG) --early $(FLOW)/place.odb --out $(FLOW)/early

ci-flow: stack synth floorplan place check-floorplan check-floorplan-selftest early

clean-flow:
	rm -rf $(FLOW) $(KIT)

# ----------------------------------------------------------------------------
# Back end
# ----------------------------------------------------------------------------
include flow/backend.mk
