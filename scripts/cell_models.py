#!/usr/bin/env python3
"""Behavioural models of the ASAP7 cells: python3 scripts/cell_models.py > tb/models/asap7_cells.v"""

import sys

VTS = ("R", "L", "SL")

# Logic by family: sizes, input pins, and each output's expression. Outputs are plain
# expressions, so the simulator's four-state rules decide where an X goes.
GATES = [
    ("INV", "x1 x2 x3 x4 x5 x6 x8 x11 x13 xp33 xp67", "A", {"Y": "~A"}),
    ("CKINVDC", "x5p33 x6p67 x8 x9p33 x10 x11 x12 x14 x16 x20", "A", {"Y": "~A"}),
    ("BUF", "x2 x3 x4 x4f x5 x6f x8 x10 x12 x12f x16f x24", "A", {"Y": "A"}),
    ("HB1", "xp67", "A", {"Y": "A"}),
    ("HB2", "xp67", "A", {"Y": "A"}),
    ("HB3", "xp67", "A", {"Y": "A"}),
    ("HB4", "xp67", "A", {"Y": "A"}),
    ("AND2", "x2 x4 x6", "A B", {"Y": "A & B"}),
    ("AND3", "x1 x2 x4", "A B C", {"Y": "A & B & C"}),
    ("AND4", "x1 x2", "A B C D", {"Y": "A & B & C & D"}),
    ("AND5", "x1 x2", "A B C D E", {"Y": "A & B & C & D & E"}),
    ("OR2", "x2 x4 x6", "A B", {"Y": "A | B"}),
    ("OR3", "x1 x2 x4", "A B C", {"Y": "A | B | C"}),
    ("OR4", "x1 x2", "A B C D", {"Y": "A | B | C | D"}),
    ("OR5", "x1 x2", "A B C D E", {"Y": "A | B | C | D | E"}),
    ("NAND2", "x1 x1p5 x2 xp33 xp5 xp67", "A B", {"Y": "~(A & B)"}),
    ("NAND3", "x1 x2 xp33", "A B C", {"Y": "~(A & B & C)"}),
    ("NAND4", "xp25 xp75", "A B C D", {"Y": "~(A & B & C & D)"}),
    ("NAND5", "xp2", "A B C D E", {"Y": "~(A & B & C & D & E)"}),
    ("NOR2", "x1 x1p5 x2 xp33 xp67", "A B", {"Y": "~(A | B)"}),
    ("NOR3", "x1 x2 xp33", "A B C", {"Y": "~(A | B | C)"}),
    ("NOR4", "xp25 xp75", "A B C D", {"Y": "~(A | B | C | D)"}),
    ("NOR5", "xp2", "A B C D E", {"Y": "~(A | B | C | D | E)"}),
    ("XOR2", "x1 x2 xp5", "A B", {"Y": "A ^ B"}),
    ("XNOR2", "x1 x2 xp5", "A B", {"Y": "~(A ^ B)"}),
    ("MAJ", "x2 x3", "A B C", {"Y": "A & B | A & C | B & C"}),
    ("MAJI", "xp5", "A B C", {"Y": "~(A & B | A & C | B & C)"}),
    ("FA", "x1", "A B CI", {"CON": "~(A & B | A & CI | B & CI)", "SN": "~(A ^ B ^ CI)"}),
    ("HA", "xp5", "A B", {"CON": "~(A & B)", "SN": "~(A ^ B)"}),
    ("A2O1A1I", "xp33", "A1 A2 B C", {"Y": "~((A1 & A2 | B) & C)"}),
    ("A2O1A1O1I", "xp25", "A1 A2 B C D", {"Y": "~((A1 & A2 | B) & C | D)"}),
    ("O2A1O1I", "xp33 xp5", "A1 A2 B C", {"Y": "~((A1 | A2) & B | C)"}),
]

