#!/usr/bin/env python3
"""Writes a check module around the M31 adders of the RTL: every copy of canonical_add and reduce_pair,
taken from the RTL text as written, beside the sum modulo p computed from a plain 32-bit add.

usage: extract.py RTL_DIR OUT.sv
"""

import re
import sys
from pathlib import Path

# (file, function) pairs that the proof covers; a missing one stops the script
COPIES = [
    ("scu_lane.sv", "canonical_add"),
    ("scu_lane.sv", "reduce_pair"),
    ("scu_operand.sv", "canonical_add"),
    ("scu_operand.sv", "reduce_pair"),
    ("scu_fold.sv", "canonical_add"),
    ("scu_round_sum.sv", "canonical_add"),
]


def function_text(source, name):
    pattern = re.compile(r"^\s*function automatic logic \[30:0\] " + name + r"\(.*?^\s*endfunction\b", re.S | re.M)
    found = pattern.findall(source)
    if len(found) != 1:
        raise SystemExit(f"extract.py: {len(found)} definitions of {name}, expected one")
    return found[0]


def main():
    rtl, out = Path(sys.argv[1]), Path(sys.argv[2])
    lines = ["// written by tests/formal/reduction/extract.py from the RTL; do not edit",
             "module reduction_check (",
             "  input  logic [30:0] left,",
             "  input  logic [30:0] right,",
             f"  output logic [{len(COPIES) - 1}:0] wrong",
             ");",
             "  localparam logic [31:0] P = 32'h7fff_ffff;",
             "  logic [31:0] total;",
             "  logic [31:0] modulo;",
             "  assign total = {1'b0, left} + {1'b0, right};",
             "  assign modulo = total >= 2 * P ? total - 2 * P : total >= P ? total - P : total;",
             "  logic both_p;",
             "  assign both_p = left == P[30:0] && right == P[30:0];"]
    for index, (file_name, name) in enumerate(COPIES):
        module = Path(file_name).stem
        lines.append(f"  // {name} of rtl/{file_name}")
        lines.append(f"  logic [30:0] result_{index};")
        lines.append(f"  {module}_{name}_wrap u_{index} (.left(left), .right(right), .result(result_{index}));")
    # each copy in a module of its own, so that equal function names do not clash
    body = []
    for index, (file_name, name) in enumerate(COPIES):
        source = (rtl / file_name).read_text()
        module = Path(file_name).stem
        needed = [name] + (["canonical_add"] if name == "reduce_pair" else [])
        body += [f"module {module}_{name}_wrap (input logic [30:0] left, input logic [30:0] right, output logic [30:0] result);",
                 "  localparam int COORD_BITS = 31;"]
        for function in reversed(needed):
            body.append(function_text(source, function))
        body += [f"  assign result = {name}(left, right);", "endmodule", ""]
        # canonical_add may leave p for the pair (p, p) only; reduce_pair must be canonical everywhere
        exempt = " && !both_p" if name == "canonical_add" else ""
        lines.append(f"  assign wrong[{index}] = (result_{index} != modulo[30:0]){exempt};")
    lines += ["endmodule", ""]
    out.write_text("\n".join(lines + body))
    print(f"extract.py: {len(COPIES)} copies written to {out}")


if __name__ == "__main__":
    main()
