import argparse
import json
import re
import sys

import odb

# targets of the specification, sections Floorplan and Sizes
TARGETS = {
    "ctx_bank": {
        "utilization_pct": 52.0,
        "utilization_band_pct": 2.0,
        "max_layer": "M6",
        "supply_layer": "M6",
        "pin_layers": {"M3", "M5"},
        "pin_track_step": 2,
        "min_halo_um": 2.0,
        "chains": 4,
    },
    "ctx_cache": {
        "max_layer": "M7",
        "supply_layer": "M7",
        "side_pin_layers": {"M4", "M6"},
        "edge_pin_layers": {"M3", "M5"},
        "pin_track_step": 2,
        "min_halo_um": 2.0,
        "max_channel_um": 12.0,
        "chains": 16,
        "banks": 4,
    },
}
LAYER_ORDER = ["M1", "M2", "M3", "M4", "M5", "M6", "M7", "M8", "M9", "Pad"]


class Report:
    def __init__(self):
        self.failures = []
        self.items = []

    def check(self, item, problems):
        self.items.append(item)
        if problems:
            for problem in problems[:20]:
                print(f"FAIL {item}: {problem}")
            if len(problems) > 20:
                print(f"FAIL {item}: and {len(problems) - 20} more")
            self.failures.append(item)
        else:
            print(f"PASS {item}")


def read_settings(path):
    settings = {}
    for line in open(path):
        match = re.match(r"^set (\w+) (.+)$", line.strip())
        if not match:
            continue
        name, value = match.groups()
        expression = re.match(r"^\[expr \{(.+)\}\]$", value)
        if expression:
            value = eval(expression.group(1), {"__builtins__": {}})
        elif value.startswith("{") and value.endswith("}"):
            value = value[1:-1].split()
        else:
            try:
                value = float(value)
            except ValueError:
                pass
        settings[name] = value
    return settings


def natural_key(name):
    return [int(part) if part.isdigit() else part for part in re.split(r"(\d+)", name)]


def plain(name):
    return name.replace("\\", "")


def um(block, value):
    return value / block.getDbUnitsPerMicron()


def macros_of(block, master_name):
    found = [inst for inst in block.getInsts() if inst.getMaster().getName() == master_name]
    return sorted(found, key=lambda inst: natural_key(plain(inst.getName())))


def pin_boxes(bterm):
    return [box for bpin in bterm.getBPins() for box in bpin.getBoxes()]


def signal_bterms(block):
    return [bterm for bterm in block.getBTerms() if bterm.getSigType() not in ("POWER", "GROUND")]


def pin_edge(block, box):
    die = block.getDieArea()
    if box.yMin() <= die.yMin():
        return "south"
    if box.yMax() >= die.yMax():
        return "north"
    if box.xMin() <= die.xMin():
        return "west"
    if box.xMax() >= die.xMax():
        return "east"
    return "inside"


def check_settings(report, level, settings, target):
    problems = []
    required = ["max_routing_layer", "macro_halo", "pin_track_step", "scan_chains"]
    for name in required:
        if name not in settings:
            problems.append(f"setting {name} is missing")
    if problems:
        report.check("settings", problems)
        return
    if settings["max_routing_layer"] != target["max_layer"]:
        problems.append(f"max_routing_layer is {settings['max_routing_layer']}, the target is {target['max_layer']}")
    if settings["macro_halo"] < target["min_halo_um"]:
        problems.append(f"macro_halo is {settings['macro_halo']} um, at least {target['min_halo_um']} um is required")
    if int(settings["pin_track_step"]) != target["pin_track_step"]:
        problems.append(f"pin_track_step is {settings['pin_track_step']}, the target is every second track")
    if int(settings["scan_chains"]) != target["chains"]:
        problems.append(f"scan_chains is {settings['scan_chains']}, the target is {target['chains']}")
    if level == "ctx_bank":
        if abs(settings.get("core_utilization", 0) * 100 - target["utilization_pct"]) > 1e-6:
            problems.append(f"core_utilization is {settings.get('core_utilization')}, the target is 0.52")
        if not set(settings.get("pin_layers", [])) <= target["pin_layers"]:
            problems.append(f"pin_layers {settings.get('pin_layers')} are not M3 and M5")
    report.check("settings", problems)


