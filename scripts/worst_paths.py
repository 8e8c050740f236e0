import argparse
import json
import re
import sys
from pathlib import Path

MODES = ("func", "shift", "capture")
CHECKS = (("setup", "SS"), ("hold", "FF"))
SRAM = "fakeram7_256x256"


class Failure(Exception):
    pass


# SIGN-OFF ITEMS
ITEM_TEXT = re.compile(r"^(-?[0-9.eE+-]+) ns \(at least [^)]*\), (\S+) to (\S+)$")


def read_items(run):
    path = run / "report.json"
    if not path.is_file():
        raise Failure(f"{path} is missing")
    try:
        items = json.loads(path.read_text())["checks"]["slack"]["items"]
        by_name = {item["name"]: item for item in items}
    except (ValueError, KeyError, TypeError) as error:
        raise Failure(f"{path} has no slack check items ({error!r})")
    paths = []
    for check, corner in CHECKS:
        for mode in MODES:
            name = f"{check}/{mode}/{corner}"
            if name not in by_name:
                raise Failure(f"{path} has no slack item {name}")
            text = by_name[name].get("text", "")
            match = ITEM_TEXT.match(text)
            if not match:
                raise Failure(f"{path}: cannot parse slack item {name}: {text!r}")
            paths.append({"check": check, "mode": mode, "corner": corner, "slack": float(match[1]),
                          "start": match[2], "end": match[3]})
    return paths


def worst(paths, check):
    # min() keeps the first of equal slacks, so a tie goes to the earlier mode in MODES.
    return min((path for path in paths if path["check"] == check), key=lambda path: path["slack"])


def instance(pin):
    return pin.rsplit("/", 1)[0] if "/" in pin else pin


def unit(name):
    head = name.split(".")[0]
    return head if head.startswith("u_") else "top"


def units(path):
    first, last = unit(path["start"]), unit(path["end"])
    return first if first == last else f"{first} to {last}"


# PATH TEXTS
def split_paths(text):
    blocks = re.split(r"\n(?=Startpoint: )", "\n" + text)
    return [block.rstrip("\n") for block in blocks if block.startswith("Startpoint: ")]


def find_block(text, path, source, tolerance=6e-5):
    for block in split_paths(text):
        start = re.search(r"^Startpoint: (\S+)", block, re.M)
        end = re.search(r"^Endpoint: (\S+)", block, re.M)
        slack = re.search(r"^\s*(-?[0-9.]+)\s+slack \((MET|VIOLATED)\)", block, re.M)
        if (start and end and slack and start[1] == instance(path["start"]) and end[1] == instance(path["end"])
                and abs(float(slack[1]) - path["slack"]) < tolerance):
            return block
    raise Failure(f"{source} holds no path from {path['start']} to {path['end']} with slack {path['slack']:.4f} ns")


# A point of the path: fanout and cap on a driver's line only, then slew, delay, time, edge, pin, cell.
POINT = re.compile(r"^\s*(?:(\d+)\s+(-?[0-9.]+)\s+)?(-?[0-9.]+)\s+(-?[0-9.]+)\s+(-?[0-9.]+)\s+([\^v])\s+(\S+) \(([^)]+)\)$")
STEP = re.compile(r"^\s*(-?[0-9.]+)\s+(-?[0-9.]+)\s+([a-z].*?)\s*$")
TOTAL = re.compile(r"^\s*(-?[0-9.]+)\s+([a-z].*?)\s*$")


def parse_half(lines, source):
    points, steps, totals = [], {}, {}
    for line in lines:
        point, step, total = POINT.match(line), STEP.match(line), TOTAL.match(line)
        if point:
            fanout, _, _, delay, time, _, pin, cell = point.groups()
            points.append({"pin": pin, "cell": cell, "driver": fanout is not None,
                           "delay": float(delay), "time": float(time)})
        elif step and re.fullmatch(r"clock \S+ \((rise|fall) edge\)", step[3]):
            steps["edge"] = float(step[2])
        elif step:
            steps[re.sub(r" \(.*\)$", "", step[3])] = float(step[1])
        elif total:
            totals[total[2]] = float(total[1])
        elif line.strip():
            raise Failure(f"{source}: cannot parse path line {line!r}")
    return points, steps, totals