# AND-OR and OR-AND families: the pins of each group share a letter
COMPLEX = [
    ("AO21", "x1 x2", "A1 A2 B"),
    ("AO211", "x2", "A1 A2 B C"),
    ("AO22", "x1 x2", "A1 A2 B1 B2"),
    ("AO221", "x1 x2", "A1 A2 B1 B2 C"),
    ("AO222", "x2", "A1 A2 B1 B2 C1 C2"),
    ("AO31", "x2", "A1 A2 A3 B"),
    ("AO32", "x1 x2", "A1 A2 A3 B1 B2"),
    ("AO322", "x2", "A1 A2 A3 B1 B2 C1 C2"),
    ("AO33", "x2", "A1 A2 A3 B1 B2 B3"),
    ("AO331", "x1 x2", "A1 A2 A3 B1 B2 B3 C"),
    ("AO332", "x1 x2", "A1 A2 A3 B1 B2 B3 C1 C2"),
    ("AO333", "x1 x2", "A1 A2 A3 B1 B2 B3 C1 C2 C3"),
    ("AOI21", "x1 xp33 xp5", "A1 A2 B"),
    ("AOI211", "x1 xp5", "A1 A2 B C"),
    ("AOI22", "x1 xp33 xp5", "A1 A2 B1 B2"),
    ("AOI221", "x1 xp5", "A1 A2 B1 B2 C"),
    ("AOI222", "xp33", "A1 A2 B1 B2 C1 C2"),
    ("AOI31", "xp33 xp67", "A1 A2 A3 B"),
    ("AOI311", "xp33", "A1 A2 A3 B C"),
    ("AOI32", "xp33", "A1 A2 A3 B1 B2"),
    ("AOI321", "xp33", "A1 A2 A3 B1 B2 C"),
    ("AOI322", "xp5", "A1 A2 A3 B1 B2 C1 C2"),
    ("AOI33", "xp33", "A1 A2 A3 B1 B2 B3"),
    ("AOI331", "xp33", "A1 A2 A3 B1 B2 B3 C1"),
    ("AOI332", "xp33", "A1 A2 A3 B1 B2 B3 C1 C2"),
    ("AOI333", "xp33", "A1 A2 A3 B1 B2 B3 C1 C2 C3"),
    ("OA21", "x2", "A1 A2 B"),
    ("OA211", "x2", "A1 A2 B C"),
    ("OA22", "x2", "A1 A2 B1 B2"),
    ("OA221", "x2", "A1 A2 B1 B2 C"),
    ("OA222", "x2", "A1 A2 B1 B2 C1 C2"),
    ("OA31", "x2", "A1 A2 A3 B1"),
    ("OA33", "x2", "A1 A2 A3 B1 B2 B3"),
    ("OA331", "x1 x2", "A1 A2 A3 B1 B2 B3 C1"),
    ("OA332", "x1 x2", "A1 A2 A3 B1 B2 B3 C1 C2"),
    ("OA333", "x1 x2", "A1 A2 A3 B1 B2 B3 C1 C2 C3"),
    ("OAI21", "x1 xp33 xp5", "A1 A2 B"),
    ("OAI211", "xp5", "A1 A2 B C"),
    ("OAI22", "x1 xp33 xp5", "A1 A2 B1 B2"),
    ("OAI221", "xp5", "A1 A2 B1 B2 C"),
    ("OAI222", "xp33", "A1 A2 B1 B2 C1 C2"),
    ("OAI31", "xp33 xp67", "A1 A2 A3 B"),
    ("OAI311", "xp33", "A1 A2 A3 B1 C1"),
    ("OAI32", "xp33", "A1 A2 A3 B1 B2"),
    ("OAI321", "xp33", "A1 A2 A3 B1 B2 C"),
    ("OAI322", "xp33", "A1 A2 A3 B1 B2 C1 C2"),
    ("OAI33", "xp33", "A1 A2 A3 B1 B2 B3"),
    ("OAI331", "xp33", "A1 A2 A3 B1 B2 B3 C1"),
    ("OAI332", "xp33", "A1 A2 A3 B1 B2 B3 C1 C2"),
    ("OAI333", "xp33", "A1 A2 A3 B1 B2 B3 C1 C2 C3"),
]

PHYSICAL = ["TAPCELL", "TAPCELL_WITH_FILLER", "FILLER", "FILLERxp5"] + [
    f"DECAPx{size}" for size in ("1", "2", "2b", "4", "6", "10")
]


def complex_expression(family, pins):
    groups = {}
    for pin in pins.split():
        groups.setdefault(pin[0], []).append(pin)
    and_or = family.startswith("AO")
    inner = " & " if and_or else " | "
    outer = " | " if and_or else " & "
    terms = []
    for members in groups.values():
        term = inner.join(members)
        terms.append(term if len(members) == 1 or and_or else f"({term})")
    expression = outer.join(terms)
    return f"~({expression})" if family.rstrip("0123456789").endswith("I") else expression


