#!/usr/bin/env python3
# ==========================================================================
# signoff_excerpts.py : run record excerpts of a sign-off run
# ==========================================================================

import argparse
import json
import re
import sys
from pathlib import Path

sys.path.insert(0, str(Path(__file__).resolve().parent))
from check_views import read_ports  # noqa: E402

MODES = ("func", "shift")
CORNERS = ("SS", "FF")
POWER_PARTS = ("internal", "switching", "leakage", "clock", "sequential", "combinational", "macro")

missing = []
lines = []


def emit(text=""):
    lines.append(text)


def lack(what):
    missing.append(what)
    emit(f"  not found: {what}")


def section(title):
    emit()
    emit(f"== {title}")


def read(path):
    path = Path(path)
    if not path.is_file():
        lack(str(path))
        return None
    return path.read_text()


def figure(report, name, unit, scale=1.0, digits=1):
    value = report.get("figures", {}).get(name)
    if value is None:
        lack(f"figure {name}")
        return
    emit(f"  {name:<38} {value * scale:10.{digits}f} {unit}")


def items(report, check, keep=lambda name: True):
    entry = report.get("checks", {}).get(check)
    if entry is None:
        lack(f"check {check} in report.json")
        return
    emit(f"  check {check}: {entry['status']}")
    for item in entry["items"]:
        if keep(item["name"]):
            emit(f"  {item['status']:<5} {item['name']:<30} {item['text'][:200]}")
    for note in entry.get("notes", []):
        emit(f"  note: {note[:200]}")


# --------------------------------------------------------------------------
# Verdicts
# --------------------------------------------------------------------------

# The verdict lines of each step that make signoff runs
VERDICTS = {
    "signoff": r"^SIGNOFF \w+ .*",
    "floorplan": r".*check_floorplan: .*|^FAIL .*",
    "clock": r"^CLOCK (PASS|FAIL) .*",
    "scan": r"^scan-shift-sim: (PASS|FAIL).*",
    "four_state": r"^four-state-sim: .*",
}


def verdicts(report, checks):
    section("Verdict")
    emit(f"  report.json: {report.get('verdict')}")
    failed = [f"{name} ({entry['status']})" for name, entry in report.get("checks", {}).items()
              if entry["status"] not in ("pass", "n/a")]
    emit(f"  checks not passed: {', '.join(failed) or 'none'}")
    for step, pattern in VERDICTS.items():
        text = read(checks / f"{step}.log")
        if text is None:
            continue
        found = [line for line in text.splitlines() if re.fullmatch(pattern, line)]
        if not found:
            lack(f"a verdict line in {checks / step}.log")
        for line in found:
            emit(f"  {step}: {line.strip()[:200]}")


# --------------------------------------------------------------------------
# Timing
# --------------------------------------------------------------------------

def worst_path(path):
    """Start, end, arrival, required and slack of the first path of a report."""
    text = read(path)
    if text is None:
        return
    found = {}
    for key, pattern in (("start", r"^Startpoint: (.*)$"), ("end", r"^Endpoint: (.*)$"),
                         ("arrival", r"^\s*(-?[\d.]+)\s+data arrival time\s*$"),
                         ("required", r"^\s*(-?[\d.]+)\s+data required time\s*$"),
                         ("slack", r"^\s*(-?[\d.]+)\s+slack \((MET|VIOLATED)\)\s*$")):
        match = re.search(pattern, text, re.M)
        if match is None:
            lack(f"{key} of the first path in {path}")
            return
        found[key] = match.group(1)
    emit(f"    from {found['start']}")
    emit(f"    to   {found['end']}")
    emit(f"    arrival {found['arrival']}, required {found['required']}, slack {found['slack']} (the report's unit)")


def timing(report, out):
    section("Slack by mode and corner")
    for mode in MODES:
        for corner in CORNERS:
            for side in ("setup", "hold"):
                figure(report, f"{side}_slack_{mode}_{corner}_ns", "ps", 1000.0)
    emit()
    items(report, "slack", lambda name: any(f"/{corner}" in name for corner in CORNERS))

    section("Worst paths")
    for mode in MODES:
        for corner in CORNERS:
            for side in ("setup", "hold"):
                emit(f"  {mode} {corner} {side}")
                worst_path(out / "timing" / mode / corner / f"{side}.rpt")


def port_class(ports, name):
    direction, edge = ports[name]
    return f"{edge} {'inputs' if direction == 'in' else 'outputs'}"


def port_paths(out):
    """Worst setup and hold slack of the paths that start or end at a port."""
    ports = read_ports()
    section("Port paths")
    for mode in MODES:
        for corner in CORNERS:
            text = read(out / "timing" / mode / corner / "sta.tsv")
            if text is None:
                continue
            worst = {}
            rows = 0
            for line in text.splitlines():
                fields = line.split("\t")
                if fields[0] != "slack":
                    continue
                if len(fields) != 7:
                    lack(f"a slack row of 7 fields in {out}/timing/{mode}/{corner}/sta.tsv: {line[:80]}")
                    return
                rows += 1
                _, side, _, at_port, value, end, start = fields
                if at_port == "1" and end in ports:
                    group = port_class(ports, end)
                elif start in ports and start != "clk":
                    group = port_class(ports, start)
                else:
                    continue
                key = (group, "setup" if side == "max" else "hold")
                if key not in worst or float(value) < worst[key][0]:
                    worst[key] = (float(value), start, end)
            if not rows:
                lack(f"slack rows in {out}/timing/{mode}/{corner}/sta.tsv")
                continue
            emit(f"  {mode} {corner}")
            for (group, side), (value, start, end) in sorted(worst.items()):
                emit(f"    {group:<15} {side:<5} {1000 * value:8.1f} ps  {start} to {end}")


