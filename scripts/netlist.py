import glob
import os
import re

KEYWORDS = {"module", "endmodule", "input", "output", "inout", "wire", "assign", "supply0", "supply1", "tri", "reg"}
PHYSICAL = re.compile(r"^(TAPCELL|FILLER|FILLERxp5|DECAP)")
VT = re.compile(r"_ASAP7_75t_(R|L|SL)$")


class Unreadable(Exception):
    pass


def statements(path):
    text = open(path).read()
    text = re.sub(r"/\*.*?\*/", " ", text, flags=re.S)
    text = re.sub(r"//[^\n]*", " ", text)
    text = re.sub(r"\(\*.*?\*\)", " ", text, flags=re.S)
    # an escaped name ends at white space and may hold a semicolon, so escaped names are swapped out first
    names = []

    def hide(found):
        names.append(found.group(0)[1:].rstrip())
        return f" @{len(names) - 1} "

    text = re.sub(r"\\\S+\s", hide, text)
    for statement in text.split(";"):
        statement = statement.strip()
        if statement:
            yield statement, names


def unhide(text, names):
    return re.sub(r"@(\d+)", lambda found: names[int(found.group(1))], text)


def verilog(path):
    """Modules of a structural netlist: name -> {"ports": [...], "instances": {name: (master, {pin: net})}}."""
    modules = {}
    module = None
    for statement, names in statements(path):
        words = statement.split()
        if words[0] == "module":
            module = {"ports": [], "instances": {}, "directions": {}, "assigns": []}
            modules[re.match(r"module\s+([^\s(]+)", statement).group(1)] = module
            continue
        if words[0] in ("endmodule",):
            statement = statement[len("endmodule"):].strip()
            module = None
            if not statement:
                continue
            words = statement.split()
            if words[0] == "module":
                module = {"ports": [], "instances": {}, "directions": {}, "assigns": []}
                modules[re.match(r"module\s+([^\s(]+)", statement).group(1)] = module
                continue
        if module is None:
            raise Unreadable(f"{path}: text outside a module: {statement[:80]}")
        if words[0] in ("input", "output", "inout"):
            found = re.match(r"(input|output|inout)\s*(?:wire\s*)?(\[(\d+):(\d+)\])?\s*(.*)$", statement, re.S)
            for name in unhide(found.group(5), names).replace(",", " ").split():
                if found.group(2):
                    high, low = int(found.group(3)), int(found.group(4))
                    bits = [f"{name}[{i}]" for i in range(min(high, low), max(high, low) + 1)]
                else:
                    bits = [name]
                module["ports"].extend(bits)
                for bit in bits:
                    module["directions"][bit] = found.group(1)
            continue
        if words[0] == "assign":
            found = re.match(r"assign\s+(.+?)\s*=\s*(.+)$", statement, re.S)
            if not found:
                raise Unreadable(f"{path}: unparsed statement: {statement[:80]}")
            module["assigns"].append((unhide(found.group(1), names).strip(), unhide(found.group(2), names).strip()))
            continue
        if words[0] in KEYWORDS:
            continue
        found = re.match(r"([A-Za-z_][\w$]*)\s+(?:#\s*\(.*?\)\s*)?(\S+)\s*\((.*)\)$", statement, re.S)
        if not found:
            raise Unreadable(f"{path}: unparsed statement: {statement[:80]}")
        master, name, body = found.groups()
        pins = {}
        for pin, net in re.findall(r"\.(\w+)\s*\(\s*([^()]*?)\s*\)", body):
            pins[pin] = unhide(net, names)
        module["instances"][unhide(name, names)] = (master, pins)
    if module is not None:
        raise Unreadable(f"{path}: no endmodule")
    if not modules:
        raise Unreadable(f"{path}: no module")
    return modules


def def_components(path):
    text = open(path).read()
    section = re.search(r"^COMPONENTS (\d+) ;(.*?)^END COMPONENTS", text, re.S | re.M)
    if not section:
        raise Unreadable(f"{path}: no COMPONENTS section")
    components = {}
    for entry in section.group(2).split(";"):
        if not entry.strip():
            continue
        found = re.match(r"\s*-\s+(\S+)\s+(\S+)", entry)
        if not found:
            raise Unreadable(f"{path}: unparsed component: {entry.strip()[:80]}")
        components[found.group(1).replace("\\", "")] = found.group(2)
    if len(components) != int(section.group(1)):
        raise Unreadable(f"{path}: {len(components)} components read, the section declares {section.group(1)}")
    return components


def masters(path, top=None):
    """Instance name -> master of one level, from a DEF or a flat netlist."""
    if path.endswith(".def"):
        return def_components(path)
    modules = verilog(path)
    if top is None:
        if len(modules) != 1:
            raise Unreadable(f"{path}: {len(modules)} modules, name the top")
        top = next(iter(modules))
    if top not in modules:
        raise Unreadable(f"{path}: no module {top}")
    return {name: master for name, (master, _) in modules[top]["instances"].items()}


