import pathlib
import re
import sys

MACROS = ["sky130_sram_1kbyte_1rw1r_8x1024_8", "sky130_sram_2kbyte_1rw1r_32x512_8"]


def copy_liberty(source, target):
    text = source.read_text()
    # the 0.04 ns limit on the address and mask pins stops repair_design at the
    # slow corner; the flow holds those pins to the SDC limit instead
    text, count = re.subn(r"\n\s*max_transition\s*:\s*0\.04\s*;", "", text)
    if count == 0:
        sys.exit(f"{source}: no 0.04 ns pin limit found")
    target.write_text(text)
    return count


def read_spice(path):
    lines = []
    for line in path.read_text().splitlines():
        if line.startswith("+") and lines:
            lines[-1] += " " + line[1:]
        else:
            lines.append(line)
    subcircuits = {}
    current = None
    for line in lines:
        fields = line.split()
        if not fields or fields[0].startswith("*"):
            continue
        keyword = fields[0].lower()
        if keyword == ".subckt":
            current = {"pins": fields[2:], "instances": []}
            subcircuits[fields[1]] = current
        elif keyword == ".ends":
            current = None
        elif current is not None and keyword.startswith("x"):
            nodes = [field for field in fields[1:] if "=" not in field]
            parameters = dict(field.lower().split("=", 1) for field in fields[1:] if "=" in field)
            current["instances"].append((nodes[:-1], nodes[-1], parameters))
    return subcircuits


def gate_area(subcircuits, name, node):
    # transistor gates on the node, in this subcircuit and below it
    area = 0.0
    for nodes, model, parameters in subcircuits[name]["instances"]:
        if model.startswith("sky130_fd_pr__"):
            if nodes[1] == node:
                area += float(parameters["w"]) * float(parameters["l"]) * float(parameters.get("m", 1))
        elif model in subcircuits:
            pins = subcircuits[model]["pins"]
            area += sum(gate_area(subcircuits, model, pins[index]) for index, child in enumerate(nodes) if child == node)
    return area


def copy_lef(source, spice, macro, target):
    subcircuits = read_spice(spice)
    text = source.read_text()

    # The macro LEF states no gate area, so check_antennas and repair_antennas
    # would not see the nets into it. Each input's area is summed from the
    # gates on it in the kit's SPICE netlist of the macro (0.6 um2 at the D
    # input of an OpenRAM flop, 0.222 um2 at a clock pin).
    def add_area(match):
        pin, body = match.group(1), match.group(2)
        if not re.search(r"DIRECTION INPUT ;", body):
            return match.group(0)
        area = gate_area(subcircuits, macro, pin)
        if area <= 0.0:
            sys.exit(f"{spice}: no gate found on input {pin}")
        body = re.sub(r"(\n(\s*)DIRECTION INPUT ;)", rf"\1\n\2ANTENNAGATEAREA {area:.4f} ;", body, count=1)
        return f"PIN {pin}{body}END {pin}"

    text, count = re.subn(r"PIN (\S+)(\s*\n.*?\n\s*)END \1(?=\s*\n)", add_area, text, flags=re.S)
    areas = re.findall(r"ANTENNAGATEAREA (\S+) ;", text)
    if count == 0 or not areas:
        sys.exit(f"{source}: no input pin found")
    text = re.sub(r"^VERSION 5\.4 ;", "VERSION 5.7 ;", text)
    text = re.sub(r"\nNAMESCASESENSITIVE ON ;", "", text)
    target.write_text(text)
    return len(areas), sorted(set(areas))


def main():
    pdk = pathlib.Path(sys.argv[1]) / "sky130A/libs.ref/sky130_sram_macros"
    target = pathlib.Path(sys.argv[2])
    target.mkdir(parents=True, exist_ok=True)
    for macro in MACROS:
        limits = copy_liberty(pdk / f"lib/{macro}_TT_1p8V_25C.lib", target / f"{macro}.lib")
        inputs, areas = copy_lef(pdk / f"lef/{macro}.lef", pdk / f"spice/{macro}.spice", macro, target / f"{macro}.lef")
        print(f"{macro}: {limits} pin limits removed, {inputs} input pins given a gate area of {' or '.join(areas)} um2")


main()
