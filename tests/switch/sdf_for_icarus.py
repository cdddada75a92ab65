#!/usr/bin/env python3
# ============================================================================
# sdf_for_icarus.py : rewrites SDF and netlists into the form Icarus reads
# ============================================================================

import re
import sys

# Icarus reads the numbers of an IOPATH in the time unit of the annotated
# cell (1 ns in the kit models) and those of an INTERCONNECT in the unit of
# the module that calls $sdf_annotate (1 ps in the benches), whatever
# TIMESCALE says. It takes the typical value of a triple, which OpenSTA
# leaves empty, so an empty typical value is filled with the maximum.
UNITS = {"fs": 1e-6, "ps": 1e-3, "ns": 1.0, "us": 1e3}
CELL_UNIT_NS = 1.0
BENCH_UNIT_NS = 1e-3

NUMBER = r"-?(?:\d+\.?\d*|\.\d+)(?:[eE][-+]?\d+)?"
TRIPLE = re.compile(r"\((" + NUMBER + r")?:(" + NUMBER + r")?:(" + NUMBER + r")?\)")
SINGLE = re.compile(r"\((" + NUMBER + r")\)")
HEADER_TRIPLE = re.compile(r"(?<=[ \"])(" + NUMBER + r")?:(" + NUMBER + r")?:(" + NUMBER + r")?(?=[)\"])")
IOPATH = re.compile(r"^(\s*)\(IOPATH\s+(.*?)\s+((?:\((?:" + NUMBER + r")?:(?:" + NUMBER + r")?:(?:"
                    + NUMBER + r")?\)\s*)+)\)\s*$")
BIT = re.compile(r"\[\d+\]")
TIMESCALE = re.compile(r"\(TIMESCALE\s+(\d*\.?\d*)\s*(fs|ps|ns|us)\s*\)")
CELLTYPE = re.compile(r'\(CELLTYPE\s+"([^"]+)"\)')
INTERCONNECT = re.compile(r"^(\s*)\(INTERCONNECT\s+(\S+)\s+(\S+)\s+(.*)\)\s*$")

# Icarus splits an SDF path at every divider, escaped or not, so a flattened
# name such as u_correct/g_lane[3].word_held[16] cannot be found. Escaped
# names are therefore rewritten to plain ones, in the SDF and the netlist
# alike.
SDF_NAME = re.compile(r"(?:[A-Za-z0-9_$]|\\.)*\\.(?:[A-Za-z0-9_$]|\\.)*")
NETLIST_NAME = re.compile(r"\\(\S+)\s")
PLAIN_WORD = re.compile(r"\b[A-Za-z_][A-Za-z0-9_$]*\b")


def plain(name):
    name = re.sub(r"[^A-Za-z0-9_]", "_", name)
    return name if not name[0].isdigit() else "n_" + name


def plain_sdf_name(match):
    return plain(re.sub(r"\\(.)", r"\1", match.group(0)))


# Index of the parenthesis that closes the group opened at start
def group_end(text, start):
    depth = 0
    end = start
    while True:
        if text[end] == "(":
            depth += 1
        elif text[end] == ")":
            depth -= 1
            if depth == 0:
                return end
        end += 1


# Every (KEYWORD ...) group with its nested groups
def remove_blocks(text, keyword):
    parts = []
    count = 0
    position = 0
    opening = "(" + keyword
    while True:
        start = text.find(opening, position)
        if start < 0:
            break
        end = group_end(text, start)
        parts.append(text[position:start])
        position = end + 1
        count += 1
    parts.append(text[position:])
    return "".join(parts), count


# Icarus rejects a COND, and a bit of a bus in an IOPATH, and stops reading
# the file. Each conditional arc is therefore merged with the other arcs of
# its pins into one unconditional arc, which takes the largest of their
# delays, and the arcs of the bits of a bus (the SRAM outputs) become one.
# Cells such as XNOR2 have conditional arcs only.
def merge_conditions(cells):
    lines = cells.splitlines()
    merged = []
    arcs = {}
    order = []
    conditions = 0
    i = 0
    while i < len(lines):
        line = lines[i]
        stripped = line.strip()
        if stripped.startswith("(COND"):
            following = lines[i + 1] if i + 1 < len(lines) else ""
            if not following.strip().startswith("(IOPATH") or not following.rstrip().endswith("))"):
                sys.exit(f"FAIL unexpected COND entry: {stripped}")
            line = following.rstrip()[:-1]
            stripped = line.strip()
            conditions += 1
            i += 1
        match = IOPATH.match(line)
        if match:
            indent, pins, delays = match.groups()
            pins = BIT.sub("", pins)
            values = [[float(value) if value else None for value in group]
                      for group in TRIPLE.findall(delays)]
            if pins in arcs:
                known = arcs[pins][1]
                if len(known) != len(values):
                    sys.exit(f"FAIL arcs of {pins} differ in form")
                arcs[pins] = (indent, [[larger(a, b) for a, b in zip(x, y)] for x, y in zip(known, values)])
            else:
                arcs[pins] = (indent, values)
                order.append(pins)
        else:
            for pins in order:
                indent, values = arcs[pins]
                groups = " ".join("(" + ":".join("" if v is None else repr(v) for v in group) + ")"
                                  for group in values)
                merged.append(f"{indent}(IOPATH {pins} {groups})")
            arcs = {}
            order = []
            merged.append(line)
        i += 1
    return "\n".join(merged) + "\n", conditions


