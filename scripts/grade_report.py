#!/usr/bin/env python3
# ==============================================================================
# grade_report.py : grade analysis report from the router sessions
# ==============================================================================

import argparse
import gzip
import hashlib
import json
import os
import re
import sys
import textwrap
import tomllib

SESSIONS = [("ss_aged", "SS", True), ("ss_fresh", "SS", False), ("ff_fresh", "FF", False)]
IR_CASES = [
    ("workload", "workload"),
    ("assumed", "4 mW"),
    ("added", "workload + 4 mW"),
]
RULE = "-" * 78


class Unusable(Exception):
    pass


# ------------------------------------------------------------------------------
# Inputs
# ------------------------------------------------------------------------------
def read_text(path):
    if not os.path.isfile(path):
        raise Unusable(f"missing input {path}")
    opener = gzip.open if path.endswith(".gz") else open
    with opener(path, "rt") as handle:
        return handle.read()


def read_session(path):
    figures = {}
    for line in read_text(path).splitlines():
        fields = line.split("\t")
        if fields[0] == "ir":
            figures.setdefault("ir", []).append(fields[1:])
        else:
            figures[fields[0]] = fields[1:]
    return figures


def field(figures, key, path):
    if key not in figures:
        raise Unusable(f"{path} has no {key}")
    return figures[key]


def path_figures(figures, key, path):
    """(slack, start, end, failing) of a worst-path line, or None where no path is constrained."""
    values = field(figures, key, path)
    if values == ["none"]:
        return None
    if len(values) != 4:
        raise Unusable(f"{path}: {key} reads {values}")
    return float(values[0]), values[1], values[2], int(values[3])


def sha256(path):
    digest = hashlib.sha256()
    with open(path, "rb") as handle:
        for block in iter(lambda: handle.read(1 << 20), b""):
            digest.update(block)
    return digest.hexdigest()


# ------------------------------------------------------------------------------
# Grade values
# ------------------------------------------------------------------------------
def kit_values(libraries):
    """Smallest max_transition in ps of the standard cells and of the typical-only models, those models, derate groups."""
    least = {}
    paths = {}
    derates = 0
    for path in libraries:
        text = read_text(path)
        unit = re.search(r'time_unit\s*:\s*"1(ps|ns)"', text)
        name = re.search(r"library\s*\(\s*([^) ]+)\s*\)", text)
        values = re.findall(r"max_transition\s*:\s*([0-9.eE+-]+)\s*;", text)
        if not unit or not name or not values:
            raise Unusable(f"{path}: no time unit, library name or max_transition")
        scale = 1000.0 if unit.group(1) == "ns" else 1.0
        least[name.group(1)] = min(float(value) * scale for value in values)
        paths.setdefault(name.group(1), []).append(path)
        derates += len(re.findall(r"\b(ocv_\w+|aocv\w*|timing_derate)\b", text))

    # A library named at both corners is a typical-only view.
    typical_only = sorted(name for name in paths if len(paths[name]) > 1)
    cells = [value for name, value in least.items() if name not in typical_only]
    models = [least[name] for name in typical_only]
    if not cells or not models:
        raise Unusable("the kit's Liberty has no standard cells or no typical-only models")
    return {"cells": min(cells), "macros": min(models)}, typical_only, derates


def grade_values(path):
    text = read_text(path)

    def one(pattern, what):
        found = re.search(pattern, text, re.MULTILINE)
        if not found:
            raise Unusable(f"{path} has no {what}")
        return float(found.group(1))

    number = r"([0-9.]+)"
    return {
        "data": one(rf"^set_max_transition -data_path\s+{number}", "data transition"),
        "clock": one(rf"^set_max_transition -clock_path\s+{number}", "clock transition"),
        "early": one(rf"^set_timing_derate -early -cell_delay {number}$", "early cell derate"),
        "late": one(rf"^set_timing_derate -late\s+-cell_delay {number}$", "late cell derate"),
        "net_early": one(rf"^set_timing_derate -early -net_delay\s+{number}$", "early net derate"),
        "net_late": one(rf"^set_timing_derate -late\s+-net_delay\s+{number}$", "late net derate"),
        "aged": one(rf"^\s+set_timing_derate -late -cell_delay {number}$", "aged late cell derate"),
        "sram_early": one(rf"^set_timing_derate -early -cell_delay {number} \[get_lib_cells", "SRAM early derate"),
        "sram_late": one(rf"^set_timing_derate -late\s+-cell_delay {number} \[get_lib_cells", "SRAM late derate"),
        "sram_aged": one(rf"^\s+set_timing_derate -late -cell_delay {number} \[get_lib_cells", "SRAM aged derate"),
    }


