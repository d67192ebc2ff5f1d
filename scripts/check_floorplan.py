import os
import re
import sys

import odb

BANK_MASTER = "RM_IHPSG13_1P_256x64_c2_bm_bist"
TAG_MASTER = "RM_IHPSG13_1P_64x64_c2_bm_bist"
SITE_WIDTH = 0.48
ROW_HEIGHT = 3.78
SIGNAL_LAYERS = {"Metal1", "Metal2", "Metal3", "Metal4", "Metal5"}
SUPPLY_LAYERS = SIGNAL_LAYERS | {"TopMetal1"}
FILL_PREFIXES = ("sg13g2_fill", "sg13g2_decap")
RESET_PORTS = {"rst_n", "cfg_rst_n"}
# Hold repair puts delay cells on scan paths, and the clock tree is deeper than any data buffer tree.
BUFFER_PREFIXES = ("sg13g2_buf", "sg13g2_dlygate")
MAX_DEPTH = 64


class Box:
    def __init__(self, left, bottom, right, top):
        self.left, self.bottom, self.right, self.top = left, bottom, right, top

    def area(self):
        return max(0.0, self.right - self.left) * max(0.0, self.top - self.bottom)

    def grow(self, margin):
        return Box(self.left - margin, self.bottom - margin, self.right + margin, self.top + margin)

    def overlap(self, other):
        return Box(max(self.left, other.left), max(self.bottom, other.bottom),
                   min(self.right, other.right), min(self.top, other.top)).area()

    def holds(self, x, y):
        return self.left <= x < self.right and self.bottom <= y < self.top


def read_settings(path):
    settings = {}
    with open(path) as handle:
        for number, line in enumerate(handle, 1):
            text = line.strip()
            if not text or text.startswith("#"):
                continue
            match = re.fullmatch(r"set (\w+) (\S+|\{[^{}]*\})", text)
            if not match:
                raise SystemExit(f"check_floorplan: {path}:{number} is not a plain setting: {text}")
            value = match.group(2)
            try:
                settings[match.group(1)] = float(value)
            except ValueError:
                settings[match.group(1)] = value
    for name in ("macro_halo", "max_utilization", "max_region_density", "pin_layer_north_south", "pin_layer_west",
                 "tag_arrangement"):
        if name not in settings:
            raise SystemExit(f"check_floorplan: {path} does not set {name}")
    return settings


def box_of(rect, micron):
    return Box(rect.xMin() / micron, rect.yMin() / micron, rect.xMax() / micron, rect.yMax() / micron)


def on_grid(value, step):
    return abs(value / step - round(value / step)) < 1e-6