def check_utilization(report, block, target):
    dbu = block.getDbUnitsPerMicron()
    area = 0.0
    for inst in block.getInsts():
        master = inst.getMaster()
        area += master.getWidth() * master.getHeight() / (dbu * dbu)
    core = block.getCoreArea()
    core_area = core.dx() * core.dy() / (dbu * dbu)
    utilization = 100.0 * area / core_area
    print(f"utilization {utilization:.1f}% (cells, taps and macros over a core of {core_area:.1f} um2)")
    problems = []
    if abs(utilization - target["utilization_pct"]) > target["utilization_band_pct"]:
        problems.append(f"{utilization:.1f}% is more than {target['utilization_band_pct']} points from "
                        f"{target['utilization_pct']}%")
    report.check("utilization", problems)


def check_keepouts(report, block, halo_um):
    halo = int(round(halo_um * block.getDbUnitsPerMicron()))
    zones = []
    for inst in block.getInsts():
        if inst.getMaster().isBlock():
            box = inst.getBBox()
            zones.append((plain(inst.getName()), box.xMin() - halo, box.yMin() - halo, box.xMax() + halo,
                          box.yMax() + halo))
    problems = []
    for inst in block.getInsts():
        if inst.getMaster().isBlock() or not inst.isPlaced():
            continue
        box = inst.getBBox()
        for name, x0, y0, x1, y1 in zones:
            if box.xMin() < x1 and x0 < box.xMax() and box.yMin() < y1 and y0 < box.yMax():
                problems.append(f"{plain(inst.getName())} lies within {halo_um} um of {name}")
    for row in block.getRows():
        box = row.getBBox()
        for name, x0, y0, x1, y1 in zones:
            if box.xMin() < x1 and x0 < box.xMax() and box.yMin() < y1 and y0 < box.yMax():
                problems.append(f"row {row.getName()} enters the keep-out of {name}")
    report.check("keep-outs", problems)


def check_bank_macros(report, block):
    core = block.getCoreArea()
    problems = []
    data = macros_of(block, "fakeram_256x128")
    tags = macros_of(block, "fakeram7_64x28")
    if len(data) != 4 or len(tags) != 4:
        report.check("macro placement", [f"found {len(data)} data and {len(tags)} tag macros, expected 4 and 4"])
        return
    # sector order west to east, two pairs whose pin edges face a shared channel
    for index, inst in enumerate(data):
        expected = "MY" if index % 2 == 0 else "R0"
        if inst.getOrient() != expected:
            problems.append(f"{plain(inst.getName())} is {inst.getOrient()}, sector {index} needs {expected}")
        if core.yMax() - inst.getBBox().yMax() > 100:
            problems.append(f"{plain(inst.getName())} is not on the north edge")
    xs = [inst.getBBox().xMin() for inst in data]
    if xs != sorted(xs):
        problems.append("data macros are not in sector order west to east")
    # tag macros south of the data macros, pin edges facing the compare channel at the centre
    centre = (core.xMin() + core.xMax()) / 2
    data_bottom = min(inst.getBBox().yMin() for inst in data)
    for index, inst in enumerate(tags):
        box = inst.getBBox()
        west = (box.xMin() + box.xMax()) / 2 < centre
        expected = "MY" if west else "R0"
        if inst.getOrient() != expected:
            problems.append(f"{plain(inst.getName())} is {inst.getOrient()}, its pins must face the centre ({expected})")
        if box.yMax() > data_bottom:
            problems.append(f"{plain(inst.getName())} is not south of the data macros")
    tag_centre = (min(t.getBBox().xMin() for t in tags) + max(t.getBBox().xMax() for t in tags)) / 2
    if abs(tag_centre - centre) > 1000:
        problems.append(f"tag macros are centred {um(block, tag_centre - centre):.1f} um off the middle")
    report.check("macro placement", problems)


