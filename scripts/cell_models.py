#!/usr/bin/env python3
"""Zero-delay Verilog models of ASAP7 cells, written from the Liberty functions."""

import argparse
import gzip
import os
import re
import sys

FLOW_HOME = os.environ.get("FLOW_HOME", "/opt/orfs/flow")
LIB_DIR = os.path.join(FLOW_HOME, "platforms", "asap7", "lib", "NLDM")
SRAM_MODEL = os.path.join(FLOW_HOME, "platforms", "asap7", "verilog", "fakeram_256x64.v")

# TT view of each family, as the platform lists it
FAMILIES = [
    "asap7sc7p5t_AO_{vt}_TT_nldm_211120.lib.gz",
    "asap7sc7p5t_INVBUF_{vt}_TT_nldm_220122.lib.gz",
    "asap7sc7p5t_OA_{vt}_TT_nldm_211120.lib.gz",
    "asap7sc7p5t_SEQ_{vt}_TT_nldm_220123.lib",
    "asap7sc7p5t_SIMPLE_{vt}_TT_nldm_211120.lib.gz",
]
VT_OF_SUFFIX = {"R": "RVT", "L": "LVT", "SL": "SLVT"}
MACROS = {"fakeram_256x64"}


class ModelError(Exception):
    pass


def liberty_files(vt):
    paths = [os.path.join(LIB_DIR, family.format(vt=vt)) for family in FAMILIES]
    for path in paths:
        if not os.path.isfile(path):
            raise ModelError(f"missing Liberty file {path}")
    return paths


def read_text(path):
    opener = gzip.open if path.endswith(".gz") else open
    with opener(path, "rt") as handle:
        return handle.read()


# LIBERTY GROUPS

def group_end(text, start):
    depth = 0
    for match in re.compile(r"[{}]").finditer(text, start):
        depth += 1 if match.group() == "{" else -1
        if depth == 0:
            return match.end()
    raise ModelError("unbalanced braces in Liberty")


def groups(text, kind):
    pattern = re.compile(r"\b" + kind + r"\s*\(([^)]*)\)\s*\{")
    position = 0
    while True:
        match = pattern.search(text, position)
        if not match:
            return
        end = group_end(text, match.end() - 1)
        yield match.group(1).strip().strip('"'), text[match.end():end - 1]
        position = end


def attribute(body, name):
    match = re.search(r"\b" + name + r"\s*:\s*\"?([^;\"]*)\"?\s*;", body)
    return match.group(1).strip() if match else None


def own_level(body):
    """The body with every nested group removed."""
    out = []
    depth = 0
    for char in body:
        if char == "{":
            depth += 1
        elif char == "}":
            depth -= 1
        elif depth == 0:
            out.append(char)
    return "".join(out)


def parse_cells(path, wanted):
    cells = {}
    text = read_text(path)
    for name, body in groups(text, "cell"):
        if name not in wanted:
            continue
        pins = {}
        for pin, pin_body in groups(body, "pin"):
            top = own_level(pin_body)
            pins[pin] = {
                "direction": attribute(top, "direction"),
                "function": attribute(top, "function") or attribute(top, "state_function"),
                "gate": [key for key in ("clock_gate_clock_pin", "clock_gate_enable_pin",
                                         "clock_gate_test_pin", "clock_gate_out_pin")
                         if re.search(r"\b" + key + r"\s*:\s*true", top)],
            }
        cell = {"pins": pins, "ff": None, "latch": None,
                "icg": attribute(own_level(body), "clock_gating_integrated_cell")}
        for kind in ("ff", "latch"):
            for states, state_body in groups(body, kind):
                cell[kind] = ([s.strip() for s in states.split(",")],
                              {key: attribute(state_body, key) for key in
                               ("clocked_on", "next_state", "data_in", "enable", "clear",
                                "preset", "clear_preset_var1")})
        if re.search(r"\bstatetable\s*\(", body) and not cell["icg"]:
            raise ModelError(f"{name}: statetable without a clock-gate type is not modelled")
        cells[name] = cell
    return cells


# VERILOG

def expression(function):
    if function is None:
        raise ModelError("output pin without a function")
    # Implicit AND by a space and the postfix quote are legal Liberty but not used by ASAP7
    if re.search(r"[^\w\s!*+^()]|\w\s+\w|\)\s*[\w(]|\w\s*\(", function):
        raise ModelError(f"unsupported Liberty expression {function}")
    text = function.replace("!", "~").replace("*", "&").replace("+", "|")
    return {"0": "1'b0", "1": "1'b1"}.get(text.strip(), text)


