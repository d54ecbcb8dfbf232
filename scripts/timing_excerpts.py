#!/usr/bin/env python3
"""Worst paths of a sign-off run and of its flat timing, as a page for runs/."""

import argparse
import json
import sys
import textwrap
from pathlib import Path

PARTITION_LEVELS = ("sutri_bank", "sutri_cover")
PARTITIONS = {
    "u_bank0": "sutri_bank",
    "u_bank1": "sutri_bank",
    "u_bank2": "sutri_bank",
    "u_bank3": "sutri_bank",
    "u_cover": "sutri_cover",
}
SIGNOFF_CHECKS = (("setup", "SS"), ("hold", "FF"))
FLAT_MODES = ("func", "shift")
FLAT_CORNERS = ("SS", "FF")
REQUIRED_FLAT = {("setup", "SS"), ("hold", "FF")}
INCREMENTS = 4


class ExcerptError(Exception):
    pass


def read_report(path):
    if not path.is_file():
        raise ExcerptError(f"{path} not found")
    text = path.read_text()
    if not text.strip():
        raise ExcerptError(f"{path} is empty")
    return text


def number(token):
    try:
        float(token)
        return True
    except ValueError:
        return False


# sign-off reports

def parse_path(lines):
    path = {"start": [], "end": [], "group": "", "arrival": [], "required": [], "slack": None, "head": []}
    field = None
    in_arrival = False
    in_required = False
    for line in lines:
        stripped = line.strip()
        if line.startswith("Startpoint:"):
            field = "start"
        elif line.startswith("Endpoint:"):
            field = "end"
        elif line.startswith("Path Group:"):
            path["group"] = stripped.split(":", 1)[1].strip()
            field = None
        elif stripped.endswith("Description") and not path["head"]:
            path["head"] = [line.rstrip()]
            field = None
            continue
        elif field and not line[:1].isspace():
            field = None
        if field:
            path[field].append(line.rstrip())
            continue

        if stripped.startswith("---") and len(path["head"]) == 1:
            path["head"].append(line.rstrip())
            in_arrival = True
            continue
        if in_arrival:
            if stripped.endswith("data arrival time"):
                in_arrival = False
                in_required = True
            elif stripped:
                path["arrival"].append(line.rstrip())
            continue
        if in_required:
            if stripped.endswith("data required time"):
                in_required = False
            elif stripped:
                path["required"].append(line.rstrip())
            continue
        if stripped.endswith(("slack (MET)", "slack (VIOLATED)")):
            path["slack"] = float(stripped.split()[0])
            path["slack_line"] = line.rstrip()
    return path


def signoff_paths(path):
    text = read_report(path)
    blocks, current = [], None
    for line in text.splitlines():
        if line.startswith("Startpoint:"):
            current = []
            blocks.append(current)
        if current is not None:
            current.append(line)
    paths = [parse_path(block) for block in blocks]
    paths = [item for item in paths if item["slack"] is not None]
    if not paths:
        raise ExcerptError(f"{path} holds no timed path")
    return paths


def increment(line):
    """Delay of an arrival line that ends at a pin, else None."""
    tokens = line.split()
    for index, token in enumerate(tokens):
        if not number(token):
            if token in ("^", "v") and index >= 2:
                return float(tokens[index - 2])
            return None
    return None


def path_excerpt(path):
    lines = path["start"] + path["end"] + [f"Path Group: {path['group']}", ""] + path["head"]
    steps = [(increment(line), position) for position, line in enumerate(path["arrival"])]
    steps = [(delay, position) for delay, position in steps if delay is not None]
    largest = sorted(position for _, position in sorted(steps, reverse=True)[:INCREMENTS])
    previous = -1
    for position in largest:
        if position != previous + 1:
            lines.append("   ...")
        lines.append(path["arrival"][position])
        previous = position
    lines.append("   ...")
    lines.append(path["slack_line"])
    return lines


def point(line):
    """Time and pin of a report line that ends at a pin, else None."""
    tokens = line.split()
    for index, token in enumerate(tokens):
        if token in ("^", "v") and index >= 1 and index + 1 < len(tokens) and number(tokens[index - 1]):
            return float(tokens[index - 1]), tokens[index + 1]
        if not number(token):
            return None
    return None


def clock_edge(lines):
    for line in lines:
        tokens = line.split()
        if "clock" in tokens and tokens[-1] == "edge)":
            index = tokens.index("clock")
            if index >= 1 and number(tokens[index - 1]):
                return tokens[index + 1], float(tokens[index - 1])
    return None, None