def tightens(kit, grade, lower_is_tighter):
    if grade == kit:
        return "no, equal"
    return "yes" if (grade < kit) == lower_is_tighter else "EASES"


# ------------------------------------------------------------------------------
# Report
# ------------------------------------------------------------------------------
def signed(value):
    return "none" if value is None else f"{value:+.1f}"


def build(args, lines, misses, over_limit):
    say = lines.append

    def paragraph(text):
        lines.extend(textwrap.wrap(text, 78))
    base = os.path.basename(args.odb)

    # Provenance
    if sha256(args.generated_sdc) != sha256(args.grade_sdc):
        raise Unusable(f"{args.grade_sdc} differs from constraints/grade.tcl run now on the kit")
    report = json.loads(read_text(args.power_report))
    layout_hash = sha256(args.def_file)
    if layout_hash not in report.get("inputs", {}).values():
        raise Unusable(f"the power table of {args.power_report} is of another layout than {args.def_file}")
    limits = tomllib.loads(read_text(args.limits))
    locked_pct = limits["limits"]["ir_drop_pct"]

    say("=" * 78)
    say("grade_analysis.rpt : grade figures of a routed layout")
    say("=" * 78)
    say("")
    say(f"database    {args.odb}")
    say(f"parasitics  {args.spef}")
    say(f"power       {args.power} (sign-off power check on {args.def_file})")
    say(f"grade       {args.grade_sdc}, equal to constraints/grade.tcl run now on the kit")
    say("")

    # --------------------------------------------------------------------------
    say("1 Grade values against the kit")
    say(RULE)
    smallest, typical_only, kit_derates = kit_values(args.kit_libs)
    if kit_derates:
        raise Unusable(f"the kit's Liberty holds {kit_derates} derate groups, which this report does not read")
    kit_transition = min(smallest.values())
    grade = grade_values(args.grade_sdc)
    aging = grade["aged"] / grade["late"]
    rows = [
        ("data transition, ps", kit_transition, grade["data"], True, "%.1f"),
        ("clock transition, ps", kit_transition, grade["clock"], True, "%.1f"),
        ("cell derate, early", 1.0, grade["early"], True, "%.4f"),
        ("cell derate, late", 1.0, grade["late"], False, "%.4f"),
        ("net derate, early", 1.0, grade["net_early"], True, "%.4f"),
        ("net derate, late", 1.0, grade["net_late"], False, "%.4f"),
        ("aging, late cell", 1.0, aging, False, "%.4f"),
        ("cell derate, late, aged", 1.0, grade["aged"], False, "%.4f"),
        ("SRAM derate, early", 1.0, grade["sram_early"], True, "%.4f"),
        ("SRAM derate, late", 1.0, grade["sram_late"], False, "%.4f"),
        ("SRAM derate, late, aged", 1.0, grade["sram_aged"], False, "%.4f"),
    ]
    say(f"{'value':<26}{'kit':>10}{'grade':>10}  tightens")
    for name, kit, value, lower, form in rows:
        verdict = tightens(kit, value, lower)
        if verdict == "EASES":
            misses.append(f"grade eases {name}")
        say(f"{name:<26}{form % kit:>10}{form % value:>10}  {verdict}")
    say("")
    paragraph(f"The kit's transition limit is the smallest max_transition of the {len(set(args.kit_libs))} "
              f"Liberty files of the SS and FF corners: {smallest['cells']:.1f} ps in the standard cells and "
              f"{smallest['macros']:.1f} ps in the SRAM models. The kit's Liberty carries no delay derate, so "
              f"its derates are 1.0. The models named at both corners are typical only: "
              f"{', '.join(typical_only)}.")
    say("")

    # --------------------------------------------------------------------------
    say("2 Setup and hold")
    say(RULE)
    sessions = {}
    for mode in args.modes:
        for name, corner, aged in SESSIONS:
            path = os.path.join(args.dir, f"{mode}_{name}.txt")
            figures = read_session(path)
            if field(figures, "database", path)[0] != args.odb or field(figures, "mode", path)[0] != mode:
                raise Unusable(f"{path} is of another database or mode")
            if (float(field(figures, "aging", path)[0]) > 1.0) != aged:
                raise Unusable(f"{path}: aging {'missing' if aged else 'applied'}")
            sessions[mode, name] = (path, figures)
    say(f"{'mode':<7}{'corner':<8}{'aging':<7}{'setup WNS':>10}{'TNS':>9}{'ends':>6}"
        f"{'hold WNS':>10}{'TNS':>9}{'ends':>6}  database")
    for mode in args.modes:
        for name, corner, aged in SESSIONS:
            path, figures = sessions[mode, name]
            setup = path_figures(figures, "setup_worst", path)
            hold = path_figures(figures, "hold_worst", path)
            setup_tns = float(field(figures, "setup_tns", path)[0])
            hold_tns = float(field(figures, "hold_tns", path)[0])
            aging_text = f"{(float(figures['aging'][0]) - 1) * 100:.0f}%"
            say(f"{mode:<7}{corner:<8}{aging_text:<7}{signed(setup and setup[0]):>10}{setup_tns:>9.1f}"
                f"{setup[3] if setup else 0:>6}{signed(hold and hold[0]):>10}{hold_tns:>9.1f}"
                f"{hold[3] if hold else 0:>6}  {base}")
            if name == "ss_aged" and setup and setup[0] < 0:
                over_limit.append(f"setup at SS with aging, {mode}, {setup[0]:+.1f} ps")
            if name != "ss_aged" and hold and hold[0] < 0:
                over_limit.append(f"hold at {corner} fresh, {mode}, {hold[0]:+.1f} ps")
    say("")
    paragraph("Slack is in ps, and ends are counted with a slack of 0 or less. Setup is judged at SS with "
              "aging, and hold at SS and FF fresh. The hold figure at SS with aging is the one that the "
              "sign-off command's slow session gives. Every session reads the same SPEF, because the kit "
              "has one set of extraction rules for all corners.")
    say("")
    for mode in args.modes:
        fresh = path_figures(sessions[mode, "ss_fresh"][1], "setup_worst", sessions[mode, "ss_fresh"][0])
        aged = path_figures(sessions[mode, "ss_aged"][1], "setup_worst", sessions[mode, "ss_aged"][0])
        fresh_tns = float(sessions[mode, "ss_fresh"][1]["setup_tns"][0])
        aged_tns = float(sessions[mode, "ss_aged"][1]["setup_tns"][0])
        if fresh is None or aged is None:
            raise Unusable(f"no setup path at SS in mode {mode}")
        if fresh[0] <= aged[0]:
            raise Unusable(f"aging costs no setup slack in mode {mode}, so it was not applied")
        say(f"Aging cost, {mode}, SS, {base}: setup WNS {fresh[0]:+.1f} to {aged[0]:+.1f} ps "
            f"({fresh[0] - aged[0]:.1f} ps), TNS {fresh_tns:.1f} to {aged_tns:.1f} ps.")
    say("")
    say("Worst paths:")
    for mode in args.modes:
        for name, check, label in (("ss_aged", "setup_worst", "setup, SS aged"),
                                   ("ss_fresh", "hold_worst", "hold, SS fresh"),
                                   ("ff_fresh", "hold_worst", "hold, FF fresh")):
            path, figures = sessions[mode, name]
            worst = path_figures(figures, check, path)
            if worst:
                say(f"  {mode:<6}{label:<16}{worst[0]:+8.1f}  {worst[1]} -> {worst[2]}")
    say("")

    # --------------------------------------------------------------------------
    say("3 Clock trunk layers")
    say(RULE)
    log_path = os.path.join(args.dir, "clock_layers.log")
    log = read_text(log_path)
    status = read_text(os.path.join(args.dir, "clock_layers.status")).strip()
    passed = re.search(r"clock_layers: all (\d+) trunk nets on M6 and M7, (\d+) um", log)
    failed = re.search(r"clock_layers: (\d+) of (\d+) trunk nets failed", log)
    exceptions = re.findall(r"^FAIL (.*)$", log, re.MULTILINE)
    if status == "0" and passed:
        paragraph(f"All {passed.group(1)} clock nets above the leaf-driving cells of {base} route on M6 and "
                  f"M7, with {passed.group(2)} um of wire there. Via stacks to pins are allowed, as wires "
                  f"of 0.5 um at most on other layers that touch a pin of the net. No net is an exception.")
    elif status != "0" and failed and len(exceptions) == int(failed.group(1)):
        say(f"{failed.group(1)} of {failed.group(2)} clock trunk nets leave M6 and M7 ({base}):")
        for line in exceptions:
            say(f"  {line}")
        misses.append(f"clock trunk layers, {failed.group(1)} nets")
    else:
        raise Unusable(f"{log_path} is not a clock layer report (status {status})")
    say("")

    # --------------------------------------------------------------------------
    say("4 Static drop per rail")
    say(RULE)
    ir_path = os.path.join(args.dir, "ir.txt")
    ir = read_session(ir_path)
    if field(ir, "database", ir_path)[0] != args.odb:
        raise Unusable(f"{ir_path} is of another database")
    supply = float(field(ir, "supply", ir_path)[0])
    logic = float(field(ir, "logic_mw", ir_path)[0])
    sram_count = int(field(ir, "sram_count", ir_path)[0])
    results = {(row[0], row[1]): row for row in field(ir, "ir", ir_path)}

    # The block's share of the chip's drop budget (Design Specification,
    # section 8.5) is tighter than the locked bar at this supply.
    ir_limit_mv = min(locked_pct * supply * 10, args.drop_budget_mv)
    paragraph(f"Typical corner at {supply:.2f} V, {base}. The logic takes {logic:.2f} mW from the workload "
              f"of the sign-off power check, and the {sram_count} SRAMs take the power below.")
    say("")
    say(f"{'SRAM power, each':<18}{'SRAMs, mW':>11}{'total, mW':>11}{'rail':>6}{'drop, mV':>10}{'drop':>8}"
        f"  worst pin (um)")
    for case, label in IR_CASES:
        for net in ("VDD", "VSS"):
            if (case, net) not in results or len(results[case, net]) != 8:
                raise Unusable(f"{ir_path} has no drop for {case} {net}")
            _, _, sram_mw, drop_mv, percent, instance, x, y = results[case, net]
            total = logic + float(sram_mw)
            say(f"{label:<18}{float(sram_mw):>11.2f}{total:>11.2f}{net:>6}{float(drop_mv):>10.2f}"
                f"{float(percent):>7.2f}%  {instance} ({float(x):.1f}, {float(y):.1f})")
            if float(drop_mv) > ir_limit_mv:
                over_limit.append(f"static drop on {net} at {label} per SRAM, {float(percent):.2f}%")
    say("")
    paragraph(f"The limit is {ir_limit_mv:.2f} mV on each rail ({ir_limit_mv / supply / 10:.2f}% of the "
              f"supply), the smaller of the locked {locked_pct}% and the budget of {args.drop_budget_mv} mV, "
              f"set beside every case. In the first "
              f"case each SRAM takes the workload power of its typical-only model, in the second the "
              f"limits' figure alone, and in the third both, which is how the sign-off command adds the "
              f"limits' figure. Every M9 strap is a source over its whole length. Layer resistance follows "
              f"the platform's RC table, with the M8 and M9 values of the flow's layer_rc.tcl.")
    figures = report.get("figures", {})
    if "ir_drop_pct" in figures:
        paragraph(f"The sign-off command's own figure on this layout, from its solver and resistance table, "
                  f"is {figures['ir_drop_pct']:.2f}% at {figures.get('power_mw', 0):.1f} mW.")
    say("")

    # --------------------------------------------------------------------------
    say("5 SRAM paths by macro derate")
    say(RULE)
    for mode in args.modes[:1]:
        aged_path, aged = sessions[mode, "ss_aged"]
        fresh_path, fresh = sessions[mode, "ss_fresh"]
        fast_path, fast = sessions[mode, "ff_fresh"]
        paragraph(f"Mode {mode}, {base}, slack in ps of the worst path from the macros' outputs and to "
                  f"their inputs. Setup is at SS with aging, hold at SS and FF fresh.")
        say("")
        say(f"{'derate':<8}{'setup from':>11}{'setup to':>10}{'hold from':>11}{'hold to':>9}"
            f"{'FF hold from':>14}{'FF hold to':>12}")
        for percent in args.sram_derates:
            values = [
                path_figures(aged, f"sram_{percent}_setup_from", aged_path),
                path_figures(aged, f"sram_{percent}_setup_to", aged_path),
                path_figures(fresh, f"sram_{percent}_hold_from", fresh_path),
                path_figures(fresh, f"sram_{percent}_hold_to", fresh_path),
                path_figures(fast, f"sram_{percent}_hold_from", fast_path),
                path_figures(fast, f"sram_{percent}_hold_to", fast_path),
            ]
            slacks = [signed(value and value[0]) for value in values]
            label = f"{percent}%" + (" *" if float(percent) == round((grade["sram_late"] - 1) * 100) else "")
            say(f"{label:<8}{slacks[0]:>11}{slacks[1]:>10}{slacks[2]:>11}{slacks[3]:>9}{slacks[4]:>14}{slacks[5]:>12}")
        say("")
        paragraph("The grade's derate is marked *. The derate applies to the macros' own delays, early "
                  "and late, times aging in the aged session. A path into a macro moves with it only "
                  "where it starts at another macro. The SRAM models are typical only, so these figures "
                  "are estimates.")
        say("")
        say("Worst setup paths, SS aged:")
        for percent in args.sram_derates:
            for key in ("setup_from", "setup_to"):
                worst = path_figures(aged, f"sram_{percent}_{key}", aged_path)
                if worst:
                    say(f"  {percent:>3}% {key.replace('_', ' '):<11}{worst[0]:+8.1f}  {worst[1]} -> {worst[2]}")
    say("")

    # --------------------------------------------------------------------------
    say("6 Verdict")
    say(RULE)
    # Timing and drop are the sign-off command's to judge; this report gives
    # the figures beside the limits and fails only on the grade itself.
    if over_limit:
        paragraph("Over a limit here, and judged by the sign-off command's own timing and drop checks, "
                  "not by this report: " + "; ".join(over_limit) + ".")
    if misses:
        paragraph("GRADE FAIL: " + "; ".join(misses))
    else:
        say("GRADE PASS")