# --------------------------------------------------------------------------
# Clock
# --------------------------------------------------------------------------

def tree_arcs(views):
    """Clock tree path arcs of the clk pin in each corner's timing model."""
    for corner in ("ss", "ff"):
        path = views / f"lajes_pmi_{corner}.lib"
        text = read(path)
        if text is None:
            continue
        clock = re.search(r'pin\("clk"\)\s*\{(.*?)\n    \}', text, re.S)
        arcs = re.findall(r"timing_type : (\w+_clock_tree_path);\s*cell_rise\(scalar\) \{\s*values\(\"([-\d.]+)\"\);"
                          r"\s*\}\s*cell_fall\(scalar\) \{\s*values\(\"([-\d.]+)\"\);", clock.group(1) if clock else "")
        if not arcs:
            lack(f"clock tree path arcs of clk in {path}")
            continue
        for kind, rise, fall in arcs:
            emit(f"  {path.name}: {kind} rise {float(rise):.1f} ps, fall {float(fall):.1f} ps")


def clock(report, checks, views):
    section("Clock")
    for mode in MODES:
        for corner in CORNERS:
            figure(report, f"clock_arrival_clk_{mode}_{corner}_ns", "ps", 1000.0)
    for name in ("clock_latency_ns", "clock_skew_ns", "port_skew_ns"):
        figure(report, name, "ps", 1000.0)
    figure(report, "clock_slew_ps", "ps")
    items(report, "clocks")

    emit()
    text = read(checks / "clock.log")
    if text is not None:
        wanted = ("clock sinks", "insertion delay mean", "earliest", "latest", "port registers",
                  "PASS", "FAIL", "CLOCK")
        kept = [line.rstrip() for line in text.splitlines() if line.startswith(wanted)]
        if not any(line.startswith("CLOCK") for line in kept):
            lack(f"a CLOCK verdict in {checks}/clock.log")
        for line in kept:
            emit(f"  {line}")

    emit()
    tree_arcs(views)


# --------------------------------------------------------------------------
# Power, IR drop and scan
# --------------------------------------------------------------------------

def power(report):
    section("Power")
    figure(report, "power_mw", "mW", digits=2)
    for part in POWER_PARTS:
        figure(report, f"{part}_power_mw", "mW", digits=2)
    figure(report, "workload_ns", "ns")
    items(report, "power")


def drop(report):
    section("Static IR drop")
    figure(report, "ir_drop_pct", "%", digits=2)
    figure(report, "ir_drop_mv", "mV", digits=1)
    items(report, "ir")


def scan(checks, chains):
    section("Scan chains")
    text = read(chains)
    if text is not None:
        headers = [line for line in text.splitlines() if line.startswith("chain ")]
        if len(headers) != 8:
            lack(f"8 chain lines in {chains}")
        for line in headers:
            emit(f"  {line}")
    text = read(checks / "scan.log")
    if text is not None:
        for line in text.splitlines():
            if line.startswith("scan-shift-sim:"):
                emit(f"  {line}")


def main():
    parser = argparse.ArgumentParser(description="Excerpts of a sign-off run for its run record.")
    parser.add_argument("--run", required=True, help="the flow run, as in flow-7")
    parser.add_argument("--signoff", type=Path, default=Path("build/signoff/full"))
    parser.add_argument("--checks", type=Path, default=Path("build/signoff/checks"))
    parser.add_argument("--chains", type=Path, default=Path("build/flow/reports/scan_chains.txt"))
    parser.add_argument("--views", type=Path, default=Path("build/views"))
    parser.add_argument("--out", type=Path, required=True)
    arguments = parser.parse_args()

    emit(f"Sign-off excerpts of run {arguments.run}, generated by make signoff-excerpts from")
    emit(f"{arguments.signoff}/report.json and {arguments.checks}; do not edit.")
    emit("Slack, arrival and skew in ps; power at the sign-off run's power corner.")

    text = read(arguments.signoff / "report.json")
    report = json.loads(text) if text is not None else {}
    verdicts(report, arguments.checks)
    timing(report, arguments.signoff)
    port_paths(arguments.signoff)
    clock(report, arguments.checks, arguments.views)
    power(report)
    drop(report)
    scan(arguments.checks, arguments.chains)

    arguments.out.write_text("\n".join(lines) + "\n")
    print(f"{arguments.out}: {len(lines)} lines, {len(missing)} items not found")
    sys.exit(1 if missing else 0)


if __name__ == "__main__":
    main()