def clock_arrival(lines, description, pins_after, side, name):
    """Clock, arrival in ps from the clock's edge, and pin; or why this end has no clock pin."""
    clock, edge = clock_edge(lines)
    if clock is None:
        return "none, a max delay bounds the path"
    if " port " in description:
        return f"none, the path {side} at a port"
    instance = description.split()[1]
    pins = [found for found in map(point, lines) if found and found[1].startswith(instance + "/")]
    if len(pins) < 1 + pins_after:
        raise ExcerptError(f"{name} shows no clock pin of {instance}")
    time, pin = pins[0]
    return clock, 1000 * (time - edge), pin


def clock_figures(path, name):
    if not path["required"]:
        raise ExcerptError(f"{name} has no required time")
    start = " ".join(path["start"])
    end = " ".join(path["end"])

    # The launching register's clock pin comes before its output, and the
    # capturing register's stands alone on the required side.
    figures = {"launch": clock_arrival(path["arrival"], start, 1, "starts", name),
               "capture": clock_arrival(path["required"], end, 0, "ends", name),
               "crpr": None}
    for line in path["required"]:
        tokens = line.split()
        if line.strip().endswith("clock reconvergence pessimism") and number(tokens[0]):
            figures["crpr"] = 1000 * float(tokens[0])
    return figures


def clock_table(figures):
    rows = []
    clocked = all(isinstance(figures[side], tuple) for side in ("launch", "capture"))
    for side, caption in (("launch", "Launch clock"), ("capture", "Capture clock")):
        if isinstance(figures[side], str):
            rows.append([caption, figures[side], ""])
        else:
            clock, arrival, pin = figures[side]
            rows.append([f"{caption} ``{clock}``", f"``{pin}``", f"{arrival:.1f}"])
    if clocked:
        skew = figures["capture"][1] - figures["launch"][1]
        rows.append(["Skew, capture less launch", "", f"{skew:+.1f}"])
    crpr = figures["crpr"]
    rows.append(["CRPR", "", "not reported" if crpr is None else f"{crpr:+.1f}"])
    if clocked and crpr is not None:
        rows.append(["Skew plus CRPR", "", f"{skew + crpr:+.1f}"])
    return table([34, 52, 14], ["Clock figure", "Pin", "ps"], rows)


def signoff_section(root, top, suffix):
    rows, blocks = [], []
    for level in [level + suffix for level in PARTITION_LEVELS] + [top]:
        report = root / level / "report.json"
        try:
            verdict = json.loads(read_report(report)).get("verdict", "")
        except json.JSONDecodeError as error:
            raise ExcerptError(f"{report} is not JSON: {error}")
        level_blocks = []
        for check, corner in SIGNOFF_CHECKS:
            paths_report = root / level / "timing" / "func" / corner / f"{check}.rpt"
            paths = signoff_paths(paths_report)
            worst = min(paths, key=lambda item: item["slack"])
            start = worst["start"][0].split()[1]
            end = worst["end"][0].split()[1]
            rows.append([level, verdict, check, corner, f"{1000 * worst['slack']:+.1f}",
                         worst["group"], f"``{start}``", f"``{end}``"])
            clocks = clock_table(clock_figures(worst, f"{paths_report}: worst path")) if check == "setup" else None
            level_blocks.append((f"Setup at {corner}" if check == "setup" else f"Hold at {corner}",
                                 path_excerpt(worst), clocks))
        blocks.append((level, level_blocks))
    return rows, blocks


# flat timing

def parse_flat(path):
    text = read_report(path)
    checks = {}
    capture = None
    for line in text.splitlines():
        tokens = line.split()
        if capture is not None:
            if len(tokens) >= 3 and tokens[0] in checks and tokens[1:3] == ["boundary", "paths"]:
                capture = None
            else:
                capture.append(line)
                continue
        if len(tokens) == 6 and tokens[0] == "WORST" and tokens[1] in checks and number(tokens[2]):
            checks[tokens[1]]["worst_path"] = {"slack": float(tokens[2]), "start": tokens[3], "end": tokens[4],
                                               "crossed": tokens[5], "line": line.strip(), "lines": []}
            capture = checks[tokens[1]]["worst_path"]["lines"]
        elif len(tokens) >= 4 and tokens[0] in ("setup:", "hold:") and tokens[1] == "worst":
            check = tokens[0].rstrip(":")
            entry = checks.setdefault(check, {"failing": [], "boundary": []})
            entry["line"] = line.strip()
            entry["worst"] = float(tokens[3])
            entry["count"] = int(tokens[5]) if len(tokens) > 5 and tokens[5].isdigit() else None
        elif len(tokens) == 5 and tokens[0] == "FAIL" and tokens[1] in checks and number(tokens[2]):
            checks[tokens[1]]["failing"].append(
                {"slack": float(tokens[2]), "start": tokens[3], "end": tokens[4], "line": line.strip()})
        elif len(tokens) == 5 and tokens[0] in checks and number(tokens[1]):
            checks[tokens[0]]["boundary"].append(
                {"slack": float(tokens[1]), "start": tokens[2], "end": tokens[3], "pin": tokens[4],
                 "line": line.strip()})
    return checks


