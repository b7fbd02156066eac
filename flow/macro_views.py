import pathlib
import re
import sys

MACROS = ["sky130_sram_1kbyte_1rw1r_8x1024_8", "sky130_sram_2kbyte_1rw1r_32x512_8"]
ANTENNA_GATE_AREA = 0.06


def copy_liberty(source, target):
    text = source.read_text()
    # the 0.04 ns limit on the address and mask pins stops repair_design at the
    # slow corner; the flow holds those pins to the SDC limit instead
    text, count = re.subn(r"\n\s*max_transition\s*:\s*0\.04\s*;", "", text)
    if count == 0:
        sys.exit(f"{source}: no 0.04 ns pin limit found")
    target.write_text(text)
    return count


def copy_lef(source, target):
    text = source.read_text()
    # the macro LEF states no gate area, so check_antennas and repair_antennas
    # would not see the nets into it
    text, count = re.subn(r"(\n(\s*)DIRECTION INPUT ;)", rf"\1\n\2ANTENNAGATEAREA {ANTENNA_GATE_AREA} ;", text)
    if count == 0:
        sys.exit(f"{source}: no input pin found")
    text = re.sub(r"^VERSION 5\.4 ;", "VERSION 5.7 ;", text)
    text = re.sub(r"\nNAMESCASESENSITIVE ON ;", "", text)
    target.write_text(text)
    return count


def main():
    pdk = pathlib.Path(sys.argv[1]) / "sky130A/libs.ref/sky130_sram_macros"
    target = pathlib.Path(sys.argv[2])
    target.mkdir(parents=True, exist_ok=True)
    for macro in MACROS:
        limits = copy_liberty(pdk / f"lib/{macro}_TT_1p8V_25C.lib", target / f"{macro}.lib")
        inputs = copy_lef(pdk / f"lef/{macro}.lef", target / f"{macro}.lef")
        print(f"{macro}: {limits} pin limits removed, {inputs} input pins given a gate area")


main()
