#!/usr/bin/env python3
# ----------------------------------------------------------------------------
# reset_cone.py  Registers and clock gates reached by the raw NoC reset
# ----------------------------------------------------------------------------

import argparse
import json
import pathlib
import subprocess
import sys

REPOSITORY = pathlib.Path(__file__).resolve().parent.parent.parent

TOP = "bgc"
PIN = "rst_noc_n"
FUNCTIONAL_TIES = ("test_mode", "scan_en")

CLOCK_GATE = "ICGx1_ASAP7_75t_R"
MACROS = ("fakeram_256x128", "fakeram7_64x256", "fakeram7_128x64", "fakeregfile_64x64")
MODELS = ["sim/ICGx1_ASAP7_75t_R.sv"] + [f"sim/{macro}.sv" for macro in MACROS]

# ----------------------------------------------------------------------------
# Cell classes
# ----------------------------------------------------------------------------

FLIP_FLOPS = {"$dff", "$dffe", "$sdff", "$sdffe", "$sdffce", "$adff", "$adffe", "$aldff", "$aldffe", "$dffsr",
              "$dffsre", "$dlatch", "$adlatch", "$dlatchsr", "$sr", "$ff"}
BIT_PORTS = {"D", "AD", "CLR", "SET"}
BITWISE = {"$not", "$pos", "$and", "$or", "$xor", "$xnor", "$bwmux"}
IGNORED = {"$print", "$check", "$assert", "$assume", "$cover", "$live", "$fair"}


def elaborate(files, json_path, log_path, yosys):
    blackboxes = " ".join(f"--blackboxed-module {name}" for name in (CLOCK_GATE,) + MACROS)
    ties = "\n".join(f"delete -port w:{name}\nconnect -set {name} 1'b0" for name in FUNCTIONAL_TIES)
    script = f"""
read_slang --top {TOP} --ignore-assertions {blackboxes} {" ".join(MODELS + files)}
hierarchy -check -top {TOP}
proc
memory_collect
memory_map
opt_clean
flatten
cd {TOP}
{ties}
cd ..
opt
opt_clean
write_json {json_path}
"""
    with open(log_path, "w") as log:
        result = subprocess.run([yosys, "-q", "-p", script], cwd=REPOSITORY, stdout=log, stderr=subprocess.STDOUT)
    if result.returncode != 0:
        raise SystemExit(f"RESET CONE FAIL: yosys exited with {result.returncode}, see {log_path}")


# ----------------------------------------------------------------------------
# Forward cone, bit by bit
# ----------------------------------------------------------------------------

def output_bits(cell, port, index):
    """Output bits of a combinational cell that input bit (port, index) can change."""
    kind = cell["type"]
    outputs = [name for name, direction in cell["port_directions"].items() if direction == "output"]
    if kind in BITWISE or (kind in ("$mux", "$pmux") and port != "S"):
        out = cell["connections"]["Y"]
        width = len(out)
        if kind == "$pmux" and port == "B":
            index %= width
        signed = cell["parameters"].get(f"{port}_SIGNED", "0")
        port_width = len(cell["connections"][port])
        if int(str(signed), 2) and index == port_width - 1:
            return out[index:]
        return out[index:index + 1]
    bits = []
    for name in outputs:
        bits.extend(cell["connections"][name])
    return bits


def trace(module):
    readers = {}
    for name, cell in module["cells"].items():
        for port, direction in cell.get("port_directions", {}).items():
            if direction != "input":
                continue
            for index, bit in enumerate(cell["connections"][port]):
                if isinstance(bit, int):
                    readers.setdefault(bit, []).append((name, port, index))

    start = module["ports"][PIN]["bits"]
    reached = set(start)
    frontier = list(start)
    registers = {}
    gates = {}
    macros = {}
    unknown = {}
    while frontier:
        bit = frontier.pop()
        for name, port, index in readers.get(bit, []):
            cell = module["cells"][name]
            kind = cell["type"]
            if kind in FLIP_FLOPS:
                entry = registers.setdefault(name, {"bits": set(), "controls": set()})
                if port in BIT_PORTS:
                    entry["bits"].add(index)
                else:
                    entry["controls"].add(port)
            elif kind == CLOCK_GATE:
                gates.setdefault(name, set()).add(port)
            elif kind in MACROS:
                macros.setdefault(name, set()).add(port)
            elif kind in IGNORED:
                continue
            elif not kind.startswith("$") or kind.startswith("$mem"):
                unknown.setdefault(name, set()).add(f"{kind}.{port}")
            else:
                for out in output_bits(cell, port, index):
                    if isinstance(out, int) and out not in reached:
                        reached.add(out)
                        frontier.append(out)
    return reached, registers, gates, macros, unknown