def check_top_macros(report, block, settings, target):
    die = block.getDieArea()
    north_reach = int((settings.get("die_margin", 0) + 1.0) * block.getDbUnitsPerMicron())
    problems = []
    banks = sorted([inst for inst in block.getInsts() if inst.getMaster().getName() == "ctx_bank"],
                   key=lambda inst: natural_key(plain(inst.getName())))
    if len(banks) != target["banks"]:
        report.check("macro placement", [f"found {len(banks)} partitions, expected {target['banks']}"])
        return
    for index, inst in enumerate(banks):
        if plain(inst.getName()) != f"u_bank{index}":
            problems.append(f"partition {index} is {plain(inst.getName())}")
        if die.yMax() - inst.getBBox().yMax() > north_reach:
            problems.append(f"{plain(inst.getName())} is not on the north edge")
    xs = [inst.getBBox().xMin() for inst in banks]
    if xs != sorted(xs):
        problems.append("partitions are not in order west to east")
    channels = []
    for west, east in zip(banks, banks[1:]):
        channels.append(um(block, east.getBBox().xMin() - west.getBBox().xMax()))
    print("channels " + ", ".join(f"{channel:.2f} um" for channel in channels))
    for channel in channels:
        if channel > target["max_channel_um"] or channel <= 0:
            problems.append(f"a channel of {channel:.2f} um, the limit is {target['max_channel_um']} um")
    strip_top = min(inst.getBBox().yMin() for inst in banks)
    victims = macros_of(block, "fakeram7_64x256")
    for inst in victims:
        box = inst.getBBox()
        if box.yMax() > strip_top:
            problems.append(f"{plain(inst.getName())} is not in the strip")
        if box.xMin() < die.xMin() + 3 * die.dx() / 4:
            problems.append(f"{plain(inst.getName())} is not at the strip's east end")
    # a mirrored pair whose pin edges face a shared channel
    victims.sort(key=lambda inst: inst.getBBox().xMin())
    if [inst.getOrient() for inst in victims] != ["MY", "R0"]:
        problems.append(f"victim macros are {[inst.getOrient() for inst in victims]} west to east, "
                        f"their pins must face a shared channel (MY, R0)")
    report.check("macro placement", problems)
    return strip_top


