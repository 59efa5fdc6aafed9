#!/usr/bin/env python3
import argparse
import json
import os
import re
import resource
import signal
import subprocess
import sys
import time
import xml.etree.ElementTree as ElementTree

METALS = range(1, 6)
BLOCK_RULES = (["AFil.g", "AFil.g1", "AFil.g2", "AFil.g3", "GFil.g"]
               + [f"M{metal}.{suffix}" for metal in METALS for suffix in "jk"]
               + [f"M{metal}Fil.{suffix}" for metal in METALS for suffix in "hk"]
               + ["TM1.c", "TM1.d"])
CHIP_RULES = ["TM2.c", "TM2.d"]

GLOBAL_LAYERS = {"AFil.g": "Activ", "AFil.g1": "Activ", "GFil.g": "GatPoly",
                 "TM1.c": "TopMetal1", "TM1.d": "TopMetal1", "TM2.c": "TopMetal2", "TM2.d": "TopMetal2",
                 "LBE.i": "LBE"}
GLOBAL_LAYERS.update({f"M{metal}.{suffix}": f"Metal{metal}" for metal in METALS for suffix in "jk"})
WINDOW_RULES = {"AFil.g2", "AFil.g3"} | {f"M{metal}Fil.{suffix}" for metal in METALS for suffix in "hk"}
MINIMUM_RULES = ({"AFil.g", "AFil.g2", "GFil.g", "TM1.c", "TM2.c"}
                 | {f"M{metal}.j" for metal in METALS} | {f"M{metal}Fil.h" for metal in METALS})

EXECUTED = re.compile(r"Executing rule (\S+)")
COMPLETED = re.compile(r"KLayout DRC run for density table completed")
LAYER_DENSITY = re.compile(r":\s+(\w+)\s+Density % =\s*([\d.]+)%")
CHIP_AREA = re.compile(r"(No prBoundary found\. Using layout extent|Using (\S+ \(\d+/\d+\))) for chip area: ([\d.]+)")
RATIO = re.compile(r"ratio_percent\s*:\s*([\d.]+)")
WINDOW = re.compile(r"window_bbox_um\s*:\s*(\(.*?\) - \(.*?\))")


def limit_key(rule):
    key = re.sub(r"^M[2-5]\.", "Mn.", rule)
    key = re.sub(r"^M[1-5]Fil\.", "MFil.", key)
    return key.replace(".", "_")


def tail(path, count=15):
    try:
        return open(path, errors="replace").read().splitlines()[-count:]
    except OSError:
        return []


def run_deck(arguments, deck, rule_files, report, deck_log, output_log):
    command = [arguments.klayout, "-b", "-r", deck,
               "-rd", f"input={os.path.abspath(arguments.gds)}", "-rd", f"topcell={arguments.top}",
               "-rd", f"report={report}", "-rd", f"log={deck_log}", "-rd", f"threads={arguments.threads}",
               "-rd", f"drc_json={rule_files[-1]}", "-rd", f"drc_json_default={rule_files[0]}",
               "-rd", "run_mode=deep", "-rd", "precheck_drc=false", "-rd", "density_sanity=false"]
    started = time.time()
    with open(output_log, "w") as output:
        try:
            process = subprocess.Popen(command, stdout=output, stderr=subprocess.STDOUT, start_new_session=True)
        except OSError as error:
            return f"cannot start {arguments.klayout}: {error}", 0.0
        try:
            status = process.wait(timeout=arguments.timeout)
        except subprocess.TimeoutExpired:
            os.killpg(process.pid, signal.SIGKILL)
            process.wait()
            return f"deck stopped at the time limit of {arguments.timeout} s", time.time() - started
    if status != 0:
        return f"deck exited with status {status}", time.time() - started
    return None, time.time() - started


def read_report(report):
    root = ElementTree.parse(report).getroot()
    if root.tag != "report-database" or root.find("categories") is None or root.find("items") is None:
        raise ValueError("not a marker database")
    markers = {}
    for category in root.find("categories").findall("category"):
        name = (category.findtext("name") or "").strip()
        children = category.find("categories")
        if not name or (children is not None and len(children)):
            raise ValueError(f"category '{name}' cannot be read")
        markers[name] = []
    for item in root.find("items").findall("item"):
        name = (item.findtext("category") or "").strip().strip("'")
        if name not in markers:
            raise ValueError(f"a marker of category '{name}', which the report does not define")
        markers[name].append(" ".join(value.text or "" for value in item.iter("value")))
    return markers


def judge(rule, items, executed, measured, limits, problems):
    limit = limits.get(limit_key(rule))
    sense = "min" if rule in MINIMUM_RULES else "max"
    limit_text = f"{sense} {limit * 100:.2f}%" if isinstance(limit, (int, float)) else "-"
    layer = GLOBAL_LAYERS.get(rule)
    ratios = []
    for text in items:
        ratio = RATIO.search(text)
        window = WINDOW.search(text)
        if ratio:
            ratios.append((float(ratio.group(1)), window.group(1) if window else "the whole block"))
        elif layer or rule in WINDOW_RULES:
            problems.append(f"a marker of {rule} without a density value")

    # measured value
    value = None
    if layer:
        value = ratios[0][0] if ratios else measured.get(layer)
        value_text = f"{value:.2f}% ({layer})" if value is not None else "none"
    elif ratios:
        worst = (min if sense == "min" else max)(ratios)
        value_text = f"{worst[0]:.2f}% ({len(items)} windows)"
    elif rule in WINDOW_RULES:
        value_text = "no window beyond"
    else:
        value_text = f"{len(items)} marker{'' if len(items) == 1 else 's'}"

    # verdict
    if rule not in executed:
        verdict = "FAIL, the deck did not run it"
    elif items:
        verdict = f"FAIL, {len(items)} marker{'s' if len(items) > 1 else ''}"
        if rule in WINDOW_RULES and ratios:
            verdict += f", worst window {worst[1]}"
    elif layer and value is None:
        verdict = "FAIL, no measured density in the log"
    elif layer and isinstance(limit, (int, float)) and (
            (sense == "min" and value < limit * 100 - 0.005) or (sense == "max" and value > limit * 100 + 0.005)):
        verdict = "FAIL, beyond the limit but without a marker"
    else:
        verdict = "pass"
    return value_text, limit_text, verdict


