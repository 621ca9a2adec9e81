#!/usr/bin/env python3
"""Folds the block's derates into a timing model from the derated flat timing at its ports."""

import argparse
import os
import re
import sys

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
from check_views import CheckError, Flat, Model, arc_name, match_views  # noqa: E402

COMMENTS = {
    "late": "write_timing_model, with the derates of the block's SDC folded into its arcs from flat timing",
    "early": "write_timing_model, with the derates of the block's SDC folded into its arcs from flat timing "
             "and clock to output at the early figure, for min analysis",
}
VALUES = re.compile(r'values\s*\(\s*"[^"]*"\s*\)')
KINDS = ("setup", "hold", "clock_to_output", "early clock_to_output")


def move_table(delays, figure, target, side):
    """The table moved from its figure to the target at the flat load.

    Late, each point is the larger of the table scaled by the ratio and the table shifted by the
    difference: the scaled table carries the derate on the slope above that load, the shifted one
    below it. Early, each point is the smaller of the two, and never above the target. The
    table's slope comes from the driver's table at a lumped load, and on the final database of
    run R18 it rose up to three times faster than the flat timing (iss_ld_valid[0] at SS, 0 to
    10 fF), so above the flat load only the target itself is known to be early enough.
    """
    if side == "late":
        return [max(delay * target / figure, delay + target - figure) for delay in delays]
    return [min(delay * target / figure, delay + target - figure, target) for delay in delays]


def fold(model, flat):
    """New values {line: [numbers]} of the late and of the early model, and the largest change of each kind.

    A setup or hold constraint below its flat figure is raised to it, in both models. A
    clock-to-output table is raised to the late flat figure in the late model and lowered to the
    early one in the early model. An arc already on the safe side is left as written.
    """
    late, early = {}, {}
    largest = {kind: (0.0, None) for kind in KINDS}
    for key, value in sorted(flat.arcs.items()):
        kind, line = key[0], model.lines[key]
        if kind != "clock_to_output":
            figure = model.arcs[key]
            if value > figure:
                late[line] = early[line] = [value]
                largest[kind] = max(largest[kind], (value - figure, key))
            continue
        delays = model.arcs[key][1]
        figure = model.value(key, flat.load(key))
        if figure <= 0 or min(delays) <= 0:
            raise CheckError(f"{model.path}: the table of {arc_name(key)} holds a delay at or below 0")
        if value > figure:
            late[line] = move_table(delays, figure, value, "late")
            largest[kind] = max(largest[kind], (value - figure, key))
        low, load = flat.outputs["clock_to_output_min"][key]
        if load != flat.load(key):
            raise CheckError(f"{flat.path}: {arc_name(key)} is timed early and late at different loads")
        if low < figure:
            early[line] = move_table(delays, figure, low, "early")
            largest["early clock_to_output"] = max(largest["early clock_to_output"], (figure - low, key))
        elif max(delays) > low:
            early[line] = [min(delay, low) for delay in delays]
    return late, early, largest


def rewrite(model, target, edits, side, library):
    with open(model.path) as handle:
        lines = handle.readlines()
    if model.comment_line is None:
        raise CheckError(f"{model.path}: the library has no comment attribute")
    lines[model.comment_line - 1] = re.sub(r'(comment\s*:\s*)"[^"]*"', rf'\1"{COMMENTS[side]}"',
                                           lines[model.comment_line - 1])
    line, count = re.subn(r"^(\s*library\s*\(\s*)\w+(\s*\))", rf"\g<1>{library}\g<2>", lines[model.library_line - 1])
    if count != 1:
        raise CheckError(f"{model.path}:{model.library_line}: cannot rename the library")
    lines[model.library_line - 1] = line
    for number, values in edits.items():
        text = ",".join(f"{value:.5f}" for value in values)
        line, count = VALUES.subn(f'values("{text}")', lines[number - 1])
        if count != 1:
            raise CheckError(f"{model.path}:{number}: no single values() to replace")
        lines[number - 1] = line
    with open(target, "w") as handle:
        handle.writelines(lines)


def verify(path, flat, side):
    """The written model must read back on the safe side of every flat figure that the fold used."""
    folded = Model(path)
    for key, value in flat.arcs.items():
        if key[0] != "clock_to_output":
            if folded.value(key) < value - 0.001:
                raise CheckError(f"{path}: {arc_name(key)} reads {folded.value(key):.3f} ps, below its flat figure")
            continue
        figure = folded.value(key, flat.load(key))
        if side == "late" and figure < value - 0.001:
            raise CheckError(f"{path}: {arc_name(key)} reads {figure:.3f} ps, below its flat figure")
        if side == "early" and figure > flat.outputs["clock_to_output_min"][key][0] + 0.001:
            raise CheckError(f"{path}: {arc_name(key)} reads {figure:.3f} ps, above its early flat figure")


def main(arguments):
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("model", help="model as write_timing_model wrote it")
    parser.add_argument("flat", help="flat timing of the same corner and mode, with the derates")
    parser.add_argument("late", help="folded model")
    parser.add_argument("early", help="folded model with the early clock to output, for min analysis")
    options = parser.parse_args(arguments)
    try:
        model = Model(options.model)
        flat = Flat(options.flat)
        with open(options.flat) as handle:
            timed = handle.readline()
        if "derates on" not in timed:
            raise CheckError(f"{options.flat} was not timed with the SDC's derates")
        match_views(model, flat)
        late, early, largest = fold(model, flat)
        name = os.path.splitext(os.path.basename(options.late))[0]
        rewrite(model, options.late, late, "late", name)
        rewrite(model, options.early, early, "early", os.path.splitext(os.path.basename(options.early))[0])
        verify(options.late, flat, "late")
        verify(options.early, flat, "early")
    except (CheckError, OSError) as error:
        print(f"fold_derates: FAIL {error}")
        return 1
    changes = ", ".join(f"{kind} by up to {amount:.1f} ps ({arc_name(key) if key else 'none'})"
                        for kind, (amount, key) in largest.items())
    print(f"fold_derates: {options.late} and {options.early}, {len(late)} and {len(early)} of "
          f"{len(flat.arcs)} arcs moved: {changes}")
    return 0


if __name__ == "__main__":
    sys.exit(main(sys.argv[1:]))