def parse_block(block, path, source):
    lines = block.splitlines()
    rules = [number for number, line in enumerate(lines) if line.startswith("-----")]
    arrival = [number for number, line in enumerate(lines) if line.strip().endswith("data arrival time")]
    if len(rules) < 3 or len(arrival) < 2:
        raise Failure(f"{source}: the path to {path['end']} has no launch or capture table")
    launch, launch_steps, _ = parse_half(lines[rules[0] + 1:arrival[0]], source)
    capture, capture_steps, totals = parse_half(lines[arrival[0] + 1:rules[1]], source)
    slack = re.search(r"^\s*(-?[0-9.]+)\s+slack \(", block, re.M)

    # The data path starts at the startpoint's first point: a register's clock pin or the input port.
    first = instance(path["start"])
    starts = [number for number, point in enumerate(launch)
              if point["pin"] == first or point["pin"].startswith(first + "/")]
    if not starts or not capture or "data required time" not in totals:
        raise Failure(f"{source}: cannot find the startpoint, capture clock or required time of the path to {path['end']}")
    start = starts[0]
    port = launch[start]["pin"] == first
    launch_clock = launch[start]["time"] - (launch[start]["delay"] if port else 0.0)
    data = launch[start if port else start + 1:]
    edge = launch_steps.get("edge", 0.0)

    sram = [point for point in launch[start:] if point["cell"].startswith(SRAM) and point["driver"]]
    check = "library setup time" if path["check"] == "setup" else "library hold time"
    figures = {
        "launch_edge": edge,
        "launch_source": launch_steps.get("clock source latency", 0.0),
        "input_delay": launch_steps.get("input external delay", 0.0),
        "capture_edge": capture_steps.get("edge", 0.0),
        "capture_source": capture_steps.get("clock source latency", 0.0),
        "output_delay": capture_steps.get("output external delay", 0.0),
        "uncertainty": capture_steps.get("clock uncertainty", 0.0),
        "pessimism": capture_steps.get("clock reconvergence pessimism", 0.0),
        "library": capture_steps.get(check, 0.0),
        "arrival": data[-1]["time"] if data else launch_clock,
        "required": totals["data required time"],
        "slack": float(slack[1]) if slack else None,
        "cells": sum(point["delay"] for point in data
                     if point["driver"] and point["cell"] != "in" and not point["cell"].startswith(SRAM)),
        "wires": sum(point["delay"] for point in data if not point["driver"] or point["cell"] == "in"),
        "sram": sum(point["delay"] for point in sram),
        "sram_check": capture_steps.get(check, 0.0) if capture[-1]["cell"].startswith(SRAM) else 0.0,
        "stages": sum(1 for point in data if point["driver"]),
    }
    figures["launch_network"] = launch_clock - edge - figures["launch_source"] - figures["input_delay"]
    capture_clock = capture[-1]["time"] if capture[-1]["pin"].endswith(("/CLK", "/clk")) else figures["capture_edge"]
    figures["capture_network"] = capture_clock - figures["capture_edge"] - figures["capture_source"]
    figures["data"] = figures["arrival"] - launch_clock
    if figures["slack"] is None:
        raise Failure(f"{source}: the path to {path['end']} has no slack line")
    return figures


def read_block(run, path):
    source = run / "timing" / path["mode"] / path["corner"] / f"{path['check']}.rpt"
    if not source.is_file():
        raise Failure(f"{source} is missing")
    block = find_block(source.read_text(), path, source)
    parse_block(block, path, source)
    return block


# OWN TIMER SESSION
def read_session(report, path):
    if not report.is_file():
        raise Failure(f"{report} is missing: the timer session did not finish")
    text = report.read_text()
    parts = re.split(r"^worst_paths: (derated|no derates)$", text, flags=re.M)
    if len(parts) != 5:
        raise Failure(f"{report} lacks the report with or without derates")
    results = {}
    for name, body in zip(parts[1::2], parts[2::2]):
        blocks = split_paths(body)
        if len(blocks) != 1:
            raise Failure(f"{report}: {len(blocks)} paths in the {name} report, expected 1")
        block = find_block(blocks[0], path, f"{report} ({name})", tolerance=float("inf"))
        own = dict(path, slack=float(re.search(r"^\s*(-?[0-9.]+)\s+slack \(", block, re.M)[1]))
        results[name] = (block, parse_block(block, own, report))
    return results