def cell_module(name, cell):
    pins = cell["pins"]
    inputs = sorted(p for p, v in pins.items() if v["direction"] == "input")
    outputs = sorted(p for p, v in pins.items() if v["direction"] == "output")
    lines = [f"module {name} ({', '.join(outputs + inputs)});"]
    lines += [f"  input {p};" for p in inputs]
    lines += [f"  output {p};" for p in outputs]

    if cell["icg"]:
        if not cell["icg"].startswith("latch_posedge"):
            raise ModelError(f"{name}: clock gate type {cell['icg']} is not modelled")
        role = {g: p for p, v in pins.items() for g in v["gate"]}
        test = f" | {role['clock_gate_test_pin']}" if "clock_gate_test_pin" in role else ""
        lines += ["  reg IQ;",
                  f"  always @* if (!{role['clock_gate_clock_pin']}) "
                  f"IQ = {role['clock_gate_enable_pin']}{test};",
                  f"  assign {role['clock_gate_out_pin']} = {role['clock_gate_clock_pin']} & IQ;"]
    elif cell["ff"]:
        (state, inverse), ff = cell["ff"]
        lines += [f"  reg {state};", f"  wire {inverse} = ~{state};"]
        clock = ff["clocked_on"]
        edge = f"negedge {clock[1:]}" if clock.startswith("!") else f"posedge {clock}"
        events, body = [edge], []
        if ff["clear"]:
            lines.append(f"  wire clear = {expression(ff['clear'])};")
            events.append("posedge clear")
            body.append(f"if (clear) {state} <= 1'b0;")
        if ff["preset"]:
            lines.append(f"  wire preset = {expression(ff['preset'])};")
            events.append("posedge preset")
            body.append(("else " if body else "") + f"if (preset) {state} <= 1'b1;")
        if ff["clear"] and ff["preset"] and ff["clear_preset_var1"] != "L":
            raise ModelError(f"{name}: clear and preset priority {ff['clear_preset_var1']}")
        body.append(("else " if body else "") + f"{state} <= {expression(ff['next_state'])};")
        lines.append(f"  always @({' or '.join(events)}) " + " ".join(body))
    elif cell["latch"]:
        (state, inverse), latch = cell["latch"]
        lines += [f"  reg {state};", f"  wire {inverse} = ~{state};",
                  f"  always @* if ({expression(latch['enable'])}) "
                  f"{state} = {expression(latch['data_in'])};"]

    for pin in outputs:
        if cell["icg"]:
            break
        lines.append(f"  assign {pin} = {expression(pins[pin]['function'])};")
    lines.append("endmodule")
    return "\n".join(lines)


def sram_module():
    """Platform fakeram model without its specify block, writing the word in place of ORing it."""
    if not os.path.isfile(SRAM_MODEL):
        raise ModelError(f"missing {SRAM_MODEL}")
    with open(SRAM_MODEL) as handle:
        text = handle.read()
    text, specify = re.subn(r"\n\s*specify\b.*?endspecify", "", text, flags=re.S)
    text, write = re.subn(r"mem\[addr_in\]\s*<=\s*\(wd_in\)\s*\|\s*\(mem\[addr_in\]\);",
                          "mem[addr_in] <= wd_in;", text)
    if specify != 1 or write != 1:
        raise ModelError(f"{SRAM_MODEL} no longer has the expected specify block and write")
    return text.replace("reg notifier;", "")


# NETLIST

def used_cells(netlists):
    """Cell types instantiated in the netlists, with whether each instance has connections."""
    used = {}
    instance = re.compile(r"^\s*([A-Za-z_][\w$]*)\s+(\\\S+|[A-Za-z_][\w$]*)\s*\((\s*\)\s*;)?", re.M)
    for path in netlists:
        with open(path) as handle:
            text = handle.read()
        for match in instance.finditer(text):
            kind = match.group(1)
            if "_ASAP7_75t_" in kind or kind in MACROS:
                used[kind] = used.get(kind, False) or match.group(3) is None
    return used


def write_models(netlists, out_path):
    used = used_cells(netlists)
    if not used:
        raise ModelError("no ASAP7 cell in " + ", ".join(netlists))
    by_vt = {}
    for kind in used:
        if kind in MACROS:
            continue
        suffix = kind.rsplit("_", 1)[1]
        if suffix not in VT_OF_SUFFIX:
            raise ModelError(f"{kind}: unknown threshold suffix")
        by_vt.setdefault(VT_OF_SUFFIX[suffix], set()).add(kind)

    modules = []
    for vt, kinds in sorted(by_vt.items()):
        found = {}
        for path in liberty_files(vt):
            found.update(parse_cells(path, kinds))
        for kind in sorted(kinds):
            if kind in found:
                modules.append(cell_module(kind, found[kind]))
            elif not used[kind]:
                # Tap and filler cells have no Liberty view and no pins
                modules.append(f"module {kind} ();\nendmodule")
            else:
                raise ModelError(f"{kind} is connected but has no Liberty cell")
    if "fakeram_256x64" in used:
        modules.append(sram_module())

    os.makedirs(os.path.dirname(os.path.abspath(out_path)), exist_ok=True)
    with open(out_path, "w") as handle:
        handle.write("`timescale 1ns/1ps\n\n" + "\n\n".join(modules) + "\n")
    return sorted(used)


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--out", required=True)
    parser.add_argument("netlists", nargs="+")
    args = parser.parse_args()
    try:
        kinds = write_models(args.netlists, args.out)
    except (ModelError, OSError) as error:
        print(f"cell_models: {error}", file=sys.stderr)
        return 1
    print(f"cell_models: {len(kinds)} cell types written to {args.out}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