def main():
    parser = argparse.ArgumentParser(description="grade analysis report")
    parser.add_argument("--dir", required=True)
    parser.add_argument("--odb", required=True)
    parser.add_argument("--spef", required=True)
    parser.add_argument("--def", dest="def_file", required=True)
    parser.add_argument("--grade-sdc", required=True)
    parser.add_argument("--generated-sdc", required=True)
    parser.add_argument("--limits", required=True)
    parser.add_argument("--drop-budget-mv", type=float, required=True)
    parser.add_argument("--power", required=True)
    parser.add_argument("--power-report", required=True)
    parser.add_argument("--modes", nargs="+", required=True)
    parser.add_argument("--sram-derates", nargs="+", required=True)
    parser.add_argument("--kit-libs", nargs="+", required=True)
    args = parser.parse_args()

    lines = []
    misses = []
    over_limit = []
    output = os.path.join(args.dir, "grade_analysis.rpt")
    try:
        build(args, lines, misses, over_limit)
    except (Unusable, OSError, KeyError, ValueError, IndexError) as error:
        print(f"grade_report: {error}", file=sys.stderr)
        if os.path.exists(output):
            os.remove(output)
        return 2
    with open(output, "w") as handle:
        handle.write("\n".join(lines) + "\n")
    print("\n".join(lines))
    return 1 if misses else 0


if __name__ == "__main__":
    sys.exit(main())
