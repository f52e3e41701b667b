"""Time, peak memory and markers of each KLayout run of a sign-off drc folder.

Usage: python3 runs/drc_summary.py DRC_DIR MONITOR.csv
DRC_DIR is build/signoff/NAME/drc; MONITOR.csv comes from runs/drc_monitor.sh, sampled during the run.
Each report (back, front, wells, density, extraN) gets: its wall time from the monitor's samples, the
peak resident memory sampled, the time its own log gives (KLayout's 'completed in' line, or 'not ended'),
and its markers by rule from the .lyrdb. A report with neither samples nor a log stops the summary.
"""
import collections
import csv
import pathlib
import re
import sys

drc_dir = pathlib.Path(sys.argv[1])
samples = collections.defaultdict(list)
with open(sys.argv[2]) as handle:
    for row in csv.DictReader(handle):
        samples[row["report"].removesuffix(".lyrdb")].append(row)

names = sorted({p.stem for p in drc_dir.glob("*.log.cmd")} | set(samples))
names = [n.removesuffix(".log") for n in names]
print(f"# drc runs of {drc_dir}, samples from {sys.argv[2]}")
print(f"{'run':8} {'sampled_s':>9} {'peak_GB':>8} {'log_time_s':>10}  markers")
for name in sorted(set(names)):
    rows = samples.get(name, [])
    log = drc_dir / f"{name}.log"
    if not rows and not log.exists():
        sys.exit(f"drc_summary: {name} has no samples and no log")
    sampled = max((int(r["elapsed_s"]) for r in rows), default=0)
    peak = max((int(r["rss_kb"]) for r in rows), default=0) / 1024 / 1024
    text = log.read_text(errors="replace") if log.exists() else ""
    done = re.search(r"completed in ([0-9.]+) seconds", text)
    log_time = f"{float(done.group(1)):.0f}" if done else "not ended"
    report = drc_dir / f"{name}.lyrdb"
    if report.exists():
        rules = collections.Counter(re.findall(r"<category>'?([^<']+)'?</category>", report.read_text(errors="replace")))
        markers = ", ".join(f"{rule} {count}" for rule, count in sorted(rules.items())) or "none"
    else:
        markers = "no report"
    print(f"{name:8} {sampled:9d} {peak:8.2f} {log_time:>10}  {markers}")
