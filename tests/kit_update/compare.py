#!/usr/bin/env python3
"""Compare every number of a kit file and its copy: met1 to met3 capacitance 1.10 times, the rest equal."""

import argparse
import os
import re
import sys

NUMBER = re.compile(r"(?<![\w.])[-+]?(?:\d+\.?\d*|\.\d+)(?:[eE][-+]?\d+)?(?![\w.])")
LAYERS = ("met1", "met2", "met3")
RULES_LAYER = {"2": "met1", "3": "met2", "4": "met3"}


def raised_lef(lines):
    """(line, column) of each number to raise, with its layer."""
    layer = None
    for index, line in enumerate(lines):
        words = line.split()
        if words[:1] == ["LAYER"] and len(words) == 2:
            layer = words[1]
        elif words[:1] == ["END"]:
            layer = None
        elif layer in LAYERS and (words[:1] == ["EDGECAPACITANCE"] or words[:2] == ["CAPACITANCE", "CPERSQDIST"]):
            yield index, 0, layer


def raised_set_rc(lines):
    for index, line in enumerate(lines):
        words = line.split()
        if words[:1] == ["set_layer_rc"] and "-layer" in words:
            layer = words[words.index("-layer") + 1]
            if layer in LAYERS:
                numbers = [match.start() for match in NUMBER.finditer(line)]
                position = line.index("-capacitance") + len("-capacitance")
                yield index, next(n for n, start in enumerate(numbers) if start > position), layer


def raised_rules(lines):
    layer = None
    for index, line in enumerate(lines):
        words = line.split()
        if words[:1] == ["Metal"]:
            layer = RULES_LAYER.get(words[1]) if len(words) > 3 and words[2] != "RESOVER" else None
        elif layer and words and all(NUMBER.fullmatch(word) for word in words):
            yield index, 1, layer
            yield index, 2, layer


def compare(original, copy):
    name = os.path.basename(original)
    with open(original) as before_file, open(copy) as after_file:
        before, after = before_file.readlines(), after_file.readlines()
    if len(before) != len(after):
        return [f"{name}: {len(before)} lines, copy has {len(after)}"], {}

    if name.endswith(".tlef"):
        raised = raised_lef(before)
    elif name == "setRC.tcl":
        raised = raised_set_rc(before)
    else:
        raised = raised_rules(before)
    factor = {(index, column): layer for index, column, layer in raised}

    errors, counts = [], dict.fromkeys(LAYERS, 0)
    for index, (line_before, line_after) in enumerate(zip(before, after)):
        if NUMBER.sub("#", line_before).split() != NUMBER.sub("#", line_after).split():
            errors.append(f"{name} line {index + 1}: text differs")
            continue
        pairs = zip(NUMBER.findall(line_before), NUMBER.findall(line_after))
        for column, (text_before, text_after) in enumerate(pairs):
            layer = factor.get((index, column))
            expected = float(text_before) * (1.10 if layer else 1.0)
            if abs(float(text_after) - expected) > 1e-9 * abs(expected):
                errors.append(f"{name} line {index + 1}: {text_before} became {text_after}, expected {expected:.9g}")
            elif layer and expected:
                counts[layer] += 1
    return errors, counts


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("copy_dir")
    parser.add_argument("originals", nargs="+")
    args = parser.parse_args()

    failed = False
    for original in args.originals:
        name = os.path.basename(original)
        errors, counts = compare(original, os.path.join(args.copy_dir, name))
        for error in errors[:10]:
            print(error)
        failed |= bool(errors)
        print(f"{name:36}" + "".join(f"{counts.get(layer, 0):>7}" for layer in LAYERS))
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main())
