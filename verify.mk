# ----------------------------------------------------------------------------
# verify.mk  Reference model, bench cases and CI
# ----------------------------------------------------------------------------

.PHONY: model-test cases bench-signoff ci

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
# CI
# ----------------------------------------------------------------------------
ci: model-test cases-check bench-signoff ci-flow
