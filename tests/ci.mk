# Continuous integration: the checks that run on every landing

CI_DIR := build/ci
CI_STEPS := ci-model ci-signoff-top ci-signoff-slice ci-flow

.PHONY: ci ci-model ci-signoff-top ci-signoff-slice

# Run the steps side by side, then print each log and the count
ci:
	@rm -rf $(CI_DIR) && mkdir -p $(CI_DIR)
	@echo "ci: $(CI_STEPS)"
	@for step in $(CI_STEPS); do \
	  { $(MAKE) --no-print-directory $$step > $(CI_DIR)/$$step.log 2>&1; echo $$? > $(CI_DIR)/$$step.rc; } & \
	done; wait
	@passed=0; failed=0; \
	for step in $(CI_STEPS); do \
	  echo "==== $$step"; cat $(CI_DIR)/$$step.log; \
	  if [ "$$(cat $(CI_DIR)/$$step.rc)" = 0 ]; then passed=$$((passed + 1)); echo "ci: $$step passed"; \
	  else failed=$$((failed + 1)); echo "ci: $$step FAILED"; fi; \
	done; \
	echo "$$passed passed, $$failed failed"; test $$failed -eq 0

# Reference model, own checks, the RTL's four-state reset check and the fill wait monitor's bad input
ci-model:
	$(PYTHON) -m pytest -q tests/test_dtc_model.py tests/test_check_floorplan.py tests/test_eco_band_check.py
	$(MAKE) --no-print-directory reset-check-rtl
	$(MAKE) --no-print-directory test-fill-wait

# Sign-off of the function at each level; the top's mutants cover the slice's RTL too
ci-signoff-top:
	signoff run signoff/dtc.toml --only lock,design,bench,coverage,mutants --out $(CI_DIR)/signoff_dtc

ci-signoff-slice:
	signoff run signoff/dtc_slice.toml --only lock,design,bench --out $(CI_DIR)/signoff_dtc_slice