class Checker:
    def __init__(self, odb_path, settings):
        database = odb.dbDatabase.create()
        odb.read_db(database, odb_path)
        chip = database.getChip()
        if chip is None or chip.getBlock() is None:
            raise SystemExit(f"check_floorplan: {odb_path} holds no design")
        self.block = chip.getBlock()
        self.micron = self.block.getDbUnitsPerMicron()
        self.settings = settings
        self.halo = settings["macro_halo"]
        self.failures = []
        self.final = False
        self.pending = set()
        self.core = box_of(self.block.getCoreArea(), self.micron)
        self.die = box_of(self.block.getDieArea(), self.micron)
        self.macros = [inst for inst in self.block.getInsts() if inst.getMaster().isBlock()]
        self.cells = [inst for inst in self.block.getInsts()
                      if not inst.getMaster().isBlock() and not inst.getMaster().getName().startswith(FILL_PREFIXES)]

    def fail(self, message, limit=None):
        # A limit that the project lists in signoff/pending as placed_NAME or final_NAME stays open, not failed.
        key = f"{'final' if self.final else 'placed'}_{limit}" if limit else None
        if key is not None and key in self.pending:
            print(f"OPEN {message} (listed as {key})")
            return
        self.failures.append(message)
        print(f"FAIL {message}")

    def box(self, inst):
        return box_of(inst.getBBox(), self.micron)

    # MACROS
    def find_macros(self):
        banks, tags = {}, {}
        for inst in self.macros:
            name = inst.getName()
            master = inst.getMaster().getName()
            if master == BANK_MASTER:
                match = re.search(r"bank[^0-9]*([0-7])[^0-9]", name)
                if not match or match.group(1) in banks:
                    self.fail(f"bank macro {name} has no bank index of its own")
                    continue
                banks[int(match.group(1))] = inst
            elif master == TAG_MASTER:
                roles = re.findall(r"u_tag0|u_tag1|u_mask", name)
                if len(roles) != 1 or roles[0] in tags:
                    self.fail(f"tag macro {name} has no role of its own")
                    continue
                tags[roles[0]] = inst
            else:
                self.fail(f"macro {name} of master {master} is not part of the plan")
        if len(banks) != 8 or len(tags) != 3:
            raise SystemExit(f"check_floorplan: found {len(banks)} banks and {len(tags)} tag macros, expected 8 and 3")
        return banks, tags

    def check_macros(self, banks, tags):
        for inst in self.macros:
            box = self.box(inst)
            name = inst.getName()
            if not inst.isPlaced() or inst.getPlacementStatus() not in ("FIRM", "LOCKED", "COVER"):
                self.fail(f"macro {name} is not fixed in place")
            if box.overlap(self.core) < box.area() - 1e-6:
                self.fail(f"macro {name} lies outside the core")
            if not (on_grid(box.left - self.core.left, SITE_WIDTH) and on_grid(box.bottom - self.core.bottom, ROW_HEIGHT)):
                self.fail(f"macro {name} is off the placement grid")
        for first in range(len(self.macros)):
            for second in range(first + 1, len(self.macros)):
                if self.box(self.macros[first]).overlap(self.box(self.macros[second])) > 0:
                    self.fail(f"macros {self.macros[first].getName()} and {self.macros[second].getName()} overlap")

        # Each tower from the top: R0 (pins down), MX (pins up), R0, MX, so every pair faces its channel.
        for tower in (0, 1):
            column = [banks[4 * tower + slot] for slot in range(4)]
            lefts = {round(self.box(inst).left, 3) for inst in column}
            if len(lefts) != 1:
                self.fail(f"tower {tower} banks are not stacked in one column")
            for slot, inst in enumerate(column):
                want = "R0" if slot % 2 == 0 else "MX"
                if inst.getOrient() != want:
                    self.fail(f"bank {4 * tower + slot} is {inst.getOrient()}, expected {want}")
                if slot and self.box(inst).top > self.box(column[slot - 1]).bottom:
                    self.fail(f"bank {4 * tower + slot} is not below bank {4 * tower + slot - 1}")
        for role, inst in tags.items():
            if self.box(banks[0]).right > self.box(inst).left or self.box(banks[4]).left < self.box(inst).right:
                self.fail(f"{role} is not between the towers")
        # Facing: a stack T0, T1, M from the top. Turned: T0 upright with pins east, M at the north edge with pins
        # down, T1 upright with pins west, from the west. Edges: T0 and T1 from the west in one row with pins down,
        # M at the south edge with pins up.
        arrangement = self.settings["tag_arrangement"]
        orients = {"facing": ("R0", "MX", "R0"), "turned": ("R90", "R270", "R0"),
                   "edges": ("R0", "R0", "MX")}.get(arrangement)
        if orients is None:
            raise SystemExit(f"check_floorplan: unknown tag_arrangement {arrangement}")
        for role, want in zip(("u_tag0", "u_tag1", "u_mask"), orients):
            if tags[role].getOrient() != want:
                self.fail(f"{role} is {tags[role].getOrient()}, expected {want}")
        tag0, tag1, mask = (self.box(tags[role]) for role in ("u_tag0", "u_tag1", "u_mask"))
        if arrangement == "facing" and not tag0.bottom >= tag1.top >= mask.top:
            self.fail("tag stack is not ordered T0, T1, M from the top")
        if arrangement == "turned" and not (tag0.right <= mask.left and mask.right <= tag1.left
                                            and mask.top >= self.core.top - self.halo - 1e-3):
            self.fail("tag macros are not ordered T0, M, T1 from the west with M at the north edge")
        if arrangement == "edges" and not (tag0.right <= tag1.left and abs(tag0.bottom - tag1.bottom) < 1e-3
                                           and mask.bottom <= self.core.bottom + self.halo + 1e-3
                                           and tag0.bottom > self.core.top / 2):
            self.fail("tag macros are not T0 and T1 in one row from the west above M at the south edge")

    # REGIONS
    def regions(self, banks, tags):
        halo = self.halo
        west = [self.box(banks[slot]) for slot in range(4)]
        east = [self.box(banks[4 + slot]) for slot in range(4)]
        west_left, west_right = west[0].left - halo, west[0].right + halo
        east_left, east_right = east[0].left - halo, east[0].right + halo
        tag0, tag1, mask = (self.box(tags[role]) for role in ("u_tag0", "u_tag1", "u_mask"))
        regions = {
            "west strip": Box(self.core.left, self.core.bottom, west_left, self.core.top),
            "west tower": Box(west_left, self.core.bottom, west_right, self.core.top),
            "center column": Box(west_right, self.core.bottom, east_left, self.core.top),
            "east tower": Box(east_left, self.core.bottom, east_right, self.core.top),
        }
        if east_right < self.core.right - 1.0:
            regions["east strip"] = Box(east_right, self.core.bottom, self.core.right, self.core.top)
        channels = {
            "channel B0-B1": Box(west_left, west[1].top + halo, west_right, west[0].bottom - halo),
            "channel B2-B3": Box(west_left, west[3].top + halo, west_right, west[2].bottom - halo),
            "channel B4-B5": Box(east_left, east[1].top + halo, east_right, east[0].bottom - halo),
            "channel B6-B7": Box(east_left, east[3].top + halo, east_right, east[2].bottom - halo),
        }
        if self.settings["tag_arrangement"] == "facing":
            channels["tag channel"] = Box(tag0.left - halo, tag1.top + halo, tag0.right + halo, tag0.bottom - halo)
        return regions, channels

    def check_density(self, banks, tags):
        keepouts = [self.box(inst).grow(self.halo) for inst in self.macros]
        # The strip of wires above the tag row holds no cells, so it is no free area either.
        if self.settings["tag_arrangement"] == "edges" and self.settings.get("north_strip_height", 0.0) > 0:
            tag0, tag1 = self.box(tags["u_tag0"]), self.box(tags["u_tag1"])
            keepouts.append(Box(self.box(banks[0]).right + self.halo, tag0.top + self.halo,
                                self.box(banks[4]).left - self.halo, self.core.top))
        free_core = self.core.area() - sum(keepout.overlap(self.core) for keepout in keepouts)
        cell_area = sum(self.box(inst).area() for inst in self.cells)
        utilization = cell_area / free_core
        print(f"{'cells':<16}{len(self.cells):>10}")
        print(f"{'cell area um2':<16}{cell_area:>10.0f}")
        print(f"{'free core um2':<16}{free_core:>10.0f}")
        print(f"{'utilization':<16}{100 * utilization:>9.1f}%")
        if utilization > self.settings["max_utilization"]:
            self.fail(f"utilization {100 * utilization:.1f}% is over {100 * self.settings['max_utilization']:.0f}%",
                      "utilization")

        regions, channels = self.regions(banks, tags)
        limit = self.settings["max_region_density"]
        print(f"\n{'region':<16}{'free um2':>10}{'cells um2':>11}{'density':>9}")
        channel_list = list(channels.values())
        for name, region in list(regions.items()) + list(channels.items()):
            parts = [] if name in channels else [channel for channel in channel_list if channel.overlap(region) > 0]
            free = region.area() - sum(keepout.overlap(region) for keepout in keepouts) - sum(part.area() for part in parts)
            used = 0.0
            for inst in self.cells:
                box = self.box(inst)
                x, y = (box.left + box.right) / 2, (box.bottom + box.top) / 2
                if region.holds(x, y) and not any(part.holds(x, y) for part in parts):
                    used += box.area()
            if free <= 0:
                self.fail(f"region {name} has no free area")
                continue
            density = used / free
            print(f"{name:<16}{free:>10.0f}{used:>11.0f}{100 * density:>8.1f}%")
            if density > limit:
                self.fail(f"region {name} density {100 * density:.1f}% is over {100 * limit:.0f}%", "region_density")

    def check_keepouts(self):
        keepouts = [(inst.getName(), self.box(inst).grow(self.halo - 1e-3)) for inst in self.macros]
        for inst in self.cells:
            if not inst.isPlaced():
                self.fail(f"cell {inst.getName()} is not placed")
                continue
            box = self.box(inst)
            for name, keepout in keepouts:
                if keepout.overlap(box) > 0:
                    self.fail(f"cell {inst.getName()} lies in the halo of {name}")
                    break

    # PINS AND LAYERS
    def check_pins(self, banks):
        west_right = self.box(banks[0]).right + self.halo
        east_left = self.box(banks[4]).left - self.halo
        layers = {"north": self.settings["pin_layer_north_south"], "south": self.settings["pin_layer_north_south"],
                  "west": self.settings["pin_layer_west"]}
        for bterm in self.block.getBTerms():
            name = bterm.getName()
            boxes = [(box.getTechLayer().getName(), box_of(box, self.micron))
                     for bpin in bterm.getBPins() for box in bpin.getBoxes()]
            if bterm.getSigType() in ("POWER", "GROUND"):
                for layer, _ in boxes:
                    if layer not in SUPPLY_LAYERS - SIGNAL_LAYERS:
                        self.fail(f"supply pin {name} is on {layer}")
                continue
            if len(boxes) != 1:
                self.fail(f"pin {name} has {len(boxes)} shapes")
                continue
            layer, box = boxes[0]
            if box.top >= self.die.top - 1e-3 and box.bottom >= self.die.top - 2.0:
                edge = "north"
            elif box.bottom <= self.die.bottom + 1e-3 and box.top <= self.die.bottom + 2.0:
                edge = "south"
            elif box.left <= self.die.left + 1e-3:
                edge = "west"
            else:
                edge = "east"
            want = "north" if name.startswith("pb_") else "south" if name.startswith("pe_") else "west"
            if edge != want:
                self.fail(f"pin {name} is on the {edge} edge, expected {want}")
            elif want != "west" and not (west_right <= box.left and box.right <= east_left):
                self.fail(f"pin {name} is outside the center column")
            if layer != layers[want]:
                self.fail(f"pin {name} is on {layer}, expected {layers[want]}")

    def check_layers(self):
        for net in self.block.getNets():
            for swire in net.getSWires():
                for wire in swire.getWires():
                    layer = wire.getTechLayer() if not wire.isVia() else None
                    if layer is not None and layer.getName() not in SUPPLY_LAYERS:
                        self.fail(f"supply net {net.getName()} has a shape on {layer.getName()}")
                        return
            wire = net.getWire()
            if wire is not None and net.getSigType() not in ("POWER", "GROUND"):
                decoder = odb.dbWireDecoder()
                decoder.begin(wire)
                while True:
                    opcode = decoder.next()
                    if opcode == odb.dbWireDecoder.END_DECODE:
                        break
                    layer = decoder.getLayer()
                    if layer is not None and layer.getName() not in SIGNAL_LAYERS:
                        self.fail(f"signal net {net.getName()} is routed on {layer.getName()}")
                        break


    # SCAN CHAINS
    def clock_port(self, inst):
        iterm = inst.findITerm("CLK")
        for _ in range(MAX_DEPTH):
            net = iterm.getNet() if iterm is not None else None
            if net is None:
                return None
            if net.getBTerms():
                return net.getBTerms()[0].getName()
            drivers = [term for term in net.getITerms() if term.isOutputSignal()]
            if len(drivers) != 1:
                return None
            driver = drivers[0].getInst()
            master = driver.getMaster().getName()
            if "gcp" in master:
                iterm = driver.findITerm("CLK")
            elif master.startswith(BUFFER_PREFIXES + ("sg13g2_inv",)):
                iterm = driver.findITerm("A")
            else:
                return None
        return None

    def from_reset_port(self, net):
        for _ in range(8):
            if any(term.getName() in RESET_PORTS for term in net.getBTerms()):
                return True
            drivers = [term.getInst() for term in net.getITerms() if term.isOutputSignal()]
            if len(drivers) != 1 or not drivers[0].getMaster().getName().startswith(BUFFER_PREFIXES):
                return False
            net = drivers[0].findITerm("A").getNet()
            if net is None:
                return False
        return False

    def buffer_tree(self, net):
        names, todo = set(), [net]
        while todo:
            net = todo.pop()
            names.add(net.getName())
            for term in net.getITerms():
                inst = term.getInst()
                if inst.getMaster().getName().startswith(BUFFER_PREFIXES) and not term.isOutputSignal():
                    output = inst.findITerm("X").getNet()
                    if output is not None and output.getName() not in names:
                        todo.append(output)
        return names

    def reaches(self, net, port, depth=0):
        if port.getName() in [term.getName() for term in net.getBTerms()]:
            return True
        for term in net.getITerms():
            inst = term.getInst()
            if inst.getMaster().getName().startswith(BUFFER_PREFIXES) and not term.isOutputSignal() and depth < MAX_DEPTH:
                output = inst.findITerm("X").getNet()
                if output is not None and self.reaches(output, port, depth + 1):
                    return True
        return False

    def scan_loads(self, net, flops, depth=0):
        loads = []
        for term in net.getITerms():
            inst = term.getInst()
            if term.getMTerm().getName() == "SCD" and inst.getName() in flops:
                loads.append(inst)
            elif inst.getMaster().getName().startswith(BUFFER_PREFIXES) and not term.isOutputSignal() and depth < MAX_DEPTH:
                output = inst.findITerm("X").getNet()
                if output is not None:
                    loads.extend(self.scan_loads(output, flops, depth + 1))
        return loads

    def check_scan(self):
        chain_clocks = {chain: "clk" for chain in range(7)}
        chain_clocks[7] = "cfg_clk"
        flops = {inst.getName(): inst for inst in self.cells if inst.getMaster().getName().startswith("sg13g2_sdf")}
        plain = [inst.getName() for inst in self.cells if re.match(r"sg13g2_(df|dl(?!y))", inst.getMaster().getName())]
        for name in plain[:10]:
            self.fail(f"flop {name} is not a scan flop")
        scan_en = self.block.findBTerm("scan_en")
        enable_nets = self.buffer_tree(scan_en.getNet()) if scan_en is not None and scan_en.getNet() else set()
        seen = set()
        print(f"\n{'chain':<8}{'clock':<10}{'flops':>6}")
        for chain, clock in chain_clocks.items():
            scan_in = self.block.findBTerm(f"scan_in[{chain}]")
            scan_out = self.block.findBTerm(f"scan_out[{chain}]")
            if scan_in is None or scan_out is None or scan_in.getNet() is None:
                self.fail(f"chain {chain} has no scan_in or scan_out port")
                continue
            net, length, last = scan_in.getNet(), 0, None
            while not self.reaches(net, scan_out):
                loads = self.scan_loads(net, flops)
                if len(loads) != 1:
                    self.fail(f"chain {chain} breaks after {length} flops at net {net.getName()}")
                    break
                last = loads[0]
                if last.getName() in seen:
                    self.fail(f"chain {chain} loops at {last.getName()}")
                    break
                seen.add(last.getName())
                length += 1
                if self.clock_port(last) != clock:
                    self.fail(f"chain {chain} flop {last.getName()} is not clocked by {clock}")
                sce = last.findITerm("SCE")
                if sce.getNet() is None or sce.getNet().getName() not in enable_nets:
                    self.fail(f"flop {last.getName()} has SCE off scan_en")
                net = last.findITerm("Q").getNet()
                if net is None:
                    self.fail(f"chain {chain} flop {last.getName()} drives nothing")
                    break
            if last is not None:
                data = last.findITerm("D").getNet()
                if data is not None and self.from_reset_port(data):
                    self.fail(f"chain {chain} ends on the synchronizer stage {last.getName()}")
            print(f"{chain:<8}{clock:<10}{length:>6}")
        missing = sorted(set(flops) - seen)
        for name in missing[:10]:
            self.fail(f"scan flop {name} is on no chain")
        if len(missing) > 10:
            self.fail(f"{len(missing) - 10} more scan flops are on no chain")