def main():
    parser = argparse.ArgumentParser(description="The kit's density deck on a filled GDS")
    parser.add_argument("--gds", required=True)
    parser.add_argument("--top", required=True)
    parser.add_argument("--work", required=True)
    parser.add_argument("--threads", type=int, default=4)
    parser.add_argument("--timeout", type=int, default=1800)
    parser.add_argument("--klayout", default="klayout")
    arguments = parser.parse_args()

    problems = []

    # kit deck and rule values, the same files that the kit's run_drc.py picks
    drc_dir = os.path.join(os.environ.get("PDK_ROOT", ""), "ihp-sg13g2", "libs.tech", "klayout", "tech", "drc")
    deck = os.path.join(drc_dir, "rule_decks", "density.drc")
    rule_files = [os.path.join(drc_dir, "rule_decks", "sg13g2_tech_default.json")]
    tech_rules = os.path.normpath(os.path.join(drc_dir, "..", "..", "python", "sg13g2_pycell_lib",
                                               "sg13g2_tech_mod.json"))
    if os.path.isfile(tech_rules):
        rule_files.append(tech_rules)
    limits = {}
    try:
        for path in rule_files:
            limits.update(json.load(open(path))["drc_rules"])
    except (OSError, ValueError, KeyError) as error:
        problems.append(f"rule values cannot be read: {error}")
    for path in (deck, arguments.gds):
        if not os.path.isfile(path):
            problems.append(f"{path} does not exist")
    if problems:
        for problem in problems:
            print(f"density: {problem}")
        print("DENSITY FAIL: the deck did not run")
        return 1

    work = os.path.abspath(arguments.work)
    os.makedirs(work, exist_ok=True)
    report = os.path.join(work, "density.lyrdb")
    deck_log = os.path.join(work, "density_deck.log")
    output_log = os.path.join(work, "klayout.log")
    for path in (report, deck_log):
        if os.path.exists(path):
            os.remove(path)
    print(f"density: {deck} on {arguments.gds} (top {arguments.top}), {arguments.threads} threads", flush=True)

    # The deck runs directly in KLayout, not through the kit's run_drc.py, because that script exits with 1
    # on any marker, and TM2.c always marks this block, so a crash would look like the expected result.
    failure, seconds = run_deck(arguments, deck, rule_files, report, deck_log, output_log)
    peak = resource.getrusage(resource.RUSAGE_CHILDREN).ru_maxrss / 1024 / 1024
    print(f"density: deck ran {seconds:.0f} s, peak memory {peak:.1f} GB")
    if failure:
        print(f"density: {failure}; last lines of {output_log}:")
        for line in tail(output_log):
            print(f"  {line}")
        print("DENSITY FAIL: the deck did not finish")
        return 1

    # A passing rule leaves no category in the report, so the rules that ran are read from the deck's log.
    log_text = open(deck_log, errors="replace").read() if os.path.isfile(deck_log) else ""
    executed = list(dict.fromkeys(EXECUTED.findall(log_text)))
    measured = {layer: float(value) for layer, value in LAYER_DENSITY.findall(log_text)}
    if not COMPLETED.search(log_text):
        problems.append(f"{deck_log} does not show the end of the deck")
    area = CHIP_AREA.search(log_text)
    if area:
        print(f"density: chip area {float(area.group(3)):,.0f} um2, from {area.group(2) or 'the layout extent'}")
    else:
        problems.append("the deck's log gives no chip area")

    try:
        markers = read_report(report)
    except (OSError, ElementTree.ParseError, ValueError) as error:
        markers = {}
        problems.append(f"report {report} cannot be read: {error}")
    for name, items in markers.items():
        if name not in executed:
            problems.append(f"report category {name} ({len(items)} markers) belongs to no rule that ran")

    # every block rule, then any further rule of the deck, then the chip's
    others = [rule for rule in executed if rule not in BLOCK_RULES + CHIP_RULES]
    failed = []
    print(f"{'rule':<10} {'measured':<24} {'limit':<12} verdict")
    for rule in BLOCK_RULES + others + CHIP_RULES:
        value_text, limit_text, verdict = judge(rule, markers.get(rule, []), executed, measured, limits, problems)
        if rule in CHIP_RULES:
            verdict = f"not judged, the chip's rule ({'passes' if verdict == 'pass' else 'fails'} on the block)"
        elif verdict != "pass":
            failed.append(rule)
        print(f"{rule:<10} {value_text:<24} {limit_text:<12} {verdict}")

    for problem in problems:
        print(f"density: {problem}")
    judged = len(BLOCK_RULES) + len(others)
    if failed or problems:
        print(f"DENSITY FAIL: {len(failed)} of {judged} rules failed ({' '.join(failed) or 'none'}), "
              f"{len(problems)} other problems")
        return 1
    print(f"DENSITY PASS: {judged} of {judged} rules passed; {' and '.join(CHIP_RULES)} are left to the chip")
    return 0


if __name__ == "__main__":
    sys.exit(main())
