#!/usr/bin/env python3
import sys
from pathlib import Path

# The lost set is taken from a new input in the first cycle and then held, so one proof covers all
# 64 sets. A register that only reloads itself would be removed as undefined.
LOST_SET_CHANGES = [
    ("    input  logic [5:0] clear_set\n);\n",
     "    input  logic [5:0] clear_set,\n"
     "    input  logic [5:0] lost_pick\n);\n"),
    ("    logic [2:0] bits [64];\n",
     "    logic [2:0] bits [64];\n"
     "    logic       lost_held = 1'b0;\n"
     "    logic [5:0] lost_kept;\n"
     "    logic [5:0] lost_set;\n\n"
     "    always_ff @(posedge clk) begin\n"
     "        lost_held <= 1'b1;\n"
     "        lost_kept <= lost_set;\n"
     "    end\n\n"
     "    assign lost_set = lost_held ? lost_kept : lost_pick;\n"),
]

CLEAR_EVERY_SET = ("if (clear && clear_set == 6'(s)) begin", "if (clear && 1'b1) begin")

LOST_TOUCH_WRITE = (
    "                    bits[s][1] <= ~touch_held_way[0];\n",
    "                    if (6'(s) != lost_set) begin\n"
    "                        bits[s][1] <= ~touch_held_way[0];\n"
    "                    end\n")


def sweep_bit_inverted(bit):
    return ("rtl/rac_init.sv", "rac_init", [
        ("    output logic       done\n);\n",
         "    output logic       done\n);\n\n"
         "    logic [5:0] count;\n\n"
         f"    assign set = count ^ 6'd{1 << bit};\n"),
        ("            set <= '0;\n", "            count <= '0;\n"),
        ("            set <= set + 6'd1;\n", "            count <= set + 6'd1;\n"),
    ])


MUTANTS = {
    # Survivors of the mutant draw
    "init_bit4": sweep_bit_inverted(4),
    "plru_clear": ("rtl/rac_plru.sv", "rac_plru", [
        *LOST_SET_CHANGES,
        ("if (clear && clear_set == 6'(s)) begin",
         "if (clear && clear_set == 6'(s) && 6'(s) != lost_set) begin"),
    ]),
    "plru_sweep": ("rtl/rac_plru.sv", "rac_plru", [
        *LOST_SET_CHANGES,
        CLEAR_EVERY_SET,
    ]),

    # Mutants that change the ports, which the checks must reject
    "init_bit0": sweep_bit_inverted(0),
    "plru_touch": ("rtl/rac_plru.sv", "rac_plru", [
        *LOST_SET_CHANGES,
        LOST_TOUCH_WRITE,
    ]),
    "plru_sweep_touch": ("rtl/rac_plru.sv", "rac_plru", [
        *LOST_SET_CHANGES,
        CLEAR_EVERY_SET,
        LOST_TOUCH_WRITE,
    ]),
}


def main():
    name, output = sys.argv[1], Path(sys.argv[2])
    source, module, changes = MUTANTS[name]
    text = Path(source).read_text()
    changes = [(f"module {module} (", f"module {module}_mutant (")] + changes
    for old, new in changes:
        if text.count(old) != 1:
            sys.exit(f"{name}: {old.strip()!r} found {text.count(old)} times in {source}")
        text = text.replace(old, new)
    output.write_text(f"// Mutant {name} of {source}, written by {sys.argv[0]}.\n" + text)


if __name__ == "__main__":
    main()
