#!/usr/bin/env python3
import argparse
import re
import sys
import xml.etree.ElementTree as ElementTree

VALUE = re.compile(r"\[#(\w+)\] float: (\S+)")


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("report", help="the stricter deck's .lyrdb")
    parser.add_argument("--list", type=int, default=10, help="gates to list, worst first")
    args = parser.parse_args()

    try:
        root = ElementTree.parse(args.report).getroot()
    except (OSError, ElementTree.ParseError) as error:
        print(f"FAIL no report: {error}")
        return 1

    # RULES
    # The deck declares every rule that it ran, also a clean one, so a report
    # without the metal rules comes from a run that stopped early.
    top = root.find("categories")
    rules = [category.findtext("name") for category in top.findall("category")] if top is not None else []
    if not any(rule.startswith("Ant.b_") for rule in rules):
        print(f"FAIL the report lists no Ant.b rule ({len(rules)} rules), so the deck did not finish")
        return 1

    # ITEMS
    # Each gate over a limit is reported once for every layer from the one
    # that breaks it upward, with its ratios as values.
    counts = {rule: 0 for rule in rules}
    gates = {}
    for item in root.find("items").findall("item") if root.find("items") is not None else []:
        rule = (item.findtext("category") or "").strip("'")
        counts[rule] = counts.get(rule, 0) + 1
        texts = [value.text or "" for value in item.iter("value")]
        shape = next((text for text in texts if text.startswith("polygon")), "")
        ratios = {}
        for text in texts:
            match = VALUE.match(text)
            if match and match.group(1) != "has_diode":
                ratios[match.group(1)] = float(match.group(2))
        worst = max(ratios.values(), default=float("nan"))
        key = (item.findtext("cell"), shape)
        if key not in gates or worst > gates[key][0]:
            gates[key] = (worst, rule)

    for rule in rules:
        if counts[rule]:
            print(f"FAIL {rule:20s} {counts[rule]} items")
    ranked = sorted(gates.items(), key=lambda entry: -entry[1][0])
    for (cell, shape), (worst, rule) in ranked[:args.list]:
        print(f"     ratio {worst:9.1f}  {rule:16s} {cell} {shape}")
    print(f"{len(rules)} rules, {len(gates)} gates over a limit")
    print("PASS" if not gates else "FAIL")
    return 1 if gates else 0


if __name__ == "__main__":
    sys.exit(main())