# ----------------------------------------------------------------------------
# Names
# ----------------------------------------------------------------------------

def register_name(name, cell, module):
    """The register's signal and the source line of its process."""
    if name.startswith("$driver$"):
        signal = name.removeprefix("$driver$")
    else:
        signal = next((net for net, info in sorted(module["netnames"].items())
                       if info["bits"] == cell["connections"]["Q"] and not info.get("hide_name", 0)), name)
    source = cell.get("attributes", {}).get("src", "").split("|")[0].rsplit(".", 1)[0]
    return f"{signal} ({source})" if source else signal


def cell_path(name, cell):
    return cell.get("attributes", {}).get("hdlname", name).replace(" ", ".")


# ----------------------------------------------------------------------------
# Report
# ----------------------------------------------------------------------------

def main():
    parser = argparse.ArgumentParser(description="Fail where the raw NoC reset reaches a multi-bit register or a "
                                                 "clock-gate enable in the same cycle")
    parser.add_argument("--out", type=pathlib.Path, required=True, help="folder for the netlist and the log")
    parser.add_argument("--yosys", default="yosys")
    parser.add_argument("files", nargs="+", help="RTL files, as in design.json")
    arguments = parser.parse_args()

    arguments.out.mkdir(parents=True, exist_ok=True)
    json_path = arguments.out.resolve() / "reset_cone.json"
    elaborate(arguments.files, json_path, arguments.out.resolve() / "reset_cone.log", arguments.yosys)
    design = json.loads(json_path.read_text())
    module = design["modules"].get(TOP)
    if module is None or PIN not in module["ports"]:
        raise SystemExit(f"RESET CONE FAIL: {TOP}.{PIN} not found in the elaborated design")
    if any(name in module["ports"] for name in FUNCTIONAL_TIES):
        raise SystemExit(f"RESET CONE FAIL: {' and '.join(FUNCTIONAL_TIES)} were not tied to 0")

    reached, registers, gates, macros, unknown = trace(module)
    failures = 0
    rows = []

    # Registers. The first stage of the reset synchronizer is one bit of a
    # three-bit register, so a register fails only where two or more of its
    # bits, or a control pin of a wide one, take the pin.
    for name, entry in registers.items():
        cell = module["cells"][name]
        bits = len(cell["connections"]["Q"])
        bad = len(entry["bits"]) > 1 or (bool(entry["controls"]) and bits > 1)
        failures += bad
        pins = sorted(entry["controls"]) + ([f"D x{len(entry['bits'])}"] if entry["bits"] else [])
        rows.append(("FAIL" if bad else "ok", "register", register_name(name, cell, module),
                     f"{bits} bits, {' '.join(pins)}"))

    # Clock gates
    for name, pins in gates.items():
        failures += 1
        rows.append(("FAIL", "clock gate", cell_path(name, module["cells"][name]), " ".join(sorted(pins))))
    for name, pins in unknown.items():
        failures += 1
        rows.append(("FAIL", "unjudged", cell_path(name, module["cells"][name]), " ".join(sorted(pins))))

    # Macro pins are listed for the reset waiver and not judged here.
    for name, pins in macros.items():
        rows.append(("note", "macro", cell_path(name, module["cells"][name]), " ".join(sorted(pins))))

    # Outputs
    for port, info in module["ports"].items():
        if info["direction"] == "output" and any(bit in reached for bit in info["bits"]):
            rows.append(("ok", "output", port, ""))

    print(f"Forward cone of {PIN} to flip-flops, clock gates and macros ({len(reached)} net bits)")
    column = max((len(row[2]) for row in rows), default=0)
    order = {"FAIL": 0, "note": 1, "ok": 2}
    for verdict, kind, name, detail in sorted(rows, key=lambda row: (order[row[0]], row[1], row[2])):
        print(f"  {verdict:<4}  {kind:<10}  {name:<{column}}  {detail}".rstrip())
    if not registers and not gates:
        print(f"RESET CONE FAIL: {PIN} reaches no flip-flop, so the cone was not traced")
        return 1
    if failures:
        print(f"RESET CONE FAIL: {failures} multi-bit registers or clock-gate enables take {PIN} in the same cycle")
        return 1
    print(f"RESET CONE PASS: {PIN} reaches no multi-bit register and no clock-gate enable")
    return 0


if __name__ == "__main__":
    sys.exit(main())
