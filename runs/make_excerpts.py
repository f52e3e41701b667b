#!/usr/bin/env python3
"""Excerpts of a run for runs/excerpts/ and runs/images/: sign-off summary, worst setup path, clock summary,
clone report, rotation-loop latency of the final netlist, fill, fill timing and density, and the layout pictures.

    python3 runs/make_excerpts.py RUN SIGNOFF_OUT FLOW_BUILD REPORTS "WHAT"
    python3 runs/make_excerpts.py --release RUN SIGNOFF_OUT "WHAT"     the release run's summary only

RUN names the files (R10 gives R10_signoff_summary.txt and so on). SIGNOFF_OUT is the sign-off run's --out
folder, FLOW_BUILD the flow's build folder (pictures), REPORTS the folder of the own reports (clock summary,
clone report, fill and fill timing), WHAT the run's command line as the headers quote it. Each excerpt's first line names this
script, the run and the file it comes from. A missing file or section stops the script."""

import json
import re
import shutil
import sys
from pathlib import Path

GENERATOR = "runs/make_excerpts.py"


def fail(message):
    sys.exit(f"make_excerpts: {message}")


def read(path):
    if not path.is_file():
        fail(f"no file {path}")
    return path.read_text()


def signoff_summary(run, out, what, kind="Sign-off summary"):
    """One line for each check, as sign-off prints them, with every failed item."""
    report = json.loads(read(out / "report.json"))
    lines = [f"# {kind}, run {run}: {what} (from report.json by {GENERATOR}; check lines and failed items)"]
    for name, check in report["checks"].items():
        status = check["status"].upper()
        items = check["items"]
        if status == "N/A":
            text = "; ".join(check["notes"]) or "not applicable"
        else:
            passed = sum(1 for item in items if item["status"] == "pass")
            text = f"{passed} of {len(items)} items passed, {check['seconds']:.0f} s"
        lines.append(f"{status:5} {name:12} {text}")
        for item in items:
            if item["status"] not in ("pass", "n/a"):
                lines.append(f"        {item['status']}: {item['name']}: {item['text']}")
    not_run = f"; not run: {', '.join(report['not_run'])}" if report["not_run"] else ""
    lines.append(f"SIGNOFF {report['verdict']} {report['name']}{not_run}")
    return "\n".join(lines) + "\n"


def worst_setup_path(run, out, what):
    """The first clk_core path of the slow functional setup report, with the clock tree's lines left out."""
    source = "timing/func/slow_1p08V_125C/setup.rpt"
    text = read(out / source)
    paths = re.split(r"\n(?=Startpoint: )", text)
    for path in paths:
        if "Path Group: clk_core" in path:
            break
    else:
        fail(f"{source}: no clk_core path")
    body, _, _ = path.partition("\n\n\n")
    kept = []
    in_tree = False
    for line in body.splitlines():
        if line.startswith("[WARNING"):
            continue
        if re.search(r"\^ clk_core \(in\)|v clk_core \(in\)", line):
            kept.append(line)
            in_tree = True
            continue
        if in_tree:
            # Clock gates stay in; the tree ends at the register's or the macro's clock pin
            if re.search(r"/GCLK ", line):
                kept.append(line)
            elif re.search(r"/(CLK|A_CLK|B_CLK) ", line):
                kept.append(line)
                in_tree = False
            continue
        kept.append(line)
    if not any("slack" in line for line in kept):
        fail(f"{source}: the clk_core path has no slack line")
    header = (f"# Worst setup path of clk_core, func, slow_1p08V_125C, run {run}: {what} ({source}; by "
              f"{GENERATOR}); clock-tree lines between the port and the clock pin left out")
    return header + "\n" + "\n".join(kept).rstrip() + "\n"


def loop_latency(run, out, what):
    """The bench's rotation-loop lines on the final netlist, workload run."""
    source = "gatesim/final/run.test=workload.ones.log"
    lines = [line for line in read(out / source).splitlines()
             if line.startswith("rotation loop, lane") or line.startswith("LOOP_LAT")]
    if not any(line.startswith("rotation loop, lane 0") for line in lines) or \
            not any(line.startswith("rotation loop, lane 1") for line in lines):
        fail(f"{source}: no rotation-loop line for both lanes")
    header = (f"# Rotation-loop latency at the factor-bank SRAM pins, run {run} sign-off gatesim of the final "
              f"netlist, test=workload ({source}; by {GENERATOR})")
    return header + "\n" + "\n".join(lines) + "\n"


def copied(run, path, what, kind):
    return f"# {kind}, run {run}: {what} ({path.name}; copied by {GENERATOR})\n" + read(path)


def density(run, out, what):
    """The density deck's figure for each layer, as its log gives them."""
    lines = [line.split(" : ", 1)[1] for line in read(out / "drc" / "density.log").splitlines()
             if re.search(r" : \S+\s+Density % = ", line)]
    if not lines:
        fail(f"no density lines in {out / 'drc' / 'density.log'}")
    return (f"# Density of the filled GDS, run {run}: {what} (from drc/density.log of the sign-off run by "
            f"{GENERATOR})\n" + "\n".join(lines) + "\n")


def main():
    if len(sys.argv) == 5 and sys.argv[1] == "--release":
        run, out, what = sys.argv[2], Path(sys.argv[3]), sys.argv[4]
        path = Path(__file__).resolve().parent / "excerpts" / f"{run}_release_summary.txt"
        path.write_text(signoff_summary(run, out, what, "Release run"))
        print(f"make_excerpts: wrote {path}")
        return
    if len(sys.argv) != 6:
        fail(__doc__)
    run, out, build, reports, what = sys.argv[1], Path(sys.argv[2]), Path(sys.argv[3]), Path(sys.argv[4]), sys.argv[5]
    root = Path(__file__).resolve().parent
    excerpts = {
        "signoff_summary": signoff_summary(run, out, what),
        "worst_setup_path": worst_setup_path(run, out, what),
        "loop_latency_final": loop_latency(run, out, what),
        "clock_summary": copied(run, reports / "clock_summary.txt", what, "Own clock report"),
        "clone_report": copied(run, reports / "clone_report.txt", what, "Clone report"),
        "fill_timing": copied(run, reports / "9_fill_timing.txt", what, "Fill timing"),
        "fill": copied(run, reports / "9_fill.txt", what, "Fill stage"),
        "density": density(run, out, what),
    }
    for name, text in excerpts.items():
        path = root / "excerpts" / f"{run}_{name}.txt"
        path.write_text(text)
        print(f"make_excerpts: wrote {path.relative_to(root.parent)}")
    for picture in ("8_final.png", "8_final_small.png"):
        source = build / "reports" / picture
        if not source.is_file():
            fail(f"no picture {source}")
        target = root / "images" / f"{run}_{picture}"
        shutil.copyfile(source, target)
        print(f"make_excerpts: wrote {target.relative_to(root.parent)}")


if __name__ == "__main__":
    main()
