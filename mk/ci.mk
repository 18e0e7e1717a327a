# ============================================================================
# ci.mk    Continuous integration test command
# ============================================================================

CI_DIR = build/ci

.PHONY: ci

# Every step runs, and the summary line counts them. A step that cannot
# run fails like any other.
ci:
	@mkdir -p $(CI_DIR)
	@rm -f $(CI_DIR)/results
	@step() { name=$$1; shift; \
	  echo "=== $$name"; \
	  if "$$@" > $(CI_DIR)/$$name.log 2>&1; then echo "PASS $$name" | tee -a $(CI_DIR)/results; \
	  else echo "FAIL $$name" | tee -a $(CI_DIR)/results; fi; \
	  tail -n 25 $(CI_DIR)/$$name.log; }; \
	step function signoff run signoff/mimetite_rsp.toml -j 8 --only lock,design,bench,coverage,mutants \
	  --out build/signoff/ci-function; \
	step reset $(MAKE) --no-print-directory check-reset check-reset-selftest; \
	step place $(MAKE) --no-print-directory place; \
	step early signoff run signoff/mimetite_rsp.toml -j 8 --early $(BUILD)/placed.odb \
	  --out build/signoff/ci-early; \
	step floorplan $(MAKE) --no-print-directory check-floorplan check-floorplan-selftest; \
	step antenna $(MAKE) --no-print-directory check-antenna-selftest; \
	passed=$$(grep -c '^PASS' $(CI_DIR)/results || true); \
	failed=$$(grep -c '^FAIL' $(CI_DIR)/results || true); \
	echo "$$passed passed, $$failed failed"; \
	test "$$failed" -eq 0