# RST
def ps(value):
    return f"{value * 1000:+.1f}" if value else "0.0"


def table(header, rows):
    lines = [".. list-table::", "   :header-rows: 1", ""]
    for row in [header] + rows:
        lines.append(f"   * - {row[0]}")
        lines += [f"     - {cell}" for cell in row[1:]]
    return lines + [""]


def literal(block):
    return ["::", ""] + ["  " + line if line.strip() else "" for line in block.splitlines()] + [""]


def cells(count):
    return f"{count} cell" if count == 1 else f"{count} cells"


def limit_sentence(path, figures):
    skew = figures["capture_network"] - figures["launch_network"] + figures["pessimism"]
    if path["check"] == "setup":
        shares = {"Cell delay": figures["cells"], "Wire delay": figures["wires"],
                  "SRAM access": figures["sram"], "Clock skew": -skew}
    else:
        shares = {"Clock skew": skew, "The library hold time": figures["library"],
                  "The clock uncertainty": figures["uncertainty"]}
    largest = max(shares, key=shares.get)
    sram = f", the SRAM's access {figures['sram'] * 1000:.0f} ps" if figures["sram"] else ""
    side = "after" if skew >= 0 else "before"
    if path["check"] == "setup":
        return (f"{largest} limits this path: its {cells(figures['stages'])} take {figures['cells'] * 1000:.0f} ps and "
                f"its wires {figures['wires'] * 1000:.0f} ps{sram}, and the capture clock arrives "
                f"{abs(skew) * 1000:.0f} ps {side} the launch clock once the reconvergence pessimism is removed.")
    data = ("the launch register drives the endpoint directly" if figures["stages"] == 1
            else f"its {cells(figures['stages'])} and their wires take")
    return (f"{largest} limits this path: {data} in {figures['data'] * 1000:.0f} ps{sram}, against a capture clock {abs(skew) * 1000:.0f} ps {side} the "
            f"launch clock once the reconvergence pessimism is removed, a library hold time of "
            f"{figures['library'] * 1000:.0f} ps and an uncertainty of {figures['uncertainty'] * 1000:.0f} ps.")


def breakdown(path, figures, plain, signoff_slack):
    skew = figures["capture_network"] - figures["launch_network"]
    rows = [
        ["launch clock edge", ps(figures["launch_edge"])],
        ["launch clock source latency", ps(figures["launch_source"])],
        ["launch clock network latency", ps(figures["launch_network"])],
    ]
    if figures["input_delay"]:
        rows.append(["input external delay", ps(figures["input_delay"])])
    rows += [
        [f"data path cell delay ({cells(figures['stages'])})", ps(figures["cells"])],
        ["data path wire delay", ps(figures["wires"])],
        ["SRAM access on the path", ps(figures["sram"]) if figures["sram"] else "no SRAM on the path"],
        ["data arrival", ps(figures["arrival"])],
        ["capture clock edge", ps(figures["capture_edge"])],
        ["capture clock source latency", ps(figures["capture_source"])],
        ["capture clock network latency", ps(figures["capture_network"])],
        ["clock skew (capture minus launch)", ps(skew)],
        ["clock reconvergence pessimism removal", ps(figures["pessimism"])],
        ["clock skew after pessimism removal", ps(skew + figures["pessimism"])],
        ["clock uncertainty", ps(figures["uncertainty"])],
        [f"library {path['check']} time" + (" (SRAM)" if figures["sram_check"] else ""), ps(figures["library"])],
    ]
    if figures["output_delay"]:
        rows.append(["output external delay", ps(figures["output_delay"])])
    rows += [
        ["data required", ps(figures["required"])],
        ["slack", ps(figures["slack"])],
        ["slack without derates", ps(plain["slack"])],
        ["derate effect on the slack", ps(figures["slack"] - plain["slack"])],
        ["sign-off slack", ps(signoff_slack)],
    ]
    return table(["stage", "ps"], rows)


