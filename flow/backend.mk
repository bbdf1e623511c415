# ----------------------------------------------------------------------------
# backend.mk  Scan stitching, clock tree, routing, ECO and hand-off views
# ----------------------------------------------------------------------------

BACKEND_OPENROAD := $(OPENROAD)
PYTHON_EXE       ?= python3
FAULTS           := tests/faults
SELFTEST         := build/backend/selftest

.PHONY: stitch cts route eco eco2 final routed-picture views checks selftest-checks \
        check-scan check-xprop check-slvt check-grid check-census check-util check-clocks

# ----------------------------------------------------------------------------
# Synchronizer instances
# ----------------------------------------------------------------------------
# Paths of every bgc_sync and bgc_reset_sync instance, from the elaborated RTL.
# No scan chain may end on their flip-flops.
SIM_MODELS  := $(wildcard sim/*.sv)
INPUTS_sync := $(DESIGN) $(BGC_RTL_FILES) $(SIM_MODELS)

$(FLOW)/sync_instances.txt: $(STAMPS)/sync.sha256
	@mkdir -p $(LOGS)
	$(YOSYS) -q -l $(LOGS)/sync.log -p "read_slang --top $(BGC_TOP) --keep-hierarchy --ignore-assertions \
	  $(addprefix -I ,$(BGC_RTL_INC)) $(BGC_RTL_FILES) $(SIM_MODELS); hierarchy -top $(BGC_TOP); flatten; \
	  tee -q -o $@ select -list t:\$$scopeinfo a:module=bgc_sync a:module=bgc_sync\$$* \
	  a:module=bgc_reset_sync a:module=bgc_reset_sync\$$* %u %u %u %i"

# ----------------------------------------------------------------------------
# Scan stitching
# ----------------------------------------------------------------------------
INPUTS_stitch := flow/stitch.tcl $(COMMON) $(FLOW)/place.odb $(FLOW)/sync_instances.txt

stitch: $(FLOW)/stitch.odb

$(STAMPS)/stitch.sha256: $(FLOW)/place.odb $(FLOW)/sync_instances.txt

$(FLOW)/stitch.odb: $(STAMPS)/stitch.sha256
	$(call run_stage,stitch,$(BACKEND_OPENROAD) flow/stitch.tcl)
	$(call check_shift,$@,stitch)

$(FLOW)/scan_chains.txt: $(FLOW)/stitch.odb

# ----------------------------------------------------------------------------
# Clock tree and timing repair
# ----------------------------------------------------------------------------
INPUTS_cts := flow/cts.tcl $(COMMON) $(FLOW)/stitch.odb

cts: $(FLOW)/cts.odb

$(STAMPS)/cts.sha256: $(FLOW)/stitch.odb

$(FLOW)/cts.odb: $(STAMPS)/cts.sha256
	$(call run_stage,cts,$(BACKEND_OPENROAD) flow/cts.tcl)

# ----------------------------------------------------------------------------
# Routing
# ----------------------------------------------------------------------------
INPUTS_route := flow/route.tcl $(COMMON) $(FLOW)/cts.odb

route: $(FLOW)/route.odb

$(STAMPS)/route.sha256: $(FLOW)/cts.odb

$(FLOW)/route.odb: $(STAMPS)/route.sha256
	$(call run_stage,route,$(BACKEND_OPENROAD) flow/route.tcl)

# ----------------------------------------------------------------------------
# ECO
# ----------------------------------------------------------------------------
INPUTS_eco := flow/eco.tcl $(COMMON) $(FLOW)/route.odb

eco: $(FLOW)/eco.odb

$(STAMPS)/eco.sha256: $(FLOW)/route.odb

$(FLOW)/route.spef: $(STAMPS)/eco.sha256
	$(call run_stage,extract,BGC_ECO_STEP=extract $(BACKEND_OPENROAD) flow/eco.tcl)

# An ECO round is an edit session and one or more routing sessions: a routing
# session that ends with exit code 3 has removed the wires around a pin that
# the router could not reach, and the next session routes again.
define eco_route
	@for attempt in 1 2 3 4; do \
	  echo "== $(1)_route attempt $$attempt"; start=$$(date +%s); \
	  $(2) BGC_ECO_STEP=route $(BACKEND_OPENROAD) flow/eco.tcl > $(LOGS)/$(1)_route_$$attempt.log 2>&1; status=$$?; \
	  echo "== $(1)_route attempt $$attempt took $$(( $$(date +%s) - start )) s, exit $$status" | tee -a $(LOGS)/$(1)_route_$$attempt.log; \
	  if [ $$status -eq 0 ]; then exit 0; fi; \
	  if [ $$status -ne 3 ]; then tail -40 $(LOGS)/$(1)_route_$$attempt.log; echo "== $(1)_route failed"; exit 1; fi; \
	done; echo "== $(1)_route still stopped after 4 attempts"; exit 1
endef

$(FLOW)/eco.odb: $(FLOW)/route.spef
	$(call run_stage,eco,$(BACKEND_OPENROAD) flow/eco.tcl)
	$(call eco_route,eco,)

# Second round, on parasitics extracted from the first round's result
INPUTS_eco2 := flow/eco.tcl $(COMMON) $(FLOW)/eco.odb

eco2: $(FLOW)/eco2.odb

$(STAMPS)/eco2.sha256: $(FLOW)/eco.odb

$(FLOW)/eco.spef: $(STAMPS)/eco2.sha256
	$(call run_stage,extract2,BGC_ECO_ROUND=2 BGC_ECO_STEP=extract $(BACKEND_OPENROAD) flow/eco.tcl)

$(FLOW)/eco2.odb: $(FLOW)/eco.spef
	$(call run_stage,eco2,BGC_ECO_ROUND=2 $(BACKEND_OPENROAD) flow/eco.tcl)
	$(call eco_route,eco2,BGC_ECO_ROUND=2)

# ----------------------------------------------------------------------------
# Final database and hand-off views
# ----------------------------------------------------------------------------
INPUTS_final := flow/final.tcl $(COMMON) $(FLOW)/eco2.odb $(KIT)/asap7_7m.lyt

final: $(FLOW)/final.gds

$(STAMPS)/final.sha256: $(FLOW)/eco2.odb

$(FLOW)/final.gds: $(STAMPS)/final.sha256
	$(call run_stage,final,$(BACKEND_OPENROAD) flow/final.tcl)

$(FLOW)/final.odb $(FLOW)/final.def $(FLOW)/final.v $(FLOW)/final.spef: $(FLOW)/final.gds

# Routed picture with the routing layers in distinct colours
routed-picture: $(FLOW)/final.gds
	$(KLAYOUT_PYTHON) flow/route_image.py $(FLOW)/final.gds runs/bgc_routed.png

# ----------------------------------------------------------------------------
# Hand-off views
# ----------------------------------------------------------------------------
# Parasitics and Liberty models are written one corner a session, and the
# integration constraints one mode a session.
VIEWS        := build/views
VIEW_CORNERS := ss tt ff
VIEW_MODES   := func shift
VIEW_INPUTS  := flow/views.tcl flow/kit.tcl $(FLOW)/final.gds
VIEW_SPEF    := $(foreach corner,$(VIEW_CORNERS),$(VIEWS)/bgc_$(corner).spef)
VIEW_LIBERTY := $(foreach corner,$(VIEW_CORNERS),$(VIEWS)/bgc_$(corner).lib)
VIEW_SDC     := $(foreach mode,$(VIEW_MODES),$(VIEWS)/bgc_$(mode).sdc)
VIEW_KIT     := $(VIEWS)/asap7_tech_7m.lef $(VIEWS)/asap7_7m.map

views: $(VIEWS)/bgc.gds $(VIEWS)/bgc.lef $(VIEWS)/bgc.v $(VIEWS)/bgc_pg.v \
       $(VIEW_SPEF) $(VIEW_LIBERTY) $(VIEW_SDC) $(VIEW_KIT)

$(VIEWS)/bgc.gds: $(FLOW)/final.gds
	@mkdir -p $(VIEWS)
	cp $< $@

$(VIEW_KIT): $(VIEWS)/%: $(KIT)/%
	@mkdir -p $(VIEWS)
	cp $< $@

$(VIEWS)/bgc.lef $(VIEWS)/bgc.v $(VIEWS)/bgc_pg.v &: $(VIEW_INPUTS)
	$(call run_stage,view_abstract,BGC_VIEW_STEP=abstract $(BACKEND_OPENROAD) flow/views.tcl)

$(VIEWS)/bgc_%.spef: $(VIEW_INPUTS)
	$(call run_stage,view_spef_$*,BGC_VIEW_STEP=spef BGC_VIEW_CORNER=$* $(BACKEND_OPENROAD) flow/views.tcl)

# A second session reads the written file and must set up the same timing.
$(VIEWS)/bgc_%.sdc: constraints/bgc_%.sdc $(VIEW_SPEF) $(VIEW_INPUTS)
	$(call run_stage,view_sdc_$*,BGC_VIEW_STEP=constraints BGC_VIEW_MODE=$* $(BACKEND_OPENROAD) flow/views.tcl)
	$(call run_stage,view_sdc_check_$*,BGC_VIEW_STEP=check_constraints BGC_VIEW_MODE=$* $(BACKEND_OPENROAD) flow/views.tcl)

$(VIEWS)/bgc_%.lib: $(VIEWS)/bgc_%.spef $(VIEWS)/bgc_func.sdc $(VIEW_INPUTS)
	$(call run_stage,view_liberty_$*,BGC_VIEW_STEP=liberty BGC_VIEW_CORNER=$* $(BACKEND_OPENROAD) flow/views.tcl)

# The LEF abstract and the Liberty models are committed under views/, and
# sign-off compares them with the ones built here ([[rebuilt]]).
COMMITTED_VIEWS := $(VIEWS)/bgc.lef $(VIEW_LIBERTY)

.PHONY: update-views
update-views: $(COMMITTED_VIEWS)
	@mkdir -p views
	cp $^ views/

# Pin map and port timing tables of doc/integration.rst
.PHONY: integration-tables
integration-tables: $(FLOW)/final.def $(VIEW_LIBERTY)
	$(PYTHON) scripts/integration_tables.py --def $(FLOW)/final.def --liberty $(VIEW_LIBERTY)

# ----------------------------------------------------------------------------
# Checks of the routed design
# ----------------------------------------------------------------------------
# Each script exits non-zero on a miss, and on any input it cannot read.
# Skew is held to 5% of each clock's period, the spread that sign-off allows
# port registers about their mean, and insertion delay to 350 ps at SS, in
# both modes.
CLOCK_LIMITS := --max-skew clk_core=45 --max-skew clk_noc=62 \
                --max-latency clk_core=350 --max-latency clk_noc=350

check-scan: $(FLOW)/final.gds $(FLOW)/scan_chains.txt
	$(PYTHON) scripts/check_scan.py --netlist $(FLOW)/final.v --chains $(FLOW)/scan_chains.txt \
	  --work build/backend/check_scan

check-xprop: $(FLOW)/final.v
	$(PYTHON) scripts/check_xprop.py --netlist $(FLOW)/final.v --work build/backend/check_xprop

check-slvt: $(FLOW)/final.gds
	$(PYTHON) scripts/check_slvt.py --netlist $(FLOW)/final.v --max-share 28

check-grid: $(FLOW)/final.gds
	$(PYTHON) scripts/check_grid.py --design $(FLOW)/final.odb --limit M6=15 --limit M7=25

CENSUS_KIT := --layer-map $(PLATFORM)/KLayout/asap7.lyt --deck $(PLATFORM)/drc/asap7.lydrc

check-census: $(FLOW)/final.gds
	$(PYTHON_EXE) scripts/check_census.py --gds $(FLOW)/final.gds $(CENSUS_KIT)

# Placement starts at 52%. Above 70% after routing there is no room left for
# ECO buffers beside the cells they mend.
check-util: $(FLOW)/final.gds
	$(PYTHON) scripts/check_util.py --design $(FLOW)/final.odb --max-pct 70

# Both modes are measured even when the first fails, and the target then fails.
check-clocks: $(FLOW)/final.gds
	@status=0; \
	for mode in func shift; do \
	  $(PYTHON) scripts/check_clocks.py --design $(FLOW)/final.odb --spef $(FLOW)/final.spef \
	    --sdc constraints/bgc_$$mode.sdc $(CLOCK_LIMITS) || status=1; \
	done; \
	exit $$status

checks: check-scan check-xprop check-slvt check-grid check-census check-util check-clocks

# ----------------------------------------------------------------------------
# Self-test of the checks
# ----------------------------------------------------------------------------
# Each check must fail on its deliberately bad input, and for the planted
# fault (the third argument names it), not for a missing tool or file.
define expect_failure
	@mkdir -p $(SELFTEST)
	@if $(2) > $(SELFTEST)/$(1).log 2>&1; then cat $(SELFTEST)/$(1).log; echo "$(1) passed a bad input"; exit 1; fi
	@if ! grep -q "^FAIL $(1): .*$(3)" $(SELFTEST)/$(1).log; then cat $(SELFTEST)/$(1).log; echo "$(1) failed for another reason"; exit 1; fi
	@grep "^FAIL" $(SELFTEST)/$(1).log
	@echo "$(1) failed its bad input, as it must"
endef

selftest-checks: $(KIT)/asap7_tech_7m.lef selftest-gating
	$(call expect_failure,check_scan,$(PYTHON) scripts/check_scan.py --netlist $(FAULTS)/scan_broken.v \
	  --chains $(FAULTS)/scan_broken_chains.txt --work $(SELFTEST)/check_scan,chain 5)
	$(call expect_failure,check_xprop,$(PYTHON) scripts/check_xprop.py --netlist $(FAULTS)/xprop_unreset.v \
	  --work $(SELFTEST)/check_xprop,unknown after reset)
	$(call expect_failure,check_slvt,$(PYTHON) scripts/check_slvt.py --netlist $(FAULTS)/slvt_heavy.v \
	  --max-share 28,SLVT share)
	$(call expect_failure,check_grid,$(PYTHON) scripts/check_grid.py --design $(FAULTS)/grid_wide_straps.def \
	  --limit M6=15 --limit M7=25,M7)
	$(call expect_failure,check_census,$(PYTHON_EXE) scripts/check_census.py --gds $(FAULTS)/census_m8.txt \
	  $(CENSUS_KIT),M8)
	$(call expect_failure,check_util,$(PYTHON) scripts/check_util.py --design $(FAULTS)/util_overfull.def \
	  --max-pct 70,utilization)
	$(call expect_failure,check_clocks,$(PYTHON) scripts/check_clocks.py --design $(FAULTS)/clocks_unbalanced.def \
	  --sdc $(FAULTS)/clocks_unbalanced.sdc --max-skew clk_core=45 --max-latency clk_core=350,skew)
	$(call expect_failure,check_clocks,$(PYTHON) scripts/check_clocks.py --design $(FAULTS)/clocks_gated.def \
	  --sdc $(FAULTS)/clocks_gated.sdc --max-skew clk_core=45 --max-latency clk_core=350,skew)

# The gating report of synthesis must refuse a netlist it cannot read.
.PHONY: selftest-gating
selftest-gating:
	$(call expect_failure,report_gating,$(PYTHON) scripts/report_gating.py \
	  --netlist $(FAULTS)/gating_truncated.v,without endmodule)

# ----------------------------------------------------------------------------
# Supply feed points and bump map
# ----------------------------------------------------------------------------
# The committed feed points and bump map must be those of the routed grid.
# After a change of the outline or the grid, make power-sources copies the new
# files over the committed ones.
$(FLOW)/bgc_power.toml $(FLOW)/bump_map.rst &: $(FLOW)/final.gds scripts/power_sources.py
	$(PYTHON) scripts/power_sources.py --def $(FLOW)/final.def --out $(FLOW)/bgc_power.toml --map $(FLOW)/bump_map.rst

.PHONY: power-sources check-power-sources
power-sources: $(FLOW)/bgc_power.toml $(FLOW)/bump_map.rst
	cp $(FLOW)/bgc_power.toml signoff/bgc_power.toml
	cp $(FLOW)/bump_map.rst doc/bump_map.rst

check-power-sources: $(FLOW)/bgc_power.toml $(FLOW)/bump_map.rst
	@if ! cmp -s $(FLOW)/bgc_power.toml signoff/bgc_power.toml; then \
	  echo "FAIL power sources: signoff/bgc_power.toml differs from the routed grid's, see $(FLOW)/bgc_power.toml"; exit 1; fi
	@if ! cmp -s $(FLOW)/bump_map.rst doc/bump_map.rst; then \
	  echo "FAIL power sources: doc/bump_map.rst differs from the routed grid's, see $(FLOW)/bump_map.rst"; exit 1; fi
	@echo "power sources: signoff/bgc_power.toml and doc/bump_map.rst match the routed grid"

# ----------------------------------------------------------------------------
# Sign-off
# ----------------------------------------------------------------------------
# Every check of the command, in both modes and at both corners, and then the
# project's own checks. A failing step does not stop the others, so that each
# gets a figure, and any failure fails the target.
SIGNOFF_OUT := build/signoff/bgc
# SIGNOFF_FLAGS=--record renews runs/signoff.csv after a change that moves the
# recorded figures.
SIGNOFF_FLAGS ?=
# Within the full run at eight jobs (R11 to R13) and at four (R12), the rtl
# check turned to its optimised reading about 50 minutes in and failed, while
# it passed in runs with only some of the other checks. The run takes every
# core of the machine (15), so that its queue drains sooner.
SIGNOFF_JOBS ?= 15

.PHONY: signoff
signoff: final views
	@status=0; \
	signoff run $(SIGNOFF_CONFIG) -j $(SIGNOFF_JOBS) --out $(SIGNOFF_OUT) $(SIGNOFF_FLAGS) || status=1; \
	$(MAKE) -k checks selftest-checks check-power-sources || status=1; \
	exit $$status