def gate(name, pins, outputs):
    ports = f"output {', '.join(outputs)}, input {', '.join(pins.split())}"
    body = " ".join(f"assign {pin} = {expression};" for pin, expression in outputs.items())
    return f"module {name} ({ports}); {body} endmodule"


def flop(name, edge, output, scan):
    ports = f"output {output}, input CLK, D" + (", SE, SI" if scan else "")
    data = "SE ? SI : D" if scan else "D"
    value = "~state" if output == "QN" else "state"
    return "\n".join([
        f"module {name} ({ports});",
        "  reg state;",
        f"  always @({edge} CLK) state <= {data};",
        f"  assign {output} = {value};",
        "endmodule",
    ])


def latch(name, open_level):
    closed = 1 - int(open_level)
    return "\n".join([
        f"module {name} (output Q, input CLK, D);",
        "  reg state;",
        "  always @(CLK or D) begin",
        f"    if (CLK === 1'b{open_level}) state <= D;",
        f"    else if (CLK !== 1'b{closed}) state <= 1'bx;",
        "  end",
        "  assign Q = state;",
        "endmodule",
    ])


def clock_gate(name):
    return "\n".join([
        f"module {name} (output GCLK, input CLK, ENA, SE);",
        "  reg enable;",
        "  always @(CLK or ENA or SE) begin",
        "    if (!CLK) enable = ENA | SE;",
        "  end",
        "  assign GCLK = CLK & enable;",
        "endmodule",
    ])


def reset_flop(name):
    # SETN wins when both are low, as the Liberty clear does
    return "\n".join([
        f"module {name} (output QN, input CLK, D, RESETN, SETN);",
        "  reg state;",
        "  always @(posedge CLK or negedge RESETN or negedge SETN) begin",
        "    if (!SETN) state <= 1'b1;",
        "    else if (!RESETN) state <= 1'b0;",
        "    else state <= D;",
        "  end",
        "  assign QN = ~state;",
        "endmodule",
    ])


def cells(vt):
    suffix = f"_ASAP7_75t_{vt}"
    lines = [f"// {vt} cells, logic"]
    for family, sizes, pins, outputs in GATES:
        lines += [gate(family + size + suffix, pins, outputs) for size in sizes.split()]
    for family, sizes, pins in COMPLEX:
        outputs = {"Y": complex_expression(family, pins)}
        lines += [gate(family + size + suffix, pins, outputs) for size in sizes.split()]
    lines.append(f"module TIEHIx1{suffix} (output H); assign H = 1'b1; endmodule")
    lines.append(f"module TIELOx1{suffix} (output L); assign L = 1'b0; endmodule")

    lines += ["", f"// {vt} cells, registers, latches and clock gates"]
    for size in ("x1", "x2", "x3"):
        lines.append(flop(f"DFFHQN{size}{suffix}", "posedge", "QN", False))
        lines.append(flop(f"DFFLQN{size}{suffix}", "negedge", "QN", False))
    lines.append(flop(f"DFFHQx4{suffix}", "posedge", "Q", False))
    lines.append(flop(f"DFFLQx4{suffix}", "negedge", "Q", False))
    for size in ("x1", "x2", "x3", "x4"):
        lines.append(flop(f"SDFH{size}{suffix}", "posedge", "QN", True))
        lines.append(flop(f"SDFL{size}{suffix}", "negedge", "QN", True))
    lines.append(reset_flop(f"DFFASRHQNx1{suffix}"))
    for size in ("x1", "x2", "x3"):
        lines.append(latch(f"DHL{size}{suffix}", "1"))
        lines.append(latch(f"DLL{size}{suffix}", "0"))
    for size in ("x1", "x2", "x2p67DC", "x3", "x4", "x4DC", "x5", "x5p33DC", "x6p67DC", "x8DC"):
        lines.append(clock_gate(f"ICG{size}{suffix}"))

    lines += ["", f"// {vt} cells, physical only"]
    lines += [f"module {name}{suffix}; endmodule" for name in PHYSICAL]
    return lines


def main():
    lines = [
        "// Generated by scripts/cell_models.py: behavioural models of the ASAP7 cells",
        "",
    ]
    for vt in VTS:
        lines += cells(vt) + [""]
    sys.stdout.write("\n".join(lines))


if __name__ == "__main__":
    main()