def check_bank_pins(report, block, settings, target):
    tech = block.getTech()
    die = block.getDieArea()
    problems = []
    placed = {}
    for bterm in signal_bterms(block):
        boxes = pin_boxes(bterm)
        name = plain(bterm.getName())
        if not boxes:
            problems.append(f"{name} is not placed")
            continue
        box = boxes[0]
        layer = box.getTechLayer().getName()
        if pin_edge(block, box) != "south":
            problems.append(f"{name} is on the {pin_edge(block, box)} edge, every partition pin is on the south edge")
        if layer not in target["pin_layers"]:
            problems.append(f"{name} is on {layer}")
        placed[name] = ((box.xMin() + box.xMax()) // 2, layer)
    # every second track on each layer
    for layer_name in target["pin_layers"]:
        pitch = tech.findLayer(layer_name).getPitch()
        xs = sorted(x for x, layer in placed.values() if layer == layer_name)
        for a, b in zip(xs, xs[1:]):
            if b - a < target["pin_track_step"] * pitch:
                problems.append(f"{layer_name} pins {um(block, a):.3f} and {um(block, b):.3f} um are closer than "
                                f"every second track")
                break
    report.check("pin sides and layers", problems)

    # sector slices west to east with the control pins between the pairs and the clock at the centre
    problems = []
    slices = []
    for sector in range(4):
        names = [f"req_wdata[{128 * sector + bit}]" for bit in range(128)]
        names += [f"rsp_data[{128 * sector + bit}]" for bit in range(128)]
        missing = [name for name in names if name not in placed]
        if missing:
            problems.append(f"sector {sector} pins missing: {missing[:3]}")
            continue
        xs = [placed[name][0] for name in names]
        slices.append((min(xs), max(xs)))
    if len(slices) == 4:
        for sector in range(3):
            if slices[sector][1] >= slices[sector + 1][0]:
                problems.append(f"sector {sector} pins overlap sector {sector + 1}'s")
        sector_names = {f"{bus}[{bit}]" for bus in ("req_wdata", "rsp_data") for bit in range(512)}
        sector_names |= {f"{bus}[{bit}]" for bus in ("fill_data", "evict_data") for bit in range(256)}
        for name, (x, layer) in placed.items():
            if name not in sector_names and not (slices[1][1] < x < slices[2][0]):
                problems.append(f"control pin {name} at {um(block, x):.3f} um is outside the control slice")
        centre = (die.xMin() + die.xMax()) / 2
        if "clk" not in placed or abs(placed["clk"][0] - centre) > 500:
            problems.append("clk is not at the centre of the south edge")
    report.check("pin slices", problems)


def check_top_pins(report, block, target, strip_top, revision):
    die = block.getDieArea()
    corner_reach = 0.25 * die.dx()
    problems = []
    for bterm in signal_bterms(block):
        boxes = pin_boxes(bterm)
        name = plain(bterm.getName())
        if not boxes:
            problems.append(f"{name} is not placed")
            continue
        box = boxes[0]
        edge = pin_edge(block, box)
        layer = box.getTechLayer().getName()
        x = (box.xMin() + box.xMax()) / 2
        y = (box.yMin() + box.yMax()) / 2
        if name.startswith(("req_", "rsp_")):
            wanted = edge == "west" and y < strip_top and layer in target["side_pin_layers"]
            rule = "the west edge at strip height on M4 or M6"
        elif name.startswith("m_axi_") and revision == "b":
            wanted = edge == "south" and x >= die.xMin() + die.dx() / 2 and layer in target["edge_pin_layers"]
            rule = "the east half of the south edge on M3 or M5 (revision B)"
        elif name.startswith("m_axi_"):
            wanted = edge == "east" and y < strip_top and layer in target["side_pin_layers"]
            rule = "the east edge at strip height on M4 or M6 (revision A)"
        elif name.startswith(("scan_", "test_mode")):
            wanted = edge == "south" and x < die.xMin() + die.dx() / 2 and layer in target["edge_pin_layers"]
            rule = "the west half of the south edge"
        elif name.startswith("s_axil_") or name in ("clk", "rst_n", "reg_rst_n", "reg_clk_out"):
            wanted = ((edge == "south" and x < die.xMin() + corner_reach)
                      or (edge == "west" and y < die.yMin() + corner_reach))
            rule = "the southwest corner"
        else:
            wanted = False
            rule = "an interface of the plan"
        if not wanted:
            problems.append(f"{name} ({edge} edge, {layer}) is not on {rule}")
    report.check("pin sides and layers", problems)


def check_layers(report, block, target):
    limit = LAYER_ORDER.index(target["max_layer"])
    problems = []
    for bterm in block.getBTerms():
        for box in pin_boxes(bterm):
            layer = box.getTechLayer().getName()
            if bterm.getSigType() in ("POWER", "GROUND"):
                if layer != target["supply_layer"]:
                    problems.append(f"supply pin {plain(bterm.getName())} on {layer}, the target is "
                                    f"{target['supply_layer']}")
            elif LAYER_ORDER.index(layer) > limit:
                problems.append(f"pin {plain(bterm.getName())} on {layer}, above {target['max_layer']}")
    supply_pins = [bterm for bterm in block.getBTerms() if bterm.getSigType() in ("POWER", "GROUND")]
    if len(supply_pins) < 2:
        problems.append("no supply pins")
    for net in block.getNets():
        for swire in net.getSWires():
            for box in swire.getWires():
                layer = box.getTechLayer() if not box.isVia() else None
                if layer is not None and LAYER_ORDER.index(layer.getName()) > LAYER_ORDER.index(target["supply_layer"]):
                    problems.append(f"{net.getName()} grid shape on {layer.getName()}")
                    break
        wire = net.getWire()
        if wire is not None:
            decoder = odb.dbWireDecoder()
            decoder.begin(wire)
            operation = decoder.next()
            while operation != odb.dbWireDecoder.END_DECODE:
                layer = decoder.getLayer()
                if layer is not None and LAYER_ORDER.index(layer.getName()) > limit:
                    problems.append(f"{net.getName()} is routed on {layer.getName()}")
                    break
                operation = decoder.next()
    report.check("routing layers", problems)


def scan_enable_nets(block):
    start = block.findBTerm("scan_en")
    if start is None or start.getNet() is None:
        return set()
    nets = {start.getNet().getId()}
    frontier = [start.getNet()]
    while frontier:
        net = frontier.pop()
        for iterm in net.getITerms():
            # buffers, and the hold delay cells that a routed layout's timing ECO puts on the enable's tree
            if iterm.isInputSignal() and iterm.getInst().getMaster().getName().startswith(("BUF", "HB")):
                for output in iterm.getInst().getITerms():
                    if output.isOutputSignal() and output.getNet() is not None \
                            and output.getNet().getId() not in nets:
                        nets.add(output.getNet().getId())
                        frontier.append(output.getNet())
    return nets


def next_stage(net, level):
    # scan elements that the net reaches through buffers, inverters and the scan output gates
    found = []
    frontier = [(net, 0)]
    seen = set()
    while frontier:
        current, inversions = frontier.pop()
        if current.getId() in seen:
            continue
        seen.add(current.getId())
        for bterm in current.getBTerms():
            if bterm.getIoType() == "OUTPUT" and plain(bterm.getName()).startswith("scan_out"):
                found.append(("port", plain(bterm.getName()), inversions))
        for iterm in current.getITerms():
            if not iterm.isInputSignal():
                continue
            inst = iterm.getInst()
            master = inst.getMaster().getName()
            pin = iterm.getMTerm().getName()
            if master.startswith("SDFH") and pin == "SI":
                found.append(("flop", inst, inversions))
            elif master == "ctx_bank" and pin.startswith("scan_in"):
                found.append(("bank", f"{plain(inst.getName())}/{pin}", inversions))
            elif master.startswith(("BUF", "INV", "AND2", "HB")) and not (master.startswith("AND2") and level == "ctx_bank"):
                flips = 1 if master.startswith("INV") else 0
                for output in inst.getITerms():
                    if output.isOutputSignal() and output.getNet() is not None:
                        frontier.append((output.getNet(), inversions + flips))
    return found


def check_chains(report, block, settings, level, target, chain_file=None):
    problems = []
    enable_nets = scan_enable_nets(block)
    flops = [inst for inst in block.getInsts() if inst.getMaster().getName().startswith("SDFH")]
    excluded = settings.get("scan_excluded", [])
    if not enable_nets:
        problems.append("scan_en has no net")
    for inst in flops:
        se = inst.findITerm("SE").getNet()
        if se is None or se.getId() not in enable_nets:
            problems.append(f"{plain(inst.getName())} SE is not driven by scan_en")
    visited = set()
    lengths = []
    records = []
    for chain in range(target["chains"]):
        port = block.findBTerm(f"scan_in[{chain}]")
        if port is None or port.getNet() is None:
            problems.append(f"chain {chain}: scan_in[{chain}] drives nothing")
            continue
        net = port.getNet()
        length = 0
        inversions = 0
        last = None
        end = None
        if level == "ctx_cache":
            # a top chain enters its bank chain straight from its port, and its own segment follows the bank chain
            bank_input = f"u_bank{chain // 4}/scan_in[{chain % 4}]"
            stages = next_stage(net, level)
            if [(kind, element) for kind, element, _ in stages] != [("bank", bank_input)]:
                problems.append(f"chain {chain}: scan_in[{chain}] does not reach {bank_input} alone")
                continue
            inst = block.findInst(f"u_bank{chain // 4}")
            iterm = inst.findITerm(f"scan_out[{chain % 4}]") if inst else None
            if iterm is None or iterm.getNet() is None:
                problems.append(f"chain {chain}: u_bank{chain // 4}/scan_out[{chain % 4}] drives nothing")
                continue
            net = iterm.getNet()
        while True:
            stages = next_stage(net, level)
            if len(stages) != 1:
                where = plain(last.getName()) if last else (
                    f"u_bank{chain // 4}/scan_out[{chain % 4}]" if level == "ctx_cache" else f"scan_in[{chain}]")
                problems.append(f"chain {chain}: after {where} the chain "
                                f"{'ends' if not stages else 'forks to ' + str(len(stages))}")
                break
            kind, element, flips = stages[0]
            inversions += flips
            if kind != "flop":
                end = (kind, element)
                break
            if element.getId() in visited:
                problems.append(f"chain {chain}: {plain(element.getName())} is met twice")
                break
            visited.add(element.getId())
            name = plain(element.getName())
            if any(re.fullmatch(pattern.replace("*", ".*"), name) for pattern in excluded):
                problems.append(f"chain {chain}: {name} is a synchronizer or divider flop")
            records.append(f"{chain} {length} {name}")
            length += 1
            inversions += 1
            last = element
            net = element.findITerm("QN").getNet()
            if net is None:
                problems.append(f"chain {chain}: {name} QN drives nothing")
                break
        if end is None:
            continue
        wanted = ("port", f"scan_out[{chain}]")
        if end != wanted:
            problems.append(f"chain {chain} ends at {end[1]}, expected {wanted[1]}")
        lengths.append(length)
        print(f"chain {chain}: {length} flops, {'inverted' if inversions % 2 else 'not inverted'} at its end"
              + (f" (own segment after u_bank{chain // 4} chain {chain % 4})" if level == "ctx_cache" else ""))
    left = [plain(inst.getName()) for inst in flops if inst.getId() not in visited]
    if left:
        problems.append(f"{len(left)} scan flops in no chain, such as {left[0]}")
    if lengths and max(lengths) > 1.1 * min(lengths) + 2:
        problems.append(f"chain lengths {min(lengths)} to {max(lengths)} are not balanced")
    if chain_file:
        with open(chain_file, "w") as handle:
            handle.write("\n".join(records) + "\n")
    report.check("scan chains", problems)


def apply_case(block, settings, case):
    # edits of a committed bad case, made in memory only
    settings.update(case.get("settings", {}))
    for edit in case.get("orient", []):
        macro = macros_of(block, edit["master"])[edit["index"]]
        macro.setPlacementStatus("PLACED")
        macro.setOrient(edit["to"])
    die = block.getDieArea()
    for name, edge in case.get("pin_edge", {}).items():
        for bpin in block.findBTerm(name).getBPins():
            box = bpin.getBoxes()[0]
            layer = box.getTechLayer()
            x0, x1 = box.xMin(), box.xMax()
            odb.dbBox_destroy(box)
            if edge == "north":
                odb.dbBox_create(bpin, layer, x0, die.yMax() - 300, x1, die.yMax())
    for edit in case.get("cut_chain", []):
        net = block.findBTerm(f"scan_in[{edit['chain']}]").getNet()
        for _ in range(edit["position"] + 1):
            flop = [element for kind, element, _ in next_stage(net, "ctx_bank") if kind == "flop"][0]
            net = flop.findITerm("QN").getNet()
        flop.findITerm("SI").disconnect()
    for edit in case.get("into_keepout", []):
        macro = macros_of(block, edit["master"])[edit["index"]].getBBox()
        cells = [inst for inst in block.getInsts() if not inst.getMaster().isBlock()
                 and not inst.getMaster().getName().startswith("TAP") and inst.isPlaced()]
        cell = min(cells, key=lambda inst: abs(inst.getBBox().xMin() - macro.xMin())
                   + abs(inst.getBBox().yMax() - macro.yMin()))
        cell.setLocation(macro.xMin() + 1000, macro.yMin() - cell.getMaster().getHeight() - 500)


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--level", required=True, choices=sorted(TARGETS))
    parser.add_argument("--db", required=True)
    parser.add_argument("--settings", required=True)
    parser.add_argument("--case", help="a bad case: JSON edits applied in memory before the checks")
    parser.add_argument("--chains", help="write the chains found, one flop a line")
    parser.add_argument("--revision", choices=["a", "b"], default="a",
                        help="the top's revision: b holds the host master's pins to the south edge")
    args = parser.parse_args()

    target = TARGETS[args.level]
    settings = read_settings(args.settings)
    db = odb.dbDatabase.create()
    odb.read_db(db, args.db)
    block = db.getChip().getBlock()
    if args.case:
        case = json.load(open(args.case))
        apply_case(block, settings, case)
        print(f"bad case {args.case}: {case['fault']}")

    report = Report()
    check_settings(report, args.level, settings, target)
    check_keepouts(report, block, settings.get("macro_halo", target["min_halo_um"]))
    check_layers(report, block, target)
    if args.level == "ctx_bank":
        check_utilization(report, block, target)
        check_bank_macros(report, block)
        check_bank_pins(report, block, settings, target)
    else:
        strip_top = check_top_macros(report, block, settings, target)
        check_top_pins(report, block, target, strip_top, args.revision)
    check_chains(report, block, settings, args.level, target, args.chains)

    if report.failures:
        print(f"check_floorplan: FAIL ({', '.join(report.failures)})")
        sys.exit(1)
    print(f"check_floorplan: PASS ({len(report.items)} checks)")


main()
