import argparse
import os
import re
import subprocess
import sys
import xml.etree.ElementTree as ElementTree


def strict_deck(kit_deck, deck_dir):
    # A net counts as protected on a layer only where a diode of real size joins it, and the ratio is always
    # judged against the limit without a diode. The kit's deck also credits a driver that only a higher metal
    # joins, which leaves the nets across a partition's edge unjudged.
    text = open(kit_deck).read()
    edits = [
        ("area(d) > 0.16 ? 1 : 0", "0"),
        ("{ var =>", '{ "d" => diode, var =>'),
        ("area(#{var}) / area", "(area(d) > 0.16 ? 0 : area(#{var})) / area"),
    ]
    for old, new in edits:
        if text.count(old) != 1:
            sys.exit(f"FAIL  the kit's antenna deck no longer holds '{old}' exactly once")
        text = text.replace(old, new)
    text, found = re.subn(r"(?m)^ *script_dir = .*$", f"script_dir = '{deck_dir}'", text)
    if found != 1:
        sys.exit("FAIL  the kit's antenna deck sets script_dir in an unknown way")
    return text


def judge(report):
    if not os.path.exists(report):
        print(f"FAIL  no report {report}")
        return 1
    root = ElementTree.parse(report).getroot()
    rules = [category.findtext("name") for category in root.iter("category")]
    if not any(rule and rule.startswith("Ant.") for rule in rules):
        print(f"FAIL  {report} holds no antenna rule")
        return 1
    counts = {}
    places = {}
    for item in root.iter("item"):
        rule = (item.findtext("category") or "").strip("'")
        counts[rule] = counts.get(rule, 0) + 1
        places.setdefault(rule, (item.findtext("values/value") or "")[:80])
    print(f"ok    {len([rule for rule in rules if rule])} antenna rules in the report")
    for rule in sorted(counts):
        print(f"FAIL  {rule}: {counts[rule]} markers, first {places[rule]}")
    if not counts:
        print("ok    no antenna marker")
    return 1 if counts else 0


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("action", choices=["run", "judge"])
    parser.add_argument("--gds")
    parser.add_argument("--top")
    parser.add_argument("--kit-deck")
    parser.add_argument("--output", required=True)
    arguments = parser.parse_args()

    os.makedirs(arguments.output, exist_ok=True)
    report = os.path.join(arguments.output, "antenna.lyrdb")
    if arguments.action == "run":
        deck = os.path.join(arguments.output, "strict.drc")
        with open(deck, "w") as file:
            file.write(strict_deck(arguments.kit_deck, os.path.dirname(os.path.abspath(arguments.kit_deck))))
        if os.path.exists(report):
            os.remove(report)
        command = ["klayout", "-b", "-r", deck, "-rd", f"input={os.path.abspath(arguments.gds)}",
                   "-rd", f"topcell={arguments.top}", "-rd", f"report={os.path.abspath(report)}"]
        with open(os.path.join(arguments.output, "klayout.log"), "w") as log:
            status = subprocess.run(command, stdout=log, stderr=subprocess.STDOUT).returncode
        if status != 0:
            print(f"FAIL  the deck stopped with status {status}; see {arguments.output}/klayout.log")
            return 1
    return judge(report)


if __name__ == "__main__":
    sys.exit(main())
