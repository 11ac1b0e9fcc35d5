#!/usr/bin/env python3
"""Write a bad rate unit for make test-rate-check: its log stage's valid bit is set in reset instead of cleared, so a
pivot field loaded during reset reaches the rate sums."""
import pathlib
import sys

CLEARED = "      log_valid_q   <= 1'b0;\n"

source, target = sys.argv[1:3]
text = pathlib.Path(source).read_text()
if text.count(CLEARED) != 1:
    sys.exit("rate_bad: the log stage's valid bit is not cleared in reset exactly once")
pathlib.Path(target).write_text(text.replace(CLEARED, CLEARED.replace("1'b0", "1'b1")))
