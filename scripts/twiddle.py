#!/usr/bin/env python3
import math
import pathlib
import sys

STEPS = 256
SCALE = 256
WIDTH = 10


def nearest(value):
    fraction = value - math.floor(value)
    if abs(fraction - 0.5) < 1e-9:
        sys.exit(f"twiddle value {value} is a tie")
    return math.floor(value + 0.5)


def literal(value):
    text = f"{WIDTH}'sd{abs(value)}"
    return f"-{text}" if value < 0 else text


def main():
    root = pathlib.Path(__file__).resolve().parent.parent
    target = root / "rtl" / "back" / "twiddle_rom.sv"

    lines = [
        "// written by scripts/twiddle.py",
        "module twiddle_rom (",
        "  input  logic clk,",
        "  input  logic [7:0] index,",
        f"  output logic signed [{WIDTH - 1}:0] cosine,",
        f"  output logic signed [{WIDTH - 1}:0] sine",
        ");",
        "",
        "  always_ff @(posedge clk) begin",
        "    case (index)",
    ]
    for step in range(STEPS):
        angle = 2 * math.pi * step / STEPS
        cosine = nearest(SCALE * math.cos(angle))
        sine = nearest(SCALE * math.sin(angle))
        lines.append(
            f"      8'd{step}: begin cosine <= {literal(cosine)}; sine <= {literal(sine)}; end"
        )
    lines += [
        "    endcase",
        "  end",
        "",
        "endmodule",
    ]
    target.write_text("\n".join(lines) + "\n")


if __name__ == "__main__":
    main()
