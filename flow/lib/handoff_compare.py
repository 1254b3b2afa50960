#!/usr/bin/env python3
"""Compare the port figures of a timing model with those of its design."""
import argparse
import sys


def read_figures(path, side):
    figures = {}
    try:
        with open(path) as lines:
            for line in lines:
                words = line.split()
                if len(words) < 5 or words[0] != side:
                    continue
                corner, port, check, value = words[1:5]
                figures[corner, port, check] = (value, "estimate" in words[5:])
    except OSError as error:
        raise SystemExit(f"handoff_compare: cannot read {path}: {error}")
    return figures


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--level", required=True)
    parser.add_argument("--against", required=True)
    parser.add_argument("--design", required=True)
    parser.add_argument("--model", required=True)
    parser.add_argument("--ports", required=True)
    parser.add_argument("--corners", required=True)
    parser.add_argument("--tolerance", type=float, required=True)
    parser.add_argument("--derate", required=True)
    parser.add_argument("--unchecked", default="")
    parser.add_argument("--out", required=True)
    options = parser.parse_args()

    design = read_figures(options.design, "design")
    model = read_figures(options.model, "model")
    ports = [item.split("@")[0] for item in options.ports.split()]
    rows = []
    faults = []
    estimates = 0
    over = 0
    for corner in options.corners.split():
        for port in ports:
            checks = [check for (c, p, check) in design if c == corner and p == port]
            if not checks:
                faults.append(f"{corner} {port}: no design figure")
                continue
            for check in sorted(checks, key=["setup", "hold", "max", "min"].index):
                design_value, estimate = design[corner, port, check]
                if (corner, port, check) not in model:
                    faults.append(f"{corner} {port} {check}: no model figure")
                    continue
                model_value = model[corner, port, check][0]
                note = "estimate" if estimate else ""
                estimates += bool(estimate)
                if design_value == "none" and model_value == "none":
                    rows.append((corner, port, check, "none", "none", "", "no path", note))
                    continue
                if "none" in (design_value, model_value):
                    rows.append((corner, port, check, design_value, model_value, "", "FAIL", note))
                    faults.append(f"{corner} {port} {check}: a path on one side only")
                    continue
                difference = float(model_value) - float(design_value)
                verdict = "within" if abs(difference) <= options.tolerance else "OVER"
                over += verdict == "OVER"
                rows.append((corner, port, check, design_value, model_value,
                             f"{difference:+.1f}", verdict, note))

    header = ("corner", "port", "check", "design_ps", "model_ps", "model-design", "verdict", "basis")
    widths = [max(len(str(row[i])) for row in rows + [header]) for i in range(len(header))]
    with open(options.out, "w") as out:
        out.write(f"{options.level}: timing model against {options.against}\n")
        out.write("Figures: setup and hold requirement of an input, max and min clock-to-output of an\n"
                  "output, each with no external delay and no clock uncertainty. The model is timed\n"
                  f"with the derate that the level above applies to its delays (early and late:\n"
                  f"{options.derate}); the design keeps its own derates, which write_timing_model\n"
                  "leaves out of the view. A figure marked estimate rests on the SRAMs'\n"
                  "typical-only Liberty.\n\n")
        for row in [header] + rows:
            out.write("  ".join(str(value).ljust(width) for value, width in zip(row, widths)).rstrip() + "\n")
        out.write("\n")
        if options.unchecked:
            out.write(f"Not checked: the {options.unchecked} model, which flat timing does not cover.\n")
        for fault in faults:
            out.write(f"fault: {fault}\n")
        if faults:
            out.write(f"{options.level}: FAIL, {len(faults)} figures missing or without a path on one side\n\n")
        else:
            out.write(f"{options.level}: ran, {len(rows)} figures, {over} over {options.tolerance:g} ps, "
                      f"{estimates} estimates\n\n")
    return 1 if faults else 0


if __name__ == "__main__":
    sys.exit(main())