def main():
    # --final names the final layout, whose limits the pending list calls final_*, against placed_* after placement.
    arguments = [argument for argument in sys.argv[1:] if argument != "--final"]
    if len(arguments) != 2 or len(sys.argv) - 1 - len(arguments) > 1:
        raise SystemExit("usage: openroad -python -exit check_floorplan.py DESIGN.odb settings.tcl [--final]")
    if not os.path.isfile(arguments[0]):
        raise SystemExit(f"check_floorplan: {arguments[0]} is missing")
    settings = read_settings(arguments[1])
    checker = Checker(arguments[0], settings)
    checker.final = "--final" in sys.argv[1:]
    # Only the project's settings are read with the pending list; a test case's settings are judged alone.
    if os.path.abspath(arguments[1]) == os.path.abspath("flow/settings.tcl"):
        with open("signoff/pending") as pending:
            checker.pending = {line.split()[0] for line in pending if line.strip() and ":" not in line.split()[0]}
    banks, tags = checker.find_macros()
    checker.check_macros(banks, tags)
    checker.check_density(banks, tags)
    checker.check_keepouts()
    checker.check_pins(banks)
    checker.check_layers()
    checker.check_scan()
    if checker.failures:
        print(f"\ncheck_floorplan: {len(checker.failures)} failures")
        sys.exit(1)
    print("\ncheck_floorplan: pass")


if __name__ == "__main__":
    main()