def read_ports(folder, mode, corner):
    slacks = {}
    for level in sorted(set(PARTITIONS.values())):
        path = folder / f"{level}_{mode}_{corner}.ports"
        for line in read_report(path).splitlines():
            tokens = line.split()
            if len(tokens) == 3 and number(tokens[2]):
                slacks[(level, tokens[0], tokens[1])] = float(tokens[2])
        if not any(key[0] == level for key in slacks):
            raise ExcerptError(f"{path} holds no port slack")
    return slacks


def whole_path(lines, name):
    """The path as the timer reports it, from its startpoint to its slack: the launch
    clock's arrival, every point of the data path, and the capture clock's arrival
    with the check's own terms."""
    lines = [line.rstrip() for line in lines]
    start = next((index for index, line in enumerate(lines) if line.startswith("Startpoint:")), None)
    end = next((index for index, line in enumerate(lines)
                if line.strip().endswith(("slack (MET)", "slack (VIOLATED)"))), None)
    if start is None or end is None or end < start:
        raise ExcerptError(f"{name} has no report lines")
    path = lines[start:end + 1]
    for part in ("data arrival time", "data required time"):
        if not any(line.strip().endswith(part) for line in path):
            raise ExcerptError(f"{name} has no {part}")
    return path


def alone_slack(slacks, check, pin):
    instance, _, port = pin.partition("/")
    value = slacks.get((PARTITIONS.get(instance), check, port))
    return "" if value is None else f"{value:+.1f}"


def flat_section(folder):
    rows, blocks = [], []
    for mode in FLAT_MODES:
        for corner in FLAT_CORNERS:
            report = folder / f"{mode}_{corner}.rpt"
            checks = parse_flat(report)
            slacks = read_ports(folder, mode, corner)
            lines = [f"flat timing, mode {mode}, corner {corner}"]
            for check in ("setup", "hold"):
                entry = checks.get(check)
                if entry is None:
                    if (check, corner) in REQUIRED_FLAT:
                        raise ExcerptError(f"{report} has no {check} section")
                    continue
                if not entry["boundary"] and not entry["failing"]:
                    raise ExcerptError(f"{report} lists no {check} path")

                worst = entry.get("worst_path")
                if worst is None:
                    raise ExcerptError(f"{report} has no worst {check} path")
                if abs(worst["slack"] - entry["worst"]) > 0.051:
                    raise ExcerptError(f"{report}: worst {check} path at {worst['slack']} ps, "
                                       f"worst slack {entry['worst']} ps")
                path = whole_path(worst["lines"], f"{report}: worst {check} path")
                boundary = min(entry["boundary"], key=lambda item: item["slack"], default=None)
                crossed = worst["crossed"]

                lines += ["", entry["line"], worst["line"], ""] + path
                if boundary is not None:
                    lines += ["", "worst path through a partition pin:", boundary["line"]]
                rows.append([mode, corner, check, f"{entry['worst']:+.1f}",
                             "" if entry["count"] is None else str(entry["count"]),
                             f"``{crossed}``" if crossed != "none" else "none",
                             "" if boundary is None else f"{boundary['slack']:+.1f}",
                             "" if boundary is None else f"``{boundary['pin']}``",
                             "" if boundary is None else alone_slack(slacks, check, boundary["pin"])])
            blocks.append((f"{'Functional' if mode == 'func' else 'Shift'} mode at {corner}", lines))
    return rows, blocks


# page

def table(widths, header, rows):
    lines = [".. list-table::", "   :header-rows: 1", f"   :widths: {' '.join(map(str, widths))}", ""]
    for row in [header] + rows:
        lines.append(f"   * - {row[0]}".rstrip())
        lines += [f"     - {cell}".rstrip() for cell in row[1:]]
    return lines + [""]


def literal(lines):
    return ["::", ""] + [f"   {line}".rstrip() for line in lines] + [""]