def larger(a, b):
    if a is None:
        return b
    if b is None:
        return a
    return max(a, b)


def fill(low, typical, high):
    if typical is None:
        typical = high if high is not None else low
    low = low if low is not None else typical
    high = high if high is not None else typical
    return low, typical, high


# Every CELL entry of the given cell types, such as a hardened partition
# whose own netlist is annotated from its own SDF
def remove_cells(text, types):
    kept = []
    count = 0
    position = 0
    while True:
        start = text.find("(CELL", position)
        if start < 0:
            break
        end = group_end(text, start)
        match = CELLTYPE.search(text, start, end)
        kept.append(text[position:start])
        if match and match.group(1) in types:
            count += 1
        else:
            kept.append(text[start:end + 1])
        position = end + 1
    kept.append(text[position:])
    return "".join(kept), count


def convert_sdf(source, target, skipped_types=(), input_wires=False):
    text = open(source).read()

    match = TIMESCALE.search(text)
    scale = 1.0
    if match:
        scale = float(match.group(1) or 1) * UNITS[match.group(2)]
        text = text[:match.start()] + "(TIMESCALE 1ns)" + text[match.end():]

    first_cell = text.find("(CELL")
    if first_cell < 0:
        sys.exit(f"FAIL no CELL entry in {source}")
    header, cells = text[:first_cell], text[first_cell:]

    # Header triples (voltage, process, temperature) only need a typical value
    header = HEADER_TRIPLE.sub(lambda m: "{}:{}:{}".format(*fill(*m.groups())), header)

    # A skipped cell type is simulated from its own netlist and SDF
    removed = 0
    if skipped_types:
        cells, removed = remove_cells(cells, set(skipped_types))
        if removed == 0:
            sys.exit(f"FAIL no CELL entry of {', '.join(skipped_types)} in {source}")

    # Icarus has no timing checks, so none are kept
    cells, checks = remove_blocks(cells, "TIMINGCHECK")

    cells, conditions = merge_conditions(cells)

    cells = SDF_NAME.sub(plain_sdf_name, cells)

    def scaled(unit):
        def triple(match):
            low, typical, high = fill(*match.groups())
            if typical is None:
                return match.group(0)
            return "({:.6f}:{:.6f}:{:.6f})".format(*(float(value) * scale / unit
                                                     for value in (low, typical, high)))

        def single(match):
            return "({:.6f})".format(float(match.group(1)) * scale / unit)

        return lambda text: SINGLE.sub(single, TRIPLE.sub(triple, text))

    cell_delays = scaled(CELL_UNIT_NS)
    wire_delays = scaled(BENCH_UNIT_NS)

    # A wire that ends on a port of the annotated module has no place to go in
    # Icarus. It either fails or leaves the driven cell at X, so it is left
    # out and its largest delay reported. Wires from the input ports are left
    # out too, unless input_wires is set. That is done for the top, whose
    # unbuffered scan_mode net has wires of up to 1 ns.
    lines = []
    dropped = 0
    dropped_ps = 0.0
    for line in cells.splitlines(keepends=True):
        match = INTERCONNECT.match(line)
        if not match:
            lines.append(cell_delays(line))
            continue
        indent, driver, load, delays = match.groups()
        if ("." not in driver and not input_wires) or "." not in load:
            dropped += 1
            for number in re.findall(NUMBER, delays):
                dropped_ps = max(dropped_ps, float(number) * scale * 1e3)
            continue
        lines.append(f"{indent}(INTERCONNECT {driver} {load} {wire_delays(delays)})\n")

    open(target, "w").write(header + "".join(lines))
    skipped = f"{removed} cells of {', '.join(skipped_types)} left out, " if skipped_types else ""
    print(f"SDF {target}: {conditions} conditional arcs merged, {checks} timing checks left out, "
          f"{skipped}{dropped} port wires left out (largest {dropped_ps:.1f} ps)")


def convert_netlist(source, target):
    text = open(source).read()
    names = set(NETLIST_NAME.findall(text))
    words = set(PLAIN_WORD.findall(NETLIST_NAME.sub(" ", text)))
    mapping = {name: plain(name) for name in names}
    taken = set()
    for name, new in mapping.items():
        if new in words or new in taken:
            sys.exit(f"FAIL escaped name {name} maps onto {new}, which is taken")
        taken.add(new)
    text = NETLIST_NAME.sub(lambda match: mapping[match.group(1)] + " ", text)
    open(target, "w").write(text)
    print(f"NETLIST {target}: {len(mapping)} escaped names made plain")


if __name__ == "__main__":
    arguments = sys.argv[1:]
    skipped = []
    input_wires = False
    netlist = False
    while arguments and arguments[0].startswith("--"):
        option = arguments.pop(0)
        if option == "--netlist":
            netlist = True
        elif option == "--input-wires":
            input_wires = True
        elif option == "--skip-cell" and arguments:
            skipped = arguments.pop(0).split(",")
        else:
            sys.exit(f"FAIL unknown option {option}")
    if len(arguments) != 2:
        sys.exit("usage: sdf_for_icarus.py [--netlist | [--skip-cell TYPE[,TYPE]] [--input-wires]] SOURCE TARGET")
    if netlist:
        convert_netlist(*arguments)
    else:
        convert_sdf(*arguments, skipped, input_wires)
