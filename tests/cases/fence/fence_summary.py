# ---------------------------------------------------------------------------
# fence_summary.py : verdicts of every reader on each fence variant
# ---------------------------------------------------------------------------

import json
import re
import sys

out_dir = sys.argv[1]
variants = sys.argv[2:]

# Verdicts seen with the tools of runs/14_fence_case.rst: router's own check,
# the open reader's check_placement, KLayout's count and sign-off's legal item
ALL_IN = "12 of 12 inside"
REGION_12 = "fail: region 12"
expected = {
    "full_rows":      ("pass", "pass", ALL_IN, "pass"),
    "gap":            ("pass", REGION_12, ALL_IN, REGION_12),
    "gap_10_rows":    ("pass", "pass", ALL_IN, "pass"),
    "gap_11_rows":    ("pass", REGION_12, ALL_IN, REGION_12),
    "gap_1_top_row":  ("pass", "pass", ALL_IN, "pass"),
    "gap_2_top_row":  ("pass", REGION_12, ALL_IN, REGION_12),
    "band_pieces":    ("pass", REGION_12, ALL_IN, REGION_12),
    "on_grid":        ("pass", REGION_12, ALL_IN, REGION_12),
    "two_boxes":      ("pass", "crash", ALL_IN, "no verdict"),
    "two_boxes_full": ("pass", "pass", ALL_IN, "pass"),
    "exclusive":      ("pass", REGION_12, ALL_IN, REGION_12),
    "fence_in_band":  ("pass", "pass", ALL_IN, "pass"),
    "edge_full_rows": ("pass", "pass", ALL_IN, "pass"),
    "edge_gap":       ("pass", REGION_12, ALL_IN, REGION_12),
    "gap_filled":     ("pass", "pass", ALL_IN, "pass"),
    "cell_outside":   ("fail: region 1", "fail: region 1", "11 of 12 inside", "fail: region 1"),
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


def signoff_verdict(variant):
    path = "%s/signoff_%s/report.json" % (out_dir, variant)
    try:
        report = json.load(open(path))
    except (OSError, ValueError):
        raise SystemExit("no sign-off report %s" % path)
    legal = [item for item in report["checks"]["placement"]["items"] if item["name"] == "legal"]
    if not legal:
        raise SystemExit("sign-off's placement check has no legal item for %s" % variant)
    status, text = legal[0]["status"], legal[0]["text"]
    if status == "pass":
        return "pass"
    if status == "error" and "gave no verdict" in text:
        return "no verdict"
    found = re.match(r"check_placement: (\w+)[\w ]* \((\d+)\)", text)
    if status != "fail" or found is None:
        raise SystemExit("unread sign-off item for %s: %s %s" % (variant, status, text))
    return "fail: %s %s" % (found.group(1).lower(), found.group(2))


rows = []
differ = 0
for variant in variants:
    seen = (placement_verdict(*log_of(variant, "flow")), placement_verdict(*log_of(variant, "reader"), verdict_line=True),
            klayout_verdict(*log_of(variant, "klayout")), signoff_verdict(variant))
    same = expected.get(variant) == seen
    differ += not same
    rows.append((variant,) + seen + ("" if same else "differs",))

header = ("variant", "router", "open reader", "KLayout", "sign-off", "")
widths = [max(len(row[column]) for row in rows + [header]) for column in range(len(header))]
for row in [header] + rows:
    print("  ".join(value.ljust(width) for value, width in zip(row, widths)).rstrip())
print("fence case: %d of %d variants as recorded" % (len(variants) - differ, len(variants)))
sys.exit(1 if differ else 0)
