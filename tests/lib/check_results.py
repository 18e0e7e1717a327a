# ============================================================================
# check_results.py    PASS and FAIL lines of the own checks
# ============================================================================

import sys


class Results:
    def __init__(self):
        self.passed = 0
        self.failed = 0

    def check(self, ok, item, text):
        print(f"{'PASS' if ok else 'FAIL'} {item}: {text}")
        if ok:
            self.passed += 1
        else:
            self.failed += 1

    def finish(self):
        print(f"{self.passed} passed, {self.failed} failed")
        sys.exit(1 if self.failed else 0)
