import re
import sys

from layout_def import DefError, components, fail, section

MACRO_PREFIX = "sky130_sram_"


# each special net's wiring, rails, straps and their vias, as a set of
# segments; its connection list is left out, since new cells join it
def supply_wiring(path):
    count, body = section(path, "SPECIALNETS")
    wiring = {}
    for statement in body.split(";"):
        words = statement.split()
        if not words:
            continue
        if words[0] != "-" or len(words) < 2:
            raise DefError(f"{path}: unparsed special net {' '.join(words[:6])}")
        text = " ".join(words[2:])
        start = re.search(r"\+ (ROUTED|FIXED|COVER|SHIELD) ", text)
        segments = set()
        if start:
            for segment in re.split(r" NEW | \+ (?:ROUTED|FIXED|COVER|SHIELD) ", " " + text[start.start():]):
                segment = segment.strip()
                if segment.startswith("+ "):
                    segment = segment[2:].split(" ", 1)[1]
                if segment:
                    segments.add(segment)
        wiring.setdefault(words[1], set()).update(segments)
    if len(wiring) != count:
        raise DefError(f"{path}: {len(wiring)} special nets read, {count} declared")
    return wiring


# definitions of the vias that the supply wiring names
def via_definitions(path, wiring):
    used = set()
    for segments in wiring.values():
        for segment in segments:
            used.update(word for word in segment.split() if word.startswith("via") or "_via" in word)
    try:
        count, body = section(path, "VIAS")
    except DefError:
        return {}
    definitions = {}
    for statement in body.split(";"):
        words = statement.split()
        if len(words) >= 2 and words[0] == "-" and words[1] in used:
            definitions[words[1]] = " ".join(words[2:])
    return definitions


if len(sys.argv) != 3:
    fail("supply_macros", "usage: supply_macros.py BASE_DEF DEF")
base_def, new_def = sys.argv[1:]

try:
    base_wiring = supply_wiring(base_def)
    new_wiring = supply_wiring(new_def)
    base_vias = via_definitions(base_def, base_wiring)
    new_vias = via_definitions(new_def, new_wiring)
    base_cells = components(base_def)
    new_cells = components(new_def)
except DefError as error:
    fail("supply_macros", str(error))

failures = []
if not base_wiring or not any(base_wiring.values()):
    failures.append(f"{base_def} has no supply wiring")
for net in sorted(set(base_wiring) | set(new_wiring)):
    lost = base_wiring.get(net, set()) - new_wiring.get(net, set())
    gained = new_wiring.get(net, set()) - base_wiring.get(net, set())
    if lost or gained:
        example = sorted(lost or gained)[0]
        failures.append(f"{net}: {len(lost)} segments lost and {len(gained)} gained, such as {example}")
for via in sorted(set(base_vias) | set(new_vias)):
    if base_vias.get(via) != new_vias.get(via):
        failures.append(f"via {via} differs")

base_macros = {name: cell for name, cell in base_cells.items() if cell[0].startswith(MACRO_PREFIX)}
new_macros = {name: cell for name, cell in new_cells.items() if cell[0].startswith(MACRO_PREFIX)}
if not base_macros:
    failures.append(f"{base_def} has no SRAM")
for name in sorted(set(base_macros) | set(new_macros)):
    if base_macros.get(name) != new_macros.get(name):
        failures.append(f"macro {name}: {base_macros.get(name)} in the base, {new_macros.get(name)} here")

segments = sum(len(segments) for segments in base_wiring.values())
print(f"supply_macros: {segments} supply segments on {len(base_wiring)} nets, {len(base_vias)} vias and "
      f"{len(base_macros)} SRAMs compared, {len(failures)} differences")
for failure in failures[:10]:
    print(f"supply_macros: {failure}")
if failures:
    sys.exit(1)
