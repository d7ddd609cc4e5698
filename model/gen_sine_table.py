#!/usr/bin/env python3
# =============================================================================
# gen_sine_table.py : writes the quarter-wave sine table RTL
# =============================================================================

import argparse
import math
import pathlib
import sys

ENTRIES   = 256
AMPLITUDE = 2047
PERIOD    = 1024
WIDTH     = 11

DEFAULT_OUTPUT = pathlib.Path(__file__).resolve().parent.parent / "rtl" / "fdc_sine_table.sv"

RULE = "// " + "=" * 77


def table_values():
    values = []
    for index in range(ENTRIES):
        scaled = AMPLITUDE * math.sin(2 * math.pi * (index + 0.5) / PERIOD) + 0.5

        # Refuse a value so close to an integer that double precision could floor it either way
        if abs(scaled - round(scaled)) < 1e-6:
            sys.exit(f"entry {index} lies too close to a rounding boundary")

        values.append(math.floor(scaled))
    return values


def render(values):
    lines = [
        RULE,
        "// fdc_sine_table.sv : quarter-wave table from model/gen_sine_table.py, do not edit",
        RULE,
        "",
        "module fdc_sine_table (",
        "  input  logic [7:0]  index,",
        f"  output logic [{WIDTH - 1}:0] value",
        ");",
        "",
        "  always_comb begin",
        "    case (index)",
    ]
    for index, value in enumerate(values):
        label   = f"8'd{index}:"
        literal = f"{WIDTH}'d{value}"
        lines.append(f"      {label:<8} value = {literal:>7};")
    lines += [
        "    endcase",
        "  end",
        "",
        "endmodule",
        "",
    ]
    return "\n".join(lines)


def main():
    parser = argparse.ArgumentParser(description="Write or check rtl/fdc_sine_table.sv.")
    parser.add_argument("output", nargs="?", type=pathlib.Path, default=DEFAULT_OUTPUT)
    parser.add_argument("--check", action="store_true",
                        help="compare the file with the generated text instead of writing it")
    arguments = parser.parse_args()

    values = table_values()
    if max(values) >= 1 << WIDTH or min(values) < 0:
        sys.exit(f"table values exceed {WIDTH} unsigned bits")
    text = render(values)

    if arguments.check:
        if not arguments.output.is_file():
            sys.exit(f"{arguments.output} is missing")
        if arguments.output.read_text() != text:
            sys.exit(f"{arguments.output} differs from the generated table")
        print(f"{arguments.output} matches the generated table")
        return

    arguments.output.write_text(text)


if __name__ == "__main__":
    main()
