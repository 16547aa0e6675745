#!/usr/bin/env python3
"""Ring node register list for the unit bench"""

import argparse
import json
import pathlib
import subprocess
import sys
import tempfile


def children(node):
    for value in node.values():
        if isinstance(value, list):
            for child in value:
                if isinstance(child, dict):
                    yield child


def index_nodes(node, table):
    if "addr" in node:
        table[node["addr"]] = node
    for child in children(node):
        index_nodes(child, table)


def base_reference(node):
    # strip selects down to the variable that is written
    while node is not None and node.get("type") != "VARREF":
        inner = node.get("fromp") or node.get("lhsp")
        node = inner[0] if inner else None
    return node


def written_names(node, names):
    if node.get("type") in ("ASSIGNDLY", "ASSIGN"):
        target = base_reference(node["lhsp"][0]) if node.get("lhsp") else None
        if target is not None:
            names.append(target["name"])
    for child in children(node):
        written_names(child, names)


def clocked_by(always, clock):
    for tree in always.get("sentreep", []):
        for item in tree.get("sensesp", []):
            if item.get("edgeType") != "POS":
                continue
            for sense in item.get("sensp", []):
                if sense.get("type") == "VARREF" and sense.get("name") == clock:
                    return True
    return False


def unpacked(variable, table):
    dtype = table.get(variable.get("dtypep"))
    while dtype is not None and dtype.get("type") == "REFDTYPE":
        dtype = table.get(dtype.get("refDTypep"))
    return dtype is not None and dtype.get("type") in ("UNPACKARRAYDTYPE", "ASSOCARRAYDTYPE",
                                                       "DYNARRAYDTYPE", "QUEUEDTYPE")


def collect(items, clock, prefix, modules, table, registers, skipped):
    variables = {}
    for item in items:
        if item.get("type") == "VAR" and item.get("varType") in ("VAR", "PORT"):
            variables[item["name"]] = item

    # registers written in blocks on the clock
    names = []
    for item in items:
        if item.get("type") == "ALWAYS" and clocked_by(item, clock):
            written_names(item, names)
    for name in dict.fromkeys(names):
        if name not in variables:
            continue
        if unpacked(variables[name], table):
            skipped.append(prefix + name)
        else:
            registers.append(prefix + name)

    # generate blocks, and instances that take the clock on a port
    for item in items:
        if item.get("type") == "GENBLOCK":
            name = item.get("name", "")
            if not name:
                continue
            indexed = any(other.get("type") == "GENBLOCK" and other.get("name", "").startswith(name + "[")
                          for other in items)
            if not indexed:
                collect(item.get("itemsp", []), clock, prefix + name + ".", modules, table, registers, skipped)
        elif item.get("type") == "CELL":
            module = modules.get(item.get("modp"))
            if module is None:
                continue
            for pin in item.get("pinsp", []):
                expression = pin.get("exprp", [])
                if expression and expression[0].get("type") == "VARREF" and expression[0].get("name") == clock:
                    collect(module.get("stmtsp", []), pin["name"], prefix + item["name"] + ".", modules,
                            table, registers, skipped)


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--top", required=True)
    parser.add_argument("--clock", required=True)
    parser.add_argument("--scope", required=True)
    parser.add_argument("--out", required=True)
    parser.add_argument("files", nargs="+")
    arguments = parser.parse_args()

    # elaborate the design into a syntax tree
    with tempfile.TemporaryDirectory() as work:
        tree_file = pathlib.Path(work) / "tree.json"
        command = ["verilator", "--json-only", "--json-only-output", str(tree_file), "-Wno-fatal", "-Wno-lint",
                   "-Wno-style", "--top-module", arguments.top, "-Mdir", work] + arguments.files
        result = subprocess.run(command, capture_output=True, text=True)
        if result.returncode != 0 or not tree_file.exists():
            sys.stderr.write(result.stdout + result.stderr)
            print(f"FAIL register list: the design of {arguments.top} does not elaborate")
            return 1
        tree = json.loads(tree_file.read_text())

    table = {}
    index_nodes(tree, table)
    modules = {module["addr"]: module for module in tree.get("modulesp", []) if module.get("type") == "MODULE"}
    top = [module for module in modules.values() if module.get("name") == arguments.top]
    if not top:
        print(f"FAIL register list: no module {arguments.top}")
        return 1

    registers = []
    skipped = []
    collect(top[0].get("stmtsp", []), arguments.clock, "", modules, table, registers, skipped)
    if not registers:
        print(f"FAIL register list: no register of {arguments.top} on {arguments.clock}")
        return 1
    print(f"{len(registers)} registers of {arguments.top} on {arguments.clock}: {' '.join(registers)}")
    if skipped:
        print(f"memories left out of the skew model: {' '.join(skipped)}")

    # write the bench's access functions
    lines = [f"// Registers of {arguments.top} on {arguments.clock}, listed from the RTL by node_registers.py", ""]
    lines.append(f"localparam int NODE_REGISTERS = {len(registers)};")
    lines.append("")
    lines.append("function automatic string node_register_name(input int index);")
    lines.append("  case (index)")
    for index, name in enumerate(registers):
        lines.append(f"    {index}: return \"{name}\";")
    lines.append("    default: return \"\";")
    lines.append("  endcase")
    lines.append("endfunction")
    lines.append("")
    lines.append("function automatic int node_register_bits(input int index);")
    lines.append("  case (index)")
    for index, name in enumerate(registers):
        lines.append(f"    {index}: return $bits({arguments.scope}.{name});")
    lines.append("    default: return 0;")
    lines.append("  endcase")
    lines.append("endfunction")
    lines.append("")
    lines.append("function automatic logic [NODE_REGISTER_WIDTH-1:0] node_register_value(input int index);")
    lines.append("  case (index)")
    for index, name in enumerate(registers):
        lines.append(f"    {index}: return NODE_REGISTER_WIDTH'({arguments.scope}.{name});")
    lines.append("    default: return '0;")
    lines.append("  endcase")
    lines.append("endfunction")
    lines.append("")
    lines.append("task automatic node_register_deposit(input int index, input logic [NODE_REGISTER_WIDTH-1:0] value);")
    lines.append("  case (index)")
    for index, name in enumerate(registers):
        path = f"{arguments.scope}.{name}"
        lines.append(f"    {index}: {path} = type({path})'(value);")
    lines.append("    default: ;")
    lines.append("  endcase")
    lines.append("endtask")
    output = pathlib.Path(arguments.out)
    output.parent.mkdir(parents=True, exist_ok=True)
    output.write_text("\n".join(lines) + "\n")
    print(f"wrote {output}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