def lef_sizes(extra=()):
    platform = os.path.join(os.environ.get("FLOW_HOME", "/opt/orfs/flow"), "platforms", "asap7")
    paths = glob.glob(f"{platform}/lef/asap7sc7p5t_28_*_1x_*.lef") + glob.glob(f"{platform}/lef/fake*.lef") + list(extra)
    sizes = {}
    for path in paths:
        name = None
        for line in open(path):
            words = line.split()
            if len(words) >= 2 and words[0] == "MACRO":
                name = words[1]
            elif name and len(words) >= 4 and words[0] == "SIZE":
                sizes[name] = float(words[1]) * float(words[3])
    if not sizes:
        raise Unreadable("no cell sizes read from the LEF files")
    return sizes


def def_design(path):
    """Components, ports and nets of a DEF, read in one pass.

    components: name -> master; ports: name -> (direction, net); nets: name -> (use, [(instance, pin)]), where a
    port's connection has the instance None."""
    components, ports, nets = {}, {}, {}
    section = None
    declared = {}
    entry = None

    def finish(entry):
        header = re.split(r"\s[+;]", entry + " ;", maxsplit=1)[0]
        found = re.match(r"-\s+(\S+)", header)
        if not found:
            raise Unreadable(f"{path}: unparsed {section} entry: {entry[:80]}")
        name = found.group(1).replace("\\", "")
        if section == "COMPONENTS":
            words = header.split()
            if len(words) < 3:
                raise Unreadable(f"{path}: unparsed component: {entry[:80]}")
            components[name] = words[2]
        elif section == "PINS":
            direction = re.search(r"\+\s*DIRECTION\s+(\w+)", entry)
            net = re.search(r"\+\s*NET\s+(\S+)", entry)
            if not direction or not net:
                raise Unreadable(f"{path}: pin {name} without net or direction")
            ports[name] = (direction.group(1), net.group(1).replace("\\", ""))
        else:
            use = re.search(r"\+\s*USE\s+(\w+)", entry)
            connections = []
            for instance, pin in re.findall(r"\(\s*(\S+)\s+(\S+)\s*\)", header[found.end():]):
                connections.append((None if instance == "PIN" else instance.replace("\\", ""), pin.replace("\\", "")))
            nets[name] = (use.group(1) if use else "SIGNAL", connections)

    # a net's routing follows its connections and options, and is skipped
    routing = re.compile(r"(\+ (ROUTED|FIXED|COVER|NOSHIELD|SHAPE|PORT|LAYER|PLACED)|NEW )")
    with open(path) as lines:
        for line in lines:
            if section is None:
                found = re.match(r"(COMPONENTS|PINS|NETS) (\d+) ;", line)
                if found:
                    section = found.group(1)
                    declared[section] = int(found.group(2))
                continue
            stripped = line.strip()
            if stripped.startswith("END "):
                if entry is not None:
                    finish(entry)
                    entry = None
                section = None
                continue
            if stripped.startswith("- "):
                if entry is not None:
                    finish(entry)
                entry = stripped
                collecting = True
                continue
            if entry is not None and collecting:
                if routing.match(stripped):
                    collecting = False
                else:
                    entry += " " + stripped
    for name, store in (("COMPONENTS", components), ("PINS", ports), ("NETS", nets)):
        if name not in declared:
            raise Unreadable(f"{path}: no {name} section")
        if len(store) != declared[name]:
            raise Unreadable(f"{path}: {len(store)} entries read in {name}, the section declares {declared[name]}")
    return components, ports, nets


def lef_pins(paths):
    """Pins of every macro in the LEF files: master -> {pin: (direction, use)}."""
    pins = {}
    for path in paths:
        master = pin = None
        for line in open(path):
            words = line.split()
            if len(words) >= 2 and words[0] == "MACRO":
                master = words[1]
                pins.setdefault(master, {})
            elif master and len(words) >= 2 and words[0] == "PIN":
                pin = words[1]
                pins[master][pin] = ["INPUT", "SIGNAL"]
            elif master and pin and len(words) >= 2 and words[0] == "DIRECTION":
                pins[master][pin][0] = words[1]
            elif master and pin and len(words) >= 2 and words[0] == "USE":
                pins[master][pin][1] = words[1]
            elif master and pin and words[:2] == ["END", pin]:
                pin = None
    return {master: {pin: tuple(value) for pin, value in entries.items()} for master, entries in pins.items()}


def lef_files(extra=()):
    platform = os.path.join(os.environ.get("FLOW_HOME", "/opt/orfs/flow"), "platforms", "asap7")
    return glob.glob(f"{platform}/lef/asap7sc7p5t_28_*_1x_*.lef") + glob.glob(f"{platform}/lef/fake*.lef") + list(extra)
