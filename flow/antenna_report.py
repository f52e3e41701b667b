# Markers of the strict antenna deck by rule (flow/antenna_strict.sh). Fails on any marker, and when the deck
# did not run to its last rule, when the report is of another cell, or when a rule of the deck is missing.
# Usage: $PYTHON_EXE flow/antenna_report.py REPORT.lyrdb TOPCELL DECK_LOG
import collections
import sys
import xml.etree.ElementTree as ElementTree

report, top, log = sys.argv[1:4]


def fail(message):
    sys.exit(f"antenna_strict: FAIL: {message}")


try:
    log_text = open(log).read()
except OSError as error:
    fail(f"no deck log: {error}")
# The deck's last step; without it the run stopped early
if "Executing rule Ant.i" not in log_text:
    fail(f"the deck did not reach its last rule (Ant.i); see {log}")
try:
    root = ElementTree.parse(report).getroot()
except (OSError, ElementTree.ParseError) as error:
    fail(f"no readable report {report}: {error}")
if root.findtext("top-cell") != top:
    fail(f"{report} is a report on {root.findtext('top-cell')!r}, not {top}")
rules = [category.findtext("name") for category in root.iterfind("categories/category")]
expected = {"Ant.a", "Ant.c", "Ant.g", "Ant.h", "Ant.i"} | {f"Ant.{kind}_{layer}" for kind in "be"
            for layer in ("Metal1", "Metal2", "Metal3", "Metal4", "Metal5", "TopMetal1", "TopMetal2")} \
    | {f"Ant.{kind}_{via}" for kind in "df" for via in ("Via1", "Via2", "Via3", "Via4", "TopVia1", "TopVia2")}
missing = expected - set(rules)
if missing:
    fail(f"the report lacks the rules {' '.join(sorted(missing))}")
markers = collections.Counter(item.findtext("category", "").strip("'\"") for item in root.iterfind("items/item"))
print(f"antenna_strict: {len(rules)} rules run on {top}")
for rule in rules:
    if markers[rule]:
        print(f"  {rule:<20} {markers[rule]} markers")
total = sum(markers.values())
if total:
    fail(f"{total} markers on {sum(1 for rule in markers if markers[rule])} rules; see {report}")
print(f"antenna_strict: PASS, 0 markers on {len(rules)} rules")
