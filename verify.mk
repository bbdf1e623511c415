# ----------------------------------------------------------------------------
# verify.mk  Reference model, bench cases and CI
# ----------------------------------------------------------------------------

.PHONY: model-test cases bench-signoff ci grid-reset gate-diff read-rate mutant-proofs unit-lane unit-admission reset-cone

# ----------------------------------------------------------------------------
# Reference model
# ----------------------------------------------------------------------------
model-test:
	$(PYTHON) -m pytest -q model/test_model.py

# Bench cases are generated files: regenerate, then check they are unchanged.
cases:
	$(PYTHON) model/gen_cases.py

cases-check:
	$(PYTHON) model/bgc_model.py tests/cases/*/

# ----------------------------------------------------------------------------
# Sign-off checks on the RTL
# ----------------------------------------------------------------------------
bench-signoff:
	signoff run $(SIGNOFF_CONFIG) --only lock,design,bench,coverage,mutants -j 6 --out build/signoff-rtl

# ----------------------------------------------------------------------------
# Long runs outside the sign-off bench
# ----------------------------------------------------------------------------
# Built as the sign-off bench is built, with the project's models of the
# macros and of the kit's clock gate.
LONG       := build/long
SIM_MACROS := sim/fakeram_256x128.sv sim/fakeram7_64x256.sv sim/fakeram7_128x64.sv sim/fakeregfile_64x64.sv
VERILATE   := verilator --binary --timing --timescale 1ns/1ps -Wno-fatal -Wno-lint -Wno-style -Wno-UNOPTFLAT \
              -Wno-MODDUP -Wno-TIMESCALEMOD -Wno-ZERODLY --x-initial unique --x-assign unique -j 4

# Full grid at reset values: every block of the last grid row must be valid.
# The second run writes GRID_SIZE with its specified reset value, so that
# it times MATCH_BUDGET alone even where the design's own reset grid differs.
grid-reset:
	@mkdir -p $(LONG)
	$(VERILATE) --Mdir $(LONG)/grid --top-module bgc_grid_tb -o grid $(SIM_MACROS) sim/ICGx1_ASAP7_75t_R.sv \
	  $(BGC_RTL_FILES) tests/long/bgc_grid_tb.sv > $(LONG)/grid_build.log 2>&1
	$(LONG)/grid/grid +verilator+seed+1 > $(LONG)/grid_reset.log 2>&1 || true
	$(LONG)/grid/grid +verilator+seed+1 +write_grid > $(LONG)/grid_written.log 2>&1 || true
	@grep -h "NOTE [0-9]* vectors\|BENCH" $(LONG)/grid_reset.log $(LONG)/grid_written.log
	@for log in $(LONG)/grid_reset.log $(LONG)/grid_written.log; do \
	  grep -qx "BENCH PASS" $$log && ! grep -q "BENCH FAIL" $$log || { echo "failed: $$log"; exit 1; }; done

# Every case and reset run with the kit's clock gate model and with every
# gate also open in its domain's reset must show the same value on every
# output port in every cycle, payloads while their valid is high.
gate-diff:
	tests/gate_diff.sh $(LONG)/gate_diff "$(VERILATE)" $(BGC_RTL_FILES)

# Input rate at the ports at full input rate and at 0.45 pixel a cycle, with
# and without blocks matched during the frame, against read latency.
read-rate:
	tests/long/read_rate.sh $(LONG)/rate "$(VERILATE)" $(BGC_RTL_FILES)

# Update lane alone, with aborts and write stalls, over three seeds
UNIT := build/unit

unit-lane:
	@mkdir -p $(UNIT)
	$(VERILATE) --Mdir $(UNIT)/lane --top-module bgc_update_lane_tb -o lane -Itests/unit sim/ICGx1_ASAP7_75t_R.sv \
	  rtl/bgc_clock_gate.sv rtl/bgc_update_lane.sv tests/unit/bgc_update_lane_tb.sv > $(UNIT)/lane_build.log 2>&1
	@for seed in 1 2 3; do \
	  $(UNIT)/lane/lane +verilator+seed+$$seed > $(UNIT)/lane_seed$$seed.log 2>&1 || true; \
	  grep -h "^cut segments\|BENCH" $(UNIT)/lane_seed$$seed.log; \
	  grep -qx "BENCH PASS" $(UNIT)/lane_seed$$seed.log || { echo "failed: $(UNIT)/lane_seed$$seed.log"; exit 1; }; done

# Lane admission against the pixels held in the write-back, with the tile
# cache's three cycles from admission to the lane, over three seeds
unit-admission:
	@mkdir -p $(UNIT)
	$(VERILATE) --Mdir $(UNIT)/admission --top-module bgc_lane_admission_tb -o admission sim/ICGx1_ASAP7_75t_R.sv \
	  rtl/bgc_clock_gate.sv rtl/bgc_update_lane.sv tests/unit/bgc_lane_admission_tb.sv > $(UNIT)/admission_build.log 2>&1
	@for seed in 1 2 3; do \
	  $(UNIT)/admission/admission +verilator+seed+$$seed > $(UNIT)/admission_seed$$seed.log 2>&1 || true; \
	  grep -h "^full admission\|^cycles checked\|BENCH" $(UNIT)/admission_seed$$seed.log; \
	  grep -qx "BENCH PASS" $(UNIT)/admission_seed$$seed.log || { echo "failed: $(UNIT)/admission_seed$$seed.log"; exit 1; }; done

# Proofs of the mutants that no test can tell from the RTL. Not run in CI.
# A proof that times out fails the target.
FORMAL        := build/formal
MUTANT_PROOFS := reset_length mutant_93 stream_busy_in_reset frame_start link_fall_abort first_pixel_path base_reload
PROOF_SECONDS := 600

mutant-proofs:
	@mkdir -p $(FORMAL)
	$(PYTHON) tests/formal/make_mutants.py --out $(FORMAL)/src
	@status=0; for proof in $(MUTANT_PROOFS); do \
	  (cd tests/formal && timeout $(PROOF_SECONDS) sby -f -d ../../$(FORMAL)/$$proof $$proof.sby > ../../$(FORMAL)/$$proof.log 2>&1); \
	  grep -h "summary\|DONE" $(FORMAL)/$$proof.log; \
	  grep -q "DONE (PASS" $(FORMAL)/$$proof.log || status=1; done; exit $$status

# ----------------------------------------------------------------------------
# Raw NoC reset
# ----------------------------------------------------------------------------
# The raw rst_noc_n may reach single-bit flip-flops and the gated handshake
# outputs, but no register of two or more bits and no clock-gate enable,
# where a fall inside the setup window could tear a count.
RESET_CONE_OUT ?= build/formal/reset_cone

reset-cone:
	$(PYTHON) tests/formal/reset_cone.py --out $(RESET_CONE_OUT) $(BGC_RTL_FILES)

# ----------------------------------------------------------------------------
# CI
# ----------------------------------------------------------------------------
# The sign-off checks on the RTL (six jobs) and the flow through placement
# (eight threads) run side by side; one after the other they took 34 minutes.
ci: model-test cases-check reset-cone
	$(MAKE) -j 2 --output-sync=target bench-signoff ci-flow