def page(arguments, signoff, flat):
    signoff_rows, signoff_blocks = signoff
    flat_rows, flat_blocks = flat
    lines = [
        "Timing excerpts",
        "===============",
        "",
        f"Generated by ``scripts/timing_excerpts.py`` for run ``{arguments.run}``, from the",
        f"sign-off reports in ``{arguments.signoff}`` and the flat timing in",
        f"``{arguments.flat}``. Edit the script, not this page.",
    ]
    if arguments.note:
        lines += textwrap.wrap(arguments.note, 78)
    lines += [
        "",
        "Sutri-PFU is signed off level by level (``sutri_bank``, ``sutri_cover`` and",
        f"the top, here ``{arguments.top}``), and flat timing then checks the assembled",
        "top with every partition's own parasitics. This page shows the worst paths of",
        "both.",
        "The sign-off excerpts give times in ns, as the reports do.",
        "",
        "Sign-off",
        "--------",
        "",
        "For each level the table gives the worst setup path at SS and the worst hold",
        f"path at FF in the functional mode. An excerpt keeps the {INCREMENTS} largest delay",
        "increments of the arrival side, in path order, so clock buffers can appear",
        "among them.",
        "",
        "Under each level's setup excerpt, a table gives the clocks of that path, in ps,",
        "from the same report. The launch clock's arrival is taken at the launching",
        "register's clock pin and the capture clock's at the capturing register's, each",
        "counted from its own clock edge. The skew is capture less launch, so a negative",
        "skew takes time from the path. Sign-off times the launch clock late and the",
        "capture clock early by the constraints' OCV derates, so even a balanced tree",
        "leaves some negative skew, and the CRPR (clock reconvergence pessimism removal)",
        "gives back the part of that spread on the branch that both clocks share. Skew",
        "plus CRPR is what the propagated clocks cost the path against ideal ones.",
        "",
    ]
    lines += table([10, 6, 6, 6, 7, 9, 28, 28],
                   ["Level", "Verdict", "Check", "Corner", "Slack (ps)", "Group", "Startpoint", "Endpoint"],
                   signoff_rows)
    for level, level_blocks in signoff_blocks:
        lines += [level, "~" * len(level), ""]
        for caption, excerpt, clocks in level_blocks:
            lines += [f"{caption}:", ""] + literal(excerpt)
            if clocks:
                lines += [f"Clocks of the worst setup path of ``{level}``:", ""] + clocks

    if arguments.extra:
        lines += [
            "Further paths",
            "-------------",
            "",
            "The worst setup path into each further group of endpoints, at SS in the",
            "functional mode with sign-off's parasitics and constraints, excerpted as",
            "above.",
            "",
        ]
        for report in arguments.extra:
            level, _, group = report.stem.partition("__")
            path = min(signoff_paths(report), key=lambda entry: entry["slack"])
            caption = f"``{level}``, {group.replace('_', ' ')}, slack {path['slack'] * 1000:+.1f} ps"
            lines += [f"{caption}:", ""] + literal(path_excerpt(path))

    lines += [
        "Flat timing",
        "-----------",
        "",
        "Flat timing reports the worst path of each check and the worst path through",
        "every partition pin. The table gives the partition pins that the worst path",
        "crosses (none for a path wholly inside the top or inside one partition), and",
        "the worst path through any partition pin. Alone is the slack through the",
        "same port in the partition's own run, with the partition's own constraints.",
        "",
        "Each flat excerpt is the worst path whole, as the timer reports it, in ps: the",
        "launch clock from the clock port through the top's tree, and through the",
        "partition's own for a register inside one, to the launching register, every",
        "point of the data path, and the capture clock to the capturing register with",
        "the uncertainty, the credit for the clock path that both registers share and",
        "the setup or hold time. A path that a ``set_max_delay`` bounds has no clock",
        "edge.",
        "",
    ]
    lines += table([6, 6, 6, 7, 7, 18, 9, 18, 8],
                   ["Mode", "Corner", "Check", "Worst (ps)", "Failing endpoints", "Worst path crosses",
                    "Worst boundary path (ps)", "Through", "Alone (ps)"],
                   flat_rows)
    for caption, excerpt in flat_blocks:
        lines += [f"{caption}:", ""] + literal(excerpt)
    return "\n".join(lines).rstrip() + "\n"


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--signoff", required=True, type=Path, help="sign-off folder with one folder per level")
    parser.add_argument("--flat", required=True, type=Path, help="flat timing folder")
    parser.add_argument("--run", required=True, help="run name for the page's header")
    parser.add_argument("--top", default="sutri_pfu",
                        help="the top's sign-off folder: sutri_pfu, or sutri_pfu_eco for release 1.1")
    parser.add_argument("--suffix", default="",
                        help="ending of the partitions' sign-off folders, such as _1100 for the 1.1 GHz grade")
    parser.add_argument("--output", type=Path, default=Path("runs/timing_excerpts.rst"))
    parser.add_argument("--note", help="a sentence for the page's header, such as where a report was run again")
    parser.add_argument("--extra", action="append", default=[], type=Path,
                        help="LEVEL__GROUP.rpt, a report_checks report whose worst path is excerpted after sign-off's")
    arguments = parser.parse_args()

    try:
        signoff = signoff_section(arguments.signoff, arguments.top, arguments.suffix)
        text = page(arguments, signoff, flat_section(arguments.flat))
    except ExcerptError as error:
        print(f"FAIL timing excerpts: {error}", file=sys.stderr)
        return 1
    arguments.output.write_text(text)
    print(f"timing excerpts: {arguments.output} written for run {arguments.run}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
