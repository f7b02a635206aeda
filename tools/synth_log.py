"""The synthesis log's clock gating summary (its SEQ-011 note), for the power scripts."""

import re

SUMMARY = re.compile(r"\[SEQ-011\] (.*)")
COUNTS = re.compile(r"(\d+) clock gates for (\d+) bits.*no gate for (\d+) bits in small sets and (\d+) with")


def gating_summary(text):
    """Gates, gated bits, bits in small sets and late or untimed bits. Raises ValueError when
    the log has no summary or one that does not read."""
    summary = SUMMARY.search(text)
    if not summary:
        raise ValueError("no clock gating summary (SEQ-011)")
    stated = COUNTS.search(summary.group(1))
    if not stated:
        raise ValueError(f"unreadable clock gating summary: {summary.group(1)}")
    return tuple(int(value) for value in stated.groups())
