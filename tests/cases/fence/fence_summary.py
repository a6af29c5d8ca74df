# ---------------------------------------------------------------------------
# fence_summary.py : verdicts of every reader on each fence variant
# ---------------------------------------------------------------------------

import json
import re
import sys

out_dir = sys.argv[1]
variants = sys.argv[2:]

# Verdicts seen with the tools of runs/14_fence_case.rst: router's own check,
# the open reader's check_placement and KLayout's count
ALL_IN = "12 of 12 inside"
REGION_12 = "fail: region 12"
expected = {
    "full_rows":      ("pass", "pass", ALL_IN),
    "gap":            ("pass", REGION_12, ALL_IN),
    "gap_10_rows":    ("pass", "pass", ALL_IN),
    "gap_11_rows":    ("pass", REGION_12, ALL_IN),
    "gap_1_top_row":  ("pass", "pass", ALL_IN),
    "gap_2_top_row":  ("pass", REGION_12, ALL_IN),
    "band_pieces":    ("pass", REGION_12, ALL_IN),
    "on_grid":        ("pass", REGION_12, ALL_IN),
    "two_boxes":      ("pass", "crash", ALL_IN),
    "two_boxes_full": ("pass", "pass", ALL_IN),
    "exclusive":      ("pass", REGION_12, ALL_IN),
    "fence_in_band":  ("pass", "pass", ALL_IN),
    "edge_full_rows": ("pass", "pass", ALL_IN),
    "edge_gap":       ("pass", REGION_12, ALL_IN),
    "gap_filled":     ("pass", "pass", ALL_IN),
    "cell_outside":   ("fail: region 1", "fail: region 1", "11 of 12 inside"),
}


def log_of(variant, step):
    path = "%s/%s.%s.log" % (out_dir, variant, step)
    try:
        text = open(path).read()
    except OSError:
        raise SystemExit("no log %s" % path)
    status = re.search(r"^exit (\d+)$", text, re.M)
    if status is None:
        raise SystemExit("no exit status in %s" % path)
    return text, int(status.group(1))


# The open reader's script catches the check's error and prints its own
# verdict line, so its log passes only with that line.
def placement_verdict(text, status, verdict_line=False):
    failed = re.findall(r"\[WARNING DPL-\d+\] (\w+)[\w ]*? check failed \((\d+)\)", text)
    passed = status == 0 and not failed and "DPL-0033" not in text
    if verdict_line:
        passed = passed and re.search(r"^check_placement: PASS$", text, re.M) is not None
    if passed:
        return "pass"
    if failed:
        return "fail: " + ", ".join("%s %s" % (name.lower(), count) for name, count in failed)
    if "check_placement: FAIL (vector::" in text:
        return "crash"
    raise SystemExit("a log failed with no placement check named:\n" + text[-2000:])


def klayout_verdict(text, status):
    counts = re.findall(r"^klayout: group \S+ \(region \S+\): (\d+) of (\d+) cells inside", text, re.M)
    if status != 0 or not counts:
        raise SystemExit("KLayout gave no count:\n" + text[-2000:])
    return ", ".join("%s of %s inside" % count for count in counts)


rows = []
differ = 0
for variant in variants:
    seen = (placement_verdict(*log_of(variant, "flow")), placement_verdict(*log_of(variant, "reader"), verdict_line=True),
            klayout_verdict(*log_of(variant, "klayout")))
    same = expected.get(variant) == seen
    differ += not same
    rows.append((variant,) + seen + ("" if same else "differs",))

header = ("variant", "router", "open reader", "KLayout", "")
widths = [max(len(row[column]) for row in rows + [header]) for column in range(len(header))]
for row in [header] + rows:
    print("  ".join(value.ljust(width) for value, width in zip(row, widths)).rstrip())
print("fence case: %d of %d variants as recorded" % (len(variants) - differ, len(variants)))
sys.exit(1 if differ else 0)