def write_rst(run, paths, work):
    lines = ["Worst paths", "-----------", "",
             f"Each mode's worst setup path at SS and worst hold path at FF, as the slack check of the sign-off run in "
             f"``{run}`` gives them, with the unit taken from the first part of each hierarchical name "
             f"(top for ports and top-level cells).", ""]
    rows = [[path["check"], path["mode"], path["corner"], f"``{path['start']}``", f"``{path['end']}``",
             units(path), f"{path['slack'] * 1000:+.1f}"] for path in paths]
    lines += table(["check", "mode", "corner", "startpoint", "endpoint", "unit", "slack (ps)"], rows)

    for check, corner in CHECKS:
        path = worst(paths, check)
        own = read_session(work / f"{check}.rpt", path)
        block, figures = own["derated"]
        plain = own["no derates"][1]
        ties = [other["mode"] for other in paths if other["check"] == check and other["slack"] == path["slack"]]
        title = f"Worst {check} path ({path['mode']} at {corner})"
        lines += [title, "~" * len(title), ""]
        if len(ties) > 1:
            lines += [f"The {', '.join(ties[:-1])} and {ties[-1]} modes share this worst slack, and the breakdown is that of "
                      f"{path['mode']}.", ""]
        lines += [
            f"The breakdown comes from the project's own timer session on the routed layout with the {corner} "
            f"parasitics and the {path['mode']} constraints (``make worst-paths``), not from sign-off, whose reports "
            f"do not split cell from wire delay. The session gives {figures['slack'] * 1000:+.1f} ps against "
            f"sign-off's {path['slack'] * 1000:+.1f} ps ({(figures['slack'] - path['slack']) * 1000:+.1f} ps). "
            f"It reads the layout's own SPEF (``final_{corner.lower()}.spef``), while sign-off extracts the "
            f"parasitics afresh. "
            f"Derates are those of the constraints (5% on cells and nets, 10% on the SRAMs), and their effect "
            f"is the slack of the same session with every derate set to 1.", ""]
        lines += breakdown(path, figures, plain, path["slack"])
        lines += [limit_sentence(path, figures) + " (The sentence is a template, filled in from the table and "
                  "naming its largest share.)", ""]
        lines += [f"Sign-off's report (``timing/{path['mode']}/{corner}/{check}.rpt``):", ""]
        lines += literal(read_block(run, path))
        lines += ["The project's own session's report, with the wire delays on the input pins:", ""]
        lines += literal(block)
    return "\n".join(lines)


# COMMANDS
def select(run, work):
    paths = read_items(run)
    for path in paths:
        read_block(run, path)
    work.mkdir(parents=True, exist_ok=True)
    for check, corner in CHECKS:
        path = worst(paths, check)
        choice = f"{check} {path['mode']} {corner.lower()} {{{path['start']}}} {{{path['end']}}}\n"
        (work / f"{check}.path").write_text(choice)
        print(f"worst_paths: {check} {path['mode']} {corner} {path['slack'] * 1000:+.1f} ps, "
              f"{path['start']} to {path['end']}")


def main():
    parser = argparse.ArgumentParser(prog="worst_paths")
    parser.add_argument("command", choices=("select", "write"))
    parser.add_argument("run", type=Path)
    parser.add_argument("work", type=Path)
    parser.add_argument("output", type=Path, nargs="?")
    arguments = parser.parse_args()
    if arguments.command == "write" and arguments.output is None:
        parser.error("write needs the output file")
    try:
        if arguments.command == "select":
            select(arguments.run, arguments.work)
        else:
            paths = read_items(arguments.run)
            text = write_rst(arguments.run, paths, arguments.work)
            arguments.output.write_text(text)
            print(f"worst_paths: wrote {arguments.output}")
    except Failure as failure:
        print(f"worst_paths: FAIL {failure}")
        sys.exit(1)


if __name__ == "__main__":
    main()
