# ============================================================================
# checks.mk    Reset, MBIST and scan simulation checks
# ============================================================================

BUILD      ?= build/mimetite_rsp
CHECKS_DIR  = $(BUILD)/checks

.PHONY: check-reset check-reset-selftest \
        check-mbist check-mbist-selftest \
        check-scan check-scan-selftest

# ----------------------------------------------------------------------------
# Four-state reset simulation of the RTL
# ----------------------------------------------------------------------------

check-reset:
	python3 tests/reset/check_reset.py --work $(CHECKS_DIR)/reset

# The check must fail on a copy of the RTL in which tgt_valid has no reset,
# and on one in which tdo comes from its flop alone
check-reset-selftest:
	@mkdir -p $(CHECKS_DIR)
	status=0; \
	python3 tests/reset/check_reset.py --work $(CHECKS_DIR)/reset_selftest \
	  --drop-reset rsp_output.sv:tgt_valid > $(CHECKS_DIR)/reset_selftest.log 2>&1 || status=$$?; \
	cat $(CHECKS_DIR)/reset_selftest.log; \
	if [ $$status -eq 0 ]; then echo "FAIL check_reset passed RTL without the tgt_valid reset"; exit 1; fi
	grep -q '^FAIL tgt_valid (BUTTERFLY_UNITS = 2): unknown' $(CHECKS_DIR)/reset_selftest.log || \
	  { echo "FAIL check_reset did not report the unknown tgt_valid"; exit 1; }
	@echo "PASS check_reset failed on the missing tgt_valid reset"
	status=0; \
	python3 tests/reset/check_reset.py --work $(CHECKS_DIR)/reset_selftest_tdo \
	  --ungate-tdo > $(CHECKS_DIR)/reset_selftest_tdo.log 2>&1 || status=$$?; \
	cat $(CHECKS_DIR)/reset_selftest_tdo.log; \
	if [ $$status -eq 0 ]; then echo "FAIL check_reset passed RTL with tdo ungated"; exit 1; fi
	grep -q '^FAIL tdo_idle (BUTTERFLY_UNITS = 2): not 0' $(CHECKS_DIR)/reset_selftest_tdo.log || \
	  { echo "FAIL check_reset did not report tdo with tck idle"; exit 1; }
	@echo "PASS check_reset failed on tdo without its gate"

# ----------------------------------------------------------------------------
# MBIST through the TAP on a netlist
# ----------------------------------------------------------------------------

check-mbist check-mbist-selftest: NETLIST ?= $(BUILD)/synth.v

check-mbist:
	python3 tests/mbist/check_mbist.py --netlist $(NETLIST) --work $(CHECKS_DIR)/mbist

# The check must fail when a fault is injected into the run that expects
# a clean pass
check-mbist-selftest:
	@mkdir -p $(CHECKS_DIR)
	status=0; \
	python3 tests/mbist/check_mbist.py --netlist $(NETLIST) --work $(CHECKS_DIR)/mbist \
	  --selftest > $(CHECKS_DIR)/mbist_selftest.log 2>&1 || status=$$?; \
	cat $(CHECKS_DIR)/mbist_selftest.log; \
	if [ $$status -eq 0 ]; then echo "FAIL check_mbist passed a run with a stuck-at cell"; exit 1; fi
	grep -q '^FAIL clean run, clean pass: fail = 1, fail vector 0x020' $(CHECKS_DIR)/mbist_selftest.log || \
	  { echo "FAIL check_mbist did not report the stuck-at cell"; exit 1; }
	@echo "PASS check_mbist failed on the stuck-at cell"

# ----------------------------------------------------------------------------
# Scan shift and capture on the stitched netlist
# ----------------------------------------------------------------------------

check-scan check-scan-selftest: NETLIST ?= $(FINAL_NETLIST)
check-scan check-scan-selftest: CHAINS  ?= $(BUILD)/scan_chains.rpt

check-scan:
	python3 tests/scan/check_scan.py --netlist $(NETLIST) --chains $(CHAINS) \
	  --work $(CHECKS_DIR)/scan

# The check must fail on a copy of the netlist in which two neighbours of
# chain 0 have their scan inputs swapped, and on a copy in which the first
# lockup latch of chain 0 is a buffer. The zero-delay shift passes without
# the latch, so only the lockup check can catch it. It must also fail when
# scan_en falls with tck running, as the protocol forbids.
check-scan-selftest:
	@mkdir -p $(CHECKS_DIR)
	status=0; \
	python3 tests/scan/check_scan.py --netlist $(NETLIST) --chains $(CHAINS) \
	  --work $(CHECKS_DIR)/scan_selftest --swap > $(CHECKS_DIR)/scan_selftest.log 2>&1 || status=$$?; \
	cat $(CHECKS_DIR)/scan_selftest.log; \
	if [ $$status -eq 0 ]; then echo "FAIL check_scan passed a netlist with swapped scan inputs"; exit 1; fi
	grep -q '^FAIL chain 0 shift: pattern returns after' $(CHECKS_DIR)/scan_selftest.log || \
	  { echo "FAIL check_scan did not report the shortened chain 0"; exit 1; }
	@echo "PASS check_scan failed on the swapped scan inputs"
	status=0; \
	python3 tests/scan/check_scan.py --netlist $(NETLIST) --chains $(CHAINS) \
	  --work $(CHECKS_DIR)/scan_selftest_lockup --drop-lockup > $(CHECKS_DIR)/scan_selftest_lockup.log 2>&1 || status=$$?; \
	cat $(CHECKS_DIR)/scan_selftest_lockup.log; \
	if [ $$status -eq 0 ]; then echo "FAIL check_scan passed a netlist without a lockup latch"; exit 1; fi
	grep -q '^FAIL chain 0 lockups: .* without a lockup latch' $(CHECKS_DIR)/scan_selftest_lockup.log || \
	  { echo "FAIL check_scan did not report the missing lockup latch"; exit 1; }
	@echo "PASS check_scan failed on the missing lockup latch"
	status=0; \
	python3 tests/scan/check_scan.py --netlist $(NETLIST) --chains $(CHAINS) \
	  --work $(CHECKS_DIR)/scan_selftest_protocol --no-dead-cycle > $(CHECKS_DIR)/scan_selftest_protocol.log 2>&1 || status=$$?; \
	cat $(CHECKS_DIR)/scan_selftest_protocol.log; \
	if [ $$status -eq 0 ]; then echo "FAIL check_scan passed scan_en changed with tck running"; exit 1; fi
	grep -q '^FAIL scan enable protocol: tck fell within 40 ns' $(CHECKS_DIR)/scan_selftest_protocol.log || \
	  { echo "FAIL check_scan did not report the scan_en change with tck running"; exit 1; }
	@echo "PASS check_scan failed on the scan_en change with tck running"
